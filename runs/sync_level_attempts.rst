Sync slicing level under echoes: model attempts
===============================================

Three rows of ``signoff/pending`` trace back to the edge timing of ``u_sync``: fraction_echo, echo_cancellation and sync_unit_echo. The RTL and model of release 1.0 (commit 98e2a0a) stay as signed off. Every attempt below was run on the model of commit 98e2a0a with the change described, in a scratch export outside the repository, and none of them is committed. The rules referred to are those of the back-end specification, section Sync and line timing (Slicer, Slicing level, Lock), and review rows S2 and A1 of the design review.

Cause
-----

We traced the edges of ``u_sync`` line by line, on the model of commit 98e2a0a, in the scene of ``model/gen_cases.py --fraction --echo`` (antiphase echo of 0.25 at 9 samples, lines of 128.05 samples, 5 lines to a field). For each locked edge we compared the crossing that the line start takes (3 + q/256 samples before the edge) with the line start of the signal, once against the measured slicing level in force and once against a level held at its value at the first locked edge (1572 with the echo, 1987 without). The offset common to all edges is removed, so the table gives the range over the 24 fields of the run.

.. list-table:: Crossing against the signal's line start, locked edges, by row of the field
   :header-rows: 1

   * - Row (line before it)
     - Echo, measured level
     - Echo, level held
     - No echo, measured level
     - No echo, level held
   * - 1 (broad-pulse line, blank tail)
     - 0.50 samples
     - 0.05 samples
     - 0.19 samples
     - 0.05 samples
   * - 2 (blank line)
     - 0.49
     - 0.04
     - 0.16
     - 0.05
   * - 3 (test line)
     - 0.83
     - 0.12
     - 0.20
     - 0.06
   * - 4 (picture)
     - 1.67
     - 1.42
     - 0.23
     - 0.20
   * - 0, broad pulse (picture)
     - 1.59
     - 1.42
     - 0.23
     - 0.21
   * - All rows
     - 2.57
     - 2.16
     - 0.35
     - 0.28

Two things move the crossing:

* The echo of the picture. Its echo at 9 samples puts the last picture samples of the line before (positions 115 to 124) on the front porch and the first 5 samples of the sync, and the smoothed level at the crossing sums the 11 samples before it. The edges that follow a picture line therefore move by 1.42 samples with the picture even against a held level. With a 4-sample front porch no part of the leading edge is free of it.
* The measured level. Over the run k rises from 1258 to 1310 and t from 1885 to 1906, because k follows the darkest level of the picture under the echo (as in review row S2), so the slicing level rises from 1572 to 1608. The edges after a blank line rise slowly (about 74 per sample against a sync height of about 620), and they move by 0.5 samples for that change.

The latched line phase at the test-line window is the loop's filtered sum of these edges, so its spread of 0.500 samples holds both parts. Holding the level takes out the second only, which is why the held trial of the Slicing level section still gave 0.469 samples.

In the unit case echo (in-phase echo of 0.3 at 11 samples, 9.5-sample sync, 4-sample front porch) the whole sync carries the echo of the last 11 samples of the line before, so the tip height and the edge change from line to line. Before lock every edge sets the line phase, so the error that the lock detector judges is the step between two consecutive crossings. We list those steps, by line of the signal, with the measured level and against a level held at 4380, the level at lock:

.. list-table:: Steps between consecutive crossings before lock, unit case echo
   :header-rows: 1

   * - Line
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - Measured level (samples)
     - +2.32
     - +1.24
     - +0.70
     - +1.83
     - -2.67
     - -2.03
     - +1.87
     - +0.73
     - +1.69
     - +1.70
   * - Level held at 4380
     - +0.75
     - +0.75
     - +0.66
     - +0.80
     - -2.05
     - -0.95
     - +0.77
     - +0.87
     - +1.60
     - +1.05
   * - Slicing level in force
     - 4262
     - 4373
     - 4382
     - 4560
     - 4457
     - 4364
     - 4454
     - 4447
     - 4430
     - 4505

With the half step before lock, t moves between 4795 and 5303 from line to line and the slicing level between 4262 and 4560, which adds up to 1.6 samples to a step. The step from the line after the broad-pulse line to the next one stays near -2 samples against a held level (-2.05, and -2.22 and -2.34 in the next fields). Lines 4, 8 and 9 miss the 2-sample rule, so four good lines in a row end only with line 13, and lock comes after 1494 samples (11.7 lines). No level can be held before lock, so the level attempts cannot help here.

We did not trace ``model/echo_check.py`` line by line (echo of 0.25 at 7 samples, phase 0.2 turn, so about +0.08 on Re(x)). Its spread falls below the bound both when the level is taken out of the crossing and when the loop filters the edges more, so both parts are present there too.

Attempts
--------

The checks are those of the open rows: ``python3 model/gen_cases.py --fraction --echo`` and ``--fraction`` (5 MHz target -0.2 dB, trained-delay spread 0.125 samples), ``python3 model/echo_check.py`` (2 dB target at pass 16, first words within 0.25 samples), ``python3 model/gen_back_vectors.py`` for every back-end unit case (lock of the echo case within 8 lines), and ``python3 model/sync_stress.py`` (59 or 60 of 60, and the 5 field checks). Each attempt was run on its own.

#. Crossing against a latched level. The slicer keeps the measured level for its decision, but the crossing fraction is taken against the slicing level latched at the last line start before lock and held while locked. The fraction becomes signed (within 2 samples either way), so that the crossing of the latched level may lie on either side of the first tip sample.
#. Narrower loop once locked. After 16 locked lines the phase correction is e / 2^(``PHASE_SHIFT`` + 1) and the frequency step e / 2^(``FREQUENCY_SHIFT`` + 2), which halves the bandwidth and keeps the damping.
#. Wider tolerance before lock. Before lock an edge is good when \|e\| is at most 3 samples instead of 2. The error before lock is the step between two raw crossings, each with its own error, while with lock it compares one crossing with the filtered line phase. A bound of 2 x sqrt(2), rounded up, is the same test. With lock the 2-sample rule is unchanged.

.. list-table:: Before and after (model of commit 98e2a0a with the change described)
   :header-rows: 1

   * - Check
     - Release 1.0
     - 1 latched level
     - 2 narrower loop
     - 3 wider tolerance
   * - ``--fraction --echo``: latched-phase spread, 5 MHz level
     - 0.500, -0.54 dB
     - 0.469, -0.49 dB
     - 0.500, -0.34 dB
     - 0.500, -0.54 dB
   * - ``--fraction --echo``: trained-delay spread
     - 0.040
     - 0.587 (fails)
     - 0.055
     - 0.073
   * - ``--fraction``: latched-phase spread, 5 MHz level
     - 0.125, -0.07 dB
     - 0.062, -0.05 dB
     - 0.125, -0.04 dB
     - 0.125, -0.07 dB
   * - ``--fraction``: trained-delay spread
     - 0.087
     - 0.204 (fails)
     - 0.092
     - 0.091
   * - ``echo_check.py``: first words, sync tip and test line
     - 0.250, 0.281 (fails)
     - 0.188, 0.219
     - 0.125, 0.125
     - 0.250, 0.281 (fails)
   * - ``echo_check.py``: pass 16 above its optimum, first pass within 2 dB
     - +1.5 dB, 13
     - +1.6 dB, 12
     - +1.6 dB, 12
     - +1.5 dB, 13
   * - Unit case echo: lock
     - 11.7 lines (fails)
     - 11.7 lines (fails)
     - 11.7 lines (fails)
     - 5.7 lines
   * - ``sync_stress.py``
     - 59 of 60, 5 of 5
     - 59 of 60, 5 of 5
     - 59 of 60, 5 of 5
     - 59 of 60, 5 of 5

Spreads are in samples. Lines from the echo check of attempt 2 and the unit case of attempt 3::

   echo: first words at line positions 44.781 to 44.906 (sync tip) and 78.875 to 79.000 (test line) in the averages of the first 16 passes
   echo: PASS, pass 16 at 44.5 rms, +1.6 dB from the optimum of its own average (largest tap 4.20), limit 2 dB, first within the limit at pass 12
   echo: 3072 samples, lock from 725, lost 0 times, 4 field starts, 1391 captures, 1389 interpolated words, 2898 video samples, 29 gain changes

Attempt 1 passes the echo check but fails both fraction checks on the trained delay. The level latched at lock is wherever the half step has left it, and it stays for the whole run. Under the echo it was 1572 to 1574 in the reference run and three of the four delay runs, and 1633 in the run at capture phase 0.5 sample, about a tenth of the sync height higher. That run keeps its own offset of the line start from the sync, and its trained delay lies 0.59 samples from the others (3.955 against 3.369 to 3.422). Without the echo the latched levels differ by 9, which still gives 0.204 samples. Latching later would need a rule for when the level has settled, which we did not try.

Attempt 2 passes the echo check and improves the 5 MHz level under the echo, but not to the target. Its result depends on when the narrower loop takes over. Before lock the frequency is not trained, so a loop narrowed at lock acquires the line frequency slowly, and a switch after lock leaves a transient in the averages that follow. We ran the averaging part of ``--fraction --echo`` alone for several switch points:

.. list-table:: Narrower loop, averaging part of ``--fraction --echo``
   :header-rows: 1

   * - Narrowed after
     - 0 lines
     - 5
     - 10
     - 16
     - 32
     - 64
   * - 5 MHz level (dB)
     - -0.82
     - -0.24
     - -0.12
     - -0.34
     - -0.43
     - -0.54
   * - Latched-phase spread (samples)
     - 0.562
     - 0.375
     - 0.344
     - 0.500
     - 0.438
     - 0.438

Once the narrow loop has settled, every average of the run stays within -0.12 dB, and the worst figures come from the averages taken before or during the switch. A switch after 10 lines passes only because it falls about where the check's first average starts, 2 field starts after lock, so we do not count it. With a quarter of the bandwidth (shifts raised by 2 and 4) the runs gave -1.63 dB narrowed at lock, -0.18 dB after 10 lines and -0.37 dB after 20 lines.

Attempt 3 closes sync_unit_echo. The unit case echo locks after 725 samples (5.7 lines) and holds lock, so the generator writes every case without an error. The unit cases dk and mn also lock earlier (621 and 697 samples instead of 876 and 1208), and 13 of the 60 stress signals lock 1 or 2 lines sooner. The miss mn11 still locks after 13.5 lines, because its edges move by up to 5 samples. Under the echo the absolute trained delay moves from about 3.80 to about 3.37 samples, while its spread stays within the target.

Attempts 2 and 3 act on separate states (with and without lock), so we also ran them together: 0.500 samples and -0.34 dB with a trained-delay spread of 0.040 under the echo, and the echo check's first words within 0.125 and 0.125 samples with pass 16 at +1.6 dB. Without the echo they gave 0.125 samples, -0.04 dB and 0.048. The unit case echo locks after 5.7 lines, and the stress run gives 59 of 60 and 5 of 5.

What failed or went unchecked
-----------------------------

* fraction_echo stays open. No attempt reaches -0.2 dB, because most of the spread comes from the echo of the picture on the leading edge, which no level or loop rule removes in lines with a 4-sample front porch. For echoes shorter than the sync, the trailing edge of the sync carries only the echo of the sync itself. A line phase taken from the trailing edge, or from the mid-point of both edges, which also cancels a change of the slicing level to first order, is the next thing to try. It has not been modelled.
* mn11 of the stress run is unchanged by all three attempts.
* No RTL was written, and neither the unit benches nor the top bench were run. The unit vectors of the attempts were generated in the scratch export only.
* Attempt 2 was not run at broadcast timing beyond the stress signals, which are 20 lines long and end before the loop narrows. There ``FREQUENCY_SHIFT`` is 14, and raising it by 2 leaves the frequency untouched for errors below half a sample.

Recommendation
--------------

We recommend attempt 3 for the next release. It closes sync_unit_echo and costs one comparison in the lock detector of ``vif_sync.sv``: ``within_tolerance`` compares \|e\| with 3 samples while ``lock_q`` is low and with 2 samples while it is high. The Lock section of the specification then states both bounds, and the unit vectors of dk, mn and echo are regenerated, because their lock comes earlier.

Attempt 2 closes echo_cancellation in the model, but we do not recommend it until the switch no longer depends on where the averages begin (for example a switch once the frequency has settled). In the RTL it would add a locked-line counter and raise the two rounding shifts, whose 4-bit fields would have to widen for ``FREQUENCY_SHIFT`` = 14. Attempt 1 is not recommended, because it gives each acquisition its own line-start offset.
