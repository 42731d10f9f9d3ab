source flow/common.tcl
source flow/corners.tcl
source flow/scan.tcl
source $::env(ECO_HOOKS)

load_corners
constrain_built_tree
set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set reports $::env(REPORTS)
source $::env(ECO_CONE)

# ECO_STOP ends the run after the named step, to look at it
proc save_step {name} {
    write_db $::env(ECO_DIR)/$name.odb
    puts "eco: saved $name"
    if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq $name} {
        exit
    }
}

proc report_line {text} {
    puts "eco: $text"
    set channel [open $::env(REPORTS)/eco_summary.txt a]
    puts $channel $text
    close $channel
}
close [open $reports/eco_summary.txt w]

# the released layout as it stands
set released_status [dict create]
set released_spots [dict create]
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    dict set released_spots [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set released_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set released_pins [$net getName] [net_pins $net]
}
set released_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set released_area [expr {$released_area + [$master getWidth] * [$master getHeight]}]
}
report_line "released: [dict size $released_status] instances, [dict size $released_pins] signal nets"

remove_fillers
if {$::env(ECO_REROUTE) in {incremental guides}} {
    global_route -start_incremental
}

# cones of the patched netlist
# New registers keep the patched netlist's names, which the equivalence and
# register checks pair by; new gates and nets get the prefix eco1_.
set scan_enable [port_net $block scan_en]
set cone_nets [dict create]
proc cone_net {name} {
    global block cone_nets
    if {![dict exists $cone_nets $name]} {
        set net [odb::dbNet_create $block eco1_[string map {\\ {} / _} $name]]
        if {$net eq "NULL"} {
            error "cone net $name exists already"
        }
        dict set cone_nets $name $net
    }
    dict get $cone_nets $name
}

# an input port's net, or the output of the buffer that is its only load
proc input_net {name} {
    global block
    set net [port_net $block $name]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc resolve {reference} {
    global block
    lassign [split $reference :] kind name pin
    switch $kind {
        net { return [cone_net $name] }
        port { return [input_net $name] }
        cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no cell $name in the released layout"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "$name/$pin is not connected"
            }
            return $net
        }
    }
    error "reference $reference is not understood"
}

set new_insts {}
foreach entry $eco_registers {
    lassign $entry name master
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "new register $name is a $master, which has no scan twin here"
    }
    # brackets are escaped in the database's names, as in the released
    # registers', or the layout's readers take them for bus bits and leave
    # the register's nets without parasitics (run S11)
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm SE] connect $scan_enable
    lappend new_insts $inst
}
foreach entry $eco_gates {
    lassign $entry name master
    set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$name]
    if {$inst eq "NULL"} {
        error "gate eco1_$name can't be made"
    }
    dict set gate_names $name [$inst getName]
    lappend new_insts $inst
}
set new_flops [lrange $new_insts 0 [expr {[llength $eco_registers] - 1}]]
foreach entry $eco_pins {
    lassign $entry name pin reference
    if {[dict exists $gate_names $name]} {
        set name [dict get $gate_names $name]
    }
    if {[string match clock:* $reference]} continue
    [[$block findInst $name] findITerm $pin] connect [resolve $reference]
}
foreach entry $eco_reconnect {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [resolve $reference]
}
# a changed output takes its new logic at the buffer that drives it
foreach entry $eco_outputs {
    lassign $entry name reference
    set driver [[port_net $block $name] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "output $name is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect [resolve $reference]
}
report_line [format "cone: %d registers and %d gates added, %d register inputs and %d outputs moved to new logic" \
    [llength $eco_registers] [llength $eco_gates] [llength $eco_reconnect] [llength $eco_outputs]]
save_step 1_cone

# sweep
# Gates whose outputs reach nothing go, until none is left. Registers,
# macros, clock gates, latches and the cells without outputs stay.
set removed {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|TAPCELL|FILLER)} $master_name]} continue
        set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
        if {![llength $outputs]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
set removed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
set released_removed [lmap name $removed { if {![dict exists $released_status $name]} continue; set name }]
set new_insts [lmap inst $new_insts { if {[lsearch -exact $removed [$inst getName]] >= 0} continue; set inst }]
set channel [open $eco_dir/removed.txt w]
puts $channel [join [lsort $released_removed] \n]
close $channel
report_line [format "sweep: %d released cells and %d new ones left dead and removed, %d nets" \
    [llength $released_removed] [expr {[llength $removed] - [llength $released_removed]}] $removed_nets]
save_step 2_sweep

# placement
# Each new cell starts at the middle of the placed cells that share its
# nets, and the legaliser then moves only new cells: every released cell is
# locked while it runs. The channels between the partitions have no routing
# room to spare (GRT-1286 in run E04), and the strip along the south edge is
# too thin to keep a counter together (E05), so the new cells are kept to the
# strip between the two rows of partitions, where the timebase, the bridge
# and the return registers lie. Their wires to the output stages cross the
# partitions on M7.
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend row_bottoms [$box yMin]
    lappend row_tops [$box yMax]
}
set strip_low [tcl::mathfunc::min {*}$row_tops]
set strip_high [tcl::mathfunc::max {*}$row_bottoms]
if {$strip_high <= $strip_low} {
    error "no strip between the rows of partitions"
}
proc off_bands {y} {
    global strip_low strip_high
    set margin [ord::microns_to_dbu 2]
    return [expr {min(max($y, $strip_low + $margin), $strip_high - $margin)}]
}
set die [$block getDieArea]
set strip_blockages [list \
    [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $strip_low] \
    [odb::dbBlockage_create $block [$die xMin] $strip_high [$die xMax] [$die yMax]]]

# The wires of a channel fan out at its mouth, where the router could not
# close with new cells in the way (run E10), so the strip is kept free of
# new cells for ECO_MOUTH um around each mouth.
set mouth [ord::microns_to_dbu $::env(ECO_MOUTH)]
set partition_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set mouths {}
foreach left $partition_boxes {
    foreach right $partition_boxes {
        lassign $left lx0 ly0 lx1 ly1
        lassign $right rx0 ry0 rx1 ry1
        if {$ly0 != $ry0 || $rx0 <= $lx1 || $rx0 - $lx1 > [ord::microns_to_dbu 30]} continue
        if {$ly1 == $strip_low} {
            lappend mouths [list [expr {$lx1 - $mouth}] $strip_low [expr {$rx0 + $mouth}] [expr {$strip_low + $mouth}]]
        } elseif {$ly0 == $strip_high} {
            lappend mouths [list [expr {$lx1 - $mouth}] [expr {$strip_high - $mouth}] [expr {$rx0 + $mouth}] $strip_high]
        }
    }
}
foreach box $mouths {
    lappend strip_blockages [odb::dbBlockage_create $block {*}$box]
}
report_line [format "placement: %d channel mouths kept free of new cells" [llength $mouths]]

proc neighbours_center {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set others [$net getITerms]
        if {[llength $others] > 40} continue
        foreach other $others {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            lassign [center $cell] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# A new register starts at the middle of the released cells of its own
# unit (g_port[2].u_output_stage, say), and the new gates then take the
# middle of their placed neighbours, over a few passes so that the gates of
# one cone settle together.
set unit_sums [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $released_status [$inst getName]] || ![regexp {^(.*)\.[^.]+$} $name -> unit]} continue
    if {[[$inst getMaster] isBlock]} continue
    lassign [center $inst] x y
    if {[dict exists $unit_sums $unit]} {
        lassign [dict get $unit_sums $unit] sx sy n
        dict set unit_sums $unit [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    } else {
        dict set unit_sums $unit [list $x $y 1]
    }
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]]} {
        dict set placed [$inst getName] 1
    }
}
set waiting {}
foreach inst $new_insts {
    set name [string map {\\ {}} [$inst getName]]
    if {[lsearch -exact $new_flops $inst] >= 0 && [regexp {^(.*)\.[^.]+$} $name -> unit] && [dict exists $unit_sums $unit]} {
        lassign [dict get $unit_sums $unit] sx sy n
        $inst setLocation [expr {int($sx / $n)}] [expr {int([off_bands [expr {$sy / $n}]])}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    } else {
        lappend waiting $inst
    }
}
set gates $waiting
for {set pass 0} {$pass < 50 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        set spot [neighbours_center $inst $placed]
        if {![llength $spot]} {
            lappend later $inst
            continue
        }
        lassign $spot x y
        $inst setLocation [expr {int($x)}] [expr {int([off_bands $y])}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "[llength $waiting] new cells have no placed neighbour, first [[lindex $waiting 0] getName]"
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $gates {
        lassign [neighbours_center $inst $placed] x y
        $inst setLocation [expr {int($x)}] [expr {int([off_bands $y])}]
    }
}

proc lock_released {} {
    global block released_status
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released_status $name] && [dict get $released_status $name] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_released {} {
    global block released_status
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $released_status $name]} {
            $inst setPlacementStatus [dict get $released_status $name]
        }
    }
}
proc legalise {} {
    lock_released
    detailed_placement
    unlock_released
}

set start_spots [dict create]
foreach inst $new_insts {
    dict set start_spots [$inst getName] [center $inst]
}
legalise
set farthest 0
foreach inst $new_insts {
    lassign [dict get $start_spots [$inst getName]] x0 y0
    lassign [center $inst] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $farthest} {
        set farthest $distance
    }
}
report_line [format "placement: %d new cells legalised, the farthest %.1f um from its start" \
    [llength $new_insts] [microns $farthest]]

# Repair buffers must sit by the released drivers along the south edge too,
# so from here on only the rows beside the partitions are blocked.
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}
set band_blockages {}
foreach band [lsort -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]] {
    lassign $band low high
    lappend band_blockages [odb::dbBlockage_create $block [$die xMin] $low [$die xMax] $high]
}
save_step 3_place

# scan
# Each new flop joins a chain after the released core_clk flop nearest to
# it, so no chain changes clock where it goes in and no lockup latch is
# needed. A chain takes no more than its share of the new flops, so that the
# chains stay equal to within a flop (the nearest anchor alone left them 10%
# apart in run E13). Flops that share an anchor follow each other, nearest
# first.
set chain_rows {}
set channel [open $::env(SCAN_CHAIN_FILE)]
gets $channel
while {[gets $channel line] >= 0} {
    lappend chain_rows [split $line \t]
}
close $channel
set anchors {}
set anchor_cells {}
set core_segment [dict create]
foreach row $chain_rows {
    lassign $row chain position name kind
    if {$kind eq "latch" && [string match "scan_lockup_${chain}_core_clk" $name]} {
        dict set core_segment $chain done
    }
    if {$kind ne "flop" || [dict exists $core_segment $chain]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend anchors [list $inst {*}[center $inst] $chain]
    lappend anchor_cells [list $name $inst]
}
set followers [dict create]
set chain_share [expr {([llength $new_flops] + [dict size $core_segment] - 1) / max(1, [dict size $core_segment])}]
set chain_taken [dict create]
foreach flop $new_flops {
    lassign [center $flop] x y
    set best ""
    set best_distance 0
    foreach anchor $anchors {
        lassign $anchor inst ax ay chain
        if {[dict exists $chain_taken $chain] && [dict get $chain_taken $chain] >= $chain_share} continue
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no scan anchor left for [$flop getName]"
    }
    set best_chain [lindex [lsearch -inline -index 0 -exact $anchors $best] 3]
    dict incr chain_taken $best_chain
    dict lappend followers [string map {\\ {}} [$best getName]] [list $best_distance $flop]
}
# the next scan input on a net, through buffers
proc scan_successor {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$cell getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match scan_lockup_* [$cell getName]])} {
            return $iterm
        }
        if {$depth < 8 && [regexp {^(BUF|HB)} $master]} {
            set found [scan_successor [[$cell findITerm Y] getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set inserted [dict create]
dict for {anchor_name entries} $followers {
    set anchor [lindex [lsearch -inline -index 0 -exact $anchor_cells $anchor_name] 1]
    set previous [[$anchor findITerm QN] getNet]
    set next_input [scan_successor $previous 0]
    if {$next_input eq ""} {
        error "no scan successor after $anchor_name"
    }
    # behind hold buffers, the new flops go in after the buffers
    set previous [$next_input getNet]
    set flops [lmap entry [lsort -real -index 0 $entries] { lindex $entry 1 }]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block [$flop findITerm QN] [$flop getName]_qn]
    }
    $next_input disconnect
    $next_input connect $previous
    dict set inserted $anchor_name [lmap flop $flops { $flop getName }]
}
set channel [open $eco_dir/scan_chains.tsv w]
puts $channel "chain\tposition\tinstance\tkind"
set before [dict create]
set after [dict create]
proc chain_row {channel chain name kind} {
    global after
    if {![dict exists $after $chain]} {
        dict set after $chain 0
    }
    puts $channel "$chain\t[dict get $after $chain]\t[string map {\\ {}} $name]\t$kind"
    dict incr after $chain
}
foreach row $chain_rows {
    lassign $row chain position name kind
    dict incr before $chain
    chain_row $channel $chain $name $kind
    if {[dict exists $inserted $name]} {
        foreach flop [dict get $inserted $name] {
            chain_row $channel $chain $flop flop
        }
    }
}
close $channel
foreach chain [lsort -integer [dict keys $before]] {
    report_line [format "scan chain %d: %d cells before, %d after" $chain [dict get $before $chain] [dict get $after $chain]]
}
save_step 4_scan

# clock and scan enable
# The new flops are taken in groups of at most ECO_LEAF_SINKS that lie
# within ECO_CLUSTER um of the group's first flop, and each group gets a
# clock buffer and a scan-enable buffer of its own. New sinks on the
# released leaves broke the clock slew limit there (run S12: 70 pins at up
# to 100.8 ps at TT, with leaves up to 140 um from their new flops), and the
# new scan enables on the scan_en port's net broke the slew limit there
# (S12: 19 pins at up to 362 ps at SS), since repair then rebuilt that tree.
proc groups_of {insts size radius} {
    set left [lmap inst $insts { list $inst {*}[center $inst] }]
    set groups {}
    while {[llength $left]} {
        set left [lsort -integer -index 1 [lsort -integer -index 2 $left]]
        lassign [lindex $left 0] seed sx sy
        set scored [lsort -integer -index 1 [lmap entry $left {
            lassign $entry inst x y
            list $inst [expr {abs($x - $sx) + abs($y - $sy)}]
        }]]
        set group {}
        foreach entry $scored {
            lassign $entry inst distance
            if {[llength $group] >= $size || $distance > $radius} break
            lappend group $inst
        }
        lappend groups $group
        set left [lmap entry $left { if {[lindex $entry 0] in $group} continue; set entry }]
    }
    return $groups
}
proc group_center {group} {
    set xs [lmap inst $group { lindex [center $inst] 0 }]
    set ys [lmap inst $group { lindex [center $inst] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
# a new buffer whose middle stands at x y, ahead of the legaliser
proc new_buffer {master name input x y} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "buffer $name can't be made"
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {int([off_bands $y]) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    return $net
}
set flop_groups [groups_of $new_flops $::env(ECO_LEAF_SINKS) [ord::microns_to_dbu $::env(ECO_CLUSTER)]]

# Each group's scan-enable buffer takes its input from the scan-enable net
# of the nearest released flop, which takes no more than two such buffers.
set enable_taps {}
foreach inst [$block getInsts] {
    if {![dict exists $released_status [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || $net eq $scan_enable} continue
    lappend enable_taps [list $net {*}[center $inst]]
}
if {![llength $enable_taps]} {
    error "no released flop has a buffered scan enable"
}
set enable_master [$db findMaster BUFx4f_ASAP7_75t_R]
set taken_taps [dict create]
set index 0
foreach group $flop_groups {
    lassign [group_center $group] cx cy
    set best ""
    foreach tap $enable_taps {
        lassign $tap net x y
        if {[dict exists $taken_taps [$net getName]] && [dict get $taken_taps [$net getName]] >= 2} continue
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    dict incr taken_taps [$best getName]
    set net [new_buffer $enable_master eco1_scan_enable_$index $best $cx $cy]
    foreach flop $group {
        set pin [$flop findITerm SE]
        $pin disconnect
        $pin connect $net
    }
    incr index
}
report_line [format "scan enable: %d new flops in %d groups, each on a buffer of its own, fed from %d released scan-enable nets" \
    [llength $new_flops] [llength $flop_groups] [dict size $taken_taps]]

# Each group's clock buffer is a copy of a released leaf buffer of drive 8
# or more, whose latency lies within ECO_LEAF_WINDOW of the latency at the
# released return registers, which the new counts feed (the released
# leaves spread over 100 ps, and the new paths can't spare it: runs E06 and
# E07). The copy takes its input from the same net as the leaf it copies,
# and the nearest such leaf is copied, no more than twice.
estimate_parasitics -placement
set leaves {}
set latencies {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_core_clk [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {![regexp {^BUFx(\d+)} [[[$driver getInst] getMaster] getName] -> drive] || $drive < 8} continue
    set latency [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    lappend leaves [list [$driver getInst] {*}[center [$driver getInst]] $latency]
    lappend latencies $latency
}
if {![llength $leaves]} {
    error "no leaf of the core_clk tree"
}
set latencies [lsort -real $latencies]
proc return_latency {} {
    global block released_status
    set values {}
    foreach inst [$block getInsts] {
        if {[dict exists $released_status [$inst getName]] && [string match {g_port*return_data_reg*} [$inst getName]]} {
            lappend values [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    if {![llength $values]} {
        error "no released return register"
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set leaf_target 0
set sinks 0
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]] && [string match {g_port*return_data_reg*} [$inst getName]]} {
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        set leaf_target [expr {$leaf_target + [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]}]
        incr sinks
    }
}
if {!$sinks} {
    error "no released return register"
}
set leaf_target [expr {$leaf_target / $sinks}]
set window $::env(ECO_LEAF_WINDOW)
set leaves [lmap leaf $leaves {
    if {abs([lindex $leaf 3] - $leaf_target) > $window} continue
    set leaf
}]
report_line [format "clock: leaves of core_clk from %.1f to %.1f ps at SS, %d within %s ps of the return registers' leaves at %.1f" \
    [lindex $latencies 0] [lindex $latencies end] [llength $leaves] $window $leaf_target]
set copied [dict create]
set index 0
foreach group $flop_groups {
    lassign [group_center $group] cx cy
    set best ""
    foreach leaf $leaves {
        lassign $leaf driver x y latency
        if {[dict exists $copied [$driver getName]] && [dict get $copied [$driver getName]] >= 2} continue
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf left to copy for the group of [[lindex $group 0] getName]"
    }
    dict incr copied [$best getName]
    set net [new_buffer [$best getMaster] eco1_clkbuf_leaf_${index}_core_clk [[$best findITerm A] getNet] $cx $cy]
    $net setSigType CLOCK
    foreach flop $group {
        [$flop findITerm CLK] connect $net
    }
    incr index
}
legalise
estimate_parasitics -placement
set arrivals [lsort -real [lmap flop $new_flops { get_property [get_pins [$flop getName]/CLK] arrival_max_rise }]]
report_line [format "clock: %d new flops on %d buffers of their own, copies of %d leaves; their clock arrives from %.1f to %.1f ps at SS, the return registers' at %.1f" \
    [llength $new_flops] [llength $flop_groups] [dict size $copied] [lindex $arrivals 0] [lindex $arrivals end] [return_latency]]
save_step 5_clock

# repair on the new and touched nets
# The released cells, and the released nets whose pins are as they were,
# are held as they are, so repair can only size the new cells and buffer the
# new and touched nets.
proc hold_released {state {nets 1}} {
    global block released_status released_pins
    foreach inst [$block getInsts] {
        if {[dict exists $released_status [$inst getName]]} {
            $inst setDoNotTouch $state
        }
    }
    if {!$nets} return
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} {
            $net setDoNotTouch $state
        }
    }
}
# The lockup latches borrow, so their setup slack reads 0 whatever repair
# does, and a repair that aims at a margin above it stops there with the
# other paths short of it (run E15: 116 ends under the margin after routing).
# Setup repair passes them by; they stay timed in full everywhere else.
proc repair_setup_past_latches {script} {
    set latches [get_pins -quiet {scan_lockup_*/D}]
    if {[llength $latches]} {
        set_false_path -setup -to $latches
    }
    uplevel 1 $script
    if {[llength $latches]} {
        restore_setup_paths -to $latches
    }
}
eco_repair_settings
hold_released 1
estimate_parasitics -placement
repair_electrical
repair_setup_past_latches {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_hold
legalise
estimate_parasitics -placement
report_stage eco_placed
hold_released 0
foreach blockage $band_blockages {
    odb::dbBlockage_destroy $blockage
}
save_step 6_repair

# routing
# Nets whose pins changed lose their wires and are routed again with the new
# ones; the router keeps every other wire.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $released_pins $name] && [dict get $released_pins $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
report_line "routing: $touched nets new or with changed pins"

# The router, given the released wires to go on from, did not converge in
# the channels between the partitions (runs E01 to E03). With ECO_REROUTE
# at all, every signal net is routed again, globally and in detail, with the
# full flow's settings, and only the placement is kept.
if {$::env(ECO_REROUTE) eq "all"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    report_line "routing: the wires of all $cleared other routed nets taken off"
    lassign [split $::env(SIGNAL_LAYERS) -] low high
    set_global_routing_layer_adjustment $low-$high $::env(GRT_ADJUSTMENT)
    global_route -congestion_report_file $reports/eco_congestion.rpt
} else {
    # With ECO_REROUTE at guides, every wire goes too, but the released
    # nets keep their global routes, so that the detailed router lays them
    # along release 1.0's paths: a full reroute (ECO_REROUTE at all) gave
    # them new ones, and released paths that repair may not resize lost up
    # to 22 ps (runs E16 and E17).
    if {$::env(ECO_REROUTE) eq "guides"} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        report_line "routing: the wires of all $cleared other routed nets taken off, their global routes kept"
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}
lassign [split $::env(SIGNAL_LAYERS) -] low high
set drc $reports/eco_route_drc.rpt
set route_options [list -bottom_routing_layer $low -top_routing_layer $high \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -output_drc $drc]
detailed_route {*}$route_options

# a further call goes on from the wires that the last one left
proc router_violations {drc} {
    set channel [open $drc]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $violations
}
for {set round 1} {$round < $::env(ECO_ROUTE_ROUNDS) && [router_violations $drc] > 0} {incr round} {
    report_line "routing: round $round left [router_violations $drc] violations"
    detailed_route {*}$route_options
}
extract_routed $reports/eco_route.spef
report_stage eco_routed
save_step 7_route

# repair on the extracted wires, the released cells held again; the
# released nets, which the router laid anew, may take buffers now
hold_released 1 0
lock_released
repair_setup_past_latches {
    repair_on_routes $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules $route_options
}
# The new logic reads some released registers through released chains of
# buffers, which it may not resize, and stayed short of the margin there
# (run E20: +15.0 ps at sign-off from pin_data through the +5 of
# transfer_time, +32.6 ps from transfers to the return registers). Cells,
# released ones too, may then change threshold voltage, in place and at
# their size.
hold_released 0 0
repair_setup_past_latches {
    eco_vt_swap_on_routes $::env(ECO_SETUP_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules $route_options
}
unlock_released
extract_routed $reports/eco_route.spef
report_stage eco_repaired
save_step 8_repair_routed

# fill and the final views
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
extract_routed $eco_dir/final.spef
report_stage eco_final

set violations [router_violations $drc]
set added_area 0
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $released_status [$inst getName]] || [string match FILLER* [$master getName]]} continue
    set added_area [expr {$added_area + [$master getWidth] * [$master getHeight]}]
    incr added
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released_spots $name] && ![string match FILLER* [[$inst getMaster] getName]] && \
        [dict get $released_spots $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
report_line "released cells moved: $moved"
report_line [format "added: %d cells, %.1f um2; router violations: %d" $added \
    [expr {$added_area / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}] $violations]
set report $reports/eco_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
