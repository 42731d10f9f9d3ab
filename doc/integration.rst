Burnet-TXS integration notes
============================

Burnet-TXS is delivered as the top level ``burnet_txs`` with six placed copies
of the hardened partition ``txs_port``. The chip places the top in the L
outline around its time-sync unit, feeds the supplies at bumps over the top's
M8 and M9 straps, and connects the AHB-Lite slave, the time-sync unit's
timebase and the six frame builders.

Hand-off views
--------------

``make handoff`` builds every view below at both levels into
``build/handoff/<level>/`` with a manifest (``MANIFEST.tsv``) that names the
make target of each. The top's LEF there is cut back to the L outline, with
the notch free of shapes. ``make partition`` builds the partition from RTL to
GDS and writes its views.
``make gds-burnet_txs`` builds the top on those views, and ``make signoff``
builds both levels from a clean checkout and signs them off.

.. list-table::
   :header-rows: 1

   * - View
     - Partition
     - Top
   * - Netlist
     - ``build/txs_port/final.v``
     - ``build/burnet_txs/final.v``
   * - Layout (DEF)
     - ``build/txs_port/final.def``
     - ``build/burnet_txs/final.def``
   * - GDS
     - ``build/txs_port/final.gds``
     - ``build/burnet_txs/final.gds``, the partition's merged in
   * - LEF abstract
     - ``build/txs_port/views/txs_port.lef``
     -
   * - Liberty, one file a corner (SS, TT, FF)
     - ``build/txs_port/views/txs_port_{ss,tt,ff}.lib``
     -
   * - SPEF
     - ``build/txs_port/final.spef``
     - ``build/burnet_txs/final.spef``
   * - SDC, by mode
     - ``constraints/txs_port.sdc``
     - ``constraints/burnet_txs.sdc``
   * - Scan chain order
     - ``build/txs_port/scan_chains.tsv``
     - ``build/burnet_txs/scan_chains.tsv``

The Liberty views are written with one corner loaded each, from the
constraints without their driving cells, so that the fast view carries the
fast clock-to-output. The SRAM views are typical only, so timing that passes
through the SRAMs is an estimate derated by 10%.

Partition pins
--------------

Every signal pin of ``txs_port`` is on its north edge, registered inside the
partition, in this order from west to east: ``cfg_req``, ``cfg_write``,
``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``, ``core_rst_n``,
``scan_en``, ``test_mode``, ``scan_in``, ``core_clk``, ``now``,
``dep_valid``, ``dep_ready``, ``dep_data`` and ``scan_out``. Partitions 4
and 5 are mirrored (MX), so their pins face south onto the top's strip.

The partition's port budget gives the top 60% of the period (520 ps) on each
side of every boundary register, counted from the mean clock arrival, and
leaves the partition about 320 ps from pin to its first register and from its
last register to the pin. In ``shift`` every port has 3.0 ns.

Clocks, resets and modes
------------------------

``core_clk`` (1.15 GHz) and ``hclk`` (400 MHz) are asynchronous. Every
crossing between them is in the top's configuration bridge, through two-flop
synchronizers with held data, and is bounded to one core period in the
constraints. The resets are asserted asynchronously and released through the
top's synchronizers, with the minimum lengths of *Burnet-TXS specification*,
section Resets. ``test_mode`` passes the reset pins straight through the
synchronizers, and ``scan_en`` drives the clock gates' test enables. The
modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (both
at 1, both clocks at 100 MHz).

Both levels' registers are clocked together. The top's core registers are
balanced at the slow corner on the mean of their early and late arrivals
against the partitions' registers, whose mean latency from their clock pin
each partition's views record (``txs_port_clock.txt``, 305.8 ps at SS). Port
budgets count from that mean, so they hold against the top's registers and
against the partitions' alike. In ``shift`` the tester drives both clock
ports from one scan clock, so the ``hclk`` tree is delayed to the core
registers' mean and hold between the two clocks is timed. The crossing
bounds and the hold exceptions between the clocks apply in ``func`` only.
The layout gives the departures 30 ps more output hold than their budget,
because at the fast corner the partitions' registers are clocked up to about
20 ps after the top's output stages.

Scan
----

Each level has eight chains, stitched after a first placement in slices of
the die from west to east. The flops are ASAP7 scan flops with an inverting
output, so the data inverts at every flop. The four reset synchronizer flops
have an asynchronous reset and no scan twin, so each takes its scan data
through an AND-OR multiplexer on ``scan_en``. A synchronizer's two stages are
neighbours in their chain, first stage first.

Chain ``k`` of the top runs from ``scan_in[k]`` through the top's
``core_clk`` flops, a lockup latch, the top's ``hclk`` flops, a lockup latch,
and then
chain ``k`` of ``u_port0`` to ``u_port5`` in port order, each followed by a
lockup latch, to ``scan_out[k]``. The lockup latches (DLLx1, open while their
clock is low) take the data half a cycle after it was launched, so the skew
between the top's tree and a partition's own tree can't break hold, and they
add no shift cycle. The order of every chain is written to
``build/<level>/scan_chains.tsv``.

In ``func``, the last lockup latch drives ``scan_out`` from the falling edge
of ``core_clk``, so the top leaves 100 ps outside for it. The chip's test
multiplexer passes ``scan_out`` only in test.

Supplies
--------

The partition's grid uses M1 to M6 and brings VDD and VSS to M6 pin shapes
across the whole partition, which the top joins from M7. The top's grid runs
M8 and M9 straps under the supply bumps, about 35 um apart for each rail. The
3% static drop is shared as 0.75% inside the partitions and 2.25% at the top.
The partition drops 0.62% on its own. At the top, with the workload's
1,291 mW, the drop reaches 12.6% (VDD) and 12.2% (VSS) at the partitions'
supply pins, so the top's grid over the partitions does not yet meet its
share and the top is not signed off.

Known limits
------------

Loading the timebase with an earlier time while a port is armed voids that
port's order and on-time release until it is armed again (*Burnet-TXS
interface*, section Requests that meet). Only 32-bit AHB-Lite transfers are
supported.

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
     - The partition's sign-off RTL check (runs S01 and S02) proves its final netlist
       equal to its RTL with ``scan_en`` at 0, and the RTL never reads
       ``scan_in``, so no register or output of a partition depends on it in
       that mode.
   * - In ``func``, the reset inputs are bounded by one core period only up to
       their synchronizers
     - The synchronizers release the resets synchronously, and the sign-off
       crossing check confirms that the raw resets reach only those chains.
       In ``shift``, ``test_mode`` passes the pins to the registers, and they
       are bounded by one shift period, since the tester changes them only
       between shifts.
