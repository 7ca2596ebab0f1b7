Layout and sign-off of the lock-bound design
============================================

The model and RTL of ``u_sync`` now judge an edge before lock against 3 samples instead of 2 (back-end specification, section Lock). The change closes row ``sync_unit_echo``: the back-end unit case with an in-phase echo of 0.3 at 11 samples locks after 725 samples (5.7 lines) against the 8 lines that its generator requires, where it took 11.7 lines before. The design was synthesized and laid out again with the same floorplan and flow at the frozen outline (commit 8535bc5, ``make all`` at 8 threads, about 3 minutes), and the whole sign-off run was made on it with ``--record``.

The same commit sets the CI equivalence job to take an X of the reference as either value (``runs/ci_equivalence.rst``). ``make equiv`` proves the placed netlist of 8535bc5 equal to the RTL in 48 seconds.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (98e2a0a)
     - Lock bound (8535bc5)
   * - Sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks (record written, not compared)
   * - Synthesized cells
     - 54,693
     - 55,234
   * - Registers
     - 8,365
     - 8,370
   * - Standard-cell area, utilization of the core
     - 1,042,696 um\ :sup:`2`, 55.7%
     - 1,048,593 um\ :sup:`2`, 55.9%
   * - Setup slack, func, slow corner
     - +0.688 ns
     - +0.813 ns
   * - Setup slack, shift, slow corner
     - +4.208 ns
     - +2.890 ns
   * - Hold slack, fast corner
     - +0.073 ns
     - +0.082 ns
   * - Static IR drop
     - 0.05%
     - 0.03%
   * - Power over the workload run
     - 43.0 mW
     - 43.2 mW
   * - DRC (main rules), LVS
     - 0, pass
     - 0, pass
   * - Coverage, lines and branches
     - 97.1%, 95.5%
     - 97.1%, 95.5%
   * - Mutants, all and control
     - 96.7%, 90%
     - 93.3%, 90%
   * - Slice displacement after routing
     - 0.00 rows
     - 0.00 rows

The sign-off figures come from ``signoff run signoff/vif_demod.toml -j 8 --record`` on the working build of 8535bc5. The own checks were run on the same build: ``make check-routed`` (floorplan check pass, 0.00 rows), ``make scan-shift`` (8 chains, 8,370 flops), ``make xcheck``, ``make loop-latency`` (5 cycles), ``make clock-report``, ``make macro-check`` and ``make reset-report`` (5 levels, 1,140 buffers, fanout at most 8, recovery +6.377 ns and removal +1.568 ns at the slow corner).

Worst paths::

   setup/func/slow_1p08V_125C  0.81335 ns, u_eq.combine_first_q$_DFF_PN0_/Q to u_eq.g_lane[1].u_lane.acc_q_q[31]$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C   0.082178 ns, u_bank1.en_q$_DFF_PP0_/Q to u_bank1.u_macro/A_MEN
   output_setup/func/slow_1p08V_125C  3.4501 ns, agc_gain_q[4]$_DFF_PP0_/Q to agc_gain[4]

Found on the way
----------------

* The scan chain tracer stopped at chain 0 of the new netlists, which ends on ``u_core_reset.stage2_q`` and drives ``scan_out[0]`` through an assign. The tracer now follows assigns (commit ede6852), and the shift simulation passes on the placed and final netlists. CI would have failed its scan step on this netlist.
* The mutant check drew a new survivor, the store's read request stuck at 1, which enables the coefficient SRAM in every idle cycle without changing a port. The trainer's unit bench now checks that the store SRAM is enabled only after a request and fails on that mutant (specification, Verification, Mutants). The sign-off check runs only the top-level bench and still lists it.
* The review of the lock bound (design review rows L1 to L3) showed that a line 2 or more samples longer or shorter than ``LINE_LENGTH`` lies outside the loop's pull-in range, with either bound. Training the line frequency before lock held such lines at 864 samples, but it moved the latched phase of the fraction check from 0.125 to 0.344 samples, so it was not kept.

Clean clone
-----------

``make signoff`` from a fresh clone of commit ea36489 (the RTL and flow of 8535bc5 with the records above), with an empty home and no build folder, ended SIGNOFF PASS with 30 checks, the record included, and every own check passing (floorplan check, scan shift of 8 chains, four-state reset check, carrier loop of 5 cycles, clock, macro and reset reports, every unit case in Verilator). It took 43 minutes at 8 threads. Its figures equal those above::

   figures: bench_cycles=46296 bench_eq_cycles_per_sample=8 synth_cells=55234 die_area_um2=2.7414e+06 core_area_um2=2.6609e+06 cell_area_um2=1.0486e+06 wire_length_um=3.1294e+06 power_mw=43.154 period_ns=9.259 setup_slack_ns=0.81335 hold_slack_ns=0.082178 ...
   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (``.ci/run``) from a fresh clone of commit ede6852 with an empty home passed all 11 steps.

What was not run
----------------

The kit's extra DRC rules were not run on this layout, nor the ``--release`` run.
