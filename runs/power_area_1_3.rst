Power and area of release 1.3
=============================

Release 2.0 is to recover power and area from the design of release 1.3. This record measures where both go in release 1.3. Power comes from the typical-corner power run of the 1.3 sign-off on the ECO layout (working build of commit e542ade, record *ECO 1.3*), on the workload's gate-level activity (46,318 cycles of ``clk_core`` at 108 MHz, ``clk_host`` at 50 MHz). That run gives 45.67 mW for the block. The cell counts come from the synthesis of the merged tree that starts release 2.0 (``make synth``, 58,264 cells). Its netlist and counts are identical to those of the synthesis of the patched 1.3 copy made for the ECO, whose layout keeps the released synthesis outside ``u_cpll``.

Two scripts make every figure below. ``scripts/power_breakdown.py power`` splits the run's instance table by unit and kind, and ``scripts/power_breakdown.py cells`` attributes the synthesized cells to structures. ``scripts/register_activity.py`` writes the register table ``runs/register_groups_1_3.tsv``.
The inputs were copies of the sign-off run's files: the instance table of the power run, its activity file, the routed netlist and the synthesized netlist.

.. code-block:: text

   python3 scripts/power_breakdown.py power 8_final.v activity.tcl instances.tsv sg13g2_stdcell_typ_1p20V_25C.lib
   python3 scripts/register_activity.py 8_final.v activity.tcl instances.tsv sg13g2_stdcell_typ_1p20V_25C.lib --output runs/register_groups_1_3.tsv
   python3 scripts/power_breakdown.py cells build/flow/synth/vif_demod.v

Power by kind
-------------

The clock dominates. The clock tree and the clock pins of the flops take 30.7 mW, two thirds of the block, while the combinational logic takes 6.8 mW.

.. list-table:: Power on the workload, typical corner, ECO layout of release 1.3 (sign-off power run)
   :header-rows: 1

   * - Kind
     - mW
     - Share
   * - Clock tree (2,074 buffers and inverters, 40 clock gates)
     - 11.650
     - 25.5%
   * - Clock pins of the flops
     - 19.045
     - 41.7%
   * - Flop data (the rest of flop internal and switching power)
     - 8.027
     - 17.6%
   * - Combinational logic, ties and spare gates
     - 6.836
     - 15.0%
   * - SRAMs (four macros)
     - 0.043
     - 0.1%
   * - Leakage (all cells but decap and fill)
     - 0.015
     - 0.03%
   * - Decap and fill (leakage only)
     - 0.050
     - 0.1%
   * - Total
     - 45.666
     - 100%

The kinds add up to the instance table's total to within 1 nW. The clock tree is every cell met while tracing the clock pins of flops, clock gates and macros back to a port, plus every ``clkbuf_*``, ``clkload*`` and ``sg13g2_slgcp_1`` cell. Its switching power includes the charge of the flops' clock-pin capacitance, because the power run books the switching of a net on its driver.

The clock-pin share of a flop is estimated from the Liberty (``sg13g2_stdcell_typ_1p20V_25C``). The CLK pin of ``sg13g2_sdfrbpq_1`` draws 10.65 fJ per transition, the mean of rise and fall in the functional conditions (``!SCE``, ``RESET_B``) at 0.2 ns slew. These conditions all have D equal to Q, because the Liberty books the clock energy of an edge that moves Q on the Q pin. The power run charges rise plus fall energy at every toggle. For the 557 ungated flops whose D, Q, SCD and SCE never toggle it gives 21.44 to 21.65 fJ (mean 21.50 fJ) per clock-pin toggle, against 21.31 fJ from the Liberty. So the estimate for each flop is 2 x 10.65 fJ times the toggle rate of its CLK pin from the activity file, times the probability that D equals Q, taken from the duties of D and Q as if they were independent. No flop's estimate exceeds its internal power. Note that a true count of the rise and fall energies per cycle would give half this clock-pin power. The figures follow the power run, because it is the one that is signed off.

Power by unit
-------------

.. list-table:: Power by unit and kind in mW, same run. Cells whose names carry no unit path (buffers of the router and of the repair, the clock tree) go with the unit of most of their loads.
   :header-rows: 1

   * - Unit
     - Clock tree
     - Clock pins
     - Flop data
     - Logic
     - SRAM, leakage, decap
     - Total
   * - ``u_sync``
     - 2.615
     - 4.737
     - 1.307
     - 0.474
     - 0.002
     - 9.136
   * - ``u_eq``
     - 1.315
     - 2.697
     - 0.841
     - 1.696
     - 0.002
     - 6.552
   * - ``u_trn``
     - 1.765
     - 2.860
     - 0.533
     - 0.193
     - 0.002
     - 5.354
   * - ``u_farrow``
     - 0.988
     - 1.493
     - 0.636
     - 0.295
     - 0.001
     - 3.413
   * - ``u_hb2``
     - 0.563
     - 0.642
     - 1.007
     - 1.043
     - 0.001
     - 3.256
   * - ``u_hb1``
     - 0.555
     - 0.575
     - 0.969
     - 0.871
     - 0.001
     - 2.970
   * - ``u_trap``
     - 0.804
     - 0.751
     - 0.669
     - 0.571
     - 0.001
     - 2.795
   * - ``u_nco``
     - 0.320
     - 0.388
     - 0.538
     - 0.883
     - 0.001
     - 2.130
   * - ``u_cpll``
     - 0.570
     - 1.136
     - 0.260
     - 0.099
     - 0.000
     - 2.066
   * - ``u_rot``
     - 0.512
     - 0.512
     - 0.453
     - 0.388
     - 0.000
     - 1.866
   * - ``u_interp``
     - 0.402
     - 0.642
     - 0.470
     - 0.287
     - 0.001
     - 1.802
   * - ``u_regs``
     - 0.411
     - 0.959
     - 0.074
     - 0.004
     - 0.000
     - 1.448
   * - ``u_agc``
     - 0.239
     - 0.528
     - 0.085
     - 0.016
     - 0.000
     - 0.868
   * - ``u_bank0``
     - 0.132
     - 0.244
     - 0.069
     - 0.001
     - 0.022
     - 0.468
   * - ``u_bank1``
     - 0.124
     - 0.285
     - 0.043
     - 0.000
     - 0.004
     - 0.456
   * - ``u_coef_ram``
     - 0.102
     - 0.289
     - 0.043
     - 0.001
     - 0.017
     - 0.453
   * - ``u_ref_ram``
     - 0.088
     - 0.195
     - 0.013
     - 0.000
     - 0.000
     - 0.297
   * - ``u_host``
     - 0.139
     - 0.099
     - 0.016
     - 0.003
     - 0.000
     - 0.257
   * - top
     - 0.000
     - 0.000
     - 0.000
     - 0.011
     - 0.050
     - 0.061
   * - ``u_host_reset``
     - 0.005
     - 0.004
     - 0.000
     - 0.000
     - 0.000
     - 0.010
   * - ``u_core_reset``
     - 0.000
     - 0.009
     - 0.000
     - 0.000
     - 0.000
     - 0.009
   * - Total
     - 11.650
     - 19.045
     - 8.027
     - 6.836
     - 0.108
     - 45.666

``u_sync``, ``u_eq`` and ``u_trn`` take 21.0 mW between them. In every unit but the two halfbands and the NCO the clock (tree and pins) takes more than the data and the logic together.

Register groups
---------------

A register group holds the flops of one RTL name, with every index replaced by ``[*]`` (``u_eq.tap_i_q[*][*]``, ``u_eq.g_lane[*].u_lane.acc_i_q[*]``). The 86 spare flops of the layout form one group. ``runs/register_groups_1_3.tsv`` lists all 597 groups of the 8,776 flops, sorted by wasted clock power, with these columns: bits, the gates behind which they sit (or ``none``), the clock root, the mean toggle rates of the CLK and Q pins per bit, the changes per active edge (Q toggles over half the CLK toggles), the clock-pin power, the wasted clock power and the flops' own internal and switching power. Every flop had CLK, Q and D activity in the file.

The gate column comes from the netlist of the layout. Each flop's clock pin is traced back through buffers and inverters to the first ``sg13g2_slgcp_1`` or to the port. Only 3,598 flops in 122 groups sit behind one of the 40 gates, and their clock pins take 1.72 mW. The other 5,178 flops see every edge of their clock and take 17.32 mW. The Q toggles give how often a bit changes, which is a lower bound of how often it is loaded, since a load of the same value makes no toggle. The wasted power of a group is its clock-pin power scaled by the share of edges at which the bit keeps its value. It is what ideal gating at the bit could save at the clock pins, and it leaves out the clock-tree buffers that would stop with it. Of the ungated groups, 265 (2,661 bits) change at fewer than 1% of their edges and waste 10.14 mW.

.. list-table:: Top 15 register groups by wasted clock power, same run (mW)
   :header-rows: 1

   * - Group
     - Bits
     - Changes per edge
     - Clock gate
     - Clock pins
     - Wasted
   * - ``(spare flops)``
     - 86
     - 0.00%
     - none
     - 0.396
     - 0.396
   * - ``u_farrow.fifo_q[*][*]``
     - 128
     - 0.50%
     - none
     - 0.363
     - 0.362
   * - ``u_eq.g_lane[*].u_lane.combine_i_q[*]``
     - 58
     - 1.86%
     - none
     - 0.262
     - 0.260
   * - ``u_eq.g_lane[*].u_lane.product_qq_q[*]``
     - 56
     - 0.12%
     - none
     - 0.257
     - 0.257
   * - ``u_eq.g_lane[*].u_lane.product_qi_q[*]``
     - 56
     - 0.16%
     - none
     - 0.257
     - 0.257
   * - ``u_eq.g_lane[*].u_lane.combine_q_q[*]``
     - 58
     - 2.68%
     - none
     - 0.260
     - 0.257
   * - ``u_eq.g_lane[*].u_lane.product_ii_q[*]``
     - 56
     - 1.93%
     - none
     - 0.253
     - 0.251
   * - ``u_eq.g_lane[*].u_lane.acc_i_q[*]``
     - 64
     - 1.89%
     - 2 gates
     - 0.252
     - 0.250
   * - ``u_eq.g_lane[*].u_lane.product_iq_q[*]``
     - 56
     - 2.61%
     - none
     - 0.251
     - 0.248
   * - ``u_eq.g_lane[*].u_lane.acc_q_q[*]``
     - 64
     - 3.10%
     - 2 gates
     - 0.242
     - 0.239
   * - ``u_trn.bank_wdata_q[*][*]``
     - 64
     - 0.53%
     - none
     - 0.206
     - 0.206
   * - ``u_farrow.reg_rdata_o[*]``
     - 32
     - 0.00%
     - none
     - 0.147
     - 0.147
   * - ``u_cpll.reg_rdata_o[*]``
     - 32
     - 0.00%
     - none
     - 0.147
     - 0.147
   * - ``u_agc.reg_rdata_o[*]``
     - 32
     - 0.00%
     - none
     - 0.147
     - 0.147
   * - ``u_sync.reg_rdata_o[*]``
     - 32
     - 0.01%
     - none
     - 0.147
     - 0.147

The spare flops sit on the clock tree at full rate and never change. The equalizer lanes' product and combine registers are ungated although they change at 0.1% to 3% of the edges, and their accumulators sit behind ``u_cg_acc`` gates that are enabled on 91% of the edges. The Farrow FIFO and the trainer's bank write data change at about 0.5% of the edges. The read-data registers of the register interfaces (``reg_rdata_o``, ``reg_rdata_q``, ``mem_rdata_q``) change almost never and waste 0.147 mW per 32 bits.

Cells by unit
-------------

The synthesis of the merged tree has 50,070 logic cells (flops included), 8,188 buffers and inverters, 2 ties and 4 macros. The plan estimated about 32,000 cells, and the spec's table 39,500 logic cells by unit with the capture interpolator added. The table puts the synthesized logic cells of each unit against that estimate and splits the combinational cells by the structure they feed.

.. list-table:: Cells by unit, synthesis of the merged tree (``make synth``, 58,264 cells). Structure columns count combinational cells only.
   :header-rows: 1

   * - Unit
     - Estimate
     - Logic cells
     - Flops
     - Delay lines
     - Operand muxes
     - Dividers
     - Multipliers
     - Adders, saturation
     - Other
     - Buffers, inverters (trees over 8)
   * - ``u_nco``
     - 2,500
     - 2,799
     - 137
     - 0
     - 0
     - 0
     - 1,157
     - 119
     - 1,386
     - 439 (338)
   * - ``u_hb1``, ``u_hb2``, ``u_rot``
     - 3,500
     - 7,210
     - 1,184
     - 0
     - 1,180
     - 0
     - 3,073
     - 1,570
     - 203
     - 939 (723)
   * - ``u_cpll``
     - 1,500
     - 1,875
     - 313
     - 0
     - 0
     - 0
     - 0
     - 503
     - 1,059
     - 296 (182)
   * - ``u_eq``
     - 15,500
     - 9,289
     - 1,562
     - 0
     - 585
     - 0
     - 5,499
     - 1,591
     - 52
     - 1,090 (940)
   * - ``u_trn``
     - 5,500
     - 8,601
     - 1,644
     - 464
     - 440
     - 0
     - 1,606
     - 775
     - 3,673
     - 1,807 (959)
   * - ``u_interp``
     - 3,500
     - 4,226
     - 519
     - 0
     - 653
     - 0
     - 1,951
     - 721
     - 382
     - 569 (384)
   * - ``u_trap``
     - 2,000
     - 2,523
     - 380
     - 78
     - 0
     - 0
     - 1,394
     - 436
     - 236
     - 312 (213)
   * - ``u_sync``, ``u_agc``, ``u_farrow``
     - 3,500
     - 12,257
     - 2,279
     - 140
     - 271
     - 1,194
     - 816
     - 1,136
     - 6,421
     - 2,424 (1,192)
   * - ``u_host``, ``u_regs``
     - 2,000
     - 943
     - 330
     - 0
     - 0
     - 0
     - 0
     - 0
     - 613
     - 241 (91)
   * - Top and wrappers
     - 0
     - 347
     - 337
     - 0
     - 0
     - 0
     - 0
     - 0
     - 10
     - 71 (67)
   * - Total
     - 39,500
     - 50,070
     - 8,685
     - 681
     - 3,129
     - 1,194
     - 15,496
     - 6,852
     - 14,033
     - 8,188 (5,089)

The attribution rests on names alone. The synthesized netlist names its flops after the RTL registers but its gates only by number. So each combinational cell is followed forward to the flop D pins, macro inputs and ports that it reaches, and is shared equally among the register groups found there. A group's structure follows from its name: delay lines are ``history``, ``total_history``, ``tap_i``/``tap_q``, ``even``/``odd``, ``fifo`` and the biquad states ``x0`` to ``y2``, operand multiplexers ``operand*`` and ``op*``, dividers ``*quotient*``, ``*remainder*``, ``*divisor*`` and ``divide*``, multipliers ``prod*`` and ``product*``, adders and saturation ``acc*``, ``sum*``, ``total*``, ``combine*``, ``integ*``, ``difference*``, and the saturated outputs (``i_o``, ``q_o``, ``y_i_q``, ``mix_i_o``). Everything else is Other. Of the flops, 1,772 belong to delay lines, 330 to operand registers, 143 to dividers, 601 to products, 1,120 to adders and 4,719 to other registers.

This does not separate a multiplier from the adder behind it when both feed one register, and it cannot see a delay line's read multiplexer, which lands with the operand register that it feeds. Control, counters, the NCO's quarter-wave table and the line-loop arithmetic of ``u_sync`` (6,421 cells of Other in that row, of which ``u_sync`` holds 5,579) are not broken down further. A buffer or inverter counts under "trees over 8" when the net at the root of its buffer tree reaches more than eight loads. That is 5,089 of 8,188, so most buffers come from the fanout limit of 8. The others, mainly single inverters, are logic.

Planned changes
---------------

The plans were made unit by unit from the tables above, before any RTL of release 2.0 was written. The main change is clock gating. A register group that loads at a sample rate, on a stage bit of a unit's sample pipeline, on a host write or once a line goes behind a gate keyed to exactly that load condition, with its test enable on ``scan_en``. A register that loads on exactly its gate's enable loses its hold multiplexer, which the library's lack of an enable flop makes one or two cells a bit. Registers that load in every cycle stay on the free clock. Beside the gates, each plan removes registers that repeat a value held elsewhere or never change, and rewrites a few structures to use fewer cells with the same integer results. The figures are the plans' estimates. Power comes from the per-flop figures of the table above and the clock-tree leaf buffers behind each gate; cells come from syntheses of single units where a plan made them, and from the structure counts otherwise.

.. list-table:: Planned changes and their expected savings
   :header-rows: 1

   * - Units
     - Changes
     - New gates
     - Bits gated
     - mW
     - Cells
   * - ``u_sync``
     - a gate for each stage of the sample pipeline, the two serial dividers, configuration writes and the edge, line and level registers; four registers that repeat others removed and one rounding shifter shared by the two loop paths
     - 18
     - 1,325
     - 6.0
     - -1,800
   * - ``u_trn``, ``u_store``, SRAM wrappers, ``u_interp``
     - gates on the pass latches, each bank port, the store requests and the tag strobes of the pass datapath; wrapper address and data on the access enable; one adder and shifter shared by the update and leak terms; SRAM clock pins stay free
     - 39
     - 1,670
     - 4.5
     - -2,000
   * - ``u_eq``
     - no new gate (the lanes load in every cycle); three multipliers a lane with multiply and combine in one stage, the tail retimed by one gated stage so that every port keeps its cycle
     - 0
     - 0
     - 0.9
     - -760
   * - ``u_farrow``, ``u_trap``, ``u_agc``
     - gates by stage, the FIFO slots on their writes; registers that repeat others removed, the negation folded into the output add, a trap accumulator narrowed where saturation cannot occur
     - 27
     - 569
     - 3.0
     - -950
   * - ``u_nco``, ``u_rot``, ``u_cpll``, ``u_hb1``, ``u_hb2``
     - gates by sample and loop stage; constant coefficient selection in the halfbands, accumulators narrowed where saturation cannot occur, one sine table read instead of two, 18 constant control bits removed; no stage added to the carrier loop
     - 23
     - 830
     - 3.4
     - -2,700
   * - ``u_regs``, ``u_host``
     - gates on register access, the register bus, read data and the global registers; a copy of the memory read word removed
     - 7
     - 215
     - 1.2
     - -430
   * - Total
     -
     - 114
     - 4,609
     - 19.0
     - -8,640

Against the targets, 45.67 mW less 19.0 mW gives about 26.7 mW, within the 32 mW goal with some 5 mW to spare for estimates that fall short. The synthesized cells fall from 58,264 to about 49,600, which meets the 50,000 goal only narrowly, so the cell count is the tighter of the two and is judged on the first synthesis of the changed RTL. The own droop follows the power: at 26.7 mW a cycle draws 206 pC, 117 pC of it above the mean, which 1.95 nF holds to 60 mV, less than the 2.23 nF that release 1.2 already placed.

Three optional changes were left out of the plan: gates on the bb and vid port registers (0.2 mW, at the risk of the port register skew), one multiplier shared by the two trap sections (about 600 cells, a new schedule), and gates for the 86 spare flops, which the floorplan keeps on the free clock so that a fix in metal can use them (about 0.5 mW with their leaf buffers).

What was not done
-----------------

* The power figures are those of the one sign-off power run on the workload. No other workload or corner was run, and no netlist was changed to check a saving.
* The clock-pin estimate uses one slew (0.2 ns) for every flop and takes D and Q as independent. The check against quiet flops covers 557 flops.
* Wasted clock power covers clock pins only. What gating would save in the clock tree was not estimated.
* The structure attribution is by names and cones, as above. It was not checked against a synthesis of single structures.
