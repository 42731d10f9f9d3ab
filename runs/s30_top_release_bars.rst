S30 the 1.15 GHz top at the release bars
========================================

``signoff run signoff/burnet_txs.toml --release`` ran alone on the machine
on R15's 1.15 GHz top, with the tree of commit 0df94e7 (release 1.3's
design and flow, as in S26). The earlier attempt beside the grade's run had
been stopped by the machine's memory. At the release bars nothing may be
open, so the ``ir`` tool row fails; every other check passed, lock and
record among them, the record comparing the figures with S26's.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2583 s
           fail drop/VDD: 8.4127 % (at most 2.25), 58.9 mV at u_port3 (626.811, 101.077) [open: tool: ...]
           fail drop/VSS: 7.3257 % (at most 2.25), 51.3 mV at u_port1 (270.939, 103.393) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 5146 s
   PASS  drc          3 of 3 items passed, 6847 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=1296.9 period_ns=0.8695 setup_slack_ns=0 hold_slack_ns=0.019135 timed_endpoints=57528
   SIGNOFF FAIL burnet_txs (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The drop analysis, tried again with the command at 1.6d, read the same
8.41% and 7.33% as S26, each worst point at the exact centre of a
partition's outline, so the cause recorded in R10 stands. The figures equal
S26's: hold +19.1 ps at FF, 1,296.9 mW, and mutants with survivors 3, 7,
12, 105, 108 and 109. The run took 114 minutes, most of it in drc.
