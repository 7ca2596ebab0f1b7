Layout of the changed design at the frozen outline
==================================================

After the RTL freeze the design gained the capture interpolator (``u_interp``) and the sub-sample sync crossing, the measured sync slicing level with the 3/8-line broad-pulse rule, and the trainer's step schedule, LMS sweeps, guard bits and tap leakage. The netlist was laid out again with the same floorplan, pins, power grid and flow at the frozen outline of 1,888 x 1,452 um (commit 17fb4f0, ``make all`` at 8 threads, 3 minutes 12 seconds). The flow now builds the planned core reset tree (``runs/reset_tree.rst``) and runs the ECO stage on the routed database (``runs/eco_stage.rst``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL freeze (d59fee6, ``runs/signoff_3.rst``)
     - Changed design (17fb4f0)
   * - Synthesized cells (logic cells)
     - 46,908 (40,616)
     - 54,692 (47,310)
   * - Flops
     - 7,532
     - 8,365
   * - Routed standard-cell area
     - 922,029 um\ :sup:`2`
     - 1,042,696 um\ :sup:`2`
   * - Utilization over the core less the keep-out
     - 52.7%
     - 57.4%
   * - Slice displacement after routing
     - 0.00 rows
     - 0.00 rows
   * - Global-route overflow, first pass / after repair
     - 2 edges / 2 edges
     - 9 edges by 9 tracks / 4 edges by 4 tracks, each with free tracks on its layer
   * - Router violations after detailed routing
     - 0
     - 0
   * - Setup slack, func, slow corner (sign-off)
     - +0.820 ns
     - +0.688 ns
   * - Hold slack, fast corner (sign-off)
     - +0.072 ns
     - +0.073 ns
   * - Setup slack, shift, slow corner (sign-off)
     - +2.185 ns
     - +4.208 ns
   * - clk_core skew in the clock report, slow / fast
     - 0.38 / 0.16 ns (without wires)
     - 0.355 / 0.155 ns
   * - Core reset tree, recovery / removal slack, slow corner
     - +3.394 / +1.132 ns (chain)
     - +6.452 / +1.625 ns (5 levels, 1,140 buffers, fanout at most 8)

The sign-off figures come from ``signoff run signoff/vif_demod.toml --only slack,electrical,clocks,crossings`` on this layout (all four checks pass), the others from ``make check-routed``, ``make clock-report`` and ``make reset-report``. The ECO stage found no setup, hold, slew, capacitance or fanout violation and passed the routed database on unchanged.

Worst paths
-----------

- Setup, func, slow corner: ``u_eq.g_lane[0].u_lane.combine_i_q[1]`` to ``acc_i_q[31]``, +0.688 ns. The lane accumulator's 32-bit saturating add now binds, where the SRAM reads into the wrapper registers bound at the freeze.
- Hold, fast corner: ``u_ref_ram.en_q`` to the macro's ``A_MEN``, +0.073 ns, the same SRAM enable path as at the freeze.
- Output budget, func, slow corner: ``agc_gain_q[3]`` to ``agc_gain[3]``, +2.408 ns, across the die from ``u_agc`` east of the centre.
- Recovery, slow corner: ``u_core_reset.stage2_q`` through the reset tree to the equalizer lane, +6.324 ns.

The units moved with the new netlist (floorplan section, Regions). ``u_interp`` settled west of the trainer, below the reference memory, so its nets to ``u_sync`` and ``u_trn`` cross the die between flops.

The layout picture is ``doc/layout.png`` (routed) and ``runs/placed.png`` (placed), both from ``make readme-picture`` on this layout.

Not run here
------------

DRC, LVS, antennas, IR drop, the gate-level bench and the equivalence check belong to the whole sign-off of this design, recorded in the release record.
