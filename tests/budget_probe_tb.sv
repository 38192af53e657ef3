`timescale 1ns/1ps

module budget_probe_tb;

  localparam int BLOCKS = 12;          // three rounds of the four lanes, back to back
  localparam int STAGES = 20;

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

  // STAGE BOUNDARIES
  // Each strobe is high in the cycle before the edge that loads the stage it
  // names, so the edge is the cycle count read at that posedge.
  typedef enum int {
    LAST_BEAT, BUFFER_WRITE, FEED_READ, MACRO_READ, FEED_OUT, LANE_INPUT, INPUT_BUFFER,
    FIRST_TAKE, LAST_TAKE, FIRST_ESTIMATE, LAST_ESTIMATE, BANK_S1, BANK_S2, BANK_S3,
    ESTIMATE_E1, ESTIMATE_E12, CLASS, TAG_FIFO, TAG_ENTRY, QUEUE_WRITE
  } stage_t;

  string stage_name [STAGES] = '{
    "last beat accepted", "buffer write registered", "feed read registered", "buffer macro read",
    "feed word out", "lane input register", "lane input buffer", "first word taken (S0)",
    "last word taken (S0)", "first estimator read (S0)", "last estimator read (S0)",
    "bank S1, macro read", "bank S2, word registered", "bank S3, estimator word",
    "estimator E1", "estimator E12", "class, result flop", "tag FIFO result",
    "tag FIFO entry", "queue write and valid bit"};

  logic [3:0] strobe [STAGES];

  assign strobe[LAST_BEAT] = '0;

  `define LANE_STROBES(k) \
    assign strobe[BUFFER_WRITE][k]   = dut.write_low[k] && (dut.write_word == 5'd0); \
    assign strobe[FEED_READ][k]      = dut.u_feed``k.read_go && (dut.u_feed``k.read_word == 5'd0); \
    assign strobe[MACRO_READ][k]     = dut.u_feed``k.read_first_issued; \
    assign strobe[FEED_OUT][k]       = dut.u_feed``k.data_first; \
    assign strobe[LANE_INPUT][k]     = dut.smp_valid[k] && dut.smp_first[k]; \
    assign strobe[INPUT_BUFFER][k]   = dut.u_lane``k.u_buffer.in_valid && dut.u_lane``k.u_buffer.in_first; \
    assign strobe[FIRST_TAKE][k]     = dut.u_lane``k.sample_start; \
    assign strobe[LAST_TAKE][k]      = dut.u_lane``k.take && (dut.u_lane``k.take_index == 7'd127); \
    assign strobe[FIRST_ESTIMATE][k] = dut.u_lane``k.est_reading && (dut.u_lane``k.est_addr == 7'd0); \
    assign strobe[LAST_ESTIMATE][k]  = dut.u_lane``k.handover; \
    assign strobe[BANK_S1][k]        = dut.u_lane``k.g_pair_bank[0].u_pipe.s1_read && !dut.u_lane``k.est_reading; \
    assign strobe[BANK_S2][k]        = dut.u_lane``k.g_pair_bank[0].u_pipe.s2_read && !dut.u_lane``k.g_pair_bank[0].u_pipe.s1_read; \
    assign strobe[BANK_S3][k]        = dut.u_lane``k.g_pair_bank[0].u_pipe.s3_read && !dut.u_lane``k.g_pair_bank[0].u_pipe.s2_read; \
    assign strobe[ESTIMATE_E1][k]    = dut.u_lane``k.u_estimator.word_last; \
    assign strobe[ESTIMATE_E12][k]   = dut.u_lane``k.u_estimator.last_pipe[10]; \
    assign strobe[CLASS][k]          = dut.u_lane``k.est_done; \
    assign strobe[TAG_FIFO][k]       = dut.res_valid[k]; \
    assign strobe[TAG_ENTRY][k]      = dut.u_tags``k.pair; \
    assign strobe[QUEUE_WRITE][k]    = dut.u_reorder.write_go && (dut.u_reorder.write_source == 3'(k + 1));

  `LANE_STROBES(0)
  `LANE_STROBES(1)
  `LANE_STROBES(2)
  `LANE_STROBES(3)

  // EDGES OF EACH BLOCK

  longint cycle = 0;
  longint first_beat [BLOCKS];
  longint edge_at [BLOCKS][STAGES];
  longint head_read [BLOCKS];
  longint head_macro [BLOCKS];
  longint verdict_valid [BLOCKS];
  int     seen [4][STAGES];
  int     head_reads = 0;
  int     head_macros = 0;
  int     verdicts = 0;
  int     errors = 0;
  bit     valid_before = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    for (int s = 1; s < STAGES; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (rst_core_n && strobe[s][k]) begin
          if (4 * seen[k][s] + k < BLOCKS)
            edge_at[4 * seen[k][s] + k][s] = cycle;
          seen[k][s]++;
        end
      end
    end
    if (rst_core_n && dut.u_reorder.read_go) begin
      head_read[head_reads] = cycle;
      head_reads++;
    end
    if (rst_core_n && dut.u_reorder.read_issued) begin
      head_macro[head_macros] = cycle;
      head_macros++;
    end
    if (rst_core_n && m_verdict_valid && !valid_before) begin
      verdict_valid[verdicts] = cycle - 1;
      verdicts++;
    end
    valid_before = rst_core_n && m_verdict_valid;
  end

  // INTAKE DRIVER

  int block = 0;
  int beat = 0;

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (beat == 0)
        first_beat[block] = cycle;
      if (beat == 63)
        edge_at[block][LAST_BEAT] = cycle;
      beat = (beat == 63) ? 0 : beat + 1;
      if (beat == 0)
        block++;
    end
    if (block < BLOCKS) begin
      s_axis_tvalid <= 1'b1;
      for (int i = 0; i < 16; i++)
        s_axis_tdata[32*i +: 32] <= $urandom;
      s_axis_tuser <= 12'(block);
      s_axis_tlast <= (beat == 63);
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // REPORT

  function automatic void report(input int b);
    longint start = first_beat[b];
    longint last = edge_at[b][LAST_BEAT];
    longint previous = start;
    $display("BLOCK %0d lane %0d, beat 0 accepted at edge %0d, beat 63 at %0d", b, b % 4, start, last);
    $display("  %7s %7s %7s  %s", "beat 0", "beat 63", "step", "stage");
    for (int s = 1; s < STAGES; s++) begin
      $display("  %7d %7d %7d  %s", int'(edge_at[b][s] - start), int'(edge_at[b][s] - last), int'(edge_at[b][s] - previous), stage_name[s]);
      previous = edge_at[b][s];
    end
    $display("  %7d %7d %7d  %s", int'(head_read[b] - start), int'(head_read[b] - last), int'(head_read[b] - previous), "head read registered");
    $display("  %7d %7d %7d  %s", int'(head_macro[b] - start), int'(head_macro[b] - last), int'(head_macro[b] - head_read[b]), "queue macro read");
    $display("  %7d %7d %7d  %s", int'(verdict_valid[b] - start), int'(verdict_valid[b] - last), int'(verdict_valid[b] - head_macro[b]), "output buffer, valid high");
  endfunction

  function automatic void budget(input int b, input int expected);
    longint start = first_beat[b];
    longint latency = verdict_valid[b] - edge_at[b][LAST_BEAT];
    $display("BUDGET block %0d lane %0d: input buffer %0d, to first take %0d, to last estimator read %0d, S1 to S3 %0d, E1 to E12 %0d, class %0d, tag FIFO and queue write %0d, head read and output buffer %0d, from beat 0 %0d",
             b, b % 4, edge_at[b][INPUT_BUFFER] - start, edge_at[b][FIRST_TAKE] - edge_at[b][INPUT_BUFFER],
             edge_at[b][LAST_ESTIMATE] - edge_at[b][FIRST_TAKE], edge_at[b][BANK_S3] - edge_at[b][LAST_ESTIMATE],
             edge_at[b][ESTIMATE_E12] - edge_at[b][BANK_S3], edge_at[b][CLASS] - edge_at[b][ESTIMATE_E12],
             edge_at[b][QUEUE_WRITE] - edge_at[b][CLASS], verdict_valid[b] - edge_at[b][QUEUE_WRITE], verdict_valid[b] - start);
    $display("FIGURE latency_block_%0d_lane_%0d %0d", b, b % 4, latency);
    if (expected >= 0 && latency != expected) begin
      errors++;
      $display("ERROR block %0d lane %0d: latency %0d, expected %0d", b, b % 4, latency, expected);
    end
  endfunction

  // TEST

  int latency = -1;
  int latency3 = -1;

  initial begin
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("latency3=%d", latency3));

    repeat (12) @(posedge clk_core);
    rst_fabric_n = 1'b1;
    @(posedge clk_core);
    rst_core_n = 1'b1;

    wait (verdicts == BLOCKS);
    repeat (4) @(posedge clk_core);

    for (int b = 1; b < BLOCKS; b++) begin
      if (first_beat[b] - first_beat[b - 1] != 64 || edge_at[b][LAST_BEAT] - first_beat[b] != 63) begin
        errors++;
        $display("ERROR block %0d not at full rate", b);
      end
    end

    report(0);
    report(3);
    report(8);
    report(11);
    for (int b = 0; b < BLOCKS; b++)
      budget(b, (b % 4 == 3) ? latency3 : latency);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL: watchdog, %0d verdicts", verdicts);
    $finish;
  end

endmodule
