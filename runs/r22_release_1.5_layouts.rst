R22 release 1.5: the called-back slot, both levels laid out anew at both grades
=================================================================================

In releases 1.0 to 1.4 a lane issued strictly in (time, stream) order into a
first-in, first-out output queue, one operation every 2 cycles, and a stream
pops at most once in its 8-cycle loop. A stream whose gaps are 8 therefore
needs the same slot in every four, and a slot that it loses never comes
back. The testbench's new runs show three ways to lose it, none of them
backlogged by the definition:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4
     - Cause
   * - ``gap8_between``, four streams of gap 32 at S + 9 to S + 12 beside a
       stream of gap 8 in lane 0
     - stream 23's word of S + 268 one tick late, then 2 ticks more every 34
       cycles (1,161 ticks by S + 20,000)
     - five pops in the four slots of the loop
   * - ``gap8_access``, 1,000 reads of an idle stream in a lane of 10
       departures in 32 ticks
     - 1 tick late after 109 reads, 73 ticks after 1,000
     - a slot withheld for the access after 8 or 16 cycles
   * - ``gap8_random`` seeds 11, 43, 78 and 94
     - 1 tick late and not backlogged, then the port later and later
     - a key that waited in the reinsert queue while the lane popped only
       from the queue fell due just as the stream came back behind it (seed
       11: lane 1's two streams of gap 8 lost 2 ticks every 840 ticks, the
       period of its two slow streams)

The mend (commits 8a795aa and 11a4034) lets a key that is called back, one
that entered the reinsert queue in the cycle before the slot as its head or
second entry, pop ahead of an earlier root or head that is more than 24
ticks ahead and of the order bound of the streams in flight. The output
queue keeps its entries in (time, stream) order and offers its head only
once no earlier departure can still come from the lane. At most three
departures that went ahead wait at a time. Withholding for an access spares
the called-back slot and the slot before it. A first form with a
four-entry output queue passed both directed runs but failed seed 176 at
both periods: a jump in a run of four pops filled the queue, and the room
rule held the next called-back pop. The queue now holds eight with room
for seven. Every run of ``tb/runs.lst`` (64 lines) and ``gap8_random`` with
seeds 1 to 220 pass at 869.5 ps and at 800 ps; releases 1.0, 1.2, 1.3 and
1.4 fail ``gap8_between`` and ``gap8_access`` with reads and with writes.

Layouts
-------

Both levels were laid out at both grades in the working build folder on 8
threads. The partition grew by about 9,600 synthesized cells over release
1.4's, for the sorted output queues and the compares of the called-back
slot. Figures are the flow's own (``reports/final_summary.txt``); the
tops' setup at SS is that of the flow's layout mode, whose port budgets
carry 45 ps of margin (below).

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesis cells (1.4)
     - Routed cells (1.4)
     - Setup SS (ps) (1.4)
     - Hold FF (ps) (1.4)
     - Router violations
   * - ``txs_port``, 869.5 ps
     - 44,657 (35,029)
     - 59,219 (46,799)
     - +12.85 (+11.40)
     - +11.93 (+12.34)
     - 0
   * - ``burnet_txs``, 869.5 ps
     - 32,332 (32,332)
     - 53,152 (56,343)
     - -25.59 in the layout mode (met, latches at 0)
     - +20.05 (+20.04)
     - 0
   * - ``txs_port``, 800 ps
     - 42,865 (34,431)
     - 55,315 (45,479)
     - +20.72 (+10.55)
     - +12.37 (+11.92)
     - 0
   * - ``burnet_txs``, 800 ps
     - 32,356 (32,356)
     - 57,084 (52,733)
     - -9.47 in the layout mode (met, latches at 0)
     - +10.74 (+19.31)
     - 0

The layouts took these turns before they closed:

- The first form's partition at 1.15 GHz failed sign-off (S36) on static
  drop, 0.814% on VSS at an SRAM clock buffer against 0.75%, and on port
  skew, the timebase's input registers 51 ps after the port registers'
  mean against 43.5 ps, the two misses that the grade met at release 1.0's
  settings (G02, G04). The partition at 1.15 GHz now takes the grade's M5
  pitch of 2.7 um and keeps its clock tree as built (commit 95c24d4); it
  then read 0.332% and 0.317% and 25.1 ps of port skew (S37).
- The first 1.15 GHz top failed the project's flat timing by 3.05 ps from
  ``dep3_ready`` to port 3's output stage: flat, the input budget counts from
  a register inside a partition and loses the common-path credit of the
  top's deeper tree. The ready inputs now carry 45 ps more setup in the
  layout mode (commit 59348fc), as the grade's departures did since R20.
- The 1.15 GHz top on the final partition left 14 router violations in one
  knot at its south edge beside x = 134 um, where placement had gathered
  177 cells in 5 by 9 um. The top at 1.15 GHz now places at a density of
  0.62 (commit a5667cc) and routes clean. Its flow report reads -25.59 ps
  against the raised budgets of the ready inputs at port 3's output stage,
  listed in ``signoff/pending``; the functional and shift modes meet, flat
  and with the partition's views.
- The first grade top missed the top's own timing with the partition's
  views at port 4's credit count, -0.71 ps of setup through its carry
  chain and -5.50 ps of hold through its short branch, both from
  ``dep4_ready``; with 45 ps more setup on the ready inputs in the layout
  (commit b2b58d8) the second met it and missed by 4.53 ps from
  ``scan_in[0]`` to the first register of a chain, whose clock arrives 95
  ps before the budget's reference; with the same margin on ``scan_in``
  (commit 520e8bf) the third meets flat timing, 32 of 32.

.. code-block:: text

   1.15 GHz, make flat-timing
   SS     func  setup              0.00       0.00         0.00        0        0  scan_lockup_0_u_port5/D
   FF     func  hold              11.93       9.71         0.00        0        0  u_port0/u_config.arm_time[30]$_DFFE_PP_/SI
   32 passed, 0 failed

   1.25 GHz, make flat-timing-grade
   txs_port alone  SS setup  flat 24.83  all 21.34  flow 20.72  pass
   FF     func  hold (the top with the partition's views)  3.94  g_port[1].u_output_stage.held[1]$_DFF_P_/D
   32 passed, 0 failed

The grade partition alone now meets the flat check (all paths +21.34 ps at
SS), so its miss of release 1.4 (-2.79 ps) is gone from
``signoff/pending``. The project's equivalence proof of the 1.15 GHz
partition's layout first ended INCONCLUSIVE with 603 registers without a
partner, 256 of them copies of clock gates made by the clock tree step; it
proves equivalence with clock gates read as enables (commit 5d7bfd9).

Unchecked here, and one slip: after the layouts closed, a call that named 4
threads in the working build folder rebuilt all four layouts from scan on
while the tops' sign-off runs S38 had begun. The netlists written from the
rebuilt databases are byte for byte those of the 8-thread layouts at every
level and grade, and the flow's reports are equal to the figure, but the
DEFs were not compared byte for byte and the GDS files stay those merged
from the 8-thread DEFs. The layouts' rebuild from a clean checkout is
recorded apart.
