{
  "top": "zamora_slm",
  "files": [
    "rtl/zslm_sram_256x128.sv",
    "rtl/zslm_sram_256x64.sv",
    "rtl/zslm_sram_256x32.sv",
    "rtl/zslm_clock_gate.sv",
    "rtl/zslm_sync.sv",
    "rtl/zslm_clocks.sv",
    "rtl/zslm_regs.sv",
    "rtl/zslm_scheduler.sv",
    "rtl/zslm_ingest.sv",
    "rtl/zslm_re_read.sv",
    "rtl/zslm_dmrs_gen.sv",
    "rtl/zslm_multiply.sv",
    "rtl/zslm_square.sv",
    "rtl/zslm_lane.sv",
    "rtl/zslm_log2.sv",
    "rtl/zslm_state_update.sv",
    "rtl/zslm_sinr.sv",
    "rtl/zslm_report.sv",
    "rtl/zamora_slm.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zslm_tb",
    "files": [
      "tb/zslm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=collisions",
      "+case=same_peer",
      "+case=links",
      "+case=tx_skip",
      "+case=backpressure +re_gap=30 +sci_gap=30 +rpt_stall=40 +seed=3",
      "+case=reg_during_slot",
      "+case=core_reset",
      "+case=axil_reset",
      "+case=high_subch",
      "+case=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zslm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
