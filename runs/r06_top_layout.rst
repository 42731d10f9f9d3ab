R06 top layout
==============

The top was laid out again at commit b11d63a, after S03: the
functional-mode false path on the partitions' scan inputs now starts on
core_clk, so that the link from the hclk lockup latches into u_port0 keeps
the crossing's bound, and the top's hold margin is 20 ps. With 30 ps and the
new exception, hold repair's delay on the tsu_time inputs left their setup
1.8 ps short in the top's own timing (9 paths); 20 ps closes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (c4cc5d9)
     - R06 (b11d63a)
   * - Cells (besides taps and fill)
     - 58,537
     - 52,546
   * - Setup at SS
     - met (lockup latches borrow)
     - met (lockup latches borrow)
   * - Hold at FF, at SS
     - +30.0 ps, +67.6 ps
     - +20.0 ps, +50.3 ps
   * - Setup at FF
     - +114.5 ps
     - +147.6 ps
   * - Router violations
     - 0
     - 0
   * - Flat timing
     - 24 passed
     - 24 passed; between registers setup 0.0 ps, hold +13.2 ps; the top's
       own timing setup 0.0 ps, hold +20.0 ps
   * - Scan shift simulation
     - 8 of 8 chains
     - 8 of 8 chains
   * - Clock arrival, top's registers and partitions' registers at SS
     - 547 ps and 548 ps
     - 550 ps and 558 ps

The top's early sign-off passes at b11d63a, its constrained check included.
The full sign-off (S03) ran on R05; R06 has not had one.
