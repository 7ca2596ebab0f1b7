Equivalence check of the changed design in CI
=============================================

CI from a clean clone of commit a89ee47 (``.ci/run`` with an empty home, 24 minutes) passed ten of its eleven steps and failed ``make equiv``, the equivalence check of the placed netlist against the RTL. The check did not find a difference. It ended undecided:

::

   diagnosis: points that differ, with registers paired by name or behaviour (43): _4474_[0]:data, ...
   diagnosis: suspect: u_interp._6358_ (sg13g2_a22oi_1) net u_interp._2072_
   diagnosis: no trace: no run was found that reaches a case in which the designs part
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Register ``_4474_`` of the reference is ``u_interp.sample_sum_q``, the sum of the two history words that the capture interpolator's common multiplier takes. The 52 reference registers without a partner are the low bits of ``u_nco.prod_i_q`` and ``prod_q_q``, which no port reads and which the frozen design had as well.

.. list-table::
   :header-rows: 1

   * - Job
     - Time
     - Result
   * - Stock job of ``make equiv`` (mode replace, scan_en held at 0)
     - 900 s
     - undecided, no relation between the registers
   * - The same with ``reset: {rst_core_n: 0, rst_host_n: 0}`` and 4 reset cycles
     - 1,573 s
     - undecided; runs made paired registers differ, but no port showed it
   * - The same with ``unset_registers: chosen_after_reset``, mode replace
     - 1,716 s
     - undecided, as above
   * - The same in mode reset
     - 1,693 s
     - undecided, as above

On the same design the sign-off command's equivalence check (6 of 6) and its rtl check (7 of 7) pass, and the bench passes all twelve runs bit for bit on the synthesized and the routed netlists (``runs/release_1_0.rst``). The runs of the equivalence check show ``sample_sum_q`` holding other values in the netlist than in the reference in some cycles that reach no port. We suspect states that no reset reaches, in which the history index of ``u_interp`` points past its seven words, but this was not confirmed. The item stays open in ``signoff/pending`` as ``ci_equivalence``, and CI fails on this step until it is settled.
