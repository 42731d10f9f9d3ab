S07 partition sign-off, from a clean checkout
=============================================

``make signoff`` ran from a clean checkout of commit 9459363 with an empty
build folder and ``SIGNOFF_RECORD=1``. It rebuilt the partition from RTL to
GDS and signed it off first, since the top's power takes each copy's power
from this report. The layout came out equal to S04's, and every figure that
``--record`` writes equals the one in ``runs/signoff.csv``, which is
unchanged. The verdict is SIGNOFF PASS.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 340 s
   PASS  gatesim      24 of 24 items passed, 1800 s
   PASS  drc          3 of 3 items passed, 1812 s
   PASS  mutants      2 of 2 items passed, 1974 s
   figures: ... power_mw=212.65 period_ns=0.8695 setup_slack_ns=0.006267 hold_slack_ns=0.012909 ...
   SIGNOFF PASS txs_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S04
     - S07
   * - Setup slack at SS, hold slack at FF
     - +6.3 ps, +12.9 ps
     - +6.3 ps, +12.9 ps
   * - Mean clock arrival at the port registers at SS, clock-pin slew
     - 342 ps, 30.0 ps
     - 342.3 ps (port skew 26.3 ps, at most 43.5), 30.0 ps
   * - Power (workload), IR drop
     - 212.6 mW, 0.62%
     - 212.6 mW, 0.62%
   * - Coverage, mutants
     - 100% and 100%; 100% and 90%
     - 100% and 100%; 100% (30 of 30) and 90% (18 of 20)

The lock check had nothing to compare in the clean checkout, which has no
locked copy beside it; the limits it compares are the committed
``signoff/txs_port.limits.toml``. The DRC deck ran on 65 of the partition's
323 windows. The two control survivors (90 and 96) are stated in the
specification's list of mutants that no port sees.
