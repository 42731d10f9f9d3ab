R15 release 1.3: both levels laid out anew at both grades
==========================================================

Releases 1.0 to 1.2 have two faults of departure timing. Beside one gap-50
stream in lane 2, three gap-8 streams in lane 1 of the same port went 27 to
31 ticks late and stayed there: the port merge waited while any lane that
was not dry had an empty output queue, a lane stayed not dry from its key
falling due until its next key was back in the reinsert queue, so each pop
of the light stream stopped the merge for about five cycles, and the busy
lane lost issue slots that a lane at its rate can't win back. After a one-
or two-cycle stall of ``dep<k>_ready``, a word due two cycles after the
stall's end left a cycle late with the output free, because the output
stage's ready counted each of its last three readies as a word on its way,
whether or not the launch queue had released one under it.

The mend (commit f06e43a) gives each lane's floor to the merge, the earliest
(time, stream) that the lane can still bring out, and makes both links of
the departure path count credits: the launch queue counts the output
stage's six places, and the partition the launch queue's 16 entries. The
testbench's new runs ``busy_lane`` (three and seven busy streams) and
``ready_stall`` (one and two stalled edges) fail on the RTL before the mend
with 7,533, 22,452, 1 and 1 errors and pass after it, and ``paced`` holds
every word of drawn schedules within the specification's counts to its
exact cycle (``make ci``, bench runs).

The RTL now also holds the late-departure count, which releases 1.1 and 1.2
added by ECO 1's patches. Both levels were laid out from it at 869.5 ps with
release 1.0's settings and at 800 ps with the grade's, in separate build
folders, on 8 threads each, each level in under ten minutes. Every layout
keeps release 1.0's partition outline, its top pins from the committed table
(``flow/pins``) and the late count's registers out of the output-stage
fences, which until now only the grade did.

Figures are the flow's own at SS and FF (``reports/final_summary.txt``);
setup at the top reads 0.00 ps at the lockup latches, which borrow.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesis cells
     - Routed cells
     - Setup SS (ps)
     - Hold FF (ps)
     - SLVT at the end
     - Router violations
   * - ``txs_port``, 869.5 ps
     - 34,453
     - 46,603
     - +19.31
     - +13.23
     - 0%
     - 0
   * - ``burnet_txs``, 869.5 ps
     - 32,326
     - 56,836
     - met (latches at 0)
     - +20.02
     - 0%
     - 0
   * - ``txs_port``, 800 ps
     - 34,019
     - 45,360
     - +28.76
     - +12.43
     - 16.0% (at most 20.0% after placement)
     - 0
   * - ``burnet_txs``, 800 ps
     - 32,350
     - 57,231
     - met (latches at 0)
     - +7.37
     - 6.9% (at most 6.9%)
     - 0

Release 1.0's partition synthesized to 32,196 cells; the floors and the
merge's compares of the three lanes add about 2,300. The partition's die
stays 165.942 x 186.3 um at 70% of the core in cells. The top's global
route at the grade read -35.9 ps of setup and -18.9 ps of hold before the
repair on extracted wires, which met both. Global routing left 266 to
1,296 gcell edges over their adjusted capacity at the four layouts, all
with free tracks, and detailed routing ended with no violation at each.

The grade's SLVT share of each level's own logic and clock cells, by stage
(``make slvt-stages``):

.. code-block:: text

   PASS build/1g25/txs_port/4_place.def: SLVT 20.0% of 38282 logic and clock cells (limit 25%; L 10658, R 19976, SL 7648)
   PASS build/1g25/txs_port/final.def: SLVT 16.0% of 45324 logic and clock cells (limit 25%; L 10349, R 27719, SL 7256)
   PASS build/1g25/burnet_txs/final.def: SLVT 6.9% of 57225 logic and clock cells (limit 25%; L 4477, R 48807, SL 3941)

Unchecked here: the layouts were made in the working build folder; their
rebuild from a clean checkout is recorded with the sign-off runs.
