# ----------------------------------------------------------------------
# svct.toml : sign-off configuration of the A0 block
# ----------------------------------------------------------------------

include = ["signoff/svct.limits.toml", "signoff/svct.power.toml", "signoff/svct.common.toml"]
design  = "design.json"

# the build folder of the layout to judge (-D build=... for another)
[vars]
build = "build/svct"

[files]
synth = "$build/synth/svct.v"
def   = "$build/final/svct.def"
gds   = "$build/final/svct.gds"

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
# Power
# ----------------------------------------------------------------------

# Each rail is fed as the chip's bumps will feed it. The feed points are
# generated from the floorplan's M9 straps by flow/bumps.py into
# signoff/svct.power.toml, which is included above and must be made again
# whenever the die or the straps move (make power-sources).
