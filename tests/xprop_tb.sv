`timescale 1ns/1ps

module xprop_tb;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #0.357 clk_core = ~clk_core;

  initial begin
    #0.31;
    forever #0.625 clk_fabric = ~clk_fabric;
  end

  // DESIGN
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [11:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_verdict_valid;
  logic m_verdict_ready = 1'b1;
  logic [27:0] m_verdict_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic [39:0] scan_out;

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
    .m_verdict_ready (m_verdict_ready),
    .m_verdict_data  (m_verdict_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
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

  // CHECKS
  // An output is judged from the second edge at which its domain's reset was low.
  int errors = 0;
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  int verdicts = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
    end
    if (core_reset_edges >= 2 && $isunknown({s_axis_tready, m_verdict_valid})) begin
      $display("ERROR %.3f ns: s_axis_tready %b m_verdict_valid %b", $realtime, s_axis_tready, m_verdict_valid);
      errors++;
    end
    if (rst_core_n && m_verdict_valid === 1'b1 && m_verdict_ready) begin
      verdicts++;
    end
  end

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      fabric_reset_edges++;
    end
    if (fabric_reset_edges >= 2 && $isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      $display("ERROR %.3f ns: ahb_hreadyout %b ahb_hresp %b irq %b", $realtime, ahb_hreadyout, ahb_hresp, irq);
      errors++;
    end
  end

  // STIMULUS
  int accepted_beats = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
      accepted_beats++;
    end
  end

  task automatic send_block(int beats, logic [7:0] fill);
    int accepted;
    @(negedge clk_core);
    for (int beat = 0; beat < beats; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {64{fill ^ 8'(beat)}};
      s_axis_tuser = 12'(fill);
      s_axis_tlast = (beat == beats - 1);
      accepted = accepted_beats;
      do begin
        @(negedge clk_core);
      end while (accepted_beats == accepted);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] data);
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(negedge clk_fabric);
    @(negedge clk_fabric);
  endtask

  initial begin
    repeat (16) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    ahb_transfer(1'b1, 12'h010, 32'h3);
    ahb_transfer(1'b1, 12'h004, 32'h0100_5078);
    ahb_transfer(1'b0, 12'h008, 32'h0);
  end

  initial begin
    repeat (400) @(posedge clk_core);
    send_block(64, 8'h11);
    send_block(3, 8'h22);
    send_block(64, 8'h33);
    send_block(70, 8'h44);
    send_block(64, 8'h55);
    repeat (600) @(posedge clk_core);
    ahb_transfer(1'b1, 12'h014, 32'h1);
    ahb_transfer(1'b1, 12'h004, 32'h3);
    repeat (200) @(posedge clk_core);

    // core reset in mid-traffic
    fork
      send_block(64, 8'h66);
      begin
        repeat (30) @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (8) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    repeat (400) @(posedge clk_core);
    send_block(64, 8'h77);
    repeat (400) @(posedge clk_core);

    if (verdicts < 5) begin
      $display("ERROR only %0d verdicts", verdicts);
      errors++;
    end
    $display("xprop: %0d beats taken, %0d verdicts, last verdict %h", accepted_beats, verdicts, m_verdict_data);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d cycles with unknown control outputs", errors);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
