Burnet-TXS integration notes
============================

Burnet-TXS is delivered as the top level ``burnet_txs`` with six placed copies
of the hardened partition ``txs_port`` (``u_port0`` to ``u_port5``). The chip
places the top in the L outline around its time-sync unit, feeds the supplies
at bumps over the top's M8 and M9 straps, and connects the AHB-Lite slave, the
time-sync unit's timebase and the six frame builders.

The current release is 1.5, with layouts of both levels at 1.15 GHz and at
1.25 GHz (R22, sign-off runs S37 to S39). What it changes for the chip is in
the section Release 1.5. Figures in the later sections name the run they
come from; those of release 1.0 (S04 to S10) describe its floorplan, pins,
grid and clocking, which release 1.5 keeps at both grades.

Release 1.5
-----------

Release 1.5 mends a fault of departure timing that releases 1.0 to 1.4
have: a stream whose gaps are 8 lost an issue slot, and with it 2 ticks for
good, when four departures of its lane fell between two of its own, when a
context access made its lane withhold a slot ahead of it, or, in random
traffic, when a key that waited in the reinsert queue fell due just as the
stream came back, so the words of its lane left later and later while the
lane was not backlogged. Such a stream now keeps its slot, and the lane's
output queue restores the (time, stream) order (*Burnet-TXS
specification*, sections Operations and the issue rules, Context access and
Port merge). Both levels are laid out anew at both grades on release 1.0's
outlines, pins, pin order and pin shapes. What changes for the chip:

- Nothing at the pins or in the register map. A departure is popped at
  most 32 ticks before its time, and only once the departure 30 places
  before it in its lane has been presented (26 before).
- A stream of gap 8 in a lane whose timebase was loaded with a later time
  keeps the lead that the load took until the port is armed again, and the
  departures of its lane that follow it can leave late (*Burnet-TXS
  interface*, row ``tsu_start`` while a port is armed).
- Every view of both levels is new at both grades (``make handoff``,
  ``make handoff-1g25``). The partition's M5 straps at 1.15 GHz now stand at
  the grade's pitch of 2.7 um, inside the partition; its pins and M6 supply
  pins are unchanged.
- The partition holds about 9,600 more synthesized cells than release
  1.4's (44,621 at 1.15 GHz, S37), for the sorted output queues and the
  compares of the called-back slot, at the same outline.
- The supply current: the workload draws 214.2 mW in each partition at 1.15
  GHz and 224.4 mW at 1.25 GHz (S37); the top with its six partitions
  draws 1,301.0 mW at 1.15 GHz and 1,364.4 mW at 1.25 GHz (S38).
- Threshold voltages: at 1.15 GHz no SLVT cell, as released; at 1.25 GHz
  SLVT cells make up at most 20.0% of the partition's logic and clock cells
  and 6.2% of the top's (at most 25% at each level).

The 1.25 GHz grade's top of release 1.5:

.. image:: images/burnet_txs_1g25.png
   :width: 400
   :alt: routed burnet_txs top level of release 1.5 at 1.25 GHz

Release 1.4
-----------

Release 1.4 mends a fault of departure timing that releases 1.0 to 1.3
have: a context read or write of a running stream whose gaps are 8 held that
stream for one issue slot, which such a stream never wins back, so it left
later with each access, without bound. A context access now never holds
back a running stream's pop (*Burnet-TXS specification*, section Context
access). Both levels are laid out anew from the mended RTL at 1.15 GHz and
at the 1.25 GHz grade, on release 1.0's outlines, pins, pin order and pin
shapes. What changes for the chip:

- Nothing at the pins or in the register map. A context write to a stream
  whose pop is in flight, or pops while the write waits, now takes effect
  from the stream's next pop, and a read of such a stream returns the
  context after that pop (*Burnet-TXS interface*, section Requests that
  meet).
- Every view of both levels is new at both grades (``make handoff``,
  ``make handoff-1g25``).
- The supply current: the workload draws 213.6 mW in each partition at 1.15
  GHz and 224.1 mW at 1.25 GHz (S32); the top with its six partitions
  draws 1,297.8 mW at 1.15 GHz (S33) and 1,362.6 mW at 1.25 GHz (S34).
- Threshold voltages: at 1.15 GHz no SLVT cell, as released; at 1.25 GHz
  SLVT cells make up 19.2% of the partition's logic and clock cells and
  7.0% of the top's (at most 25% at each level).

Release 1.3
-----------

Release 1.3 mends two faults of departure timing that releases 1.0 to 1.2
have (*Burnet-TXS interface*, section Departure outputs): a busy lane beside
a light stream in another lane of the same port went late for good, and a
word behind a one- or two-cycle stall of ``dep<k>_ready`` left a cycle after
its time with the output free. Both levels are laid out anew from the
mended RTL, which also holds release 1.1's late-departure count, at
1.15 GHz (``make signoff``) and at the 1.25 GHz grade (``make
signoff-1g25``). Each layout keeps release 1.0's outlines, pins, pin order
and pin shapes at both levels, and the grade's ``frozen`` check compares
them with the 1.15 GHz layouts (S25, S27). What changes for the chip:

- Nothing at the pins or in the register map: the ports, their budgets and
  the registers are release 1.1's, ``PORTk_LATE`` included. Software can't
  tell release 1.3 from 1.1 or 1.2 by a register.
- Departures leave on time in cases where the earlier releases let them go
  late (*Burnet-TXS specification*, section Launch queues and the departure
  timing, states when a departure is backlogged).
- Every view of both levels is new at both grades (``make handoff``,
  ``make handoff-1g25``). The partition's ``dep_ready`` now returns one
  launch-queue entry for each pulse, which only the top drives.
- The supply current: the workload draws 213.5 mW in each partition at 1.15
  GHz and 223.4 mW at 1.25 GHz (S25); the top with its six partitions
  draws 1,296.9 mW at 1.15 GHz (S26) and 1,358.9 mW at 1.25 GHz (S27).
- Threshold voltages: at 1.15 GHz no SLVT cell, as released; at 1.25 GHz
  SLVT cells make up 16.0% of the partition's logic and clock cells and
  6.9% of the top's (at most 25% at each level).


Release 1.1
-----------

Release 1.1 changes the top only, by ECO 1 on release 1.0's routed top:
each port gains ``PORTk_LATE`` (0x114 + 0x20k), a count of the departures
that left after their time (*Burnet-TXS interface*, section Late
departures). Software can tell the releases apart by reading
``PORT0_LATE``, which answers with wait states from the core domain in
release 1.1 and reads 0 at once as an unmapped address in release 1.0; the
``ID`` register is unchanged.

Nothing else changes for the chip. The top's pins, their order and shapes,
the outline, the notch, the supply grid and bumps and the partition are
those of release 1.0, which sign-off's ``frozen`` check compares: no
released cell moved, 1,764 released gates that fed only the replaced logic
are gone, and 7,515 cells are new (E23). The detailed routing is new
throughout, since the ECO lays every signal net again, the released ones
along release 1.0's global routes. The new views are the top's: its
netlist, GDS, database, parasitics, abstract and timing views of release
1.1, built by ``make handoff-1.1``; the partition's views are release 1.0's.

.. image:: images/burnet_txs_1.1.png
   :width: 400
   :alt: routed burnet_txs top level of release 1.1

The routed top of release 1.1 (E23, S13).

Release 1.2, the 1.25 GHz grade
-------------------------------

Release 1.2 runs release 1.1's function with the core clock at 800 ps
(1.25 GHz) at SS, 0.63 V, 100 C. Both levels are laid out anew (G06),
inside release 1.0's outlines and with release 1.0's pins, pin order and
pin shapes at both levels, which sign-off's ``frozen`` check compares with
release 1.0's partition and with release 1.1's top (S21). What changes for
the chip:

- The clock: ``core_clk`` at 800 ps, with 26 ps of setup and 8 ps of hold
  uncertainty; ``hclk`` (2.5 ns), the shift clock (10 ns) and every port
  budget stay as released: AHB-Lite 1.1 ns, ``dep<k>`` and
  ``dep<k>_ready`` 350 ps, ``tsu_time`` and ``tsu_start`` 435 ps. The
  top's scan inputs keep half a core period (400 ps) in functional mode,
  and the resets and the bridge's crossings are bounded to one core period.
- The timing and power views: every view of both levels is new (``make
  handoff-1g25``, into ``build/1g25/handoff/``), and the delivered SDC takes
  in the grade's figures, so it stands alone.
- The supply current: the workload draws 223.0 mW in each partition (S21),
  against 212.6 mW at release 1.0; the top's own check reads 1,357.3 mW for
  the top with its six partitions, about 1.94 A at 0.7 V, and a static
  drop of 1.841% (VDD) and 2.122% (VSS) at the top, 0.351% in the
  partition and 2.473% summed. The partition's core grid has M5 straps at
  2.7 um, half release 1.0's pitch; its M6 supply pins and the top's grid,
  straps and bumps are release 1.0's.
- Threshold voltages: SLVT cells make up 18.7% of the partition's logic
  and clock cells and 9.2% of the top's (at most 25% at each level); the
  releases used none. Sign-off's power at TT reads the partition's leakage
  at 4.79 mW (S21) against release 1.0's 4.67 mW (S13).

Hand-off views
--------------

``make handoff`` copies the views of both levels into
``build/handoff/<level>/`` and writes a manifest
(``build/handoff/MANIFEST.tsv``) that names the source and digest of every
file. ``make partition`` builds the partition from RTL to GDS with its
views, ``make gds-burnet_txs`` builds the top on those views, and ``make
signoff`` builds both levels from a clean checkout and signs them off.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/<level>/``
     - Source
   * - Layout database
     - ``<level>.odb``
     - ``build/<level>/final.odb``
   * - GDS
     - ``<level>.gds``
     - ``build/<level>/final.gds``, the top's with the partition's merged in
   * - Netlist
     - ``<level>.v``
     - ``build/<level>/final.v``
   * - SPEF
     - ``<level>.spef``
     - ``build/<level>/final.spef``
   * - LEF abstract
     - ``<level>.lef``
     - ``build/<level>/views/<level>.lef``, the top's cut back to the L
       outline
   * - Liberty, one file a corner
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - ``build/<level>/views/``
   * - SDC, one file a mode
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``constraints/<level>.sdc`` with the mode set

The routed DEF (``build/<level>/final.def``) and the scan chain order
(``build/<level>/scan_chains.tsv``) stay in the build folder.

The kit has one set of extraction rules, so the routed SPEF is the only
parasitic corner. The Liberty views are written with one corner loaded each,
from the constraints without their driving cells, so that the fast view
carries the fast clock-to-output. The top's views time each partition by the
partition's view of the same corner. The SRAM views are typical only, so
timing that passes through the SRAMs is an estimate derated by 10%. The top's
abstract would cover its whole bounding box, so its obstructions are cut back
to the L outline and the notch is checked to be free of shapes
(``notch_check.txt`` beside the abstract).

Outline and notch
-----------------

The top is 728.028 x 450 um, the planned 728 x 450 um box rounded up to the
0.054 um site grid. The time-sync unit's notch is its northeast corner, from
(364.014, 225) um to the die's corner, so it is 364.014 x 225 um and the L
outline covers 245,709 um². The notch's west edge lies on a site boundary,
where the cut rows end. Routing blockages on M1 to M9 and a placement blockage
keep the top out of the notch. The core is inset 1.08 um from the die edge.

Each partition is 165.942 x 186.3 um. Positions in this document are in um
from the top's southwest corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - ``u_port0``
     - 10.032, 10.000
     - R0
     - north
   * - ``u_port1``
     - 187.968, 10.000
     - R0
     - north
   * - ``u_port2``
     - 365.904, 10.000
     - R0
     - north
   * - ``u_port3``
     - 543.840, 10.000
     - R0
     - north
   * - ``u_port4``
     - 10.032, 253.700
     - MX
     - south
   * - ``u_port5``
     - 187.968, 253.700
     - MX
     - south

The three channels of the south row are 11.994 um wide (x 175.974 to
187.968, 353.910 to 365.904 and 531.846 to 543.840). The top's logic strip
lies between the rows, 57.4 um high (y 196.3 to 253.7) west of the notch and
28.7 um high (y 196.3 to 225) under it. Each port's output stage is fenced
in the 10 um margin under the south row beside its channel's mouth, below its
departure pins.

The top uses M1 to M7 for its cells and signals and crosses the partitions
on M7. M8 and M9 carry power only. The partitions use M1 to M6.

The pins on the notch's edges stop 0.1 um inside the top's edge, because the
router keeps that spacing to the notch's routing blockage. A trial with the
pins' ends on the edge (R09) gave 100 router violations, a short and an
end-of-line spacing fault at each of the 50 pins. The chip's router reaches
these pins across the 0.1 um strip from the time-sync unit's side.

Pins by edge
------------

Every pin of the top is 0.6 um long and 0.024 um wide, centred on a routing
track of its layer. The tables give the pin centres in short form. *Pins of
burnet_txs* and *Pins of txs_port*, which ``make pin-table-burnet_txs`` and
``make pin-table-txs_port`` generate from the hand-off abstracts, list every
pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in increasing position
     - Layer
     - Position (um)
   * - West (x 0.3)
     - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to
       ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - M4
     - y 164.988 to 180.012
   * - West (x 0.3)
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hready``,
       ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata``, each bus from bit 0
     - M4
     - y 185.004 to 265.020
   * - Notch west (x 363.614)
     - ``tsu_start``
     - M4
     - y 229.020
   * - Notch west (x 363.614)
     - ``core_clk``, at the notch's inner corner
     - M4
     - y 236.988
   * - Notch south (y 224.6)
     - ``tsu_time[0]`` to ``tsu_time[47]``
     - M5
     - x 368.028 to 404.028
   * - South (y 0.3)
     - the departures in port order, each port as ``dep<k>_data[0]`` to
       ``dep<k>_data[47]``, ``dep<k>_ready``, ``dep<k>_valid``
     - M5
     - see below

.. list-table::
   :header-rows: 1

   * - Port
     - South pins, x (um)
     - Over the margin of
   * - 0
     - 134.556 to 174.972
     - ``u_port0``
   * - 1
     - 188.988 to 229.404
     - ``u_port1``
   * - 2
     - 312.492 to 352.908
     - ``u_port1``
   * - 3
     - 366.924 to 407.388
     - ``u_port2``
   * - 4
     - 490.428 to 530.844
     - ``u_port2``
   * - 5
     - 544.860 to 585.276
     - ``u_port3``

Every signal pin of ``txs_port`` is on its north edge on M5, registered
inside the partition, from x 3.996 to 161.916 um of the partition in this
order from west to east: ``cfg_req``, ``cfg_write``, ``cfg_addr``,
``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``, ``core_rst_n``, ``scan_en``,
``test_mode``, ``scan_in``, ``core_clk``, ``now``, ``dep_valid``,
``dep_ready``, ``dep_data`` and ``scan_out``. The pins of ``u_port0`` to
``u_port3`` therefore lie at y 196.3 and those of the mirrored ``u_port4``
and ``u_port5`` at y 253.7, both on the strip.

The partition's port budget gives the top 60% of the period (520 ps) on each
side of every boundary register, and leaves the partition about 320 ps from
its pin to its first register and from its last register to its pin. In
``shift`` every port has 3.0 ns. The top's own port budgets are given in
*Burnet-TXS interface*, section Top ports.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Clocks
   * - ``core_clk``
     - 869.5 ps (1.15 GHz)
     - 10 ns (100 MHz)
     - everything but the AHB-Lite slave and the fabric side of the bridge
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns (100 MHz)
     - the AHB-Lite slave and the fabric side of the bridge

The two clocks are asynchronous. Every crossing between them is in the top's
configuration bridge, through two-flop synchronizers with held data, and is
bounded to one core period in the constraints. The modes are ``func``
(``scan_en`` and ``test_mode`` at 0) and ``shift`` (both at 1). In ``shift``
the tester drives both clock ports from one scan clock, so the ``hclk`` tree
is delayed to the core registers' mean arrival and hold between the two
clocks is timed. The crossing bounds and the hold exceptions between the
clocks apply in ``func`` only.

Every port budget at both levels counts from the mean clock arrival at the
level's registers, so the insertion delay of the trees is not spent from it.
The top balances its own registers against the partitions' registers at SS,
on the midpoint of each register's early and late arrival, and the budgets
then hold against the top's registers and the partitions' alike. The
partition's views record the mean arrival from its clock pin to its registers
(``txs_port_clock.txt``), which the top's clock tree stage uses.

.. list-table::
   :header-rows: 1

   * - Mean clock arrival
     - SS
     - FF
     - Source
   * - Top's ``core_clk`` registers, after 6 delay buffers at their tree's
       root
     - 533.7 ps
     - not reported
     - R11, clock tree stage
   * - Partitions' ``core_clk`` pins
     - 236.0 ps (235.4 to 237.0 by copy)
     - not reported
     - R11, clock tree stage
   * - Partitions' registers, from their clock pin
     - 305.8 ps
     - not reported
     - S04, partition's views
   * - Partitions' registers in the top, pin and own tree
     - about 541.8 ps
     - not reported
     - R11, clock tree stage
   * - Top's ``hclk`` registers, after 16 delay buffers
     - 542.4 ps
     - not reported
     - R11, clock tree stage
   * - Partition's registers by sign-off, whose constraints keep the clock
       port's driving cell
     - 342.3 ps
     - 191.4 ps
     - S04, sign-off

The routed top's clock report (``build/burnet_txs/reports/final_clock.txt``)
gives ``core_clk`` network latencies from 113.8 ps, at ``u_port5``'s clock
pin, to 576.7 ps, at an output stage flop, taken over both corners of the
session, and ``hclk`` latencies from 256.5 to 557.4 ps. It gives no mean
arrival by corner. The mean arrival at FF of the top's registers and at the
partitions' registers in the top is in none of R11's reports. ``make
timing-reports`` writes it for every mode and corner into
``build/<level>/timing/<mode>_<corner>/latency.txt`` (count, minimum, mean
and maximum late arrival of the port registers, all registers and the
macros), so ``func_ff/latency.txt`` of each level gives it, with
``clocks.txt`` beside it adding the partitions' own trees.

The layout gives the departures 30 ps more output hold than their budget,
because at the fast corner the partitions' registers are clocked up to about
20 ps after the top's output stages.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in the top. All other flip-flops have synchronous resets, and
each partition receives a registered synchronous reset from the top. In
``test_mode`` the synchronizers pass the reset pins straight through. The
minimum lengths below are those of *Burnet-TXS specification*, section
Resets, which also gives the effect of each reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length, with both clocks running
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``hclk`` cycles
   * - ``hresetn``
     - 4 ``hclk`` cycles and 4 ``core_clk`` cycles
   * - Both together
     - the longer of the two

After ``core_rst_n`` each partition clears its heap and context SRAMs for
256 core cycles before it answers a configuration access.

Register map entry points
-------------------------

Software starts from the registers below, at byte offsets on the AHB-Lite
slave (k is the port, 0 to 5). *Burnet-TXS interface*, section Registers,
gives every register and field.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Side
     - Use
   * - 0x008
     - ``BRIDGE_STATUS``
     - fabric
     - bit 0 ``CORE_READY`` is 1 once the core domain is out of reset
   * - 0x010 to 0x01C
     - ``CTX_DATA0`` to ``CTX_DATA3``
     - fabric
     - staging window for one stream's context
   * - 0x020
     - ``CTX_SEL``
     - fabric
     - port, lane and stream of the next context command
   * - 0x024
     - ``CTX_CMD``
     - core
     - 1 writes the staged context, 2 reads it back into the window
   * - 0x100 + 0x20k, 0x104 + 0x20k
     - ``PORTk_START_LO``, ``PORTk_START_HI``
     - fabric
     - start time of the next arming, 48 bits
   * - 0x108 + 0x20k
     - ``PORTk_CMD``
     - core
     - bit 0 ``ARM`` arms the port with the start time
   * - 0x10C + 0x20k
     - ``PORTk_STATUS``
     - core
     - ``ARMING``, ``OVERRUN`` and ``ARMED``
   * - 0x110 + 0x20k
     - ``PORTk_COUNT``
     - core
     - departures transferred at ``dep<k>``
   * - 0x114 + 0x20k
     - ``PORTk_LATE``
     - core
     - departures transferred after their time, from release 1.1 on

A core-side register answers after wait states, and with ERROR while the
core domain is in reset. In normal operation software therefore waits for
``CORE_READY``, writes each stream's context through the staging window,
``CTX_SEL`` and ``CTX_CMD``, writes a port's start time, arms the port with
``PORTk_CMD`` and polls ``PORTk_STATUS`` until ``ARMING`` is 0. The timebase
has no register. It is loaded only at the pins, with ``tsu_time`` and
``tsu_start``.

Scan
----

Each level has eight chains, stitched after a first placement in slices of
the die from west to east. The flops are ASAP7 scan flops with an inverting
output, so the data inverts at every flop. The four reset synchronizer flops
have an asynchronous reset and no scan twin, so each takes its scan data
through an AND-OR multiplexer on ``scan_en``. A synchronizer's two stages are
neighbours in their chain, first stage first.

Chain k of the top runs from ``scan_in[k]`` through the top's ``core_clk``
flops, a lockup latch, the top's ``hclk`` flops, a lockup latch, and then
chain k of ``u_port0`` to ``u_port5`` in port order, each followed by a
lockup latch on ``core_clk``, to ``scan_out[k]``. Every top chain therefore
holds eight lockup latches. The latches (DLLx1, open while their clock is
low) take the data half a cycle after it was launched, so the skew between
the top's tree and a partition's own tree can't break hold, and they add no
shift cycle. The partition has one clock and no lockup latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top ``core_clk`` flops
     - Top ``hclk`` flops
     - Partition flops, each copy
     - Shift length through the top
   * - 0
     - 1,558
     - 83
     - 1,122
     - 8,373
   * - 1
     - 1,558
     - 82
     - 1,122
     - 8,372
   * - 2
     - 1,558
     - 83
     - 1,122
     - 8,373
   * - 3
     - 1,557
     - 82
     - 1,122
     - 8,371
   * - 4
     - 1,557
     - 82
     - 1,122
     - 8,371
   * - 5
     - 1,558
     - 82
     - 1,122
     - 8,372
   * - 6
     - 1,557
     - 82
     - 1,122
     - 8,371
   * - 7
     - 1,558
     - 85
     - 1,123
     - 8,381

The counts are those of R11 and S04 (``scan_chains.tsv`` of each level). The
top holds 13,122 scan flops of its own and each partition 8,977.

``scan_en`` and ``test_mode`` go from the top's pins straight to every
partition. ``scan_en`` selects the scan data and drives the clock gates'
test enables. ``test_mode`` passes the reset pins straight through the
synchronizers. The chip ties both low outside test. In ``func`` the last
lockup latch drives ``scan_out`` from the falling edge of ``core_clk``, so
the top leaves 100 ps outside for it, and the chip's test multiplexer passes
``scan_out`` only in test.

Power
-----

The rails are VDD and VSS, and every drop below is a share of the 0.7 V
supply. The partition's grid uses M1, M2, M5 and M6 and brings both rails to
M6 pin straps across its whole core width (34 VDD and 35 VSS straps,
0.288 um wide and 163.8 um long). The top's grid feeds its own cells on M5
and M6, lands M7 on the partitions' M6 pins, and carries both rails on M8
and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each rail (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails at both levels
   * - M5
     - 0.12
     - 5.4
     - cells at both levels
   * - M6
     - 0.288
     - 5.4
     - the top's cells, and the partition's supply pins
   * - M7
     - 0.544
     - 10.8
     - the top, across the partitions onto their M6 pins
   * - M8, M9
     - 2.0
     - 14, VDD and VSS 7 apart
     - the top, under the bumps

Each rail's bumps stand on a 35 um lattice, the VSS lattice offset from the
VDD lattice by half a pitch in both axes, so no two bumps are closer than
24.7 um. Each bump has a 16 um pad that feeds every M9 strap of its rail
under it at points 2 um apart. The sign-off command takes these points as its
feed points from ``signoff/burnet_txs.bumps.toml``, which ``make bumps``
generates from the top's placed DEF.

.. list-table::
   :header-rows: 1

   * - Rail
     - First bump (um)
     - Bumps
   * - VDD
     - 17.5, 17.5
     - 196
   * - VSS
     - 35, 35
     - 180

The 3% static drop is shared as 0.75% inside the partitions and 2.25% at the
top. The workload draws 1,290.8 mW in R11, 212.65 mW in each partition and
14.9 mW in the top's own cells. The top's drop is measured by the project's
own check (``make ir-top``), which spreads each partition's current evenly
over its supply straps and takes the top's power from its own workload run on
the routed netlist.

.. list-table::
   :header-rows: 1

   * - Drop
     - Share
     - Measured
     - Run
   * - Partition
     - 0.75%
     - 0.62% (4.34 mV)
     - S04, sign-off
   * - Top, VDD
     - 2.25%
     - 1.76% (12.28 mV, at ``u_port3``)
     - R11, own check
   * - Top, VSS
     - 2.25%
     - 2.02% (14.14 mV, at ``u_port0``)
     - R11, own check
   * - Sum of both levels
     - 3%
     - 2.64%
     - R11, own check

The worst VSS drop lies at the south edge, where the first VSS bump row is
35 um in, against 17.5 um for VDD.

The sign-off command's own ``ir`` check at the top stands as a tool row in
``signoff/pending``, because its drop analysis draws a hardened block's whole
current at one node in the middle of each supply pin shape, and each
partition's 212.6 mW then runs along 0.288 um straps to its centre line,
which no cell of the partition does. It read 12.6% (VDD) and 12.2% (VSS) on
the R06 grid (S06), and 1.0% instead of 9.5% on the R08 trial grid once only
the partitions' pins were cut into pieces (R10), and 8.4% (VDD) and 7.3% (VSS)
on the R11 grid (S08, and again in S10 at release 1.0).

Timing exceptions
-----------------

Each exception in the constraints carries its reason beside it. Two need a
proof, because they lie inside one clock:

.. list-table::
   :header-rows: 1

   * - Exception
     - Proof
   * - In ``func``, no path from ``core_clk`` through the partitions'
       ``scan_in`` pins (the link into ``u_port0`` from the top's ``hclk``
       segment keeps the crossing's bound)
     - The partition's sign-off equivalence check, last passed in S09,
       proves its final netlist equal to its RTL with ``scan_en`` at 0, and
       the RTL never reads ``scan_in``, so no register or output of a
       partition depends on it in that mode.
   * - In ``func``, the reset inputs are bounded by one core period only up to
       their synchronizers
     - The synchronizers release the resets synchronously, and the sign-off
       crossing check confirms that the raw resets reach only those chains.
       In ``shift``, ``test_mode`` passes the pins to the registers, and they
       are bounded by one shift period, since the tester changes them only
       between shifts.

Known limits
------------

Loading the timebase with an earlier time while a port is armed voids that
port's order and on-time release until it is armed again (*Burnet-TXS
interface*, section Requests that meet). Only 32-bit AHB-Lite transfers are
supported.

Items not signed off
--------------------

No level of release 1.5 is signed off. Each partition's sign-off run
failed on ``mutants`` alone (S37), whose bars the testbench then met with
the function checks run again (S39), so no single run shows every check.
Neither top can be signed off while the sign-off command's ``ir`` row
stands; every check of layout, timing, power and rules passed at both
grades (S38), and the function checks pass on the committed testbench
(S39) but for the grade top's mutants, one short of the first bar. The project's own checks pass at both grades (R22).
The release bars were not run on release 1.5. Release 1.5 goes out with
the ``ir`` item open, as every earlier release did.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Reason
   * - Static IR drop by the sign-off command
     - top, both grades
     - A tool row, for the reason given under Power: it read 8.44% (VDD) and
       7.35% (VSS) at 1.15 GHz and 8.84% and 7.70% at 1.25 GHz (S38), each
       at a partition's exact centre. The project's own check stands in and
       meets the top's share and the sum: 2.033% and 2.366% at 1.15 GHz,
       2.134% and 2.485% at 1.25 GHz.
   * - Mutants in one sign-off run
     - both levels, both grades
     - S37 and S38 ran the testbench of commit 11a4034, which caught 25 of
       30 drawn mutants; S39 ran the function checks again on the committed
       testbench, which meets the bars at both partitions and the 1.15 GHz
       top; the grade's top stays one short of the first bar (25 of 30).
