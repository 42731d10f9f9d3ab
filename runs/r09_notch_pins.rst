R09: notch pins on the notch's edge (trial, not adopted)
=======================================================

The top's pins on the notch's edges (``tsu_start`` and ``core_clk`` on the
west edge, ``tsu_time`` on the south edge) stop 0.1 um short of the notch, so
the hand-off abstract shows them inside the top's outline. One trial moved
them 0.1 um out, so that each pin's end lies on the notch's edge, and laid out
the top again with the flow of R07 otherwise.

.. code-block:: text

   [WARNING PPL-0217] Pin tsu_start is on or too near to another net's fixed metal or a routing blockage on layer M4.
   violation type: Lef58SpacingEndOfLine
	srcs: net:tsu_start obstruction:
	bbox = (364.0140, 228.9680) - (364.0140, 229.0720) on Layer M4
   router violations: 100

Every one of the 50 notch pins then touches the routing blockage that keeps
the top out of the notch on M1 to M9, which the router counts twice for each
pin, as a short and as end-of-line spacing. The pins therefore stay 0.1 um
inside the edge, which is the spacing the router keeps to the notch's
blockage, and the integration notes say so. The chip's router reaches them
across that strip from the time-sync unit's side.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R09 trial
   * - Router violations
     - 0
     - 100 (50 shorts, 50 end-of-line spacing)
   * - Setup at SS, hold at FF
     - met, +20.0 ps
     - -0.6 ps over 13 endpoints, +20.0 ps
