{
  "top": "mdet",
  "files": [
    "rtl/mdet_cfg_regs.sv",
    "rtl/mdet_channel_write.sv",
    "rtl/mdet_clock_gate.sv",
    "rtl/mdet_core_settings.sv",
    "rtl/mdet_gram_mf.sv",
    "rtl/mdet_gram_store.sv",
    "rtl/mdet_inversion.sv",
    "rtl/mdet_issue.sv",
    "rtl/mdet_lane.sv",
    "rtl/mdet_llr_fifo.sv",
    "rtl/mdet_llr_gen.sv",
    "rtl/mdet_min_search.sv",
    "rtl/mdet_prior_map.sv",
    "rtl/mdet_prior_write.sv",
    "rtl/mdet_reciprocal.sv",
    "rtl/mdet_reset_sync.sv",
    "rtl/mdet_sram_2048x39.sv",
    "rtl/mdet_sram_256x128.sv",
    "rtl/mdet_sync_bit.sv",
    "rtl/mdet_valid_copy.sv",
    "rtl/mdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mdet_tb",
    "files": [
      "tb/mdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=gaps",
      "+test=core_reset,reset_waiting,reset_sweep",
      "+test=cfg_reset",
      "+test=settings",
      "+test=review",
      "+test=banks",
      "+test=commits",
      "+test=status",
      "+test=resend",
      "+test=gram_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdet_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mdet_func.sdc"
    ]
  },
  "goal": {
    "figure": "re_pass_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Complexity MIMO Detection Based on DRSD With ISMMSE-PIC (IEEE Access, 2024)"
    ]
  }
}
