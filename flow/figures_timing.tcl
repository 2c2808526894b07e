# ----------------------------------------------------------------------
# figures_timing.tcl : port register latency and port slack, one corner
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# The written constraints of the views, which name their reference
# registers, so that each corner counts from the same ones.
load_stage $::env(STAGE)
read_sdc $::env(SDC_FILE)
read_spef $::env(VIEWS_DIR)/$design.spef

set block [ord::get_db_block]
set label "$::env(STEPPING) $::env(MODE) $::env(VIEW_CORNER)"
set out   [open $::env(FIGURES_FILE) w]

# ----------------------------------------------------------------------
# Ports with a budget
# ----------------------------------------------------------------------

# The resets are bounded by set_max_delay alone, and scan_en is held by
# case analysis, so neither carries a port budget.
set data_inputs  [get_ports -filter "direction == input" {hdr* vrd* s_axi_* axi_clk_en}]
set scan_inputs  [get_ports scan_in*]
set data_outputs [get_ports -filter "direction == output" {hdr* vrd* s_axi_* err_irq}]
set scan_outputs [get_ports scan_out*]

# ----------------------------------------------------------------------
# Clock latency at the registers
# ----------------------------------------------------------------------

# Latency is midway between the early and the late arrival of the rising
# edge, as the port budgets take it. Macros are no registers of the tree.
proc register_pins {pins} {
    global block
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        lappend found $pin
    }
    return $found
}

proc latencies {pins} {
    set found {}
    foreach pin $pins {
        set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        foreach clock [get_property $pin clocks] {
            dict lappend found [get_name $clock] $latency
        }
    }
    return $found
}

set ends {}
foreach pin [get_fanout -from [concat $data_inputs $scan_inputs] -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
        lappend ends $pin
    }
}
set port_registers [register_pins [concat \
    [get_pins -of_objects [get_cells -of_objects $ends] -filter "is_register_clock == 1"] \
    [get_fanin -to [concat $data_outputs $scan_outputs] -startpoints_only -flat]]]
set port_latency [latencies [lsort -unique $port_registers]]
set all_latency  [latencies [register_pins [all_registers -clock_pins]]]

set references {}
set handle [open $::env(SDC_FILE)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}
close $handle

foreach clock [lsort [dict keys $port_latency]] {
    set values [dict get $port_latency $clock]
    set all    [dict get $all_latency $clock]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set reference [dict get $references $clock]
    set pin [get_pins $reference]
    set reference_latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    puts $out [format "latency %s %s %d %.1f %.1f %.1f %d %.1f %.1f %s" $label $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [llength $all] $mean_all $reference_latency $reference]
}

# ----------------------------------------------------------------------
# Worst slack of the port paths
# ----------------------------------------------------------------------

proc worst_slack {direction ports delay} {
    set paths [find_timing_paths -$direction $ports -path_delay $delay -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "figures: no $delay path $direction these ports"
    }
    set path [lindex $paths 0]
    set port [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]
    list [get_property $path slack] [get_full_name $port]
}

foreach {check delay} {setup max hold min} {
    foreach {kind direction ports} [list \
            "input data"   from $data_inputs \
            "input scan"   from $scan_inputs \
            "output data"  to   $data_outputs \
            "output scan"  to   $scan_outputs] {
        lassign [worst_slack $direction $ports $delay] slack port
        puts $out [format "slack %s %s %s %.1f %s" $label $check $kind $slack $port]
    }
}
close $out
puts "figures: wrote $label"
