# ----------------------------------------------------------------------
# final.tcl : fill, supply connections and the final database
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage eco

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Routing filled the rows already, so this finds gaps only where a later
# step left them. Plain fillers only, in both thresholds, because each gap
# takes the implant of its neighbours. The decap cells carry M1 shapes of
# their own, which could break spacing to the wires that routing has left.
filler_placement {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
check_placement

# Cells from the tree, the repairs and fill join the supply nets here.
global_connect

set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts "final: $open_supplies open supply pins"
if {$open_supplies} {
    error "final: $open_supplies supply pins are not connected"
}

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

report_design_area
save_stage final
write_verilog $results/final/$design.v
