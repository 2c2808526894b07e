# ----------------------------------------------------------------------
# b0.tcl : B0 hold and transition ECO on the routed A0 block
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage final

set block [ord::get_db_block]
set out   $results/b0
file mkdir $out

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Scan enable stays free, as in the A0 repairs, so that the shift paths
# between the chains' flops are repaired for hold in the same pass.
proc extract {name} {
    global platform out
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$name.spef
    read_spef $out/$name.spef
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports scan_en]
}

proc violations {args} {
    with_output_to_variable text { report_check_types {*}$args -violators }
    regexp -all {\(VIOLATED\)} $text
}

proc report_figures {label} {
    foreach corner {ss ff} {
        puts [format "b0 %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    puts "b0 $label: [violations -max_slew] slew and [violations -max_capacitance] capacitance violations"
}

# Fill, decap and tap cells carry no logic and are not counted as touched.
proc is_logic {master} {
    expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# Master, place and orientation of every logic instance, and the pins of
# every net, so that the touched ones can be found afterwards.
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic [$inst getMaster]]} continue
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
# A0 on extracted wires, under the B0 constraints
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract before
report_figures before
report_check_types -max_slew -violators > $out/slew_before.rpt
report_checks -path_delay min -group_path_count 20 > $out/hold_before.rpt

# ----------------------------------------------------------------------
# Frozen parts
# ----------------------------------------------------------------------

# Registers, the clock gate and the macros keep their cells, and the
# clock tree keeps its buffers and wires. Repairs may only size and add
# buffers on data nets.
set frozen_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        $inst setDoNotTouch 1
        incr frozen_cells
    }
}
set frozen_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    incr frozen_nets
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr frozen_cells
        }
    }
}
puts "b0: $frozen_cells cells and $frozen_nets clock nets held"

# ----------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------

remove_fillers
lassign [snapshot] cells_before nets_before

# The repairs aim 10% inside the transition limit and 5 ps above the hold
# bound, because the rerouted nets are judged on new wires that these
# estimates only approach.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning

# Unchanged cells stay where A0 placed them. Only added and resized cells
# are legalized.
lassign [snapshot] cells_repaired
set locked {}
dict for {name cell} $cells_repaired {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------
# Instances touched
# ----------------------------------------------------------------------

lassign [snapshot] cells_after nets_after
set added   {}
set resized {}
set moved   {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $cells_before $name] master_before place_before orient_before
    lassign $cell master_after place_after orient_after
    if {$master_before ne $master_after} {
        lappend resized $name
    }
    if {$place_before ne $place_after || $orient_before ne $orient_after} {
        lappend moved $name
    }
}
set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $cells_after $name]} continue
    set name
}]
set touched [lsort -unique [concat $added $resized $moved $removed]]

set file [open $out/touched.txt w]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
    foreach name [lsort $names] {
        puts $file "$kind $name"
    }
}
close $file
puts [format "b0: %d added, %d resized, %d moved, %d removed: %d of %d instances (%.2f%%)" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] \
    [llength $touched] [dict size $cells_before] \
    [expr {100.0 * [llength $touched] / [dict size $cells_before]}]]

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

# Detailed routing reroutes a net only where its wire is gone, so every
# net of a touched instance, and every net whose pins changed, loses its
# wire first.
set nets_touched {}
foreach name $touched {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets_touched [$net getName] 1
        }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set nets_touched $name 1
    }
}
set cleared 0
foreach name [dict keys $nets_touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "b0: [dict size $nets_touched] nets touched, $cleared wires cleared"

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
    -output_drc $out/drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -verbose 1

set antennas [check_antennas -report_file $out/antenna.rpt]
puts "b0: $antennas antenna violations"

# ----------------------------------------------------------------------
# Supplies and the B0 database
# ----------------------------------------------------------------------

global_connect

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts "b0: $open_supplies open supply pins"
if {$open_supplies} {
    error "b0: $open_supplies supply pins are not connected"
}

report_design_area
save_stage b0
write_verilog $out/$design.v

# ----------------------------------------------------------------------
# Figures after the repairs
# ----------------------------------------------------------------------

extract after
report_figures after
report_check_types -max_slew -violators > $out/slew_after.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 > $out/hold.rpt
