S21 the 1.25 GHz grade from a clean checkout
=============================================

``make signoff-1g25`` (``scripts/signoff.sh 1g25``) ran on a clean checkout
of 5451ce9 with an empty grade build folder, with ``SIGNOFF_RECORD`` set so
that each level's figures went to ``runs/signoff.csv``. The [frozen] starts,
release 1.0's routed partition and release 1.1's top (E23), were the
working build folder's files, which R13 shows are rebuilt byte for byte.
It laid out G06 at both levels (the partition in 176 s, the top in 156 s),
came out byte for byte as the working build folder's G06, and took
7,220 s in all; 14 of its 16 steps passed, and the two that failed
are the top's sign-off and the own IR check, below.

The partition: SIGNOFF PASS
---------------------------

``signoff run signoff/txs_port_1g25.toml``: SIGNOFF PASS, 28 checks
passed, none failed; lock, antenna, rebuilt, levels, faults and record not
applicable (the lock is compared in the working repository and in CI; the
record was written, not compared). 1,786 s.

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 34 pin shapes on M6; VSS over its 35 pin shapes on M6
   PASS  drc          3 of 3 items passed
   figures: bench_port_mdeps=647.8 power_mw=223.05 period_ns=0.8 setup_slack_ns=0.012849
            hold_slack_ns=0.012204 ir_drop_pct=0.351 timed_endpoints=41896
   SIGNOFF PASS txs_port_1g25: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The top
-------

``signoff run signoff/burnet_txs_1g25.toml``: SIGNOFF FAIL on ``ir`` alone,
28 checks passed; lock, antenna, rebuilt, faults and record not applicable.
The pending list had no row for ``burnet_txs_1g25`` then; the ``ir`` tool
row was added after this run, with the figure measured here. DRC took
5,268 s of the run.

.. code-block:: text

   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk: 0.038166 ns (at most 0.04), g_port[4].u_output_stage.pin_data[33]$_DFFE_PP_/CLK at 0.61, mean 0.5718
           slew/func/TT: 31.274 ps (at most 60)
   PASS  drc          3 of 3 items passed (0 violations in judged rules)
   PASS  mutants      all 90 % (27 of 30), control 85 % (17 of 20)
   PASS  coverage     lines 99.787 %, branches 99.185 %
   figures: power_mw=1357.25 hold_slack_ns=0.0116 die_area_um2=327612.6 placed_cells=57227
            bench_port_mdeps=647.8 ir_drop_pct=8.79
   SIGNOFF FAIL burnet_txs_1g25 (not signed off): 28 passed; failed: ir; not applicable: lock, antenna, rebuilt, faults, record

The port skew, 38.2 ps against 40 at SS, is the level's least margin
besides the latches. The mutant draw left survivors 3, 7, 12, 105, 108 and
109: all but 108 are the releases' survivors, which the specification's
list of mutants that no port sees explains. Survivor 108 holds the compare
``root[8:0] == ctx_stream`` of ``txs_lane.v`` line 134 at 1, the expression
whose inversion is survivor 3; it has not been read yet, and the bench, which
the lock holds for this job, is not changed for it.

Sign-off's timing of the top, from its SS and FF reports (``sta.tsv``):
between flip-flops +27.2 ps (``u_bridge_core.payload[102]``), from
``dep<k>_ready`` +18.2 ps (``g_port[5].u_output_stage.pin_data[4]``), from
the other inputs +7.2 ps (``scan_in[4]`` into a launch queue's scan input,
the functional mode's half period), hold at FF +11.6 ps
(``g_port[3].u_output_stage.held[2]`` from ``dep3_ready``). The lockup
latches borrow and end at 0 ps, as at both releases.

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.79 % (at most 2.25), 61.5 mV at u_port3 (626.811, 101.077)
           fail drop/VSS: 7.6536 % (at most 2.25), 53.6 mV at u_port1 (270.939, 103.393)

u_port3 spans 543.840 to 709.782 um and u_port1 187.968 to 353.910 um, so
both worst points stand on the exact middle of a partition's width, where
the command draws each partition's current from its M6 supply straps (R10).

The own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, both levels (scan-sim-txs_port, scan-sim-eco)
     - 8 of 8 chains at each level, 0 mismatches
   * - Equivalence of each routed netlist with its RTL (equiv-txs_port,
       equiv-burnet_txs)
     - both proved
   * - Four-state reset runs at 800 ps (reset-checks-eco)
     - 15 of 15
   * - Flat timing with six partitions, the ports judged (flat-timing-eco)
     - 32 of 32; SS func all paths 0.00 ps (latches), hold +31.25 ps, FF
       hold +12.50 ps
   * - Gate-level runs of the top (gate-sim-eco)
     - 6 of 6
   * - SLVT at every stage (slvt-stages)
     - 10 of 10; partition 13.4%, 20.0%, 11.7%, 19.2%, 18.7% (synthesis,
       placement, tree, route, final), top 1.1% to 9.2%
   * - Floorplan (floorplan-eco)
     - 31 of 31
   * - Own IR with the sum (ir-eco)
     - failed before it measured: the check would take only a report
       named ``txs_port``, and the grade partition's is
       ``txs_port_1g25``. Mended in 64ba429 (``--level``) and run on the
       same layout: top 1.841% (VDD) and 2.122% (VSS) against 2.25%,
       partition 0.351% against 0.75%, sum 2.473% against 3%; 1,357.3 mW
       with the six partitions

S23 the partition at the release bars
-------------------------------------

``signoff run signoff/txs_port_1g25.toml --release`` in the working
repository, on the same G06 partition, after its figures were recorded:
SIGNOFF PASS, 30 checks passed, lock and record among them (the figures
within 2% of ``runs/signoff.csv``); antenna, rebuilt, levels and faults
not applicable.

S22 and S24 the top with the tool row listed
--------------------------------------------

S22, ``signoff run signoff/burnet_txs_1g25.toml --record`` in the working
repository on the same G06 top, with the ``ir`` tool row listed, was
killed by the machine's memory after its bench check (exit 137; one
sign-off process held 15 GB beside S21's top run), so no verdict came of
it. S24 ran the size, bench, power, slack, clocks and electrical checks
alone with ``--record``, so that ``runs/signoff.csv`` holds the top's main
figures: SIGNOFF PARTIAL,
6 checks passed (size, bench, power, slack 42 of 42, clocks, electrical),
8 figures written (power 1,357.3 mW, setup 0 ps at the latches that
borrow, hold +11.6 ps, bench 8, 2.0 and 647.8), in 899 s.
