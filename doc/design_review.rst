Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and fixed as the table states. Findings F1 to F10 came from the first review and R1 to R4 from a second one. A1 to A6, G1 to G7, E1 to E8, S1 to S7 and FP1 to FP4 came from a third review, which had the requirements and the changed specification sections for field averaging at fractional sample positions, AGC and equalizer settling, echo cancellation over repeated passes, sync lock with strong echoes, and the revised region plan, and reported before any RTL of these changes was committed. L1 to L3 came from a fourth review, which had the requirements and the changed Lock section (a bound of 3 samples before lock) before its RTL was written. M1 to M8 came from two further reviews of the mid-point line loop, one of its first form and one of its refinement, each with the requirements and the changed sections of the sync, and each reported before any RTL of the loop was written. D1 to D9 came from a review of the decoupling and spare cells of release 1.2, which had the changed floorplan and integration sections, the flow scripts and the first layout with both, and reported before the layout was signed off. C1 to C11 came from two reviews of the carrier loop's detector for release 1.3, each with the changed front-end sections and the model of the change, the first of its first form (a hold on a negative in-phase part) and the second of its revision (weak samples at a sixteenth of the gain), and both reported before the RTL of the change was written. Each row gives the failing case, the fix and the run or test that covers it. Top-bench runs are the cases in ``tests/cases``, and unit benches are in ``tb/units``.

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
     - ``u_sync`` and ``u_agc`` work on low-passed Re(x) ahead of the equalizer. The Farrow takes the line phase through a FIFO that absorbs the equalizer and trap latency. The main tap still wandered under continuous training, because sign-error LMS has no restoring force along a family of sets that fit the windows about equally well. The trainer now leaks every tap towards the unity set once per pass (LEAKAGE register, LEAK_SHIFT 2 and MAIN_TAP at the cursor recommended, with MU_SHIFT 7).
     - ``model/gen_cases.py --settle`` trains for 100 fields with the IF gain following ``agc_gain`` and the test line 2% off the reference, and fails unless the main tap stays within 1% of its settled value from field 50 on and the quarter means of fields 50 to 99 agree within 0.5%. At commit 17fb4f0 it passes with the recommended settings, with leakage (0.59%, inside 1% from field 42) and without it (0.31%). With the former settings (MU_SHIFT 7, one sweep, windows of 8 and 40) it passes with leakage (0.85%) and fails without (1.17%, quarter means 0.89% apart). Figures in the Verification section. Run ``agc_loop`` repeats a closed AGC loop on the RTL with two leaking passes, bit for bit, and fails on the RTL without leakage (1,519 of 5,375 bb samples differ). Trainer unit bench with leaks at the ends of the coefficient range and in the dead band.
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
     - Run ``multipath_train`` starts from banks never written, and in run ``averaging`` the second pass trains from bank 1, which its own one-field average writes first. The model stops with an error when a capture or a pass reads a word that was never written.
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
     - The line oscillator takes the slicer crossing to 1/256 sample, so that its phase follows the line between samples. ``u_sync`` latches a phase index when each window opens, and the capture interpolator ``u_interp`` (six complex taps, 32 phases per sample) brings every captured sample to its line position before the trainer adds it.
     - Run ``averaging`` (line of 128.05 samples, a four-field average and then a one-field one, averaged bank words and trained set read back) is bit-exact on the RTL in 49,468 cycles. The model check ``model/gen_cases.py --fraction`` gives a worst 5 MHz level of -0.07 dB against aligned captures and a trained-delay spread of 0.087 samples over four capture phases (targets 0.2 dB and 1/8 sample), against -2.04 dB and 0.407 samples without the interpolator (commit 17fb4f0). Back-end unit bench.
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
   * - A1
     - The crossing fraction took its threshold from SLICE_LEVEL, while the slicer change on another branch takes the entry level from measured tip and black levels. With the measured level at 3,500 and SLICE_LEVEL at 4,096, every edge would give q = 255 and the sub-sample tracking would be lost. A level that moves between the fields of one average also moves the crossing, by about 0.11 samples for 1% of the sync height.
     - high
     - The threshold of the crossing fraction is the entry threshold that the slicer applies to the sample, in the model and in the RTL (``enter_level_q``), so it follows any slicing level. The Slicer section states that the entry level must stay within about 1% of the sync height over one average. The figures of the specification were first measured with the fixed level. A trial merge with the slicer change (commit 93ed659) in a scratch checkout, not committed, gave -0.10 dB, a latched-phase spread of 0.219 samples and a trained-delay spread of 0.070 samples, within both targets.
     - Model check ``model/gen_cases.py --fraction`` and the back-end unit bench. On the merged design the check passes with the figures of the Test cases section.
   * - A2
     - The cell-count table gained ``u_interp`` but its total and the opening counts did not change, and the floorplan gave the unit no place. At the frozen outline the estimate would take utilization to about 55.7%.
     - medium
     - The totals and the synthesis counts with ``u_interp`` are in the Sizes section, and the floorplan's region table places the unit between ``u_sync`` and the trainer's capture port. The outline stays as frozen, and the placed utilization is given as an estimate from the synthesized area.
     - ``make synth`` (unit counts). Placement and routing at the frozen outline with ``u_interp`` have not been run.
   * - A3
     - The 5 MHz check compared the sum of four interpolated captures with the sum of their magnitudes, so a gain error common to all captures, such as the table's 0.098 dB at 5 MHz, cancelled out of it.
     - medium
     - The check compares each average with x formed by ideal band-limited interpolation at the times of the same words, which holds both the interpolator's own error and the spread of the latched phases.
     - ``model/gen_cases.py --fraction`` at commit 17fb4f0: -0.07 dB, and -2.04 dB without the interpolator, which fails the check.
   * - A4
     - A window that opened more than one sample past its start sample, after a phase correction or a wrap just above the line length, was aligned to the next line position, so that the average added words one sample apart.
     - low
     - The phase index counts the offset of the opening sample past the start sample over two samples (J from 0 to 64), and the interpolator keeps seven samples, so word k always lies at line position S + k. Offsets of two samples or more occur only without lock and give J = 0.
     - Back-end unit bench, whose windows open with J below 32 in seven of its eleven cases, with J = 0 before lock in six of them.
   * - A5
     - The rule that a window closes 4 samples before a field start had no stated outcome and no check, although field starts follow the signal rather than the registers.
     - low
     - The trainer section states that a late word belongs to the new field and what that does to the average. The case writer stops when a training run has a capture within 3 samples before a field start with lock.
     - Every top-bench run passes the case writer's check.
   * - A6
     - The ``fractional`` run had no size in the run sizes table.
     - low
     - The table gives its size from the testbench.
     - Run ``averaging``, into which the run was folded: 49,468 cycles.
   * - G1
     - A leak in the first loop of every window would run once per window and per sweep of the windows. With the step schedule and four sweeps of the echo-cancellation change it pulls a tap 66% of the way to the unity set per pass, while the smallest steps move a tap by at most about 328 LSB per pass, so a -1,024 LSB echo tap cannot be held.
     - high
     - The leak runs once per pass, in the first loop of the first window with fitted samples in the first sweep, and its shift is LEAK_SHIFT + G, where G is the schedule's step count, so it weakens by one bit for each halving of the step. With the recommended settings at commit 17fb4f0 pass 16 of the echo check ends 1.5 dB above its optimum (limit 2 dB), and the settling check passes, with the main tap within 0.59% of its settled value from field 50.
     - ``python3 model/echo_check.py`` (fails on its alignment condition, see E1) and ``--settle`` with the same settings. Trainer unit bench (leak shift 1 with two sweeps, and 4 to 5 as the schedule steps). Run ``multipath_train`` (leak shifts 2 and 3).
   * - G2
     - The leak took the 14-bit coefficient and wrote bits 15:14 and 31:30 back unchanged, while the echo-cancellation change makes those bits guard bits of the value that the update works on, so a merged design had two results (for example 4,099 or 4,100 for c = 4,100 with guard bits 3 at LEAK_SHIFT 3).
     - high
     - The leak works on the same value as the LMS update, the 16-bit v = 4c + g with u = 16,384 at MAIN_TAP, and writes back c = floor(v / 4) and g = v mod 4.
     - Trainer unit bench, whose store starts with random guard bits. Runs ``multipath_train`` and ``agc_loop``.
   * - G3
     - The figures did not show the fix at MU_SHIFT 6, the register's reset value, so the gain of the table might have come from a smaller step.
     - medium
     - Rows at MU_SHIFT 6 were added. The check before the change already trained at MU_SHIFT 7, so the step was not changed by the fix. At MU_SHIFT 6 leakage holds the mean, but the LMS steps alone scatter the main tap by up to 1.39%, so MU_SHIFT 7 or above was part of the recommended settings. On the merged design the recommended settings take the step schedule from MU_SHIFT 5 to MU_FINAL 12 instead, and the settling table gives them with and without leakage.
     - ``--settle`` with and without ``--training leak_shift=0``, figures in the Verification section.
   * - G4
     - The check passed a main tap that ramps steadily across the 1% band over fields 50 to 99, a drift of up to 4% per 100 fields.
     - medium
     - The means over fields 50 to 74 and 75 to 99 must also agree within 0.5% of the settled value.
     - ``--settle`` with the recommended settings at commit 17fb4f0: 0.36% with leakage, 0.11% without.
   * - G5
     - Run ``agc_loop`` had no size, and a second pass with its own load was estimated to need about 56,000 cycles.
     - medium
     - The estimate does not hold, because the run uses LOCK_FIELDS 1 like every trained run, so its two passes and both loads fit in 21,500 samples. The run's settings and its size were added to the specification.
     - Run ``agc_loop``: 45,972 cycles in the testbench.
   * - G6
     - The first loop of a window was described both as writing nothing and as writing the leaked taps.
     - low
     - One rule: the first loop writes nothing, except that with leakage the first loop of a pass writes every tap.
     - Trainer unit bench.
   * - G7
     - MAIN_TAP reset to 0 while the starting unity set and every run put the cursor at tap 4, so enabling LEAK_SHIFT alone pulled the set towards one four samples early.
     - low
     - MAIN_TAP resets to 4.
     - Trainer unit bench reads LEAKAGE, and run ``agc_loop`` reads it back.
   * - E1
     - The echo check trained 16 times over one stored capture, which the trainer never does, since every pass starts from a new average. With a new average per pass, passes 14 to 16 ended 7 dB above the optimum.
     - high
     - The check now records 16 passes of live training and measures each set on its own average. With the first line at ADC sample 0, ``u_sync`` captures successive fields a sample apart now and then (the line phase sits at a sample boundary), and pass 16 ends 6.2 dB above its optimum. With the first line 3 ADC samples later every average is captured at one line phase and pass 16 ends 0.7 dB above it. With the sub-sample line crossing and ``u_interp`` (R2) the check runs at the line start of multipath_train, and it fails when the first words of the 16 averages spread by more than a quarter sample. Before the measured slicing level was merged they lay within 0.22 samples. On the merged design (commit 17fb4f0) pass 16 ends 1.5 dB above its optimum, but the first words spread by 0.28 samples on the test line and 0.25 on the sync tip, because the measured slicing level moves the latched line phase under the echo (S2).
     - ``python3 model/echo_check.py`` (fails on the alignment condition, listed in the open items).
   * - E2
     - A pull of the main tap towards unity that runs in the first loop of every window would run eight times per pass with four sweeps, and on the 14-bit coefficient without its guard bits.
     - high
     - The tap leakage of G1 and G2 acts once per pass on the value with its guard bits, and its shift follows the step schedule.
     - ``python3 model/echo_check.py`` with LEAK_SHIFT 2 (pass 16 within 2 dB of its optimum, the check failing on its alignment condition as in E1).
   * - E3
     - The codes of SWEEPS and STEP_PASSES were not given, so a bench and the RTL could read a field of 0 as no LMS sweep, and STEP_PASSES 2 as two or four passes per step.
     - medium
     - The register tables give SWEEPS n as n + 1 sweeps and STEP_PASSES n as 2\ :sup:`n` passes, and the text and the settings use them.
     - Trainer unit bench (SCHEDULE written and read back, a pass with two sweeps, a step every pass). Run ``multipath_train``.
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
     - The range table now gives the optimum with the taps bounded to the coefficient range next to the free one, for delays -4 to 20. It stays on one-field captures, because the optimum of a two-field average moves from average to average (28.6 to 56.5 rms in the check at commit 17fb4f0) by more than most echoes change it. Within the stated range the largest tap is 1.7 and both optima agree. Trained at the corners of the range, pass 16 ends 0.5 to 8.9 dB above its optimum, with the averages at two line phases as in E1.
     - ``python3 model/echo_check.py --range``, and the check with ``--echo-gain`` and ``--echo-delay`` (fails at three corners, listed with E1).
   * - E8
     - Run ``echo_passes`` had no size and no stated sync-tip window.
     - low
     - The run is folded into ``multipath_train``, whose windows are given and whose row in the run sizes table gives 45,499 cycles.
     - Run ``multipath_train`` on the RTL.
   * - S1
     - The sync change's own 60-signal stress run, with echoes of 0.2 to 0.33 at 16 to 20 samples, failed two signals inside the stated range (l05, L at c = -0.28, and mn11, M/N at c = -0.22), although the gap count predicts both.
     - high
     - l05 came from a tip sample at a fixed line position that an edge on picture content had misplaced. The tip level is now the line's extreme, which needs no line timing. mn11 still fails: its edges move by up to 5 samples over the first 13 lines and lock comes after 13.5 lines, then its carrier loop slips for five lines. The range is given as the design range, and the miss stays in the open items.
     - ``model/sync_stress.py`` at commit 17fb4f0: 59 of 60 signals lock (29 with the fixed level).
   * - S2
     - The black level is the extreme of the picture, so under an echo with c < 0 it changes with the picture, and the crossing moves by up to 2.9 samples between lines, against the 1/8 sample that field averaging needs.
     - high
     - Holds. A black level from the back porch alone would not move, but it lies below black after white and would close the gap at c = -0.21, short of the range, so the extreme is kept. Once locked, t and k move by 1/32 of each line's difference instead of half of it, which holds the slicing level steady over an average. Before lock the half step keeps acquisition as fast as before.
     - ``model/gen_cases.py --fraction --echo`` (antiphase echo of 0.25 at 9 samples): latched-phase spread 0.875 samples and -2.46 dB at 5 MHz with the half step, 0.500 samples and -0.54 dB with the step of 1/32 (commit 17fb4f0), and 0.469 samples and -0.49 dB with the level held. The rest comes from the picture's echo on the sync edge in 128-sample lines, outside the specified echo range. Figures in the Slicing level section. The same movement fails the alignment condition of the echo check (E1).
   * - S3
     - In broadcast vertical intervals the equalizing and broad pulses stand in the black window without a run of half a line, so the black level took the tip level and lock could drop every field. The broad-pulse rule of half a line never fires on 625-line or 525-line broad pulses, so ``field_start_o`` never comes on broadcast signals.
     - high
     - A window sample that belongs to a tip run of ``SYNC_WIDTH`` or more leaves the black level alone. A broad pulse is now a tip run of 3/8 of a line, which lies between every sync or equalizing run and every broad pulse at 625 and 525 lines.
     - ``model/sync_stress.py`` at commit 17fb4f0: 5 of 5 broadcast field checks with real equalizing and broad pulses, 0 of 5 with the half-line rule.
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
     - ``model/gen_cases.py --fraction`` on the merged model and the back-end unit bench, whose eleven cases compare every crossing fraction with the model.
   * - S7
     - The sample from which a new level applies, and the levels after a core reset, were not given.
     - low
     - New levels apply from the sample after the line start that produced them. A core reset sets both to 4096.
     - Back-end unit bench, which compares every slicer decision with the model.
   * - FP1
     - The region plan had no place for the capture interpolator, and its specification did not say that its inputs end at flops, so the wires from ``u_sync`` could run 1,000 um through logic.
     - medium
     - The trainer section states that every input of ``u_interp`` ends at a flop or its clock gate's enable. The region table gives its measured place in the layout of the changed design.
     - Layout of commit 17fb4f0 (``runs/layout_changed_design.rst``): ``u_interp`` west of the trainer, setup slack +0.688 ns with no ``u_interp`` path among the worst.
   * - FP2
     - The back-end sections did not say that their read data is registered, which the plan's flop-to-flop claim for the register bus needs.
     - low
     - The back-end Registers section states that each unit registers ``reg_rdata_o`` from ``reg_addr_i`` every cycle, as the RTL does.
     - Sign-off slack on the routed layout.
   * - FP3
     - The reset synchronizers lost their place when the register port's sentence was revised.
     - low
     - The region section places them at the root of the planned reset tree (section Reset distribution).
     - ``make reset-report``: 5 levels, fanout at most 8.
   * - FP4
     - The nets given for ``u_trap``'s place named the baseband pins, but baseband leaves ahead of the traps.
     - low
     - The table gives Re(y) from ``u_eq`` and the video to ``u_farrow``, with their net counts.
     - Region table of the floorplan section.
   * - L1
     - A line 3 samples longer or shorter than ``LINE_LENGTH`` (861 or 867 samples against 864) gives e = 3 samples at every edge before lock, so with the bound of 3 it locks. The locked loop cannot pull the frequency that far (f reaches about -11 of the -228 needed), so lock drops after 4 lines and returns, about 10 times in 118 lines, with locked line starts up to 11 samples off. With the bound of 2 this line never locks, but a line 2 samples off already showed the same cycles under both bounds.
     - medium
     - No change. A line off by 2 samples or more is outside the pull-in range of the locked loop with either bound, and the specification now states that range (Lock). Training the frequency from the edges before lock held such lines at 864 samples, but it moved the latched phase of the fraction check from 0.125 to 0.344 samples (-0.30 dB at 5 MHz, against the 0.2 dB target), because the edges before lock jitter by up to 2 samples, so it was not kept.
     - Model runs of the review (lines 861, 862, 867 at 864 and 125, 126, 131 at 128, 300 to 600 lines each); ``model/gen_cases.py --fraction`` for the rejected frequency training.
   * - L2
     - The first edge after lock still compares two raw crossings, since p holds the last snapped crossing, yet it is judged against 2. In the review's trace an e of +2.72 counted as bad one line after a step of that size counted as good.
     - low
     - No change. One bad line does not drop lock, which needs 4 in a row, and the edges that follow compare a crossing with the filtered phase.
     - Back-end unit bench, all eleven cases, which compares every lock decision with the model.
   * - L3
     - The table of lock samples in the back-end Verification section did not match the model, before or after the change.
     - low
     - The table is regenerated from ``model/gen_back_vectors.py`` with the new bound.
     - ``make units``, which now runs all eleven back-end cases.
   * - M1
     - Antiphase echoes inside the specified range make the syncs 55 to 56 samples wide, so the skew k is about -3.6 samples. In the first form the locked edge error included k, so for stress signal i07 of seed 2029 the first locked errors were -4.25 to -4.50, all outside the 4-sample gate, k was never renewed and lock was lost at line 12.9. Over seeds 2027 to 2031 the first form failed 22 of 300 signals against 12 for the leading-edge design.
     - high
     - A line sync is judged by its own mid-point error and steers whenever that lies within the gate, so k no longer decides whether it steers. The lock test takes an edge as good with or without k. Over seeds 2027 to 2031 the design fails 10 of 300, none of which the leading-edge design locks.
     - ``model/sync_stress.py --seed`` 2026 to 2031 (``runs/sync_midpoint.rst``).
   * - M2
     - A 2-sample dropout 48 samples into one locked B/G sync left a first piece 50.9 samples wide inside the window, which set k to -6.05. Every later sync then missed the gate and k was never corrected, so lock was lost at line 27.5 for 5 lines. A 2-sample impulse to peak white under L did the same.
     - high
     - k is set only by a line sync whose mid-point error passes the gate. Neither hit now drops lock.
     - Model runs of the dropout and the impulse (``runs/sync_midpoint.rst``).
   * - M3
     - The width window 3W/4 to 9W/8 allowed k from -7.9 to +3.9 samples at W = 63, against a 4-sample gate and a 2-sample lock bound.
     - medium
     - The window is W - 8 to W + 4 samples, which keeps \|k\| within the gate and still admits the 55 to 56 samples of a 0.33 antiphase echo.
     - ``model/sync_stress.py`` over six seeds.
   * - M4
     - The step at lock settled slowly, because acquisition placed p at the entry crossing and the locked loop steers to the mid-point.
     - medium
     - Before lock a line sync loads p with its mid-point, so the first locked error of dk10 is 0.05 samples. The loop still takes about 25 lines to settle from a step, which was not changed.
     - ``model/sync_stress.py``, first steering errors after lock.
   * - M5
     - Before lock an equalizing or broad pulse set p at its entry crossing while the next edge was still judged with the last line sync's k. bg03 and mn10 locked a line later, and a stale k after a loss of lock delayed lock in 35 of 60 signals.
     - medium
     - Before lock every edge clears k after it is judged.
     - ``model/sync_stress.py`` (bg03 and mn10 lock at 6.2 and 6.1 lines).
   * - M6
     - The bound that stops a second line start before lock, floor(p) at most floor(3 + q/256 + \|k\|), leaves 0 to 1 sample, so 70 doubled line starts remain before lock in the stress run.
     - medium
     - No change. A margin of 3 samples left 3 doubled starts but lost lock on l07 of seed 2030 and delayed l06 of seed 2031 to 15.3 lines, which the leading-edge design locks. The specification states that doubled starts before lock remain.
     - ``model/sync_stress.py`` over six seeds.
   * - M7
     - Before lock p was set to p - e, which can pass ``LINE_LENGTH`` with a wrapped e and overflow the RTL's register.
     - low
     - A line sync before lock loads p with its mid-point directly.
     - Back-end unit bench.
   * - M8
     - The text gave no resolution for the half edge error and did not place the lock judgement within the sample.
     - low
     - The half error is rounded half up at 2^-16 of a sample, and the lock judgement is the last step of a sample.
     - Back-end unit bench, every case, which compares every per-sample output of ``u_sync`` with the model.
   * - D1
     - The ECO stage locked every unchanged cell, the 70,482 decap cells included, so only the eight-site slots were free and no resized scan flop (36 sites) could be placed. In a trial on the routed layout, locked as the stage locks it, 5 of 9 upsized cells failed to legalize, all three flops among them.
     - high
     - The stage takes decap and fill out before its repair and puts each decap cell back at its old place unless a new or moved cell covers it.
     - ECO trial at an 8.3 ns clock: 79 cells changed, nine flops upsized, 70,466 of 70,500 decap cells returned, no router violation (``runs/decap_spares.rst``).
   * - D2
     - The first layout with decap came from an older decap step. In it the repair after routing could not fill beside a new hold buffer and undid its round, so the flow read hold at +0.046 ns, below its margin of 0.05 ns, and sign-off +0.037 ns.
     - medium
     - Gaps of one to three sites get plain fill after the decap, while the slots are held. The layout was built again, and the repair's round is kept.
     - Whole sign-off run of release 1.2 (``runs/decap_spares.rst``).
   * - D3
     - The integration notes told a fix to join a spare flop's reset to a nearby reset net, but 1,030 of the 1,036 leaf nets of the reset tree already drive 8 pins, the library's limit.
     - medium
     - The spare flops join the core reset before the reset tree is built, so the tree serves them. A fix connects only D and Q.
     - ``make check-routed`` (spare flops on the clock, scan enable and reset trees), ``make reset-report``.
   * - D4
     - The spare distance of 250 um came from the typical wire capacitance and the slack of release 1.1. With the slow corner's capacitance and the slack of the new layout it is about 230 um, and less for a fix through the weak ``sg13g2_xor2_1``.
     - medium
     - The derivation now uses the slow corner's wire capacitance and the slack of release 1.2, which gives 248 um, and the limit is 240 um. The weak gates drive long wires through the cluster's buffer.
     - ``make check`` and ``make check-routed`` (farthest register 234 um, limit 240 um).
   * - D5
     - The request to the chip for more decoupling named a distance that was not derived and TopMetal2 straps that cannot hold decap cells, counted 0.4 nF for the nets at rest where about 0.2 nF is right, and did not say what the extra droop costs.
     - medium
     - The need is 3.2 nF of decap with 0.2 nF from the nets at rest, the block's own droop about 83 mV, and the chip is asked for 0.94 nF in its own rows along the block's edges. The notes say that the cost in setup slack is not known, since the slow corner is characterized only at 1.08 V.
     - Floorplan, section Decoupling, and integration notes, section Power.
   * - D6
     - The leakage of the decap cells was not recorded: about 50 uW at the typical corner and 184 uW at the fast one, several times the block's leakage in release 1.1 (14.8 uW).
     - low
     - The run record gives the leakage and power before and after.
     - Whole sign-off run of release 1.2 (``runs/decap_spares.rst``).
   * - D7
     - The slots were described as near every cell, but dense rows, such as those through the slice columns, have none for up to 665 um.
     - low
     - The floorplan text says so. The ECO stage no longer depends on the slots, since it lifts the decap for its repair.
     - Floorplan, section Decoupling.
   * - D8
     - Decap fills the SRAM channels (1,824 cells, 60.7 pF), which were kept for buffers, and leaves one slot in each channel row. Hold into the SRAMs is the closest timing of the block.
     - low
     - No change. The channels keep logic out so that the wires from the SRAM pins have room, and decap cells add no wires. The SRAM pins face south, where their hold buffers stand, and the ECO stage lifts the decap for its repair.
     - Whole sign-off run of release 1.2 (hold and routing).
   * - D9
     - The integration notes kept chain lengths and other figures of release 1.1, and the floorplan check did not hold tie fanout or the spare flops' clock and scan enable.
     - low
     - The notes are refreshed from the layout of release 1.2, and the check holds the tie loads and all three trees of the spare flops.
     - ``make check-routed``.
   * - C1
     - With a hold of the loop wherever I is below ``ENV_FLOOR``, a weak IF (sync tip about 730 in x) with no carrier offset that starts near a quarter turn has every sample below the floor. The loop never moves, and Re(x) stays positive, so the polarity check never toggles. B/G from 0.24 and -0.245 turn never locked in 24 lines, where release 1.2 locked in the first line.
     - high
     - The hold was dropped. Samples with I below the floor steer the loop at a sixteenth of the gain, so a carrier far from lock still pulls in (lock by line 2 in the same case).
     - Run record *Carrier loop slip under strong echoes* (weak-IF case), front-end acquisition sweep in the model.
   * - C2
     - ``cpll_tb`` checks sign(0) with I = 0 at a floor of 400, which is a weak sample after the change, and the text kept a branch (-Q for negative I) that the hold made unreachable.
     - medium
     - sign(0) is checked at a floor of 0. Weak samples keep the sign of I, so the branch stays in use.
     - ``tb/units/cpll_tb.sv`` (weak samples, negative I at floors 0 and 400).
   * - C3
     - The unit cases ``invert`` and ``quadrature`` and the top-level run ``mn`` changed their number of polarity toggles without any check failing, and the front-end generator checked only the final lock.
     - medium
     - The front-end generator fails unless ``invert`` toggles exactly once. The run ``mn`` starts at a carrier phase of 0.8 turn, so that it still toggles once, and the case writer of ``broadcast_echo`` checks its two reads of CPLL_STATUS.
     - ``model/gen_front_vectors.py``, top-level runs ``mn`` and ``broadcast_echo``.
   * - C4
     - The polarity text said that negating x leaves the detector output unchanged, which the new detector does not keep.
     - low
     - Rewritten. After a toggle the same samples have I above the floor, and a false toggle makes every sample weak for one interval.
     - Front end, section Polarity check.
   * - C5
     - The text did not say how the 15-bit floor is compared with a signed I, and a plain compare of ``x_i`` with ``floor_q`` in the RTL would be unsigned, so that negative I would never count as below.
     - low
     - The RTL compares ``$signed({{2{x_i[13]}}, x_i})`` with ``$signed({1'b0, floor_q})``, and the register tables say that above 8191 every sample that is not held is weak.
     - ``tb/units/cpll_tb.sv`` (negative I at floors 0 and 400, I equal to the floor).
   * - C6
     - With the hold on I, BELOW_FLOOR would have changed meaning in L, whose sync tip and sound carrier put 6 to 25% of the samples of a line below 300.
     - low
     - The revision keeps the envelope floor and BELOW_FLOOR as they were.
     - Front end, register table.
   * - C7
     - With a carrier offset, the weak samples cannot hold half a turn, and the polarity check can toggle a carrier that has already drifted near 0. At 30 kHz with the unit-case settings, starts between 135 and 315 degrees took up to 4 toggles and up to 1,184 x samples to lock, against one toggle and 256 samples before.
     - medium
     - No change of the design, since the stated offsets of the runs and the stress range are 3 kHz or less, where one toggle remains and lock comes up to 160 x samples later. The text gives the behaviour and the sweep's results.
     - Front end, sections Phase detector and Verification (acquisition sweep).
   * - C8
     - With the revision the top-level run ``mn`` read no toggle, so the requirement of a toggle in ``mn`` lost its run.
     - medium
     - ``mn`` starts at 0.8 turn instead of 0.85, and toggles once.
     - Top-level run ``mn`` (CPLL_STATUS read).
   * - C9
     - With the polarity check off, a weak IF (amplitude about 450 against a floor of 300) settled only after ten lines from a quarter turn and not at all from 0.4 turn, because full gain covers only the sector where I is above the floor and a sixteenth cannot unwind an overshoot.
     - medium
     - No change of the design. The loop-gain section states the sector and asks for a floor well below the carrier amplitude at sync tip and for ``POL_EN``, as every run sets them.
     - Front end, section Loop gains.
   * - C10
     - The revision named no rounding cases for the weak samples.
     - low
     - The unit bench checks D = -8, -9, 7, 8, -24, -500, 500, -8192 and 8192 and negative I at floor 0.
     - ``tb/units/cpll_tb.sv``.
   * - C11
     - The ENV_FLOOR row stands in two register tables and gave only the envelope floor.
     - low
     - Both tables give the second use in the same words.
     - Front end and interface, register tables.
