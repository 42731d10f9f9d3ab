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
# inverters (the tree builder's clock inverters among them), with their
# drivers, and the mean late arrival at its flops
proc tree_nets {root} {
    set nets {}
    set arrivals {}
    set sinks {}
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
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
                    }
                }
            } elseif {[string match SDFH* $master] && !$inverted} {
                lappend arrivals [late_arrival $iterm]
                lappend sinks $iterm
            }
        }
    }
    set feeds {}
    dict for {name entry} $nets {
        lassign $entry net driver inverted
        if {$net eq $root || $inverted || $driver eq "NULL"} continue
        lappend feeds [list $net $driver [late_arrival $driver]]
    }
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $feeds $sinks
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

# Levels are balanced on the mean clock arrival at the slow corner, midway
# between early and late, which is the reference of the port budgets. The
# late arrival alone would leave the longer tree early by the derate.
proc mid_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean_mid_arrival {iterms} {
    expr {[tcl::mathop::+ {*}[lmap iterm $iterms { mid_arrival $iterm }]] / [llength $iterms]}
}

proc register_sinks {root} {
    lindex [tree_nets $root] 2
}

proc tree_root_input {root skip} {
    set inputs {}
    foreach iterm [$root getITerms] {
        if {[$iterm getInst] ne $skip && [$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "the tree of [$root getName] has [llength $inputs] roots"
    }
    lindex $inputs 0
}

proc settle {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# buffers in series at a tree's root until its sinks come as late as asked;
# the last one is sized, or left out, whichever lands nearest. The sinks are
# measured each time, because the first buffer also sharpens the slew at the
# tree's root, which speeds the tree below it.
proc delay_root {block root_input sinks wanted name} {
    set db [ord::get_db]
    set index 0
    set arrival [mean_mid_arrival $sinks]
    while {$arrival < $wanted && $index < 40} {
        set net [$root_input getNet]
        set buffer [odb::dbInst_create $block [$db findMaster $::env(SRAM_CLOCK_BUFFER)] ${name}_$index]
        set output [odb::dbNet_create $block ${name}_net_$index]
        $output setSigType CLOCK
        $buffer setLocation {*}[[$root_input getInst] getLocation]
        $buffer setPlacementStatus PLACED
        [input_iterm $buffer] connect $net
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        $root_input connect $output
        settle
        set before $arrival
        set arrival [mean_mid_arrival $sinks]
        incr index
        if {$arrival < $wanted} continue

        set best [$buffer getMaster]
        set best_error [expr {abs($arrival - $wanted)}]
        foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
            set master [$db findMaster ${size}_ASAP7_75t_R]
            if {$master eq "NULL"} continue
            $buffer swapMaster $master
            settle
            set error [expr {abs([mean_mid_arrival $sinks] - $wanted)}]
            if {$error < $best_error} {
                set best $master
                set best_error $error
            }
        }
        if {abs($before - $wanted) <= $best_error} {
            $root_input connect $net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr index -1
        } else {
            $buffer swapMaster $best
        }
        settle
        break
    }
    return $index
}

# blocks on a tree of their own
# The blocks' clock pins get a tree of their own from the clock's root, which
# reaches them all at about the same time. Delay then goes at the root of
# whichever tree is early, so that the blocks' flops, behind their own tree,
# are clocked with the top's. The blocks' lead is the mean clock arrival at
# their registers from their clock pin, which their views record.
if {[llength $block_clocks]} {
    set lead_file [open $::env(BLOCK_CLOCK)]
    set block_lead [string trim [read $lead_file]]
    close $lead_file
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

    set sinks [register_sinks $root]
    set flops [mean_mid_arrival $sinks]
    set pins [mean_mid_arrival $block_pins]
    puts [format "cts: blocks' pins at %.1f ps, their flops at about %.1f ps, the top's flops at %.1f ps" \
        $pins [expr {$pins + $block_lead}] $flops]
    if {$flops > $pins + $block_lead} {
        set added [delay_root $block [input_iterm $buffer] $block_pins [expr {$flops - $block_lead}] block_clock_delay]
    } else {
        set added [delay_root $block [tree_root_input $root $buffer] $sinks [expr {$pins + $block_lead}] register_clock_delay]
    }
    set flops [mean_mid_arrival $sinks]
    set pins [mean_mid_arrival $block_pins]
    puts [format "cts: %d delay buffers; blocks' pins at %.1f ps, their flops at about %.1f ps, the top's flops at %.1f ps" \
        $added $pins [expr {$pins + $block_lead}] $flops]
    foreach clock_pin $block_pins {
        puts [format "cts: %s clocked at %.1f ps" [[$clock_pin getInst] getName] [mid_arrival $clock_pin]]
    }

    # In shift mode one tester clock drives both clock ports, so the fabric
    # clock's flops are brought level with the core's to keep hold between
    # the two clocks.
    if {[llength [get_clocks -quiet hclk]]} {
        set fabric_root [$block findNet hclk]
        set fabric_sinks [register_sinks $fabric_root]
        set fabric [mean_mid_arrival $fabric_sinks]
        puts [format "cts: hclk flops at %.1f ps against core_clk flops at %.1f ps" $fabric $flops]
        if {$fabric < $flops} {
            set added [delay_root $block [tree_root_input $fabric_root ""] $fabric_sinks $flops fabric_clock_delay]
            puts [format "cts: %d delay buffers; hclk flops at %.1f ps" $added [mean_mid_arrival $fabric_sinks]]
        }
    }
}
report_stage cts_tree

# trees kept as built
# Setup repair may resize a tree's buffers to skew a near miss on purpose. On
# the grade that moved the partition's port registers 47.6 ps from the mean
# of the port registers (G02), against sign-off's 40, so where KEEP_CLOCK_TREE
# is set, the trees' buffers and inverters are kept as built, and skew on
# purpose is left to this script.
if {[info exists ::env(KEEP_CLOCK_TREE)] && $::env(KEEP_CLOCK_TREE) ne ""} {
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    puts "cts: $kept buffers and inverters of the clock trees kept as built"
}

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
hold_vt_budget cts
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew > $::env(REPORTS)/cts_clock.txt
report_clock_latency >> $::env(REPORTS)/cts_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS)/cts_clock.txt

write_db $::env(OUT_FILE)
