tb/cells/sg13g2_slgcp_1.v
rtl/vif_clock_gate.sv
rtl/vif_nco.sv
rtl/vif_cpll.sv
tb/units/cpll_tb.sv
