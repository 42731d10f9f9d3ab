S31 to S35 release 1.4 at both grades
=====================================

The sign-off command ran on R19's layouts in the working build folder, with
the RTL of 6c1b48d and the testbench and model of 8c4808d: first on both
partitions without ``--record`` (S31), then on both partitions and both
tops with ``--record`` (S32 to S34), since the context-access mend moved the
figures that ``runs/signoff.csv`` holds. The grade's top is R20's third
layout, from the constraints of 6b46e1b.

The partitions: SIGNOFF PASS
----------------------------

S31 passed every check of both partitions but ``record``, which compares
the figures with the record of release 1.3: the 1.15 GHz partition's wire
length fell 3.2% and the grade's setup slack from 33.0 ps to 0.9 ps, beyond
the 2% and 16 ps that the check allows. With ``--record`` both read
SIGNOFF PASS (S32), with the same figures:

.. code-block:: text

   figures: bench_port_mdeps=596 synth_cells=34993 power_mw=213.6 period_ns=0.8695
            setup_slack_ns=0.014648 hold_slack_ns=0.012189 wire_length_um=5.0554e+05
   SIGNOFF PASS txs_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   figures: bench_port_mdeps=647.8 synth_cells=34395 power_mw=224.13 period_ns=0.8
            setup_slack_ns=0.000879 hold_slack_ns=0.011845 wire_length_um=5.0186e+05
   SIGNOFF PASS txs_port_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txs_port`` (1.3, S25)
     - ``txs_port_1g25`` (1.3, S25)
   * - Setup at SS
     - +14.6 ps (+25.1), ``cfg_req`` to the request register
     - +0.9 ps (+33.0), ``cfg_req`` to the request register
   * - Hold at FF
     - +12.2 ps (+13.2)
     - +11.8 ps (+12.2)
   * - Port skew at SS
     - 21.9 ps of 43.5
     - 22.9 ps of 40
   * - Static IR drop
     - 0.621% (0.577%)
     - 0.351% (0.351%)
   * - Workload power
     - 213.6 mW (213.5)
     - 224.1 mW (223.4)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The grade's setup margin is the least of any check that passes: the input
path from ``cfg_req``, whose budget counts from the mean clock arrival, ends
0.9 ps inside it, and the project's flat check of the partition alone reads
it 2.79 ps short (R20). The partition's mutant survivors are 90 and 96 at
both grades; 14, the access-open flag's reset inverted, is now caught.

The 1.15 GHz top: every check but ``levels`` and ``ir``
--------------------------------------------------------

S33 read SIGNOFF FAIL with 27 checks passing, ``ir`` open as its tool row,
and ``levels`` failed, because it judged the partition's report of S31,
which sat in the partition's report folder while S32 wrote its own apart.
With S32's report in place, ``levels`` alone passed (S35). S33 ran no check
of the partition's layout again, so its other figures stand.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail txs_port: build/signoff/txs_port/report.json says FAIL
   SIGNOFF FAIL burnet_txs (not signed off): 27 passed; failed: levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  levels       1 of 1 items passed, 46 s      (S35)

The top's setup meets (the lockup latches borrow at 0 ps, outputs +108.3
ps), hold at FF is +14.8 ps from ``dep1_ready``, port skew 34.7 ps of 43.5,
clock slew 33.0 ps, workload power 1,297.8 mW, coverage 100% of lines and
99.4% of branches, and mutants 28 of 30 and 17 of 20. The drop analysis,
tried again, read 8.42% (VDD, at ``u_port3``) and 7.33% (VSS, at
``u_port1``), each at the exact centre of a partition, as at release 1.3.
The mutant survivors are 7, 12, 106 and 109, as before under new numbers
(105 was 106), and 102, new: one lane's joined access never performed
(``join_write_back`` stuck at 0 in ``u_port5``'s lane 2), which no access
of the twelve sign-off runs joins there.

The 1.25 GHz top
----------------

S34 ran on R20's third layout of the grade's top, with S32's partition
report in place, and read SIGNOFF OPEN: 29 checks passed, ``frozen``
(outline, pins and pin order against the 1.15 GHz top) and ``levels`` among
them, with ``ir`` open as the tool row.

.. code-block:: text

   figures: bench_port_mdeps=647.8 synth_cells=32350 power_mw=1362.6 period_ns=0.8
            setup_slack_ns=0 hold_slack_ns=0.008714 timed_endpoints=57428
   SIGNOFF OPEN burnet_txs_1g25 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup meets (the lockup latches borrow at 0 ps, outputs +100.7 ps), hold at
FF is +8.7 ps from ``dep3_ready`` (+3.2 ps at release 1.3), port skew 33.7
ps of 40, clock slew 34.0 ps, workload power 1,362.6 mW, coverage 99.8% of
lines and 99.2% of branches, and mutants 28 of 30 and 17 of 20, with the
1.15 GHz top's survivors. The drop analysis read 8.83% (VDD, at
``u_port3``) and 7.69% (VSS, at ``u_port1``), at the partitions' centres as
before.

.. code-block:: text

   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 8.8323 % (at most 2.25), 61.8 mV at u_port3 (626.811, 101.077)
           fail drop/VSS: 7.6913 % (at most 2.25), 53.8 mV at u_port1 (270.939, 103.393)

Unchecked here: the layouts were made in the working build folder; their
rebuild from a clean checkout is recorded apart (R21).
