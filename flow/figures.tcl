# ----------------------------------------------------------------------
# figures.tcl : integration figures of the routed block
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage final
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   [open $::env(FIGURES_REPORT) w]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# The step between neighbours that occurs most often, and the least one
proc steps {positions} {
    set positions [lsort -real $positions]
    set counts {}
    set least ""
    for {set i 1} {$i < [llength $positions]} {incr i} {
        set step [format %.3f [expr {[lindex $positions $i] - [lindex $positions $i-1]}]]
        dict incr counts $step
        if {$least eq "" || $step < $least} {
            set least $step
        }
    }
    if {![dict size $counts]} {
        return {- -}
    }
    set usual [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    list $usual $least
}

puts $out "svct integration figures, commit $::env(COMMIT)"
puts $out [format "die %.3f x %.3f um, A0 database %s" [um [$die dx]] [um [$die dy]] $results/final/$design.odb]
puts $out ""

# ----------------------------------------------------------------------
# Clock latency and port slack
# ----------------------------------------------------------------------

set latency_rows {}
set slack {}
foreach path $::env(FIGURES_TIMING) {
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
        set fields [split $line]
        switch [lindex $fields 0] {
            latency {
                lappend latency_rows [lrange $fields 1 end]
            }
            slack {
                lassign [lrange $fields 1 end] stepping mode corner check direction kind value port
                dict set slack $stepping [list $mode $corner $check $direction $kind] [list $value $port]
            }
            default {
                error "figures: unread line in $path: $line"
            }
        }
    }
    close $handle
}

puts $out "Clock latency at the registers of the port paths (ps, midway between early and late)"
puts $out [format "%-8s %-6s %-3s %-8s %9s %7s %7s %7s %8s %9s %10s  %s" \
    stepping mode at clock registers min mean max all_regs all_mean reference register]
foreach row $latency_rows {
    lassign $row stepping mode corner clock count least mean most all_count all_mean reference_latency reference
    puts $out [format "%-8s %-6s %-3s %-8s %9d %7.1f %7.1f %7.1f %8d %9.1f %10.1f  %s" \
        $stepping $mode $corner $clock $count $least $mean $most $all_count $all_mean $reference_latency $reference]
}
puts $out ""

puts $out "Worst slack of the port paths under the written constraints (ps)"
puts $out [format "%-8s %-6s %-3s %-6s %-22s %-22s %-22s %-22s" stepping mode at check \
    "input data" "input scan" "output data" "output scan"]
dict for {stepping items} $slack {
    foreach mode {func shift} {
        foreach corner {ss ff} {
            foreach check {setup hold} {
                set cells {}
                foreach key {{input data} {input scan} {output data} {output scan}} {
                    lassign [dict get $items [list $mode $corner $check {*}$key]] value port
                    lappend cells [format "%+.1f %s" $value $port]
                }
                puts $out [format "%-8s %-6s %-3s %-6s %-22s %-22s %-22s %-22s" $stepping $mode $corner $check {*}$cells]
            }
        }
    }
}
puts $out ""

# A clock that reaches the block later than the balance point takes its
# lateness from the output setup and the input hold slack, and one that
# is early from the input setup and the output hold slack.
puts $out "Clock skew that the chip may add at the clk pin, against the balance point"
dict for {stepping items} $slack {
    foreach {side checks} {late {{setup output} {hold input}} early {{setup input} {hold output}}} {
        set bound ""
        dict for {key item} $items {
            lassign $key mode corner check direction kind
            if {[list $check $direction] ni $checks} continue
            lassign $item value port
            if {$bound eq "" || $value < [lindex $bound 0]} {
                set bound [list $value "$mode $corner $check $port"]
            }
        }
        puts $out [format "%-8s %-5s at most %5.1f ps (%s)" $stepping $side {*}$bound]
    }
}
puts $out ""

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc edge_of {box} {
    global die
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    }
    return inside
}

set groups {}
set places {}
set pins   {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge  [edge_of $box]
            set layer [[$box getTechLayer] getName]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set along [expr {$edge in {north south} ? $x : $y}]
            regsub {\[\d+\]$} $name {} bus
            dict lappend groups [list $edge $bus $layer] $along
            dict lappend places [list $edge $layer] $along
            dict set pins $name [list $edge $layer $x $y]
        }
    }
}

puts $out "Pins by edge (positions along the edge in um, from the south-west corner)"
puts $out [format "%-6s %-5s %5s %9s %9s %8s %8s" edge layer pins first last pitch least]
foreach key [lsort [dict keys $places]] {
    set positions [dict get $places $key]
    lassign [steps $positions] usual least
    puts $out [format "%-6s %-5s %5d %9.3f %9.3f %8s %8s" {*}$key [llength $positions] \
        [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] $usual $least]
}
puts $out ""
puts $out [format "%-6s %-18s %-5s %5s %9s %9s" edge bus layer pins first last]
foreach key [lsort [dict keys $groups]] {
    set positions [dict get $groups $key]
    puts $out [format "%-6s %-18s %-5s %5d %9.3f %9.3f" {*}$key [llength $positions] \
        [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}
puts $out ""

puts $out "Clock, reset and scan pins (um)"
puts $out [format "%-14s %-6s %-5s %9s %9s" pin edge layer x y]
foreach name {clk axi_clk_en core_rst_n axi_rst_n scan_en scan_in[0] scan_out[0] scan_in[35] scan_out[35]} {
    puts $out [format "%-14s %-6s %-5s %9.3f %9.3f" $name {*}[dict get $pins $name]]
}
set scan_rows [lmap name [dict keys $pins] {
    if {![string match "scan_in*" $name]} continue
    lindex [dict get $pins $name] 3
}]
puts $out [format "scan inputs: %d, one every %s um up the west edge" [llength $scan_rows] [lindex [steps $scan_rows] 0]]
puts $out ""

# ----------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------

set m7     [$tech findLayer M7]
set tracks [lmap x [[$block findTrackGrid $m7] getGridX] { um $x }]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend stripes [list [um [$box xMin]] [um [$box xMax]]]
}
set stripes [lsort -real -index 0 $stripes]
set reserved 0
foreach x $tracks {
    foreach stripe $stripes {
        if {$x > [lindex $stripe 0] && $x < [lindex $stripe 1]} {
            incr reserved
            break
        }
    }
}
lassign [lindex $stripes 0] first_left first_right
puts $out "M7 tracks left to the chip"
puts $out [format "%d of %d vertical tracks (%.1f%%) in %d stripes of %.3f um, one every %s um, the first from x = %.3f um" \
    $reserved [llength $tracks] [expr {100.0 * $reserved / [llength $tracks]}] [llength $stripes] \
    [expr {$first_right - $first_left}] [lindex [steps [lmap stripe $stripes { lindex $stripe 0 }]] 0] $first_left]

# The abstract must leave the same tracks open on M7.
set handle [open $::env(A0_LEF)]
set layer ""
set closed {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
    if {$layer eq "M7" && [regexp {^\s+RECT\s+(\S+) \S+ (\S+) \S+ ;} $line -> x0 x1]} {
        lappend closed [list $x0 $x1]
    }
    if {[string match "END*" [string trim $line]]} {
        set layer ""
    }
}
close $handle
set open_tracks 0
foreach x $tracks {
    set covered 0
    foreach rect $closed {
        if {$x >= [lindex $rect 0] && $x <= [lindex $rect 1]} {
            set covered 1
            break
        }
    }
    incr open_tracks [expr {!$covered}]
}
puts $out "$open_tracks M7 tracks open in the A0 abstract"
puts $out ""

# ----------------------------------------------------------------------
# M9 supply straps
# ----------------------------------------------------------------------

puts $out "M9 supply straps (um)"
puts $out [format "%-4s %6s %7s %9s %9s %8s %8s %17s" net straps width first last pitch least extent]
foreach net {VDD VSS} {
    set positions {}
    set widths    {}
    set extent    {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box getDX] > [$box getDY]} {
                lappend positions [um [expr {([$box yMin] + [$box yMax]) / 2}]]
                lappend widths [um [$box getDY]]
                lappend extent [um [$box xMin]] [um [$box xMax]]
                set direction horizontal
            } else {
                lappend positions [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend widths [um [$box getDX]]
                lappend extent [um [$box yMin]] [um [$box yMax]]
                set direction vertical
            }
        }
    }
    if {![llength $positions]} {
        error "figures: $net has no strap on M9"
    }
    set positions [lsort -unique -real $positions]
    lassign [steps $positions] usual least
    puts $out [format "%-4s %6d %7.3f %9.3f %9.3f %8s %8s %8.3f-%.3f %s" $net [llength $positions] \
        [tcl::mathfunc::min {*}$widths] [lindex $positions 0] [lindex $positions end] $usual $least \
        [tcl::mathfunc::min {*}$extent] [tcl::mathfunc::max {*}$extent] $direction]
}
puts $out ""

# ----------------------------------------------------------------------
# Abstracts of the two steppings
# ----------------------------------------------------------------------

set texts {}
foreach path [list $::env(A0_LEF) $::env(B0_LEF)] {
    set handle [open $path]
    lappend texts [read $handle]
    close $handle
}
puts $out "LEF abstracts of A0 and B0: [expr {[lindex $texts 0] eq [lindex $texts 1] ? "identical" : "different"}]"
close $out
puts "figures: wrote $::env(FIGURES_REPORT)"
