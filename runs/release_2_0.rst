Release 2.0
===========

Release 2.0 of vif_demod is the power and area recovery of release 1.3 (record *Power and area recovery of release 2.0*), laid out at the frame of release 1.2. The runs below started from a fresh clone of commit 6d20295 in a folder of its own, with an empty home folder and no build folder, on 8 threads. Later commits change records and documents only.

In the clone, ``make`` rebuilt the synthesized netlist and the final DEF of the working build byte for byte.

``make signoff``
----------------

It synthesizes, lays out and signs off the design from the committed files with ``signoff/vif_demod.toml``, and then runs every own check. It ended with every step passed in 54 minutes (3,252 s), the whole sign-off included:

::

   PASS  frozen       5 of 5 items passed, 350 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=46318 bench_eq_cycles_per_sample=8 synth_cells=47797 die_area_um2=2.7414e+06 core_area_um2=2.6609e+06 cell_area_um2=1.0113e+06 wire_length_um=2.8446e+06 power_mw=28.679 period_ns=9.259 setup_slack_ns=0.79963 hold_slack_ns=0.068839 timed_endpoints=49536 exceptions=10 excepted_endpoints=16254 max_delays_ns=9
   SIGNOFF PASS vif_demod: 31 passed; not applicable: rebuilt, levels, faults
   DROOP PASS 46.4 mV against 60 mV
   spare cells        pass  43 clusters, 473 spare cells (0 used by an ECO), 129 tie cells, farthest register 233.3 um (u_trn.aborts_q[12]$_DFFE_PN0P_)
   FLOORPLAN CHECK PASS
   8277 flops in 8 chains
   carrier_loop_cycles 5

Every own check passed: the droop report, the floorplan check, the scan shift of all 8 chains, the four-state reset check, the carrier loop, the clock report, the macro check, the chip read-back, the reset-tree report (5 levels, 1,126 buffers, recovery +6.531 ns slow, removal +0.616 ns fast), the 22 unit bench cases, the long run ``broadcast_echo`` and the 14 runs of ``make lockstep`` against the RTL of release 1.3.

``signoff run signoff/vif_demod.toml --release``
-------------------------------------------------

It ran in the same clone after ``make signoff``, with the release bars, and ended SIGNOFF PASS in 42 minutes (2,547 s):

::

   PASS  frozen       5 of 5 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vif_demod: 31 passed; not applicable: rebuilt, levels, faults

The mutant check at the release counts the top-level bench alone and passed with its two survivors (96.7% and 95%), as in the working run. The rtl check compared 25,391 points, 469 of them on 20,000 random cycles rather than by proof, as its note says. The kit's extra DRC rules were not run, since the release has over 10,000 cells, and density was not checked.

CI
--

``.ci/run`` in a fresh clone of commit f394d48 with an empty home passed 12 of 12 steps in 11 minutes (647 s), while a whole sign-off ran on the same machine. The commits after it up to 6d20295 change records, documents, pictures and ``runs/signoff.csv``, none of which CI reads.
