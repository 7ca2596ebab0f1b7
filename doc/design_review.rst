Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and fixed as the table states. Findings F1 to F10 came from the first review and R1 to R4 from a second one. Each row gives the failing case, the fix and the run or test that covers it. Top-bench runs are the cases in ``tests/cases``, and unit benches are in ``tb/units``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - B/G with the 5.5 MHz sound carrier present. The reference holds no carrier, so sign-error LMS cuts the equalizer response at 5.5 MHz by about 20 dB and the audio demodulator loses its carrier.
     - high
     - The trainer runs the standard's trap biquads over each captured window before the LMS, and the reference is loaded as trapped video.
     - In runs ``bg``, ``dk``, ``i``, ``l``, ``mn``, ``overmod_bg`` and ``multipath_train`` the sound carriers are on, a pass completes and its set is applied. The case writer fails if the first sound carrier in bb drops by 3 dB or more once the trained set is loaded. With the pre-pass switched off, the check fails in ``bg``, where the carrier drops by about 10 dB.
   * - F2
     - AGC and capture windows worked on equalized video, so the gain loop and the LMS had no joint fixed point, and a trained delay moved the windows.
     - high
     - ``u_sync`` and ``u_agc`` work on low-passed Re(x) ahead of the equalizer. The Farrow takes the line phase through a FIFO that absorbs the equalizer and trap latency.
     - Every top-bench run compares each ``agc_gain`` change and every video sample. The model check ``model/gen_cases.py --settle`` trains for 40 fields with the IF gain following ``agc_gain`` and the test line 2% off the reference. The gain settles within 4 steps, and the main tap stays bounded but drifts slowly, so its settling is not shown.
   * - F3
     - A pass took every store cycle, a load burst and the host competed for the same port, and a set change during a pass sent the remaining updates into the new channel's set.
     - high
     - Load bursts are uninterrupted and start from a frame boundary. Store priority is load, host, trainer. The pass latches its set, and a set, standard or lock change stops it and skips auto-apply.
     - Run ``channel_change`` writes ACTIVE_SET in mid-pass with store traffic, compares bb bit for bit and reads the new set back unchanged.
   * - F4
     - Halfbands centred on the carrier needed 100 or more taps, and the cell estimate left out the cost of multipliers without full-adder cells.
     - high
     - The NCO centres the channel (carrier plus 2.625 MHz), the halfbands pass only +-4.3 MHz, ``u_rot`` turns the carrier to 0 Hz, and the estimate was raised.
     - Front-end unit bench and the filter derivation in the front-end section. The first synthesis counts go into the sizes table of the specification.
   * - F5
     - A core reset just after a window write cleared the pointer before the host saw done, so the repeated access wrote a word the host never addressed.
     - high
     - Window select and pointer live in the clk_host domain and travel with each request. The core read-data register has no reset.
     - Run ``resets`` places core resets during and right after a reference-memory write burst and reads every word back.
   * - F6
     - The first EQ_TAPS - 1 samples of a window took their history from another window or from words never written.
     - medium
     - Each window starts with a lead-in of EQ_TAPS - 1 samples plus the trap settling length, and the pass fits only samples whose history lies in the window.
     - Run ``multipath_train`` starts from banks never written, and in run ``averaging`` the second pass trains from bank 1, which its own average of two fields writes first. The model stops with an error when a capture or a pass reads a word that was never written.
   * - F7
     - A host reset dropped a slow read, and the done of that read acknowledged the next request, which was never performed.
     - medium
     - Done is raised only for a request that stayed high throughout, and the core waits for the request to fall before it goes idle.
     - Run ``resets`` has a host reset during a store read and an access in the first cycle after release. In run ``multipath_train`` a host reset comes while ``host_irq`` is high, and the testbench checks that ``host_irq`` returns at the fifth clk_host edge after ``rst_host_n`` rises and not before. Host unit bench.
   * - F8
     - With shortened fields a pass outlasted the next average, and the bank swap during a pass was undefined.
     - medium
     - Banks swap only when no pass runs. An average that ends during a pass is discarded and counted.
     - In run ``workload`` a 64-sample test window makes the pass longer than a field, and the discard counter is read back. Trainer unit bench.
   * - F9
     - The lane-sum stage (two saturating adds, rounding and saturation) did not fit the 7.7 ns left per stage.
     - medium
     - One saturating add per stage, and the final rounding in a stage of its own.
     - Placed slow-corner timing with scan, clock gates, OCV and uncertainty: +0.793 ns worst setup slack in func mode at the frozen outline (record ``runs/placement_16_taps.rst``), with the lane-sum tree off the worst paths. Whole sign-off: setup slack positive in both modes at both corners.
   * - F10
     - An asynchronous core reset during a write could move the SRAM wrapper's address flops inside the macro's setup window.
     - low
     - Only the wrapper's enable flops are reset.
     - Run ``resets`` reads the memory contents back after each core reset.
   * - R1
     - The detector Q sign(I) is also stable half a turn off, which leaves Re(x) negated and the sync pointing the wrong way.
     - high
     - ``u_cpll`` sums Re(x) over a fixed number of x samples and toggles ``invert`` when the sum is negative, and ``u_rot`` then adds half a turn.
     - Runs ``dk``, ``l`` and ``mn`` start with the carrier more than a quarter turn off and run ``averaging`` half a turn off. The polarity check toggles the half turn once in each, and each run reads the toggle count back from CPLL_STATUS. Runs ``bg`` and ``i`` read back no toggle. Front-end unit bench case ``invert``.
   * - R2
     - The ADC clock is not line-locked, so field averaging adds captures taken at different fractional sample positions and smears the test line.
     - medium
     - Not built yet. The rule is that captures of one average must be taken at the same fractional line phase, or be resampled to it, before they are added.
     - Planned run with a fractional line length (for example 128.25 x samples) that checks the averaged test line against the model. Not written yet.
   * - R3
     - A reset during a host access could write the wrong memory word: a core reset repeated an acknowledged write at the advanced pointer, and a host reset cleared the pointer while the synchronized request was still high.
     - high
     - ``u_host`` copies select and pointer into unreset capture flops with each request, holds ``host_ack`` until the request falls and advances the pointer once per request.
     - Run ``resets`` and the host unit bench.
   * - R4
     - An asynchronous core reset changed the SRAM enables between clock edges.
     - medium
     - Outside test mode the core reset is asserted and released through two clk_core flops.
     - Run ``resets`` (core reset pulses at any cycle) and the four-state check ``tb/xcheck_tb.sv``.
   * - S1
     - The sync change's own 60-signal stress run, with echoes of 0.2 to 0.33 at 16 to 20 samples, failed two signals inside the stated range (l05, L at c = -0.28, and mn11, M/N at c = -0.22), although the gap count predicts both.
     - high
     - l05 came from a tip sample at a fixed line position that an edge on picture content had misplaced. The tip level is now the line's extreme, which needs no line timing. mn11 still fails: its edges move by up to 5 samples over the first 13 lines and lock comes after 13.5 lines, then its carrier loop slips for five lines. The range is given as the design range, and the miss stays in the open items.
     - ``model/sync_stress.py``: 59 of 60 signals lock (29 with the fixed level).
   * - S2
     - The black level is the extreme of the picture, so under an echo with c < 0 it changes with the picture, and the crossing moves by up to 2.9 samples between lines, against the 1/8 sample that field averaging needs.
     - high
     - Holds, not fixed. A black level from the back porch alone would not move, but it lies below black after white and would close the gap at c = -0.21, short of the range. The extreme is kept, and the specification states the movement. The line loop takes a quarter of each edge's error.
     - None yet. The line-start spread of the stress run is not checked against the averaging need.
   * - S3
     - In broadcast vertical intervals the equalizing and broad pulses stand in the black window without a run of half a line, so the black level took the tip level and lock could drop every field. The broad-pulse rule of half a line never fires on 625-line or 525-line broad pulses, so ``field_start_o`` never comes on broadcast signals.
     - high
     - A window sample that belongs to a tip run of ``SYNC_WIDTH`` or more leaves the black level alone. The broad-pulse threshold belongs to the base plan and is left as it is.
     - ``model/sync_stress.py`` with three broad-pulse lines per field. Equalizing pulses are not synthesized.
   * - S4
     - A tip sample at ``SLICE_TIP`` = 10 lay 10 to 11 samples after the crossing and met the echo's step at d = 16.
     - medium
     - The tip sample is gone. The tip level is the extreme of the whole line.
     - ``model/sync_stress.py`` (d from 16 samples).
   * - S5
     - The interface document lacked the new register and the old meaning of ``SLICE_LEVEL``, and no run wrote it.
     - medium
     - Both register rows are in the interface document (``SLICE_BLACK`` at 0x04F), and the Test cases section gives the slicer settings that every run writes.
     - Every top-level run and the back-end unit bench write and read back 0x04F.
   * - S6
     - The crossing fraction of the averaging change refers to ``SLICE_LEVEL``, so merged as written it would use the register, not the level in force.
     - medium
     - Every rule that refers to the slicing level uses the level in force at that sample. The averaging change takes its crossing against it.
     - Checked after the merge of the averaging change.
   * - S7
     - The sample from which a new level applies, and the levels after a core reset, were not given.
     - low
     - New levels apply from the sample after the line start that produced them. A core reset sets both to 4096.
     - Back-end unit bench, which compares every slicer decision with the model.
