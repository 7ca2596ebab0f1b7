Release 1.1
===========

Release 1.1 of vif_demod is commit 0da5aed: the design with the mid-point line loop of ``u_sync`` (merged at 5bd77b0, ``runs/sync_midpoint.rst``) and the lock bound of 3 samples before lock (``runs/layout_lock_bound.rst``), laid out at the frozen outline, with the sign-off record renewed from its whole run on the working build of eaf6910. Both runs below started from a fresh clone of that commit in a folder of its own, with an empty home folder and no build folder, on 8 threads.

``make signoff``
----------------

It rebuilt everything from the committed files (synthesis to GDS and the hand-off views, the ECO stage included), ran the whole sign-off and then every own check. It took 39 minutes and exited 0.

::

   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   FLOORPLAN CHECK PASS
   chain 0 (1225 flops): 1291 bits passed    ... chain 7 (111 flops): 1291 bits passed
   carrier_loop_cycles 5

The own checks that passed: the floorplan and scan targets with the slice displacement (0.00 rows, utilization 59.3% at the frozen outline), the scan shift of all eight chains (8,690 flops), the four-state reset check, the carrier loop, the clock report, the macro check of the hand-off views, the reset-tree report (5 levels, 1,187 buffers, fanout at most 8) and every unit bench case in Verilator (19 cases).

``signoff run signoff/vif_demod.toml --release``
------------------------------------------------

Run in the same clone right after, with the release bars. It took 35 minutes and exited 0.

::

   PASS  drc          3 of 3 items passed, 2106 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 2112 s
           note: not a full proof: 549 of 26952 compare points rest on 20000 random cycles
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) from a fresh clone of commit 759c1fd, which holds the same design with later documents, passed all 11 steps in about 12 minutes, the equivalence step of the placed netlist included. CI from a fresh clone of commit 1506903, which adds the two back-end unit runs from stress signals, passed all 11 steps in about 13 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, func, slow corner
     - +0.688 ns
     - +0.804 ns (SRAM read into ``u_bank1.rdata_q``)
   * - clk_host setup slack, slow corner
     - +8.026 ns
     - +7.169 ns (``u_host.rdata_q``)
   * - Hold slack, fast corner, clk_core / clk_host
     - +0.073 / +0.083 ns
     - +0.070 / +0.097 ns
   * - Setup slack, shift, slow corner
     - +4.208 ns
     - +2.897 ns
   * - Port register skew
     - 0.077 ns
     - 0.052 ns
   * - Static IR drop, worst rail
     - 0.05%
     - 0.05%
   * - Synthesized cells
     - 54,693
     - 57,553
   * - Coverage, lines / branches
     - 97.1% / 95.5%
     - 96.8% / 95.1%
   * - Mutants, all / control logic
     - 96.7% / 90%
     - 96.7% / 95%
   * - Power, workload at the typical corner
     - 43.0 mW
     - 46.1 mW
   * - Equalizer cycles per sample, workload run
     - 8
     - 8

The figures of release 1.1 are those of the whole run on the working build of eaf6910, which ``make signoff`` in the clone reproduced (its record check compares them).

What the release leaves open
----------------------------

``signoff/pending`` holds one row of the project's own, ``sync_strong_echo``: the stress run locks 59 of 60 signals on its committed seed and 290 of 300 over five further seeds. The two mutants that survive (22 and 110) cannot change a port in the functional mode, as the specification's Verification section explains. After the release, two back-end unit runs from stress signals were added that exercise the two lock tests of the mid-point loop which leave out the skew, which no bench of the release decides (back-end specification, Lock and Verification).

Not run in these runs: the kit's extra DRC rules and the density rules (their last run was on the layout of release 1.0, ``runs/drc_extra_rules.rst``), metal fill, and any chip-level DRC, LVS or timing beyond ``make macro-check``.
