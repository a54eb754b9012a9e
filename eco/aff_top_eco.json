{
  "top": "aff_top",
  "files": [
    "build/aff_top_eco/src/rtl/aff_pkg.sv",
    "build/aff_top_eco/src/rtl/aff_clock_gate.sv",
    "build/aff_top_eco/src/rtl/aff_reset_sync.sv",
    "build/aff_top_eco/src/rtl/aff_map_bank.sv",
    "build/aff_top_eco/src/rtl/aff_band_age.sv",
    "build/aff_top_eco/src/rtl/aff_band_word.sv",
    "build/aff_top_eco/src/rtl/aff_band_decode.sv",
    "build/aff_top_eco/src/rtl/aff_band_time.sv",
    "build/aff_top_eco/src/rtl/aff_band_map_port.sv",
    "build/aff_top_eco/src/rtl/aff_band_scrubber.sv",
    "build/aff_top_eco/src/rtl/aff_band_table.sv",
    "build/aff_top_eco/src/rtl/aff_band_fifo.sv",
    "build/aff_top_eco/src/rtl/aff_band.sv",
    "build/aff_top_eco/src/rtl/aff_sync.sv",
    "build/aff_top_eco/src/rtl/aff_estimator_ram.sv",
    "build/aff_top_eco/src/rtl/aff_ahb_slave.sv",
    "build/aff_top_eco/src/rtl/aff_bridge_host.sv",
    "build/aff_top_eco/src/rtl/aff_bridge_core.sv",
    "build/aff_top_eco/src/rtl/aff_register_file.sv",
    "build/aff_top_eco/src/rtl/aff_registers.sv",
    "build/aff_top_eco/src/rtl/aff_mbist_controller.sv",
    "build/aff_top_eco/src/rtl/aff_top_obs_fifo.sv",
    "build/aff_top_eco/src/rtl/aff_obs_ingress.sv",
    "build/aff_top_eco/src/rtl/aff_estimator.sv",
    "build/aff_top_eco/src/rtl/aff_top_skid.sv",
    "build/aff_top_eco/src/rtl/aff_merge.sv",
    "build/aff_top_eco/src/rtl/aff_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aff_tb",
    "files": [
      "build/aff_top_eco/src/tb/aff_model_pkg.sv",
      "build/aff_top_eco/src/tb/aff_tb.sv"
    ],
    "inc": [
      "build/aff_top_eco/src/tb"
    ],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency,stall",
      "+test=flicker",
      "+test=hazards",
      "+test=aging",
      "+test=regs",
      "+test=resets",
      "+test=mbist_pass",
      "+test=mbist_fault +mbist_fault=10020",
      "+test=errors,saturation",
      "+test=table",
      "+test=hysteresis"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/aff_top_eco/src/tb/aff_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "aff_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/aff_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mevents_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
