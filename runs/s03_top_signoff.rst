S03 top sign-off
================

The first full sign-off of ``burnet_txs`` ran with ``--record`` on the
layout of R05 (commit c4cc5d9), against the partition of S02. Checks that
failed on the configuration alone were fixed in commit 7459263 and run again
with ``--only`` (S03b, S03c, S03d); the rest stand as S03 left them.

.. list-table::
   :header-rows: 1

   * - Check
     - S03
     - After the fixes
   * - lock, size, design, bench, coverage, placement, grid, lvs, macros,
       parasitics, electrical, slack, corners, clocks, sdc, routing
     - pass
     -
   * - structure
     - fail: HTRANS bit 0, HBURST and HPROT unread and not listed
     - pass (S03b), the eight inputs listed with their reason
   * - crossings
     - fail: the bridge's crossings unlisted; the core reset's
       asynchronous assertion reaches synchronous resets
     - pass (S03b), each crossing listed with its scheme or reason
   * - equiv, rtl
     - fail: the partitions' scan inputs, which the layout rewires, differ
     - pass (S03c, S03d), with those inputs held at 0
   * - gatesim
     - fail: 4 of 24 runs pass, on both netlists
     - pending (tool), see below
   * - power, ir
     - error: the workload fails on the routed netlist
     - pending (tool), see below
   * - constrained
     - fail: the scan link from the hclk lockup latches into u_port0 had no
       bound, because the functional-mode false path overrode the
       crossing's maximum delay
     - pass in early sign-off at b11d63a, where the false path starts on
       core_clk
   * - drc
     - fail: M4.W.3, 31,202 markers in the 657 of 3,285 windows run
     - pending, see below
   * - levels
     - fail: no partition run has judged the GDS in use
     - pending: the GDS was written again with the same shapes
   * - mutants, goals
     - pass
     -

Setup and hold pass at SS, TT and FF in both modes (42 items). The clocks
reach the top's registers within the sign-off's skew and slew limits (16
items), and the partitions are timed by their Liberty views as given.

Gate-level simulation
---------------------

Sign-off's gate-level runs fail the same way on the synthesized and the
routed netlist, for every start state, while its proofs find both equal to
the RTL. The first difference in the config run is the AHB-Lite slave's
answer to a write of 3 to the context command register (0x0024), which the
RTL refuses with ERROR. In sign-off's simulation the netlist answers OKAY:

.. code-block:: text

   ERROR at 1778.200 ns: write 0x0024 = 0x00000003 answered OKAY, expected ERROR

The same synthesized netlist, simulated with the kit's own cell models in the
project's simulator (``make gate-sim-burnet_txs``), gives the RTL's bus
trace transaction for transaction, answers that write with ERROR, and passes
the config, arm and workload runs on both netlists; the routed netlist's
workload reports loop 8, lane interval 2.0 and 596 Mdeps/s. The partition's
gate-level runs pass in sign-off (S02). The fault therefore lies in how
sign-off simulates the top's cells, and gatesim, power and ir stand in
``signoff/pending`` with reasons that begin with 'tool:'. The top's IR drop,
and with it the sum of both levels' drops against 3%, is not measured.

DRC
---

Every M4.W.3 marker sits on the M4 pad of an M4-M5 via that the partition's
power grid places on an SRAM's supply rails. The pad copies the rail's
height, 0.096 um, an even multiple of M4's 0.024 um minimum width, which the
rule forbids. The partition's own run (S02) ran the deck on 65 of its 323
windows and met none of these vias, so the partition's DRC was not clean
either. Commit 1eb904b redraws the vias with M4 pads as high as their cuts
(0.216 x 0.024 um), the way the kit's own M4-M5 via encloses its cut; the
partition passed sign-off again on that layout (S04). The other 275,439 markers lie in rules that stock blocks break
too, which sign-off does not judge.

.. code-block:: text

   fail rule/M4.W.3: 31202 of 'M4 vertical width may not be an even integer
   multiple of its minimum width' at (351.93, 167.87) in burnet_txs, ...
