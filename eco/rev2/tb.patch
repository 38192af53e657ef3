--- a/tb/prescreen_tb.sv
+++ b/tb/prescreen_tb.sv
@@ -34,6 +34,14 @@
   localparam int TOP_STALE = 127;            // bank 0 pairs left in bin 1FE by a KIND_TOP_WORD sample
   localparam int unsigned TOP_HEAD_SEED = 32'h70D0_0001;
   localparam int unsigned LIMIT_SEED = 32'h7E57_0114;
+  localparam int unsigned UNIT_SEED = 32'h7E57_2B00;
+  localparam int unsigned PERIOD_SEED = 32'h7E57_331C;
+  localparam int unsigned EXTREME_SEED = 32'h7E57_4000;
+  localparam int unsigned GAP_SEED = 32'h1D0C_0104;
+  localparam int CREDIT_GAPS [3] = '{30, 40, 61};
+  localparam int SHORT_UPDATE = 8;                        // a lane's update cycles for a short block's two words
+  localparam int UNIT_BYTES = 2048;
+  localparam int COPY_DISTANCE = 2112;       // 64 bytes past the unit, off the sampled beats
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
   // REGISTER MAP
@@ -48,7 +56,7 @@
   localparam logic [11:0] ADDR_STAT_STRONG = 12'h028;
   localparam logic [11:0] ADDR_STAT_FRAMING = 12'h02C;
   localparam logic [11:0] ADDR_STAT_REPEATS = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h5053_0108;
+  localparam logic [31:0] ID_VALUE = 32'h5053_0208;
   localparam logic [31:0] THRESH_MASK = 32'h07FF_7F7F;
   localparam logic [11:0] UNUSED_ADDRESSES [5] = '{12'h018, 12'h01C, 12'h034, 12'h400, 12'hFFC};
 
@@ -70,6 +78,10 @@
   localparam int KIND_FILL = 9;             // directed only, never drawn by random_kind
   localparam int KIND_TOP_WORD = 10;        // directed only, bank 0's pairs in its last word
   localparam int KIND_TOP_HEAD = 11;        // directed only, random after a first pair in that word
+  localparam int KIND_TWICE = 12;           // directed only, a random 2 KB unit stored twice
+  localparam int KIND_SHIFTED = 13;         // directed only, the unit and a copy of it at COPY_DISTANCE
+  localparam int KIND_PERIOD = 14;          // directed only, an 8-byte pattern throughout
+  localparam int KIND_BEAT_MARK = 15;       // directed only, beat number in the high nibble of sampled bytes
 
   localparam string TEXT_SOURCE = {
     "the block is read once and its sample is kept in the buffer of its lane while ",
@@ -233,6 +245,8 @@
     int run_left = 0;
     int position;
     int swap;
+    logic [7:0] unit [UNIT_BYTES];
+    int unsigned unit_state = (seed ^ 32'h3C6E_F372) | 32'h1;
 
     // per-block tables
     for (int i = 0; i < 128; i++) begin
@@ -248,6 +262,11 @@
       table_bytes[swap] = value;
     end
     value = 8'(next_random(state));
+    if (kind == KIND_TWICE || kind == KIND_SHIFTED || kind == KIND_PERIOD) begin
+      for (int i = 0; i < UNIT_BYTES; i++) begin
+        unit[i] = 8'(next_random(unit_state));
+      end
+    end
 
     for (int beat = 0; beat < beats && beat < MAX_BEATS; beat++) begin
       for (int i = 0; i < BEAT_BYTES; i++) begin
@@ -289,6 +308,18 @@
           KIND_FILL: value = (next_random(state) % 4 == 0) ? 8'(next_random(state)) : 8'(seed >> 24);
           KIND_TOP_WORD: value = (i % W != 0) ? ((beat == LAST_SAMPLED_BEAT && i == BEAT_BYTES - 7) ? TOP_LAST_Y : TOP_Y) : TOP_X;
           KIND_TOP_HEAD: value = (beat == 0 && i < 2) ? (i == 0 ? TOP_X : TOP_Y) : 8'(next_random(state));
+          KIND_TWICE: value = unit[position % UNIT_BYTES];
+          KIND_SHIFTED: begin
+            if (position < UNIT_BYTES) begin
+              value = unit[position];
+            end else if (position < COPY_DISTANCE) begin
+              value = 8'(next_random(state));
+            end else begin
+              value = unit[(position - COPY_DISTANCE) % UNIT_BYTES];
+            end
+          end
+          KIND_PERIOD: value = unit[i % W];
+          KIND_BEAT_MARK: value = (beat % 4 == 0) ? {4'(beat / 4), 4'(next_random(state))} : 8'(next_random(state));
           default: value = 8'h00;
         endcase
         block_beats[beat][i] = value;
@@ -571,6 +602,7 @@
   int verdicts_two_sets = 0;
   int class_count [4] = '{0, 0, 0, 0};
   int unsigned repeat_sum = 0;
+  logic [27:0] verdict_by_tag [logic [11:0]];
 
   function automatic string verdict_text(logic [27:0] data);
     return $sformatf("%07h (class %0d h0 %0d h1 %0d tag %03h)", data, data[27:26], data[25:19], data[18:12], data[11:0]);
@@ -621,6 +653,7 @@
 
     // statistics as the core counts them
     class_count[got_class]++;
+    verdict_by_tag[data[11:0]] = data;
     if (b.good) begin
       repeat_sum += 32'(b.stats.repeats);
     end
@@ -2121,6 +2154,258 @@
     snapshot_check("slow start");
   endtask
 
+  // TEST: CLASS RULE
+  // The test is a list of groups, each a threshold set and the blocks sent under it with the class
+  // that the rule must give them. Verdicts are looked up by tag once a group has drained. The list
+  // keeps block building to a few call sites, because the simulator copies a task into each caller.
+  thresh_t group_set [$];
+  string group_name [$];
+  bit group_show [$];
+  int plan_group [$];
+  int plan_kind [$];
+  int unsigned plan_seed [$];
+  int plan_beats [$];
+  logic [1:0] plan_class [$];
+  string plan_name [$];
+
+  function automatic void plan_group_add(string name, thresh_t set, bit show);
+    group_name.push_back(name);
+    group_set.push_back(set);
+    group_show.push_back(show);
+  endfunction
+
+  function automatic void plan_block(int kind, int unsigned seed, logic [1:0] class_code, string name, int beats = 64);
+    plan_group.push_back(group_set.size() - 1);
+    plan_kind.push_back(kind);
+    plan_seed.push_back(seed);
+    plan_beats.push_back(beats);
+    plan_class.push_back(class_code);
+    plan_name.push_back(name);
+  endfunction
+
+  task automatic read_stats(output logic [31:0] values [5]);
+    for (int i = 0; i < 5; i++) begin
+      reg_read(ADDR_STAT_BYPASS + 12'(4 * i), values[i]);
+    end
+  endtask
+
+  // Finds a pattern whose eight windows fall in eight banks, which gives the largest repeat count.
+  function automatic bit find_period_block(inout int unsigned seed);
+    for (int tries = 0; tries < 20000; tries++) begin
+      if (kind_stats(KIND_PERIOD, seed).repeats == 11'(WORDS * W - W)) begin
+        return 1'b1;
+      end
+      seed++;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic test_class_rule();
+    int directed_kinds [4] = '{KIND_TEXT, KIND_TEXT, KIND_TWICE, KIND_SHIFTED};
+    int unsigned directed_seeds [4] = '{32'h7E57_0001, LIMIT_SEED, UNIT_SEED, UNIT_SEED};
+    stats_t directed [4];
+    stats_t probe;
+    stats_t limit;
+    stats_t stats;
+    int unsigned period_seed = PERIOD_SEED;
+    int extreme_kinds [12] = '{KIND_PERIOD, KIND_TWICE, KIND_SHIFTED, KIND_RANDOM, KIND_ZERO, KIND_CONST, KIND_TEXT,
+                               KIND_RECORD, KIND_LOW, KIND_WALK, KIND_UNIFORM, KIND_PERM};
+    string kind_names [15] = '{"random", "zero", "text", "record", "low", "walk", "const", "uniform", "perm", "fill", "top word",
+                               "top head", "unit twice", "shifted copy", "pattern"};
+    int unsigned seed;
+    int rep_limits [4] = '{1017, 2047, 1016, 0};
+    int unit_group;
+    logic [11:0] tags [int];
+    logic [1:0] got_class;
+    int counts [4];
+    logic [31:0] value;
+    logic [31:0] stat_before [5];
+    logic [31:0] stat_after [5];
+
+    // ID
+    reg_read(ADDR_ID, value);
+    $display("class rule: ID %08h, version %0d", value, value[15:8]);
+    if (value !== ID_VALUE || value[15:8] != 8'd2) begin
+      fail($sformatf("ID reads %08h, expected %08h (version 2)", value, ID_VALUE));
+    end
+
+    // directed blocks
+    foreach (directed_kinds[i]) begin
+      directed[i] = kind_stats(directed_kinds[i], directed_seeds[i]);
+    end
+    probe = directed[0];
+    limit = directed[1];
+    if (probe.h0 > 126 || probe.h1 > 126 || probe.repeats > 1000 || limit.h1 > 126 || limit.repeats > 1000) begin
+      fail("probe or limit block statistics out of range");
+    end
+    if (directed[2].h0 < THRESH_RESET.h0_bypass || directed[2].repeats < THRESH_RESET.rep_fast) begin
+      fail($sformatf("unit stored twice: h0 %0d R %0d, expected both at or above the reset limits", directed[2].h0, directed[2].repeats));
+    end
+    if (directed[3].h0 < THRESH_RESET.h0_bypass || directed[3].repeats >= THRESH_RESET.rep_fast) begin
+      fail($sformatf("shifted copy: h0 %0d R %0d, expected h0 at or above its limit and R below", directed[3].h0, directed[3].repeats));
+    end
+    if (!find_period_block(period_seed)) begin
+      fail("no pattern block found with R 1016");
+    end
+
+    // each branch at its edge
+    // The probe sits exactly on every limit that lets it through and one below the others. The limit
+    // block's h0 (68) has bits 0 and 1 clear, which the probe's (67) has set.
+    plan_group_add("class rule", '{h0_bypass: probe.h0, h1_strong: probe.h1 + 7'd1, rep_fast: probe.repeats}, 1'b1);
+    plan_block(KIND_TEXT, directed_seeds[0], CLASS_FAST, "R reaches rep_fast");
+    plan_group_add("class rule", '{h0_bypass: probe.h0, h1_strong: probe.h1 + 7'd1, rep_fast: probe.repeats + 11'd1}, 1'b1);
+    plan_block(KIND_TEXT, directed_seeds[0], CLASS_BYPASS, "h0 reaches h0_bypass");
+    plan_group_add("class rule", '{h0_bypass: limit.h0, h1_strong: limit.h1 + 7'd1, rep_fast: limit.repeats + 11'd1}, 1'b1);
+    plan_block(KIND_TEXT, directed_seeds[1], CLASS_BYPASS, "h0 reaches h0_bypass, limit block");
+    plan_group_add("class rule", '{h0_bypass: probe.h0 + 7'd1, h1_strong: probe.h1 + 7'd1, rep_fast: probe.repeats + 11'd1}, 1'b1);
+    plan_block(KIND_TEXT, directed_seeds[0], CLASS_STRONG, "h1 below h1_strong");
+    plan_group_add("class rule", '{h0_bypass: probe.h0 + 7'd1, h1_strong: probe.h1, rep_fast: probe.repeats + 11'd1}, 1'b1);
+    plan_block(KIND_TEXT, directed_seeds[0], CLASS_FAST, "none of them");
+
+    // a repeated unit at the reset thresholds
+    plan_group_add("repeat reach", THRESH_RESET, 1'b1);
+    unit_group = group_set.size() - 1;
+    plan_block(KIND_TWICE, UNIT_SEED, CLASS_FAST, $sformatf("unit stored twice at distance %0d", UNIT_BYTES));
+    plan_block(KIND_SHIFTED, UNIT_SEED, CLASS_BYPASS, $sformatf("copy at distance %0d", COPY_DISTANCE));
+
+    // threshold extremes
+    // R is at most 1,016, so rep_fast 1,017 or more with h0_bypass 0 bypasses every good block, and
+    // rep_fast 0 bypasses none. Only the pattern block reaches 1,016.
+    foreach (rep_limits[j]) begin
+      plan_group_add("threshold extremes", '{h0_bypass: 7'd0, h1_strong: THRESH_RESET.h1_strong, rep_fast: 11'(rep_limits[j])}, j == 0);
+      foreach (extreme_kinds[k]) begin
+        seed = extreme_kinds[k] == KIND_PERIOD ? period_seed : extreme_kinds[k] == KIND_TWICE || extreme_kinds[k] == KIND_SHIFTED
+               ? UNIT_SEED : EXTREME_SEED + 32'(k);
+        plan_block(extreme_kinds[k], seed, rep_limits[j] == 0 || (rep_limits[j] == 1016 && extreme_kinds[k] == KIND_PERIOD)
+                   ? CLASS_FAST : CLASS_BYPASS, $sformatf("%s seed %08h", kind_names[extreme_kinds[k]], seed));
+      end
+    end
+    plan_block(KIND_TEXT, EXTREME_SEED, CLASS_FRAMING, "short block", 20);
+
+    // RUN THE GROUPS
+    foreach (group_set[g]) begin
+      write_thresh(group_set[g]);
+      if (g == unit_group) begin
+        snapshot_check("class rule, before the repeated unit");
+        read_stats(stat_before);
+      end
+
+      tags.delete();
+      foreach (plan_group[b]) begin
+        if (plan_group[b] == g) begin
+          tags[b] = next_tag;
+          verdict_by_tag.delete(next_tag);
+          send_block(plan_kind[b], plan_seed[b], plan_beats[b]);
+        end
+      end
+      wait_drain(2000, 20);
+
+      counts = '{0, 0, 0, 0};
+      foreach (tags[b]) begin
+        stats = kind_stats(plan_kind[b], plan_seed[b]);
+        if (plan_beats[b] == 64 && classify(stats, group_set[g]) != plan_class[b]) begin
+          fail($sformatf("%s: model gives %s class %0d, expected %0d", group_name[g], plan_name[b], classify(stats, group_set[g]),
+                         plan_class[b]));
+        end
+        if (!verdict_by_tag.exists(tags[b])) begin
+          fail($sformatf("%s: no verdict for %s (tag %03h)", group_name[g], plan_name[b], tags[b]));
+          continue;
+        end
+        got_class = verdict_by_tag[tags[b]][27:26];
+        counts[got_class]++;
+        if (group_show[g]) begin
+          $display("%s: %s, h0 %0d h1 %0d R %0d, class %0d", group_name[g], plan_name[b], stats.h0, stats.h1, stats.repeats, got_class);
+        end
+        if (got_class !== plan_class[b]) begin
+          fail($sformatf("%s: %s gets class %0d, expected %0d (h0 %0d h1 %0d R %0d, set {%0d,%0d,%0d})", group_name[g], plan_name[b],
+                         got_class, plan_class[b], stats.h0, stats.h1, stats.repeats, group_set[g].h0_bypass,
+                         group_set[g].h1_strong, group_set[g].rep_fast));
+        end
+      end
+      $display("%s: set {%0d,%0d,%0d}, %0d blocks, classes %0d/%0d/%0d/%0d", group_name[g], group_set[g].h0_bypass,
+               group_set[g].h1_strong, group_set[g].rep_fast, tags.size(), counts[0], counts[1], counts[2], counts[3]);
+
+      // statistics count the new class
+      if (g == unit_group) begin
+        snapshot_check("class rule, after the repeated unit");
+        read_stats(stat_after);
+        $display("repeat reach: STAT_BYPASS +%0d, STAT_FAST +%0d, STAT_STRONG +%0d, STAT_FRAMING +%0d, STAT_REPEATS +%0d",
+                 stat_after[0] - stat_before[0], stat_after[1] - stat_before[1], stat_after[2] - stat_before[2],
+                 stat_after[3] - stat_before[3], stat_after[4] - stat_before[4]);
+        if (stat_after[0] - stat_before[0] != 1 || stat_after[1] - stat_before[1] != 1 || stat_after[2] != stat_before[2]
+            || stat_after[3] != stat_before[3] || stat_after[4] - stat_before[4] != 32'(directed[2].repeats) + 32'(directed[3].repeats)) begin
+          fail($sformatf("statistics after the repeated unit, expected STAT_BYPASS +1, STAT_FAST +1 and STAT_REPEATS +%0d",
+                         32'(directed[2].repeats) + 32'(directed[3].repeats)));
+        end
+      end
+    end
+    snapshot_check("class rule");
+  endtask
+
+  // TEST: CREDIT GAP
+  // Lane 0 takes a two-beat short block whose beats are G cycles apart, then blocks 5 and 9 of eight
+  // full blocks sent at full rate. Lane 0 updates the short block's two words and then waits for
+  // the rest, which feed 0 reads after tlast. The lane loses the gap less SHORT_UPDATE cycles, and
+  // the intake must hold block 5 by as much, so that blocks 5 and 9 still meet the latency limit.
+  // A sample word lost or taken twice moves the byte counts of the beat-marked blocks.
+  function automatic int short_block_hold(int gap);
+    return (gap + 1 > SHORT_UPDATE) ? gap + 1 - SHORT_UPDATE : 0;
+  endfunction
+
+  task automatic test_credit_gap();
+    longint short_first;
+    longint full_first;
+    int verdicts_before;
+    int errors_before;
+
+    foreach (CREDIT_GAPS[c]) begin
+      test_name = $sformatf("credit_gap, gap %0d", CREDIT_GAPS[c]);
+      if (c > 0) begin
+        both_reset(16, 8);
+        wait_core_ready();
+      end
+      if (blocks_since_reset != 0) begin
+        fail($sformatf("%0d blocks since the last reset, so the short block misses lane 0", blocks_since_reset));
+      end
+      verdicts_before = verdicts_taken;
+      errors_before = errors;
+
+      // short block
+      last_beat_pause = CREDIT_GAPS[c];
+      send_block(KIND_BEAT_MARK, GAP_SEED, 2);
+      last_beat_pause = 0;
+      if (last_accept_cycle - previous_first_cycle != CREDIT_GAPS[c] + 1) begin
+        fail($sformatf("short block's beats taken %0d cycles apart, expected %0d", last_accept_cycle - previous_first_cycle,
+                       CREDIT_GAPS[c] + 1));
+      end
+      short_first = previous_first_cycle;
+
+      // full blocks at full rate
+      for (int k = 1; k <= 8; k++) begin
+        send_block(KIND_BEAT_MARK, GAP_SEED + 32'(k), 64);
+        if (k == 1) begin
+          full_first = previous_first_cycle;
+        end
+      end
+      wait_drain();
+
+      if (last_accept_cycle - full_first != 8 * 64 - 1 + short_block_hold(CREDIT_GAPS[c])) begin
+        fail($sformatf("full blocks took %0d cycles, expected %0d at full rate with block 5 held %0d",
+                       last_accept_cycle - full_first + 1, 8 * 64 + short_block_hold(CREDIT_GAPS[c]),
+                       short_block_hold(CREDIT_GAPS[c])));
+      end
+      if (verdicts_taken - verdicts_before != 9) begin
+        fail($sformatf("%0d verdicts for 9 blocks", verdicts_taken - verdicts_before));
+      end
+      if (errors == errors_before) begin
+        $display("credit gap %0d: 9 verdicts as the model gives, block 2 started %0d cycles after the short block",
+                 CREDIT_GAPS[c], full_first - short_first);
+      end
+      snapshot_check(test_name);
+    end
+    test_name = "credit_gap";
+  endtask
+
   // MAIN
   // +test takes one test or several separated by commas. A test after the first starts from a reset
   // of both domains, and the watchdog allows each test its own budget.
@@ -2169,6 +2454,8 @@
         "reset_sweep": test_reset_sweep();
         "registers": test_registers();
         "random": test_random();
+        "class_rule": test_class_rule();
+        "credit_gap": test_credit_gap();
         "slow_start": test_slow_start();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
