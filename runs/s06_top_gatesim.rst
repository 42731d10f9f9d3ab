S06: the top's gate-level simulation, power and IR drop
=======================================================

Sign-off's gate-level simulation of the top's synthesized and routed
netlists had failed 20 of 24 runs (S03), while the RTL and the project's own
gate-level runs with the kit's cell models passed. A traced rebuild of the
failing run (config, random start, seed 1) showed the first divergence at
``u_ahb_slave.op_reg[0]`` at 1,329.45 ns: a context write was decoded as a
read. The net feeding it (``_35829_``, an OR of terms of ``ahb_hwdata`` alone)
held its value from time zero. Every combinational cell expression in the
model was checked exhaustively against its Liberty function, and every
flip-flop against its connections, with no difference.

In the simulator's generated model that net was assigned only in the settle
code run at time zero. A reduction to about 70 lines showed the trigger: an
input written only by class code through a virtual interface, together with
any delay of variable length in the model (the bench's clock half period
from ``+period_ns`` is one). With a constant delay, or with the process that
sets the pins at time zero left able to suspend, the logic is evaluated in
the active region. The bench now ends that process with ``#0``, which changes
no value or time.

.. code-block:: text

   PASS  power        4 of 4 items passed, 330 s
   PASS  gatesim      24 of 24 items passed, 379 s
   OPEN  ir           0 of 2 items passed, 747 s
     fail drop/VDD: 12.649 % (at most 2.25), 88.5 mV at u_port5 (270.939, 348.923)
     fail drop/VSS: 12.203 % (at most 2.25), 85.4 mV at u_port2 (448.875, 103.393)
   figures: power_mw=1290.7

.. list-table::
   :header-rows: 1

   * - Check
     - S03 (before)
     - S06 (after)
   * - gatesim
     - 4 of 24 runs pass
     - 24 of 24
   * - power
     - not measured
     - 1,290.7 mW (six partitions at 212.6 mW each)
   * - IR drop, VDD and VSS
     - not measured
     - 12.6% and 12.2%, against 2.25%

The drop is a real miss of the top's grid. Nearly all the current is drawn
by the partitions, and it reaches their M6 supply pins through the top's M7
straps (0.544 um on a 10.8 um pitch) from M8 and M9 straps on a 35 um pitch.
The grid over the partitions has not been reworked. With the partition's own
0.62%, the sum of both levels is about 13.3% against 3%.

S06 ran on the R06 layout (commit 111b61b) with the bench change applied, for
gatesim, power and ir only.
