ECO stage on the routed database
================================

The flow has a stage between routing and the final stage (``flow/eco.tcl``, database ``7_eco.odb``). The runs below are of the stage at commit 6280878, unless stated. It extracts the routed layout with the kit's rules and reads one SPEF per corner, slow with the capacitance raised by 12% and fast with it lowered by 12%, as sign-off does. It then reports setup and hold in both modes and the slew, capacitance and fanout limits. A negative slack or a broken limit starts an incremental repair, as the floorplan specification describes (section ECO stage). Otherwise the routed database is copied unchanged. We ran it on the current layout and on a copy with one hold buffer taken out. Slack in ns.

Current layout
--------------

``make gds THREADS=4`` at commit 3738c20 rebuilt every layout stage, because the new hook changes the stamps of all of them. Every DEF came out identical to the previous build, so the GDS was not rebuilt. ``make eco THREADS=4`` then ran the stage as it stands now. Its log reads::

   ECO before: setup 0.788 ns, hold 0.074 ns, pins over the slew, capacitance and fanout limits 0, 0, 0
   ECO: no setup, hold, slew, capacitance or fanout violations; database unchanged
   ECO: 8 s

``7_eco.odb`` and ``7_eco.def`` are byte copies of ``7_route.odb`` and ``7_route.def``, and ``8_final.def`` is unchanged. The stage took 13 s under make. Its figures against ``signoff run signoff/vif_demod.toml --only slack,electrical -j 4`` on the same layout (SIGNOFF PARTIAL, slack and electrical passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off
   * - Setup, func, slow
     - +0.788
     - +0.820
   * - Hold, func, slow
     - +0.247
     - +0.239
   * - Setup, func, fast
     - +3.719
     - +3.764
   * - Hold, func, fast
     - +0.074
     - +0.072
   * - Hold, shift, fast
     - +0.074
     - +0.072
   * - Slew, capacitance and fanout violations
     - 0
     - 0 (electrical, 19 of 19 items)

The flow constraints leave ``scan_en`` and ``test_mode`` free. The stage therefore reports shift mode by case analysis at the functional periods, and its shift setup (+0.788) is far stricter than sign-off's at 40 ns (+2.185). We first read the nominal SPEF for both corners. Fast-corner hold was then +0.081, 9 ps above sign-off's, which is why the corners now get their own scaled files. ``make check-routed`` passes on the final DEF.

Removed hold buffer
-------------------

The trial input was made outside the normal build, in ``build/eco_trial``, from a copy of ``7_route.odb``. The script took out ``hold11852`` (``sg13g2_dlygate4sd2_1``), which delays ``u_bank1.we_q`` into the write and read enables of SRAM bank 1. The removal also took off the wire of the joined net, which was then routed again with no router violations::

   global_route -start_incremental
   remove_buffers hold11852
   global_route -end_incremental
   detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5

The stage was then run on that copy with ``IN_DB``, ``STAGE_DIR`` and ``REPORT_DIR`` pointed into ``build/eco_trial``. It found the two SRAM ends::

   u_bank1.u_macro/A_WEN (RM_IHPSG13_1P_1024x32_c2_bm_bist)    0.800    0.777   -0.023 (VIOLATED)
   u_bank1.u_macro/A_REN (RM_IHPSG13_1P_1024x32_c2_bm_bist)    0.803    0.800   -0.003 (VIOLATED)

The hold repair put one ``sg13g2_dlygate4sd2_1`` (``hold12071``) back on ``u_bank1.we_q``, on the very site of the removed one. Detailed placement moved nothing, two nets were rerouted, and fill went back in::

   ECO: 1 cells new, resized or moved, 0 removed, 2 nets touched, 0 wires removed
   ECO: router DRC violations 0
   ECO after: setup 0.788 ns, hold 0.074 ns, pins over the slew, capacitance and fanout limits 0, 0, 0
   ECO: 33 s

The repair removes the wires of the nets that it changes by itself, so no wire was left for the stage to remove. The floorplan check passes on the repaired DEF (52.7%, slice placement 0.00 rows).

The first run on this input used the stage of commit 3738c20 without the hook. Its hold repair also padded ends that met the 0.05 ns margin. It added 32 ``sg13g2_buf_1`` and one delay cell, resized two cells, and rerouted 70 nets, mostly at SRAM inputs that already had +0.074 or more. The hook (``tools/hooks/eco.tcl``) restricts the repair to the failing ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Copy before
     - ECO, first run (no hook)
     - ECO with the hook
   * - Hold, fast, worst end
     - -0.023
     - +0.084
     - +0.074
   * - Hold TNS, fast
     - -0.026
     - 0.000
     - 0.000
   * - A_WEN / A_REN hold
     - -0.023 / -0.003
     - not reported
     - +0.085 / +0.106
   * - Setup, slow
     - +0.788
     - +0.788
     - +0.788
   * - Cells added / resized
     - 
     - 33 / 2
     - 1 / 0
   * - Nets rerouted
     - 
     - 70
     - 2
   * - Router violations after
     - 0
     - 0
     - 0
   * - Cell area (um\ :sup:`2`)
     - 922,015
     - 922,261
     - 922,029
   * - Stage time
     - 
     - 25 s
     - 33 s

Setup and limit repairs
-----------------------

The other two branches were run once each on ``7_route.odb``, with copies of the flow constraints in ``build/eco_trial``. One had clk_core at 8.3 ns, and the other added ``set_max_transition 0.25`` on the whole design. Neither is a target of the design. Both runs only show that these branches route clean and report what they leave.

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_core at 8.3 ns
     - Slew limit 0.25 ns
   * - Before: setup / hold / pins over a limit
     - -0.171 / +0.074 / 0
     - +0.788 / +0.074 / 49,554
   * - Repair
     - 30 cells resized
     - 1,298 resized, 6,643 buffers, 1 hold buffer
   * - Nets touched, wires removed
     - 90, 72
     - 15,244, 2,005
   * - Router violations after
     - 0
     - 0
   * - After: setup / hold / pins over a limit
     - -0.151 / +0.074 / 0
     - +0.716 / +0.070 / 636
   * - Cell area (um\ :sup:`2`), utilization
     - 922,113, 52.7%
     - 977,648, 54.9%
   * - Stage time
     - 43 s
     - 40 s

Both logs end with the line "ECO: violations remain after the repair". The setup misses at 8.3 ns are SRAM reads into the bank registers (``u_bank0.rdata_q[8]``), whose 7.7 ns from clock to data out at the slow corner no sizing can mend. The limit run also broke the utilization bound of the floorplan check (54.5%), which the stage does not check itself. ``make check-routed`` on the final database would fail on it. The same run shows why both timing repairs follow any repair: the new buffers took hold from +0.074 to +0.029, below the margin, and the hold repair added one buffer.

What was not checked: sign-off was not run on the repaired copy. The stage's own extracted timing and the router's check are the only judges there. The setup and limit branches ran only against constraints that are not the design's. An ECO that moves cells next to slice registers was not tried.
