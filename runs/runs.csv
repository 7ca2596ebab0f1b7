run,commit,outline_um,eq_taps,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,gr_overflow,drc_count,cell_area_um2,utilization_pct,record
first_synthesis_24,39d56ff,1800x1385,24,synthesis,,,,,,,,first_synthesis.rst
first_synthesis_16,298bbdb,1800x1385,16,synthesis,,,,,,,,first_synthesis.rst
place_16,9401a8a,1800x1385,16,placement,+0.983,0.000,,,,,55,placement_16_taps.rst
route_16,9401a8a,1800x1385,16,final,+1.335,0.000,-0.240,,0,920700,58.0,placement_16_taps.rst
signoff_1,c98fc53,1800x1385,16,whole sign-off,+1.134,0.000,+0.077,,0,920680,58.0,signoff_1.rst
outline_freeze,b47e93f,1888x1452,16,final,+1.351,0.000,-0.165,2,0,920327,52.6,signoff_1.rst
signoff_2,e0f74c1,1888x1452,16,whole sign-off,+1.200,0.000,+0.076,2,0,920327,52.6,signoff_2.rst
clean_signoff,ddb1f78,1888x1452,16,whole sign-off from a clean clone,+1.200,0.000,+0.076,2,0,920327,52.6,signoff_2.rst
signoff_3,eef5c5e,1888x1452,16,whole sign-off,+0.820,0.000,+0.072,2,0,922029,52.7,signoff_3.rst
clean_signoff_3,6a29b67,1888x1452,16,whole sign-off from a clean clone,+0.820,0.000,+0.072,2,0,922029,52.7,signoff_3.rst
macro_views,271bd04,1888x1452,16,hand-off views read as a macro in a small top,+7.959,0.000,+0.660,,,,,macro_views.rst
eco_unchanged,6280878,1888x1452,16,ECO stage (nothing to fix, database unchanged),+0.788,0.000,+0.074,,0,922029,52.7,eco_stage.rst
eco_hold_buffer_first,3738c20,1888x1452,16,ECO stage on a copy without hold11852 (before the hook),+0.788,0.000,+0.084,,0,922261,52.7,eco_stage.rst
eco_hold_buffer,6280878,1888x1452,16,ECO stage on a copy without hold11852,+0.788,0.000,+0.074,,0,922029,52.7,eco_stage.rst
eco_trial_setup_8p3,6280878,1888x1452,16,ECO stage with clk_core at 8.3 ns (trial constraints),-0.151,-1.747,+0.074,,0,922113,52.7,eco_stage.rst
eco_trial_slew_0p25,6280878,1888x1452,16,ECO stage with a 0.25 ns slew limit (trial constraints),+0.716,0.000,+0.070,,0,977648,54.9,eco_stage.rst
hold_report_spef,37012eb,1888x1452,16,final report with the SPEF read back on the layout of b9700c1,,,+0.081,2,0,922029,52.7,hold_ref_ram.rst
reset_tree_first,045f15d,1888x1452,16,final,+1.006,0.000,+0.075,,,918212,52.6,reset_tree.rst
reset_tree,7f44cc6,1888x1452,16,final,+0.814,0.000,+0.080,2,0,925280,52.8,reset_tree.rst
reset_tree_slack,7f44cc6,1888x1452,16,sign-off slack and electrical,+0.815,0.000,+0.072,2,0,925280,52.8,reset_tree.rst
interpolator_synthesis,54d5df8,1888x1452,16,synthesis,,,,,,,,interpolator_synthesis.rst
synth_leakage_first,e2b3d77,1888x1452,16,synthesis,,,,,,,,tap_leakage.rst
synth_leakage,6cfa83a,1888x1452,16,synthesis,,,,,,,,tap_leakage.rst
echo_synthesis_1,9de2d3b,1888x1452,16,synthesis,,,,,,,,echo_training.rst
echo_synthesis_2,fbef5b0,1888x1452,16,synthesis,,,,,,,,echo_training.rst
trainer_merge_synthesis,dec7ca3,1888x1452,16,synthesis,,,,,,1278751,,trainer_merge.rst
layout_changed_design,17fb4f0,1888x1452,16,final,+0.688,0.000,+0.073,4,0,1042696,57.4,layout_changed_design.rst
signoff_4,9bfb883,1888x1452,16,sign-off (SIGNOFF PASS),+0.688,0.000,+0.073,4,0,1042701,57.4,signoff_4.rst
release_1_0,98e2a0a,1888x1452,16,release (SIGNOFF PASS),+0.688,0.000,+0.073,4,0,1042701,57.4,release_1_0.rst
drc_extra_freeze,d59fee6,1888x1452,16,drc with the extra rules (pass),,,,,0,,,drc_extra_rules.rst
sync_level_latched,98e2a0a,1888x1452,16,model,,,,,,,,sync_level_attempts.rst
sync_level_narrow,98e2a0a,1888x1452,16,model,,,,,,,,sync_level_attempts.rst
sync_level_acquire,98e2a0a,1888x1452,16,model,,,,,,,,sync_level_attempts.rst
ci_equivalence,a89ee47,1888x1452,16,equivalence of the placed netlist (undecided),,,,,,,,ci_equivalence.rst
drc_extra_release,17fb4f0,1888x1452,16,drc with the extra rules (pass),,,,,0,,,drc_extra_rules.rst
ci_equivalence_fixed,f833264,1888x1452,16,equivalence of the placed netlist (equal),,,,,,,,ci_equivalence.rst
lock_bound,8535bc5,1888x1452,16,sign-off (pass),0.813,0.000,0.082,,0,1048593,55.9,layout_lock_bound.rst
lock_bound_clean,ea36489,1888x1452,16,make signoff from a clean clone (pass),0.813,0.000,0.082,,0,1048593,55.9,layout_lock_bound.rst
sync_midpoint_model,9e56f9d,1888x1452,16,model,,,,,,,,sync_midpoint.rst
midpoint_loop,eaf6910,1888x1452,16,sign-off (pass),0.804,0.000,0.070,,0,1092868,57.6,sync_midpoint.rst
release_1_1,0da5aed,1888x1452,16,make signoff and --release from a clean clone (pass),0.804,0.000,0.070,,0,1092868,57.6,release_1_1.rst
decap_first,c4343e4,1888x1452,16,sign-off slack and electrical (pass; decap alone in the rows),0.780,0.000,0.037,,0,,,decap_spares.rst
eco_trial_8p3,be5443d,1888x1452,16,ECO stage at an 8.3 ns clock (trial),-0.105,,0.068,,0,,,decap_spares.rst
decap_spares,72ca392,1888x1452,16,sign-off (pass),0.850,0.000,0.068,8,0,1100131,57.9,decap_spares.rst
drc_extra_release_1_2,6ec374e,1888x1452,16,drc with the extra rules (pass),,,,,0,,,drc_extra_rules.rst
release_1_2,6ec374e,1888x1452,16,make signoff and --release from a clean clone (pass),0.850,0.000,0.068,8,0,1100131,57.9,release_1_2.rst
spare_fix_trial,6ec374e,1888x1452,16,metal-only fix on a spare buffer (trial),0.860,,0.071,,0,,,spare_fix_trial.rst
eco_1_3,e542ade,1888x1452,16,functional ECO on the routed 1.2 database and whole sign-off (pass),0.850,0.000,0.068,,0,1100869,57.9,eco_1_3.rst
release_1_3,e847ea2,1888x1452,16,make signoff from a clean clone (pass at both levels) and ECO --release (pass),0.850,0.000,0.068,,0,1100869,57.9,release_1_3.rst
r20_first_place,a5b3757,1888x1452,16,synthesis and placement of the tree with release 1.3's function (starting point of release 2.0),0.778,0.000,,,,,56.0,power_area_1_3.rst
r20_layout,ae8efb1,1888x1452,16,whole sign-off on the working build of the recovered design (pass),0.800,0.000,0.069,3,0,1011330,54.5,recovery_2_0.rst
release_2_0,6d20295,1888x1452,16,make signoff and --release from a clean clone (pass),0.800,0.000,0.069,3,0,1011330,54.5,release_2_0.rst
r21_rebuild,396b4af,1888x1452,16,make signoff and --release from a clean clone of the release 2.0 design (pass); release 2.1 not made,0.800,0.000,0.069,3,0,1011330,54.5,eco_2_1.rst
r22_layout,89bceca,1888x1452,16,whole sign-off on the working build of release 2.2 with the store and polarity repairs and scan_en timed (pass),0.692,0.000,0.039,4,0,1008717,54.4,release_2_2.rst
release_2_2,fb094e4,1888x1452,16,make signoff from a clean clone and --release at 8f79ccf (pass),0.692,0.000,0.039,4,0,1008717,54.4,release_2_2.rst
