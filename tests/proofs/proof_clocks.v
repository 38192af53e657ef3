module proof_clocks #(
  parameter CORE_RESET   = 8,          // minimum rst_core_n, clk_core cycles
  parameter FABRIC_RESET = 4           // minimum rst_fabric_n, clk_fabric cycles
) (
  input  wire fabric_long,             // this clk_fabric half period takes 4 steps, else 3
  input  wire rst_core_n,
  input  wire rst_fabric_n,
  output reg  clk_core,
  output reg  clk_fabric
);

  // CLOCKS
  // clk_core takes 4 steps a period and clk_fabric 6 to 8, so that the
  // ratio of 1.75 and every phase between the two clocks are covered.
  reg       core_count = 1'b0;
  reg [1:0] fabric_count = 2'd0;

  initial clk_core = 1'b0;
  initial clk_fabric = 1'b0;

  always @($global_clock) begin
    core_count <= !core_count;
    if (core_count)
      clk_core <= !clk_core;
    if (fabric_count == 2'd3 || (fabric_count == 2'd2 && !fabric_long)) begin
      clk_fabric   <= !clk_fabric;
      fabric_count <= 2'd0;
    end else begin
      fabric_count <= fabric_count + 2'd1;
    end
  end

  // RESETS
  // Each reset is low at the start, falls at any step, and rises only at a
  // rising edge of its own clock that is at least the minimum number of its
  // edges after it fell. The edge at which it rises still samples it low.
  reg       started = 1'b0;
  reg       core_clock_before = 1'b0;
  reg       fabric_clock_before = 1'b0;
  reg       core_reset_before = 1'b0;
  reg       fabric_reset_before = 1'b0;
  reg [3:0] core_low_edges = 4'd0;
  reg [3:0] fabric_low_edges = 4'd0;

  wire core_rise   = clk_core && !core_clock_before;
  wire fabric_rise = clk_fabric && !fabric_clock_before;
  wire [3:0] core_low_now   = core_reset_before ? 4'd0 : core_low_edges + (core_rise && core_low_edges != 4'd15);
  wire [3:0] fabric_low_now = fabric_reset_before ? 4'd0 : fabric_low_edges + (fabric_rise && fabric_low_edges != 4'd15);

  always @($global_clock) begin
    started             <= 1'b1;
    core_clock_before   <= clk_core;
    fabric_clock_before <= clk_fabric;
    core_reset_before   <= rst_core_n;
    fabric_reset_before <= rst_fabric_n;
    core_low_edges      <= core_low_now;
    fabric_low_edges    <= fabric_low_now;
  end

  always @* begin
    if (!started) begin
      assume (!rst_core_n);
      assume (!rst_fabric_n);
    end else begin
      if (rst_core_n && !core_reset_before)
        assume (core_rise && core_low_now >= CORE_RESET);
      if (rst_fabric_n && !fabric_reset_before)
        assume (fabric_rise && fabric_low_now >= FABRIC_RESET);
    end
  end

endmodule
