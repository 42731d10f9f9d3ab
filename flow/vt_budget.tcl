# SLVT budget of a level: the share of SLVT among the level's own logic and
# clock cells (fill, tap and decap cells, macros and hardened partitions left
# out), held at VT_BUDGET_PCT after each stage's repair. Where repair has
# spent more, the SLVT cells whose pins have the most setup slack go back to
# their LVT twins, which have the same footprint and pins, until the share is
# within the budget, or as near as the setup margin lets them; a share over
# VT_LIMIT_PCT stops the stage. Without VT_BUDGET_PCT nothing is done.

proc vt_own_cells {block} {
    set own {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^\w+_ASAP7_75t_(SL|L|R)$} $name]} continue
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
        lappend own $inst
    }
    return $own
}

proc vt_share {block} {
    set own [vt_own_cells $block]
    set slvt [lsearch -all -inline -regexp [lmap inst $own {[$inst getMaster] getName}] {_SL$}]
    return [list [llength $slvt] [llength $own]]
}

# the worst setup slack over an instance's pins, in ps
proc vt_inst_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin]} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc hold_vt_budget {stage} {
    if {![info exists ::env(VT_BUDGET_PCT)] || $::env(VT_BUDGET_PCT) eq ""} {
        return
    }
    set budget $::env(VT_BUDGET_PCT)
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [vt_share $block] slvt own
    set allowed [expr {int(floor($budget / 100.0 * $own))}]
    set excess [expr {$slvt - $allowed}]
    set before [expr {$own ? 100.0 * $slvt / $own : 0.0}]
    if {$excess <= 0} {
        puts [format "vt budget %s: SLVT %.2f%% of %d cells, within %s%%" $stage $before $own $budget]
        return
    }
    # SLVT cells by their worst slack, most slack first; each cell's slack is
    # read again, as the swaps before it left it, and a cell goes back only
    # while it keeps more than the floor, which falls in steps of 10 ps from
    # 60 ps to the stage's setup margin
    set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
    set swapped 0
    set floor 60.0
    while {$swapped < $excess} {
        set ranked {}
        foreach inst [vt_own_cells $block] {
            if {![string match *_SL [[$inst getMaster] getName]]} continue
            lappend ranked [list [vt_inst_slack $inst] $inst]
        }
        foreach entry [lsort -real -decreasing -index 0 $ranked] {
            if {$swapped >= $excess} break
            lassign $entry first inst
            # cells without a timed data pin, such as the trees' buffers,
            # and cells kept as built stay as they are
            if {$first >= 1e29 || [$inst isDoNotTouch]} continue
            if {$first < $floor} break
            set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
            if {$twin eq "NULL" || [vt_inst_slack $inst] < $floor} continue
            set before_swap [$inst getMaster]
            $inst swapMaster $twin
            if {[vt_inst_slack $inst] < $floor - 10.0} {
                $inst swapMaster $before_swap
                continue
            }
            incr swapped
        }
        if {$floor <= $margin} break
        set floor [expr {max($margin, $floor - 10.0)}]
    }
    set least_slack $floor
    # repair what the swaps cost without SLVT, which stays barred for the
    # rest of the stage, so that the share holds
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
    repair_timing -setup -setup_margin $margin -skip_vt_swap
    lassign [vt_share $block] slvt own
    set after [expr {$own ? 100.0 * $slvt / $own : 0.0}]
    puts [format "vt budget %s: SLVT %.2f%% of %d cells over %s%%; %d SLVT cells back to LVT, down to %.1f ps of slack; now %.2f%%" \
        $stage $before $own $budget $swapped $least_slack $after]
    report_worst_slack -max
    # the stage stops only past the bar, VT_LIMIT_PCT; between the plan and
    # the bar the share is reported
    set limit [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : $budget}]
    if {$after > $limit} {
        error "vt budget $stage: SLVT $after% over the bar of $limit%: no more SLVT cells can go back above the setup margin"
    }
}
