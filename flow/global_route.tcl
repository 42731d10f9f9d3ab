source flow/common.tcl
source flow/corners.tcl

load_corners
constrain_built_tree

lassign [split $::env(SIGNAL_LAYERS) -] low high
set_global_routing_layer_adjustment $low-$high $::env(GRT_ADJUSTMENT)

# a route that overflows stops the stage, after its congestion report
set congestion $::env(REPORTS)/grt_congestion.rpt
global_route -congestion_report_file $congestion

estimate_parasitics -global_routing
report_stage grt_routed

# repair on the routes, then the touched nets again
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
hold_vt_budget grt
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt
set report $::env(REPORTS)/grt_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(OUT_FILE)
