// Entropy estimator: sums c * L(c) over both histograms and forms h0 and h1.
module estimator #(
  parameter int W = 8,
  localparam int COUNT_BITS = $clog2(1024 / W) + 1
) (
  input  logic          clk_core,
  input  logic          rst_core_n,

  input  logic [64*W-1:0] byte_words,   // one word from each byte bank
  input  logic [64*W-1:0] pair_words,   // one word from each pair bank
  input  logic          word_first,
  input  logic          word_last,

  output logic          done,
  output logic [6:0]    h0,
  output logic [6:0]    h1
);

  // E1 TO E7, ONE TERM PER COUNTER POSITION

  logic [25:0] byte_term [4];
  logic [25:0] pair_term [4];

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic [W*COUNT_BITS-1:0] byte_count;
    logic [W*COUNT_BITS-1:0] pair_count;

    // A bank counter never exceeds 1,024 / W, so its high bits are left out.
    always_comb begin
      for (int k = 0; k < W; k++) begin
        byte_count[COUNT_BITS*k +: COUNT_BITS] = byte_words[64*k + 16*i +: COUNT_BITS];
        pair_count[COUNT_BITS*k +: COUNT_BITS] = pair_words[64*k + 16*i +: COUNT_BITS];
      end
    end

    estimator_term #(.W(W)) u_byte_term (
      .clk_core   (clk_core),
      .bank_count (byte_count),
      .term       (byte_term[i])
    );

    estimator_term #(.W(W)) u_pair_term (
      .clk_core   (clk_core),
      .bank_count (pair_count),
      .term       (pair_term[i])
    );
  end

  // CONTROL ALONG THE STAGES

  logic [9:0]  first_pipe;
  logic [10:0] last_pipe;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      first_pipe <= {first_pipe[8:0], word_first};
      last_pipe  <= {last_pipe[9:0], word_last};
    end
  end

  // E8, SUMS OF TWO TERMS

  logic [25:0] byte_part [2];
  logic [25:0] pair_part [2];

  always_ff @(posedge clk_core) begin
    byte_part[0] <= byte_term[0] + byte_term[1];
    byte_part[1] <= byte_term[2] + byte_term[3];
    pair_part[0] <= pair_term[0] + pair_term[1];
    pair_part[1] <= pair_term[2] + pair_term[3];
  end

  // E9, SUM OF THE WORD

  logic [25:0] byte_sum;
  logic [25:0] pair_sum;

  always_ff @(posedge clk_core) begin
    byte_sum <= byte_part[0] + byte_part[1];
    pair_sum <= pair_part[0] + pair_part[1];
  end

  // E10, ACCUMULATE S0 AND FORM THE WORD'S DIFFERENCE

  logic [25:0]        s0;
  logic signed [26:0] word_difference;

  always_ff @(posedge clk_core) begin
    if (first_pipe[8])
      s0 <= byte_sum;
    else
      s0 <= s0 + byte_sum;
    word_difference <= $signed({1'b0, byte_sum}) - $signed({1'b0, pair_sum});
  end

  // E11, ACCUMULATE S0 - S1

  logic signed [26:0] difference;

  always_ff @(posedge clk_core) begin
    if (first_pipe[9])
      difference <= word_difference;
    else
      difference <= difference + word_difference;
  end

  // E12, ENTROPIES

  logic [7:0] s0_high;
  logic [6:0] h0_raw;

  // S0 >> 18 never exceeds 160, the value of a sample of one byte value.
  assign s0_high = s0[25:18];
  assign h0_raw = 7'(8'd160 - s0_high);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      done <= 1'b0;
    else
      done <= last_pipe[10];
    h0 <= (s0_high < 8'd33) ? 7'd127 : h0_raw;
    if (difference[26])
      h1 <= 7'd0;
    else if (difference[25])
      h1 <= 7'd127;
    else
      h1 <= difference[24:18];
  end

endmodule
