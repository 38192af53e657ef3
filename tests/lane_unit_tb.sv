`timescale 1ns/1ps

module lane_unit_tb #(
  parameter int W = 8
);

  localparam int WORDS    = 1024 / W;
  localparam int SHIFT    = 12 - $clog2(W);   // window hash bits above the bank
  localparam int SAMPLES  = 16;
  localparam int BACK     = 5;      // samples 0 to 4 go back to back
  localparam int LATE     = 3;      // samples sent after the second reset
  localparam int EARLY    = SAMPLES + LATE + 1;   // first of the pair whose second starts early
  localparam int TOTAL    = EARLY + 2;

  // DUT

  logic           clk_core = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           smp_valid = 1'b0;
  logic           smp_first = 1'b0;
  logic [8*W-1:0] smp_data = '0;
  logic           smp_ready;
  logic [6:0]     cfg_h0_bypass = 7'd120;
  logic [6:0]     cfg_h1_strong = 7'd80;
  logic [10:0]    cfg_rep_fast = 11'd256;
  logic           res_valid;
  logic [1:0]     res_class;
  logic [6:0]     res_h0;
  logic [6:0]     res_h1;
  logic [10:0]    res_repeats;
  logic [7:0]     scan_out;

  lane #(.W(W)) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .smp_ready     (smp_ready),
    .cfg_h0_bypass (cfg_h0_bypass),
    .cfg_h1_strong (cfg_h1_strong),
    .cfg_rep_fast  (cfg_rep_fast),
    .res_valid     (res_valid),
    .res_class     (res_class),
    .res_h0        (res_h0),
    .res_h1        (res_h1),
    .res_repeats   (res_repeats),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #0.357 clk_core = ~clk_core;

  // SAMPLES AND THRESHOLDS

  byte unsigned sample [TOTAL][1024];
  int           gap_percent [TOTAL];
  int           thr_h0 [TOTAL];
  int           thr_h1 [TOTAL];
  int           thr_rep [TOTAL];
  int           kind_of [TOTAL];

  int unsigned  seed = 1;

  function automatic int unsigned next_random();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed >> 8;
  endfunction

  function automatic byte unsigned chain(byte unsigned x, byte unsigned k);
    byte unsigned v;
    v = byte'((x << 1) ^ k);
    return byte'((v >> 3) | (v << 5));
  endfunction

  string text = "the quick brown fox jumps over the lazy dog while the lane counts bytes ";

  task automatic fill(int s, int kind);
    byte unsigned x;
    int run;
    kind_of[s] = kind;
    x = byte'(next_random());
    run = 0;
    for (int n = 0; n < 1024; n++) begin
      case (kind)
        0: sample[s][n] = 8'h00;
        1: sample[s][n] = byte'(n);
        2: sample[s][n] = (n >= 512) ? byte'(next_random()) : (n % 2 == 0) ? 8'hff : 8'h00;
        3: sample[s][n] = byte'(next_random());
        4: sample[s][n] = byte'(8'h30 + next_random() % 4);
        5: sample[s][n] = byte'(text[(n + n / 97) % text.len()]);
        6: begin
          sample[s][n] = x;
          x = chain(x, 8'd170);
        end
        7: begin
          if (run == 0) begin
            x = byte'(next_random());
            run = 1 + next_random() % 40;
          end
          sample[s][n] = x;
          run--;
        end
        8: sample[s][n] = ((n / 8) % 2 == 0) ? 8'h40 : 8'h41;
        default: begin
          // random 16-byte blocks, each often repeated
          if (n % 16 == 0 && next_random() % 3 != 0)
            x = byte'(next_random() % 8);
          sample[s][n] = byte'(x * 16 + n % 16 + ((next_random() % 8 == 0) ? 1 : 0));
        end
      endcase
    end
  endtask

  // REFERENCE

  int t_table [64] = '{
    0, 92, 182, 271, 358, 445, 530, 613, 696, 778, 858, 937, 1016, 1093, 1169,
    1244, 1319, 1392, 1465, 1536, 1607, 1677, 1746, 1814, 1882, 1949, 2015,
    2080, 2145, 2208, 2272, 2334, 2396, 2457, 2518, 2578, 2637, 2696, 2754,
    2812, 2869, 2926, 2982, 3037, 3092, 3146, 3200, 3254, 3307, 3359, 3412,
    3463, 3514, 3565, 3615, 3665, 3715, 3764, 3812, 3861, 3908, 3956, 4003,
    4050};

  function automatic longint term(int c);
    int e;
    int m;
    if (c == 0)
      return 0;
    e = 0;
    while ((c >> (e + 1)) != 0)
      e++;
    m = ((c << 6) >> e) - 64;
    return longint'(c) * longint'(4096 * e + t_table[m]);
  endfunction

  function automatic int succ(int n);
    return ((n + 1) % 64 == 0) ? n - 63 : n + 1;
  endfunction

  int exp_class [TOTAL];
  int exp_h0 [TOTAL];
  int exp_h1 [TOTAL];
  int exp_rep [TOTAL];
  int negative_seen;
  bit split [TOTAL];
  int rule_split;
  int class_rule = 1;

  task automatic reference(int s);
    int c0 [256];
    int c1 [512];
    bit present [8][512];
    bit used [8];
    int repeats;
    longint s0;
    longint s1;
    longint diff;
    int h0;
    int h1;
    int x, y, b0, b1, b2, b3, h, bin;

    foreach (c0[i]) c0[i] = 0;
    foreach (c1[i]) c1[i] = 0;
    foreach (present[i, j]) present[i][j] = 1'b0;
    repeats = 0;

    for (int n = 0; n < 1024; n++) begin
      x = sample[s][n];
      y = sample[s][succ(n)];
      c0[x]++;
      bin = ((x << 1) ^ (((y << 3) | (y >> 5)) & 8'hff)) & 9'h1ff;
      c1[bin]++;
    end

    for (int j = 0; j < WORDS; j++) begin
      foreach (used[i]) used[i] = 1'b0;
      for (int n = W * j; n < W * j + W; n++) begin
        b0 = sample[s][n];
        b1 = sample[s][succ(n)];
        b2 = sample[s][succ(succ(n))];
        b3 = sample[s][succ(succ(succ(n)))];
        h = ((b0 << 4) ^ (b1 << 2) ^ b2 ^ (((b3 & 15) << 8) | b3)) & 12'hfff;
        if (!used[h >> SHIFT]) begin
          used[h >> SHIFT] = 1'b1;
          if (present[h >> SHIFT][h & 511])
            repeats++;
          present[h >> SHIFT][h & 511] = 1'b1;
        end
      end
    end

    s0 = 0;
    s1 = 0;
    foreach (c0[i]) s0 += term(c0[i]);
    foreach (c1[i]) s1 += term(c1[i]);
    h0 = 160 - int'(s0 >>> 18);
    if (h0 > 127)
      h0 = 127;
    diff = (s0 - s1) >>> 18;
    if (diff < 0) begin
      h1 = 0;
      negative_seen++;
    end else if (diff > 127)
      h1 = 127;
    else
      h1 = int'(diff);

    exp_h0[s]  = h0;
    exp_h1[s]  = h1;
    exp_rep[s] = repeats;
    // Release 1.x: h0 first. Revision 2 (+class_rule=2): the repeat test
    // first. A sample that reaches both h0_bypass and rep_fast tells the two
    // rules apart.
    split[s] = (h0 >= thr_h0[s] && repeats >= thr_rep[s]);
    if (class_rule == 2 && repeats >= thr_rep[s])
      exp_class[s] = 1;
    else if (h0 >= thr_h0[s])
      exp_class[s] = 0;
    else if (repeats >= thr_rep[s])
      exp_class[s] = 1;
    else if (h1 < thr_h1[s])
      exp_class[s] = 2;
    else
      exp_class[s] = 1;
  endtask

  // FEED

  int      credits;
  int      sent_words;
  realtime first_sent [TOTAL];

  function automatic int cycles_since(realtime t);
    return int'(($realtime - t) / 0.714);
  endfunction

  function automatic int cycles_between(realtime from, realtime to);
    return int'((to - from) / 0.714);
  endfunction

  task automatic idle_cycle();
    @(negedge clk_core);
    if (smp_ready)
      credits++;
    smp_valid <= 1'b0;
  endtask

  task automatic send_words(int s, int from, int stop_after);
    int j;
    j = from;
    while (j < stop_after) begin
      @(negedge clk_core);
      if (smp_ready)
        credits++;
      if (credits > 0 && (next_random() % 100) >= gap_percent[s]) begin
        smp_valid <= 1'b1;
        smp_first <= (j == 0);
        for (int b = 0; b < W; b++)
          smp_data[8*b +: 8] <= sample[s][W*j + b];
        if (j == 0) begin
          cfg_h0_bypass <= 7'(thr_h0[s]);
          cfg_h1_strong <= 7'(thr_h1[s]);
          cfg_rep_fast  <= 11'(thr_rep[s]);
          first_sent[s] = $realtime;
        end
        credits--;
        sent_words++;
        j++;
      end else begin
        smp_valid <= 1'b0;
      end
    end
  endtask

  task automatic send_sample(int s, int stop_after);
    send_words(s, 0, stop_after);
  endtask

  // CHECK

  int expected_next;
  int checked;
  int errors;
  realtime last_result;
  realtime result_at [TOTAL];
  int max_credits_out;

  always @(negedge clk_core) begin
    if (16 - credits > max_credits_out)
      max_credits_out = 16 - credits;
    if (rst_core_n && res_valid) begin
      if (res_class !== 2'(exp_class[expected_next]) || res_h0 !== 7'(exp_h0[expected_next])
          || res_h1 !== 7'(exp_h1[expected_next]) || res_repeats !== 11'(exp_rep[expected_next])) begin
        $display("BENCH FAIL sample %0d (kind %0d): got class %0d h0 %0d h1 %0d R %0d, expected %0d %0d %0d %0d",
                 expected_next, kind_of[expected_next], res_class, res_h0, res_h1, res_repeats,
                 exp_class[expected_next], exp_h0[expected_next], exp_h1[expected_next],
                 exp_rep[expected_next]);
        errors++;
      end else begin
        $display("sample %2d kind %0d: class %0d h0 %3d h1 %3d R %4d, %0d cycles after its first word was sent%s",
                 expected_next, kind_of[expected_next], res_class, res_h0, res_h1, res_repeats,
                 cycles_since(first_sent[expected_next]),
                 split[expected_next] ? ", reaches both h0_bypass and rep_fast" : "");
        if (split[expected_next])
          rule_split++;
      end
      if (expected_next > 0 && expected_next < BACK && cycles_since(last_result) != WORDS + 128) begin
        $display("BENCH FAIL back-to-back samples %0d cycles apart, expected %0d",
                 cycles_since(last_result), WORDS + 128);
        errors++;
      end
      last_result = $realtime;
      result_at[expected_next] = $realtime;
      expected_next++;
      checked++;
    end
    if (scan_out !== 8'd0) begin
      $display("BENCH FAIL scan_out not low");
      errors++;
    end
  end

  // SEQUENCE

  initial begin
    static int kinds [SAMPLES] = '{2, 2, 0, 1, 3, 8, 6, 4, 5, 7, 9, 3, 0, 9, 5, 6};

    if (!$value$plusargs("class_rule=%d", class_rule))
      class_rule = 1;
    if (class_rule != 1 && class_rule != 2) begin
      $display("BENCH FAIL class_rule %0d: 1 (release 1.x) or 2 (revision 2)", class_rule);
      $finish;
    end

    for (int s = 0; s < EARLY; s++) begin
      fill(s, (s < SAMPLES) ? kinds[s] : (s == SAMPLES + 1) ? 2 : int'(next_random() % 10));
      gap_percent[s] = (s < BACK) ? 0 : int'(next_random() % 60);
      thr_h0[s]  = (s % 3 == 0) ? 120 : int'(next_random() % 128);
      thr_h1[s]  = (s % 3 == 0) ? 80 : int'(next_random() % 128);
      thr_rep[s] = (s % 3 == 0) ? 256 : int'(next_random() % 1024);
      reference(s);
    end

    // The second of these bypasses with any entropy, the first cannot.
    fill(EARLY, 0);
    fill(EARLY + 1, 3);
    for (int s = EARLY; s < TOTAL; s++) begin
      gap_percent[s] = 0;
      thr_h0[s]  = (s == EARLY) ? 120 : 0;
      thr_h1[s]  = 80;
      thr_rep[s] = 256;
      reference(s);
    end

    credits = 16;
    repeat (10) @(negedge clk_core);
    rst_core_n <= 1'b1;

    // +early_only runs the last case alone.
    if ($test$plusargs("early_only")) begin
      expected_next = EARLY;
      checked = SAMPLES + LATE;
      repeat (300) idle_cycle();
    end else begin
      // Back to back, then with gaps and pauses.
      for (int s = 0; s < SAMPLES; s++) begin
        send_sample(s, WORDS);
        if (s >= BACK && s % 4 == 1)
          repeat (300 + next_random() % 200) idle_cycle();
      end
      while (checked < SAMPLES)
        idle_cycle();

      // A reset in the middle of a sample loses it.
      expected_next = SAMPLES + 1;
      send_sample(SAMPLES, 70);
      idle_cycle();
      rst_core_n <= 1'b0;
      repeat (8) @(negedge clk_core);
      rst_core_n <= 1'b1;
      credits = 16;
      for (int s = SAMPLES + 1; s <= SAMPLES + LATE; s++)
        send_sample(s, WORDS);
      while (checked < SAMPLES + LATE)
        idle_cycle();
      repeat (300) idle_cycle();
    end

    // The next sample's first word arrives about 60 cycles before the
    // estimator's last read and must wait for it. Taken at once, it would
    // bring its thresholds and a new repeat count into the first sample's
    // class. The rest follows early enough to run back to back.
    send_sample(EARLY, WORDS);
    while (cycles_since(first_sent[EARLY]) < WORDS + 70)
      idle_cycle();
    send_words(EARLY + 1, 0, 1);
    repeat (30) idle_cycle();
    send_words(EARLY + 1, 1, WORDS);
    while (checked < SAMPLES + LATE + 2)
      idle_cycle();
    if (cycles_between(first_sent[EARLY + 1], result_at[EARLY]) < 60
        || cycles_between(result_at[EARLY], result_at[EARLY + 1]) != WORDS + 128) begin
      $display("BENCH FAIL early first word sent %0d cycles before the result ahead of it, results %0d cycles apart",
               cycles_between(first_sent[EARLY + 1], result_at[EARLY]),
               cycles_between(result_at[EARLY], result_at[EARLY + 1]));
      errors++;
    end
    repeat (300) idle_cycle();

    if (negative_seen == 0) begin
      $display("BENCH FAIL no sample had S1 above S0");
      errors++;
    end
    $display("class rule %0d: %0d samples checked that reach both h0_bypass and rep_fast", class_rule, rule_split);
    // The early case alone holds no such sample.
    if (rule_split == 0 && !$test$plusargs("early_only")) begin
      $display("BENCH FAIL no sample tells the class rules apart");
      errors++;
    end
    if (checked != SAMPLES + LATE + 2 || max_credits_out > 16) begin
      $display("BENCH FAIL %0d results, %0d words outstanding at most", checked, max_credits_out);
      errors++;
    end
    $display("%0d samples checked, %0d words sent, %0d errors", checked, sent_words, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
