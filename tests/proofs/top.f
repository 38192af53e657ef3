rtl/ahb_regs.sv
rtl/bank_byte.sv
rtl/bank_pair.sv
rtl/cdc_ack.sv
rtl/cdc_core.sv
rtl/cdc_req.sv
rtl/classifier.sv
rtl/clock_gate.sv
rtl/estimator.sv
rtl/estimator_table.sv
rtl/estimator_term.sv
rtl/feed.sv
rtl/hist_bank.sv
rtl/intake.sv
rtl/lane.sv
rtl/lane_buffer.sv
rtl/lane_pairs.sv
rtl/lane_sequencer.sv
rtl/prescreen.sv
rtl/presence_bank.sv
rtl/presence_count.sv
rtl/presence_exchange.sv
rtl/reorder.sv
rtl/reorder_ram.sv
rtl/sample_ram.sv
rtl/sampler.sv
rtl/stats.sv
rtl/sync_2ff.sv
rtl/tag_fifo.sv
rtl/verdict_buffer.sv
sim/fakeregfile_64x64.v
sim/fakeregfile_128x64.v
sim/fakeram7_64x256.v
sim/fakeram7_64x28.v
cells.sv
