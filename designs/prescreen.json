{
  "top": "prescreen",
  "files": [
    "rtl/ahb_regs.sv",
    "rtl/bank_byte.sv",
    "rtl/bank_pair.sv",
    "rtl/cdc_ack.sv",
    "rtl/cdc_core.sv",
    "rtl/cdc_req.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/estimator.sv",
    "rtl/estimator_table.sv",
    "rtl/estimator_term.sv",
    "rtl/feed.sv",
    "rtl/hist_bank.sv",
    "rtl/intake.sv",
    "rtl/lane.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_pairs.sv",
    "rtl/lane_sequencer.sv",
    "rtl/prescreen.sv",
    "rtl/presence_bank.sv",
    "rtl/presence_count.sv",
    "rtl/presence_exchange.sv",
    "rtl/reorder.sv",
    "rtl/reorder_ram.sv",
    "rtl/sample_ram.sv",
    "rtl/sampler.sv",
    "rtl/stats.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_fifo.sv",
    "rtl/verdict_buffer.sv"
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
      "model/prescreen_model.sv",
      "tb/prescreen_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=queue_full",
      "+test=framing,slow_start",
      "+test=hard_cases",
      "+test=thresholds",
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
  "model": "model/prescreen_model.sv",
  "macros": [
    "lane",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prescreen/config.mk",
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