=====================
vif_demod interface
=====================

vif_demod takes 12-bit IF samples from the ADC and delivers equalized baseband, line-locked composite video and the IF gain. A host reads and writes its registers, and reaches its four memories, through a four-phase request and acknowledge port. The sample ports and almost all of the logic run on ``clk_core`` (108 MHz). The register port runs on ``clk_host`` (50 MHz), which is asynchronous to ``clk_core``. Each domain has its own reset.

The structure and the arithmetic behind these ports are in the specification.

Ports
=====

Every input port goes straight into a flop, and every output port is driven by a flop.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 9.259 ns
   * - ``rst_core_n``
     - in
     - 1
     - clk_core
     - Core reset, active low
   * - ``clk_host``
     - in
     - 1
     -
     - Register port clock, 20.0 ns
   * - ``rst_host_n``
     - in
     - 1
     - clk_host
     - Register port reset, active low
   * - ``adc_data``
     - in
     - 12
     - clk_core
     - IF sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - clk_core
     - ``adc_data`` holds a sample, high every second cycle
   * - ``agc_gain``
     - out
     - 10
     - clk_core
     - IF amplifier gain, unsigned, 0 lowest
   * - ``bb_i``, ``bb_q``
     - out
     - 14
     - clk_core
     - Equalized baseband y, two's complement
   * - ``bb_valid``
     - out
     - 1
     - clk_core
     - One-cycle pulse with each y sample, every 8 cycles
   * - ``vid_data``
     - out
     - 12
     - clk_core
     - Composite video, two's complement, higher is whiter
   * - ``vid_valid``
     - out
     - 1
     - clk_core
     - One-cycle pulse with each video sample
   * - ``vid_hs``, ``vid_vs``
     - out
     - 1
     - clk_core
     - First sample of a line, and first sample of line 0, valid with ``vid_valid``
   * - ``host_req``
     - in
     - 1
     - clk_host
     - Request
   * - ``host_we``
     - in
     - 1
     - clk_host
     - Write when high, read when low
   * - ``host_addr``
     - in
     - 10
     - clk_host
     - Word address
   * - ``host_wdata``
     - in
     - 32
     - clk_host
     - Write data
   * - ``host_ack``
     - out
     - 1
     - clk_host
     - Acknowledge
   * - ``host_rdata``
     - out
     - 32
     - clk_host
     - Read data
   * - ``host_irq``
     - out
     - 1
     - clk_host
     - Interrupt, a level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode. It is also the test enable of every clock gate, so that every flop shifts
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, low in functional mode. Each reset pin then drives its domain directly.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs, tied low in the RTL

Sample streams
==============

The ADC drives ``adc_valid`` high in every second ``clk_core`` cycle. A valid in the cycle right after an accepted sample is a protocol error. That sample is dropped and STATUS.ADC_ERROR is set. In a run of three valids the first and the third are accepted.

``bb_i`` and ``bb_q`` hold one y sample in the cycle of ``bb_valid``. With a continuous ADC stream ``bb_valid`` comes exactly every 8 cycles. ``vid_data``, ``vid_hs`` and ``vid_vs`` are read in the cycle of ``vid_valid``. The number of video samples per line is the register OUT_SAMPLES. ``agc_gain`` changes at most once per line, or when the host writes AGC_GAIN, and holds its value in between.

The values on these ports are defined bit for bit by the reference model (``model/vif/top.py``), from the ADC samples and the host operations. A register that shapes the sample path is changed only while no ADC samples flow, except ACTIVE_SET, which takes effect at the next field start, NCO_BASE, which retunes the carrier, and the trainer's registers, which are latched when an average or a pass starts. The outputs of the samples before a gap end with a ``vid_valid`` at most 76 ``clk_core`` cycles after the last ``adc_valid`` (77 with ``EQ_TAPS`` of 32). A register write that the core performs 73 cycles or more after that ``adc_valid`` (74) reaches none of them. At the nominal clocks the core performs a write 5 to 8 cycles after ``host_req`` rises.

Register port
=============

Transfers
---------

A transfer is a four-phase handshake:

#. The host drives ``host_we``, ``host_addr`` and, for a write, ``host_wdata``, and raises ``host_req``.
#. The block performs the access and raises ``host_ack``. After a read, ``host_rdata`` holds the word from the cycle in which ``host_ack`` rises.
#. The host drops ``host_req``.
#. The block drops ``host_ack``.

The host must hold ``host_we``, ``host_addr`` and ``host_wdata`` from the rise of ``host_req`` until ``host_ack`` rises, and must not raise ``host_req`` again until ``host_ack`` has fallen. It may raise the next request in the first cycle after that. ``host_rdata`` keeps the last word read until the next read is acknowledged, and a write leaves it unchanged. Reads have no side effects.

Every access is served by the core, including those to the window select and pointer. An access is acknowledged about 150 ns after its request at the nominal clocks. A window access also waits for its memory slot, at most ``EQ_TAPS`` + 13 ``clk_core`` cycles, whether or not ADC samples flow. The register port section of the specification gives the exact latency.

Interrupt
---------

``host_irq`` is high while CONTROL.IRQ_ENABLE is set and a STATUS bit is set whose IRQ_MASK bit is set. It follows a change in the core within four ``clk_host`` cycles. The host clears the cause by writing 1 to the STATUS bit.

Register map
============

Registers are 32-bit words at word addresses. Unused bits and unused addresses read as 0, and writes to them and to read-only registers are ignored. Every access to an unmapped address is acknowledged normally. A read of it returns 0.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Range
     - Owner
     - Contents
   * - 0x000 to 0x00F
     - ``u_regs``
     - Identity, control, standard, active set, status and interrupt
   * - 0x010 to 0x01F
     - ``u_cpll``
     - NCO base frequency and carrier loop
   * - 0x020 to 0x02F
     - ``u_eq``
     - None, reads 0
   * - 0x030 to 0x03F
     - ``u_trn``
     - Trainer and coefficient store
   * - 0x040 to 0x05F
     - ``u_sync``, ``u_agc``, ``u_farrow``
     - Line timing, capture windows, AGC and video output
   * - 0x060 to 0x0FF
     - none
     - Unmapped
   * - 0x100 to 0x102
     - ``u_host``, ``u_trn``
     - Memory window
   * - 0x103 to 0x3FF
     - none
     - Unmapped

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 10 8 32

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x000
     - ID
     - [31:0]
     - 0x56494601
     - RO
     - Identity of the block
   * - 0x001
     - CONTROL.IRQ_ENABLE
     - [0]
     - 0
     - RW
     - Lets a pending cause raise ``host_irq``
   * - 0x002
     - STANDARD
     - [2:0]
     - 0
     - RW
     - 0 B/G, 1 D/K, 2 I, 3 L, 4 M/N. A write of 5 to 7 is ignored and pulses nothing.
   * - 0x003
     - ACTIVE_SET
     - [3:0]
     - 0
     - RW
     - Coefficient set of the equalizer, loaded at the next field start
   * - 0x004
     - STATUS.ADC_ERROR
     - [0]
     - 0
     - W1C
     - ``adc_valid`` was high in the cycle right after an accepted sample
   * - 0x004
     - STATUS.PASS_DONE
     - [1]
     - 0
     - W1C
     - A training pass completed
   * - 0x005
     - IRQ_MASK
     - [1:0]
     - 0
     - RW
     - STATUS bits that can raise ``host_irq``
   * - 0x006
     - IRQ.PENDING
     - [1:0]
     - 0
     - RO
     - STATUS and IRQ_MASK
   * - 0x006
     - IRQ.LINE
     - [2]
     - 0
     - RO
     - The level sent to ``host_irq``

A write of STANDARD (with a valid code) or of ACTIVE_SET stops a running training pass, even when the value does not change. A STATUS event in the same cycle as a write that clears its bit leaves the bit set.

Front end
---------

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 10 8 32

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x010
     - NCO_BASE
     - [31:0]
     - 0
     - RW
     - base frequency word, two's complement
   * - 0x011
     - CPLL_CTRL.LOOP_EN
     - [0]
     - 0
     - RW
     - closes the loop, and 0 clears the integrator and the invert state
   * - 0x011
     - CPLL_CTRL.POL_EN
     - [1]
     - 0
     - RW
     - enables the polarity check
   * - 0x011
     - CPLL_CTRL.KP_SHIFT
     - [7:4]
     - 12
     - RW
     - proportional gain 2^KP_SHIFT
   * - 0x011
     - CPLL_CTRL.KI_SHIFT
     - [11:8]
     - 6
     - RW
     - integral gain 2^KI_SHIFT
   * - 0x011
     - CPLL_CTRL.POL_LOG2
     - [19:16]
     - 13
     - RW
     - polarity interval of 2^POL_LOG2 x samples
   * - 0x012
     - ENV_FLOOR
     - [14:0]
     - 0
     - RW
     - envelope floor, compared with ``abs(I) + abs(Q)`` of x (0 never holds the loop), and the level below which a sample's signed I makes it weak, so that it steers the loop at a sixteenth of the gain (above 8191 every sample that is not held is weak)
   * - 0x013
     - NCO_FREQ
     - [31:0]
     - 0
     - RO
     - current frequency word ``freq_q``
   * - 0x014
     - CPLL_STATUS.INVERT
     - [0]
     - 0
     - RO
     - half a turn is added in the rotator
   * - 0x014
     - CPLL_STATUS.BELOW_FLOOR
     - [1]
     - 0
     - RO
     - the last x sample was below the envelope floor
   * - 0x014
     - CPLL_STATUS.POL_FLIPS
     - [15:8]
     - 0
     - RO
     - number of polarity toggles since reset, wrapping

Equalizer
---------

The equalizer has no registers. 0x020 to 0x02F read as 0.

Trainer and store
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 10 8 32

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x030
     - TRAIN_ENABLE
     - [0]
     - 0
     - RW
     - Capture and passes
   * - 0x030
     - AUTO_APPLY
     - [1]
     - 0
     - RW
     - Load a finished set whose number is still active
   * - 0x030
     - PREPASS_ENABLE
     - [2]
     - 1
     - RW
     - Run the traps over the windows before the LMS
   * - 0x030
     - AVERAGE
     - [5:4]
     - 0
     - RW
     - Fields per average: 0 for 1, 1 for 2, 2 and 3 for 4
   * - 0x030
     - MU_SHIFT
     - [11:8]
     - 6
     - RW
     - Step shift of the first pass of the schedule, mu = 2\ :sup:`-MU_SHIFT`
   * - 0x030
     - LOCK_FIELDS
     - [15:12]
     - 2
     - RW
     - Field starts in a row with lock, counting the one at which capture starts. 0 acts as 1.
   * - 0x031, 0x032
     - WINDOW0_START, WINDOW1_START
     - [9:0]
     - 0, 512
     - RW
     - First bank word of the window
   * - 0x031, 0x032
     - WINDOW0_LENGTH, WINDOW1_LENGTH
     - [26:16]
     - 0
     - RW
     - Words in the window, lead-in included
   * - 0x033
     - LEAD
     - [9:0]
     - 87
     - RW
     - Samples of each window that are not fitted (``EQ_TAPS`` - 1 + 72 at reset)
   * - 0x034
     - PASS_DONE
     - [0]
     - 0
     - W1C
     - Set when a pass completes. It is a bit of its own beside STATUS.PASS_DONE (0x004 bit 1). A completed pass sets both, and each is cleared only by a write to its own address.
   * - 0x034
     - PASS_ABORTED
     - [1]
     - 0
     - W1C
     - Set when a stopped pass is idle again
   * - 0x034
     - BUSY
     - [2]
     - 0
     - RO
     - A pass is pending or running. A stopped pass clears it when it is idle again.
   * - 0x034
     - CAPTURING
     - [3]
     - 0
     - RO
     - An average is in progress
   * - 0x034
     - CAPTURE_BANK
     - [4]
     - 0
     - RO
     - Bank that capture writes
   * - 0x034
     - LOAD_PENDING
     - [5]
     - 0
     - RO
     - A load waits for a field start
   * - 0x034
     - PASS_SET
     - [11:8]
     - 0
     - RO
     - Set latched by the last pass
   * - 0x035
     - PASSES, ABORTS
     - [15:0], [31:16]
     - 0
     - RO
     - Completed and stopped passes, wrapping. A stopped pass counts when it is idle again.
   * - 0x036
     - DISCARDS
     - [15:0]
     - 0
     - RO
     - Averages discarded because a pass was running
   * - 0x037
     - MU_FINAL
     - [3:0]
     - 0
     - RW
     - Step shift at which the step schedule stops
   * - 0x037
     - STEP_PASSES
     - [5:4]
     - 0
     - RW
     - A value n steps the schedule every 2\ :sup:`n` completed passes (1, 2, 4 or 8)
   * - 0x037
     - SWEEPS
     - [9:8]
     - 0
     - RW
     - A value n runs n + 1 LMS sweeps per pass (1 to 4)
   * - 0x037
     - PASS_SHIFT
     - [19:16]
     - 6
     - RO
     - Step shift of the next pass, MU_SHIFT plus the steps taken
   * - 0x03A
     - LEAK_SHIFT
     - [3:0]
     - 0
     - RW
     - Tap leakage 2\ :sup:`-(LEAK_SHIFT + G)` per pass, 0 for none
   * - 0x03A
     - MAIN_TAP
     - [12:8]
     - 4
     - RW
     - Tap that leaks towards 4096 + 0j, the others leak towards 0

Back end
--------

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 10 8 32

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x040
     - LINE_LENGTH
     - [9:0]
     - 864
     - RW
     - x samples per line, 64 to 1023
   * - 0x041
     - FIELD_LINES
     - [9:0]
     - 312
     - RW
     - Lines per field, 2 or more
   * - 0x042
     - SLICE_LEVEL
     - [13:0]
     - 4096
     - RW
     - Blanking level of the echo-free signal. A write sets the slicer's tip and black levels, signed
   * - 0x043
     - LOOP_GAIN
     - [3:0], [7:4]
     - 2, 14
     - RW
     - ``PHASE_SHIFT`` and ``FREQUENCY_SHIFT`` of the line loop
   * - 0x044
     - TIP_START
     - [9:0], [25:16]
     - 0, 0
     - RW
     - Start sample and start line of the sync-tip window
   * - 0x045
     - TIP_LENGTH
     - [8:0]
     - 64
     - RW
     - Samples of the sync-tip window after its lead-in
   * - 0x046
     - TEST_START
     - [9:0], [25:16]
     - 0, 1
     - RW
     - Start sample and start line of the test-line window
   * - 0x047
     - TEST_LENGTH
     - [8:0]
     - 64
     - RW
     - Samples of the test-line window after its lead-in
   * - 0x048
     - AGC_WINDOW
     - [9:0], [25:16]
     - 8, 16
     - RW
     - ``AGC_START`` and ``AGC_LENGTH`` in x samples
   * - 0x049
     - OUT_SAMPLES
     - [9:0]
     - 852
     - RW
     - Output samples per line
   * - 0x04A
     - SYNC_STATUS
     - [0], [25:16]
     - 0, 0
     - RO
     - Line lock and the current line number
   * - 0x04B
     - LINE_FREQUENCY
     - [31:0]
     - 0
     - RO
     - Frequency offset f, sign-extended, 2^-16 samples per sample
   * - 0x04C
     - OUT_STEP
     - [25:0]
     - 66459
     - RO
     - Output step s
   * - 0x04D
     - LEAD_IN
     - [9:0]
     - 87
     - RO
     - Lead-in of each window, ``EQ_TAPS`` - 1 + 72
   * - 0x04E
     - SLICE_HYSTERESIS
     - [12:0]
     - 128
     - RW
     - Slicer hysteresis in level steps, unsigned
   * - 0x04F
     - SLICE_BLACK
     - [9:0]
     - 70
     - RW
     - Start of the slicer's black window in x samples
   * - 0x050
     - AGC_CONTROL
     - [0], [1], [7:4]
     - 1, 0, 1
     - RW
     - Loop enable, peak-white mode, ``AGC_STEP``
   * - 0x051
     - AGC_TARGET
     - [13:0]
     - 6144
     - RW
     - Target level, signed
   * - 0x052
     - AGC_GAIN
     - [9:0]
     - 512
     - RW
     - Current gain. A write sets it.
   * - 0x053
     - SYNC_LENGTH
     - [9:0]
     - 63
     - RW
     - Nominal sync width W in x samples, from which pulses count as line syncs
   * - 0x058
     - VIDEO_OFFSET
     - [11:0]
     - 0
     - RW
     - Offset added to ``vid_data``, signed

Memory window
=============

The host reaches the four memories through three registers. The select and the pointer live in the ``clk_host`` domain. Each access to DATA reads or writes the word that the select and the pointer name, and then advances the pointer by one, from 1023 to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 10 8 32

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x100
     - WINDOW_SELECT
     - [1:0]
     - 0
     - RW
     - Memory, as in the table below
   * - 0x101
     - WINDOW_POINTER
     - [9:0]
     - 0
     - RW
     - Word of the next data access
   * - 0x102
     - WINDOW_DATA
     - [31:0]
     -
     - RW
     - The word at the pointer. The pointer advances after each read or write.

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 54

   * - Select
     - Memory
     - Words
     - Word format
   * - 0
     - Capture bank 0
     - 1024
     - [15:0] I sum, [31:16] Q sum, two's complement
   * - 1
     - Capture bank 1
     - 1024
     - As bank 0
   * - 2
     - Reference
     - 1024
     - [15:0] trapped reference video, two's complement. Bits 31:16 are not stored and read as 0.
   * - 3
     - Coefficient store
     - 512
     - Word set * 32 + tap. [13:0] coefficient I, [29:16] coefficient Q, 12 fraction bits. [15:14] and [31:30] are the guard bits of I and Q, two fraction bits below the coefficient that only the LMS update uses; write them as 0.

The store has 512 words, so it takes pointer bits 8:0 and pointer values 512 to 1023 reach the same words as 0 to 511. The memories are not cleared by any reset, and a word never written reads as an unknown value.

Where requests meet
===================

The block serves one host transfer at a time, so two host requests never overlap. The cases below are every place where a host access meets other activity on one address or resource, with the outcome or a statement that the order is free.

Host and trainer on a memory
----------------------------

Banks and the reference give the host one fixed slot in every 8 cycles. In the coefficient store the priority is load burst, then host, then trainer. The trainer's timing never depends on host traffic. Where the host and the trainer meet on one word, the outcome follows the order of their slots, which the host cannot see, so the order is free within these outcomes:

- A host write to a capture-bank word between the capture's read and write of that word is lost. At any other time it stands until the next capture of that word.
- A host write to a word of the set that a running pass has latched is lost if it falls between the pass's read and write of that tap. A host read of such a word returns its value before or after the current LMS loop.
- A host write to the pass bank's windows during the pre-pass has the same outcome as for the set.
- The reference is only read by the pass, so host reads and writes of it are always exact. A reference word written during a pass may be used by that pass or not.

Host and load burst on the store
--------------------------------

A load burst reads the active set right after a field start, eight taps in each of the following frames. The host gets no store slot while a lane is read and is served between lanes, so a host store access completes at most ``EQ_TAPS`` + 13 ``clk_core`` cycles after its request, also when the ADC stream stops in mid-burst. A host write to the set being loaded is loaded by this burst if its slot comes before the read of the lane that holds its tap. A lane read before the write keeps the former word, and the written tap reaches the equalizer only with the next load. With a continuous ADC stream the lanes follow each other without a gap, so the write then falls before the burst or after it. No burst runs away from a field start, so a host write to a set made well before a field start is always in the next load of that set.

ACTIVE_SET, STANDARD and training
---------------------------------

A write of ACTIVE_SET or STANDARD during a pass stops the pass. A pass that has not started yet ends without running. A running pass finishes the pre-pass sample or LMS loop in progress, with its writes, and starts no other. The stopped pass does not raise PASS_DONE, is not applied, and counts in ABORTS. The average in progress is discarded. A write of ACTIVE_SET requests a load of the new set at the next field start. With AUTO_APPLY set, a completed pass is loaded at the next field start only if its latched set is still ACTIVE_SET and it ran at a step shift of MU_FINAL or more.

The step schedule restarts (PASS_SHIFT returns to MU_SHIFT) on a write of ACTIVE_SET, STANDARD, or of address 0x030 or 0x037. A completed pass steps it one cycle before PASS_DONE is set. A restart in that cycle wins and the pass's step is lost, and a restart in any later cycle comes after the step. The host cannot place its write to the cycle, so where a restarting write meets the end of a pass the order is free. A write of 0x030 or 0x037 does not stop a running pass, which keeps the shift it latched.

Resets
======

No port accepts a transfer while the logic behind it is in reset. ``rst_core_n`` is taken into the core through two ``clk_core`` flops for assertion as well as release, and ``rst_host_n`` is asserted at once and released through two ``clk_host`` flops. The memories keep their contents through both resets.

Core reset alone
----------------

- Every core register returns to its reset value. ``bb_*`` and ``vid_*`` are zero and ``agc_gain`` is 512. STATUS is cleared, so ``host_irq`` falls.
- A training pass or capture in progress ends at the reset. A memory word that it was writing holds its old or its new value.
- ``adc_valid`` is ignored while the core is in reset.
- A host request made during the core reset waits and is acknowledged after release.
- An access in flight when the core reset arrives is either acknowledged with its data or performed again after release with the same result. A window write leaves its data in the word it addressed, and the pointer advances once. A register write may be undone by the reset, in which case the register holds its reset value. A read returns the value before the reset or after it.
- Window select and pointer keep their values.
- An access raised in the first ``clk_host`` cycle after ``rst_core_n`` rises is served normally.

Host reset alone
----------------

- ``host_ack``, ``host_rdata`` and ``host_irq`` are cleared, and so are the window select and pointer. ``host_irq`` shows the core's interrupt level again four ``clk_host`` cycles after release.
- A transfer in progress is dropped and is not acknowledged. A dropped write may have been performed or not. If it was, it wrote the word it addressed with its data, never a word at the cleared select and pointer.
- An access raised in the first ``clk_host`` cycle after ``rst_host_n`` rises is served normally and acknowledged by its own completion, never by a done left from the dropped access.
- The core keeps running. Samples, training, load bursts and the core registers are not affected.
