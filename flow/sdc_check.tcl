# ----------------------------------------------------------------------
# sdc_check.tcl : written constraints read back on the routed block
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage $::env(STAGE)
set views $::env(VIEWS_DIR)
set mode  $::env(MODE)

# The markers bound the lines in which the read may not warn.
puts "views: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "views: read $::env(SDC_FILE)"
read_spef $views/$design.spef

# ----------------------------------------------------------------------
# Slack against the original constraints
# ----------------------------------------------------------------------

set handle [open $views/sdc_$mode.slack]
set original [string trim [read $handle]]
close $handle

set differ 0
foreach {corner setup hold} $original {
    set written_setup [format %.3f [sta::worst_slack -max -scene $corner]]
    set written_hold  [format %.3f [sta::worst_slack -min -scene $corner]]
    puts [format "views: %s %s setup %+.3f original, %+.3f written; hold %+.3f original, %+.3f written" \
        $mode $corner $setup $written_setup $hold $written_hold]
    if {$written_setup != $setup || $written_hold != $hold} {
        incr differ
    }
}
if {$differ} {
    error "views: $mode slack under the written constraints differs from the original at $differ corners"
}
