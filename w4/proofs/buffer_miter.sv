module buffer_miter #(
  parameter int  W = 4,
  parameter int  WORDS = 1024 / W,    // words of one sample
  parameter bit  ANY_FIRST = 1'b0     // bad input: first flags on any word
) (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           smp_valid,
  input  logic           smp_first,
  input  logic [8*W-1:0] smp_data,
  input  logic           take
);

  localparam int DEPTH = 24;

  // DESIGN AND MUTANT

  logic           gold_ready;
  logic           gold_valid;
  logic           gold_first;
  logic [8*W-1:0] gold_data;
  logic           gate_ready;
  logic           gate_valid;
  logic           gate_first;
  logic [8*W-1:0] gate_data;

  lane_buffer #(.W(W)) gold (
    .clk_core, .rst_core_n, .smp_valid, .smp_first, .smp_data, .smp_ready (gold_ready),
    .take, .head_valid (gold_valid), .head_first (gold_first), .head_data (gold_data)
  );

  lane_buffer_mutant #(.W(W)) gate (
    .clk_core, .rst_core_n, .smp_valid, .smp_first, .smp_data, .smp_ready (gate_ready),
    .take, .head_valid (gate_valid), .head_first (gate_first), .head_data (gate_data)
  );

  logic started = 1'b0;

  always_ff @(posedge clk_core)
    started <= 1'b1;

  // WHOLE SAMPLES
  // The feed sends every sample as exactly WORDS words, and the first word
  // after a reset starts a sample. sent counts the words of the current
  // sample that the buffer has accepted.
  logic [$clog2(WORDS)-1:0] sent;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      sent <= '0;
    else if (smp_valid)
      sent <= sent + 1'b1;
  end

  always_comb begin
    if (!ANY_FIRST && rst_core_n && smp_valid)
      assume (smp_first == (sent == '0));
  end

  // CREDITS AND TAKES
  // The feed holds at most DEPTH words outstanding, and the sequencer takes
  // only a word that is there.
  always_comb begin
    assume (!take || gold_valid);
    if (smp_valid)
      assume (32'(gold.fill) + 32'(gold.in_valid) < DEPTH);
  end

  // START
  // Any state with equal registers in which the write pointer and the count
  // of sent words agree modulo eight, as they do after every reset, because
  // 256 and 24 are both multiples of eight. Entry 21 then never holds a
  // first word.
  always_comb begin
    if (!started) begin
      assume (gold.in_valid == gate.in_valid);
      assume (gold.in_first == gate.in_first);
      assume (gold.write_ptr == gate.write_ptr);
      assume (gold.read_ptr == gate.read_ptr);
      assume (gold.fill == gate.fill);
      assume (gold.smp_ready == gate.smp_ready);
      assume (gold.word_first == gate.word_first);
      assume (!gold.word_first[21]);
      assume (gold.write_ptr < DEPTH && gold.read_ptr < DEPTH && gold.fill <= DEPTH);
      assume (32'(gold.fill) + 32'(gold.in_valid) <= DEPTH);
      assume (gold.write_ptr[2:0] == 3'(sent - 8'(gold.in_valid)));
      assume (!gold.in_valid || gold.in_first == (sent == 8'(gold.in_valid)));
    end
  end

  // PORTS
  // The mutant leaves the data path as it is, so the data words are not
  // compared. head_first is read only with a word in the buffer.
  always_comb begin
    if (started) begin
      assert (gate_ready == gold_ready);
      assert (gate_valid == gold_valid);
      if (gold_valid)
        assert (gate_first == gold_first);
    end
  end

  // ALIGNMENT
  // Checked in every cycle, so the start state above is one that every
  // later cycle keeps.
  always_comb begin
    if (started && !ANY_FIRST) begin
      assert (gold.write_ptr[2:0] == 3'(sent - 8'(gold.in_valid)));
      assert (!gold.word_first[21]);
    end
  end

  // REACHED STATES
  // A first word written to entries 16 and 8, a word written to entry 21
  // and taken from it, and a reset that starts a sample at entry 0.
  always_comb begin
    cover (started && gold.in_valid && gold.in_first && gold.write_ptr == 16);
    cover (started && gold.in_valid && gold.in_first && gold.write_ptr == 8);
    cover (started && take && gold.read_ptr == 21);
    cover (started && gold.in_valid && gold.in_first && gold.write_ptr == 0 && sent == 1);
  end

endmodule
