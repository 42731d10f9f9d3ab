S10 top sign-off for release 1.0, and the project's own checks
==============================================================

The same ``make signoff`` as S09 (commit a2932ff, clean checkout beside the
locked limits, empty build folder) built the top on the partition's views,
signed it off after the partition and ran the project's own checks beside
it. The top's layout came out bit for bit equal to S08's (R11). The run took
140 minutes. The top's verdict is SIGNOFF OPEN: 29 checks pass, lock and
record among them, and the one open item is ``ir``, the tool row in
``signoff/pending``, tried again and reading the same figures as in S08.
Every own check passes. ``make signoff`` ends with an error, because it
counts only SIGNOFF PASS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1258 s
   PASS  gatesim      24 of 24 items passed, 1324 s
   PASS  power        4 of 4 items passed, 734 s
   OPEN  ir           0 of 2 items passed, 1788 s
     fail drop/VDD: 8.3801 % (at most 2.25), 58.7 mV at u_port3 (626.811, 101.077) [open: tool: ...]
     fail drop/VSS: 7.2971 % (at most 2.25), 51.1 mV at u_port1 (270.939, 103.393) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4710 s
   PASS  drc          3 of 3 items passed, 5878 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN burnet_txs (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

   PASS flat-timing (103 s)         PASS gate-sim-burnet_txs (2217 s)
   PASS ir-burnet_txs (455 s)       PASS reset-checks (37 s)
   PASS scan-sim-burnet_txs (20 s)  PASS scan-sim-txs_port (3 s)
   PASS slvt (4 s)                  PASS floorplan (4 s)
   PASS timing-reports (49 s)
   12 passed, 1 failed    (the failed step is the top's sign-off, OPEN)

.. list-table::
   :header-rows: 1

   * - Figure
     - S08 (9459363)
     - S10 (a2932ff)
   * - Setup at SS
     - met (42 of 42), latches at 0 ps
     - met (42 of 42), latches at 0 ps; between flip-flops +40.3 ps, from
       inputs +11.6 ps (timing reports)
   * - Hold (sign-off's worst, FF)
     - +18.1 ps
     - +18.1 ps
   * - Port skew at SS, ``core_clk`` and ``hclk``
     - 28.9 ps, 1.6 ps
     - 28.9 ps (at most 43.5), 1.6 ps (at most 125)
   * - Power, workload
     - 1,290.7 mW
     - 1,290.7 mW
   * - Sign-off's IR drop, VDD and VSS
     - 8.4%, 7.3% (tool row)
     - 8.38%, 7.30% (tool row)
   * - Own IR check, top and sum
     - 2.02%, 2.64%
     - 2.02%, 2.64%
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 100% (912 of 912), 99.4% (480 of 483)
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - DRC
     - none in a judged rule in 657 of 3,285 windows
     - none in a judged rule in 657 of 3,285 windows
   * - Wire length
     - 561,034 um
     - 561,034 um

The mutant survivors are top 3, 7 and 12 (all) and 105 and 109 (control),
each stated in the specification's list of mutants that no port sees; the
directed cases of 253ae71 catch 10 and 110, which survived in S08. The
three uncovered branches are the same as in S08. The DRC deck ran on a
fifth of the windows, as sign-off draws them.

Release runs
------------

``signoff run --release`` ran on each level of the same build, each with its
own output folder, beside S09 and S10. The partition gave SIGNOFF PASS (29
passed, 36 minutes). The top gave SIGNOFF FAIL (29 passed, 96 minutes),
with ``ir`` the only failure, since a release takes no pending row:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1573 s
   PASS  mutants      2 of 2 items passed, 4626 s
   PASS  drc          3 of 3 items passed, 5726 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL burnet_txs (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

A first release run of the top was started before the partition's sign-off
had written its report. Its power check then counted each partition with
only what its Liberty view states, its IR drop analysis drew 14.8 mW in all
and passed, and it noted that nothing failed under the tool row. That run
judged the top without the partitions' power, so it was stopped and counts
for nothing; the release run above started after the partition's report
existed, as ``make signoff`` orders the two.
