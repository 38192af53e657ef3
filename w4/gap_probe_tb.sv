`timescale 1ns/1ps

module gap_probe_tb;

  localparam int W = 4;
  localparam int BLOCKS = 48;          // twelve rounds of the four lanes
  localparam int LIMIT = 1024 / W + 100;
  localparam int SHOWN_CLASHES = 10;

  // CLOCKS AND RESETS

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #0.357 clk_core = !clk_core;
  always #0.625 clk_fabric = !clk_fabric;

  // DUT

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [11:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         m_verdict_valid;
  logic [27:0]  m_verdict_data;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [39:0]  scan_out;

  prescreen dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_fabric      (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .m_verdict_valid (m_verdict_valid),
    .m_verdict_ready (1'b1),
    .m_verdict_data  (m_verdict_data),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  // LANE INPUT BUFFERS

  int buffer_depth [4];
  int feed_credit [4];
  int buffer_fill [4];
  int peak_fill [4];

  `define LANE_BUFFER(k) \
    assign buffer_depth[k] = dut.u_lane``k.u_buffer.DEPTH; \
    assign feed_credit[k]  = dut.u_feed``k.LANE_BUFFER_DEPTH; \
    assign buffer_fill[k]  = int'(dut.u_lane``k.u_buffer.fill);

  `LANE_BUFFER(0)
  `LANE_BUFFER(1)
  `LANE_BUFFER(2)
  `LANE_BUFFER(3)

  // HOLDING WORD
  // A word returned from the macro while the holding word is full and the
  // shift register still busy would overwrite the holding word. The feed
  // without a holding word is built with FEED_WITHOUT_HOLD, which leaves this
  // check out.

  logic [3:0] hold_clash;

`ifdef FEED_WITHOUT_HOLD
  assign hold_clash = '0;
`else
  `define HOLD_CLASH(k) \
    assign hold_clash[k] = dut.u_feed``k.data_valid && dut.u_feed``k.hold_valid && (dut.u_feed``k.rest_count != '0);

  `HOLD_CLASH(0)
  `HOLD_CLASH(1)
  `HOLD_CLASH(2)
  `HOLD_CLASH(3)
`endif

  // MONITOR

  longint cycle = 0;
  longint last_beat [BLOCKS];
  longint verdict_at [BLOCKS];
  int     verdicts = 0;
  int     clashes = 0;
  int     errors = 0;

  // The consumer is always ready, so every cycle with valid high carries a
  // new verdict. Its valid went high at the edge before the one it is seen at.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;

    if (rst_core_n && m_verdict_valid) begin
      if (int'(m_verdict_data[11:0]) != verdicts) begin
        errors++;
        $display("ERROR verdict %0d carries tag %0d", verdicts, m_verdict_data[11:0]);
      end
      if (verdicts < BLOCKS)
        verdict_at[verdicts] = cycle - 1;
      verdicts++;
    end

    for (int k = 0; k < 4; k++) begin
      if (rst_core_n && buffer_fill[k] > peak_fill[k])
        peak_fill[k] = buffer_fill[k];
      if (rst_core_n && hold_clash[k]) begin
        errors++;
        clashes++;
        if (clashes <= SHOWN_CLASHES)
          $display("ERROR lane %0d: hold clash at cycle %0d, read word returned into a full holding word", k, cycle);
      end
    end
  end

  // INTAKE DRIVER
  // Valid drops for a beat with the given chance, but never while a beat
  // waits for ready.

  int block = 0;
  int beat = 0;
  int gap_percent = 0;

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (beat == 63)
        last_beat[block] = cycle;
      beat = (beat == 63) ? 0 : beat + 1;
      if (beat == 0)
        block++;
    end

    if (block < BLOCKS && ($urandom % 100) < gap_percent && !(s_axis_tvalid && !s_axis_tready)) begin
      s_axis_tvalid <= 1'b0;
    end else if (block < BLOCKS) begin
      s_axis_tvalid <= 1'b1;
      for (int i = 0; i < 16; i++)
        s_axis_tdata[32*i +: 32] <= $urandom;
      s_axis_tuser <= 12'(block);
      s_axis_tlast <= (beat == 63);
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // TEST

  initial begin
    longint latency;
    int worst;
    int worst_block;
    int peak;
    int peak_lane;

    void'($value$plusargs("gap=%d", gap_percent));

    repeat (12) @(posedge clk_core);
    rst_fabric_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b1;

    wait (verdicts >= BLOCKS);
    repeat (4) @(posedge clk_core);

    // Latency
    worst = 0;
    worst_block = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      latency = verdict_at[b] - last_beat[b];
      if (latency > worst) begin
        worst = int'(latency);
        worst_block = b;
      end
      if (latency > LIMIT) begin
        errors++;
        $display("ERROR block %0d lane %0d: latency %0d over the limit of %0d", b, b % 4, latency, LIMIT);
      end
    end

    // Buffer fill
    peak = 0;
    peak_lane = 0;
    for (int k = 0; k < 4; k++) begin
      if (peak_fill[k] > peak) begin
        peak = peak_fill[k];
        peak_lane = k;
      end
      if (feed_credit[k] != buffer_depth[k] || peak_fill[k] > buffer_depth[k]) begin
        errors++;
        $display("ERROR lane %0d: buffer of %0d words, initial credit %0d, peak fill %0d", k, buffer_depth[k], feed_credit[k], peak_fill[k]);
      end
    end

    $display("FIGURE gap %0d%% worst_latency %0d block %0d lane %0d limit %0d peak_fill %0d of %0d lane %0d hold_clashes %0d",
             gap_percent, worst, worst_block, worst_block % 4, LIMIT, peak, buffer_depth[peak_lane], peak_lane, clashes);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "gap probe failed");
    end
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog, %0d verdicts", verdicts);
    $fatal(1, "gap probe timed out");
  end

endmodule
