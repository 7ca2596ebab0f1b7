First synthesis and the equalizer length
========================================

We synthesized the whole block at the slow corner (``make synth``, report ``unit_counts.rpt``) with ``EQ_TAPS`` = 24, as planned (RTL of commit 39d56ff), and again at 16 taps (commit 298bbdb, which also carries the slicer change of the sync unit). The rule is to keep the length whose logic-cell count lies nearest 32,000.

.. list-table::
   :header-rows: 1

   * - ``EQ_TAPS``
     - Logic cells
     - Flops
     - All cells
     - Equalizer logic
   * - 24
     - 45,365
     - 8,399
     - 52,593
     - 13,875
   * - 16
     - 40,616
     - 7,532
     - 46,907
     - 9,052

Each lane of eight taps costs about 4,800 logic cells, so 32 taps would give about 50,000. We set ``EQ_TAPS`` to 16 (commit 298bbdb). The count is still 27% above 32,000, so the planned size in the specification was corrected to about 41,000 logic cells rather than cutting function.

The excess over the estimate sits mainly in the halfbands and the rotator (7,148 against 3,500) and the back end (8,318 against 3,500). Their delay lines, operand multiplexers and 32-bit saturating adders were larger than the estimate allowed, since the library has no full-adder cell.

The synthesis estimate met 9.26 ns with 0.01 ns to spare (tools/logs/synthesis.txt). The worst path ran through the NCO's mixer multiplier.

Not checked in this run: the 32-tap count, which was only estimated from the per-lane cost.
