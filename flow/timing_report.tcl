# one corner's libraries a session, so that each corner keeps its own
# clock-to-output and clock latencies
set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(TIMING_CORNER)
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(IN_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The port delays count from the register nearest the mean clock arrival,
# which is only found right with the routed wires in place, so the SPEF is
# read before the constraints. It is read again after them because loads
# set by the constraints are not timed until then.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set folder $::env(TIMING_DIR)
file mkdir $folder
set channel [open $folder/session.txt w]
puts $channel "level $level"
puts $channel "mode $mode"
puts $channel "corner $corner"
foreach library [get_libs *] {
    puts $channel "library [get_name $library]"
}
close $channel

proc write_report {name text} {
    set channel [open [file join $::folder $name] w]
    puts -nonewline $channel $text
    close $channel
}

proc captured {command} {
    with_output_to_variable text {uplevel 1 $command}
    return $text
}

# cells by kind
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set partitions [get_cells -quiet -hierarchical -filter "ref_name == txs_port"]
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"]
set latches [all_registers -level_sensitive]
set flops {}
foreach cell [all_registers -edge_triggered] {
    if {![get_property $cell is_macro]} {
        lappend flops $cell
    }
}

proc data_pins {cells direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == $direction"] {
        if {![get_property $pin is_clock]} {
            lappend found $pin
        }
    }
    return $found
}

# path classes
# Each class is a name, the objects that must exist for it to apply, and
# the selection of report_checks. Paths that start or end at a latch are
# kept to the two latch classes, so that a latch that borrows time and
# reads 0 ps hides no other path. "all" takes every path.
set starts [concat $flops $srams $partitions [all_inputs]]
set ends [concat $flops $srams $partitions $gates [all_outputs]]
set classes [list \
    reg_to_reg [list $flops] [list -from $flops -to $flops] \
    into_srams [list $srams] [list -from $starts -to [data_pins $srams input]] \
    from_srams [list $srams] [list -through [data_pins $srams output] -to $ends] \
    into_partitions [list $partitions] [list -from $starts -to [data_pins $partitions input]] \
    from_partitions [list $partitions] [list -through [data_pins $partitions output] -to $ends] \
    into_clock_gates [list $gates] [list -from $starts -to [data_pins $gates input]] \
    from_inputs [list [all_inputs]] [list -from [all_inputs] -to $ends] \
    to_outputs [list [all_outputs]] [list -from $starts -to [all_outputs]] \
    ending_at_latches [list $latches] [list -to $latches] \
    through_latches [list $latches] [list -through [get_pins -of_objects $latches -filter "direction == output"]] \
    all {} {}]

foreach {check path_delay} {setup max hold min} {
    set text ""
    foreach {class needed selection} $classes {
        append text "class $class\n"
        set missing 0
        foreach objects $needed {
            if {![llength $objects]} {
                set missing 1
            }
        }
        if {$missing} {
            append text "not applicable: none at this level\n\n"
            continue
        }
        append text [captured [list report_checks -path_delay $path_delay {*}$selection \
            -group_path_count 3 -endpoint_path_count 1 -format end]]
        append text "\n"
    }
    write_report classes_$check.txt $text
}

# worst paths
# The worst path of each group, then the worst between flip-flops on its
# own, because a latch that borrows time reads 0 ps and hides it.
set fields {-fields {slew cap fanout} -digits 2 -format full_clock_expanded}
foreach {check path_delay} {setup max hold min} {
    set text [captured [list report_checks -path_delay $path_delay -group_path_count 1 {*}$fields]]
    if {[llength $flops]} {
        append text [captured [list report_checks -path_delay $path_delay -from $flops -to $flops \
            -group_path_count 1 {*}$fields]]
    }
    write_report paths_$check.txt $text
}

# slack histograms, in bins of about a twentieth of the fastest period
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set bin [expr {10 * max(1, round($period / 200.0))}]
foreach check {setup hold} {
    write_report histogram_$check.txt [captured [list report_timing_histogram -bin_size $bin -$check]]
}

set text ""
foreach kind {recovery removal min_pulse_width min_period max_slew max_capacitance max_fanout} {
    append text "check $kind\n" [captured [list report_check_types -$kind]] "\n"
}
write_report checks.txt $text

# port registers
# The registers that capture the inputs or launch the outputs, found by
# fanout and fanin. Clocks, resets and test controls are left out, since
# they reach every register.
set control_ports {core_clk hclk core_rst_n hresetn scan_en test_mode}
set registers [dict create]
foreach cell [concat $flops $latches] {
    dict set registers [get_full_name $cell] 1
}
set port_registers [dict create]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $control_ports} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $control_ports} {
        lappend outputs $port
    }
}
set boundary [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]]
foreach pin $boundary {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $registers $cell]} {
        dict set port_registers $cell 1
    }
}

# clock latency
# The late arrival of each clock's rising source edge at every register
# clock pin, grouped by clock and by kind of sink.
set latencies [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $port_registers $cell]} {
        set groups {registers port_registers}
    } elseif {[dict exists $registers $cell]} {
        set groups {registers}
    } else {
        set groups {macros}
    }
    set text [captured [list report_arrival -digits 3 $pin]]
    foreach {-> clock rise fall} [regexp -all -inline -line {^\((\S+) \^\) r \S+:(\S+) f \S+:(\S+)$} $text] {
        set late [expr {$rise eq "---" ? $fall : $rise}]
        if {$late eq "---"} continue
        foreach group $groups {
            dict lappend latencies [list $clock $group] $late
        }
    }
}
set text "clock group count min mean max spread\n"
foreach clock [lsort -unique [lmap key [dict keys $latencies] {lindex $key 0}]] {
    foreach group {port_registers registers macros} {
        if {![dict exists $latencies [list $clock $group]]} {
            append text "$clock $group 0 - - - -\n"
            continue
        }
        set values [dict get $latencies [list $clock $group]]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        append text [format "%s %s %d %.2f %.2f %.2f %.2f\n" $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}
write_report latency.txt $text
write_report port_registers.txt [join [lsort [dict keys $port_registers]] "\n"]\n

# latency and skew with the partitions' own trees counted in, last so that
# the folder is whole once this file is there
set text [captured {report_clock_latency -include_internal_latency}]
append text "\nsetup skew\n" [captured {report_clock_skew -setup -include_internal_latency}]
append text "\nhold skew\n" [captured {report_clock_skew -hold -include_internal_latency}]
write_report clocks.txt $text
