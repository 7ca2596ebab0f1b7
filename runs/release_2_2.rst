Release 2.2
===========

Release 2.2 repairs four faults of release 2.0, two in the RTL and two in the constraints. The RTL, the reference model, the constraints and the documents changed together, the block was synthesized and laid out again at the frame of release 1.2, and it was signed off again with the same locked limits. The release number 2.1 belongs to the sync release that was not made.

Faults and repairs
------------------

**Host store access behind a half-read load burst.** ``u_store`` held the host off the coefficient store from the first lane read of a load burst to the last (``blocked_o = armed_q && (burst_read || lane_q != 2'd0)``), and a lane starts only on an x sample. When the ADC stream stopped after lane 0, a host store access waited until samples came back, 3,000 cycles and more, and after a host reset the dropped access kept ``u_regs`` in its memory state, so that the next access, even to ID, waited as well. The host is now held off only in the cycles in which a lane is read (``blocked_o = armed_q && burst_read``, commit af01865), and the trainer model (``model/vif/trn.py``) follows the same rule. A lane read covers exactly one host slot, so a store access still completes within ``EQ_TAPS`` + 13 ``clk_core`` cycles, whatever the stream does. A host write to the set being loaded that lands between lanes is loaded by the lanes read after its slot, and a lane read before it keeps the former word until the next load. The trainer section and the interface say so.

**Polarity interval after a lower POL_LOG2.** ``u_cpll`` ended an interval only when its count equalled 2^POL_LOG2 - 1, and so did the model. After ``POL_LOG2`` was lowered in a stream gap below the count, the RTL decided nothing until its 16-bit count wrapped, about 64,900 x samples later, and the model never decided again. Both now end the interval once the count has reached 2^POL_LOG2 - 1 or more.

**Reason of the reset bounds.** The reset crossing in ``signoff/vif_demod.toml`` and the RESETS comment in ``constraints/interface.sdc`` said that both resets are asserted at once. Both now say that ``rst_core_n`` is asserted and released through two ``clk_core`` flops and that only ``rst_host_n`` is asserted at once, as ``constraints/views.sdc`` and the interface already did.

**scan_en untimed at sign-off.** Both sign-off modes held ``scan_en`` by case analysis, so no check timed it to the 8,277 scan-enable pins and the 135 clock-gate test enables, although a capture pattern lowers it after the last shift edge and raises it after the capture edge. Shift mode now gives ``scan_en`` an input budget on each clock, with ``test_mode`` still held, and the flow's constraints and the chip's shift constraints (``scripts/chip_sdc.py``) carry the same budget.

The first attempt gave ``scan_en`` the 10 ns of the scan inputs on both clocks and cut the pairs across the clocks with ``set_false_path -from CLOCK -through [get_ports scan_en] -to CLOCK``. The sign-off failed it twice:

::

   FAIL  exceptions   fail paths: 2 of 11 exceptions match no path in any mode: set_false_path at constraints/shift.sdc:30, ...:31
   FAIL  constrained  fail crossings/shift: clk_core to clk_host: no bound on the paths to u_host.ack_q$_DFFE_PN0P_/SCE ... and 110 more

Without the false paths, the delay on one clock reaches the pins of the other under the crossing bound of 9.0 ns, which the locked ``max_delay_ns`` does not let us raise. The clock arrival, the enable tree and the setup time take up to about 6 ns of it at the slow corner, so the budget is 2.0 ns (minimum 0.0 ns), and no new exception was needed.

Tests
-----

Each new test was run on the RTL of release 2.0 (``rtl/`` of commit 36c265e, in a scratch copy) and on the repaired RTL, in Verilator and in the team simulator, with the same result in both. The top-level testbench and its cases are unchanged, and ``python3 model/gen_cases.py`` with every unit-vector generator wrote every committed file again unchanged (``signoff lock`` passes).

.. list-table::
   :header-rows: 1

   * - Test
     - Release 2.0
     - Release 2.2
   * - ``burst_stop`` (new unit bench of the whole block, 16 and 32 taps): the store read 26 cycles after the stream stop, the issue's host reset 30 cycles after it, and one 12 cycles after it, while the read still waits for its slot
     - BENCH FAIL, 6 checks: no ``host_ack`` in 2,923 to 2,974 cycles of stopped stream (bounds 462.6, 610.7 and 255.6 ns), acknowledged only 516 to 696 ns after the stream resumed
     - BENCH PASS: store read in 195.6 ns, ID read 178.0 ns after the 30-cycle reset and 158.0 ns after the 12-cycle one
   * - trainer bench, vector set ``trn_gap`` (the stream stopped 400 and 240 cycles after lanes 0 and 1 of a burst, host writes and reads in the gaps and into lane reads)
     - BENCH FAIL, 19 mismatches: taps 12 and 20 keep their old words, first store access 671 cycles
     - BENCH PASS: tap 3 keeps its old word, taps 12 and 20 take the new ones, longest store access 31 cycles against a bound of 37
   * - ``trn_gap`` vectors of the model of release 2.0 on the repaired RTL
     - (the model of 2.0 against its own RTL: 1 failure, the access over the bound)
     - BENCH FAIL, 18 mismatches, so the vectors tell the two models apart
   * - carrier-loop bench, ``POL_LOG2`` lowered from 12 to 0 after 645 samples summing to -1,466,625
     - BENCH FAIL, 4 checks: no toggle at the first sample, CPLL_STATUS reads 0x000 for 0x101 and 0x200
     - BENCH PASS

The checks of the new benches were seen to fail on broken copies as well: the stream stopped 40 cycles early (field-start and lane-0 checks), tightened bounds, wrong read data and a wrong set number. ``make scan-enable-report`` failed on a budget of 8.0 ns (setup -4.545 ns at a spare flop), on the shift constraints of release 2.0 (8,277 of 8,277 flops not timed from ``scan_en``) and on a minimum of -1.0 ns (hold -0.414 ns).

Layout
------

We laid the block out again rather than patching the routed database of release 2.0. The flow places the pins from the table of release 1.2 and rebuilds the same supply grid, so the frame is kept, and the whole layout takes about three minutes. The 43 spare clusters are unused.

Synthesis of the three RTL and constraint states (``make synth``, ``unit_counts.rpt``) puts the change in cells on buffers, not logic:

.. list-table::
   :header-rows: 1

   * - State
     - Logic cells and flops
     - Buffers
     - Cells
   * - release 2.0 (commit 36c265e)
     - 42,484
     - 5,308
     - 47,796
   * - repaired RTL, constraints of release 2.0 (commit af01865)
     - 42,428
     - 5,489
     - 47,921
   * - release 2.2 (commit 89bceca)
     - 42,424
     - 6,014
     - 48,442

The whole sign-off run on the working build of commit 89bceca (``signoff run signoff/vif_demod.toml -j 8 --record``, 43 minutes while other runs shared the machine) ended as follows, and wrote the new figures into ``runs/signoff.csv``, since timing ``scan_en`` changes the timed and excepted endpoints by more than the record's 2%:

::

   PASS  frozen       5 of 5 items passed, 385 s
   PASS  mutants      2 of 2 items passed, 2023 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=46318 bench_eq_cycles_per_sample=8 synth_cells=48443 die_area_um2=2.7414e+06 core_area_um2=2.6609e+06 cell_area_um2=1.0087e+06 wire_length_um=2.7937e+06 power_mw=27.917 period_ns=9.259 setup_slack_ns=0.69204 hold_slack_ns=0.03933 timed_endpoints=57946 exceptions=9 excepted_endpoints=33078 max_delays_ns=9
   SIGNOFF PASS vif_demod: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.2
   * - Setup, clk_core (slow)
     - +0.800 ns
     - +0.692 ns (``u_eq.total_q_q[16]``)
   * - Setup, clk_host (slow)
     - +8.582 ns
     - +8.309 ns (``host_rdata[8]``)
   * - Hold (fast)
     - +0.069 ns
     - +0.039 ns
   * - Shift mode, worst setup (slow)
     - +2.686 ns, ``scan_en`` held at 1
     - +1.380 ns, from ``scan_en``
   * - ``scan_en`` to scan flops, setup (slow) and hold (fast)
     - not timed
     - +1.455 ns and +0.222 ns
   * - ``scan_en`` to clock gates, setup (slow) and hold (fast)
     - not timed
     - +1.812 ns and +0.308 ns
   * - Timed and excepted endpoints
     - 49,536 and 16,254
     - 57,946 and 33,078
   * - Clock skew, port register skew
     - 0.190 and 0.106 ns
     - 0.221 and 0.122 ns
   * - Power on the workload
     - 28.68 mW
     - 27.92 mW
   * - Synthesized cells
     - 47,797
     - 48,443
   * - Own droop
     - 46.4 mV
     - 45.1 mV
   * - IR drop
     - 0.08%
     - 0.04%
   * - Utilization with spares
     - 56.2%
     - 56.1%
   * - DRC, LVS, routing
     - 0, pass, 0
     - 0, pass, 0

The project's own checks on the same build passed: the droop report (45.1 mV against 60 mV), the floorplan check of the routed layout (farthest register 235.7 um from a spare cluster), the scan shift of all 8 chains, the four-state reset check, the carrier loop (5 cycles), the clock report, the macro check, the chip read-back, the reset-tree report (recovery +6.477 ns slow, removal +0.633 ns fast), the scan-enable report, 25 unit bench cases, both long runs and the 14 runs of ``make lockstep`` with all 296 enable rows hit. The start sweep of the sync stress run on the model of release 2.2 (``python3 model/sync_stress.py --starts 2026 2036 --programming 2.0 --jobs 4``) gave ``runs/sync_starts_2_0.txt`` line for line, 4,784 of 5,280 runs, so ``signoff/pending`` keeps its figures. ``make lockstep`` still compares with the RTL of release 1.3, and none of its runs stops the stream in mid-burst or lowers ``POL_LOG2`` below the count, so it passes on release 2.2 as on release 2.0 and checks neither repair.

Clean clone and release run
---------------------------

A fresh clone of commit fb094e4 (the layout's sources with the new ``runs/signoff.csv``; later commits change documents, records, ``signoff/pending`` and ``tools/README.rst`` only), with an empty home and no build folder, on 8 threads, ran ``make signoff``. Every step passed in 54 minutes (3,219 s), and the synthesized netlist and the final DEF equal the working build's byte for byte (the GDS differs only in its time stamps):

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vif_demod: 30 passed; not applicable: lock, rebuilt, levels, faults
   DROOP PASS 45.1 mV against 60 mV
   FLOORPLAN CHECK PASS
   scan chains        pass  lengths 1166 1168 1167 1166 1166 1167 1166 111
   60 of 60 signals lock within 12 lines, hold lock and start lines on the sync

The lock check is not applicable outside the project's own checkout, where it passes (``signoff lock``). The other steps passed too: the scan shift, the four-state reset check, the carrier loop, the clock, macro, chip read-back, reset-tree and scan-enable reports, 25 unit bench cases, both long runs and the 14 runs of ``make lockstep``.

The same clone, brought to commit 8f79ccf, then ran ``signoff run signoff/vif_demod.toml --release`` and ended SIGNOFF PASS in 39 minutes (2,315 s), with ``frozen`` 5 of 5, ``mutants`` 2 of 2 (the same two survivors), ``drc`` 3 of 3, ``lvs`` 12 of 12, ``goals`` 6 of 6 and ``record`` 17 of 17. The kit's extra DRC rules found no marker on the working build's layout (862 rules, 92 minutes, run record *The kit's extra DRC rules*).

``.ci/run`` from a fresh clone of commit 8f79ccf with an empty home passed 12 of 12 steps in 16 minutes, beside the release run.

Not checked, or left as found
-----------------------------

- The issue's second store case acknowledges the read on release 2.2 about 196 ns after its request, before the host reset 30 cycles later, so no access is left in flight there. ``burst_stop`` adds a reset 12 cycles after the request, which lands while the read waits.
- The polarity repair is checked at the unit level with chosen samples. No run checks the block-level x sample 647 of the issue.
- The spare grid's reach of 240 um was derived for a worst setup slack of +0.76 ns or more, and release 2.2 signs off at +0.692 ns, where a fix on one of the worst paths reaches about 205 um. The farthest register lies 235.7 um from a cluster. We gave the repair on extracted parasitics a setup margin of 0.82 ns in a separate build: it sized 37 cells up, reached +0.751 ns by the flow's reading and undid the round for too little gain, leaving the same layout. The worst paths left are the SRAM read paths (``u_bank0.rdata_q[26]``, +0.738 ns at sign-off), which sizing does not shorten. The shortfall stands in ``signoff/pending`` as row ``spare_reach``.
- Hold fell to +0.039 ns at the fast corner (``u_bank1.en_q`` into the SRAM's ``A_MEN``), not a ``scan_en`` path.
- The ``scan_en`` tree has 1,627 cells, 1,462 of them buffers that placement repair strings in chains, and 7 to 37 levels, about 4.0 ns at the slow corner. That depth, not the test clock, sets the 2.0 ns budget.
- ``make chip-readback`` reads the functional chip constraints only. A read of the shift constraints into the chip top in a scratch session matched every query and gave ``scan_en`` +2.790 and +0.613 ns at the slow corner, about 1.3 ns more setup than at the block. The difference was not traced.
