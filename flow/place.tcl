source flow/common.tcl

load_stage
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# port buffers, then timing-driven global placement
buffer_ports -inputs -outputs
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# electrical and setup repair, then legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
hold_vt_budget place
detailed_placement
check_placement -verbose

report_design_area > $::env(REPORTS)/place_area.txt
write_db $::env(OUT_FILE)
write_def [file rootname $::env(OUT_FILE)].def
