Burnet-TXS interface
====================

The top level ``burnet_txs`` has an AHB-Lite slave on ``hclk``, the time-sync
unit's inputs, six departure outputs and the test ports. Each of the six
``txs_port`` partitions has a configuration bus, the timebase, one departure
output and the test ports. Behaviour behind these ports is described in
*Burnet-TXS specification*.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``core_clk``
     - in
     -
     - core clock, 1.15 GHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``hclk``
     - in
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - async
     - fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``tsu_time[47:0]``, ``tsu_start``
     - in
     - ``core_clk``
     - timebase load value and load strobe
   * - ``dep<k>_valid``, ``dep<k>_data[47:0]``
     - out
     - ``core_clk``
     - departure of port k (k = 0 to 5)
   * - ``dep<k>_ready``
     - in
     - ``core_clk``
     - frame builder of port k takes the word
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable, test mode
   * - ``scan_in[7:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     -
     - scan chain outputs

Port budgets in ``func``: AHB-Lite 1.1 ns in and out on ``hclk``; departure
and ready 350 ps; ``tsu_time`` and ``tsu_start`` 435 ps. Scan ports 3.0 ns in
``shift``.

Timebase
--------

The timebase is a 48-bit count of ``core_clk`` cycles. When ``tsu_start`` is 1
at a rising edge, the cycle that begins at that edge has the time given on
``tsu_time``, and each later cycle has one more. ``tsu_start`` may stay high,
in which case the timebase follows ``tsu_time``. ``tsu_start`` is ignored
while the core domain is in reset, including the two cycles of its reset
synchronizer. After ``core_rst_n`` the timebase is 0 in the second of those
cycles and 1 in the first cycle out of reset, and counts up from there.

Departure outputs
-----------------

``dep<k>_valid`` and ``dep<k>_data`` come straight from flip-flops. A word is
transferred at each rising edge of ``core_clk`` at which ``dep<k>_valid`` and
``dep<k>_ready`` are both 1. While ``dep<k>_valid`` is 1 and the word has not
been transferred, valid and data hold. ``dep<k>_valid`` falls at the second
rising edge after ``core_rst_n`` falls and stays 0 while the core domain is in
reset. A word presented at the first of those edges is transferred if
``dep<k>_ready`` is 1 then, and the reset leaves it out of ``PORTk_COUNT`` and
``PORTk_LATE``.

The data word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - lane
   * - 45:37
     - stream, 0 to 510
   * - 36:2
     - departure time, low 35 bits
   * - 1
     - first: the first frame of a burst
   * - 0
     - last: the stream's final departure under its loop limit

Each port presents every departure of its streams once, in (time, stream,
lane) order. A departure with time T is presented with ``dep<k>_valid`` first
1 in the cycle whose timebase value is T (the 48-bit value nearest the
timebase whose low 35 bits are the departure time), if the word reached the
launch queue in time and the output is not blocked. Otherwise it is presented
as soon as it and the output allow, and never before its time.

When a port is armed, the word that ``dep<k>_valid`` presents at that moment
stays until it is transferred, and may therefore come before the first
departure of the new schedule. No other departure of the old schedule is
presented after the arming command has completed on the bus.

Late departures
---------------

Added in release 1.1. A transfer at ``dep<k>`` is late when the timebase of
its cycle is later than the word's departure time, and ``PORTk_LATE`` counts
the late transfers. The departure time is taken as the 48-bit value nearest
that timebase whose low 35 bits are the word's time field, the rule that the
launch queues use. A word transferred in the cycle whose timebase equals its
time is on time. A word is late whether it reached the launch queue late or
waited for ``dep<k>_ready``, and the word held at the pins across an ``ARM``
write is judged by the same rule when it is transferred. A word presented
before its time, which only an earlier ``tsu_start`` load allows, is not
late. A transfer in the cycle that a ``tsu_start`` load begins is judged
against the timebase that the load replaced, which is the previous cycle's
plus one.

The rule counts a word as late when it leaves 1 to 2^34 - 1 ticks after its
time, so a word more than 2^33 ticks late is still counted. A word that leaves
2^34 ticks or more after its time (about 15 s with ``dep<k>_ready`` held low)
is judged against the wrong 48-bit value.

Arming does not clear the count, and ``core_rst_n`` does. The count wraps
after 2^32 late transfers.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[15:0]`` and supports 32-bit transfers only.
``ahb_hburst`` and ``ahb_hprot`` are not used, and a burst is taken as a
sequence of single transfers. IDLE and BUSY transfers get a zero-wait OKAY
response.

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - ``ahb_hsize`` other than 32 bits, or ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - Fabric-side register
     - OKAY, no wait state
   * - Register marked core below, core domain out of reset
     - OKAY after wait states, at most 200 ``hclk`` cycles
   * - Register marked core below, core domain in reset or entering it
     - ERROR. An access that ends within 4 ``hclk`` cycles of ``core_rst_n``
       falling can still end OKAY.
   * - ``CTX_CMD`` write refused (see below)
     - ERROR
   * - Unmapped address
     - OKAY, reads 0, writes ignored

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low.
``ahb_hreadyout`` is 1 while ``hresetn`` is low, from the second rising edge
of ``hclk`` in reset on. If ``hresetn`` falls again within two cycles of
rising while such a transfer is held, ``ahb_hreadyout`` is 0 for one cycle of
the new reset. The slave captures every
address phase, also in the two ``hclk`` cycles after ``hresetn`` rises while
the rest of the slave is still held by its reset synchronizer, and stretches
the data phase of such a transfer with ``ahb_hreadyout`` at 0 until the slave
is out of reset. The transfer is then performed.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Side
     - Description
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x54585301
   * - 0x004
     - ``CONFIG``
     - RO
     - fabric
     - bits 3:0 number of ports (6), bits 11:8 ``LANES``
   * - 0x008
     - ``BRIDGE_STATUS``
     - RO
     - fabric
     - bit 0 ``CORE_READY``: the core domain is out of reset
   * - 0x010 to 0x01C
     - ``CTX_DATA0`` to ``CTX_DATA3``
     - RW
     - fabric
     - context staging, ``CTX_DATA0`` holds context bits 31:0
   * - 0x020
     - ``CTX_SEL``
     - RW
     - fabric
     - bits 8:0 stream, bits 17:16 lane, bits 26:24 port
   * - 0x024
     - ``CTX_CMD``
     - WO
     - core
     - 1 writes the staged context to the selected stream, 2 reads it into
       the staging registers, 0 does nothing
   * - 0x100 + 0x20k
     - ``PORTk_START_LO``
     - RW
     - fabric
     - start time bits 31:0
   * - 0x104 + 0x20k
     - ``PORTk_START_HI``
     - RW
     - fabric
     - start time bits 47:32 in bits 15:0
   * - 0x108 + 0x20k
     - ``PORTk_CMD``
     - WO
     - core
     - bit 0 ``ARM``
   * - 0x10C + 0x20k
     - ``PORTk_STATUS``
     - RO
     - core
     - bit 0 ``ARMING``, bit 1 ``OVERRUN``, bit 2 ``ARMED``. ``OVERRUN`` is
       set by a departure that leaves the launch queue too late to reach the
       pins within 2^33 ticks of its time with the output free, and not by a
       wait behind a held word at the pins.
   * - 0x110 + 0x20k
     - ``PORTk_COUNT``
     - RO
     - core
     - departures transferred at ``dep<k>`` since ``core_rst_n``, 32 bits,
       wrapping
   * - 0x114 + 0x20k
     - ``PORTk_LATE``
     - RO
     - core
     - departures transferred at ``dep<k>`` after their time (see
       `Late departures`_), since ``core_rst_n``, 32 bits, wrapping.
       Added in release 1.1

Fabric-side registers are 0 after ``hresetn``. Write-only registers read as 0,
and writes to read-only registers are ignored. Bits without a field read as 0.
``CTX_DATA0`` to ``CTX_DATA3`` keep all 32 bits as written. An access to a
core-side register needs the core domain either way, so it ends with ERROR
while the core domain is in reset.

A ``CTX_CMD`` write is refused with ERROR, and nothing is performed, when the
port is 6 or more, the lane is ``LANES`` or more, the stream is 511, the value
is 3 or more, or the value is 1 and the staged context has its enable bit set
with an inter-frame or inter-burst gap below 8. Otherwise the write completes
once the access has been performed in the lane. A read then leaves the
context in ``CTX_DATA0`` to ``CTX_DATA3``, with ``CTX_DATA3`` bits 31:25 at 0.

A ``PORTk_CMD`` write with ``ARM`` set completes once the port has stopped,
discarded its old departures and started arming with the start time in
``PORTk_START_HI`` and ``PORTk_START_LO``. ``ARMING`` stays 1 until the last
stream of every lane has been reinserted. ``ARMED`` is 1 from the completion
of the port's first ``ARM`` write since ``core_rst_n``. Arming clears
``OVERRUN``. A write with ``ARM`` clear does nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Context write to a running stream whose pop is in flight, or issues
       while the write waits in its lane
     - Performed in place of the context that one of the stream's pops
       writes back: the pop in flight, or the stream's next pop when the
       write reaches the lane within two core cycles of the first pop's
       write-back and no issue slot is free. That pop, its departure and the
       next key that it computes use the old context, and the stream's
       following pop uses the new one. The stream's pops keep their issue
       slots.
   * - Context read of a running stream whose pop is in flight, or issues
       while the read waits in its lane
     - Performed at the write-back of the pop that a write would join, so
       it returns the context stored by that pop, with the counts after it.
   * - Context access against a saturated lane
     - Performed by withholding issue slots, at most 24 core cycles after the
       access reaches its lane.
   * - Context write completing while the stream's pop is being issued
     - Order is free: that pop uses the old or the new context, and every
       pop issued after the write completes uses the new one. A departure is
       popped at most 32 ticks before its time, and only once the departure
       30 places before it in its lane has been presented.
   * - Context access during arming
     - Performed. A context write whose ``CTX_CMD`` write completes before
       the ``ARM`` write begins is used by every arming pop of the port. One
       whose ``CTX_CMD`` write begins after arming has completed (after
       ``ARMING`` has been read as 0, or more than 1,400 core cycles after the
       ``ARM`` write began) is used by no arming pop, so the stream is
       reinserted with its old context and its later pops use the new one.
       Between these the order is free. That stream's arming pop may use the
       old or the new context, and its later pops use the new one once the
       write has completed. A lane's arming pops follow stream order, so once
       a write has missed its stream's arming pop, an access that begins
       after it completes also misses the arming pops of that stream and of
       every lower stream of the lane. A read in the same three cases returns
       the frame and burst counts of the old schedule, those of the new
       schedule (cleared by the arming pop), or either, with the other fields
       as stored.
   * - Two masters using the staging window
     - The slave takes one transfer at a time. Each ``CTX_CMD`` uses
       ``CTX_SEL`` and the staging registers as they are when it is written,
       so masters must not interleave their sequences.
   * - Two ``ARM`` writes to one port
     - Performed in order. The second restarts arming.
   * - ``ARM`` against traffic
     - The word presented at the pins stays until taken. Every other old
       departure is discarded.
   * - ``hresetn`` during a core access
     - The access completes in the core domain or not at all. Read data that
       returns after the reset is discarded, and no new core access starts
       until the core domain has finished the old one.
   * - ``PORTk_COUNT`` or ``PORTk_LATE`` read during traffic
     - Order is free within the access. The value includes every transfer at
       ``dep<k>`` before the read's address phase and none after its data
       phase has ended, and each value that it can return is the count at
       one cycle between them. ``PORTk_LATE`` was added in release 1.1.
   * - ``core_rst_n`` during a core access
     - The access ends with ERROR, unless the core domain had already
       performed it and its acknowledge had reached the fabric side.
   * - ``tsu_start`` while a port is armed
     - A later time keeps the order. The presentations of the load cycle and
       of the five cycles after it still follow the timebase that the load
       replaced, counted on, so a departure due in those cycles can be
       presented up to six ticks late even if it reached the launch queue in
       time. A later time leaves a stream whose gaps are 8 with the lead that
       the load took, so it and the departures of its lane that follow it
       can leave late until the port is armed again. An earlier time can
       release departures out of order or before their new time until the
       port is armed again.

Partition ports
---------------

Every signal pin of ``txs_port`` is on its north edge and is registered inside
the partition. The top drives each partition's reset, timebase and
configuration through its own pipeline registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronous reset, active low
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - configuration acknowledge
   * - ``now[34:0]``
     - in
     - timebase, low 35 bits
   * - ``dep_valid``, ``dep_data[47:0]``
     - out
     - departures
   * - ``dep_ready``
     - in
     - one launch-queue entry returned
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - in
     - test
   * - ``scan_out[7:0]``
     - out
     - test

Configuration bus. ``cfg_req`` is a one-cycle request with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata``. The partition answers each request with a
one-cycle ``cfg_ack``, with ``cfg_rdata`` in that cycle for a read. A
partition has at most one request outstanding. It answers nothing while it is
in reset or clearing its SRAMs.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x00 to 0x0C
     - ``CTX_DATA0`` to ``CTX_DATA3``
     - RW
     - context staging
   * - 0x10
     - ``CTX_CMD``
     - WO
     - bits 8:0 stream, bits 17:16 lane, bit 24 write (1) or read (0). Acknowledged
       once performed in the lane.
   * - 0x14
     - ``START_LO``
     - RW
     - start time bits 31:0
   * - 0x18
     - ``START_HI``
     - RW
     - start time bits 34:32
   * - 0x1C
     - ``ARM``
     - WO
     - bit 0 arms the port. Acknowledged once the port has stopped and
       flushed its departures.
   * - 0x20
     - ``STATUS``
     - RO
     - bit 0 arming

Timebase. In every cycle, the value of ``now`` held in the partition's
boundary register equals the low 35 bits of the timebase in that cycle. The
top adds its pipeline delay before sending it. For those few cycles after
``tsu_start`` loads a new time, ``now`` still counts from the old one.

Departures. Every cycle with ``dep_valid`` at 1 transfers a word. The top
holds 16 launch-queue entries for the partition and sets ``dep_ready`` to 1
for one cycle each time it releases a word from the queue. The partition
registers ``dep_ready``, counts the entries free, sends a word only while
one is free, and restarts the count at 16 when it is armed.
