rtl/lane.sv
rtl/lane_buffer.sv
rtl/lane_sequencer.sv
rtl/lane_pairs.sv
rtl/hist_bank.sv
rtl/bank_byte.sv
rtl/bank_pair.sv
rtl/presence_exchange.sv
rtl/presence_bank.sv
rtl/presence_count.sv
rtl/estimator.sv
rtl/estimator_term.sv
rtl/estimator_table.sv
rtl/classifier.sv
rtl/clock_gate.sv
sim/fakeregfile_64x64.v
sim/fakeregfile_128x64.v
cells.sv
