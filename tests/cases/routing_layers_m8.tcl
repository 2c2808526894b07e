# ----------------------------------------------------------------------
# routing_layers_m8.tcl : signal routes reaching the power layer M8
# ----------------------------------------------------------------------

set_routing_layers -signal M2-M8 -clock M4-M7
