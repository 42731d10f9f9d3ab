R05 top layout
==============

The top was taken from its scan stitching through the clock tree, global and
detailed routing, fill and GDS at commit c4cc5d9, against the partition of
S02. Figures are the flow's own at SS and FF with the routed parasitics.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Result at global route
   * - fences for the launch queues, timebase and bridge, all six queues
       west of the notch's corner
     - 8% of the die over capacity, up to 3358% beside port 1's northeast
       corner; 5,868 nets across the line x = 352.8 um against 2,749 tracks
   * - the same, fences grown over the logic between each unit's flops
     - placed WNS -194 ps: the read return muxes were pulled into the
       queues' fences
   * - grown fences held back by named cells outside them
     - 1% over capacity; 1,328 nets into the middle channel against 1,114
       tracks, mostly the output stages' own wires at its bottom
   * - queues 2 and 3 under the notch, rows removed from the far margins
     - 2 to 3% over capacity: the corner's logic spread into the middle
       channel and the margin beside port 5
   * - no fences in the strip, output stages fenced at the channel mouths
     - no overflow; setup 0 and hold +6.6 ps after repair
   * - output stages in the margins beside each mouth, not in the channel
     - no overflow; the final layout below

The launch queues' fences held only the cells that synthesis named after
their module. The logic between those flops kept no module name, so it was
placed outside the fences, around the notch's corner, and its wires crossed
the strip. Once the strip was left free, the placer kept each queue's logic
together by itself.

Detailed routing
----------------

With both output stages of a channel fenced into its bottom, the router left
1,988 violations at the middle channel's mouth. Before that, pins placed at
even spacing rather than on their layer's tracks left 473 wrong-way
violations at the top's pins. Both were fixed in the floorplan.

Clock tree
----------

From the west edge the top's register tree took 430 to 626 ps and reached
the far channels last. With the clock pin at the notch's inner corner it
takes about 440 ps. The partitions' clock pins have a tree of their own,
which reaches all six at 232 ps; with their own tree of about 316 ps their
registers are clocked at 548 ps, so the top's register tree is delayed by
three buffers at its root to 547 ps.

Final layout
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (besides taps and fill)
     - 58,537
   * - Setup at SS
     - met; 11 endpoints at 0 ps are lockup latches that borrow
   * - Hold at FF, at SS
     - +30.0 ps, +67.6 ps
   * - Setup at FF
     - +114.5 ps
   * - Router violations
     - 0
   * - Scan chains
     - 8 chains of 8,371 to 8,381 stages, 1,639 to 1,643 of them the top's
       own flops; the scan shift simulation passes on all eight
   * - SLVT share
     - 0%

Flat timing (both levels' routed netlists, the partition's parasitics on
each copy) passes 15 of 16 figures. Setup at SS in functional mode misses by
7.2 ps on 19 paths from ``tsu_time`` to the timebase: flat timing takes the
mean clock arrival over all registers, the partitions' included, as the
reference for the port budgets, where the top's own timing takes its own
registers, and the timebase's registers are clocked about 100 ps before
that mean. The top's own view of each partition is within 3.2 ps of flat
timing at every boundary, but for the scan inputs of u_port0 in shift mode,
which the view reads from the partition's timing model.
