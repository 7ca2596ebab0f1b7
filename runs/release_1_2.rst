Release 1.2
===========

Release 1.2 of vif_demod is commit 6ec374e. It is a layout release on the RTL of release 1.1 (commit 0da5aed): decap cells inserted before detailed routing, spare-cell clusters placed after the first global placement, an ECO stage that lifts the decap for its repair, and a read-back of the hand-off views as a chip would read them. The frozen outline and the floorplan stay. The layout work and its figures are in ``runs/decap_spares.rst``. Both runs below started from a fresh clone of commit 6ec374e in a folder of its own, with an empty home folder and no build folder, on 8 threads. The clone's final DEF is byte for byte that of the working build whose whole run renewed ``runs/signoff.csv``.

``make signoff``
----------------

It rebuilt everything from the committed files (synthesis to GDS and the hand-off views, the ECO stage included), ran the whole sign-off and then every own check. It took 54 minutes and exited 0.

::

   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   spare cells        pass  43 clusters, 473 spare cells, 129 tie cells, farthest register 233.8 um (u_cpll.sum_q[27]$_DFF_PN0_)
   FLOORPLAN CHECK PASS
   chain 0 (1238 flops): 1303 bits passed    ... chain 7 (111 flops): 1303 bits passed
   carrier_loop_cycles 5
   pins: 167 signal pins (71 in, 96 out) match in the abstract, vif_demod_slow and the netlist, supply pins VDD VSS

The own checks that passed: the floorplan and scan targets with the spare cells and the slice displacement (0.00 rows, utilization 59.6% with the spare cells and 59.2% without), the scan shift of all eight chains (8,776 flops with the 86 spare flops), the four-state reset check, the carrier loop, the clock report, the macro check of the hand-off views, the chip read-back at both corners, the reset-tree report (5 levels, 1,198 buffers, fanout at most 8, recovery +6.484 ns slow, removal +0.648 ns fast) and every unit bench case in Verilator (21 cases).

``signoff run signoff/vif_demod.toml --release``
------------------------------------------------

Run in the same clone right after, with the release bars. It took 36 minutes and exited 0.

::

   PASS  rtl          7 of 7 items passed, 1642 s
           note: not a full proof: 552 of 26952 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1696 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of release 1.2 are those of the whole run on the working build (``runs/decap_spares.rst``), which both runs in the clone reproduced (their record check compares them).

Chip read-back
--------------

``make chip-readback`` (now a step of ``make signoff``) reads the abstract, each corner's timing view and the functional chip constraints of that corner into a chip top whose ports stand for the block's pins (``tests/cases/chip_top.v``), in one session a corner. On the views of release 1.2 both sessions read::

   pins: 167 signal pins (71 in, 96 out) match in the abstract, vif_demod_slow and the netlist, supply pins VDD VSS
   constraints: func_slow.sdc, no query unmatched, every port and endpoint constrained
   clock clk_core: 9.259 ns, clock pin u_block/clk_core
   clock clk_host: 20.000 ns, clock pin u_block/clk_host

Port slack against the block's own sign-off (whole run on the working build), worst of each group, in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow, chip / block
     - Hold, slow, chip / block
     - Setup, fast, chip / block
     - Hold, fast, chip / block
   * - ``adc_*``
     - 4.367 / 4.259
     - 0.373 / 0.304
     - 4.901 / 4.861
     - 0.132 / 0.089
   * - ``agc_gain``
     - 2.784 / 2.573
     - 1.173 / 1.193
     - 3.813 / 3.730
     - 0.385 / 0.398
   * - ``bb_*``, ``vid_*``
     - 3.834 / 3.678
     - 0.419 / 0.465
     - 4.434 / 4.368
     - 0.126 / 0.145
   * - host inputs
     - 8.730 / 8.644
     - 0.280 / 0.261
     - 9.146 / 9.109
     - 0.075 / 0.068
   * - host outputs
     - 8.498 / 8.353
     - 0.454 / 0.504
     - 9.060 / 8.996
     - 0.143 / 0.167
   * - ``rst_core_n``, ``rst_host_n`` (9.0 ns bound)
     - 6.286 / 4.524
     - 
     - 7.963 / 7.158
     - 

Setup reads 0.03 to 0.21 ns better at the chip, mostly because the chip constraints leave out the driver and the 20 fF load, and hold from 0.05 ns worse to 0.07 ns better. The reset bounds read looser by about the clk_core insertion delay, because the model's check arcs already hold it. The chip constraints must be read with propagated clocks: with ideal clocks the timer takes the block's tree out of the model's arcs while the budgets already count it, and hold then read -0.310 ns at ``agc_gain[0]`` and -0.969 ns at ``vid_data[0]``. The integration notes say so. The script stopped on four bad inputs, each a copy: an SDC naming a port that does not exist ("get_ports adc_strobe matches nothing"), a LEF without the pin ``adc_data[0]`` ("2 pin mismatches"), a missing SDC and a renamed clock.

The kit's extra DRC rules
-------------------------

The kit's extra rules ran on a copy of the release layout (the final DEF and GDS of the working build, byte for byte those of the clone) with their own configuration and ``--out``, on 4 cores beside the other runs, and passed with no marker in 83 minutes (run record The kit's extra DRC rules)::

   signoff run signoff/vif_demod_drc_extra.toml --only drc -j 4 --out OUT -D layout=FOLDER
   PASS  drc          3 of 3 items passed, 4958 s
           note: density was not checked

The deck ran 862 rules, the main ones and the extra ones, and each of its nine parts wrote an empty marker database. With the decap cells in, the main rules pass at sign-off too, so the kit's Metal1 rules hold with decap inserted before detailed routing.

CI
--

CI (``.ci/run``) from a fresh clone of commit 6ec374e, with an empty home, passed all 11 steps in 11 minutes. Its floorplan check on the placed design passed the spare-cell check (43 clusters, farthest register 233.8 um), and the equivalence step proved the placed netlist with the spare cells equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, func, slow corner
     - +0.804 ns
     - +0.850 ns
   * - clk_host setup slack, slow corner
     - +7.169 ns
     - +7.089 ns (``u_host.rdata_q``)
   * - Hold slack, fast corner, clk_core / clk_host
     - +0.070 / +0.097 ns
     - +0.069 / +0.068 ns
   * - Setup slack, shift, slow corner
     - +2.897 ns
     - +2.954 ns
   * - Port register skew
     - 0.052 ns
     - 0.058 ns
   * - Static IR drop, worst rail
     - 0.05%
     - 0.11%
   * - Utilization at the frozen outline, with and without spares
     - 59.3%
     - 59.6%, 59.2%
   * - Decap cells, spare cells
     - none
     - 70,500 with 2.23 nF; 473 in 43 clusters with 129 ties
   * - Power, workload at the typical corner, and leakage
     - 46.1 mW, 0.015 mW
     - 45.6 mW, 0.065 mW
   * - Synthesized cells
     - 57,553
     - 57,553

What the release leaves open
----------------------------

- The block's own decoupling holds its droop within a cycle to about 83 mV (6.9%), where 60 mV was the aim. The frozen outline holds no more decap with room kept for repairs, and the integration notes ask the chip for the remaining 0.94 nF. The droop is estimated, not simulated.
- Row ``sync_strong_echo`` of ``signoff/pending`` is unchanged from release 1.1.
- One metal-only edit was tried on a copy of the routed layout, a spare buffer put into a net with no change of function (``runs/spare_fix_trial.rst``). No fix that changes the logic was tried.
