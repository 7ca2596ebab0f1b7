Whole sign-off with the balanced SRAM clocks
============================================

The third whole run of the sign-off command (``signoff run signoff/vif_demod.toml -j 8 --record``), on the layout rebuilt with the clock-tree skew bound (commit eef5c5e, frozen outline, 16 taps, main DRC rules only). It took 34 minutes and renewed ``runs/signoff.csv``, since the setup slack moved by more than the record's 2% of the period.

::

   SIGNOFF PASS vif_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (no skew bound)
     - Run 3 (skew bound 0.15 ns)
   * - Setup slack, func, slow corner (ns)
     - +1.200
     - +0.820
   * - Setup slack, shift, slow corner (ns)
     - +1.627
     - +2.185
   * - Hold slack, fast corner (ns)
     - +0.076
     - +0.072
   * - Clock skew at port registers (ns)
     - 0.186
     - 0.186
   * - Power, workload at the typical corner (mW)
     - 40.1
     - 40.2
   * - Static IR drop, worst rail
     - 0.03%
     - 0.03% (0.34 mV)
   * - Cell area without fill (um\ :sup:`2`)
     - 920,327
     - 922,029
   * - Wire length (um)
     - 2,702,000
     - 2,709,800
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The func setup slack fell by the half nanosecond that the early SRAM clock used to give the SRAM reads, as the trial predicted (``runs/clock_and_regions.rst``). Coverage (96.8% of lines, 95.1% of branches) and mutants (96.7% over all modules, 90% in control logic) are unchanged.

``make signoff`` was then run in a fresh clone of commit 6a29b67, with an empty home folder and no build folder. It rebuilt everything and ended SIGNOFF PASS (30 passed, the record check among them with 17 of 17 figures within 2%), with the same setup and hold slack, and every own check passed (floorplan check, scan shift, four-state check, carrier loop 5 cycles, clock report, six unit benches), in 40 minutes on 8 threads. CI also passed from a clean clone of commit eef5c5e (11 steps, 0 failed).

Not covered by these runs: the kit's extra DRC rules and the density rules.
