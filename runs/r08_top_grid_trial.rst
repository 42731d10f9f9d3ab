R08: a denser top grid over the partitions (trial, not adopted)
===============================================================

After S06 measured the top's static drop at 12.6% (VDD) and 12.2% (VSS), one
trial layout tested how far the top's straps can take it. The M7 straps,
which land on the partitions' M6 supply pins, went from a 10.8 um to a
5.4 um pitch, and the M8 and M9 straps under the bumps from 1.6 um to 2.0 um,
the widest the layers allow (a first try at 4.0 um stopped at PDN-0107). The
bumps stayed at their 35 um pitch and were generated again from the new
grid. The rest of the flow was that of R07 (6a342b0).

.. code-block:: text

   PASS  power        4 of 4 items passed, 334 s
   OPEN  ir           0 of 2 items passed, 817 s
     fail drop/VDD: 9.4756 % (at most 2.25), 66.3 mV at u_port2 (448.875, 101.077)
     fail drop/VSS: 9.3419 % (at most 2.25), 65.4 mV at u_port5 (270.939, 346.607)
   figures: power_mw=1290.9

.. list-table::
   :header-rows: 1

   * - Figure
     - S06 (R06 grid)
     - R08 trial
   * - VDD drop
     - 12.6% (88.5 mV)
     - 9.5% (66.3 mV)
   * - VSS drop
     - 12.2% (85.4 mV)
     - 9.3% (65.4 mV)
   * - Flow, setup at SS and hold at FF
     - met, +20.0 ps (R07)
     - met, +20.2 ps

Twice the M7 and a quarter more M8 and M9 took off a quarter of the drop, so
the straps alone won't reach 2.25%: the six partitions draw 1.28 W into
about 0.19 mm2, and most of the drop lies in the thick layers between the
bumps and the partitions. The change was not adopted. The next attempts are
more feed points over each partition (bumps or pads on the straps above
them) and M8 straps between the bump rows.

The trial ran gatesim, power and ir only (gatesim 24 of 24), with the
partition's own sign-off report giving each copy's power.
