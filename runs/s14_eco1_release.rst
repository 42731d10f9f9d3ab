S14: release 1.1's top at the release bars
==========================================

``signoff run signoff/burnet_txs_eco1.toml --release`` on E23 in the working
build folder (the same layout that S13 rebuilt from a clean checkout, byte
for byte), on 4 jobs beside S13's own checks, after the ECO's figures of S13
had gone into ``runs/signoff.csv``. It took 5,498 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 822 s
   PASS  slack        42 of 42 items passed, 1128 s
   PASS  gatesim      24 of 24 items passed, 1281 s
   PASS  clocks       16 of 16 items passed, 1472 s
   FAIL  ir           0 of 2 items passed, 1573 s
           fail drop/VDD: 8.3801 % (at most 2.25), 58.7 mV at u_port3 (626.811, 101.077) [open: tool: ...]
           fail drop/VSS: 7.2973 % (at most 2.25), 51.1 mV at u_port1 (270.939, 103.393) [open: tool: ...]
   PASS  routing      6 of 6 items passed, 2156 s
   PASS  mutants      2 of 2 items passed, 4366 s
   PASS  drc          3 of 3 items passed, 5489 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL burnet_txs_eco1 (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

At the release bars an open item fails, so the ``ir`` tool row fails here,
and it is the only check that does, as at release 1.0 (S10). The record
check finds this run's figures equal to S13's rows in ``runs/signoff.csv``.
