R11: M8 and M9 on a 14 um pitch, bumps with their pads
=====================================================

R10 put the top's drop in M7 and M8 between feeds 35 um apart. Since M8 and
M9 carry no signals, both now run each rail at their widest (2.0 um) on a
14 um pitch, VDD and VSS 7 um apart, instead of 1.6 um on 35 um. M7 keeps
its 10.8 um pitch, so the top's routing is unchanged. The bumps stay on a
35 um lattice for each rail, with the VSS lattice offset by half a pitch in
both axes, so that no two bumps stand closer than 24.7 um. Each bump's 16 um
pad feeds every strap of its rail under it, at points 2 um apart, and
``make bumps`` writes them from the grid (196 VDD and 180 VSS bumps). The rest
of the flow is R07's.

.. code-block:: text

   top VDD: worst drop 12.28 mV (1.755%) at u_port3 (547.6200, 114.5770) over 1286009 pins
   top VSS: worst drop 14.14 mV (2.020%) at u_port0 (174.0030, 11.5930) over 1286195 pins
   partition: worst drop 4.34 mV (0.620%) from sign-off
   PASS top: 2.020% of the supply, budget 2.25%
   PASS partition: 0.620% of the supply, budget 0.75%
   PASS sum of both levels: 2.639% of the supply, budget 3.0%

.. list-table::
   :header-rows: 1

   * - Figure (own check, ``make ir-top``)
     - R07 grid
     - R11 grid
   * - Top, VDD and VSS
     - 4.35%, 4.61%
     - 1.76%, 2.02%
   * - Sum of both levels
     - 5.2%
     - 2.64%
   * - Flow setup at SS, hold at FF
     - met, +20.0 ps
     - met, +20.1 ps
   * - Router violations
     - 0
     - 0

The worst VSS drop lies at the south edge, where the first VSS bump row is
35 um in, against 17.5 um for VDD. A trial with both layers on a 7 um pitch
stopped in the clock-tree stage, whose balancing found no register under the
core clock's root, and was not taken further because the 14 um pitch meets
the budget. Sign-off's own ``ir`` has not yet run on this grid.
