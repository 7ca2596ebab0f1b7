name,figure,value
vif_demod,bench_cycles,46318
vif_demod,bench_eq_cycles_per_sample,8
vif_demod,cell_area_um2,1.10013e+06
vif_demod,core_area_um2,2.66087e+06
vif_demod,die_area_um2,2.74138e+06
vif_demod,excepted_endpoints,17220
vif_demod,exceptions,10
vif_demod,hold_slack_ns,0.068213
vif_demod,max_delays_ns,9
vif_demod,period_ns,9.259
vif_demod,power_mw,45.6393
vif_demod,setup_slack_ns,0.850476
vif_demod,synth_cells,57553
vif_demod,timed_endpoints,52260
vif_demod,wire_length_um,3.26496e+06
vif_demod_eco,bench_cycles,46318
vif_demod_eco,bench_eq_cycles_per_sample,8
vif_demod_eco,cell_area_um2,1.10087e+06
vif_demod_eco,core_area_um2,2.66087e+06
vif_demod_eco,die_area_um2,2.74138e+06
vif_demod_eco,excepted_endpoints,17220
vif_demod_eco,exceptions,10
vif_demod_eco,hold_slack_ns,0.068263
vif_demod_eco,max_delays_ns,9
vif_demod_eco,period_ns,9.259
vif_demod_eco,power_mw,45.6664
vif_demod_eco,setup_slack_ns,0.850476
vif_demod_eco,synth_cells,57631
vif_demod_eco,timed_endpoints,52260
vif_demod_eco,wire_length_um,3.27251e+06
