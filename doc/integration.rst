===============================
vif_demod integration notes
===============================

vif_demod is the IF demodulator of the TV tuner-demodulator chip, hardened flat on IHP SG13G2 as one block of 1,888 x 1,452 um. It takes the ADC samples on its west edge and drives the IF amplifier gain back out on the same edge. Equalized baseband and line-locked video leave on the east edge, and the host reaches the registers and the four SRAMs through a request and acknowledge port on the south edge. The chip's video PLL sits in a keep-out in the south-west corner of the block and clocks the block and the ADC.

The behaviour at the ports and the register map are in the interface document, and the structure behind them in the specification. These notes give what the chip needs to place, supply, clock, time and test the block.

Broadcast programming
=====================

The host keeps the broadcast line timing of release 2.0, ``SLICE_HYSTERESIS`` 128 and ``SYNC_LENGTH`` 63 for every standard. A wider hysteresis under negative modulation (192) with ``SYNC_LENGTH`` 61 was tried against the sync's misses under strong echoes. It closes three of them when acquisition starts at a field start, but it loses acquisitions that start elsewhere in the field under echoes in phase, so it should not be used (specification, back end, section Echoes).

The capture windows, the slicer's black window, the AGC window and the output grid count from line position 0, and both registers move it against the sync. A host that changes either must move ``TIP_START`` and ``TEST_START`` and its reference words with it. Like the rest of the line timing, both are written while no ADC samples flow (interface, section Sample streams), with ``STANDARD`` at a channel change and again after every core reset. A write while samples flow acts in the RTL from the sample in progress or the next one, depending on the cycle in which it lands, and the model does not follow such writes.

Release 2.2
===========

Release 2.2 repairs two behaviours of the RTL and two faults of the constraints of release 2.0 (the number 2.1 belongs to a release that was not made). The block was synthesized and laid out again from the changed RTL and constraints. For the chip this means:

- The block is a drop-in for releases 1.2 and 2.0. The outline, the ports, the pins (shapes, places and order), the SRAM places and the power grid are those of release 1.2, and the sign-off's frozen check against that frame finds no change (S).
- The placement, the clock tree and the scan chains are new, and so are the hand-off views, which ``make views`` (part of ``make all``) writes to ``build/flow/views`` with the same names as before. The chip's timing must be read again with the new timing views, mean clock arrivals and chip constraints, and capture patterns must be generated again from the final netlist of release 2.2. There are still 135 clock gates and eight chains, seven of 1,166 to 1,168 flops on ``clk_core`` and one of 111 on ``clk_host``.
- The register map is unchanged, and the function is that of release 2.0 except for two repaired behaviours. A store access through the memory window waits at most ``EQ_TAPS`` + 13 ``clk_core`` cycles for its memory slot, whatever the ADC stream does, and so completes within the register port's latency even when the stream stops in the middle of a load burst (interface, section Host and load burst on the store). A ``POL_LOG2`` lowered while no samples flow acts at the next x sample. A polarity interval that has already counted 2^POL_LOG2 samples or more ends there and toggles the invert state (``CPLL_STATUS.INVERT``) if its sum is negative (front-end specification, section Polarity check).
- ``make lockstep`` still compares every output in every cycle with the RTL of release 1.3 (commit 52c2f40), on runs that make neither repaired case, and passes.
- ``scan_en`` now has a budget in the chip's shift constraints, 0 to 2.0 ns after the clock edge on both clocks, in place of the case analysis that held it high (see Test).
- The block draws 27.92 mW on the workload at the typical corner and synthesizes to 48,443 cells (W), and the routed layout fills 56.1% of the core less the keep-out with the spare cells (F). Its own decap cells hold its droop within a cycle to about 45 mV, so the chip need not place the 0.94 nF of decoupling that releases 1.2 and 1.3 asked of it (see Power).
- ``ENV_FLOOR`` keeps the meaning that release 1.3 gave it (front-end specification, section Carrier loop). It should stay well below the carrier amplitude in x at sync tip (the runs use 300 against about 2,800), and ``POL_EN`` should be set.
- The layout holds 43 spare clusters with 473 spare cells, none of them used.

Figures and their sources
=========================

Every figure below comes from one of these runs. The figures marked V, C, T, R, M, D and F read the layout of release 2.2, the working build of commit 89bceca. The figures marked S and W come from the whole sign-off run on the same build, which ran every check, slack, electrical, clocks, crossings and the frozen frame included, and passed all 30 that apply (SIGNOFF PASS). It replaces the whole run on the layout of release 2.0 (commit ae8efb1), which gave the earlier figures. The block will be laid out again after RTL changes, so the figures stand in tables, each marked with its run, and the last section lists what must be refreshed.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 34

   * - Mark
     - Run
     - Commit
     - Gives
   * - V
     - ``make views`` (part of ``make all``) on the working build of commit 89bceca
     - 89bceca
     - pin positions, timing views, mean clock arrivals, chip constraints
   * - C
     - ``make clock-report`` on the same build
     - 89bceca
     - insertion delay and skew of both trees at both corners
   * - S
     - whole run, ``signoff run signoff/vif_demod.toml -j 8 --record`` on the working build of commit 89bceca (SIGNOFF PASS, 30 checks)
     - 89bceca
     - port slack and reset recovery slack in both modes at both corners, slack of ``scan_en`` in shift mode, port register skew, crossings, frozen frame (``timing/MODE/CORNER/sta.tsv`` and ``report.json`` of the run; the slack, electrical, clocks, crossings and frozen checks passed)
   * - W
     - the same whole run, ``signoff run signoff/vif_demod.toml -j 8 --record`` on the working build of commit 89bceca (SIGNOFF PASS, 30 checks)
     - 89bceca
     - IR drop, workload power, synthesized cells, DRC and LVS of the layout
   * - T
     - ``make scan-shift`` on the same build
     - 89bceca
     - chain lengths (``build/scan/scan_chains.rpt``), shift simulation of every chain (passed)
   * - U
     - ``make units`` (``reset_edges`` bench) on the same commit. ``make units-simulator`` last ran on a clean clone of commit f394d48 (release 2.0), and none of the RTL that the bench reads has changed since.
     - 89bceca
     - the first transfer after each reset (passed)
   * - R
     - ``make chip-readback`` on the same build
     - 89bceca
     - the abstract, both timing views and the functional chip constraints read into a chip top
   * - M
     - ``make macro-check`` on the same build, both cases of the run record Hand-off views read as a macro
     - 89bceca
     - the abstract and the slow timing view read as a macro
   * - D
     - ``scripts/droop_estimate.py`` as ``make droop-report`` runs it, on the same build and the whole run above
     - 89bceca
     - decap cells of the routed layout and the block's own droop
   * - F
     - ``make check-routed`` (the floorplan check of the routed layout) on the same build
     - 89bceca
     - utilization, spare clusters and the farthest register from a cluster

Hand-off views
==============

``make views`` writes every view from the final database into ``build/flow/views/``, and ``make`` (``all``) includes it. The views are rebuilt only when the final database, the GDS or one of their scripts changes. ``SHA256SUMS`` is written last, so a folder without it is incomplete. Nothing in the folder is edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - Contents
     - Made by
   * - ``vif_demod.gds``
     - the layout, top cell ``vif_demod``, with the layouts of the standard cells and the SRAMs merged in, and pin labels on Metal2, Metal3 and TopMetal1
     - ``make gds`` (``scripts/def_to_gds.py``, KLayout) from the final DEF
   * - ``vif_demod.lef``
     - the abstract: outline, signal pins with their layers, ``VDD`` and ``VSS`` on TopMetal1, obstructions on Metal1 to Metal5 over the whole block and on TopMetal1 between the supply straps, nothing in the keep-out and its halo, nothing on TopMetal2
     - ``flow/abstract.tcl``
   * - ``vif_demod_slow.lib``, ``vif_demod_fast.lib``
     - the block as one cell at 1.08 V and 125 C, and at 1.32 V and -40 C: setup and hold arcs of every input, clock-to-output arcs of every output, minimum period and pulse width, and the insertion delay of each clock (``min_clock_tree_path``, ``max_clock_tree_path``)
     - ``flow/views.tcl``, in one session per corner, on the corner's extracted wires, under ``constraints/views.sdc``
   * - ``vif_demod_slow.spef``, ``vif_demod_fast.spef``
     - the extracted wires, with the capacitance 12% above and below the extraction rules
     - ``flow/views.tcl`` with ``flow/parasitics.tcl``
   * - ``vif_demod.v``
     - the final netlist with the scan flops, the eight chains, the clock trees, the reset tree and the repair buffers, without fill cells
     - ``flow/abstract.tcl``
   * - ``vif_demod_power.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and SRAM, fill cells included, for the chip's LVS
     - ``flow/abstract.tcl``
   * - ``func_slow.sdc``, ``func_fast.sdc``, ``shift_slow.sdc``, ``shift_fast.sdc``
     - the constraints of each mode at each corner, with the budgets at the block's pins and the written reason of every exception
     - ``scripts/chip_sdc.py``, from the mean clock arrivals of each views session
   * - ``slice_place.py``, ``slice_place.rst``
     - the slice-placement script, and a note on how to rerun it on a changed netlist
     - copies of ``scripts/slice_place.py`` and of the note Rerunning the slice placement

The timing views come from constraints without a driver, a load or clock uncertainty, so the chip applies its own. They hold the block's own 5% on-chip variation (derates of 0.95 early and 1.05 late), as the block was signed off, so the chip should give the block instance a derate of 1.0. ``scan_en`` and ``test_mode`` are left free in the views, so one view serves both modes and holds the scan and reset bypass arcs. The model writer leaves out exceptions that name ``-to``. Only the exceptions between the two clocks do, and in shift mode they bind one port path. The view holds a setup and a hold arc of ``scan_en`` against each clock, and the chip's shift constraints give ``scan_en`` a delay on both clocks, so its delay on one clock also reaches the arc of the other. The crossing bound of 9.0 ns in those files times that path, as it does at the block (see Test).

``make macro-check`` reads the abstract and the slow view into a fresh session with a small chip top (``tests/cases/macro_top.v``), checks that every port of the view has a pin in the abstract, and times a register into ``adc_data[0]`` and ``agc_gain[0]`` into a register. With the top registers balanced to the block's insertion delay, 1.603 ns after the pin, both paths meet setup and hold (M: adc_data 7.970 and 0.624 ns, agc_gain 8.156 and 0.595 ns). Clocked straight from the pin, the ADC path misses hold by 0.979 ns, which is the reason to balance (see Clocks). The same check places the block in a chip of 2,400 x 2,000 um, joins chip TopMetal2 straps to the block's supply pins (227 vias a net) and routes the top's nets to the block's pins with no violation.

``make chip-readback`` reads the abstract, each corner's timing view and the functional chip constraints of that corner into a chip top whose ports stand for the block's pins (``tests/cases/chip_top.v``), one corner a session. The chip constraints must be read with propagated clocks. With ideal clocks the timer takes the block's clock tree out of the model's arcs, while the budgets of the chip constraints already count the insertion delay, so the tree is counted twice and hold reads short (by up to 1 ns on the layout of release 1.2, not measured again since). The reset bounds read 5.219 ns at the slow corner and 7.624 ns at the fast corner from the timing view (R). At the block the worst bound in func is 4.734 and 7.170 ns, from ``rst_core_n`` to the input of the multiplexer that takes it past its synchronizer in test mode, and 6.061 and 7.772 ns to the first flop of the synchronizer (S). The view thus reads about 0.5 ns looser than the worst bound at the block, and the cause was not traced on this layout.

Pins
====

The block is placed at R0, with the origin at the south-west corner of the die. ``clk_core`` and ``rst_core_n`` are fixed just east of the keep-out halo, where the PLL reaches them. Every signal pin keeps the layer, shape and place that it had in release 1.2, where the pin placer put it inside the window of its edge (west y 400 to 950 um, east y 350 to 1,000 um, south x 330 to 1,750 um). The pin stage now places the pins from a table of those places (``flow/pin_places.tcl``), and the frozen check of the sign-off finds no pin moved and none out of order (S). The spans below are read from the abstract of release 2.2 (V), which gives every position.

.. list-table::
   :header-rows: 1
   :widths: 10 12 46 32

   * - Edge
     - Layer
     - Ports
     - Span of pin centres (um)
   * - West
     - Metal3
     - ``agc_gain[9:0]``
     - y 502.6 to 529.4
   * - West
     - Metal3
     - ``adc_valid``, ``adc_data[11:0]``
     - y 624.5, 939.4 to 949.9
   * - East
     - Metal3
     - ``vid_hs``, ``vid_vs``, ``vid_valid``, ``vid_data[11:0]``
     - y 350.9 to 364.3
   * - East
     - Metal3
     - ``bb_i[13:0]``, ``bb_valid``
     - y 586.1 to 661.9
   * - East
     - Metal3
     - ``bb_q[13:0]``
     - y 938.4 to 999.8
   * - South
     - Metal2
     - ``clk_core``, ``rst_core_n``
     - x 299.9, 310.0
   * - South
     - Metal2
     - ``rst_host_n``
     - x 768.2
   * - South
     - Metal2
     - ``host_wdata[9:0]``, ``host_req``, ``host_addr[9:0]``, ``host_we``, ``host_ack``, ``clk_host``, interleaved, with ``scan_out[3]``, ``scan_out[6]``, ``scan_out[7]`` and ``scan_out[2]`` at their west end
     - x 780.8 to 821.9 (scan outputs 778.3 to 790.0)
   * - South
     - Metal2
     - ``host_rdata[31:0]``, ``host_irq``
     - x 823.6 to 869.8
   * - South
     - Metal2
     - ``host_wdata[31:10]``
     - x 878.2 to 959.7
   * - South
     - Metal2
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - x 330.5 to 1,747.6 (see Test)
   * - Over the core
     - TopMetal1
     - ``VDD``, ``VSS``
     - see Power

Every sample and host input reaches its port register, and every sample and host output leaves its port register, through buffers only. Each path holds its port buffer, which is a ``sg13g2_buf_1`` except on the 13 ADC inputs, where the hold repair made it a delay cell (``sg13g2_dlygate4sd2_1``). On 51 other ports the hold repair added one ``sg13g2_buf_1`` of its own (V, from the final netlist ``vif_demod.v``). The one exception is ``agc_gain[9]``, which also passes an inverter, because its register holds the inverted bit so that the output resets to 512.

Port budgets
------------

The block is timed with the budgets below, each counted from the mean arrival of the port's clock at the block's registers (``constraints/interface.sdc``). The functional ports keep these budgets in shift mode too, and the scan ports keep 4.0 ns in the functional mode, so every data port is timed in both modes. The test inputs are not. ``test_mode`` is held by case analysis in both modes, and ``scan_en`` is held low by case analysis in the functional mode and timed with its own budget in shift mode (see Test). The sign-off drove every input with ``sg13g2_buf_2`` and loaded every output with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 12 19 19

   * - Ports
     - Clock
     - Dir
     - Max / min (ns)
     - Worst setup slack, func, slow (S, ns)
     - Worst hold slack, func, fast (S, ns)
   * - ``adc_data``, ``adc_valid``
     - ``clk_core``
     - in
     - 3.7 / 0.0
     - 4.407
     - 0.085
   * - ``agc_gain``
     - ``clk_core``
     - out
     - 4.6 / 0.0
     - 3.247
     - 0.144
   * - ``bb_*``, ``vid_*``
     - ``clk_core``
     - out
     - 4.2 / 0.0
     - 3.987
     - 0.139
   * - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``
     - ``clk_host``
     - in
     - 10.0 / 0.0
     - 8.630
     - 0.051
   * - ``host_ack``, ``host_rdata``, ``host_irq``
     - ``clk_host``
     - out
     - 10.0 / 0.0
     - 8.309
     - 0.221
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - in, out
     - 4.0 (func), 10.0 (shift) / 0.0
     - 3.807, 3.362
     - 0.089, 0.170
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_host``
     - in, out
     - as above
     - 14.601, 14.623
     - 0.114, 0.209

In the chip's constraints (``func_slow.sdc`` and the others) these budgets stand at the block's pins, counted from the clock edge at the block's clock pin. An input budget grows by the mean insertion delay of its clock and an output budget shrinks by it. At the slow corner the ADC inputs thus get ``-max`` 5.303 ns and ``-min`` 1.603 ns, and at the fast corner 4.392 and 0.692 ns (V). Read with the views into a chip top, the functional files give port slack from 0.06 ns less to 0.19 ns more than the sign-off at each corner (R against S). None of the files calls into the sign-off kit.

The resets have no budget against a clock edge. Each is bounded to 9.0 ns from its pin to every register it reaches, with no hold check (S, slow corner). In func the worst recovery slack is 6.383 ns behind the core synchronizer and 5.692 ns from ``rst_host_n`` to its own synchronizer. In shift it is 2.935 ns from the pin, and ``rst_core_n`` also reaches the enables of 13 clock gates and the data inputs of four flops through logic, with 2.404 ns of slack at worst (the enable of ``u_sync.u_cg_level``) against the same bound.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 14 46

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Shift period
     - Source
   * - ``clk_core``
     - 9.259 ns
     - 0.3 / 0.05 ns
     - 40 ns
     - the chip's video PLL, which also clocks the ADC
   * - ``clk_host``
     - 20.0 ns
     - 0.6 / 0.05 ns
     - 40 ns
     - the host, asynchronous to ``clk_core``

Jitter of the PLL beyond the setup uncertainty must be covered at chip level. ``clk_host`` may take any phase to ``clk_core`` and any period up to 40 ns, the limit that the read-data margin of the register port allows (Register port section of the specification).

``clk_core`` may be stopped low. The core then holds its state and the memories their contents, and a host access waits and is acknowledged once the clock runs again.

Each clock has one tree inside the block, rooted at its pin. The tree of ``clk_core`` serves the flops, the 135 clock gates and the SRAM clock pins, and the earliest of its sinks is the clock pin of a spare flop (``spare_6_2_sdfrbpq_1_1``) at both corners. The table gives the insertion delay from the pin to the register clock pins on the routed, extracted layout, with the block's own derates (early for the shortest, late for the longest) and the sign-off's driver on the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 16 32

   * - Clock
     - Corner
     - Insertion delay, rise (C, ns)
     - Skew (C, ns)
     - Mean arrival at the registers (V, ns)
   * - ``clk_core``
     - slow
     - 1.492 to 1.901
     - 0.409
     - 1.603
   * - ``clk_core``
     - fast
     - 0.643 to 0.798
     - 0.155
     - 0.692
   * - ``clk_host``
     - slow
     - 1.063 to 1.213
     - 0.150
     - 1.031
   * - ``clk_host``
     - fast
     - 0.451 to 0.516
     - 0.065
     - 0.442

The mean arrivals come from the views sessions, which have no driver on the clock pin, so they can lie below the delays of the clock report (``clk_host`` at both corners). The timing views give the same delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin (V: ``clk_core`` 1.465 to 1.705 ns slow and 0.639 to 0.722 ns fast, rising, at zero input slew). The port registers of the functional ports lie within 0.119 ns of the mean, and every flop that ``scan_en`` reaches in shift mode within 0.122 ns (S). The chip should clock its registers that talk to the block at the mean arrival, so that its tree gives the block's clock pin that much less insertion delay than its own registers. The budgets then hold as signed off. Without the balance, a chip register clocked at the same time as the block's pin misses hold into ``adc_data`` (M).

Resets
======

Both resets are active low, and each domain can be reset alone. No port accepts a transfer while the logic behind it is in reset. The Resets section of the specification and of the interface document give the full behaviour.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - 
     - ``rst_core_n``
     - ``rst_host_n``
   * - Assertion
     - through two ``clk_core`` flops (``u_core_reset``), so no register and no SRAM enable changes between clock edges
     - at once, without a clock (``u_host_reset``)
   * - Release
     - through the same two flops
     - through two ``clk_host`` flops
   * - Low time needed
     - at least 2 ``clk_core`` cycles (18.5 ns) with ``clk_core`` running. A low that spans no rising edge is not seen.
     - no clock cycles. Any low longer than the reset pulse width of the flops (0.2 to 0.9 ns in the slow library) resets the domain. ``clk_host`` must run for the release.
   * - What it does
     - Every core register returns to its reset value. ``bb_*`` and ``vid_*`` go to zero and ``agc_gain`` to 512. STATUS is cleared, so ``host_irq`` falls. The SRAM contents, the window select and the pointer are kept, and ``adc_valid`` is ignored. A host request made meanwhile waits and is served after release.
     - ``host_ack``, ``host_rdata``, ``host_irq``, the window select and the pointer are cleared. A transfer in progress is dropped without acknowledge. The core keeps running, so samples, training and the core registers are not affected.

The first transfer after a reset ends is counted (U) in rising edges of the port's clock after the reset pin rises. Edge 1 is the first that samples the pin high. If the pin rises inside the sampling window of that edge, every figure can move one edge later.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Port
     - After ``rst_core_n`` alone
     - After ``rst_host_n`` alone
   * - ADC (``adc_data``, ``adc_valid``)
     - a sample presented at ``clk_core`` edge 3 or later
     - not affected
   * - Register port, host side
     - not in reset. A request is taken in as usual and waits for the core.
     - a request high at ``clk_host`` edge 3 is taken in at edge 5
   * - Register port, core side
     - starts the waiting access at ``clk_core`` edge 11
     - starts each access 2 to 3 ``clk_core`` cycles after the host side takes it in, as in normal operation

We read these numbers from the RTL as follows:

- ``u_core_reset`` (``vif_reset_sync`` with ``ASYNC_ASSERT`` off) samples the pin at edge 1 into ``stage1_q`` and passes it to ``stage2_q`` at edge 2, which releases the core. Edge 3 is the first at which the core registers load, so the ADC port registers take the sample at edge 3. The same two flops explain the low time: with the pin low for two cycles, at least one rising edge samples a level that was stable for a whole period.
- ``u_regs`` (``vif_regs``) leaves reset in its ``HOLD`` state, counts ``hold_q`` up from 0 to 7 at edges 3 to 9, and enters ``IDLE`` at edge 10. It takes the synchronized request at edge 11. Its request synchronizer is out of reset from edge 3 and has the level by edge 5.
- ``u_host_reset`` (``ASYNC_ASSERT`` on) releases the host domain at ``clk_host`` edge 2. At edge 3 ``req_q`` loads ``host_req`` and the done synchronizer, which resets to 1, loads the core's done level. Done reads low after edge 4, so the capture enable is high for edge 5, which loads the request fields and raises the core request. The core's done has fallen by then, because it follows the request, which the reset cleared at once, within three ``clk_core`` cycles.

The unit bench ``tb/units/reset_edges_tb.sv`` (``make units``, since commit adafe00) checks edges 3, 11 and 5 and the reset by a low across one edge, in both simulators. It passes on the RTL of release 2.2 in ``make units``, and in ``make units-simulator`` on that of release 2.0, which does not differ in any file that the bench reads (U). It failed, as it should, with the hold count of ``u_regs`` cut by one.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - State
     - ``scan_en``
     - ``test_mode``
     - Effect
   * - functional
     - 0
     - 0
     - every flop takes its data pin, every clock gate follows its own enable, and both resets pass their synchronizers
   * - shift
     - 1
     - 1
     - every flop takes its scan pin, every clock gate is open, both clocks run at 40 ns (25 MHz), and each reset pin drives its domain directly
   * - capture
     - 0
     - 1
     - every flop takes its data pin and every clock gate follows its own enable, with both clocks at 40 ns and each reset pin driving its domain directly

``test_mode`` is held high for a whole scan test. ``scan_en`` is held high while the chains shift, lowered after the last shift edge, so that the next edge of each clock captures, and raised again after that capture edge for the next shift. The capture edge comes one shift period (40 ns) after the last shift edge. The reset pins reach the flops without a synchronizer in both states, so the tester must hold ``rst_core_n`` and ``rst_host_n`` high while it shifts and captures.

``scan_en`` may change no earlier than the clock edge and at most 2.0 ns after it, counted from the mean clock arrival at the registers like every port budget, on both clocks. From the delay on one clock to the pins of the other it also falls under the crossing bound of 9.0 ns, which binds first, because the clock arrival, the enable tree to about 8,400 pins and the setup time take up to about 6 ns of it at the slow corner. The sign-off's shift mode holds only ``test_mode`` by case analysis and times ``scan_en`` at 40 ns to the scan-enable pin of every scan flop and the test enable of each of the 135 clock gates, each against its own clock, in setup and hold at the slow and fast corners. Its worst setup slack is 1.380 ns at the slow corner, under the crossing bound from its delay on ``clk_host`` to a spare flop on ``clk_core`` (``spare_6_2_sdfrbpq_1_1``), and its worst hold slack 0.221 ns at the fast corner (S). The capture paths are timed at 40 ns in the same mode. ``make scan-enable-report`` gives the worst slack to the scan flops and to the clock gates on the routed layout. The chip's shift constraints (``shift_slow.sdc``, ``shift_fast.sdc``) carry the budget at the block's pin.

Every flop is a scan flop (``sg13g2_sdfrbpq``), and the layout flow stitches them by location into eight chains, each on one clock, so no chain needs a lockup latch. ``scan_out`` is tied low in the RTL and joined to the chains only in the layout, so a chip-level scan run needs the final netlist. Every chain passed a pattern of 1,232 bits unchanged in the shift simulation of the final netlist (T).

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 30 30

   * - Chain
     - Clock
     - Flops (T)
     - ``scan_in`` pin x (V, um)
     - ``scan_out`` pin x (V, um)
   * - 0
     - ``clk_core``
     - 1,166
     - 330.5
     - 1,140.3
   * - 1
     - ``clk_core``
     - 1,168
     - 331.4
     - 1,114.3
   * - 2
     - ``clk_core``
     - 1,167
     - 332.2
     - 790.0
   * - 3
     - ``clk_core``
     - 1,166
     - 333.1
     - 778.3
   * - 4
     - ``clk_core``
     - 1,166
     - 333.9
     - 1,115.9
   * - 5
     - ``clk_core``
     - 1,167
     - 334.7
     - 1,130.2
   * - 6
     - ``clk_core``
     - 1,166
     - 1,746.8
     - 779.1
   * - 7
     - ``clk_host``
     - 111
     - 1,747.6
     - 779.9

The SRAMs are not on any chain. Their wrappers' address, data and output registers are, so the logic around each SRAM is tested. The SRAMs' built-in test pins are tied inside the block and cannot be reached from the chip: ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` to 0, and ``A_BM`` to all ones. ``A_DLY`` is tied to 1, as the SRAM datasheet asks.

Spare cells
===========

The block holds 43 clusters of spare cells for a fix in metal only, on a grid of 8 columns and 6 lines (233 x 238 um) over the core, so that every register lies within 240 um of a cluster (235.7 um at most in the layout of release 2.2, F). None of the spare cells is used in release 2.2. The grid cell of the keep-out and four under the SRAM row have none.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Cell
     - Each cluster
     - In all
     - State
   * - ``sg13g2_inv_2``
     - 2
     - 86
     - input tied low
   * - ``sg13g2_nand2_2``
     - 2
     - 86
     - inputs tied high
   * - ``sg13g2_nor2_2``
     - 2
     - 86
     - inputs tied low
   * - ``sg13g2_xor2_1``
     - 1
     - 43
     - inputs tied low
   * - ``sg13g2_mux2_2``
     - 1
     - 43
     - inputs tied low
   * - ``sg13g2_buf_4``
     - 1
     - 43
     - input tied low
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 86
     - D tied low, clock on the clk_core tree, RESET_B on the core reset tree, on a core scan chain
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3
     - 129
     - hold the inputs, at most seven each

Every spare cell is named ``spare_C_L_KIND_N``, with the grid column C (0 to 7, west to east), the line L (0 to 5, south to north), the cell kind without its library prefix and a serial number, for example ``spare_3_2_nand2_2_1``. ``get_cells spare_*`` finds all 602 in a timing session, ``get_cells spare_3_2_*`` one cluster, and ``get_nets spare_*_net`` the tie nets. The cluster of column C and line L stands near x = 10 + 233.4 (C + 0.5) um and y = 11 + 237.5 (L + 0.5) um, moved to the nearest free place in its grid cell. All are FIRM. The gates, the ties and the tie nets are dont_touch. The outputs of the gates are open.

A fix first clears the dont_touch of the spare cell and of its tie net, since a dont_touch instance keeps its connections, then takes the gate's input off the tie net and onto the signal, and its output onto the load. The wires of every net it touches are removed and routed again incrementally. A trial that put a spare buffer into a net of the routed layout changed no cell and left no router violation (``runs/spare_fix_trial.rst``). A spare flop is already clocked, reset and scanned, so a fix connects only D and Q. A spare flop's Q also drives the scan input of the next flop in its chain, which a fix must keep. The weaker gates (``sg13g2_xor2_1``, and ``sg13g2_nor2_2`` rising) should drive a wire of more than about 100 um through the cluster's ``sg13g2_buf_4``. The chains keep their order and length, so the shift test stays as it is. Capture patterns must be generated again after any fix, as after any change of logic.

Crossings
=========

Every crossing between the clocks is synchronized inside the block, so the chip needs no synchronizer at any port. The crossings check of the sign-off found 93 crossings in the functional mode and none without a scheme (S). In shift mode it finds the same 90 between the clocks, and each reset pin reaches the reset inputs of its domain's flops directly, as the third line of the table gives.

.. list-table::
   :header-rows: 1
   :widths: 26 14 28 32

   * - Signal
     - Direction
     - Scheme and synchronizer
     - Constraint that bounds it
   * - ``rst_core_n``
     - pin to ``clk_core``
     - reset, two flops for assertion and release (``u_core_reset``)
     - ``set_max_delay 9.0 -ignore_clock_latency`` from the pin, ``set_false_path -hold`` from the pin
   * - ``rst_host_n``
     - pin to ``clk_host``
     - reset, asynchronous assertion and two-flop release (``u_host_reset``)
     - as for ``rst_core_n``
   * - both resets in shift mode
     - pins to both domains
     - ``test_mode`` takes each pin past its synchronizer
     - as for ``rst_core_n``
   * - ``u_host.core_req_q``
     - ``clk_host`` to ``clk_core``
     - two-flop synchronizer ``u_regs.u_req_sync``
     - ``set_max_delay 9.0 -ignore_clock_latency`` between the clocks, ``set_false_path -hold`` between the clocks
   * - ``u_host.we_q``, ``addr_q``, ``wdata_q``, ``select_copy_q``, ``pointer_copy_q``
     - ``clk_host`` to ``clk_core``
     - qualified: held still until the synchronized request has been served
     - as for ``core_req_q``
   * - ``u_regs.done_q``
     - ``clk_core`` to ``clk_host``
     - two-flop synchronizer ``u_host.u_done_sync``, reset value 1
     - as for ``core_req_q``
   * - ``u_regs.rdata_q``
     - ``clk_core`` to ``clk_host``
     - qualified: held until the request falls, sampled on the synchronized done
     - as for ``core_req_q``
   * - ``u_regs.irq_q``
     - ``clk_core`` to ``clk_host``
     - two-flop synchronizer ``u_host.u_irq_sync``, then ``host_irq`` from a flop
     - as for ``core_req_q``

The bound of 9.0 ns is one core period less margin. It keeps each crossing timed, so a long detour is still caught, where a false path would hide it. The same lines stand in the chip's constraints. In shift mode they also bound ``scan_en`` from its delay on one clock to the scan flops and clock gates of the other (see Test). The crossings check holds ``scan_en`` low and does not list it.

Power
=====

The block has one supply and one ground. The SRAM array supply (``VDDARRAY!``) is tied to ``VDD`` inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Layer
     - Shapes (V)
   * - ``VDD``
     - TopMetal1
     - 25 straps of 6 um running north to south at a pitch of 75 um, centres x = 42.08 to 1,842.08 um, and one strap of 3 um over an SRAM at x = 382.2 um, y 1,084.6 to 1,437.0 um
   * - ``VSS``
     - TopMetal1
     - 25 straps of 6 um at the same pitch, 12 um west of the ``VDD`` straps (x = 30.08 to 1,830.08 um), and one strap of 3 um at x = 391.3 um

The straps west of x = 290 um start at y = 291.6 um, above the halo. The others run from y = 11 um to 1,437 um. The Metal1 rails of the cells join the straps through via stacks at every crossing, and Metal5 straps over each SRAM join its Metal4 supply pins to the same TopMetal1 straps.

The chip supplies the block from horizontal TopMetal2 straps at a pitch of 150 um, joined by vias to every TopMetal1 strap of their net that they cross. The drop analysis of the block takes a feed point on every TopMetal1 strap at y = 75, 225, 375 um and so on up to 1,425 um, where a strap exists, 245 points on each net (``[power]`` in ``signoff/vif_demod.toml``, written by ``make power-sources``). The chip's ``VDD`` and ``VSS`` straps should cross at these heights. Sparser straps, or crossings without vias, leave the block with more drop than we measured.

The static IR drop is limited to 2% of the supply on each rail (24 mV at 1.2 V), counted from the chip's supply pads to the cell rails. The drops of the chip grid and of the block grid add at every cell, so the limit is shared.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Limit
     - Measured
   * - Block, from the feed points to the cell rails
     - 0.5% (6 mV)
     - 0.043%, 0.51 mV, worst rail (``VDD``), workload power 27.92 mW at the typical corner (W)
   * - Chip, from the pads to the TopMetal2 crossings above the feed points
     - 1.5% (18 mV)
     - for the chip to measure

We keep 0.5% for the block, well above the measured drop, so that the block can be laid out again after RTL changes without taking share from the chip.

The block holds 77,917 decap cells (V, ``vif_demod_power.v``) with 2.53 nF between ``VDD`` and ``VSS`` at the typical corner (D), or 2.41 nF at the slow corner by the cell capacitances of the specification, in every gap of four sites or more outside the ECO slots. The decap step placed the same 77,917 (``reports/decap.rpt``), and all of them stay in the routed layout. The block's own droop within a cycle is limited to 60 mV (5%) on the workload (Floorplan, section Decoupling). At 27.92 mW that takes 2.04 nF, and the decap cells and the nets at rest give 2.72 nF, so the block droops about 45 mV (3.8%) a cycle on its own (D). The chip need not place decoupling for the block. The layouts of releases 1.2 and 1.3 drooped more than 80 mV on their own, and the chip was asked for 0.94 nF, which is no longer needed.

Layout
======

- The square from (0, 0) to (280, 280) um belongs to the video PLL, and its halo of 10 um takes the keep-out to (290, 290). The block puts nothing there on any layer, and the abstract has no obstruction there (V). The floorplan places a hard placement blockage and a routing blockage on every layer over the square and removes the rows that enter it, and the power grid is built after them.
- The chip connects the PLL to ``clk_core`` and ``rst_core_n`` on the south edge, 10 and 20 um east of the halo.
- Signals of the block use Metal1 to Metal5, and its grid uses Metal5 (over the SRAMs) and TopMetal1. TopMetal2 carries no shape of the block and is left to the chip, which can route it over the whole outline. The abstract keeps the chip off Metal1 to Metal5 over the block, and off TopMetal1 except on the supply straps.
- Metal fill and the density rules are left to the chip. The block holds no fill shapes, and its density was not checked.
- The main DRC rules of the kit (590 rules) pass at sign-off with no marker on the layout with its decap cells, and LVS passes, with 191,638 instances, 57,146 nets and 169 ports compared, no open, no short and no port fault (W). The sign-off leaves the kit's extra rules out for a design of this size. Run on their own, they found no marker on the layout of the RTL freeze (3 hours 12 minutes, mostly the latch-up rules LU.c and LU.c1), none on the layout of release 1.0 (2 hours 45 minutes), none on the layout of release 1.2 (862 rules with the main ones, 83 minutes) none on the layout of release 2.0 (862 rules, 26 minutes on another machine) and none on the layout of release 2.2 (862 rules, 92 minutes on 3 cores beside other runs, run record The kit's extra DRC rules).

Refreshing the figures
======================

After the next layout, every figure marked V, C, T, R, M, D or F must be refreshed from the final layout, and those marked S and W from the next whole sign-off on it:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Tables
     - Refresh with
     - Read from
   * - Pin spans, supply straps, scan pin positions
     - ``make views``
     - ``build/flow/views/vif_demod.lef``
   * - Buffers on the port paths
     - ``make views``
     - ``build/flow/views/vif_demod.v``
   * - Decap cells in the layout
     - ``make views``
     - ``build/flow/views/vif_demod_power.v``
   * - Mean clock arrivals, chip constraints, clock tree paths
     - ``make views``
     - ``build/flow/reports/views_arrival_*.txt``, the Liberty views
   * - Insertion delay and skew
     - ``make clock-report``
     - ``build/flow/reports/clock_*.rpt``
   * - Port slack, reset recovery slack, slack of ``scan_en``, port register skew, crossings, frozen frame
     - the whole sign-off run, ``signoff run signoff/vif_demod.toml -j 8 --record`` (or ``--only slack,electrical,clocks,crossings,frozen`` for these alone)
     - ``timing/MODE/CORNER/sta.tsv`` and ``report.json`` of that run
   * - Chain lengths
     - ``make scan-shift``
     - ``build/scan/scan_chains.rpt``
   * - Macro check
     - ``make macro-check``
     - ``build/flow/reports/macro_check.rpt``
   * - Chip read-back
     - ``make chip-readback``
     - ``build/flow/reports/chip_readback_*.rpt``
   * - Own droop, decap capacitance
     - ``make droop-report``, after the whole sign-off run
     - ``build/flow/reports/droop.rpt``
   * - Utilization, spare clusters, farthest register
     - ``make check-routed``
     - its output
   * - IR drop, workload power, synthesized cells, DRC, LVS
     - the whole sign-off run (a release run for a release)
     - ``report.json`` of that run
   * - The kit's extra DRC rules
     - their own run on the release layout
     - its markers

The reset cycle counts (U), the budgets, the crossings and the tied SRAM pins follow the RTL and the constraints, and change only with them.

Known limits and open items
===========================

Misses of the sign-off run stand in ``signoff/pending`` with their figures, and the README's table gives the measured results against the targets.

- Field averaging brings each capture to the line phase of its window with ``u_interp`` (finding R2), and the sync's line loop steers from the mid-point of the line sync, so that a strong echo moves the latched line phase less. The averaging and echo-cancellation checks pass in the model at commit 5bd77b0.
- The sync unit locks all 60 strongly echoed stress signals of the committed seed, 595 of 600 over ten further seeds and 295 of 300 over five more when acquisition starts at a field start, and 4,784 of 5,280 runs of the start sweep, which starts it at eight other points of the field, with the carrier held in every miss (row ``sync_strong_echo``). These are runs of the model with the broadcast programming of release 2.0. They were not repeated for release 2.2, whose RTL changes leave the sync unit as it was.
- The kit's extra DRC rules are not part of the whole sign-off run. They are run on their own for each release layout, and found no marker on the layout of release 2.2 (see Layout).
- The eight-cycle hold of the register port after a core reset guards a timing margin that a zero-delay simulation does not have, and no bench shows it.
- Only the small top of ``make macro-check`` has routed to the abstract's pins and joined its supply pins, and the GDS has not been through a chip-level DRC or LVS run.
- ``make chip-readback`` reads only the functional chip constraints, so the shift files and the budget of ``scan_en`` in them have not been read into a chip top.
