{
  "top": "prescreen",
  "files": [
    "build/w4/src/rtl/ahb_regs.sv",
    "build/w4/src/rtl/bank_byte.sv",
    "build/w4/src/rtl/bank_pair.sv",
    "build/w4/src/rtl/cdc_ack.sv",
    "build/w4/src/rtl/cdc_core.sv",
    "build/w4/src/rtl/cdc_req.sv",
    "build/w4/src/rtl/classifier.sv",
    "build/w4/src/rtl/clock_gate.sv",
    "build/w4/src/rtl/estimator.sv",
    "build/w4/src/rtl/estimator_table.sv",
    "build/w4/src/rtl/estimator_term.sv",
    "build/w4/src/rtl/feed.sv",
    "build/w4/src/rtl/hist_bank.sv",
    "build/w4/src/rtl/intake.sv",
    "build/w4/src/rtl/lane.sv",
    "build/w4/src/rtl/lane_buffer.sv",
    "build/w4/src/rtl/lane_pairs.sv",
    "build/w4/src/rtl/lane_sequencer.sv",
    "build/w4/src/rtl/prescreen.sv",
    "build/w4/src/rtl/presence_bank.sv",
    "build/w4/src/rtl/presence_count.sv",
    "build/w4/src/rtl/presence_exchange.sv",
    "build/w4/src/rtl/reorder.sv",
    "build/w4/src/rtl/reorder_ram.sv",
    "build/w4/src/rtl/sample_ram.sv",
    "build/w4/src/rtl/sampler.sv",
    "build/w4/src/rtl/stats.sv",
    "build/w4/src/rtl/sync_2ff.sv",
    "build/w4/src/rtl/tag_fifo.sv",
    "build/w4/src/rtl/verdict_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prescreen_tb",
    "files": [
      "build/w4/src/model/prescreen_model.sv",
      "build/w4/src/tb/prescreen_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=queue_full",
      "+test=framing,credit_gap,slow_start",
      "+test=hard_cases",
      "+test=thresholds,class_rule",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=registers,stream,reach",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/w4/src/model/prescreen_model.sv",
  "macros": [
    "lane",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prescreen_w4/config.mk",
    "sdc": [
      "constraints/prescreen.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 96.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
