module prescreen_tb;
  import prescreen_model_pkg::*;

  // LIMITS
  localparam int LATENCY_LIMIT = 228;
  localparam real INTERVAL_LIMIT = 64.0;
  localparam int CLEAR_CYCLES = 128;
  localparam int BLOCK_SPACING = 64;
  localparam int QUEUE_SLOTS = 64;
  localparam int OUTPUT_ENTRIES = 2;
  localparam int SAMPLE_SLACK = 40;          // sample start can trail beat 0 by this many cycles
  localparam int CONTENTION_WINDOW = 600;    // consumer stalls this recent void the latency check
  localparam int MAX_BEATS = 128;
  localparam int LAST_SAMPLED_BEAT = 60;
  localparam longint STEP = 64'd1 << 18;     // one step of h0 and h1 in S0 and S0 - S1
  localparam longint STEP_WINDOW = 512;
  localparam int STEP_BLOCKS = 20;           // the first 12 beside a step of h1, the rest of h0
  localparam int unsigned STEP_SEEDS [STEP_BLOCKS] = '{
    32'h5EED_01D1, 32'h5EED_03E6, 32'h5EED_0701, 32'h5EED_0732, 32'h5EED_07B9, 32'h5EED_0FBB,
    32'h5EED_2226, 32'h5EED_236F, 32'h5EED_2752, 32'h5EED_2850, 32'h5EED_2CDB, 32'h5EED_2EA6,
    32'h5EED_1156, 32'h5EED_127B, 32'h5EED_14BB, 32'h5EED_14C8, 32'h5EED_300A, 32'h5EED_3124,
    32'h5EED_31E3, 32'h5EED_3222
  };
  localparam int unsigned FILL_SEEDS [4] = '{32'h0000_0520, 32'h2000_0E96, 32'h4000_08CA, 32'h6000_002A};
  localparam int EARLY_LAST = 191;           // last beat by this cycle after beat 0 keeps the full-rate due time
  localparam int LANE3_SHORT_LENGTHS [4] = '{1, 5, 32, 61};
  localparam int SLOW_SHORT_PAUSE = 100;     // between the two beats of a slow short block
  localparam int EARLY_PAUSES [4] = '{24, 32, 16, 28};  // after beat 0 of a good block, one a lane
  localparam int TRAIL_BLOCKS = 8;           // full-rate blocks behind a slow block, two on its lane
  localparam logic [7:0] TOP_X = 8'hFF;      // hash9(FF, 00) is bin 1FE, counter 2 of pair word 127
  localparam logic [7:0] TOP_Y = 8'h00;
  localparam logic [7:0] TOP_LAST_Y = 8'h20; // hash9(FF, 20) is bin 1FF, counter 3 of the same word
  localparam int TOP_BIN = 9'h1FE;
  localparam int TOP_STALE = 127;            // bank 0 pairs left in bin 1FE by a KIND_TOP_WORD sample
  localparam int unsigned TOP_HEAD_SEED = 32'h70D0_0001;
  localparam int unsigned LIMIT_SEED = 32'h7E57_0114;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_THRESH = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_SNAP = 12'h014;
  localparam logic [11:0] ADDR_STAT_BYPASS = 12'h020;
  localparam logic [11:0] ADDR_STAT_FAST = 12'h024;
  localparam logic [11:0] ADDR_STAT_STRONG = 12'h028;
  localparam logic [11:0] ADDR_STAT_FRAMING = 12'h02C;
  localparam logic [11:0] ADDR_STAT_REPEATS = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5053_0108;
  localparam logic [31:0] THRESH_MASK = 32'h07FF_7F7F;
  localparam logic [11:0] UNUSED_ADDRESSES [5] = '{12'h018, 12'h01C, 12'h034, 12'h400, 12'hFFC};

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  // BLOCK KINDS
  localparam int KIND_RANDOM = 0;
  localparam int KIND_ZERO = 1;
  localparam int KIND_TEXT = 2;
  localparam int KIND_RECORD = 3;
  localparam int KIND_LOW = 4;
  localparam int KIND_WALK = 5;
  localparam int KIND_CONST = 6;
  localparam int KIND_UNIFORM = 7;
  localparam int KIND_PERM = 8;
  localparam int KIND_FILL = 9;             // directed only, never drawn by random_kind
  localparam int KIND_TOP_WORD = 10;        // directed only, bank 0's pairs in its last word
  localparam int KIND_TOP_HEAD = 11;        // directed only, random after a first pair in that word

  localparam string TEXT_SOURCE = {
    "the block is read once and its sample is kept in the buffer of its lane while ",
    "the lane counts bytes and pairs of bytes, and then the estimator sums every count ",
    "so that the class of the block is known before the compressor pool takes it. ",
    "A good block has sixty four beats; short and long blocks are framing errors.\n"
  };

  // CLOCKS AND RESETS
  real core_period_ns = 0.714;
  real fabric_period_ns = 1.25;
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  // Bench processes drive and look at the design on falling edges, using what the monitors sampled
  // at the rising edge. A task resumed by a rising edge may already see the flops' new values.
  realtime core_fall_time = -1.0;
  realtime fabric_fall_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
      if (!clk_core) begin
        core_fall_time = $realtime;
      end
    end
  end

  // The fabric clock starts off phase so that the two edges drift against each other.
  initial begin
    #(0.31);
    forever begin
      #(fabric_period_ns / 2.0);
      clk_fabric = ~clk_fabric;
      if (!clk_fabric) begin
        fabric_fall_time = $realtime;
      end
    end
  end

  task automatic core_align();
    if ($realtime != core_fall_time) begin
      @(negedge clk_core);
    end
  endtask

  task automatic fabric_align();
    if ($realtime != fabric_fall_time) begin
      @(negedge clk_fabric);
    end
  endtask

  longint core_cycle = 0;
  longint fabric_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  // DESIGN
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [11:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_verdict_valid;
  logic m_verdict_ready = 1'b0;
  logic [27:0] m_verdict_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  bit hready_hold = 1'b0;                  // stands for another subordinate's wait state

  assign ahb_hready = ahb_hreadyout && !hready_hold;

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
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ERRORS
  int errors = 0;
  string test_name = "workload";
  longint watchdog_cycles = 40000;

  function automatic void fail(string text);
    $display("ERROR %s, core cycle %0d, %.3f ns: %s", test_name, core_cycle, $realtime, text);
    errors++;
    if (errors >= 5) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  int unsigned seed_state = 32'h2545_F491;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return next_random(seed_state) % limit;
  endfunction

  // BLOCK DATA
  beat_t block_beats [MAX_BEATS];

  function automatic void build_block(int kind, int unsigned seed, int beats);
    int unsigned state = seed | 32'h1;
    logic [7:0] record [128];
    logic [7:0] table_bytes [256];
    logic [7:0] value = '0;
    logic [7:0] run_value = '0;
    int record_length = 24 + int'(next_random(state) % 80);
    int text_position = int'(next_random(state) % TEXT_SOURCE.len());
    int run_left = 0;
    int position;
    int swap;

    // per-block tables
    for (int i = 0; i < 128; i++) begin
      record[i] = 8'(8'h30 + next_random(state) % 40);
    end
    for (int i = 0; i < 256; i++) begin
      table_bytes[i] = 8'(i);
    end
    for (int i = 255; i > 0; i--) begin
      swap = int'(next_random(state) % (i + 1));
      value = table_bytes[i];
      table_bytes[i] = table_bytes[swap];
      table_bytes[swap] = value;
    end
    value = 8'(next_random(state));

    for (int beat = 0; beat < beats && beat < MAX_BEATS; beat++) begin
      for (int i = 0; i < BEAT_BYTES; i++) begin
        position = beat * BEAT_BYTES + i;
        case (kind)
          KIND_RANDOM: value = 8'(next_random(state));
          KIND_ZERO: value = 8'h00;
          KIND_TEXT: begin
            if (next_random(state) % 24 == 0) begin
              text_position = int'(next_random(state) % TEXT_SOURCE.len());
            end
            value = TEXT_SOURCE[text_position];
            text_position = (text_position + 1) % TEXT_SOURCE.len();
          end
          KIND_RECORD: begin
            if (position % record_length < 4) begin
              value = 8'((position / record_length) >> (8 * (position % record_length)));
            end else begin
              value = record[position % record_length];
            end
          end
          KIND_LOW: begin
            if (run_left == 0) begin
              run_left = 1 + int'(next_random(state) % 40);
              case (next_random(state) % 4)
                0: run_value = 8'h00;
                1: run_value = 8'hFF;
                2: run_value = 8'h20;
                default: run_value = 8'h30;
              endcase
            end
            run_left--;
            value = run_value;
          end
          KIND_WALK: value = 8'(value + next_random(state) % 3 - 1);
          KIND_CONST: value = 8'(seed >> 8);
          KIND_UNIFORM: value = (beat % 4 == 0) ? 8'((beat / 4) * BEAT_BYTES + i) : 8'(next_random(state));
          KIND_PERM: value = table_bytes[i];
          KIND_FILL: value = (next_random(state) % 4 == 0) ? 8'(next_random(state)) : 8'(seed >> 24);
          KIND_TOP_WORD: value = (i % W != 0) ? ((beat == LAST_SAMPLED_BEAT && i == BEAT_BYTES - 7) ? TOP_LAST_Y : TOP_Y) : TOP_X;
          KIND_TOP_HEAD: value = (beat == 0 && i < 2) ? (i == 0 ? TOP_X : TOP_Y) : 8'(next_random(state));
          default: value = 8'h00;
        endcase
        block_beats[beat][i] = value;
      end
    end
  endfunction

  function automatic sample_t built_sample();
    sample_t sample = '0;
    for (int beat = 0; beat < 64; beat += 4) begin
      sample = sample_byte_set(sample, beat, block_beats[beat]);
    end
    return sample;
  endfunction

  function automatic stats_t kind_stats(int kind, int unsigned seed);
    build_block(kind, seed, 64);
    return sample_stats(built_sample());
  endfunction

  // THRESHOLD SETS
  // Each set that the core may hold is an epoch. A lane can capture it from epoch_from on, and it is
  // surely gone once a later epoch has been confirmed at epoch_sure.
  thresh_t epoch_set [$];
  longint epoch_from [$];
  longint epoch_sure [$];
  int epoch_floor = 0;
  thresh_t thresh_shadow = THRESH_RESET;

  function automatic void add_epoch(thresh_t set);
    epoch_set.push_back(set);
    epoch_from.push_back(core_cycle);
    epoch_sure.push_back(NEVER);
  endfunction

  function automatic void confirm_epoch();
    if (epoch_sure[epoch_sure.size() - 1] == NEVER) begin
      epoch_sure[epoch_sure.size() - 1] = core_cycle;
    end
  endfunction

  function automatic bit epoch_possible(int k, longint first_cycle);
    if (epoch_from[k] > first_cycle + SAMPLE_SLACK) begin
      return 1'b0;
    end
    for (int j = k + 1; j < epoch_set.size(); j++) begin
      if (epoch_sure[j] <= first_cycle) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // INTAKE MONITOR
  typedef struct {
    logic [11:0] tag;
    bit good;
    stats_t stats;
    longint first_cycle;
    longint last_cycle;
    bit sampled_full_rate;                   // beats 0 to 60 taken in consecutive cycles
    int number;
  } block_t;

  block_t expected [$];
  block_t current;
  sample_t current_sample = '0;
  bit core_reset_done = 1'b0;
  bit core_low_before = 1'b0;
  longint core_release_cycle = -NEVER;
  bit in_block = 1'b0;
  bit dropping = 1'b0;
  int beat_index = 0;
  longint previous_first_cycle = -NEVER;
  int blocks_since_reset = 0;
  int blocks_started = 0;
  int fabric_low_edges = 0;
  bit block_saw_reset = 1'b0;
  longint last_accept_cycle = 0;
  int accepted_beats = 0;
  int core_reset_edges = 0;

  function automatic void accept_beat();
    if (dropping) begin
      if (s_axis_tlast) begin
        dropping = 1'b0;
      end
      return;
    end
    if (!in_block) begin
      if (core_cycle - previous_first_cycle < BLOCK_SPACING) begin
        fail($sformatf("block %0d starts %0d cycles after the previous block, at cycle %0d", blocks_since_reset,
                       core_cycle - previous_first_cycle, core_cycle));
      end
      previous_first_cycle = core_cycle;
      in_block = 1'b1;
      beat_index = 0;
      block_saw_reset = !rst_fabric_n;
      current.tag = s_axis_tuser;
      current.first_cycle = core_cycle;
      current.number = blocks_since_reset;
      current.good = 1'b0;
      current.sampled_full_rate = 1'b1;
      current_sample = '0;
      blocks_since_reset++;
      blocks_started++;
    end
    current_sample = sample_byte_set(current_sample, beat_index, beat_t'(s_axis_tdata));
    if (beat_index <= LAST_SAMPLED_BEAT && core_cycle != current.first_cycle + beat_index) begin
      current.sampled_full_rate = 1'b0;
    end
    if (s_axis_tlast || beat_index == 63) begin
      current.good = s_axis_tlast && beat_index == 63;
      current.last_cycle = core_cycle;
      if (current.good) begin
        current.stats = sample_stats(current_sample);
      end
      dropping = !s_axis_tlast;
      in_block = 1'b0;
      expected.push_back(current);
    end else begin
      beat_index++;
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_low_before && (s_axis_tready || m_verdict_valid)) begin
        fail($sformatf("core reset: s_axis_tready %b, m_verdict_valid %b", s_axis_tready, m_verdict_valid));
      end
      core_low_before = 1'b1;
      core_reset_done = 1'b1;
      core_reset_edges++;
      in_block = 1'b0;
      dropping = 1'b0;
      expected.delete();
      previous_first_cycle = -NEVER;
      blocks_since_reset = 0;
    end else if (core_reset_done) begin
      if (core_low_before) begin
        core_release_cycle = core_cycle;
      end
      core_low_before = 1'b0;
      fabric_low_edges = rst_fabric_n ? 0 : fabric_low_edges + 1;
      if (!rst_fabric_n) begin
        block_saw_reset = 1'b1;
      end
      if (s_axis_tready && core_cycle < core_release_cycle + CLEAR_CYCLES) begin
        fail($sformatf("s_axis_tready high %0d cycles after core reset, while the lanes clear", core_cycle - core_release_cycle));
      end
      if (s_axis_tready && fabric_low_edges > 6) begin
        fail("s_axis_tready high during fabric reset");
      end
      if (in_block && !block_saw_reset && !s_axis_tready) begin
        fail($sformatf("s_axis_tready low after beat %0d of block %0d, first beat at cycle %0d", beat_index,
                       blocks_since_reset - 1, current.first_cycle));
        block_saw_reset = 1'b1;
      end
      if (s_axis_tvalid && s_axis_tready) begin
        last_accept_cycle = core_cycle;
        accepted_beats++;
        accept_beat();
      end
    end
  end

  // INTAKE DRIVER
  int intake_gap_percent = 0;
  bit abort_on_core_reset = 1'b0;
  int last_beat_pause = 0;                 // cycles with tvalid low before a block's last beat
  int first_beat_pause = 0;                // cycles with tvalid low after a block's first beat
  int sent_blocks = 0;
  logic [11:0] next_tag = 12'h100;

  task automatic send_block(int kind, int unsigned seed, int beats);
    logic [11:0] tag = next_tag;
    int accepted;
    int resets;
    next_tag = next_tag + 12'd1;
    build_block(kind, seed, beats);
    core_align();
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == beats - 1 && last_beat_pause > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (last_beat_pause) @(negedge clk_core);
      end
      if (beat == 1 && first_beat_pause > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (first_beat_pause) @(negedge clk_core);
      end
      while (intake_gap_percent > 0 && random_below(100) < intake_gap_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk_core);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = block_beats[beat];
      s_axis_tlast = (beat == beats - 1);
      s_axis_tuser = (beat == 0) ? tag : 12'(next_random(seed_state));
      accepted = accepted_beats;
      resets = core_reset_edges;
      do begin
        @(negedge clk_core);
        if (abort_on_core_reset && core_reset_edges != resets) begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          sent_blocks++;
          return;
        end
      end while (accepted_beats == accepted);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    sent_blocks++;
  endtask

  function automatic int random_kind();
    return int'(random_below(KIND_PERM));
  endfunction

  task automatic send_good(int count);
    repeat (count) begin
      send_block(random_kind(), next_random(seed_state), 64);
    end
  endtask

  // Good blocks with a share of short and long ones.
  task automatic send_mixed(int count, int framing_percent);
    int beats;
    repeat (count) begin
      beats = 64;
      if (random_below(100) < framing_percent) begin
        beats = random_below(2) == 0 ? 1 + int'(random_below(63)) : 65 + int'(random_below(20));
      end
      send_block(random_kind(), next_random(seed_state), beats);
    end
  endtask

  task automatic idle_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic idle_fabric(int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  // WATCHDOG
  always @(posedge clk_core) begin
    if (core_cycle >= watchdog_cycles) begin
      $display("ERROR %s: watchdog at core cycle %0d, %0d verdicts still expected", test_name, core_cycle, expected.size());
      $display("BENCH FAIL: watchdog in %s", test_name);
      $finish;
    end
  end

  // VERDICT CONSUMER
  int ready_percent = 100;
  bit consumer_pause = 1'b0;

  always @(posedge clk_core) begin
    m_verdict_ready <= !consumer_pause && (ready_percent >= 100 || random_below(100) < ready_percent);
  end

  // VERDICT CHECKER
  bit verdict_prev_seen = 1'b0;
  bit verdict_prev_valid = 1'b0;
  bit verdict_prev_ready = 1'b0;
  logic [27:0] verdict_prev_data = '0;
  longint verdict_visible_cycle = 0;
  longint ready_low_cycle = -NEVER;
  bit latency_check = 1'b1;
  int latency_max = 0;
  int latency_count = 0;
  int late_last_count = 0;
  int late_last_worst = 0;
  bit measure_interval = 1'b0;
  longint interval_first = 0;
  longint interval_last = 0;
  int interval_count = 0;
  int verdicts_taken = 0;
  int verdicts_two_sets = 0;
  int class_count [4] = '{0, 0, 0, 0};
  int unsigned repeat_sum = 0;

  function automatic string verdict_text(logic [27:0] data);
    return $sformatf("%07h (class %0d h0 %0d h1 %0d tag %03h)", data, data[27:26], data[25:19], data[18:12], data[11:0]);
  endfunction

  function automatic void take_verdict(logic [27:0] data);
    block_t b;
    logic [1:0] got_class = data[27:26];
    string sets = "";
    int matched = -1;
    int possible = 0;
    int latency;

    if (expected.size() == 0) begin
      fail($sformatf("verdict %s with no accepted block waiting for it", verdict_text(data)));
      return;
    end
    b = expected.pop_front();

    if (!b.good) begin
      if (data !== framing_verdict(b.tag)) begin
        fail($sformatf("block %0d (framing error): design %s, model %s", b.number, verdict_text(data), verdict_text(framing_verdict(b.tag))));
      end
    end else if (data[11:0] !== b.tag || data[25:19] !== b.stats.h0 || data[18:12] !== b.stats.h1) begin
      fail($sformatf("block %0d: design %s, model h0 %0d h1 %0d R %0d tag %03h (S0 %0d S1 %0d)",
                     b.number, verdict_text(data), b.stats.h0, b.stats.h1, b.stats.repeats, b.tag, b.stats.s0, b.stats.s1));
    end else begin
      for (int k = epoch_floor; k < epoch_set.size(); k++) begin
        if (epoch_possible(k, b.first_cycle)) begin
          possible++;
          sets = {sets, $sformatf(" %0d:{%0d,%0d,%0d}->%0d", k, epoch_set[k].h0_bypass, epoch_set[k].h1_strong,
                                  epoch_set[k].rep_fast, classify(b.stats, epoch_set[k]))};
          if (matched < 0 && classify(b.stats, epoch_set[k]) == got_class) begin
            matched = k;
          end
        end
      end
      if (matched < 0) begin
        fail($sformatf("block %0d: design class %0d, model h0 %0d h1 %0d R %0d allows%s", b.number, got_class,
                       b.stats.h0, b.stats.h1, b.stats.repeats, sets == "" ? " no set" : sets));
      end else begin
        epoch_floor = matched;
      end
      if (possible > 1) begin
        verdicts_two_sets++;
      end
    end

    // statistics as the core counts them
    class_count[got_class]++;
    if (b.good) begin
      repeat_sum += 32'(b.stats.repeats);
    end
    verdicts_taken++;

    if (measure_interval) begin
      if (interval_count == 0) begin
        interval_first = core_cycle;
      end
      interval_last = core_cycle;
      interval_count++;
    end

    latency = int'(verdict_visible_cycle - b.last_cycle);
    if (b.good && latency_check && ready_low_cycle < b.first_cycle - CONTENTION_WINDOW) begin
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("block %0d: verdict valid %0d cycles after its last beat, limit %0d", b.number, latency, LATENCY_LIMIT));
      end

      // Beats 61 to 63 are not sampled, so holding them back must not delay the verdict past the
      // time that a full-rate last beat would have allowed.
      if (b.sampled_full_rate && b.last_cycle - b.first_cycle > 63 && b.last_cycle - b.first_cycle <= EARLY_LAST) begin
        late_last_count++;
        if (verdict_visible_cycle - b.first_cycle > late_last_worst) begin
          late_last_worst = int'(verdict_visible_cycle - b.first_cycle);
        end
        if (verdict_visible_cycle - b.first_cycle > 63 + LATENCY_LIMIT) begin
          fail($sformatf("block %0d: last beat held back %0d cycles, verdict valid %0d cycles after its first beat, limit %0d",
                         b.number, b.last_cycle - b.first_cycle - 63, verdict_visible_cycle - b.first_cycle, 63 + LATENCY_LIMIT));
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      verdict_prev_seen = 1'b0;
    end else if (core_reset_done) begin
      if (!m_verdict_ready) begin
        ready_low_cycle = core_cycle;
      end
      if (verdict_prev_seen && verdict_prev_valid && !verdict_prev_ready) begin
        if (!m_verdict_valid) begin
          fail($sformatf("m_verdict_valid fell before %s was taken", verdict_text(verdict_prev_data)));
        end else if (m_verdict_data !== verdict_prev_data) begin
          fail($sformatf("m_verdict_data changed from %s to %s before it was taken", verdict_text(verdict_prev_data), verdict_text(m_verdict_data)));
        end
      end
      if (m_verdict_valid && (!verdict_prev_seen || !verdict_prev_valid || verdict_prev_ready)) begin
        verdict_visible_cycle = core_cycle - 1;
      end
      if (m_verdict_valid && m_verdict_ready) begin
        take_verdict(m_verdict_data);
      end
      verdict_prev_seen = 1'b1;
      verdict_prev_valid = m_verdict_valid;
      verdict_prev_ready = m_verdict_ready;
      verdict_prev_data = m_verdict_data;
    end
  end

  // AHB MANAGER
  // Operations are run back to back: the next address phase goes out in the data phase of the one before.
  localparam int AHB_OPS = 16;

  bit ahb_op_select [AHB_OPS];
  bit ahb_op_write [AHB_OPS];
  logic [1:0] ahb_op_trans [AHB_OPS];
  logic [11:0] ahb_op_addr [AHB_OPS];
  logic [2:0] ahb_op_size [AHB_OPS];
  logic [31:0] ahb_op_wdata [AHB_OPS];
  logic [31:0] ahb_op_rdata [AHB_OPS];
  bit ahb_op_error [AHB_OPS];
  bit ahb_op_done [AHB_OPS];
  int ahb_count = 0;
  bit ahb_seen_hready = 1'b0;              // sampled at the last rising edge
  bit ahb_seen_hresp = 1'b0;
  logic [31:0] ahb_seen_hrdata = '0;
  bit irq_enable_framing = 1'b0;
  bit irq_enable_snap = 1'b0;
  longint irq_enable_cycle = 0;

  function automatic void ahb_clear();
    ahb_count = 0;
  endfunction

  function automatic void ahb_add(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                  logic [1:0] trans = TRANS_NONSEQ, bit select = 1'b1);
    ahb_op_select[ahb_count] = select;
    ahb_op_write[ahb_count] = write;
    ahb_op_trans[ahb_count] = trans;
    ahb_op_addr[ahb_count] = addr;
    ahb_op_size[ahb_count] = size;
    ahb_op_wdata[ahb_count] = wdata;
    ahb_op_rdata[ahb_count] = '0;
    ahb_op_error[ahb_count] = 1'b0;
    ahb_op_done[ahb_count] = 1'b0;
    ahb_count++;
  endfunction

  // Bench copies of the fabric registers follow each write that completes with OKAY.
  function automatic void ahb_written(int k);
    if (!ahb_op_write[k] || ahb_op_error[k]) begin
      return;
    end
    if (ahb_op_addr[k] == ADDR_THRESH) begin
      thresh_shadow = thresh_from_reg(ahb_op_wdata[k]);
      add_epoch(thresh_shadow);
    end
    if (ahb_op_addr[k] == ADDR_IRQ_ENABLE) begin
      irq_enable_framing = ahb_op_wdata[k][0];
      irq_enable_snap = ahb_op_wdata[k][1];
      irq_enable_cycle = fabric_cycle;
    end
  endfunction

  task automatic ahb_run();
    int next = 0;
    int in_address = -1;
    int in_data = -1;
    fabric_align();
    while (next < ahb_count || in_address >= 0 || in_data >= 0) begin
      if (in_address < 0 && next < ahb_count) begin
        ahb_hsel = ahb_op_select[next];
        ahb_htrans = ahb_op_trans[next];
        ahb_haddr = ahb_op_addr[next];
        ahb_hwrite = ahb_op_write[next];
        ahb_hsize = ahb_op_size[next];
        in_address = next;
        next++;
      end else if (in_address < 0) begin
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
      end
      @(negedge clk_fabric);
      if (ahb_seen_hready) begin
        if (in_data >= 0) begin
          ahb_op_rdata[in_data] = ahb_seen_hrdata;
          ahb_op_error[in_data] = ahb_seen_hresp;
          ahb_op_done[in_data] = 1'b1;
          ahb_written(in_data);
          in_data = -1;
        end
        if (in_address >= 0) begin
          if (ahb_op_select[in_address] && ahb_op_trans[in_address][1]) begin
            in_data = in_address;
            ahb_hwdata = ahb_op_wdata[in_address];
          end else begin
            ahb_op_done[in_address] = 1'b1;
          end
          in_address = -1;
        end
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_clear();
    ahb_add(1'b0, addr, '0);
    ahb_run();
    data = ahb_op_rdata[0];
    if (ahb_op_error[0]) begin
      fail($sformatf("read of %03h got ERROR", addr));
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    ahb_clear();
    ahb_add(1'b1, addr, data);
    ahb_run();
    if (ahb_op_error[0]) begin
      fail($sformatf("write of %08h to %03h got ERROR", data, addr));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, value));
    end
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size, string what);
    ahb_clear();
    ahb_add(write, addr, data, size);
    ahb_run();
    if (!ahb_op_error[0]) begin
      fail($sformatf("%s: %s of %03h size %0d got OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
    end
  endtask

  // Waits for core_active with no set in flight, which also shows that the core holds the newest set.
  task automatic wait_core_ready(int reads = 200);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0] && !status[1]) begin
        confirm_epoch();
        return;
      end
    end
    fail($sformatf("STATUS stays %08h: core_active does not rise or thresh_pending does not fall", status));
  endtask

  task automatic write_thresh(thresh_t set);
    logic [31:0] status;
    reg_write(ADDR_THRESH, thresh_to_reg(set));
    idle_fabric(1);
    reg_read(ADDR_STATUS, status);
    if (!status[1]) begin
      fail($sformatf("thresh_pending clear two cycles after a THRESH write (STATUS %08h)", status));
    end
    wait_core_ready();
  endtask

  task automatic wait_snap_idle(string what);
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[2]) begin
        return;
      end
    end
    fail($sformatf("%s: snap_busy stays set, a snapshot was lost (STATUS %08h)", what, status));
  endtask

  // Counts are frozen by holding off the consumer, so the snapshot can be compared exactly.
  task automatic snapshot_check(string what);
    logic [31:0] status;
    logic [31:0] value;
    int expected_count [4];
    int unsigned repeats_low;
    int unsigned repeats_high;
    bit done = 1'b0;

    consumer_pause = 1'b1;
    idle_core(3);
    expected_count = class_count;
    repeats_low = repeat_sum;
    repeats_high = repeat_sum;
    foreach (expected[i]) begin
      if (expected[i].good) begin
        repeats_high += 32'(expected[i].stats.repeats);
      end
    end
    if (in_block) begin
      repeats_high += 32'd1016;
    end

    reg_write(ADDR_SNAP, 32'h1);
    idle_fabric(1);
    reg_read(ADDR_STATUS, status);
    if (!status[2]) begin
      fail($sformatf("%s: snap_busy clear just after a SNAP write (STATUS %08h)", what, status));
    end
    for (int i = 0; i < 100 && !done; i++) begin
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_IRQ_STATUS, value);
      done = !status[2] && value[1];
    end
    if (!done) begin
      fail($sformatf("%s: snapshot does not land (STATUS %08h, IRQ_STATUS %08h)", what, status, value));
    end

    reg_expect(ADDR_STAT_BYPASS, expected_count[0], {what, ": STAT_BYPASS"});
    reg_expect(ADDR_STAT_FAST, expected_count[1], {what, ": STAT_FAST"});
    reg_expect(ADDR_STAT_STRONG, expected_count[2], {what, ": STAT_STRONG"});
    reg_expect(ADDR_STAT_FRAMING, expected_count[3], {what, ": STAT_FRAMING"});
    reg_read(ADDR_STAT_REPEATS, value);
    if (value < repeats_low || value > repeats_high) begin
      fail($sformatf("%s: STAT_REPEATS %0d, expected %0d to %0d", what, value, repeats_low, repeats_high));
    end

    reg_write(ADDR_IRQ_STATUS, 32'h2);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1]) begin
      fail($sformatf("%s: snap_done not cleared by writing one (IRQ_STATUS %08h)", what, value));
    end
    consumer_pause = 1'b0;
  endtask

  // AHB CHECKER
  bit fabric_reset_done = 1'b0;
  bit fabric_low_before = 1'b0;
  bit ahb_data_phase = 1'b0;
  bit ahb_error_second = 1'b0;
  bit taken_after_release = 1'b0;          // a transfer was taken at the first edge out of fabric reset

  always @(posedge clk_fabric) begin
    ahb_seen_hready = ahb_hready;
    ahb_seen_hresp = ahb_hresp;
    ahb_seen_hrdata = ahb_hrdata;
    if (!rst_fabric_n) begin
      if (fabric_low_before && (!ahb_hreadyout || ahb_hresp || irq)) begin
        fail($sformatf("fabric reset: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
      end
      fabric_low_before = 1'b1;
      fabric_reset_done = 1'b1;
      ahb_data_phase = 1'b0;
      ahb_error_second = 1'b0;
      irq_enable_framing = 1'b0;
      irq_enable_snap = 1'b0;
      irq_enable_cycle = fabric_cycle;
    end else if (fabric_reset_done) begin
      if (fabric_low_before) begin
        taken_after_release = ahb_hsel && ahb_htrans[1] && ahb_hready;
      end
      fabric_low_before = 1'b0;

      // response rules
      if (ahb_data_phase) begin
        if (ahb_error_second) begin
          if (!ahb_hreadyout || !ahb_hresp) begin
            fail($sformatf("second ERROR cycle has hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
          end
          ahb_data_phase = 1'b0;
          ahb_error_second = 1'b0;
        end else if (!ahb_hreadyout) begin
          if (!ahb_hresp) begin
            fail("wait state on a register transfer");
          end
          ahb_error_second = 1'b1;
        end else begin
          if (ahb_hresp) begin
            fail("ERROR response without a first cycle with hreadyout low");
          end
          ahb_data_phase = 1'b0;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("response outside a data phase: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        ahb_data_phase = 1'b1;
      end

      // interrupt stays low while nothing is enabled
      if (!irq_enable_framing && !irq_enable_snap && fabric_cycle > irq_enable_cycle + 1 && irq) begin
        fail("irq high with IRQ_ENABLE zero");
      end
    end
  end

  // RESETS
  // A reset is asserted part way into a low clock phase and released on the falling edge after the
  // last rising edge that must see it, so the design gets exactly the stated number of edges.
  task automatic core_reset(int cycles);
    core_align();
    #(core_period_ns * (0.05 + 0.1 * real'(random_below(4))));
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    fabric_align();
    #(fabric_period_ns * (0.05 + 0.1 * real'(random_below(4))));
    rst_fabric_n = 1'b0;
    thresh_shadow = THRESH_RESET;
    add_epoch(THRESH_RESET);
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_assert();
    repeat (cycles) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  // Resets both domains at once.
  task automatic both_reset(int core_cycles, int fabric_cycles);
    fabric_reset_assert();
    rst_core_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (fabric_cycles) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
    join
  endtask

  // Checks every fabric register after a fabric reset. Framing events from blocks still in the core
  // may set IRQ_STATUS.framing again, so only snap_done is checked there.
  task automatic check_fabric_reset_values(string what);
    logic [31:0] value;
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_THRESH, thresh_to_reg(THRESH_RESET), what);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[31:1] != 0) begin
      fail($sformatf("%s: IRQ_STATUS reads %08h", what, value));
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, what);
    reg_expect(ADDR_SNAP, 32'h0, what);
    reg_expect(ADDR_STAT_BYPASS, 32'h0, what);
    reg_expect(ADDR_STAT_FAST, 32'h0, what);
    reg_expect(ADDR_STAT_STRONG, 32'h0, what);
    reg_expect(ADDR_STAT_FRAMING, 32'h0, what);
    reg_expect(ADDR_STAT_REPEATS, 32'h0, what);
  endtask

  function automatic void clear_counts();
    class_count = '{0, 0, 0, 0};
    repeat_sum = 0;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_counts();
    end
  end

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    add_epoch(THRESH_RESET);
    fork
      begin
        repeat (16) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_fabric);
        @(negedge clk_fabric);
        rst_fabric_n = 1'b1;
      end
    join
    wait_core_ready();
  endtask

  task automatic wait_drain(int cycles = 3000, int settle = 300);
    longint limit = core_cycle + cycles;
    while ((expected.size() != 0 || in_block) && core_cycle < limit) begin
      @(negedge clk_core);
    end
    if (expected.size() != 0 || in_block) begin
      fail($sformatf("%0d verdicts missing, first for block %0d tag %03h", expected.size(),
                     expected.size() ? expected[0].number : -1, expected.size() ? expected[0].tag : 12'h0));
    end
    idle_core(settle);
  endtask

  // TEST: WORKLOAD
  // 129 blocks put the first and last verdict on lane 0, so lane 3's longer feed does not bias the mean.
  task automatic test_workload();
    int kinds [8] = '{KIND_RANDOM, KIND_TEXT, KIND_RECORD, KIND_ZERO, KIND_LOW, KIND_TEXT, KIND_WALK, KIND_RECORD};
    real interval;
    measure_interval = 1'b1;
    for (int i = 0; i < 129; i++) begin
      send_block(kinds[(i + i / 8) % 8], next_random(seed_state), 64);
    end
    wait_drain();
    measure_interval = 1'b0;

    interval = real'(interval_last - interval_first) / real'(interval_count - 1);
    $display("FIGURE cycles_per_block %.2f", interval);
    $display("FIGURE verdict_latency_cycles %0d", latency_max);
    $display("workload: %0d verdicts, classes %0d/%0d/%0d/%0d, %0d latencies measured",
             interval_count, class_count[0], class_count[1], class_count[2], class_count[3], latency_count);
    if (interval_count != 129 || latency_count != 129) begin
      fail($sformatf("workload measured %0d intervals and %0d latencies of 129", interval_count, latency_count));
    end
    if (interval >= INTERVAL_LIMIT + 0.005) begin
      fail($sformatf("cycles_per_block %.2f over %.1f", interval, INTERVAL_LIMIT));
    end
    if (class_count[0] == 0 || class_count[1] == 0 || class_count[2] == 0) begin
      fail("workload does not reach classes 0, 1 and 2");
    end
    snapshot_check("workload");
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_backpressure();
    int modes [4] = '{50, 10, 90, 30};
    fork
      begin
        for (int round = 0; round < 16; round++) begin
          intake_gap_percent = int'(random_below(40));
          send_mixed(6, 12);
        end
        intake_gap_percent = 0;
      end
      begin
        for (int round = 0; round < 48; round++) begin
          ready_percent = modes[round % 4];
          idle_core(60 + int'(random_below(200)));
        end
        ready_percent = 100;
      end
      begin
        logic [31:0] value;
        for (int round = 0; round < 6; round++) begin
          idle_fabric(150);
          ahb_clear();
          ahb_add(1'b0, ADDR_ID, '0);
          ahb_add(1'b0, ADDR_STATUS, '0);
          ahb_add(1'b0, ADDR_THRESH, '0);
          ahb_add(1'b0, ADDR_IRQ_ENABLE, '0, 3'd2, TRANS_SEQ);
          ahb_run();
          if (ahb_op_rdata[0] !== ID_VALUE || ahb_op_rdata[2] !== thresh_to_reg(thresh_shadow) || ahb_op_error[1]) begin
            fail($sformatf("back-to-back reads: ID %08h THRESH %08h", ahb_op_rdata[0], ahb_op_rdata[2]));
          end
        end
        snapshot_check("back-pressure, mid-traffic");
      end
    join
    ready_percent = 100;
    wait_drain(6000);
    snapshot_check("back-pressure");
  endtask

  // TEST: REORDER QUEUE FULL
  task automatic test_queue_full();
    int accepted;
    int stall = 4800;
    longint start;
    latency_check = 1'b0;
    consumer_pause = 1'b1;
    fork
      send_good(80);
      begin
        wait (blocks_started > 0);
        start = core_cycle;
        idle_core(stall);
        accepted = blocks_started;
        $display("queue full: %0d blocks taken while the consumer stalled %0d cycles", accepted, stall);
        if (accepted != QUEUE_SLOTS + OUTPUT_ENTRIES) begin
          fail($sformatf("%0d blocks taken with the consumer stalled, expected %0d", accepted, QUEUE_SLOTS + OUTPUT_ENTRIES));
        end
        if (core_cycle - last_accept_cycle < 300) begin
          fail($sformatf("intake still taking beats %0d cycles before the stall ends", core_cycle - last_accept_cycle));
        end
        if (!m_verdict_valid) begin
          fail("no verdict offered during the stall");
        end
        consumer_pause = 1'b0;
      end
    join
    wait_drain(8000);
    latency_check = 1'b1;
    send_good(6);
    wait_drain();
    snapshot_check("queue full");
  endtask

  // TEST: FRAMING
  task automatic test_framing();
    int short_lengths [6] = '{2, 17, 40, 62, 63, 33};
    logic [31:0] value;
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    fork
      begin
        // one beat, then full blocks at full rate
        send_block(KIND_TEXT, next_random(seed_state), 1);
        send_good(6);

        // short blocks of several lengths
        foreach (short_lengths[i]) begin
          send_block(random_kind(), next_random(seed_state), short_lengths[i]);
          send_good(1);
        end

        // long blocks, the extra beats dropped
        send_block(KIND_RANDOM, next_random(seed_state), 65);
        send_good(2);
        send_block(KIND_ZERO, next_random(seed_state), 80);
        intake_gap_percent = 30;
        send_block(KIND_TEXT, next_random(seed_state), 90);
        intake_gap_percent = 0;
        send_good(2);

        // runs of single beats
        repeat (6) send_block(KIND_RANDOM, next_random(seed_state), 1);
        send_good(4);
        repeat (3) begin
          send_block(KIND_RECORD, next_random(seed_state), 1 + int'(random_below(64)));
          send_block(KIND_TEXT, next_random(seed_state), 64 + int'(random_below(3)));
        end
        send_good(2);
      end
      begin
        // framing interrupt
        wait (class_count[3] > 0);
        idle_fabric(40);
        reg_read(ADDR_IRQ_STATUS, value);
        if (!value[0] || !irq) begin
          fail($sformatf("framing event: IRQ_STATUS %08h irq %b", value, irq));
        end
        reg_write(ADDR_IRQ_STATUS, 32'h0);
        reg_read(ADDR_IRQ_STATUS, value);
        if (!value[0]) begin
          fail("writing zero cleared IRQ_STATUS.framing");
        end
        reg_write(ADDR_IRQ_STATUS, 32'h1);
        idle_fabric(1);
        if (irq && class_count[3] == 1) begin
          fail("irq still high after IRQ_STATUS.framing was cleared");
        end
        reg_write(ADDR_IRQ_ENABLE, 32'h0);
      end
    join
    wait_drain();
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[0]) begin
      fail($sformatf("IRQ_STATUS %08h after more framing errors", value));
    end
    if (irq) begin
      fail("irq high with IRQ_ENABLE zero");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    idle_fabric(2);
    if (!irq) begin
      fail("irq low with framing pending and enabled");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    idle_fabric(2);
    if (irq) begin
      fail("irq high after the framing bit was cleared");
    end
    snapshot_check("framing");
  endtask

  // TEST: HARD CASES
  task automatic send_on_lane(int lane, int beats);
    while (sent_blocks % 4 != lane) begin
      send_block(KIND_RANDOM, next_random(seed_state), 1);
    end
    send_block(random_kind(), next_random(seed_state), beats);
  endtask

  // Finds a block whose S0 - S1 (or S0) lies within STEP_WINDOW above or below a step of h1 (or h0),
  // with both neighbouring steps inside the range, so that a small error in the sums shows.
  function automatic bit find_step_block(bit difference, bit above, inout int unsigned seed, output int kind);
    int kinds [4] = '{KIND_TEXT, KIND_RECORD, KIND_WALK, KIND_LOW};
    longint s0;
    longint s1;
    longint value;
    longint step_index;
    longint offset;
    for (int tries = 0; tries < 20000; tries++) begin
      kind = kinds[seed % 4];
      build_block(kind, seed, LAST_SAMPLED_BEAT + 1);
      sample_sums(built_sample(), s0, s1);
      value = difference ? s0 - s1 : s0;
      step_index = value / STEP;
      offset = value % STEP;
      if ((difference ? (step_index >= 1 && step_index <= 126) : (step_index >= 34 && step_index <= 159))
          && (above ? offset < STEP_WINDOW : offset >= STEP - STEP_WINDOW)) begin
        return 1'b1;
      end
      seed++;
    end
    return 1'b0;
  endfunction

  function automatic void largest_pair_bin(sample_t sample, output int bin, output int count);
    int pair_count [512];
    foreach (pair_count[v]) begin
      pair_count[v] = 0;
    end
    for (int n = 0; n < SAMPLE_BYTES; n++) begin
      pair_count[hash9(sample[n], sample[succ(n)])]++;
    end
    bin = 0;
    foreach (pair_count[v]) begin
      if (pair_count[v] > pair_count[bin]) begin
        bin = v;
      end
    end
    count = pair_count[bin];
  endfunction

  // Finds a fill block whose largest pair bin holds more than 512 pairs at the given counter position
  // of a bank word, with a nonzero T entry, and whose S0 - S1 lies within STEP_WINDOW below a step of h1.
  function automatic bit find_fill_block(int position, inout int unsigned seed);
    sample_t sample;
    longint s0;
    longint s1;
    longint step_index;
    int bin;
    int count;
    for (int tries = 0; tries < 20000; tries++) begin
      build_block(KIND_FILL, seed, LAST_SAMPLED_BEAT + 1);
      sample = built_sample();
      largest_pair_bin(sample, bin, count);
      if (bin % 4 == position && count > 512 && count < 1024 && T_TABLE[(count >> 3) % 64] != 0) begin
        sample_sums(sample, s0, s1);
        step_index = (s0 - s1) / STEP;
        if (s0 > s1 && step_index >= 1 && step_index <= 126 && (s0 - s1) % STEP >= STEP - STEP_WINDOW) begin
          return 1'b1;
        end
      end
      seed++;
    end
    return 1'b0;
  endfunction

  // h1 of a sample with extra pairs in one bin
  function automatic int h1_with_extra(sample_t sample, int bin, int extra);
    int pair_count [512];
    longint s0;
    longint s1;
    longint h1;
    sample_sums(sample, s0, s1);
    foreach (pair_count[v]) begin
      pair_count[v] = 0;
    end
    for (int n = 0; n < SAMPLE_BYTES; n++) begin
      pair_count[hash9(sample[n], sample[succ(n)])]++;
    end
    s1 += clogc(pair_count[bin] + extra) - clogc(pair_count[bin]);
    h1 = (s0 - s1) >>> 18;
    return h1 < 0 ? 0 : (h1 > 127 ? 127 : int'(h1));
  endfunction

  // Finds a KIND_TOP_HEAD block whose h1 changes if bin 1FE keeps A's stale pairs.
  function automatic bit find_top_head_block(inout int unsigned seed);
    sample_t sample;
    stats_t stats;
    for (int tries = 0; tries < 1000; tries++) begin
      build_block(KIND_TOP_HEAD, seed, LAST_SAMPLED_BEAT + 1);
      sample = built_sample();
      stats = sample_stats(sample);
      if (h1_with_extra(sample, TOP_BIN, TOP_STALE) != stats.h1) begin
        return 1'b1;
      end
      seed++;
    end
    return 1'b0;
  endfunction

  task automatic test_hard_cases();
    stats_t stats;
    int unsigned head_seed;
    int unsigned perm_seed = 0;
    int unsigned step_seed;
    int step_kind;
    int unsigned fill_seed;
    int fill_bin;
    int fill_count;

    // one record of 64 distinct bytes, chosen so that pair collisions give S1 above S0
    for (int unsigned seed = 1; seed < 400 && perm_seed == 0; seed++) begin
      stats = kind_stats(KIND_PERM, seed * 7919);
      if (stats.s1 > stats.s0) begin
        perm_seed = seed * 7919;
      end
    end
    stats = kind_stats(KIND_PERM, perm_seed);
    $display("repeated record: h0 %0d h1 %0d R %0d S0 %0d S1 %0d", stats.h0, stats.h1, stats.repeats, stats.s0, stats.s1);
    if (perm_seed == 0 || stats.h0 != 96 || stats.h1 != 0) begin
      fail("model gives the wrong verdict for the repeated record");
    end
    repeat (4) send_block(KIND_PERM, perm_seed, 64);
    send_block(KIND_UNIFORM, 1, 64);
    send_block(KIND_CONST, 32'h5A00, 64);
    send_block(KIND_ZERO, 1, 64);
    send_block(KIND_CONST, 32'hFF00, 64);

    // blocks just beside a step of h1, then of h0
    // Each search starts at a seed that qualified when these blocks were chosen, so it normally ends
    // at once. A change to the block kinds or the model only makes it longer.
    for (int i = 0; i < STEP_BLOCKS; i++) begin
      step_seed = STEP_SEEDS[i];
      if (!find_step_block(i < 12, i % 2 == 0, step_seed, step_kind)) begin
        fail($sformatf("no block found beside a step (%s, %s)", i < 12 ? "h1" : "h0", i % 2 == 0 ? "above" : "below"));
      end
      stats = kind_stats(step_kind, step_seed);
      $display("step block %0d: kind %0d seed %08h, h0 %0d h1 %0d, S0 %0d S1 %0d", i, step_kind, step_seed, stats.h0, stats.h1, stats.s0, stats.s1);
      send_block(step_kind, step_seed, 64);
    end

    // one pair bin above 512 on each counter position
    // Only a count from 513 to 1,023 drives the estimator's top digit c[10:9] * T. The constant and
    // zero blocks have a count of 1,024, whose T entry is 0, and h1 limited at 0. The searches start at
    // seeds that qualified, like the step blocks', and each block is sent four times so that every lane
    // takes it.
    for (int position = 0; position < 4; position++) begin
      fill_seed = FILL_SEEDS[position];
      if (!find_fill_block(position, fill_seed)) begin
        fail($sformatf("no fill block found with a pair bin above 512 at counter %0d", position));
      end
      build_block(KIND_FILL, fill_seed, 64);
      largest_pair_bin(built_sample(), fill_bin, fill_count);
      stats = kind_stats(KIND_FILL, fill_seed);
      $display("fill block %0d: seed %08h, pair bin %03h count %0d, h0 %0d h1 %0d, S0 %0d S1 %0d", position, fill_seed,
               fill_bin, fill_count, stats.h0, stats.h1, stats.s0, stats.s1);
      repeat (4) send_block(KIND_FILL, fill_seed, 64);
    end

    // the last block of a burst, then silence
    wait_drain(1000, 50);
    send_good(3);
    wait_drain(1000, 50);

    // a short block on lane 3, then a full block on lane 3 as soon as the intake allows
    foreach (LANE3_SHORT_LENGTHS[i]) begin
      send_on_lane(3, LANE3_SHORT_LENGTHS[i]);
      send_on_lane(3, 64);
    end
    send_on_lane(3, 1);
    send_good(3);
    send_block(KIND_TEXT, next_random(seed_state), 64);
    wait_drain(2000, 50);

    // the same with other lanes' blocks all good
    send_on_lane(3, 61);
    send_good(3);
    send_good(4);
    wait_drain(2000, 50);

    // a source that stalls before the last beat, twice on every lane to reach both buffer slots
    for (int i = 0; i < 8; i++) begin
      while (sent_blocks % 4 != i % 4) begin
        send_block(KIND_RANDOM, next_random(seed_state), 1);
      end
      last_beat_pause = 120 - 12 * i;
      send_block(random_kind(), next_random(seed_state), 64);
      last_beat_pause = 0;
    end
    send_good(4);
    wait_drain();

    // a lane's next sample one cycle after the estimator's last read
    // B's first pair reaches pair bank 0 two cycles after that read, while the zeroed word still
    // holds A's 127 pairs of bin 1FE in the memory, so its count must come from the forwarding
    // entry. A's last pair is in another counter of that word. Four of each reach every lane.
    head_seed = TOP_HEAD_SEED;
    if (!find_top_head_block(head_seed)) begin
      fail("no block found whose h1 shows a stale count in bin 1FE");
    end
    stats = kind_stats(KIND_TOP_WORD, 0);
    $display("top word block: h0 %0d h1 %0d, S0 %0d S1 %0d", stats.h0, stats.h1, stats.s0, stats.s1);
    stats = kind_stats(KIND_TOP_HEAD, head_seed);
    $display("top head block: seed %08h, h0 %0d h1 %0d, S0 %0d S1 %0d", head_seed, stats.h0, stats.h1, stats.s0, stats.s1);
    repeat (4) send_block(KIND_TOP_WORD, 0, 64);
    idle_core(1);
    repeat (4) send_block(KIND_TOP_HEAD, head_seed, 64);
    wait_drain();
    $display("hard cases: %0d blocks with a late last beat, verdict at most %0d cycles after beat 0", late_last_count, late_last_worst);
    if (late_last_count < 8) begin
      fail($sformatf("%0d blocks checked with a late last beat, expected 8", late_last_count));
    end
    snapshot_check("hard cases");
  endtask

  // Finds a text block with the given h0.
  function automatic bit find_h0_block(logic [6:0] h0, inout int unsigned seed);
    for (int tries = 0; tries < 2000; tries++) begin
      if (kind_stats(KIND_TEXT, seed).h0 == h0) begin
        return 1'b1;
      end
      seed++;
    end
    return 1'b0;
  endfunction

  // TEST: THRESHOLDS
  // Set A makes the probe block bypass and set B makes it strong; a mix of A's bypass limit with B's
  // other fields or the reverse gives fast, which neither set gives.
  task automatic test_thresholds();
    int unsigned probe_seed = 32'h7E57_0001;
    int unsigned limit_seed;
    stats_t probe;
    stats_t limit;
    thresh_t set_a;
    thresh_t set_b;
    thresh_t set_c;
    int changes = 0;
    int target;
    bit traffic_done = 1'b0;

    probe = kind_stats(KIND_TEXT, probe_seed);
    if (probe.h0 > 126 || probe.h0 == 0 || probe.h1 > 126 || probe.repeats > 1000) begin
      fail("probe block statistics out of range");
    end
    set_a = '{h0_bypass: probe.h0, h1_strong: probe.h1, rep_fast: probe.repeats + 11'd1};
    set_b = '{h0_bypass: probe.h0 + 7'd1, h1_strong: probe.h1 + 7'd1, rep_fast: probe.repeats + 11'd1};
    set_c = '{h0_bypass: probe.h0 + 7'd1, h1_strong: probe.h1 + 7'd1, rep_fast: probe.repeats};
    $display("thresholds: probe h0 %0d h1 %0d R %0d, classes %0d %0d %0d", probe.h0, probe.h1, probe.repeats,
             classify(probe, set_a), classify(probe, set_b), classify(probe, set_c));
    write_thresh(set_a);

    fork
      begin
        for (int i = 0; i < 48; i++) begin
          if (i % 3 == 2) begin
            send_block(random_kind(), next_random(seed_state), 64);
          end else begin
            send_block(KIND_TEXT, probe_seed, 64);
          end
        end
        traffic_done = 1'b1;
      end
      begin
        // sweep the write over the start of the next block's sample
        for (int offset = 40; offset < 72 && !traffic_done; offset += 2) begin
          target = blocks_started + 1;
          wait (blocks_started >= target);
          idle_core(offset);
          write_thresh(changes % 2 == 0 ? set_b : set_a);
          changes++;
        end

        // a second write while the first is in flight must win
        ahb_clear();
        ahb_add(1'b1, ADDR_THRESH, thresh_to_reg(set_a));
        ahb_add(1'b1, ADDR_THRESH, thresh_to_reg(set_c));
        ahb_run();
        wait_core_ready();
        reg_expect(ADDR_THRESH, thresh_to_reg(set_c), "THRESH after two writes");
      end
    join
    wait_drain();
    send_block(KIND_TEXT, probe_seed, 64);
    wait_drain();

    // a block exactly at set C's bypass limit
    // The limit (68) has bit 1 clear, which the probe's own h0 has set.
    limit_seed = LIMIT_SEED;
    if (!find_h0_block(set_c.h0_bypass, limit_seed)) begin
      fail($sformatf("no text block found with h0 %0d", set_c.h0_bypass));
    end
    limit = kind_stats(KIND_TEXT, limit_seed);
    $display("thresholds: limit block seed %08h, h0 %0d h1 %0d R %0d, class %0d", limit_seed, limit.h0, limit.h1,
             limit.repeats, classify(limit, set_c));
    send_block(KIND_TEXT, limit_seed, 64);
    wait_drain();
    if (class_count[1] == 0 || class_count[0] == 0 || class_count[2] == 0) begin
      fail($sformatf("threshold changes did not show: classes %0d/%0d/%0d", class_count[0], class_count[1], class_count[2]));
    end
    $display("thresholds: %0d changes, %0d verdicts could take either set", changes, verdicts_two_sets);
    if (verdicts_two_sets == 0) begin
      fail("no verdict fell near a threshold change");
    end
    snapshot_check("thresholds");
  endtask

  // TEST: CORE RESET
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] stat_before [5];
    bit traffic_done = 1'b0;

    fork
      begin
        send_mixed(12, 10);
        idle_core(300);
        send_mixed(40, 10);
        traffic_done = 1'b1;
      end
      begin
        // in the middle of a block, the intake carries on with the rest of it
        wait (blocks_started >= 5 && beat_index > 20);
        core_reset(8);
        reg_read(ADDR_STATUS, value);
        if (value[0]) begin
          fail($sformatf("core_active set while the lanes clear (STATUS %08h)", value));
        end
        expect_error(1'b1, ADDR_SNAP, 32'h1, 3'd2, "SNAP while the core clears");
        wait_core_ready();

        // while a verdict is offered, the intake drops its block
        wait (m_verdict_valid && blocks_started >= 3);
        abort_on_core_reset = 1'b1;
        core_reset(8);
        wait_core_ready();
        abort_on_core_reset = 1'b0;

        // statistics copies survive a core reset; the counters do not
        wait (blocks_started >= 6);
        snapshot_check("before core reset");
        for (int i = 0; i < 5; i++) begin
          reg_read(ADDR_STAT_BYPASS + 12'(4 * i), stat_before[i]);
        end
        fork
          core_reset(60);
          begin
            idle_fabric(12);
            reg_read(ADDR_STATUS, value);
            if (value[0]) begin
              fail($sformatf("core_active set in core reset (STATUS %08h)", value));
            end
            expect_error(1'b1, ADDR_SNAP, 32'h1, 3'd2, "SNAP in core reset");
            idle_fabric(30);
            reg_read(ADDR_STATUS, value);
            if (value[2]) begin
              fail($sformatf("refused SNAP left snap_busy set (STATUS %08h)", value));
            end
            reg_read(ADDR_IRQ_STATUS, value);
            if (value[1]) begin
              fail($sformatf("refused SNAP set snap_done (IRQ_STATUS %08h)", value));
            end
          end
        join
        for (int i = 0; i < 5; i++) begin
          reg_expect(ADDR_STAT_BYPASS + 12'(4 * i), stat_before[i], "STAT copy after core reset");
        end
        wait_core_ready();

        // between blocks
        wait (blocks_started >= 8);
        wait (!in_block && !s_axis_tvalid);
        core_reset(8);
        wait_core_ready();
      end
    join
    wait_drain();
    snapshot_check("after core resets");
  endtask

  // TEST: FABRIC RESET
  task automatic test_reset_fabric();
    logic [31:0] value;
    thresh_t custom = '{h0_bypass: 7'd90, h1_strong: 7'd20, rep_fast: 11'd100};

    write_thresh(custom);
    reg_write(ADDR_IRQ_ENABLE, 32'h3);
    fork
      begin
        send_mixed(10, 20);
        idle_core(200);
        send_mixed(30, 10);
      end
      begin
        wait (class_count[3] > 0 && blocks_started >= 6);
        snapshot_check("before fabric reset");
        reg_read(ADDR_IRQ_STATUS, value);
        if (value[0] == 1'b0 || !irq) begin
          fail($sformatf("IRQ_STATUS %08h irq %b before fabric reset", value, irq));
        end

        // minimum length, with a transfer in the first cycle after it
        wait (in_block && beat_index > 10);
        fabric_reset(4);
        ahb_clear();
        ahb_add(1'b1, ADDR_IRQ_ENABLE, 32'h1);
        ahb_add(1'b0, ADDR_ID, '0);
        ahb_add(1'b0, ADDR_IRQ_ENABLE, '0);
        ahb_run();
        if (!taken_after_release) begin
          fail("AHB transfer in the first cycle after fabric reset not taken");
        end
        if (ahb_op_error[0] || ahb_op_rdata[1] !== ID_VALUE || ahb_op_rdata[2] !== 32'h1) begin
          fail($sformatf("transfers just after fabric reset: ID %08h, IRQ_ENABLE %08h", ahb_op_rdata[1], ahb_op_rdata[2]));
        end
        reg_write(ADDR_IRQ_ENABLE, 32'h0);
        check_fabric_reset_values("after fabric reset");
        wait_core_ready();

        // a longer one in the middle of a block stalls the intake
        wait (in_block && beat_index > 30);
        fabric_reset(20);
        check_fabric_reset_values("after long fabric reset");
        wait_core_ready();
        write_thresh(custom);
      end
    join
    wait_drain();
    snapshot_check("after fabric resets");
  endtask

  // TEST: BOTH RESETS
  task automatic test_reset_both();
    thresh_t custom = '{h0_bypass: 7'd100, h1_strong: 7'd40, rep_fast: 11'd60};
    write_thresh(custom);
    fork
      begin
        send_mixed(10, 10);
        idle_core(200);
        send_mixed(20, 10);
        idle_core(200);
        send_mixed(20, 10);
      end
      begin
        wait (blocks_started >= 5 && in_block && beat_index > 40);
        both_reset(8, 4);
        check_fabric_reset_values("after both resets");
        wait_core_ready();
        write_thresh(custom);

        // core first, fabric a few cycles later
        wait (blocks_started >= 4 && in_block);
        fork
          core_reset(8);
          begin
            idle_core(3);
            fabric_reset(4);
          end
        join
        wait_core_ready();

        // fabric first, core released later
        wait (blocks_started >= 4);
        fork
          fabric_reset(6);
          begin
            idle_fabric(2);
            core_reset(20);
          end
        join
        check_fabric_reset_values("after fabric then core reset");
        wait_core_ready();
      end
    join
    wait_drain();
    snapshot_check("after both resets");
  endtask

  // A block that the reset set calls strong, with both entropies inside their range.
  function automatic void find_strong_probe(output int kind, output int unsigned seed);
    int kinds [4] = '{KIND_TEXT, KIND_WALK, KIND_LOW, KIND_RECORD};
    stats_t stats;
    for (int i = 0; i < 400; i++) begin
      kind = kinds[i % 4];
      seed = 32'h7E57_0000 + 32'(i);
      stats = kind_stats(kind, seed);
      if (classify(stats, THRESH_RESET) == CLASS_STRONG && stats.h0 > 0 && stats.h1 > 0) begin
        return;
      end
    end
    fail("no block found that the reset set calls strong");
  endfunction

  // TEST: RESET SWEEP OVER A THRESHOLD TRANSFER
  // Sets X and Y and the reset set give the probe three different classes, so a set cut by the
  // reset shows as a wrong class once the core is ready again.
  task automatic test_reset_sweep();
    int probe_kind;
    int unsigned probe_seed;
    stats_t probe;
    thresh_t set_x;
    thresh_t set_y;
    thresh_t set;

    find_strong_probe(probe_kind, probe_seed);
    probe = kind_stats(probe_kind, probe_seed);
    set_x = '{h0_bypass: probe.h0, h1_strong: 7'd0, rep_fast: 11'd2047};
    set_y = '{h0_bypass: 7'd127, h1_strong: probe.h1, rep_fast: 11'd2047};
    $display("reset sweep: probe classes %0d %0d %0d", classify(probe, set_x), classify(probe, set_y), classify(probe, THRESH_RESET));
    if (classify(probe, set_x) != CLASS_BYPASS || classify(probe, set_y) != CLASS_FAST || classify(probe, THRESH_RESET) != CLASS_STRONG) begin
      fail("reset sweep probe does not separate the three sets");
    end

    for (int offset = 0; offset < 20; offset++) begin
      set = offset % 2 == 0 ? set_x : set_y;
      reg_write(ADDR_THRESH, thresh_to_reg(set));
      idle_core(offset);
      core_reset(8);
      wait_core_ready();
      send_block(probe_kind, probe_seed, 64);
      wait_drain(1000, 20);
    end
    for (int offset = 0; offset < 14; offset++) begin
      set = offset % 2 == 0 ? set_x : set_y;
      reg_write(ADDR_THRESH, thresh_to_reg(set));
      idle_fabric(offset);
      fabric_reset(4);
      wait_core_ready();
      send_block(probe_kind, probe_seed, 64);
      wait_drain(1000, 20);
    end
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] stat_old [5];
    logic [31:0] stat_new [5];

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_THRESH, 32'h0100_5078, "THRESH reset value");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS when idle");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    reg_expect(ADDR_SNAP, 32'h0, "SNAP reads zero");
    for (int i = 0; i < 5; i++) begin
      reg_expect(ADDR_STAT_BYPASS + 12'(4 * i), 32'h0, "STAT reset value");
    end
    foreach (UNUSED_ADDRESSES[i]) begin
      reg_expect(UNUSED_ADDRESSES[i], 32'h0, "unused address");
    end

    // test_mode raised and dropped while both domains are in reset
    fork
      both_reset(40, 24);
      begin
        idle_core(4);
        test_mode = 1'b1;
        idle_core(12);
        if (s_axis_tready || m_verdict_valid || !ahb_hreadyout || ahb_hresp || irq) begin
          fail($sformatf("ports not idle in reset with test_mode: tready %b valid %b hreadyout %b hresp %b irq %b",
                         s_axis_tready, m_verdict_valid, ahb_hreadyout, ahb_hresp, irq));
        end
        test_mode = 1'b0;
      end
    join
    wait_core_ready();
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after reset with test_mode");

    // read and write
    reg_write(ADDR_THRESH, 32'hFFFF_FFFF);
    reg_expect(ADDR_THRESH, THRESH_MASK, "THRESH all ones");
    wait_core_ready();
    reg_write(ADDR_THRESH, 32'h0);
    reg_expect(ADDR_THRESH, 32'h0, "THRESH zero");
    wait_core_ready();
    write_thresh(THRESH_RESET);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE all ones");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE zero");

    // read-only and unused addresses ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_STAT_FAST, 32'h1234_5678);
    foreach (UNUSED_ADDRESSES[i]) begin
      reg_write(UNUSED_ADDRESSES[i], 32'hFFFF_FFFF);
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after write");
    reg_expect(ADDR_STAT_FAST, 32'h0, "STAT_FAST after write");
    reg_expect(ADDR_THRESH, thresh_to_reg(THRESH_RESET), "THRESH after writes elsewhere");

    // ERROR responses change nothing
    expect_error(1'b1, ADDR_THRESH, 32'h0, 3'd0, "byte write");
    expect_error(1'b1, ADDR_THRESH, 32'h0, 3'd1, "halfword write");
    expect_error(1'b1, ADDR_THRESH, 32'h0, 3'd3, "doubleword write");
    expect_error(1'b0, ADDR_ID, 32'h0, 3'd0, "byte read");
    expect_error(1'b0, ADDR_ID, 32'h0, 3'd1, "halfword read");
    expect_error(1'b1, ADDR_THRESH + 12'd1, 32'h0, 3'd2, "unaligned write");
    expect_error(1'b1, ADDR_IRQ_ENABLE + 12'd2, 32'h3, 3'd2, "unaligned write");
    expect_error(1'b0, ADDR_STATUS + 12'd3, 32'h0, 3'd2, "unaligned read");
    expect_error(1'b1, ADDR_SNAP, 32'h1, 3'd0, "byte SNAP");
    reg_expect(ADDR_THRESH, thresh_to_reg(THRESH_RESET), "THRESH after ERROR writes");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after ERROR write");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after ERROR writes");

    // transfers that are not taken
    ahb_clear();
    ahb_add(1'b1, ADDR_IRQ_ENABLE, 32'h3, 3'd2, TRANS_BUSY);
    ahb_add(1'b1, ADDR_IRQ_ENABLE, 32'h3, 3'd2, TRANS_IDLE);
    ahb_add(1'b1, ADDR_IRQ_ENABLE, 32'h3, 3'd2, TRANS_NONSEQ, 1'b0);
    ahb_add(1'b1, ADDR_THRESH, 32'h0, 3'd0, TRANS_NONSEQ, 1'b0);
    ahb_run();
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after transfers that are not taken");

    // an address phase held by another subordinate's wait state is taken once
    hready_hold = 1'b1;
    ahb_clear();
    ahb_add(1'b1, ADDR_IRQ_ENABLE, 32'h2);
    fork
      ahb_run();
      begin
        idle_fabric(3);
        hready_hold = 1'b0;
      end
    join
    reg_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after a held address phase");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // back to back, an ERROR in the middle
    ahb_clear();
    ahb_add(1'b1, ADDR_IRQ_ENABLE, 32'h1);
    ahb_add(1'b0, ADDR_ID, '0);
    ahb_add(1'b1, ADDR_THRESH, 32'h0, 3'd1);
    ahb_add(1'b0, ADDR_IRQ_ENABLE, '0);
    ahb_add(1'b0, ADDR_THRESH, '0, 3'd2, TRANS_SEQ);
    ahb_add(1'b1, ADDR_IRQ_ENABLE, 32'h0);
    ahb_run();
    if (ahb_op_error[0] || ahb_op_rdata[1] !== ID_VALUE || !ahb_op_error[2] || ahb_op_rdata[3] !== 32'h1
        || ahb_op_rdata[4] !== thresh_to_reg(THRESH_RESET) || ahb_op_error[5]) begin
      fail($sformatf("back-to-back transfers: ID %08h, error %b, IRQ_ENABLE %08h, THRESH %08h",
                     ahb_op_rdata[1], ahb_op_error[2], ahb_op_rdata[3], ahb_op_rdata[4]));
    end

    // statistics against the bench's counts
    fork
      begin
        send_block(KIND_TEXT, next_random(seed_state), 3);
        send_mixed(24, 25);
      end
      begin
        idle_core(600);
        snapshot_check("mid-traffic");
      end
    join
    wait_drain();
    snapshot_check("after traffic");

    // SNAP written with zero, and SNAP twice
    reg_write(ADDR_SNAP, 32'h0);
    idle_fabric(30);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after SNAP written zero");
    ahb_clear();
    ahb_add(1'b1, ADDR_SNAP, 32'h1);
    ahb_add(1'b1, ADDR_SNAP, 32'h1);
    ahb_run();
    idle_fabric(60);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after two SNAP writes");

    // interrupt enable and irq
    reg_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS with both events");
    if (irq) begin
      fail("irq high with IRQ_ENABLE zero");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    idle_fabric(1);
    if (!irq) begin
      fail("irq low with snap_done set and enabled");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    reg_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing framing");
    if (!irq) begin
      fail("irq low with snap_done still set");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    idle_fabric(1);
    if (irq) begin
      fail("irq high after the enabled bit was cleared");
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");

    // a STAT read as the snapshot lands returns the old or the new value
    for (int i = 0; i < 5; i++) begin
      reg_read(ADDR_STAT_BYPASS + 12'(4 * i), stat_old[i]);
    end
    send_good(4);
    wait_drain();
    stat_new = '{class_count[0], class_count[1], class_count[2], class_count[3], repeat_sum};
    reg_write(ADDR_SNAP, 32'h1);
    for (int i = 0; i < 60; i++) begin
      reg_read(ADDR_STAT_BYPASS + 12'(4 * (i % 5)), value);
      if (value !== stat_old[i % 5] && value !== stat_new[i % 5]) begin
        fail($sformatf("STAT register %0d reads %0d while the snapshot lands, old %0d new %0d", i % 5, value, stat_old[i % 5], stat_new[i % 5]));
      end
    end
    for (int i = 0; i < 5; i++) begin
      reg_expect(ADDR_STAT_BYPASS + 12'(4 * i), stat_new[i], "STAT after the snapshot");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // SNAP in every cycle
    // A SNAP written just after a snapshot lands reaches the core while that snapshot's data
    // handshake is still closing. The rounds are spaced unevenly to walk the phase of the two clocks.
    consumer_pause = 1'b1;
    idle_core(3);
    stat_new = '{class_count[0], class_count[1], class_count[2], class_count[3], repeat_sum};
    for (int round = 0; round < 24; round++) begin
      ahb_clear();
      for (int i = 0; i < AHB_OPS; i++) begin
        ahb_add(1'b1, ADDR_SNAP, 32'h1);
      end
      ahb_run();
      for (int i = 0; i < AHB_OPS; i++) begin
        if (ahb_op_error[i]) begin
          fail($sformatf("SNAP write %0d of round %0d got ERROR", i, round));
        end
      end
      idle_fabric(round % 4);
    end
    wait_snap_idle("SNAP in every cycle");
    for (int i = 0; i < 5; i++) begin
      reg_expect(ADDR_STAT_BYPASS + 12'(4 * i), stat_new[i], "STAT after SNAP in every cycle");
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after SNAP in every cycle");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    consumer_pause = 1'b0;

    snapshot_check("registers");
  endtask

  // TEST: RANDOM
  task automatic test_random();
    bit traffic_done = 1'b0;
    thresh_t set;
    fork
      begin
        for (int round = 0; round < 24; round++) begin
          intake_gap_percent = random_below(3) == 0 ? int'(random_below(30)) : 0;
          ready_percent = random_below(2) == 0 ? 100 : 40 + int'(random_below(60));
          send_mixed(6, 15);
        end
        intake_gap_percent = 0;
        ready_percent = 100;
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          idle_core(200 + int'(random_below(600)));
          case (random_below(6))
            0: begin
              set = '{h0_bypass: 7'(90 + random_below(38)), h1_strong: 7'(random_below(60)), rep_fast: 11'(random_below(400))};
              write_thresh(set);
            end
            1: snapshot_check("random");
            2: begin
              core_reset(8 + int'(random_below(8)));
              wait_core_ready();
            end
            3: begin
              fabric_reset(4 + int'(random_below(6)));
              wait_core_ready();
            end
            default: begin
              ahb_clear();
              ahb_add(1'b0, ADDR_STATUS, '0);
              ahb_add(1'b0, ADDR_IRQ_STATUS, '0);
              ahb_add(1'b1, ADDR_IRQ_STATUS, 32'h3);
              ahb_run();
            end
          endcase
        end
      end
    join
    wait_drain(6000);
    snapshot_check("random");
  endtask

  // TEST: SLOW START
  // Each lane takes a short block whose two beats are SLOW_SHORT_PAUSE cycles apart, and a good block
  // with a pause after beat 0, each followed by TRAIL_BLOCKS blocks at full rate. Both pauses are
  // gaps in the intake stream, not contention, so every good block must meet LATENCY_LIMIT.
  task automatic test_slow_start();
    string run_name = test_name;
    int good_sent = 0;
    int checked_before = latency_count;
    int worst_before = latency_max;
    int lane;
    bit short_block;
    int pause;
    int spread;

    latency_check = 1'b1;
    ready_percent = 100;
    consumer_pause = 1'b0;
    if (ready_low_cycle > core_cycle - CONTENTION_WINDOW) begin
      idle_core(int'(ready_low_cycle + CONTENTION_WINDOW - core_cycle) + 1);
    end
    latency_max = 0;

    // A case takes nine blocks, so case k starts on lane k mod 4. The shapes alternate so that every
    // lane gets both and a failure of either shows within the first few errors.
    for (int k = 0; k < 8; k++) begin
      lane = k % 4;
      short_block = (k + k / 4) % 2 == 0;
      pause = short_block ? SLOW_SHORT_PAUSE : EARLY_PAUSES[lane];
      test_name = short_block ? $sformatf("%s, slow short block on lane %0d", run_name, lane)
                  : $sformatf("%s, pause of %0d on lane %0d", run_name, pause, lane);
      if (blocks_since_reset % 4 != lane) begin
        fail($sformatf("%0d blocks since the last reset, so the slow block misses lane %0d", blocks_since_reset, lane));
      end

      // slow block
      first_beat_pause = pause;
      send_block(random_kind(), next_random(seed_state), short_block ? 2 : 64);
      first_beat_pause = 0;
      spread = short_block ? pause + 1 : pause + 63;
      if (last_accept_cycle - previous_first_cycle != spread) begin
        fail($sformatf("slow block's first and last beats taken %0d cycles apart, expected %0d",
                       last_accept_cycle - previous_first_cycle, spread));
      end
      if (!short_block) begin
        good_sent++;
      end

      // full rate behind it
      send_good(TRAIL_BLOCKS);
      good_sent += TRAIL_BLOCKS;
      wait_drain();
    end
    test_name = run_name;

    $display("slow start: %0d good blocks, %0d latencies checked, worst %0d cycles, limit %0d", good_sent,
             latency_count - checked_before, latency_max, LATENCY_LIMIT);
    if (latency_count - checked_before != good_sent) begin
      fail($sformatf("latency checked on %0d of %0d good blocks", latency_count - checked_before, good_sent));
    end
    if (worst_before > latency_max) begin
      latency_max = worst_before;
    end
    snapshot_check("slow start");
  endtask

  // MAIN
  // +test takes one test or several separated by commas. A test after the first starts from a reset
  // of both domains, and the watchdog allows each test its own budget.
  initial begin
    int unsigned seed = 1;
    string test_list = test_name;
    string tests [$];
    int start = 0;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    seed_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    watchdog_cycles = 0;
    foreach (tests[i]) begin
      case (tests[i])
        "queue_full": watchdog_cycles += 30000;
        "reset_sweep", "backpressure", "random": watchdog_cycles += 40000;
        default: watchdog_cycles += 25000;
      endcase
    end
    test_name = tests[0];
    $display("prescreen_tb: %s, seed %0d, clk_core %.3f ns, clk_fabric %.3f ns", test_list, seed, core_period_ns, fabric_period_ns);

    power_on_reset();
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) begin
        both_reset(16, 8);
        wait_core_ready();
      end
      case (test_name)
        "workload": test_workload();
        "backpressure": test_backpressure();
        "queue_full": test_queue_full();
        "framing": test_framing();
        "hard_cases": test_hard_cases();
        "thresholds": test_thresholds();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "reset_both": test_reset_both();
        "reset_sweep": test_reset_sweep();
        "registers": test_registers();
        "random": test_random();
        "slow_start": test_slow_start();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_drain(3000, 100);
    end

    $display("%s: %0d blocks, %0d verdicts checked (%0d against two sets), classes %0d/%0d/%0d/%0d, worst latency %0d over %0d blocks",
             test_list, blocks_started, verdicts_taken, verdicts_two_sets, class_count[0], class_count[1], class_count[2],
             class_count[3], latency_max, latency_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_list);
    end
    $finish;
  end

endmodule
