`timescale 1ns/1ps

module top_smoke_tb;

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
  logic         m_verdict_ready = 1'b1;
  logic [27:0]  m_verdict_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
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

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  // INTAKE DRIVER

  typedef enum int {GOOD, SHORT, LONG} kind_t;

  typedef struct {
    logic [511:0] data;
    logic [11:0]  user;
    logic         last;
    int           block;
  } beat_t;

  typedef struct {
    logic [11:0] tag;
    kind_t       kind;
    int          fill;
    longint      last_cycle;
  } block_t;

  beat_t  beats[$];
  block_t blocks[$];
  int     sent_blocks = 0;

  function automatic logic [511:0] beat_pattern(input int fill, input int block, input int beat);
    logic [511:0] value;
    case (fill)
      0: value = '0;
      default: begin
        for (int i = 0; i < 16; i++)
          value[32*i +: 32] = $urandom;
      end
    endcase
    return value;
  endfunction

  task automatic queue_block(input logic [11:0] tag, input int count, input kind_t kind, input int fill);
    block_t block;
    block.tag        = tag;
    block.kind       = kind;
    block.fill       = fill;
    block.last_cycle = -1;
    for (int b = 0; b < count; b++) begin
      beat_t beat;
      beat.data  = beat_pattern(fill, blocks.size(), b);
      beat.user  = (b == 0) ? tag : ~tag;
      beat.last  = (b == count - 1);
      beat.block = blocks.size();
      beats.push_back(beat);
    end
    blocks.push_back(block);
  endtask

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (beats[0].last)
        blocks[beats[0].block].last_cycle = cycle;
      void'(beats.pop_front());
    end
    if (beats.size() != 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= beats[0].data;
      s_axis_tuser  <= beats[0].user;
      s_axis_tlast  <= beats[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // VERDICT MONITOR

  int     verdicts = 0;
  int     class_count[4] = '{0, 0, 0, 0};
  longint worst_latency = 0;
  longint stall_end = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && m_verdict_valid && m_verdict_ready) begin
      if (verdicts >= blocks.size()) begin
        fail($sformatf("verdict %07h with no block", m_verdict_data));
      end else begin
        block_t expected;
        expected = blocks[verdicts];
        if (m_verdict_data[11:0] !== expected.tag)
          fail($sformatf("verdict %0d tag %03h, expected %03h", verdicts, m_verdict_data[11:0], expected.tag));
        if ((expected.kind != GOOD) && (m_verdict_data[27:12] !== {2'd3, 14'd0}))
          fail($sformatf("verdict %0d of a framing error is %07h", verdicts, m_verdict_data));
        if ((expected.kind == GOOD) && (m_verdict_data[27:26] == 2'd3))
          fail($sformatf("verdict %0d of a good block has class 3", verdicts));
        if ((expected.kind == GOOD) && (expected.fill == 0) && (m_verdict_data[27:12] !== {2'd2, 14'd0}))
          fail($sformatf("verdict %0d of a zero block is %07h, expected class 2, h0 0, h1 0", verdicts, m_verdict_data));
        if ((expected.kind == GOOD) && (expected.fill == 1) && ((m_verdict_data[27:26] != 2'd0) || (m_verdict_data[25:19] < 7'd120)))
          fail($sformatf("verdict %0d of a random block is %07h, expected class 0", verdicts, m_verdict_data));
        if ((expected.kind == GOOD) && (expected.last_cycle > stall_end) && ((cycle - expected.last_cycle) > worst_latency))
          worst_latency = cycle - expected.last_cycle;
        class_count[m_verdict_data[27:26]]++;
      end
      verdicts++;
    end
  end

  // AHB MANAGER

  task automatic ahb_transfer(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    do @(posedge clk_fabric); while (!ahb_hreadyout);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    @(posedge clk_fabric);
    if (!ahb_hreadyout) begin
      if (!ahb_hresp)
        fail("wait state outside an ERROR response");
      @(posedge clk_fabric);
      if (!ahb_hreadyout || !ahb_hresp)
        fail("ERROR response not two cycles");
    end
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        resp;
    ahb_transfer(1'b1, addr, 3'd2, value, rdata, resp);
    if (resp !== expect_error)
      fail($sformatf("write %03h response %0d, expected %0d", addr, resp, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    logic resp;
    ahb_transfer(1'b0, addr, 3'd2, 32'd0, value, resp);
    if (resp !== 1'b0)
      fail($sformatf("read %03h got ERROR", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", addr, value, expected));
  endtask

  // TEST

  initial begin
    logic [31:0] value;
    logic        resp;

    repeat (12) @(posedge clk_core);
    rst_fabric_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b1;

    // Register reset values, SNAP refused until the core is active
    reg_check(12'h000, 32'h5053_0108);
    reg_check(12'h004, 32'h0100_5078);
    reg_check(12'h00C, 32'h0);
    reg_write(12'h014, 32'h1, 1'b1);

    do reg_read(12'h008, value); while (!value[0]);
    reg_write(12'h010, 32'h3);
    reg_check(12'h010, 32'h3);

    // Blocks: good, short, long and one beat, then good blocks at full rate
    queue_block(12'h101, 64, GOOD, 0);
    queue_block(12'h102, 64, GOOD, 1);
    queue_block(12'h103, 10, SHORT, 1);
    queue_block(12'h104, 64, GOOD, 1);
    queue_block(12'h105, 70, LONG, 0);
    queue_block(12'h106, 1, SHORT, 1);
    for (int i = 0; i < 8; i++)
      queue_block(12'h200 + i, 64, GOOD, i % 2);

    // Consumer stalls for a while in the middle
    repeat (900) @(posedge clk_core);
    m_verdict_ready = 1'b0;
    repeat (300) @(posedge clk_core);
    m_verdict_ready = 1'b1;
    stall_end = cycle;

    wait (verdicts == blocks.size());
    repeat (20) @(posedge clk_core);

    // Snapshot against the verdicts seen
    if (!irq)
      fail("no interrupt after framing errors");
    reg_check(12'h00C, 32'h1);
    reg_write(12'h014, 32'h1);
    do reg_read(12'h00C, value); while (!value[1]);
    reg_check(12'h008, 32'h1);
    reg_check(12'h020, class_count[0]);
    reg_check(12'h024, class_count[1]);
    reg_check(12'h028, class_count[2]);
    reg_check(12'h02C, class_count[3]);
    reg_write(12'h00C, 32'h3);
    reg_check(12'h00C, 32'h0);

    // Thresholds written, read back and delivered
    reg_write(12'h004, 32'hFFFF_FFFF);
    reg_check(12'h004, 32'h07FF_7F7F);
    do reg_read(12'h008, value); while (value[1]);

    // ERROR responses
    ahb_transfer(1'b0, 12'h004, 3'd1, 32'd0, value, resp);
    if (!resp)
      fail("halfword read not refused");
    ahb_transfer(1'b1, 12'h006, 3'd2, 32'd0, value, resp);
    if (!resp)
      fail("unaligned write not refused");
    reg_check(12'h004, 32'h07FF_7F7F);
    reg_check(12'h040, 32'h0);

    $display("verdicts %0d, worst latency %0d cycles, classes %0d %0d %0d %0d",
             verdicts, worst_latency, class_count[0], class_count[1], class_count[2], class_count[3]);
    if (worst_latency > 228)
      fail($sformatf("latency %0d above 228 cycles", worst_latency));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #40000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
