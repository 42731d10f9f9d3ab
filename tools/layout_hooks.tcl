# clock tree with bounds on skew and on the slew at the clock pins, and
# copies of the clock gates beside their registers; given nets, only their trees
proc build_clock_tree {max_skew max_slew {nets {}}} {
    set options [list -max_skew $max_skew -max_sink_slew $max_slew -clone_clock_gates]
    if {[llength $nets]} {
        lappend options -clk_nets $nets
    }
    # the cells that the tree may be built with, where CTS_BUF_LIST names them
    if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
        lappend options -buf_list $::env(CTS_BUF_LIST)
    }
    clock_tree_synthesis {*}$options
}

# electrical repair that also buffers ports under case analysis, such as the
# scan enable, which the plain repair leaves with all their loads
proc repair_electrical {} {
    repair_design -case_ports
}

# timing repair on extracted wires, each round routed and extracted again
proc repair_on_routes {setup_margin hold_margin rules route_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# effort of the repairs and the router from here on: low, normal, high or top
proc set_layout_effort {effort} {
    set_effort $effort
}
