{
  "top": "aff_band",
  "files": [
    "rtl/aff_pkg.sv",
    "rtl/aff_clock_gate.sv",
    "rtl/aff_reset_sync.sv",
    "rtl/aff_map_bank.sv",
    "rtl/aff_band_age.sv",
    "rtl/aff_band_word.sv",
    "rtl/aff_band_decode.sv",
    "rtl/aff_band_time.sv",
    "rtl/aff_band_map_port.sv",
    "rtl/aff_band_scrubber.sv",
    "rtl/aff_band_table.sv",
    "rtl/aff_band_fifo.sv",
    "rtl/aff_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "aff_tb",
    "files": [
      "rtl/aff_sync.sv",
      "rtl/aff_estimator_ram.sv",
      "rtl/aff_ahb_slave.sv",
      "rtl/aff_bridge_host.sv",
      "rtl/aff_bridge_core.sv",
      "rtl/aff_register_file.sv",
      "rtl/aff_registers.sv",
      "rtl/aff_mbist_controller.sv",
      "rtl/aff_top_obs_fifo.sv",
      "rtl/aff_obs_ingress.sv",
      "rtl/aff_estimator.sv",
      "rtl/aff_top_skid.sv",
      "rtl/aff_merge.sv",
      "rtl/aff_top.sv",
      "tb/aff_model_pkg.sv",
      "tb/aff_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 15,
    "instance": "dut.u_band0",
    "plusargs": [
      "+test=workload",
      "+test=latency,stall,returning_source,unordered_flash",
      "+test=flicker",
      "+test=hazards,scrub_rate",
      "+test=aging,scrub_order",
      "+test=regs,missed_flashes",
      "+test=resets,scrub_payment",
      "+test=mbist_pass,bist_reset",
      "+test=mbist_fault +mbist_fault=10020",
      "+test=errors,saturation,epoch_bound",
      "+test=table,late_events",
      "+test=hysteresis,noise_lock,period_change,predicted_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/aff_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/aff_band.func.sdc"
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
