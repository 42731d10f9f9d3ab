R20 the grade top's outputs in flat timing
==========================================

The grade's top laid out from the context-access mend (R19) failed the
project's flat timing check (``make flat-timing-grade``): 137 departure
outputs missed setup at SS in the functional mode, worst -31.6 ps at
``dep1_data[4]``, total -1,574.7 ps, while the top's own timing with the
partition's views met every one of them.

.. code-block:: text

   whole chip, flat
   corner mode  check between registers  all paths          tns  failing
   SS     func  setup              0.00     -31.60     -1574.73      137

The same path in both sessions, from ``g_port[1].u_output_stage.pin_data[4]``
to the pin:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register of the budget
     - Common-path credit
     - Slack
   * - The top with the partition's views
     - a launch-queue register of the top
     - 38.9 ps
     - +10.9 ps
   * - Flat
     - ``u_port0``'s reinsert-queue register
     - 0 ps
     - -31.6 ps

A port budget counts from the register nearest the mean clock arrival. Flat
timing takes that mean over the partitions' registers as well, and picks a
register inside a partition, whose clock shares only the root with the
top's output stage, so the 5% OCV on the two branches stands in full. The
mean itself moved little: the top's registers are clocked at 614.3 ps on
average at SS and the partitions' at 611.0 ps. The path also carried four
hold buffers (166 ps), which global routing's hold repair had put on 137
outputs when its estimate read -31.8 ps of hold there; the routed layout
meets that hold at SS in the layout mode by 215.8 ps, and at FF in the
functional mode by 107.5 ps.

The fix is in the grade's constraints (commit 6b46e1b). In the layout mode
the departures and ``scan_out`` carry 45 ps more setup than their budgets,
as the departures already carried 30 ps more hold. A first layout with the
margin on the departures alone met them and failed on the eight
``scan_out`` pins, worst -15.5 ps, for the same reason; with both the check
reads:

.. code-block:: text

   SS     func  setup              0.00       0.00         0.00        0        0  scan_lockup_7_u_port3/D
   FF     func  setup            108.48     108.48         0.00        0        0  scan_lockup_1_u_port3/D

.. list-table::
   :header-rows: 1

   * - Grade top layout
     - Routed cells
     - Setup SS, flow (ps)
     - Hold FF, flow (ps)
     - Flat, all paths at SS, func (ps)
   * - from the mend, as in R19
     - 52,733
     - met, latches at 0
     - +19.31
     - -31.60 (137 endpoints)
   * - margin on the departures
     - 53,049
     - met, latches at 0
     - +19.90
     - -15.48 (8 endpoints, ``scan_out``)
   * - margin on the departures and ``scan_out``
     - 52,171
     - -5.83 at ``scan_out[6]`` against the raised budget, +39 against
       the budget; latches at 0
     - +20.08
     - met, latches at 0

The flat check still fails on the grade partition alone: its input path
from ``cfg_req`` to the request register reads -2.79 ps with the port
reference of a session with one corner loaded, against +10.55 ps in the
flow's report and +0.9 ps in sign-off (S31). That miss is listed in
``signoff/pending``. The 1.15 GHz top passes the flat check with its
constraints unchanged.

The layouts were made on 8 threads in a copy of the grade's build folder,
which also rebuilt the grade partition byte for byte, and the third top was
copied into the grade's build folder for sign-off (S34).
