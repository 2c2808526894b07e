# ----------------------------------------------------------------------
# svct_b0.toml : sign-off configuration of the B0 ECO
# ----------------------------------------------------------------------

include = ["signoff/svct_b0.limits.toml", "signoff/svct.limits.toml", "signoff/svct.power.toml", "signoff/svct.common.toml"]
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

# The 10 ps hold uncertainty of B0 binds from svct_b0.limits.toml, which
# is included ahead of the A0 limits. The data transition limit of 75 ps
# stands in the B0 constraints, because the A0 limits already set 100 ps
# and a value cannot be set twice. The electrical check applies the
# tighter limit of the constraints.

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

# Only sizes and buffers may change. The clock tree, macros, pins and
# registers stay as A0 signed them off.
[frozen]
start  = "$build/final/svct.def"
keep   = ["logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a hold and transition ECO on the routed A0 database"
