# ----------------------------------------------------------------------
# svct.common.toml : sign-off settings shared by A0 and B0
# ----------------------------------------------------------------------

# The clock and constraint audits search the paths of each of the 878
# ports in turn. On the routed layout one search takes about 5 s, so an
# audit runs for well over the 60 minutes that a tool is given by default.
patience = 3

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
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every register access completes, so the register port answers OKAY to all of them (interface, register port)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit words at aligned offsets, so address bits [1:0] select nothing, and no writable field reaches data bits [31:30] (PURGE, the widest, takes [29:0])"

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
