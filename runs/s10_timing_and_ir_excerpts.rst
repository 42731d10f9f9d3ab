Timing and IR reports of release 1.0, excerpts
==============================================

Short excerpts of the reports that ``make timing-reports`` and ``make ir-top``
built inside the ``make signoff`` of S09 and S10, from a clean checkout of
commit a2932ff. Both reports came out equal, line for line, to those of S08
(commit 9459363), since the layouts are the same. The full reports are in the
build folder (``build/LEVEL/timing/summary.rst`` and the files beside it,
``build/burnet_txs/ir/ir_check.txt``); they are not committed.

Worst slack by path class (ps)
------------------------------

From the routed layouts and their extracted parasitics, func mode. Setup at
SS, hold at FF. The partition's port paths are judged against their budgets;
at the top the partitions are timed by their Liberty views.

.. list-table::
   :header-rows: 1

   * - Path class
     - ``txs_port`` setup SS
     - ``txs_port`` hold FF
     - ``burnet_txs`` setup SS
     - ``burnet_txs`` hold FF
   * - Between flip-flops
     - 10.70
     - 13.00
     - 40.34
     - 20.09
   * - From inputs
     - 5.41
     - 16.69
     - 11.61
     - 23.36
   * - To outputs
     - 59.79
     - 30.91
     - 85.14
     - 44.95
   * - Ending at latches
     - none
     - none
     - 0.00 (borrowing)
     - 29.77
   * - Failing endpoints
     - 0 of 20,948
     - 0 of 20,948
     - 0 of 27,784
     - 0 of 27,758

In shift mode every class has over 1.6 ns of setup slack at SS, and hold
slack at FF equals func mode's in every class but the paths through
latches, which have more.

Setup slack at SS, func mode, partition (endpoints per 40 ps bin)
-----------------------------------------------------------------

.. code-block:: text

   [  0.000,  40.000): *************** (1532)
   [ 40.000,  80.000): **************************** (2827)
   [ 80.000, 120.000): ************ (1195)
   ...
   [640.000, 680.000): *************************** (2746)
   [680.000, 720.000): ************************************************** (4996)
   [720.000, 760.000): ***** (519)
   [760.000, 800.000]: * (9)

Clock insertion and skew at the port registers (ps)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Level, clock
     - SS min / mean / max (spread)
     - FF min / mean / max (spread)
   * - ``txs_port``, ``core_clk``
     - 361.34 / 371.27 / 398.01 (36.67)
     - 197.69 / 204.33 / 222.13 (24.44)
   * - ``burnet_txs``, ``core_clk``
     - 531.26 / 547.76 / 560.22 (28.96)
     - 294.79 / 309.83 / 319.10 (24.32)
   * - ``burnet_txs``, ``hclk``
     - 554.82 / 555.93 / 557.39 (2.56)
     - 304.17 / 307.17 / 309.20 (5.03)

Static IR drop, the project's own check of the top
--------------------------------------------------

.. code-block:: text

   supply 0.7 V; power of the top's own cells 14.90 mW, partitions 6 x 212.65 mW, total 1290.8 mW
   activity from the workload dump on 100.0% of the pins
   each partition copy draws over 1054 VDD and 1085 VSS pieces
   top VDD: worst drop 12.28 mV (1.755%) at u_port3 (547.6200, 114.5770) over 1286009 pins
   top VSS: worst drop 14.14 mV (2.020%) at u_port0 (174.0030, 11.5930) over 1286195 pins
   partition: worst drop 4.34 mV (0.620%) from sign-off
   PASS top: 2.020% of the supply, budget 2.25%
   PASS partition: 0.620% of the supply, budget 0.75%
   PASS sum of both levels: 2.639% of the supply, budget 3.0%

The partition's drop is sign-off's own figure from S09 (0.59% VDD, 0.62%
VSS). Sign-off's analysis of the top read 8.38% and 7.30% in S10, its tool
row (``runs/r10_top_ir_model.rst``).
