{
  "top": "fw_slice",
  "files": [
    "rtl/fw_pkg.sv",
    "rtl/fw_clock_gate.sv",
    "rtl/fw_sram_256x64.sv",
    "rtl/fw_sram_256x16.sv",
    "rtl/fw_hdr_rx.sv",
    "rtl/fw_parser.sv",
    "rtl/fw_range.sv",
    "rtl/fw_rule.sv",
    "rtl/fw_slice_cfg.sv",
    "rtl/fw_req_tx.sv",
    "rtl/fw_slice.sv"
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
    "sync": true
  },
  "bench": {
    "top": "fw_tb",
    "files": [
      "rtl/fw_reset_sync.sv",
      "rtl/fw_sram_512x64.sv",
      "rtl/fw_req_rx.sv",
      "rtl/fw_arbiter.sv",
      "rtl/fw_hash.sv",
      "rtl/fw_way.sv",
      "rtl/fw_stash.sv",
      "rtl/fw_flow_update.sv",
      "rtl/fw_police.sv",
      "rtl/fw_relocate.sv",
      "rtl/fw_age.sv",
      "rtl/fw_init.sv",
      "rtl/fw_top_cfg.sv",
      "rtl/fw_verdict.sv",
      "rtl/fw_top.sv",
      "tb/fw_model.sv",
      "tb/fw_stimulus.sv",
      "tb/fw_tb.sv"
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/fw_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
