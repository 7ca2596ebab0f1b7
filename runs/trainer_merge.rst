Tap leakage with the step schedule and guard bits
=================================================

The echo-cancellation trainer (step schedule, sweeps, guard bits) and the tap leakage were built on separate branches. Merged as they stood, the leak would have run on the 14-bit coefficient while the update works on v = 4c + g, and at a fixed strength while the step falls by up to seven bits. We made the leak act on v towards 16,384 at MAIN_TAP, once per pass, with the shift LEAKAGE + G, where G is the schedule's step count (review rows G1, G2 and E2). The RTL forms the negated leak amount from an offset latched with the pass and adds it through the same guarded adder as the update.

Model checks
------------

Both checks ran with one set of settings: MU_SHIFT 5 to MU_FINAL 12 with a step every two passes, four sweeps, two-field averages, LOCK_FIELDS 2, LEAK_SHIFT 2 and MAIN_TAP 4, and windows of 36 and 128 fitted samples. Model at commit 7a3b237.

.. list-table::
   :header-rows: 1

   * - Check
     - LEAK_SHIFT 0
     - LEAK_SHIFT 2
     - Target
   * - ``python3 model/echo_check.py``, pass 16 against its optimum
     - -1.4 dB (28.6 rms)
     - -0.5 dB (31.6 rms)
     - at most +2 dB
   * - ``--settle``, largest distance from the settled main tap, fields 50 to 99
     - 0.62%
     - 0.23%
     - below 1%
   * - ``--settle``, quarter means apart
     - 0.24%
     - 0.03%
     - below 0.5%

The echo check now runs at the line start of multipath_train. Before the merge it passed only with the first line moved by 3 ADC samples, and gave +6.2 dB at the run's own line start (commit 1960d77). With the sub-sample line crossing and ``u_interp``, the first words of the 16 averages lie within 0.22 samples of one line position, and the check asks for a quarter sample. It failed at 0.125 samples, which is how we saw the new condition fail.

The settling check passes 16 passes in 100 fields with these settings, because a pass of four sweeps takes about five fields. Its pass count condition is now one pass per 8 fields instead of one per 4. With the former settings (MU_SHIFT 7, one sweep, windows of 8 and 40) the check also passes without leakage now (0.67%, quarter means 0.08%), where it failed before the guard bits (1.63%, commit ffef6bc).

Bench and units
---------------

``make units`` passes all seven unit benches. The trainer scenario leaks at shift 1 with two sweeps, and at shifts 4 to 5 as the schedule steps. The sign-off bench check (``--only design,bench -j 2``, cases of commit 81858ec) passes all twelve runs bit-exact.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``multipath_train`` with ``echo_passes`` folded in
     - 45,949 and 45,458 cycles
     - 45,480 cycles
   * - ``averaging`` with ``fractional`` folded in
     - 45,949 and 48,949 cycles
     - 49,445 cycles

The first form of the folded ``averaging`` ran 23,600 samples and hit the testbench's watchdog at 50,000 cycles. It now reads the second set once its pass is done and ends at 23,250 samples. To load the second set within the run, its passes run without the pre-pass.

Synthesis
---------

``make synth THREADS=4`` on the RTL of commit dec7ca3:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``u_trn`` logic
     - ``u_trn`` flops
     - ``u_trn`` cells
     - All logic
     - All flops
     - All cells
     - Worst slack in synthesis (ns)
   * - dec7ca3
     - 8,401
     - 1,644
     - 10,271
     - 46,410
     - 8,280
     - 54,263
     - -1.891

The worst endpoint is in ``u_interp``, and no trainer path from the leak or the guarded adder is among the 20 worst endpoints. The layout was not run again, so utilization at the frozen outline and placed timing are unchecked.

On the merged design (commit 17fb4f0), which adds the measured slicing level, its step of 1/32 with lock and the 3/8 broad-pulse rule, the same checks give:

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 7a3b237
     - Commit 17fb4f0
     - Target
   * - ``python3 model/echo_check.py``, pass 16 against its optimum
     - -0.5 dB (31.6 rms)
     - +1.5 dB (42.0 rms)
     - at most +2 dB
   * - ``python3 model/echo_check.py``, spread of the first words
     - 0.22 samples
     - 0.28 samples (test line), 0.25 (sync tip)
     - at most 0.25 samples
   * - ``--settle`` at LEAK_SHIFT 2, largest distance and quarter means
     - 0.23%, 0.03%
     - 0.59%, 0.36%
     - below 1% and 0.5%
   * - ``--settle`` at LEAK_SHIFT 0, largest distance and quarter means
     - 0.62%, 0.24%
     - 0.31%, 0.11%
     - below 1% and 0.5%

The echo check fails on its alignment condition, because the measured slicing level moves the latched line phase under the echo, and it was not run without leakage on this commit. With the former settings the settling check now fails without leakage (1.17%, quarter means 0.89%). All twelve runs are bit-exact in the sign-off bench check, ``multipath_train`` in 45,499 cycles and ``averaging`` in 49,468. ``make synth`` gives ``u_trn`` 8,403 logic cells, 1,644 flops and 10,089 cells, and the block 47,310 logic cells, 8,365 flops and 54,692 cells. The worst synthesis endpoint is in ``u_trap`` at -2.001 ns.
