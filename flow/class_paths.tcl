# Setup paths by class: the worst slack, the endpoints that miss and their
# sum in each class of paths that the specification names, a histogram of
# all endpoints' worst slack, and the worst path of each class in full.
# Reads a stage's database as the stage scripts do; at placement the wires
# are estimated from the placement, after global routing from the routes.
#   CLASS_STAGE    placement or global_routing (placement)
#   OUT_FILE       the report to write
source flow/common.tcl

load_stage
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "placement"}]
estimate_parasitics -$stage

# each class: a name, and patterns on the path's startpoint and endpoint;
# the first class that matches takes the path
set classes [dict create \
    txs_port {
        heap_sram_read   {u_heap\.u_heap_level\d_(left|right)\.u_macro/} {}
        context_read     {u_context\.u_context_bank\d_(low|high)\.u_macro/} {}
        next_departure   {} {u_context\.next_}
        heap_loop        {u_heap\.} {u_heap\.}
        reinsert         {} {u_reinsert_queue\.}
        reinsert_out     {u_reinsert_queue\.} {}
        port_input       {^[^/]+$} {}
        port_output      {} {^[^/]+$}
        other            {} {}
    } \
    burnet_txs {
        dep_ready_input  {^dep\d_ready$} {}
        transfer_time    {transfer_time} {}
        to_transfer_time {} {transfer_time}
        launch_queue     {u_launch_queue\.} {}
        to_launch_queue  {} {u_launch_queue\.}
        from_partition   {^u_port\d/} {}
        to_partition     {} {^u_port\d/}
        port_input       {^[^/]+$} {}
        port_output      {} {^[^/]+$}
        other            {} {}
    }]
set level $::env(LEVEL)
if {![dict exists $classes $level]} {
    error "no path classes for $level"
}
set rules [dict get $classes $level]

# one path to each endpoint, the worst, in the core clock's group
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set stats [dict create]
set worst [dict create]
set buckets {-100 -60 -40 -30 -20 -10 0 10 20 40 60 100}
set histogram [dict create]
set unclassified 0
foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set class ""
    foreach {name start_pattern end_pattern} $rules {
        if {($start_pattern eq "" || [regexp -- $start_pattern $from]) && ($end_pattern eq "" || [regexp -- $end_pattern $to])} {
            set class $name
            break
        }
    }
    if {$class eq ""} {
        incr unclassified
        continue
    }
    if {![dict exists $stats $class]} {
        dict set stats $class [list 0 0 0.0]
    }
    lassign [dict get $stats $class] count misses tns
    incr count
    if {$slack < 0} {
        incr misses
        set tns [expr {$tns + $slack}]
    }
    dict set stats $class [list $count $misses $tns]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $from $to]
    }
    set bucket "> [lindex $buckets end]"
    foreach edge $buckets {
        if {$slack <= $edge} {
            set bucket "<= $edge"
            break
        }
    }
    dict incr histogram $bucket
}

set report [open $::env(OUT_FILE) w]
puts $report "setup paths of $level by class, wires estimated from $stage, times in ps"
puts $report [format "%-18s %9s %7s %10s %10s" class endpoints misses "worst" "sum"]
foreach {name start_pattern end_pattern} $rules {
    if {![dict exists $stats $name]} {
        puts $report [format "%-18s %9d %7d %10s %10s" $name 0 0 - -]
        continue
    }
    lassign [dict get $stats $name] count misses tns
    puts $report [format "%-18s %9d %7d %10.2f %10.2f" $name $count $misses [lindex [dict get $worst $name] 0] $tns]
}
puts $report [format "%-18s %9d" unclassified $unclassified]
puts $report ""
puts $report "histogram of endpoints' worst slack"
foreach edge $buckets {
    set key "<= $edge"
    puts $report [format "  %-8s %7d" $key [expr {[dict exists $histogram $key] ? [dict get $histogram $key] : 0}]]
}
set key "> [lindex $buckets end]"
puts $report [format "  %-8s %7d" $key [expr {[dict exists $histogram $key] ? [dict get $histogram $key] : 0}]]
close $report

# the worst path of each class in full
foreach {name start_pattern end_pattern} $rules {
    if {![dict exists $worst $name]} continue
    lassign [dict get $worst $name] slack from to
    set text [open $::env(OUT_FILE) a]
    puts $text "\n=== $name: worst [format %.2f $slack] ps"
    close $text
    set start [get_pins -quiet $from]
    if {![llength $start]} {
        set start [get_ports $from]
    }
    set finish [get_pins -quiet $to]
    if {![llength $finish]} {
        set finish [get_ports $to]
    }
    report_checks -path_delay max -from $start -to $finish -fields {slew cap fanout} -digits 1 >> $::env(OUT_FILE)
}
