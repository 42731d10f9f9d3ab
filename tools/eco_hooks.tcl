# the router and repair commands of its own that the ECO step uses, apart
# from the layout hooks so that the released layouts keep their inputs

# takes back the setup side of the exceptions on these paths, given as
# -from, -through or -to lists
proc restore_setup_paths {args} {
    unset_path_exceptions -setup {*}$args
}

# repair may spend area for slack, the ECO's cells being few, and goes on
# past an end that it can't mend to those that it can: setup repair stopped
# short of its margin at the default price (run E16), and at its worst end,
# an input path through released cells (E21)
proc eco_repair_settings {} {
    set_opt_config -area_per_period 20 -close_reachable 1
}

# threshold-voltage swaps alone, on extracted wires: cells keep their place
# and size
proc eco_vt_swap_on_routes {setup_margin rules route_args} {
    repair_routed_timing -setup_margin $setup_margin -skip_hold -skip_design \
        -extract_args [list -ext_model_file $rules] -repair_args [list -sequence vt_swap] -route_args $route_args
}
