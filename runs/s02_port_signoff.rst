S02 partition sign-off
======================

The second full sign-off of ``txs_port`` ran on the IR-fixed layout of R03
(commit d603f17; the layout rebuilt at commit 8cfdc88 is the same, compared
shape for shape in its GDS) with ``--record``. Every check passed, and the
verdict is SIGNOFF PASS. Its figures are the first entries of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (func, shift)
     - +15.4 ps, +6.62 ns
   * - Hold slack, FF
     - +13.1 ps
   * - Clock latency, skew, clock-pin slew
     - 317 ps, 51 ps, 30.1 ps
   * - Router violations, DRC
     - 0, 0
   * - Utilization
     - 67.9%
   * - Power (workload)
     - 212.4 mW, of which 206.1 mW in the SRAMs
   * - IR drop
     - 0.62% (4.3 mV, limit 0.75%)
   * - Coverage
     - 100% of lines and branches
   * - Mutants
     - 100% of 30, 90% of 20 in control logic
   * - Testbench figures
     - loop 8 cycles, lane interval 2.0, port 596 Mdeps/s

Setup at SS is 4.6 ps better than the flow's own final report (+10.8 ps),
which times the layout with its scan enable free. Paths touching the SRAMs
rest on their typical-only views, derated 10%, so those slacks are
estimates. The level check is not applicable at this level, and no fault is
listed. The function checks ran while the testbench was being extended for
the top's mutants, so the bench, coverage and mutant figures are repeated on
the committed testbench by CI.
