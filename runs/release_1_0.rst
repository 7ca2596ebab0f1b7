Release 1.0
===========

Release 1.0 of vif_demod is commit 98e2a0a: the changed design laid out at the frozen outline, with the sign-off record renewed from its whole run (``runs/signoff_4.rst``). Both runs below started from a fresh clone of that commit in a folder of its own, with an empty home folder and no build folder, on 8 threads.

``make signoff``
----------------

It rebuilt everything from the committed files (synthesis to GDS and the hand-off views, the ECO stage included), ran the whole sign-off and then every own check. It took 34 minutes 39 seconds and exited 0.

::

   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   FLOORPLAN CHECK PASS
   chain 0 (1180 flops): 1245 bits passed    ... chain 7 (111 flops): 1245 bits passed
   carrier_loop_cycles 5

The own checks that passed: the floorplan and scan targets with the slice displacement (0.00 rows, utilization 57.4% at the frozen outline), the scan shift of all eight chains, the four-state reset check, the carrier loop, the clock report, the macro check of the hand-off views, the reset-tree report and the seven unit benches.

``signoff run signoff/vif_demod.toml --release``
------------------------------------------------

Run in the same clone right after, with the release bars. It took 29 minutes 5 seconds and exited 0.

::

   PASS  drc          3 of 3 items passed, 1732 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1692 s
           note: not a full proof: 548 of 25755 compare points rest on 20000 random cycles
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup slack, func, slow corner
     - +0.688 ns (``u_eq`` lane accumulator)
   * - clk_host setup slack, slow corner
     - +8.026 ns
   * - Hold slack, fast corner, clk_core / clk_host
     - +0.073 / +0.083 ns
   * - Setup slack, shift, slow corner
     - +4.208 ns
   * - Port register skew
     - 0.077 ns
   * - Static IR drop, worst rail
     - 0.05%
   * - Synthesized cells
     - 54,693
   * - Coverage, lines / branches
     - 97.1% / 95.5%
   * - Mutants, all / control logic
     - 96.7% / 90%
   * - Power, workload at the typical corner
     - 43.0 mW
   * - Equalizer cycles per sample, workload run
     - 8

Every figure equals that of the fourth whole run on the working build, so the layout rebuilt from the clone is the one recorded there.

What the release leaves open
----------------------------

``signoff/pending`` holds four rows of the project's own, none of them a check of the sign-off command: ``fraction_echo``, ``echo_cancellation``, ``sync_strong_echo`` and ``sync_unit_echo``. Each is a model or unit check that fails with its figure and cause given in the row. The three mutants that survive (22, 103 and 110) cannot change a port in the functional mode, as the specification's Verification section explains.

Not run in these runs: the kit's extra DRC rules and the density rules (their own run is ``runs/drc_extra_rules.rst``), metal fill, and any chip-level DRC, LVS or timing beyond ``make macro-check``.
