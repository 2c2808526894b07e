# ----------------------------------------------------------------------
# views.tcl : netlist, abstract and parasitics of the routed block
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage $::env(STAGE)
set views $::env(VIEWS_DIR)
file mkdir $views

write_verilog $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ----------------------------------------------------------------------
# M7 reservation in the abstract
# ----------------------------------------------------------------------

# The writer covers each layer that the block uses with one obstruction
# over the whole die, which would close the third of M7 that belongs to
# the top. The M7 obstruction is cut back to the gaps between the
# reserved stripes, which hold no shape of the block.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [[ord::get_db_tech] findLayer M7]

set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend stripes [list [$box xMin] [$box xMax]]
    }
}
proc obstruction {x0 x1} {
    global dbu die
    format "     RECT  %g %g %g %g ;" [expr {double($x0) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]
}

set left  [$die xMin]
set rects {}
foreach stripe [lsort -integer -index 0 $stripes] {
    lappend rects [obstruction $left [lindex $stripe 0]]
    set left [lindex $stripe 1]
}
lappend rects [obstruction $left [$die xMax]]

set handle [open $views/$design.lef]
set lef [read $handle]
close $handle
if {![regsub {(\n    LAYER M7 ;\n)     RECT [^\n]*;\n} $lef "\\1[join $rects \n]\n" lef]} {
    error "views: the abstract has no M7 obstruction to cut"
}
set handle [open $views/$design.lef w]
puts -nonewline $handle $lef
close $handle
puts "views: M7 obstruction of the abstract leaves [llength $stripes] reserved stripes open"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef
puts "views: wrote netlist, abstract and parasitics of $::env(STAGE)"
