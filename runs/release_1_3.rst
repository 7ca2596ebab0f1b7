Release 1.3
===========

Release 1.3 of vif_demod is the functional ECO of ``eco/carrier_loop.patch`` on the routed layout of release 1.2, with its sign-off configuration ``signoff/vif_demod_eco.toml`` (record *ECO 1.3*). The runs below started from a fresh clone of commit c1c6ae5 in a folder of its own, with an empty home folder and no build folder, on 8 threads.

In the clone, ``make`` rebuilt the database of release 1.2 byte for byte: its synthesized netlist and its final DEF equal those of the working build.

``make signoff``
----------------

It rebuilds release 1.2 from the committed files and signs it off with ``signoff/vif_demod.toml``, runs the release's own checks, then applies the patch to a copy of the checkout, synthesizes it, composes the netlist of the change, makes the ECO on the rebuilt 1.2 database, writes its views, signs it off with ``signoff/vif_demod_eco.toml`` and runs every own check on the ECO's layout and the patched copy.

The release steps passed. They took 59 minutes, the whole sign-off of ``signoff/vif_demod.toml`` included:

::

   SIGNOFF PASS vif_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   spare cells        pass  43 clusters, 473 spare cells (0 used by an ECO), 129 tie cells, farthest register 233.8 um (u_cpll.sum_q[27]$_DFF_PN0_)
   FLOORPLAN CHECK PASS
   chain 0 (1238 flops): 1303 bits passed    ... chain 7 (111 flops): 1303 bits passed
   carrier_loop_cycles 5

Every own check of the release passed: the floorplan, the scan shift, the four-state reset check, the carrier loop, the clock report, the macro check, the chip read-back, the reset-tree report (5 levels, 1,198 buffers, recovery +6.484 ns slow) and the 21 unit bench cases.

The ECO steps then stopped at their first layout step. The cone comparison hashed the netlist of the change as if it were a file of the release, so make never built it, and the steps after it failed for want of the ECO's layout. The working build had made that netlist by hand. Commit e847ea2 makes it a prerequisite of the comparison, and the ECO steps were run again in the same clone at that commit with ``make signoff 'SIGNOFF_STEPS=$(ECO_SIGNOFF_STEPS)'``, which leaves out the release steps that had passed. The release database was not built again, since none of its inputs changed.

The ECO steps at commit e847ea2 passed in 54 minutes and exited 0. The clone's ECO layout (``build/eco/flow/8_final.def``) equals that of the working build byte for byte, and the frozen exception list that the layout step writes into the configuration came out as committed.

::

   cells added 124, removed 48, resized 0, moved 0, renamed 0
   PASS  frozen       7 of 7 items passed, 564 s
   PASS  rtl          7 of 7 items passed, 2767 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vif_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
   spare cells        pass  43 clusters, 473 spare cells (4 used by an ECO), 129 tie cells, farthest register 233.8 um (u_cpll.sum_q[27]$_DFF_PN0_)
   FLOORPLAN CHECK PASS
   carrier_loop_cycles 5
   pins: 167 signal pins (71 in, 96 out) match in the abstract, vif_demod_slow and the netlist, supply pins VDD VSS

Every own check passed on the ECO's layout and the patched copy: the floorplan with the four spares used, the scan shift of all eight chains, the four-state reset check, the carrier loop, the clock report, the macro check, the chip read-back at both corners, the reset-tree report, the 22 unit bench cases of the copy and the long run ``broadcast_echo``. The record check compared the run with the figures of the working build's run (``runs/signoff.csv``) and found all within their bounds.

So ``make signoff`` passed in the clone at both levels: release 1.2 at commit c1c6ae5 and the ECO at commit e847ea2, which changed only the order of the ECO's make rules.

``signoff run signoff/vif_demod_eco.toml --release``
----------------------------------------------------

Run in the same clone right after, at commit e847ea2, with the release bars. It took 43 minutes and exited 0.

::

   PASS  frozen       7 of 7 items passed, 620 s
   PASS  gatesim      24 of 24 items passed, 815 s
   PASS  drc          3 of 3 items passed, 2186 s
   PASS  rtl          7 of 7 items passed, 2622 s
           note: not a full proof: 553 of 26952 compare points rest on 20000 random cycles (u_cpll.below_q, u_cpll.phase_error_q[0], u_cpll.phase_error_q[10] and 550 more)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vif_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures of release 1.3 are those of the whole run on the working build of commit e542ade (record *ECO 1.3*), which both runs in the clone reproduced (their record check compares them). The kit's extra DRC rules were not run on the ECO's layout.
