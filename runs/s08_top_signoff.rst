S08 top sign-off and the project's own checks, from a clean checkout
====================================================================

The same ``make signoff`` as S07 (commit 9459363, empty build folder,
``SIGNOFF_RECORD=1``) then built the top on the partition's views, signed it
off and ran the project's own checks beside it. The top's layout came out
equal to R11's. The run took 141 minutes. The top's verdict is SIGNOFF OPEN:
27 checks pass, and the one open item is ``ir``, a tool row in
``signoff/pending`` (R10). Every own check passes. ``make signoff`` ends with
an error, because it counts only SIGNOFF PASS.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1271 s
   PASS  power        4 of 4 items passed, 1362 s
   OPEN  ir           0 of 2 items passed, 1998 s
     fail drop/VDD: 8.3801 % (at most 2.25), 58.7 mV at u_port3 (626.811, 101.077) [open: tool: ...]
     fail drop/VSS: 7.2971 % (at most 2.25), 51.1 mV at u_port1 (270.939, 103.393) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4783 s
   PASS  drc          3 of 3 items passed, 5973 s
   SIGNOFF OPEN burnet_txs (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

   PASS flat-timing (73 s)          PASS gate-sim-burnet_txs (1885 s)
   PASS ir-burnet_txs (640 s)       PASS reset-checks (34 s)
   PASS scan-sim-burnet_txs (20 s)  PASS scan-sim-txs_port (4 s)
   PASS slvt (4 s)                  PASS floorplan (4 s)
   PASS timing-reports (46 s)

The own IR check read the same figures as in R11 (1.755% VDD, 2.020% VSS,
sum 2.639%), as the layout is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - S05 and S06 (R06 layout)
     - S08 (R11 layout)
   * - Setup at SS
     - met, latches at 0 ps
     - met (42 of 42), latches at 0 ps; between flip-flops +40.3 ps, from
       inputs +11.6 ps (timing reports)
   * - Hold (sign-off's worst, FF)
     - +18.0 ps
     - +18.1 ps
   * - Power, workload
     - 1,290.7 mW
     - 1,290.7 mW
   * - Sign-off's IR drop, VDD and VSS
     - 12.6%, 12.2%
     - 8.4%, 7.3% (tool row)
   * - Own IR check, top and sum
     - not run
     - 2.02%, 2.64%
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - DRC
     - none in 657 windows
     - none in a judged rule in 657 of 3,285 windows
   * - Wire length
     - 570,488 um
     - 561,034 um

The lock check had nothing to compare in the clean checkout, as in S07.
The DRC deck ran on a fifth of the windows, as sign-off draws them.

After S08 the testbench changed twice (ceed270, the arming bound, and
253ae71, directed cases for three mutants). Sign-off's function checks ran
on those files: lock, design and bench passed at both levels, top mutants
27 of 30 and 18 of 20, and the top's gatesim passed 24 of 24 on S08's
netlists at b954511. The layout checks do not depend on the bench.

Release runs on the clean checkout: ``signoff run --release`` on the
partition gave SIGNOFF PASS (28 passed, 65 minutes). On the top it gave
SIGNOFF FAIL (96 minutes), with ``ir`` the only failure, since a release
takes no pending row:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5754 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL burnet_txs (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
