Metal-only fix on a spare cell
==============================

One fix in metal only was tried on a copy of the routed layout of release 1.2 (``build/flow/8_final.odb`` of commit 6ec374e), in a session of its own outside the flow, to check the procedure that the integration notes give for the spare clusters. The fix puts the spare buffer ``spare_3_2_buf_4_1`` into the net ``_0429_``, which ``u_agc.reg_rdata_o[12]`` drives to two loads, 60 um (Manhattan) from the cluster. The logic is unchanged, so the trial shows the mechanics and not a change of function.

The session read the routed database and the flow constraints, and then ran::

   global_route -start_incremental
   (spare buffer and its tie net: dont_touch cleared)
   (buffer input A: off the tie net, onto _0429_)
   (new net fix__0429_: buffer output X and the two loads)
   odb::dbWire_destroy on _0429_, fix__0429_ and the tie net
   global_route -end_incremental
   detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5

The first try stopped, because a dont_touch instance refuses to give up a connection. The dont_touch of the spare cell and of its tie net must be cleared before the edit, and the integration notes now say so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells added, removed, moved, resized or changed in status
     - 0 of 197,846 (the COMPONENTS section of the DEF is the same line for line)
   * - Router violations after the detailed route
     - 0
   * - Worst setup and hold of the block, flow extraction
     - +0.860 and +0.071 ns, as before
   * - Path through the spare buffer, setup and hold
     - +7.081 and +0.254 ns (a register read path)
   * - Session time
     - 11 s

Only the routing and via layers changed, since no cell moved. Not checked: the copy was not put through the sign-off command, and no fix of the logic's function (which the equivalence check would then flag) was made.
