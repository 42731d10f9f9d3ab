S12: sign-off of release 1.1's layout (E15)
============================================

``signoff run signoff/burnet_txs_eco1.toml`` on E15 (commit f345522), beside
the partition's S09 report, on 10 jobs. The checks below had reported when
this record was written; DRC, goals and record had not, and no verdict
line had been printed. The project's own checks on E15 and the
equivalence proof ran beside it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 19 pins over; worst load_slew36046/A 0.3622 ns (at most 0.32), g_port[1].return_late_count$_DFF_P_/SE 0.3617 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 100.8 ps (at most 60), g_port[5].u_output_stage.transfer_time[3]$_DFF_P_/CLK; 70 of 13667 pins over
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 8.3803 % (at most 2.25), 58.7 mV at u_port3 (626.811, 101.077)
         fail drop/VSS: 7.2973 % (at most 2.25), 51.1 mV at u_port1 (270.939, 103.393)
   PASS  routing      6 of 6 items passed

The ir figures are release 1.0's (8.38% and 7.30% in S10) at the
partitions, from the same partition model, so the tool row carries over
under the ECO's name with these figures measured again.

With the new registers' nets extracted (S11 had none), two electrical
misses show that S11 could not:

- Clock slew. Each leaf of the core_clk tree takes up to eight new sinks,
  and 70 clock pins then see up to 100.8 ps at TT against 60. The leaves
  need fewer new sinks each, or buffers of their own for the new flops.
- Scan enable slew. The new flops' scan enables hang on the ``scan_en``
  port's net, not on the leaves of its buffer tree, and 19 pins see up to
  362 ps at SS against 320. They belong on the nearest leaf of that tree,
  as the clock pins go on the clock's.

Timing, against release 1.0's floor (S10):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (S10)
     - Release 1.1 (S12)
   * - Hold at FF, both modes
     - +18.1 ps
     - +18.5 ps
   * - Setup at SS between flip-flops, latches apart
     - +40.3 ps
     - +30.3 ps, ``g_port[4].u_output_stage.transfers[5]`` to
       ``g_port[4].return_data_reg[5]`` through the new return multiplexer
   * - Setup at SS from inputs
     - +11.6 ps
     - +17.6 ps, ``dep1_ready`` to ``g_port[1].u_output_stage.pin_data[38]``
   * - Setup at SS, both modes, all paths
     - 0 (latches that borrow)
     - 0 (latches that borrow)

Setup between flip-flops stays above zero but falls 10 ps below release
1.0's figure, which the ECO was to keep as its floor.

The own checks on E15, all passing: ``make equiv-eco1`` (RTL to synthesized
netlist, then to the routed netlist, 28,460 points), slvt-eco (0% SLVT),
floorplan-eco, scan-sim-eco (eight chains at their new lengths),
reset-checks-eco (15 runs) and flat-timing-eco (32 of 32). The gate-level
runs and own IR passed on E14 (``runs/s11_eco1_signoff.rst``); on E15 they
had not ended when this record was written.

Mutants at the top: 27 of 30 and 18 of 20; the survivors are release 1.0's
3, 7, 12, 105 and 109.

The run was stopped with its session while DRC ran, so S12 gave no verdict
and its DRC, goals and record did not report. Runs E16 to E23
(``runs/e01_eco1_layout.rst``) mended the two slews and the margin between
flip-flops; S13 signs off E23.
