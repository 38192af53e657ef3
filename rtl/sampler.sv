// Sampler: deals kept beats to the sample buffer of the current lane.
module sampler (
  input  logic         clk_core,

  input  logic [255:0] beat_high,
  input  logic         beat_keep,
  input  logic [3:0]   beat_word,
  input  logic         sample_start,
  input  logic         sample_end,
  input  logic [3:0]   lane_now,

  output logic [3:0]   write_low,      // first word of a kept beat, one strobe a buffer
  output logic [4:0]   write_word,
  output logic [255:0] write_high_data,
  output logic [3:0]   buffer_start,
  output logic [3:0]   buffer_end
);

  // The upper half is written one cycle after the lower half, so it is taken
  // from every beat without an enable.
  always_ff @(posedge clk_core)
    write_high_data <= beat_high;

  assign write_low    = {4{beat_keep}} & lane_now;
  assign write_word   = {beat_word, 1'b0};
  assign buffer_start = {4{sample_start}} & lane_now;
  assign buffer_end   = {4{sample_end}} & lane_now;

endmodule
