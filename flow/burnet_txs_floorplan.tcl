source flow/common.tcl

read_views
read_verilog $::env(IN_FILE)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set edge_margin 10.0
set channel 12.0
set core_inset 1.08

# outline from the partition's size
# The height and the time-sync unit's notch are fixed by the chip. The south
# row of four partitions and three channels between edge margins sets the
# width where it needs more than the planned box.
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "txs_port"} continue
    $inst getName
}]]
if {[llength $partitions] != 6} {
    error "expected six txs_port instances, found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [microns [$master getWidth]]
set part_height [microns [$master getHeight]]
lassign $::env(TOP_DIE) planned_width planned_height
lassign $::env(TOP_NOTCH) notch_width notch_height
set south_row [expr {4 * $part_width + 3 * $channel + 2 * $edge_margin}]
set die_width [expr {round(ceil(max($planned_width, $south_row) / 0.054 - 1e-6) * 54) / 1000.0}]
set die_height $planned_height
puts [format "floorplan: die %.3f x %.3f um against the planned %s x %s, south row %.3f um" \
    $die_width $die_height $planned_width $planned_height $south_row]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# time-sync unit notch: its west edge on a site boundary, so the cut rows end at it
set notch_x [snap [expr {$die_width - $notch_width}] 0.054]
set notch_y [expr {$die_height - $notch_height}]
set north_pair [expr {2 * $part_width + $channel + 2 * $edge_margin}]
set strip_low [expr {$edge_margin + $part_height}]
set strip_high [expr {$die_height - $edge_margin - $part_height}]
puts [format "floorplan: notch from %.3f, %.3f; northwest pair %.3f um; strip %.3f to %.3f um, %.3f um under the notch" \
    $notch_x $notch_y $north_pair $strip_low $strip_high [expr {$notch_y - $strip_low}]]
if {$north_pair > $notch_x + 1e-3} {
    error [format "the northwest pair needs %.3f um, the notch leaves %.3f" $north_pair $notch_x]
}
if {$strip_low >= $notch_y || $strip_high <= $notch_y} {
    error "the strip does not pass under the notch"
}
odb::dbBlockage_create $block \
    [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]

# rows that reach into the notch, or whose rails would run along its edge,
# end at its west edge
set notch_dbu_x [ord::microns_to_dbu $notch_x]
set notch_dbu_y [ord::microns_to_dbu [expr {$notch_y - 0.27}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_dbu_y || [$box xMax] <= $notch_dbu_x} continue
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] row_x row_y
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($notch_dbu_x - $row_x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites $spacing
}

foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
        [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# partitions
# Ports 0 to 3 stand in the south row with their pins north, each on the pin
# grid at or west of its planned place so that no channel grows past its
# width. Ports 4 and 5 stand above ports 0 and 1, mirrored so that their pins
# face the strip too.
set west_edges {}
set east $edge_margin
foreach name $partitions {
    regexp {u_port(\d+)$} $name -> port
    if {$port < 4} {
        set x [expr {$port == 0 ? $edge_margin : floor(($east + $channel) / 0.048) * 0.048}]
        set y $edge_margin
        set orientation R0
    } else {
        set x [lindex $west_edges [expr {$port - 4}]]
        set y [expr {$die_height - $edge_margin - $part_height}]
        set orientation MX
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {$port < 4} {
        lappend west_edges [microns [$box xMin]]
        set east [microns [$box xMax]]
    } elseif {[microns [$box xMax]] > $notch_x} {
        error "$name reaches into the notch"
    }
}

# channels between the south-row partitions, west to east
set channels {}
for {set index 0} {$index < 3} {incr index} {
    set channel_west [expr {[lindex $west_edges $index] + $part_width}]
    set channel_east [lindex $west_edges [expr {$index + 1}]]
    if {$channel_east - $channel_west > $channel + 1e-3} {
        error [format "channel %d is %.3f um wide" $index [expr {$channel_east - $channel_west}]]
    }
    lappend channels [list $channel_west $channel_east]
}
set strip_middle [expr {($strip_low + $strip_high) / 2}]

# fences
proc cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}
proc fence {block name boxes insts} {
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# cells that synthesis left without a module's name join the fence whose
# cells alone they connect to, so that a unit's logic stays beside its flops.
# A named cell outside every fence holds its neighbours out.
proc grow_fences {block members rounds} {
    set owner [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^_\d+_$} [$inst getName]]} {
            dict set owner [$inst getName] ""
        }
    }
    dict for {name insts} $members {
        foreach inst $insts {
            dict set owner [$inst getName] $name
        }
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set joined {}
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            if {[dict exists $owner $inst_name] || ![regexp {^_\d+_$} $inst_name]} continue
            set seen [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > 16} continue
                foreach pin $pins {
                    set other [[$pin getInst] getName]
                    if {[dict exists $owner $other]} {
                        dict set seen [dict get $owner $other] 1
                    }
                }
            }
            if {[dict size $seen] == 1 && ![dict exists $seen ""]} {
                lappend joined [list $inst [dict keys $seen]]
            }
        }
        if {![llength $joined]} break
        foreach entry $joined {
            lassign $entry inst name
            dict set owner [$inst getName] $name
            dict lappend members $name $inst
        }
    }
    return $members
}

# output stages by port
# OUTPUT_STAGE_FREE names registers of the output stages that stay out of the
# fences, with the logic that only they use: the late-departure count's, whose
# paths have hundreds of ps to spare, so that the fences under the partitions
# hold only what the departure ports need.
set free [expr {[info exists ::env(OUTPUT_STAGE_FREE)] ? $::env(OUTPUT_STAGE_FREE) : ""}]
set members [dict create]
set left_free 0
foreach inst [$block getInsts] {
    if {[regexp {^g_port\\?\[(\d+)\\?\]\.u_output_stage\.} [$inst getName] -> port]} {
        if {$free ne "" && [regexp -- $free [$inst getName]]} {
            incr left_free
            continue
        }
        dict lappend members output_stage_$port $inst
    }
}
if {$free ne ""} {
    puts "floorplan: $left_free cells of the output stages left out of the fences"
}
if {[dict size $members] != 6} {
    error "expected six output stages, found [lsort [dict keys $members]]"
}
set named_count [tcl::mathop::+ {*}[lmap {name insts} $members { llength $insts }]]
set members [grow_fences $block $members 8]
set grown_count [tcl::mathop::+ {*}[lmap {name insts} $members { llength $insts }]]
puts [format "floorplan: %d named cells of the output stages, %d with their logic" $named_count $grown_count]

# output stages at the mouths of the channels
# Each port's output stage holds its departure flops at the south pins, where
# dep<k>_ready reaches the load enables within the port budget. The even port
# of a channel is fenced into the margin under the partition west of its
# mouth, the odd port into the margin east of it, where wires can run along
# the edge, and the channel itself carries only their links. With both
# stages in the channel's bottom, the router could not finish there. The rest
# of the top's logic is placed freely: fences for the launch queues, the
# timebase and the bridge kept the logic between them out of the strip, and
# global routing then overflowed.
set stage_density 0.35
set stage_spans {}
for {set port 0} {$port < 6} {incr port} {
    lassign [lindex $channels [expr {$port / 2}]] channel_west channel_east
    set insts [dict get $members output_stage_$port]
    set wing [expr {max(40.0, [cells_area $insts] / $stage_density / ($edge_margin - $core_inset))}]
    if {$port % 2 == 0} {
        set span [list [expr {$channel_west - $wing}] $channel_west]
    } else {
        set span [list $channel_east [expr {$channel_east + $wing}]]
    }
    lassign $span low high
    fence $block output_stage_$port [list [list $low $core_inset $high $edge_margin]] $insts
    lappend stage_spans $span
}

# the channels carry only the links to the output stages, so the placer
# keeps other logic out, though repair may still put buffers there
foreach channel $channels {
    lassign $channel channel_west channel_east
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $channel_west] [ord::microns_to_dbu $core_inset] \
        [ord::microns_to_dbu $channel_east] [ord::microns_to_dbu $strip_low]]
    $blockage setSoft
}

# margins beside the partitions away from the strip have no rows
# The placer spread the crowded corner's logic up the margin between port 5
# and the notch, and global routing could not reach it there.
proc limit_rows {block y_low y_high x_low x_high} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
        set site [$row getSite]
        set name [$row getName]
        lassign [$row getOrigin] row_x row_y
        set orientation [$row getOrient]
        set spacing [$row getSpacing]
        set first [expr {max(0, ($x_low - $row_x + $spacing - 1) / $spacing)}]
        set last [expr {min([$row getSiteCount], ($x_high - $row_x) / $spacing)}]
        odb::dbRow_destroy $row
        if {$last > $first} {
            odb::dbRow_create $block $name $site [expr {$row_x + $first * $spacing}] $row_y $orientation HORIZONTAL \
                [expr {$last - $first}] $spacing
        }
    }
}
set part_east [[[$block findInst u_port5] getBBox] xMax]
set south_east [[[$block findInst u_port3] getBBox] xMax]
set dbu_strip_high [ord::microns_to_dbu $strip_high]
set dbu_north [ord::microns_to_dbu [expr {$die_height - $edge_margin}]]
set dbu_top [ord::microns_to_dbu $die_height]
limit_rows $block $dbu_strip_high $dbu_north [ord::microns_to_dbu $edge_margin] $part_east
limit_rows $block $dbu_north $dbu_top 0 0
limit_rows $block 0 [ord::microns_to_dbu $notch_y] 0 $south_east

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet [list $pattern "$pattern\[*\]"]] {
            lappend names [get_name $port]
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    lsort -dictionary -unique $names
}

# nearest routing track of a layer, across the given axis
proc on_track {layer axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [ord::microns_to_dbu $value]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    microns $best
}

# spreads pins over a stretch of one edge, in the order given, each on a
# track of its layer, since the router reaches a pin off its track only by a
# wrong-way wire
proc place_row {bits layer axis fixed from to} {
    set count [llength $bits]
    set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach bit $bits {
        set along [on_track $layer $axis [expr {$from + $index * $pitch}]]
        if {$axis eq "x"} {
            place_pin -pin_name $bit -layer $layer -location [list $along $fixed] -pin_size {0.024 0.6}
        } else {
            place_pin -pin_name $bit -layer $layer -location [list $fixed $along] -pin_size {0.6 0.024}
        }
        incr index
    }
}

# west edge: ahb-lite slave beside the strip, then resets and test
set west {}
foreach group {hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hready ahb_haddr
               ahb_hwdata ahb_hreadyout ahb_hresp ahb_hrdata} {
    lappend west {*}[port_bits $group]
}
place_row $west M4 y 0.3 [expr {$strip_middle - 40}] [expr {$strip_middle + 40}]
set test {}
foreach group {core_rst_n scan_en test_mode scan_in scan_out} {
    lappend test {*}[port_bits $group]
}
place_row $test M4 y 0.3 [expr {$strip_middle - 60}] [expr {$strip_middle - 45}]

# notch edges: start and the core clock on its west edge, the timebase on its
# south edge. The core clock enters at the inner corner, the middle of its
# sinks, because a tree from the west edge took over 500 ps to reach the far
# channels.
place_row [port_bits tsu_start] M4 y [expr {$notch_x - 0.4}] [expr {$notch_y + 4}] [expr {$notch_y + 4}]
place_row [port_bits core_clk] M4 y [expr {$notch_x - 0.4}] [expr {$notch_y + 12}] [expr {$notch_y + 12}]
place_row [port_bits tsu_time] M5 x [expr {$notch_y - 0.4}] [expr {$notch_x + 4}] [expr {$notch_x + 40}]

# south edge: departures in port order, each port over its output stage
for {set port 0} {$port < 6} {incr port} {
    lassign [lindex $stage_spans $port] low high
    place_row [port_bits [list dep${port}_valid dep${port}_ready dep${port}_data]] M5 x 0.3 \
        [expr {$low + 1.0}] [expr {$high - 1.0}]
}

# pins where a released layout has them, where PIN_PLACES names its table:
# a grade keeps the released pins, though its output stages' fences, over
# which the departure pins stand, may come out a little longer or shorter
if {[info exists ::env(PIN_PLACES)] && $::env(PIN_PLACES) ne ""} {
    set table [open $::env(PIN_PLACES)]
    set moved 0
    set listed 0
    foreach line [split [read $table] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line "\t"] name layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "$::env(PIN_PLACES): no port $name or layer $layer_name"
        }
        incr listed
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 1} {
            set boxes [[lindex $bpins 0] getBoxes]
            if {[llength $boxes] == 1} {
                set box [lindex $boxes 0]
                if {[[$box getTechLayer] getName] eq $layer_name && [$box xMin] == $x1 && [$box yMin] == $y1 \
                        && [$box xMax] == $x2 && [$box yMax] == $y2} continue
            }
        }
        foreach bpin $bpins {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        incr moved
    }
    close $table
    if {$listed != [llength [$block getBTerms]]} {
        error "$::env(PIN_PLACES) lists $listed of [llength [$block getBTerms]] ports"
    }
    puts "floorplan: $moved of $listed pins moved to where $::env(PIN_PLACES) has them"
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

write_db $::env(OUT_FILE)
