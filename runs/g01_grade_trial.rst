G01 the 1.25 GHz grade at placement
===================================

Both levels were synthesized at 800 ps and placed on release 1.0's
floorplans: the partition on its 165.942 x 186.3 um outline and pins (the
core width fixed at release 1.0's 163.782 um), the top on its 728 x 450 um
outline, from the RTL with ECO 1's patches. The top was placed against
release 1.0's partition views, since the grade's partition had no routed
views yet. Setup is read at SS with 5% OCV, 26 ps of uncertainty, scan
flops and clock gates in, and ideal clocks (``make ... place_classes.txt``,
flow/class_paths.tcl: each endpoint's worst path, classed by its start and
end). Release 1.0's own placements were read the same way at 869.5 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Partition worst (ps)
     - Top worst (ps)
     - SLVT share at placement
   * - G01a
     - release 1.0's (LVT and RVT)
     - -14.89, 197 endpoints under 0, sum -492
     - -53.03, 58 endpoints under 0, sum -1,261
     - 0%, 0%
   * - G01b
     - SLVT libraries in synthesis and layout, unbounded
     - +22.07
     - (not run)
     - 30.0% (10,525 of 35,032)
   * - G01c
     - SLVT held to 20% by dropping SLVT from layout repair
     - -25.00, 573 endpoints under 0
     - (not run)
     - 4.6%
   * - G01d
     - SLVT in synthesis and repair, held at 20% after each repair
       (flow/vt_budget.tcl), first in bulk
     - -36.13 (reinsert)
     - (not run)
     - 20.0%
   * - G01e
     - as G01d, each cell's slack read again after each swap, down to a
       floor
     - +21.65
     - +19.67
     - 20.0% (partition), 5.3% (top, within its plan)

Synthesis with the SLVT libraries mapped 13.4% of the partition's cells to
SLVT (4,222 of 31,446) and 1.1% of the top's (371 of 32,459). By its own
estimate it met 800 ps at both levels; without SLVT it missed the
partition by 73 ps.

G01b: placement's setup repair resizes the whole level together, and its
threshold swaps (10,339 cells) took SLVT to 30%. G01c kept SLVT out of
layout repair, and every SLVT cell that repair resized became LVT: 4.6% was
left, and the partition missed by 25 ps. G01d swapped the SLVT cells with
the most slack back to LVT in bulk, by their slack before any swap, so that
the seventeen cells of one reinsert chain all went back and the chain missed
by 36 ps. G01e reads each cell's slack again after each swap and keeps a
floor that falls from 60 ps to the setup margin; the last repair without
SLVT resized 937 cells and swapped none.

Worst slack by class
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 at 869.5 ps
     - G01a
     - G01e
   * - Partition: SRAM reads into the three-way compare
     - +12.09
     - -14.86 (175 under 0)
     - +21.65
   * - Partition: the compare-and-forward loop
     - +18.62
     - -8.10 (10)
     - +36.36
   * - Partition: the context read into the next-departure sum
     - +15.86
     - +0.11
     - +32.31
   * - Partition: the reinsert path, into it and out of it
     - +17.64, +29.94
     - -14.89 (8), -1.10 (2)
     - +28.07, +63.57
   * - Partition: port paths, in and out
     - +64.56, +55.98
     - +26.10, +14.11
     - +73.60, +67.61
   * - Partition: the rest
     - +18.75
     - -5.10 (2)
     - +43.40
   * - Top: ``dep<k>_ready`` to ``pin_data``
     - +93.91
     - +38.53
     - +39.34
   * - Top: ``transfer_time``, from and to
     - (no such paths)
     - +449.24, +69.61
     - +561.17, +51.96
   * - Top: launch-queue compares, within and into the queues
     - +86.82, +82.75
     - -53.03 (57), -23.99 (1)
     - +24.43, +19.67
   * - Top: the rest
     - +88.73
     - +3.63
     - +52.88

Histogram of the endpoints' worst slack in G01a (ps):

.. list-table::
   :header-rows: 1

   * - Slack
     - Partition
     - Top
   * - -60 to -40
     - 0
     - 3
   * - -40 to -30
     - 0
     - 16
   * - -30 to -20
     - 0
     - 5
   * - -20 to -10
     - 4
     - 28
   * - -10 to 0
     - 193
     - 13
   * - 0 to 10
     - 1,153
     - 27
   * - 10 to 20
     - 2,238
     - 23
   * - 20 to 40
     - 1,169
     - 51
   * - 40 to 100
     - 640
     - 390
   * - over 100
     - 14,990
     - 28,022

The paths
---------

- The heap's SRAM reads: the macro's clock to output, then ten to fourteen
  cells of compare and select to the next level's write data registers
  (``level6_write_data`` from ``u_heap_level7_right``, -14.86 ps in G01a).
- The reinsert path: the queue entry's stored key through a chain of
  seventeen and-or cells (OA332, OA331) into the enable of an entry's clock
  gate, which asks 58.6 ps of setup.
- The top's worst launch-queue compare runs from ``second_pieces`` to
  ``second`` inside one queue; from 404 ps to 766 ps the path is eight
  repeaters (BUFx12f and BUFx6f) around one NAND2 and an AND2, so the
  queue's cells are spread far apart.
- The top's scan input into the launch queue (scan_in[7]) loses 35 ps with
  the budget at half of 800 ps.

Decisions, written into the specification's section on the grade: synthesis
at the grade's period with SLVT, repair with SLVT held at each level's plan
of 20% after each stage, the tree's skew bound at 28 ps, macro placement as
released, and useful skew at the SRAM reads held back as the next means.
