{
  "top": "fw_top",
  "files": [
    "build/eco1/src/rtl/fw_pkg.sv",
    "build/eco1/src/rtl/fw_clock_gate.sv",
    "build/eco1/src/rtl/fw_sram_256x64.sv",
    "build/eco1/src/rtl/fw_sram_256x16.sv",
    "build/eco1/src/rtl/fw_hdr_rx.sv",
    "build/eco1/src/rtl/fw_parser.sv",
    "build/eco1/src/rtl/fw_range.sv",
    "build/eco1/src/rtl/fw_rule.sv",
    "build/eco1/src/rtl/fw_slice_cfg.sv",
    "build/eco1/src/rtl/fw_req_tx.sv",
    "build/eco1/src/rtl/fw_slice.sv",
    "build/eco1/src/rtl/fw_reset_sync.sv",
    "build/eco1/src/rtl/fw_sram_512x64.sv",
    "build/eco1/src/rtl/fw_req_rx.sv",
    "build/eco1/src/rtl/fw_arbiter.sv",
    "build/eco1/src/rtl/fw_hash.sv",
    "build/eco1/src/rtl/fw_way.sv",
    "build/eco1/src/rtl/fw_stash.sv",
    "build/eco1/src/rtl/fw_flow_update.sv",
    "build/eco1/src/rtl/fw_police.sv",
    "build/eco1/src/rtl/fw_relocate.sv",
    "build/eco1/src/rtl/fw_age.sv",
    "build/eco1/src/rtl/fw_init.sv",
    "build/eco1/src/rtl/fw_top_cfg.sv",
    "build/eco1/src/rtl/fw_verdict.sv",
    "build/eco1/src/rtl/fw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fw_tb",
    "files": [
      "build/eco1/src/tb/fw_model.sv",
      "build/eco1/src/tb/fw_stimulus.sv",
      "build/eco1/src/tb/fw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset +seed=3",
      "+test=reset_edges +seed=8",
      "+test=init",
      "+test=config +seed=5",
      "+test=tcp",
      "+test=bucket +seed=2",
      "+test=flood +seed=4",
      "+test=reply",
      "+test=aging +seed=6",
      "+test=stash +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/fw_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "fw_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
