{
  "top": "psr_part",
  "files": [
    "rtl/psr_clock_gate.sv",
    "rtl/psr_reset_sync.sv",
    "rtl/psr_sram_1p_512x32.sv",
    "rtl/psr_sram_2p_256x32.sv",
    "rtl/psr_clu_rx.sv",
    "rtl/psr_lookup.sv",
    "rtl/psr_xbar_rx.sv",
    "rtl/psr_decay_mul.sv",
    "rtl/psr_trace.sv",
    "rtl/psr_clu_tx.sv",
    "rtl/psr_part_cfg.sv",
    "rtl/psr_part_bist.sv",
    "rtl/psr_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_router",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_router_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "psr_top_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/psr_sync.sv",
      "rtl/psr_sram_1p_256x32.sv",
      "rtl/psr_xbar_queue.sv",
      "rtl/psr_xbar.sv",
      "rtl/psr_chiplink.sv",
      "rtl/psr_seq.sv",
      "rtl/psr_top_bist.sv",
      "rtl/psr_ahb_slave.sv",
      "rtl/psr_cdc_bridge.sv",
      "rtl/psr_cfg_master.sv",
      "rtl/psr_top.sv",
      "tb/psr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset +seed=3 +verilator+rand+reset+2",
      "+test=ahb_load",
      "+test=chiplink",
      "+test=backpressure +seed=1",
      "+test=same_trace",
      "+test=stamp_wrap",
      "+test=bist",
      "+test=phase_errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/psr_part/config.mk",
    "sdc": [
      "flow/psr_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
