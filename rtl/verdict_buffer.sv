// Two-entry output buffer of the verdict stream.
module verdict_buffer (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        in_valid,
  input  logic [27:0] in_data,
  output logic [1:0]  held,

  output logic        m_verdict_valid,
  input  logic        m_verdict_ready,
  output logic [27:0] m_verdict_data
);

  // m_verdict_ready is used only as the select of the last mux in front of
  // each flop. Both arms are prepared from flops and the macro output. The
  // queue reads only into room it can count, so no word arrives while the
  // spare entry is full, and the spare needs no ready.
  logic        spare_valid;
  logic [27:0] spare_data;
  logic        out_valid;
  logic [27:0] out_data;

  logic        out_valid_pop;
  logic        out_valid_hold;
  logic [27:0] out_data_pop;
  logic [27:0] out_data_hold;
  logic        spare_valid_pop;
  logic        spare_valid_hold;

  assign out_valid_pop    = spare_valid || in_valid;
  assign out_valid_hold   = out_valid || in_valid;
  assign out_data_pop     = spare_valid ? spare_data : in_data;
  assign out_data_hold    = out_valid ? out_data : in_data;
  assign spare_valid_pop  = spare_valid && in_valid;
  assign spare_valid_hold = spare_valid || (out_valid && in_valid);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= m_verdict_ready ? out_valid_pop : out_valid_hold;
      spare_valid <= m_verdict_ready ? spare_valid_pop : spare_valid_hold;
    end
  end

  always_ff @(posedge clk_core) begin
    out_data   <= m_verdict_ready ? out_data_pop : out_data_hold;
    if (!spare_valid)
      spare_data <= in_data;
  end

  assign held            = {spare_valid, out_valid};
  assign m_verdict_valid = out_valid;
  assign m_verdict_data  = out_data;

endmodule
