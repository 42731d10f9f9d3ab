S25 to S29 release 1.3 signed off at both grades
================================================

The sign-off command ran on R15's layouts in the working build folder, each
level's run with ``--record`` (S25 for both partitions, S26 for the top at
1.15 GHz, S27 for the top at the grade), then each at the release bars
(S28 for the partitions, S29 for the tops). Beside them the project's own
checks ran on the same layouts, as ``make signoff`` and ``make
signoff-1g25`` run them.

The partitions: SIGNOFF PASS
----------------------------

``txs_port`` read SIGNOFF PASS with 28 checks passed and ``txs_port_1g25``
with 29, the grade's ``frozen`` check among them, which compared its
outline, pins and pin order with the 1.15 GHz partition.

.. code-block:: text

   figures: bench_port_mdeps=596 synth_cells=34453 die_area_um2=30915 power_mw=213.48 period_ns=0.8695
            setup_slack_ns=0.025073 hold_slack_ns=0.013176 timed_endpoints=43568
   SIGNOFF PASS txs_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_port_mdeps=647.8 synth_cells=34019 die_area_um2=30915 power_mw=223.41 period_ns=0.8
            setup_slack_ns=0.032956 hold_slack_ns=0.012198 timed_endpoints=43292
   SIGNOFF PASS txs_port_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txs_port`` (869.5 ps)
     - ``txs_port_1g25`` (800 ps)
   * - Setup at SS, hold at FF
     - +25.1 ps, +13.2 ps
     - +33.0 ps, +12.2 ps
   * - Port skew at SS (limit)
     - 26.1 ps (43.5)
     - 22.9 ps (40)
   * - Static drop (limit 0.75%)
     - 0.577%
     - 0.351%
   * - Workload power
     - 213.5 mW
     - 223.4 mW
   * - Coverage, mutants
     - 100% and 100%; 29 of 30, 18 of 20
     - 100% and 100%; 29 of 30, 18 of 20

Both partition draws left survivors 14, 90 and 96. Survivor 14 is new: the
reset of one lane's access-open flag inverted, which repeats a waiting
context access in the next free slot. The specification's list of mutants
that no port sees now gives the reason from a reading of the RTL.

The top at 1.15 GHz: SIGNOFF OPEN
---------------------------------

``burnet_txs`` read SIGNOFF OPEN: 28 checks passed and ``ir`` open as the
tool row, which the command read again on this layout at 8.41% and 7.33%,
each worst point at a partition's exact centre, as in every earlier
release. The project's own IR check reads 1.762% (VDD) and 2.026% (VSS) at
the top and 2.603% summed.

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 8.4127 % (at most 2.25), 58.9 mV at u_port3 (626.811, 101.077) [open: tool: ...]
           fail drop/VSS: 7.3257 % (at most 2.25), 51.3 mV at u_port1 (270.939, 103.393) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4895 s
   figures: bench_port_mdeps=596 synth_cells=32326 power_mw=1296.9 period_ns=0.8695 setup_slack_ns=0
            hold_slack_ns=0.019135 timed_endpoints=57528
   SIGNOFF OPEN burnet_txs (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met with the lockup latches borrowing at 0 ps. The flow's timing
reports (``make timing-reports``) put the worst paths between flip-flops at
+22.7 ps and from the inputs at +8.3 ps at SS. Hold reads +19.1 ps at FF,
port skew 31.8 ps against 43.5, clock slew 36.1 ps, coverage 100% of lines
and 99.4% of branches, and mutants 27 of 30 and 17 of 20, with survivors 3,
7, 12, 105, 108 and 109.

The top at 1.25 GHz: SIGNOFF OPEN
---------------------------------

``burnet_txs_1g25`` read SIGNOFF OPEN: 29 checks passed, the ``frozen``
check among them (no change of ports, pins, pin order or outline against
the 1.15 GHz top), and ``ir`` open as the tool row at 8.80% and 7.67%, again
at the partitions' exact centres. This is the grade top's first full run
with that row listed; release 1.2's never had one. The own IR check reads
1.844% (VDD) and 2.123% (VSS) at the top and 2.474% summed.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 8.8044 % (at most 2.25), 61.6 mV at u_port3 (626.811, 101.077) [open: tool: ...]
           fail drop/VSS: 7.6669 % (at most 2.25), 53.7 mV at u_port1 (270.939, 103.393) [open: tool: ...]
   figures: bench_port_mdeps=647.8 synth_cells=32350 power_mw=1358.9 period_ns=0.8 setup_slack_ns=0
            hold_slack_ns=0.003174 timed_endpoints=57444
   SIGNOFF OPEN burnet_txs_1g25 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup is met with the latches at 0 ps; the flow's timing reports put the
worst paths between flip-flops at +91.0 ps and from the inputs at +54.9 ps
at SS. Hold reads +3.2 ps at FF, on the
path from ``dep4_ready`` to the output stage's slot count, the level's
least margin; port skew reads 18.5 ps against 40 and clock slew 31.4 ps.
Coverage is 99.8% of lines and 99.2% of branches (the fabric bridge's
lines 71 and 72 not reached at 800 ps), and mutants 27 of 30 and
17 of 20, with the same survivors as at 1.15 GHz.

The release bars
----------------

At the release bars, where nothing may be open and the figures are compared
with the record that S25 to S27 wrote (``runs/signoff.csv``), both
partitions read SIGNOFF PASS (S28): ``txs_port`` with 29 checks and
``txs_port_1g25`` with 30, lock and record among them.

.. code-block:: text

   SIGNOFF PASS txs_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS txs_port_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's top at the release bars read SIGNOFF FAIL on ``ir`` alone,
30 checks passing, lock and record among them (S29). It is the run that
release 1.2's top never had.

.. code-block:: text

   SIGNOFF FAIL burnet_txs_1g25 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The 1.15 GHz top's run at the release bars, started beside it, was stopped
with the first attempt at the grade's by the machine's memory (exit 137)
after 23 of its checks had passed. It was not run again: S26 failed on
nothing but the ``ir`` tool row, which the release bars fail.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.15 GHz
     - 1.25 GHz
   * - Equivalence of each routed netlist with its RTL
     - both levels proved
     - both levels proved
   * - Scan shift, 8 chains a level
     - 8 of 8 at each level
     - 8 of 8 at each level
   * - Reset runs, the X-check in four states
     - 15 of 15 at 869.5 ps
     - 15 of 15 at 800 ps
   * - Testbench runs that sign-off's bench leaves out
     - 5 of 5 at 869.5 ps
     - 5 of 5 at 800 ps
   * - Flat timing across both levels
     - 32 of 32
     - 32 of 32
   * - Gate-level runs of the top
     - 6 of 6
     - 6 of 6
   * - Own IR: top VDD and VSS, sum of both levels
     - 1.762%, 2.026%, 2.603%
     - 1.844%, 2.123%, 2.474%
   * - SLVT of each level's own cells
     - 0% at both levels
     - at most 20.0% and 6.9% at every stage
   * - Floorplan
     - 31 of 31
     - 31 of 31

Unchecked here: the layouts were those of the working build folder; R16
records their rebuild from a clean checkout.
