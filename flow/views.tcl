# ----------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# A0 by default, or the B0 ECO
set stage final
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
load_stage $stage
set views $::env(VIEWS_DIR)
file mkdir $views

# ----------------------------------------------------------------------
# Netlist, abstract and parasitics
# ----------------------------------------------------------------------

write_verilog $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold at the top.
set corner $::env(VIEW_CORNER)
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner $corner $views/$design.spef
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $corner"
