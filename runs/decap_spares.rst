Decoupling and spare cells
==========================

Release 1.2 keeps the RTL, the frozen outline of 1,888 x 1,452 um and the floorplan of release 1.1, and adds two steps to the layout flow. The placement stage puts 43 clusters of spare cells on a grid after the first global placement (``flow/spares.tcl``), and the route stage inserts decap cells after global routing and before detailed routing (``flow/decap.tcl``). The ECO stage now lifts the decap for its repair. The floorplan specification derives the sizes (sections Decoupling and Spare cells). The figures below come from the working build of commit 72ca392, whose layout scripts last changed in commit be5443d, and from the whole sign-off run on it (``signoff run signoff/vif_demod.toml -j 8 --record``, SIGNOFF PASS, 29 checks, 50 minutes). Release 1.1 is the run of commit 0da5aed (record Release 1.1).

Decap cells
-----------

``scripts/decap_cap.py`` simulates the kit's transistor netlists of the two decap cells in ngspice. The capacitance is the same at 10 MHz, 100 MHz and 1 GHz:

.. list-table::
   :header-rows: 1

   * - Cell
     - Typical (fF)
     - Slow (fF)
     - Fast (fF)
     - fF/um\ :sup:`2`, typical
     - Leakage, typical (nA)
   * - ``sg13g2_decap_8``
     - 35.47
     - 33.77
     - 36.87
     - 2.79
     - 0.67
   * - ``sg13g2_decap_4``
     - 17.92
     - 17.07
     - 18.62
     - 2.47
     - 0.33

The gate areas give 48 and 24 fF with the model card's oxide thickness, so the simulated values are 0.74 of the oxide capacitance, as expected at this thickness. The script stops on a cell that the LEF or the netlist lacks (``--cells sg13g2_decap_5``: "no MACRO sg13g2_decap_5 with a SIZE line") and on an ngspice run that fails.

The route stage holds an eight-site slot every 80 um along each row, fills every other gap of four sites or more with decap where the drop is highest first, gives the narrower gaps plain fill, and then frees the slots. The stage's report (``reports/decap.rpt``) reads::

   decap cells 70607, 2235.4 pF placed of 3000.0 pF asked
   free row area 1000988 um2 before, 187662 um2 after (7.1% of the core), of which 87033 um2 in 5996 empty slots of 8 sites and the rest in plain fill

The repair after routing then took 107 decap cells out for its hold buffers. The final layout holds 55,226 ``sg13g2_decap_8`` and 15,274 ``sg13g2_decap_4``, 70,500 cells on 812,267 um\ :sup:`2`, with 2.23 nF at the typical corner and 2.13 nF at the slow one. By tile of a 4 x 3 grid of 467 x 475 um over the core (from the route stage's report, before the repair):

.. list-table::
   :header-rows: 1

   * - Tiles (pF)
     - West
     - West middle
     - East middle
     - East
   * - North, with the SRAM row
     - 128.9
     - 77.1
     - 88.4
     - 156.1
   * - Middle
     - 244.0
     - 214.4
     - 229.8
     - 239.4
   * - South, with the keep-out in the west
     - 163.5
     - 221.2
     - 233.7
     - 238.8

The north tiles hold less because the SRAMs take most of them, and the south-west tile because of the keep-out. The SRAM channels hold 1,824 decap cells with 60.7 pF.

Repair after routing beside decap
---------------------------------

The first route stage with decap put only decap in the rows before detailed routing. The repair on extracted parasitics that follows the detailed route read setup +0.799 ns and hold +0.046 ns, added hold buffers, could not fill a gap of three sites between a decap cell and one of them at (315.84, 11.34) um, and undid its round (log excerpt in ``tools/logs/decap.txt``).

Sign-off read hold at +0.037 ns on that layout (``--only slack``, SRAM write enable of ``u_coef_ram``), against +0.070 in release 1.1. Gaps of one to three sites now get plain fill after the decap, while the slots are held. The stage then kept its round, which raised the flow's hold figure from +0.046 to +0.071 ns in the final build, and sign-off reads +0.068 ns.

Spare cells
-----------

The grid has 8 columns and 6 lines. The grid cell of the keep-out and four under the SRAM row have no free place, so the layout holds 43 clusters with 473 spare cells (0.95% of the 49,693 logic cells) and 129 tie cells. ``make check-routed`` passes::

   utilization        note  59.6% at the frozen outline, 59.2% without spares, 53% at RTL freeze (cells 1089130 um2, spares 11001 um2, macros 439759 um2, free core 2583782 um2)
   scan chains        pass  lengths 1238 1238 1239 1237 1238 1237 1238 111
   spare cells        pass  43 clusters, 473 spare cells, 129 tie cells, farthest register 233.8 um (u_cpll.sum_q[27]$_DFF_PN0_)

The check failed on three bad inputs, each a copy of the placed DEF: with cluster ``spare_3_2`` removed ("42 clusters, 462 spare cells, ...; 43 clusters expected", and the scan check failed on the broken chain), with cluster ``spare_7_2`` moved 400 um west ("farthest register 343.7 um ...; register beyond 250 um", under the earlier limit), and on the placed DEF of the first spare layout, whose flop resets were tied high ("86 flop pins off the working trees"). Its first form also failed the good layout, because the tree builder gave some pairs of spare flops a leaf of their own. The clock and scan enable are now traced from their ports through the buffers, and the reset must share a net with a working flop.

The spare flops joined the clk_core tree, the core reset tree and the seven core chains, which grew from 1,225 to 1,227 flops to 1,237 to 1,239. ``make scan-shift`` passes all eight chains of the final netlist, and ``make equiv`` proves the placed netlist equal to the RTL with the spares in. Sign-off's equiv, rtl, structure and gatesim checks pass on the final netlist.

ECO stage
---------

A review of the first layout with decap found that the ECO stage locked every unchanged cell, decap included, so that new and resized cells found room only in the slots. In a session that locked the routed layout as the stage does, 5 of 9 upsized cells failed to legalize, all three scan flops among them. The stage now takes decap and fill out before its repair and returns each decap cell to its old place unless a new or moved cell covers it. With nothing to repair it still passes the routed database on unchanged (7 s).

The repair branch was run once on a copy of the routed layout in ``build/eco_trial``, with a copy of the flow constraints that sets clk_core to 8.3 ns, which is no target of the design::

   ECO before: setup -0.194 ns, hold 0.068 ns, pins over the slew, capacitance and fanout limits 0, 0, 0
   ECO: 70466 of 70500 decap cells returned
   ECO: 79 cells new, resized or moved, 34 removed, 241 nets touched, 213 wires removed
   ECO: router DRC violations 0
   ECO after: setup -0.105 ns, hold 0.068 ns, pins over the slew, capacitance and fanout limits 0, 0, 0

Nine scan flops were upsized. The floorplan check passes on the repaired DEF. Taking one hold buffer out of the SRAM write enable of ``u_bank1`` left hold at +0.033 ns in the stage's own timing, so that copy had nothing to repair.

Before and after
----------------

Sign-off figures, slack in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 layout
   * - Setup, func, slow
     - +0.804
     - +0.850
   * - Setup, func, fast
     - +3.731
     - +3.730
   * - Hold, func, fast
     - +0.070
     - +0.068
   * - Setup, shift, slow
     - +2.897
     - +2.954
   * - Hold, shift, fast
     - +0.070
     - +0.068
   * - DRC (main rules), LVS, routing, antenna
     - pass
     - pass
   * - Static IR drop, VDD
     - 0.052%, 0.62 mV
     - 0.105%, 1.26 mV
   * - Utilization, sign-off (cells, taps and macros over the core)
     - 57.6%
     - 57.9%
   * - Utilization, ``make check-routed``, with and without spares
     - 59.3%
     - 59.6% and 59.2%
   * - Placed cells without fill and decap, sign-off
     - 65,361
     - 65,820
   * - Cell area without fill and decap (um\ :sup:`2`)
     - 1,092,868
     - 1,100,131
   * - Decap cells, capacitance
     - none
     - 70,500, 2.23 nF
   * - Workload power (mW)
     - 46.11
     - 45.64
   * - Clock, sequential power (mW)
     - 12.53, 26.66
     - 11.65, 27.06
   * - Leakage (mW)
     - 0.015
     - 0.065
   * - Wire length (m), vias
     - 3.230, 522,069
     - 3.265, 525,808
   * - Global-route overflow
     - 12 gcell edges over their adjusted capacity by 12 tracks, each with free tracks
     - 8 gcell edges over their adjusted capacity by 8 tracks, each with free tracks

The overflow is that of the first global route of the route stage. Release 1.1's was not recorded at the time and comes from its flow run again to the route stage in a separate build of commit 0da5aed.

The decap cells add 50 uW of gate leakage at the typical corner, more than three times the block's leakage before. ``scripts/decap_cap.py`` gives the same 50 uW for the 70,500 cells, and 187 uW at the fast corner. They do not lower the static drop, which the cells' mean current sets. The worst VDD point moved to ``clkbuf_leaf_4_clk_core`` (456.7, 1,013.5) in the row under the SRAM of ``u_bank0``, midway between two VDD straps, beside the capture interpolator. The clock power fell with a different tree on the changed placement, and the spare flops' 86 clock pins add to the sequential power.

Not checked
-----------

- The droop within a cycle is estimated in the specification, not simulated. No dynamic drop analysis was run.
- The kit's extra DRC rules run on the layout apart from the whole sign-off (see the release record).
- A metal-only edit on a spare cell was tried later, on the release layout (``runs/spare_fix_trial.rst``).
