# ----------------------------------------------------------------------
# svct_shift.sdc : scan shift mode constraints, ps and fF
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable is high for the whole shift. It also opens the AXI clock
# gate through its test enable, so every scan flop shifts on clk.
set_case_analysis 1 [get_ports scan_en]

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
# Port budgets, 40% of the period from the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_delay   [expr {0.4 * $shift_period}]

set timed_inputs [get_ports -filter "direction == input" {hdr* vrd* s_axi_* axi_clk_en scan_in*}]
set_input_delay  {*}$core_outside -max $port_delay $timed_inputs
set_input_delay  {*}$core_outside -min 0           $timed_inputs
set_output_delay {*}$core_outside -max $port_delay [all_outputs]
set_output_delay {*}$core_outside -min 0           [all_outputs]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Each reset pin feeds only the first stage of its own two-flop
# synchronizer, as in functional mode.
set_max_delay 440 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
