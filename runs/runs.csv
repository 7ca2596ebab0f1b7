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
echo_synthesis_1,9de2d3b,1888x1452,16,synthesis,,,,,,,,echo_training.rst
echo_synthesis_2,fbef5b0,1888x1452,16,synthesis,,,,,,,,echo_training.rst
