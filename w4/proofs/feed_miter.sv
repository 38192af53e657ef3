module feed_miter #(
  parameter int W = 4,
  parameter int RESET_CYCLES = 8       // minimum length of rst_core_n
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         write_low,
  input  logic [4:0]   write_word,
  input  logic [255:0] write_low_data,
  input  logic [255:0] write_high_data,
  input  logic         sample_start,
  input  logic         sample_end,
  input  logic [6:0]   cfg_h0_bypass,
  input  logic [6:0]   cfg_h1_strong,
  input  logic [10:0]  cfg_rep_fast,
  input  logic         smp_ready
);

  // DESIGN AND MUTANT

  logic           gold_valid, gate_valid;
  logic           gold_first, gate_first;
  logic [8*W-1:0] gold_data, gate_data;
  logic [24:0]    gold_cfg, gate_cfg;

  feed #(.W(W), .EXTRA_STAGES(0)) gold (
    .clk_core, .rst_core_n, .write_low, .write_word, .write_low_data, .write_high_data,
    .sample_start, .sample_end, .cfg_h0_bypass, .cfg_h1_strong, .cfg_rep_fast,
    .smp_valid (gold_valid), .smp_first (gold_first), .smp_data (gold_data), .smp_ready,
    .lane_h0_bypass (gold_cfg[6:0]), .lane_h1_strong (gold_cfg[13:7]), .lane_rep_fast (gold_cfg[24:14])
  );

  feed_mutant #(.W(W), .EXTRA_STAGES(0)) gate (
    .clk_core, .rst_core_n, .write_low, .write_word, .write_low_data, .write_high_data,
    .sample_start, .sample_end, .cfg_h0_bypass, .cfg_h1_strong, .cfg_rep_fast,
    .smp_valid (gate_valid), .smp_first (gate_first), .smp_data (gate_data), .smp_ready,
    .lane_h0_bypass (gate_cfg[6:0]), .lane_h1_strong (gate_cfg[13:7]), .lane_rep_fast (gate_cfg[24:14])
  );

  // RESET
  // Low from the start, and for RESET_CYCLES at least every time.
  logic [3:0] low_cycles = '0;
  logic       started = 1'b0;

  always_ff @(posedge clk_core) begin
    started    <= 1'b1;
    low_cycles <= rst_core_n ? 4'd0 : (low_cycles == 4'(RESET_CYCLES)) ? low_cycles : low_cycles + 4'd1;
  end

  always_comb begin
    if (!started || (low_cycles != 4'd0 && low_cycles < 4'(RESET_CYCLES)))
      assume (!rst_core_n);
  end

  // STATE
  // Any state, with the two copies equal, which is how every reset finds
  // them. ram_ce alone may differ, and only after an edge in reset. The
  // holding word's flags are state like the rest, and its data stays aside
  // with the other data registers.
  logic reset_before = 1'b0;

  always_ff @(posedge clk_core)
    reset_before <= !rst_core_n;

  always_comb begin
    if (!started) begin
      assume (gold.ram_ce == gate.ram_ce);
      assume (gold.write_high == gate.write_high);
      assume (gold.read_ready == gate.read_ready);
      assume (gold.write_slot == gate.write_slot);
      assume (gold.slot_active == gate.slot_active);
      assume (gold.slot_ended == gate.slot_ended);
      assume (gold.slot_avail == gate.slot_avail);
      assume (gold.read_slot == gate.read_slot);
      assume (gold.read_word == gate.read_word);
      assume (gold.credit == gate.credit);
      assume (gold.pace == gate.pace);
      assume (gold.high_slot == gate.high_slot);
      assume (gold.ram_we == gate.ram_we);
      assume (gold.ram_addr == gate.ram_addr);
      assume (gold.ram_wdata == gate.ram_wdata);
      assume (gold.read_issued == gate.read_issued);
      assume (gold.read_first_issued == gate.read_first_issued);
      assume (gold.data_valid == gate.data_valid);
      assume (gold.data_first == gate.data_first);
      assume (gold.hold_valid == gate.hold_valid);
      assume (gold.hold_first == gate.hold_first);
      assume (gold.rest_count == gate.rest_count);
      assume (gold.out_valid == gate.out_valid);
      assume (gold.out_first == gate.out_first);
    end else begin
      assert (reset_before || gold.ram_ce == gate.ram_ce);
      assert (gold.write_high == gate.write_high);
      assert (gold.read_ready == gate.read_ready);
      assert (gold.write_slot == gate.write_slot);
      assert (gold.slot_active == gate.slot_active);
      assert (gold.slot_ended == gate.slot_ended);
      assert (gold.slot_avail == gate.slot_avail);
      assert (gold.read_slot == gate.read_slot);
      assert (gold.read_word == gate.read_word);
      assert (gold.credit == gate.credit);
      assert (gold.pace == gate.pace);
      assert (gold.high_slot == gate.high_slot);
      assert (gold.ram_we == gate.ram_we);
      assert (gold.ram_addr == gate.ram_addr);
      assert (gold.ram_wdata == gate.ram_wdata);
      assert (gold.read_issued == gate.read_issued);
      assert (gold.read_first_issued == gate.read_first_issued);
      assert (gold.data_valid == gate.data_valid);
      assert (gold.data_first == gate.data_first);
      assert (gold.hold_valid == gate.hold_valid);
      assert (gold.hold_first == gate.hold_first);
      assert (gold.rest_count == gate.rest_count);
      assert (gold.out_valid == gate.out_valid);
      assert (gold.out_first == gate.out_first);
    end
  end

  // MACRO PINS
  // The memory's contents stay out of the proof. Both copies must write the
  // same words, and every word that reaches rest or the holding word must
  // come from a read made by both copies at the same address in the cycle
  // before.
  logic read_by_both = 1'b0;

  always_ff @(posedge clk_core)
    read_by_both <= gold.ram_ce && gate.ram_ce && !gold.ram_we && !gate.ram_we;

  always_comb begin
    if (started) begin
      assert ((gold.ram_ce && gold.ram_we) == (gate.ram_ce && gate.ram_we));
      assert (gold.ram_we == gate.ram_we);
      assert (gold.ram_addr == gate.ram_addr);
      assert (gold.ram_wdata == gate.ram_wdata);
      assert (gold.data_valid == gate.data_valid);
      assert (!gold.data_valid || read_by_both);
    end
  end

  // REACHED PHASES
  // An extra read in reset, then words read after it: one that returns, one
  // that waits in the holding word, and two that pass through the holding
  // word into rest, the second until its last lane word is at the port.
  logic       extra_read = 1'b0;
  logic [1:0] held_words = '0;

  always_ff @(posedge clk_core) begin
    if (gate.ram_ce && !gold.ram_ce)
      extra_read <= 1'b1;
    if (extra_read && rst_core_n && gold.rest_load && gold.hold_valid && held_words != 2'd3)
      held_words <= held_words + 2'd1;
  end

  always_comb begin
    cover (gate.ram_ce && !gold.ram_ce);
    cover (extra_read && gold.data_valid && rst_core_n);
    cover (extra_read && gold.hold_load && rst_core_n);
    cover (held_words == 2'd2 && rst_core_n);
    cover (held_words == 2'd2 && gold_valid && gold.rest_count == '0 && rst_core_n);
  end

  // LANE PORT, DATA ASIDE

  always_comb begin
    if (started) begin
      assert (gold_valid == gate_valid);
      assert (gold_first == gate_first);
      assert (gold_cfg == gate_cfg);
    end
  end

endmodule
