Equalizer
=========

The equalizer (``u_eq``, module ``vif_eq``) is the complex FIR filter that turns the carrier-locked baseband x into the equalized baseband y:

.. math::

   y_n = \sum_{k=0}^{T-1} c_k \, x_{n-k}

T is the parameter ``EQ_TAPS`` (16, 24 or 32). The filter is built from T / 8 lanes. Lane l holds taps 8l to 8l + 7 and three 14x15 multipliers, and works through its eight taps one per cycle in the 8-cycle frame that follows each x sample. The lanes run in parallel, so the equalizer yields one y for every x, which is one y per 8 cycles at the full sample rate.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_i``
     - in
     - 1
     - Core clock
   * - ``rst_ni``
     - in
     - 1
     - Core reset, active low, synchronized
   * - ``scan_en_i``
     - in
     - 1
     - Test enable of every clock gate in the unit
   * - ``x_valid_i``
     - in
     - 1
     - Strobe of one x sample, at least 8 cycles after the previous one
   * - ``x_i``, ``x_q``
     - in
     - 14
     - x, real and imaginary part
   * - ``coef_we_i``
     - in
     - 1
     - Coefficient write strobe
   * - ``coef_tap_i``
     - in
     - 5
     - Tap to write. A tap number of T or more writes nothing.
   * - ``coef_i_i``, ``coef_q_i``
     - in
     - 14
     - Coefficient, real and imaginary part, 12 fraction bits
   * - ``y_valid_o``
     - out
     - 1
     - Strobe of one y sample
   * - ``y_i_o``, ``y_q_o``
     - out
     - 14
     - y, real and imaginary part, held until the next strobe
   * - ``frame_cycle_o``
     - out
     - 3
     - Frame cycle j, held at 7 between frames

Every output is driven by a flop. ``x_i`` and ``x_q`` go straight into tap 0 of the tap line, and the coefficient inputs go straight into the coefficient registers.

Arithmetic
----------

All values are two's complement. For each tap the lane forms the complex product in full, with no rounding:

.. math::

   p_I = c_I x_I - c_Q x_Q, \qquad p_Q = c_I x_Q + c_Q x_I

The lane uses three multipliers instead of four. It forms three 15-bit sums in the select stage, sign-extending every operand, and one product is shared by both rails:

.. math::

   p_I = c_I (x_I + x_Q) - x_Q (c_I + c_Q), \qquad p_Q = c_I (x_I + x_Q) + x_I (c_Q - c_I)

Each of the three products, and each true sum, is at most 2\ :sup:`27` in magnitude, so the 29-bit two's complement results are exact and equal to the four-product form for every input. The lane accumulates its eight products in 32 bits, starting from tap 8l. The lane sums are then added in a tree of 32-bit saturating adds, one level per pipeline stage. With 16 taps the tree is a single add of lanes 0 and 1. With 24 and 32 taps the pair level adds lanes 0 and 1 and lanes 2 and 3, or passes lane 2 on unchanged when there is no lane 3, and the total level adds the two pair sums. The tree output is rounded half up by 12 bits and saturated to 14 bits, which gives y.

Every accumulator in the design saturates. In this unit a product is at most 2\ :sup:`27` in magnitude, so a lane sum is at most 2\ :sup:`30` and the lane accumulator never reaches its limits. It is therefore built as a plain 32-bit adder. The model still saturates at that point, where the operation never changes a value. The tree adds do reach their limits. Two lanes of the largest positive ``p_Q`` sum to exactly 2\ :sup:`31`, and three or four lanes exceed the range in both directions.

Rounding uses only bits 31 to 11 of the tree output, so the total register keeps those 21 bits.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Point
     - Width
     - Rule
   * - Product sum (``combine_*``)
     - 29
     - Exact
   * - Lane accumulator (``acc_*``)
     - 32
     - Saturating, never reached
   * - Pair add (``pair_*``, 24 and 32 taps)
     - 32
     - Saturating
   * - Total add (``total_*``)
     - 32
     - Saturating, bits 31 to 11 kept
   * - Output (``y_*``)
     - 14
     - Round half up by 12 bits, then saturate

A coefficient of 4096 is unity gain, so a unit impulse of 4096 in x reproduces the coefficients in y, tap by tap.

Frame and pipeline
------------------

An ``x_valid_i`` in cycle c0 shifts x into tap 0 at the end of c0, and every other tap takes the value of the tap before it. During the frame of sample n, tap k therefore holds x\ :sub:`n-k`. The frame cycles j = 0 to 7 are the cycles c0 + 1 to c0 + 8. In frame cycle j, lane l selects the sample and coefficient of tap 8l + j through an 8-to-1 multiplexer. The stages of one tap follow each other cycle by cycle:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Cycle
     - Stage
     - Registers loaded at the end of the cycle
   * - c0
     - Shift
     - ``tap_i_q``, ``tap_q_q``
   * - c0 + 1 + j
     - Select
     - ``operand_x_i_q``, ``operand_x_q_q``, ``operand_coef_i_q``, ``operand_x_sum_q``, ``operand_coef_sum_q``, ``operand_coef_difference_q``
   * - c0 + 2 + j
     - Multiply and combine
     - ``combine_i_q``, ``combine_q_q``
   * - c0 + 3 + j
     - Accumulate
     - ``acc_i_q``, ``acc_q_q`` (loaded rather than added at j = 0)
   * - c0 + 11
     - Pair add (24 and 32 taps)
     - ``pair_i_q``, ``pair_q_q``
   * - c0 + 11 or c0 + 12
     - Total add
     - ``total_i_q``, ``total_q_q``
   * - c0 + 13 or c0 + 14
     - Round
     - ``y_i_q``, ``y_q_q``

The lane sums are complete in cycle c0 + 11, the cycle in which the next frame's first product is being accumulated, so the first tree level takes them directly from the accumulators. The total is loaded one cycle before the round stage needs it. It holds for at least 8 cycles, because the lane sums are complete at most once per frame, so the round stage reads it one cycle later through ``total_late_q``. ``y_valid_o`` is asserted in the cycle after the round stage, together with the new y.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``EQ_TAPS``
     - Latency from ``x_valid_i`` to ``y_valid_o``
   * - 16
     - 14 cycles
   * - 24, 32
     - 15 cycles

The frame counter ``frame_cycle_q`` is cleared by ``x_valid_i``, counts up to 7 and stays there until the next ``x_valid_i``. It drives the multiplexer selects and ``frame_cycle_o``, and is 7 after reset.

With ``x_valid_i`` exactly every 8 cycles, the last frame cycle of one frame is the shift cycle of the next, the frames follow each other without a gap, and ``y_valid_o`` is asserted exactly every 8 cycles. Longer gaps are allowed and leave the pipeline idle. An ``x_valid_i`` less than 8 cycles after the previous one cuts the frame in progress short, and the y of that frame is not defined. The sample chain never produces one.

Coefficient writes
------------------

A write (``coef_we_i`` asserted) loads tap ``coef_tap_i`` at the end of its cycle. Lane k div 8 reads the coefficient of tap k only in frame cycle k mod 8, so the y that first uses a written value follows from the cycle of the write. For a write d cycles after the ``x_valid_i`` of sample n, and before the next ``x_valid_i``:

- If d is at most k mod 8, the new value is used from y\ :sub:`n` on.
- Otherwise it is used from y\ :sub:`n+1` on.

A write in the cycle of an ``x_valid_i`` counts as d = 0 for that sample.

A load burst writes every tap on consecutive cycles from frame cycle 0 of sample n, so tap k is written in frame cycle k mod 8 of the frame of sample n + k div 8. Each tap is written in the very cycle in which its lane reads it, and the lane still reads the old value. Lane l thus computes y\ :sub:`n+l` with its old taps and switches to the new ones from y\ :sub:`n+l+1`. With 24 taps the outputs around a burst that starts in the frame of sample n are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Output
     - Lane 0
     - Lane 1
     - Lane 2
   * - y\ :sub:`n`
     - old
     - old
     - old
   * - y\ :sub:`n+1`
     - new
     - old
     - old
   * - y\ :sub:`n+2`
     - new
     - new
     - old
   * - y\ :sub:`n+3`
     - new
     - new
     - new

The two mixed outputs are well defined, and the model computes them exactly. The coefficient store's load rule fixes n relative to the field start.

Reset and clock gating
----------------------

Reset clears every register of the unit. The taps and coefficients are 0, so y is 0 until a set is loaded. After reset ``y_valid_o`` is low, ``y_i_o`` and ``y_q_o`` are 0 and ``frame_cycle_o`` is 7. A reset in mid-stream drops the frames in flight, and no ``y_valid_o`` follows for an x sample whose y had not left the unit. Inputs in the cycles in which ``rst_ni`` is low are lost, and an ``x_valid_i`` or a write in the first cycle after it is taken.

The tap line and the coefficient registers load only through clock gates, and so do the accumulators and the stages that run once per frame. The test enable of every gate is ``scan_en_i``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Gate
     - Enable
     - Registers
   * - ``u_cg_taps``
     - ``x_valid_i``
     - Tap line
   * - ``g_coef[k].u_cg_coef``
     - ``coef_we_i`` with ``coef_tap_i`` = k
     - Coefficient k
   * - ``g_lane[l].u_lane.u_cg_acc``
     - Accumulate stage busy
     - Lane accumulators
   * - ``g_pair.u_cg_pair``
     - Lane sums complete
     - Pair sums (24 and 32 taps)
   * - ``u_cg_total``
     - Tree inputs complete
     - Total
   * - ``u_cg_y``
     - Total loaded two cycles before
     - y

The equalizer has no registers of its own on the register bus. The range 0x020 to 0x02F is reserved for it.

Slice placement names
---------------------

The placement script finds the registers below by their RTL names. Each is a two's complement vector, bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Group
     - RTL name in ``u_eq``
     - Index
     - Bits
   * - Tap line, I
     - ``tap_i_q[k]``
     - k < T
     - 14
   * - Tap line, Q
     - ``tap_q_q[k]``
     - k < T
     - 14
   * - Coefficients, I
     - ``g_coef[k].coef_i_q``
     - k < T
     - 14
   * - Coefficients, Q
     - ``g_coef[k].coef_q_q``
     - k < T
     - 14
   * - Accumulator, I
     - ``g_lane[l].u_lane.acc_i_q``
     - l < T / 8
     - 32
   * - Accumulator, Q
     - ``g_lane[l].u_lane.acc_q_q``
     - l < T / 8
     - 32

Tap k belongs to lane k div 8, so taps 8l to 8l + 7 form lane l's part of a column. Each coefficient register sits in its own generate block because it has its own clock gate.

Model
-----

``model/vif/eq.py`` holds the bit-exact model. ``Equalizer(taps)`` takes x one sample at a time (``step``) and returns y with the same index. Coefficient changes are scheduled before the samples they affect:

- ``change_tap(tap, coef_i, coef_q, first_sample)`` and ``change_lane(lane, coefs, first_sample)`` switch a tap or a whole lane from a given y on.
- ``write(tap, coef_i, coef_q, sample, delay)`` applies the write rule above to a write issued ``delay`` cycles after the ``x_valid_i`` of a sample.
- ``load_burst(coefs, sample)`` applies a whole burst from frame cycle 0 of a sample.

``latency(taps)`` gives the latency in cycles from the table above.

Verification
------------

The unit testbench ``tb/units/eq_tb.sv`` drives x strobes, coefficient writes and reset pulses from the vectors that ``model/gen_eq_vectors.py`` writes into ``tests/cases/units/eq/taps16``, ``taps24`` and ``taps32``. Every vector gives its cycle, and the testbench compares each y with the model in value and in cycle. The sequence contains:

- zero coefficients after reset, then a load burst
- unit impulses in I and in Q, and a full-scale negative impulse, which show every coefficient in its place
- load bursts in mid-stream that start in frame cycles 0, 3 and 7 and in the cycle of ``x_valid_i``
- full-scale x and coefficients, which saturate the tree adds and the output in both directions
- gaps of 9 to 20 cycles between x samples, with single writes in any cycle of a frame or a gap, some to taps of T and above
- sets shaped like trained channels on random video, and random sets of three sizes with single writes in between
- a reset with two frames in flight, followed by an x sample and a write to tap T - 1 in the first cycle after it

The testbench also checks ``frame_cycle_o`` in every cycle, the latency of the first y, and that ``y_valid_o`` follows the previous one by exactly 8 cycles whenever the x samples were 8 cycles apart. The define ``EQ_TAPS`` (24 when not given) selects both the size and the vectors, so all three sizes run from ``tb/units/eq.f``:

.. code-block:: sh

   python3 model/gen_eq_vectors.py
   verilator --binary --timing -j 2 --threads 1 -Wno-LATCH --top-module eq_tb \
       -f tb/units/eq.f +define+EQ_TAPS=24 --Mdir build/eq/obj24 -o eq_tb
   build/eq/obj24/eq_tb

The gating cell's behavioural model is a latch, which Verilator reports unless its LATCH warning is off.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 16 16

   * - ``EQ_TAPS``
     - y checked
     - Intervals of exactly 8 cycles
     - Latency
     - Result
   * - 16
     - 1146
     - 1008
     - 14
     - pass
   * - 24
     - 1265
     - 1123
     - 15
     - pass
   * - 32
     - 1395
     - 1265
     - 15
     - pass

The same three runs pass in the four-state simulator. The testbench fails, as it must, on each of these faults: tree adds without saturation, rounding by truncation, the Q product conjugated, writes taking effect one cycle late, a tap decode that folds taps of T and above onto lower taps, an accumulator that is never cleared, a tap line without reset and a frame counter that resets to 0. Two faults cannot be seen at y at all. The accumulator's reset value is overwritten by the first tap before any sum is used, and the value to which a tree add saturates negatively may differ in bits 10 to 0, which rounding drops.
