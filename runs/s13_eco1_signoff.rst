S13: release 1.1 from a clean checkout
======================================

``make signoff`` from a clean checkout of commit de46cd2, with an empty
build folder and an empty home folder, ``SIGNOFF_RECORD=1`` and
``SIGNOFF_JOBS=8``: both levels from RTL to GDS, ECO 1 on the top (E23),
the sign-off command on ``txs_port`` and then on ``burnet_txs_eco1``, and
the project's own checks on the ECO layout beside it. It took 4,920 s
(1 h 22 min) on 15 cores, with a CI run beside it from its 11th to its
54th minute.

The layouts came out byte for byte as in the working build folder: release
1.0's top (its DEF equal to S10's) and E23 (``runs/e01_eco1_layout.rst``).

.. code-block:: text

   PASS layout-txs_port (164 s)
   PASS layout-burnet_txs (205 s)
   PASS layout-burnet_txs_eco1 (328 s)
   PASS frozen-burnet_txs_eco1 (85 s)
   PASS signoff-txs_port (978 s)
   PASS equiv-eco1 (26 s)
   PASS equiv-txs_port (15 s)
   PASS flat-timing-eco (90 s)
   PASS floorplan-eco (19 s)
   PASS gate-sim-eco (2168 s)
   PASS ir-eco (393 s)
   PASS reset-checks-eco (45 s)
   PASS scan-sim-eco (12 s)
   PASS scan-sim-txs_port (3 s)
   PASS slvt-eco (5 s)
   FAIL signoff-burnet_txs_eco1 (3159 s)
   15 passed, 1 failed

The one step that fails is the top's sign-off, whose verdict is SIGNOFF
OPEN with ``ir`` alone open, under its tool row: the script counts only
SIGNOFF PASS. ``txs_port`` gave SIGNOFF PASS with 27 checks (setup +6.3 ps,
hold +12.9 ps, 212.65 mW, as S09). The lock check had nothing to compare in
the checkout's place on this machine and says so (N/A); it passes where the
lock lies beside the checkout, as in the working folder.

.. code-block:: text

   signoff 1.6d: burnet_txs_eco1 (block, asap7)
   PASS  frozen       6 of 6 items passed, 423 s
           note: placement: frozen.except allows 1764 changes
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  rtl          6 of 6 items passed, 662 s
   PASS  electrical   13 of 13 items passed, 996 s
   PASS  slack        42 of 42 items passed, 1003 s
   PASS  clocks       16 of 16 items passed, 1474 s
   OPEN  ir           0 of 2 items passed, 1541 s
           fail drop/VDD: 8.3801 % (at most 2.25), 58.7 mV at u_port3 (626.811, 101.077) [open: tool: ...]
           fail drop/VSS: 7.2973 % (at most 2.25), 51.1 mV at u_port1 (270.939, 103.393) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 2016 s
   PASS  mutants      2 of 2 items passed, 2312 s
   PASS  drc          3 of 3 items passed, 3153 s
           note: the deck ran on 657 of the die's 3285 windows; --seed draws others
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN burnet_txs_eco1 (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

Figures against release 1.0's floor, in the same path classes (sign-off's
timing at SS and FF, both modes):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (S10)
     - Release 1.1 (S13)
   * - Hold at FF, both modes
     - +18.1 ps
     - +19.3 ps, a scan path between two slots of ``g_port[4]``'s output
       stage
   * - Setup at SS between flip-flops, latches apart
     - +40.3 ps
     - +55.1 ps, ``pin_data`` to ``transfer_time`` in ``g_port[3]``
   * - Setup at SS from inputs
     - +11.6 ps
     - +13.9 ps, ``dep1_ready`` to ``g_port[1]``'s ``pin_data``
   * - Setup at SS, both modes, all paths
     - 0 (latches that borrow)
     - 0 (latches that borrow)
   * - Port skew (limit 43.5 ps)
     - 28.9 ps
     - 27.5 ps
   * - Clock slew at the pins, TT (limit 60 ps)
     - passes
     - 39.6 ps
   * - Flat timing with the six partitions (flat-timing-eco)
     - 32 of 32
     - 32 of 32
   * - Own IR drop at the top, VDD and VSS (limit 2.25%), and the sum
       with the partition (limit 3%)
     - 1.76%, 2.02%; 2.64%
     - 1.755%, 2.020%; 2.640%
   * - Sign-off's IR drop (tool row)
     - 8.38%, 7.30%
     - 8.38%, 7.30%
   * - Power, workload
     - 1,290.7 mW
     - 1,292.0 mW
   * - Cells added, removed, moved, resized; nets whose wires differ
     -
     - 7,515, 1,764, 0, 0; 37,462
   * - Coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20; survivors 3, 7, 12, 105 and 109, release
       1.0's

The own IR check's lines on E23:

.. code-block:: text

   top VDD: worst drop 12.28 mV (1.755%) at u_port3 (547.6200, 114.5770) over 1266977 pins
   top VSS: worst drop 14.14 mV (2.020%) at u_port0 (174.0030, 11.5930) over 1267163 pins
   PASS top: 2.020% of the supply, budget 2.25%
   PASS partition: 0.620% of the supply, budget 0.75%
   PASS sum of both levels: 2.640% of the supply, budget 3.0%

Scan shift ran through all eight chains at their new lengths (8,427 to
8,442 stages through the partitions), and the gate-level runs passed on
the routed netlist (gate-sim-eco 6 of 6, sign-off's gatesim 24 of 24).
``runs/signoff.csv`` holds this run's 16 figures of ``burnet_txs_eco1``
(``--record``).
