{
  "top": "prescreen",
  "files": [
    "build/rev2/src/rtl/ahb_regs.sv",
    "build/rev2/src/rtl/bank_byte.sv",
    "build/rev2/src/rtl/bank_pair.sv",
    "build/rev2/src/rtl/cdc_ack.sv",
    "build/rev2/src/rtl/cdc_core.sv",
    "build/rev2/src/rtl/cdc_req.sv",
    "build/rev2/src/rtl/classifier.sv",
    "build/rev2/src/rtl/clock_gate.sv",
    "build/rev2/src/rtl/estimator.sv",
    "build/rev2/src/rtl/estimator_table.sv",
    "build/rev2/src/rtl/estimator_term.sv",
    "build/rev2/src/rtl/feed.sv",
    "build/rev2/src/rtl/hist_bank.sv",
    "build/rev2/src/rtl/intake.sv",
    "build/rev2/src/rtl/lane.sv",
    "build/rev2/src/rtl/lane_buffer.sv",
    "build/rev2/src/rtl/lane_pairs.sv",
    "build/rev2/src/rtl/lane_sequencer.sv",
    "build/rev2/src/rtl/prescreen.sv",
    "build/rev2/src/rtl/presence_bank.sv",
    "build/rev2/src/rtl/presence_count.sv",
    "build/rev2/src/rtl/presence_exchange.sv",
    "build/rev2/src/rtl/reorder.sv",
    "build/rev2/src/rtl/reorder_ram.sv",
    "build/rev2/src/rtl/sample_ram.sv",
    "build/rev2/src/rtl/sampler.sv",
    "build/rev2/src/rtl/stats.sv",
    "build/rev2/src/rtl/sync_2ff.sv",
    "build/rev2/src/rtl/tag_fifo.sv",
    "build/rev2/src/rtl/verdict_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.666,
      "target_ns": 0.666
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
      "build/rev2/src/model/prescreen_model.sv",
      "build/rev2/src/tb/prescreen_tb.sv"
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
      "+test=registers",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/rev2/src/model/prescreen_model.sv",
  "macros": [
    "lane",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prescreen_1500/config.mk",
    "sdc": [
      "constraints/prescreen.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 64.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
