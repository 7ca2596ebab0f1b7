================================
Rerunning the slice placement
================================

``slice_place.py`` places the equalizer's tap registers, coefficient registers and lane accumulators on fixed sites in bit-slice columns before global placement. The Slice placement section of the specification gives the rules.

The script reads the floorplanned DEF with its power grid and the standard-cell LEF, and writes one ``place_inst`` command for each register, with status FIRM. The placement stage sources that file before global placement.

::

   python3 scripts/slice_place.py --def build/flow/4_pdn.def \
     --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
     --out build/flow/slice_sites.tcl --report build/flow/reports/slice_order.rpt

In the repository ``make place`` does this. The Makefile reruns the script whenever the floorplanned DEF or the script changes, so a changed netlist needs no step of its own.

The registers are found by their instance names in the DEF, as synthesis writes them from the RTL:

.. list-table::
   :header-rows: 1

   * - Registers
     - Instance names
   * - Tap line
     - ``u_eq.tap_i_q[TAP][BIT]``, ``u_eq.tap_q_q[TAP][BIT]``
   * - Coefficients
     - ``u_eq.coef_i_q[TAP][BIT]``, ``u_eq.coef_q_q[TAP][BIT]`` (or the ``g_coef[TAP]`` form)
   * - Lane accumulators
     - ``u_eq.g_lane[LANE].u_lane.acc_i_q[BIT]``, ``u_eq.g_lane[LANE].u_lane.acc_q_q[BIT]``

A netlist with another number of taps needs no change, as long as it is a whole number of eight-tap lanes. The script counts the lanes and tries every order of the lane vectors. It stops with an error if it finds a number of bits that is no whole number of lanes, or a register without a row at its site, so a renamed register or a changed width (``BITS`` and ``ACC_BITS``, 14 and 32) is seen at once. The corner of the slice block (``SLICE_WEST``, ``SLICE_SOUTH``) and the room left for the multipliers (``MULTIPLIER_ROOM``) are set at the top of the script. They must be moved if the floorplan changes.

After routing, ``make check-routed`` reports the worst displacement of a scripted register from its site, which must stay within one row.
