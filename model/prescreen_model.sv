package prescreen_model_pkg;

  // SIZES
  localparam int W = 8;
  localparam int SAMPLE_BYTES = 1024;
  localparam int BEAT_BYTES = 64;
  localparam int WORDS = SAMPLE_BYTES / W;

  localparam logic [1:0] CLASS_BYPASS = 2'd0;
  localparam logic [1:0] CLASS_FAST = 2'd1;
  localparam logic [1:0] CLASS_STRONG = 2'd2;
  localparam logic [1:0] CLASS_FRAMING = 2'd3;

  // TYPES
  typedef logic [SAMPLE_BYTES-1:0][7:0] sample_t;
  typedef logic [BEAT_BYTES-1:0][7:0] beat_t;

  typedef struct packed {
    logic [6:0] h0_bypass;
    logic [6:0] h1_strong;
    logic [10:0] rep_fast;
  } thresh_t;

  typedef struct packed {
    logic [6:0] h0;
    logic [6:0] h1;
    logic [10:0] repeats;
    logic [31:0] s0;
    logic [31:0] s1;
  } stats_t;

  localparam thresh_t THRESH_RESET = '{h0_bypass: 7'd120, h1_strong: 7'd80, rep_fast: 11'd256};

  localparam int T_TABLE [64] = '{
    0, 92, 182, 271, 358, 445, 530, 613, 696, 778, 858, 937, 1016, 1093, 1169, 1244,
    1319, 1392, 1465, 1536, 1607, 1677, 1746, 1814, 1882, 1949, 2015, 2080, 2145, 2208, 2272, 2334,
    2396, 2457, 2518, 2578, 2637, 2696, 2754, 2812, 2869, 2926, 2982, 3037, 3092, 3146, 3200, 3254,
    3307, 3359, 3412, 3463, 3514, 3565, 3615, 3665, 3715, 3764, 3812, 3861, 3908, 3956, 4003, 4050
  };

  // THRESHOLD REGISTER LAYOUT
  function automatic thresh_t thresh_from_reg(logic [31:0] value);
    thresh_t set;
    set.h0_bypass = value[6:0];
    set.h1_strong = value[14:8];
    set.rep_fast = value[26:16];
    return set;
  endfunction

  function automatic logic [31:0] thresh_to_reg(thresh_t set);
    return {5'd0, set.rep_fast, 1'b0, set.h1_strong, 1'b0, set.h0_bypass};
  endfunction

  // SAMPLING
  function automatic sample_t sample_byte_set(sample_t sample, int beat, beat_t data);
    if (beat % 4 == 0 && beat < 64) begin
      for (int i = 0; i < BEAT_BYTES; i++) begin
        sample[(beat / 4) * BEAT_BYTES + i] = data[i];
      end
    end
    return sample;
  endfunction

  function automatic int succ(int n);
    return ((n + 1) % BEAT_BYTES == 0) ? n - 63 : n + 1;
  endfunction

  // HASHES
  function automatic logic [8:0] hash9(logic [7:0] x, logic [7:0] y);
    return {x, 1'b0} ^ {1'b0, y[4:0], y[7:5]};
  endfunction

  function automatic logic [11:0] window_hash(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2, logic [7:0] b3);
    return {b0, 4'b0000} ^ {2'b00, b1, 2'b00} ^ {4'b0000, b2} ^ {b3[3:0], b3};
  endfunction

  function automatic logic [11:0] window_hash_at(sample_t sample, int n);
    int n1 = succ(n);
    int n2 = succ(n1);
    int n3 = succ(n2);
    return window_hash(sample[n], sample[n1], sample[n2], sample[n3]);
  endfunction

  // REPEAT COUNT
  // Only the lowest position of a word that maps to a bank is looked up there.
  function automatic int repeat_count(sample_t sample);
    bit [511:0] present [W];
    int repeats = 0;
    for (int bank = 0; bank < W; bank++) begin
      present[bank] = '0;
    end
    for (int word = 0; word < WORDS; word++) begin
      bit [W-1:0] taken = '0;
      for (int offset = 0; offset < W; offset++) begin
        logic [11:0] h = window_hash_at(sample, W * word + offset);
        int bank = (W == 8) ? int'(h[11:9]) : int'(h[11:10]);
        if (!taken[bank]) begin
          taken[bank] = 1'b1;
          if (present[bank][h[8:0]]) begin
            repeats++;
          end
          present[bank][h[8:0]] = 1'b1;
        end
      end
    end
    return repeats;
  endfunction

  // C LOG C
  function automatic longint clogc(int count);
    int e = 0;
    int m;
    if (count <= 0) begin
      return 0;
    end
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (count >> bit_index != 0) begin
        e = bit_index;
      end
    end
    m = (e >= 6) ? (count >> (e - 6)) & 63 : (count << (6 - e)) & 63;
    return longint'(count) * (longint'(4096) * e + T_TABLE[m]);
  endfunction

  // SUMS OF ONE SAMPLE
  function automatic void sample_sums(sample_t sample, output longint s0, output longint s1);
    int byte_count [256];
    int pair_count [512];

    foreach (byte_count[v]) begin
      byte_count[v] = 0;
    end
    foreach (pair_count[v]) begin
      pair_count[v] = 0;
    end
    for (int n = 0; n < SAMPLE_BYTES; n++) begin
      byte_count[sample[n]]++;
      pair_count[hash9(sample[n], sample[succ(n)])]++;
    end

    s0 = 0;
    s1 = 0;
    foreach (byte_count[v]) begin
      s0 += clogc(byte_count[v]);
    end
    foreach (pair_count[v]) begin
      s1 += clogc(pair_count[v]);
    end
  endfunction

  // ENTROPY AND REPEATS OF ONE SAMPLE
  function automatic stats_t sample_stats(sample_t sample);
    longint s0;
    longint s1;
    longint difference;
    longint h0;
    longint h1;
    stats_t stats;

    sample_sums(sample, s0, s1);
    h0 = 160 - (s0 >>> 18);
    if (h0 > 127) begin
      h0 = 127;
    end
    difference = s0 - s1;
    h1 = difference >>> 18;
    if (h1 > 127) begin
      h1 = 127;
    end
    if (h1 < 0) begin
      h1 = 0;
    end

    stats.h0 = h0[6:0];
    stats.h1 = h1[6:0];
    stats.repeats = 11'(repeat_count(sample));
    stats.s0 = s0[31:0];
    stats.s1 = s1[31:0];
    return stats;
  endfunction

  // CLASS AND VERDICT
  function automatic logic [1:0] classify(stats_t stats, thresh_t set);
    if (stats.h0 >= set.h0_bypass) begin
      return CLASS_BYPASS;
    end
    if (stats.repeats >= set.rep_fast) begin
      return CLASS_FAST;
    end
    if (stats.h1 < set.h1_strong) begin
      return CLASS_STRONG;
    end
    return CLASS_FAST;
  endfunction

  function automatic logic [27:0] good_verdict(stats_t stats, thresh_t set, logic [11:0] tag);
    return {classify(stats, set), stats.h0, stats.h1, tag};
  endfunction

  function automatic logic [27:0] framing_verdict(logic [11:0] tag);
    return {CLASS_FRAMING, 7'd0, 7'd0, tag};
  endfunction

endpackage
