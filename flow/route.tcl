# ----------------------------------------------------------------------
# route.tcl : global routing, repair, antennas and detailed routing
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage cts
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Scan enable stays free, as after the clock tree.
unset_case_analysis [get_ports scan_en]

file mkdir $results/route

# Entries of a marker report of the router, written only when it has some.
proc marker_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# Placement routed with 13% of M2, 18% of M3 and 25% of M4 in use and no
# overflow. Global routing may take 70% of M2, 80% of M3 and 90% of the
# layers above, and leaves the rest to the pin access of detailed routing.
# Larger cuts put gcell edges at the header and verdict pins over their
# capacity. The M7 reservation is an obstruction in the database and
# needs no adjustment of its own.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M7 0.10

global_route -congestion_report_file $results/route/congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/route/congestion_repaired.rpt
puts "route: [marker_count $results/route/congestion_repaired.rpt] gcell edges over their adjusted capacity"

estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "route global %s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# ASAP7 has no antenna rules in its technology LEF and no diode cell, so
# the check should find nothing. Should a rule appear, metal jumpers mend
# it without cells.
set antennas [check_antennas -report_file $results/route/antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# The rows are filled before detailed routing, so that the router sees the
# M1 shapes of the decap cells. Decaps take most of the free rows, in both
# thresholds, which needs a tenth of the cells of plain fillers alone.
filler_placement {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

detailed_route \
    -output_drc $results/route/drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

puts "route: [marker_count $results/route/drc.rpt] router violations"
set antennas [check_antennas -report_file $results/route/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

save_stage route

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route/$design.spef
read_spef $results/route/$design.spef

# The register nearest the mean clock arrival is chosen again on the
# extracted wires, as sign-off chooses it.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

report_design_area
report_clock_latency
report_clock_skew
report_check_types -max_slew -max_capacitance -violators > $results/route/electrical.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $results/route/setup.rpt
report_checks -path_delay min -group_path_count 20 > $results/route/hold.rpt

foreach corner {ss ff} {
    puts [format "route func %s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}
