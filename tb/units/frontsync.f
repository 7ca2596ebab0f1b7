rtl/vif_clock_gate.sv
tb/cells/sg13g2_slgcp_1.v
rtl/vif_trap_pkg.sv
rtl/vif_nco.sv
rtl/vif_hb1.sv
rtl/vif_hb2.sv
rtl/vif_rot.sv
rtl/vif_cpll.sv
rtl/vif_sync.sv
tb/units/frontsync_tb.sv
