Own checks seen to fail
=======================

Each of the project's own checks was run once on a bad input to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Floorplan (scripts/check_floorplan.py)
     - placed DEFs edited by hand: one context SRAM turned from MY to R180,
       and u_port1 moved 2 um east
     - 22 passed, 5 failed (macro orientation, macro columns, a 13.96 um
       channel, keep-outs, departure pin order), exit 1
   * - SLVT share (scripts/slvt_share.py)
     - the partition's netlist with every cell renamed to its SLVT twin
     - SLVT 100% against 25%, exit 1
   * - Flow results (scripts/flow_results.py)
     - the top placed at -50.3 ps with no pending row
     - exit 1, naming the missing row
   * - Reset checks (tools/reset_checks.sh)
     - the X-check bench written for the earlier reset behaviour of the slave
     - exit 1
   * - Scan shift simulation (scripts/scan_shift.py)
     - a copy of the partition's routed netlist with the scan input of one
       flop of chain 3 reconnected to the flop before its neighbour, and a
       copy with that scan input tied low
     - chain 3: length 1121 against 1122 and the wrong polarity (1203
       mismatches), then no length found (1181 mismatches); 7 passed,
       1 failed, exit 1 both times
   * - Flat timing (scripts/flat_timing.py)
     - the partition's constraints with the period cut to 700 ps, and the
       top's SPEF left out
     - setup -158.74 ps at SS and -15.13 ps at FF, 3 passed, 10 failed;
       then "missing input", 0 passed, 1 failed; exit 1 both times
   * - Floorplan, the top's scan chains (scripts/check_floorplan.py)
     - the top's chain file with the lockup latch after u_port1 left out
       of chain 0
     - gaps in chain 0, 7 lockup latches, u_port1 left and u_port2 entered
       without a latch, one latch on no chain; 30 passed, 1 failed, exit 1
   * - Gate-level runs of the top (scripts/gate_sim.py)
     - the top's synthesized netlist with ``ahb_hready`` rewired to
       ``ahb_hwrite``
     - test=arm: CORE_READY never rose, ID and CONFIG reads wrong, 26
       errors; 0 passed, 1 failed, exit 1
