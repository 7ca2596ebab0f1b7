Hold at the u_ref_ram address pins: flow against sign-off
=========================================================

On the layout of commit b9700c1 the flow's final report (``reports/final_ends.rpt``) gave a hold miss at the address pins of u_ref_ram, the 1024x16 SRAM, while the sign-off run (``signoff run signoff/vif_demod.toml --only slack``) passed hold with +0.072 ns worst, at the fast corner::

   u_ref_ram.u_macro/A_ADDR[3] (RM_IHPSG13_1P_1024x16_c2_bm_bist)    1.885    1.614   -0.271 (VIOLATED)
   u_coef_ram.u_macro/A_ADDR[8] (RM_IHPSG13_1P_512x32_c2_bm_bist)    1.882    1.698   -0.184 (VIOLATED)

Sign-off's figure is the right one. The flow's report had timed the routed layout without any wires.

How each one times the layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Flow final report (before)
     - Sign-off slack check
   * - Session
     - the router, both corners loaded in one session
     - OpenROAD, one session for each mode and corner (func at slow, typical and fast, shift at slow)
   * - Constraints
     - ``constraints/flow.sdc``, scan enable and test mode left free
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, both held by case analysis
   * - Standard cells
     - slow 1.08 V 125 C and fast 1.32 V -40 C Liberty
     - the same, one corner at a time
   * - SRAM views
     - the PDK's slow and fast Liberty
     - the same (the 1024x16 view from the platform's copy, which differs from the PDK's in one unit only)
   * - Parasitics
     - extracted with the kit's rules, but never read into timing
     - extracted once with the same rules and its own via resistances, then capacitance scaled by 1.12 at the slow and 0.88 at the fast corner
   * - Clocks
     - propagated, 5% derates from the constraints
     - the same

The router's extraction reaches timing only through a SPEF, and its log says so after ``extract_parasitics``. ``report_parasitic_annotation`` in the same session found all 54,417 drivers unannotated. Without wires the path from ``u_ref_ram.addr_q[3]`` loses most of its delay (its flop drives 0.11 pF of wire), while the SRAM keeps its large slow-corner hold time, so the worst hold came out at the slow corner:

.. list-table::
   :header-rows: 1

   * - A_ADDR[3] hold, layout of b9700c1
     - Launch clock (ns)
     - Data arrival (ns)
     - Capture clock (ns)
     - SRAM hold time (ns)
     - Slack (ns)
   * - Flow, no wires, slow corner
     - 1.025
     - 1.614
     - 1.097
     - 0.805
     - -0.271
   * - Flow, SPEF read back, fast corner
     - 0.615
     - 1.141
     - 0.660
     - 0.316
     - +0.156
   * - Sign-off, fast corner
     - 0.646
     - 1.150
     - 0.695
     - 0.317
     - +0.131
   * - Flow, SPEF read back, slow corner
     -
     -
     -
     -
     - +0.471
   * - Sign-off, slow corner
     -
     -
     -
     -
     - +0.562

The rows with the SPEF read back come from a session on the database of commit b9700c1 that ran the report steps of commit 37012eb. The sign-off path was reported again in OpenROAD from the sign-off run's own database, SPEF and constraints, and gave its slack exactly. Both corners in one session did not matter here: with the SPEF read, the fast corner took the fast SRAM view (hold time 0.316 ns against 0.805 ns at the slow corner).

Fix
---

``flow/final.tcl`` now writes the extracted parasitics to ``8_final.spef`` and reads the file into each corner before any report (commit 37012eb). ``flow/clock_report.tcl`` had the same fault and now reads that SPEF as well (commit 35331db). On the layout of commit 7f44cc6 its slow-corner clk_core insertion delay reads 0.98 to 1.35 ns without the wires (the script of commit b9700c1) and 1.35 to 1.71 ns with them.

On the layout rebuilt with the reset tree (commit 7f44cc6, ``make final`` and ``signoff run signoff/vif_demod.toml --only slack,electrical -j 4``), the final report and sign-off agree within 38 ps on every endpoint compared, at the fast corner:

.. list-table::
   :header-rows: 1

   * - Hold endpoint, fast corner
     - Flow final (ns)
     - Sign-off (ns)
   * - u_bank0.u_macro/A_MEN (worst in both)
     - +0.080
     - +0.072
   * - u_ref_ram.u_macro/A_WEN
     - +0.082
     - +0.074
   * - u_ref_ram.u_macro/A_ADDR[7]
     - +0.141
     - +0.125
   * - u_ref_ram.u_macro/A_ADDR[2]
     - +0.150
     - +0.139
   * - u_ref_ram.u_macro/A_ADDR[0]
     - +0.158
     - +0.142
   * - u_ref_ram.u_macro/A_ADDR[9]
     - +0.162
     - +0.124
   * - u_ref_ram.u_macro/A_ADDR[3]
     - +0.233
     - +0.203
   * - Worst setup, slow corner
     - +0.814
     - +0.815

The flow stays 8 to 38 ps above sign-off at the fast corner, because it reads the nominal capacitance into both corners and keeps the via resistance of the technology LEF. The final report lists only the three worst ends of each group, so the address pins were read with ``report_checks -to`` in a session on the final database and its SPEF, and from the sign-off run's ``sta.tsv``.

Not covered
-----------

- ``flow/views.tcl`` writes the Liberty views after ``extract_parasitics`` and ``write_spef`` without reading the SPEF back, so they are likely timed without wires as well. The hand-off views were not rebuilt or checked here.
- The clock figures in the floorplan document and in ``runs/clock_and_regions.rst`` came from the report without wires and were not renewed.
