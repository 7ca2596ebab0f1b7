Whole sign-off of the changed design
====================================

The fourth whole run of the sign-off command (``signoff run signoff/vif_demod.toml -j 8 --record``), on the layout of the changed design at the frozen outline (commit 9bfb883, the RTL and layout of 17fb4f0 with later changes to documents and the analysis of surviving mutants only). It took 27 minutes and renewed ``runs/signoff.csv`` (commit 98e2a0a), since the cell count, area, power and drop moved by more than the record's 2%.

::

   SIGNOFF PASS vif_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3, RTL freeze (eef5c5e)
     - Run 4, changed design (9bfb883)
   * - Setup slack, func, slow corner (ns)
     - +0.820
     - +0.688
   * - Setup slack, shift, slow corner (ns)
     - +2.185
     - +4.208
   * - Hold slack, fast corner (ns)
     - +0.072
     - +0.073
   * - clk_host setup slack, slow corner / hold slack, fast corner (ns)
     - +8.226 / +0.084
     - +8.026 / +0.083
   * - Clock skew at port registers (ns)
     - 0.186
     - 0.077
   * - Synthesized cells (size check)
     - 46,908
     - 54,693
   * - Utilization (sign-off's measure)
     - 51.2%
     - 55.7%
   * - Power, workload at the typical corner (mW)
     - 40.2
     - 43.0
   * - Static IR drop, worst rail
     - 0.03% (0.34 mV)
     - 0.05% (0.63 mV)
   * - Wire length (um)
     - 2,709,800
     - 3,123,000
   * - Coverage, lines / branches
     - 96.8% / 95.1%
     - 97.1% / 95.5%
   * - Mutants, all / control logic
     - 96.7% / 90%
     - 96.7% / 90%
   * - DRC markers (main rules), router violations, LVS
     - 0, 0, pass
     - 0, 0, pass

The sign-off's utilization counts a larger free area than ``make check-routed`` (57.4%), which takes the keep-out off the core. The bench ran twelve runs bit-exact on the RTL and on both netlists, with ``eq_cycles_per_sample`` 8 in the workload run. The power check notes that its activity comes from a run without cell delays, so glitch power is left out.

Three mutants survived, as the check allows: 22 (``u_trap.valid_q`` never reset), 103 (``u_sync`` load of ``phase_old_q``) and 110 (``u_hb1`` load of ``center_i_q``). The Mutants part of the specification's Verification section gives why none can change a port in the functional mode.

Not covered by this run: the kit's extra DRC rules (``decks.extra_rules`` is false, as a release of this size requires; their own run is recorded in ``runs/drc_extra_rules.rst``), and the density rules.
