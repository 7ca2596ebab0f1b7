{
  "top": "vif_demod",
  "files": [
    "rtl/vif_trap_pkg.sv",
    "rtl/vif_agc.sv",
    "rtl/vif_biquad.sv",
    "rtl/vif_clock_gate.sv",
    "rtl/vif_cpll.sv",
    "rtl/vif_demod.sv",
    "rtl/vif_eq.sv",
    "rtl/vif_eq_lane.sv",
    "rtl/vif_farrow.sv",
    "rtl/vif_hb1.sv",
    "rtl/vif_hb2.sv",
    "rtl/vif_host.sv",
    "rtl/vif_interp.sv",
    "rtl/vif_nco.sv",
    "rtl/vif_regs.sv",
    "rtl/vif_reset_sync.sv",
    "rtl/vif_rot.sv",
    "rtl/vif_sram_1024x16.sv",
    "rtl/vif_sram_1024x32.sv",
    "rtl/vif_sram_512x32.sv",
    "rtl/vif_store.sv",
    "rtl/vif_sync.sv",
    "rtl/vif_sync2.sv",
    "rtl/vif_trap.sv",
    "rtl/vif_trn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "clk_host",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vif_demod_tb",
    "files": [
      "tb/vif_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=bg",
      "+test=dk",
      "+test=i",
      "+test=l",
      "+test=mn",
      "+test=overmod_bg",
      "+test=multipath_train",
      "+test=channel_change",
      "+test=resets",
      "+test=workload",
      "+test=averaging",
      "+test=agc_loop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vif/top.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eq_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
