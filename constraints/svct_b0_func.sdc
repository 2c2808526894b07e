# ----------------------------------------------------------------------
# svct_b0_func.sdc : B0 functional mode constraints, ps and fF
# ----------------------------------------------------------------------

# B0 keeps every constraint of A0 and tightens two of them: the hold
# uncertainty of each clock and the transition limit of data nets.
source [file join [file dirname [file normalize [info script]]] svct_func.sdc]

# ----------------------------------------------------------------------
# B0 limits
# ----------------------------------------------------------------------

set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

set_max_transition 75 [current_design]
set_max_transition -clock_path 60 [all_clocks]
