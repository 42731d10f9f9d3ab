source flow/common.tcl
source flow/scan.tcl

load_stage
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [port_net $block scan_en]
set swapped [swap_scan_flops $block $scan_enable]
set muxed [mux_reset_flops $block $scan_enable]
global_connect
puts "scan: $swapped flip-flops swapped to their scan twins, [dict size $muxed] reset flops behind a scan multiplexer"
check_scan_flops $block [dict keys $muxed]

# first placement, for the chain order only
global_placement -skip_io -density $::env(PLACE_DENSITY)

# clock of each flop, traced back through clock gates and buffers to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port behind [$net getName]"
}

# scan cells by clock
# A synchronizer's two stages stay next to each other, first stage first, so
# that the first stage drives nothing but its own second stage.
set units {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set input [$inst findITerm SI]
    } elseif {[dict exists $muxed $name]} {
        set input [dict get $muxed $name]
    } else {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set unit $name
    set stage 0
    if {[regexp {^((?:.*\.)?u_\w+_(?:sync|reset))\.stage([12])} [string map {\\ {}} $name] -> unit stage]} {
        set unit "$clock/$unit"
    }
    dict set cells $unit $stage [list $inst $input]
    dict set unit_clock $unit $clock
}
set scan_cells [dict create hclk {} core_clk {}]
dict for {unit stages} $cells {
    set clock [dict get $unit_clock $unit]
    if {![dict exists $scan_cells $clock]} {
        error "scan cell $unit is clocked from $clock"
    }
    set members [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
    dict lappend scan_cells $clock [list $members {*}[center [lindex $members 0 0]]]
}

set chain_count $::env(SCAN_CHAINS)
set chains [dict create]
foreach clock {hclk core_clk} {
    dict set chains $clock [slice_chains [dict get $scan_cells $clock] $chain_count]
}

# lockup latch, open while its clock is low, so that the next segment takes
# the data half a cycle after its launch whatever the skew between them
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
proc lockup {block master name clock data} {
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect [port_net $block $clock]
    [$latch findITerm D] connect $data
    set output [new_net $block ${name}_q]
    [$latch findITerm Q] connect $output
    return $output
}

proc record {channel chain position name kind} {
    puts $channel "$chain\t$position\t[string map {\\ {}} $name]\t$kind"
}

# stitching
# Each chain runs through the top's core_clk flops, then its hclk flops,
# then the same chain of every partition in port order, with a lockup latch
# after each segment. The scan inputs are timed against core_clk, so the
# chains start on it. Each flop's QN feeds the next SI, so the data inverts at
# every flop. The latches pass the data unchanged.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
set order [open $::env(SCAN_CHAIN_FILE) w]
puts $order "chain\tposition\tinstance\tkind"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach clock {core_clk hclk} {
        foreach unit [lindex [dict get $chains $clock] $chain] {
            foreach member $unit {
                lassign $member inst input
                $input connect $previous
                set previous [output_net $block [$inst findITerm QN] scan_${chain}_$position]
                record $order $chain $position [$inst getName] flop
                incr position
            }
        }
        set previous [lockup $block $latch_master scan_lockup_${chain}_$clock $clock $previous]
        record $order $chain $position scan_lockup_${chain}_$clock latch
        incr position
    }
    lappend lengths $position
    foreach name $partitions {
        set inst [$block findInst $name]
        set input [$inst findITerm "scan_in\[$chain\]"]
        $input disconnect
        $input connect $previous
        record $order $chain $position $name partition
        incr position
        set output [output_net $block [$inst findITerm "scan_out\[$chain\]"] ${name}_scan_out_$chain]
        set latch_name scan_lockup_${chain}_[string map {\\ {} [ _ ] {}} $name]
        set previous [lockup $block $latch_master $latch_name core_clk $output]
        record $order $chain $position $latch_name latch
        incr position
    }
    drive_scan_out $block $chain $previous
}
close $order

# nets that the partitions' scan links left without a driver or a load
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
global_connect
puts [format "scan: %d chains, the top's segments %s cells long, through %d partitions" \
    $chain_count [join $lengths ", "] [llength $partitions]]

write_db $::env(OUT_FILE)
