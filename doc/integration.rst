===============================
vif_demod integration notes
===============================

vif_demod is the IF demodulator of the TV tuner-demodulator chip, hardened flat on IHP SG13G2 as one hard block. It takes the ADC samples on its west edge, drives the IF amplifier gain back out on the same edge, and delivers equalized baseband and line-locked video on its east edge. The host reaches its registers and its four SRAMs through a request and acknowledge port on the south edge. The video PLL of the chip sits in a keep-out in the south-west corner of the block and clocks both the block and the ADC. At 16 taps synthesis gives 46,907 cells, 7,532 of them flops (Sizes section of the specification, from ``make synth``).

These notes give what the chip needs in order to place, supply, clock and time the block. The behaviour at the ports and the register map are in the interface document, and the structure behind them in the specification.

Hand-off views
==============

Every view is built from the checkout by make and collected in ``build/flow/views/`` (``FLOW_DIR`` moves the build folder). ``make views`` runs the whole flow as far as it is needed, from synthesis through the final database and the GDS, and then writes the timing views once for each corner. Nothing in the views is edited by hand.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File
     - Source
   * - Layout
     - ``vif_demod.gds``
     - ``make gds``. ``scripts/def_to_gds.py`` merges the final DEF with the GDS of the standard cells and the SRAMs, so the layout is complete.
   * - Abstract
     - ``vif_demod.lef``
     - ``flow/views.tcl``, from the final database
   * - Timing, slow
     - ``vif_demod_slow.lib``
     - ``flow/views.tcl``, library ``vif_demod_slow``, 1.08 V and 125 C
   * - Timing, fast
     - ``vif_demod_fast.lib``
     - ``flow/views.tcl``, library ``vif_demod_fast``, 1.32 V and -40 C. The SRAM models of this corner are characterized at -55 C.
   * - Netlist
     - ``vif_demod.v``
     - ``flow/views.tcl``, the final netlist with scan chains, clock trees and repair buffers
   * - Parasitics
     - ``vif_demod_slow.spef``, ``vif_demod_fast.spef``
     - ``flow/views.tcl``, extracted from the final database for each corner
   * - Constraints, functional mode
     - ``func.sdc``
     - copy of ``constraints/func.sdc``
   * - Constraints, shift mode
     - ``shift.sdc``
     - copy of ``constraints/shift.sdc``
   * - Interface constraints
     - ``interface.sdc``
     - copy of ``constraints/interface.sdc``, read by both mode files
   * - Slice placement
     - ``slice_place.py``
     - copy of ``scripts/slice_place.py``

Each timing view is written in a session that loads one corner alone, with propagated clocks and the extracted parasitics. The netlist and the abstract come from the slow session. The mode files read ``interface.sdc`` from their own folder, so the three files must stay together.

The other targets that matter for hand-off are these:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Result
   * - ``make`` (``all``)
     - the GDS and the views
   * - ``make gds``
     - ``build/flow/vif_demod.gds`` from the final database
   * - ``make final``
     - the routed and filled database ``build/flow/8_final.odb``, with its DEF and netlist
   * - ``make check-routed``
     - the floorplan and scan rules on the final DEF, including the displacement of every scripted register from its site
   * - ``make timing-modes``
     - the placed design timed under ``func.sdc`` and under ``shift.sdc``
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make scan-shift``
     - a shift simulation of every chain in the final netlist

``make signoff`` rebuilds the layout, runs the sign-off command (``signoff run signoff/vif_demod.toml``), which reads the synthesized netlist, the final DEF and the GDS from the build folder, and then the project's own checks. ``tools/README.rst`` lists the tools behind each step.

The slice-placement script is needed only where the block is implemented again. It reads the DEF of the floorplanned design with its power grid (``--def``) and the cell LEF (``--lef``), and writes the site of every tap, coefficient and accumulator register of the equalizer as a Tcl file (``--out``), which the placement stage sources before global placement, together with the order it chose (``--report``). The Slice placement section of the specification gives the rules.

Outline and pins
================

The die is 1,888 x 1,452 um, with the origin at its south-west corner. The block is placed at R0 so that the pin edges below face the ADC, the video path and the host. The pins are placed by the pin placer inside the spans of the table, except for ``clk_core`` and ``rst_core_n``, whose positions are fixed. The exact position of every pin is in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 58

   * - Edge
     - Layer
     - Span (um)
     - Ports
   * - West
     - Metal3
     - y 400 to 950
     - ``adc_data[11:0]``, ``adc_valid``, ``agc_gain[9:0]`` (23 pins)
   * - East
     - Metal3
     - y 350 to 1,000
     - ``bb_i[13:0]``, ``bb_q[13:0]``, ``bb_valid``, ``vid_data[11:0]``, ``vid_valid``, ``vid_hs``, ``vid_vs`` (44 pins)
   * - South
     - Metal2
     - x 300
     - ``clk_core``
   * - South
     - Metal2
     - x 310
     - ``rst_core_n``
   * - South
     - Metal2
     - x 330 to 1,750
     - ``host_*``, ``clk_host``, ``rst_host_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (98 pins)
   * - Over the core
     - TopMetal1
     - vertical straps
     - ``VDD``, ``VSS``

``clk_core`` and ``rst_core_n`` enter on the south edge just east of the keep-out halo, because the PLL that drives them sits in the corner. The floorplan check holds both between x = 290 and 350 um. Every sample and host input goes through one buffer into a port register, and every sample and host output is driven from a port register through one buffer, so the paths behind a pin are short and fixed.

PLL keep-out
------------

The square from (0, 0) to (280, 280) um belongs to the video PLL. Its halo of 10 um takes the keep-out to (290, 290). The block puts nothing there on any layer. The floorplan places a hard placement blockage and a routing blockage on every metal and via layer over the whole square and removes the rows that enter it, and the power grid is built after the blockages. The chip places the PLL inside this square and connects it to ``clk_core`` and ``rst_core_n`` on the south edge, 10 and 20 um east of the halo.

Routing layers
--------------

Signals of the block use Metal1 to Metal5. Metal1 carries only the cell pins and the rails, and the router is held to Metal2 to Metal5. The block's grid uses Metal5 (over the SRAMs only) and TopMetal1. TopMetal2 carries no shape of the block and is left to the chip, which can route it over the whole outline.

Power
=====

The supply pins are the TopMetal1 straps of the core grid. They run north to south at a pitch of 75 um, 6 um wide, as pairs of VSS and VDD 12 um apart (centre to centre). The straps west of x = 290 um stop at the halo. The Metal1 rails of the cells join them through via stacks at every crossing, and Metal5 straps over each SRAM join the macro supply pins on Metal4 to the same TopMetal1 straps. The SRAM array supply (``VDDARRAY!``) is tied to VDD inside the block, so the block has one supply and one ground.

The chip supplies the block from horizontal TopMetal2 straps at a pitch of 150 um. Each chip strap must be joined by vias to every TopMetal1 strap of its own net that it crosses. The drop analysis of the block takes a feed point on every TopMetal1 strap at y = 75, 225, 375 and so on up to 1,425 um, on both nets (``[power]`` in ``signoff/vif_demod.toml``). The chip's VDD and VSS straps should therefore cross near these heights. Sparser straps, or crossings left without vias, leave the block with a larger drop than the sign-off run measured.

The static IR drop of the block is limited to 2% of the supply on each rail (24 mV at 1.2 V), counted from the feed points down to the cell rails. In the chip the drops of the chip grid and of the block grid add at every cell, so the limit is shared out between the two levels. The chip must keep the drop from its supply pads to the TopMetal2 crossings within its own share, so that the two together stay inside the limit of the chip. The measured figure comes from the IR check of the sign-off run (0.03% in the run recorded as ``runs/signoff_2.rst``), and the README's table gives it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Frequency
     - Period
     - Source and use
   * - ``clk_core``
     - 108 MHz
     - 9.259 ns
     - The chip's video PLL, which also clocks the ADC. Runs the sample path, the registers and the SRAMs.
   * - ``clk_host``
     - 50 MHz
     - 20.0 ns
     - The host. Runs the register port and is asynchronous to ``clk_core``.

The block was closed with a setup uncertainty of 0.3 ns on ``clk_core`` and 0.6 ns on ``clk_host``, and with 50 ps of hold uncertainty on both. Jitter of the PLL beyond these figures must be covered at chip level. Each clock has one tree inside the block, rooted at its pin. Every crossing between the two clocks is synchronized inside the block, so the chip needs no synchronizer at any port. ``clk_host`` may have any phase to ``clk_core`` and any period up to 40 ns, which is the limit that the read-data margin of the register port allows (Register port section of the specification). The host must keep to the four-phase protocol of the interface document.

Both resets are active low, and each domain can be reset alone.

- ``rst_core_n`` is taken through two ``clk_core`` flops for assertion as well as release, so that no register, and above all no SRAM enable, changes between clock edges. ``clk_core`` must therefore run while the pin is low, and a low that spans no rising edge of ``clk_core`` is not seen.
- ``rst_host_n`` resets the host domain at once and is released through two ``clk_host`` flops. The host domain leaves reset at the second ``clk_host`` edge after the pin rises.

A core reset alone returns every core register to its reset value. ``bb_*`` and ``vid_*`` go to zero and ``agc_gain`` to 512, so the IF amplifier sees mid-scale gain. The SRAM contents, the window select and the pointer are kept. ``adc_valid`` is ignored during the reset. A host request made during the reset waits and is served after release, and an access in flight is either acknowledged with its data or performed again after release with the same result. The first access after a core reset can wait up to six more ``clk_core`` cycles.

A host reset alone clears ``host_ack``, ``host_rdata``, ``host_irq``, the window select and the pointer. A transfer in progress is dropped without acknowledge, and a request raised in the first ``clk_host`` cycle after release is served normally. The core keeps running, so samples, training and the core registers are not affected.

Modes and scan
==============

The block has two modes, each with its own constraint file. ``scan_en`` and ``test_mode`` are fixed by case analysis in each.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 16 16 16

   * - Mode
     - File
     - ``scan_en``
     - ``test_mode``
     - ``clk_core``
     - ``clk_host``
     - Scan port budget
   * - func
     - ``func.sdc``
     - 0
     - 0
     - 9.259 ns
     - 20.0 ns
     - 4.0 ns
   * - shift
     - ``shift.sdc``
     - 1
     - 1
     - 40.0 ns
     - 40.0 ns
     - 10.0 ns

In the functional mode both test inputs must be held low. A high ``scan_en`` selects the scan data of every flop and opens every clock gate. A high ``test_mode`` takes each reset pin straight to its domain, past the synchronizer. Both inputs are static for a whole test.

Every flop is a scan flop, and the layout flow stitches them into eight chains by location. The chains run from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``clk_core``
     - The ``clk_core`` flops, cut into seven strips of equal count from west to east. Each chain ends near its ports on the south edge.
   * - 7
     - ``clk_host``
     - The ``clk_host`` flops

``scan_out`` is tied low in the RTL and joined to the chains only in the layout, so a chip-level scan simulation or pattern run needs the final netlist. The ports of chain 7 are timed on ``clk_host``, the others on ``clk_core``.

Port budgets
============

The budgets below are those of ``interface.sdc``, which both mode files read. In shift mode the functional ports keep their functional budgets, and in the functional mode the scan ports keep 4.0 ns, so every port is timed in both modes.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 10 10 18

   * - Ports
     - Clock
     - Dir
     - Min (ns)
     - Max (ns)
     - Driver or load
   * - ``adc_data``, ``adc_valid``
     - ``clk_core``
     - in
     - 0.0
     - 3.7
     - ``sg13g2_buf_2``
   * - ``agc_gain``
     - ``clk_core``
     - out
     - 0.0
     - 4.6
     - 20 fF
   * - ``bb_i``, ``bb_q``, ``bb_valid``, ``vid_data``, ``vid_valid``, ``vid_hs``, ``vid_vs``
     - ``clk_core``
     - out
     - 0.0
     - 4.2
     - 20 fF
   * - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``
     - ``clk_host``
     - in
     - 0.0
     - 10.0
     - ``sg13g2_buf_2``
   * - ``host_ack``, ``host_rdata``, ``host_irq``
     - ``clk_host``
     - out
     - 0.0
     - 10.0
     - 20 fF
   * - ``scan_in[6:0]``
     - ``clk_core``
     - in
     - 0.0
     - 4.0 (func), 10.0 (shift)
     - ``sg13g2_buf_2``
   * - ``scan_out[6:0]``
     - ``clk_core``
     - out
     - 0.0
     - 4.0 (func), 10.0 (shift)
     - 20 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_host``
     - in, out
     - 0.0
     - 4.0 (func), 10.0 (shift)
     - as above

Every budget counts from the mean arrival of its clock at the block's registers, not from the clock pin. ``interface.sdc`` gets that reference from ``at_mean_arrival`` in the sign-off kit (``/opt/signoff/sdc.tcl``). Before the clock tree exists the procedure returns the clock alone, so the budgets count from the ideal edge. Once the tree is built it adds the register whose clock arrival lies nearest the mean as the reference pin. An input delay of 3.7 ns thus means that ADC data must reach the pin within 3.7 ns after ``clk_core`` reaches the block's registers, and the block keeps the remaining 5.56 ns less its uncertainty for the path from the pin to its port register. The Liberty views carry the pin timing of the block with its own clock trees included.

The resets have no budget against a clock edge. Each is bounded to 9.0 ns from its pin to every register it reaches, and has no hold check. Paths between the two clocks are bounded to 9.0 ns in the same way and have no hold check, because a synchronizer or a held handshake field ends each of them.

The chip must provide the following:

- ``clk_core`` at 9.259 ns from the video PLL on the pin at x = 300 um, and ``clk_host`` at 20.0 ns. Both clocks run at 40 ns in shift mode.
- ADC data and ``adc_valid`` at the pin within 3.7 ns after the mean ``clk_core`` arrival at the block's registers, and not before that arrival. ``adc_valid`` is high every second cycle.
- Receivers behind ``agc_gain`` that need at most 4.6 ns, and behind the baseband and video outputs at most 4.2 ns, setup time included. The outputs change no earlier than the mean clock arrival, so the chip covers the hold time of its receivers with its own wires and skew.
- Host inputs within 10.0 ns of the mean ``clk_host`` arrival, and host receivers that need at most 10.0 ns.
- A driver at least as strong as ``sg13g2_buf_2`` at every input pin, and at most 20 fF on every output pin. A longer chip wire needs a buffer near the pin.
- ``scan_en`` and ``test_mode`` low in functional operation.
- TopMetal2 supply straps at 150 um pitch with vias to every TopMetal1 strap they cross, and a chip drop that leaves the block its 2% share.
- The PLL inside the keep-out. Elsewhere over the block the chip routes on TopMetal2 only.

Known limits and open items
===========================

Misses of the sign-off run stand in ``signoff/pending`` with their figures, and the README's table gives the measured results against the targets. The block has these open items:

- Field averaging assumes that the captures of one average are taken at the same line phase. The ADC clock is not line-locked, and the fix is not built yet (finding R2). The run with a fractional line length that would check it is planned but not written.
- In the model check over 40 fields (``model/gen_cases.py --settle``) the gain settles, but the main tap of the equalizer only stays bounded. Over 100 fields it drifts down by about 9%, so its settling is not shown (finding F2 and the Test cases section of the specification).
- The extra DRC rules of the kit are not run on this block, because they did not finish in 90 minutes on this die. The main rules run as at a release.
- The eight-cycle hold of the register port after a core reset guards a timing margin that a zero-delay simulation does not have, and no bench shows it.
- ``interface.sdc`` reads ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. A chip flow that reads the handed-over constraints needs that file or a procedure of the same name.
- No unit is fenced, so the sync, AGC and register units do not sit in the regions of the floorplan plan. Trials of regions that put them there cost setup slack and routing room (``runs/clock_and_regions.rst``).
