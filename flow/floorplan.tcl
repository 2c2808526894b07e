# ----------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $results/floorplan

# Scan flops go in first, so that the outline is sized with their area.
swap_scan_flops
join_gate_test_enables

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Standard cells, with their scan flops, and macros fill 46% of a 2:1
# core.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / 0.46}]

set row_height 0.270
set site_width 0.054
set rows  [expr {2 * int(ceil(sqrt($core_area / 2.0) / $row_height / 2.0))}]
set sites [expr {int(ceil(2.0 * $rows * $row_height / $site_width))}]
set core_margin 2.16

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
design_settings

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_w  [expr {double([$core dx]) / $dbu}]
set core_h  [expr {double([$core dy]) / $dbu}]
set die     [$block getDieArea]
set die_w   [expr {double([$die dx]) / $dbu}]
set die_h   [expr {double([$die dy]) / $dbu}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_w $core_h $die_w $die_h]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Macro corners snap to 0.432 um in x (sites and M5 tracks) and 0.048 um
# in y, so that the M4 pins of both orientations land on tracks.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set bank_w 16.72
set bank_h 42.0
set halo   2.0

# Tag banks: two rows of eight across the middle, four pairs a row. The
# west bank of a pair is mirrored so that both pin edges face the channel
# between them, and neighbouring pairs stand back to back. The east end
# is left to the register block and the log.
set step       0.432
set east_end   [expr {0.10 * $core_w}]
set west_x     [snap [expr {$core_x0 + 2 * $halo + 2.0}] $step]
set pair_pitch [expr {floor(($core_w - $east_end - 2 * $halo - 2.0) / 4.0 / $step) * $step}]
set east_bank  [expr {floor(($pair_pitch - $bank_w) / $step) * $step}]

# Of the height that the two rows leave, 45% goes to the ingress band in
# the south, 15% to the gap between the rows and 40% to the verdict band.
set spare_h    [expr {$core_h - 2 * $bank_h}]
set south_row  [expr {$core_y0 + 0.45 * $spare_h}]
set north_row  [expr {$south_row + $bank_h + 0.15 * $spare_h}]

# Banks go in the order of their names, which follows the bank index.
set index 0
foreach name [macros_of fakeram_256x64] {
    set row    [expr {$index / 8}]
    set column [expr {$index % 8}]
    set x [expr {$west_x + ($column / 2) * $pair_pitch}]
    if {$column % 2} {
        set x [expr {$x + $east_bank}]
        set orient R0
    } else {
        set orient MY
    }
    set y [expr {$row ? $north_row : $south_row}]
    place_macro -macro_name $name -location [list $x [snap $y 0.048]] -orientation $orient
    incr index
}
puts [format "floorplan: bank pairs every %.2f um, channel %.2f um" $pair_pitch [expr {$east_bank - $bank_w}]]

# Log macros: stacked at the east end, pins facing the register block.
set log_x   [expr {$core_x0 + $core_w - $bank_w - 3 * $halo}]
set log_gap [expr {2 * $halo}]
set log_y   [expr {$core_y0 + $core_h / 2 - 21.6 - $log_gap / 2}]
foreach name [macros_of fakeram7_128x64] {
    place_macro -macro_name $name -location [list [snap $log_x 0.432] [snap $log_y 0.048]] -orientation R0
    set log_y [expr {$log_y + 21.6 + $log_gap}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------

# Rows stop 2 um short of every macro, which keeps the pin edges free for
# access and hold buffers.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------

# One track in three of M7 belongs to the top. It is blocked as stripes of
# 32 tracks every 96 tracks, across the whole die.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch  0.064
set stripe    [expr {32 * $m7_pitch}]
set period    [expr {96 * $m7_pitch}]
for {set x [expr {0.016 + $m7_pitch}]} {$x + $stripe < $die_w} {set x [expr {$x + $period}]} {
    odb::dbObstruction_create $block $m7 \
        [expr {round(($x - $m7_pitch / 2) * $dbu)}] 0 \
        [expr {round(($x + $stripe - $m7_pitch / 2) * $dbu)}] [expr {round($die_h * $dbu)}]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

proc port_names {args} {
    lmap port [get_ports {*}$args] { get_full_name $port }
}

# The clock enters at the middle of the north edge, between the verdict
# pins of lanes 1 and 2, on the M5 track nearest the middle and flush with
# the die edge, where the router can reach it on its preferred grid.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_x    [lindex [$m5_grid getGridX] 0]
foreach x [$m5_grid getGridX] {
    if {abs($x / double($dbu) - $die_w / 2) < abs($m5_x / double($dbu) - $die_w / 2)} {
        set m5_x $x
    }
}
place_pin -pin_name clk -layer M5 -location [list [expr {$m5_x / double($dbu)}] $die_h] \
    -force_to_die_boundary

set quarter [expr {$die_w / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set from [expr {$lane * $quarter + 1.0}]
    set to   [expr {($lane + 1) * $quarter - 1.0}]
    set_io_pin_constraint -region bottom:$from-$to -pin_names [port_names hdr${lane}_*]
    set_io_pin_constraint -region top:$from-$to    -pin_names [port_names vrd${lane}_*]
}
set_io_pin_constraint -region right:* -pin_names [port_names {s_axi_* err_irq axi_clk_en axi_rst_n}]
set_io_pin_constraint -region left:*  -pin_names [port_names {core_rst_n scan_en}]

# Chains are stitched in bands of height, from south to north, and each
# starts and ends at the west edge. Its pins sit at the lower and upper
# quarter of its band.
set chains [llength [get_ports scan_in*]]
set band   [expr {$core_h / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {$core_y0 + $chain * $band}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer M4 -location [list 0 [expr {$y + 0.25 * $band}]] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list 0 [expr {$y + 0.75 * $band}]] -force_to_die_boundary
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/pdn.tcl

report_design_area
save_stage floorplan
