# ----------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Every DFFHQNxN becomes SDFHxN under the same name, with its D, CLK and
# QN nets. The database refuses a master with more pins in place, so the
# flop is made anew. SE joins scan_en at once; SI stays open until the
# chains are stitched.
proc swap_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates that it puts in low.
# It joins scan_en here, as that of the AXI clock gate does in the RTL, so
# that every gated flop takes the shift clock. A tie cell that then drives
# nothing goes.
proc join_gate_test_enables {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set gates  0
    set joined 0
    set tied {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
        if {$net ne "NULL"} {
            $pin disconnect
            dict set tied [$net getName] $net
        }
        $pin connect $scan_enable
        incr joined
    }
    dict for {name net} $tied {
        remove_dead_net $net
    }

    # Every gate must end with its test enable on scan_en, or its flops
    # would leave their chains in shift.
    set open 0
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
            incr open
        }
    }
    if {$open} {
        error "scan: $open clock gates have a test enable off scan_en"
    }
    puts "scan: $joined of $gates clock gate test enables joined to scan_en"
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A flop is the first stage of a synchronizer when its D is driven, over
# buffers and inverters only, by one of the asynchronous inputs.
proc first_stages {async_inputs} {
    set block [ord::get_db_block]
    set found {}
    foreach port $async_inputs {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                }
            }
        }
    }
    return $found
}

# A net that has lost its last reader goes, with drivers that then drive
# nothing else.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set busy 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set busy 1
            }
        }
        if {!$busy} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

# The flops are cut into as many bands as there are chains, by height,
# with equal counts. Each chain runs east along the lower half of its band
# and back west along the upper half, so that both of its ends lie near
# its pins on the west edge. A chain never ends on the first stage of a
# synchronizer, whose output may feed only its second stage.
proc stitch_scan_chains {chain_count max_length async_inputs} {
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst {*}[inst_center $inst]]
        }
    }
    set total [llength $flops]
    set length [expr {int(ceil(double($total) / $chain_count))}]
    if {$length > $max_length} {
        error "scan: $total flops need chains of $length, over the limit of $max_length"
    }
    set first [first_stages $async_inputs]

    set flops [lsort -integer -index 2 $flops]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set band  [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set half  [expr {[llength $band] / 2}]
        set east  [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set west  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        set order [lmap item [concat $east $west] { lindex $item 0 }]

        if {[lindex $order end] in $first} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName].scan_q"]
            }
            set previous [$output getNet]
        }

        # The scan output leaves its tie cell for the last flop's net.
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        remove_dead_net $tied
        puts "scan: chain $chain has [llength $order] flops"
    }
}
