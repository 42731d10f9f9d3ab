R16 release 1.3 rebuilt from a clean checkout
=============================================

A clean clone of commit 8352d4b ran the continuous-integration script
(``.ci/run``) with an empty home folder and an empty build folder, beside
the sign-off runs of S25 to S29 on the same machine. Every step passed,
19 of 19, in about 42 minutes:

.. code-block:: text

   PASS function-txs_port (299 s)
   PASS function-burnet_txs (997 s)
   PASS bench-runs (12 s)
   PASS flow-txs_port (192 s)
   PASS flow-burnet_txs (356 s)
   PASS flat-timing (82 s)
   PASS reset-checks (38 s)
   failed steps: none
   19 passed, 0 failed

The 1.15 GHz layouts that CI built came out byte for byte as R15's in the
working build folder, which S25 and S26 signed off:

.. list-table::
   :header-rows: 1

   * - File
     - ``txs_port``
     - ``burnet_txs``
   * - ``synth.v``
     - b414fb46965500ba
     - 472296af3dac6b56
   * - ``final.def``
     - ce08beeda91aa181
     - 153207afa67517c3
   * - ``final.gds``
     - 9209a17a579262c6
     - 23dcc4cb36089ed9
   * - ``final.v``
     - 5e8b5afd5fd68d8f
     - 67ee56ce20eb5de3
   * - ``final.spef``
     - aa84a4c8c0174b0e
     - 0df704021653494c

The first 16 hexadecimal digits of each file's SHA-256 are given.

In the same clone, ``make GRADE=1g25 BUILD=build/1g25 RELEASE_BUILD=build
THREADS=8`` then built both levels at the grade (the partition with its
views and GDS, the top to GDS and netlist), which came out byte for byte as
R15's grade layouts, which S25 and S27 signed off. The run was stopped once
to keep the machine's memory for the sign-off runs beside it, and make took
it up again from its last finished stage.

.. list-table::
   :header-rows: 1

   * - File
     - ``txs_port`` at 800 ps
     - ``burnet_txs`` at 800 ps
   * - ``synth.v``
     - 1896067b3b9e7992
     - bdffab3903430a9f
   * - ``final.def``
     - 978bfd9a26179be5
     - da4f53c72f7b32d8
   * - ``final.gds``
     - e45327b443feee81
     - 659a0d4c8d5061b7
   * - ``final.v``
     - 62a9d01d9df01852
     - cd85194d41fe75a7
   * - ``final.spef``
     - 21f5d43aca6fcdf0
     - 65dd89b23f77bbee

Not run from the clean checkout: the sign-off runs themselves, which read
the working build folder's files that these match, and ``make signoff`` and
``make signoff-1g25`` as single commands.

The commits after 8352d4b change documents and records, and the text of
two pending rows, none of them an input of a layout.
