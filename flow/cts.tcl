# ----------------------------------------------------------------------
# cts.tcl : clock tree, timing repair and legal placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage place
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $results/cts

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the bank flops that read them. The SRAM clock pins therefore
# leave the clock net here and are hung on the register tree once it
# stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "cts: [expr {[llength $sram_pins] / 2}] SRAM clock pins held back"

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# One tree from clk, with the AXI clock gate as a branch. LVT cells only, as
# for the flops. The skew bound holds every register within 30 ps of the
# mean arrival, which the port budgets count from, and the slew aim keeps
# 10 ps in hand below the 60 ps limit for the routed wires.
set tree_cells {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
clock_tree_synthesis \
    -buf_list $tree_cells \
    -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew 25 \
    -max_slew 50

# ----------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------

# The net above a tree net, through the buffers of the tree, up to the
# clock port or the clock gate.
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [$net getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Leaf drivers are those whose net reaches a flop clock pin. They are kept
# by the net at the root of their branch, so that an SRAM of the AXI domain
# stays on the AXI branch.
set leaves {}
set seen {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lassign [$driver getLocation] x y
            dict lappend leaves [tree_root $net] [list $driver $x $y]
        }
    }
}
dict for {root drivers} $leaves {
    puts "cts: [llength $drivers] leaf nets below $root"
}

# Each SRAM gets a copy of the nearest leaf driver of its own branch, on
# that driver's input net, so that it is clocked at the level of the flops
# beside it. The SRAM clock pin loads 25 fF, as much as 40 flops, which no
# leaf net can take on top of its own. Two SRAMs never share a driver's
# input net, because two copies and their wires on one tree net took it
# past the clock slew limit.
set index 0
set fed_nets {}
foreach {pin root} $sram_pins {
    set sram [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves $root] {
        lassign $leaf driver x y
        set input_net [[[$driver findITerm A] getNet] getName]
        if {[dict exists $fed_nets $input_net]} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    dict set fed_nets [[[$best findITerm A] getNet] getName] 1

    set buffer [odb::dbInst_create $block [$best getMaster] "sram_clock_buffer_$index"]
    set net    [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # The buffer stands outside the 2 um halo, on the pin side of the SRAM.
    set box [$sram getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    $buffer setLocation $x [expr {$pin_y - $dbu}]
    $buffer setPlacementStatus PLACED

    puts [format "cts: %s hangs on %s below %s, %.1f um away" [$sram getName] [$best getName] \
        $root [expr {double($best_distance) / $dbu}]]
    incr index
}

# ----------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only now. The constraints are read again to take it up, once the
# wires are estimated, because the register nearest the mean is chosen
# by the timing at hand.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Scan enable stays free in the layout's own timing, so that its tree is
# held to the slew limit and the shift paths into SI get hold repair.
# Sign-off holds it in each mode, and the constraints keep their case
# analysis for that.
unset_case_analysis [get_ports scan_en]

report_clock_latency
report_clock_skew
report_clock_skew -hold

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin 5

# Hold is padded 10 ps beyond its uncertainty, because the routed wires
# and the port reference chosen again on them took up to 5 ps from the
# hold slack of the first layouts.
repair_timing -hold -hold_margin 10

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_design_area
report_clock_latency
report_clock_skew
report_check_types -max_slew -max_capacitance -violators > $results/cts/electrical.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $results/cts/setup.rpt
report_checks -path_delay min -group_path_count 20 > $results/cts/hold.rpt

foreach corner {ss ff} {
    puts [format "cts func %s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
        [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
        [sta::worst_slack -min -scene $corner]]
}

save_stage cts
