R12: the top's drop analysis tried again
========================================

The ``ir`` check of ``burnet_txs`` stands open as a tool row (see R10):
sign-off's drop analysis gives each supply pin shape of a hardened block
one node at the shape's middle and draws the block's current there. With
the sign-off command at version 1.6d, the check was run again alone on
release 1.0's routed top, built by make from commit 207708d (its database
and DEF equal S10's byte for byte):

.. code-block:: text

   signoff run signoff/burnet_txs.toml --only ir
   OPEN  ir           0 of 2 items passed, 911 s
           fail drop/VDD: 8.3801 % (at most 2.25), 58.7 mV at u_port3 (626.811, 101.077)
           fail drop/VSS: 7.2971 % (at most 2.25), 51.1 mV at u_port1 (270.939, 103.393)
           note: static, with ideal supplies: VDD at the 1754 points of power.sources; VSS at the 1600 points of power.sources

The figures are S10's to the fourth digit, so the partition model is
unchanged, and both tool rows (``burnet_txs:ir`` and ``burnet_txs_eco1:ir``)
stay, with the project's own check (``make ir-top``, ``make ir-eco``)
standing in.
