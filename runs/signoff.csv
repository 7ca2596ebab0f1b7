name,figure,value
vif_demod,bench_cycles,46318
vif_demod,bench_eq_cycles_per_sample,8
vif_demod,cell_area_um2,1.00872e+06
vif_demod,core_area_um2,2.66087e+06
vif_demod,die_area_um2,2.74138e+06
vif_demod,excepted_endpoints,33078
vif_demod,exceptions,9
vif_demod,hold_slack_ns,0.03933
vif_demod,max_delays_ns,9
vif_demod,period_ns,9.259
vif_demod,power_mw,27.9174
vif_demod,setup_slack_ns,0.69204
vif_demod,synth_cells,48443
vif_demod,timed_endpoints,57946
vif_demod,wire_length_um,2.79368e+06
