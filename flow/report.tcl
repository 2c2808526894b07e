# ----------------------------------------------------------------------
# report.tcl : timing of a saved stage in one mode
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set stage  $::env(STAGE)
set mode   $::env(MODE)
set report $results/$stage/$mode

load_stage $stage
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

file mkdir $report
check_setup -verbose                                       > $report/check_setup.rpt
report_checks -path_delay max -group_path_count 50 \
    -fields {slew capacitance fanout}                      > $report/setup.rpt
report_checks -path_delay min -group_path_count 20         > $report/hold.rpt
report_check_types -max_slew -max_capacitance -violators   > $report/electrical.rpt

foreach corner {ss ff} {
    puts [format "%s %s %s: setup wns %.1f tns %.1f, hold wns %.1f" $stage $mode $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}
