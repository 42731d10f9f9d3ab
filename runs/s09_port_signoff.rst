S09 partition sign-off for release 1.0, from a clean checkout
=============================================================

``make signoff`` ran from a clean checkout of commit a2932ff, the release
1.0 commit, with an empty build folder and without ``SIGNOFF_RECORD``, so
the ``record`` check compared every figure with ``runs/signoff.csv``. The
checkout stood beside the locked limits, so the ``lock`` check compared
them this time. The partition's layout came out bit for bit equal to S07's
(the same GDS and DEF checksums), as the flow did not change after S07. The
verdict is SIGNOFF PASS, with 29 checks passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 732 s
   PASS  ir           2 of 2 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1897 s
   PASS  gatesim      24 of 24 items passed, 1901 s
   PASS  mutants      2 of 2 items passed, 2090 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=32196 ... power_mw=212.65 period_ns=0.8695 setup_slack_ns=0.006267 hold_slack_ns=0.012909 ...
   SIGNOFF PASS txs_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - S07 (9459363)
     - S09 (a2932ff)
   * - Setup slack at SS, hold slack at FF
     - +6.3 ps, +12.9 ps
     - +6.3 ps, +12.9 ps
   * - Mean clock arrival at the port registers at SS, port skew
     - 342.3 ps, 26.3 ps
     - 342.3 ps, 26.3 ps (at most 43.5)
   * - Power (workload), IR drop
     - 212.6 mW, 0.62%
     - 212.6 mW, 0.59% (VDD) and 0.62% (VSS)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100% (338 of 338), 100% (203 of 203)
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - Sign-off's function checks on the bench
     - bench of 9459363
     - bench of a2932ff (the arming bound and the directed cases)

The release bars, ``signoff run signoff/txs_port.toml --release`` on the
same build with its own output folder, gave SIGNOFF PASS (29 passed, 36
minutes, run beside S09 and S10). The two control survivors (90 and 96)
are stated in the specification's list of mutants that no port sees. The
DRC deck ran on 65 of the partition's 323 windows.
