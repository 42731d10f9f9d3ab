R17: words judged by the backlog definition, and the X-check at gate level
=========================================================================

Two checks of release 1.3's function were added on the RTL and the
synthesized netlists. Neither changes an input of the layouts, so R15's
layouts and the sign-off runs S25 to S30 stand.

Judge by the definition of a backlogged departure
-------------------------------------------------

The specification's definition of a backlogged departure gained a clause:
a departure is also backlogged when a departure of its port was presented
late in the 32 ticks before its time. The lanes pop late while the output
is blocked and regain their lead only at their spare issue rate, so the
first words after a long stall can leave late with every earlier departure
presented.

The testbench now judges each presented word by every clause of the
definition (``+judge_backlog``) and fails on a word that is late and not
backlogged. Its only other excuses are those the documents give: the output
blocked by a held word, a word within an arming, and the cycles of a later
``tsu_start`` load. The new ``recovery`` test holds ``dep0_ready`` low for
3,000 cycles in every 6,000 beside six streams in three lanes, and its
random variant draws streams and stalls of 1 to a few thousand cycles.

.. list-table::
   :header-rows: 1

   * - Runs of ``tb/runs.lst`` outside sign-off's bench
     - 869.5 ps
     - 800 ps
   * - nine sign-off bench runs with ``+judge_backlog``, ``busy_lane`` (2),
       ``ready_stall`` (2), ``paced``, ``recovery`` and six random seeds
     - 21 of 21 pass
     - 21 of 21 pass

The directed ``recovery`` run judged 3,221 words: 795 on time, 2,426 late,
of which 2,423 backlogged and 3 behind a held word, none late and not
backlogged. Words covered only by the new clause were up to 7 ticks late.
Judged without the new clause, the same run fails:

.. code-block:: text

   port 0: ... of lane 2 stream 60 due S + 14432 presented at S + 14433 in
   cycle 16825, 1 tick late and not backlogged
   BENCH FAIL (1 errors)

Two weaknesses of older checks were found. The model's release-cycle check
bounds pops by the issue rules only and ignores the room in the output
queue, so after a long stall it faults words that the definition calls
backlogged; the ``recovery`` runs turn it off for the port they judge. The
``busy_lane`` run's busy lane exceeds the definition's lane count, so that
run holds to their time words that the specification calls backlogged;
the design meets it.

X-check on the synthesized netlists
-----------------------------------

The X-check bench now arms every port and checks ``dep<k>_data`` for
unknown bits whenever ``dep<k>_valid`` is 1, reads every register of the
map after each reset against its reset value, and judges the first two
core edges of every core reset but the power-up one. ``make
reset-xcheck-gates`` runs it on the synthesized top and partition with the
kit's cell models, every model starting at X, three seeds.

.. list-table::
   :header-rows: 1

   * - Check
     - 869.5 ps
     - 800 ps
   * - Reset runs with the X-check in four states (RTL)
     - 15 of 15
     - 15 of 15
   * - X-check on the synthesized netlists
     - 3 of 3, 12 to 14 s a run
     - 3 of 3, 29 to 48 s a run

A netlist copy whose slave's ready register took its next state with the
fabric reset tied inactive failed at gate level in all three seeds
("ahb_hreadyout is x at edge 3 of hresetn") and passed the RTL run in four
states. The other new judgements were each seen to fail on a forced output
(*Own checks seen to fail*).

Both benches placed each core clock edge half a period after the last,
rounded to 1 ps, so 869.5 ps ran as 870 ps. The edges now follow the exact
times from the first edge. With that change the sign-off bench, coverage
and mutants passed for both configurations with the same survivors as S25
and S26 (partition 14, 90 and 96; top as listed in the specification).

Not checked: ``scan_out`` in the X-check, the outputs in the first two
edges of the power-up reset, and the X-check's traffic with a loop limit or
a ``tsu_start`` load.

A clean clone of 72d29c1 passed the CI script with an empty home folder,
20 of 20 steps in 38 minutes, the bench runs (21 of 21) and the gate-level
X-check (3 of 3) among them, and rebuilt both levels' 1.15 GHz layouts
(DEF and GDS) byte for byte with R15's.
