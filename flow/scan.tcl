proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc new_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc output_net {block iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net $block $name]
    }
    $iterm getNet
}

# scan flops
# The scan twin has two pins more, so each flop is made anew under its own
# name, which the equivalence proof and the register checks pair by. A flop
# in a fence goes back into its fence.
proc swap_scan_flops {block scan_enable} {
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
        lappend flops [list $inst $drive $vt]
    }
    foreach flop $flops {
        lassign $flop inst drive vt
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "no scan twin for [[$inst getMaster] getName]"
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $scan_flop
        }
    }
    return [llength $flops]
}

# flops with an asynchronous reset have no scan twin, so a multiplexer from
# AND-OR cells takes the scan data while scan_en is high
proc mux_reset_flops {block scan_enable} {
    set db [ord::get_db]
    set flops [lmap inst [$block getInsts] {
        if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue
        set inst
    }]
    if {![llength $flops]} {
        return {}
    }
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_enable_inverter]
    [$inverter findITerm A] connect $scan_enable
    set functional [new_net $block scan_enable_low]
    [$inverter findITerm Y] connect $functional
    set inputs {}
    foreach flop $flops {
        set name [$flop getName]
        set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] ${name}_scan_mux]
        set data [[$flop findITerm D] getNet]
        [$flop findITerm D] disconnect
        [$mux findITerm A1] connect $scan_enable
        [$mux findITerm B1] connect $functional
        [$mux findITerm B2] connect $data
        [$mux findITerm Y] connect [new_net $block ${name}_scan_d]
        [$flop findITerm D] connect [[$mux findITerm Y] getNet]
        dict set inputs $name [$mux findITerm A2]
    }
    return $inputs
}

proc check_scan_flops {block exempt} {
    set left [lmap inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(DFF|DHL|DLL|SDFL)} [$master getName]]} continue
        if {[lsearch -exact $exempt [$inst getName]] >= 0} continue
        $inst getName
    }]
    if {[llength $left]} {
        error "sequential cells without a scan path: [lrange $left 0 4]"
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order of cells in bands that alternate direction
proc serpentine {cells band downward} {
    set keyed {}
    foreach cell $cells {
        lassign $cell item x y
        set row [expr {$y / $band}]
        if {$downward} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# chain order by location
# The cells are cut into equal slices from west to east, one a chain. Each
# chain runs south through the west half of its slice and back north through
# the east half, so that both of its ends lie near the north edge.
proc slice_chains {cells chain_count} {
    set band [ord::microns_to_dbu 2.16]
    set cells [lsort -integer -index 1 $cells]
    set count [llength $cells]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $count / $chain_count}]
        set last [expr {($chain + 1) * $count / $chain_count - 1}]
        set slice [lrange $cells $first $last]
        set middle [expr {[llength $slice] / 2}]
        lappend chains [concat \
            [serpentine [lrange $slice 0 [expr {$middle - 1}]] $band 1] \
            [serpentine [lrange $slice $middle end] $band 0]]
    }
    return $chains
}

# the buffer that held a scan output low takes the chain's end instead, and
# a tie left without a load goes
proc drive_scan_out {block chain net} {
    set out [port_net $block "scan_out\[$chain\]"]
    set driver [$out getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input connect $net
    set iterms [$tie getITerms]
    if {[llength $iterms] == 1 && ![llength [$tie getBTerms]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $tie
    }
}
