Core reset tree
===============

The core reset leaves ``u_core_reset.stage2_q``, passes the test-mode mux and reaches the reset pins of 7,129 clk_core flops. Synthesis drives them from two parallel inverters (5,358 and 1,771 pins). Until commit b9700c1 the placement stage left both nets to timing-driven placement and repair, which grew them into chains of buffers. In the routed layout of that commit the deepest reset pin lay 29 cells below the synchronizer flop, and 1,842 inverters, buffers and muxes stood in the reset's fan-out. The tree met its recovery and removal checks, but its insertion delay ran to 4.4 ns at the slow corner, and the recovery path from the pin in shift mode was the worst shift-mode path (+2.185 ns).

Fix
---

The placement stage now builds the tree itself (``flow/reset_net.tcl``, ``flow/reset_tree.tcl``, sourced by ``flow/place.tcl``):

- Before timing-driven placement, the two inverters' loads are joined on one inverter, and the nets from the synchronizer to it are kept dont_touch, so that placement does not buffer them.
- After the port registers and port buffers, the reset pins are clustered by recursive bisection into groups of at most 8 (the library's fanout limit), a buffer goes to the centroid of each group, and the buffers are clustered again until one root buffer remains. The synchronizer, mux and inverter are moved beside the root buffer.
- Every net and buffer of the tree is marked dont_touch, so that repair, the clock tree stage and routing leave it as built. Only the synchronizer's own output stays free, since a scan chain runs on it.

``make reset-report`` walks the routed tree at each corner in a session of its own, with the final stage's SPEF, and fails when a net of the tree drives more than 8 pins, when another cell lies inside the tree, or when a reset pin is off it. It was seen to fail on a copy of the routed database with one buffer inserted under a leaf::

   fault: repair_buffer9276 (sg13g2_buf_1) lies inside the tree on reset_net_1_0
   fault: 1 reset pins are not on the tree

On the layout of commit 7f44cc6 (``reports/reset_slow.rpt``)::

   reset pins 7129 of 7129
   root reset_tree_5_0
   level 5: 1 x sg13g2_buf_16
   level 4: 2 x sg13g2_buf_16
   level 3: 14 x sg13g2_buf_8
   level 2: 112 x sg13g2_buf_4
   level 1: 892 x sg13g2_buf_2
   buffers 1021 levels 5 worst fanout 8
   insertion delay 0.946 to 1.204 ns
   recovery slack 6.599 ns
   removal slack 1.605 ns
   test-mode bound slack from rst_core_n 3.546 ns

At the fast corner (``reports/reset_fast.rpt``) the insertion delay is 0.400 to 0.508 ns, the recovery slack 7.994 ns and the removal slack 0.635 ns.

A first version (commit 045f15d) built the tree right after the first global placement. Timing-driven placement then moved its buffers off their centroids, and the port registers were pulled to their pins after the tree was built. A leaf net reached 1.3 mm of wire, and ``make reset-report`` gave an insertion delay of 0.83 to 1.33 ns from the root buffer at the slow corner. Moving the inverter alone to the centre made repair put 9 repeaters between the mux and the inverter, so the synchronizer now moves with it.

Results
-------

Figures from ``signoff run signoff/vif_demod.toml --only slack,electrical -j 4`` (slack and electrical passed in all three runs). The insertion delay is taken from the mux output to the reset pins, on sign-off's extracted parasitics, in an OpenROAD session of our own.

.. list-table::
   :header-rows: 1

   * - Figure
     - b9700c1 (chains)
     - 045f15d (first tree)
     - 7f44cc6 (tree)
   * - Cells between the synchronizer flop and the deepest reset pin
     - 29
     - 10
     - 8
   * - Inverters, buffers and muxes in the reset's fan-out
     - 1,842
     - 1,027
     - 1,025
   * - Worst fanout in the tree
     - 8
     - 8
     - 8
   * - Insertion delay from the mux, slow corner (ns)
     - 0.96 to 4.40
     - 1.09 to 1.72
     - 1.09 to 1.37
   * - Insertion delay from the mux, fast corner (ns)
     - 0.39 to 1.75
     - 0.44 to 0.74
     - 0.45 to 0.56
   * - Recovery slack, func, slow / fast (ns)
     - +3.394 / +6.743
     - +6.029 / +7.728
     - +6.525 / +7.977
   * - Removal slack, func, slow / fast (ns)
     - +1.653 / +0.637
     - +1.692 / +0.642
     - +1.667 / +0.646
   * - Worst shift-mode slack, slow (recovery from rst_core_n) (ns)
     - +2.185
     - +4.223
     - +3.387
   * - Worst setup slack, func, slow (ns)
     - +0.820
     - +1.003
     - +0.815
   * - Worst hold slack, fast (ns)
     - +0.072
     - +0.067
     - +0.072
   * - Shift-mode hold, slow (ns)
     -
     - +0.229
     - +0.244
   * - Cell area without fill (um\ :sup:`2`), utilization
     - 922,029, 52.7%
     - 918,212, 52.6%
     - 925,280, 52.8%

The shift-mode path from the pin is longer with the synchronizer at the centre (+3.387 against +4.223 ns in the first tree), and still 1.2 ns better than with the chains. The worst func setup path is now in u_nco, with the SRAM reads close behind. The setup slack moved by placement alone, as it did between the first and second tree; the area rose by 0.4% against b9700c1, and its cause was not analysed.

Other checks on commit 7f44cc6: ``make check-routed`` passes (utilization 52.8%, worst slice displacement 0.00 rows), ``make check`` passes, the equivalence check of the placed netlist passes (the joined inverters included), ``make scan-shift`` passes on all eight chains of the routed netlist, ``make timing-modes`` gives +0.732 ns (func) and +5.080 ns (shift) at placement, and ``make early`` passes. ``signoff run signoff/vif_demod.toml --only crossings,clocks -j 4`` passes both checks, the reset's two crossing entries (func through the synchronizer, shift from the pin) included.

Not covered
-----------

- No whole sign-off run was made, so the DRC, LVS, antenna and IR-drop checks were not run on this layout.
- The four-state reset check and the top testbench run on the RTL and were not rerun. The gate-level bench was not run on the new netlist.
- The hand-off views were not rebuilt.
