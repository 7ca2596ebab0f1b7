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

On the same design the sign-off command's equivalence check (6 of 6) and its rtl check (7 of 7) pass, and the bench passes all twelve runs bit for bit on the synthesized and the routed netlists (``runs/release_1_0.rst``). The check's runs show ``sample_sum_q`` holding other values in the netlist than in the reference in some cycles that reach no port. We suspected states that no reset reaches, in which the history index of ``u_interp`` points past its seven words, where the RTL's value is unknown.

Cause and fix
-------------

The reference netlist confirms it. ``sample_i`` and ``sample_q`` are read from the seven history words with a 3-bit index, ``tap_q`` or ``tap_q + 1``, and the reference gives X for an index of 7. The tap count stops at 5 after every start, so no state after reset reads the eighth word, but the check searches from any state. With an X of the reference taken as a free value, no netlist can match it there, and the search for a relation between the registers of ``sample_sum_q`` never closes. The placed netlist gives a fixed value for that index.

The sign-off command's equivalence check lets an X of the RTL match either value. The CI job now does the same (``tools/README.rst``, Notes). Nothing else in the job changed.

.. list-table:: Equivalence of the placed netlist with the RTL, commit f833264 (design of release 1.0)
   :header-rows: 1

   * - Job
     - Time
     - Result
   * - The job of ``make equiv`` before the change
     - 900 s (a89ee47)
     - undecided
   * - X of the reference taken as either value
     - 35 s
     - equal
   * - The same, with both resets named and held for 4 cycles
     - 33 s
     - equal
   * - X taken as either value, on a copy of the netlist with one NAND gate of ``u_interp`` (``_5196_``, in the sum of the two history words) replaced by a NOR
     - 900 s
     - undecided, so ``make equiv`` fails
   * - X taken as either value, on a copy of the netlist with one NAND gate of ``u_host`` (``_171_``) replaced by a NOR
     - about 150 s
     - different, at ``host_rdata[1]``

Both changed netlists fail the step. The change in ``u_interp`` reaches a port only through a whole training pass, so the search finds no difference within its budget and ends undecided, which the step also counts as a failure. The excerpts are in ``tools/logs/equiv_interp.txt``.

The changed design of commit 8535bc5 is checked by the same step in the CI run on it (``runs/layout_lock_bound.rst``). The row ``ci_equivalence`` is removed from ``signoff/pending``.
