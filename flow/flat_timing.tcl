set corner $::env(FLAT_CORNER)
set libs [dict get {ss LIBS_SS ff LIBS_FF} $corner]
set partition $::env(PARTITION)
set view [expr {$::env(FLAT_NETLIST) eq "view"}]

# libraries and netlists
set block_libs {}
if {$view} {
    set block_libs [list $::env(PARTITION_LIB_DIR)/${partition}_$corner.lib]
}
foreach lib [concat $::env($libs) $::env(MACRO_LIBS) $block_libs] {
    read_liberty $lib
}
if {!$view && $::env(LEVEL) ne $partition} {
    read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# parasitics
# A stand-in top has no extraction yet, so its own wires are timed ideal and
# only the partition copies carry parasitics.
if {$::env(LEVEL) eq $partition} {
    set copies {}
    read_spef $::env(PARTITION_SPEF)
} else {
    set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
    if {![llength $copies]} {
        error "no instance of $partition in $::env(LEVEL)"
    }
    if {$::env(SPEF) ne ""} {
        read_spef $::env(SPEF)
    } elseif {$::env(FLAT_STAND_IN) ne "1"} {
        error "no parasitics for $::env(LEVEL)"
    }
    if {!$view} {
        foreach copy $copies {
            read_spef -path $copy $::env(PARTITION_SPEF)
        }
    }
}

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_end {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL)"
puts $report "corner $corner"
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "netlist $::env(FLAT_NETLIST)"
puts $report "top_parasitics [expr {$::env(LEVEL) eq $partition || $::env(SPEF) ne "" ? "read" : "none"}]"
puts $report "copies [llength $copies] $copies"

# parasitics that did not reach a driver, or reached only part of its net
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitic annotation not reported"
}
puts $report "annotation unannotated $unannotated partial $partial"

# whole design
foreach {check side} {setup max hold min} {
    set worst [worst_end -path_delay $side]
    if {$worst eq ""} {
        error "no $check path found"
    }
    lassign $worst slack endpoint
    set failing [sta::endpoint_violation_count $side]
    set total [total_negative_slack -$side]
    puts $report [format "%s worst %.2f tns %.2f failing %d endpoint %s" $check $slack $total $failing $endpoint]
}

# register to register, which leaves out the ports and their budgets
set registers [all_registers]
foreach {check side} {setup max hold min} {
    set worst [worst_end -path_delay $side -from $registers -to $registers]
    if {$worst eq ""} {
        error "no $check path between registers found"
    }
    puts $report [format "internal %s worst %.2f endpoint %s" $check {*}$worst]
}

# boundary of each partition copy
foreach copy $copies {
    foreach {check side} {setup max hold min} {
        set worst [worst_end -path_delay $side -through [get_pins $copy/*]]
        if {$worst eq ""} {
            puts $report "boundary $copy $check none"
        } else {
            puts $report [format "boundary %s %s %.2f endpoint %s" $copy $check {*}$worst]
        }
    }
}
close $report
