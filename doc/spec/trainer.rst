Trainer and coefficient store
=============================

The trainer (``u_trn``, module ``vif_trn``) fits the equalizer to the channel. It averages the sync-tip and test-line captures of 1, 2 or 4 fields in one of two ping-pong banks, runs the standard's sound traps over the captured windows, and then adapts a coefficient set in the store by sign-error LMS against the reference waveform. It owns every port of the four SRAMs, so it also serves the host's memory window and sends coefficient sets to the equalizer in load bursts. The store port and the burst sequencer are a sub-module (``u_store``, module ``vif_store``) inside ``u_trn``.

The trainer is placed between the equalizer and the SRAM row. Its memory ports, the register bus, the capture inputs from ``u_sync`` and the coefficient write port to ``u_eq`` all start and end at flops.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_i``, ``rst_ni``
     - in
     - 1
     - Core clock and synchronized core reset
   * - ``scan_en_i``
     - in
     - 1
     - Test enable of every clock gate in the unit
   * - ``x_valid_i``
     - in
     - 1
     - Strobe of each x sample, the same strobe that ``u_eq`` receives. It times the load bursts.
   * - ``cap_valid_i``, ``cap_addr_i``, ``cap_i_i``, ``cap_q_i``
     - in
     - 1, 10, 14, 14
     - Captured word from ``u_interp`` with its bank word. Strobes are at least 8 cycles apart.
   * - ``field_start_i``
     - in
     - 1
     - First sample of a field, from ``u_sync``, 9 cycles after that sample's ``x_valid_i``
   * - ``lock_i``
     - in
     - 1
     - Line lock level from ``u_sync``
   * - ``standard_i``, ``active_set_i``
     - in
     - 3, 4
     - STANDARD and ACTIVE_SET from ``u_regs``
   * - ``set_write_i``
     - in
     - 1
     - Pulse on a write of ACTIVE_SET or STANDARD
   * - ``reg_wr_i``, ``reg_addr_i``, ``reg_wdata_i``, ``reg_rdata_o``
     - in, out
     - 1, 10, 32, 32
     - Register bus, range 0x030 to 0x03F
   * - ``mem_req_i``, ``mem_we_i``, ``mem_sel_i``, ``mem_addr_i``, ``mem_wdata_i``
     - in
     - 1, 1, 2, 10, 32
     - Memory window access from ``u_regs``, one outstanding at a time
   * - ``mem_done_o``, ``mem_rdata_o``
     - out
     - 1, 32
     - End of the access, with the read word
   * - ``pass_done_o``
     - out
     - 1
     - One-cycle pulse at the end of a completed pass, the interrupt request to ``u_regs``
   * - ``coef_we_o``, ``coef_tap_o``, ``coef_i_o``, ``coef_q_o``
     - out
     - 1, 5, 14, 14
     - Coefficient write port of ``u_eq``
   * - ``bank0_*``, ``bank1_*``
     - both
     - 
     - Ports of ``u_bank0`` and ``u_bank1``: ``en_o``, ``we_o``, ``addr_o`` (10), ``wdata_o`` (32), ``rdata_i`` (32)
   * - ``ref_*``
     - both
     - 
     - Port of ``u_ref_ram``: ``en_o``, ``we_o``, ``addr_o`` (10), ``wdata_o`` (16), ``rdata_i`` (16)
   * - ``store_*``
     - both
     - 
     - Port of ``u_coef_ram``: ``en_o``, ``we_o``, ``addr_o`` (9), ``wdata_o`` (32), ``rdata_i`` (32)

Every input path ends at a flop of the unit or at the enable of one of its clock gates, and every output is a flop. An SRAM request that the trainer decides in cycle t is on the wrapper's inputs in cycle t + 1, and the read word reaches the trainer's own read register in cycle t + 5.

Memory slots
------------

A free-running counter numbers the cycles 0 to 7. It is 0 in the first cycle after reset. Slot 7 of every memory belongs to the host, whether the host uses it or not, so that no trainer timing depends on host traffic. The other users keep to the slots below, counted at the SRAM port.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Memory
     - User
     - Slots
   * - capture bank
     - capture read-add-write
     - read in the first slot other than 7 from 2 cycles after the strobe, write in the first slot other than 7 from 6 cycles after the read
   * - pass bank
     - pre-pass
     - read in slot 1, write in slot 6, of each 24-cycle sample unit
   * - pass bank
     - LMS
     - loop sample in slot 1, tap history in slots 2, 4 and 6
   * - reference
     - LMS
     - slot 1
   * - store
     - LMS
     - reads in slots 2, 4 and 6, writes in slots 1, 3 and 5
   * - store
     - load burst
     - every slot, 8 consecutive cycles per lane

The trainer uses 6 of every 8 store cycles. A load burst holds off the host while it reads a lane, and a pass never overlaps a burst, as shown under `Load bursts`_.

The store SRAM is enabled only in the cycle after a request (a burst read, a host access, or a trainer read or write), so that it draws no read current when idle.

Capture interpolator
--------------------

The ADC clock is not locked to the line, so the sample that opens a window lies a different fraction of a sample after the window's start position in every field. Added as they are, the captures of one average are shifted against each other by up to one sample. With the line moving by a quarter sample per field, the 5 MHz content of a four-field average then comes to about 0.8 of that of aligned captures (-2.04 dB in the model check of the Test cases section). The capture interpolator (``u_interp``, module ``vif_interp``) therefore sits between the capture outputs of ``u_sync`` and the capture inputs of ``u_trn``, and brings every captured sample to its line position before the trainer adds it.

Interpolation rule
^^^^^^^^^^^^^^^^^^

Let n\ :sub:`0` be the sample that opens a window, S the window's start sample and J its phase index from ``u_sync`` (section Capture windows of the back end). The opening sample lies d = 2 - J / 32 samples past line position S, within 1/64 of a sample. Word k of the window holds x at time n\ :sub:`0` + k - 2 + J / 32 in samples, which is line position S + k in every field. With m = n\ :sub:`0` + k - 1 and the row j = J - 32 when J is 32 or more, and m = n\ :sub:`0` + k - 2 and j = J otherwise, the word is formed from the six samples around that time with complex taps h\ :sub:`j`:

.. math::

   w_k = \sum_{t=-2}^{3} h_j[t]\; x_{m + t}

The I and Q sums are exact integers over the 14-bit samples and the 12-bit taps:

.. math::

   S_I = \sum_t \left(h_{re}[t]\, x_I - h_{im}[t]\, x_Q\right), \qquad S_Q = \sum_t \left(h_{re}[t]\, x_Q + h_{im}[t]\, x_I\right)

and the word is narrow(S, 10, 14) for each. \|S\| stays below 2^27, so the 32-bit accumulators never saturate and the order of the sum does not matter. The table holds rows 0 to 16. Row 32 - j is row j in reverse tap order with the imaginary parts negated. Row 0 is 1024 at t = 0 and row 32 is 1024 at t = 1, so J = 0, 32 and 64 pass a sample through unchanged. ``model/vif/interp.py`` holds the table below, and ``model/design_interpolator.py`` derives it and checks it against the model. The RTL table (``tap_word`` in ``vif_interp``) holds the same values.

.. list-table:: Taps h\ :sub:`j` [t] as h\ :sub:`re`, h\ :sub:`im` in units of 2\ :sup:`-10`
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - j
     - t = -2
     - t = -1
     - t = 0
     - t = 1
     - t = 2
     - t = 3
   * - 0
     - 0, 0
     - 0, 0
     - 1024, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - 1
     - -2, 3
     - -8, -18
     - 1015, 35
     - 16, -29
     - 6, 9
     - -2, 0
   * - 2
     - -4, 5
     - -15, -35
     - 1002, 69
     - 34, -58
     - 11, 18
     - -5, 1
   * - 3
     - -7, 7
     - -19, -51
     - 985, 102
     - 56, -87
     - 16, 27
     - -7, 1
   * - 4
     - -9, 9
     - -22, -65
     - 965, 134
     - 79, -115
     - 20, 37
     - -10, 0
   * - 5
     - -11, 10
     - -24, -79
     - 941, 164
     - 106, -143
     - 24, 47
     - -12, 0
   * - 6
     - -13, 12
     - -24, -91
     - 914, 192
     - 135, -169
     - 26, 57
     - -14, 0
   * - 7
     - -15, 12
     - -23, -102
     - 884, 218
     - 166, -195
     - 28, 67
     - -16, -1
   * - 8
     - -17, 13
     - -21, -111
     - 852, 242
     - 200, -218
     - 29, 76
     - -18, -2
   * - 9
     - -19, 13
     - -18, -119
     - 816, 262
     - 236, -240
     - 29, 86
     - -20, -3
   * - 10
     - -20, 14
     - -15, -125
     - 779, 280
     - 274, -260
     - 29, 95
     - -21, -4
   * - 11
     - -22, 13
     - -11, -130
     - 740, 295
     - 313, -278
     - 27, 103
     - -22, -5
   * - 12
     - -23, 13
     - -7, -133
     - 699, 308
     - 354, -293
     - 25, 110
     - -23, -6
   * - 13
     - -24, 13
     - -2, -135
     - 657, 317
     - 396, -305
     - 23, 117
     - -24, -7
   * - 14
     - -25, 12
     - 2, -135
     - 614, 322
     - 439, -314
     - 19, 123
     - -25, -8
   * - 15
     - -25, 11
     - 7, -134
     - 570, 325
     - 482, -321
     - 16, 128
     - -25, -9
   * - 16
     - -25, 10
     - 12, -132
     - 526, 325
     - 526, -325
     - 12, 132
     - -25, -10

The interpolator keeps the last seven samples of x from every sample, captured or not, so word 0 already has its whole history and the first words of a window need no settling. The lead-in rule under `Windows`_ is unchanged, and a word still means what it did, x at its line position, now at the same fraction in every field.

Interpolator size
^^^^^^^^^^^^^^^^^

x carries the channel from the vestige at -1.25 MHz to the top of the video band, 4.2 MHz for M/N, 5.0 MHz for B/G, 5.5 MHz for I and 6.0 MHz for D/K and L. The interpolator must be flat over -1.25 to 6.0 MHz at every phase. That band is 7.25 MHz wide but lies off centre in the 13.5 MHz of x. Real taps give a response that is symmetric about 0 Hz, so they would have to be flat out to 6.0 MHz on both sides, 0.89 of the Nyquist frequency. Complex taps need to cover only the occupied band. We compared least-squares designs of both kinds over all phases (``python3 model/design_interpolator.py`` at commit 916ea12):

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 18 18 16

   * - Taps
     - Count
     - Real products per word
     - Worst gain (dB)
     - Worst delay (samples)
     - Worst error (dB)
   * - complex
     - 4
     - 16
     - 0.49
     - 0.029
     - -25
   * - complex
     - 6
     - 24
     - 0.10
     - 0.006
     - -39
   * - complex
     - 8
     - 32
     - 0.02
     - 0.001
     - -53
   * - real
     - 8
     - 16
     - 3.26
     - 0.060
     - -10
   * - real
     - 16
     - 32
     - 0.71
     - 0.013
     - -22
   * - real
     - 24
     - 48
     - 0.16
     - 0.003
     - -35

A 4-tap cubic, for comparison, is about 5 dB down at 5 MHz at mid-phase. We take 6 complex taps, the smallest size that stays within 0.1 dB, with:

* 32 phases per sample, so that the phase steps add at most 1/64 of a sample of delay error, well below the 0.125-sample spread of the latched line phase itself. The phase index J covers two samples (0 to 64), because a window can open up to 1.53 samples past its start sample.
* 12-bit taps with 10 fraction bits. The largest tap is 1024 and the largest sum or difference of a tap pair used below is 1106, both within 12 bits. Rounding the taps moves the worst error from -39.2 to -38.7 dB.

The table as quantized gives these figures over each standard's band:

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Standard
     - Band (MHz)
     - Worst gain (dB)
     - Worst delay (samples)
     - Worst error (dB)
   * - B/G
     - -1.25 to 5.0
     - 0.098
     - 0.020
     - -39.0
   * - D/K, L
     - -1.25 to 6.0
     - 0.101
     - 0.020
     - -38.7
   * - I
     - -1.25 to 5.5
     - 0.098
     - 0.020
     - -39.0
   * - M/N
     - -1.25 to 4.2
     - 0.098
     - 0.020
     - -39.0

Interpolator schedule
^^^^^^^^^^^^^^^^^^^^^

A word needs 24 real products, and the words of a window come every 8 cycles. Each complex product is formed with three multipliers as k\ :sub:`1` = h\ :sub:`re` (x\ :sub:`I` + x\ :sub:`Q`), k\ :sub:`2` = x\ :sub:`I` (h\ :sub:`im` - h\ :sub:`re`) and k\ :sub:`3` = x\ :sub:`Q` (h\ :sub:`re` + h\ :sub:`im`), so that S\ :sub:`I` gains k\ :sub:`1` - k\ :sub:`3` and S\ :sub:`Q` gains k\ :sub:`1` + k\ :sub:`2`, exactly as in the sums above. The three multipliers (15 x 12, 14 x 12 and 14 x 12 bits, flops at both ends) take one tap per cycle, six cycles per word. The table stores h\ :sub:`re` and h\ :sub:`im` of rows 0 to 16. For a mirrored row the taps are read in reverse order and h\ :sub:`im` is negated, and the operand stage forms h\ :sub:`im` - h\ :sub:`re` and h\ :sub:`re` + h\ :sub:`im` before the multipliers.

With the strobe of sample s from ``u_sync`` in cycle c, the history shifts in x\ :sub:`s` and, if sample s - 2 was captured, the word of sample s - 2 is formed from x\ :sub:`s-5` to x\ :sub:`s` (J of 32 or more) or from x\ :sub:`s-6` to x\ :sub:`s-1` (J below 32). ``cap_valid_o`` is high with the word in cycle c + 10, so each word reaches ``u_trn`` 2 samples and 10 cycles after the strobe of its own sample. The strobes keep the 8-cycle spacing of the samples. A window must therefore close at least 4 samples before the next field start, so that its last word is added in its own field. The history is zero after reset, as in the model.

Field starts follow the broad pulses of the signal, so the registers alone cannot keep that rule. A word that reaches ``u_trn`` after a field start belongs to the new field, as the rules under `Capture and averaging`_ give for any capture. If that field start ends an average, the word is written into the new capture bank as the first field of the next average, and the finished average lacks that word's last field. The case writer stops with an error when a training run has a capture within 3 samples before a field start with lock.

Interpolator ports
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_i``, ``rst_ni``, ``scan_en_i``
     - in
     - 1
     - Core clock, synchronized core reset and the test enable of the unit's clock gates
   * - ``sample_valid_i``, ``x_i_i``, ``x_q_i``
     - in
     - 1, 14, 14
     - Per-sample strobe and x of every sample, from ``phase_valid_o``, ``cap_i_o`` and ``cap_q_o`` of ``u_sync``
   * - ``cap_valid_i``, ``cap_addr_i``, ``cap_phase_i``
     - in
     - 1, 10, 7
     - Capture mark, bank word and phase index J, in the cycle of the strobe
   * - ``cap_valid_o``, ``cap_addr_o``, ``cap_i_o``, ``cap_q_o``
     - out
     - 1, 10, 14, 14
     - Interpolated word and its bank word, to ``u_trn``

Every input path ends at a flop of the unit or at the enable of one of its clock gates, and every output is a flop, so the unit can be placed anywhere between ``u_sync`` and the trainer's capture port. The unit has no registers of its own.

Each stage of the interpolator loads on a gate of its own: the history and the pending captures with the sample strobe, the word's row and address at the start of a word, the operand stage while the taps run, the product stage one cycle later, the sums with each product and the output word with ``cap_valid_o`` one cycle ahead. The tap counter, the valid pipeline and ``cap_addr_o`` stay on the free clock.

Capture and averaging
---------------------

The bank that capture writes is CAPTURE_BANK. The other bank holds the last completed average and is read by the pass. An average spans 1, 2 or 4 fields (AVERAGE, latched when the average starts). Capture runs while TRAIN_ENABLE is set and line lock holds:

* Fields are counted at each ``field_start_i``. The sample that carries the field start belongs to the new field.
* Every captured sample reaches the trainer as a word of ``u_interp``, brought to the line phase at which its window opened (section `Capture interpolator`_). The words of one address therefore hold x at the same line position in every field, and the average adds them without smearing.
* A word is added into its bank word by read-add-write. I and Q are 16-bit sums that saturate, and the 14-bit word is sign-extended. The first field of an average writes the word instead of adding it.
* At the field start that ends an average, the banks swap if no pass is pending or running, and a pass is started. Otherwise the average is discarded and DISCARDS counts it. In both cases the new field is the first field of the next average, in the bank that is then CAPTURE_BANK.
* Capture starts at the field start at which lock has held for LOCK_FIELDS field starts in a row, that field start included, and a LOCK_FIELDS of 0 acts as 1. A ``set_write_i`` pulse or a cycle with ``lock_i`` low discards the average in progress and clears that count. Clearing TRAIN_ENABLE also discards it, but lets a running pass finish.

Bank words outside the windows are never written by capture, and the pass never reads them.

Windows
-------

The pass needs each window's bank words. They are trainer registers, which must describe the same words that ``u_sync`` writes: window 0 (sync tip) starts at word 0 and window 1 (test line) at word 512, and each window's length counts its lead-in. A length of 0 leaves the window out.

LEAD is the number of samples at the start of each window that the LMS does not fit. It must be at least ``EQ_TAPS`` - 1 plus the traps' settling length ``TRAP_SETTLE``, which is its reset value (95 at 24 taps). The pass uses the larger of LEAD and ``EQ_TAPS`` - 1, so that every sample it fits has its whole history in its own window.

Trap pre-pass
-------------

With PREPASS_ENABLE set, the pass first runs the selected standard's trap cascade over every sample of each window, on I and on Q, and writes the result back to the same word. The arithmetic is exactly that of the live traps (``vif_trap_pkg``) with 16-bit samples. The five products of each biquad are summed in the order b0, b1, b2, c1, c2 with a saturating 32-bit add, and the sum is rounded half up by 12 bits and saturated to 16 bits. The trap state is cleared at the first sample of each window. The reference is loaded as trapped video, so the fit leaves the sound carriers in ``bb_*``.

LMS pass
--------

The pass latches the active set, the windows, LEAD, the step shift S of the schedule (see `Step schedule`_), SWEEPS, LEAK_SHIFT, MAIN_TAP, PREPASS_ENABLE and STANDARD when it leaves its wait, and it reads and writes only the latched set. Let T be ``EQ_TAPS``, F the fields of the average with A = log2 F, and x the bank words of the pass bank, which hold F times the sample. The LMS runs over the windows K = SWEEPS + 1 times, window 0 before window 1 in each sweep. In each sweep, for each window, and for each sample n from start + LEAD to start + length - 1 in order:

.. math::

   acc = \mathrm{sat}_{32}\left(\ldots \mathrm{sat}_{32}\left(\mathrm{sat}_{32}(c_{0,I}\,x_{n,I} - c_{0,Q}\,x_{n,Q}) + c_{1,I}\,x_{n-1,I} - c_{1,Q}\,x_{n-1,Q}\right) \ldots\right)

.. math::

   y_n = \mathrm{narrow}(acc, 12 + A, 14), \qquad e_n = y_n - r_n, \qquad s_n = \mathrm{sign}(e_n)

.. math::

   v_{k,I} \leftarrow \mathrm{narrow}\left(2^{M} v_{k,I} - 4 s_n\,x_{n-k,I},\ M,\ 16\right), \qquad
   v_{k,Q} \leftarrow \mathrm{narrow}\left(2^{M} v_{k,Q} + 4 s_n\,x_{n-k,Q},\ M,\ 16\right)

Here r\ :sub:`n` is the reference word n as a 16-bit signed value, M = S + A, and sign(0) = 0, so that a sample with no error leaves the set unchanged and writes nothing. Only Re(y\ :sub:`n`) is formed, because the error uses nothing else. The shift by A scales the sums back to one field, so mu is 2\ :sup:`-S` coefficient LSBs per sample LSB. Every tap is updated before the next sample's y is formed, so sample n sees all updates of sample n - 1.

The update works on v = 4c + g, the 14-bit coefficient c (bits 13:0 and 29:16 of the store word) extended by two guard bits g (bits 15:14 and 31:30, unsigned). After the update, c = floor(v / 4) and g = v mod 4 are written back, and the saturation of v at 16 bits is that of c at 14 bits. The product and y use c alone, and a load burst sends c alone, so the equalizer still sees 14-bit coefficients with 12 fraction bits. The guard bits keep updates down to a quarter LSB. At the end of the step schedule (M = 13 with two-field averages) every update is below one LSB, and without guard bits only samples of 4,096 or more would move a tap. A set written by the host starts with the guard bits it was written with, normally 0.

The hardware runs one loop of P = 8 (ceil(T / 3) + 2) cycles per sample (80 at 24 taps). Loop i reads tap k of the set and x\ :sub:`n-k`, updates the tap with s\ :sub:`n` and writes it back, and meanwhile multiplies the new tap with x\ :sub:`n+1-k`, which is the history word of the previous tap. It ends with s\ :sub:`n+1`. The first loop of a window only forms y of the first sample, and the last loop of a window only updates, so a window of N = length - LEAD fitted samples takes N + 1 loops. The first loop writes nothing, except that with leakage the first loop of a pass writes every tap (see `Tap leakage`_). The first loop skips its last history read and the last loop skips its sample and reference reads, which would lie outside the window. A sweep repeats the same loops for both windows, and the pre-pass runs once, before the first sweep.

Step schedule
-------------

The step shift S of a pass is MU_SHIFT + G, where G counts the steps that the schedule has taken. G and a pass count are cleared at reset, by a ``set_write_i`` pulse and by any write of address 0x030 or 0x037. In cycle S + D - 1 of every completed pass (see `Pass timing`_) the pass count rises by one. When it reaches 2\ :sup:`STEP_PASSES` it returns to 0, and G rises by one if MU_SHIFT + G is below MU_FINAL. A stopped pass does not count. A clearing event in cycle S + D - 1 wins over the step, and one in cycle S + D or later comes after it. PASS_SHIFT reads the S of the next pass.

So the step halves every 2\ :sup:`STEP_PASSES` passes from 2\ :sup:`-MU_SHIFT` to 2\ :sup:`-MU_FINAL` and then stays there. The early passes take large steps to reach the slow parts of the fit, and the late ones small steps, which leave little jitter in the set. With MU_FINAL at or below MU_SHIFT (MU_FINAL resets to 0) every pass runs at MU_SHIFT.

A pass with S below MU_FINAL is an acquisition pass. Its set is not loaded by AUTO_APPLY, because a set taken with a large step can be worse than the set the pass started from (see `Echo cancellation`_). The host can still load it by a write of ACTIVE_SET, which also restarts the schedule.

Tap leakage
-----------

With LEAK_SHIFT above 0, the first LMS loop of a pass moves every tap of the latched set towards the unity set before it forms y. This happens once per pass, in the first loop of the first window that has fitted samples in the first sweep, so the sweeps do not repeat it. The leak works on the value v = 4c + g of the update, and the unity set u has 16,384 + 0j (4096 in c) at tap MAIN_TAP and 0 at every other tap. The leak shift of a pass is L = LEAK_SHIFT + G, where G is the step count of the schedule latched with the pass (S - MU_SHIFT), so the leak weakens by one bit for each halving of the step. For each tap k:

.. math::

   v_{k,I} \leftarrow v_{k,I} - \left\lfloor \frac{v_{k,I} - u_k + 2^{L-1}}{2^{L}} \right\rfloor, \qquad
   v_{k,Q} \leftarrow v_{k,Q} - \left\lfloor \frac{v_{k,Q} + 2^{L-1}}{2^{L}} \right\rfloor

The new c = floor(v / 4) and g = v mod 4 are written back. The result lies between the old value and u\ :sub:`k`, so it needs no saturation. A value with -2\ :sup:`L-1` <= v - u\ :sub:`k` < 2\ :sup:`L-1` is left as it is, and from L = 17 on no 16-bit value moves. A MAIN_TAP of ``EQ_TAPS`` or more leaks every tap towards 0. The loop writes every tap back, as a loop with an update does, and multiplies the leaked taps, so y of the first sample already uses them. The leakage adds no cycles, so the pass timing below does not depend on it.

The hardware forms the negated amount floor((u\ :sub:`k` + 2\ :sup:`L-1` - 1 - v) / 2\ :sup:`L`) in place of the update term, from an offset latched with the pass that holds the rounding and, at MAIN_TAP, the unity value, and adds it as it adds an update. It holds L at 17, where the result is the same, so that the offset fits 18 bits.

Leakage is needed whenever the trainer runs field after field. Sign-error LMS minimizes the mean absolute error over the fitted samples, 48 of them in the test cases for 32 real unknowns at 16 taps. The misfit that the taps cannot remove sets most error signs, so that cost is nearly flat along a family of sets that differ mainly in how the response is shared between the main tap and its neighbours, and the updates have no restoring force along it. The AGC holds the level of x, but without leakage nothing holds the set to one member of the family, and capture noise and the AGC's gain steps move it along the family from pass to pass (see the settling figures under Verification). Leakage gives the family one fixed point near the unity set. The unity gain is the right anchor, because the AGC already scales x to the reference.

The leak must stay small against the LMS steps of a pass, because it also pulls against a real echo correction. It therefore comes once per pass, however the pass repeats its windows, and it weakens with the step. We recommend LEAK_SHIFT 2, a quarter of the distance to u per pass at MU_SHIFT, with MAIN_TAP at the cursor of the loaded set, together with the schedule settings under `Echo cancellation`_. Holding the main tap fixed was also considered. It settles the main tap by construction, but the other taps then keep drifting along the rest of the family.

Pass timing
-----------

The pass timing is fixed, so that a model can tell the field in which a finished set is loaded:

#. At the field start that swaps the banks (``field_start_i`` in cycle f), the pass waits for x sample number T / 8 + 1 after cycle f, counting the ``x_valid_i`` strobes, so that it never meets a load burst of the same field start. With ``x_valid_i`` of that sample in cycle c, the pass starts in the first cycle at or after c + 3 whose slot is 0. Call it S.
#. The pass takes D = 24 L + K P (N\ :sub:`0` + 1 + N\ :sub:`1` + 1) cycles, where L is the sum of the window lengths when PREPASS_ENABLE is set and 0 otherwise, K = SWEEPS + 1, and a window with N < 1 counts 0 instead of N + 1.
#. ``pass_done_o`` is high in cycle S + D. BUSY is clear from that cycle on.
#. With AUTO_APPLY set, a step shift at or above MU_FINAL, and ``active_set_i`` in cycle S + D - 2 still equal to the latched set, the set is loaded at the first ``field_start_i`` in cycle S + D - 1 or later.
#. The schedule steps in cycle S + D - 1, so PASSES and PASS_SHIFT read the new values from cycle S + D on.

With 24 taps, 8-cycle x samples and 600-sample fields, the unit testbench's windows of 120 and 140 words give L = 260 and N = 25 and 45, so D = 6,240 + 5,760 = 12,000 cycles.

Stopping a pass
---------------

A ``set_write_i`` pulse or ``lock_i`` low in cycle e stops a pending or running pass. A pass still waiting returns to idle in cycle e + 3. A running pass finishes the pre-pass sample or LMS loop that is in progress in cycle e + 2, with all of its store or bank writes, starts no other, and is idle from the cycle after the last cycle of that unit. BUSY clears, PASS_ABORTED is set and ABORTS counts the pass together, from the first cycle in which the stopped pass is idle. The stopped pass does not raise ``pass_done_o`` and does not load its set. The average in progress is discarded as described above.

Load bursts
-----------

A ``set_write_i`` pulse requests a load of the active set. So does the end of a completed pass, under the auto-apply rule above. A pulse in cycle e is served at the first ``field_start_i`` in cycle e + 1 or later at which no pass is waiting or running, and an auto-apply request as given under `Pass timing`_. A write of STANDARD therefore also reloads the active set.

The burst loads the set that ACTIVE_SET names at the field start. It reads lane l (taps 8l to 8l + 7) on x sample number l + 1 after the cycle of ``field_start_i``, counting the ``x_valid_i`` strobes. Because ``u_sync`` marks the field start 9 cycles after the sample, that is the frame of sample s + 2 + l, where s is the sample that carries the field start. With ``x_valid_i`` of that sample in cycle c, tap 8l + j is written with ``coef_we_o`` high in cycle c + 7 + j.

``u_eq`` selects tap 8l + j only in frame cycle j (cycle c + 1 + j), so this write is used from sample s + 3 + l on, exactly as a write in frame cycle j would be. The rule holds for any write cycle from c + 1 + j to c + 8 + j, so ``u_eq`` may receive the strobe up to six cycles later or one cycle earlier than the trainer.

The host gets no store slot in the 8 cycles in which a lane is read and takes its slots between lanes, which follow each other without a gap only while x samples arrive every 8 cycles. A host write to the set being loaded is therefore loaded by the lanes read after its slot, and a lane read before it keeps the former word until the next load. The trainer cannot be running during a burst, because a request is served only while no pass runs and a pass started at the same field start waits for the burst's last lane.

Host accesses
-------------

An access on ``mem_req_i`` in cycle h takes the first host slot at or after cycle h + 2, except that a store access passes over every host slot that falls within the reads of a lane. ``mem_done_o`` is high 4 cycles after the slot, with the read word on ``mem_rdata_o``. A reference read returns the word in bits 15:0 with zeros above. ``mem_rdata_o`` keeps its value on a write.

An access therefore ends at most 13 cycles after its request without a burst. The 8 reads of a lane cover exactly one host slot, so a burst passes a store access over at most ``EQ_TAPS`` / 8 slots, and the access ends at most ``EQ_TAPS`` + 13 cycles after its request, whatever the x stream does. Where the host and the trainer meet on one word, the outcome follows the order of their slots:

* A host write to a capture-bank word between the capture's read and write of that word is lost.
* A host write to a word of the latched set during a pass is lost if it falls between the pass's read and write of that tap, in the first loop of a pass with leakage as in every loop with an update. A host read of such a word returns the value before or after the current loop.
* A host write to the pass bank's windows during the pre-pass has the same outcome as for the set. The reference is only read by the pass.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 8 44

   * - Address
     - Field
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x030
     - TRAIN_ENABLE
     - 0
     - 0
     - RW
     - Capture and passes
   * - 0x030
     - AUTO_APPLY
     - 1
     - 0
     - RW
     - Load a finished set whose number is still active
   * - 0x030
     - PREPASS_ENABLE
     - 2
     - 1
     - RW
     - Run the traps over the windows before the LMS
   * - 0x030
     - AVERAGE
     - 5:4
     - 0
     - RW
     - Fields per average: 0 for 1, 1 for 2, 2 and 3 for 4
   * - 0x030
     - MU_SHIFT
     - 11:8
     - 6
     - RW
     - Step shift of the first pass of the schedule, mu = 2\ :sup:`-MU_SHIFT`
   * - 0x030
     - LOCK_FIELDS
     - 15:12
     - 2
     - RW
     - Field starts in a row with lock, counting the one at which capture starts. 0 acts as 1.
   * - 0x031, 0x032
     - WINDOW0_START, WINDOW1_START
     - 9:0
     - 0, 512
     - RW
     - First bank word of the window
   * - 0x031, 0x032
     - WINDOW0_LENGTH, WINDOW1_LENGTH
     - 26:16
     - 0
     - RW
     - Words in the window, lead-in included
   * - 0x033
     - LEAD
     - 9:0
     - T - 1 + 72
     - RW
     - Samples of each window that are not fitted
   * - 0x034
     - PASS_DONE
     - 0
     - 0
     - W1C
     - Set when a pass completes
   * - 0x034
     - PASS_ABORTED
     - 1
     - 0
     - W1C
     - Set when a stopped pass is idle again
   * - 0x034
     - BUSY
     - 2
     - 0
     - RO
     - A pass is pending or running. A stopped pass clears it when it is idle again.
   * - 0x034
     - CAPTURING
     - 3
     - 0
     - RO
     - An average is in progress
   * - 0x034
     - CAPTURE_BANK
     - 4
     - 0
     - RO
     - Bank that capture writes
   * - 0x034
     - LOAD_PENDING
     - 5
     - 0
     - RO
     - A load waits for a field start
   * - 0x034
     - PASS_SET
     - 11:8
     - 0
     - RO
     - Set latched by the last pass
   * - 0x035
     - PASSES, ABORTS
     - 15:0, 31:16
     - 0
     - RO
     - Completed and stopped passes, wrapping. A stopped pass counts when it is idle again.
   * - 0x036
     - DISCARDS
     - 15:0
     - 0
     - RO
     - Averages discarded because a pass was running
   * - 0x037
     - MU_FINAL
     - 3:0
     - 0
     - RW
     - Step shift at which the schedule stops
   * - 0x037
     - STEP_PASSES
     - 5:4
     - 0
     - RW
     - A value n steps the schedule every 2\ :sup:`n` completed passes (1, 2, 4 or 8)
   * - 0x037
     - SWEEPS
     - 9:8
     - 0
     - RW
     - A value n runs n + 1 LMS sweeps per pass (1 to 4)
   * - 0x037
     - PASS_SHIFT
     - 19:16
     - 6
     - RO
     - Step shift S of the next pass
   * - 0x03A
     - LEAK_SHIFT
     - 3:0
     - 0
     - RW
     - Tap leakage 2\ :sup:`-(LEAK_SHIFT + G)` per pass, 0 for none
   * - 0x03A
     - MAIN_TAP
     - 12:8
     - 4
     - RW
     - Tap that leaks towards 4096, the others leak towards 0

Other addresses in the range read as 0. A status event in the same cycle as a write-1-to-clear wins. ``reg_rdata_o`` is registered from ``reg_addr_i`` every cycle.

Reset and clock gating
----------------------

Every flop of the unit is reset by ``rst_ni``. After a core reset the registers hold their reset values, no pass or load is pending, capture will start in bank 0, and the four memories keep their contents.

Most register groups load through a clock gate of their own (``vif_clock_gate``, test enable on ``scan_en_i``). The enable of each gate is exactly the group's load condition in the same cycle, so a gated group holds and loads as it would behind a hold multiplexer. Where a group loads on more than one condition, the enable is the OR of all of them and the register keeps its selection between them. The pass datapath runs only while a pass runs, which is also when its pipelines hold data: the last write of a loop or pre-pass sample lies inside its own loop or sample. Every gated register resets to zero, except the control registers.

.. list-table:: Clock gates of ``u_trn`` and ``u_store``
   :header-rows: 1
   :widths: 22 40 38

   * - Gate
     - Enable
     - Registers
   * - ``u_cg_input``
     - ``cap_valid_i``
     - capture address and data
   * - ``u_cg_regs``
     - register write in 0x030 to 0x03F
     - control registers
   * - ``u_cg_host``
     - ``mem_req_i``
     - host request
   * - ``u_cg_latch``
     - the pass leaves its wait
     - settings latched with the pass
   * - ``u_cg_sequence``
     - pass in ALIGN or RUN
     - step, count, window phase and sweep of the pass
   * - ``u_cg_status``
     - pass done, pass stopped or average discarded
     - PASSES and DISCARDS counters
   * - ``u_cg_word``
     - last wait cycle of a capture read-add-write
     - capture word
   * - ``u_cg_memory``
     - host read returns
     - host read data
   * - ``g_bank[b].u_cg_port``
     - bank b is enabled
     - bank b address and write data
   * - ``g_bank[b].u_cg_return``
     - trainer read of bank b returns
     - bank b read register
   * - ``u_cg_ref_port``
     - reference memory is enabled
     - reference address and write data
   * - ``u_cg_pass``
     - pass runs
     - tags, tap counters, products, real part, error sign
   * - ``u_cg_history``
     - history word or loop sample returns
     - the two history words
   * - ``u_cg_update``, ``u_cg_new_word``
     - tap returns from the store, one cycle later
     - old word and update terms, new word
   * - ``u_cg_operand``
     - MAC tap or pre-pass term
     - multiplier operands
   * - ``u_cg_acc_i``, ``u_cg_acc_q``
     - pre-pass accumulate, and for I also the MAC
     - I and Q accumulators
   * - ``u_cg_loop``
     - reference word returns, or y of the loop is complete
     - reference word and y
   * - ``g_stage[s].u_cg_trap``
     - first sample of a window, or the narrow step of stage s
     - trap state of stage s
   * - ``u_cg_trap_input``, ``u_cg_trap_out``
     - sample read of the pre-pass, narrow steps
     - trap input sample, stage outputs
   * - ``u_store.u_cg_request``
     - store is enabled
     - store address and write data
   * - ``u_store.u_cg_return``, ``u_store.u_cg_coef``
     - store read returns, burst word returns
     - store read register, equalizer write port

The I accumulator has one saturating adder, which takes the pre-pass product in the pre-pass and the real part in the MAC. The two never add in the same cycle.

Each SRAM wrapper loads its address and write data only in a cycle with ``en_i``, on a gate of its own (``u_cg_request``). The macro reads them only at the edge after such a cycle, so the memories see the same accesses as with free-running registers. The wrapper's read register stays on the free clock. The macro's datasheet and Liberty model do not state that ``A_DOUT`` holds through a write or an idle cycle, so the register takes it in every cycle.

A testbench must give ``rst_ni`` a falling edge, because flops behind a closed gate see no clock edge during reset. In a four-state simulation a gated register that never saw such an edge stays unknown until its group first loads.

Echo cancellation
-----------------

The equalizer's main job on a terrestrial channel is to cancel echoes. A set of T = 16 taps with the cursor at tap 4 spans 15 sample periods, 1.11 us at 13.5 MS/s (1.19 us for the 16 taps). It reaches echoes from 4 samples before the main path (taps 0 to 3) to 11 samples after it (taps 5 to 15). An echo of complex gain a at delay d calls for the tap -a at 4 + d, which itself leaves a\ :sup:`2` at 2d, and so on. The set therefore cancels the terms a\ :sup:`k` with kd up to 11 and leaves the first one beyond, of relative size \|a\|\ :sup:`m+1` with m = floor(11 / d).

Training settings
^^^^^^^^^^^^^^^^^

The short windows of the bench runs (8 and 40 fitted samples) give 48 equations for the 32 real unknowns of the set. Their least-squares fit follows the noise, with taps of 7 and more (the coefficients end at 2), so it neither measures the channel nor makes a target. For echo cancellation we fit the fixed lines of the field only, over longer windows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Setting
     - Value
   * - Sync-tip window
     - 36 fitted samples, from 8 samples before the sync edge of line 4 to the end of its burst
   * - Test-line window
     - 128 fitted samples, from sample 26 of the test line to the end of the next line's burst
   * - LEAD
     - 87 (``EQ_TAPS`` - 1 + 72)
   * - AVERAGE, LOCK_FIELDS
     - 2 fields, 2
   * - MU_SHIFT, MU_FINAL
     - 5, 12
   * - STEP_PASSES
     - 1 (a step every two passes)
   * - SWEEPS
     - 3 (four sweeps)
   * - LEAK_SHIFT, MAIN_TAP
     - 2, 4 (see `Tap leakage`_)
   * - Pass length
     - D = 24 x 338 + 4 x 64 x 166 = 50,608 cycles (0.47 ms, 2.3% of a 625-line field)

LOCK_FIELDS is 2 because the first locked field of the multipath signal starts a line early, and ``u_sync`` captures the test window twice in it, as the rule for a start line that comes again while the window is open gives (see the back end's capture windows). With 128 samples the second capture starts 56 samples late, so an average that starts in that field adds two different stretches of the line.

Four sweeps and the step schedule are the answer to the spread of the fit. Video puts most of its power into a few directions of the 32 unknowns (blanking and sync level, then the low frequencies). On the first average of the check the singular values of the fit fall to a fifth of the largest at the second and to 0.012 at the fifteenth. A step small enough for the strong directions moves the weak ones by too little in one sweep of 164 samples, and a large step leaves the set jumping from pass to pass. The schedule starts large and halves every two passes, and the sweeps give the weak directions four times the updates per average. A pass takes well under a field, so the sweeps cost no fields.

Check
^^^^^

``python3 model/echo_check.py`` runs the top model over 110 fields (of 10 lines) of multipath_train's signal (B/G, an echo of 0.25 at 7 samples and 0.2 turns, noise and sound carriers) with the settings above, so that every pass trains on a new average, as in the trainer. For each of the first 16 passes it takes that pass's own average with a fresh pre-pass, forms y of every fitted test-line sample with the set that the pass leaves, exactly as the pass forms it, and takes the rms of y - r over those 128 samples. The least-squares optimum of the pass is the unconstrained set of 16 complex taps that fits both windows of the same average (164 samples, x taken as the bank word over 2\ :sup:`A`) with ``numpy.linalg.lstsq``, and its error is taken over the same 128 samples. The check fails, with exit status 1, when pass 16 is more than 2 dB above its optimum, when fewer than 16 passes complete, or when the first words of a window lie more than a quarter sample apart over these averages. The position of a first word is its capture sample less the interpolator's offset (2 - J / 32 samples), taken modulo the line.

The check runs with the first line at ADC sample 0, the line start of multipath_train, and with LEAK_SHIFT 2. With the line phase at the leading edge of the sync (commit 17fb4f0) the first words of the 16 averages lay at line positions 44.562 to 44.812 (sync tip) and 78.781 to 79.062 (test line), a spread of 0.25 and 0.28 samples, so the check failed. The measured slicing level moved with the picture under the echo and took the latched line phase with it, as in the fraction check with an antiphase echo (back end, Slicing level). With the line loop steered from the mid-point of the line sync (commit 5bd77b0) the spreads are 0.094 and 0.156 samples and the check passes, with pass 16 at +1.8 dB from its optimum and the first pass within 2 dB at pass 13. Before the sub-sample line crossing and ``u_interp``, windows opened one sample apart now and then, which the set could not follow.

.. list-table:: Test-line error per pass (``python3 model/echo_check.py``, commit 17fb4f0)
   :header-rows: 1
   :widths: 10 10 16 16 16

   * - Pass
     - S
     - Error (rms)
     - Optimum (rms)
     - Above optimum
   * - 0
     - 
     - 211.1
     - 33.3
     - 16.1 dB
   * - 1
     - 5
     - 285.5
     - 33.3
     - 18.7 dB
   * - 2
     - 5
     - 466.9
     - 29.6
     - 24.0 dB
   * - 3
     - 6
     - 328.5
     - 47.6
     - 16.8 dB
   * - 4
     - 6
     - 73.0
     - 55.4
     - 2.4 dB
   * - 5
     - 7
     - 170.5
     - 40.1
     - 12.6 dB
   * - 6
     - 7
     - 62.3
     - 28.6
     - 6.8 dB
   * - 7
     - 8
     - 64.6
     - 37.7
     - 4.7 dB
   * - 8
     - 8
     - 110.3
     - 52.8
     - 6.4 dB
   * - 9
     - 9
     - 86.9
     - 50.6
     - 4.7 dB
   * - 10
     - 9
     - 67.0
     - 33.0
     - 6.2 dB
   * - 11
     - 10
     - 41.5
     - 30.1
     - 2.8 dB
   * - 12
     - 10
     - 58.0
     - 45.7
     - 2.1 dB
   * - 13
     - 11
     - 60.6
     - 56.5
     - 0.6 dB
   * - 14
     - 11
     - 47.9
     - 43.3
     - 0.9 dB
   * - 15
     - 12
     - 39.8
     - 29.0
     - 2.7 dB
   * - 16
     - 12
     - 42.0
     - 35.1
     - 1.5 dB

Pass 0 is the starting set on the first average. After 16 passes the error is 42.0 rms, 1.5 dB above the optimum of its average and within the 2 dB target, and the set has cut the error of the starting set by 14.0 dB. Pass 13 is the first within 2 dB of its optimum, and after it only pass 15 is outside (2.7 dB). The optimum itself moves from 28.6 to 56.5 rms from one average to the next, with the noise and the sound carriers left after the traps. Passes 1 to 3 leave the test line worse than the starting set, which is why auto-apply waits for the end of the schedule. The largest tap of the last optimum is 5.07, beyond the coefficient range of +-2. The check has not been run without leakage on the merged design.

Causes
^^^^^^

Before the change, repeated passes did not approach the optimum. By the first form of the check, which repeated the pass over one capture of multipath_train with the design before the change (commit 8c97a6c), the error went from 970 to 837 rms in the first pass and to 629 rms after 16 passes, against an optimum of 155 rms. We found five causes. The table gives the check at commit 1960d77 for each stage, with the settings given on its command line (for example ``python3 model/echo_check.py sweeps=1``).

.. list-table:: Pass 16 against its optimum (``python3 model/echo_check.py``, commit 1960d77)
   :header-rows: 1
   :widths: 46 24 15 15

   * - Training
     - Command line
     - Pass 16 (rms)
     - Above optimum
   * - Windows of 8 and 40, LOCK_FIELDS 1, MU_SHIFT 6, one sweep
     - ``--tip-length 8 --test-length 40 mu_shift=6 mu_final=0 sweeps=1 lock_fields=1``
     - 110.1
     - 14.9 dB
   * - Windows of 36 and 128, LOCK_FIELDS 2, MU_SHIFT 6, one sweep
     - ``mu_shift=6 mu_final=0 sweeps=1``
     - 81.6
     - 10.6 dB
   * - MU_SHIFT 9, four sweeps
     - ``mu_shift=9 mu_final=0``
     - 53.7
     - 5.6 dB
   * - Schedule from 5 to 12, one sweep
     - ``sweeps=1``
     - 68.6
     - 9.1 dB
   * - Schedule and four sweeps
     - (none)
     - 30.9
     - 0.7 dB

* The reference. The case writer took the reference from the first capture of each word in the first locked field. In multipath_train that field captures the test window twice, a blank line first, and the bank keeps the second capture. The reference of the test window was therefore blanking, which the figures of commit 8c97a6c measure. The case writer now takes the last capture of each word in the field where training starts (``reference_words`` in ``model/gen_cases.py``). The same fault gave a wrong test-line reference in the runs ``dk``, ``i``, ``mn``, ``overmod_bg`` and ``workload``.
* The fitted span. With 48 samples the optimum is a fit to noise (largest tap 13.7 in the first row) that no 14-bit set can reach. The longer windows are register settings.
* The step size. A fixed step either jitters (MU_SHIFT 6) or is too slow for the weak directions of the fit (MU_SHIFT 9, 5.6 dB). This is fixed in the trainer by the step schedule.
* Too few updates for each average. With the schedule but one sweep per pass, pass 16 is 9.1 dB above its optimum. This is fixed in the trainer by the sweeps.
* The quantization of the update. Without guard bits, an update rounds to the nearest coefficient LSB, and at the last step (M = 13) only samples of 4,096 or more (sync tips of a two-field sum) move a tap. The guard bits lower that to 1,024. In a trial of the model without the guard bits, on the earlier form of the check, the last pass ended 0.9 dB instead of 0.4 dB above the optimum. That trial was not kept.

The step schedule is in the trainer rather than in the host, because it must restart with every set write (a channel change) and must not depend on the host's response time to ``host_irq``. The host chooses it once through SCHEDULE.

Echoes that the set cancels
^^^^^^^^^^^^^^^^^^^^^^^^^^^

``python3 model/echo_check.py --range`` builds multipath_train's signal with other echoes (phase 0.2 turns) and computes the least-squares optimum on the first capture, with the windows above, once free and once with every tap bounded to the coefficient range of +-2. The capture is of one field, because the optimum of a two-field average moves from average to average (28.6 to 56.5 rms in the check at commit 17fb4f0) by more than most echoes change it, and because two fields may lie a sample apart. Without an echo the optimum is 10.6 rms, and we count an echo as cancelled when the optimum stays within 3 dB of that, at 15.0 rms or less. Within that range the largest free tap is 1.7 and the bounded optimum equals the free one. At commit e2d8a41:

.. list-table:: Least-squares optimum on the test line in rms (``python3 model/echo_check.py --range``, commit e2d8a41)
   :header-rows: 1
   :widths: 10 10 10 10 10 13 9 13 9 13

   * - Gain
     - d = -4
     - -3
     - -2
     - -1
     - 1 to 5
     - 6
     - 7 to 11
     - 12
     - 13 to 20
   * - 0.1
     - 11.7
     - 10.4
     - 11.0
     - 11.0
     - 8.8 to 12.6
     - 10.9
     - 11.0 to 12.8
     - 15.7
     - 17.1 to 22.3
   * - 0.2
     - 15.1
     - 11.9
     - 11.1
     - 10.7
     - 10.5 to 12.2
     - 10.7
     - 12.7 to 14.4
     - 21.2
     - 33.3 to 41.4
   * - 0.3
     - 22.3
     - 17.2
     - 12.4
     - 11.3
     - 11.2 to 12.0
     - 13.7
     - 19.1 to 23.9
     - 34.0
     - 47.6 to 64.0
   * - 0.5
     - no lock
     - no lock
     - no lock
     - no lock
     - no lock to 3, 17.8 at 4, 27.4 at 5
     - 37.3
     - 37.6 to 46.2, lock lost at 11
     - no lock
     - no lock

So the set cancels echoes of up to 0.2 (-14 dB) from 3 samples before to 11 samples after the main path (-0.22 to +0.81 us), and echoes of 0.3 (-10.5 dB) from 2 samples before to 6 after (-0.15 to +0.44 us). At 0.3 and 7 to 11 samples the second term of the echo, 0.09 at 14 to 22 samples, lies beyond the last tap, and at 0.3 and 3 or 4 samples before, the second term, 0.09 at 6 or 8 samples before, lies ahead of the first tap, as the span rule predicts for the 4 taps ahead of the cursor. Echoes later than 11 samples are not cancelled. With an echo of 0.5 ``u_sync`` does not lock at most delays, which is a limit of the slicer, not of the set. These figures are optima. Trained sets reach them only where the averages are captured at one line phase (see `Limits`_).

Limits
^^^^^^

* The corners of the range above (0.2 at -4 and 11 samples, 0.3 at -2 and 6 samples) were trained at commit 1960d77, before the interpolator, when their averages lay at two line phases, and ended 0.5 to 8.9 dB above their optimum. They have not been trained again on the merged design.
* Pass 15 ends 2.7 dB above its optimum and pass 16 1.5 dB above it, so the margin at the end of the schedule is small.
* The first words of the test-line window spread by 0.28 samples over the averages of the check, above its quarter sample, because the measured slicing level moves the latched line phase under the echo. The averages of a pass then add captures at slightly different line phases.

Model and verification
----------------------

``model/vif/interp.py`` models ``u_interp`` per sample, and ``model/vif/top.py`` places its words at ``u_trn`` with the delay given under `Interpolator schedule`_. ``model/vif/trn.py`` models the unit cycle by cycle in its control (slots, capture state, pass sequencing, bursts, host slots and registers) and applies the arithmetic of a capture, a pre-pass sample or an LMS loop whole in the cycle the hardware starts it. It raises an error when capture, the pass or a burst would read a word that was never written.

``python3 model/echo_check.py`` is the model check of echo cancellation given under `Echo cancellation`_. It exits with status 1 when the target or the alignment condition is missed. It failed with the step and sweeps of the design before the change (``mu_shift=6 mu_final=0 sweeps=1``, 10.6 dB in the table under `Causes`_), and at commit 17fb4f0 it fails on the alignment condition alone. Training settings (KEY=VALUE), window lengths, the line start and the echo can be set on its command line. ``--range`` prints the range table of that section and checks nothing.

``model/gen_trn_vectors.py`` writes the scenarios ``tests/cases/units/trn/`` and ``tests/cases/units/trn_gap/``, and ``tb/units/trn_tb.sv`` (file list ``tb/units/trn.f``) drives the unit with the four SRAM wrappers from uninitialized banks. The first scenario runs 19 fields of 600 samples with two windows (0 to 119 and 512 to 651), averages of 2 fields and later of 1, and host traffic to all four memories during training. SCHEDULE first gives two sweeps per pass and MU_FINAL equal to MU_SHIFT, with LEAK_SHIFT 1 at MAIN_TAP 2. After the set write it gives one sweep and a step from MU_SHIFT 2 to MU_FINAL 3 after every pass, with LEAK_SHIFT 4 at MAIN_TAP 30 (every tap leaks towards 0), so the leak shift goes from 4 to 5. The store starts with random guard bits. It checks every coefficient write to the equalizer by cycle, tap and value, the cycle and word of every host access and that it ends within ``EQ_TAPS`` + 13 cycles, every register read and every ``pass_done_o``, that the store SRAM is enabled only after a request, and finally reads back all four memories.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case in the scenario
     - Result
   * - Load burst after a set write, before training
     - 24 writes match
   * - First pass with pre-pass and two LMS sweeps, auto-apply load
     - done in cycle 32,248, 24 writes match
   * - Averages ending during a pass
     - 5 discards counted
   * - Pass stopped by a set write in its first LMS loop, burst of the new set
     - stopped in cycle 40,008, 24 writes match
   * - Pass stopped by a loss of lock during its pre-pass, capture restarted
     - stopped in cycle 51,064
   * - An acquisition pass at S = 2, not loaded, then a pass at S = 3 with auto-apply load
     - done in cycles 69,688 and 84,088, 24 writes match
   * - SCHEDULE read every field, PASS_SHIFT stepping from 2 to 3, LEAKAGE read back twice
     - 54 register reads match
   * - Host accesses during passes and bursts
     - 4,846 match, longest 31 cycles
   * - Final bank, reference and store contents
     - match

The second scenario is the first with the x stream stopped twice in the burst that loads set 2 at the start of field 9, for 400 cycles after lane 0 is read and for 240 cycles after lane 1, and every later event is delayed with the stream. In the first gap the host writes taps 3, 12 and 20 of set 2 and reads taps 3 and 12 and a word of set 7. A write to tap 12 is requested as the stream resumes, so that its host slot falls in the read of lane 1. In the second gap the host writes tap 20 again and reads taps 12 and 20, and a read of tap 20 is requested as the stream resumes, so that its slot falls in the read of lane 2. The bench makes the same checks on it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case in the second scenario
     - Result
   * - Store read held off by the read of lane 0
     - served in the first gap after 15 cycles
   * - Tap 3 written after lane 0 was read
     - former word loaded
   * - Tap 12 written in the first gap and again during the read of lane 1
     - first word loaded, the second waits one slot (19 cycles)
   * - Tap 20 written in both gaps
     - second word loaded
   * - Read of tap 20 during the read of lane 2
     - waits one slot (19 cycles)
   * - Host accesses of the whole scenario
     - 4,857 match, longest 31 cycles

Both scenarios pass in Verilator at 24 taps (``make units``), and at 16 and 32 taps with vectors written by ``--taps`` and the bench's ``EQ_TAPS`` parameter set to match. They also pass at 24 taps in the simulator in four states (``make build/flow/units/trn.simulator``), where the unwritten SRAM words are unknown. The generator writes both folders, or one with ``--case NAME`` and ``--out DIR``. The bench reads the folder given by ``+case=DIR`` (default ``tests/cases/units/trn``). The file list takes the SRAM models from ``$PDK_ROOT``:

.. code-block:: sh

   python3 model/gen_trn_vectors.py
   verilator --binary --timing -j 2 --threads 1 -Wno-fatal --top-module trn_tb -f tb/units/trn.f -Mdir build/trn/obj -o trn_tb
   build/trn/obj/trn_tb +case=tests/cases/units/trn_gap

The unit bench ``tb/units/burst_stop_tb.sv`` (file list ``tb/units/burst_stop.f``) runs the whole block at 16 and 32 taps with LINE_LENGTH 64, FIELD_LINES 2, OUT_SAMPLES 60 and SLICE_LEVEL 8191. Sets 0 and 1 are written through the memory window and set 0 is loaded from a random stream of amplitude 800. WINDOW_POINTER 32 and ACTIVE_SET 1 are written while samples flow, and ``adc_valid`` then stays low for 3,000 cycles from 18 cycles before ``field_start_o`` of ``u_sync``, so the burst reads lane 0 and waits for lane 1. The host reads WINDOW_DATA 26 cycles after the stop, and ``host_ack`` must come within the register port's latency plus ``EQ_TAPS`` + 13 cycles with the word written. Two more runs at each size reset the host port 30 and 12 cycles after that read for 20 cycles and read ID in the first ``clk_host`` cycle after release, which must be acknowledged within the latency of a global register plus the four ``clk_host`` cycles of the reset release. Every run also checks the cycle of the field start, that only lane 0 is loaded while the stream is stopped, and every coefficient of both loads. ``make units`` and ``make units-simulator`` run it.
