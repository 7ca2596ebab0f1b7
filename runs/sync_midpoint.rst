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

Half edge weight for other pulses and the mid-point before lock
===============================================================

Commit c66e6d3 left ``--fraction --echo`` at -0.22 dB against the target of -0.2 dB. The record named a snap to the entry crossing less k before lock as the next step. We first traced which averages set the figure, and the trace pointed at the broad pulse rather than at lock. The change is commit 49e31ed on branch sync-midpoint, with the unit and top-level vectors regenerated, and commit 6856100 proposes the matching text of the back-end specification. No RTL was written.

Where the spread comes from
---------------------------

We ran the x of ``model/gen_cases.py --fraction --echo`` through the model of c66e6d3 with the same averaging as the check and logged every error that steers the loop. Lock comes at sample 1354 (line 10.6), and the first average starts with the test-line window of line 21.6, eleven lines later. The worst average is the eighth of 17 (windows of lines 56.6 to 71.6) at -0.216 dB, 46 lines after lock. The spread of 0.313 samples lies between the windows of lines 46.6 and 106.6. Neither is near lock, so the step at lock does not set the figure.

.. list-table:: Steering errors of c66e6d3 by row of the field, lines 20 to 118 (samples)
   :header-rows: 1

   * - Row
     - Range of the error
     - Correlation with the next window's phase error
   * - 0 (broad pulse, from its leading edge and k)
     - 2.18
     - 0.75
   * - 1 (line sync, the last before the window)
     - 0.40
     - -0.99
   * - 2 (line sync)
     - 0.34
     - -0.01
   * - 3 (line sync)
     - 0.38
     - -0.20
   * - 4 (line sync after a picture line)
     - 0.77
     - -0.27

Row 1 measures the loop's own error just before the window, so its correlation of -0.99 only confirms the trace. Of the errors that disturb the loop, the broad pulse's is nearly three times the largest line sync's and follows the window error most closely. The windows with the highest phase (lines 21.6, 46.6 and 61.6) follow broad pulses with errors of -0.05, +0.59 and +0.46 samples, and the lowest (lines 71.6, 86.6, 91.6 and 106.6) follow errors of -0.71, -0.60, -0.75 and -0.95.

The broad pulse has no trailing edge near its start, so it steers from its leading edge, and in 128-sample lines that edge carries the whole of the echo of the picture line before it (1.82 samples of range in the trace). The skew k added to it comes from the row-4 sync, which carries the echo of a different picture line, and adds 1.03 samples of range of its own. The mid-point of a line sync keeps only half of that echo. The slicing level moves k from about -0.9 to -1.3 samples over the run, slowly enough that the loop follows it. The picture's echo on the leading edge, entering through the broad pulse at full weight, therefore sets the figure.

Rule
----

* With lock, a run that is not a line sync (equalizing and broad pulses, a joined echo, a sync outside the width window) steers with half its held edge error, rounded half up. This gives its leading edge the weight that the mid-point gives the leading edge of a line sync.
* Without lock, a line sync sets p to p - e at its end, where e is its mid-point error. Acquisition then places line position 0 where the locked loop holds it.
* The skew k enters the edge error with or without lock, so the edges after a line sync are judged against the mid-point before lock as well.
* Without lock, an edge starts no line while the integer part of p is at most that of 3 + q / 256 + \|k\|. After a line sync has set p at its mid-point, the next edge finds p up to \|k\| past its entry crossing, and the bound of 3 samples then counted a second line start.

The first rule alone reaches -0.07 dB, but dk10 and l05 of the stress run then lose lock once. They lock one line before their three broad-pulse lines with p at the entry crossing and k near -2 to -3 samples, and the halved steering no longer brings p to line position 0 before 4 lines of edges outside 2 samples have passed. The other three rules remove that disagreement between acquisition and the locked loop.

Results
-------

Every check was run on commit c66e6d3 (before) and on commit 49e31ed (after), side by side. Spreads are in samples.

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - c66e6d3
     - 49e31ed
   * - ``--fraction --echo``: latched-phase spread, 5 MHz level
     - 0.313, -0.22 dB (fails)
     - 0.188, -0.07 dB
   * - ``--fraction --echo``: trained-delay spread
     - 0.039
     - 0.026
   * - ``--fraction``: latched-phase spread, 5 MHz level
     - 0.094, -0.02 dB
     - 0.062, -0.04 dB
   * - ``--fraction``: trained-delay spread
     - 0.022
     - 0.074
   * - ``echo_check.py``: first words, sync tip and test line
     - 0.094, 0.188
     - 0.094, 0.156
   * - ``echo_check.py``: pass 16 above its optimum, first pass within 2 dB
     - +1.5 dB, 12
     - +1.8 dB, 13
   * - ``sync_stress.py``
     - 59 of 60, 5 of 5
     - 59 of 60, 5 of 5
   * - ``gen_back_vectors.py``: unit case echo
     - lock after 725 samples (5.7 lines)
     - lock after 725 samples (5.7 lines)
   * - ``gen_cases.py``: 12 top-level cases
     - all pass
     - all pass

Lines from the runs at 49e31ed::

   fraction: line of 128.05 x samples, latched phase within 0.188 samples peak to peak of the true line position
   fraction: averages of 4 fields, worst 5 MHz level -0.07 dB against the captures over 17 averages
   fraction: trained delay spread 0.026 samples
   echo: first words at line positions 44.812 to 44.906 (sync tip) and 78.875 to 79.031 (test line) in the averages of the first 16 passes
   echo: PASS, pass 16 at 44.8 rms, +1.8 dB from the optimum of its own average (largest tap 4.46), limit 2 dB, first within the limit at pass 13
   59 of 60 signals lock within 12 lines, hold lock and start lines on the sync

In the trace at 49e31ed the broad pulse's steering error spans 1.03 samples after halving, and the worst average is now the first one, eleven lines after lock, at -0.07 dB. The miss of the stress run is still mn11. bg03 and mn10 lock one line later than before (7.2 and 7.1 lines), and dk06 0.1 lines earlier. In bg03 the first line sync, taken before the levels settle, sets k to -5.33 samples, and the next edge, judged with it, counts as bad.

Acquisition now changes line starts before lock, so more of the vectors change than at c66e6d3. The bound on repeated line starts removes doubled starts that the old rule made before lock (unit case i_sound at samples 490 and 494, top-level case mn at 1163 and 1167). Those doubled starts had advanced the line counter, and without them the counter waits for the next broad pulse. The top-level case mn then has its first locked field start at 2572 instead of 1292 and runs one training pass fewer, overmod_bg gains a field start at 1033 and one pass, and bg's first field start moves from 1036 to 1164. The unit case i_sound loses the field start at 494, before its lock at 682, and captures 1089 samples instead of 1193. Every case still passes, and the unit cases with sound still lock within 8 lines and hold it.

Other rules
-----------

We ran ``--fraction --echo`` through the same trace for each step on the way, and the stress run where it mattered.

.. list-table:: Variants on top of c66e6d3
   :header-rows: 1

   * - Change
     - ``--fraction --echo``
     - ``sync_stress.py``
   * - Snap to the entry crossing less k before lock, k in the edge error before lock
     - 0.438, -0.47 dB
     - not run
   * - Half edge weight for other pulses alone
     - 0.188, -0.07 dB
     - 57 of 60 (dk10 and l05 lose lock once)
   * - Both of the above
     - 0.406, -0.62 dB
     - not run
   * - Half weight and the mid-point before lock, without k before lock or the bound
     - 0.188, -0.07 dB
     - dk10 and l05 fail (lock at 14.1 lines, 4 line starts off the sync), 8 signals run
   * - Half weight, the mid-point and k before lock, without the bound
     - 0.188, -0.07 dB
     - 59 of 60, dk01 locks at 9.2 lines instead of 5.2
   * - Rule of 49e31ed
     - 0.188, -0.07 dB
     - 59 of 60

The named snap to the entry crossing less k makes the step at lock larger in this run. The last pulse before lock is a broad pulse, whose entry crossing carries the picture's echo in full, and the k it would subtract comes from the row-4 sync with a different echo. The first locked error grows from +1.17 to +1.81 samples, and the first average falls to -0.47 dB. The mid-point set by a line sync helps only where a line sync is the last pulse before lock, as in dk10 and l05. In dk01 without the bound, the mid-point set put p 4.9 samples after the wrap at the next edge, which counted a second line start, updated the levels over a 5-sample line and let a 6-sample pulse 330 samples into the line set p.

RTL of u_sync
-------------

The rule adds a one-bit shift with rounding in front of the pending-error multiplexer, a load of p - e into the line phase before lock (a 26-bit subtractor and a multiplexer input), an absolute value of k and a 10-bit comparison for the line-start bound. k is already added to the edge error, and only its enable changes. We estimate 150 to 250 logic cells and no flops, without a synthesis run.

What failed or went unchecked
-----------------------------

* fraction_echo passes in the model (-0.07 dB against -0.2 dB, trained-delay spread 0.026 against 0.125). The row can close only once the RTL follows.
* The trained-delay spread without the echo grows from 0.022 to 0.074 samples, within the bound of 0.125. We have not found why.
* The echo check still passes, but pass 16 lies 1.8 dB from its optimum against 1.5 dB before, and the first pass within 2 dB is pass 13 instead of 12.
* bg03 and mn10 lock one line later. A first k taken before the levels settle can make the next edge bad, and we did not try to keep k out of the edge error until a second line sync.
* mn11 is unchanged.
* The line counter before lock now depends on the broad pulse alone. The top-level case mn loses its first locked field start and one training pass, overmod_bg gains one.
* Every figure comes from one run of each check with its fixed seeds. The fraction and echo checks run at 128-sample lines only, and at broadcast timing only the stress signals and the field checks were run.
* No RTL was written, and neither the unit benches nor the top bench were run. The regenerated vectors follow the model of 49e31ed, which the RTL of release 1.0 does not implement.

Line syncs judged by their own mid-point, and the skew window from the gate
===========================================================================

The design review of the mid-point rule found four faults, and the design review of the refinement four more. We checked each at the branch head (commit e62726c, whose model is that of 49e31ed), fixed those that hold, and give here what we did not fix. The model change, with the unit and top-level vectors regenerated, is commit 9e56f9d, and commit 55c8f46 proposes the matching text of the back-end specification. No RTL was written.

Faults at the head
------------------

We ran the stress signals of ``model/sync_stress.py`` on the committed seed 2026 and on seeds 2027 to 2031 (300 more signals in the specified echo range), through the models of commit 1acbffa (leading edge alone), of e62726c and of the change, side by side. The seed is now an option of the script (``--seed``).

* Design review, row 1 (k in the hold and lock tests). It holds at e62726c. Of the signals that lock with 1acbffa, 8 fail at e62726c: mn09 and mn11 of seed 2027, mn04 of 2029, l07 and mn00 of 2030, l02, l06 and mn04 of 2031. With an antiphase echo the syncs measure 55 to 58 samples, k lies near -3, and an edge counts as held or good only if its error with k passes. Once k is wrong, the line syncs whose hold would correct it are shut out.
* Design review, row 2 (a short hit on one sync). It holds at e62726c. A 2-sample dropout to x = 0, 48 samples into the first locked line sync after line 20 of the B/G signal without echo, loses lock at line 27.51 and regains it at 32.51, 5.0 lines without lock. A 2-sample impulse to peak white at the same place under L does the same. 1acbffa does not lose lock in either case.
* Design review, row 3 (window against gate). It holds: the window 3 W / 4 to 9 W / 8 admits k from -7.9 to +3.9 samples.
* Design review, row 4 (step at lock). It does not hold at e62726c in the stress signals. Since 49e31ed a line sync before lock sets p at its mid-point, so the loop does not step by k at lock. Over the 60 signals of seed 2026 the first steering error after lock has a median of 0.07 samples and a largest value of 0.88 samples (mn08), and dk10 starts with 0.05 samples. The step of -4.0 samples in dk10 was measured on c66e6d3. We left the loop gains as they are.
* Refinement review, row 1 (a stale k before lock). It holds: a broad pulse sets p at its entry crossing, and the next edge is judged with the k of the last line sync. bg03 and mn10 lock at 7.2 and 7.1 lines instead of 6.2 and 6.1.
* Refinement review, row 2 (no margin in the bound on a second line start). It holds: 70 doubled line starts, less than 20 samples apart, in 48 of the 60 signals at e62726c. We did not fix it (see below).
* Refinement review, row 3 (p - e with a wrapped e before lock). It holds in the model and can give an extra wrap.
* Refinement review, row 4 (specification text). The resolution of the halved error and the order of the lock judgement were not stated.

Rule
----

* With lock, a line sync is judged by its own mid-point error e = p - m, where m = (W + r + (q + q') / 256) / 2. If \|e\| is below the gate of 4 samples, e steers the loop and the sync sets k = (w - W) / 2. Otherwise the sync is ignored and k stays. The edge of a line sync no longer needs to be held, so k does not decide whether a line sync steers.
* A line sync is a run with W - 8 <= w <= W + 4 samples. The lower bound keeps \|k\| within the gate and admits the widths of 55 to 56 samples that an antiphase echo of 0.33 gives at W = 63. The upper bound keeps k within the lock bound and keeps out a sync with its own echo joined to its run (W + 16 or more at broadcast timing, W + 9 in the top-level runs).
* With lock, an edge is good when \|e\| <= 2 with k, or when \|e - k\| <= 2 (the leading edge alone, as at 1acbffa), and a line sync is also good when its mid-point error is at most 2 samples. k is taken from line syncs, whose trailing edge an antiphase echo moves, and it does not always fit the leading edge of a broad pulse. In mn11 of seed 2027 two locked broad pulses lie at -0.11 and +0.14 samples from line position 0 without k and at -2.37 and -2.12 samples with it (k = -2.26), and the rule without this test lost lock there (variant 1 below).
* Without lock, every edge clears k after it is judged, and a line sync then sets k and loads p with m instead of p - e. A pulse that is not a line sync leaves k at 0, so the next edge is judged against the entry crossing at which that pulse set p.
* Other runs, and every rule of 49e31ed not named here, are unchanged. Halved errors are rounded half up at 2\ :sup:`-16` samples, and the lock judgement is the last step of a sample.

In the hardware this adds no flop. The window becomes two comparisons of w - W with constants, the hold bit no longer gates the mid-point path, the lock test gains a comparison of the edge error before k is added, and the load of p takes m from the mid-point adder instead of p - e, which removes the 26-bit subtractor that 49e31ed added. We have not run synthesis.

Results
-------

Every check was run on the model of e62726c (before) and on the model of commit 9e56f9d (after), side by side. Spreads are in samples.

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - e62726c
     - 9e56f9d
   * - ``--fraction --echo``: latched-phase spread, 5 MHz level
     - 0.188, -0.07 dB
     - 0.219, -0.10 dB
   * - ``--fraction --echo``: trained-delay spread
     - 0.026
     - 0.043
   * - ``--fraction``: latched-phase spread, 5 MHz level
     - 0.062, -0.04 dB
     - 0.062, -0.04 dB
   * - ``--fraction``: trained-delay spread
     - 0.074
     - 0.074
   * - ``echo_check.py``: first words, sync tip and test line
     - 0.094, 0.156
     - 0.094, 0.156
   * - ``echo_check.py``: pass 16 above its optimum, first pass within 2 dB
     - +1.8 dB, 13
     - +1.8 dB, 13
   * - ``sync_stress.py``, seed 2026
     - 59 of 60 (mn11), 5 of 5
     - 59 of 60 (mn11), 5 of 5
   * - ``sync_stress.py``, seeds 2027 to 2031: failures, and of them signals that lock with 1acbffa
     - 19 of 300, 8
     - 10 of 300, 0
   * - Dropout of 2 samples in a locked B/G sync: lines without lock after it
     - 5.0 (lost at 27.51)
     - 0, never lost
   * - Impulse of 2 samples to peak white in a locked L sync
     - 5.0 (lost at 27.51)
     - 0, never lost
   * - First steering error after lock, seed 2026, median and largest
     - 0.07, 0.88
     - 0.06, 0.88
   * - Doubled line starts before lock, seed 2026
     - 70 in 48 signals
     - 73 in 49 signals
   * - ``gen_back_vectors.py``: unit case echo
     - lock after 725 samples (5.7 lines)
     - lock after 725 samples (5.7 lines)
   * - ``gen_cases.py``: 12 top-level cases
     - all pass
     - all pass

The model of 1acbffa does not lose lock under either hit. The stress failures by seed are:

.. list-table:: Stress signals that fail, by seed
   :header-rows: 1

   * - Seed
     - 1acbffa
     - e62726c
     - 9e56f9d
   * - 2026
     - 1: mn11
     - 1: mn11
     - 1: mn11
   * - 2027
     - 1: l05
     - 2: mn09, mn11
     - 0
   * - 2028
     - 2: l06, mn10
     - 2: l06, mn10
     - 1: l06
   * - 2029
     - 3: mn01, mn03, mn06
     - 4: mn01, mn03, mn04, mn06
     - 3: mn01, mn03, mn06
   * - 2030
     - 1: mn09
     - 3: l07, mn00, mn09
     - 1: mn09
   * - 2031
     - 5: l04, mn01, mn02, mn03, mn09
     - 8: l02, l04, l06, mn01, mn02, mn03, mn04, mn09
     - 5: l04, mn01, mn02, mn03, mn09
   * - 2027 to 2031
     - 12
     - 19
     - 10

Every signal that fails with the change also fails with 1acbffa, and two that fail with 1acbffa pass (l05 of 2027 and mn10 of 2028). Of the 11 failures over the six seeds, 9 are M/N signals and 2 are L signals (l06 of 2028, l04 of 2031).

Lines from the runs at 9e56f9d::

   fraction: line of 128.05 x samples, latched phase within 0.219 samples peak to peak of the true line position
   fraction: averages of 4 fields, worst 5 MHz level -0.10 dB against the captures over 17 averages
   fraction: trained delay spread 0.043 samples
   echo: first words at line positions 44.812 to 44.906 (sync tip) and 78.875 to 79.031 (test line) in the averages of the first 16 passes
   echo: PASS, pass 16 at 44.8 rms, +1.8 dB from the optimum of its own average (largest tap 4.46), limit 2 dB, first within the limit at pass 13
   59 of 60 signals lock within 12 lines, hold lock and start lines on the sync

At seed 2026, bg03 and mn10 lock at 6.2 and 6.1 lines again, as before 49e31ed. The unit and top-level vectors change because line starts before lock and the lock test move. The unit case i loses lock once, as it did at e62726c, and the unit cases with sound and echo lock within 8 lines and hold it.

Other rules
-----------

We ran the stress signals of seeds 2026 to 2031 (360 signals) for each step on the way, and the fraction checks where they bear on the choice. Variant 1 is the rule above without the test of the leading edge alone and with a margin of 3 samples on the bound on a second line start before lock, as the design review of the refinement suggests (row 2).

.. list-table:: Variants, seeds 2026 to 2031
   :header-rows: 1

   * - Variant
     - Failures of 360
     - Of them locking with 1acbffa
     - ``--fraction --echo``
   * - 1: window W - 8 to W + 4, margin 3
     - 13
     - 3: mn11 of 2027, l07 of 2030, l06 of 2031
     - 0.219, -0.10 dB, trained delay 0.063
   * - 2: as 1, window W - 4 to W + 4
     - 14
     - 4: those of 1 and mn04 of 2031
     - 0.188, -0.07 dB, trained delay 0.066
   * - 3: as 1, window W - 8 to W + 8
     - 13
     - 3: those of 1
     - not run
   * - 4: as 1, with the test of the leading edge alone
     - 11
     - 2: l07 of 2030, l06 of 2031
     - not run
   * - 5: as 4, without the margin (the rule above)
     - 11
     - 0
     - 0.219, -0.10 dB, trained delay 0.043
   * - 6: as 4, k not cleared by edges before lock
     - 16
     - 7
     - not run
   * - 1acbffa
     - 13
     - 
     - 0.500, -0.54 dB (fails)
   * - e62726c
     - 20
     - 8
     - 0.188, -0.07 dB

The margin removes the doubled line starts before lock (3 in 3 signals of seed 2026 instead of 73 in 49), but it changes which edges set p before lock in L signals with antiphase echoes, where picture content gives short runs near the sync. In l07 of 2030 such a run 18.6 samples before a broad pulse set p just before lock was declared, the loop locked 326 samples off the sync and lost lock 4 lines later. l06 of 2031 locked after 15.3 lines. Both lock with 1acbffa and without the margin, so we kept the bound of 49e31ed. Variant 6 shows that clearing k before lock is needed: with a stale k, i03 of 2028, i07 of 2029, dk03 of 2030 and bg03 of 2031 never lock. A window of 4 samples below W keeps out too many syncs under strong antiphase echoes (mn04 of 2031).

What failed or went unchecked
-----------------------------

* The bound on a second line start before lock is unchanged, and before lock a line can still start twice a few samples apart (73 doubled starts in 49 of the 60 signals of seed 2026). Each advances the line counter and updates the levels over a short line. We found no margin that removes them without a new failure, and we tried only 0 and 3 samples.
* The step at lock was not changed. The loop still needs about 25 lines to settle within 0.1 samples from a step, as the design review (row 4) found, but the step at lock is small in the stress signals (largest 0.88 samples at seed 2026). Only seed 2026 was measured for it.
* ``--fraction --echo`` falls from -0.07 to -0.10 dB, within its bound of -0.2 dB, and its trained-delay spread grows from 0.026 to 0.043 samples. We have not traced which average sets the figure.
* mn11 of seed 2026 still fails, and so do 10 signals of seeds 2027 to 2031 (8 M/N, 2 L), all of which also fail with 1acbffa. The echo range is specified for sync separation, and those failures stay open.
* The dropout and impulse were placed at one place of one sync, 48 samples in, and at 20, 40 and 56 samples in a D/K sync (no loss with any model there). Other lengths and hits on signals with an echo were not run.
* Every figure comes from one run of each check. The fraction and echo checks run at 128-sample lines only.
* At 9e56f9d no RTL was written and no bench was run. The loop is now built (section Built in the RTL).

Built in the RTL
----------------

The loop of the model of 9e56f9d was built in ``rtl/vif_sync.sv`` (commits 5b3f26c and bfde434, merged into main at 5bd77b0). A second restoring divider forms q' in stages 1 to 4 of the sample that ends a run, three quotient bits a cycle, so that a line sync before lock can load p with its mid-point in its own sample. A pending steer is applied in stage 1 of the next sample. The lock detector and the line extremes moved from stage 5 to stage 6, and every output still leaves 9 cycles after its sample. ``SYNC_LENGTH`` is register 0x053 (interface document).

.. list-table:: RTL and layout, before and after the mid-point loop
   :header-rows: 1

   * - Figure
     - 8535bc5 (leading-edge loop)
     - 5bd77b0 (mid-point loop)
   * - Back-end unit cases, both simulators
     - 11 of 11
     - 11 of 11
   * - Top-level runs, RTL and both netlists
     - 12 of 12
     - 12 of 12
   * - ``u_sync`` cells after placement
     - 7,705
     - 10,240
   * - Synthesized cells, registers
     - 55,234, 8,370
     - 57,553, 8,690
   * - Utilization of the core
     - 55.9%
     - 57.6%
   * - Setup slack, func, slow corner (sign-off)
     - +0.813 ns
     - +0.804 ns
   * - Hold slack, fast corner (sign-off)
     - +0.082 ns
     - +0.070 ns
   * - Power over the workload run
     - 43.2 mW
     - 46.1 mW
   * - Sign-off, whole run
     - SIGNOFF PASS
     - SIGNOFF PASS

The sign-off figures come from ``signoff run signoff/vif_demod.toml -j 8 --record`` on the working builds of commits 8535bc5 and eaf6910 (the design of 5bd77b0), the cell counts of ``u_sync`` from ``build/flow/synth/unit_counts.rpt`` after ``make place``. The loop took about 2,230 logic cells and 320 flops, twice the estimate of the first section, mostly in the three divider steps of a cycle and the wide terms prepared for the end of a run. The worst setup path is the SRAM read into ``u_bank1.rdata_q``, and the worst ``u_sync`` path at placement (+2.114 ns) lies in the new divider.

With either of the two lock tests that do not use k taken out, the unit cases, the top-level runs and 153 further unit variants (other seeds, echoes, sync widths and ``SYNC_LENGTH`` values) give the same outputs. In the stress signals of the model they decide lock in mn11 of seed 2026, mn11 of seed 2027 and mn10 of seed 2028. Two back-end unit runs now take the x of mn10 of seed 2028 and mn11 of seed 2026 (``stress_mn10``, ``stress_mn11``). Both pass on the RTL in both simulators, and each fails on a copy of the RTL of 5bd77b0 with its test taken out (12,974 and 2,066 mismatches), while the other passes.
