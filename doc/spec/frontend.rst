Front end
=========

The front end turns the 54 MS/s real IF samples from the ADC into x, the complex baseband stream at 13.5 MS/s with the vision carrier at 0 Hz. It contains five units in a chain with one loop back:

* ``u_nco`` mixes the IF down with a numerically controlled oscillator.
* ``u_hb1`` and ``u_hb2`` are halfband decimators, 54 to 27 and 27 to 13.5 MS/s.
* ``u_rot`` turns the signal by a fixed 2.625 MHz so that the vision carrier lands at 0 Hz.
* ``u_cpll`` locks the NCO to the vision carrier from x and corrects a lock that is half a turn off.

All units run on clk_core. Every output is a register, and every strobe is a one-cycle pulse.

Frequency plan
--------------

The channel occupies -1.25 MHz to +6.9 MHz around the vision carrier. We set the NCO to the vision carrier plus 2.625 MHz, which puts the channel at -3.875 to +4.275 MHz, so both halfbands need to pass only +-4.3 MHz. After the second halfband the vision carrier sits at -2.625 MHz, and ``u_rot`` moves it to 0 Hz with an exact step of 7/36 of a turn per sample (2.625 MHz at 13.5 MS/s). The top of the I-standard NICAM band then folds to -6.75 to -6.6 MHz in x, where nothing else lies.

A centred channel keeps the halfbands short. A halfband centred on the carrier would have to pass 6.9 MHz at 27 MS/s, beyond its own -6 dB point at 6.75 MHz.

Frequencies are signed. The NCO frequency word is a two's complement phase step per accepted ADC sample, f = word x 54 MHz / 2^32. For a 38.9 MHz IF the vision carrier appears folded at -15.1 MHz with the sound carriers above it, and the base frequency is -12.475 MHz (``32'hc4db_f86a``).

Sign conventions
----------------

Both the mixer and the rotator multiply by exp(-j theta), so a positive phase step moves the spectrum down:

* mixer: I = x cos(theta), Q = -x sin(theta), with theta = 2 pi phase_q / 2^32
* rotator: out = in exp(-j 2 pi m / 36), where the step m falls by 7 for each sample (it rises by 29 modulo 36)
* a positive phase error (Q > 0 with I > 0) means the NCO lags the carrier, and the loop raises the frequency word

NCO and mixer
-------------

``u_nco`` accepts a sample when ``adc_valid_i`` is high and no sample was accepted in the cycle before. A valid in the cycle right after an accepted sample is a protocol error: the sample is dropped and ``adc_error_o`` pulses for one cycle (``u_regs`` keeps the sticky bit). Accepted samples are therefore at least two cycles apart, and the later stages rely on that spacing.

The 32-bit phase register ``phase_q`` wraps and advances by ``freq_i`` at every accepted sample. The sample uses the phase before the step. The top 10 bits of the phase index a quarter-wave table of 256 entries, round-half-up values of 8191 sin(2 pi (a + 0.5) / 1024). The half-step offset makes the four quadrants exact mirrors, so no extra entry is needed. The cosine uses the index plus 256. Within a quadrant the sine reads entry a and the cosine entry 255 - a, so the RTL stores both in one word per address and reads the table once. Phase bit 30 swaps the two halves, bit 31 sets the sign of the sine, and bits 31 and 30 together set the sign of the cosine.

The two 12x14 products are narrowed by 11 bits to 14 bits (round half up, then saturate). The mixer output is four times x cos(theta), which gives a complex carrier of twice the real IF amplitude and leaves one bit of headroom at full scale.

.. list-table:: Mixer pipeline
   :header-rows: 1

   * - cycle
     - registers
   * - a (``adc_valid_i`` accepted)
     - ``phase_q`` steps, and the sample, cosine and minus sine are registered
   * - a + 1
     - products I and Q
   * - a + 2
     - rounded and saturated mixer output, ``mix_valid_o`` high in cycle a + 3

Halfband filters
----------------

Derivation
^^^^^^^^^^

A halfband has H(f) + H(fs/2 - f) = 1, so a passband edge of 4.3 MHz fixes the stopband edge at fs/2 - 4.3 MHz, and the stopband ripple equals the passband ripple. Decimation by two folds the band from fs/2 - 4.3 to fs/2 + 4.3 MHz onto the channel, which is exactly that stopband.

* ``u_hb1`` at 54 MS/s: stopband from 22.7 MHz. The band edges lie far apart, so seven taps (two coefficient pairs) reach over 50 dB.
* ``u_hb2`` at 27 MS/s: stopband from 9.2 MHz. Nineteen taps (five pairs) reach over 60 dB. Fifteen taps would reach about 53 dB and twenty-three about 75 dB.

``model/design_filters.py`` computes the minimax pairs with Lawson's iteration over the passband, rounds them to 14-bit Q14 values, then searches +-2 LSB on all pairs but the first for the least ripple, with the first pair chosen so that the DC gain stays exactly one. It prints the responses below. It fails if the model's coefficients differ from the ones it derives, or if an impulse through the model's filters does not return the taps.

.. list-table:: Quantized coefficients (Q14, center tap 0.5)
   :header-rows: 1

   * - filter
     - taps
     - pair coefficients, from the center outwards
   * - ``u_hb1``
     - 7
     - 4714, -618
   * - ``u_hb2``
     - 19
     - 5088, -1390, 545, -193, 46

.. list-table:: Responses of the quantized filters
   :header-rows: 1

   * - filter
     - passband ripple
     - stopband attenuation
     - ideal attenuation before rounding
   * - ``u_hb1``
     - 0.026 dB
     - 50.4 dB
     - 55.9 dB
   * - ``u_hb2``
     - 0.006 dB
     - 62.6 dB
     - 64.3 dB

Structure
^^^^^^^^^

Each halfband splits its input into two polyphase delay lines. A phase bit, cleared by reset, toggles on every input sample. A sample that arrives with the bit clear enters the odd line (K entries, K being the number of pairs), and a sample that arrives with it set enters the even line (2K entries) and starts an output. Even entry j holds the input 2j samples before the newest, and the oldest odd entry is the center sample. Each line is on its own gated clock, enabled by its load strobe. The lines are reset to zero, so the first outputs after reset are defined.

Every pair is formed as the sum of two even entries, K - 1 - p and K + p for pair p, and multiplied by its coefficient (15 x 14 bits). The coefficient is not registered. The step number selects among products by constants, which synthesis builds much smaller than a product by a selected coefficient. The products are summed in a 29-bit accumulator that starts from the rounding constant 8192, and the sum is shifted right by 14 bits and saturated to 14 bits. This gives the same result as a saturating 32-bit sum rounded at the end, because the sum can never leave 29 bits (see Accumulator bounds). The two filters share their multipliers differently, because their cycle budgets differ:

* ``u_hb1`` starts an output at most every 4 cycles and needs four products (two pairs on two rails), so one multiplier serves both rails in the order I outer, Q outer, I inner, Q inner. The center samples are copied at the start, because the odd line can move two cycles later, and the first product of each rail adds the center shifted left by 13 bits (0.5 in Q14). The output appears 8 cycles after the starting input.
* ``u_hb2`` starts an output at most every 8 cycles and needs twelve products with the center, so it has one multiplier per rail. Step 0 adds the center to itself and multiplies by 4096, which gives 0.5 times the center without a separate path. It reads the odd line in the first cycle after the start, before the next input can move it. Steps 1 to 5 take the pairs from the center outwards. The output appears 10 cycles after the starting input.

In both filters the even line stays still until the last pair is read, because the next sample for it arrives no sooner than the next output start.

Carrier rotator
---------------

``u_rot`` registers each sample with its table angle, m + 18 when ``invert_i`` is high and m otherwise, and then steps m by 29 modulo 36. It reads ``invert_i`` in the cycle of ``valid_i``. The 36-entry table holds round-half-up values of 8191 cos and 8191 sin of 2 pi m / 36, built from one quadrant so that entries half a turn apart are exact negatives.

One 14x14 multiplier forms, in four consecutive cycles, I cos, Q sin, Q cos and -I sin. The real output is I cos + Q sin and the imaginary output is Q cos - I sin, each summed in a 28-bit accumulator that starts from the rounding constant 4096, then shifted right by 13 bits and saturated to 14 bits. x appears 8 cycles after ``valid_i``, so x samples are 8 cycles apart with a continuous ADC input.

Accumulator bounds
^^^^^^^^^^^^^^^^^^

The halfband and rotator accumulators have no saturation, which is exact because the largest magnitude they can reach, with every input at full scale and the rounding constant included, stays inside their width:

.. list-table::
   :header-rows: 1

   * - unit
     - largest magnitude
     - limit
   * - ``u_hb1``
     - 16384 x (4714 + 618) + 8192 x 8192 + 8192 = 154.5 M
     - 2^28 = 268.4 M
   * - ``u_hb2``
     - 16384 x (46 + 193 + 545 + 1390 + 5088 + 4096) + 8192 = 186.1 M
     - 2^28
   * - ``u_rot``
     - 2 x 8192 x 8191 + 4096 = 134,205,440
     - 2^27 = 134,217,728

The rotator bound holds only because every table entry is at most 8191 in magnitude. An entry of -8192 would overflow the 28-bit accumulator. A change of coefficients or table must check these bounds again.

Adding half a turn negates both table values. It does not negate x exactly, because rounding half up is not symmetric about zero, and the model follows the table.

Carrier loop
------------

Phase detector
^^^^^^^^^^^^^^

For every x sample ``u_cpll`` computes the envelope ``abs(I) + abs(Q)`` of x and the detector value D = Q when I >= 0 and -Q when I < 0 (sign(0) is +1), and registers:

* ``phase_error_q`` = 0 when the envelope is below ``ENV_FLOOR``
* otherwise ``phase_error_q`` = (D + 8) >> 4, arithmetic and so rounded half up, when I is below ``ENV_FLOOR`` (a weak sample, I taken as a signed number, so that every negative I is below the floor)
* otherwise ``phase_error_q`` = D
* ``below_q``, the envelope-below-floor flag

Once the loop holds the carrier, I is the envelope with its sign. A sample with a large envelope but a small or negative I is a strong signal far from the carrier's phase. Under an echo in near antiphase this happens wherever the echo of a strong part of the line (the sync tip, or black in negative modulation) falls on a weak part (white), and its Q then comes from the echo's quadrature part rather than from a phase error. At full gain such samples steer the loop with the picture content, the integrator winds up, and the carrier phase moves by a quarter turn within a line and then slips to half a turn, which the sync sees as lost video. A sixteenth of the gain keeps them from steering the loop, while a carrier far from lock, whose samples are all weak, still pulls in. The run record *Carrier loop slip under strong echoes* gives the cause in detail and the other detectors and register settings that were tried.

The detector is stable at 0 and, with its weak samples only, at half a turn, where every sample has a negative I. With a carrier offset the weak samples cannot hold half a turn, and the phase drifts towards 0 within a polarity interval. The check can then toggle a carrier that is already near 0, because the interval's sum is still negative, and the loop needs another interval to return. So the number of toggles during acquisition is not fixed. With the unit-case settings (``KP_SHIFT`` 12, ``KI_SHIFT`` 6, ``ENV_FLOOR`` 600, ``POL_LOG2`` 8) and a carrier offset of 30 kHz, starts between 135 and 315 degrees took up to 4 toggles and locked up to 1,184 x samples after the first, where the former detector took one toggle and 256 samples. At offsets up to 3 kHz one toggle remains and lock comes up to 160 x samples later.

Loop filter
^^^^^^^^^^^

The filter is a PI loop with power-of-two gains. The integrator adds ``phase_error_q << KI_SHIFT`` once per x sample, saturating at 32 bits, and holds while the envelope is below the floor. Below the floor the phase error is also zero, so the NCO keeps its last frequency and the phase runs on without correction through overmodulated video. The stages after the integrator load in the cycle after one of their sources changed, which gives the same values as loading in every cycle: ``prop_q`` after ``phase_error_q`` or any register write (for ``CPLL_CTRL``), ``sum_q`` after ``prop_q`` or ``integ_q``, and ``freq_q`` after ``sum_q`` or any register write (for ``NCO_BASE``). Four flags, cleared by reset, hold the register write and the three stage loads of the cycle before. A new input of the loop filter must be added to these enables.

.. list-table:: Carrier loop stages
   :header-rows: 1

   * - cycle after x
     - register
   * - 0
     - ``phase_error_q``, ``below_q``
   * - 1
     - ``prop_q`` = ``phase_error_q << KP_SHIFT``, ``integ_q``
   * - 2
     - ``sum_q`` = ``prop_q + integ_q``, saturating
   * - 3
     - ``freq_q`` = ``NCO_BASE + sum_q``, saturating, driven on ``freq_o``
   * - 4 or 5
     - ``u_nco.phase_q`` at the next accepted ADC sample

The path from ``phase_error_q`` to ``phase_q`` is four register stages, plus at most one cycle of waiting for an accepted sample, against a limit of 7 cycles. ``scripts/loop_latency.py`` counts the stages in a flat synthesized netlist, and ``tb/units/cpll_tb.sv`` measures 4 and 5 cycles for the two ADC phases.

With the loop disabled the integrator and the proportional term are zero, so the frequency word equals ``NCO_BASE``.

Loop gains
^^^^^^^^^^

For a carrier amplitude A in x, the proportional gain per x sample is G = A x 2^KP_SHIFT x 4 x 2 pi / 2^32 radians per radian, because one x sample spans four NCO steps. The delay around the loop is about 80 cycles (10 x samples), mostly the group delay of the halfbands. With a sync-tip amplitude of 2800 and the reset values (KP_SHIFT 12, KI_SHIFT 6), G is about 0.067, the integrator corner lies at 2^(KI_SHIFT - KP_SHIFT) = 1/64 radian per sample, about a quarter of the crossover, and the phase margin is about 40 degrees. A weaker IF needs a larger KP_SHIFT, and KI_SHIFT should stay about six below it.

Weak samples act with G / 16, and full gain holds only where I is at least ``ENV_FLOOR``, that is within acos(ENV_FLOOR / A) of the carrier. With a floor near the amplitude that sector is narrow, and an overshoot of the acquisition leaves it with the integrator wound up, which a sixteenth of the gain unwinds slowly. With the polarity check off, a weak IF (A about 450 against a floor of 300) settled only after ten lines from a start at a quarter turn, and did not settle from 0.4 turn. ``ENV_FLOOR`` should therefore stay well below the carrier amplitude in x at sync tip (the runs use 300 against about 2,800), and ``POL_EN`` should be set.

Polarity check
^^^^^^^^^^^^^^

At half a turn the loop holds Re(x) negative, so sync points the wrong way. When ``LOOP_EN`` and ``POL_EN`` are set, ``u_cpll`` sums Re(x) in 32 bits (saturating) over 2^POL_LOG2 x samples. An interval ends once it has counted 2^POL_LOG2 samples or more, so when POL_LOG2 is lowered in a stream gap below the count already reached, the interval ends with the next x sample. If the sum of an interval is negative, it toggles ``invert_o``, and ``u_rot`` adds half a turn from its next sample on. After the toggle the same samples have an in-phase part above the floor, so the loop goes on at its full gain from the same phase and stays locked through the toggle. A false toggle of a locked loop makes every sample weak for one interval, in which the loop keeps its phase at a sixteenth of its gain. The interval should span several lines. A long interval averages out noise and the transients of acquisition, which could otherwise toggle the state falsely, and a false toggle lasts a whole interval. Clearing ``POL_EN`` holds the invert state and restarts the sum. Clearing ``LOOP_EN`` also clears the invert state.

Registers
---------

The registers sit on the core register bus at word addresses 0x010 to 0x01F. A write takes effect at the end of the ``reg_wr_i`` cycle. ``reg_rdata_o`` is registered one cycle after ``reg_addr_i`` and reads 0 for addresses outside the range and for unused addresses in it. Reads have no side effects, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - access
     - meaning
   * - 0x010
     - ``NCO_BASE``
     - [31:0]
     - 0
     - RW
     - base frequency word, two's complement
   * - 0x011
     - ``CPLL_CTRL``
     - [0] ``LOOP_EN``
     - 0
     - RW
     - closes the loop, and 0 clears the integrator and the invert state
   * -
     -
     - [1] ``POL_EN``
     - 0
     - RW
     - enables the polarity check
   * -
     -
     - [7:4] ``KP_SHIFT``
     - 12
     - RW
     - proportional gain 2^KP_SHIFT
   * -
     -
     - [11:8] ``KI_SHIFT``
     - 6
     - RW
     - integral gain 2^KI_SHIFT
   * -
     -
     - [19:16] ``POL_LOG2``
     - 13
     - RW
     - polarity interval of 2^POL_LOG2 x samples
   * - 0x012
     - ``ENV_FLOOR``
     - [14:0]
     - 0
     - RW
     - envelope floor, compared with ``abs(I) + abs(Q)`` of x (0 never holds the loop), and the level below which a sample's signed I makes it weak, so that it steers the loop at a sixteenth of the gain (above 8191 every sample that is not held is weak)
   * - 0x013
     - ``NCO_FREQ``
     - [31:0]
     - 0
     - RO
     - current frequency word ``freq_q``
   * - 0x014
     - ``CPLL_STATUS``
     - [0] ``INVERT``
     - 0
     - RO
     - half a turn is added in the rotator
   * -
     -
     - [1] ``BELOW_FLOOR``
     - 0
     - RO
     - the last x sample was below the envelope floor
   * -
     -
     - [15:8] ``POL_FLIPS``
     - 0
     - RO
     - number of polarity toggles since reset, wrapping

Other bits read as 0. Datapath registers should be changed only while no ADC samples flow, except that ``NCO_BASE`` can be moved to retune.

Unit ports
----------

.. list-table::
   :header-rows: 1

   * - unit
     - inputs
     - outputs
   * - ``vif_nco``
     - ``scan_en_i``, ``adc_valid_i``, ``adc_data_i[11:0]``, ``freq_i[31:0]``
     - ``mix_valid_o``, ``mix_i_o[13:0]``, ``mix_q_o[13:0]``, ``adc_error_o``
   * - ``vif_hb1``, ``vif_hb2``
     - ``scan_en_i``, ``valid_i``, ``i_i[13:0]``, ``q_i[13:0]``
     - ``valid_o``, ``i_o[13:0]``, ``q_o[13:0]``
   * - ``vif_rot``
     - ``scan_en_i``, ``valid_i``, ``i_i[13:0]``, ``q_i[13:0]``, ``invert_i``
     - ``valid_o``, ``i_o[13:0]``, ``q_o[13:0]``
   * - ``vif_cpll``
     - ``scan_en_i``, ``x_valid_i``, ``x_i[13:0]``, ``x_q[13:0]``, ``reg_wr_i``, ``reg_addr_i[9:0]``, ``reg_wdata_i[31:0]``
     - ``reg_rdata_o[31:0]``, ``freq_o[31:0]``, ``invert_o``

Every unit also has ``clk_i`` and ``rst_ni``.

Clock gates
-----------

Each register group that loads on a strobe is on its own gated clock, with ``scan_en_i`` on the test enable so that every flop shifts in scan mode. A group behind a gate has no hold multiplexer, because its gate opens exactly when release 1.3 loaded it. The enables are register outputs or one or two gates after them.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - enable
     - registers
     - clock edges per output sample
   * - ``u_nco``
     - ``u_cg_sample``, ``u_cg_product``, ``u_cg_output``
     - accepted sample, ``valid_a_q``, ``valid_b_q``
     - sample, cosine and minus sine; products; mixer output
     - 1 each
   * - ``u_hb1``
     - ``u_cg_even``, ``u_cg_odd``
     - even and odd load
     - delay lines, the center copy with the even line
     - 1 each
   * - ``u_hb1``
     - ``u_cg_acc_i``, ``u_cg_acc_q``, ``u_cg_output``
     - ``valid_b_q`` and the rail bit, ``done_q``
     - accumulators, output
     - 2, 2, 1
   * - ``u_hb2``
     - ``u_cg_even``, ``u_cg_odd``
     - even and odd load
     - delay lines
     - 1 each
   * - ``u_hb2``
     - ``u_cg_operand``, ``u_cg_product``, ``u_cg_acc``, ``u_cg_output``
     - ``run_q``, ``valid_a_q``, ``valid_b_q``, ``done_q``
     - operands, products, accumulators, output
     - 6, 6, 6, 1
   * - ``u_rot``
     - ``u_cg_input``, ``u_cg_operand``, ``u_cg_product``
     - ``valid_i``, ``run_q``, ``valid_a_q``
     - sample and angle, operands, product
     - 1, 4, 4
   * - ``u_rot``
     - ``u_cg_acc_i``, ``u_cg_acc_q``, ``u_cg_output``
     - ``valid_b_q`` and the part bit, ``done_q``
     - accumulators, output
     - 2, 2, 1
   * - ``u_cpll``
     - ``u_cg_host``
     - any register write
     - ``NCO_BASE``, the control fields, ``ENV_FLOOR``
     - writes only
   * - ``u_cpll``
     - ``u_cg_detect``, ``u_cg_integ``, ``u_cg_polarity``
     - x sample (the integrator and the polarity check also while disabled)
     - phase detector, integrator, polarity check
     - 1 each
   * - ``u_cpll``
     - ``u_cg_prop``, ``u_cg_sum``, ``u_cg_freq``
     - a change of a source (see Loop filter)
     - ``prop_q``, ``sum_q``, ``freq_q``
     - 1 each, plus register writes

The ``u_hb1`` operand and product registers load in every cycle, because their values outside a run are never used, and ``u_nco.phase_q`` keeps its hold multiplexer on the free clock. Gating it added about 120 cells in synthesis.

The gates of ``u_cpll`` are held open while the reset is asserted. The control fields reset to a nonzero value, and a flop behind a closed gate with the reset held from time 0 never sees an edge in a simulator. The other gated registers of the front end reset to zero. Only the 14 defined bits of ``CPLL_CTRL`` are registers.

Model
-----

``model/vif/frontend.py`` steps every register of the five units once per clk_core cycle, so the cycle of each x sample, and with it the ADC sample at which each new frequency word takes effect, match the RTL exactly. ``FrontEnd.clock`` takes the values that ``u_nco`` and the register bus see in one cycle. The tables and coefficients are computed there and typed into the RTL.

Verification
------------

``model/gen_front_vectors.py`` synthesizes an IF at 54 MS/s: a vision carrier at -15.1 MHz with negative AM (sync tip 1.0, blanking 0.75, a ramp to white at 0.125, 512 ADC samples per line), an FM sound carrier 5.5 MHz above it at -20 dB, and Gaussian noise of 2 LSB. It writes three cases to ``tests/cases/units/front/`` and fails unless each ends within 5 degrees of lock with a positive mean Re(x) over its last 400 x samples:

.. list-table::
   :header-rows: 1

   * - case
     - start phase
     - carrier offset
     - special conditions
   * - ``lock``
     - 60 degrees
     - +30 kHz
     - an overmodulated segment (envelope 0) in every line with a floor of 600, one protocol error
   * - ``invert``
     - 180 degrees
     - -10 kHz
     - polarity interval of 512 samples, which must toggle the invert state once
   * - ``quadrature``
     - 270 degrees
     - -40 kHz
     - overmodulated segments with a floor of 300, polarity interval of 512 samples

A fourth case, ``stress_mn11``, takes the IF of stress signal mn11 of seed 2026 of ``model/sync_stress.py`` (M/N at broadcast timing, an echo of 0.256 at 19.2 samples and 0.414 turn) for 19 lines (131,408 cycles), with the carrier loop set up as in the top-level runs. The generator fails unless, from line 5 on, every 54-sample block of x whose mean exceeds 300 lies within 0.15 turn of Re(x) and the invert state holds. With the detector of release 1.2 it fails (the carrier reaches +0.164 turn in line 16.56 and the invert state toggles in line 18.37), and with the weak samples the carrier stays within 0.062 turn. The generator also fails when the ``invert`` case does not toggle exactly once.

Each case has ``in.hex`` (one word per cycle, bit 12 valid, bits 11:0 data), ``regs.hex`` (address and data of the writes made before the first sample), expected streams ``mix.hex``, ``hb1.hex``, ``hb2.hex`` and ``x.hex`` ({I, Q}, 28 bits), ``loop.hex`` ({invert, frequency word} at each x sample) and ``counts.hex`` (cycles, writes, samples of each stream, dropped samples).

``tb/units/frontend_tb.sv`` runs a case (``+case=DIR``, default the ``lock`` case) and compares every stream with the model bit for bit, together with the sample counts and the number of dropped samples. ``tb/units/cpll_tb.sv`` checks the registers, the loop latency with a hierarchical reference to ``phase_error_q`` and ``phase_q``, the floor hold (with negative I too), sign(0) at a floor of 0, weak samples (I below the floor, negative I included) with their rounding half up (D = -8, -9, 7, 8, -24, -500, 500, -8192 and 8192 give 0, -1, 0, 1, -1, -31, 31, -512 and 512), the full gain at I equal to the floor, the latency of a weak sample, the polarity toggle, the toggle at the first sample after POL_LOG2 is lowered below the count of the running interval, and the saturation of the integrator and the frequency word. Both benches count the clock edges of every gate and fail if a gate opens more often than the table in Clock gates allows. Both benches are built and run from the repository root::

    verilator --binary --timing -j 2 --threads 1 -Wno-fatal -f tb/units/frontend.f \
        --top-module frontend_tb -Mdir build/front/frontend_tb
    build/front/frontend_tb/Vfrontend_tb +case=tests/cases/units/front/invert
    verilator --binary --timing -j 2 --threads 1 -Wno-fatal -f tb/units/cpll.f \
        --top-module cpll_tb -Mdir build/front/cpll_tb
    build/front/cpll_tb/Vcpll_tb

``python3 model/gen_front_vectors.py --sweep`` runs acquisition in the model from twelve start phases, 30 degrees apart, with the same test of lock.

.. list-table:: Results
   :header-rows: 1

   * - check
     - result
   * - ``frontend_tb``, all three cases
     - bit-exact in Verilator and in the team simulator
   * - ``cpll_tb``
     - pass, loop latency 4 and 5 cycles
   * - acquisition sweep in the model
     - locked from all 12 phases, invert set at 180 and 210 degrees, residual error under 0.1 degrees
   * - ``scripts/loop_latency.py`` on the synthesized front end
     - 4 register stages, ``carrier_loop_cycles 5``

Size
----

We synthesized each unit on its own at the slow corner with the 9.259 ns clock, and every unit met it. The counts exceed the first estimate (2,500 for ``u_nco``, 3,500 for the halfbands and the rotator, 1,500 for ``u_cpll``), because the library has no full-adder cell and the delay lines and 32-bit accumulators hold many flops.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_nco``
     - 2,998
     - 136
   * - ``u_hb1``
     - 1,798
     - 342
   * - ``u_hb2``
     - 3,493
     - 622
   * - ``u_rot``
     - 1,932
     - 199
   * - ``u_cpll``
     - 1,869
     - 293
   * - total
     - 12,090
     - 1,592
