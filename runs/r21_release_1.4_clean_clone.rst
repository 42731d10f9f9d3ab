R21 release 1.4 from a clean clone
==================================

A clean clone of commit 9cb2be6 ran ``.ci/run`` with an empty HOME on this
machine: 21 of 21 steps passed, in 2,886 s of steps (48 minutes).

.. code-block:: text

   PASS function-txs_port (362 s)
   PASS function-burnet_txs (1004 s)
   ...
   PASS flat-timing (94 s)
   PASS reset-checks (56 s)
   PASS reset-xcheck-gates (34 s)
   failed steps: none
   21 passed, 0 failed

Its sign-off function checks are the first on the ``config`` run that makes
accesses joining pops in every lane: the top's mutation check caught 28 of
30 and 18 of 20, with survivors 7, 12, 106 and 109, where S33 had left 102
as well; the partition's caught 30 of 30 and 18 of 20, survivors 90 and 96.
The bench runs outside sign-off's bench, 33 of them with the context-access
runs, passed at 869.5 ps.

Both 1.15 GHz layouts it built are byte for byte those of the working build
folder that S32 and S33 signed:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - ``txs_port/final.def``
     - 85e9477d67938561
   * - ``txs_port/final.gds``
     - 7f629938d6c5b254
   * - ``burnet_txs/final.def``
     - 82d728a9169f6636
   * - ``burnet_txs/final.gds``
     - 2671bf1b0003198e

Unchecked here: CI builds no layout of the grade; the grade's layouts come
from the working build folder (R19, R20).
