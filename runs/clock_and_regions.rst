SRAM clock balance and unit regions
===================================

Trials on a copy of the layout at the frozen outline, starting from commit ddb1f78, each judged at placement, after the tree and after routing. Slack in ns at the slow corner unless stated.

SRAM clock balance
------------------

The clock report (``make clock-report``) showed the SRAM clock pins at 0.54 ns of insertion delay and the flops at 0.77 to 1.32 ns. The arrivals at every clk_core sink of the routed, extracted layout were:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
   * - 4 SRAM clock pins
     - 0.60 to 0.72
   * - 37 clock-gate clock pins
     - 0.49 to 0.74
   * - 4,263 flops on the ungated tree
     - 0.99 to 1.18
   * - 3,163 flops behind the gates
     - 1.18 to 1.32

Without a skew bound the tree builder stops at the SRAM pins at the depth of the clock gates, and the flops lie one gate and one sub-tree further down. ``-no_insertion_delay`` made it worse (tree skew 1.69 ns). A skew bound of 0.15 ns (commit eef5c5e) put the SRAM pins inside the flops' range:

.. list-table::
   :header-rows: 1

   * - Figure
     - No bound
     - ``-max_skew 0.15``
   * - SRAM pins, slow / fast (ns)
     - 0.60 to 0.72 / 0.26 to 0.32
     - 1.08 to 1.13 / 0.47 to 0.49
   * - Flops, slow / fast (ns)
     - 0.99 to 1.32 / 0.43 to 0.58
     - 1.06 to 1.34 / 0.46 to 0.58
   * - clk_core skew in the clock report, slow / fast (ns)
     - 0.78 / 0.34
     - 0.38 / 0.16
   * - Setup slack at the route stage, extracted
     - +1.241
     - +0.816
   * - Hold slack at the route stage, extracted
     - +0.084
     - +0.081

The worst paths stay the SRAM reads into the wrapper registers, which lose the half nanosecond that the early SRAM clock gave them. The gated branches still end about 0.15 ns after the ungated flops.

Unit regions
------------

The floorplan plan puts u_sync and u_agc with the front end in the west and the register port (u_host, u_regs) on the south edge. Regions were made with ``odb::dbRegion_create`` and ``dbGroup_create`` before the first global placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed setup
     - Global-route overflow, first pass / after repair (edges by tracks)
     - Routed setup, route stage
   * - No region
     - +0.793
     - 2 by 2 / 2 by 2
     - +1.241
   * - u_regs and u_host, guiding region, x 780 to 1,140, y 11 to 200
     - +0.910
     - 6 by 6 / 3 by 3
     - +1.144
   * - The same, exclusive
     - +0.930
     - 13 by 14 / 9 by 10
     - +0.721
   * - u_sync and u_agc, guiding region, x 10 to 640, y 290 to 1,000
     - +0.130
     - 41 by 54 / 34 by 49
     - +0.725
   * - Both regions
     - +0.739
     - 30 by 41 / 21 by 29
     - +0.920

The nets shared between units in the synthesized netlist explain the result. u_host has 91 nets to u_regs and 79 to its pins, and it already sits above its south pins. u_regs is the hub of the register bus (146 nets to u_trn, 91 to u_host, 69 to u_sync, 64 to u_cpll, 52 to u_agc, 44 to u_farrow), so the centre suits it. u_sync sends its nets to u_regs and u_trn (69 each), u_cpll (50), u_agc (36), u_farrow (32) and u_eq (31), and u_agc to u_regs, u_sync and u_farrow, so the data flow draws both east of the centre, where the placer puts them. Forcing them west cost 0.66 ns of placed slack and multiplied the overflow by about twenty. No region was adopted. The placed positions of u_sync, u_agc and u_regs differ from the plan's regions, and the item stays open until the floorplan plan is revised and reviewed.

A sign-off run of the timing and placement groups on the first of these region trials with the skew bound failed the port-buffer item on ``rst_host_n``; no whole sign-off was run on any region trial.
