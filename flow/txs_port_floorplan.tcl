source flow/common.tcl

read_views
read_verilog $::env(IN_FILE)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set margin 1.08

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $::env(PARTITION_UTILIZATION)}]

# macros by lane, column and slot from north to south
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        error "macro $name belongs to no lane"
    }
    if {[regexp {u_context_bank(\d)_(low|high)[./]u_macro$} $name -> bank half]} {
        set column context
        set slot [expr {2 * $bank + ($half eq "high")}]
    } elseif {[regexp {u_heap_level(\d)_(left|right)[./]u_macro$} $name -> level side]} {
        set column heap
        set slot [expr {2 * ($level - 5) + ($side eq "right")}]
    } else {
        error "macro $name is neither a context bank nor a heap level"
    }
    dict set macros $lane $column $slot $inst
}
set lanes [dict size $macros]

# column height: macros on whole rows, a row apart
# Stacked macros keep a row between them, because a pin next to the corner
# of one is otherwise hemmed in by the obstruction of the next. The placer
# then moves each up to the pin track grid, by less than a row.
set column_height 0.0
dict for {lane columns} $macros {
    foreach column {context heap} {
        set height [expr {-$row_height}]
        dict for {slot inst} [dict get $columns $column] {
            set rows [expr {ceil([microns [[$inst getMaster] getHeight]] / $row_height - 1e-6)}]
            set height [expr {$height + ($rows + 1) * $row_height}]
        }
        set column_height [expr {max($column_height, $height)}]
    }
}
set column_height [snap $column_height $row_height]

# outline: as high as the macro columns and the north strip, and as wide as
# the utilization then asks, or as PARTITION_CORE_WIDTH gives, where a grade
# is laid out on a released outline
set core_height [snap [expr {$column_height + $::env(PARTITION_STRIP)}] $row_height]
if {[info exists ::env(PARTITION_CORE_WIDTH)] && $::env(PARTITION_CORE_WIDTH) ne ""} {
    set core_width $::env(PARTITION_CORE_WIDTH)
    if {abs([snap $core_width [expr {$lanes * $site_width}]] - $core_width) > 1e-6} {
        error "PARTITION_CORE_WIDTH $core_width is no whole number of lanes of sites"
    }
} else {
    set core_width [snap [expr {$core_area / $core_height}] [expr {$lanes * $site_width}]]
}
set lane_width [expr {$core_width / $lanes}]
set column_top [expr {$margin + $column_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]
puts [format "floorplan: %d lanes of %.2f um, macro columns %.2f um high, north strip %.2f um" \
    $lanes $lane_width $column_height [expr {$core_height - $column_height}]]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro columns
# Each lane takes an equal slice of the core, west to east. Even lanes hold
# their context column at the slice's west edge and their heap column at its
# east edge. Odd lanes are the mirror image, so the heap columns of lanes 0
# and 1 stand back to back, as do the context columns of lanes 1 and 2.
# Macro pins face the lane's own logic. Columns that stand back to back keep
# ten sites apart, for the spacing of their obstructions.
set column_gap [expr {10 * $site_width}]
dict for {lane columns} $macros {
    set west [expr {$margin + $lane * $lane_width + ($lane > 0 ? $column_gap / 2 : 0)}]
    set east [expr {$margin + ($lane + 1) * $lane_width - ($lane < $lanes - 1 ? $column_gap / 2 : 0)}]
    foreach column {context heap} {
        set at_west [expr {($column eq "context") == ($lane % 2 == 0)}]
        set orientation [expr {$at_west ? "MY" : "R0"}]
        set top $column_top
        foreach slot [lsort -integer [dict keys [dict get $columns $column]]] {
            set inst [dict get $columns $column $slot]
            set master [$inst getMaster]
            set width [microns [$master getWidth]]
            set height [microns [$master getHeight]]
            set x [expr {$at_west ? $west : [snap [expr {$east - $width}] $site_width]}]
            set y [snap [expr {$top - $height}] $row_height]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            $inst setPlacementStatus FIRM
            set top [expr {$y - $row_height}]
        }
    }
}

# pins, all on the north edge, west to east in the stated order
set bits {}
foreach group $::env(PARTITION_PIN_ORDER) {
    set names {}
    foreach port [get_ports -quiet [list $group "$group\[*\]"]] {
        lappend names [get_name $port]
    }
    if {![llength $names]} {
        error "no port named $group"
    }
    lappend bits {*}[lsort -dictionary -unique $names]
}
if {[llength $bits] != [llength [get_ports *]]} {
    error "the pin order names [llength $bits] of [llength [get_ports *]] ports"
}
set pin_margin 4.0
set pitch [expr {($die_width - 2 * $pin_margin) / ([llength $bits] - 1)}]
set index 0
foreach bit $bits {
    set x [expr {[snap [expr {$pin_margin + $index * $pitch - 0.012}] 0.048] + 0.012}]
    place_pin -pin_name $bit -layer M5 -location [list $x $die_height] -pin_size {0.024 0.6} -force_to_die_boundary
    incr index
}

write_db $::env(OUT_FILE)
