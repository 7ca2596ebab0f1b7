Floorplan
=========

vif_demod is laid out flat in a die of 1,888 x 1,452 um (1.30:1), with the origin at the south-west corner. Samples enter from the ADC on the west edge, flow east through the front end and the equalizer, and leave as baseband and video on the east edge. The four SRAMs form a row along the north edge, the register port sits on the south edge, and the video PLL of the chip owns the south-west corner. The floorplan scripts in ``flow/`` find every macro, port and register by query, so the numbers below are the only place where the plan is fixed.

Outline and rows
----------------

The core stands inside the die by 10.08 um on the west and east, 11.34 um on the south and 15.60 um on the north, which puts it on whole sites (0.48 um) and rows (3.78 um). It holds 377 rows of 3,890 sites, from (10.08, 11.34) to (1,877.28, 1,436.40).

The outline was first drawn at 1,800 x 1,385 um from the plan's estimate of 36,000 cells, and was derived again from the routed cell area at RTL freeze. Utilization counts the standard cells (without fill, decap and antenna cells) and the macros over the core less the keep-out and its halo, and the target is 53%.

.. list-table::
   :header-rows: 1

   * - Item
     - First outline
     - RTL freeze
   * - Die (um)
     - 1,800 x 1,385
     - 1,888 x 1,452
   * - Core (um\ :sup:`2`)
     - 2,422,006
     - 2,661,785
   * - Keep-out and halo inside the core (um\ :sup:`2`)
     - 78,003
     - 78,003
   * - Free core (um\ :sup:`2`)
     - 2,344,004
     - 2,583,782
   * - SRAMs (um\ :sup:`2`)
     - 439,760
     - 439,760
   * - Routed standard cells at 16 taps (um\ :sup:`2`)
     - 920,700
     - 920,327
   * - Utilization
     - 58.0%
     - 52.6%

The routed standard-cell area at 16 taps (920,700 um\ :sup:`2` with scan, clock trees and repair, in the routed layout of the first outline) and the SRAMs need a free core of (920,700 + 439,760) / 0.53 = 2,566,900 um\ :sup:`2`, and so a core of 2,644,900 um\ :sup:`2` with the keep-out. At 1.3:1 with the margins above, the die is 1,881 x 1,447 um. We round the core to whole rows and sites, which gives the die of 1,888 x 1,452 um. Laid out at that outline, the routed design reaches 52.6%.

The capture interpolator, the measured slicing level of ``u_sync`` and the trainer's step schedule, sweeps and tap leakage came after the freeze and add about 7,800 synthesized cells (section Sizes). The outline stays as frozen. Laid out at it with the same floorplan, the routed design of commit 17fb4f0 has 1,042,696 um\ :sup:`2` of standard cells and reaches 57.4% (``make check-routed``). It meets timing, global routing leaves 4 gcell edges over their adjusted capacity by 4 tracks in all (each with free tracks on the layer), and detailed routing ends with no violations.

PLL keep-out
------------

The keep-out covers (0, 0) to (280, 280), and its 10 um halo extends it to (290, 290). The floorplan puts a hard placement blockage and a routing blockage on every metal and via layer over the whole square, and removes the rows that enter it. The power grid is built after the blockages, so no rail or strap reaches the square either.

SRAM row
--------

The macros stand in data-flow order from west to east, all at R0 so that their pins (Metal2, south edge) face the logic. Their north edges lie on the north edge of the core.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - West edge (um)
   * - ``u_ref_ram``
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - 236.80 x 336.46
     - 81.60
   * - ``u_bank0``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 368.16
   * - ``u_bank1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 834.72
   * - ``u_coef_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 1,301.28

The macros are 1,486.72 um wide together. Three channels of 50 um take the row to 1,636.72 um, and the 143 um that remain of the core's width are split between the west and east ends. The channels are wider than the 40 um minimum to give the pin escapes of neighbouring macros room. They carry soft placement blockages, so that only buffers and decap cells go there. Rows stop 10 um short of every macro.

Regions
-------

No unit is fenced. The pins, the SRAM pins and the scripted equalizer columns draw each unit to its place, and the placer keeps the units apart by their connections. The placer closes a fenced region to every cell outside its group. With 24 taps, when 61% of the free core was in use at placement, a fence around the whole front end left too little room beside it, and global routing overflowed along its edge, where some 3,500 nets leave the front end.

The table is the plan of unit places. Each place follows the nets that the unit shares with its neighbours in the synthesized netlist, and the placer puts the unit there unaided. The coordinates are the middle 80% of each unit's cells in um, from ``scripts/unit_places.py`` on the placed design of release 2.0 (built from commit ae8efb1), and the net counts come from ``scripts/unit_nets.py`` on its synthesized netlist. Release 2.0 took about a fifth of the cells out of the front end, ``u_sync``, ``u_farrow`` and ``u_regs``, so the places were derived again from that layout. The netlist of release 2.2 keeps the logic of each unit within 100 cells and adds about 700 buffers, and its places are not in the table. The reset synchronizers stand at the root of the reset tree (see Reset distribution).

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 26 32

   * - Unit
     - x
     - y
     - Place
     - Nets that decide it
   * - ``u_nco``
     - 36 to 211
     - 816 to 1,145
     - north-west, beside the north end of the ADC pins
     - ADC pins, 33 nets to ``u_cpll`` and 31 to ``u_hb1``
   * - ``u_hb1``
     - 27 to 164
     - 484 to 696
     - west, on the ADC pin span
     - 31 nets to ``u_nco`` and 31 to ``u_hb2``
   * - ``u_hb2``
     - 204 to 447
     - 94 to 427
     - south-west, around the keep-out
     - the sample path from ``u_hb1`` to ``u_rot``
   * - ``u_rot``
     - 510 to 625
     - 72 to 295
     - south, east of the keep-out
     - the sample path to ``u_eq``, 31 nets to ``u_cpll`` and 30 to ``u_sync``
   * - ``u_cpll``
     - 447 to 618
     - 442 to 741
     - west of the centre
     - 62 nets to ``u_regs``, 51 to ``u_sync``, 33 to ``u_nco``, 31 to ``u_rot``
   * - ``u_agc``
     - 671 to 765
     - 280 to 605
     - west of the register hub
     - 38 nets to ``u_sync``, 32 to ``u_regs``, 30 to the gain pins, 21 to ``u_farrow``
   * - ``u_eq``
     - 906 to 1,562
     - 87 to 499
     - centre, south
     - the scripted columns
   * - ``u_sync``
     - 898 to 1,560
     - 200 to 790
     - centre, over the equalizer
     - 69 nets to ``u_regs``, 51 to ``u_cpll``, 49 to ``u_interp``, 38 to ``u_agc``, 31 to ``u_farrow``, 30 to ``u_eq`` and ``u_rot``
   * - ``u_trap``
     - 1,628 to 1,835
     - 57 to 355
     - south-east, east of the equalizer
     - 17 nets to ``u_eq`` and 19 to ``u_farrow``
   * - ``u_farrow``
     - 1,721 to 1,850
     - 525 to 881
     - east edge, on the video pins
     - video pins (37 nets), 31 to ``u_sync``, 25 to ``u_regs``, 21 to ``u_agc``
   * - ``u_interp``
     - 237 to 507
     - 752 to 1,040
     - west, below the reference memory
     - 49 nets to ``u_sync`` and 40 to ``u_trn``
   * - ``u_trn``
     - 734 to 1,718
     - 850 to 1,153
     - north, along the bank and store pins
     - SRAM pins on the south side of the SRAM row, 143 nets to ``u_regs``
   * - ``u_regs``
     - 801 to 923
     - 144 to 722
     - centre, a narrow column from the register port to the hub
     - the register bus hub: 143 nets to ``u_trn``, 92 to ``u_host``, 69 to ``u_sync``, 62 to ``u_cpll``, 32 to ``u_agc``, 25 to ``u_farrow``
   * - ``u_host``
     - 776 to 889
     - 19 to 650
     - south edge, above the register port pins, reaching north to ``u_regs``
     - register port pins and 92 nets to ``u_regs``

The sample path runs from the west edge through the south half to the equalizer and on to the east edge. The trainer spans the SRAM row. With fewer cells ``u_sync`` moved west onto the equalizer and ``u_agc`` to the west side of the register hub, and ``u_farrow`` north along the video pins above the traps. ``u_interp`` sits west of the trainer, so its 40 capture nets to ``u_trn`` and 49 nets from ``u_sync`` cross the die. The register bus spans the die from ``u_regs``. Every such wire starts and ends at a flop, and the routed design meets timing with them.

An earlier plan put ``u_sync`` and ``u_agc`` with the front end in the west, and ``u_regs`` with ``u_host`` on the south edge. Regions that forced them there cost up to 0.66 ns of placed slack and multiplied the global-route overflow by about twenty (record ``runs/clock_and_regions.rst``), so the plan follows the nets instead. The places move when the netlist changes, and the table gives those of release 2.0.

The equalizer's scripted columns start at (640, 400), which is 110 um north of the keep-out halo and 350 um east of it, and end below y = 545 with 16 taps, which is 490 um south of the SRAM row.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Ports
   * - West
     - Metal3
     - y 400 to 950
     - ``adc_data``, ``adc_valid``, ``agc_gain`` (23 pins)
   * - East
     - Metal3
     - y 350 to 1,000
     - ``bb_i``, ``bb_q``, ``bb_valid``, ``vid_*`` (44 pins)
   * - South
     - Metal2
     - x 300 and 310
     - ``clk_core``, ``rst_core_n``
   * - South
     - Metal2
     - x 330 to 1,750
     - ``host_*``, ``clk_host``, ``rst_host_n``, ``scan_*``, ``test_mode`` (98 pins)

``clk_core`` and its reset enter just east of the keep-out halo, because the PLL that drives them sits in the corner. The pin placer chose the other places inside their spans for release 1.2. Since release 2.0, which is a drop-in for release 1.2, the pin stage places every signal pin from a table of release 1.2's layers, shapes and places (``flow/pin_places.tcl``, written by ``scripts/pin_places.py`` from ``signoff/frame_1_2.def``), and the sign-off's frozen check compares pins, pin order, outline and SRAM places with that frame. Every port register is drawn to 12 um inside its pin before legalization, well within the 50 um allowed, and every port gets one buffer between its pin and the logic. Signals route on Metal2 to Metal5, and Metal1 carries only the cell pins and the rails.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Purpose
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78
     - cell supply
   * - TopMetal1
     - vertical straps, VSS and VDD 12 um apart
     - 6.0
     - 75
     - core straps and the block's supply pins
   * - Metal5
     - horizontal straps over each SRAM
     - 2.2
     - 20
     - cross the SRAM supply pins (VDD!, VDDARRAY!, VSS!) on Metal4

The rails join the TopMetal1 straps through via stacks at every crossing. Metal5 is used only over the SRAMs. Straps on Metal5 across the logic would run parallel to the rails and cut the via stacks of the rails beside them, and the grid builder finds no repair for those rails. VDDARRAY! is tied to VDD. Nothing is drawn on TopMetal2, which belongs to the chip, and no shape of the grid enters the keep-out.

The drop is analysed with feed points on the TopMetal1 straps every 150 um along each strap, where the chip's TopMetal2 straps will cross them, as listed under ``[power]`` in ``signoff/vif_demod.toml``. We estimate the drop for a current of 40 mA spread over the free core (1.7e-8 A/um\ :sup:`2`):

- A Metal1 rail (0.31 ohm/um) between two straps of its net 75 um apart carries 6.5e-8 A/um and drops 14 uV at its middle.
- A TopMetal1 strap (3.5 mohm/um) collects 75 um of core, 1.3e-6 A/um, and drops 13 uV between feed points 150 um apart.
- Each via stack from a rail to a strap carries 4.8 uA and drops about 0.15 mV at about 30 ohm.

The sum is under 0.2 mV, far below the limit of 2% of the supply (24 mV at 1.2 V). The estimate assumes the current of the plan. The sign-off run measures it.

Decoupling
----------

The workload of release 1.1 draws 46.1 mW at 1.2 V and 108 MHz (sign-off run of commit 0da5aed), which is 38.4 mA on average and 356 pC a cycle, the charge of about 300 pF switched through the full supply. Most of it is drawn soon after the clock edge: the clock tree and the flops take 39.2 of the 46.1 mW, and at the typical corner every path settles within 6 ns of the edge. We take a cycle's charge as drawn within its first 4 ns, while the chip's grid delivers only the mean current, since the package cannot follow a change within one cycle. The block's own capacitance then gives the charge above the mean, 356 pC x (1 - 4 / 9.26) = 202 pC.

The slow corner, at which the block is timed, lies 10% below the nominal supply. We give half of that to the regulator and the static drop of chip and block (the block's limit is 2%), and half, 60 mV, to the droop within a cycle. The block must hold its own share of that droop with its own capacitance, because the chip's capacitance elsewhere sits behind the resistance of its grid. Holding 202 pC to 60 mV takes 3.4 nF. The nets at rest give part of it, since each holds its level through one transistor. The extracted wires hold 438 pF at the typical corner (sign-off run of commit 0da5aed), and about half of that lies between a net and the opposite supply, so we count 0.2 nF for them and nothing for the SRAMs, whose views give no supply capacitance. The decap cells must then give 3.2 nF.

.. list-table::
   :header-rows: 1

   * - Cell
     - Size (um)
     - Capacitance, typical (fF)
     - Per area (fF/um\ :sup:`2`)
     - Slow and fast corners (fF)
   * - ``sg13g2_decap_8``
     - 3.36 x 3.78
     - 35.5
     - 2.79
     - 33.8, 36.9
   * - ``sg13g2_decap_4``
     - 1.92 x 3.78
     - 17.9
     - 2.47
     - 17.1, 18.6

The capacitances come from ``scripts/decap_cap.py``, which simulates the kit's transistor netlist of each cell in ngspice at each corner's models, supply and temperature. At 2.79 fF/um\ :sup:`2`, 3.2 nF would take 1.15 mm\ :sup:`2` of rows. At the frozen outline, after placement, the clock tree, repair and antenna diodes, the rows of release 1.2 held 1.001 mm\ :sup:`2` of free sites, so the block could not hold its whole share.

The route stage (``flow/decap.tcl``) inserts the cells after global routing and before detailed routing, so that the router sees them:

- A slot of eight sites is held by an unconnected placeholder in the first gap wide enough at or after every 80 um along each row. The slots keep room for the repair after routing. Dense stretches, such as the rows through the slice columns, have no such gap and get no slot for up to 665 um.
- The supply drop is analysed, and the cells go in where the drop is highest first, which is where the power density is highest. The stage asks for 3.0 nF, which exceeds the room, so every gap of four sites or more outside the slots is filled, and the order decides nothing at this size. The SRAM channels get decap too. The channels keep logic out so that the wires from the SRAM pins have room, and decap cells add no wires.
- Gaps of one to three sites get plain fill while the slots are still held, and then the placeholders are removed. The repair after routing fills beside its new buffers, and with only decap in the rows it stopped on a gap of three sites that no decap cell fits, so its round was undone and hold stayed at +0.046 ns instead of +0.071 ns on the flow's extraction (run record "Decoupling and spare cells").
- Plain fill closes the slots after routing.

The ECO stage takes all decap and fill out before it repairs, since with every unchanged cell locked a resized scan flop fits in no slot. Each decap cell then goes back to its old place unless a new or moved cell covers it, where the router already saw it, and plain fill closes the rest.

Release 1.2 held 70,500 decap cells with 2.23 nF, all that the rows could take with the repair room kept. With 0.2 nF of nets at rest its own droop was about 83 mV on the 1.3 workload, and the chip was asked for the remaining 0.94 nF.

Release 2.2 draws 27.92 mW on the same workload (whole sign-off run on the working build of commit 89bceca), which is 215 pC a cycle and 122 pC above the mean within the first 4 ns. Holding that to 60 mV takes 2.04 nF. The extracted wires hold 370 pF at the typical corner, of which we count half, so the decap cells must give 1.85 nF. The netlist, smaller since release 2.0, frees about a tenth of the rows, and the route stage fills them with decap as before. It places 77,917 decap cells (``reports/decap.rpt``), and all of them, with 2.53 nF, stay in the routed layout, 0.68 nF above the need, since the ECO stage finds nothing to repair. The block then holds 2.72 nF of its own, and its droop is about 45 mV (3.8%) on the workload, within the 60 mV aim with none asked of the chip. ``make droop-report`` derives this from the whole sign-off run's power and wire capacitance and the decap cells of the routed DEF (``scripts/droop_estimate.py``), and fails above 60 mV. On the layout of release 1.3 and its sign-off run it reads 81.6 mV and fails. The slots and plain fill keep 6.6% of the core free for repairs, against 7.1% in release 1.2.

Clock plan
----------

Each clock has one tree, built after placement with a buffer of strength 16 at the root and clusters of at most 8 sinks, because the library allows a fanout of 8 on every net. The clk_core tree serves the flops, the clock gates and the SRAM clock pins together, and the clk_host tree serves the register port. The tree builder gets a skew bound of 0.15 ns. Without it the builder stopped at the SRAM clock pins as early as at the clock gates, and the SRAMs were clocked 0.5 ns ahead of the flops. With it their clock pins lie inside the insertion-delay range of the flops at both corners. The SRAM read paths lose about as much setup slack, which they can spare. The port budgets are read again once the trees exist, and then count from the mean clock arrival at the registers.

Since release 2.0 most registers that load at a sample rate are gated, so the clk_core tree feeds 135 clock gates (40 in release 1.3), each with a subtree of its own. The placer puts each gate among its flops, since the gate's output net ties it to them, and the tree builder balances the gated branches against the free ones only coarsely. In the routed layout of release 2.2 (working build of commit 89bceca) the clk_core sinks arrive between 1.49 ns (a spare flop) and 1.90 ns at the slow corner (``make clock-report``). In the whole sign-off run on that build the register skew is 0.221 ns (0.123 ns in release 1.3) and the port register skew 0.122 ns (0.059 ns), both within the bounds of the sign-off's clocks check. The hold repair takes up the rest, and hold keeps +0.039 ns at the fast corner. A gate's clock pin lies earlier in the tree than its flops, so its enable has about 0.5 ns less than a data path. The enables are therefore register outputs or at most two gates behind one (design review row P5). Where a gated register has a nonzero reset value, its gate is held open while the core reset is asserted, so that a simulator in which the reset never falls still resets it (row P1). The clock tree stage writes the skew and the insertion delay of each clock to ``reports/cts_skew.rpt`` and ``reports/cts_latency.rpt``.

Reset distribution
------------------

The core reset is asserted and released through the two clk_core flops of ``u_core_reset``, passes the test-mode mux and one inverter, and reaches the 7,869 reset pins of the clk_core flops (the 86 spare flops among them) through a tree of its own. The placement stage builds it after global placement and the port registers, and before repair and the clock tree (``flow/reset_net.tcl``, ``flow/reset_tree.tcl``):

- Synthesis drives the reset pins from two parallel inverters. Their loads are joined on one inverter, and the path from the synchronizer to it is kept from timing-driven placement, which would buffer the flat net.
- The reset pins are cut into clusters of at most 8 by recursive bisection across the longer side of their bounding box. Each cluster gets a buffer at the centroid of its pins. The buffers are clustered again in the same way, level by level, until one root buffer remains.
- The synchronizer, the mux and the inverter stand beside the root buffer, near the centre of the core. Only the paths from the ``rst_core_n`` pin grow longer, and they keep the pin's bound of 9 ns.
- The tree's nets and buffers are marked dont_touch, so that repair leaves the tree as built.
- Clock gates that the reset holds open (see Clock plan) read it through logic. That logic stays on the inverter's net beside the tree, so that the tree drives reset pins and its own buffers alone. There are two such loads.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Cell
   * - 5 (root)
     - 1
     - sg13g2_buf_16
   * - 4
     - 2
     - sg13g2_buf_16
   * - 3
     - 16
     - sg13g2_buf_8
   * - 2
     - 123
     - sg13g2_buf_4
   * - 1
     - 984
     - sg13g2_buf_2

Every net of the tree drives at most 8 pins, and the synchronizer reaches each reset pin through 3 cells and 5 buffers. In the routed layout of release 2.2 (working build of commit 89bceca, ``make reset-report``) the insertion delay from the root buffer to the pins is 0.96 to 1.23 ns at the slow corner and 0.41 to 0.54 ns at the fast corner. The recovery slack is 6.48 ns (slow) and the removal slack 0.63 ns (fast). ``make reset-report`` fails when a net of the tree drives more than 8 pins, when a cell other than the tree's own lies inside it, or when a reset pin is off the tree. In shift mode the reset comes from the pin, past the synchronizer, and reaches the flops through the same tree.

Scan
----

After the floorplan every flop is rebuilt in place as its scan twin (``sg13g2_sdfrbp*``), with the scan enable on SCE. After a first global placement the flops are stitched into eight chains by location:

- Chains 0 to 6 hold the clk_core flops. The flops are sorted from west to east and cut into seven strips of equal count, so the chain lengths differ by one flop at most when they are stitched. Each chain runs north through the west half of its strip and back south through the east half, ending near its ports on the south edge.
- Chain 7 holds the clk_host flops.
- A synchronizer's first stage (``stage1_q``) is always followed by its own second stage, so that it drives one flop only and never ends a chain.

The scan outputs, tied low in the RTL, are cut from their tie cells and joined to the last flop of each chain. The scan enable gets a buffer tree from the placement repair. Shift mode times it from the budget of ``scan_en`` (integration notes, section Test), and on the working build of commit 89bceca ``make scan-enable-report`` gives setup +1.455 ns (slow) and hold +0.222 ns (fast) at the scan flops, and +1.812 and +0.308 ns at the clock gates.

Spare cells
-----------

A logic fix found after the masks are made should need new metal masks only. The placement stage (``flow/spares.tcl``) therefore puts clusters of spare cells on a regular grid over the core after the first global placement, before the scan chains are stitched.

Each cluster holds what a typical fix needs, and tie cells that hold its inputs:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held by
   * - ``sg13g2_inv_2``
     - 2
     - tie low
   * - ``sg13g2_nand2_2``
     - 2
     - tie high
   * - ``sg13g2_nor2_2``
     - 2
     - tie low
   * - ``sg13g2_xor2_1``
     - 1
     - tie low
   * - ``sg13g2_mux2_2``
     - 1
     - tie low
   * - ``sg13g2_buf_4``
     - 1
     - tie low
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - D tie low, clock, reset and scan connected
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2, 1
     - at most seven inputs each

A fix on a path of the worst setup slack (+0.85 ns at the slow corner in the sign-off run of release 1.2) may take a spare gate and two wires, one from the signal's driver to the cluster and one back to its load. We take ``sg13g2_mux2_2`` as the gate, 0.29 ns with a light load at the slow corner, which leaves 0.56 ns for the wires. A scan flop's output drives 5.0 ns/pF and the multiplexer 2.5 ns/pF. A signal wire has 0.194 fF/um at the slow corner (the platform's 0.173 fF/um and 12% more, as the ECO stage scales it) and 2.07 ohm/um. Each um of distance then costs 1.46 ps on the two wires, plus 4.0e-4 ps/um\ :sup:`2` times the length squared on their resistance, so 0.56 ns allows 350 um of wire. With routes 25% longer than the Manhattan distance, a register may lie 280 um from its nearest cluster. We take 240 um, which holds down to a worst slack of +0.76 ns, so that the grid keeps its reach if a later layout loses up to 90 ps. The weaker gates (``sg13g2_xor2_1`` at 9.3 ns/pF rising, ``sg13g2_nor2_2`` at 4.7 ns/pF rising) reach that far through the cluster's ``sg13g2_buf_4`` (0.15 ns, 1.2 ns/pF). With the XOR gate, for example, the pair takes 0.32 ns and the wires 1.19 ps/um, which allows 390 um of wire.

In a square grid of pitch p the farthest point lies p (Manhattan) from the nearest centre, so the pitch is at most 240 um, and the grid has 8 columns and 6 lines of 233 x 238 um over the core. Each cluster goes to the free place nearest the middle of its grid cell, searched within the cell, outside the keep-out, the SRAMs, their channels and the slice columns with a margin of 10 um. The grid cell of the keep-out and four cells under the SRAM row have no free place and get no cluster. That gives 43 clusters with 473 spare cells, 0.95% of the 49,693 logic cells of release 1.2, and 129 tie cells. The farthest register lies 234 um from its nearest cluster (``make check-routed``, release 1.2). Release 2.2 keeps the grid. Its 42,424 logic cells make the spares 1.1% of them, and its farthest register lies 235.7 um from a cluster (``make check-routed`` on the working build of commit 89bceca). Its worst setup slack is +0.692 ns (whole sign-off run on that build), below the +0.76 ns down to which 240 um holds. At that slack the multiplexer leaves 0.40 ns for the wires, which allows 257 um of wire, or about 205 um from the register to the cluster. A fix on one of the worst paths may therefore need a cluster nearer than the grid ensures.

The spare cells and ties are FIRM, and the gates, the ties and the tie nets are dont_touch, so that no later stage moves, sizes or removes them. The spare flops are not dont_touch, because the tree builder stops at a dont_touch flop. They join the clk_core tree, a scan chain and the core reset tree, whose leaves already drive 8 pins each, so a fix could not add one. A flop that a fix takes into use then already has its clock at the tree's mean arrival, its reset and its test, and no fix needs to rebuild a clock, reset or scan branch in metal. The cost is 86 clock and reset pins and 12 or 13 more flops in each core chain.

Slice placement
---------------

``scripts/slice_place.py`` places the equalizer's tap line, coefficient registers and lane accumulators before global placement, as FIRM cells. The tools place all other cells of the equalizer around them.

- Each bit has a column: I bits 0 to 13, then Q bits 0 to 13, from west to east, at a pitch of 17.76 um (the scan flop of 16.8 um and two sites).
- Along each column the registers of one vector follow in tap order. A vector is one lane's eight taps or one lane's eight coefficients, and two free rows separate the vectors for the lane multiplexers.
- The order of the vectors from south to north comes from the linear-ordering method of the reference on data-path synthesis by regularity extraction (section Schematic and floorplan editing). With eight vectors or fewer, every order is tried and the shortest total wire length wins. The cost counts the 224 wires from each lane's taps and coefficients to its multiplexers, the 28-bit shift from lane to lane and the coefficient writes from the store in the north, and only orders that keep the taps in tap order are allowed. With 16 taps the result is tap0, coef0, tap1, coef1, and with 24 taps tap0, coef0, tap1, coef1, tap2, coef2.
- Each lane's accumulators (``acc_i_q``, ``acc_q_q``) stand 260 um east of the slice block, beyond the lane multipliers, as four columns of 16 bits with bit 0 at the south end, level with the lane's taps.

The script writes ``slice_sites.tcl`` beside the databases and the order it chose to ``reports/slice_order.rpt``.

ECO stage
---------

Routing is followed by an ECO stage (``flow/eco.tcl``, database ``7_eco.odb``), and the final stage starts from its database. The stage extracts the routed layout with the kit's rules and reads one SPEF per corner, with the capacitance scaled to the sign-off corners (slow +12%, fast -12%). It reports setup and hold at both corners in functional mode and in shift mode, and the slew, capacitance and fanout limits, to ``reports/eco_before.rpt``. Shift mode is set by case analysis on the flow constraints, and so it is timed at the functional periods. A third report leaves ``scan_en`` and ``test_mode`` free, as the repair sees them, so that ``scan_en`` is timed from its budget.

- With no negative slack and no broken limit, the stage copies the routed database unchanged and says so in its log. This takes about 13 s.
- Otherwise it repairs the limits, then setup, then hold with the flow's margin of 0.05 ns. Unchanged cells are locked during legalization, so only new and resized cells move. The wires of every net whose pins changed or moved are removed, and those nets are routed again incrementally. Fill and the supply connections follow, and the stage reports again to ``reports/eco_after.rpt``. Repairing one removed hold buffer on a copy of the layout took 33 s and left no router violation. The stage does not hold the result to the utilization bound, which is left to ``make check-routed``.

On the layout of release 2.2 (working build of commit 89bceca) the stage finds nothing to fix and passes the routed database on unchanged. It reads setup +0.538 ns and hold +0.048 ns, where the whole sign-off run reads +0.692 and +0.039. The run record "ECO stage on the routed database" holds the first runs of the stage.

Checks
------

``scripts/check_floorplan.py`` holds a placed or routed DEF and the flow's settings to these rules, and fails on any miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Outline
     - 1,888 x 1,452 um
   * - Utilization
     - reported with and without the spare cells, counted as above, and not bounded, since the outline is frozen
   * - Keep-out
     - no cell, pin or supply wire inside (0, 0) to (290, 290)
   * - Pin sides
     - each port on its edge and layer as in the pin table, ``clk_core`` and ``rst_core_n`` between x = 290 and 350, supply pins on TopMetal1
   * - Macro orientation
     - the four SRAMs at R0 on the north edge, in order, with channels of at least 40 um
   * - Scan chains
     - eight chains from ``scan_in[n]`` to ``scan_out[n]`` through every scan flop, chains 0 to 6 within 5% of each other, no plain flop, no chain ending on or branching from a first synchronizer stage
   * - Routing layers
     - signal wires on Metal1 to Metal5 only, supply wires up to TopMetal1, and no flow setting above Metal5
   * - Slice placement
     - every scripted register within one row (3.78 um) of its site
   * - Spare cells
     - 43 complete clusters, every input of a spare cell on a tie cell of its own cluster with at most seven loads, the spare flops on the clk_core, scan enable and reset trees, and every register within 240 um (Manhattan) of the middle of its nearest cluster

``make check`` runs it on the placed design, and ``make check-routed`` on the final one. The sign-off's frozen check compares the outline, pins, pin order and SRAM places of the routed layout with the frame of release 1.2 (``signoff/frame_1_2.def``), and ``make droop-report`` holds the own droop to 60 mV (see Decoupling).
