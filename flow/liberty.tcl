# ----------------------------------------------------------------------
# liberty.tcl : timing view of the routed block at one corner
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage $::env(STAGE)
set views $::env(VIEWS_DIR)

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner $corner $views/$design.spef
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $corner"
