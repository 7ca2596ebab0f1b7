Back end
========

The back end turns the two baseband streams into line-locked composite video and keeps the IF gain and the trainer's captures in step with the picture. It contains four units:

* ``u_trap`` (``vif_trap``) removes the sound carriers from Re(y) with two notch biquads per standard.
* ``u_sync`` (``vif_sync``) slices sync from low-passed Re(x), runs the line oscillator and the line and field counters, and produces the capture windows, the AGC window and the output sample grid.
* ``u_agc`` (``vif_agc``) compares the low-passed Re(x) in its window with a target and steps ``agc_gain`` once per line.
* ``u_farrow`` (``vif_farrow``) resamples the trapped video onto the output grid with a cubic interpolator and drives ``vid_*``.

``u_sync`` and ``u_agc`` work on x, ahead of the equalizer, so that neither the windows nor the gain depend on the trained coefficients. ``u_trap`` and ``u_farrow`` work on y. Each x sample yields exactly one y and one trapped sample, and ``u_farrow`` pairs every trapped sample with the grid entry of the same x sample through a small FIFO, which absorbs the latency of the equalizer and the traps.

All units run on clk_core, every output is a register, and every strobe is a one-cycle pulse. Input samples must be at least 8 cycles apart. Every narrowing rounds half up and saturates. The Python modules ``vif.trap``, ``vif.sync``, ``vif.agc`` and ``vif.farrow`` define each unit's output stream from reset, with all state zero, and the RTL matches them bit for bit.

Sound traps
-----------

Each standard has two notch sections in cascade. A section computes

.. math::

   v_n = b_0 u_n + b_1 u_{n-1} + b_2 u_{n-2} + c_1 v_{n-1} + c_2 v_{n-2}

with 14-bit coefficients that carry 12 fraction bits. The feedback coefficients are stored with the sign that makes every term an addition (c1 = -a1, c2 = -a2). The arithmetic is exact up to one narrowing per section:

* Products are kept whole (14 x 14 bits in the live path).
* The accumulator is 32 bits. It starts with b0 u_n and adds the other four products in the order b1, b2, c1, c2, saturating after each add.
* The output is the accumulator rounded half up by 12 bits and saturated to the data width (14 bits in the live path).
* The state holds the last two inputs and the last two narrowed outputs of each section. The output of the first section, narrowed, is the input of the second.

The trainer's pre-pass runs the same sections on the 16-bit bank words. Only the data width changes, so inputs, state and outputs are 16 bits and the narrowing saturates to 16 bits. The package ``vif_trap_pkg`` holds the table (``trap_coefficient``), the saturating add (``trap_add``) and both narrowings (``trap_narrow14``, ``trap_narrow16``), and ``vif.trap`` takes the data width as an argument.

In the live path the saturation of the sum can never act, so ``vif_biquad`` keeps narrower registers and a plain add. The bounds rest on the table, whose entries are all at most 7362 in magnitude:

* A product is at most 7362 x 8192 = 60.3 M < 2^26 in magnitude and fits the 27-bit product register. A coefficient of -8192 would overflow it.
* The largest sum of the five coefficient magnitudes of a section is 3697 + 7362 + 3697 + 7342 + 3318 = 25,416 (I, second section). Every partial sum is therefore at most 25,416 x 8192 = 208.2 M < 2^28 in magnitude, and the 30-bit accumulator holds it with a bit to spare.

A table change must keep both bounds, or the live path must return to the package's 32-bit saturating add.

Notch design
^^^^^^^^^^^^

Each section is a notch at frequency f0 with pole radius r = 0.9, scaled to unit gain at DC:

.. math::

   H(z) = g \frac{1 - 2\cos\omega_0 z^{-1} + z^{-2}}{1 - 2r\cos\omega_0 z^{-1} + r^2 z^{-2}}, \quad
   g = \frac{1 - 2r\cos\omega_0 + r^2}{2 - 2\cos\omega_0}, \quad \omega_0 = 2\pi f_0 / 13.5\,\text{MHz}

The coefficients are g, -2g cos w0, g, 2r cos w0 and -r^2, rounded to the nearest 1/4096. Since b0 = b2, the zeros stay on the unit circle after rounding. The radius gives a -3 dB width of about 430 kHz, which holds an FM carrier with 50 kHz deviation about 14 dB down while leaving the colour subcarrier within 0.4 dB. ``model/design_traps.py`` derives the table, checks it against ``vif.trap``, and prints the responses below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 40 22

   * - Code
     - Standard
     - Notches (MHz)
     - Sections (b0, b1, b2, c1, c2)
     - At the carriers
   * - 0
     - B/G
     - 5.5, 5.8
     - (3698, 6179, 3698, -6160, -3318), (3697, 6683, 3697, -6664, -3318)
     - 5.5 MHz -66 dB, 5.742 and 5.85 MHz -15 dB
   * - 1
     - D/K
     - 6.5, 5.85
     - (3697, 7343, 3697, -7323, -3318), (3697, 6755, 3697, -6735, -3318)
     - 6.5 MHz -41 dB, 5.85 MHz -63 dB
   * - 2
     - I
     - 6.0, 6.552
     - (3697, 6948, 3697, -6928, -3318), (3697, 7362, 3697, -7342, -3318)
     - 6.0 MHz -71 dB, 6.552 MHz -43 dB
   * - 3
     - L
     - 6.5, 5.85
     - as D/K
     - as D/K
   * - 4
     - M/N
     - 4.5, 4.724
     - (3700, 3700, 3700, -3686, -3318), (3699, 4346, 3699, -4331, -3318)
     - 4.5 MHz and 4.724 MHz below -60 dB

The second B/G notch lies between the A2 carrier (5.742 MHz) and NICAM (5.85 MHz), so one section covers either. Codes 5 to 7 select the B/G table.

The settling length ``TRAP_SETTLE`` is 72 samples. It is the longest impulse response of the five cascades, counted to the last sample of magnitude 2^-12 or more, rounded up to a multiple of 8. Each capture window's lead-in includes it.

Schedule
^^^^^^^^

``u_trap`` registers ``y_valid_i`` and Re(y), then runs the two sections (``vif_biquad``) one after the other. Each section has one 14 x 14 multiplier with flops at both ends and forms its five products in five consecutive cycles. Each product is accumulated in the cycle after it is formed, and a final cycle narrows the sum and shifts the output state. The first section works on sample n while the second works on sample n - 1. ``video_valid_o`` follows ``y_valid_i`` by 19 cycles.

A section counts steps 0 to 7 from the cycle after its ``valid_i``. It reads x0 straight from ``data_i`` at step 0 and shifts ``data_i`` into the input history at step 2, after x1 and x2 have been read. ``data_i`` must therefore hold from ``valid_i`` to step 2. Both sources meet this, because the input register of ``u_trap`` and the output of the first section change only with their own strobe. The output of a section is its y1 register.

Every register group of a section that does not load in every cycle sits behind its own clock gate:

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Gate
     - Enable
     - Registers
     - Edges per sample
   * - ``u_cg_operand``
     - steps 0 to 4
     - coefficient and sample operands (28 bits)
     - 5
   * - ``u_cg_product``
     - steps 1 to 5
     - product (27 bits)
     - 5
   * - ``u_cg_accumulator``
     - steps 2 to 6
     - accumulator (30 bits)
     - 5
   * - ``u_cg_input``
     - step 2
     - x1, x2 (28 bits)
     - 1
   * - ``u_cg_state``
     - step 7
     - y1, y2 (28 bits)
     - 1

Each group is read only in the cycle after one of its enabled steps, so a gate that stays closed in the other cycles changes no value that is read. The step counters, the strobes and the registered ``standard_i`` and ``y_valid_i`` stay on the free clock, and so does the 14-bit input register, which is too small for a gate of its own.

Ports
^^^^^

Every back-end unit has ``clk_i``, ``rst_ni`` and ``scan_en_i``, the test enable of its clock gates.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``standard_i``
     - in
     - 3
     - Standard code, selects the coefficient table
   * - ``y_valid_i``, ``y_i_i``
     - in
     - 1, 14
     - y sample strobe and Re(y). Strobes must be at least 8 cycles apart.
   * - ``video_valid_o``, ``video_o``
     - out
     - 1, 14
     - Trapped video sample

Sync and line timing
--------------------

``u_sync`` processes each x sample in an 8-stage pipeline. Every per-sample output appears 9 cycles after the ``x_valid_i`` of its sample. The state that one sample leaves for the next is complete within 8 cycles, so samples 8 cycles apart are processed exactly as the model processes them in order. The exit crossing fraction is formed in stages 1 to 4 of the sample that ends a run, three quotient bits a cycle, because a line sync before lock loads p with its mid-point in that same sample. A pending steer is applied in the first stage of the next sample. Both loop terms are rounded by one shifter, the phase term in stage 7 and the frequency term in the cycle after it. The shift is registered, with the phase gain in stage 6 (including a ``LOOP_GAIN`` write in that cycle) and the frequency gain in stage 7, so each term uses the gain that was in force in stage 7.

Almost every register of ``u_sync`` loads in one stage, and we clock it through a gate that opens in that stage alone. A register that follows its inputs every cycle but is read in one stage only (the edge references, the offsets of the line length, the entry level) is loaded in the stage before its read, which gives the same value at the read. The table lists the gates. The enable of a gate is the OR of the stage and strobe terms of its registers' load conditions, and the slower parts of a condition stay inside, so that every enable is at most two gates after a flop. A gate whose registers have a nonzero reset value also stays open while ``rst_ni`` is low, so that a reset that is held low from power-up still loads them. ``stage_q``, the output strobes, ``standard_q``, ``negative_q``, the loop shift and the read-back register stay on the free clock. So does the slicer's leave level, which is read in stages 1 and 2 and has too few flops for a gate of its own.

.. list-table:: Clock gates of u_sync
   :header-rows: 1
   :widths: 18 34 48

   * - Gate
     - Enable
     - Registers
   * - ``u_cg_input``
     - ``x_valid_i``
     - Input sample
   * - ``u_cg_history``
     - stage 0
     - Delay lines of both sums, first sum, increment
   * - ``u_cg_stage1``
     - stage 1, or reset
     - Second sum, level, phase sum, exit divisor, entry level, line length for the far edge, loop filter
   * - ``u_cg_exit``
     - stages 1 to 4
     - Exit divider remainder and quotient
   * - ``u_cg_stage2``
     - stage 2, or reset
     - Slicer, wrapped phase, run end, near edge reference, half-line offset
   * - ``u_cg_crossing``
     - stage 2, or the entry divider busy
     - Entry divider
   * - ``u_cg_stage3``
     - stage 3, or reset
     - Edge error, mid-point bases, snap bound
   * - ``u_cg_stage4``
     - stage 4
     - Good edge, line start, bounds of a line sync, mid-point error base, wrap margin
   * - ``u_cg_edge``
     - stage 4 with an edge
     - Held edge and its error
   * - ``u_cg_phase``
     - stages 4 to 6
     - Line phase p and skew k
   * - ``u_cg_stage5``
     - stage 5
     - Line sync, half steer, mid-point error, line and field counters
   * - ``u_cg_grid``
     - stages 5 and 6
     - Output grid index and time, window arming
   * - ``u_cg_level``
     - host write, or stage 5 or 6 of a line start, or reset
     - Tip and black levels
   * - ``u_cg_stage6``
     - stage 6
     - Lock detector, windows, level extremes, steer, grid entry
   * - ``u_cg_stage7``
     - stage 7
     - Phase rounding, per-sample outputs
   * - ``u_cg_round``
     - the cycle after stage 7
     - Frequency rounding
   * - ``u_cg_config``
     - host write, or reset
     - Configuration registers
   * - ``u_cg_divider``
     - divider start or busy, or reset
     - Output step divider and ``OUT_STEP``

The remainder and quotient of the entry divider also step in a stage 2 without an entry. Nothing reads them before the next entry loads them again.

Slicer
^^^^^^

Two running sums low-pass Re(x):

* The first is the sum of the last eight Re(x) samples, including the current one. Rounded half up by 3 bits and saturated to 14 bits, it is the level that ``u_agc`` receives.
* The second is the sum of the last four first sums. Rounded half up by 5 bits and saturated to 14 bits, it is the smoothed level, which only the slicer uses.

Both running sums equal the sums they stand for because they start from zero with their delay lines.

The sound carriers lie in x at 4.5 to 6.55 MHz, where the 8-sample mean has sidelobes near -18 dB. A carrier at -10 dB would leave a ripple of about 4% of the sync-tip carrier, some 15% of the sync height, and the slicer would cross several times on each sync edge. With the second sum every carrier stays at least 30 dB down, as the table shows in dB. The smoothed level has its -3 dB point at 0.68 MHz and lags the first sum by 1.5 samples. It reaches the full sync height on pulses of 11 samples or more.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Carrier (MHz)
     - Standards
     - 8-sample mean
     - Smoothed level
   * - 4.5
     - M/N
     - -18.1
     - -30.1
   * - 5.5, 5.742
     - B/G
     - -20.5, -18.2
     - -32.9, -31.9
   * - 5.85
     - D/K, L (NICAM)
     - -17.9
     - -32.3
   * - 6.0, 6.552
     - I
     - -18.1, -26.9
     - -33.8, -53.7
   * - 6.5
     - D/K, L
     - -25.0
     - -49.8

Sync tip is the envelope maximum under negative modulation and the minimum under positive modulation (L). The slicer has hysteresis. Under negative modulation a sample enters the tip when the smoothed level is above the slicing level and stays in it while the level is above the slicing level - ``SLICE_HYSTERESIS``. For L the tip is entered below the slicing level and held below the slicing level + ``SLICE_HYSTERESIS``. The leading edge is timed against the entry threshold and the trailing edge against the exit threshold. The hysteresis keeps noise, ripple and the ghost of an echo near the threshold on the trailing edge from starting a new run.

A run counter counts consecutive tip samples (it stops at 1023). A sync edge is the sample at which the run reaches ``SYNC_WIDTH`` = 4, so shorter runs are never taken as sync. A line contains a broad pulse when one of its samples is in a run that has reached floor(3 ``LINE_LENGTH`` / 8) samples, so a run longer than a line puts a broad pulse into every line that it covers from then on.

The bound lies between the longest sync-level run that is not a broad pulse and the shortest broad pulse, at both broadcast line counts. A run lasts about as long as its pulse, because the smoothed level crosses the entry level about half-way up both edges.

.. list-table:: Broad-pulse bound
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Timing
     - Line (samples)
     - 3/8 of the line
     - Broad pulse
     - Longest other run
   * - 625 lines
     - 864
     - 324
     - 27.3 us, 369
     - 84
   * - 525 lines
     - 858
     - 321
     - 27.1 us, 366
     - 84
   * - Top-level runs
     - 128
     - 48
     - 96
     - 25

The longest other run is the line sync (4.7 us, 63.5 samples) with the echo of the sync joined to it, up to 20 samples at broadcast timing and 9 in the top-level runs. Equalizing pulses (2.35 us, 32 samples) are shorter still. The bound keeps 45 samples from the broad pulse and 237 from the sync. Half a line (432 samples at 625 lines) lies above every broadcast broad pulse, which are separated by serrations at the half line.

The first sample of a run also gives the time of the crossing within the sample before it. Let s\ :sub:`n` be the smoothed sum (the second running sum before narrowing) of that sample, s\ :sub:`n-1` that of the sample before, and T the entry threshold that the slicer applies to that sample, in the units of the sum. With the slicing level v in force at that sample (section Slicing level), T is 32 v + 16, or 32 v - 16 for L. The crossing fraction is

.. math::

   q = \min\left(255,\ \mathrm{round}\left(256\,\frac{s_n - T}{s_n - s_{n-1}}\right)\right)

in 1/256 of a sample under negative modulation. For L both differences are negated, so that each is taken in the direction of the crossing. q is 255 when the denominator is not larger than the numerator, which includes every case in which s\ :sub:`n-1` already lay at or beyond T, as when T has moved past it at a line start. The hardware forms it by restoring division to 9 bits and rounds the quotient half up, which gives the same value. The smoothed level rises over about 11 samples, so the straight line between the two samples places the crossing within a few hundredths of a sample. q is kept until the next run starts.

The first sample after a run gives the exit crossing q' in the same way, with T the exit threshold in force at that sample, 32 (v - ``SLICE_HYSTERESIS``) + 16, or 32 (v + ``SLICE_HYSTERESIS``) - 16 for L, and s\ :sub:`n` the sum of the first sample outside the tip. Both differences are taken in the direction away from the tip, T - s\ :sub:`n` over s\ :sub:`n-1` - s\ :sub:`n` under negative modulation and their negatives for L. A second divider of the same kind forms it, because a run can start in the sample after an exit. For a run of r samples the time between its two crossings, its width, is w = r + (q - q') / 256 samples. The exit threshold lies ``SLICE_HYSTERESIS`` further from the tip, so w exceeds the pulse width at the entry level by about 11 ``SLICE_HYSTERESIS`` / H samples. The ghost of an echo that joins the run lengthens w by the echo delay.

For the same reason a change dv of the entry level moves the crossing by about 11 dv / H samples, where H is the sync height of the smoothed level. The trailing edge moves by about as much in the other direction, so the mid-point of both crossings, from which the line oscillator takes the line phase, holds still to first order. The slicing level is still moved in small steps once the line is locked, because the leading edge alone judges lock and steers the loop at equalizing and broad pulses.

Slicing level
^^^^^^^^^^^^^

The slicing level is the mean of two measured levels, the tip level t and the black level k, rounded half up. Both are smoothed levels and are updated at every line start from the line that has just ended:

* t moves to t + round((m - t) / 2\ :sup:`s`), where m is the level of the line nearest the tip side (its maximum, or for L its minimum). If no sample of the line was in the tip, t is set to m instead.
* k moves to k + round((n - k) / 2\ :sup:`s`), where n is the level nearest the tip side over the black window, the samples whose integer line position lies in [``SLICE_BLACK``, ``LINE_LENGTH`` - 8). k is not updated if the window held no sample, if one of its samples was in a tip run that had reached ``SYNC_WIDTH`` samples at that sample (a broad or equalizing pulse, or the sync's own echo joined to its run), or if n equals m, which means that the window held the sync.
* If every sample of the black window was in the tip, the slicing level lies below blanking, and k is set to the new t instead.
* After these steps, k is set to ``SLICE_LEVEL`` if it lies on the tip side of t (k > t, or k < t for L).

The step s is 1 without lock, which halves the difference, and 5 with lock, the state of ``lock_o`` at the line start. Rounding is half up.

New values of t and k apply from the sample after the line start. A core reset sets both to the reset value of ``SLICE_LEVEL`` (4096), and writing ``SLICE_LEVEL`` sets both to the written value. Every rule that refers to the slicing level uses the level in force at that sample.

``SLICE_LEVEL`` should be the blanking level of the echo-free signal, which lies on the far side of the tip level for every echo in the specified range, so a level that has gone wrong is replaced by one that fits. This happens after a polarity change of the carrier loop, when the line's extreme briefly belongs to the inverted picture. The levels are measured whether or not the line is locked. t needs no line timing, so the slicing level lies between tip and blanking from the second line on, and the black window finds its place once an edge has set the line phase. The two rules that load t or k directly keep a level that has missed the sync, or one that lies below blanking, from being halved back over several lines.

k follows the darkest level of the picture, and under an echo with c < 0 that level changes from line to line (b - \|c\| w after a white-to-black step, b (1 - \|c\|) without one). With the half step the crossing then moves by up to about 3 samples between lines. A level taken from the back porch alone would not move, but it would lie below black after white and close the gap at \|c\| = (1 - b) / (2 (b - w)), about 0.21, so the extreme is kept.

With lock the levels take 1/32 of each line's difference. The slicing level then averages the picture over about 32 lines and holds steady over the fields of an average, while it still follows a change of the signal level within a field. The half step before lock lets the level settle within a few lines of acquisition. The table gives the latched-phase spread and the 5 MHz level of the fraction check of the Test cases section, without and with an antiphase echo (``model/gen_cases.py --fraction`` and ``--fraction --echo``, averaging part). The row of 1/32 is the merged design (commit 17fb4f0). The row of 1/2 comes from the merge at commit 0741e48, before the step with lock, and the held row from a trial with a step of 2\ :sup:`-14`, which was not committed.

.. list-table:: Step of the slicing level with lock
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Step with lock
     - Spread, no echo
     - 5 MHz, no echo
     - Spread, echo
     - 5 MHz, echo
   * - 1/2
     - 0.219 samples
     - -0.10 dB
     - 0.875 samples
     - -2.46 dB
   * - 1/32
     - 0.125 samples
     - -0.07 dB
     - 0.500 samples
     - -0.54 dB
   * - held (1/16,384)
     - 0.062 samples
     - -0.05 dB
     - 0.469 samples
     - -0.49 dB

The table was taken with the line phase at the leading edge. The echo is 0.25 at 9 samples in antiphase, as in run ``overmod_bg``. With 128-sample lines its echo of the picture's last samples falls on the sync's leading edge, so the edge itself moves with the picture and part of the spread remains even with a held level. The mid-point of the line oscillator halves that part and takes out the level's movement. It gives 0.313 samples and -0.22 dB with the echo, and 0.094 samples and -0.02 dB without it (commit c66e6d3). With half weight on the edges of other pulses it gives 0.188 samples and -0.07 dB with the echo, and 0.062 samples and -0.04 dB without it (commit 49e31ed). With line syncs judged by their own mid-point and the window of W - 8 to W + 4 it gives 0.219 samples and -0.10 dB with the echo, and 0.062 samples and -0.04 dB without it (commit 9e56f9d). That echo lies outside the range in which sync separation is specified (section Echoes). At broadcast timing the echo of the front porch covers the edge, and only the level's movement remains.

The black window starts once the sync's trailing edge has left the smoothed level and ends 8 samples before the next line start, ahead of the leading edge of the next sync. For broadcast lines (864 samples, sync 63.5 samples) we use ``SLICE_BLACK`` = 70. The top-level runs, with 128-sample lines and a 16-sample sync, use 22.

Echoes
^^^^^^

An echo of relative amplitude g, delay d and phase phi adds g e^(j phi) times the envelope delayed by d. The carrier loop follows the mean carrier, so Re(x) gains about c = g cos(phi) times the delayed envelope, and the rest goes to Im(x). In units of the sync-tip carrier, let blanking lie at b (0.73 for B/G and D/K, 0.76 for I, 0.75 for M/N) and peak white at w (0.10, 0.20, 0.125). Black equals blanking.

A fixed slicing level fails because an echo moves every level. On long flat parts of the line every level is scaled by about 1 + c, and the picture's echo adds up to g (1 - w) line by line. A level 0.4 of the sync height below the tip and 0.6 of it above blanking lies only 0.11 and 0.16 of the carrier from them, so the sync is lost beyond about c = -0.11 or +0.2.

With measured levels the slicer needs only a gap between the sync tip and every level outside the sync, and the slicing level in it. Take d between 12 samples, the rise of the smoothed level, and the front porch (22 samples at 625 lines, 20 at 525 lines). The first d samples of the sync then carry the echo of the front porch and read 1 + c b whatever the picture, and the rest of the sync reads 1 + c.

* For c > 0 the tip level is t = 1 + c. Outside the sync the highest level is b + c, the echo of the sync on the back porch, which joins the sync's own run, and otherwise b (1 + c), black with the echo of black. The slicing level lies at most (1 + b) / 2 + c and so stays below the first part of the sync, 1 + c b, for every c below 0.5.
* For c < 0 the tip level is t = 1 - \|c\| b, and the highest level outside the sync is b - \|c\| w, black just after white. The gap (1 - b) - \|c\| (b - w) closes at \|c\| = (1 - b) / (b - w), which is 0.43 for B/G, D/K and I and 0.40 for M/N.

For c < 0 the rest of the sync, 1 - \|c\|, also lies below the slicing level once k has followed the picture, by (t + k) / 2 - (1 - \|c\|) = (b - 1) / 2 + \|c\| (1 - (b + w) / 2). The run then lasts past the echo delay only by ``SLICE_HYSTERESIS``. At \|c\| = 0.33 the distance is 0.061 of the sync-tip carrier for M/N, 0.058 for B/G and D/K and 0.052 for I, about 136 level steps at the sync-tip level of the stress run. A hysteresis of 128 then lets noise and the sound carriers' ripple cut the sync at the echo delay or end it early, and the cut pulse steers the loop from its leading edge, which crosses late because the slicing level lies near the top of the edge. A hysteresis of 192, which leaves about 56 steps for ripple and noise, keeps such syncs whole and closes three misses of the stress run, but it was not taken. When acquisition starts within a field under an echo in phase, the exit threshold then lies below the level behind a broad pulse before the levels have settled, so the run lasts a whole line, the black window sees no sample off the tip and k is set to t. The slicer then sees only the part of each sync behind its echo and locks 17 samples late (design review, row T2). Broadcast lines therefore keep 128 for every standard, and the cut syncs stay among the open items.

For L (sync 0.03, blanking 0.32, peak white 1.0) the same count gives c below 0.5 for c > 0 and a gap of 0.29 - 0.68 \|c\| for c < 0, which closes at 0.43. The slicing level lies in the middle of the gap, so at g = 0.33 it keeps 0.09 of the sync height from either side for M/N, the closest case, and more for the others.

Sync separation is therefore designed for echoes of any phase with g up to 0.33 and d from 16 to 20 samples at broadcast timing. With the weak samples of the carrier loop (front end, section Carrier loop) the stress run below passes on its committed seed, and the misses of further seeds are listed among the open items. An echo longer than the front porch puts the picture's echo on the first part of the sync and holds c > 0 to about 0.15. For echoes shorter than the sync the trailing edge carries only the echo of the sync itself, which is the same on every line, so the picture's echo enters the mid-point of the line oscillator at half its weight on the leading edge. In the 128-sample lines of the top-level runs the echo of the sync covers the whole back porch and the front porch is 4 samples long, so such echoes are not specified there.

``model/sync_stress.py`` checks the range with the broadcast programming of release 2.0 (``--programming 2.1`` gives the programming that was tried for release 2.1). It runs 60 signals through the front-end and sync models, 12 for each standard group, with fixed seeds. Each has 20 broadcast lines in fields of ten lines, the first three of them with a broad pulse, an echo with g from 0.2 to 0.33, d from 16 to 20 samples and any phase, a sync-tip level of 950 to 1150 ADC steps, noise of 0.5 to 3 steps rms, a carrier offset up to 3 kHz, any carrier phase and line phase, sound at its standard's level, and for half the B/G signals overmodulation. ``SLICE_LEVEL`` is the blanking level of the echo-free signal, ``SYNC_LENGTH`` is 63, and ``SLICE_HYSTERESIS`` is 128. A signal passes when lock comes within 12 lines and is held to the end, and every locked line start lies within 4 samples of the line start of the same standard without echo. The script exits with an error on any failing signal.

The same script checks field detection at broadcast timing on 5 signals, one per standard group, without echo. They have fields of 16 lines that begin with two lines of equalizing pulses, three lines of broad pulses and two more lines of equalizing pulses at 625 lines (three, three and three at 525 lines, with 858-sample lines), two pulses to a line at the line start and the half line. Each starts 8 lines ahead of a field and runs for 48 lines with ``FIELD_LINES`` set to 16. A signal passes when each of its second and third fields has exactly one ``field_start_o`` with lock, at the start of its first broad-pulse line. With the former rule of a run of half a line all 5 fail, because no broadcast broad pulse reaches half a line, and the field starts fall wherever the free-running line counter wraps (``model/sync_stress.py --fields`` with that rule restored in the model, not committed).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Slicer
     - Signals locked
     - Run
   * - Fixed ``SLICE_LEVEL``, 60% of the way from blanking to sync
     - 29 of 60
     - ``model/sync_stress.py`` of commit 93ed659 on the model of commit b9700c1
   * - Measured tip and black levels
     - 59 of 60
     - ``model/sync_stress.py`` at commit 7a4eacf
   * - Measured levels, crossing fraction, step of 1/32 with lock, broad pulses at 3/8 of a line
     - 59 of 60, and 5 of 5 field checks
     - ``model/sync_stress.py`` at commit 17fb4f0
   * - Line phase from the mid-point of line syncs, each judged by its own mid-point
     - 59 of 60, and 5 of 5 field checks. With ``--seed`` 2027 to 2031, 290 of 300 (the leading edge alone, commit 1acbffa, 288 of 300)
     - ``model/sync_stress.py`` at commit 9e56f9d
   * - The same, with the carrier loop's weak samples at a sixteenth of the gain
     - 60 of 60, and 5 of 5 field checks. With ``--seed`` 2027 to 2031, 298 of 300, and with 2032 to 2036, run once after the change was chosen, 297 of 300
     - ``model/sync_stress.py`` on the model of release 1.3
   * - The same, on the model of release 2.0
     - 60 of 60, and 5 of 5 field checks. With ``--seed`` 2027 to 2036, 595 of 600, and with 2037 to 2041, 295 of 300
     - ``model/sync_stress.py``
   * - The same, with ``SLICE_HYSTERESIS`` 192 under negative modulation and ``SYNC_LENGTH`` 61 (tried, not taken)
     - 60 of 60, and 5 of 5 field checks. With ``--seed`` 2027 to 2036, 598 of 600, and with 2037 to 2041, run once after the programming was chosen, 295 of 300
     - ``model/sync_stress.py --programming 2.1``

The former miss was mn11, M/N with g = 0.256 at 19.2 samples and phi = 0.41 turn. Its edges moved by up to 5 samples from line to line over the first 13 lines, so lock came after 13.5 lines, and in lines 14 to 18 the carrier loop slipped by about a quarter turn and then to half a turn, so lock was lost once. The slip came from samples that the echo had turned negative, which the carrier loop's detector took at full gain (run record *Carrier loop slip under strong echoes*). With the weak samples mn11 locks after 5.5 lines and its carrier stays within 0.062 turn. Over seeds 2026 to 2031 no signal leaves 0.15 turn or toggles after lock, where 16 of 360 did before. Two of the 360 fail, mn01 and mn03 of seed 2029 (0.29 and 0.33 in antiphase), which lose lock in the line timing with the carrier held. The new seeds 2032 to 2036 fail mn07 of 2032, mn00 of 2033 and l10 of 2035, so about 1% of the signals in the stated range still miss the check.

Those five misses were traced line by line (run record *Release 2.1: sync line timing under strong echoes*). In mn01, mn03 and mn00 the hysteresis of 128 let the echo cut the sync or end it below the window, so the loop locked on or steered from late edges. A hysteresis of 192 with ``SYNC_LENGTH`` 61 closes them at the stress start but was not taken (above). The other two have causes of their own. In mn07 of 2032 a picture pulse before lock sets the line phase after the line's good edge, and the half-line judgement then counts that line good, so lock comes 326 samples off the sync. In l10 of 2035 (L, echo in phase) the carrier loop's polarity toggle at acquisition leaves k between the two parts of the sync, the slicing level then lies beyond the sync's first part, and the black window of the late line holds the first part of the next sync and keeps k there, a stable lock 17 samples late. The five misses of the new seeds 2037 to 2041 (l06, mn01 and mn02 of 2037, l09 of 2039, mn02 of 2040) are the same with either programming.

The stress run starts every signal at a field start. ``model/sync_stress.py --starts FIRST LAST`` starts a 32-line form of each signal at eight points from line 2 to line 9.97 of the field and judges 20 lines from each with the same rule. Over seeds 2026 to 2036 4,784 of the 5,280 runs pass with the programming of release 2.0 and 4,342 with that of 2.1, so about 9% of the acquisitions that start within a field miss the check. Of the runs that miss with release 2.0, 339 of 496 have an echo in phase (c above +0.15), and 312 lock off the sync.

Line oscillator
^^^^^^^^^^^^^^^

The line phase p counts x samples from the start of the line with 16 fraction bits (26 bits). Once locked, the loop takes its error from the mid-point of the two crossings of each line sync, which neither the picture's echo on the front porch nor a change of the slicing level moves much. For each sample:

#. The increment is 1 + f + c, where f is the frequency offset (12 bits, 16 fraction bits, saturating at -2048 and +2047) and c the phase correction left by the previous steering (16 bits, saturating). c is cleared once used. The increment lies between about 0.47 and 1.53 samples.
#. p advances by the increment. If p reaches ``LINE_LENGTH``, it wraps by ``LINE_LENGTH`` and the sample starts a line.
#. If an error e is pending from the previous sample, the loop is steered with c = -round(e / 2^``PHASE_SHIFT``) and f = f - round(e / 2^``FREQUENCY_SHIFT``). Both take effect from the next sample.
#. If the sample is a sync edge, the edge error is e = p - (3 + q / 256), which places the edge's line start at its entry crossing, 3 samples plus the crossing fraction q of the run before the edge. It is read as a signed value, e - ``LINE_LENGTH`` when e is half the line length or more. The skew k is added to it, with or without lock.
#. Without lock, the edge sets p to 3 + q / 256, sets k to 0 and starts a line, unless the integer part of p was already at most the integer part of 3 + q / 256 + \|k\|, with the k before it is cleared. The line then started by wrapping a few samples before, and a second start would only repeat it. A line sync before lock leaves p up to \|k\| past the next entry crossing, which the bound allows for. The bound has no margin for the error of that crossing, so a line can still start twice a few samples apart before lock. With lock, an edge with \|e\| below 4 samples is held until its run ends. Other edges are ignored.
#. If the sample is the first after a run of r samples, r at least ``SYNC_WIDTH``, the run ends with width w (section Slicer). Let W be ``SYNC_LENGTH`` and m = (W + r + (q + q') / 256) / 2 its mid-point, the line position that the sample has when line position 0 lies half a nominal width before the mid-point of the crossings. The run is a line sync when W - 8 <= w <= W + 4, whether or not its edge was held. Without lock, a line sync sets k = (w - W) / 2 and loads p with m. With lock, the mid-point error e = p - m, read as a signed value like the edge error, is pending for the next sample if \|e\| is below 4 samples, and the line sync then sets k = (w - W) / 2. A line sync whose mid-point error is 4 samples or more is ignored and leaves k as it was. With lock, any other run whose edge was held makes half its held edge error pending. The held error is in units of 2\ :sup:`-16` samples, and its half is rounded half up to the same unit before the rounding of step 3.

Steps 4 to 6 use ``lock_o`` as the previous sample left it. The sample's own lock judgement (section Lock) comes after them.

Line position 0 therefore lies half a nominal sync width before the mid-point of the line sync. For a sync of width W that is the entry crossing, and otherwise (w - W) / 2 after it. The mid-point error and k are exact in 1/512 of a sample, and a core reset sets k to 0. The table gives ``SYNC_LENGTH`` for each timing. For broadcast lines we use the nominal 4.7 us rounded down to whole samples. The echo-free widths at ``SLICE_HYSTERESIS`` = 128 lie between 62.2 and 63.5 samples, and over the 60 stress signals of commit c66e6d3 the widths ranged from 55.6 to 64.0 samples with lock and from 52.3 to 69.9 before lock (the design review, row 3). Under antiphase echoes of 0.25 or more the syncs that a hysteresis of 192 keeps whole are 54.6 to 61.0 samples wide (1st and 99th percentiles over seeds 2026 to 2036, ``runs/sync_widths_2_1.txt``), so the window of 63 leaves the shortest out. ``SYNC_LENGTH`` 61 admits them, and with a hysteresis of 192 it moves line position 0 by 1.44 to 1.54 samples later against the sync under negative modulation and by one sample for L, but it was not taken (section Echoes). The unit runs have a 9.5-sample sync, on which the smoothed level does not reach the full sync height, and their widths range from about 8 to 17 samples with the amplitude and the sound carriers. Many of their syncs steer from the edge.

.. list-table:: Nominal sync width
   :header-rows: 1
   :widths: 40 20 20 20

   * - Timing
     - Sync (samples)
     - ``SYNC_LENGTH``
     - Window for w
   * - 625 and 525 lines
     - 63.5
     - 63
     - 55 to 67
   * - Top-level runs
     - 16
     - 16
     - 8 to 20
   * - Unit runs
     - 9.5
     - 12
     - 4 to 16

The window follows from the gate of 4 samples. Below W its bound of 8 samples keeps \|k\| within the gate, so that an equalizing or broad pulse, judged with k, is never moved by more than the gate from its own entry crossing, and it admits the widths of 55 to 56 samples that an antiphase echo of 0.33 at 17 to 19 samples gives. Above W, where an in-phase echo lengthens the sync by about 1 sample with lock, its bound of 4 samples keeps k within the lock bound of 2 samples and keeps out a sync with the echo of its own tip joined to its run, 16 samples or more at broadcast timing and 9 in the top-level runs, whose mid-point would lie half the echo delay late. It also keeps out broad pulses (3/8 of a line or more), and at broadcast timing equalizing pulses (about W / 2). In the top-level runs an 8-sample equalizing pulse gives a run of about 9 samples, which the window of 8 to 20 takes as a line sync, and the short test lines of those runs carry no equalizing pulses. The former window, 3 W / 4 to 9 W / 8, admitted k down to -7.9 samples at W = 63, and a fragment of a sync that a 2-sample dropout had cut then set k to -6 and shut every later edge out of the loop (the design review, row 2). Such runs, and a sync whose width the window misses, steer from half the edge error. Their leading edge carries the whole of the echo of the line before them, which a line sync's mid-point takes at half its weight, and at full weight the broad pulse was the largest disturbance of the line phase under the echo of run ``overmod_bg``. The skew refers that edge to the mid-point of the last line sync, so the equalizing and broad pulses of the vertical interval, which start where the line sync starts, steer the loop towards the same line position. Before lock every edge sets p at its entry crossing, clears k and is judged with the k it clears, and a line sync then moves p to its mid-point and sets k again, so acquisition and the locked loop place line position 0 alike when the last pulse before lock is a line sync. A pulse that is not a line sync leaves k at 0, so the next edge is judged against the entry crossing at which that pulse set p. When broad pulses did not steer, 3 of the stress signals that lock one line before their three broad-pulse lines lost lock there (their k lies between -1.8 and -2.8 samples).

Because the errors carry the crossing fractions, the fraction of p follows the line between the samples. An edge taken at whole samples would leave the loop blind to a drift of less than a sample, so p would stay on the sample grid and then step by one sample, and the captures of one average could not be brought to a common line phase. In the model check of the Test cases section (``model/gen_cases.py --fraction`` at commit c66e6d3), the phase latched at the opening of the test-line window stays within 0.094 samples peak to peak of the true line position while the line drifts by 0.05 samples per line. With the leading edge alone it was 0.125 samples. With half weight on the edges of other pulses it is 0.062 samples (commit 49e31ed).

The frequency path adds phase on every sample of the line, so its gain over a line must stay well below one. ``FREQUENCY_SHIFT`` should be about log2(16 x ``LINE_LENGTH``), which is 14 for full lines and 11 for 128-sample lines.

Lock
^^^^

An edge is good when \|e\| is at most 3 samples without lock and at most 2 samples with lock, whether or not it steers the loop. With lock, an edge is also good when \|e - k\| is at most 2 samples, which is the test of the leading edge alone, and a line sync whose mid-point error is at most 2 samples is good, whatever its edge error. k is measured on line syncs, whose trailing edge an antiphase echo moves by several samples, and the leading edge of an equalizing or broad pulse can lie nearer line position 0 than the line sync's does. With these two tests a wrong or unsuited k cannot shut a pulse out of the lock test that the leading edge alone would pass. Without lock every edge sets p and a line sync then moves it to its mid-point, so e is the step from the last pulse to a raw crossing, each with its own error, while with lock e compares one crossing, through the skew, with the filtered line phase. The bound of 3 is 2 x sqrt(2) rounded up, the same test for the difference of two crossings. The loop holds lines within about 1 sample of ``LINE_LENGTH``. A line that is 2 samples or more longer or shorter lies outside its pull-in range, whatever the bound, and can lock and drop lock repeatedly. Lock is judged once per line, when p crosses half the line length without a line start. A line with a good edge since the previous judgement counts towards lock, one without counts against it. ``lock_o`` is asserted after 4 good lines in a row and deasserted after 4 lines without a good edge in a row. Acquisition therefore takes about 5 lines from the first edge.

Lock is judged at the edge, so every pulse counts, whatever its width. The mid-point of a line sync and the leading edge alone give two tests that do not use k. With lock, k only refers the held edges of the other pulses to the line position that the line syncs set, and a line sync no longer needs its edge to be held. In the vertical interval of a 525-line field up to 9 lines in a row hold only equalizing or broad pulses, and their edges at the line start keep lock through it. Judged without the skew, the edges of the stress signals lie up to 3 samples from line position 0 under their echoes, and 7 of them lost lock in a trial.

No top-level run and none of the eleven synthesized back-end unit runs needs either of the two tests that do not use k. With either one taken out of the model, every output of those unit runs and of 153 further variants (other seeds, echoes, sync widths and ``SYNC_LENGTH`` values) stays the same, because each of their lines has another good edge. A line counts against lock only when every test fails, and lock drops only after 4 such lines in a row, which none of these signals reaches. With the carrier loop of release 1.2 the two tests acted in a few of the stress signals of the model (mn11 of seed 2026, mn11 of seed 2027 and mn10 of seed 2028 among 240 signals and the 5 field checks). With the weak samples of the carrier loop none of the 360 stress signals of seeds 2026 to 2031 changes any output with either test or both taken out, since their carrier no longer slips. Of 320 further M/N scenes with the echo of mn11, lock rests on the two tests together in 20, on the leading edge alone in 5, and on the mid-point alone in none. The top-level run ``broadcast_echo`` keeps lock through its lines 6 to 9 only with the two tests, either of which is enough (section Verification of the specification).

Line and field counters
^^^^^^^^^^^^^^^^^^^^^^^

The line counter advances at every line start and wraps to 0 after ``FIELD_LINES`` - 1. The first line that holds a broad pulse after a line without one is taken as line 0 of the field, so at its end the counter is set to line 1, whatever it held. ``field_start_o`` marks the first sample of line 0. A test signal can therefore shorten the field to a few lines, with one line of broad pulse in each. At broadcast timing the first of the lines with broad pulses is line 0, which holds two of them.

Capture windows
^^^^^^^^^^^^^^^

There are two windows, one on the sync tip and one on the test line. A window opens at the first sample of its start line whose integer line position is at least its start sample. It then captures ``LEAD_IN`` + length consecutive x samples, where ``LEAD_IN`` = ``EQ_TAPS`` - 1 + ``TRAP_SETTLE`` (95 at 24 taps). A window may run on into the following lines. A line is armed for a window at its line start when the line counter gives the start line, and disarmed at the next line start. A window that is still open runs to its end, and if its line is armed again meanwhile (after a field start out of turn), it opens again from word 0 at the first sample after its end at which the rule above holds. Each captured sample is marked with ``cap_valid_o`` and its bank word on ``cap_addr_o``:

* The sync-tip window writes bank words 0 upwards.
* The test-line window writes bank words 512 upwards.

When a window opens, ``u_sync`` latches the phase index J = round(32 (2 - d)), rounded half up, where d = p - S is the line position of the opening sample past the window's start sample S. With lock, d lies between 0 and 1.53 samples (the largest increment), so J lies between 15 and 64. An edge without lock can move p further past S, and J then stops at 0. Every capture of the window carries its J on ``cap_phase_o``. The capture interpolator ``u_interp`` (section Capture interpolator of the trainer) uses J to bring word k of the window to line position S + k. ``cap_i_o`` and ``cap_q_o`` carry the x of every sample, captured or not, with ``phase_valid_o``, because the interpolator needs the samples around each captured one.

``LEAD_IN`` + length must not exceed 512 for either window. A window must close at least 4 samples before the sample that carries the next field start, because the interpolator delivers each word to the trainer 2 samples and 10 cycles after its own sample. If both windows are open on the same sample, the sync-tip window takes the capture and the test-line window skips that sample, while its word count still advances. The windows run whether or not the line is locked. The trainer uses ``lock_o`` to decide whether a capture counts.

AGC window
^^^^^^^^^^

A sample is in the AGC window when its integer line position lies in [``AGC_START``, ``AGC_START`` + ``AGC_LENGTH``). ``u_sync`` passes every sample's level, window flag and line-start flag to ``u_agc``.

Output grid
^^^^^^^^^^^

The output grid places ``OUT_SAMPLES`` output samples in every line, spaced by the step s = floor(2^16 x ``LINE_LENGTH`` / ``OUT_SAMPLES``) in line phase units. A serial divider computes s within 27 cycles of a write to ``LINE_LENGTH`` or ``OUT_SAMPLES``, and s is 0 when ``OUT_SAMPLES`` is 0.

At each line start the output index k and the output time t are set to 0. For each sample, if k < ``OUT_SAMPLES`` and t < p, the sample carries an output:

* mu = round((t - (p - increment)) / 16), clamped to [0, 8191], is the output's position after the previous x sample in 1/4096 of a sample. Here t, p and the increment are in units of 2^-16 samples.
* hs is set for k = 0, and vs for k = 0 in line 0.
* k advances by one and t by s.

A sample carries at most one output. With ``OUT_SAMPLES`` at most 31/32 of ``LINE_LENGTH``, every locked line gets exactly ``OUT_SAMPLES`` outputs. An output that falls behind is taken on the next sample with mu clamped.

Ports
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``standard_i``
     - in
     - 3
     - Standard code. Code 3 (L) selects positive modulation.
   * - ``x_valid_i``, ``x_i_i``, ``x_q_i``
     - in
     - 1, 14, 14
     - x sample
   * - ``reg_wr_i``, ``reg_addr_i``, ``reg_wdata_i``, ``reg_rdata_o``
     - in, out
     - 1, 10, 32, 32
     - Register bus
   * - ``cap_valid_o``, ``cap_addr_o``, ``cap_phase_o``
     - out
     - 1, 10, 7
     - Capture strobe, bank word and phase index J of the window
   * - ``cap_i_o``, ``cap_q_o``
     - out
     - 14, 14
     - x of every sample, valid with ``phase_valid_o``
   * - ``field_start_o``, ``line_start_o``
     - out
     - 1
     - First sample of a field and of a line
   * - ``lock_o``
     - out
     - 1
     - Line lock, a level that changes only together with a sample's outputs
   * - ``agc_valid_o``, ``agc_level_o``, ``agc_window_o``, ``agc_line_o``
     - out
     - 1, 14, 1, 1
     - Per-sample level, AGC window and line start for ``u_agc``
   * - ``phase_valid_o``, ``phase_emit_o``, ``phase_mu_o``, ``phase_hs_o``, ``phase_vs_o``
     - out
     - 1, 1, 13, 1, 1
     - Per-sample grid entry for ``u_farrow``

``phase_valid_o``, ``agc_valid_o`` and the strobes of one sample are asserted in the same cycle, 9 cycles after the sample's ``x_valid_i``. The parameter ``EQ_TAPS`` must equal the equalizer's. ``scan_en_i`` is the test enable of every clock gate of the unit.

AGC
---

``u_agc`` measures the level in the AGC window of each line. In sync-tip mode it sums level - ``AGC_TARGET`` over the window's samples. In peak-white mode it keeps the white extreme of the level, the minimum under negative modulation and the maximum for L. At the first sample of the next line, if the window held at least one sample and the loop is enabled, it compares the measurement with the target:

* Above the target (sum > 0, or extreme > target) the gain falls by ``AGC_STEP``, stopping at 0.
* Below it the gain rises by ``AGC_STEP``, stopping at 1023.
* Equal leaves the gain unchanged.

Both measurements run on every sample, whatever the mode, and the update compares the one of the mode in force when it is made, also when ``AGC_CONTROL`` has changed the mode in mid-line. Both then restart with that first sample. ``agc_gain`` is 10 bits unsigned, 0 is the lowest IF gain and 1023 the highest, and the reset value is 512. A host write to ``AGC_GAIN`` sets the gain at once, and it wins over a line update in the same cycle. With the loop disabled the gain holds, so that register then sets the gain by hand.

The input registers (window and line-start flags, level and its difference from the target, 31 bits) load behind ``u_cg_input`` on ``sample_valid_i``, and the measurement (sum, extreme and the seen flag, 42 bits) behind ``u_cg_measure`` one cycle later. ``AGC_CONTROL``, ``AGC_TARGET`` and the gain stay on the free clock. They reset to nonzero values, and a gate held open by the reset would put logic on the reset tree.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``standard_i``
     - in
     - 3
     - Standard code. Code 3 (L) selects the maximum as the white extreme.
   * - ``sample_valid_i``, ``level_i``, ``window_i``, ``line_start_i``
     - in
     - 1, 14, 1, 1
     - Per-sample level, window and line start from ``u_sync``
   * - ``reg_wr_i``, ``reg_addr_i``, ``reg_wdata_i``, ``reg_rdata_o``
     - in, out
     - 1, 10, 32, 32
     - Register bus
   * - ``agc_gain_o``
     - out
     - 10
     - IF gain

Farrow converter
----------------

``u_farrow`` writes the grid entry of every x sample into an 8-entry FIFO in the cycle of ``phase_valid_i`` and takes one entry out with every trapped sample. The trapped sample of x sample n must arrive between 10 and 72 cycles after that sample's ``x_valid_i`` at ``u_sync``, which is 1 to 63 cycles after its ``phase_valid_i``. The equalizer and the traps take about 35, so both bounds hold with margin.

Interpolation
^^^^^^^^^^^^^

The entry of sample n is evaluated when trapped sample n + 1 arrives. The points are p0 to p3, the trapped samples n - 2 to n + 1, so the output lies between p1 and p2 at mu / 4096. The cubic is the Catmull-Rom interpolator in Farrow form:

#. c1 = (p2 - p0 + 1) >> 1
#. c2 = sat16((2 p0 - 5 p1 + 4 p2 - p3 + 1) >> 1)
#. c3 = sat16((-p0 + 3 p1 - 3 p2 + p3 + 1) >> 1)
#. s2 = sat16((4096 c2 + c3 mu + 2048) >> 12)
#. s1 = sat16((4096 c1 + s2 mu + 2048) >> 12)
#. v = 4096 p1 + s1 mu, negated under negative modulation
#. vid_data = sat12((v + 16384 ``VIDEO_OFFSET`` + 8192) >> 14)

Shifts are arithmetic. The three multiplies share one 16 x 14 multiplier with flops at both ends.

The points and the entry are loaded together when a trapped sample arrives, and they hold through stage 7 of that sample, because the next trapped sample is at least 8 cycles later. Stage 1 therefore forms c1, c2 and c3 straight from the points, and p1, mu and the flags are read from the window registers where they are needed. The negation under negative modulation is folded into the output add as a ones' complement and a carry in, with the standard taken at stage 7.

.. list-table::
   :header-rows: 1
   :widths: 22 26 34 18

   * - Gate
     - Enable
     - Registers
     - Edges per sample
   * - ``u_cg_slot`` (one per entry)
     - ``phase_valid_i`` at that entry
     - FIFO entry (16 bits)
     - 1 for the FIFO
   * - ``u_cg_window``
     - trapped sample, registered
     - points, entries, read pointer (91 bits)
     - 1
   * - ``u_cg_coefficient``
     - stage 1
     - c1, c2 (32 bits)
     - 1
   * - ``u_cg_operand``
     - stages 1, 3, 5
     - multiplier operand (16 bits)
     - 3
   * - ``u_cg_product``
     - stages 2, 4, 6
     - product (30 bits)
     - 3
   * - ``u_cg_total``
     - stage 7
     - total, sign, flags (36 bits)
     - 1

The product is read only at stages 3, 5 and 7, so it loads only in the cycle before each. ``VIDEO_OFFSET``, the trapped-sample register, the write pointer, the stage counter and the ``vid_*`` port registers stay on the free clock.

Video format
^^^^^^^^^^^^

``vid_data`` is 12-bit two's complement with one LSB for four LSBs of the trapped video, plus ``VIDEO_OFFSET``. Higher values are whiter for every standard, so the video of negative-modulation standards is inverted and sync lies at the bottom. ``vid_valid`` is asserted once per output sample, ``vid_hs`` with the first output sample of every line and ``vid_vs`` with the first output sample of line 0. Both flags are valid only with ``vid_valid``. The output follows the trapped sample that completes its points by 12 cycles.

Ports
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``standard_i``
     - in
     - 3
     - Standard code, selects the video polarity
   * - ``phase_valid_i``, ``phase_emit_i``, ``phase_mu_i``, ``phase_hs_i``, ``phase_vs_i``
     - in
     - 1, 1, 13, 1, 1
     - Grid entry of each x sample from ``u_sync``. Strobes must be at least 8 cycles apart.
   * - ``video_valid_i``, ``video_i``
     - in
     - 1, 14
     - Trapped video from ``u_trap``. Strobes must be at least 8 cycles apart.
   * - ``reg_wr_i``, ``reg_addr_i``, ``reg_wdata_i``, ``reg_rdata_o``
     - in, out
     - 1, 10, 32, 32
     - Register bus
   * - ``vid_valid_o``, ``vid_data_o``, ``vid_hs_o``, ``vid_vs_o``
     - out
     - 1, 12, 1, 1
     - Composite video

Registers
---------

All back-end registers lie at 0x040 to 0x05F. Writes apply at once. Tests change them only while no samples flow. Reads return 0 in unused fields and at unused addresses. Each unit registers ``reg_rdata_o`` from ``reg_addr_i`` every cycle, so every read data bit that can be nonzero leaves its unit from a flop. The bits above the widest field of ``u_agc`` (31:14) and ``u_farrow`` (31:12) are tied to 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 10 12 8 44

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x040
     - ``LINE_LENGTH``
     - [9:0]
     - 864
     - RW
     - x samples per line, 64 to 1023
   * - 0x041
     - ``FIELD_LINES``
     - [9:0]
     - 312
     - RW
     - Lines per field, 2 or more
   * - 0x042
     - ``SLICE_LEVEL``
     - [13:0]
     - 4096
     - RW
     - Blanking level of the echo-free signal. A write sets the tip and black levels, signed
   * - 0x043
     - ``LOOP_GAIN``
     - [3:0], [7:4]
     - 2, 14
     - RW
     - ``PHASE_SHIFT`` and ``FREQUENCY_SHIFT`` of the line loop
   * - 0x044
     - ``TIP_START``
     - [9:0], [25:16]
     - 0, 0
     - RW
     - Start sample and start line of the sync-tip window
   * - 0x045
     - ``TIP_LENGTH``
     - [8:0]
     - 64
     - RW
     - Samples of the sync-tip window after its lead-in
   * - 0x046
     - ``TEST_START``
     - [9:0], [25:16]
     - 0, 1
     - RW
     - Start sample and start line of the test-line window
   * - 0x047
     - ``TEST_LENGTH``
     - [8:0]
     - 64
     - RW
     - Samples of the test-line window after its lead-in
   * - 0x048
     - ``AGC_WINDOW``
     - [9:0], [25:16]
     - 8, 16
     - RW
     - ``AGC_START`` and ``AGC_LENGTH`` in x samples
   * - 0x049
     - ``OUT_SAMPLES``
     - [9:0]
     - 852
     - RW
     - Output samples per line
   * - 0x04A
     - ``SYNC_STATUS``
     - [0], [25:16]
     - 0, 0
     - RO
     - Line lock and the current line number
   * - 0x04B
     - ``LINE_FREQUENCY``
     - [31:0]
     - 0
     - RO
     - Frequency offset f, sign-extended, 2^-16 samples per sample
   * - 0x04C
     - ``OUT_STEP``
     - [25:0]
     - 66459
     - RO
     - Output step s
   * - 0x04D
     - ``LEAD_IN``
     - [9:0]
     - 87
     - RO
     - Lead-in of each window, ``EQ_TAPS`` - 1 + 72 (87 at the block's 16 taps)
   * - 0x04E
     - ``SLICE_HYSTERESIS``
     - [12:0]
     - 128
     - RW
     - Slicer hysteresis in level steps, unsigned
   * - 0x04F
     - ``SLICE_BLACK``
     - [9:0]
     - 70
     - RW
     - Start of the black window in x samples
   * - 0x050
     - ``AGC_CONTROL``
     - [0], [1], [7:4]
     - 1, 0, 1
     - RW
     - Loop enable, peak-white mode, ``AGC_STEP``
   * - 0x051
     - ``AGC_TARGET``
     - [13:0]
     - 6144
     - RW
     - Target level, signed
   * - 0x052
     - ``AGC_GAIN``
     - [9:0]
     - 512
     - RW
     - Current gain. A write sets it.
   * - 0x053
     - ``SYNC_LENGTH``
     - [9:0]
     - 63
     - RW
     - Nominal sync width between the entry and exit crossings, in x samples
   * - 0x058
     - ``VIDEO_OFFSET``
     - [11:0]
     - 0
     - RW
     - Offset added to ``vid_data``, signed

Verification
------------

The unit testbench ``tb/units/backend_tb.sv`` connects the four units as the top does, with a 17-cycle delay standing in for the equalizer, so that Re(y) equals Re(x). It writes and reads back the registers, then drives x with 8 cycles between samples and 12 after every thirteenth. It compares every trapped sample, every per-sample output of ``u_sync`` (lock, field and line start, capture strobe and word, AGC window, grid entry), every change of ``agc_gain`` and every video sample with the model, and checks that each captured sample equals its x. After the last sample it reads the four status registers and compares them with the model's final state. ``model/gen_back_vectors.py`` synthesizes the baseband and writes the vectors to ``tests/cases/units/back/``. The signal has 128-sample lines with a sync tip of 9.5 samples, a porch, a staircase or a sweep on the test line and one broad-pulse line per field, both sound carriers of its standard at 18 and 26 dB below the sync tip, noise and an amplitude step after two fields.

Before the first write the testbench reads the reset values of ``AGC_CONTROL``, ``AGC_TARGET``, ``AGC_GAIN`` and ``VIDEO_OFFSET``. Throughout a run it checks that the y, trapped-video, grid and AGC strobes are at least 8 cycles apart and that each trap section's ``data_i`` holds from ``valid_i`` to step 2. At the end it compares the clock edges of every gate of ``u_trap``, ``u_agc`` and ``u_farrow`` (except ``u_cg_window``) with the strobes, using the edges per sample of the gate tables, because a gate that opens too often changes no output.

Three runs hold the conditions under which a receiver must keep line lock. ``i_sound`` and ``mn_sound`` carry their main sound carrier at -10 dB, and ``echo`` adds an in-phase echo of 0.3 at 11 samples to B/G with its carriers at -13 and -20 dB. In every unit run ``SLICE_LEVEL`` is the blanking level of the first field, ``SLICE_BLACK`` is 32, which places the black window after the 9.5-sample sync and its echo, and ``SYNC_LENGTH`` is 12. For these runs the generator stops with an error unless the model acquires lock within 8 lines and keeps it to the end. With the 8-sample mean as the only low-pass of the slicer, ``i_sound`` never locks and ``mn_sound`` and ``echo`` each lose lock once.

The two stress runs take the x of two signals of ``model/sync_stress.py`` (864-sample lines, the programming of release 2.0 with ``SYNC_LENGTH`` 63 and ``SLICE_HYSTERESIS`` 128, every register written, the AGC loop off) through the front-end model. With the carrier loop of release 1.2, one lock decision in each rested on one of the two lock tests that leave out the skew (section Lock), the leading edge alone in ``stress_mn10`` and the mid-point of a line sync in ``stress_mn11``. With the weak samples their carrier no longer slips, and both runs pass with either test or both taken out of the RTL. No unit run now rests on one of the two tests alone.

The chained unit bench ``frontsync`` (``tb/units/frontsync_tb.sv``) joins the front-end units to ``u_sync`` as the top level does and runs the IF of stress signal mn03 of seed 2029 for 14 lines (96,848 cycles) with the programming that was tried for release 2.1 (``SLICE_HYSTERESIS`` 192, ``SYNC_LENGTH`` 61), under which that signal locks. It compares x, the carrier loop's word and every per-sample output of the sync with ``model/gen_frontsync_vectors.py``, reads back every register write, and checks that each sync output follows its x by 9 cycles. The generator judges the run as the stress run does and fails unless lock comes within 12 lines and holds with every locked line start within 4 samples of the echo-free line start. With the programming of release 2.0 the generator fails (lock in line 6.04, lost once, 4 line starts 4.9 samples late), one of the misses of row ``sync_strong_echo``, and the bench then passes on the vectors of that programming, so the RTL misses exactly as the model does.

The two hysteresis runs have no sound and no noise. From field 1 on, the broad pulse of each field has a dip or a flat top that takes the smoothed level to the last value inside the tip or the first value outside it, for the entry and for the exit threshold in turn. The slicing level is measured, so the generator runs the model up to each broad pulse and takes the thresholds in force there. ``FIELD_LINES`` is set above the lines per field, so a broad pulse that the slicer misses shows in the line count.

The table gives what ``model/gen_back_vectors.py`` prints for each run, with the lock bounds of section Lock.

.. list-table::
   :header-rows: 1
   :widths: 14 40 11 11 12 12

   * - Run
     - Signal
     - Samples
     - Video samples
     - Gain changes
     - Lock from sample
   * - bg
     - B/G, 128.0-sample lines, 6 lines per field
     - 3072
     - 2885
     - 25
     - 659
   * - dk
     - D/K, 128.37-sample lines, 5 lines per field
     - 2567
     - 2522
     - 21
     - 621
   * - i
     - I, 127.8-sample lines, a timing step of 4.4 samples and one of 21 samples that drops lock
     - 3195
     - 2801
     - 26
     - 683
   * - l
     - L, positive modulation, peak-white AGC
     - 3072
     - 2980
     - 24
     - 645
   * - mn
     - M/N, 128.2-sample lines
     - 2564
     - 2365
     - 21
     - 697
   * - unused
     - Standard code 6, which selects the B/G traps and negative modulation
     - 1536
     - 1493
     - 13
     - 684
   * - i_sound
     - I, 6.0 MHz at -10 dB and 6.552 MHz at -20 dB
     - 2556
     - 2241
     - 20
     - 682
   * - mn_sound
     - M/N, 4.5 MHz at -10 dB
     - 2564
     - 2361
     - 20
     - 595
   * - echo
     - B/G with an echo of 0.3 at 11 samples
     - 3072
     - 2896
     - 29
     - 725
   * - hysteresis
     - B/G, slicer thresholds met exactly
     - 4096
     - 3856
     - 35
     - 1157
   * - hysteresis_l
     - L, slicer thresholds met exactly
     - 4096
     - 3984
     - 33
     - 1157
   * - stress_mn10
     - M/N at broadcast timing, stress signal mn10 of seed 2028
     - 17276
     - 17050
     - 0
     - 4566
   * - stress_mn11
     - M/N at broadcast timing, stress signal mn11 of seed 2026
     - 17276
     - 17054
     - 0
     - 4775

Each run ends with ``BENCH PASS`` in Verilator and in the four-state simulator. ``make units`` runs every case in Verilator and ``make units-simulator`` in the four-state simulator. To run one:

.. code-block:: sh

   python3 model/gen_back_vectors.py
   verilator --binary --timing -j 2 --threads 1 -Wno-fatal --top-module backend_tb -f tb/units/backend.f -Mdir build/back/obj -o backend_tb
   build/back/obj/backend_tb +case=tests/cases/units/back/bg

The testbench fails when one word of any expected file is corrupted. It also fails on a trap coefficient changed by one LSB, on c1 without its rounding, on a lock gate of 3 samples instead of 4, on a sync width of 3, on a second sum over three first sums, on an unlocked edge that sets p to 0 or always starts a line, and on any of the four slicer thresholds moved by one level step. It fails on a trap operand gate that is one step too wide, on AGC control registers behind a gate that is closed during reset (they read 0 after a reset that starts at time zero), and on a trap section input that changes before step 2. It does not cover register writes while samples flow, a second edge inside the gate, or ``OUT_SAMPLES`` above 31/32 of the line.
