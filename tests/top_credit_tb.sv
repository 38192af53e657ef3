`timescale 1ns/1ps

module top_credit_tb;
  import prescreen_model_pkg::*;

  localparam int CASES = 3;
  localparam int CASE_GAPS [CASES] = '{30, 40, 61};
  localparam int BLOCKS = 9;
  localparam logic [11:0] FIRST_TAG = 12'h101;
  localparam int FULL_RATE_BEATS = (BLOCKS - 1) * 64;
  // Lane 0 updates the short block's two words in 8 cycles and then waits
  // for the padding, which comes after tlast. It loses the rest of the gap,
  // and the intake holds block 105, the next on lane 0, by as much.
  localparam int LANE_SPARE = 8;
  localparam int VERDICT_WAIT = 4000;      // cycles from the first beat to the last verdict
  localparam int QUIET_WAIT = 300;         // cycles after it in which no verdict may come
  localparam int unsigned DATA_SEED = 32'h1D0C_0104;

  // CLOCKS AND RESETS

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #0.357 clk_core = !clk_core;
  always #0.625 clk_fabric = !clk_fabric;

  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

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

  int errors = 0;
  int gap = 0;

  function automatic void fail(string text);
    $display("BENCH FAIL gap %0d, cycle %0d: %s", gap, cycle, text);
    errors++;
  endfunction

  // BLOCK DATA

  int unsigned random_state = DATA_SEED;

  function automatic logic [7:0] random_byte();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[15:8];
  endfunction

  // The high nibble of every sampled byte is its beat number, so a sample
  // word that a lane loses or takes twice moves the byte counts.
  function automatic beat_t block_beat(int beat);
    beat_t data;
    for (int i = 0; i < BEAT_BYTES; i++)
      data[i] = (beat % 4 == 0) ? {4'(beat / 4), 4'(random_byte())} : random_byte();
    return data;
  endfunction

  // INTAKE DRIVER

  typedef struct {
    beat_t       data;
    logic [11:0] user;
    logic        last;
    int          idle;                     // idle cycles before the beat is offered
  } stream_beat_t;

  stream_beat_t beats [$];
  logic [27:0]  expected [$];
  longint       accept_cycle [$];
  int           idle_left = 0;

  task automatic queue_block(logic [11:0] tag, int count, int first_idle);
    sample_t sample = '0;
    for (int b = 0; b < count; b++) begin
      stream_beat_t beat;
      beat.data = block_beat(b);
      beat.user = tag;
      beat.last = (b == count - 1);
      beat.idle = (b == 1) ? first_idle : 0;
      beats.push_back(beat);
      sample = sample_byte_set(sample, b, beat.data);
    end
    if (count == 64)
      expected.push_back(good_verdict(sample_stats(sample), THRESH_RESET, tag));
    else
      expected.push_back(framing_verdict(tag));
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        accept_cycle.push_back(cycle);
        void'(beats.pop_front());
        if (beats.size() != 0)
          idle_left = beats[0].idle;
      end
      if (beats.size() != 0 && idle_left == 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= beats[0].data;
        s_axis_tuser  <= beats[0].user;
        s_axis_tlast  <= beats[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
        if (idle_left != 0)
          idle_left--;
      end
    end
  end

  // VERDICT MONITOR

  int verdicts = 0;

  function automatic string verdict_text(logic [27:0] data);
    return $sformatf("%07h (class %0d h0 %0d h1 %0d tag %03h)", data, data[27:26], data[25:19], data[18:12], data[11:0]);
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && m_verdict_valid) begin
      if (verdicts >= expected.size())
        fail($sformatf("verdict %s with no block waiting for it", verdict_text(m_verdict_data)));
      else if (m_verdict_data !== expected[verdicts])
        fail($sformatf("verdict %0d is %s, model gives %s", verdicts, verdict_text(m_verdict_data),
                       verdict_text(expected[verdicts])));
      else
        $display("gap %0d: verdict %s at cycle %0d", gap, verdict_text(m_verdict_data), cycle);
      verdicts++;
    end
  end

  // CASES

  // Lane 0 gets the short block and blocks 105 and 109. Feed 0 reads the
  // short block's last 30 words after its tlast, so lane 0 is still in its
  // estimator phase when block 105 starts, and the feed must then wait for
  // credits with words ready.
  function automatic int lane_hold(int case_gap);
    return (case_gap + 1 > LANE_SPARE) ? case_gap + 1 - LANE_SPARE : 0;
  endfunction

  task automatic run_case(int case_gap);
    longint start;
    int errors_before = errors;

    gap = case_gap;
    rst_core_n   <= 1'b0;
    rst_fabric_n <= 1'b0;
    repeat (12) @(posedge clk_core);
    rst_fabric_n <= 1'b1;
    @(posedge clk_core);
    rst_core_n <= 1'b1;

    random_state = DATA_SEED;
    beats.delete();
    expected.delete();
    accept_cycle.delete();
    verdicts  = 0;
    idle_left = 0;
    queue_block(FIRST_TAG, 2, case_gap);
    for (int k = 1; k < BLOCKS; k++)
      queue_block(FIRST_TAG + 12'(k), 64, 0);

    wait (accept_cycle.size() == 1);
    start = accept_cycle[0];
    while (verdicts < BLOCKS && cycle < start + VERDICT_WAIT)
      @(posedge clk_core);
    repeat (QUIET_WAIT) @(posedge clk_core);

    // stream as intended
    if (accept_cycle.size() != 2 + FULL_RATE_BEATS)
      fail($sformatf("%0d beats taken, %0d sent", accept_cycle.size(), 2 + FULL_RATE_BEATS));
    else if (accept_cycle[1] - accept_cycle[0] != case_gap + 1)
      fail($sformatf("short block's beats taken %0d cycles apart, expected %0d",
                     accept_cycle[1] - accept_cycle[0], case_gap + 1));
    else if (accept_cycle[accept_cycle.size() - 1] - accept_cycle[2] != FULL_RATE_BEATS - 1 + lane_hold(case_gap))
      fail($sformatf("64-beat blocks took %0d cycles, expected %0d at full rate with lane 0 held %0d",
                     accept_cycle[accept_cycle.size() - 1] - accept_cycle[2] + 1, FULL_RATE_BEATS + lane_hold(case_gap),
                     lane_hold(case_gap)));

    if (verdicts < BLOCKS)
      fail($sformatf("no verdict for block %03h within %0d cycles of the first beat",
                     FIRST_TAG + 12'(verdicts), VERDICT_WAIT));
    if (errors == errors_before)
      $display("gap %0d: %0d verdicts as the model gives, block %03h started %0d cycles after block %03h",
               case_gap, verdicts, FIRST_TAG + 12'd1, accept_cycle[2] - accept_cycle[0], FIRST_TAG);
  endtask

  initial begin
    int only_gap;

    if ($value$plusargs("gap=%d", only_gap)) begin
      run_case(only_gap);
    end else begin
      for (int c = 0; c < CASES; c++)
        run_case(CASE_GAPS[c]);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
