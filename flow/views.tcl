# ----------------------------------------------------------------------
# views.tcl : netlist, abstract and parasitics of the routed block
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage $::env(STAGE)
set views $::env(VIEWS_DIR)
file mkdir $views

write_verilog $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef
puts "views: wrote netlist, abstract and parasitics of $::env(STAGE)"
