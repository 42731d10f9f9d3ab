source flow/common.tcl
source flow/corners.tcl

load_corners
constrain_built_tree

lassign [split $::env(SIGNAL_LAYERS) -] low high
set drc $::env(REPORTS)/route_drc.rpt
set route_options [list -bottom_routing_layer $low -top_routing_layer $high \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $drc]
detailed_route {*}$route_options

extract_routed $::env(REPORTS)/route.spef
report_stage route_routed

# repair on the extracted wires, routing each round again
repair_on_routes $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules $route_options
hold_vt_budget route
extract_routed $::env(REPORTS)/route.spef
report_stage route

# the router writes its last markers, none if it closed
set channel [open $drc]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set channel [open $::env(REPORTS)/route_summary.txt a]
puts $channel "router violations: $violations"
close $channel

write_db $::env(OUT_FILE)
