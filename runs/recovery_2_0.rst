Power and area recovery of release 2.0
======================================

Release 1.3 drew 45.67 mW on the workload and synthesized to 57,631 cells, although every sample stream of the block runs at 54 MS/s or less on the 108 MHz clock. The record *Power and area of release 1.3* found the cause: 5,178 of the 8,776 flops were clocked in every cycle, and with the clock tree behind them they took 30.7 mW, while most of them load once in 8 or 16 cycles. Every such register also carried its own hold multiplexer in gates, because the library has no enable flop.

Release 2.0 keeps the function of release 1.3 exactly and implements it at the outline, pins, pin order, SRAM places and power grid of release 1.2. We planned the changes unit by unit, had them reviewed before any RTL was written (design review rows P1 to P23), and built them in six branches, one for each group of units, with a seventh for a top-level lockstep comparison with release 1.3.

Changes
-------

- Clock gates keyed to the sample strobes, the stage bits of each unit's sample pipeline, host writes and line events, 95 new ones in all (135 gate cells in the layout against 40). Every gate takes its test enable from ``scan_en``. A register that loads on exactly its gate's enable lost its hold multiplexer, and registers that load in every cycle stay on the free clock. Gates on fewer than 16 flops were merged with others of their rate or left out (row P6).
- Registers removed where they repeated a value held elsewhere or never changed: 499 flops in all, most of them in ``u_eq`` (164), ``u_farrow`` (159) and ``u_trap`` (62).
- Datapath changes with the same integer results: three real multipliers in each equalizer lane instead of four, with multiply and combine in one stage; constant coefficient selection, operand selection before the add and narrower accumulators in the halfbands and rotator, where saturation cannot occur; one table read in the NCO; one rounding shifter shared by the two paths of the sync's line loop; the Farrow negation folded into its output add; one saturating adder for the trainer's I accumulator.
- Gates held open while the core reset is asserted wherever a gated register has a nonzero reset value (the sync configuration and early stages, the carrier loop), so that a simulator whose reset never falls still resets them (row P1). The reset tree keeps the two logic loads that this gives beside the tree (commit e6bf750).
- Pins placed from a table of release 1.2's pins (commit ae8efb1), and a [frozen] table in the sign-off configuration against the frame of release 1.2.

Before each merge the group's units were checked by their unit benches in both simulators, a lockstep comparison of the changed modules with release 1.3's, the top-level bench, the four-state reset check and the long run. ``make lockstep`` then compared the merged tree with the RTL of release 1.3 (commit 52c2f40) at every edge of both clocks, on the twelve cases, ``broadcast_echo`` and a random run of 200,000 cycles, after each merge step.

Results by unit
---------------

Cells and flops come from the synthesis of the whole block (``make synth``, ``unit_counts.rpt``): the first synthesis of the tree with release 1.3's function (commit a5b3757) and that of release 2.0 (RTL of commit a5a40ff). Power comes from the sign-off power runs on the workload at the typical corner: release 1.3 on its ECO layout (working build of commit e542ade), release 2.0 on the layout built from commit ae8efb1, both split by ``scripts/power_breakdown.py``. Buffers of the router, the repair and the clock tree count with the unit of most of their loads.

.. list-table:: Cells, flops and power by unit
   :header-rows: 1

   * - Unit
     - Cells 1.3
     - Cells 2.0
     - Flops 1.3
     - Flops 2.0
     - mW 1.3
     - mW 2.0
   * - ``u_sync``
     - 10,307
     - 8,483
     - 1,583
     - 1,546
     - 9.136
     - 2.666
   * - ``u_eq``
     - 10,379
     - 9,251
     - 1,562
     - 1,398
     - 6.552
     - 6.785
   * - ``u_trn``
     - 10,408
     - 8,649
     - 1,644
     - 1,644
     - 5.354
     - 2.535
   * - ``u_farrow``
     - 3,592
     - 2,363
     - 559
     - 400
     - 3.413
     - 1.510
   * - ``u_hb2``
     - 3,772
     - 3,126
     - 627
     - 610
     - 3.256
     - 2.925
   * - ``u_hb1``
     - 2,254
     - 1,247
     - 358
     - 338
     - 2.970
     - 2.034
   * - ``u_trap``
     - 2,835
     - 2,593
     - 380
     - 318
     - 2.795
     - 2.455
   * - ``u_nco``
     - 3,238
     - 2,581
     - 137
     - 137
     - 2.130
     - 1.739
   * - ``u_cpll``
     - 2,171
     - 1,934
     - 313
     - 299
     - 2.066
     - 0.778
   * - ``u_rot``
     - 2,123
     - 1,509
     - 199
     - 191
     - 1.866
     - 1.240
   * - ``u_interp``
     - 4,795
     - 4,220
     - 519
     - 519
     - 1.802
     - 1.322
   * - ``u_regs``
     - 927
     - 509
     - 221
     - 221
     - 1.448
     - 0.373
   * - ``u_agc``
     - 782
     - 653
     - 137
     - 119
     - 0.868
     - 0.454
   * - SRAM wrappers (four)
     - 275
     - 279
     - 271
     - 271
     - 1.674
     - 1.342
   * - ``u_host``, reset synchronizers, top
     - 406
     - 399
     - 175
     - 175
     - 0.337
     - 0.519
   * - Total
     - 58,264
     - 47,796
     - 8,685
     - 8,186
     - 45.666
     - 28.679

The sign-off counts 47,797 synthesized cells for release 2.0, one tie cell more than the unit table.

The front end and ``u_sync`` gave most of the cells, ``u_sync``, ``u_trn``, ``u_farrow``, ``u_cpll`` and ``u_regs`` most of the power. ``u_eq`` is the exception. Its three-multiplier lanes saved 1,128 cells and 164 flops that were clocked in every cycle, but the unit's power rose by 0.23 mW: its flops' clock pins fell from 2.70 to 1.88 mW, while its logic rose from 1.70 to 2.34 mW and its share of the clock tree from 1.32 to 1.62 mW. The pre-adds and the merged multiply-and-combine stage toggle more than the four plain products did. Fallback D of row P10 (four multipliers, the combine folded into the accumulator) was written but not laid out, so we do not know whether it would have saved power.

.. list-table:: Power by kind in mW (same runs)
   :header-rows: 1

   * - Kind
     - Release 1.3
     - Release 2.0
   * - Clock tree (buffers and gates)
     - 11.650
     - 9.323
   * - Clock pins of the flops
     - 19.045
     - 7.187
   * - Flop data
     - 8.027
     - 5.800
   * - Combinational logic
     - 6.836
     - 6.256
   * - SRAMs, leakage, decap and fill
     - 0.108
     - 0.113
   * - Total
     - 45.666
     - 28.679

The flops' clock pins gave 11.9 mW of the 17.0 mW saved. The clock tree gave only 2.3 mW, because a gate stops the leaves behind it but the trunk above the gates still runs in every cycle, and the 95 new gate cells and their subtrees add buffers of their own.

Sign-off figures
----------------

Both columns come from the whole sign-off run: release 1.3 on its ECO layout (record *ECO 1.3*), release 2.0 with ``signoff run signoff/vif_demod.toml -j 8 --record`` on the layout built from commit ae8efb1, which ended SIGNOFF PASS (30 checks, with rebuilt, levels, faults and record not applicable since the run wrote the record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - setup slack, slow corner, func / shift
     - +0.850 / +2.951 ns
     - +0.800 / +2.686 ns
   * - hold slack, fast corner (both modes)
     - +0.068 ns
     - +0.069 ns
   * - clk_core mean arrival, slow corner, and clock skew
     - 1.701 ns, 0.123 ns
     - 1.607 ns, 0.190 ns
   * - clk_host mean arrival, slow corner
     - 0.892 ns
     - 1.188 ns
   * - port register skew
     - 0.059 ns
     - 0.106 ns
   * - static IR drop, worst rail
     - 0.105%
     - 0.080%
   * - power on the workload, typical corner (leakage)
     - 45.67 mW (0.065 mW)
     - 28.68 mW (0.070 mW)
   * - synthesized cells
     - 57,631
     - 47,797
   * - cell area, utilization of the sign-off
     - 1,100,869 um2, 57.9%
     - 1,011,330 um2, 54.5%
   * - wire length, vias
     - 3.273 m, 526,790
     - 2.845 m, 450,867
   * - DRC violations (main rules), LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 97.0%, 95.5%
     - 97.5%, 95.6%
   * - mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - own droop on the workload (``make droop-report``)
     - 81.6 mV
     - 46.4 mV

The clock skew and the port register skew grew with the gated branches, and the mean arrival of clk_host rose by 0.30 ns, because its tree grew from 5 to 8 to 10 levels (section Arrival of clk_host). The port budgets count from the mean arrival, so the rise does not reach them, and the clocks check passed. The setup slack fell by 50 ps, and the worst path now ends at ``combine_i_q`` of the second equalizer lane, the stage that merges multiply and combine (row P10). The project's own checks on the same build passed: the droop report, the floorplan check (utilization 56.2% with the spare cells, farthest register 233 um from a spare cluster), scan shift of all 8 chains, the four-state reset check, the carrier loop at 5 cycles, the clock report, the macro check, the chip read-back, the reset report, the unit benches, the long run and ``make lockstep``.

Arrival of clk_host
-------------------

The clk_host pin stands at (821.94, 0.36) um in release 1.2's table and in both layouts, and the tree serves the same 111 registers and one gate, ``u_host.u_cg_capture`` on 55 of them. Both trees come from one call of the tree builder with the same options. We traced the tree from the pin to every register on the final databases of release 1.3 (its ECO layout) and release 2.0, with wires extracted at the slow corner, in a timing session of each:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - clk_host tree, slow corner, late arrivals
     - Release 1.3
     - Release 2.0
   * - Levels from pin to register
     - 5 (all)
     - 8 to 10 (55, 37 and 19 registers)
   * - Buffers, tree wire
     - 38, 5.1 mm
     - 65, 7.1 mm
   * - Root buffer: wire from the pin, arrival at its input
     - 223 um, 0.115 ns
     - 48 um, 0.058 ns
   * - Gate clock pin: level, arrival
     - 2, 0.278 ns
     - 5, 0.561 ns
   * - Gate to its registers
     - 0.657 ns
     - 0.675 ns
   * - Mean arrival, gated and free registers
     - 0.935, 0.921 ns
     - 1.236, 1.227 ns

The root buffer now stands nearer the pin and gains 0.06 ns, and the gate's own subtree is unchanged. The gate, however, hangs four buffers below the root instead of on the root net. These buffers stand within 70 um of each other and add 0.34 ns, and the tree builder balances the free registers against the gated ones, which carries the later arrival to all 111 (-0.057 + 0.340 + 0.018 = +0.30 ns).

We ran the tree builder again on the placed databases of releases 1.1 and 2.0 with the flow's options. Built alone, clk_host gets 5 levels at both placements (0.73 to 0.77 ns). Built together with clk_core, as the flow does, it gets 6 levels at release 1.1 and 8 to 10 at release 2.0 (1.17 to 1.19 ns, the flow's own result), where the builder reports a deep tree of distant cells joined in twos to fours. Without regard to the data paths the joint build of release 2.0 gives 6 levels. So the clk_core tree of release 2.0, with its 135 gates, drives the builder into the mode that also deepens the small clk_host tree. A separate build of clk_host was not tried in the flow.

The budgets do not feel the rise. The port registers of clk_host lie 0.013 ns from their mean in the sign-off run of release 2.0 (0.017 ns in release 1.3), against a bound of 0.6 ns, and the worst hold of the block stays at a host input, +0.069 ns at the fast corner (release 1.3: +0.068 ns). The chip sees the rise at the pins, since the views shift the clk_host budgets by the insertion delay: the host outputs' delay falls from 9.304 to 8.932 ns and the inputs' hold delay rises from 0.696 to 1.068 ns at the slow corner. The removal slack of the host reset fell from +0.560 to +0.439 ns at the fast corner. The views of release 1.3 give a mean 0.19 ns below that of its sign-off run, which was not traced.

.. image:: ../doc/layout.png
   :alt: Routed layout of release 2.0

What failed, and what was not done
----------------------------------

- The first layout of the merged tree failed the reset report. The gates held open in reset read the reset through logic, and synthesis drove it through two buffers from the inverter of the reset pins, which the tree builder took in as leaves. The tree now joins reset pins alone (commit e6bf750).
- The first sign-off run of the frozen check failed on 157 moved pins and 150 changes of pin order. The pin placer had chosen other places for the new netlist within the same edge ranges. Pins now come from a table of release 1.2's places (commit ae8efb1).
- The first mutant run on the merged RTL left a new survivor, ``u_trn.cap_read`` stuck at 0 in bank 1's access condition. It changes ports only in a bank-1 average of two or more fields, which no top-level run makes. The trainer's unit bench now checks every capture read-add-write and kills it, and the sign-off still lists it, since its check runs the top-level bench alone (specification, section Mutants).
- Not applied: gating the SRAM wrappers' read data (row P13, about 0.5 mW, since the macro's output hold between reads rests on its model alone), a gate for the AGC control and gain (row P1, 0.16 mW), the trainer's shared shifter and adder (about 250 cells), one multiplier shared by the two trap sections (about 600 cells), gates for the 86 spare flops (about 0.5 mW with their leaves, row P23), and the gate of ``u_nco.phase_q`` (0.08 mW, 120 cells).
- The formal proof of the equalizer lane's arithmetic timed out after 600 s. The lane rests on the exhaustive check of extreme operands, its benches at 16, 24 and 32 taps and the lockstep runs.
- ``make lockstep`` counts the hits of every gate enable's terms, the loads and the collisions of row P4, and all 296 were hit (added after release 2.0, on the unchanged RTL). It uses one random seed, and it runs in ``make signoff`` but not in CI, since it needs the commit of release 1.3 in the checkout's history.
- The savings are measured by unit and by kind. No change was measured on its own within a unit, so the plan's figures for single gates and structures stay estimates.
