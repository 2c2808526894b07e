# ----------------------------------------------------------------------
# synth.tcl : gatesyn synthesis at the slow corner
# ----------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR SDC TOP SOURCES..
lassign $argv out_dir sdc_file top
set sources [lrange $argv 3 end]

set_thread_count 8

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT first, so that it sets the units and is the base threshold.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# Cells that layout wants kept out for congestion, flops without a scan
# twin (scan.tcl swaps DFFHQNxN for SDFHxN), latches, scan flops and
# clock gates. Flops and gates stay LVT, so the clock tree has one
# threshold.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*
    DFFHQN*_ASAP7_75t_SL
}

# Synthesis may put in ICGx2 in LVT, the cell of the AXI clock gate, and
# no other gate.
unset_dont_use ICGx2_ASAP7_75t_L

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Registers keep their names, constant and equal ones included, and store
# the true value, so that the sign-off register check pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The AXI clock gate is instantiated by hand and must survive as is.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# Registers that share a write enable over at least four bits get a clock
# gate in place of a hold multiplexer before every bit: the completion
# entries, waiters and request entries of the banks, the slot headers of
# the lanes and the other fields written once and read later. Synthesis
# keeps the multiplexer where the enable is late. Synthesis ties the test
# enable of these gates low, and the scan step of the layout joins it to
# scan_en. No gate goes behind the AXI clock gate in the same module.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4 -not_behind_gates

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results                    > $out_dir/results.txt
report_cell_usage -flat           > $out_dir/cells.txt
report_checks -path_count 20      > $out_dir/paths.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
write_netlist -flat $out_dir/$top.v
