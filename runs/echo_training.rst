Echo cancellation over repeated passes
======================================

Repeated training passes did not bring the test-line error of ``multipath_train`` near the least-squares optimum of a 16-tap set. We wrote the model check ``python3 model/echo_check.py`` first and saw it fail on the design as it stood (commit 8c97a6c): 629 rms after 16 passes against an optimum of 155 rms, with the reference of the test window taken from a blank line. The trainer section of the specification, under Echo cancellation, gives the five causes and the fixes: the reference rule of the case writer, longer windows, a step schedule, up to four LMS sweeps per pass, and two guard bits per coefficient.

The review of the change found that the first form of the check trained over one stored capture, which the trainer never does. The check now records 16 passes of live training. With the first line 3 ADC samples late, every average is captured at one line phase:

.. list-table::
   :header-rows: 1

   * - Run (commit 1960d77)
     - Pass 16 (rms)
     - Optimum (rms)
     - Above optimum
   * - ``echo_check.py mu_shift=6 mu_final=0 sweeps=1`` (step and sweeps of the design before the change)
     - 81.6
     - 24.0
     - 10.6 dB
   * - ``echo_check.py`` (schedule 5 to 12, four sweeps)
     - 30.9
     - 28.3
     - 0.7 dB
   * - ``echo_check.py --line-start 0`` (averages at two line phases)
     - 94.2
     - 46.2
     - 6.2 dB

The last run fails and stays listed in ``signoff/pending`` under echo_cancellation until captures are resampled to one line phase.

Synthesis
---------

``make synth`` on the first RTL of the change (commit 9de2d3b) reported the clock met by 4 ps in its estimate of the layout, with the latest path from ``u_trn/pass_shift_q`` to ``u_trn/term_q_q``, the update term. The negation of the sample, the rounding half decoded from the shift and the barrel shift lay in one cycle. We latch the rounding half and half + 1 with the pass (commit fbef5b0), so that negation and rounding share one adder, and the latest path went back to ``u_rot`` and ``u_cpll``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``u_trn`` logic
     - ``u_trn`` flops
     - Block logic
     - Block cells
     - Latest path
   * - b9700c1 (before)
     - 7,715
     - 1,524
     - 40,616
     - 46,907
     - ``u_nco``
   * - 9de2d3b
     - 7,906
     - 1,548
     - 40,931
     - 47,124
     - ``u_trn`` update term, 4 ps to spare
   * - fbef5b0
     - 8,105
     - 1,583
     - 41,172
     - 47,517
     - ``u_rot`` to ``u_cpll``, 5 ps to spare

Not run: placement and routing at the frozen outline with the change, so the utilization and the placed timing are not known. The top-bench runs (``signoff run signoff/vif_demod.toml --only bench``) all pass on the RTL of fbef5b0, and so does the trainer unit bench at 16, 24 and 32 taps.

On the merged design (commit 17fb4f0), with the capture interpolator, the tap leakage and the measured slicing level, ``python3 model/echo_check.py`` runs at the line start of multipath_train. Pass 16 ends at 42.0 rms, 1.5 dB above the optimum of its own average (35.1 rms), and pass 13 is the first within the 2 dB target. The check still fails, now on its alignment condition: over the averages of the first 16 passes the first words of a window spread by 0.28 samples on the test line and 0.25 on the sync tip, against its bound of a quarter sample. The measured slicing level moves the latched line phase with the picture under the echo (review finding S2), so the item stays open as echo_cancellation. Synthesis of the same commit gives ``u_trn`` 8,403 logic cells and 1,644 flops, and no trainer path is among the 20 worst endpoints.
