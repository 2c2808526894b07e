# ----------------------------------------------------------------------
# pdn.tcl : power grid from rails to the M9 pins
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# lower straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps. M8 and M9 carry only the grid, so they are laid as dense
# as their spacing allows: at 0.4 ohm a square, M8 and M9 at one pair in
# 21.6 um spread each bump's current too thinly, and most of the drop of
# the first layouts lay there. Offsets are to the centre line of the
# first strap, VSS, from the core's lower edge. An M6 pair takes 0.369 to
# 1.041 um of every 5.4, and each M8 pair (4.2 um, with the 1.0 um of
# spacing that straps of 1.6 um need) sits in the middle of the gap to
# the next M6 pair, 0.264 um clear of both, so that the stacked cuts down
# to M5 find no M6 strap of the other net in their way.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.105
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way, so M8 lands on M5 through stacked cuts.
# Stacks under the M7 reservation are left out. The cut pitches keep V6
# and V8 arrays at the spacing that the rule deck asks for, which the
# grid generator's defaults miss. A stack as tall as the M8 strap leaves
# M6 and M7 pads of 1.5 um, over the deck's 640 nm for M6 across its
# direction and short of the V7 end enclosure, so a stack takes at most
# seven rows of cuts (a 522 nm pad) in the middle of the crossing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.228 0.228}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The SRAM supplies are M4 stripes. M5 straps across each macro join them
# and reach the core M6 straps above, and the M8 straps through stacked
# cuts, so that a bank's current need not run along M6 to the edge of
# the macro.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_128x64} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

pdngen -failed_via_report $results/floorplan/failed_vias.rpt
