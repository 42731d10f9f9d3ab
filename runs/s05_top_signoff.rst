S05 top layout checks
=====================

The top was laid out again on the partition of S04 (commit 0dc01bc; the
flow gives setup met, hold +20.1 ps at FF, 0 router violations) and its
layout and logic checks were run with ``--only``: size, structure,
crossings, equiv, rtl, placement, macros, grid, routing, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
levels. The function checks were left out, because the RTL and testbench are
those of S03 and CI runs them.

Every judged item passed. DRC ran on the same 657 windows as S03 and found
no M4.W.3 marker; 275,348 markers lie in the 17 rules that stock blocks
break too. The level check found the partition's whole run (S04) on this
GDS. The only failures were the two pending rows for DRC and levels, under
which nothing failed any more, so they were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - S03 (R05)
     - S05
   * - Setup slack at SS, hold slack at FF
     - 0 ps (latches that borrow), +22.5 ps
     - 0 ps (latches that borrow), +18.0 ps
   * - Slack items
     - 42 of 42
     - 42 of 42
   * - DRC, judged rules
     - M4.W.3: 31,202 markers
     - none
   * - Cell area (top's own cells)
     - 8,858 um2
     - 8,462 um2

A second run of size, placement, routing, slack, constrained and exceptions
with ``--record`` (all pass) renewed the top's rows of ``runs/signoff.csv``
from this layout.

Gate-level simulation, power and IR drop at the top stay pending as tool
items (S03).
