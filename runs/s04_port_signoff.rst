S04 partition sign-off
======================

The third full sign-off of ``txs_port`` ran with ``--record`` on the layout
of commit 1eb904b, whose power grid redraws the SRAM supply vias with M4 pads
at their cuts (M4.W.3, found at the top in S03). Every check passed, and the
verdict is SIGNOFF PASS. Its figures replace S02's in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S02
     - S04
   * - Setup slack, SS (func, shift)
     - +15.4 ps, +6.62 ns
     - +6.3 ps, +6.61 ns
   * - Hold slack, FF
     - +13.1 ps
     - +12.9 ps
   * - Clock latency, skew, clock-pin slew
     - 317 ps, 51 ps, 30.1 ps
     - 342 ps, 39 ps, 30.0 ps
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Power (workload), IR drop
     - 212.4 mW, 0.62%
     - 212.6 mW, 0.62%
   * - Coverage, mutants
     - 100% and 100%; 100% and 90%
     - 100% and 100%; 100% and 90%

The DRC deck ran on 65 of the partition's 323 windows, as in S02, which had
missed the SRAM vias; the top's run, which covers the partitions' area in
657 windows, is the wider check of them (S05).
