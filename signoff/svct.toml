# ----------------------------------------------------------------------
# svct.toml : sign-off configuration of the block
# ----------------------------------------------------------------------

include = "signoff/svct.limits.toml"
design  = "design.json"

[files]
synth = "build/svct/synth/svct.v"
def   = "build/svct/final/svct.def"
gds   = "build/svct/final/svct.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/svct_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/svct_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# The last flop of each chain drives its scan output in func mode too, so
# the scan ports carry the shift share of the core period there as well.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.3556]
output_ns = [0.0, 0.3556]
