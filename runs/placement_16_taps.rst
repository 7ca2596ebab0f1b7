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

At the frozen outline
---------------------

Placed again at 1,888 x 1,452 um (commit b47e93f, ``make place timing-modes``), worst setup slack is +0.793 ns in func mode and +1.428 ns in shift mode. The worst register-to-register ends in func mode (``place_func.ends.rpt``)::

   Endpoint                                 Required   Actual    Slack
   u_bank0.rdata_q[4]$_DFF_P_/D                8.627    7.834    0.793 (MET)
   u_bank0.rdata_q[8]$_DFF_P_/D                8.625    7.823    0.803 (MET)
   u_hb2.prod_q_q[28]$_DFFE_PN0P_/D            8.582    7.749    0.834 (MET)

The first two are SRAM reads into the wrapper's read-data register, where the macro's clock-to-output (up to 7.6 ns at the slow corner) leaves less than a nanosecond, as the plan's budget expected. The third is a 14x14 product in the second halfband. The placed picture is ``placed.png`` beside this record.
