R10: where the top's drop comes from, and the top's own IR check
================================================================

Sign-off's ``ir`` read 12.6% (VDD) and 12.2% (VSS) on the R06 grid (S06) and
9.5% on the R08 trial grid, both at a partition copy. Its current map on R08
shows why. Into ``u_port2`` the V6 cuts that carry most current are the two
M7 straps beside the partition's centre line (8.9 mA and 6.8 mA at
x = 446.9 um), and the partition's M6 pin straps carry up to 11 mA towards
x = 448.875 um, the middle of every strap, from both sides. The analysis
gives each supply pin shape of a macro one node at its middle and draws the
macro's current there, so each partition's 0.3 A runs along 0.288 um straps
for up to 82 um, which no cell of the partition does. The same R08 layout,
power and bumps, solved again with only the partition's pins cut into 5.4 um
pieces (all tied to the copy's one node), read 1.0% in the same solver:

.. code-block:: text

   sign-off, R08 grid:          Worstcase IR drop: 6.63e-02 V   Percentage drop  : 9.47 %
   pins in pieces, R08 grid:    Worstcase IR drop: 7.04e-03 V   Percentage drop  : 1.01 %
   pins in pieces, R06 grid:    VDD 1.69 %, VSS 1.40 %

Tying the pieces together lets the current pick the nearest feed, which
flatters the top. The project's own check (``make ir-top``) therefore makes
every piece a pin of its own, so that each copy draws its current evenly
along its straps, takes the top's power from its own workload run on the
routed netlist, and uses the same layer and cut resistances as sign-off
(M8 and M9 at M7's 0.401 ohm a square). On the R07 grid (M7 0.544 um on
10.8 um, M8 and M9 1.6 um on 35 um) it reads 4.35% (VDD) and 4.61% (VSS),
so the grid does miss its share, by about twice. The drop sits in M7 and M8
between feeds 35 um apart: by a hand estimate, each M7 strap over a partition carries about
20 mA between M8 straps, and each M8 strap about 56 mA between bumps, at
0.74 and 0.20 ohm a micrometre.

The check was seen to fail twice on bad inputs: on R07 against the budgets,
and on a layout whose netlist had changed since its activity dump (88.9% of
the pins annotated, below 95%).
