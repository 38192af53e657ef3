// Two-flop synchronizer for one bit from another clock domain.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_meta;  // first stage, may go metastable
  logic sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out  <= sync_meta;
  end

  assign q = sync_out;

endmodule
