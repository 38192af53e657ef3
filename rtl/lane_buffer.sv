// Lane input buffer of 16 sample words, with a credit pulse for each word taken.
module lane_buffer #(
  parameter int W = 8
) (
  input  logic           clk_core,
  input  logic           rst_core_n,

  input  logic           smp_valid,
  input  logic           smp_first,
  input  logic [8*W-1:0] smp_data,
  output logic           smp_ready,

  input  logic           take,
  output logic           head_valid,
  output logic           head_first,
  output logic [8*W-1:0] head_data
);

  // INPUT REGISTERS

  logic           in_valid;
  logic           in_first;
  logic [8*W-1:0] in_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      in_valid <= 1'b0;
    else
      in_valid <= smp_valid;
    in_first <= smp_first;
    in_data  <= smp_data;
  end

  // STORAGE

  logic [8*W-1:0] word_data [16];
  logic [15:0]    word_first;
  logic [3:0]     write_ptr;
  logic [3:0]     read_ptr;
  logic [4:0]     fill;

  always_ff @(posedge clk_core) begin
    if (in_valid) begin
      word_data[write_ptr]  <= in_data;
      word_first[write_ptr] <= in_first;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (in_valid)
        write_ptr <= write_ptr + 4'd1;
      if (take)
        read_ptr <= read_ptr + 4'd1;
      fill <= fill + 5'(in_valid) - 5'(take);
    end
  end

  assign head_valid = (fill != 5'd0);
  assign head_first = word_first[read_ptr];
  assign head_data  = word_data[read_ptr];

  // CREDIT RETURN

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      smp_ready <= 1'b0;
    else
      smp_ready <= take;
  end

endmodule
