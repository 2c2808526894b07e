# ----------------------------------------------------------------------
# place.tcl : scan stitching, global and detailed placement
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage floorplan
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A quick placement by wire length alone gives the flop locations that
# the chains follow. The timed placement below starts again from scratch.
global_placement -skip_io -density 0.6
stitch_scan_chains [llength [get_ports scan_in*]] 1000 {core_rst_n axi_rst_n}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Routes use a fifth of the tracks at this size, so cells pack to 75% to
# keep wires short.
buffer_ports
global_placement -timing_driven -density 0.75

estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Congestion and reports
# ----------------------------------------------------------------------

file mkdir $results/place
global_route -allow_congestion -verbose -congestion_report_file $results/place/congestion.rpt
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $results/place/paths.rpt

save_stage place
