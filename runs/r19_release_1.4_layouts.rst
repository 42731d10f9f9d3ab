R19 release 1.4: the context-access mend, both levels laid out anew at both grades
===================================================================================

In releases 1.0 to 1.3 a context access that was waiting when its stream
came up as the lane's candidate held that stream for one issue slot and took
the slot. A stream whose gaps are 8 pops once in its 8-cycle loop and its
next key is 8 ticks later, so it never won the two cycles back: each such
access cost it two ticks of lead. Once about 16 ticks were gone every later
word left late, and the lateness grew with each access. A slot withheld from
such a stream after 8 cycles of waiting cost it the same.

The mend (commit 6c1b48d) joins an access whose stream has an active pop in
flight, or pops in the slot where the access waits, to that pop: the access
is performed at the pop's write-back, a write stored in place of the
written-back context and a read returning it, and takes no slot. Other
accesses take a free slot as before. After 8 cycles without one, a slot is
withheld only from a candidate more than 24 ticks ahead, and after 16 cycles
from any candidate, which keeps the 24-cycle bound against a saturated lane.
Arming pops still wait for an access to their stream.

The testbench's new runs, each seen to fail on the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend
     - After
   * - ``context_reads``, 200 reads of a lone stream of gaps 8
     - a word of S + 7,280 1 tick late after 22 reads, 79 ticks by the end
     - every word on time
   * - ``context_writes``, 200 writes of its own settings
     - 1 tick late after 64 writes, 59 ticks by the end
     - every word on time
   * - ``context_two_streams``, seeds 1 to 3, reads of either of two
       streams of gap 8 in one lane
     - 2 ticks late after 36, 51 and 62 reads; 74, 48 and 66 ticks by the end
     - every word on time

The runs ``context_idle``, ``context_gap_change`` and ``context_withhold``
cover accesses that take a free slot, the join of a write as seen at the
pins, and the withholding bound; each was seen to fail on a copy of the
mended RTL with one fault planted (the commit message of 6716415 lists
them). All runs of ``tb/runs.lst`` pass on the mended RTL at 869.5 ps.

Both levels were laid out from the mended RTL with release 1.3's settings,
in the working build folder, on 8 threads, each level in under ten minutes.
Figures are the flow's own at SS and FF (``reports/final_summary.txt``);
setup at the top reads 0.00 ps at the lockup latches, which borrow.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesis cells (1.3)
     - Routed cells (1.3)
     - Setup SS (ps) (1.3)
     - Hold FF (ps) (1.3)
     - Router violations
   * - ``txs_port``, 869.5 ps
     - 35,029 (34,453)
     - 46,799 (46,603)
     - +11.40 (+19.31)
     - +12.34 (+13.23)
     - 0
   * - ``burnet_txs``, 869.5 ps
     - 32,332 (32,326)
     - 56,343 (56,836)
     - met, latches at 0
     - +20.04 (+20.02)
     - 0
   * - ``txs_port``, 800 ps
     - 34,431 (34,019)
     - 45,479 (45,360)
     - +10.55 (+28.76)
     - +11.92 (+12.43)
     - 0
   * - ``burnet_txs``, 800 ps
     - 32,356 (32,350)
     - 52,733 (57,231)
     - met, latches at 0
     - +19.31 (+7.37)
     - 0

The join's registers, the wider wait count and the lead compares add 576
cells to the partition at 869.5 ps and 412 at 800 ps. Global routing left 188 to
624 gcell edges over their adjusted capacity, all with free tracks, and
detailed routing ended with no violation at each layout.

The grade's top was laid out twice more with new constraints after it
failed the flat timing check (R20); the third layout is the release's. All
four layouts were also rebuilt once on 4 threads, by a call that named that
count. The final DEFs of both partitions and of the 1.15 GHz top came out
byte for byte the same as on 8 threads (their hashes in S31 and S33), and
again when rebuilt on 8; the grade top's first layout was not compared
before it was replaced.

Unchecked here: the layouts were made in the working build folder; their
sign-off runs and their rebuild from a clean checkout are recorded apart.
