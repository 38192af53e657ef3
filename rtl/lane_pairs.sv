// Pair bins and window hashes, formed one lane word after the word is taken.
module lane_pairs #(
  parameter int W = 8,
  localparam int WORDS = 1024 / W,
  localparam int INDEX_BITS = $clog2(WORDS),
  localparam int BEAT_BITS = $clog2(64 / W)
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  take,
  input  logic [INDEX_BITS-1:0] take_index,
  input  logic [8*W-1:0]        head_data,

  output logic                  pair_valid,
  output logic                  pair_first,    // pairs of word 0
  output logic [9*W-1:0]        pair_bin,      // hash9 of the pair at byte k
  output logic [12*W-1:0]       window_hash    // hash of the window at byte k
);

  // WORD WAITING FOR ITS SUCCESSOR

  logic                  word_valid;
  logic [INDEX_BITS-1:0] word_index;
  logic [8*W-1:0]        word_data;
  logic [23:0]           beat_head;      // bytes 0 to 2 of the beat's first word
  logic                  beat_end;

  assign beat_end   = (word_index[BEAT_BITS-1:0] == '1);
  assign pair_valid = word_valid && (beat_end || take);
  assign pair_first = (word_index == '0);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      word_valid <= 1'b0;
    else if (take)
      word_valid <= 1'b1;
    else if (pair_valid)
      word_valid <= 1'b0;
    if (take) begin
      word_index <= take_index;
      word_data  <= head_data;
    end
    if (take && (take_index[BEAT_BITS-1:0] == '0))
      beat_head <= head_data[23:0];
  end

  // BYTES OF THE WORD AND THREE FOLLOWING

  logic [23:0] next_bytes;
  logic [7:0]  bytes [W+3];

  // The last word of a beat wraps to the beat's first word, which keeps
  // the old beat_head value even if the next beat starts in this cycle.
  assign next_bytes = beat_end ? beat_head : head_data[23:0];

  always_comb begin
    for (int i = 0; i < W; i++)
      bytes[i] = word_data[8*i +: 8];
    for (int i = 0; i < 3; i++)
      bytes[W+i] = next_bytes[8*i +: 8];
  end

  // HASHES

  always_comb begin
    for (int k = 0; k < W; k++) begin
      pair_bin[9*k +: 9] = {bytes[k], 1'b0}
                         ^ {1'b0, bytes[k+1][4:0], bytes[k+1][7:5]};
      window_hash[12*k +: 12] = {bytes[k], 4'b0}
                              ^ {2'b0, bytes[k+1], 2'b0}
                              ^ {4'b0, bytes[k+2]}
                              ^ {bytes[k+3][3:0], bytes[k+3]};
    end
  end

endmodule
