Whole sign-off at the frozen outline
====================================

The second whole run of the sign-off command (``signoff run signoff/vif_demod.toml -j 8 --record``) on the routed layout at 1,888 x 1,452 um (16 taps, commit e0f74c1, main DRC rules only), after the bench's ``scan_out`` check was removed. It took 33 minutes and wrote ``runs/signoff.csv``.

::

   SIGNOFF PASS vif_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  gatesim      22 of 22 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 245 points of power.sources; VSS at the 245 points of power.sources
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (1,800 x 1,385)
     - Run 2 (1,888 x 1,452)
   * - Setup slack, func, slow corner (ns)
     - +1.134
     - +1.200
   * - Setup slack, shift, slow corner (ns)
     - (not kept)
     - +1.627
   * - Hold slack, fast corner (ns)
     - +0.077
     - +0.076
   * - Clock skew at port registers (ns)
     - (not kept)
     - 0.186
   * - Power, workload at the typical corner (mW)
     - (not run)
     - 40.1
   * - Static IR drop, worst rail
     - (not run)
     - 0.03% (0.37 mV)
   * - Cell area without fill (um\ :sup:`2`)
     - 920,680
     - 920,327
   * - Wire length (um)
     - 2,734,700
     - 2,702,000
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - pass
     - 96.8%, 95.1%
   * - Mutants caught, all and control
     - pass
     - 96.7%, 90.0%

The drop is far below the 2% limit because the TopMetal1 straps stand 75 um apart and each is fed every 150 um, while the block draws about 33 mA. In a chip the drop of the chip's own grid comes on top of this figure.

Not covered by this run: the kit's extra DRC rules and the density rules. The equivalence of RTL and layout rests on 20,000 random cycles for 478 of 23,259 compare points (the carrier loop's phase-error and envelope registers among them), as the rtl check notes.

Global routing of this layout leaves two gcell edges over their adjusted capacity by two tracks, both with free tracks (``7_route.log``, GRT-9010), which is the overflow figure in the table of runs. The router clears them, and the routing check finds no violation. No picture of the global-route congestion was made: the router draws none, and the picture tool cannot read its database.

From a clean checkout
---------------------

``make signoff`` was then run in a fresh clone of commit ddb1f78, with an empty home folder and no build folder. It rebuilt synthesis, the layout, the GDS and the views, wrote the feed points, and ran the sign-off command and the project's own checks in 34 minutes (8 threads)::

   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FLOORPLAN CHECK PASS
   scan shift: BENCH PASS
   four-state check: BENCH PASS
   carrier_loop_cycles 5
   unit benches: 6 of 6 BENCH PASS

The record check passed as well (17 of 17 figures within 2% of ``runs/signoff.csv``), so the layout rebuilt from the committed files matches the recorded one.
