R14: the X-check runs in four states
====================================

The reset check (``tools/reset_checks.sh``) is meant to include a short
four-state simulation in which no control output is unknown after reset. It
ran the X-check bench as it runs the top-level testbench's reset tests, with
every register of ``burnet_txs`` starting at a random 0 or 1. A register that no reset reaches then holds a legal value, so
the bench's checks that ``dep0_valid`` to ``dep5_valid``, ``ahb_hreadyout``
and ``ahb_hresp`` are never X or Z could not fire, and the check passed
without testing what it was named for. The bench also fixed the core period
at 0.8695 ns, so the 1.25 GHz grade's reset check ran it at the releases'
period. Its core clock edges were measured 870.0 ps apart, because the half
period rounds to 435 ps at the bench's 1 ps precision.

The X-check runs now start from unknown register values, and the other
reset runs keep their random ones, since they judge behaviour and not
unknowns. The script passes the core period of the design description it
reads as ``+period_ns``, the bench drives ``core_clk`` from it and prints
it, and an X-check run whose log shows another period fails. ``make ci``
and ``make signoff`` run the script on ``design.json`` (0.8695 ns), and
``make signoff-1g25`` runs it through ``make reset-checks-grade`` on the
grade's description from ``make grade-designs`` (0.8 ns). Run with the
previous bench and the grade's description, the three X-check runs now fail
with "core_clk not at 0.8 ns".

The grade's runs here were made on a copy of ``rtl/``, ``model/`` and
``tb/``, which at this point already held ECO 1's patches and equalled
cb0dc17's patched tree file for file.

Checks of the checks
--------------------

A scratch top around the bench forced each of the eight outputs to X and
then to Z for one clock period at three places: across the first judged
edge of the first reset (the third edge of ``core_rst_n`` for the valids,
the third of ``hresetn`` for the bus outputs), across the first judged edge
of the second reset of its clock (the third core edge, and the second
``hclk`` edge after power-up), and in the running design. At 0.8695 ns and
at 0.8 ns, each of the 48 forces gave an error naming the output at the
claimed edge, for example:

.. code-block:: text

   ERROR at 2.000 ns: dep3_valid is z
   ERROR at 2.000 ns: dep_valid is 00z000 at edge 3 of core_rst_n
   ERROR at 649.650 ns: ahb_hresp is x

The same forces one edge earlier in the first reset gave no error in 16 of
16 runs at each period, as the bench intends.

Bad input
---------

Two scratch copies of the RTL were made outside the tree, each with one
register of port 0's output stage without reset, and the reset check was
run on each with ``RESET_CHECKS_DESIGN`` naming the copy. The two-state
runs used the script and bench of 583d269. For the slot count:

.. code-block:: text

   RESET_CHECKS_DESIGN=<copy>/design.json bash tools/reset_checks.sh
   ERROR at 17.835 ns: dep0_valid is x
   BENCH FAIL (1380 errors)
   12 passed, 3 failed

   RESET_CHECKS_DESIGN=<copy>/design.json RESET_CHECKS_XCHECK=<bench of 583d269> \
     bash <tools/reset_checks.sh of 583d269>
   BENCH PASS
   15 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Input
     - Before, two states
     - After, four states
   * - ``rtl/``, ``design.json`` (0.8695 ns)
     - 15 passed, 0 failed
     - 15 passed, 0 failed
   * - ``rtl/``, the grade's description (0.8 ns)
     - 15 passed, 0 failed, the X-check at 870 ps
     - 15 passed, 0 failed, the X-check at 800 ps
   * - the slot count (``held``) without reset
     - 15 passed, 0 failed
     - 12 passed, 3 failed, ``dep0_valid is x`` first at 17.835 ns,
       1,380 errors a run
   * - the pin valid (``pin_valid``) without reset
     - 12 passed, 3 failed, ``dep_valid is 000001 at edge 3 of core_rst_n``
     - 12 passed, 3 failed, ``dep0_valid is x`` at edge 3 of ``core_rst_n``

The slot count decides ``dep0_valid`` once the reset is released, so in two
states port 0 sends whatever the random count lets out, which the bench does
not judge. The pin valid was also caught in two states, because the random
start values left a 1 in it at the third edge of ``core_rst_n``. With the
same change made in each port in turn, the two-state run caught it in 11 of
18 runs (three seeds a port), always by that value, and the four-state run
in 18 of 18.

Each reset check ran its 15 runs three at a time in 34.7 to 40.1 s. An
X-check run alone took 0.53 to 0.62 s in four states and 1.27 to 1.67 s in
two.

What remains unchecked
----------------------

``dep0_data`` to ``dep5_data`` are not checked, ``ahb_hrdata`` only through
the values of four reads, and ``scan_out`` not at all, with ``scan_en`` and
``test_mode`` held low. The first two core edges of each core reset, and
the first one (two before power-up) of each fabric reset, are not judged.

In the RTL an ``if`` on an unknown condition takes its ``else`` branch,
which can make an unreset register known. A copy with the slave's
``ready_reg`` (behind ``ahb_hreadyout``) without reset passed the
four-state run in three seeds, while the two-state run failed seed 1 with
``ahb_hreadyout is 0 at edge 3 of hresetn``. The gate-level runs of the top,
where no branch is taken on an unknown, start from random values.
