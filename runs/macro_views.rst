Hand-off views read as a macro
==============================

We rebuilt the hand-off views from the final database of the frozen layout (built from commit eef5c5e and unchanged since) and read the abstract and the slow Liberty into a fresh session of the router, as the chip will. The small top in ``tests/cases/macro_top.v`` clocks a register into ``adc_data[0]`` and takes ``agc_gain[0]`` into another register. ``make macro-check`` (commit 271bd04 for the timing, and 6ae7d9b for the grid and routing part, 4 threads) runs it.

Cause
-----

The first reading of the old views gave insertion delays and port arcs well short of the sign-off's timing of the same layout. The views session extracted the wires and wrote the SPEF, but never read the SPEF back, so the timer wrote the Liberty from a layout without wires. ``make clock-report`` had the same fault. The session also used the flow constraints, whose ``sg13g2_buf_2`` driver on the clock pins goes into every arc of the model. Both SPEF files were one extraction under two names, with no corner scaling.

The abstract left 15% (Metal2) to 45% (Metal5) of the routing layers open over the logic, between the grown shapes of the block's own wires, and left TopMetal1 open between the supply straps. A chip router could have routed there. The timing netlist held 332,905 fill cells. The mode constraints called a procedure of the sign-off kit, which the chip does not have.

Fix
---

- ``flow/parasitics.tcl`` extracts the wires, writes the SPEF with the capacitance scaled by 1.12 (slow) or 0.88 (fast), as the sign-off times the corners, and reads it back. The views and the clock report use it.
- The timing views are written from ``constraints/views.sdc``, which has the clocks, the derates and the exceptions, but no driver, load or uncertainty, in one session a corner.
- ``flow/abstract.tcl`` covers Metal1 to Metal5 over the whole block outside the keep-out, 1 um inside the die edge, and covers TopMetal1 between the straps with the layer's spacing kept to each strap. It writes the abstract without growing shapes, so the gaps over the straps stay open.
- The timing netlist leaves out the fill cells, and ``vif_demod_power.v`` keeps every cell with its supply pins for the chip's LVS.
- ``scripts/chip_sdc.py`` writes the constraints of each mode for each corner at the block's pins, from the mean clock arrival that each views session measures.

Results
-------

::

   abstract vif_demod: 1888.0 x 1452.0 um, 169 pins, supply pins on TopMetal1
   unbalanced (top registers clocked 0 ns after the pin)
     adc_data setup slack 9.374 ns
     adc_data hold slack -0.755 ns
   balanced (top registers clocked 1.415 ns after the pin)
     adc_data setup slack 7.959 ns
     adc_data hold slack 0.660 ns
     agc_gain setup slack 7.211 ns
     agc_gain hold slack 1.427 ns

   VDD: 227 vias onto the block's straps, 6 chip grid shapes in the keep-out
   VSS: 227 vias onto the block's straps, 6 chip grid shapes in the keep-out
   routing: adc_data[0], agc_gain[0], clk and rst_n routed to the block's pins, 0 violations

With the top registers clocked straight from the pin, the chip sees the block's registers 1.4 ns later than its own, and the ADC path misses hold by 0.755 ns. Balanced to the insertion delay that the view gives, both paths meet setup and hold. The old views are shown with the same small top, from the old script run on the same database.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Old views (b9700c1)
     - New views (271bd04)
     - Block's own timing
   * - ``clk_core`` insertion in the Liberty, at zero input slew (ns)
     - 0.934 to 1.197
     - 1.337 to 1.525
     - 1.350 to 1.689 (clock report, with the pin's driver)
   * - ``adc_data[0]`` setup and hold arcs (ns)
     - -0.281, 0.536
     - -0.654, 0.947
     -
   * - ``clk_core`` to ``agc_gain[0]`` at about 2 fF (ns)
     - 1.493
     - 2.953
     - 3.125 at 20 fF
   * - ``adc_data[0]`` setup and hold slack, balanced (ns)
     - 7.593, 1.062
     - 7.959, 0.660
     - 7.874, 0.574
   * - Abstract, Metal2 covered outside the keep-out
     - 85%
     - 100%
     -
   * - Timing netlist
     - 19.5 MB, with fill
     - 8.1 MB, without fill
     -

The block's own column converts its sign-off port slack (``signoff run --only slack,electrical``, same layout: adc_data[0] setup 4.413 ns with a budget of 3.7 ns, hold 0.333 ns, agc_gain[0] output setup 2.649 ns with 4.6 ns) to the small top's register, whose path takes 0.239 ns of the input budget. The model is 85 ps more generous on both setup and hold. The sign-off counts the budget from the late (setup) and the early (hold) arrival of the register nearest the mean, where the check here counts from the mean itself, and it adds the driver of the input pin.

The chip constraints were read back onto the block in a session of their own, at the corner of each file, and give port slack within 0.3 ns of the block's own constraints, from 0.02 ns less (host outputs, hold) to 0.29 ns more (agc_gain, setup). Most of the difference is the driver and the 20 fF load that they leave out. The worst were adc_data setup 4.348 ns against 4.164 ns (func, slow) and video hold 0.107 ns against 0.091 ns (func, fast).

The second part places the block at (400, 300) um in a chip of 2,400 x 2,000 um, builds a chip grid with TopMetal1 and TopMetal2 straps and a macro grid that joins TopMetal2 to the block's TopMetal1 pins, and routes the top's nets. The chip's TopMetal2 straps at a pitch of 150 um land on every one of the block's straps with 227 vias a net (25 straps of 6 um and one of 3 um). The chip's own TopMetal1 straps run into the keep-out and stop at its edge, and the signal nets reach the block's pins on the west and south edges with no routing violation.

Taking ``adc_data[0]`` out of a copy of the abstract made the check stop with ``ports without a pin in the abstract: {adc_data[0]}``. Taking the ``VDD`` pin out made it stop with ``the abstract has no VDD pin``, and moving the ``VDD`` pin to Metal5 stopped the grid builder (PDN-0006).

Not checked
-----------

- The fast Liberty was not read into the small top. Its clock tree paths (0.559 to 0.642 ns at zero slew) differ from the slow ones, so it was written apart.
- Only four signal pins were routed to. The abstract writer puts an obstruction on every signal pin's own wire and on each TopMetal1 strap under its pin shape, as it did before, and the router reached the pins despite it.
- The chip grid was built, but no drop was analysed at chip level.
- The GDS was not read by a chip-level DRC or LVS run. Its top cell is ``vif_demod``, and it holds the 167 signal labels on Metal2 and Metal3 and the two supply labels on TopMetal1.
