# The 1.25 GHz grade's figures, each derived once from the core clock period
# as the specification's section "The 1.25 GHz grade" gives them. Both
# levels' constraints (txs_port_1g25.sdc, burnet_txs_1g25.sdc) and the flow's
# settings for the grade (flow/grade_1g25.mk) read them from here alone.
# Times in ps.

# core clock at SS, 0.63 V, 100 C, with 5% OCV: the grade's period, and the
# uncertainties that the grade keeps from release 1.0
set grade_core_period 800.0
set grade_core_setup_uncertainty 26
set grade_core_hold_uncertainty 8

# the top's share of each partition port: 60% of the period, in both
# directions, as at release 1.0 (520 ps of 869.5); the partition keeps the
# rest, 320 ps, from its pin to its first register and from its last
# register to its pin
set grade_partition_port_outside [expr {0.6 * $grade_core_period}]

# bounded paths of one core period: the resets into their two-flop
# synchronizers, and each crossing of the configuration bridge
set grade_reset_bound $grade_core_period
set grade_crossing_bound $grade_core_period

# the top's scan inputs keep half a core period in functional mode
set grade_scan_in_budget [expr {$grade_core_period / 2.0}]

# clock trees: skew bound of each tree, 3.5% of the period (30 ps at
# release 1.0), and the slew at the clock pins, as released
set grade_cts_max_skew [expr {round(0.035 * $grade_core_period)}]
set grade_cts_max_slew 60

# SLVT that each level plans to spend, in % of its own logic and clock cells
# (fill, tap and decap cells left out, and at the top the partitions too),
# under the grade's bar of 25%
set grade_slvt_plan_txs_port 20
set grade_slvt_plan_burnet_txs 20
set grade_slvt_limit 25
