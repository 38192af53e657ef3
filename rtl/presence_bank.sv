// Presence bank of 512 window bits, clocked in eight gated groups of 64.
module presence_bank (
  input  logic       clk_core,
  input  logic       test_mode,

  input  logic       look_valid,
  input  logic       look_first,    // clear the bank, then set the bit
  input  logic       look_used,
  input  logic [8:0] look_bit,

  output logic       repeat_hit
);

  logic [511:0] all_bits;
  logic [63:0]  bit_select;
  logic         clear;
  logic         set;

  assign bit_select = 64'd1 << look_bit[5:0];
  assign clear      = look_valid && look_first;
  assign set        = look_valid && look_used;

  // GROUPS

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic        write;
    logic        group_clk;
    logic [63:0] bits;

    assign write = clear || (set && (look_bit[8:6] == 3'(g)));

    clock_gate u_gate (
      .clk       (clk_core),
      .enable    (write),
      .test_mode (test_mode),
      .clk_gated (group_clk)
    );

    // No reset: the first word of every sample clears the bank.
    always_ff @(posedge group_clk) begin
      bits <= (clear ? 64'd0 : bits)
            | ((set && (look_bit[8:6] == 3'(g))) ? bit_select : 64'd0);
    end

    assign all_bits[64*g +: 64] = bits;
  end

  // LOOKUP

  always_ff @(posedge clk_core) begin
    repeat_hit <= set && !look_first && all_bits[look_bit];
  end

endmodule
