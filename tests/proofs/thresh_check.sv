module thresh_check (
  input  logic         fabric_long,
  input  logic         rst_core_n,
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

  logic clk_core;
  logic clk_fabric;

  proof_clocks u_clocks (.fabric_long, .rst_core_n, .rst_fabric_n, .clk_core, .clk_fabric);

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

  // WHERE THE MUTANT WOULD DIFFER
  // The mutant takes acked as ack_seen alone. acked is read only by
  // set_delivered and user_inflight, and while the end is out of reset with
  // ack_seen high (so no load), the two forms give these different values
  // exactly when req is low and user_inflight is set or set_delivered clear.
  always_comb begin
    assert (!(dut.u_ahb.end_rst_n && dut.u_ahb.u_thresh.ack_seen && !dut.u_ahb.u_thresh.req
              && (dut.u_ahb.user_inflight || !dut.u_ahb.set_delivered)));
  end

  // REACHED PHASES
  // The last two are a reset that finds the acknowledge seen at the fabric
  // end, the end leaving that reset, and a set delivered after it.
  logic reset_in_handshake = 1'b0;

  always_ff @(posedge clk_fabric) begin
    if (!dut.u_ahb.end_rst_n && dut.u_ahb.u_thresh.ack_seen)
      reset_in_handshake <= 1'b1;
  end

  always_comb begin
    cover (reset_in_handshake && dut.u_ahb.end_rst_n);
    cover (reset_in_handshake && dut.u_ahb.end_rst_n && dut.u_ahb.set_delivered);
    cover (dut.u_ahb.set_delivered);
    cover (dut.u_ahb.user_inflight && dut.u_ahb.u_thresh.req);
    cover (dut.u_ahb.end_rst_n && dut.u_ahb.u_thresh.ack_seen && !dut.u_ahb.u_thresh.req);
    cover (!rst_fabric_n && dut.u_ahb.u_thresh.ack_seen);
    cover (!rst_core_n && dut.u_ahb.u_thresh.ack_seen);
  end

endmodule
