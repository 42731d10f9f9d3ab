S36 to S39 release 1.5 at both grades
=====================================

The sign-off command ran in the working build folder: on the partitions of
the first form of the lane change (S36), on R22's partitions (S37) and tops
(S38), each with ``--record``, and on the function checks again (S39) once
the testbench caught the new logic's mutants.

S36: the first form's partitions
--------------------------------

On the partitions laid out from commit 8a795aa (four-entry output queue,
release 1.4's settings), the 1.15 GHz partition failed three checks and the
grade's one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.81371 % (at most 0.75), 5.7 mV at sram_clock_buffer_27 (128.898, 85.32)
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.050965 ns (at most 0.043475), now_reg[6]$_DFF_P_/CLK at 0.3743, mean 0.3234
   FAIL  mutants      0 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
         fail control: 65 % (at least 70), 13 of 20 caught
   SIGNOFF FAIL txs_port (not signed off): 25 passed; failed: mutants, ir, clocks
   SIGNOFF FAIL txs_port_1g25 (not signed off): 28 passed; failed: mutants

The drop and the skew are the two misses that the grade met at release
1.0's settings, at the same kind of place: an SRAM clock buffer at a row end
beside a heap column, and the timebase's input registers after setup repair
had resized their branch of the tree. The 1.15 GHz partition took the
grade's M5 pitch and kept its tree as built (R22). The mutants that
survived sat in the new logic, which none of sign-off's twelve runs
exercised.

S37: R22's partitions
---------------------

.. code-block:: text

   figures: bench_port_mdeps=596 synth_cells=44621 power_mw=214.21 period_ns=0.8695
            setup_slack_ns=0.006222 hold_slack_ns=0.011828 wire_length_um=6.1224e+05
   SIGNOFF FAIL txs_port (not signed off): 27 passed; failed: mutants

   figures: bench_port_mdeps=647.8 synth_cells=42829 power_mw=224.37 period_ns=0.8
            setup_slack_ns=0.025322 hold_slack_ns=0.012355 wire_length_um=5.7019e+05
   SIGNOFF FAIL txs_port_1g25 (not signed off): 28 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txs_port`` (1.4, S32)
     - ``txs_port_1g25`` (1.4, S32)
   * - Setup at SS
     - +6.2 ps (+14.6)
     - +25.3 ps (+0.9)
   * - Hold at FF
     - +11.8 ps (+12.2)
     - +12.4 ps (+11.8)
   * - Port skew at SS
     - 25.1 ps of 43.5
     - 18.1 ps of 40
   * - Static IR drop, VDD and VSS
     - 0.332%, 0.317% (0.621%)
     - 0.351%, 0.345% (0.351%)
   * - Workload power
     - 214.2 mW (213.6)
     - 224.4 mW (224.1)
   * - Coverage, lines and branches
     - 100%, 99.6% (an access never waits 18 cycles)
     - 100%, 99.6%
   * - Mutants, all and control
     - 25 of 30, 14 of 20 (30 of 30, 18 of 20)
     - 25 of 30, 14 of 20 (30 of 30, 18 of 20)

Every check but ``mutants`` passed at both grades. The survivors of the
all-modules draw were the reset of ``head_fresh``, a bit of ``access_wait``,
the waiting count and clear bits of the output queue, and the
``queue_jump`` condition; the sign-off bench's ``random`` run now ends with
a ``gap8_between`` round in each lane of every port, judged by the
definition of a backlogged departure (commit 26418e6), and its rounds
assert the reset on a falling core edge (commit 86d1ce7), since at 800 ps
the first form of the rounds reached ``hold_reset`` on a rising edge and the
bench and the design counted the reset's edges apart.

S38: R22's tops
---------------

Both tops passed every check of layout, timing, power and rules; neither
is signed off.

.. code-block:: text

   figures: synth_cells=32326 power_mw=1301.0 period_ns=0.8695 setup_slack_ns=0 hold_slack_ns=0.017646
            port_skew_ns=0.039843 ir_drop_pct=8.44 drc_violations=0
   SIGNOFF FAIL burnet_txs (not signed off): 26 passed; failed: mutants, levels; open: ir

   figures: synth_cells=32350 power_mw=1364.4 period_ns=0.8 setup_slack_ns=0 hold_slack_ns=0.002162
            port_skew_ns=0.034783 drc_violations=0
   SIGNOFF FAIL burnet_txs_1g25 (not signed off): 24 passed; failed: bench, coverage, mutants,
            gatesim, levels; open: ir

- ``ir`` is the tool row of every release: 8.44% and 7.35% at 1.15 GHz,
  8.84% and 7.70% at 1.25 GHz, each at a partition's exact centre. The own
  check reads 2.033% at the top and 2.366% summed at 1.15 GHz, 2.134% and
  2.485% at 1.25 GHz.
- ``levels`` reads the partition's S37 report, which failed on
  ``mutants``.
- At 1.15 GHz ``mutants`` caught 25 of 30 (15 of 20 in control logic) on
  the testbench of 11a4034; the mutation check had begun before the
  sign-off bench's new gap-8 rounds were committed.
- The grade's first S38 run died at the equivalence check when the machine
  ran out of memory, during the slip on 4 threads (R22); S38 is its second
  run. Its ``bench``, ``coverage``, ``gatesim`` and ``mutants`` failed on
  the ``random`` run: "dep0_valid is 1 at edge 3 of core_rst_n". At 800 ps
  the run's gap-8 rounds reached ``hold_reset`` on a rising core edge, so
  the bench and the design counted the reset's edges apart; at 869.5 ps
  they did not. Commit 86d1ce7 asserts the reset on a falling edge.
- Hold at the grade's top is +2.2 ps at FF, from ``dep1_ready`` to port
  1's credit count, the least margin of any check that passes (release
  1.4: +8.7 ps). Port skew reads 37.0 ps of 43.5 at 1.15 GHz and 34.8 ps
  of 40 at 1.25 GHz; drc passed on 657 of the top's 3285 windows.

S39: the function checks on the committed testbench
---------------------------------------------------

The function checks ran again on the testbench of commit 86d1ce7, each
level with ``--only bench,coverage,gatesim,mutants`` in a folder of its own
(the 1.15 GHz partition's first S39 took 26418e6, before the reset fix,
and passed the same way):

.. list-table::
   :header-rows: 1

   * - Level
     - bench
     - coverage, lines and branches
     - gatesim
     - mutants, all and control
   * - ``txs_port``
     - pass
     - 100%, 99.6%
     - 24 of 24
     - 26 of 30, 17 of 20
   * - ``txs_port_1g25``
     - pass
     - 100%, 99.6%
     - 24 of 24
     - 26 of 30, 17 of 20
   * - ``burnet_txs``
     - pass
     - 100%, 99.3%
     - 24 of 24
     - 26 of 30, 15 of 20
   * - ``burnet_txs_1g25``
     - pass
     - 100%, 99.1%
     - 24 of 24
     - 25 of 30, 15 of 20: fails the first bar

The partition's survivors: 15 (a bit of ``access_wait``), 17 and 23 (the
spare-lead terms of the jump over a root and of the pop from second place),
20 (a bit of the second entry's stream compare for a waiting access), 91
(``next_arming``), 98 (``~arm`` in ``depart_push``) and 102 (the fresh
exemption of the 8-cycle withholding rule). A longer form of the gap-8
rounds that also ran the three-stream arrangement and 60 accesses in every
lane caught none of them and took three times the simulator time. No run
of sign-off's bench reaches an access that waits 18 cycles, the one branch
that coverage misses in the partition.

At the grade's top the mutation check caught 25 of 30 and 15 of 20, one
short of the first bar: its survivors are those of the 1.15 GHz top (1, 7,
13, 30 in the all-modules draw; 94, 98, 106, 107 in control logic) but for
110, which it catches, and 23 (the root's stream compare for a waiting
access in port 3's lane 2), which the 1.15 GHz run catches and the 800 ps
run does not. It stays open.

By the command's own timing the twelve runs took 40 to 44 s in S39 and 44
to 48 s on the older testbench in S37, on a machine busy with other runs,
against the 40 s that the bench check asks for; it notes the excess and
passes.
