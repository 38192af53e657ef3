// Window to presence bank exchange: each bank takes its lowest window of the word.
module presence_exchange #(
  parameter int W = 8,
  localparam int BANK_BITS = $clog2(W)
) (
  input  logic            clk_core,
  input  logic            rst_core_n,

  input  logic            window_valid,
  input  logic            first,
  input  logic [12*W-1:0] window_hash,

  output logic            look_valid,
  output logic            look_first,
  output logic [W-1:0]    look_used,     // the bank has a window in this word
  output logic [9*W-1:0]  look_bit
);

  // HASH REGISTERS

  logic            hash_valid;
  logic            hash_first;
  logic [12*W-1:0] hash;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      hash_valid <= 1'b0;
    else
      hash_valid <= window_valid;
    hash_first <= first;
    hash       <= window_hash;
  end

  // EXCHANGE

  logic [W-1:0]   used;
  logic [9*W-1:0] bit_index;

  always_comb begin
    used      = '0;
    bit_index = '0;
    for (int m = 0; m < W; m++) begin
      for (int k = W - 1; k >= 0; k--) begin
        if (hash[12*k + 11 -: BANK_BITS] == BANK_BITS'(m)) begin
          used[m]            = 1'b1;
          bit_index[9*m +: 9] = hash[12*k +: 9];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      look_valid <= 1'b0;
    else
      look_valid <= hash_valid;
    look_first <= hash_first;
    look_used  <= used;
    look_bit   <= bit_index;
  end

endmodule
