rtl/vif_nco.sv
rtl/vif_cpll.sv
tb/units/cpll_tb.sv
