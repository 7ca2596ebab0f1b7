First whole sign-off and the frozen outline
===========================================

The first whole run of the sign-off command (``signoff run signoff/vif_demod.toml -j 8``) on the routed layout at the first outline (1,800 x 1,385 um, 16 taps, commit c98fc53, main DRC rules only). It took 23 minutes.

::

   SIGNOFF FAIL vif_demod (not signed off): 26 passed; failed: gatesim, power, ir, record
   FAIL  gatesim      11 of 22 items passed
           fail final/test=bg: fails from seed1, seed2, seed3, ones: BENCH FAIL scan_out not low in functional mode
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL scan_out not low
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for vif_demod

Every other check passed, slack, clocks, electrical, crossings, equivalence, routing, antenna, DRC and LVS among them.

Cause and fix
-------------

The top bench asserted that ``scan_out`` stays low in functional mode. That holds for the RTL, which ties the scan outputs low, but in the final netlist each scan output is the last flop of its chain and follows that flop. All eleven runs passed on the synthesized netlist and failed on the final one at the first change of a chain's last flop. The power and IR checks failed only because they run the workload on the final netlist. The assertion was removed (commit 7d8b38c). The scan outputs are checked by the scan shift simulation instead.

The record check needs a first run with ``--record``, which the next whole run makes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (ns)
     - +1.134
   * - Hold slack, worst mode and corner (ns)
     - +0.077
   * - Cell area, without fill (um\ :sup:`2`)
     - 920,680
   * - Wire length (um)
     - 2,734,700
   * - DRC markers, main rules
     - 0

The extra DRC rules of the kit were left out (``[decks] extra_rules = false``). In an earlier run with them, five of their six parts reported nothing, and the last did not finish within 90 minutes.

Outline at RTL freeze
---------------------

The routed standard-cell area (920,700 um\ :sup:`2`) and the SRAMs gave 58.0% on the first outline. The outline was derived again for 53% (``doc/spec/floorplan.rst``) as 1,888 x 1,452 um, and the flow was run at it (commit b47e93f):

.. list-table::
   :header-rows: 1

   * - Outline
     - Placed setup slack (ns)
     - Routed setup slack, flow report (ns)
     - Utilization
   * - 1,800 x 1,385 um
     - +0.983
     - +1.335
     - 58.0%
   * - 1,888 x 1,452 um
     - +0.793
     - +1.351
     - 52.6%

The flow's own hold figure after routing (-0.240 ns at the first outline, -0.165 ns at the second) differs from the sign-off figure (+0.077 ns at the first outline). The flow's final report loads both corners in one session while the sign-off command times one corner at a time, but the difference was not analysed path by path.
