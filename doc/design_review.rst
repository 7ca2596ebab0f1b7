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
   * - E1
     - The echo check trained 16 times over one stored capture, which the trainer never does, since every pass starts from a new average. With a new average per pass, passes 14 to 16 ended 7 dB above the optimum.
     - high
     - The check now records 16 passes of live training and measures each set on its own average. With the first line at ADC sample 0, ``u_sync`` captures successive fields a sample apart now and then (the line phase sits at a sample boundary), and pass 16 ends 6.2 dB above its optimum. With the first line 3 ADC samples later every average is captured at one line phase and pass 16 ends 0.7 dB above it. The check fails when the averages are not captured at one line phase.
     - ``python3 model/echo_check.py`` (passes). ``python3 model/echo_check.py --line-start 0`` fails and stays a listed miss until captures are resampled to one line phase (R2).
   * - E2
     - A pull of the main tap towards unity that runs in the first loop of every window would run eight times per pass with four sweeps, and on the 14-bit coefficient without its guard bits.
     - high
     - The design has no such pull. The trainer section requires any other change of a set within a pass to act on the coefficient with its guard bits and once per pass, not per sweep or window.
     - ``python3 model/echo_check.py``, to be run again on any design that adds such a change. Not run with one.
   * - E3
     - The codes of SWEEPS and STEP_PASSES were not given, so a bench and the RTL could read a field of 0 as no LMS sweep, and STEP_PASSES 2 as two or four passes per step.
     - medium
     - The register tables give SWEEPS n as n + 1 sweeps and STEP_PASSES n as 2\ :sup:`n` passes, and the text and the settings use them.
     - Trainer unit bench (SCHEDULE written and read back, a pass with two sweeps, a step every pass). Run ``echo_passes``.
   * - E4
     - "A write of CONTROL" restarted the schedule, but CONTROL is the global register at 0x001, which the trainer cannot see.
     - medium
     - The restart is by a write of address 0x030 or 0x037, in the trainer section and the interface.
     - Trainer unit bench (writes of 0x030 and 0x037 between passes, PASS_SHIFT read every field).
   * - E5
     - The back end did not say what a capture window does when its start line comes again while it is open, which the first locked field of the multipath signal does.
     - medium
     - The back end now states the arming rule that the model and RTL follow: an open window runs to its end and opens again from word 0 if its line is armed again. The case writer takes the reference from the last capture of each word.
     - Run ``multipath_train`` (first locked field) and ``python3 model/echo_check.py``, which uses LOCK_FIELDS 2 to skip that field.
   * - E6
     - The trainer section stepped the schedule in cycle S + D - 1 and the interface at PASS_DONE, one cycle later, so a restart in cycle S + D had two outcomes.
     - low
     - Both documents give cycle S + D - 1. A restart in that cycle wins, and one later comes after the step.
     - Trainer unit bench, which reads PASS_SHIFT every field and compares it with the model. No run places a restart in the cycle of a pass end.
   * - E7
     - The cancellation range rested on an unconstrained optimum that can use taps beyond 2, on one-field averages, skipped some delays, and had no trained figure at its corners.
     - low
     - The range table now gives the optimum with the taps bounded to the coefficient range next to the free one, for delays -4 to 20. It stays on one-field captures, because the optimum of a two-field average moves from average to average (23 to 48 rms in the check) by more than most echoes change it. Within the stated range the largest tap is 1.7 and both optima agree. Trained at the corners of the range, pass 16 ends 0.5 to 8.9 dB above its optimum, with the averages at two line phases as in E1.
     - ``python3 model/echo_check.py --range``, and the check with ``--echo-gain`` and ``--echo-delay`` (fails at three corners, listed with E1).
   * - E8
     - Run ``echo_passes`` had no size and no stated sync-tip window.
     - low
     - Its row is in the run sizes table (45,458 cycles), and its windows are given.
     - Run ``echo_passes`` on the RTL.
