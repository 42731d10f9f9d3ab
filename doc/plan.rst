Burnet-TXS specification
========================

Burnet-TXS is the transmit scheduler of a six-port 400GbE traffic generator.
Each port holds up to 511 streams in each of its three heap lanes. A lane always
knows which of its streams departs next, issues that departure shortly before
it is due, computes the stream's following departure from its context and puts
the stream back. The top level holds each port's departures until the
transmit timebase reaches their times and hands them to the port's frame
builder. Software configures streams over AHB-Lite.

The design is implemented on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) in six
copies of one hardened port partition and a top level. Ports, registers and
the cycle behaviour seen at them are given in *Burnet-TXS interface*.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``burnet_txs``
   * - Port partition, hardened once and placed six times
     - ``txs_port`` (instances ``u_port0`` to ``u_port5``)
   * - Lane, inside the partition
     - ``txs_lane``, one instance per lane
   * - Core clock, 1.15 GHz (869.5 ps)
     - ``core_clk``
   * - Fabric clock, 400 MHz, asynchronous to the core clock
     - ``hclk``
   * - Resets, active low
     - ``core_rst_n``, ``hresetn``
   * - Modes
     - ``func``, and ``shift`` (both clocks at 100 MHz, ``scan_en`` = 1)
   * - Sizing parameter
     - ``LANES`` on ``txs_port``, 3 (see Sizing)

Time is counted in core-clock cycles, called ticks. The partition sees only
``core_clk``. Every crossing between ``hclk`` and ``core_clk`` is in the top's
configuration bridge.

Throughput
----------

A lane issues at most one operation every two cycles, so it carries at most
575 M departures/s. A stream is popped at most once in 8 cycles, because its
next departure is ready only 8 cycles after its pop and both of its gaps are
at least 8 ticks, so one stream carries at most 143.75 M departures/s. A
stream whose gaps are 8 needs the same slot in every four of its lane, and
the lane keeps that slot for it (see Operations and the issue rules). A port
presents at most one departure a cycle, 1.15 G departures/s, against the 595
Mpps that minimum-size frames need. A port reaches that rate only with at
least eight streams spread over at least two lanes, and a single lane can't
reach it, which is why ``LANES`` is never 1. Three lanes can issue 1.725 G
departures/s, so the port's output, not the lanes, then sets the peak.

Streams and the heap key
------------------------

A lane keeps one heap entry for each of its 511 streams (numbers 0 to 510).
An entry is 46 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 45:44
     - class: 00 pending, 01 active, 10 idle, 11 empty
   * - 43:9
     - time, 35 bits
   * - 8:0
     - stream

Entries are ordered by class first, then by time, then by stream number.
Times are compared modulo 2^35: time a is before time b when the 35-bit
difference a - b, read as a signed number, is negative. Pending, idle and empty
entries carry time 0. Every active key lies within 2^32 ticks after the
smallest, because a key is its stream's last departure time plus a gap below
2^32 and streams leave in time order, so the modulo compare is a total order
on the keys present.

Pending marks a stream of a port that is being armed. Idle marks a stream that
is disabled or has finished its loop limit. Empty marks a heap slot without a
stream.

Heap
----

The heap has nine levels. Level k holds 2^k slots. Levels 0 to 4 (31 slots)
are flip-flops. Levels 5 to 8 are SRAM, two macros a level: the left children
of the level in one macro and the right children in the other, so that both
children of a slot are read in one cycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Slots
     - Macros
   * - 5
     - 32
     - 2 x fakeram_32x46, 16 words used in each
   * - 6
     - 64
     - 2 x fakeram_32x46
   * - 7
     - 128
     - 2 x fakeram7_128x64, 64 words used in each, bits 63:46 unused
   * - 8
     - 256
     - 2 x fakeram7_128x64

Each level is one pipeline stage of one cycle. An operation replaces the root
with a new entry x and moves x down: at each level the stage compares x with
the two children of its slot (the three-way compare), the smallest moves into
the slot, and if a child won, x continues into that child's slot. The address
of the next level's read depends only on the compare between the two
children, so the stage of level k drives the SRAM address of level k + 2
combinationally from that compare. Flop levels are written at the end of their
stage. SRAM levels are written one cycle after their stage, from a register,
through an address multiplexer that is the last cell before the macro pins.
Because every operation of a lane starts on the lane's own phase, reads and
writes of one SRAM level fall on opposite cycles and never collide. An
operation can read a child slot whose new value the previous operation has
computed but not yet written, so each SRAM stage forwards the pending write
from its register when the addresses match. This forwarding select and the
three-way compare resolve in one cycle.

Reinsert queue
--------------

A popped stream comes back with its next key 8 cycles after its pop. The key
enters the lane's reinsert queue, which holds up to four entries sorted by key.
Every operation chooses between the heap root and the head of the reinsert
queue, so a returning stream never waits behind an idle one. An entry that
entered the queue in the cycle before the operation, as its head or second,
is called back: its stream popped 8 cycles before, in the slot four back.
The queue can give up its head or its second entry.

At most four operations are in flight, and a stream leaves the heap only when
an operation pops it with an empty reinsert queue, so the streams outside the
heap (in flight or queued) never exceed four and the queue never overflows.

Operations and the issue rules
------------------------------

Each lane has its own phase of a free-running phase bit, and lanes of a port
alternate phases. In each cycle of its phase the lane evaluates one operation.
Let R be the root, Q the head of the reinsert queue (empty if the queue is
empty), Q2 the queue's second entry and K the smaller of R and Q. A
departure that is popped while an earlier one of its lane can still be
popped is said to go ahead, and it waits in the output queue until the
earlier ones have been pushed. The candidate C is Q2 when Q2 is called back,
active and due, K is active and more than 24 ticks after ``now``, and at
most two departures that went ahead are in flight or waiting (counted in
the cycle before the slot). Otherwise C is Q when K is Q, and also when Q is
called back, active and due, R is active and more than 24 ticks after
``now``, and at most two departures that went ahead wait. Otherwise C is R.
The operation issues when all of these hold:

1. C is pending, or C is active and due. A key is due when its time is at
   most ``now`` + W, modulo 2^35, with the issue window W = 32 ticks.
2. If C is active and an active stream is in flight, the pair (C time, C
   stream) is less than the pair (T + 8, S), where T and S are the time and
   number of the earliest active stream in flight, unless C is called back
   and at most two departures that went ahead are in flight or waiting. A
   stream is in flight from its pop until its next key enters the reinsert
   queue. Every gap is at least 8 ticks, so no stream in flight can come
   back ahead of such a C.
3. The lane's output queue has room for this departure and every departure
   in flight.
4. The slot is not withheld for a context access (see Context access), and C
   is not a pending entry for the stream of a waiting context access.
5. The lane is not stopped for arming or clearing.

If C is Q or Q2, it is taken from the queue and popped, and the heap is left
as it is (forwarding). Otherwise the root is popped and x, the new root
entry, is Q, or an empty entry if the queue is empty, and x moves down the
heap. No operation issues when C is idle or empty.

A stream whose gaps are 8 is called back in every fourth slot while it runs
on time, and the slot is its own: it pops ahead of an earlier root or queue
head that has lead to spare and of the order bound of rule 2, and no access
withholds that slot while its lane carries at most 10 departures in 32
ticks. Five pops, its own two and three others whose times fall between
them, then fit in its four slots in a different order, and a key that
waited in the queue while the lane popped only from the queue does not
take the slot when it falls due just as the stream comes back. A key
passed over in this way pops in the next slot more than 22 ticks ahead of
its time. At most three departures wait, so the output queue can always
take the earlier ones.

Each lane gives the port merge a floor, the earliest (time, stream) that it
can still bring out while its output queue is empty. The floor is the
smallest of K, if K is active and due, the earliest departure between the
root stage and the output queue, and the next keys already computed for
streams in flight. A K that is not due is left out, because every departure queued
in another lane was due when it was popped and so comes before it. None of
these terms falls while the lane runs, so the lane registers the floor twice
and a floor two cycles old is still a bound. While the lane is arming or
clearing, and for two cycles after, it gives no floor and the merge waits
for it. The floor keeps the order while the timebase counts and when
``tsu_start`` loads a later time. Loading an earlier time while a port is
armed can turn a due key into one that is not due and let a later departure
of another lane go first, so the order and the on-time release hold after
such a load only once the port is armed again.

Context
-------

Each stream has a 128-bit context:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 23:0
     - inter-frame gap
     - ticks between frames of one burst
   * - 39:24
     - burst size
     - frames in a burst, 0 counts as 1
   * - 71:40
     - inter-burst gap
     - ticks from the last frame of a burst to the first of the next
   * - 87:72
     - loop limit
     - bursts before the stream ends, 0 for no limit
   * - 103:88
     - frames sent
     - frames sent in the current burst
   * - 119:104
     - bursts sent
     - bursts completed
   * - 120
     - enable
     -
   * - 127:121
     - reserved
     - stored as 0, read as 0

A context with the enable bit set must have both gaps at least 8. The bridge
answers a context write that breaks this with an ERROR response and doesn't
perform it.

The 512 x 128 store of a lane is two banks interleaved by stream bit 0, each
256 words deep and built from two fakeram_256x64 side by side (low and high 64
bits), so a lane has four. This banking keeps the macro count at 36 for each
partition, and the read is one macro access with a 2:1 bank select on the read
data, at the latency of the withdrawn 256x128 macro. Eight 128x64 macros a
lane would have needed a 4:1 select inside the 8-cycle loop and twelve more
macros a partition.

Departure rule
--------------

When an active stream with key time t is popped and its context is enabled,
the lane emits one departure and computes the stream's next key. With b the
burst size (1 if 0), f the frames sent and n the bursts sent:

.. list-table::
   :header-rows: 1

   * - Case
     - first
     - last
     - Next key
     - Written back
   * - f + 1 < b
     - f = 0
     - 0
     - active, t + inter-frame gap
     - frames sent f + 1
   * - f + 1 >= b
     - f = 0
     - see below
     - active, t + inter-burst gap, or idle if last
     - frames sent 0, bursts sent n + 1

At the end of a burst, last is 1 when the loop limit is not 0 and n + 1
(16 bits, wrapping) is at least the loop limit. Counts are 16-bit and wrap,
but f + 1 is compared with b without wrapping, so frames sent 0xFFFF ends the
burst. Times add modulo 2^35.

An active stream popped with its enable bit clear emits nothing and returns
as idle, with its context unchanged. A stream becomes active only by arming,
so enabling a stream takes effect at the next arming of its port.

The departure word is 48 bits: ``{lane[1:0], stream[8:0], time[34:0], first,
last}``.

Eight-cycle loop
----------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Heap
     - Context
   * - t
     - pop at the root stage
     -
   * - t+1
     - level 1
     - read address to the bank (odd cycle)
   * - t+2
     - level 2
     - read data registered
   * - t+3
     - level 3, level 5 read address
     - end of burst and end of loop decided, gap selected
   * - t+4
     - level 4
     - next key and counts computed, departure word into the output queue
   * - t+6
     -
     - write-back (even cycle)
   * - t+8
     -
     - next key in the reinsert queue, a candidate for the operation at t+8

Context reads fall on odd cycles and write-backs on even cycles of the lane's
phase, so the single-port macros never see both in one cycle.

Context access
--------------

Software reads and writes contexts through the configuration bridge. An
access never holds back the pop of a running stream. A stream of gap 8 pops
once every 8 cycles and its next key is 8 ticks later, so lead that it lost
to an access would never come back.

An access that waits in an issue slot in which its stream pops as an active
stream, or in either of the lane's next two slots, is joined to that pop and
takes no issue slot. It is performed at the pop's write-back, in the same
cycle. A write is stored in place of the context that the pop writes back,
and a read returns the context that the pop writes back, with its counts
after the pop. The joined pop, its
departure and the next key that it computes use the old context, and the
stream's next pop reads the new one.

Any other access takes an issue slot that the lane leaves free, and is
performed on the read cycle of that slot. A stream is busy for such an access
from its pop until its write-back has been performed, so an access to a
stream whose arming pop is in flight waits until the write-back. During
arming the lane never pops the pending entry of a waiting access's stream,
so that its arming pop reads the new context.

Once an access has waited 8 cycles, the lane withholds a slot whose candidate
is active, more than 28 ticks after ``now`` and not called back, in a slot
that is not the one before a key comes back due. A withheld slot delays the
pops behind it by one slot, so a candidate that gives up its slot then, and
a root passed over in the next slots, still pop more than 22 ticks ahead of
their time. A called-back candidate gives up its slot after 8 cycles only
when it is more than 24 ticks after ``now`` and the two slots before it were
called back as well, which no lane of at most 10 departures in 32 ticks
has. After 16 cycles the lane withholds the next slot unless its candidate
is called back and the slot before was not, and after 18 cycles the next
slot whatever its candidate. The access starts in the withheld slot. An
access is therefore performed within 24 cycles of reaching the lane, even
when four streams of gap 8 use every slot, and an access to a stream that
pops once in 8 cycles is joined within 8 cycles and withholds no slot.

A pop that issues after the write is performed uses the new context. The
first departure that uses new gap values is the one after the first pop that
reads the new context, because a stream's next key is computed at its pop.

Port merge
----------

Each lane's departures enter an eight-entry output queue, sorted by (time,
stream), and rule 3 lets a lane have at most seven departures queued or in
flight. The lane offers its head to the port only once no earlier
departure can still come from the lane, judged against K and the flight
terms of the floor one cycle old. The first two places are judged in every
cycle and the floor is two cycles old, so a head that is held always lies
after the lane's floor. The port takes the
smallest (time, stream, lane) of the lane queue heads once it comes before
the floor of every lane that offers no head, a head with the same pair as a
floor going first only from the lower lane. It waits while a lane with an
empty queue is arming or clearing. A port's departures therefore leave in
(time, stream, lane) order, whatever the stalls, and a lane never waits for
another whose next departure comes later. Ordering equal times by stream
before lane lets all lanes drain together when many streams share a time.
The result is registered and leaves the partition through its boundary
register, at most one word a cycle, into a free entry of the launch queue.

Arming
------

A port is armed with an absolute start time S, written by software and at most
2^33 ticks after the timebase. Arming stops issue on the port and drains its
heap pipeline, context pipeline and reinsert queue. It discards every
departure of the port that has not reached the output register at the port's
pins, and keeps a word that is already presented there until it is taken. It
then rewrites every heap slot i with a pending entry for stream i, which is
already heap-ordered, and runs 511 operations that pop each pending stream,
read its context and reinsert it: as active with time S + inter-burst gap
(modulo 2^35) if it is enabled, or as idle. These operations clear the frame
and burst counts and emit no departure. Arming takes at most 1,400 cycles from
the command, so a start time at least 1,500 ticks after the command gives
on-time first departures. Ports armed with the same start time start
together.

Launch queues and the departure timing
--------------------------------------

Each port has a 16-entry launch queue in the top. Each entry's 35-bit time is
extended to 48 bits as the value nearest the timebase when it is written. The
head is released so that ``dep<k>_valid`` rises in the cycle whose timebase
equals its time, unless it is already late or the output is blocked. Then it
is released as soon as the output allows. A departure is never presented
before its time.

A departure issued by its lane reaches the launch queue at most 16 cycles
after its pop while nothing ahead of it waits, which leaves W = 32 ticks
enough for every departure that is not backlogged to leave exactly on time.
A departure is backlogged when, at its time, an earlier departure of its
port has not yet been presented, when another departure of its port shares
its time, or when more than 10 departures of its lane or more than 20 of its
port fall in the W ticks up to its time, its own included, or when a
departure of its port was presented late in the W ticks before its time, or
when its lane holds a stream whose gaps are 8 and a later ``tsu_start`` load
has come since the port was armed. The lanes pop late while the output is
blocked and regain their lead only at their spare issue rate, so the first
words after a backlog has cleared can still leave late. A stream pops at most
once every 8 cycles, so it wins back lost lead only where its gaps exceed 8.
Its own slot keeps a stream whose gaps are 8 on time in a lane that is not
backlogged, but a backlog or a later ``tsu_start`` load takes lead from it
for good, and a departure of its lane whose time follows one of its own pops
after it, so such departures can leave late until the port is armed again. A port presents at most one word a cycle, so departures
with equal times leave in consecutive cycles.

A departure that leaves the launch queue too late to reach the pins within
2^33 ticks of its time, with the output free, sets the port's sticky overrun
status. A wait behind a held word at the pins does not count. The port keeps
running and must be armed again to clear it.

The launch queue and the output stage are joined by two register stages, and
the partition and the launch queue by boundary and pipeline registers. Each
link counts credits. The launch queue keeps a count of the output stage's
six places (its pin register and five slots), sends a word only while one is
free, and takes a place back with each transfer at the pins. An arming
discard leaves the stage empty but for a word held at the pins, so the count
restarts at six less that word. The partition keeps a count of the launch
queue's 16 entries, sends a word only while one is free, and takes an entry
back with each release, signalled on its ``dep_ready``. Arming restarts that
count at 16, and a signal still on its way from before the arm finds the
count full and is dropped. No word is lost or repeated whatever the ready
pattern at the pins, and a word is held back only when every place ahead of
it is taken.

Late-departure counts
---------------------

Each output stage counts the transfers at its pins that leave after their
time (``PORTk_LATE``, whose rule *Burnet-TXS interface* gives under "Late
departures"). It judges a transfer in the cycle after it, against its port's
launch queue's local copy of the timebase, which then runs five ahead of the
transfer's cycle. The output stage copies the time field of every word that
it presents, plus five, and subtracts that copy from the local time, modulo
2^35. The transfer is late when the difference is 1 to 2^34 - 1. The
subtraction is taken in three parts of 12, 12 and 11 bits, the upper two with
and without a borrow in, and the parts' zero, borrow and sign flags are
joined a cycle later. The verdict is registered and added to a 32-bit count
in the next cycle, so a transfer reaches ``PORTk_LATE`` four cycles after its
edge and ``PORTk_COUNT`` two. The local time follows a ``tsu_start`` load
from the cycle after the load cycle, so a transfer in the load cycle is
judged against the timebase that the load replaced. The count takes no wire
from the timebase unit, whose corner of the strip at the mouth of the channel
between partitions 1 and 2 has no routing to spare.

The count is read like ``PORTk_COUNT``: the bridge's core side decodes the
read as a local counter read that goes to no partition, and the port's return
register takes the late count in place of the transfer count. The output
stage's reset clears it, and arming does not.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers of the count
   * - Output stage, each port
     - time of the presented word plus five (35), transfer (1), flags of the
       parts (10), verdict (1), count (32)
   * - Port return path, each port
     - kind of counter read (1)
   * - Bridge, core side
     - decoded late-count read (1)

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in the top. All other flip-flops have synchronous resets, because
ASAP7 scan flops have none. The partitions receive a registered synchronous
reset from the top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``hclk`` cycles, both clocks running
     - Timebase to 0, launch queues and output stages empty, every port
       unarmed, counters and status cleared. Each partition then clears its
       heap and context SRAMs (256 cycles) before it answers a configuration
       access. The fabric side keeps its registers, and answers every access
       that needs the core domain with ERROR until the core domain is out of
       reset.
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``core_clk`` cycles, both clocks running
     - The AHB-Lite slave and the fabric side of the bridge return to reset.
       The core domain keeps running traffic. An access already passed to the
       core domain completes there or not at all, and the bridge accepts new
       accesses once its handshake is idle.
   * - both
     - the longer of the two
     - Both effects

The minimum lengths cover the two-flop synchronizers, the reset pipeline to
the partitions, and the bridge handshake, whose fabric side must see the core
domain in reset before the core domain leaves it. After a reset, the logic
behind a port stays in reset for two more cycles of that port's clock (the
synchronizer). The AHB-Lite slave still captures an address phase in that
time and stretches its data phase until it is out of reset, so a transfer
placed in the first cycle after ``hresetn`` rises waits and is then
performed. ``tsu_start`` is ignored until the core domain has
left reset.

Scan and clock gating
---------------------

All functional flip-flops are scan flip-flops, on eight chains a level. A top
chain runs through its top segment and then chain k of each partition in port
order, with a lockup latch at every partition boundary and clock-domain
change. Clock gates are ICG cells behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable. They gate the heap levels, the context
pipeline and the queue storage. In ``test_mode`` the reset synchronizers pass
the reset pins straight through, so that resets are controlled from the pins
during test.

Sizing
------

The partition was planned at about 42,000 cells and the top at 25,000.
``LANES`` is set at the first synthesis to 2 or 3, whichever partition count
comes nearer 42,000. The first synthesis at SS gave 21,457 cells (6,126
registers) with two lanes and 32,038 cells (8,977 registers) with three, so
``LANES`` is 3. A partition then holds 1,533 streams and 36 macros, and the
die 216. The top synthesized to about 23,500 cells at first and to about 30,100
(13,100 registers) once its launch queues and bridge were pipelined for the
clock. The trial records are in
runs/.

Floorplan
---------

The partition is about 166 x 186 um, set from the first synthesis at 62%
utilization counted as standard cells plus macros over the core. Its 36
macros cover 13,580 um²:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 12
     - 8,427
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 12
     - 4,334
   * - fakeram_32x46
     - 6.08 x 11.2
     - 12
     - 817

With 4,650 um² of cells from synthesis the core is (13,580 + 4,650) / 0.62,
about 29,400 um², so 160 um wide at a height of 185 um. Counted by the
cells' LEF area, with one row between stacked macros and 10 sites between
back-to-back columns so that the router leaves no spacing fault there, the
partition is 165.9 x 186.3 um. Each lane stands in a
vertical slice of its own, with its context column, its logic and its heap
column. From west to east the partition holds lane 0's context column (four
fakeram_256x64 stacked, MY, pins facing east), lane 0's logic, lane 0's heap
column (R0, pins facing west), lane 1's heap column (MY) back to back with it,
lane 1's logic, lane 1's context column (R0), and then lane 2 laid out as
lane 0: context column (MY) back to back with lane 1's, logic, heap column
(R0) on the east edge. A context column is 4 x 42.0 = 168 um high. A heap
column is ordered from north to south as levels 5, 6, 7 and 8, each level's
pair stacked, 2 x 11.2 + 2 x 11.2 + 2 x 21.6 + 2 x 21.6 = 131 um, so that each
level's compare logic lies between the macro pair that it reads and the pair
two levels down that it addresses. The six columns take 6 x 16.72 = 100 um of
the width and leave about 20 um of logic for each lane. A strip along the
north edge holds the port merge, the configuration slave and the boundary
registers, and every signal pin is on the north edge. Macros are never
rotated.

.. image:: images/txs_port.png
   :width: 250
   :alt: routed txs_port partition

The routed partition of release 1.0 (S07, bit for bit S09's layout): the
three lane slices, each with its context column and its heap column, and the
merge and boundary registers along the north edge.

The top's bounding box is 728 x 450 um with its northeast quarter
(364 x 225 um) removed for the chip's time-sync unit. The routed partition is
165.9 x 186.3 um. The northwest quarter holds two partitions and a channel
with 10 um margins, 2 x 166 + 12 + 2 x 10 = 364 um, which sets the box width
at 2 x 364 = 728 um. The south row holds four partitions and three plain
channels of 12 um, 4 x 166 + 3 x 12 + 2 x 10 = 720 um, within that width.
The south row and the strip above it must lie under the notch, because
partitions 2 and 3 sit beneath it and their pins face that strip, so the
notch's lower edge is at 225 um and the box is 450 um high. The strip is then
28.7 um high under the notch. West of the notch it widens to about 57 um
under the northwest partitions, which stand at 253.7 to 440 um.

.. code-block:: text

   +-----------------+
   | u_port4 u_port5 |   notch (time-sync unit)
   | (MX)            |
   +--AHB----strip---LQ--------------+  <- tsu_start (notch west edge),
   | u_port0 u_port1 u_port2 u_port3 |     tsu_time (notch south edge)
   | (R0, pins north)                |
   +-dep0-dep1-------dep2-dep3-------dep4-dep5--+ south edge

A top-logic strip runs east to west through the middle of the L. The AHB-Lite
slave sits at its west end on the west edge. The timebase and launch queues
sit at its centre beside the notch's inner corner, where the timebase pins
enter. Partitions 0 to 3 stand in the south row with their pins facing the
strip, and partitions 4 and 5 in the northwest quarter, mirrored so that
theirs face it too. Departure buses run from the launch queues down the three
channels between the south-row partitions (ports 0 and 1 in the western
channel, 2 and 3 in the middle and 4 and 5 in the eastern) to the output
stages at the south edge. Top signals use M1 to M7 and may cross partitions on
M7. Partitions use M1 to M6. M8 and M9 carry the top's power grid.

Each port's output stage is fenced at its channel's mouth, in the half of the
channel on its side and the 10 um margin under the partition beside it,
60 um wide, with the port's departure pins along that stretch of the south
edge. The rest of the top's logic is placed freely in the strip. Fences for
the launch queues, the timebase and the bridge held the logic between them
out of the strip, and global routing then overflowed at the notch's corner
and in the middle channel. The channels above the output stages are kept
free of other logic, and the margins beside the partitions away from the
strip have no rows, so that the placer cannot spread the corner's logic
where wires cannot reach it.

Clocking
--------

``core_clk`` clocks everything but the AHB-Lite slave and the fabric side of
the bridge, which run on ``hclk``. Each partition has its own tree from its
``core_clk`` pin, with the SRAM clock pins on the register tree. The top's
``core_clk`` pin is on the notch's west edge, at the inner corner, which is
the middle of its sinks. A tree from the west edge took over 500 ps to reach
the far channels.

The top has two trees on ``core_clk``: one for its own registers and one that
reaches the six partitions' clock pins at the same time. A partition's own
tree adds about 316 ps at SS (the mean of the shortest and longest clock tree
paths in its timing view), so the root of the earlier of the two trees is
delayed until the partitions' registers and the top's are clocked together.
In ``shift`` both clocks run at 100 MHz and the chains shift with ``scan_en``
at 1.

Budgets
-------

Heap level loop at SS. The SRAM views are typical only, so sign-off derates
them by 10%. Clock to output (240 ps derated), setup (55 ps) and uncertainty
(26 ps) leave about 520 ps, after 5% OCV on the logic, for the forwarding
multiplexer, the children's compare and the address drive, including the wire
between adjacent macro pairs. The macros' 50 ps hold is met by delay on the
registered write and upper address branches, never on the compare's winner
bit.

Partition to launch queue. Up to about 360 um from the far end of a
partition's pin row to the launch queues, with one register stage in the top,
so no wire segment is longer than about 180 um. Launch queue to output
stage: up to about 400 um to the outer channels' mouths. Placed timing with
one register stage missed by 182 ps on the longest of these, so every port
has two register stages there, with repeaters in the strip and channel, and
all ports keep the same latency.

Output stage to pin. 869.5 - 350 - 26 ps leaves about 470 ps, after OCV, for
``dep<k>_ready`` to reach the load enable and for the output flops to reach
their pins. Port budgets count from the mean clock arrival at the registers,
so the tree's latency is not spent from this budget, but the output stages'
flops must stay near that mean.

Power and IR drop. The SRAMs alone draw 90 mW a partition at 3 mW for each
256x64 and 128x64 and 1.5 mW for each 32x46. With logic the die is estimated
at about 1 W over 0.25 mm², about 4 W/mm². The 3% static drop is shared as
0.75% inside the partitions and 2.25% at the top. At this density the top
needs supply bumps on a pitch of about 35 um for each rail, with M8 and M9
straps under every bump, and sign-off feeds the grid at those bumps.

Power and IR drop, as built. The workload draws 1,297 mW at 1.15 GHz, 213.5
mW in each partition (S25, S26), so the partitions draw about 7 W/mm². M8 and M9, which carry no
signals and have M7's sheet resistance, carry each rail at their widest
(2.0 um) on a 14 um pitch, so that the M7 straps over a partition are fed
every 14 um. Each rail's bumps stand on a 35 um lattice, the two lattices
offset by half a pitch in both axes, and each bump's 16 um pad feeds its
rail's straps under it.

The 1.25 GHz grade
------------------

The grade runs the same RTL at a core clock of 1.25 GHz (800 ps) at SS,
0.63 V, 100 C, with 5% OCV for setup and FF for hold, on release 1.0's
outline, pins and pin order at both levels, so that chip integration
changes only timing and power views. Both levels are laid out in layouts of
their own, on the floorplans of the 1.15 GHz layouts. The fabric clock (2.5 ns, asynchronous), the shift
clock (10 ns), the port budgets (AHB-Lite 1.1 ns, ``dep<k>`` and
``dep<k>_ready`` 350 ps, ``tsu_time`` and ``tsu_start`` 435 ps), the layers
and the static drop (0.75% in the partition, 2.25% at the top, 3% summed)
stay as released. SLVT may take at most 25% of each level's own logic and
clock cells: fill, tap and decap cells are left out, and at the top the
partitions too, whose cells count at their own level. LVT is open.

Figures that follow the period. Each is derived once, here, and the
constraints of both levels and the flow's settings for the grade read it
from the grade's one figures file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Release 1.0
     - Grade
   * - Core clock period
     - the grade
     - 869.5 ps
     - 800 ps
   * - Setup and hold uncertainty of the core clock
     - kept
     - 26 ps, 8 ps
     - 26 ps, 8 ps
   * - The top's share of each partition port, in and out
     - 60% of the period
     - 520 ps
     - 480 ps
   * - The partition's own share, pin to first register and last register
       to pin
     - the rest
     - 349.5 ps
     - 320 ps
   * - Reset inputs into their synchronizers, and each crossing of the
       configuration bridge
     - one core period
     - 869.5 ps
     - 800 ps
   * - The top's scan inputs in functional mode
     - half a core period
     - 435 ps
     - 400 ps
   * - Clock tree skew bound, each tree
     - 3.5% of the period
     - 30 ps
     - 28 ps
   * - Slew at the clock pins
     - kept
     - 60 ps
     - 60 ps
   * - SLVT that each level plans to spend, of its own logic and clock
       cells
     - under the bar of 25%
     - 0%
     - 20% at each level

The clock latency that the partition's views give the top is measured, not
set: the views carry the mean arrival at the partition's registers, and the
top's tree delays the partitions' clock pins by it, as at release 1.0
(see Clocking).

Trial at placement. Both levels were synthesized at 800 ps with release
1.0's settings and placed on release 1.0's floorplans, with ideal clocks,
scan flops, clock gates, OCV and uncertainty in (run G01). The worst setup
slack by class, in ps:

.. list-table::
   :header-rows: 1

   * - Class of paths
     - Release 1.0 at 869.5 ps
     - Grade, release 1.0's settings
     - Grade, SLVT held at 20%
   * - Partition: SRAM reads into the heap's three-way compare
     - +12.1
     - -14.9 (175 endpoints)
     - +21.7
   * - Partition: the compare-and-forward loop
     - +18.6
     - -8.1 (10)
     - +36.4
   * - Partition: the context read into the next-departure sum
     - +15.9
     - +0.1
     - +32.3
   * - Partition: the reinsert path
     - +17.6
     - -14.9 (8)
     - +28.1
   * - Partition: port paths, in and out
     - +64.6, +56.0
     - +26.1, +14.1
     - +73.6, +67.6
   * - Top: ``dep<k>_ready`` to ``pin_data``
     - +93.9
     - +38.5
     - +39.3
   * - Top: launch-queue compares
     - +86.8
     - -53.0 (57)
     - +24.4
   * - Top: ``transfer_time`` (ECO 1), from and to
     - (none)
     - +449.2, +69.6
     - +561.2, +52.0

Release 1.0's partition met 869.5 ps at placement by 12.1 ps and signed off
at +6.3 ps, so a class needs about that much at placement. The misses are
logic, not wire: the heap's SRAM read path is the macro's 240 ps clock to
output and ten to fourteen cells of compare and select, the reinsert path a
chain of seventeen and-or cells into a clock gate's enable, and the top's
worst launch-queue compare runs inside one queue. No path among them has a
long wire between macros, so macro placement stays as released.

Means of the grade, by class, decided from these paths:

- Synthesis at 800 ps with the SLVT libraries beside LVT and RVT. It maps
  13.4% of the partition's cells and 1.1% of the top's to SLVT, and meets
  the grade by its own estimate, where without SLVT it missed by 73 ps.
- Repair may swap to SLVT, and after each stage's repair the level's SLVT
  is held at its plan of 20%: the SLVT cells with the most setup slack,
  read again after each swap, go back to their LVT twins while they keep
  more than a floor that falls from 60 ps to the setup margin, and a last
  repair without SLVT mends what that costs. A share over 25% stops the
  stage. Unbounded, placement's repair took the partition to 30% SLVT for
  +22.1 ps; held at 20%, it read +21.7 ps. Every class of both levels then
  meets at placement with more than release 1.0's 12 ps. Hold at FF gets
  harder with SLVT: the hold buffers are counted at each level's layout
  and compared with release 1.0's.
- Clock trees: each tree's skew bound at 28 ps, and the SRAMs on the
  register tree as released. Useful skew is held back: the trial closes
  the SRAM reads and the loop with SLVT alone, and skew at the SRAM read
  paths is the next means if the tree's skew costs them at the routed
  layout.
- Macro and cell placement as released, inside the same outline and pins.

The plan is judged at the clock tree and global route of each level, and
the last violations go to the scripted repair on the routed database.

As built (G02 to G06, ``runs/g02_grade_layouts.rst``). Four more means
came out of the layouts' paths and sign-off:

- The clock trees are kept as built once the tree stage ends: setup repair
  resized the partition's tree buffers for skew on purpose, which is left
  to the tree script. They are built of BUFx4f and larger buffers: with
  the SLVT libraries the tree builder balanced a branch with BUFx2 and
  BUFx3 cells whose slow edges put it 48.6 ps after the port registers'
  mean once routed, against sign-off's 40 ps.
- The late-departure count's registers at the top stay out of the output
  stages' fences with the logic that only they use; with them in, the
  fences held 6,096 cells against release 1.0's 4,066 and global routing
  overflowed under port 0. The top's pins are placed from release 1.0's
  table, since the departure pins stand over the fences. The 1.15 GHz
  layouts, whose RTL now holds the count too, take both means as well.
- The partition's core grid has M5 straps at 2.7 um, half release 1.0's
  pitch, on the same layers and under the same M6 supply pins: at 800 ps
  the static drop read 0.899% against 0.75% at an SRAM clock buffer beside
  a heap column.
- Useful skew was not used.

The partition draws 223.4 mW in the workload at 800 ps, against 213.5 mW at
869.5 ps (S25).

Mutants that no port sees
-------------------------

The sign-off mutation check leaves survivors within its bars. Those below
change nothing that a port can show, for the reason given. For top 12 and
106 the reason is proved: ``make formal`` compares the bridge's core side
with each mutant under the handshake of the bridge's two sides, from reset
with every flop at 0, and finds every output equal where the fabric side
takes it. The other reasons come from a reading of the RTL and its netlist.
Top 109 (bit 39 of the launch queues' copy of the timebase set at a load
without a carry) is seen at the ports and is not in the list: the
``resync`` run, which loads the timebase with the count it already holds
while words are queued ahead of their time, fails on it. That run is one of
the bench runs outside the sign-off bench, which takes twelve runs at most,
so the sign-off check still counts 109 among its survivors. Top 102 (one lane's joined access never performed) is seen at
the ports too: the ``config`` run makes accesses that join pops in every
lane of every port and fails on it in each lane. Numbers are those of the
last sign-off run at each level.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no port sees it
   * - Top 7: bit 29 of the value that clears one lane's heap root at the
       rewrite set
     - After the rewrite, the root holds a pending entry for stream 0 with
       that time bit set
     - The rewrite drains and flushes the lane, so the root is popped first
       and never compared. A pending entry's time is never read: the due and
       order rules look only at active keys, and an arming pop takes the
       start time as its base.
   * - Top 12: one case label of the context read's word assembly changed
     - Word 1 of the response is also written into the word 3 field at
       step 2, until step 4 writes word 3
     - The response is sampled by the fabric side only after the acknowledge
       has crossed its synchronizer, long after step 4.
   * - Top 106: the bridge's start condition inverted for the port field
     - The core side's port field loads the held request's port in every
       cycle but the start cycle
     - The held port is loaded with the request toggle and changes only at
       the next request, which waits for this access to finish, so the
       field holds the same value at decode either way.
   * - Partition 90: one lane's arming flag for the next reinsert stuck at 1
     - Every reinsert is counted as an arming reinsert
     - During arming every reinsert is one. Reinserts before an arming
       return within the drain, and the count is cleared all through the
       rewrite, so the extra counts are never used.
   * - Partition 96: one lane's departure push no longer blocked by the
       arm command
     - In the cycle of the arm command, the lane can write one slot of its
       output queue
     - The queue's flush wins over the push on its pointers and count, and
       every slot is written again before the count covers it.
