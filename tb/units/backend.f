tb/cells/sg13g2_slgcp_1.v
rtl/vif_clock_gate.sv
rtl/vif_trap_pkg.sv
rtl/vif_biquad.sv
rtl/vif_trap.sv
rtl/vif_sync.sv
rtl/vif_interp.sv
rtl/vif_agc.sv
rtl/vif_farrow.sv
tb/units/backend_tb.sv
