source flow/common.tcl

read_db $::env(IN_FILE)

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 5.4 um, or as PARTITION_M5_PITCH gives: the 1.25 GHz grade
# draws more current through the rails at the row ends beside the macros
set m5_pitch [expr {[info exists ::env(PARTITION_M5_PITCH)] && $::env(PARTITION_M5_PITCH) ne "" ? $::env(PARTITION_M5_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# srams
# Macros carry M5 straps of their own, since one core strap over a macro fed
# all of its M4 supply pins from one edge. The pitch leaves 0.66 um clear at
# both sides of the 6.08 and 16.72 um wide macros, away from the signal pins
# either way a macro is mirrored. A halo wider than the 0.29 um gap between
# stacked macros cuts their straps short of the M6 straps at the macro ends.
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 MY} -halo {0.1 0.1 0.1 0.1} -default
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.128 -offset 0.768
add_pdn_connect -grid srams -layers {M4 M5} -max_rows 1
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# sram supply vias
# A generated M4-M5 via takes an M4 pad as high as the SRAM's supply rail,
# 0.096 um, an even multiple of M4's minimum width, which rule M4.W.3
# forbids. Each such via is redrawn with an M4 pad as high as its cuts,
# which is how the kit's own M4-M5 via encloses its cut.
set block [ord::get_db_block]
set redrawn [dict create]
foreach via [$block getVias] {
    set m4 {}
    set cuts {}
    set others {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq "M4"} {
            set m4 $rect
        } elseif {$layer eq "V4"} {
            lappend cuts $rect
        } else {
            lappend others [list [$box getTechLayer] $rect]
        }
    }
    if {![llength $m4] || ![llength $cuts]} continue
    set cut_low [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
    set cut_high [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
    if {[lindex $m4 1] == $cut_low && [lindex $m4 3] == $cut_high} continue
    set twin [odb::dbVia_create $block "[$via getName]_cut_pad"]
    set tech [ord::get_db_tech]
    odb::dbBox_create $twin [$tech findLayer M4] [lindex $m4 0] $cut_low [lindex $m4 2] $cut_high
    foreach cut $cuts {
        odb::dbBox_create $twin [$tech findLayer V4] {*}$cut
    }
    foreach other $others {
        lassign $other layer rect
        odb::dbBox_create $twin $layer {*}$rect
    }
    dict set redrawn [$via getName] $twin
}
set moved 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set name [[$box getBlockVia] getName]
            if {![dict exists $redrawn $name]} continue
            lassign [$box getViaXY] x y
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire [dict get $redrawn $name] $x $y $shape
            incr moved
        }
    }
}
puts "power: [dict size $redrawn] via shapes redrawn with pads at their cuts, $moved vias moved to them"

write_db $::env(OUT_FILE)
