Placement at 16 taps
====================

The first placement of the full design on the planned outline (1,800 x 1,385 um) with scan flops, clock gates, 5% derates and uncertainty, at the slow corner. Flow at commit 9401a8a, ``make place timing-modes``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup slack (ns)
     - Target before routing (ns)
   * - func
     - +0.983
     - better than -0.46
   * - shift
     - +1.417
     - better than -0.46

The worst func path after placement is a recovery check on the core reset tree, from ``u_core_reset.stage2_q`` to a flop in ``u_trap``::

   7.045   data arrival time
   8.721   library recovery time
   (slack +1.676 before the tree is built, 0.3 ns uncertainty included)

The reset is asserted and released through clk_core flops, so its whole tree is timed as a recovery path. Repair built it as a long chain of buffers from one flop to about 7,500 flops. It meets the period with margin, but the chain is the first thing to watch if the design grows.

Unit fences
-----------

We tried to fence the front end west of the equalizer, where the specification places it. A fence around the whole front end made global routing overflow at 24 taps, and a fence around part of it lost setup slack (worst -1.4 ns). The cause of the loss was not analysed further, and the figures of those trial runs were not kept. We therefore place the units without fences. The data flow still runs west to east (NCO near the ADC pins, back end near the video pins), but ``u_sync`` and ``u_agc`` settle east of the centre, and ``u_regs`` in the centre, not on the south edge.

Slice placement
---------------

The slice script placed 1,024 registers in bit-slice columns. The linear ordering by exhaustive enumeration gave, from south to north, tap0 coef0 tap1 coef1 (cost 616 wire units, report ``slice_order.rpt``).
