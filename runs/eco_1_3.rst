ECO 1.3
=======

Release 1.3 is a functional ECO on the routed database of release 1.2. The change gives the carrier loop's phase detector weak samples: a sample whose Re(x) lies below ``ENV_FLOOR`` steers the loop at a sixteenth of the gain, so that the samples that a strong echo in antiphase turns negative no longer make the carrier slip (record *Carrier loop slip under strong echoes*). It touches ``rtl/vif_cpll.sv`` alone, and there only the logic ahead of the 15 bits of ``u_cpll.phase_error_q``.

How the change reaches the layout
---------------------------------

The RTL of release 1.2 is locked, so the change is a patch, ``eco/carrier_loop.patch``, which ``make eco-src`` applies to a copy of the checkout in ``build/eco/src``. Every case and vector of the copy is written again there from the patched model, and ``make eco-synth`` synthesizes the copy with the same script as the release.

A synthesis of the whole block restructures every unit, also those whose RTL did not change. In a first trial the cone comparison matched most of the new netlist to the released one by structure and by proofs, but 56 endpoints of the equalizer's multipliers and the trainer agreed on every random pattern without a proof. Copied as changed, they brought 1,525 gates into the layout and setup fell to -4.909 ns before repair. Left as they were, the sign-off equivalence check could not prove the multipliers of the new netlist equal to the layout's (46 points undecided), and it also found two bits of ``phase_error_q`` that the random patterns had taken as unchanged. So ``make eco-compose`` now builds the netlist of the change from the released synthesis, with the instances of the changed modules (here ``u_cpll``) taken from the new synthesis. Every signal that crosses the boundary of ``u_cpll`` in either direction is a register output, traced through buffers, inverters and the reset multiplexer, so the two join by register names. The sign-off configuration names this netlist as the synthesized one.

``make eco-layout`` then compares the register cones of the composed netlist with the released synthesis (``scripts/eco_cones.py``, 23 s), copies the 15 changed cones into ``build/flow/8_final.odb`` (``flow/eco_logic.tcl``), takes spare cells for gates of a kind the clusters hold within 120 um, sweeps the gates that no longer drive anything, places the new cells with every other cell locked, lifts decap only where a new cell needs the room, routes the touched nets again incrementally, and writes the database as stage ``7_logic``. The repair stage of the release (``flow/eco.tcl``) and its final stage follow in ``build/eco/flow`` under the release's file names, and ``make eco-views`` writes the GDS and the hand-off views.

.. code-block:: text

   endpoints compared 26852, changed 15 (register and clock gate inputs 15, macro inputs 0, output ports 0)
   endpoints that agree on every pattern but were not proved equal 2, patched
   patch: 123 gates copied, 17 nets of the layout reused, 15 inputs rewired, 0 inputs tied
   cells added 124, removed 48, resized 0, moved 0, renamed 0
   spare cells used 4 (inv 2, nor2 2)
   decap cells lifted 99 of 70500, placed anew 0
   nets added 128, removed 48, with other pins 105, rerouted 193 of 65616
   router violations 0 (build/eco/flow/reports/eco_logic_drc.rpt)
   ECO before: setup 0.765 ns, hold 0.069 ns, pins over the slew, capacitance and fanout limits 0, 0, 3
   ECO after: setup 0.765 ns, hold 0.069 ns, pins over the slew, capacitance and fanout limits 0, 0, 0

The repair stage added 5 buffers for three pins over the fanout limit, where reused nets took the new loads. Before the change we estimated 100 to 150 cells added and fewer than 100 removed, with no start cell moved. The sign-off configuration bounds the size a third above that estimate: cells added at most 200 (124), removed at most 130 (48), resized at most 20 (0), moved 0 (0), nets routed again at most 600 (369 by the sign-off count, which also holds nets whose wires the router moved).

.. image:: eco_1_3.png
   :alt: ECO cells over the routed layout: cells added in red, cells removed in blue, spares used in orange, all near the carrier loop

``make eco-picture`` draws the cells added (red), the cells removed at their old places (blue) and the spares used (orange), each grown by 6 um, over the routed layout. All lie within about 150 um of the carrier loop's registers, south of the slice columns.

What stays
----------

The [frozen] table of ``signoff/vif_demod_eco.toml`` starts from the routed DEF of release 1.2 and keeps the ports, the pin shapes and their order, the outline, the clock tree and the placement. Its exceptions are the 48 gates of the replaced cones that the sweep removed, each listed with that reason. ``make eco-layout`` writes the list from the ECO's routed DEF (``scripts/eco_size.py``). No register was added, renamed or removed, and no spare flop was needed. The macros and the power grid are not touched, and the check of the routed floorplan finds the same outline, pins, chains and slice sites, with the four spares counted as used.

The incremental global route also routes again some nets whose pins did not change, among them the root of ``clk_host``, one leaf net of ``clk_core``, two nets of the reset tree and port nets, because their routes met the new wires. Their pin shapes are unchanged, and the clock report moves by 3 ps or less.

Sign-off
--------

``signoff run signoff/vif_demod_eco.toml -j 8 --record`` on the working build of commit e542ade (the ECO layout of this record) ended SIGNOFF PASS in 55 minutes, with 30 checks passed and rebuilt, levels, faults and record not applicable (the record was written, not compared, since it was the configuration's first). The own checks of ``make signoff`` passed on the same layout: the floorplan check with the four spares counted as used, the scan shift of all eight chains (lengths 1,238, 1,238, 1,239, 1,237, 1,238, 1,237, 1,238 and 111, as in release 1.2), the four-state reset check on the patched RTL, the carrier loop (5 cycles), the clock report, the macro check, the chip read-back at both corners, the reset-tree report, every unit bench case of the patched copy and the long run ``broadcast_echo``.

::

   PASS  equiv        6 of 6 items passed, 336 s
   PASS  slack        39 of 39 items passed, 389 s
   PASS  frozen       7 of 7 items passed, 615 s
           note: placement: frozen.except allows 48 changes
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  mutants      2 of 2 items passed, 2478 s
   PASS  rtl          7 of 7 items passed, 3306 s
           note: not a full proof: 553 of 26952 compare points rest on 20000 random cycles (u_cpll.below_q, u_cpll.phase_error_q[0], u_cpll.phase_error_q[10] and 550 more)
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS vif_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures, release 1.2 (whole run on its working build) and the ECO (this run)
   :header-rows: 1

   * - figure
     - release 1.2
     - ECO 1.3
   * - setup slack, func, slow corner
     - +0.850 ns
     - +0.850 ns
   * - setup slack, shift, slow corner
     - +2.954 ns
     - +2.951 ns
   * - hold slack, fast corner (both modes)
     - +0.068 ns
     - +0.068 ns
   * - clk_core mean arrival, slow corner, and clock skew
     - 1.698 ns, 0.123 ns
     - 1.701 ns, 0.123 ns
   * - port register skew
     - 0.058 ns
     - 0.059 ns
   * - static IR drop, worst rail
     - 0.105% (1.26 mV)
     - 0.105% (1.26 mV)
   * - power on the workload, typical corner (leakage)
     - 45.64 mW (0.065 mW)
     - 45.67 mW (0.065 mW)
   * - cell area, utilization of the sign-off
     - 1,100,131 um2, 57.87%
     - 1,100,869 um2, 57.90%
   * - wire length, vias
     - 3.265 m, 525,808
     - 3.273 m, 526,790
   * - DRC violations (main rules), LVS
     - 0, pass
     - 0, pass
   * - synthesized cells (the netlist of the change), logic cells
     - 57,553, 54,994
     - 57,631, 55,074
   * - line and branch coverage
     - 96.8%, 95.1%
     - 97.0%, 95.5%
   * - mutants caught, all and control
     - 96.7%, 95%
     - 96.7%, 95%
   * - bench cycles (12 runs, least and most)
     - 38,115 to 49,486
     - 38,108 to 49,486

Setup at the slow corner is unchanged, because the worst paths lie elsewhere. Power rises by 0.03 mW.

What was not done or not proved
-------------------------------

* The RTL check proves the ECO's netlist equal to the changed RTL except for 553 points, which rest on random runs, among them ``u_cpll.below_q`` and the 15 bits of ``u_cpll.phase_error_q``. The equivalence check proves the layout's netlist equal to the netlist of the change at every point, and the bench runs bit-exactly on both netlists (gatesim).
* The netlist of the change keeps the released synthesis outside ``u_cpll``. A change whose module is not instantiated in the top, or whose boundary is not made of registers, stops ``make eco-compose`` with an error, since the join by register names would not hold.
* Spare buffers are never used, because the cone copy takes no buffers from the new netlist. The repair adds its own.
* New cells are named ``eco_`` and the cone's name, at the top level, so counts by unit (``scripts/unit_counts.py``) do not see them in ``u_cpll``.
* The kit's extra DRC rules were not run on the ECO layout.
