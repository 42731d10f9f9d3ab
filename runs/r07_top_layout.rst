R07: the top clocked with its partitions
========================================

Flat timing had read the top's port paths at -23.6 ps of setup at SS and
-28.7 ps of hold at FF against the mean clock arrival over all registers,
which the partitions' registers dominate. Measured on R06, the top's core
registers sat at 490.8 ps (mean of early and late at SS) and the partitions'
at 515.8 ps (their pins at about 209 ps, plus 305.8 ps inside). The clock
tree had balanced late arrivals, which leaves the longer tree early by the
derate, and stopped its delay chain up to 10 ps short.

The tree now balances the mean arrival, measures the sinks after each delay
buffer, and sizes the last one. The partition's register latency comes from
its SS view session (``txs_port_clock.txt``). A first try that measured only
the root's input fell short again, since the first buffer also sharpened the
slew at the root and sped up the tree below it.

Shift mode now times hold between ``hclk`` and ``core_clk``. On R06 that read
-161.8 ps at FF on the bridge's crossing flops, because the hclk tree was
about 300 ps shorter than the core tree. Its root is now delayed to the core
flops' mean (16 buffers), and the layout repairs hold between the clocks.

.. code-block:: text

   cts: 3 delay buffers; blocks' pins at 237.1 ps, their flops at about 542.9 ps, the top's flops at 536.1 ps
   cts: hclk flops at 217.5 ps against core_clk flops at 536.1 ps
   cts: 16 delay buffers; hclk flops at 543.1 ps

After routing, the partitions' registers were still about 18 ps late of the
top's output stages at FF, so the layout gives the departures 30 ps more
output hold than the budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Flat, all paths, setup at SS (func)
     - -23.6 ps, 26 paths
     - met (0.0 ps, a lockup latch borrowing)
   * - Flat, all paths, hold at FF (func and shift)
     - -28.7 ps, 287 endpoints
     - +11.6 ps
   * - Shift hold between hclk and core_clk at FF
     - -161.8 ps (false path until now)
     - met (flat shift hold +11.6 ps)
   * - Flat timing checks
     - 24 of 24 (ports not judged)
     - 32 of 32 (ports judged)
   * - Flow, hold at FF
     - +20.1 ps
     - +20.0 ps
   * - Cells
     - 52,711
     - 53,479

The partition's layout came out byte for byte as before. R07 has not had a
full sign-off: it was taken to GDS, flat timing and the flow's report only.
