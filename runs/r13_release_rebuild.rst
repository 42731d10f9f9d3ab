R13 releases 1.0 and 1.1 rebuilt from the grade's head
======================================================

The grade's work changed files that every released layout stage reads (the
common stage script, the clock-tree script, the floorplan and grid
scripts, the layout hooks, the make rules), each change doing nothing
unless a grade setting is given. Releases 1.0 and 1.1 were therefore built
again from a clean checkout of 5451ce9, the commit on which S21 was made,
with an empty build folder: ``make ci`` (the CI trial, which lays out both
released levels) and then ``make eco`` in the same build folder, both at 8
threads as the released layouts were. Each file was compared by SHA-256
with the layouts of release 1.0 (S09, S10) and of release 1.1 (E23, S13)
in the working build folder.

.. list-table::
   :header-rows: 1

   * - Level
     - Files compared
     - Result
   * - ``txs_port`` (releases 1.0 and 1.1)
     - synth.v, final.def, final.gds, final.v, final.spef, the LEF and the
       three Liberty views
     - all equal
   * - ``burnet_txs`` (release 1.0)
     - synth.v, final.def, final.gds, final.v
     - all equal
   * - ``burnet_txs_eco1`` (release 1.1, E23)
     - synth.v, final.def, final.gds, final.v
     - all equal

The CI trial passed 20 of 20 steps in 2,450 s with an empty HOME, and
``make eco`` took 339 s.

The check was made again from a clean checkout of 41cec19, after the
stage keys took the partition's views (which changes every released
top stage's key): the CI trial passed 20 of 20 in 2,620 s, and the same
files of all three layouts, make eco's E23 among them (377 s), were again
equal to the released ones.
