Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and fixed as the table states. Findings F1 to F10 came from the first review and R1 to R4 from a second one. A1 to A6, G1 to G7, E1 to E8, S1 to S7 and FP1 to FP4 came from a third review, which had the requirements and the changed specification sections for field averaging at fractional sample positions, AGC and equalizer settling, echo cancellation over repeated passes, sync lock with strong echoes, and the revised region plan, and reported before any RTL of these changes was committed. L1 to L3 came from a fourth review, which had the requirements and the changed Lock section (a bound of 3 samples before lock) before its RTL was written. M1 to M8 came from two further reviews of the mid-point line loop, one of its first form and one of its refinement, each with the requirements and the changed sections of the sync, and each reported before any RTL of the loop was written. D1 to D9 came from a review of the decoupling and spare cells of release 1.2, which had the changed floorplan and integration sections, the flow scripts and the first layout with both, and reported before the layout was signed off. C1 to C11 came from two reviews of the carrier loop's detector for release 1.3, each with the changed front-end sections and the model of the change, the first of its first form (a hold on a negative in-phase part) and the second of its revision (weak samples at a sixteenth of the gain), and both reported before the RTL of the change was written. P1 to P23 came from a review of the planned power and area changes of release 2.0 (clock gates keyed to the sample and stage enables, removed and merged registers, the datapath changes of the sync, the trainer, the front end and the back end, and the equalizer's lane on three multipliers), which had the requirements, the unit plans and the measurement of release 1.3, and reported before any RTL of these changes was written. T1 to T10 came from a review of the broadcast programming tried for release 2.1, which had the requirements, the changed specification and integration sections and the model, and was made after the specification was written. Its finding T2 is the reason that programming was not released. Each row gives the failing case, the fix and the run or test that covers it. Top-bench runs are the cases in ``tests/cases``, and unit benches are in ``tb/units``.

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
     - Load bursts start from a frame boundary, and each lane is read without a break. Store priority is load, host, trainer. The pass latches its set, and a set, standard or lock change stops it and skips auto-apply.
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
   * - P1
     - A register behind a gate that is closed during reset keeps its start value when the reset is held low from time zero, because ``negedge rst_ni`` never fires in Verilator. The plans put registers with nonzero reset values on such gates (the sync configuration, ``out_step_q`` and the levels, and the ``u_agc`` control, target and gain), so the back-end bench would read ``LINE_LENGTH`` as 0 and the AGC disabled with gain 0. The cpll, front-end, host, reset-edges and equalizer benches start the same way.
     - high
     - A gated register resets to zero, or its gate is held open while ``rst_ni`` is low, or it stays on the free clock. ``u_sync`` holds its configuration, step-divider, level and stage 1 to 3 gates open during reset, and ``u_cpll`` all of its gates. The other new gated registers reset to zero, except the address and data of the SRAM wrappers, which have no reset as before. Unlike the review's fix, the ``u_agc`` control, target and gain stay on the free clock (0.16 mW), because a gate held open by the reset puts logic on the reset tree. That happened in the merged layout, where two synthesis buffers on the held-open enables of ``u_cpll`` and ``u_sync`` sat inside the reset tree, and the reset tree step now keeps loads other than reset pins beside the tree. The trainer's control registers, gated since release 1.3, keep their nonzero reset values, and the trainer section still requires a falling edge of ``rst_ni`` in a testbench.
     - The unit benches still hold the reset low from time zero. ``tb/units/backend_tb.sv`` reads ``AGC_CONTROL``, ``AGC_TARGET``, ``AGC_GAIN`` and ``VIDEO_OFFSET`` before its first write and fails with the AGC control behind a gate closed in reset, but it reads no ``u_sync`` register before writing it. ``tb/units/cpll_tb.sv`` failed 7 checks in the four-state simulator until the ``u_cpll`` gates were held open. ``make xcheck`` and the top-bench runs pass on the trainer, front-end, sync and back-end branches, and ``make lockstep`` on the merged tree. ``make reset-report`` failed on the merged layout and passes with the changed reset tree step (commit e6bf750), with 7,869 reset pins, 1,126 buffers in 5 levels, recovery slack +6.485 ns at the slow corner and removal slack +0.638 ns at the fast corner.
   * - P2
     - The cell target rested on estimates with a 0.7% margin. The plans summed to -8,640 cells, or 49,624 against 50,000, much of it not synthesized, and the low ends of their ranges gave about 51,000.
     - high
     - Each group's commit gives its unit rows from a synthesis of the whole block (the front end alone took it from 58,264 to 54,871 cells), except the trainer's, which gives none. The merged tree synthesizes to 47,796 cells, 2,204 below the goal, so the reserve list was not started. The trainer's shared shifter and adder, which the review allowed only after a slack check, was not written for lack of time, which leaves about 250 cells of its estimate.
     - ``make synth`` on the merged tree gives 47,796 cells (8,186 flops) against 58,264 for release 1.3. The routed layout holds them at 56.2% utilization with the spare cells.
   * - P3
     - Nothing compared every port in every cycle at the top. The top bench checks bb, vid and ``agc_gain`` at their strobes and host data at ack, and each plan's proof of exactness rested on a private lockstep bench that did not run the integrated RTL. A stage copy loaded one stage late, for example, differs from release 1.3 only in the sample after an edge.
     - high
     - ``tb/lockstep_tb.sv`` runs the RTL of commit 52c2f40 (release 1.3 with the scan enable ports), its module names prefixed by ``scripts/reference_rtl.py``, beside the tree. ``make lockstep`` drives both with the twelve top-level cases, ``broadcast_echo`` and a random run of 200,000 cycles with legal ADC cadences, host accesses to every register and the window, channel changes, and core and host resets at any point of a cycle, some within 8 cycles of a release. It compares every output port, ``scan_out`` included, at every rising edge of clk_core and clk_host. ``make lockstep-simulator`` runs the same bench in the four-state simulator.
     - ``make lockstep`` passed at each merge step and on the full merge, and it fails on wrong copies of a host gate enable, an hb1 gate enable and a trainer reset value. ``make lockstep-simulator`` passed after the trainer and front-end merges and on the full merge (all fourteen runs). The random run has one seed. Its resets and writes are counted by the stage in which they fall where row P4 names a collision.
   * - P4
     - Groups that load on two or more conditions (the sync levels, ``skew_q`` and ``phase_q``, the ``u_agc`` gain, the trainer's I accumulator and trap state, the ``u_regs`` result) lose a rare load if their gate leaves out one term, such as the stage-6 ``black_beyond`` reload of the levels, and the back-end cases may never hit it.
     - medium
     - The trainer's gate enables use the same helper signals as its inner conditions. Where a term is too deep for an enable (P5), the gate opens on a wider condition and the inner ``if`` chain keeps the exact one. This is done in ``u_sync`` (address decode, ``black_beyond``, entry, ``sync_like`` and snap stay inside), in the ``u_regs`` result gate (state only) and in the ``u_cpll`` loop stages (one flag for any register write). A wider enable costs only clock power, which the gate-edge counts of P12 bound. The ``u_agc`` gain stays on the free clock, and a write of ``AGC_GAIN`` still wins over a line update in the same cycle (Back end, section AGC).
     - ``make lockstep`` and the lockstep of each unit against release 1.3, kept outside the repository. Each run of ``make lockstep`` counts the cycles in which each term of a gate enable is true, and in which it is the only true term (``tb/lockstep_hits.sv``: a probe bound into each of the 135 gates, and the 120 terms of the 40 gates whose enable is an OR of two or more), the branches of the loads named above and the collisions. ``make lockstep`` fails on a gate whose terms differ from its enable and on a row that no run hits. On the tree of release 2.0 all 296 rows were hit in the 14 runs (822,014 cycles). The collisions come from directed writes in the random run, on lines of four samples: a ``SLICE_LEVEL`` write at stage 5 of a line start once and at stage 6 five times, an ``AGC_GAIN`` write at a line update once, and a ``LOOP_GAIN`` write in stage 6 twice, in stage 7 once and in the cycle after twice. Both copies stayed equal at every edge. The run failed with the gain address of the count set to 0x053 and with a wrong term in the level gate. The trainer's terms, the stage-6 load of ``skew_q`` and the AGC's downward and held updates are hit by the case runs alone, and the random run has one seed. The ``rst_ni`` term of the ``u_cpll`` integrator and polarity gates is never the only true term, because the loop resets disabled and its enable term already opens both gates.
   * - P5
     - The clock pin of a gate is reached about 0.5 ns before its flops (0.49 to 0.74 ns against 0.99 to 1.32 ns in the routed tree of release 1.3), which synthesis with ideal clocks does not see. The deep enables were the trainer's bank, reference, pass-end and store request terms, the ``u_regs`` result decode, and the host-write compares in ``u_cpll``, ``u_agc``, ``u_farrow`` and ``u_sync``, which follow a wire across the die.
     - medium
     - The constraints were not given early clock pins at the gates. The enables were kept shallow instead. ``u_sync`` keeps its slow terms inside so that an enable is at most two gates after a flop, the ``u_regs`` result gate opens for its three states and keeps its hold, the host-write gates of ``u_sync`` and ``u_cpll`` open on any register write with the decode inside, and the host registers of ``u_agc`` and ``u_farrow`` stay on the free clock. The trainer keeps its deep enables, whose worst slack in synthesis is 3.35 ns, or 2.85 ns with the clock pin 0.5 ns early.
     - The whole sign-off run on the layout built from commit ae8efb1 passed its slack check in both modes at the three corners, clock gating checks included: setup +0.800 ns (func) and +2.686 ns (shift) at the slow corner, hold +0.069 ns at the fast corner. No report groups the gate pins apart.
   * - P6
     - Thirteen planned gates drove 5 to 16 flops (for example ``u_cg_tap`` in ``u_store`` with 5 and ``u_cg_global`` in ``u_regs`` with 10). Each saves at most 0.05 mW and costs a gate cell clocked in every cycle, a subtree that the tree builder must match within the 0.15 ns skew bound, and hold repair on the paths into it.
     - medium
     - No new gate drives fewer than 16 flops. In the trainer the pass, abort and discard counters share ``u_cg_status``, the reference address and data share ``u_cg_ref_port`` and y shares ``u_cg_loop`` with the reference word, and ``u_cg_tap``, ``u_cg_burst`` and the interpolator's address gate were left out. The sync line counter joined the stage-5 gate. The sync leave level, ``u_cg_global`` of ``u_regs``, ``u_cg_window`` of ``u_host``, the offset, video and vid port registers of ``u_farrow`` and the trap input register stay on the free clock.
     - In the whole sign-off run of P5 hold is +0.069 ns at the fast corner, and the clocks check passed with a register skew of 0.190 ns (0.123 ns in release 1.3) and a port register skew of 0.106 ns. ``make clock-report`` on the same build puts the clk_core sinks between 1.31 and 1.73 ns at the slow corner.
   * - P7
     - ``u_cg_read`` in ``u_host`` gated ``rdata_q``, which drives ``host_rdata`` directly. A gated branch ends about 0.15 ns from the mean arrival that the port budgets count from, and the host inputs already had the worst hold slack of the block (0.068 ns at the fast corner), all for 0.06 mW.
     - medium
     - ``u_cg_read`` in ``u_host`` and the optional bb and vid port gates were dropped. ``u_cg_window`` was dropped as well (P6), so ``u_host`` is as in release 1.3.
     - Nothing new to cover, since no port register sits behind a gate. ``make lockstep`` compares ``host_rdata``, ``bb_*`` and ``vid_*`` at every edge.
   * - P8
     - Some plans rested on properties of other units. The removal of ``u_regs.mem_rdata_q`` relied on ``u_trn`` holding its read word, the bb and vid gates on outputs that change only with valid, and the trap change (3e) on ``data_i`` holding to step 2. The sync change 3d, the Farrow changes 3b and 3c and trap 3e relied on strobes at least 8 cycles apart, which the front end gives by its structure.
     - medium
     - The ``mem_rdata_q`` removal and sync 3d (capture data taken from the input register) were dropped, and ``mem_rdata_q`` sits on a gate of its own (``u_cg_return``). The bb and vid gates were not added (P7). The Farrow changes (FIFO written from the inputs, coefficients formed from the points at stage 1, negation folded into the output add) and the trap change (x0 read from ``data_i``, input history shifted at step 2) went in. The port tables of ``u_trap`` and ``u_farrow`` state the 8-cycle rule, and the trap schedule states that ``data_i`` holds from ``valid_i`` to step 2 (Back end, sections Schedule and Ports).
     - ``tb/units/backend_tb.sv`` checks that the y, trapped-video, grid and AGC strobes are at least 8 cycles apart and that each trap section's ``data_i`` holds to step 2, and it fails on a section input that changes before step 2. ``tb/units/eq_tb.sv`` checks that x strobes are at least 8 cycles apart and that y changes only with ``y_valid_o``. The back-end unit lockstep (4 seeds of 1M cycles in both simulators) fails with strobes 7 cycles apart. ``make lockstep``. No bench checks the spacing at the input of ``u_sync``, which only 3d needed.
   * - P9
     - The lane inputs are packed unsigned, so the planned pre-adds, written as they stand, become unsigned 15-bit adds with zero extension, which is wrong for every negative sample. The coefficient sum and difference have the same fault.
     - medium
     - Every selected operand passes through ``$signed()`` before the pre-adds, which are formed in 15 bits and registered in the select stage, and the products and combine sums are signed 29-bit values. The identity and its bounds are given in the Equalizer section Arithmetic.
     - A check of the old lane against the new one over all 1,296 combinations of {-8192, -8191, -1, 0, 1, 8191} and 220,000 random operands, which fails on a copy without the casts. ``tb/units/eq_tb.sv`` at 16, 24 and 32 taps in both simulators, and the equalizer's unit lockstep of 200,000 cycles at each size in both simulators. A formal proof of the lane arithmetic timed out after 600 s, so the equivalence of the old and new arithmetic that the review asked for is open.
   * - P10
     - The multiply alone takes about 7.1 ns of the 9.26 ns period in the layout of release 1.3, and variant E puts multiply and combine in one stage, 0.09 ns worse than before in the synthesis estimate.
     - medium
     - Variant E was merged with the tail retimed (the total loads one cycle earlier, and ``total_late_q`` keeps y on its cycle). Fallback D (four multipliers, the combine folded into the accumulator) was written and passed the same unit checks, but it was not merged and is not kept in the repository. In the synthesis of the whole block the worst slack of ``u_eq`` went from -1.484 to -1.840 ns (``combine_q_q``).
     - In the whole sign-off run of P5 the worst setup path of the block ends at ``u_eq.g_lane[1].u_lane.combine_i_q[28]``, with +0.800 ns at the slow corner (release 1.3: +0.850 ns on another path), so variant E was kept. The placement came after the merge rather than before it. ``tb/units/eq_tb.sv`` checks the first-y latency at each size (14 at 16 taps, 15 at 24 and 32).
   * - P11
     - The plans claimed 19.0 mW against the 13.67 mW needed, about 73% of the review's ceiling (85% in ``u_sync``), without the new gate cells, the tree above each gate or the D-pin power of flops that lose their hold multiplexer. At 75% of the claims the target is met, but not if P1 were solved with free clocks.
     - medium
     - P1 was solved with gates held open in reset in ``u_sync`` and ``u_cpll``, but the ``u_agc`` control and gain stay free (0.16 mW). The SRAM wrapper read registers (about 0.5 mW, P13) and ``u_nco.phase_q`` (0.08 mW) also stay free. From the per-flop figures of release 1.3 the commits estimate 5.9 mW for ``u_sync``, 3.0 mW for the front end, 0.9 mW for ``u_eq``, 2.0 mW for ``u_farrow``, 0.5 mW for ``u_trap``, 0.4 mW for ``u_agc`` and about 1.0 mW for ``u_regs``. The trainer's commit gives no figure.
     - The sign-off power run on the layout built from commit ae8efb1 gives 28.68 mW on the workload (45.67 mW in release 1.3), and the goals check passed. By unit ``u_sync`` fell from 9.14 to 2.67 mW, ``u_trn`` from 5.35 to 2.54, ``u_farrow`` from 3.41 to 1.51, ``u_cpll`` from 2.07 to 0.78 and ``u_regs`` from 1.45 to 0.37, while ``u_eq`` rose from 6.55 to 6.79 mW (run record *Power and area recovery of release 2.0*).
   * - P12
     - A gate enable stuck at 1 or one term too wide changes no port where the gate has no inner condition (the ``u_farrow`` product, the trap operand, product and accumulator, the sync stage copies, the halfband groups). Neither the benches nor the lockstep comparison fails, and the sign-off mutant check will list new survivors.
     - medium
     - The unit benches count the clock edges of the new gates against their strobes and fail on a gate that opens too often. ``tb/units/trn_tb.sv`` counts the bank, reference and store ports, the wrappers, the memory read, the status, the pass settings and the pre-pass gates. ``tb/units/frontend_tb.sv`` and ``tb/units/cpll_tb.sv`` count every new front-end gate and bound each loop stage by its sources. ``tb/units/backend_tb.sv`` counts the ``u_sync`` gates and the gates of ``u_trap``, ``u_agc`` and ``u_farrow`` except ``u_cg_window``. The ``u_regs`` gates, several of the trainer's pass-datapath gates, the interpolator gates and the sync entry-divider gate have no count. The expected survivors are not yet in the specification's mutant table: the Farrow product and coefficient enables stuck at 1, the trap operand, product and accumulator enables stuck at 1, the trap input shift moved from step 2 to step 3, and a trainer gate on y that opens in every MAC cycle.
     - The four benches, which fail on a sync grid enable widened to stage 4 (9,216 edges for 3,072 samples), on a trap operand gate one step too wide and on an hb2 gate held open. The sign-off mutant step on the RTL of release 2.0 (commit a5a40ff) left two survivors, neither of them a gate enable (specification, section Mutants). No power run was made for one group alone.
   * - P13
     - Gating the wrapper read register on ``read_q`` is exact in the behavioural SRAM model, but the hold of ``A_DOUT`` between reads in the real macro rests on that model alone, and the equivalence check treats the macro as a box. The plan also had the pin timing backwards, since gated branches end after the macro clock, which costs setup at ``A_ADDR`` and ``A_DIN`` rather than hold.
     - medium
     - Not applied. The read register stays on the free clock (about 0.5 mW given up), because the Liberty arc of ``A_DOUT`` has no condition and the macro's datasheet does not state that the output holds through a write. Address and write data load on ``en_i`` behind a gate in each wrapper (``u_cg_request``), as the review allowed (Trainer and coefficient store, section Reset and clock gating).
     - ``tb/units/trn_tb.sv`` counts the wrapper gate edges against the accesses. The trainer's unit lockstep (5 seeds of 1M cycles at 16 taps and 3 at 24 taps in Verilator, 220,000 cycles in the four-state simulator), ``make xcheck`` and ``make lockstep``. The whole sign-off run of P5 passed setup and hold with the SRAM pins among the timed endpoints; their slack is not reported apart.
   * - P14
     - Dropping the stage-1 hold of ``exit_quotient_q`` and letting the entry divider step while idle are exact at the ports, but they break a register-level comparison and make the RTL comment on when q' holds wrong, for about 42 cells.
     - low
     - ``exit_quotient_q`` keeps its stage-1 hold, so the comment stays true. The remainder and quotient of the entry divider do step in a stage 2 without an entry, which the Back end section Sync and line timing states, since nothing reads them before the next entry loads them.
     - ``make lockstep`` and the sync unit lockstep (3 seeds of 250,000 cycles in Verilator and 2 in the four-state simulator), which fail on wrong copies. No equivalence check of the RTL of release 1.3 against 2.0 per unit is recorded.
   * - P15
     - After the sync datapath changes the synthesis of ``u_sync`` alone met the clock by 0.004 ns, and 3b (dropping ``fraction_low_q`` and ``fraction_high_q``) puts a 20-bit subtract beside ``middle_error`` in stage 5, the stage that takes the exit divider's result.
     - medium
     - 3b was dropped, because with it the stage-5 endpoints had -1.69 ns of slack in synthesis. ``fraction_low_q`` and ``fraction_high_q`` stay, behind the stage-4 gate.
     - Synthesis timing. The merged layout of P5 has +0.696 ns worst setup slack placed and +0.826 ns at the final stage.
   * - P16
     - 3c shares one rounding shifter between the two loop paths. It is exact, but it adds a stage-8 strobe flop and a held frequency shift, and the specification's 7 cycles for the state of a sample become 8.
     - low
     - 3c went in with a registered shift instead of a held frequency shift. ``shift_amount_q`` loads the phase gain in stage 6, passing on a ``LOOP_GAIN`` write of that cycle, and the frequency gain in stage 7, and ``rounding_late_q`` is the stage-8 strobe. Both reset to 0. The Back end section Sync and line timing now gives 8 cycles.
     - ``make lockstep``, whose random run writes the listed registers and resets the core at random cycles, and the sync unit lockstep. No run aims a ``LOOP_GAIN`` write at stage 7 or 8 or a core reset at the stage-8 cycle, and none counts such hits.
   * - P17
     - The planned enables of ``prop_q``, ``sum_q`` and ``freq_q`` in ``u_cpll`` are change detectors rather than the RTL's load conditions, so a missed source would leave a stale frequency word. The review found the list of sources complete.
     - low
     - The stages load on change flags as planned, except that one flag for any register write stands in for the ``CPLL_CTRL`` and ``NCO_BASE`` write flags, which makes the enable wider and leaves four flags. They reset to 0. A comment at the enables and the Front end section Loop filter list the sources and ask that a new input of the loop filter be added to them.
     - ``tb/units/cpll_tb.sv`` (loop latency, and gate counts that bound each stage by its sources), ``make loop-latency`` (5 cycles), the front-end unit lockstep (240,000 cycles in both simulators) and ``make lockstep``. No bench aims a ``CPLL_CTRL`` or ``NCO_BASE`` write at the cycle of ``x_valid`` or of ``error_valid_q``.
   * - P18
     - The halfband, rotator and trap accumulators lose their saturation. The review checked the bounds against the tables, and the rotator's bound (134,205,440 against 2^27) holds only because no table entry is -8192.
     - low
     - The bounds and the table properties they rest on are given in the Front end section Accumulator bounds and the Back end section Sound traps, with the note that a rotator entry or a trap coefficient of -8192 would overflow.
     - The bounds hold for every 14-bit input by the arithmetic in those sections. ``tb/units/frontend_tb.sv`` (with its ``stress_mn11`` case), ``tb/units/backend_tb.sv``, the unit lockstep runs and ``make lockstep``. No case drives the traps with an impulse at -8192.
   * - P19
     - The review checked that no removed or merged register is read back, named by the slice placement or the constraints, or listed as a crossing. The removals shorten the scan chains, and tying off the upper read-data bits of ``u_farrow`` and ``u_agc`` conflicted with the back-end sentence that read data leaves every unit from a flop.
     - low
     - The Back end section Registers now says that every read-data bit that can be nonzero leaves its unit from a flop, and names the tied-off bits. The Equalizer section gives three 14x15 multipliers a lane and the new pipeline table.
     - The scan-shift check and the equivalence check of RTL against the placed netlist read the new chains and registers, but neither is recorded on release 2.0, nor is a sign-off run.
   * - P20
     - Every new gate takes ``scan_en_i`` on its test enable, so every flop shifts. A gate whose test enable is tied to a constant by mistake is caught by the scan-shift run only if its functional enable happens to be low in shift.
     - low
     - Every new gate has ``scan_en_i`` on its test enable. ``u_nco``, ``u_rot``, ``u_cpll``, ``u_agc``, ``u_regs`` and the SRAM wrappers gained the port in commit 52c2f40.
     - The test enables of the gates of the trainer, store, interpolator and wrappers were traced to ``scan_en`` in the netlist. On the routed netlist of release 2.0 (layout built from commit ae8efb1) all 135 gate cells' test enables reach ``scan_en`` through buffers and inverter pairs (a query over the netlist, run once), and ``make scan-shift`` shifts every bit of all 8 chains, which it could not do through a gate closed in shift.
   * - P21
     - In the four-state simulator an unknown enable passes a clock edge like an open gate, so ``make xcheck`` cannot see a gate whose enable depends on a flop without reset.
     - low
     - The gate enables come from flops that reset, or they include the reset term (``u_sync``, ``u_cpll``). The wrapper ``read_q`` was not added (P13).
     - ``tb/units/host_tb.sv`` fails when a ``u_regs`` gate enable is unknown at a clk_core edge after the core reset has fallen. The trainer's four-state unit lockstep found every enable known from the first edge after reset. ``tb/units/cpll_tb.sv`` failed 7 checks in the four-state simulator until the ``u_cpll`` gates were held open in reset. ``make xcheck`` passes, but its bench has no check of the enables, so for the other units this rests on the RTL alone.
   * - P22
     - The plan's hb2 saving of 819 cells came from a form with the operand, product and accumulator free-running, while its power table counted gates on them, and the NCO count rose by 100 cells with the gates without an explanation.
     - low
     - ``u_hb2`` is built with gates on the operand, product, accumulator and output (Front end, section Clock gates). The NCO increase came from gating ``phase_q`` (about 120 cells for 0.08 mW), so ``phase_q`` stays on the free clock with its hold multiplexer.
     - Synthesis of the whole block after the front-end change takes the front-end units from 13,558 to 10,419 cells (commit 9c740fc). A count of ``u_hb2`` alone is not recorded.
   * - P23
     - The 86 spare flops cost about 0.4 mW plus leaf buffers. A gate per cluster with its enable on a tie cell would keep them usable by a metal fix, but it adds 43 gates on 2 flops each (P6).
     - low
     - No change, as the review advised. The spares stay on the clk_core tree and are in no sum.
     - None for release 2.0.
   * - T1
     - The five misses of release 2.0 and the five of the new seeds, each run alone with the programming of release 2.1 and of 2.0 and placed against the echo-free line start of either (``model/sync_stress.py`` at seeds 2026 to 2041). mn01 of 2029 locks in line 8.88 with its 11 locked line starts from -1.2 to +0.8 samples of the echo-free start (2.0: lost in line 12.9, starts up to 410.8 samples off). mn03 of 2029 locks in line 6.04 with 14 starts from -1.1 to -0.1 (2.0: lost once, 4 starts at +4.9). mn00 of 2033 locks in line 10.74 with 9 starts from -1.6 to +2.4 (2.0: line 6.74, 4 of 13 starts at +3.4 to +4.4), so it now locks 4 lines later and 1.3 lines inside the bound. mn07 of 2032 (line 14.51, lost once, 4 starts at +326.4) and l10 of 2035 (line 9.26, 11 starts at +15.9) miss as before. Of the new seeds l06 of 2037 (+15.0) and l09 of 2039 (+16.2 to +19.2) lock stably off the sync, mn01 of 2037 locks 326.6 samples off and loses lock, mn02 of 2037 never locks, and mn02 of 2040 locks on the sync but in line 15.87. The echo of l09 lies near quadrature (c = +0.011), so the cause given for l10, an echo in phase, does not cover it.
     - none
     - No change. The totals of the run record hold: 658 of 660 and 295 of 300 (2.0: 655 and 295), with 5 of 5 field checks under either programming. The programming was not taken (T2), so the misses of release 2.0 stand in row ``sync_strong_echo``.
     - ``make sync-stress`` on the committed seed. mn03 of 2029 is carried by the unit bench ``frontsync`` and the long run ``broadcast_strong_echo``, which both pass on the tree (``make units``, ``make long-run``). No committed run holds mn01 of 2029 or mn00 of 2033.
   * - T2
     - The stress run starts every signal at a field start, three broad-pulse lines ahead of its picture, so no acquisition passes through a vertical interval, as one does after a channel change or a dropout in mid-field. We started each stress signal of seeds 2026 to 2036 (a 32-line form of it) at eight other points from line 2.0 to line 9.97 and judged 20 lines from there as the stress run does. With release 2.0 4,784 of the 5,280 runs pass and with 2.1 4,342, and 211 signals do worse with 2.1 against 8 that do better. Over seeds 2026 to 2029 2.1 gives 1,595 of 1,920 runs, hysteresis 192 alone 1,600, ``SYNC_LENGTH`` 61 alone 1,717 and 2.0 1,736, and the loss lies in echoes in phase (c above +0.15, 338 of 472 runs with 2.0 and 242 with 2.1). Traced in bg05 of 2026 (c = +0.099 at 18.3 samples) from line 5.41: before the levels have settled the exit threshold (slicing level 1,960 less 192) lies below the level behind a broad pulse, where 1,960 less 128 lies above it, so the run lasts a whole line (865 samples), the black window sees no sample off the tip and k is set to t (2,352). The slicer then sees only the part of the sync behind its echo (runs of 41 to 43 samples) and locks 17 to 18 samples late. With 128 the broad pulses end after 386 samples and lock comes on the sync in line 11.9.
     - high
     - The programming of release 2.0 stays and release 2.1 was not made. ``model/sync_stress.py --starts`` now runs the sweep, and the grid of register values in the run record *Release 2.1: sync line timing under strong echoes* found no value that gains at the stress start without losing in the sweep. A host that writes 128 until ``SYNC_STATUS`` shows lock for a whole line, 192 after it and 128 again when lock drops passes 1,286 of the 1,536 runs of the negative-modulation signals of seeds 2026 to 2029 (2.1: 1,230, 2.0: 1,371) and 763 of 768 at the stress start of seeds 2026 to 2041, where mn03 of 2029 then misses, so it is no fix either. Release 2.0 also misses 9% of these runs, which row ``sync_strong_echo`` now counts.
     - ``python3 model/sync_stress.py --starts 2026 2036`` with either programming, a listed miss that fails with both. The review's own runs were made with scripts kept outside the repository.
   * - T3
     - Echo-free signal of each standard at broadcast timing (20 lines, 1.5 steps of noise) with the programming of release 2.0 and of 2.1. Lock comes in line 6.51 and 6.52 (L 5.51 and 5.52), with 13 locked line starts (L 14) under both. Line position 0, taken from the fraction of p at each locked line start, moves by +1.458 samples for B/G, +1.444 for D/K, +1.541 for I, +1.481 for M/N at 864 samples, +1.445 for M/N at 858 and +1.000 for L. ``SYNC_LENGTH`` 61 alone gives +1.000 to +1.012, and hysteresis 192 alone +0.444 to +0.541, because the lower exit threshold lengthens the echo-free sync from 62.7 to 63.0 samples to 63.6 to 64.0. The integration notes, the back-end section Line oscillator, the README and the run record all said one sample.
     - medium
     - No change to the programming in use. The back end gives the shift of the programming that was tried, about 1.5 samples under negative modulation with both causes and one sample for L, and the run record says the same.
     - None. The stress check, ``frontsync`` and ``broadcast_strong_echo`` judge the line starts against the echo-free start under the same programming, so none of them can see the shift.
   * - T4
     - A host that keeps the window starts and reference words of release 2.0. B/G at broadcast timing with an echo of 0.2 at 10 samples (0.3 turn), windows of 36 and 128 samples on the sync edge and the 2T pulse, the recommended training and 40 fields of the top-level model (18 passes). The test-line error after the last pass is 34.7 rms with 2.0, 34.0 rms with 2.1 and a reference formed under it, 74.2 rms with 2.1 and the windows and reference of 2.0 (6.7 dB worse), and 36.3 rms with ``TIP_START`` and ``TEST_START`` one sample lower. The trained delay is 3.87, 3.85, 4.47 and 4.12 samples and the main tap 1.02, 1.01, 0.91 and 1.03, since the leakage towards the unity set at the cursor keeps the set from following the whole shift. The integration notes said that nothing else needs to change.
     - medium
     - None needed with the programming of release 2.0. The integration notes say that a change of ``SYNC_LENGTH`` or ``SLICE_HYSTERESIS`` moves line position 0, so the window starts and reference words must follow it.
     - None. Model runs with a script kept outside the repository, on B/G only.
   * - T5
     - Everything else that counts from line position 0. The notes left out the slicer's black window, which ends 8 samples before the next line start. On an echo-free B/G signal without noise the smoothed level at the last sample of the window lies 1.5% of t - k from k with 2.1 (2.2% with 2.0), and the next sync starts to raise it two samples after that sample, three with 2.0. The sync-tip AGC window of the runs (positions 2 to 7) and the reset window (8 to 23) stay inside the sync. Field detection counts line starts and broad-pulse runs and needs no change. The five field checks pass under either programming (field starts at row 2 of fields 1 and 2, row 3 for M/N at 525 lines). Over the 660 stress signals of seeds 2026 to 2036 every locked field start after the first lies at the first broad-pulse line with 2.1, and one (mn03 of 2029) does not with 2.0. The first locked field start lies one to three lines early in 185 signals with 2.1 and 227 with 2.0, which we did not trace.
     - low
     - The integration notes name the black window among the windows that count from line position 0.
     - ``make sync-stress`` runs the five field checks. None for the margin of the black window.
   * - T6
     - Lock loss and re-lock with signals of 40 lines that drop to noise from line 15.37 to line 20.61, fade for 0.3 line, or step the carrier phase by half a turn at line 15.37. For the echo-free signal of each standard lock drops in line 19.5 after the dropout under either programming and returns 6.9 lines after the signal (I: 7.9 with 2.1, L: 11.9 with both), with every start on the echo-free start, and the fade and the phase step leave lock held. With the echoes of mn03 and mn01 of 2029 and mn00 of 2033 (signals regenerated at 40 lines) 2.1 keeps lock through the fade and the phase step, where 2.0 loses it in all three. After the dropout mn03 re-locks 15.4 lines after the signal with either programming, mn01 after 12.3 (2.0: 11.3) and mn00 not in the 19.4 lines that remain.
     - low
     - No change. The slow re-lock under strong echoes is the acquisition limit of T2, also with release 2.0, and belongs with row ``sync_strong_echo``.
     - None.
   * - T7
     - A channel change between L and negative modulation with ``SLICE_HYSTERESIS`` written late or not at all, over the stress signals of seeds 2026 to 2036. L with 192 from the start passes 130 of 132 (l03 of 2028 locks in line 8.7, loses lock, 5 starts off the sync), and with 192 for the first 2, 4 or 8 lines and 128 after it still 130, since the trap of l10 entered in the first lines holds. Negative modulation with 128 passes 46 of the 48 signals with c below -0.25 (mn03 of 2029 misses), 47 when 192 comes after 2 or 4 lines and 46 after 8. The order of the ``STANDARD`` and ``SLICE_HYSTERESIS`` writes does not matter while no samples flow, because the RTL forms the exit level from both in every cycle. The integration notes asked only for writes before lock.
     - medium
     - With the programming of release 2.0 both standards use the same hysteresis. The integration notes say that the line timing registers are written while no samples flow, with ``STANDARD`` at a channel change and after every core reset.
     - None.
   * - T8
     - Register writes in mid-line and a reset, on the RTL. The integration notes said the writes take effect in the next sample, while the interface and the top-level model allow datapath writes only while no samples flow. A bench of ``u_sync`` alone in the simulator, kept outside the repository, fed the x of an echo-free signal with samples 8 cycles apart and loaded the register at offset o, the rising edge counted from the edge that takes ``x_valid_i``, and its outputs were compared with the sync model switched at a sample boundary. ``SLICE_HYSTERESIS`` acts in the sample in progress for o of 0 or 1 and from the next sample for 2 to 7, ``SYNC_LENGTH`` for o up to 3 and from the next sample for 4 to 7, and all 12,092 outputs then equal the model's. A ``SLICE_HYSTERESIS`` write at o = 1 in the sample that ends a run under the new value matches no switch point, because the tip test takes the new exit level in stage 2 while the exit divider took the old one in stage 1 (B/G, I and M/N from 192 to 128: about 4,200 outputs differ, the grid phase by up to one sample, lock and line starts unchanged). Writes of both registers 6 samples apart in mid-line, from 2.0 to 2.1 in either order and back, kept lock in every standard, moved the line start by one sample within two lines and matched the model. Switched to 2.1 in line 7.37, mn01 of 2029 no longer loses lock. Both registers read 128 and 63 after a core reset, and after a reset in line 8.61 with the setup written again B/G re-locks in 6.9 lines and L in 3.9, while mn03 of 2029 does not re-lock in the 11.4 lines that remain, each as in the model.
     - low
     - The claim was taken out with the section of the integration notes that made it. The notes say when such a write acts in the RTL, that the model does not follow it, and that the host writes the line timing registers while no samples flow. A directed unit case was not added, because the unit benches write their registers only before the samples and count no configuration gate edge while samples flow, so it needs changes to a bench.
     - None in the repository.
   * - T9
     - Scan shift and spare flops. The ``rtl/`` tree at the head is that of commit a5a40ff (the same tree object), the working tree changes nothing in it, and ``flow/``, ``constraints/``, ``eco/`` and ``tools/`` are unchanged since release 2.0 (commit ecff5b8). The netlist, the eight chains and the 86 spare flops are therefore those of release 2.0, and no spare cell is used.
     - none
     - No change.
     - Read from the repository history. ``make units`` (23 of 23 bench runs) and ``make long-run`` (both runs) pass on the tree. Synthesis, ``make scan-shift`` and ``make lockstep`` were not run for this review.
   * - T10
     - The run record *Release 2.1: sync line timing under strong echoes* says in its section Checks that rows T1 and on worked these cases before the specification was written. The review was made after the specification was written, and its findings T2 to T8 are not reflected in the record.
     - low
     - The record now says that rows T1 to T10 worked these cases after the specification was written, and gives the outcome of T2.
     - None.
