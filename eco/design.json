{
  "top": "vif_demod",
  "files": [
    "build/eco/src/rtl/vif_trap_pkg.sv",
    "build/eco/src/rtl/vif_agc.sv",
    "build/eco/src/rtl/vif_biquad.sv",
    "build/eco/src/rtl/vif_clock_gate.sv",
    "build/eco/src/rtl/vif_cpll.sv",
    "build/eco/src/rtl/vif_demod.sv",
    "build/eco/src/rtl/vif_eq.sv",
    "build/eco/src/rtl/vif_eq_lane.sv",
    "build/eco/src/rtl/vif_farrow.sv",
    "build/eco/src/rtl/vif_hb1.sv",
    "build/eco/src/rtl/vif_hb2.sv",
    "build/eco/src/rtl/vif_host.sv",
    "build/eco/src/rtl/vif_interp.sv",
    "build/eco/src/rtl/vif_nco.sv",
    "build/eco/src/rtl/vif_regs.sv",
    "build/eco/src/rtl/vif_reset_sync.sv",
    "build/eco/src/rtl/vif_rot.sv",
    "build/eco/src/rtl/vif_sram_1024x16.sv",
    "build/eco/src/rtl/vif_sram_1024x32.sv",
    "build/eco/src/rtl/vif_sram_512x32.sv",
    "build/eco/src/rtl/vif_store.sv",
    "build/eco/src/rtl/vif_sync.sv",
    "build/eco/src/rtl/vif_sync2.sv",
    "build/eco/src/rtl/vif_trap.sv",
    "build/eco/src/rtl/vif_trn.sv"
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
      "build/eco/src/tb/vif_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
    ],
    "defines": [
      "CASE_ROOT=\"build/eco/src/tests/cases\""
    ]
  },
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/model/vif/top.py",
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
