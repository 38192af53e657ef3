module credit_check #(
  parameter int RESET_CYCLES = 8       // minimum length of rst_core_n
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         s_axis_tvalid,
  input  logic [511:0] s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         m_verdict_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready
);

  // DESIGN

  logic         s_axis_tready;
  logic         m_verdict_valid;
  logic [27:0]  m_verdict_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [39:0]  scan_out;

  prescreen dut (
    .clk_core, .rst_core_n, .clk_fabric, .rst_fabric_n,
    .s_axis_tvalid, .s_axis_tready, .s_axis_tdata, .s_axis_tuser, .s_axis_tlast,
    .m_verdict_valid, .m_verdict_ready, .m_verdict_data,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout, .ahb_hrdata, .ahb_hresp, .irq,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (40'd0), .scan_out
  );

  // RESET
  // Low from the start, and for RESET_CYCLES at least every time.
  logic [3:0] low_cycles = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk_core) begin
    started    <= 1'b1;
    low_cycles <= rst_core_n ? 4'd0 : (low_cycles == 4'(RESET_CYCLES)) ? low_cycles : low_cycles + 4'd1;
  end

  always_comb begin
    if (!started || (low_cycles != 4'd0 && low_cycles < 4'(RESET_CYCLES)))
      assume (!rst_core_n);
  end

  // WHERE THE MUTANT WOULD DIFFER
  // The mutant drops the credit test from read_go, so the two differ only
  // where every other term of read_go holds with fewer than four credits.
  always_comb begin
    if (started)
      assert (!(dut.u_feed0.read_ready && dut.u_feed0.pace == 2'd0 && !dut.u_feed0.write_low
                && !dut.u_feed0.write_high && dut.u_feed0.credit < 5'd4));
  end

endmodule
