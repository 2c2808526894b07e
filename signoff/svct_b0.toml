# ----------------------------------------------------------------------
# svct_b0.toml : sign-off configuration of the B0 ECO
# ----------------------------------------------------------------------

include = ["signoff/svct.limits.toml", "signoff/svct.power.toml", "signoff/svct.common.toml"]
design  = "design.json"

# the build folder of A0, which holds the B0 ECO in b0/
[vars]
build = "build/svct"

# B0 changes no RTL, so its final netlist is proved against A0's
# synthesized netlist.
[files]
synth = "$build/synth/svct.v"
def   = "$build/b0/svct.def"
gds   = "$build/b0/svct.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/svct_b0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svct_b0_shift.sdc"]

# ----------------------------------------------------------------------
# B0 limits
# ----------------------------------------------------------------------

# The revised recipe raises the hold uncertainty to 10 ps and lowers the
# data transition limit to 75 ps. The limits file holds A0's 100 ps, so
# the 75 ps stand in the B0 constraints, whose limits the electrical check
# applies. Setup uncertainty and the clock transition limit are A0's.
[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
uncertainty_ns = [0.010, 0.025]

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

# Only sizes and buffers may change. The clock tree, macros, pins and
# registers stay as A0 signed them off.
[frozen]
start  = "$build/final/svct.def"
keep   = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a hold and transition ECO on the routed A0 database"
