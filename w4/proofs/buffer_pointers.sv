module buffer_pointers #(
  parameter int W = 4
) (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           smp_valid,
  input  logic           smp_first,
  input  logic [8*W-1:0] smp_data,
  input  logic           take
);

  localparam int DEPTH = 24;

  // BUFFER

  logic           smp_ready;
  logic           head_valid;
  logic           head_first;
  logic [8*W-1:0] head_data;

  lane_buffer #(.W(W)) dut (
    .clk_core, .rst_core_n, .smp_valid, .smp_first, .smp_data, .smp_ready,
    .take, .head_valid, .head_first, .head_data
  );

  // RESET

  logic started = 1'b0;

  always_ff @(posedge clk_core)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_core_n);
  end

  // POINTERS

  always_comb begin
    if (started) begin
      assert (dut.write_ptr < DEPTH);
      assert (dut.read_ptr < DEPTH);
    end
  end

  // REACHED STATES
  // Both pointers at the last entry as they wrap.
  always_comb begin
    cover (started && dut.in_valid && dut.write_ptr == DEPTH - 1);
    cover (started && take && dut.read_ptr == DEPTH - 1);
  end

endmodule
