Line phase from the mid-point of the sync: model run
====================================================

The line loop of ``u_sync`` takes its phase from the slicer crossings of the line sync. Up to commit 1acbffa it used the leading crossing alone, and under an echo that crossing moves from line to line, which leaves rows fraction_echo and echo_cancellation of ``signoff/pending`` open (runs/sync_level_attempts.rst). We moved the loop to the mid-point of the leading and trailing crossings in the model, on top of attempt 3 of that record, which is in the model at 1acbffa. The change is commit c66e6d3 on branch sync-midpoint, with the unit and top-level vectors regenerated. Commit 0143beb proposes the matching text for the back-end specification (Slicer, Echoes, Line oscillator, Lock, register table). No RTL was written.

Cause
-----

We ran the sync model of commit 1acbffa again on the x of ``model/gen_cases.py --fraction --echo`` and timed each locked line sync three ways: the leading crossing, the exit crossing (the first sample outside the tip, against the exit threshold) and their mid-point. The table gives the range of each against the signal's line start over the run, by row of the field as in the earlier record. Row 0, the broad pulse, is left out.

.. list-table:: Crossings of locked line syncs against the line start, range over the run (samples)
   :header-rows: 1

   * - Row (line before it)
     - Leading, echo
     - Exit, echo
     - Mid-point, echo
     - Leading, no echo
     - Exit, no echo
     - Mid-point, no echo
   * - 1 (broad-pulse line)
     - 0.50
     - 0.47
     - 0.04
     - 0.19
     - 0.18
     - 0.04
   * - 2 (blank line)
     - 0.49
     - 0.42
     - 0.03
     - 0.16
     - 0.18
     - 0.04
   * - 3 (test line)
     - 0.82
     - 0.52
     - 0.18
     - 0.19
     - 0.27
     - 0.10
   * - 4 (picture)
     - 1.63
     - 0.55
     - 0.77
     - 0.26
     - 0.28
     - 0.17
   * - All rows
     - 2.54
     - 0.57
     - 1.14
     - 0.35
     - 0.48
     - 0.30

The exit crossing does not depend on the row, because with an echo of 9 samples and a 16-sample sync the smoothed level at the trailing edge sums only the sync and its own echo. It still moves by about 0.5 samples over the run, in the opposite direction to the leading crossing, as the slicing level rises. The mid-point cancels that movement (0.03 to 0.04 samples after blank lines) and keeps half of the picture's echo on the leading edge (0.77 samples after a picture line). The width between the crossings is 14.3 samples on average under the echo (range 3.1) and 16.2 samples without it (range 0.55).

Rule
----

* The first sample after a run gives the exit crossing q' like the entry crossing q, against the exit threshold. The run of r samples then has the width w = r + (q - q') / 256.
* A new register ``SYNC_LENGTH`` (0x053, 10 bits, reset 63) holds the nominal width W. A run is a line sync when 3 W / 4 <= w <= 9 W / 8. The bounds keep out equalizing pulses (W / 2), broad pulses and, at broadcast timing, a sync with an echo of 16 samples or more joined to its run.
* With lock, a line sync steers the loop with e = p - (W + r + (q + q') / 256) / 2, taken at the first sample after the run, in the next sample. Line position 0 therefore lies half a nominal width before the mid-point, at the entry crossing for a sync of width W and (w - W) / 2 after it otherwise.
* Every line sync sets the skew k = (w - W) / 2. With lock, the edge error at run 4 is p - (3 + q / 256) + k, which refers the leading edge to the mid-point. It is judged against 2 samples for lock as before. Any run that is not a line sync (equalizing and broad pulses, a joined echo, a sync outside the window) steers with that error at its end.
* With lock, a line sync whose edge error was 4 samples or more is ignored, neither steering nor setting k. This keeps a malformed sync from upsetting k (mn06 has one of 49 samples).
* Acquisition is unchanged. Without lock every edge sets p at its entry crossing and is judged against 3 samples, as in attempt 3.

``SYNC_LENGTH`` cannot be derived from the registers that exist. The sync is 63.5 samples in 864-sample lines, 16 in the 128-sample top-level runs and 9.5 in the unit runs, and ``SLICE_BLACK`` lies 6.5, 6 and 22.5 samples after it. We use 63 for broadcast lines (echo-free widths 62.2 to 63.5 at ``SLICE_HYSTERESIS`` = 128), 16 in the top-level runs and 12 in the unit runs. The unit syncs are short of the smoothed level's full height, so their widths range from about 8 to 17 samples and many of them steer from the edge.

Results
-------

Every check was run on commit 1acbffa (before) and on commit c66e6d3 (after). Spreads are in samples.

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - 1acbffa
     - c66e6d3
   * - ``--fraction --echo``: latched-phase spread, 5 MHz level
     - 0.500, -0.54 dB (fails)
     - 0.313, -0.22 dB (fails)
   * - ``--fraction --echo``: trained-delay spread
     - 0.073
     - 0.039
   * - ``--fraction``: latched-phase spread, 5 MHz level
     - 0.125, -0.07 dB
     - 0.094, -0.02 dB
   * - ``--fraction``: trained-delay spread
     - 0.091
     - 0.022
   * - ``echo_check.py``: first words, sync tip and test line
     - 0.250, 0.281 (fails)
     - 0.094, 0.188
   * - ``echo_check.py``: pass 16 above its optimum, first pass within 2 dB
     - +1.5 dB, 13
     - +1.5 dB, 12
   * - ``sync_stress.py``
     - 59 of 60, 5 of 5
     - 59 of 60, 5 of 5
   * - ``gen_back_vectors.py``: unit case echo
     - lock after 725 samples (5.7 lines)
     - lock after 725 samples (5.7 lines)
   * - ``gen_cases.py``: 12 top-level cases
     - all pass
     - all pass

Lines from the runs at c66e6d3::

   fraction: line of 128.05 x samples, latched phase within 0.313 samples peak to peak of the true line position
   fraction: averages of 4 fields, worst 5 MHz level -0.22 dB against the captures over 17 averages
   fraction: trained delay spread 0.039 samples
   echo: first words at line positions 44.781 to 44.875 (sync tip) and 78.844 to 79.031 (test line) in the averages of the first 16 passes
   echo: PASS, pass 16 at 42.4 rms, +1.5 dB from the optimum of its own average (largest tap 4.23), limit 2 dB, first within the limit at pass 12
   59 of 60 signals lock within 12 lines, hold lock and start lines on the sync

Acquisition is untouched, so every stress signal, unit case and top-level case locks at the same sample as before. The unit and top-level vectors change, because the line phase moves after lock and the runs write ``SYNC_LENGTH``. The miss mn11 is unchanged: lock after 13.5 lines and lost once.

Other rules
-----------

We ran the same checks on c66e6d3 with one change each:

.. list-table:: Variants of the rule
   :header-rows: 1

   * - Change
     - ``--fraction --echo``
     - ``--fraction``
     - ``echo_check.py``
     - ``sync_stress.py``
   * - Trailing edge alone (position 0 a width W before the exit crossing, k = w - W)
     - 0.750, -0.71 dB
     - 0.188, -0.06 dB
     - 0.313, 0.406, +2.7 dB (fails)
     - 48 of 60
   * - Weights of 1/4 on the leading and 3/4 on the exit crossing
     - 0.469, -0.40 dB
     - 0.125, -0.03 dB
     - 0.156, 0.250, +2.1 dB (fails)
     - 56 of 60
   * - Broad pulses do not steer
     - 0.312, -0.28 dB
     - 0.063, -0.05 dB
     - 0.125, 0.156, +1.9 dB
     - 56 of 60

The trailing edge moves line position 0 by the whole change of the width under an echo. In the stress signals the width lies between 57 and 64 samples, so line starts fall up to about 6 samples from the echo-free ones, and the loop then follows the level's movement without the leading edge to cancel it. Any weight above one half trades the first problem for the second. In an earlier form of the rule, where only line syncs steered and the lock detector also took the trailing error, the trailing edge alone gave -0.06 dB under the echo. It failed the echo check (0.406 and 0.344 samples, +3.1 dB), put the line starts of 3 stress signals more than 4 samples off, and i_sound lost lock. With broad pulses kept out of the loop, dk10, l05 and l10 lock one line before their three broad-pulse lines, p still sits at the entry crossing (k of -1.8 to -2.8 samples), and no pulse moves it before 4 bad lines have passed.

RTL of u_sync
-------------

The rule needs, per sample:

* a second restoring divider for q', because a run can start in the sample after an exit while the entry divider is busy for 9 cycles. q' is ready 12 cycles after the exit sample's ``x_valid_i``, so the mid-point error is completed in the next sample and steers after that sample's increment, as the model does.
* registers for ``SYNC_LENGTH`` (10 bits), q' (8), the ended run length (10), the partial mid-point error p - (W + r) / 2 - q / 512 (27), the skew k (17), the held edge error with its valid bit (21) and the pending flag with its select (2).
* the width w and its two bounds (19-bit subtractor and two comparators), a 27-bit adder for k in the edge error, and a 27-bit multiplexer in front of the existing rounding of c and f.

We estimate 130 to 150 flops and 1,000 to 1,300 logic cells, set against the 828 logic cells and 109 flops that the crossing divider and the window phase latches added (runs/interpolator_synthesis.rst). That is 15 to 20% of ``u_sync`` (6,482 logic cells and 1,263 flops) and 2 to 3% of the block.

What failed or went unchecked
-----------------------------

* fraction_echo stays open. The best figure is -0.22 dB against -0.2 dB, with the trained-delay spread well within its bound. The limit is the half of the picture's echo that the mid-point keeps from the leading edge (0.77 samples after a picture line), which no rule with the leading edge's weight at one half removes. Rules that weight the exit crossing more fail the stress run and the echo check.
* echo_cancellation passes in the model (first words within 0.094 and 0.188 samples, pass 16 at +1.5 dB). The row can close only once the RTL follows.
* mn11 is unchanged.
* At lock p lies k from line position 0 and moves there over a few lines, because acquisition still snaps to the entry crossing. A snap to the entry crossing minus k, with k also in the error before lock, would remove that step. It was not tried.
* The fraction and echo checks run at 128-sample lines only. At broadcast timing only the 20-line stress signals and the field checks were run.
* No RTL was written, and neither the unit benches nor the top bench were run. The regenerated vectors write ``SYNC_LENGTH`` at 0x053, which the RTL of release 1.0 does not decode, so the unit bench would fail its readback there as well as the sync outputs.
