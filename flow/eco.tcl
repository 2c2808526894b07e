# ----------------------------------------------------------------------
# eco.tcl : last hold, slew and setup repairs on the routed design
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage route

set block [ord::get_db_block]
file mkdir $results/eco

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# The constraints follow the extraction, because the register nearest the
# mean clock arrival, which the port budgets count from, is chosen by the
# timing at hand, as sign-off does. Scan enable stays free, as after the
# clock tree.
proc extract {name} {
    global platform results
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/eco/$name.spef
    read_spef $results/eco/$name.spef
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
}

proc slew_violations {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    regexp -all {\(VIOLATED\)} $text
}

# Input ports whose net reaches logic, a cell that is neither a buffer, an
# inverter nor a register. Timing repair can move a port's buffer behind a
# fork, which leaves the port on a gate.
proc unbuffered_inputs {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|DFF|SDF)} $master] && ![[[$iterm getInst] getMaster] isBlock]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc report_figures {label} {
    foreach corner {ss ff} {
        puts [format "eco %s %s: setup wns %.1f tns %.1f, hold wns %.1f" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner]]
    }
    puts "eco $label: [slew_violations] slew and capacitance violations"
    puts "eco $label: [llength [unbuffered_inputs]] input ports without a buffer"
}

# Master, place and orientation of every instance, and the pins of every
# net, so that the nets that the repairs touch can be found afterwards.
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    list $cells $nets
}

# ----------------------------------------------------------------------
# Violations on extracted wires
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract before
report_figures before

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set slews     [slew_violations]
set ports     [unbuffered_inputs]

if {$setup_wns >= 0 && $hold_wns >= 0 && $slews == 0 && [llength $ports] == 0} {
    puts "eco: nothing to mend"
    save_stage eco
    exit 0
}

# ----------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------

# Fill leaves the rows to the repairs and comes back before routing.
remove_fillers
lassign [snapshot] cells_before nets_before

# The tree builder sizes its buffers on estimated wires, and repair_design
# leaves clock nets alone, so a clock net over its slew limit gets the next
# stronger buffer of the tree's set as its driver.
set tree_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
with_output_to_variable text { report_check_types -max_slew -violators }
set clock_drivers {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [[$iterm getInst] getName] 1
        }
    }
}
foreach name [dict keys $clock_drivers] {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
        continue
    }
    set next [lindex $tree_sizes [expr {[lsearch $tree_sizes $size] + 1}]]
    if {$next ne "" && [lsearch $tree_sizes $size] >= 0} {
        replace_cell [get_cells $name] ${next}_$flavour
        puts "eco: clock driver $name from $master to ${next}_$flavour"
    }
}

foreach name $ports {
    set net_name [[[$block findBTerm $name] getNet] getName]
    insert_buffer -net [get_nets [string map {[ {\[} ] {\]}} $net_name]] \
        -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer
    puts "eco: port $name buffered"
}

# The repairs keep the logic as it is: sizes and buffers only, with no
# rebuilt cones or swapped pins, so that equivalence stays quick to prove.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

# Detailed routing reroutes a net only where its wire is gone, so every
# net whose cells were added, resized or moved, or whose pins changed,
# loses its wire first.
lassign [snapshot] cells_after nets_after
set touched {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}

set cleared 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: [dict size $touched] nets touched, $cleared wires cleared"

global_route -end_incremental
filler_placement {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
    DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
detailed_route \
    -output_drc $results/eco/drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

set antennas [check_antennas -report_file $results/eco/antenna.rpt]
puts "eco: $antennas antenna violations"

save_stage eco

# ----------------------------------------------------------------------
# Figures after the repairs
# ----------------------------------------------------------------------

extract after
report_figures after
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $results/eco/setup.rpt
report_checks -path_delay min -group_path_count 20 > $results/eco/hold.rpt
