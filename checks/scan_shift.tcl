# ----------------------------------------------------------------------
# scan_shift.tcl : Verilog netlist of a placed database
# ----------------------------------------------------------------------

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
