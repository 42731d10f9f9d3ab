G02 to G06 the 1.25 GHz grade's layouts
=========================================

Each level was laid out to GDS at 800 ps with the means of the
specification's section on the grade (run G01): synthesis with the SLVT
libraries, repair with SLVT held at 20% of each level's own cells after
each stage, and each tree's skew bound at 28 ps. Figures are the flow's own
at SS and FF (reports/final_summary.txt) unless a sign-off run is named.
SLVT is the share of each level's own logic and clock cells
(scripts/slvt_share.py). Each layout of the partition took under three
minutes on 8 threads, each of the top under eight.

The partition
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - SLVT
     - Cells
     - Router violations
   * - G02
     - the means of G01
     - +19.57
     - +12.53
     - 19.4%
     - 40,799
     - 0
   * - G03
     - trees kept as built after the tree stage (KEEP_CLOCK_TREE)
     - +24.58
     - +11.78
     - 19.3%
     - 40,610
     - 0
   * - G04
     - trees of BUFx4f to BUFx24 alone (CTS_BUF_LIST)
     - +18.25
     - +12.01
     - 19.2%
     - 41,082
     - 0
   * - G06
     - M5 straps of the core grid at 2.7 um, half release 1.0's pitch
       (PARTITION_M5_PITCH)
     - +12.68
     - +12.50
     - 18.7%
     - 42,126
     - 0

The SLVT budget step, at each stage of G04: placement 30.04% before the
step, 3,519 cells back to LVT, 20.00% after; clock tree 11.72%; global
route 22.31%, 912 cells back, 20.00%; detailed route 19.22%. Synthesis
mapped 13.4%.

Sign-off of G02 (S15) and G03 (S16), both stopped once a layout that
replaced them was under way: everything that ran passed but ``clocks``,
whose port skew read 47.6 ps (G02) and 48.6 ps (G03) against 40, on
``request_data[5]`` at 339.3 ps against the port registers' mean of 290.7
and 290.7 ps. In S16 DRC, LVS, equivalence, slack, electrical, IR, power
and the gate-level runs had passed. Setup repair after the tree had
resized the tree's buffers for skew on purpose in G02, so G03 kept the
trees as built; the registers' arrivals did not move, since the tree
builder itself had balanced that branch with BUFx2 and BUFx3 cells (74 of
them, against one in release 1.0's tree), whose slow edges put the branch
late once routed. G04 builds the trees of BUFx4f and larger.

Sign-off of G04's partition (S19): every check that had run when G06 was
started passed, ``clocks`` with its port skew among them, but ``ir``: the
static drop read 0.899% on VDD against 0.75%, 6.3 mV at
``sram_clock_buffer_32`` (146.5, 123.4 um), an SRAM clock buffer at a row
end beside a heap column, where release 1.0 had 0.9 mV of margin (R03).
The partition draws more at 800 ps, and G04's larger tree buffers draw
more than G03's. G06 doubles the core grid's M5 straps, on the same layers
and under the same M6 supply pins; release 1.0's denser try had cost it
1.4 ps of setup (R03), and G06 read 5.6 ps less than G04 in the flow.
A first sign-off of G04's partition (S18) was stopped and is not counted:
a make run with another thread count rebuilt the partition under it.

The top
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - G02
     - the means of G01
     - stopped in the tree stage: the tree builder used clock inverters
       (CKINVDC) with the SLVT libraries loaded, and the tree script's walk,
       which passed only BUF and INV cells, found no register. With the walk
       mended, global routing overflowed in port 0's output-stage fence: 41
       wires against 27 tracks at its edge, where the fences held 6,096
       cells against release 1.0's 4,066.
   * - G03
     - the late-departure count's registers (474 cells) and the logic that
       only they use left out of the output-stage fences
     - routed with no overflow and no router violation; setup met (the
       worst ends are the lockup latches, which borrow), hold at FF +20.08
       ps, SLVT 6.6%, 58,686 cells
   * - G04
     - the partition of G04, and the trees of BUFx4f and larger
     - routed clean; setup met, hold at FF +20.34 ps, SLVT 9.4%, 56,407
       cells. Sign-off (S17, stopped once G05 was under way) failed
       ``frozen``: 284 departure pins had moved by up to 0.5 um, and 37
       stood in another order, since the fences under them came out
       shorter without the late count's cells. Slack, electrical, LVS,
       equivalence and power had passed.
   * - G05
     - release 1.0's pins from flow/pins/burnet_txs_1.0.tsv (PIN_PLACES),
       each that differs moved and fixed
     - 284 of 468 pins moved, all 468 as release 1.0 has them; routed with
       no router violation; hold at FF +19.10 ps, 57,359 cells. A first try
       left the moved pins placed rather than fixed, and the router left
       nine violations at the timebase's pins (RCX-0577). Sign-off (S20,
       stopped once G06 was under way) had passed lock, frozen, equivalence,
       LVS, grid, placement, macros and the RTL checks. The own flat timing
       (scripts/flat_timing.py) failed one item of 32: with the ports judged
       from the mean clock arrival over the partitions' registers too, the
       paths from ``dep<k>_ready`` missed by up to 10.85 ps (44 endpoints,
       worst ``g_port[0].u_output_stage.pin_data[19]``), where the top's
       own timing, and sign-off's timing in S20, read
       them at +5.9 ps at the least. Scan shift (8 chains at each level),
       equivalence of both routed netlists, the four-state reset runs, the
       floorplan and the SLVT share at every stage passed on G05.
   * - G06
     - G06's partition views; the top's settings as in G05
     - routed with no router violation; hold at FF +18.69 ps, SLVT 9.2%,
       57,227 cells. Built, signed off and checked again from a clean
       checkout of 5451ce9 (S21).
