source flow/common.tcl
source flow/corners.tcl

load_corners
estimate_parasitics -placement
set block [ord::get_db_block]

# scan enable tree
repair_electrical
detailed_placement

# srams off the clock until the register tree stands
# The tree builder would give the srams a tree of their own, clocked well
# before the flops around them, so they join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm clk]
    lappend sram_clocks [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
}

# hardened blocks too: their flops lie behind their own tree, so each block's
# clock pin must lead the top's flops by that tree's latency
set clock_ports [lmap clock [all_clocks] { get_name [lindex [get_property $clock sources] 0] }]
set block_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $clock_ports [$net getName]] < 0} continue
        lappend block_clocks [list $iterm $net]
        $iterm disconnect
    }
}

build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW)
constrain_built_tree
estimate_parasitics -placement

proc late_arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# nets of a tree below its root, reached through buffers and an even count of
# inverters, with their drivers, and the mean late arrival at its flops
proc tree_nets {root} {
    set nets {}
    set arrivals {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] [list $net [$net getFirstOutput] $inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
                    }
                }
            } elseif {[string match SDFH* $master] && !$inverted} {
                lappend arrivals [late_arrival $iterm]
            }
        }
    }
    set feeds {}
    dict for {name entry} $nets {
        lassign $entry net driver inverted
        if {$net eq $root || $inverted || $driver eq "NULL"} continue
        lappend feeds [list $net $driver [late_arrival $driver]]
    }
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $feeds
}

# feeds an sram's buffer from the tree net nearby whose arrival, with the
# buffer's delay, comes nearest the flops' mean
proc feed_sram {buffer tree delay reach} {
    lassign $tree target feeds
    set box [$buffer getBBox]
    set best ""
    foreach feed $feeds {
        lassign $feed net driver arrival
        set driver_box [[$driver getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
        if {$distance > $reach} continue
        set cost [expr {abs($arrival + $delay - $target) + 0.2 * [microns $distance]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no net of the clock tree within reach of [$buffer getName]"
    }
    [input_iterm $buffer] connect $best
}

# srams onto the register tree
# An sram's clock pin loads as much as fifty flops, so each gets a buffer of
# its own beside the pin. A second pass corrects the buffer's delay, first
# taken as 60 ps, by what the first pass measured.
set sram_buffer [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set reach [ord::microns_to_dbu 60.0]
set trees {}
set sram_buffers {}
set index 0
foreach sram $sram_clocks {
    lassign $sram clock_pin root
    if {![dict exists $trees [$root getName]]} {
        dict set trees [$root getName] [tree_nets $root]
    }
    set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $clock_pin connect $net
    set pin_box [$clock_pin getBBox]
    set macro_box [[$clock_pin getInst] getBBox]
    if {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - [ord::microns_to_dbu 2.0]}]
    } else {
        set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.0]}]
    }
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer $clock_pin [dict get $trees [$root getName]]]
    feed_sram $buffer [dict get $trees [$root getName]] 60.0 $reach
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

foreach entry $sram_buffers {
    lassign $entry buffer clock_pin tree
    set feed [[[input_iterm $buffer] getNet] getFirstOutput]
    feed_sram $buffer $tree [expr {[late_arrival $clock_pin] - [late_arrival $feed]}] $reach
}
detailed_placement
estimate_parasitics -placement

foreach entry $sram_buffers {
    lassign $entry buffer clock_pin tree
    puts [format "cts: %s clocked at %.1f ps against the flops' %.1f ps" \
        [[$clock_pin getInst] getName] [late_arrival $clock_pin] [lindex $tree 0]]
}

# latency of a block's own tree at the slow corner, from its timing view: the
# mean of its shortest and longest clock tree paths at the sharpest edge
proc block_tree_latency {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set paths {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\) \\x7b\\s*values\\(\"(\[0-9.\]+)" $text -> value]} {
            error "no $kind clock tree path in $lib_file"
        }
        lappend paths $value
    }
    expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}
}

# blocks on a tree of their own
# The blocks' clock pins get a tree of their own from the clock's root, which
# reaches them all at about the same time. Delay then goes at the root of
# whichever tree is early, so that the blocks' flops, behind their own tree,
# are clocked with the top's.
proc mean_arrival {iterms} {
    expr {[tcl::mathop::+ {*}[lmap iterm $iterms { late_arrival $iterm }]] / [llength $iterms]}
}

# buffers in series at a tree's root until its sinks come as late as asked
proc delay_root {block root_input sinks wanted name} {
    set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    set index 0
    while {[mean_arrival $sinks] < $wanted - 10.0 && $index < 40} {
        set net [$root_input getNet]
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        set output [odb::dbNet_create $block ${name}_net_$index]
        $output setSigType CLOCK
        set location [[$root_input getInst] getLocation]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [input_iterm $buffer] connect $net
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        $root_input connect $output
        global_connect
        detailed_placement
        estimate_parasitics -placement
        incr index
    }
    return $index
}

if {[llength $block_clocks]} {
    set block_lead [block_tree_latency [lindex $::env(BLOCK_LIBS) 0]]
    set root [lindex $block_clocks 0 1]
    set root_pin [lindex [[lindex [$root getBTerms] 0] getBPins] 0]
    set root_box [$root_pin getBBox]
    set buffer [odb::dbInst_create $block $sram_buffer block_clock_root]
    set net [odb::dbNet_create $block block_clock]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    [input_iterm $buffer] connect $root
    set block_pins {}
    foreach entry $block_clocks {
        lassign $entry clock_pin clock_root
        if {$clock_root ne $root} {
            error "blocks on more than one clock"
        }
        $clock_pin connect $net
        lappend block_pins $clock_pin
    }
    $buffer setLocation [expr {[$root_box xMax] + [ord::microns_to_dbu 2.0]}] [$root_box yMin]
    $buffer setPlacementStatus PLACED
    global_connect
    detailed_placement
    build_clock_tree $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) block_clock
    constrain_built_tree
    estimate_parasitics -placement

    set flops [lindex [tree_nets $root] 0]
    set pins [mean_arrival $block_pins]
    puts [format "cts: blocks' pins at %.1f ps, their flops at about %.1f ps, the top's flops at %.1f ps" \
        $pins [expr {$pins + $block_lead}] $flops]
    if {$pins + $block_lead < $flops} {
        set added [delay_root $block [input_iterm $buffer] $block_pins [expr {$flops - $block_lead}] block_clock_delay]
    } else {
        set tree_inputs {}
        foreach iterm [$root getITerms] {
            if {[$iterm getInst] ne $buffer && [$iterm isInputSignal]} {
                lappend tree_inputs $iterm
            }
        }
        if {[llength $tree_inputs] != 1} {
            error "the register tree has [llength $tree_inputs] roots"
        }
        set wanted [expr {$pins + $block_lead}]
        set added [delay_root $block [lindex $tree_inputs 0] [list [lindex $tree_inputs 0]] \
            [expr {[late_arrival [lindex $tree_inputs 0]] + $wanted - $flops}] register_clock_delay]
    }
    set flops [lindex [tree_nets $root] 0]
    set pins [mean_arrival $block_pins]
    puts [format "cts: %d delay buffers; blocks' pins at %.1f ps, their flops at about %.1f ps, the top's flops at %.1f ps" \
        $added $pins [expr {$pins + $block_lead}] $flops]
    foreach clock_pin $block_pins {
        puts [format "cts: %s clocked at %.1f ps" [[$clock_pin getInst] getName] [late_arrival $clock_pin]]
    }
}
report_stage cts_tree

# winner bits
# The lowest read address bit of each heap level comes from the compare, so
# hold delay must go on the write and upper address branches instead.
set winner_nets 0
foreach inst [$block getInsts] {
    if {![regexp {u_heap_level[5-8]_(left|right)[./]u_macro$} [$inst getName]]} continue
    set net [[$inst findITerm "addr_in\[0\]"] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr winner_nets
    }
}
puts "cts: $winner_nets winner-bit address nets kept free of hold delay"

repair_electrical
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew > $::env(REPORTS)/cts_clock.txt
report_clock_latency >> $::env(REPORTS)/cts_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/cts_clock.txt

write_db $::env(OUT_FILE)
