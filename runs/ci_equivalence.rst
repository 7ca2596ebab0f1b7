Equivalence check of the changed design in CI
=============================================

CI from a clean clone of commit a89ee47 (``.ci/run`` with an empty home, 24 minutes) passed ten of its eleven steps and failed ``make equiv``, the equivalence check of the placed netlist against the RTL. The check found no difference. It ended undecided, because it found no relation between the registers of the capture interpolator in the two designs. The 43 points it could not settle are the bits of ``u_interp.sample_sum_q``, the sum of the two history words that the interpolator's common multiplier takes. The 52 reference registers that have no partner are the low bits of ``u_nco.prod_i_q`` and ``prod_q_q``, which no port reads and which the frozen design had as well.

Three further jobs were run on the same inputs, each with the check's full budget. The log excerpts of all four are in ``tools/logs/equiv_interp.txt``.

.. list-table::
   :header-rows: 1

   * - Job
     - Time
     - Result
   * - The job of ``make equiv``: any power-up state of the netlist, scan enable held low
     - 900 s
     - undecided, no relation between the registers
   * - The same, with both resets named and held for 4 cycles
     - 1,573 s
     - undecided; its runs made paired registers differ, but no port showed it
   * - The same, with registers that no reset sets left free after the reset
     - 1,716 s
     - undecided, as above
   * - The same, comparing both designs only after the reset
     - 1,693 s
     - undecided, as above

On the same design the sign-off command's equivalence check (6 of 6) and its rtl check (7 of 7) pass, and the bench passes all twelve runs bit for bit on the synthesized and the routed netlists (``runs/release_1_0.rst``). The check's runs show ``sample_sum_q`` holding other values in the netlist than in the reference in some cycles that reach no port. We suspect states that no reset reaches, in which the history index of ``u_interp`` points past its seven words, where the RTL's value is unknown, but this was not confirmed. The item stays open in ``signoff/pending`` as ``ci_equivalence``, and CI fails on this step until it is settled.
