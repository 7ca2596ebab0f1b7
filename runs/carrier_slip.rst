Carrier loop slip under strong echoes
=====================================

Release 1.2 locks 59 of the 60 strongly echoed stress signals of ``model/sync_stress.py`` and 349 of 360 over the committed seed and seeds 2027 to 2031. Four earlier attempts changed the sync's line timing and left the committed miss (mn11 of seed 2026) as it was, because its sync loses the video when the carrier loop slips. This record traces the carrier loop of the misses, gives the cause, and judges the register settings and the detector changes that were tried. The chosen detector reaches the layout of release 1.2 as an ECO (record *ECO 1.3*).

All figures come from the model at commit 67ea136 (release 1.2's model, files unchanged since 6ec374e), run with the settings of the top-level runs (``ENV_FLOOR`` 300, ``KP_SHIFT`` 10, ``KI_SHIFT`` 4, ``POL_LOG2`` 9), unless a row says otherwise. ``scripts/carrier_trace.py`` prints the trace of a signal line by line (``SEED:NAME``), one line a signal (``--summary``), or the signals whose carrier leaves +-0.15 turn or toggles after sync lock (``--seeds``). It measures the phase of x as the angle of the mean of 54-sample blocks, and leaves out blocks whose mean is below 300, where overmodulated or weak video carries no phase.

Cause
-----

mn11 (M/N, echo 0.256 at 19.19 samples and 0.414 turn) locks at line 13.5. From line 16 on, the phase of x swings by up to 0.2 turn within each line, the integrator swings by 1.5 million either way, and in line 18 the phase passes a quarter turn and settles at half a turn. The polarity check then toggles, and the sync sees inverted video for part of a line. Quarter lines of ``python3 scripts/carrier_trace.py 2026:mn11 --step 216``, with the detector's mean per sample and the share of it that comes from samples with negative Re(x) (column ``negative``):

.. code-block:: text

     line   Re(x)   Im(x)   angle detector below negative  integrator  frequency   polarity invert toggles  lock
    16.25     674     550   0.109      141     0     -205       13008     -76080     367696      1       1  1.00
    16.50     283     451   0.161       28     9     -215      134320    -530256      24193      1       1  1.00
    16.75     259     756   0.197       43     8     -357      269056    -945408      79629      1       1  1.00
    17.00     924     569   0.088      351     0     -109     1502864     614032      59071      1       1  1.00
    17.75     140     301   0.180     -138     0     -219     -946656   -2094560      20277      1       1  1.00
    18.00    -996     -53  -0.492      105     0       79     -590752    -457632    -193144      1       1  1.00
    18.25    -117    -173  -0.345      318     0      245      502144     715136      24253      0       2  1.00

The echo lies near antiphase, so wherever its copy of a strong part of the line (the sync tip, black) falls on a weak part (white, 12.5% carrier in M/N), the echo outweighs the wanted signal and Re(x) turns negative, although the carrier is held. In mn11, 1,999 x samples after line 2 have negative Re(x), against 227 in mn05, whose echo is near in phase. The envelope floor does not hold these samples, because abs(I) + abs(Q) is large there. Their Q comes from the echo's quadrature part, and the detector multiplies it by the sign of I, so their mean detector output follows the picture content (up to -357 per sample over a quarter line, against a total of 28 to 141), the integrator winds up, and the phase runs off. The polarity toggles that follow are a consequence: the check corrects a carrier that has already slipped to half a turn.

The other misses show the same, and an echoed signal that locks does not (``--summary``):

.. list-table:: Carrier after sync lock, release 1.2 and the chosen detector
   :header-rows: 1

   * - signal
     - echo
     - release 1.2: worst angle, toggles, largest integrator
     - chosen detector: worst angle, toggles, largest integrator
   * - 2026:mn11
     - 0.256 at 19.2, 0.414 turn
     - 0.489 turn, 1, 1,959,584
     - 0.062 turn, 0, 581,328
   * - 2029:mn03
     - 0.328 at 16.6, 0.483 turn
     - 0.481 turn, 3, 1,826,672
     - 0.099 turn, 0, 1,060,544
   * - 2031:mn09
     - 0.244 at 16.5, 0.552 turn
     - 0.480 turn, 3, 2,186,624
     - 0.100 turn, 0, 896,768
   * - 2030:l10
     - 0.288 at 17.1, 0.414 turn
     - 0.439 turn, 2, 953,200
     - 0.064 turn, 0, 461,648
   * - 2026:mn05 (locks)
     - 0.295 at 16.9, 0.095 turn
     - 0.034 turn, 0, 268,736
     - 0.019 turn, 0, 173,680

Over all 360 signals, 16 leave +-0.15 turn or toggle after sync lock with release 1.2 (``--seeds 2026 2027 2028 2029 2030 2031``), nearly all M/N and L with echoes between 0.33 and 0.66 turn, and 0 with the chosen detector.

Candidates
----------

Each candidate ran on all 360 signals. A signal passes the stress check when sync lock comes within 12 lines and holds, with every locked line start within 4 samples of the echo-free one.

.. list-table:: Stress check over seeds 2026 to 2031
   :header-rows: 1

   * - candidate
     - passes
     - result
   * - release 1.2
     - 349 of 360
     - 11 misses, 9 of them with the carrier slipping after lock
   * - ``ENV_FLOOR`` 600, 1000, 1400
     - 349, 354, 352
     - a higher floor holds the loop through more of the picture but not through the negative samples, whose envelope is large, and at 1400 it holds L through most of its line (four L signals start lines 8 to 13 samples off)
   * - ``KP_SHIFT`` / ``KI_SHIFT`` 9/3, 8/2, 9/4
     - 347, 348, 336
     - a slower loop averages the disturbance over longer stretches but still follows it, and acquires L more slowly
   * - ``POL_LOG2`` 12
     - 258
     - a longer polarity interval leaves a carrier that acquired at half a turn inverted for four lines, so most signals lock late
   * - hold the loop when Re(x) is below the floor
     - 359
     - removes the slip, but a weak IF near a quarter turn with no offset never locks (review row C1)
   * - hold when the envelope is below the floor or Re(x) is negative
     - 357
     - L signals, whose sound carrier and 3% sync tip give many samples of small Re(x) and large Im(x), lose line starts (2026:l02 of the committed seed)
   * - hold when abs(Im(x)) > abs(Re(x))
     - 340
     - rejects too much of the line during acquisition
   * - weak samples (Re(x) below the floor) at 1/16 gain without the sign of Re(x)
     - 359
     - acquisition of L slows, and 2029:l01 slips twice before its late lock
   * - weak samples at 1/8, 1/16, 1/32 gain with the sign of Re(x), shifted without rounding
     - 356, 357, 354
     - 1/16 best, and the weak-IF case of review row C1 locks by line 2 (1/64 took 10 lines)
   * - weak samples at 1/16 gain with the sign of Re(x), rounded half up (chosen)
     - 358
     - no slip after lock in any of the 360 signals, 60 of 60 on the committed seed

The candidates that lost signals on this set against release 1.2 or against the chosen detector were not run on the other checks below, since the stress check decided against them. The register settings come first, since a fix by programming alone would have needed no change to the layout. None of them touches the cause, because the detector gives the negative samples their full gain at any floor and any loop gain, and no register changes which samples the detector trusts.

The two misses of the chosen detector, 2029:mn01 and 2029:mn03 (M/N, 0.293 and 0.328 in antiphase), keep their carrier within 0.116 turn after lock and lose sync lock in the line timing. Lock comes after 6.29 lines on average and 11.7 at most, against 6.43 and 15.0 for release 1.2. The detector was chosen on the truncating form, and rounding half up, which the formats of the block require, gained one signal (2030:l03).

Chosen detector
---------------

A sample whose Re(x) lies below ``ENV_FLOOR``, negative values included, steers the loop with (D + 8) >> 4, a sixteenth of the detector value D rounded half up. Everything else stays: the envelope floor and its hold, the loop stages (4 register stages from ``phase_error_q`` to the NCO phase, 5 cycles measured against the limit of 7), the gains, the polarity check and every register. The weak test and the shift sit ahead of ``phase_error_q``, in the stage of the old negation. The front-end specification (section Carrier loop) gives the new text. It had two reviews before the change was written, whose findings and fixes are rows C1 to C11 of the design review.

The other model checks of the specification pass with the chosen detector, run in a copy of the checkout with the changed model:

.. list-table:: Other model checks, release 1.2 and the chosen detector
   :header-rows: 1

   * - check
     - release 1.2
     - chosen detector
   * - ``model/sync_stress.py --fields`` (field starts at broadcast timing, 5 signals)
     - pass
     - pass
   * - ``model/gen_cases.py --fraction``: latched phase, worst 5 MHz level, trained delay spread
     - 0.062 samples, -0.04 dB, 0.074 samples
     - 0.062 samples, -0.01 dB, 0.038 samples
   * - ``model/gen_cases.py --fraction --echo``: the same
     - 0.219 samples, -0.10 dB, 0.043 samples
     - 0.219 samples, -0.10 dB, 0.014 samples
   * - ``model/echo_check.py``: pass 16 against its optimum
     - +1.8 dB, pass
     - +1.6 dB, pass
   * - ``model/gen_cases.py --settle``: main tap against its settled value, quarter means
     - 0.47%, 0.06% apart, pass
     - 0.49%, 0.13% apart, pass
   * - ``model/gen_front_vectors.py --sweep`` (12 start phases)
     - all lock
     - all lock, residual error under 0.1 degrees
   * - ``model/gen_cases.py`` (the 12 top-level runs and their checks)
     - pass
     - pass (``mn`` now starts at 0.8 turn instead of 0.85, design review row C8), lock at the same x sample in 10 runs, one line (128 samples) later in ``resets`` and ``averaging``, whose carrier starts half a turn off and first pulls at a sixteenth of the gain

New seeds
---------

Once the detector was chosen, the stress check ran once on seeds 2032 to 2036, on which no candidate was judged:

.. list-table:: Stress check, seeds 2032 to 2036 (run once)
   :header-rows: 1

   * - seed
     - release 1.2
     - chosen detector
   * - 2032
     - 57 (l03, mn02, mn07)
     - 59 (mn07)
   * - 2033
     - 57 (l10, mn00, mn08)
     - 59 (mn00)
   * - 2034
     - 59 (mn10)
     - 60
   * - 2035
     - 58 (l01, l11)
     - 59 (l10)
   * - 2036
     - 57 (mn02, mn04, mn05)
     - 60
   * - all
     - 288 of 300
     - 297 of 300

RTL
---

The change in ``rtl/vif_cpll.sv`` adds the weak test, the shift with its rounding and one more choice ahead of ``phase_error_q``. In a copy of the checkout with the patch and every vector written again from the patched model, the unit benches and the top-level runs gave:

* ``make units``: every case passes (13 back-end, 4 front-end, cpll, eq, host, reset edges, trainer), and ``make units-simulator`` passes the same 22 cases in the four-state simulator (copy of commit e542ade).
* ``tb/units/cpll_tb.sv`` with its new checks of weak samples fails 34 checks on the RTL of release 1.2. Copies of the new RTL with the weak test at <= instead of <, the weak branch ahead of the hold, truncation instead of rounding, or one more register stage fail 6, 2, 16 checks and the latency check.
* The front-end case ``stress_mn11`` passes, and the RTL of release 1.2 gives 119,302 mismatches on it, since its carrier slips as the model's did.
* The 12 standard top-level runs pass in Verilator, in 38,108 to 49,486 cycles.
* ``broadcast_echo`` passes in 73,902 cycles. It fails on the RTL of release 1.2 and on a copy of the new RTL with both lock tests without the skew taken out of ``u_sync`` (28 vid mismatches).

The sign-off of the ECO repeats the bench on the RTL and both netlists (record *ECO 1.3*).

What was not checked
--------------------

* No unit run rests on one of the two lock tests without the skew alone any more. With release 1.2, ``stress_mn10`` and ``stress_mn11`` each did. With the weak samples no stress signal of seeds 2026 to 2031 needs either test, and of 320 further M/N scenes with the echo of mn11 none needs the mid-point test alone. ``broadcast_echo`` needs the two together.
* The misses that remain (2 of 360, and 3 of 300 on the new seeds) were traced only as far as the carrier, which stays within 0.116 turn after lock in each of them (``--summary``). Their cause lies in the sync's line timing and was not traced: 2029 mn01 and mn03 and 2033 mn00 (0.29 to 0.33 near antiphase) lose lock or start lines off the sync, 2032 mn07 locks after 14.5 lines, and 2035 l10 (0.22 nearly in phase) misses too.
* Acquisition at carrier offsets beyond 3 kHz takes more polarity toggles than before (design review row C7).
