Main tap settling and the tap leakage
=====================================

Under continuous training with the IF gain following ``agc_gain``, the main tap of the trained set wandered by well over 1% while the AGC held the gain within 495 to 501 (review finding F2). The model showed that the drift does not come from the AGC. It also appears with the gain fixed, where the main tap climbs steadily through 100 fields. Sign-error LMS over 48 fitted samples and 32 real unknowns has a nearly flat cost along a family of sets that share the response differently between the main tap and its neighbours, and nothing pulled the set back along it. We added a leak of every tap towards the unity set, once per pass, in the trainer (register LEAKAGE).

Model check
-----------

``python3 model/gen_cases.py --settle`` over 100 fields, test line 2% off the reference, MU_SHIFT 7, model at commit ffef6bc:

.. list-table::
   :header-rows: 1

   * - LEAK_SHIFT
     - Main tap, fields 50 to 99
     - Largest distance from the mean
     - Quarter means apart
     - Check
   * - 0
     - 4,132 to 4,269
     - 1.63%
     - 1.44%
     - fails
   * - 2
     - 4,147 to 4,211
     - 0.80%
     - 0.27%
     - passes

A leak in every window's first loop at LEAK_SHIFT 3 also passed (0.72%, commit 6dddfa4, before the check compared quarter means), but would have run once per sweep of the windows after the merge with the step schedule, so it was moved to once per pass. At LEAK_SHIFT 3 once per pass the check failed (1.02%). At MU_SHIFT 6 the check fails with and without leakage (1.39% and 2.34%), because the LMS steps alone scatter the main tap.

Synthesis
---------

``make synth`` with THREADS=3. The base is the frozen RTL (commit b9700c1) synthesized again with the same settings, which reproduced its recorded counts exactly.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``u_trn`` logic
     - ``u_trn`` flops
     - ``u_trn`` cells
     - All logic
     - All cells
     - Cell area (um2)
     - Worst slack in synthesis (ns)
   * - b9700c1
     - 7,715
     - 1,524
     - 9,176
     - 40,616
     - 46,907
     - 1,182,892
     - -2.275
   * - 6cfa83a
     - 7,980
     - 1,580
     - 9,876
     - 40,561
     - 48,141
     - 1,195,090
     - -1.920

The first RTL of the leak (commit e2b3d77) put a new path among the 20 worst endpoints of the synthesis timing report, from ``pass_leak_shift_q[1]`` to ``term_q_q[15]`` of ``u_trn`` at -1.646 ns. It ran through the rounding decode, the subtraction of the unity value, the rounding add, the shifter and a negation. Commit 6cfa83a latches the rounding offset, with the unity value folded in, at the start of the pass, and lets the coefficient add subtract the leak amount through its carry input. No trainer path from the leak is among the worst endpoints since.

The other units did not change, but their buffer counts moved by up to 277 cells between the two synthesis runs, so the change in all cells (+1,234) is mostly buffering. The cell area grew by 1.0%, of which the trainer accounts for 7,557 um2. The layout was not run again, so the utilization at the frozen outline and the placed timing with the leak are not checked.

On the merged design (commit 17fb4f0) the settling check runs with the recommended settings of the echo-cancellation change (MU_SHIFT 5 to MU_FINAL 12, four sweeps, two-field averages, windows of 36 and 128), and with the former settings for comparison (MU_SHIFT 7, one sweep, one-field averages, windows of 8 and 40):

.. list-table::
   :header-rows: 1

   * - Settings
     - LEAK_SHIFT
     - Main tap, fields 50 to 99
     - Largest distance from the mean
     - Quarter means apart
     - Check
   * - recommended
     - 0
     - 4,797 to 4,821
     - 0.31%
     - 0.11%
     - passes
   * - recommended
     - 2
     - 4,744 to 4,785
     - 0.59%
     - 0.36%
     - passes
   * - former
     - 0
     - 4,646 to 4,756
     - 1.17%
     - 0.89%
     - fails
   * - former
     - 2
     - 4,192 to 4,253
     - 0.85%
     - 0.20%
     - passes

With the recommended settings the main tap now settles more tightly without the leak than with it, while with the former settings the leak is still what makes the check pass. Run ``agc_loop`` is bit-exact on the RTL in 45,972 cycles, and synthesis gives ``u_trn`` 8,403 logic cells and 1,644 flops.
