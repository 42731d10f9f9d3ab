E01 to E13: the ECO 1 layout
=============================

ECO 1 brings the late-departure count of release 1.1 into release 1.0's
routed top (S10's layout, commit a2932ff) by ``flow/eco.tcl``: the patched top
is synthesized, the points that the patch changes are found by proving each
register input and output of the released and the patched netlists equal or
not (``scripts/eco_cone.py``), their fan-in cones are built in the routed
database, and what they leave dead is swept. All runs start from the same
database, on 8 threads, and differ only as the table says. Each record's
figures are the ECO step's own reports at SS (setup) and FF (hold), with
placement estimates before routing and extracted wires after.

Up to E13 the proof found 235 changed points: 192 return registers, 32
outputs (``ahb_hrdata``), the slave's operation, port, state and
fabric-write registers, the bridge's counter-read decode and the fabric
side's state, and the sweep removed 1,685 released cells. That proof was
unsound, as E13 showed: see below.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cone (registers, gates)
     - Result
   * - E01
     - first run: new cells at the middle of their neighbours, the touched
       nets rerouted incrementally
     - 450, 2,262
     - 1,234 repair buffers, 6,515 nets touched; the router stopped after 28
       passes at 256 violations, in two spots of the channel between
       partitions 1 and 2
   * - E02
     - released nets held during repair, at most 8 new sinks on a leaf
     - 450, 2,262
     - the same buffers; the incremental route no longer converged (about
       4,000 violations), stopped
   * - E03
     - every wire taken off, the global routes kept
     - 450, 2,262
     - 25,400 violations falling slowly, stopped
   * - E04
     - every net routed again, globally and in detail
     - 450, 2,262
     - GRT-1286: 1,375 nets must leave the channel between partitions 1 and
       2 over 1,388 tracks; new cells sat in the channels
   * - E05
     - rows beside the partitions blocked for new cells
     - 450, 2,262
     - at placement -261 ps, then -711 ps with each register at its unit:
       the counters, pushed into the 10 um strip along the south edge, came
       apart
   * - E06
     - new cells kept to the strip between the rows of partitions, repair
       buffers free outside the channels
     - 450, 2,262
     - routed with no violation; setup -159 ps on the 35-bit subtraction
       (about 900 ps of logic) and 100 ps of skew between leaves
   * - E07
     - each new flop on a leaf within 15 ps of the median latency; repair on
       the routed wires
     - 450, 2,262
     - -207 ps routed, -139 ps after repair, and the repair's legaliser moved
       41 released cells (locked from E08 on)
   * - E08
     - RTL: the subtraction in two halves over two cycles; leaves matched to
       the return registers; incremental route
     - 492, 2,685
     - 12,845 violations falling slowly, stopped
   * - E09
     - synthesis at a 650 ps core period; full reroute
     - 492, 2,781
     - 15,400 violations falling slowly, stopped
   * - E10
     - meant as E08 with a full reroute; the synthesis constraints kept 650
       ps, since the make rule did not follow the setting (mended since)
     - 492, 2,685
     - converging slowly at the mouth of the channel between partitions 1
       and 2, 90 to 250 violations after 20 passes, stopped
   * - E11
     - RTL: the subtraction in three parts; the strip kept free of new cells
       15 um around each channel's mouth
     - 516, 2,884
     - GRT-0116 at the same mouth, where the timebase unit sits: its new
       35-bit register of the last cycle's time fed six ports
   * - E12
     - RTL: the ports judge against their launch queues' local time, and the
       timebase unit is left as released
     - 481, 3,556
     - routed with no violation, no released cell moved; setup -250 ps on
       11- and 12-bit ripple chains of the kit's one full adder, FAx1
   * - E13
     - the ECO's synthesis leaves FAx1 out
     - 481, 3,366
     - routed with no violation and timing met in the flow's view (hold
       +20.3 ps at FF in its routed repair), but the equivalence proof failed at the slave's
       ``ready_reg``, the routed netlist hung the bus in the gate-level runs,
       and the scan segments ranged from 1,639 to 1,801 flops
   * - E14
     - the changed points proved one by one (below); each chain takes an
       equal share of the new flops
     - 481, 3,368
     - routed clean, every own check passing; sign-off S11 failed on
       parasitics at the new registers, one hold path (-3.2 ps) and the
       clock slew at one weak leaf (``runs/s11_eco1_signoff.rst``)
   * - E15
     - new registers under escaped names; new sinks only on leaves driven
       by a buffer of drive 8 or more
     - 481, 3,368
     - the layout of release 1.1, below

The unsound proof
-----------------

The proof compares each register input of the two netlists with Yosys's
``equiv_simple``, which takes every other compared point as equal while it
proves one. An output port was a plain alias of its net, so logic that read
a changed point's net (the slave's next state, read by ``ready_reg`` and
``response_reg``) read it through the port's ``$equiv`` cell, that is with
the released value, and the two registers were proved unchanged. The
equivalence target then failed on E13's routed netlist against the patched
RTL:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (1): u_ahb_slave.ready_reg$_DFF_P_:data
   Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_ahb_slave.ready_reg$_DFF_P_:data differs

The gate-level runs of the routed netlist failed the same way (the slave
stopped answering after an access to ``PORTk_LATE``), while the synthesized
netlist passed. Each compared output is now a gate of its own, so that no
logic reads the port's wire. A SAT run of the single point had shown it
unequal before the change; after it the proof finds 237 points, these two
added, and the sweep removes 1,764 cells.

E14 and E15, the layouts of release 1.1
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S10)
     - E15
   * - Cells added, and their area
     -
     - 7,414 cells, 867.1 um² (481 registers and 3,368 gates of the cones,
       the rest repair buffers); E14 7,572
   * - Released cells removed, moved
     -
     - 1,764 removed, 0 moved
   * - Nets new or with changed pins
     -
     - 7,608; every signal net routed again
   * - Router violations
     - 0
     - 0
   * - Scan chains, the top's segments
     - 1,653 to 1,657 cells
     - 1,709 to 1,718 cells (54 to 61 new flops each), no new latch
   * - New flops on the core_clk tree
     -
     - 481 on 156 leaves driven by buffers of drive 8 or more, at most 8
       new sinks on one
   * - Flow's setup at SS
     - 0.00 ps at latches that borrow
     - 0.00 ps at latches that borrow, no negative slack
   * - Flow's hold at FF
     - +20.1 ps
     - +20.2 ps

.. code-block:: text

   cone: 481 registers and 3368 gates added, 205 register inputs and 32 outputs moved to new logic
   sweep: 1764 released cells and 0 new ones left dead and removed, 1764 nets
   placement: 3849 new cells legalised, the farthest 50.0 um from its start
   clock: 481 new flops on 156 leaves of core_clk, at most 8 on one
   routing: 7608 nets new or with changed pins
   released cells moved: 0

The ECO does not keep the released wires: the router, given them to go on
from, did not converge in three tries (E01 to E03), and the full reroute,
with the placement frozen, closes in a few minutes. The goals of
``signoff/burnet_txs_eco1.toml`` were set for that before E14's run.

E16 to E23, the layouts after S12
---------------------------------

S12 failed E15 on two slews at the new flops (``runs/s12_eco1_signoff.rst``)
and left setup between flip-flops at +30.3 ps, under release 1.0's +40.3.
These runs start from the same released database and cone as E15, on 8
threads; figures marked sign-off come from ``signoff run --only
slack,clocks,electrical,frozen`` on the layout, the others from the ECO
step's own timing at SS, with extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E16
     - the new flops in groups of up to 16 within 12 um, each group on a
       copy of a clock leaf buffer of matching latency and on a scan-enable
       buffer of its own, fed from a released scan-enable net; setup
       repair passes the lockup latches by (their borrowing slack of 0
       stopped the routed repair in E15 with 116 ends under its margin)
     - routed clean; clock slew at the new flops 30.3 ps and scan-enable
       slew 261 ps at SS (the flow's view); between flip-flops +30.4 ps at
       a released path from ``u_port3``'s ``cfg_rdata`` whose wires the
       full reroute had lengthened, from inputs +13.4 ps
   * - E17
     - repair may spend more area for slack
     - between flip-flops +18.3 ps, again on a released path of the full
       reroute, from inputs +6.3 ps; not adopted. The released cells may
       not be resized, so every new route of a released net is a gamble
   * - E18
     - the released wires kept, the touched nets routed incrementally
     - the router left 1,495 violations after its second round and 1,775
       after its third, and extraction stopped on 634 faults (RCX-0577);
       as in E01 to E03, not adopted
   * - E19
     - every wire taken off but the released nets' global routes kept, so
       that the detailed router lays them along release 1.0's paths
       (``ECO_REROUTE`` = guides)
     - routed clean in minutes (E03 had not converged this way with new
       cells in the channels); the released paths are back at release
       1.0's figures. Sign-off (on E20, the same layout built again by
       make): slack, clocks and electrical pass, hold +18.3 ps at FF,
       between flip-flops +15.0 ps (``pin_data`` through the +5 of
       ``transfer_time``), from inputs +14.2 ps
   * - trials
     - the paths from input ports set aside during repair, as the
       latches are
     - repair fell apart (-217 ps at the new comparison flags); not
       adopted. A repair round kept for any gain: the same layout as E19
   * - E21
     - a further routed repair by threshold-voltage swaps alone, released
       cells free to swap in place
     - no swap made: the repair works on its worst end first, an input
       path that swaps can't mend; the same layout as E20
   * - E22
     - setup repair goes on past an end it can't mend to those it can
     - sign-off: between flip-flops +40.26 ps (``local_time`` to a new
       comparison flag), 0.08 ps under release 1.0's +40.34; from inputs
       +11.9 ps; hold +18.8 ps at FF
   * - E23
     - the repair's setup margin from 45 to 55 ps
     - the layout of release 1.1, below

E23, the layout of release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S10)
     - E15 (S12)
     - E23
   * - Cells added, and their area
     -
     - 7,414, 867.1 um²
     - 7,515, 899.9 um² (481 registers, 3,368 gates of the cones, 40
       clock and 40 scan-enable buffers, the rest repair buffers)
   * - Released cells removed, moved, resized
     -
     - 1,764, 0, 0
     - 1,764, 0, 0
   * - Nets new or with changed pins; nets whose wires differ (sign-off)
     -
     - 7,608; every signal net routed anew
     - 7,456; 37,462 of 58,859, the released ones along their release 1.0
       global routes
   * - Router violations
     - 0
     - 0
     - 0
   * - Scan chains, the top's segments
     - 1,653 to 1,657 cells
     - 1,709 to 1,718 cells
     - 1,709 to 1,718 cells, no new latch
   * - New flops on the core_clk tree
     -
     - 481 on 156 released leaves, up to 8 on one
     - 481 on 40 new leaf buffers, copies of 29 released leaves; clock
       arrival 559 to 592 ps at SS at placement, the return registers'
       576 ps
   * - Clock slew at the pins (sign-off, TT, limit 60 ps)
     -
     - 100.8 ps (70 pins over)
     - 39.6 ps
   * - Setup between flip-flops at SS (sign-off)
     - +40.3 ps
     - +30.3 ps
     - +55.1 ps, ``pin_data`` to ``transfer_time``
   * - Setup from inputs at SS (sign-off)
     - +11.6 ps
     - +17.6 ps
     - +13.9 ps, ``dep1_ready`` to ``pin_data``
   * - Hold at FF (sign-off)
     - +18.1 ps
     - +18.5 ps
     - +19.3 ps
   * - Port skew (sign-off, limit 43.5 ps)
     - 28.9 ps
     - 27.8 ps (S11)
     - 27.5 ps

.. code-block:: text

   scan enable: 481 new flops in 40 groups, each on a buffer of its own, fed from 33 released scan-enable nets
   clock: leaves of core_clk from 474.3 to 580.6 ps at SS, 218 within 15 ps of the return registers' leaves at 573.4
   clock: 481 new flops on 40 buffers of their own, copies of 29 leaves; their clock arrives from 559.4 to 592.3 ps at SS, the return registers' at 575.6
   routing: 7456 nets new or with changed pins
   routing: the wires of all 49629 other routed nets taken off, their global routes kept
   released cells moved: 0
   added: 7515 cells, 899.9 um2; router violations: 0

Sign-off on E23 (``--only slack,clocks,electrical,frozen``): frozen, slack,
clocks and electrical pass, the last two but for the pending rows of the
two slews, which then went. E23's full sign-off is S13.
