# ----------------------------------------------------------------------
# svct_b0.limits.toml : B0 limits that differ from A0's
# ----------------------------------------------------------------------

# The revised recipe of B0 raises the hold uncertainty to 10 ps. This
# file is included ahead of the A0 limits, so that its clock entries are
# the first to match and bind. Setup uncertainty and periods are A0's.

# AXI4-Lite clock, gated from clk at half its rate
[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.77778
uncertainty_ns = [0.010, 0.040]

# core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.88889
uncertainty_ns = [0.010, 0.025]

# scan shift on the core clock port
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.025]
