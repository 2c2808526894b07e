# ----------------------------------------------------------------------
# svct_func.sdc : functional mode constraints, ps and fF
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 888.889

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# The AXI clock comes from the clock gate u_axi_clock_gate of the RTL.
# Its enable register passes every other core pulse, so the gate output
# rises on edges 1 and 5 and falls on edge 2 of clk. The other clock gates,
# which synthesis puts in before the completion entries, pass clk itself.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
if {[llength $axi_gate] != 1} {
    error "svct_func.sdc: [llength $axi_gate] cells taken for the AXI clock gate"
}
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold  5  [get_clocks axi_clk]

set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

# The timing views of the block are written without the drivers, which
# the chip's own constraints give, so that no driver is counted twice.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival axi_clk]

# header lanes
set lane_inputs  [get_ports {hdr*_valid hdr*_tlp* hdr*_port* hdr*_handle*}]
set lane_outputs [get_ports {hdr*_ready hdr*_np_ready}]
set_input_delay  {*}$core_outside -max 440 $lane_inputs
set_input_delay  {*}$core_outside -min 0   $lane_inputs
set_output_delay {*}$core_outside -max 440 $lane_outputs
set_output_delay {*}$core_outside -min 0   $lane_outputs

# verdict links
set verdict_inputs  [get_ports {vrd*_ready}]
set verdict_outputs [get_ports {vrd*_valid vrd*_handle* vrd*_fwd vrd*_egress* vrd*_cause*}]
set_input_delay  {*}$core_outside -max 360 $verdict_inputs
set_input_delay  {*}$core_outside -min 0   $verdict_inputs
set_output_delay {*}$core_outside -max 360 $verdict_outputs
set_output_delay {*}$core_outside -min 0   $verdict_outputs

# AXI clock phase from the clock controller
set_input_delay {*}$core_outside -max 440 [get_ports axi_clk_en]
set_input_delay {*}$core_outside -min 0   [get_ports axi_clk_en]

# register port and interrupt
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* err_irq}]
set_input_delay  {*}$axi_outside -max 710 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 710 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# Scan ports carry no functional data but are timed here at the shift
# share of the period, so that no chain end is left unconstrained.
set scan_delay [expr {0.4 * $core_period}]
set_input_delay  {*}$core_outside -max $scan_delay [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0           [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0           [get_ports scan_out*]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Each reset pin feeds only the first stage of its own two-flop
# synchronizer. The bound keeps the wire from the pin within half a core
# period, and hold is not checked because the synchronizer absorbs any
# arrival.
set_max_delay 440 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
