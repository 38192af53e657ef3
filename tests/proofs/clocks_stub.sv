module proof_clocks (
  input  logic fabric_long,
  input  logic rst_core_n,
  input  logic rst_fabric_n,
  output logic clk_core,
  output logic clk_fabric
);
endmodule
