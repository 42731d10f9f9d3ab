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
   * - SLVT share of each level's own logic and clock cells
       (scripts/slvt_share.py, counting since the grade's work)
     - release 1.0's routed partition with 30% of its logic and clock cells
       renamed to their SLVT twins: 12,786 of 42,620, with 288,675 fill
       and 4,247 tap cells beside them; the earlier count, over every
       component, read 3.8% and passed
     - "SLVT 30.0% of 42620 logic and clock cells (limit 25%); left out:
       fill 288675, macros and partitions 36, tap 4247", exit 1
   * - Flow results (scripts/flow_results.py)
     - the top placed at -50.3 ps with no pending row
     - exit 1, naming the missing row
   * - Reset checks (tools/reset_checks.sh)
     - the X-check bench written for the earlier reset behaviour of the slave
     - exit 1
   * - Reset checks, the X-check runs in four states
       (tools/reset_checks.sh)
     - a scratch copy of the RTL whose port 0 output stage keeps its slot
       count through reset; the script before this change passed it, 15
       passed
     - "dep0_valid is x" first at 17.835 ns, BENCH FAIL (1380 errors) in
       each of the three X-check runs; 12 passed, 3 failed, exit 1
   * - X-check bench, departure data (tb/reset_xcheck_tb.sv)
     - ``+fault=dep_data``: bit 20 of ``dep2_data`` forced to X for one
       core cycle while ``dep2_valid`` is 1
     - "dep2_data is a2e000X04912 with dep2_valid at 1" at 4086.825 ns,
       BENCH FAIL (1 errors); on the synthesized netlists 5 errors, since
       there the forced net is also the pin register's output, which holds
       the X until the word is taken
   * - X-check bench, register reads
     - ``+fault=register``: bit 9 of ``ahb_hrdata`` forced to X in the
       read of ``PORT3_START_HI`` after power-up; ``+fault=register_value``:
       bit 0 forced to 1 in the read of ``PORT5_COUNT``
     - "PORT3_START_HI reads 0x00000X00 after power-up, expected 0x00000000
       on bits 0xffffffff"; "PORT5_COUNT reads 0x00000001 after power-up,
       expected 0x00000000 on bits 0xffffffff"; BENCH FAIL (1 errors) each
   * - X-check bench, the first edges of a later reset
     - ``+fault=reset_edge``: ``dep4_valid`` forced to X across the first
       edge of the core reset alone; ``+fault=fabric_edge``: ``ahb_hresp``
       across the first edge of the fabric reset alone
     - "dep4_valid is x at edge 1 of core_rst_n"; "ahb_hresp is x at edge 1
       of hresetn"; BENCH FAIL (1 errors) each, in the RTL and on the
       synthesized netlists; a copy of the bench with the earlier rules for
       the first edges passed both
   * - Gate-level X-check (tools/reset_xcheck_gates.sh)
     - a copy of the top's synthesized netlist in which
       ``u_ahb_slave.ready_reg`` takes its next state through copies of the
       five gates before its D pin that read the fabric reset, with the
       reset tied inactive; the RTL with the same register outside its
       reset ran through the reset checks
     - "ahb_hreadyout is x at edge 3 of hresetn" at 7.150 ns in each of
       the three seeds, 0 passed, 3 failed, exit 1; the RTL copy's three
       X-check runs gave BENCH PASS, and its two-state reset runs failed 9 of
       12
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
   * - Release cycle in the top-level testbench
     - port 2's sampled valid, data and ready delayed by one cycle in a
       scratch copy of the bench
     - workload: BENCH FAIL, 14 words late by 1 (first port 2 lane 0
       stream 0 due 0x123400135e4, seen at 0x123400135e5); random: 8 words
       late by 1
   * - Flat timing with the ports judged (scripts/flat_timing.py)
     - the R06 layout, whose top registers were clocked 24 ps before the
       partitions'
     - all paths: setup -23.6 ps at SS and hold -28.7 ps at FF; the trial
       of the new clock balance still read -18.0 ps of hold at FF, 30
       passed, 2 failed, exit 1
   * - Timing report summary (scripts/timing_summary.py)
     - copies of the partition's reports: a row with extra text, a missing
       corner folder, an error line in a session log, a session of another
       corner, and a wrong level
     - "unparsed line", then all three faults listed, then the level
       mismatch; exit 1 each time
   * - Pin tables (scripts/pin_table.py)
     - the partition's order with cfg_rdata ahead of cfg_ack; a copy of the
       top's LEF with dep0_valid and dep5_valid swapped
     - "north edge, pin 51 from the west is cfg_ack, the order gives
       cfg_rdata[0]"; "south edge out of port order: port 1 after port 5";
       exit 1
   * - Notch of the top's abstract (scripts/notch_lef.py --check)
     - the abstract as the writer gives it, one rectangle a layer over the
       bounding box
     - 13 obstructions in the notch, exit 1

Equivalence of the routed netlists
----------------------------------

The proofs of ``make equiv-txs_port`` and ``make equiv-burnet_txs`` were run
on copies of the release 1.0 routed netlists in which exactly one gate before
a register's D pin was turned into the other function of its pair, at the
same drive. ``make equiv-fail-txs_port`` and ``make equiv-fail-burnet_txs``
write these copies and rerun the proofs, and pass only when the second job
(routed against synthesized netlist) fails at the changed register. In both
copies the first job (RTL against synthesized netlist) still passed, since
it does not read the routed netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Changed gate
     - Reported
     - Result
   * - ``txs_port``
     - ``_48961_``, AND2x2_ASAP7_75t_R turned into OR2x2_ASAP7_75t_R,
       whose only reader is the D pin of ``u_config.ctx_req_reg[2]``
     - one point that differs, the data of ``u_config.ctx_req_reg[2]``,
       1 against 0; first suspect ``_48961_``
     - exit 2 (no answer) after 9.3 s; the proof target would fail
   * - ``burnet_txs``
     - ``_33478_``, NAND2x1_ASAP7_75t_R turned into NOR2x1_ASAP7_75t_R,
       before the D pin of ``u_bridge_core.step_rdata[3]``
     - 13 points that differ, the reason naming the data of
       ``u_bridge_core.step_rdata[3]``; first suspect ``_33478_``
     - exit 2 (no answer) after 17.2 s; the proof target would fail

Neither copy ended as exit 1 (a difference). Once a difference is found the
checker counts the copies of clock gates as registers without partner, so a
real fault in the routed netlist ends as no answer, and the proof target
fails on every exit but 0. At the top, 12 of the 13 points are registers of
the AHB slave and the bridge that the checker then paired by behaviour
rather than by name. The lines that the checker printed are quoted in
Tools, section Equivalence.

ECO 1's own checks
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make equiv-eco1``, the ECO's routed netlist against the patched RTL
     - E13's routed netlist, whose slave kept the released next state of
       ``ready_reg`` (``runs/e01_eco1_layout.rst``)
     - the point ``u_ahb_slave.ready_reg`` differs, exit 2; the target
       failed
   * - The ECO's proof of changed points (``scripts/eco_cone.py``)
     - the same two netlists, with the proof as E13 ran it
     - the proof missed ``ready_reg`` and ``response_reg``; a SAT run of the
       single point showed it unequal, and the corrected proof finds both
   * - ``make eco-frozen-check``
     - the list of removed cells with one name left out
     - "does not list the 1763 cells that the ECO step removed", exit 1
   * - ``scripts/eco_tree.py``
     - the RTL patch with one context line changed
     - "10_rtl.patch does not apply", 1 of 9 hunks failed, exit 1; with the
       patch tool's default fuzz it had applied
   * - Testbench runs outside sign-off's bench (``tools/bench_runs.sh``)
     - the RTL before the departure-path mend (commit 583d269's ``rtl/``)
     - ``busy_lane`` with three and with seven busy streams, and
       ``ready_stall`` with one and two stalled edges, fail with 7,533,
       22,452, 1 and 1 errors; "0 passed, 4 failed", exit 1
   * - The ``paced`` run's exact-cycle judge
     - draws loosened past the specification's counts (``+paced_lane=11``
       seed 7, ``+paced_lane=12`` seed 11, ``+paced_lane=16
       +paced_port=32`` seed 1)
     - 17, 29 and 874 words after their time, BENCH FAIL each
   * - The testbench's judge by the definition of a backlogged departure
       (``+judge_backlog``)
     - the ``recovery`` run judged without the definition's last clause
       (``+judge_backlog_without_recovery``)
     - "lane 2 stream 60 due S + 14432 presented at S + 14433 in cycle
       16825, 1 tick late and not backlogged", BENCH FAIL (1 errors)
   * - The bridge mutant proofs (``make formal``)
     - the response compared in every cycle, not only where the fabric side
       takes it (task ``word1_always``, run in every call and expected to
       fail); a second mutant that drops the write of word 1 altogether; a
       mutant that loads the inverted port in place of the held one
     - a failed assertion at step 10, step 14 and step 4 of the proof
   * - The ``resync`` run (bench runs outside sign-off's bench)
     - a copy of the RTL with bit 39 of the launch queues' timebase copy
       set at each load without a carry (top mutant 109)
     - "departure due at 0x1235000004 not presented by 0x1235000004 with
       the output free", BENCH FAIL (12 errors); the RTL passes
   * - The context-access runs (``context_reads``, ``context_writes``,
       ``context_two_streams``)
     - release 1.3's RTL, whose lane held the stream of a waiting access
     - "lane 0 stream 5 due S + 7280 presented at S + 7281 in cycle 9625, 1
       tick late and not backlogged" after 22 reads, and the like after 64
       writes and after 36, 51 and 62 reads of the pair, BENCH FAIL each
   * - ``context_idle``, ``context_gap_change`` and ``context_withhold``
     - copies of the mended RTL with one fault each: an access that takes
       the next slot whatever its candidate, a join to any stream's pop, a
       joined write dropped, no withholding, the wait count at half rate,
       the 8-cycle rule removed
     - a word 2 ticks late; a transfer still waiting after 600 cycles;
       "gap 18 written over 8 ... the new gap never seen"; a transfer still
       waiting; "context read took 34 wait states, 33 allowed"; "first
       context read of a round took 29 wait states, 28 allowed"; BENCH FAIL
       each
   * - The model's read judging after a completed write
     - the extended ``context_idle`` run on the model before the write log
     - "context read 0x01fce2c5...079a, model allows 0x0100...0008", BENCH
       FAIL (77 errors)
   * - The ``config`` run's joined accesses in every lane
     - a copy of the RTL with the join register stuck at 0 in port 5's lane
       2, and in turn in each of the 18 lanes
     - "transfer to 0x0024 still waiting after 600 cycles", BENCH FAIL in
       each; the run before the extension passed the first copy
   * - The gap-8 runs (``gap8_between``, ``gap8_access``)
     - release 1.4's RTL, and the lane RTL of releases 1.0, 1.2 and 1.3
     - "lane 0 stream 23 due S + 268 presented at S + 269 in cycle 2969, 1
       tick late and not backlogged" (between), "lane 0 stream 5 due S +
       13752 ... 1 tick late and not backlogged" after 109 reads (access),
       and the like with writes, BENCH FAIL each; the controls pass
   * - ``gap8_random`` (bench runs outside sign-off's bench)
     - release 1.4's lane RTL, and two earlier forms of the mend
     - seeds 39, 51 and 79 fail on release 1.4's lanes, and seeds 11, 43,
       78 and 94 on those and on the first form (commit 8a795aa), "1 tick
       late and not backlogged"; seed 176 fails at both periods on a form
       that popped from second place with a four-entry output queue
   * - Listed runs in ``tools/bench_runs.sh``
     - ``signoff/pending`` still listing the four ``gap8_random`` seeds
       after the mend that passes them
     - "FAIL test-gap8_random_seed-11_judge_backlog passes but is listed",
       and the same for seeds 43, 78 and 94
   * - The ``random`` run's gap-8 rounds (sign-off's bench)
     - copies of the RTL with the ``queue_jump`` condition or the reset
       of ``head_fresh`` mutated (sign-off's mutation check)
     - partition mutants 2, 90, 93 and 101 and top mutant 16 caught, each
       as a word a tick late and not backlogged in a lane's round
