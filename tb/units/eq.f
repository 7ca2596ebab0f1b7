tb/cells/sg13g2_slgcp_1.v
rtl/vif_clock_gate.sv
rtl/vif_eq_lane.sv
rtl/vif_eq.sv
tb/units/eq_tb.sv
