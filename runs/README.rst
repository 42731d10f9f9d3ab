Runs
====

Each run that decided something has a record here. Figures are at SS with 5%
OCV and the specification's uncertainty unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
   * - R01
     - txs_port
     - synthesis, 2 and 3 lanes
     - +1 / -14 (estimate)
     -
     -
     -
     -
     - 12,206 / 18,229
   * - R02
     - txs_port
     - detailed route, GDS
     - +8.8
     - 0
     - +12.2
     - 0
     - 0
     - 20,465
   * - S01
     - txs_port
     - full sign-off on R02
     - +6.2
     - 0
     - +12.2
     -
     - 0
     - 20,465
   * - R03
     - txs_port
     - detailed route, GDS
     - +10.8
     - 0
     - +13.2
     - 0
     - 0
     - 20,486
   * - S02
     - txs_port
     - full sign-off on R03, SIGNOFF PASS
     - +15.4
     - 0
     - +13.1
     -
     - 0
     - 20,486
   * - R04
     - burnet_txs
     - placement
     - +38.8
     - 0
     - (ideal clocks)
     -
     -
     - see record
   * - R05
     - burnet_txs
     - scan, clock trees, routing, GDS
     - 0.0 (latches that borrow)
     - 0
     - +30.0
     - 0
     - 0
     - 194,642 with the partitions
   * - S03
     - burnet_txs
     - full sign-off on R05, SIGNOFF FAIL; fixes rerun by check
     - met
     - 0
     - met
     -
     - see record
     -
   * - R06
     - burnet_txs
     - scan, clock trees, routing, GDS
     - 0.0 (latches that borrow)
     - 0
     - +20.0
     - 0
     - 0
     - 194,198 with the partitions
   * - S04
     - txs_port
     - full sign-off at 1eb904b, SIGNOFF PASS
     - +6.3
     - 0
     - +12.9
     -
     - 0
     - 20,482
   * - S05
     - burnet_txs
     - layout and logic checks on the top over S04, all pass
     - met
     - 0
     - +18.0
     -
     - 0 judged
     - 194,245 with the partitions
   * - S06
     - burnet_txs
     - gatesim, power and ir on the R06 layout with the bench's suspendable
       pin process
     -
     -
     -
     -
     -
     - 194,245 with the partitions
   * - R07
     - burnet_txs
     - clock trees balanced on mean arrival, hclk level with core_clk, to GDS
       (6a342b0)
     - 0.0 (latches that borrow)
     - 0
     - +20.0
     - 0
     -
     - 194,301 with the partitions
   * - R08
     - burnet_txs
     - trial: M7 at 5.4 um, M8 and M9 at 2.0 um; IR drop 9.5% and 9.3%;
       not adopted
     - 0.0 (latches that borrow)
     - 0
     - +20.2
     - 0
     -
     -
   * - R09
     - burnet_txs
     - trial: notch pins moved onto the notch's edge; 100 router violations;
       not adopted
     - -0.6
     - -0.6
     - +20.0
     - 0
     - 100
     -
   * - R10
     - burnet_txs
     - the drop analysis's partition model, and the top's own IR check on
       R07: 4.35% and 4.61%
     -
     -
     -
     -
     -
     -
   * - R11
     - burnet_txs
     - M8 and M9 on a 14 um pitch, bumps with pads, to GDS; own IR check
       2.02%, sum 2.64%
     - 0.0 (latches that borrow)
     - 0
     - +20.1
     - 0
     -
     - 194,186 with the partitions
   * - R12
     - burnet_txs
     - sign-off's ir check alone, again, with the command at 1.6d on
       release 1.0's top: 8.38% and 7.30%, as in S10 (``r12_top_ir_retry.rst``)
     -
     -
     -
     -
     -
     -
   * - S07
     - txs_port
     - full sign-off from a clean checkout (9459363), SIGNOFF PASS; release
       bars SIGNOFF PASS
     - +6.3
     - 0
     - +12.9
     - 0
     - 0
     - 20,482
   * - S08
     - burnet_txs
     - full sign-off from the same checkout, SIGNOFF OPEN (ir, tool row);
       every own check passes
     - 0.0 (latches that borrow)
     - 0
     - +18.1
     - 0
     - 0 judged
     - 194,186 with the partitions
   * - S09
     - txs_port
     - release 1.0: full sign-off from a clean checkout (a2932ff), SIGNOFF
       PASS; release bars SIGNOFF PASS
     - +6.3
     - 0
     - +12.9
     - 0
     - 0
     - 20,482
   * - S10
     - burnet_txs
     - release 1.0: full sign-off from the same checkout, SIGNOFF OPEN (ir,
       tool row); release bars SIGNOFF FAIL on ir alone; every own check
       passes
     - 0.0 (latches that borrow)
     - 0
     - +18.1
     - 0
     - 0 judged
     - 194,186 with the partitions
   * - E01 to E12
     - burnet_txs_eco1
     - ECO 1 trials on release 1.0's routed top (``e01_eco1_layout.rst``):
       incremental routing that did not converge, congestion in the
       channels and at a channel's mouth, ripple adders; each cause mended
     - down to -250 (E12)
     -
     -
     - GRT-1286, GRT-0116 (E04, E11)
     - up to 256 (E01)
     -
   * - E13
     - burnet_txs_eco1
     - routed clean and timed, but the proof of changed points had missed
       two registers, found by the equivalence proof and the gate-level runs
     - 0.0 (latches)
     - 0
     - +20.3 (flow)
     - 0
     - 0
     -
   * - E14
     - burnet_txs_eco1
     - the changed points proved one by one, chains balanced; every own
       check passes
     - 0.0 (latches)
     - 0
     - +20.2 (flow)
     - 0
     - 0
     - 194,905 with the partitions
   * - S11
     - burnet_txs_eco1
     - sign-off of E14: SIGNOFF FAIL on parasitics at the new registers'
       nets (and so power and ir), one hold path, one weak clock leaf, the
       die-area goal's digits and the record (``s11_eco1_signoff.rst``)
     - 0.0
     - 0
     - -3.2
     -
     - 0 judged
     -
   * - E15
     - burnet_txs_eco1
     - release 1.1's layout: escaped names, strong clock leaves
     - 0.0 (latches)
     - 0
     - +20.2 (flow)
     - 0
     - 0
     - 194,883 with the partitions
   * - S12
     - burnet_txs_eco1
     - sign-off of E15: clocks and electrical fail on slew at the new
       flops; it was stopped with its session during DRC, without a
       verdict (``s12_eco1_signoff.rst``)
     - 0.0 (latches that borrow)
     - 0
     - +18.5
     - 0
     - not reported
     - 194,883 with the partitions
   * - E16 to E22
     - burnet_txs_eco1
     - new flops on clock and scan-enable buffers of their own; the full
       reroute, the incremental one and the released global routes kept;
       repair past latches and unmendable ends (``e01_eco1_layout.rst``)
     - between flip-flops down to +15.0 (E20, sign-off)
     - 0
     - +18.3 (E20, sign-off)
     - 0
     - up to 1,775 (E18)
     -
   * - E23
     - burnet_txs_eco1
     - release 1.1's layout: routed clean along the released global
       routes; sign-off's slack, clocks, electrical and frozen pass
     - 0.0 (latches that borrow); between flip-flops +55.1
     - 0
     - +19.3
     - 0
     - 0
     - 194,916 with the partitions
   * - S13
     - burnet_txs_eco1
     - release 1.1: make signoff from a clean checkout (de46cd2), E23
       rebuilt byte for byte; SIGNOFF OPEN (ir, tool row), 28 checks pass;
       txs_port SIGNOFF PASS; every own check passes
       (``s13_eco1_signoff.rst``)
     - 0.0 (latches that borrow); between flip-flops +55.1
     - 0
     - +19.3
     - 0
     - 0 judged
     - 194,916 with the partitions
   * - S14
     - burnet_txs_eco1
     - release 1.1's top at the release bars: SIGNOFF FAIL on ir (the tool
       row) alone, 30 checks pass (``s14_eco1_release.rst``)
     - 0.0 (latches that borrow)
     - 0
     - +19.3
     - 0
     - 0 judged
     - 194,916 with the partitions
   * - G01
     - both, 1.25 GHz grade
     - placement trial at 800 ps, by class of path, with and without SLVT
       (``g01_grade_trial.rst``)
     - partition -14.89, top -53.03 with release 1.0's settings; +21.65
       and +19.67 with SLVT held at 20% (ideal clocks)
     -
     -
     -
     -
     -
   * - G02 to G06
     - both, 1.25 GHz grade
     - layouts to GDS: trees kept as built and of BUFx4f and larger, the
       late count's registers out of the fences, release 1.0's pins from a
       table, the partition's M5 straps at 2.7 um
       (``g02_grade_layouts.rst``)
     - G06: partition +12.68, top met (latches that borrow at 0)
     - 0
     - G06: +12.50, +18.69
     - 0 (G03 to G06)
     - 0
     - G06: 20,406 and 194,882 with the partitions
   * - S15 to S20
     - both, 1.25 GHz grade
     - sign-off of G02 to G05, each stopped once a better layout was under
       way, or failed on the finding that the next layout answered
       (``g02_grade_layouts.rst``)
     - partition +29.6 (S19, G04)
     - 0
     - partition +10.5 (S19, G04)
     -
     -
     -
   * - R13
     - both, releases 1.0 and 1.1
     - CI trial and make eco from a clean checkout of 5451ce9: both
       releases' layouts byte for byte (``r13_release_rebuild.rst``)
     - as released
     -
     -
     -
     -
     -
   * - S21
     - both, 1.25 GHz grade
     - make signoff-1g25 from a clean checkout of 5451ce9: txs_port_1g25
       SIGNOFF PASS; burnet_txs_1g25 SIGNOFF FAIL on ir alone, which the
       tool row then took in; own checks pass but own IR, which failed on
       the report's name and passed once mended
       (``s21_grade_signoff.rst``)
     - partition +12.8; top met (latches at 0), between flip-flops +27.2
     - 0
     - +12.2, +11.6
     - 0
     - 0 judged
     - 30,915 and 327,613 (dies)
   * - S22 to S24
     - both, 1.25 GHz grade
     - S22, the top with the ir tool row listed, killed by the machine's
       memory; S23, txs_port_1g25 at the release bars, SIGNOFF PASS with 30
       checks; S24, the top's main figures recorded by a partial run
       (``s21_grade_signoff.rst``)
     - top met (latches at 0)
     - 0
     - top +11.6
     -
     -
     -
   * - R14
     - burnet_txs
     - the reset check's X-check runs in four states, at the core period of
       the design description; 15 of 15 at the releases' period and at
       800 ps, and a copy with an unreset slot count caught
       (``r14_xcheck_four_state.rst``)
     -
     -
     -
     -
     -
     -
   * - R15
     - both, both grades
     - release 1.3: the departure-timing mend laid out anew at 869.5 ps and
       at 800 ps, GDS with no router violation
       (``r15_release_1.3_layouts.rst``)
     - partition +19.3 and +28.8; tops met (latches at 0)
     - 0
     - partition +13.2 and +12.4; tops +20.0 and +7.4
     - 0
     - 0
     - 30,915 and 327,613 (dies)
   * - S25 to S29
     - both, both grades
     - release 1.3's sign-off: both partitions SIGNOFF PASS; both tops
       SIGNOFF OPEN on the ``ir`` tool row alone; the release bars
       (``s25_release_1.3_signoff.rst``)
     - partition +25.1 and +33.0; tops met (latches at 0)
     - 0
     - partition +13.2 and +12.2; tops +19.1 and +3.2
     - 0
     - 0 judged
     - 30,915 and 327,613 (dies)
   * - R16
     - both, both grades
     - a clean checkout of 8352d4b through the CI script with an empty
       home, 19 of 19 steps, and all four layouts rebuilt byte for byte
       (``r16_release_1.3_rebuild.rst``)
     - as R15
     -
     - as R15
     -
     -
     -
   * - R17
     - burnet_txs, both grades
     - every word of the bench runs judged by the backlog definition, 21 of
       21; the X-check on the synthesized netlists, 3 of 3
       (``r17_backlog_judge_and_gate_xcheck.rst``)
     -
     -
     -
     -
     -
     -
   * - S30
     - burnet_txs
     - the 1.15 GHz top at the release bars, alone: SIGNOFF FAIL on the
       ``ir`` tool row alone, 29 checks passing
       (``s30_top_release_bars.rst``)
     - met (latches at 0)
     - 0
     - +19.1
     - 0
     - 0 judged
     - 327,613 (die)
   * - R18
     - burnet_txs
     - the top's six mutant survivors built again by hand: 109 killed by
       the new ``resync`` run, 12 and 105 proved unseen by ``make
       formal``, 3, 7 and 108 left to reading
       (``r18_top_mutant_survivors.rst``)
     -
     -
     -
     -
     -
     -
   * - R19
     - both, both grades
     - release 1.4 laid out from the context-access mend, to GDS: partition
       +11.40 / +10.55 ps, tops met with latches at 0
       (``r19_release_1.4_layouts.rst``)
     - +11.40 / +10.55
     - 0
     - +12.34 / +11.92 (partition)
     - 0
     - 0
     - 30,915 / 327,613 (die)
   * - R20
     - burnet_txs, 1.25 GHz
     - the grade top's outputs in flat timing: -31.6 ps on 137 departure
       outputs, met after 45 ps of layout setup margin on the departures
       and ``scan_out`` (``r20_grade_top_flat_outputs.rst``)
     - met (latches at 0)
     - 0
     - +20.08
     - 0
     - 0
     - 327,613 (die)
   * - S31, S32
     - txs_port, both grades
     - sign-off without ``--record``: SIGNOFF FAIL on ``record`` alone (S31);
       with it, SIGNOFF PASS, 28 and 29 checks (S32)
       (``s31_release_1.4_signoff.rst``)
     - +14.6 / +0.9
     - 0
     - +12.2 / +11.8
     - 0
     - 0 judged
     - 30,915 (die)
   * - S33, S35
     - burnet_txs
     - sign-off with ``--record``: SIGNOFF FAIL, 27 checks passing, ``ir``
       open as the tool row, ``levels`` failed on S31's partition report
       (S33); ``levels`` alone passes on S32's (S35)
     - met (latches at 0)
     - 0
     - +14.8
     - 0
     - 0 judged
     - 327,613 (die)
   * - S34
     - burnet_txs_1g25
     - sign-off with ``--record`` on R20's third layout: SIGNOFF OPEN, 29
       checks passing, ``ir`` open as the tool row
       (``s31_release_1.4_signoff.rst``)
     - met (latches at 0)
     - 0
     - +8.7
     - 0
     - 0 judged
     - 327,613 (die)
   * - R21
     - both
     - a clean clone of 9cb2be6: CI 21 of 21, both 1.15 GHz layouts byte
       for byte, top mutants 28 of 30 and 18 of 20 with 102 caught
       (``r21_release_1.4_clean_clone.rst``)
     -
     -
     -
     -
     -
     -
   * - R22
     - both, both grades
     - release 1.5 laid out from the called-back slot, to GDS: partition
       +12.85 / +20.72 ps, tops met in the functional mode, flat timing 32
       of 32 at both grades (``r22_release_1.5_layouts.rst``)
     - +12.85 / +20.72
     - 0
     - +11.93 / +12.37 (partition)
     - 0
     - 0
     - 30,915 / 327,613 (die)
   * - S36
     - txs_port, both grades
     - sign-off on the first form's partitions: SIGNOFF FAIL on ``ir``,
       ``clocks`` and ``mutants`` at 1.15 GHz, on ``mutants`` at 1.25 GHz
       (``s36_release_1.5_signoff.rst``)
     -
     -
     -
     -
     -
     - 30,915 (die)
   * - S37
     - txs_port, both grades
     - sign-off with ``--record`` on R22: SIGNOFF FAIL on ``mutants`` alone,
       27 and 28 checks passing
     - +6.2 / +25.3
     - 0
     - +11.8 / +12.4
     - 0
     - 0 judged
     - 30,915 (die)
   * - S38
     - burnet_txs, both grades
     - sign-off with ``--record`` on R22: SIGNOFF FAIL at 1.15 GHz, 26
       checks passing, ``mutants`` on the older testbench and ``levels``
       failing; at 1.25 GHz, 24 passing, ``bench``, ``coverage``,
       ``gatesim`` and ``mutants`` failing on the ``random`` run's reset
       race at 800 ps, and ``levels``; ``ir`` open as the tool row at both
       (``s36_release_1.5_signoff.rst``)
     - met (latches at 0)
     - 0
     - +20.1 / +3.9
     - 0
     - 0 judged
     - 327,613 (die)
   * - S39
     - both levels, both grades
     - the function checks (bench, coverage, gate-level runs, mutants)
       again on the testbench of 86d1ce7: pass at the partitions (26 of
       30, 17 of 20) and the 1.15 GHz top (26 of 30, 15 of 20); the grade's
       top misses the first mutant bar by one (25 of 30)
     -
     -
     -
     -
     -
     -
