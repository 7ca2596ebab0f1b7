==========================
vif_demod specification
==========================

vif_demod is the IF demodulator of the TV tuner-demodulator chip. It takes 12-bit IF samples from the ADC at 54 MS/s, brings the vision carrier to complex baseband, equalizes the channel with an adaptive complex FIR filter, and delivers two streams: the equalized baseband (``bb_*``) for the audio demodulator and line-locked composite video (``vid_*``) for the video path. It also drives the gain of the IF amplifier (``agc_gain``). The equalizer corrects the Nyquist slope and the group delay of the channel. Its coefficients come from a trainer that averages sync-tip and test-line captures over up to four fields and fits them by sign-error LMS to a stored reference. Sixteen coefficient sets are kept in a store for fast channel change.

The block is hardened flat on IHP SG13G2 at 108 MHz. It holds about 48,400 standard cells (42,400 of them logic cells and flops, the rest buffers and inverters) and four single-port SRAMs. The requirements estimated 32,000 cells. The section Sizes gives the synthesis counts. It handles the standard groups B/G, D/K, I, L and M/N. L uses positive modulation and AM sound. All others use negative modulation and FM sound.

The ports, the register map and the outcome of every conflict between requests are given in the interface document (``doc/interface.rst``). This specification gives the structure, the arithmetic and the timing behind them.

Signal chain
============

Every stage runs on clk_core. Samples move as one-cycle strobes with their data, and each stage keeps the sample order, so the chain needs no flow control. With ``adc_valid`` high every second cycle, an x sample comes every 8 cycles and so does every later sample.

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 22 12 14

   * - Stage
     - Instance
     - Input
     - Output
     - Cycles per sample
     - Section
   * - NCO and mixer
     - ``u_nco``
     - 12-bit real IF
     - 14-bit I and Q, channel centred at 0 Hz
     - 2
     - Front end
   * - Halfband 1
     - ``u_hb1``
     - 14-bit I and Q
     - 14-bit I and Q at 27 MS/s
     - 4
     - Front end
   * - Halfband 2
     - ``u_hb2``
     - 14-bit I and Q
     - 14-bit I and Q at 13.5 MS/s
     - 8
     - Front end
   * - Carrier rotator
     - ``u_rot``
     - 14-bit I and Q
     - x, 14-bit, vision carrier at 0 Hz
     - 8
     - Front end
   * - Carrier loop
     - ``u_cpll``
     - x
     - 32-bit frequency word to ``u_nco``
     - 8
     - Front end
   * - Equalizer
     - ``u_eq``
     - x
     - y, 14-bit, to ``bb_*``
     - 8
     - Equalizer
   * - Capture interpolator
     - ``u_interp``
     - x of every sample, capture marks and phase index from ``u_sync``
     - captured words at the line phase of their window
     - 8
     - Trainer
   * - Trainer and store
     - ``u_trn``
     - captured words, banks, reference
     - coefficient sets, load bursts to ``u_eq``
     - off-line pass
     - Trainer
   * - Sound traps
     - ``u_trap``
     - Re(y)
     - 14-bit video
     - 8
     - Back end
   * - Sync and line timing
     - ``u_sync``
     - low-passed Re(x)
     - windows, line and field starts, lock, output grid
     - 8
     - Back end
   * - AGC
     - ``u_agc``
     - low-passed Re(x) in its window
     - ``agc_gain``, 10-bit unsigned
     - once per line
     - Back end
   * - Farrow converter
     - ``u_farrow``
     - trapped video and the grid of the same x sample
     - ``vid_*``, 12-bit
     - line-locked
     - Back end
   * - Register port
     - ``u_host``, ``u_regs``
     - ``host_*``
     - register bus, memory window
     -
     - Register port

The sync slicer and the AGC work on x, ahead of the equalizer. Their windows and the gain therefore never depend on the trained coefficients, so the AGC loop and the LMS cannot chase each other. The AGC scales x to the reference, and the trainer's tap leakage holds the gain of y near unity, so that the two loops settle together when training runs field after field. The Farrow converter takes the line phase of each x sample through a FIFO, which absorbs the fixed latency of the equalizer and the traps. The capture interpolator resamples each captured x sample to the line phase at which its window opened, so that the averages of the trainer add captures of the same line position although the ADC clock is not locked to the line.

Narrowing points
----------------

Products are kept whole and accumulators are 32 bits wide. Every narrowing rounds half up and then saturates, ``narrow(v, s, b) = sat_b((v + 2^(s-1)) >> s)`` with an arithmetic shift. The NCO phase is the only value that wraps. The table lists every point where a value loses bits.

.. list-table::
   :header-rows: 1
   :widths: 22 44 14 20

   * - Unit
     - Value
     - Shift
     - Result
   * - ``u_nco``
     - ADC sample times the 14-bit cosine or sine
     - 11
     - 14 bits
   * - ``u_hb1``, ``u_hb2``
     - 32-bit saturating sum of the taps
     - 14
     - 14 bits
   * - ``u_rot``
     - 32-bit sum of the complex product
     - 13
     - 14 bits
   * - ``u_cpll``
     - integrator, loop sum and frequency word
     - 0
     - 32 bits, saturating
   * - ``u_eq``
     - 32-bit saturating lane sums and tree
     - 12
     - 14 bits (y)
   * - ``u_trap``
     - 32-bit saturating biquad sum
     - 12
     - 14 bits
   * - ``u_sync``
     - sum of eight Re(x)
     - 3
     - 14 bits
   * - ``u_sync``
     - crossing fraction, 9-bit quotient
     - 1
     - 8 bits unsigned, at most 255
   * - ``u_sync``
     - phase index, 2^17 minus the offset of p past the start sample
     - 11
     - 0 to 64
   * - ``u_interp``
     - 32-bit sums of the complex tap products
     - 10
     - 14 bits
   * - ``u_farrow``
     - polynomial coefficients, Horner steps, output
     - 1, 12, 14
     - 16, 16, 12 bits
   * - ``u_trn``
     - bank sums of 1, 2 or 4 fields
     - 0
     - 16 bits, saturating
   * - ``u_trn``
     - trapped bank words in the pre-pass
     - 12
     - 16 bits
   * - ``u_trn``
     - Re(y) of a fitted sample
     - 12 + A
     - 14 bits
   * - ``u_trn``
     - coefficient update
     - S + A
     - 16 bits (14 and two guard bits)

A is 0, 1 or 2 for averages over 1, 2 or 4 fields, and S is the step shift of the pass. The unit sections give the exact order of the sums.

Frequency plan
--------------

The NCO is set to the vision carrier plus 2.625 MHz. This centres the channel (-1.25 to +6.9 MHz around the vision carrier) at 0 Hz, so both halfbands need to pass only +-4.3 MHz, and ``u_rot`` then moves the vision carrier to 0 Hz with an exact step of 7/36 of a turn per x sample.

The real IF also carries the mirror of the channel, which the mixer puts at minus twice the NCO frequency. It must fall into a halfband stopband, or it folds into x on top of the lower sideband. This holds when the NCO frequency lies within about 0.2 MHz of 13.5 MHz (the mirror falls at 27 MHz, in the stopband of ``u_hb1``) or of 6.75 or 20.25 MHz (the mirror falls at 13.5 MHz after ``u_hb1``, in the stopband of ``u_hb2``). The tuner is therefore programmed to an IF that puts the vision carrier at one of the frequencies below after sampling. A tuner delivers the IF with the sound below the vision carrier, and sampling in the second Nyquist zone turns the spectrum round, so the sound lies above the vision carrier after sampling.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 20 14 26

   * - Standard
     - STANDARD
     - Tuner IF of the vision carrier
     - Vision carrier after sampling
     - NCO_BASE
     - Sound carriers above vision
   * - B/G
     - 0
     - 36.375 MHz
     - 17.625 MHz
     - ``32'h6000_0000``
     - 5.5 MHz FM, 5.742 MHz FM (A2)
   * - D/K
     - 1
     - 36.375 MHz
     - 17.625 MHz
     - ``32'h6000_0000``
     - 6.5 MHz FM, 5.85 MHz NICAM
   * - I
     - 2
     - 43.125 MHz
     - 10.875 MHz
     - ``32'h4000_0000``
     - 6.0 MHz FM, 6.552 MHz NICAM
   * - L
     - 3
     - 43.125 MHz
     - 10.875 MHz
     - ``32'h4000_0000``
     - 6.5 MHz AM, 5.85 MHz NICAM
   * - M/N
     - 4
     - 49.875 MHz
     - 4.125 MHz
     - ``32'h2000_0000``
     - 4.5 MHz FM

The common 38.9 MHz IF would fold the vision carrier to 15.1 MHz. With the NCO at 17.725 MHz the model then shows the mirror of the vision carrier in x at -3 MHz, only 37 dB below the carrier. With the frequencies in the table, nothing in x between -6.5 and -1.5 MHz comes within 58 dB of the carrier.

Sizes
=====

``EQ_TAPS`` sets the equalizer length and takes 16, 24 or 32, one lane for each eight taps. It was 24 until the first synthesis, and is now 16, the value whose logic-cell count lies nearest the planned 32,000 cells. The design was neither padded nor cut to reach that figure.

.. list-table:: Memories
   :header-rows: 1
   :widths: 16 36 16 32

   * - Instance
     - Macro
     - Words x bits
     - Contents
   * - ``u_bank0``, ``u_bank1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 1024 x 32
     - averaged captures, I sum in [15:0] and Q sum in [31:16]
   * - ``u_ref_ram``
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 1024 x 16
     - reference waveform, trapped video, loaded by the host
   * - ``u_coef_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - 16 coefficient sets of 32 words

The table gives logic cells (without buffers, ties and the macros) by unit. The estimate is the plan's at 24 taps, with the capture interpolator's added when it was specified. The synthesis columns come from the slow-corner synthesis of the whole block with the flow's script (``make synth``, report ``unit_counts.rpt``), first at 24 taps (RTL of commit 39d56ff), then at 16 taps (commit 298bbdb, and the same counts at b9700c1), and last on the merged design at 16 taps, with the capture interpolator, the measured slicing level and its crossing fraction in ``u_sync``, and the step schedule, sweeps, guard bits and tap leakage of ``u_trn`` (RTL of commit 17fb4f0). The second run includes the slicer change of the sync unit, which added 35 logic cells to ``u_sync``. The library has no full-adder cell, so a 14x14 multiplier costs about 900 cells, and every unit with arithmetic came out above its estimate. The last three columns count flops as logic cells, as ``unit_counts.rpt`` does: the first synthesis of the tree with the function of release 1.3 (commit a5b3757), the synthesis of release 2.0 (RTL of commit a5a40ff), and that of release 2.2 (``make synth`` on commit 89bceca, whose RTL is that of commit af01865).

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 14 28 8 8 8 8 8 8 8

   * - Unit
     - Contents
     - Estimate
     - 24 taps
     - 16 taps
     - 16 taps, merged
     - Release 1.3
     - Release 2.0
     - Release 2.2
   * - ``u_nco``
     - 32-bit phase accumulator, quarter-wave table, two 12x14 multipliers
     - 2,500
     - 2,820
     - 2,810
     - 2,787
     - 2,799
     - 2,263
     - 2,302
   * - ``u_hb1``, ``u_hb2``, ``u_rot``
     - time-shared halfbands and the 36-step rotator
     - 3,500
     - 7,148
     - 7,114
     - 7,114
     - 7,210
     - 5,335
     - 5,237
   * - ``u_cpll``
     - phase detector, envelope floor, PI loop filter, polarity check
     - 1,500
     - 1,815
     - 1,756
     - 1,776
     - 1,875
     - 1,677
     - 1,655
   * - ``u_eq``
     - tap line, coefficient registers, lanes of complex multipliers (three real ones since release 2.0, four before), lane sum
     - 15,500
     - 13,875
     - 9,052
     - 9,173
     - 9,289
     - 8,458
     - 8,436
   * - ``u_trn``
     - capture averager, complex MAC, pre-pass, sign-error update, store port
     - 5,500
     - 7,680
     - 7,715
     - 8,403
     - 8,601
     - 7,550
     - 7,480
   * - ``u_interp``
     - seven-sample history, tap table, three multipliers, two accumulators
     - 3,500
     - 0
     - 0
     - 4,222
     - 4,226
     - 3,784
     - 3,862
   * - ``u_trap``
     - two biquad notches, coefficient table
     - 2,000
     - 2,488
     - 2,543
     - 2,498
     - 2,523
     - 2,358
     - 2,391
   * - ``u_sync``, ``u_agc``, ``u_farrow``
     - slicer, crossing divider, line loop, counters, AGC loop, cubic Farrow
     - 3,500
     - 8,318
     - 8,375
     - 10,097
     - 12,257
     - 10,022
     - 10,025
   * - ``u_host``, ``u_regs``
     - handshake, synchronizers, registers, memory window
     - 2,000
     - 874
     - 904
     - 893
     - 943
     - 686
     - 685
   * - Top and wrappers
     - port registers, reset synchronizers, SRAM wrapper registers
     - 0
     - 347
     - 347
     - 347
     - 347
     - 351
     - 351
   * - Total
     - 
     - 39,500
     - 45,365
     - 40,616
     - 47,310
     - 50,070
     - 42,484
     - 42,424

On the merged design the block has 47,310 logic cells, 8,365 flops and 54,692 cells in all, buffers included, against 40,616, 7,532 and 46,907 at 16 taps before the changes. ``u_interp`` takes 4,222 logic cells and 519 flops. ``u_sync`` grew from 4,757 to 6,482 logic cells and has 1,263 flops. Of that growth the crossing divider and the phase latch took 828 logic cells and 109 flops in their own run (commit 54d5df8), and the measured slicing level 577 logic cells and 85 flops in its own (commit 96c4190, 4,757 to 5,334 logic cells). ``u_trn`` grew from 7,715 to 8,403 logic cells and from 1,524 to 1,644 flops. The other units moved by less than 2%. The logic count is about 48% above 32,000, so we correct the planned size to about 47,000 logic cells at 16 taps. The cost per lane of eight taps is about 4,800 logic cells, so 24 taps would move the block further from the plan. The halfbands, the rotator and the back end account for most of the excess over the estimate: their time-shared multipliers are narrow, but their delay lines, operand multiplexers and 32-bit saturating adders are larger than the estimate allowed.

The mid-point line loop of release 1.1 (commit 5bd77b0) raised ``u_sync`` from 6,423 logic cells (commit 8535bc5) to 8,652 and from 1,263 to 1,583 flops, mostly for the second crossing divider, which forms three quotient bits a cycle, and the wide terms that it prepares for the end of a run. The block now has 49,693 logic cells, 8,685 flops and 57,552 cells in all (``make synth`` on commit eaf6910). It stays within the locked ceiling of 64,000 cells, and the planned size is now about 50,000 logic cells.

Release 2.0 recovered power and area from the same function. Clock gates keyed to the sample and stage enables removed the hold multiplexer of every register that loads on exactly its gate's enable, and the datapath changes of the units removed registers and arithmetic (run record *Power and area recovery of release 2.0*). The block went from 50,070 logic cells (flops counted), 8,685 flops and 58,264 cells in all to 42,484, 8,186 and 47,796. The largest drops are in the halfbands and rotator (-1,875), ``u_sync`` (-1,294), ``u_trn`` (-1,051), ``u_farrow`` (-835) and ``u_eq`` (-831).

Release 2.2 has 42,424 logic cells, 8,186 flops and 48,442 cells in all. Every unit lies within 100 logic cells of release 2.0, and the buffers grew from 5,308 to 6,014. With the constraints of release 2.0 the same RTL gives 5,489 buffers (run record *Release 2.2*), so most of the growth comes with the budget that times ``scan_en``.

The layout adds cells that are not logic, and they are counted apart from the table above. The floorplan sections Spare cells and Decoupling derive their numbers. The table gives the routed layout of release 2.2 (working build of commit 89bceca).

.. list-table:: Cells added in the layout (release 2.2)
   :header-rows: 1
   :widths: 30 20 50

   * - Cells
     - Count
     - Share or size
   * - Spare gates and flops, 43 clusters
     - 473
     - 1.1% of the logic cells
   * - Tie cells of the spare clusters
     - 129
     - at most seven inputs each
   * - Decap cells
     - 77,917
     - 2.53 nF on 916,631 um\ :sup:`2`

Utilization at the frozen outline is 56.1% with the spare cells and 55.6% without them (``make check-routed`` on the same build, which counts no decap or fill), against 59.6% and 59.2% in release 1.2.

In their own run, the step schedule, the LMS sweeps and the coefficient guard bits of the trainer raised ``u_trn`` from 7,715 to 8,105 logic cells and from 1,524 to 1,583 flops. The block went from 40,616 to 41,172 logic cells and from 46,907 to 47,517 cells in all (``make synth`` on commit b9700c1 and on the RTL of commit fbef5b0). The other units moved by up to 58 logic cells between the two runs, because synthesis optimizes the block as a whole. The rounding half of the update is latched with the pass, because without that register the update term became the latest path of the block in the synthesis estimate of the layout.

In the synthesis of commit 17fb4f0 the worst endpoint by ideal clocks is in ``u_trap`` at -2.001 ns, and no path of ``u_trn``, ``u_interp`` or ``u_sync`` is among the 20 worst. The synthesis estimate of the layout meets the clock by 0.02 ns, with the latest path in ``u_hb2``.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 9.259 ns
     - the whole sample path, the registers and the SRAMs, eight times the BT.601 rate from the video PLL
   * - ``clk_host``
     - 20.0 ns
     - the register port, asynchronous to ``clk_core``

``host_req`` crosses into clk_core through a two-flop synchronizer, and the done level crosses back the same way. Address, data, window select and pointer are held stable by the four-phase protocol and cross as qualified data. No other signal crosses between the domains except ``host_irq``, which is synchronized into clk_host.

The block has two modes. In the functional mode ``scan_en`` and ``test_mode`` are low. In the shift mode ``test_mode`` is high for the whole test and both clocks run at 40 ns. ``scan_en`` is high while the chains shift and low for each capture edge, so the shift mode times it from an input budget to every scan flop and clock gate (integration notes, section Test). ``test_mode`` makes each reset pin drive its domain directly. Every flop is a scan flop, on seven chains in clk_core and one in clk_host. The tap line, the coefficient registers, the trainer, the filters' delay lines and the host capture registers sit on clock gates (``vif_clock_gate``), whose test enable is ``scan_en``.

Resets
======

Both reset pins are active low. Outside test mode ``rst_core_n`` is taken through two clk_core flops for assertion as well as release, so that no register, and above all no SRAM enable, changes between clock edges. ``rst_host_n`` is asserted at once and released through two clk_host flops. Each domain can be reset alone, and no port accepts a transfer while the logic behind it is in reset.

A core reset alone has these effects:

- Every core register returns to its reset value, including the global registers, the unit registers, the coefficient registers of ``u_eq`` (all zero, so ``bb_*`` is zero until a set is loaded) and the trainer's state. ``agc_gain`` returns to 512.
- The SRAM contents are kept. Only the enables of the wrappers are reset, so an access in progress never writes a wrong word. The wrapper address and data registers load only with an access and keep their last value through the reset.
- Window select and pointer live in the clk_host domain and keep their values.
- A host request made during the reset waits and is served after release. An access in flight at the reset is either acknowledged with its data or performed again after release with the same result. The core's read-data register has no reset and holds until the request falls.
- ``adc_valid`` is ignored while the core is in reset. After release, the first accepted sample starts the chain from its reset state.

A host reset alone has these effects:

- ``host_ack``, ``host_irq``, the window select and the pointer are cleared.
- An access whose request falls because of the reset ends without done. The core returns to idle only once it sees the request low, so a done that belongs to the dropped access never acknowledges the next request.
- The core keeps running. Samples, training, load bursts and the core registers are not affected.

Register map
============

Every register is a 32-bit word at a word address. Each unit decodes its own range from the register bus and documents its registers in its section. The interface document assembles them into one map.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Range
     - Owner
     - Contents
   * - 0x000 to 0x00F
     - ``u_regs``
     - ID (``32'h5649_4601``), CONTROL, STANDARD, ACTIVE_SET, STATUS, IRQ_MASK, IRQ
   * - 0x010 to 0x01F
     - front end
     - NCO base frequency, carrier loop control, envelope floor, frequency and status read-back
   * - 0x020 to 0x02F
     - ``u_eq``
     - none
   * - 0x030 to 0x03F
     - ``u_trn``
     - trainer control, window ranges, lead-in, status, pass and discard counters
   * - 0x040 to 0x05F
     - back end
     - line length, lines per field, slicing level, windows, AGC, output grid, video offset
   * - 0x100 to 0x102
     - ``u_host``, ``u_regs``
     - memory window: select, pointer and data

Registers take effect when written, except ACTIVE_SET, whose load waits for the next field start. A write of ACTIVE_SET or STANDARD also stops a running pass. The trainer's registers (0x030 to 0x03F) can be written at any time, because the trainer latches them when an average or a pass starts. Other datapath registers are changed only while no ADC samples flow.

.. include:: spec/frontend.rst

.. include:: spec/equalizer.rst

.. include:: spec/trainer.rst

.. include:: spec/backend.rst

.. include:: spec/host.rst

.. include:: spec/floorplan.rst

Verification
============

The reference model in ``model/vif/`` defines every arithmetic step. Each unit has a model of its own, bit-exact with its RTL at the level of its output stream, and ``model/vif/top.py`` runs the whole chain from ADC samples and host operations to the expected ``bb_*``, ``vid_*`` and ``agc_gain`` streams and read data. The front end and the trainer are modelled cycle by cycle, because the carrier loop delay and the pass timing change values. The other units are modelled per sample.

The top model places x at ``u_eq``, ``u_sync`` and ``u_trn`` in the cycle after ``u_rot`` puts it out, the outputs of ``u_sync`` 9 cycles later, and the captured words of ``u_interp`` at ``u_trn`` 10 cycles after the ``u_sync`` outputs of the sample two later. Pipeline registers that the top level adds on these paths must give all three units the same delay, because the load bursts and the pass timing depend on the cycle of ``x_valid`` at ``u_eq`` and ``u_trn`` relative to ``field_start``. A host operation takes effect a fixed nominal time after its sample index. The exact crossing delay of the register port is not modelled, so every case is built to give the same results for any delay within a wide range. The case writer runs each case again with the trainer's slot counter at other phases and with three times the nominal host delay, and stops with an error if any output or read differs.

Test cases
----------

``model/gen_cases.py`` synthesizes the IF of each case with ``model/vif/signals.py`` and writes the expected streams with the top model into ``tests/cases/<run>/``. The signals are composite video with vestigial-sideband AM on the vision carrier, placed as the table of the frequency plan gives, with the sound carriers of the standard. Fields are shortened by register so that every run stays under 50,000 clk_core cycles.

.. list-table:: Test signal
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Line
     - 128 x samples (512 ADC samples), sync 16 samples, burst, active video from sample 28 to 124
   * - Field
     - 10 lines: one broad-pulse line, one blank line, the test line, seven picture lines
   * - Test line
     - white bar, 2T pulse, five-step staircase, bursts at 1 and 3 MHz
   * - Levels, negative modulation
     - sync tip 100%, blanking 73% to 76%, peak white 10% to 20% of the carrier, by standard
   * - Levels, L
     - sync tip 3%, blanking 32%, peak white 100% of the carrier
   * - Amplitude
     - 1,150 ADC steps of carrier at sync tip, noise 1.5 steps rms
   * - Carrier
     - offset of 1 to 2.5 kHz and a start phase that differs per run
   * - Slicer
     - ``SLICE_LEVEL`` at the blanking level of the signal, ``SLICE_BLACK`` = 22

The capture windows are set so that the fitted part of the sync-tip window (8 samples) spans the leading sync edge of line 4, and that of the test-line window (40 samples) covers the bar and the 2T pulse. In ``workload`` the test-line window has 64 samples and also covers the staircase, and in ``multipath_train`` it has 24. The reference is the ideal video of the same signal, band-limited to the video bandwidth, delayed by the cursor (tap 4 of the starting unity set) and run through the standard's traps from the first word of each window. The case writer fails if the first sound carrier in ``bb_*`` drops by 3 dB or more once a trained set is applied.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``bg``, ``dk``, ``i``, ``l``, ``mn``
     - One standard each with its sound carriers. Training with the pre-pass and auto-apply, and the trained set applied in the last field. Reads of ID and of the reference memory. A read of CPLL_STATUS in the blank line of the last field shows one polarity toggle in ``dk``, ``l`` and ``mn`` and none in ``bg`` and ``i``. In ``l`` the peak-white AGC target is 2.5% above nominal white, among the overshoots of the white bars, so the gain steps both ways and each step depends on the exact maximum.
   * - ``overmod_bg``
     - B/G with peaks 0.16 above white on every other picture line, so the envelope passes through zero and the carrier loop holds below the floor, and an echo of 0.25 at 9 samples in antiphase. The echo lowers the sync tip below the fixed slicing level that the runs used before the slicing level was measured, and that slicer never locks on this signal. The measured level locks within 8 lines. A read of CPLL_STATUS in the blank line of the last field.
   * - ``multipath_train``
     - B/G with an echo of -12 dB at 7 samples and fields of 5 lines, training from banks never written, with one-field averages, windows of 8 (sync tip) and 24 (test line) fitted samples and two sweeps per pass. The schedule runs from MU_SHIFT 6 to MU_FINAL 7 in one step per pass, with leakage (LEAK_SHIFT 2, MAIN_TAP 4), so the first pass is an acquisition pass whose set auto-apply does not load, its leak shift is 2 and that of the second pass is 3. After each ``host_irq`` the host reads PASSES and SCHEDULE. After the second it resets the host interface while ``host_irq`` is high, which the testbench times, and reads the set back with its guard bits.
   * - ``channel_change``
     - B/G with an echo. ACTIVE_SET changes from 0 to 1 during a pass while the host writes set 3, the new set is loaded at the next field start, and set 1 is read back unchanged.
   * - ``resets``
     - Two core resets, one during a window write and one followed by an access in its first host cycle, then a host reset during a store read followed by an access in the first cycle after release, and a second host reset. Every reference word written is read back. Fields of 4 lines give each segment a loaded set.
   * - ``workload``
     - Continuous training with averages discarded during long passes, a set change, and a host access every 300 ADC samples. The testbench measures ``eq_cycles_per_sample``, which must be 8.
   * - ``averaging``
     - B/G with the carrier half a turn off at the start, a line of 128.05 x samples (512.2 ADC samples) and fields of 5 lines, so that the test line moves by a quarter sample per field against the sample grid, and a test line whose second packet is at 5 MHz. The first average spans 4 fields in bank 0. The host writes AVERAGE for one field while it fills, so the second average goes to bank 1, which its first field writes, and the second pass trains from it. The passes run without the pre-pass, so that the second set is loaded within the run. After the first ``host_irq`` the host reads PASSES and the first 8 fitted words of the test-line window in bank 0 (the four-field sums). After the second ``host_irq`` it clears TRAIN_ENABLE, so that no third pass changes the set, and reads CPLL_STATUS (one toggle), PASSES, DISCARDS and the trained set, which is applied at the next field start.
   * - ``agc_loop``
     - B/G with the IF amplitude following ``agc_gain`` (nominal 500) and AGC_GAIN written to 488, so the gain climbs 10 steps and then steps both ways. Training with MU_SHIFT 7, LOCK_FIELDS 1, leakage (LEAK_SHIFT 2, MAIN_TAP 4) and auto-apply. Two passes complete and both sets are applied, and LEAKAGE, PASSES and set 0 are read back at the end. The case writer records the ADC stream of a closed-loop model run, in which the IF amplifier follows the model's own ``agc_gain``, and fails if a replay of that stream differs from the closed-loop run. Because the RTL matches the model, the stream is also the closed loop's on the RTL.

The sizes of the runs follow, from the bench check of the sign-off command on the RTL and cases of commit 17fb4f0, in which all twelve runs are bit-exact. The cycle counts are those of the testbench from time zero to its last line, and each must stay under 50,000.

.. list-table:: Run sizes
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - ADC samples
     - Operations
     - bb samples
     - vid samples
     - agc changes
     - clk_core cycles
   * - ``bg``
     - 21,500
     - 120
     - 5,375
     - 5,050
     - 45
     - 45,972
   * - ``dk``
     - 21,500
     - 120
     - 5,375
     - 5,050
     - 46
     - 45,972
   * - ``i``
     - 21,500
     - 120
     - 5,375
     - 5,047
     - 43
     - 45,972
   * - ``l``
     - 21,500
     - 120
     - 5,375
     - 5,050
     - 44
     - 45,972
   * - ``mn``
     - 21,500
     - 120
     - 5,375
     - 5,054
     - 47
     - 45,972
   * - ``overmod_bg``
     - 21,500
     - 120
     - 5,375
     - 5,055
     - 45
     - 45,972
   * - ``multipath_train``
     - 21,500
     - 108
     - 5,375
     - 5,046
     - 44
     - 45,499
   * - ``channel_change``
     - 21,500
     - 169
     - 5,375
     - 5,050
     - 46
     - 46,530
   * - ``resets``
     - 17,000
     - 196
     - 4,250
     - 4,019
     - 47
     - 38,057
   * - ``workload``
     - 21,000
     - 404
     - 5,250
     - 4,929
     - 43
     - 46,296
   * - ``averaging``
     - 23,250
     - 132
     - 5,812
     - 5,462
     - 51
     - 49,468
   * - ``agc_loop``
     - 21,500
     - 115
     - 5,375
     - 5,050
     - 45
     - 45,972

One more run stands apart from the twelve, because it needs 73,902 cycles. ``broadcast_echo`` is M/N at broadcast timing (864-sample lines, ``SYNC_LENGTH`` 63) for 10.5 lines behind the echo of stress signal mn11 of seed 2026 (0.256 at 19.2 samples and 0.414 turn): 36,288 ADC samples, 44 operations, 9,072 bb and 1,265 vid samples. Its carrier loop passes through the weak samples that this echo gives, and the case writer fails if, after line 5, the carrier leaves 0.15 turn, the invert state toggles, or the two reads of CPLL_STATUS differ from the model's, and unless lock comes within 12 lines. With the detector of release 1.2 the carrier reaches 0.2 turn in line 6.19 and lock is lost once. The sync holds lock through its lines 6 to 9 only by the two lock tests without the skew (section Lock of the back end), either of which is enough. The testbench takes ``+max_cycles=80000`` for it, where the standard runs keep the watchdog of 50,000 cycles.

A second long run, ``broadcast_strong_echo``, needs 98,116 cycles. It is M/N at broadcast timing for 14 lines behind stress signal mn03 of seed 2029 (0.328 at 16.6 samples and 0.483 turn), with the writes of ``broadcast_echo`` and the programming that was tried for release 2.1, ``SYNC_LENGTH`` 61 and ``SLICE_HYSTERESIS`` 192, under which this signal locks: 48,384 ADC samples, 43 operations, 12,096 bb and 1,686 vid samples. The echo lowers the second part of every line sync (back end, section Echoes). The case writer fails unless lock comes within 12 lines and holds to the end with every locked line start within 4 samples of the line start of the echo-free signal under the same programming. With the programming of release 2.0, which the host uses, the case writer fails, since lock comes in line 6.04 on a late edge and is lost once, with 4 line starts 4.9 samples late. That miss is listed in row ``sync_strong_echo``, and the run keeps the block's path through the echoed syncs bit-exact against the model. The testbench takes ``+max_cycles=110000`` for it. ``make long-run`` runs both long runs on the RTL in Verilator.

``python3 model/gen_cases.py --fraction`` checks the averaging at a fractional line length in the model alone, over runs too long for the testbench. It passes when both targets below hold, and with ``--unaligned`` it feeds the trainer the captured samples without ``u_interp`` for comparison, which fails. ``--echo`` adds the echo of ``overmod_bg`` (0.25 at 9 samples in antiphase) to every scene of the check.

* The scene of ``averaging`` without sound runs for 24 fields with a test-line window of 96 fitted words. The aligned capture of a window is x at the times of its words, formed from the model's x by ideal band-limited interpolation, which is what an ADC clock locked to the line would sample. For each run of 4 consecutive test-line windows from the second field start with lock, the 5 MHz packet (words 161 to 171, after the B/G traps) of the sum of the words is compared with the sum of the packets of the aligned captures. The figure therefore holds the interpolator's own error as well as the spread of the latched phases. The target is at most 0.2 dB of loss.
* B/G with a line of 128 samples and fields of 5 lines is trained for 80 fields (averages of 4 fields, MU_SHIFT 6) at capture phases of 0, 1/4, 1/2 and 3/4 sample, which are scene starts of 0 to 3 ADC samples, against one reference taken at the line phase. The delay of each trained set is the slope of its phase from 0.25 to 3 MHz. The target is a spread of at most 1/8 sample.

.. list-table:: Fractional averaging in the model (``python3 model/gen_cases.py --fraction``, commit 17fb4f0)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - With ``u_interp``
     - Captures added as sampled (``--unaligned``)
   * - Latched line phase against the true line position, peak to peak
     - 0.125 samples
     - 0.125 samples
   * - Worst 5 MHz level of a four-field average against aligned captures
     - -0.07 dB (17 averages)
     - -2.04 dB (17 averages)
   * - Trained delay at capture phases 0, 1/4, 1/2, 3/4
     - 3.607, 3.644, 3.694, 3.676
     - 3.606, 3.365, 3.250, 3.198
   * - Spread of the trained delay
     - 0.087 samples
     - 0.407 samples
   * - Result
     - passes
     - fails

Both columns come from the merged design, with the measured slicing level and its step of 1/32 with lock, and each of the eight training runs completes 18 passes. With ``u_interp`` the trained sets lie 0.31 to 0.39 samples ahead of the starting cursor whatever the capture phase. Without it the offset grows with the capture phase, from 0.39 to 0.80 samples. With ``--echo`` the check failed at 5 MHz on that design (-0.54 dB, latched-phase spread 0.500 samples), while the trained-delay spread of 0.040 samples passed. The Slicing level section of the back end gives the cause. With the line loop steered from the mid-point of the line sync (commit 5bd77b0) it passes: -0.10 dB, latched-phase spread 0.219 samples, trained-delay spread 0.043 samples.

``python3 model/echo_check.py`` checks in the model alone that repeated passes cancel the echo of ``multipath_train``, as given in the trainer section under Echo cancellation. At commit 17fb4f0 pass 16 ended 1.5 dB above its optimum, within the 2 dB target, but the check failed its alignment condition. At commit 5bd77b0 it passes, with pass 16 at +1.8 dB and the first words within 0.094 and 0.156 samples.

Both model checks train with one set of recommended settings: MU_SHIFT 5, MU_FINAL 12, STEP_PASSES 1 (a step every two passes), SWEEPS 3 (four sweeps), two-field averages, LOCK_FIELDS 2, LEAK_SHIFT 2 and MAIN_TAP 4, with windows of 36 (sync tip) and 128 (test line) fitted samples.

``python3 model/gen_cases.py --settle`` runs the model alone over 100 B/G fields, which is too long for the testbench. The IF amplitude follows ``agc_gain``, the test-line part of the reference is 2% above the transmitted test line, and training runs continuously with auto-apply and the recommended settings. The main tap of set 0 is read at the first ADC sample of every field, and its settled value is the mean over fields 50 to 99. The check passes when more than one pass per 8 fields completes, ``agc_gain`` moves by at most 8 steps over the last 25 fields, the main tap stays within 1% of its settled value from field 50 on at the latest, and the means over fields 50 to 74 and 75 to 99 differ by less than 0.5% of it. The last condition fails a steady ramp of 2% per 100 fields or more, which could otherwise stay inside the band. A pass of four sweeps takes about five fields, and it starts at the next completed average, so 16 passes complete in 100 fields. ``--training KEY=VALUE``, ``--tip-length``, ``--test-length`` and ``--ratio`` change the settings. The figures below come from the check at commit 17fb4f0, with ``--ratio 1.00`` and ``--training leak_shift=0`` where the row says so. The last two rows use the former settings (MU_SHIFT 7 on every pass, one sweep, one-field averages, LOCK_FIELDS 1, windows of 8 and 40, that is ``--training mu_shift=7 mu_final=0 step_passes=1 sweeps=1 average=0 lock_fields=1 --tip-length 8 --test-length 40``), with 98 passes.

.. list-table:: Main tap settling over 100 fields
   :header-rows: 1
   :widths: 14 10 8 16 10 12 12 18

   * - Settings
     - LEAK_SHIFT
     - Ratio
     - Main tap, fields 50 to 99
     - Settled value
     - Largest distance from it
     - Quarter means apart
     - Result
   * - recommended
     - 2
     - 1.02
     - 4,744 to 4,785
     - 4,772
     - 0.59%
     - 0.36%
     - passes, inside 1% from field 42
   * - recommended
     - 2
     - 1.00
     - 4,669 to 4,706
     - 4,697
     - 0.60%
     - 0.34%
     - passes, inside 1% from field 42
   * - recommended
     - 0
     - 1.02
     - 4,797 to 4,821
     - 4,812
     - 0.31%
     - 0.11%
     - passes, inside 1% from field 36
   * - former
     - 2
     - 1.02
     - 4,192 to 4,253
     - 4,217
     - 0.85%
     - 0.20%
     - passes, inside 1% from field 6
   * - former
     - 0
     - 1.02
     - 4,646 to 4,756
     - 4,701
     - 1.17%
     - 0.89%
     - fails, inside 1% only from field 96

In every row ``agc_gain`` stays between 494 and 500 over the last 25 fields. With the recommended settings the main tap settles without leakage too, and at this commit more tightly than with it (0.31% against 0.59% from the settled value, quarter means 0.11% against 0.36% apart). With the former settings leakage is still needed, because without it the quarter means lie 0.89% apart and the main tap stays outside the band until field 96. With the recommended windows the settled main tap lies 15% to 17% above unity, against 3% with the former ones and leakage.

Mutants
-------

The mutant check of the whole sign-off run on the working build of commit 89bceca leaves two survivors on the RTL of release 2.2, the same two as on release 2.0. The first changes no port in the functional mode, where ``scan_en`` and ``test_mode`` are low. The second does change ports in that mode, but only through a bank-1 average of more than one field. No top-level run adds a field into bank 1, because ``averaging`` is the only run with such averages and its four-field average is in bank 0. The trainer's unit bench kills the second mutant. The sign-off check runs only the top-level bench, so it still lists both, and the design is not changed for either. The figures of the scratch runs in the table below come from the RTL of release 2.0 (commit a5a40ff).

The earlier survivors on ``u_sync.phase_old_q`` and ``u_hb1.center_i_q`` are not drawn on this RTL. The center copy of ``u_hb1`` now loads on the even-line gate, so it has no load condition of its own. The store mutant (``train_read_i`` stuck at 1) is not drawn either, and its check stays in the trainer's unit bench.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 24 76

   * - Mutant
     - Effect and test
   * - ``u_trap.valid_q`` without its reset
     - No port changes. The core reset is asserted through the two flops of its synchronizer, so it falls just after a clock edge. At the next edge ``valid_q`` loads ``y_valid`` of ``u_eq``, a flop on the free-running clock that the same reset already holds low. The biquads take ``valid_q`` only into their step registers, which are on the free-running clock and held by the same reset, so they see no edge out of reset before ``valid_q`` is low. Only a core reset pulse between two edges in test mode, where the synchronizer is bypassed, would show it, and the testbench leaves test mode after its first reset.
   * - ``cap_read`` stuck at 0 in ``cap_read || cap_write`` of ``u_trn.cap_bank_go[1]`` (``rtl/vif_trn.sv``)
     - The mutant is on the bank-1 copy of the condition alone. In the read cycle of a capture read-add-write into bank 1, the bank is then not enabled and the trainer's bank-1 read register is not loaded. The write still comes in its slot, with the capture word added to whatever that register holds (0 after reset, otherwise the last word the pass read from bank 1). The first field of an average writes the word unchanged, so only averages of 2 or 4 fields in bank 1 differ, and the write and every other access keep their cycles. A host read of such an average then changes ``host_rdata``, and a pass that trains from it works on other sums. In a scratch copy of ``averaging`` with AVERAGE at 2 fields for the second average and host reads of bank-1 words 512 to 527 at the end, the lockstep bench against release 1.3 passes on the tree and fails on the mutant at clk_core cycle 45,877 on ``host_rdata``. The trainer's unit bench follows both banks from the writes at their SRAM ports and checks every capture word that the trainer accepts, with the bank and first-field flag that it takes. The word must be read from its bank word and written back as the saturating sum, or unchanged in the first field of an average. It passes on the tree with 3,954 capture words checked, and fails on a copy of the RTL with the mutant from cycle 14,857, where every capture word of bank 1 is written without its read (2,014 errors).

Case files
----------

Every file in a case directory is read with ``$readmemh`` and begins with a ``// generated by`` comment line. Words are hexadecimal, one per line.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Words
   * - ``counts.hex``
     - number of ADC samples, host operations, bb samples, vid samples and agc values
   * - ``adc.hex``
     - one 12-bit two's-complement sample per word
   * - ``ops.hex``
     - four words per operation: ADC sample index, kind, address, data
   * - ``bb.hex``
     - one word per ``bb_valid``, ``{bb_i, bb_q}`` (28 bits)
   * - ``vid.hex``
     - one word per ``vid_valid``, ``{vid_hs, vid_vs, vid_data}`` (14 bits)
   * - ``agc.hex``
     - the value of ``agc_gain`` after each change

The testbench drives the samples on ``adc_valid`` every second cycle. An operation with index k starts once samples 0 to k - 1 have been driven and the operation before it has finished. The stream holds before sample 0, and before sample k when a core reset has index k, until every operation up to index k has finished and the core has been out of reset for 8 cycles. Before a core reset the testbench waits until no ``bb_valid`` or ``vid_valid`` has come for 128 cycles. The ``agc_gain`` stream starts from the value held when the first reset ends, which is 512. At the start the testbench raises both reset nets for a moment through the test-mode bypass and then asserts them, so that each falls once after time zero. A two-state simulator starts these nets at 0, and without that falling edge the flops on gated clocks with an asynchronous reset keep their start values. Before either clock has an edge, the testbench checks that every output already shows its reset value.

The host domain leaves reset at the second clk_host edge after ``rst_host_n`` rises, and ``host_irq`` then takes two synchronizer flops and its own flop. After every host reset the testbench checks that ``host_irq`` stays low up to the fifth clk_host edge after the pin rises and, if it was high when the reset began, that it is high again at that edge.

.. list-table:: Operation kinds
   :header-rows: 1
   :widths: 10 22 68

   * - Kind
     - Operation
     - Address and data
   * - 0
     - write
     - register address and the word written
   * - 1
     - read and compare
     - register address and the expected ``host_rdata``
   * - 2
     - core reset pulse
     - address 0. Data bits [15:0] give the length in clk_core cycles (0 means 16) and bits [31:24] a delay (0 means 4 cycles).
   * - 3
     - host reset pulse
     - address 0. Data bits [15:0] give the length in clk_host cycles (0 means 4) and bits [31:24] a delay (0 means 2 cycles).
   * - 4
     - wait for ``host_irq``
     - zero

A reset normally starts after the operation before it has finished, and the next operation starts in the first clk_host cycle after the reset ends. Data bit 16 starts the next operation while the reset is still asserted. Data bit 17 starts the next operation first and asserts the reset the delay after its request rises. An operation cut by a host reset in this way is abandoned unchecked, and the model leaves it out.
