Synthesis with the capture interpolator
=======================================

The capture interpolator ``u_interp`` and the crossing fraction of ``u_sync`` fix review finding R2, so that field averages add captures at one line phase. We synthesized the whole block at the slow corner with the flow's script (``make synth``, report ``unit_counts.rpt``) at commit 54d5df8, and again at commit b9700c1 before the change, with the same tools.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - Flops
     - All cells
     - ``u_interp`` logic
     - ``u_sync`` logic
   * - b9700c1
     - 40,616
     - 7,532
     - 46,907
     - 0
     - 4,757
   * - 54d5df8
     - 45,823
     - 8,160
     - 52,687
     - 4,223
     - 5,585

The interpolator came out at 4,223 logic cells against the 3,500 of its estimate. Most of it is the three multipliers (15 x 12 and two 14 x 12), the 102-entry tap table and the two 32-bit accumulators. The restoring divider of the crossing fraction and the phase latch of both windows add 828 logic cells and 109 flops to ``u_sync``. The other units moved by less than 2%.

Both runs report the same kind of worst paths in the synthesis timing estimate, through the multipliers of ``u_trap``, ``u_hb1`` and ``u_hb2`` (worst slack -2.219 ns after the change and -2.275 ns before). No path of ``u_interp`` or ``u_sync`` is among the 20 worst.

At the frozen outline the extra cells take the estimated utilization from 52.6% to about 57%. Placement and routing were not run with the change, so whether the design still places and routes at the frozen outline is open.

On the merged design (commit 17fb4f0), with the measured slicing level and the trainer changes as well, ``make synth`` gives ``u_interp`` 4,222 logic cells and 519 flops, ``u_sync`` 6,482 logic cells and 1,263 flops, and the block 47,310 logic cells, 8,365 flops and 54,692 cells. The worst synthesis slack is -2.001 ns, in ``u_trap``, and no path of ``u_interp`` or ``u_sync`` is among the 20 worst endpoints.
