Release 2.1: sync line timing under strong echoes
==================================================

Release 2.0 missed the sync stress check on 5 of the 660 strongly echoed signals of the committed seed and seeds 2027 to 2036 (``model/sync_stress.py``, 655 pass), all with the carrier held. We traced every miss line by line in the model, tried register settings and changes to the model's line loop, and took forward a change of the broadcast programming alone: ``SLICE_HYSTERESIS`` 192 under negative modulation (L keeps 128) and ``SYNC_LENGTH`` 61, where release 2.0 uses 128 and 63. It passes 658 of the 660 and the five field checks. The design review of that programming (rows T1 to T10) then started the same signals at eight other points of the field, and there it loses: 4,784 of 5,280 such runs pass with release 2.0 and 4,342 with the new values. Every register value that gains at the stress start loses in this sweep, and the changes of the line loop and the black level that we tried lost at the stress start already. So release 2.1 was not made. The RTL, netlist, layout and programming of release 2.0 stay as they are, no ECO was made, no spare cell is used and no mask changes, and row ``sync_strong_echo`` stays open with the causes below.

Cause
-----

``scripts/sync_trace.py`` runs the sync model on a stress signal and lists every edge, run end, line start and lock change, placed against the line start of the echo-free signal of the same standard, with the tip and black levels, the edge errors, the widths and the lock counts. ``runs/sync_trace_2_0.txt`` holds the five misses and one echoed M/N signal that locks, with the programming of release 2.0, and ``runs/sync_trace_2_1.txt`` the same signals with that of release 2.1. The echo-free sync edge lies at +3.0 samples, since the edge sample is 3 samples after the entry crossing.

Four of the misses are M/N with an echo near antiphase (c from -0.29 to -0.33) and share one cause. In units of the sync-tip carrier, with blanking b = 0.75 and peak white w = 0.125, the first d samples of the sync read t = 1 - \|c\| b, the rest of the sync reads 1 - \|c\|, and the picture reaches b - \|c\| w after a white-to-black step. At \|c\| = 0.33 these are 0.753, 0.670 and 0.709, so the second part of the sync lies below the darkest picture level and below the slicing level (t + k) / 2, about 0.731 once k has followed the picture. The run lasts past the echo delay only by the hysteresis. At 128 steps (0.057 of the carrier at the level of these signals) the exit threshold sits at about 0.674, so noise, the sound carriers' ripple and the carrier's residual phase cut the run at the echo delay or end it a few samples early. Three things follow:

- A cut run (13 to 20 samples) is no line sync, and a sync that ends early falls below the window W - 8 = 55 (widths down to 52.8). Such pulses steer the loop from their leading edge alone.
- The slicing level lies near the top of the leading edge, so the edges cross late and move with the picture before them, at +3.8 to +8.4 samples against +3.0 without echo.
- Before lock every edge sets the line phase, so lock can be declared with the line phase on a late edge. With lock, the mid-points of the later line syncs then lie 5 to 6 samples from it, beyond the 4-sample gate, and are ignored, while the late edges miss the lock bound of 2 samples. Lock is lost after 4 such lines.

.. list-table:: Misses of release 2.0 (``runs/sync_trace_2_0.txt``, from line 2 on)
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - Signal
     - Echo
     - Sync edges
     - Syncs
     - What happens
   * - mn01, 2029
     - 0.293 at 19.97, c = -0.293
     - +3.8 to +7.8
     - 8 line syncs, 2 cut, 4 short (52.8 to 59.1)
     - Lock at 8.9 lines on the late edge of a 54.8-sample sync. The mid-point errors of the next syncs (about -6 samples) lie beyond the gate, the three broad-pulse lines hold no line sync, and lock is lost at 12.9 lines. While acquiring again, a picture pulse at +414 of line 18 sets the line phase after that line's good edge, and the half-line judgement counts the line good, so lock returns at 19.4 lines 410 samples off the sync.
   * - mn03, 2029
     - 0.328 at 16.62, c = -0.326
     - +4.9 to +7.9
     - 11 line syncs, 3 cut
     - The sync of line 5 is cut at 17 samples, its late edge (+7.9) sets the line phase, and the skew of the line sync before it (-3.75) brings its error within the bound of 3, so lock comes at 6.0 lines 4.9 samples late. The mid-point errors (-6.1) lie beyond the gate, and lock is lost at 10.0 lines.
   * - mn00, 2033
     - 0.328 at 16.67, c = -0.322
     - +5.4 to +7.4
     - 2 line syncs, 14 cut
     - Nearly every sync is cut at the echo delay (runs of 16 to 20), so the locked loop steers from half the late edge errors only, and the line starts settle at +3.4 to +4.4, four of them beyond the 4-sample bound.
   * - mn07, 2032
     - 0.319 at 16.68, c = -0.305
     - +3.4 to +8.4
     - 12 line syncs, 1 cut, short ones down to 52.9
     - Late edges and picture pulses make lines count against lock until 14.5 lines. Lock then comes as in mn01: a picture pulse at +329 of line 14 sets the line phase after that line's good edge, and the half-line judgement 432 samples later counts the line, so lock is 326 samples off and is lost at 18.5 lines.
   * - l10, 2035
     - 0.220 at 17.49, c = +0.212
     - +17 to +27
     - runs of 35 to 43 from the echo delay on
     - L with an echo in phase. The carrier loop's polarity toggle in lines 1 and 2 inverts the levels (t reads -434 and -469), and k is then taken as 112, between the sync's second part (t = 69) and its first part. The slicing level lies beyond the first part, so each run starts at the echo delay, and the black window, which ends 8 samples before the late line start, holds the first part of the next sync and keeps k there (196). Lock at 9.3 lines, stable, 17 samples late.

For comparison, mn06 of seed 2029 (0.269 at 16.17 samples, c = -0.260) locks at 8.6 lines with every line start on the sync. Its edges also cross late (+4.1 to +6.1), but at \|c\| = 0.26 the second part of the sync stays further above the exit threshold, no sync is cut, and all 14 syncs from line 2 on are line syncs (55.97 to 58.45 samples) whose mid-points hold the loop.

So the four M/N misses share the gap between the second part of the sync and the slicing level, with two ways to a wrong lock (a late edge at acquisition, and a picture pulse that moves the line phase after the line's good edge). l10 has a cause of its own, a black level trapped next to the tip after the carrier's polarity toggle. None is beyond what a line timing can take from the samples. The first part of the sync stands 0.044 of the carrier above the darkest picture level even at \|c\| = 0.33, mn01, mn03 and mn00 lock on the sync once their syncs keep their length (below), mn07 has 14 line syncs in the window from line 2 on with the programming tried below and misses only by the order of a picture pulse and the half-line judgement, and in l10 the sync's first part lies on the tip side of every picture level.

Programming tried
-----------------

The second part of the sync stays in the tip when the hysteresis exceeds the distance from the slicing level to it, (t + k) / 2 - (1 - \|c\|) = (b - 1) / 2 + \|c\| (1 - (b + w) / 2). At \|c\| = 0.33 that is 0.061 of the carrier for M/N, 0.058 for B/G and D/K and 0.052 for I, about 136 steps at the sync-tip level of the stress signals. We took 192, which leaves about 56 steps (0.025 of the carrier) for ripple and noise. Larger values keep noise in the picture in the tip, and from 256 on signals of I lose lock. L keeps 128, because at 160 and 192 the L signal l03 of seed 2028 falls into the trap of l10 (it passes at 128).

With the wider hysteresis the syncs under antiphase echoes keep their whole length, but the trailing edge still comes early. ``runs/sync_widths_2_1.txt`` gives the widths of the runs of 40 to 100 samples over the 660 signals: under negative modulation with c below -0.25 they range from a 1st percentile of 54.6 to a 99th of 61.0 samples, without echo from 61.0 to 64.1, and under the other echoes up to a 99th percentile of 64.95 (one run reached 65.5). With ``SYNC_LENGTH`` 63 the window starts at 55 and leaves the shortest out, which was the miss of mn03 once the hysteresis was wider. With 61 the window is 53 to 65 and holds all but the widest 1% under weak echoes, which steer from their edge instead. Line position 0 lies half a nominal width before the mid-point of the line sync, so ``SYNC_LENGTH`` 61 moves it one sample later against the sync, and the wider hysteresis, which lengthens the measured sync, by another 0.44 to 0.54 samples under negative modulation (design review, row T3). The capture windows, the black window, the AGC window and the output grid count from line position 0 and move with it, so a host would also have had to move its window starts and reference words (row T4).

Candidates
----------

Every candidate was judged on the 660 stress signals and the five field checks. The register settings were applied to the committed model; the model changes were made in a copy of the sync model outside the repository, run on the front-end outputs of the same signals kept from one run, and none is committed. The unit cases and the twelve top-level runs program their own line timing (128-sample lines, their own hysteresis and ``SYNC_LENGTH``), so the register candidates leave them unchanged. The model candidates were rejected on the stress run and were not run on them. Lock time is the mean and largest line of lock over the signals that lock.

.. list-table::
   :header-rows: 1
   :widths: 46 14 10 30

   * - Candidate
     - Pass of 660
     - Lock (lines)
     - Misses, where they changed
   * - Release 2.0 (hysteresis 128, ``SYNC_LENGTH`` 63)
     - 655
     - 6.32, 14.5
     - mn01, mn03 (2029), mn07 (2032), mn00 (2033), l10 (2035)
   * - Hysteresis 160, all standards
     - 656
     - 6.36, 14.5
     - mn01 and mn00 pass, l03 (2028) new
   * - Hysteresis 192, all standards
     - 656
     - 6.41, 14.5
     - as 160
   * - Hysteresis 256 / 320 / 384
     - 648 / 614 / 526
     - up to 7.24, 19.4
     - I, L and M/N signals lose lock, field checks 5 / 2 / 0 of 5
   * - ``SYNC_LENGTH`` 62 / 61
     - 656 / 657
     - 6.33, 14.5
     - 61: mn01 and mn00 pass
   * - ``PHASE_SHIFT`` 1 or 3, ``SLICE_BLACK`` 90
     - 655
     - 6.32, 14.5
     - none
   * - Hysteresis 192 under negative modulation
     - 657
     - 6.40, 14.5
     - mn03, mn07 and l10 stay
   * - The same with ``SYNC_LENGTH`` 60 / 62
     - 657 / 657
     - 6.40, 14.5
     - 60: mn01 misses; 62: mn03 misses
   * - The same with ``SYNC_LENGTH`` 61 (chosen), also with hysteresis 160, 176 or 224
     - 658
     - 6.41, 14.5
     - mn07 and l10 stay
   * - The same with hysteresis 256
     - 649
     - 6.59, 14.5
     - I signals lose lock
   * - Model: mid-point gate of 6 or 8 samples with lock
     - 655
     - 6.32, 14.5
     - mn03 holds lock but starts one line off
   * - Model: window below W of 10 or 12 samples
     - 656
     - 6.32, 14.5
     - mn01 passes; with hysteresis 192 under negative modulation, 658 as the chosen programming
   * - Model: an edge before lock outside the bound clears the line's good flag
     - 655
     - 6.32, 11.7
     - mn03 and mn07 never lock, since picture pulses clear it in most lines
   * - Model: before lock, a line counts only if a line sync set its phase
     - 625 to 637
     - up to 6.86, 16.4
     - L signals with in-phase echoes have no line syncs and lock late or never
   * - Model: black window ending 24 or 40 samples before the line start
     - 618 to 620
     - up to 6.54, 19.1
     - many signals lock late

The window of 10 samples below W, a change of one constant in the RTL, gives exactly the passes of ``SYNC_LENGTH`` 61. Of two changes that close the same misses we took the one that needs no cell. No candidate was synthesized onto the spare cell types, since none was taken.

Seeds 2037 to 2041, run once after the choice and before the review, pass 295 of 300 with the programming that was tried, and 295 of 300 with that of release 2.0 (misses l06, mn01 and mn02 of 2037, l09 of 2039, mn02 of 2040 in both). So on signals the programming was not chosen on it gained nothing. We read that as the limit of what a programming reaches: it closes the cut and short syncs, while acquisition with picture pulses and late edges, the second path in the table, needs a change of the lock test that the candidates above did not find. mn02 of 2037 (0.328 at 19.5 samples) never acquires, because picture pulses set the line phase in most lines before 4 good lines come together.

Acquisition from other start points
-----------------------------------

The stress run starts every signal at a field start, so acquisition always begins in the broad pulses and ends in the picture. The design review (row T2) started a 32-line form of each signal at eight points from line 2 to line 9.97 of the ten-line field and judged 20 lines from each by the rule of the stress run. ``model/sync_stress.py --starts 2026 2036`` now makes that run (``runs/sync_starts_2_0.txt`` and ``runs/sync_starts_2_1.txt``)::

   start sweep, programming 2.0, seeds 2026 to 2036, starts at lines 2 3.13 4.27 5.41 6.55 7.69 8.83 9.97
   passing runs by start: 652 619 563 539 554 585 633 639
   4784 of 5280 runs lock within 12 lines, hold lock and start lines on the sync, 436 of 660 signals from every start

   start sweep, programming 2.1, seeds 2026 to 2036, starts at lines 2 3.13 4.27 5.41 6.55 7.69 8.83 9.97
   passing runs by start: 653 500 463 434 443 576 633 640
   4342 of 5280 runs lock within 12 lines, hold lock and start lines on the sync, 391 of 660 signals from every start

The loss lies in echoes in phase. With 192, before the levels have settled, the exit threshold lies below the level behind a broad pulse, so the run lasts a whole line, k is set to t, and the slicer then sees only the part of each sync behind its echo and locks 17 to 18 samples late (traced in bg05 of 2026 from line 5.41). The same scratch harness as above ran the register values of the candidates table through the sweep and the stress run together:

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - ``SYNC_LENGTH`` / hysteresis under negative modulation
     - Stress run, of 660
     - Sweep, of 5,280
     - Signals worse / better in the sweep than 63 / 128
   * - 63 / 128 (release 2.0)
     - 655
     - 4,784
     - (reference)
   * - 62 / 128
     - 656
     - 4,774
     - 12 / 4
   * - 61 / 128
     - 657
     - 4,728
     - 47 / 6
   * - 63 / 144
     - 656
     - 4,668
     - 97 / 5
   * - 61 / 144
     - 657
     - 4,633
     - 110 / 5
   * - 61 / 160
     - 658
     - 4,516
     - 168 / 7
   * - 61 / 192 (taken forward)
     - 658
     - 4,342
     - 211 / 8

Every value that gains at the field start loses in the sweep, the hysteresis most. The review also tried a host that writes 192 only once lock has held for a line, and 128 again when lock drops. It passes 1,286 of the 1,536 sweep runs of the negative-modulation signals of seeds 2026 to 2029, against 1,371 with release 2.0, and loses mn03 of 2029 at the field start. A sweep with the broadcast field of the field check (16 lines with equalizing and broad pulses, starts from line 2 to line 14.4) in a scratch run gave the same order, with 174 signals worse and 12 better under 61 / 192 and 35 worse and 5 better under 61 / 128, but it passes only 2,817 of its 5,280 runs with release 2.0 (1,513 lock off the sync, 636 late, 257 never), in fields of which seven lines of 16 are vertical interval. We did not trace those misses.

Part of the sweep's misses are late locks that no line timing of this sync avoids, because acquisition needs line syncs. In a scratch run with the broadcast field of the field check lengthened to 64 lines, echo-free signals that start within about five lines before the vertical interval or inside it lock four to five lines after it ends, 12.5 lines after a start in line 1 for B/G and up to 19.5 lines after the start for M/N. Of the 496 runs of the sweep that miss with release 2.0, 70 lock late, 312 lock off the sync and 114 lose lock. The sweep in those 64-line fields (starts in lines 2 to 58, 8 lines apart) passes 4,523 of 5,280 runs with release 2.0 and 4,111 with 61 / 192 (198 signals worse, 20 better), and from the five starts in the picture 618 to 645 of the 660 signals pass with release 2.0.

Two changes of the black level aimed at that mechanism were run through both in the same harness. In the first, a window that holds a pulse of sync width or more no longer sets k to t, as it already keeps k from following the window. In the second, a window wholly in the tip sets k to ``SLICE_LEVEL`` in place of t. With the programming of release 2.0 they pass 562 and 561 of the 660 signals at the field start and 4,672 and 4,607 of the 5,280 sweep runs, and with 61 / 192 475 and 473 at the field start, losing signals of every standard. So the rule that sets k to t is needed elsewhere in acquisition. We did not trace where.

Since no register value gains without a loss, and the five changes of the line loop and the black level above lost at the field start, release 2.1 was not made. The sweep also shows that release 2.0 misses about 9% of the acquisitions that start within a field, which row ``sync_strong_echo`` now states.

Checks
------

- ``python3 model/sync_stress.py`` with each seed from 2026 to 2036: 655 of 660 with the programming of release 2.0 (the committed seed 60 of 60), 658 of 660 with ``--programming 2.1``, and 5 of 5 field checks with either.
- The unit runs and the twelve top-level runs keep their vectors. Two runs were added: the unit bench ``frontsync`` carries mn03 of seed 2029 from the IF through the front end and the sync, and the top-level run ``broadcast_strong_echo`` carries the same signal through the block at broadcast timing, both with the programming that was tried, under which that signal locks. Both generators stop with an error with the programming of release 2.0, which is the listed miss, and both runs pass on the RTL (``make units``, ``make long-run``).
- Design review rows T1 to T10 (``doc/design_review.rst``) worked the former misses, echo-free signals of each standard, acquisition from other start points, lock loss and re-lock, field detection at broadcast timing, a channel change, a reset and register writes in mid-line through the programming after the specification was written. T2 is the finding above. T3 to T8 concern a host that would have used the programming, and the integration notes keep what holds for any change of the line timing.

Sign-off of the tree
--------------------

The tree of commit 396b4af holds the RTL of release 2.0 and the programming that was then taken forward, which of the sign-off steps only ``make sync-stress`` reads (60 of 60 on the committed seed with either programming). Its runs were made from a fresh clone in a folder of its own, with an empty home and no build folder, on 8 threads, on a machine other than that of the release 2.0 runs. ``make signoff`` ended with every step passed in 23 minutes (1,403 s)::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=46318 bench_eq_cycles_per_sample=8 synth_cells=47797 ... power_mw=28.679 period_ns=9.259 setup_slack_ns=0.79963 hold_slack_ns=0.068839 ...
   SIGNOFF PASS vif_demod: 31 passed; not applicable: rebuilt, levels, faults
   DROOP PASS 46.4 mV against 60 mV
   FLOORPLAN CHECK PASS
   8277 flops in 8 chains
   carrier_loop_cycles 5
   296 rows, 0 without a hit
   60 of 60 signals lock within 12 lines, hold lock and start lines on the sync

Every own check passed, the 23 unit bench cases with ``frontsync``, both long runs and the 14 runs of ``make lockstep`` included. The figures are those of release 2.0. The synthesized netlist, final DEF and GDS of the clone have the SHA-256 sums bb881516..., c9a53149... and d473c826.... ``signoff run signoff/vif_demod.toml --release`` then passed in the same clone in 16 minutes (971 s), with the two survivors of the mutant check as before::

   PASS  mutants      2 of 2 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 964 s
   SIGNOFF PASS vif_demod: 31 passed; not applicable: rebuilt, levels, faults

The command refuses ``--record`` together with ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"), so a third run in the clone, ``signoff run signoff/vif_demod.toml --record -j 8``, wrote ``runs/signoff.csv`` (SIGNOFF PASS, 30 checks with the record written, 16 minutes). Its 15 figures equal those committed with release 2.0, so the file is unchanged. ``.ci/run`` in another fresh clone of 396b4af passed 12 of 12 steps in 8 minutes (462 s), beside ``make signoff``. The kit's extra DRC rules ran on a copy of the clone's layout beside the same run and found no marker (``runs/drc_extra_rules.rst``).

What was not done
-----------------

- Every miss of release 2.0 stands: the five of seeds 2026 to 2036, the five of the new seeds and the misses of the start sweep. The row ``sync_strong_echo`` stays open with these figures and causes.
- No ECO was made, so the metal-only stage that the spare cells were placed for was not written or tried on a functional change, and no candidate was sized in the spare cell types.
- The model changes of the line loop were run only at the field start, not in the sweep, and none was tried that would judge acquisition through the vertical interval.
- The early first field start that the review found in 227 signals with release 2.0 (row T5) was not traced.
