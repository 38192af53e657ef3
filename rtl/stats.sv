// Statistics counters of the core: verdicts by class and the repeat sum.
module stats (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        m_verdict_valid,
  input  logic        m_verdict_ready,
  input  logic [1:0]  verdict_class,

  input  logic        repeats_valid,
  input  logic [10:0] repeats_value,

  output logic [31:0] count_bypass,
  output logic [31:0] count_fast,
  output logic [31:0] count_strong,
  output logic [31:0] count_framing,
  output logic [31:0] repeat_sum,
  output logic        framing_event
);

  // VERDICT HANDSHAKE

  logic       taken;
  logic [1:0] taken_class;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      taken <= 1'b0;
    else
      taken <= m_verdict_valid && m_verdict_ready;
  end

  always_ff @(posedge clk_core)
    taken_class <= verdict_class;

  // COUNTERS

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      count_bypass  <= 32'd0;
      count_fast    <= 32'd0;
      count_strong  <= 32'd0;
      count_framing <= 32'd0;
      repeat_sum    <= 32'd0;
      framing_event <= 1'b0;
    end else begin
      if (taken && (taken_class == 2'd0))
        count_bypass <= count_bypass + 32'd1;
      if (taken && (taken_class == 2'd1))
        count_fast <= count_fast + 32'd1;
      if (taken && (taken_class == 2'd2))
        count_strong <= count_strong + 32'd1;
      if (taken && (taken_class == 2'd3))
        count_framing <= count_framing + 32'd1;
      if (repeats_valid)
        repeat_sum <= repeat_sum + {21'd0, repeats_value};
      framing_event <= taken && (taken_class == 2'd3);
    end
  end

endmodule
