# ----------------------------------------------------------------------
# svct.limits.toml : sign-off limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling, twice the 50,000-instance estimate

[limits]
ir_drop_pct = 3.0               # per rail

[routing]
top_layer        = "M7"         # a third of M7 is left to the top's routes
top_supply_layer = "M9"         # M8 and M9 carry power

[timing]
max_slew_ns = 0.100             # data nets; clock nets are held to 60 ps by the constraints

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# AXI4-Lite clock, gated from clk at half its rate
[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.77778
uncertainty_ns = [0.005, 0.040]

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.88889
uncertainty_ns = [0.005, 0.025]

# scan shift on the core clock port
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.005, 0.025]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# header lanes, from ingress pipelines across the die
[[timing.port]]
name      = ["hdr*"]
modes     = ["func"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

# verdict links, to the adjacent queue manager
[[timing.port]]
name      = ["vrd*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

# register port and error interrupt
[[timing.port]]
name      = ["s_axi_*", "err_irq"]
modes     = ["func"]
input_ns  = [0.0, 0.710]
output_ns = [0.0, 0.710]

# AXI clock phase, from the clock controller on the core clock
[[timing.port]]
name     = ["axi_clk_en"]
modes    = ["func"]
input_ns = [0.0, 0.440]

# every port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads, every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
corner                   = "SS"
macro_mw.fakeram_256x64  = 3.0     # each tag bank
macro_mw.fakeram7_128x64 = 1.0     # each log macro

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# sustained workload, headers accepted per cycle
[[goal]]
figure = "bench_headers_per_cycle"
min    = 4.0

# uncontended latency in cycles, header accepted to verdict presented
[[goal]]
figure = "bench_latency_posted"
max    = 5

[[goal]]
figure = "bench_latency_request"
max    = 9

[[goal]]
figure = "bench_latency_completion"
max    = 9

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# 2:1 die at 46% starting utilization; the netlist of the RTL freeze
# gave 80,281 um2
[[goal]]
figure = "die_area_um2"
max    = 81000
