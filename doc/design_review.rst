Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, a second time from the plan and the requirements
alone, and a third time after the first synthesis set ``LANES`` to 3. Each row gives the failing case that was shown, its
severity, the fix now in the specification or the reason for none, and the
testbench run or flow run that covers it. Run names are those of the
top-level testbench (``test=NAME``) and of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Lanes popped without regard to time, so a stream with a gap of 10 queued
       behind one with a gap of 1,000,000 and waited 870 us, and with gaps
       near 2^32 the modulo compare released far-future times 15 s early.
     - serious
     - Each partition receives the timebase. An operation issues only when its
       key is due within the issue window, and only below the oldest
       in-flight stream's time plus 8, so each lane emits in strict time
       order. The merge waits only for a lane that can still bring out an
       earlier departure.
     - test=fastslow
   * - A stream with gaps below the 8-cycle loop lagged without bound and slowed
       its whole port.
     - serious
     - Both gaps are at least 8 ticks and the bridge answers a smaller gap with
       ERROR. Per-stream and per-lane ceilings are stated.
     - test=config (gap-4 write), test=workload (loop_cycles)
   * - Launch-queue times wrapped after 2^35 ticks, so every departure after the
       wrap was released at once.
     - serious
     - Keys are absolute. Each launch-queue entry is extended to 48 bits as the
       value nearest the timebase, and a departure more than 2^33 ticks late
       sets a sticky overrun status.
     - test=wrap
   * - The departure word was formed before its first and last flags existed.
     - serious
     - The word is formed at t+4 from the context stage, and a lane issues only
       while its output queue has room for everything in flight.
     - every run (the model checks both flags on every departure)
   * - A registered ``dep<k>_ready`` at the pin took a word twice or lost it.
     - serious
     - Valid and data flops sit at the pins, and ``dep<k>_ready`` drives the
       output register's load enable and the skid select directly.
     - random ``dep<k>_ready`` in every run
   * - The context write-back discarded a configuration write that landed while
       the stream was in flight.
     - serious
     - A context access to a stream whose pop is in flight is joined to that
       pop and performed at its write-back, a write in place of the
       written-back context. The specification states which pop first uses
       the new values.
     - test=config
   * - One start time served all ports, so starting a second port moved the
       first.
     - serious
     - Each port is armed with its own absolute start time. ``tsu_start`` only
       loads the timebase.
     - test=arm
   * - Arming a running port left old departures downstream and in-flight
       operations writing the heap and context.
     - serious
     - Arming stops issue, drains both pipelines and the reinsert queue,
       discards the old departures and then rewrites the heap.
     - test=rearm
   * - The top outline was too narrow for four partitions and three channels.
     - serious
     - Box width derived from the partition width and the channels (now
       728 um for three lanes), distances restated, two register stages to the
       output stages.
     - floorplan check script; placed timing at both levels; the routed
       top in R05
   * - The top's share of the IR drop did not close at about 5 W/mm².
     - serious
     - Supply bumps on a pitch of about 35 um for each rail, sign-off fed at
       the bumps. The measured 7 W/mm² over the partitions needed more: M8
       and M9 at their widest on a 14 um pitch, and each bump's pad on its
       rail's straps.
     - ir of the partition in S01, S02 and S04 (0.62% after the fix); the
       top's own IR check (make ir-top) in R10 and R11, 2.02% at the top and
       2.64% for the sum; sign-off's ir at the top is a tool row (R10)
   * - The heap level loop had no room for the SRAMs' hold repair.
     - serious
     - Budget of 520 ps, LVT on the compare where needed, the address
       multiplexer last before the pins, hold delay only on the registered
       write and upper address branches.
     - partition sign-off S01: setup at SS +6.2 ps and hold at FF +12.2 ps
       with the SRAMs derated
   * - ``LANES`` = 1 can't meet the 595 Mpps port target.
     - serious
     - ``LANES`` is 2 or 3.
     - trial synthesis counts in runs/; port_mdeps in test=workload
   * - The locked cell counts are twice the plan's estimates, so the size check
       would pass a partition too large for one level on this machine.
     - minor
     - Not changed, because the count is a ceiling. The floorplan check fails
       an unplaceable partition.
     - floorplan check script; size check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A FIFO reinsert queue stranded a returning stream behind idle ones: with
       only stream 0 enabled (gap 1,000), the lane sent one departure and then
       stayed dry, and a queued stream held the T + 8 bound forever.
     - serious
     - The reinsert queue is kept sorted and every operation takes the smaller
       of the root and its head. A stream counts as in flight only until its
       next key is queued.
     - test=fastslow
   * - With equal times, ties to the lower lane drained the lanes one after the
       other, at about 580 M/s for 1,022 streams with a gap of 1,975.
     - serious
     - The merge orders equal times by stream and then lane, so both lanes
       drain together.
     - test=workload
   * - A lane saturated by four gap-8 streams never served a context access,
       which blocked the bridge for every port.
     - serious
     - After 8 cycles of waiting, the lane withholds a slot whose candidate
       is more than 24 ticks ahead, and after 16 cycles any slot, so the
       access is performed within 24 cycles.
     - test=config
   * - The T + 8 rule let (1008, 7) leave before (1008, 3) after a backlog.
     - serious
     - The issue rule compares the pair (time, stream) with (T + 8, S) of the
       oldest active stream in flight.
     - test=order
   * - Two-entry skid buffers lost a word across the registered links to the
       launch queue and the output stage.
     - serious
     - On both links the receiver sizes its buffer for the round trip of its
       registered ready.
     - random ``dep<k>_ready`` in every run
   * - Arming a blocked port withdrew the word already presented at the pins.
     - serious
     - The presented word stays until taken, and the interface specification
       says it may come before the new schedule.
     - test=rearm

Review of the three-lane plan
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With the box 420 um high, the notch's lower edge at 210 um cut the
       30 um strip to 15 um above partitions 2 and 3, where about 460 signals
       meet.
     - serious
     - The box is 728 x 450 um, so the south row and the whole strip lie
       under the notch.
     - floorplan check script; the top's global and detailed routing in
       R05 (no overflow, 0 router violations)
   * - Four gap-8 streams: a write to stream s arriving one cycle after its
       pop waited only 7 cycles when s was K again, so s popped with the old
       context, although the interface promises the next pop.
     - serious
     - An access whose stream pops while it waits is joined to that pop, and
       the interface states that the stream's next pop uses the new context.
     - test=config
   * - ``ahb_hreadyout`` was low during reset, against the AMBA AHB reset
       rule, and a transfer whose address phase ended in the first cycle after
       ``hresetn`` rose was not captured.
     - serious
     - ``ahb_hreadyout`` is high in reset. The address-phase capture has no
       reset, and the data phase is stretched until the slave leaves reset.
     - test=resets, test=sweep_fabric
   * - Loading an earlier timebase while a port is armed turned a due key into
       one that is not due, and a later departure of another lane left first.
     - serious
     - Not prevented in the design. The interface states that the order and
       the on-time release hold after an earlier load only once the port is
       armed again. A later load keeps every rule.
     - test=wrap (later load)
   * - Five streams were said to reach the port's peak, which needs eight at one
       departure in 8 cycles each.
     - minor
     - Restated as eight.
     - test=workload
   * - Macro counts, the bank select and the merge text still assumed two lanes.
     - minor
     - Restated for three lanes and a 2:1 bank select.
     - none needed
   * - The partition-to-launch-queue distance was understated (up to 357 um
       from the far end of a pin row).
     - minor
     - Restated as about 360 um with one register stage.
     - placed timing of the top
   * - The output-to-pin budget seemed to leave out the tree's latency.
     - minor
     - Port budgets count from the mean clock arrival at the registers, which
       the plan now says, and the output flops are held near that mean.
     - port skew in the partition's sign-off S01 (18 ps); the top's is not
       yet run
   * - The number of register stages from the launch queue to the output stage
       was left open.
     - minor
     - Fixed at two for every port, because placed timing with one missed by
       182 ps over about 400 um.
     - placed timing of the top
   * - Issue rule 3, read literally, let a pop fill a full output queue.
     - minor
     - The rule counts the departure being issued.
     - random ``dep<k>_ready`` in every run
   * - ``now`` can't equal the timebase in the cycles after a load, the
       16-cycle launch latency holds only when nothing waits, and the
       ``dep<k>_valid`` reset statement contradicted itself.
     - minor
     - Each stated exactly.
     - test=resets, test=sweep_core
   * - The 200-cycle bus bound relied on rule 4 during arming.
     - minor
     - Rule 4 is stated to hold during arming.
     - test=config
   * - Writes to read-only registers, and read data returning after
       ``hresetn``, had no stated outcome.
     - minor
     - Both stated.
     - test=config
   * - The macro names were spelled two ways.
     - minor
     - None needed, because the kit names them fakeram_256x64, fakeram_32x46
       and fakeram7_128x64.
     - none needed

Release 1.1 review
------------------

Release 1.1 was checked from a clean checkout of its README commit with an
empty build folder; ``make signoff`` gave what the README states. Two
checks of the project were found weak.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The SLVT check counted every component of a DEF, fill and tap cells
       included: E23 read "0.0% of 1260653 cells" for a top of 57,985 logic
       and clock cells, so at the 1.25 GHz grade SLVT could have taken far
       more than a quarter of the logic and passed.
     - serious
     - The check counts each level's own logic and clock cells, leaves out
       fill, tap and decap cells, macros and partitions, and prints what
       it left out and how many.
     - the check seen to fail on the released partition with 30% SLVT
       (Own checks seen to fail); make slvt-stages on the grade's layouts
   * - The goal on the ECO's rerouted nets (at most 58,000) sat just under
       the top's 58,859 nets and could not catch a regression.
     - minor
     - The goal is 39,335, 5% over E23's 37,462.
     - the goals check on E23, which passed with 37,462

Release 1.2 review
------------------

Releases 1.0 to 1.2 were checked against the departure-timing rule of the
interface with directed cases, and the four-state reset check against what
it runs. Each fault is in every release up to 1.2 and is mended in the RTL
and laid out anew from release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A light stream in one lane made a busy lane of the same port late for
       good: beside one gap-50 stream, three gap-8 streams in another lane
       went 27 to 31 ticks late and stayed there, because the merge waited
       about five cycles on each pop of the light stream and the busy lane
       never won back the issue slots that it lost.
     - serious
     - Each lane gives the merge a floor, the earliest departure that it can
       still bring out, and the merge waits only for a lane whose floor
       comes before the head it would take.
     - test=busy_lane, with three and with seven busy streams (make ci,
       bench runs)
   * - After a one- or two-cycle stall of ``dep<k>_ready``, a queued word
       left one cycle after its time with the output free, because the
       output stage's ready counted every ready in flight as a word.
     - serious
     - Both links of the departure path count credits, so a place is taken
       only by a word that was sent.
     - test=ready_stall, with one and two stalled edges (make ci, bench runs)
   * - The four-state reset check ran the X-check bench with the simulator's
       two-state start, so a register that no reset reaches could not show an
       unknown at a control output, and its runs at the grade took 869.5 ps.
     - serious
     - The X-check bench runs in four states at the core period of the
       configuration it checks.
     - the check seen to fail on a register without reset (Own checks seen
       to fail)
   * - After a long stall of ``dep<k>_ready``, the first words once the
       backlog had cleared left 1 to 7 ticks late with the output free and
       every earlier departure presented, which the definition of a
       backlogged departure did not allow: the lanes pop late while the
       output is blocked and regain their lead only at their spare issue rate.
     - moderate
     - None in the design. The definition also counts a departure as
       backlogged when a departure of its port was presented late in the
       32 ticks before its time.
     - test=recovery, directed and with six random seeds, judged by the
       definition (make ci, bench runs); seen to fail without the new clause
       (Own checks seen to fail)
   * - Context reads and writes of a running stream whose gaps are 8 made it
       later with each access, without bound: the lane held the stream of a
       waiting access for one slot, and such a stream pops once in its
       8-cycle loop, so it never won the two cycles back.
     - serious
     - An access never holds back a running stream's pop. One whose stream
       pops is joined to that pop's write-back, and other accesses take a
       free or withheld slot (next row).
     - test=context_reads, context_writes and context_two_streams with
       three seeds, judged by the definition (make ci, bench runs), each
       seen to fail on the RTL before the change
   * - A stream whose gaps are 8 lost a slot, and with it 2 ticks for good,
       whenever four departures of its lane fell between two of its own
       (five pops in the four slots of its loop), and whenever an access
       withheld a slot ahead of it, so its lane's words left later and later
       without bound while the lane was not backlogged.
     - serious
     - A key called back from its 8-cycle loop pops ahead of an earlier
       root with lead to spare and of the order bound, and the sorted output
       queue holds it until the earlier departures have been pushed. No
       access withholds such a slot, or the slot before it, in a lane that
       is not backlogged.
     - test=gap8_between in three arrangements and gap8_access with reads,
       writes and both, judged by the definition (make ci, bench runs), each
       seen to fail on the RTL before the change
   * - In random traffic a stream whose gaps are 8 still lost its slot when
       a key that had waited in the reinsert queue, while the lane popped
       only from the queue, fell due just as the stream came back behind it,
       and when a run of pops and a departure that went ahead filled the
       four-entry output queue, whose room rule then held the next
       called-back pop.
     - serious
     - The called-back key also pops from the queue's second place, and the
       output queue holds eight departures with room for seven.
     - test=gap8_random, ten seeds (make ci, bench runs) and seeds 1 to 220
       at both periods; seeds 11, 43, 78 and 94 fail on release 1.4's RTL and
       on the first form of the mend
   * - After a later ``tsu_start`` load, a stream whose gaps are 8 keeps the
       lead that the load took, and a departure of its lane whose time
       follows one of its pops pops after it and can leave a tick late, which
       the definition of a backlogged departure did not allow.
     - moderate
     - None in the design. The definition counts such a lane's departures as
       backlogged until the port is armed again, and the interface says so.
     - none: the testbench's judge does not take this clause, so it holds
       such departures to the rule without it
