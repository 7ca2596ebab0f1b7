The kit's extra DRC rules
=========================

A release of over 10,000 cells leaves the kit's extra DRC rules out, so no sign-off run of this block checks them. They were run on their own, with the sign-off command's drc check and a configuration of their own (``signoff/vif_demod_drc_extra.toml``: ``decks.extra_rules = true``, ``patience = 12``), each run on a copy of one layout in a folder outside the build, given by ``-D layout=FOLDER``, with its own ``--out`` and 4 cores, in the background beside the other work::

   signoff run signoff/vif_demod_drc_extra.toml --only drc -j 4 --out OUT -D layout=FOLDER

Layout of the RTL freeze
------------------------

The first run checked the routed layout of the frozen RTL (the build of commit d59fee6, whose layout is that of eef5c5e, ``runs/signoff_3.rst``), because the changed design had not been laid out when it started. It passed with no marker in 3 hours 12 minutes::

   PASS  drc          3 of 3 items passed, 11506 s
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Rules
     - Time (s)
     - Markers
   * - main rules, three parts
     - front end, wells, back end
     - 675, 1,150, 682
     - 0
   * - extra part 0
     - 179 rules (NW.a and on)
     - 8,040
     - 0
   * - extra part 1
     - LU.a
     - 1,392
     - 0
   * - extra part 2
     - LU.d
     - 1,582
     - 0
   * - extra part 3
     - LU.d1
     - 1,239
     - 0
   * - extra part 4
     - LU.c, LU.c1
     - 11,025
     - 0
   * - extra part 5
     - 88 rules (M1.c and on)
     - 792
     - 0

The latch-up rules LU.c and LU.c1 take most of the time, on one core. The run of the previous session stopped after 90 minutes for that reason.

Layout of release 1.0
---------------------

The second run checked the routed layout of the changed design (commit 17fb4f0, the layout of release 1.0 at commit 98e2a0a). It started once that layout existed, on 4 cores beside the release runs, and passed with no marker in 2 hours 45 minutes::

   PASS  drc          3 of 3 items passed, 9883 s
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Time (s)
     - Markers
   * - main rules: front end, wells, back end
     - 649, 951, 587
     - 0
   * - extra parts 0, 1, 2, 3, 5
     - 7,668, 1,251, 1,446, 1,330, 847
     - 0
   * - extra part 4 (LU.c, LU.c1)
     - 9,408
     - 0

Density was checked in neither run, since fill and density are left to the chip.

Layout of release 1.2
---------------------

The third run checked the layout of release 1.2, with 70,500 decap cells and 43 spare clusters (commit 6ec374e, ``runs/decap_spares.rst``), from a copy of its final DEF and GDS. It passed with no marker in 83 minutes, on 4 cores beside a whole sign-off run and the release runs::

   PASS  drc          3 of 3 items passed, 4958 s
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Time (s)
     - Markers
   * - main rules: front end, wells, back end
     - 965, 729, 1,479
     - 0
   * - extra parts 0 to 5
     - 4,368, 905, 1,926, 1,813, 1,795, 1,244
     - 0

The deck ran 862 rules in all. The latch-up part LU.c and LU.c1 (extra part 4) took 30 minutes here, against 2.6 hours on the layout of release 1.0. The parts ran side by side on the 4 cores, 4.2 hours of work in all.

Layout of release 2.0
---------------------

The fourth run checked the layout of release 2.0, as ``make`` rebuilds it from commit 396b4af in a fresh clone, whose RTL and layout are those of release 2.0, from a copy of its synthesized netlist, final DEF and GDS. It passed with no marker in 26 minutes, on 4 cores beside the clone's ``make signoff``::

   PASS  drc          3 of 3 items passed, 1580 s
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Part of the deck
     - Time (s)
     - Markers
   * - main rules: front end, wells, back end
     - 327, 261, 361
     - 0
   * - extra parts 0 to 5
     - 1,362, 323, 630, 649, 556, 415
     - 0

The deck ran 862 rules, as on release 1.2, and the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1 each reported 0 errors. The parts took 4,884 s of work in all, against 16,224 s on the layout of release 1.2. This run was made on another machine, so the times do not compare across the two. Release 2.1 was not made, so there is no ECO layout to check.

Layout of release 2.2
---------------------

The fifth run checked the layout of release 2.2, the working build of commit 89bceca, in place (``-D layout=build/flow``, 3 cores), beside the whole sign-off of a fresh clone and the sync start sweep. It passed with no marker in 92 minutes::

   PASS  drc          3 of 3 items passed, 5508 s
           note: density was not checked

The deck ran 862 rules, and none of its nine marker files (three main parts, six extra parts) holds an item. The fresh clone of the same commits rebuilt this DEF byte for byte.
