R18: the top's mutant survivors tested again
============================================

The sign-off mutation check left six survivors at the top (3, 7, 12, 105,
108 and 109), each explained in the specification from a reading of the
RTL. Each was built again by hand in a scratch copy of the RTL, as the
check describes it, and run against the testbench, or compared with the RTL
by a proof.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 109: bit 39 of the launch queues' timebase copy set at a load
       without a carry
     - seen at the ports, so the reading was wrong: words already queued
       keep the upper bits they were extended with, and a load that adds or
       removes the offset holds or releases them wrongly. The new
       ``resync`` run fails on it and passes on the RTL.
   * - 12: the decode of the context read's word 3 compares with the wrong
       index
     - proved unseen (``make formal``, task ``word1_ack``): every output of
       the bridge's core side equal in every cycle, and the response equal
       where the fabric side takes it
   * - 105: the bridge's port field loaded in every cycle but the start
     - proved unseen (task ``port``): every output equal in every cycle
   * - 7, 3 and 108
     - not killed; the specification's reasons stand, from reading only.
       Killing 3 or 108 would need a rule the interface does not give, how
       many issue slots an access may take from a saturated lane.

.. code-block:: text

   resync on the mutant 109 copy:
   ERROR at 31358.283 ns: port 0: departure due at 0x1235000004 not presented by 0x1235000004 with the output free
   BENCH FAIL (12 errors)

   make formal:
   word1_always  DONE (FAIL, rc=0)   expected to fail: the response compared in every cycle
   word1_ack     DONE (PASS, rc=0)
   port          DONE (PASS, rc=0)   54 s

The proofs take the bridge's core side alone, under the handshake that the
fabric side keeps (the request fields change only as the request rises, the
request holds each level for at least two core cycles and rises only while
acknowledge and busy are low). Both copies start with every flop at 0 after
reset, so the flops without a reset are not covered from every equal start
state. The k-induction engine did not decide either proof; the property
directed engine proved both, and ``make formal`` runs in under two minutes,
in CI and in ``make signoff``.

The ``resync`` run cannot join the sign-off bench: with a thirteenth run the
sign-off command's design check failed (bench/runs: 13 runs, at most 12).
It runs among the bench runs of ``tb/runs.lst`` (22 of 22 pass at 869.5 ps
and at 800 ps), and the sign-off check still counts 109 among its
survivors.

A clean clone of 9fe3c36, the last commit that changes a check, passed the
CI script with an empty home folder, 21 of 21 steps in 44 minutes, ``make
formal`` and the 22 bench runs among them, and rebuilt both levels'
1.15 GHz layouts (DEF and GDS) byte for byte with R15's.
