# ----------------------------------------------------------------------
# svct.toml : sign-off configuration of the block
# ----------------------------------------------------------------------

include = "signoff/svct.limits.toml"
design  = "design.json"

# The clock and constraint audits search the paths of each of the 870
# ports in turn. On the routed layout one search takes about 5 s, so an
# audit runs for well over the 60 minutes that a tool is given by default.
patience = 3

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

# ----------------------------------------------------------------------
# Scan and the AXI clock gate
# ----------------------------------------------------------------------

# Scan flops replace the plain ones after synthesis, and the chains are
# stitched by placement. scan_en also drives the test enable of the AXI
# clock gate, so both are held low to compare the functional mode.
[[inserted]]
hold   = { scan_en = 0, "ICGx2_ASAP7_75t_L/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow; scan_en is also the test enable of the AXI clock gate"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Each domain reset is asserted and released through a two-flop
# synchronizer on the clock of its own domain.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each domain reset passes its own two-flop synchronizer"

# In shift the flops load from their scan inputs, and the chains run through
# the synchronizer stages like through any other flop.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "scan shift loads every flop from its scan input, so the resets reach no flop in this mode"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Each rail is fed as the chip's bumps will feed it: a bump every 50 um
# both ways, in rows that alternate VDD and VSS every 25 um. Each bump
# lands on the nearest M9 strap of its rail, at three points along its
# 16 um pad. The points follow the die of 391.0 x 197.6 um and must move
# with it.
[power]
sources.VDD = [
    ["M9",  30.96,  19.0], ["M9",  30.96,  25.0], ["M9",  30.96,  31.0],
    ["M9",  74.16,  19.0], ["M9",  74.16,  25.0], ["M9",  74.16,  31.0],
    ["M9", 117.36,  19.0], ["M9", 117.36,  25.0], ["M9", 117.36,  31.0],
    ["M9", 182.16,  19.0], ["M9", 182.16,  25.0], ["M9", 182.16,  31.0],
    ["M9", 225.36,  19.0], ["M9", 225.36,  25.0], ["M9", 225.36,  31.0],
    ["M9", 268.56,  19.0], ["M9", 268.56,  25.0], ["M9", 268.56,  31.0],
    ["M9", 333.36,  19.0], ["M9", 333.36,  25.0], ["M9", 333.36,  31.0],
    ["M9", 376.56,  19.0], ["M9", 376.56,  25.0], ["M9", 376.56,  31.0],
    ["M9",  30.96,  69.0], ["M9",  30.96,  75.0], ["M9",  30.96,  81.0],
    ["M9",  74.16,  69.0], ["M9",  74.16,  75.0], ["M9",  74.16,  81.0],
    ["M9", 117.36,  69.0], ["M9", 117.36,  75.0], ["M9", 117.36,  81.0],
    ["M9", 182.16,  69.0], ["M9", 182.16,  75.0], ["M9", 182.16,  81.0],
    ["M9", 225.36,  69.0], ["M9", 225.36,  75.0], ["M9", 225.36,  81.0],
    ["M9", 268.56,  69.0], ["M9", 268.56,  75.0], ["M9", 268.56,  81.0],
    ["M9", 333.36,  69.0], ["M9", 333.36,  75.0], ["M9", 333.36,  81.0],
    ["M9", 376.56,  69.0], ["M9", 376.56,  75.0], ["M9", 376.56,  81.0],
    ["M9",  30.96, 119.0], ["M9",  30.96, 125.0], ["M9",  30.96, 131.0],
    ["M9",  74.16, 119.0], ["M9",  74.16, 125.0], ["M9",  74.16, 131.0],
    ["M9", 117.36, 119.0], ["M9", 117.36, 125.0], ["M9", 117.36, 131.0],
    ["M9", 182.16, 119.0], ["M9", 182.16, 125.0], ["M9", 182.16, 131.0],
    ["M9", 225.36, 119.0], ["M9", 225.36, 125.0], ["M9", 225.36, 131.0],
    ["M9", 268.56, 119.0], ["M9", 268.56, 125.0], ["M9", 268.56, 131.0],
    ["M9", 333.36, 119.0], ["M9", 333.36, 125.0], ["M9", 333.36, 131.0],
    ["M9", 376.56, 119.0], ["M9", 376.56, 125.0], ["M9", 376.56, 131.0],
    ["M9",  30.96, 169.0], ["M9",  30.96, 175.0], ["M9",  30.96, 181.0],
    ["M9",  74.16, 169.0], ["M9",  74.16, 175.0], ["M9",  74.16, 181.0],
    ["M9", 117.36, 169.0], ["M9", 117.36, 175.0], ["M9", 117.36, 181.0],
    ["M9", 182.16, 169.0], ["M9", 182.16, 175.0], ["M9", 182.16, 181.0],
    ["M9", 225.36, 169.0], ["M9", 225.36, 175.0], ["M9", 225.36, 181.0],
    ["M9", 268.56, 169.0], ["M9", 268.56, 175.0], ["M9", 268.56, 181.0],
    ["M9", 333.36, 169.0], ["M9", 333.36, 175.0], ["M9", 333.36, 181.0],
    ["M9", 376.56, 169.0], ["M9", 376.56, 175.0], ["M9", 376.56, 181.0],
]
sources.VSS = [
    ["M9",  49.36,  19.0], ["M9",  49.36,  25.0], ["M9",  49.36,  31.0],
    ["M9",  92.56,  19.0], ["M9",  92.56,  25.0], ["M9",  92.56,  31.0],
    ["M9", 157.36,  19.0], ["M9", 157.36,  25.0], ["M9", 157.36,  31.0],
    ["M9", 200.56,  19.0], ["M9", 200.56,  25.0], ["M9", 200.56,  31.0],
    ["M9", 243.76,  19.0], ["M9", 243.76,  25.0], ["M9", 243.76,  31.0],
    ["M9", 308.56,  19.0], ["M9", 308.56,  25.0], ["M9", 308.56,  31.0],
    ["M9", 351.76,  19.0], ["M9", 351.76,  25.0], ["M9", 351.76,  31.0],
    ["M9",  49.36,  69.0], ["M9",  49.36,  75.0], ["M9",  49.36,  81.0],
    ["M9",  92.56,  69.0], ["M9",  92.56,  75.0], ["M9",  92.56,  81.0],
    ["M9", 157.36,  69.0], ["M9", 157.36,  75.0], ["M9", 157.36,  81.0],
    ["M9", 200.56,  69.0], ["M9", 200.56,  75.0], ["M9", 200.56,  81.0],
    ["M9", 243.76,  69.0], ["M9", 243.76,  75.0], ["M9", 243.76,  81.0],
    ["M9", 308.56,  69.0], ["M9", 308.56,  75.0], ["M9", 308.56,  81.0],
    ["M9", 351.76,  69.0], ["M9", 351.76,  75.0], ["M9", 351.76,  81.0],
    ["M9",  49.36, 119.0], ["M9",  49.36, 125.0], ["M9",  49.36, 131.0],
    ["M9",  92.56, 119.0], ["M9",  92.56, 125.0], ["M9",  92.56, 131.0],
    ["M9", 157.36, 119.0], ["M9", 157.36, 125.0], ["M9", 157.36, 131.0],
    ["M9", 200.56, 119.0], ["M9", 200.56, 125.0], ["M9", 200.56, 131.0],
    ["M9", 243.76, 119.0], ["M9", 243.76, 125.0], ["M9", 243.76, 131.0],
    ["M9", 308.56, 119.0], ["M9", 308.56, 125.0], ["M9", 308.56, 131.0],
    ["M9", 351.76, 119.0], ["M9", 351.76, 125.0], ["M9", 351.76, 131.0],
    ["M9",  49.36, 169.0], ["M9",  49.36, 175.0], ["M9",  49.36, 181.0],
    ["M9",  92.56, 169.0], ["M9",  92.56, 175.0], ["M9",  92.56, 181.0],
    ["M9", 157.36, 169.0], ["M9", 157.36, 175.0], ["M9", 157.36, 181.0],
    ["M9", 200.56, 169.0], ["M9", 200.56, 175.0], ["M9", 200.56, 181.0],
    ["M9", 243.76, 169.0], ["M9", 243.76, 175.0], ["M9", 243.76, 181.0],
    ["M9", 308.56, 169.0], ["M9", 308.56, 175.0], ["M9", 308.56, 181.0],
    ["M9", 351.76, 169.0], ["M9", 351.76, 175.0], ["M9", 351.76, 181.0],
]
