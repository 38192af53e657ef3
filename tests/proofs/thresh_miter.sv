module thresh_miter (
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

  // MUTANT OF THE REGISTER BLOCK
  // Fed from the nets of u_ahb. The mutant can act only through
  // set_delivered and user_inflight, so these and the outputs that
  // depend on them are compared.
  logic gate_hreadyout;
  logic gate_hresp;
  logic gate_thresh_req;
  logic gate_snap_req;

  ahb_regs_mutant gate (
    .clk_fabric,
    .rst_fabric_n,
    .core_reset_n      (dut.core_reset_in_fabric_n),
    .fabric_echo_n     (dut.fabric_echo_n),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout     (gate_hreadyout),
    .ahb_hrdata        (),
    .ahb_hresp         (gate_hresp),
    .irq               (),
    .thresh_req        (gate_thresh_req),
    .thresh_payload    (),
    .thresh_ack        (dut.thresh_ack),
    .snap_req          (gate_snap_req),
    .snap_ack          (dut.snap_ack),
    .snap_data_req     (dut.snap_data_req),
    .snap_payload      (dut.snap_payload),
    .snap_data_ack     (),
    .event_req         (dut.event_req),
    .event_ack         (),
    .core_active_async (dut.core_active)
  );

  always_comb begin
    assert (gate.set_delivered == dut.u_ahb.set_delivered);
    assert (gate.user_inflight == dut.u_ahb.user_inflight);
    assert (gate_hreadyout == ahb_hreadyout);
    assert (gate_hresp == ahb_hresp);
    assert (gate_thresh_req == dut.thresh_req);
    assert (gate_snap_req == dut.snap_req);
  end

endmodule
