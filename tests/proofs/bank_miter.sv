module bank_miter #(
  parameter int RESET_CYCLES = 8       // minimum length of rst_core_n
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [63:0] smp_data,
  input  logic [6:0]  cfg_h0_bypass,
  input  logic [6:0]  cfg_h1_strong,
  input  logic [10:0] cfg_rep_fast
);

  // DESIGN

  logic        smp_ready;
  logic        res_valid;
  logic [1:0]  res_class;
  logic [6:0]  res_h0;
  logic [6:0]  res_h1;
  logic [10:0] res_repeats;
  logic [7:0]  scan_out;

  lane dut (
    .clk_core, .rst_core_n, .smp_valid, .smp_first, .smp_data, .smp_ready,
    .cfg_h0_bypass, .cfg_h1_strong, .cfg_rep_fast,
    .res_valid, .res_class, .res_h0, .res_h1, .res_repeats,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out
  );

  // MUTANT OF PAIR BANK 5'S PIPELINE
  // The design's read data is cut free of its memory, and the mutant reads
  // the same. Where the two memories differ, the mutant must not use it.

  logic [63:0] gate_est_word;
  logic        gate_ren;
  logic [6:0]  gate_raddr;
  logic        gate_wen;
  logic [6:0]  gate_waddr;
  logic [63:0] gate_wdata;
  logic [63:0] gate_wmask;

  hist_bank_mutant #(.ADDR_BITS(7)) gate (
    .clk_core,
    .rst_core_n  (dut.lane_rst_n),
    .req_update  (dut.g_pair_bank[5].u_pipe.req_update),
    .req_read    (dut.g_pair_bank[5].u_pipe.req_read),
    .req_clear   (dut.g_pair_bank[5].u_pipe.req_clear),
    .req_addr    (dut.g_pair_bank[5].u_pipe.req_addr),
    .req_counter (dut.g_pair_bank[5].u_pipe.req_counter),
    .est_word    (gate_est_word),
    .mem_ren     (gate_ren),
    .mem_raddr   (gate_raddr),
    .mem_rdata   (dut.g_pair_bank[5].mem_rdata),
    .mem_wen     (gate_wen),
    .mem_waddr   (gate_waddr),
    .mem_wdata   (gate_wdata),
    .mem_wmask   (gate_wmask)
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

  // STALE WORDS
  // A word that the mutant alone wrote differs between the two memories
  // until both write all of it. The data of a read taken from it, also at
  // the edge of that write, reaches S3 two cycles later, and S3 must then
  // take every counter from a forwarding entry.
  logic [127:0] stale;
  logic [1:0]   stale_read = '0;
  logic         gold_wen;
  logic         stray;

  assign gold_wen = dut.g_pair_bank[5].mem_wen;
  assign stray    = gate_wen && !gold_wen;

  always_ff @(posedge clk_core) begin
    stale_read <= {stale_read[0], gate_ren && stale[gate_raddr]};
    if (stray)
      stale[gate_waddr] <= 1'b1;
    else if (gold_wen && gate_wen && (&gate_wmask))
      stale[gate_waddr] <= 1'b0;
  end

  always_comb begin
    if (started && stale_read[1])
      assert (!gate.s3_take_read && (!gate.s3_read || (&(gate.s3_near_hit | gate.s3_far_hit))));
  end

  // Once the clear after a reset has left the pipeline, both memories hold
  // the same words, so the two are the same until the next reset.
  logic [2:0] cleared = '0;

  always_ff @(posedge clk_core)
    cleared <= (dut.clearing || !dut.lane_rst_n) ? 3'd0 : (cleared == 3'd4) ? cleared : cleared + 3'd1;

  always_comb begin
    if (cleared == 3'd4)
      assert (stale == '0);
  end

  // START
  // Any state of the lane, with the mutant's registers equal to the
  // design's, which is how every reset finds them. Words can differ between
  // the two memories only while a clear after an earlier reset still runs,
  // and no read is then under way.
  always_comb begin
    if (!started) begin
      if (stale != '0)
        assume (dut.u_sequencer.clear_run && !dut.u_sequencer.est_run && !dut.pair_valid
                 && !gate.s1_update && !gate.s1_read && !gate.s2_update && !gate.s2_read && !gate.s3_read);
      assume (gate.s1_update == dut.g_pair_bank[5].u_pipe.s1_update);
      assume (gate.s1_read == dut.g_pair_bank[5].u_pipe.s1_read);
      assume (gate.s1_clear == dut.g_pair_bank[5].u_pipe.s1_clear);
      assume (gate.s1_addr == dut.g_pair_bank[5].u_pipe.s1_addr);
      assume (gate.s1_counter == dut.g_pair_bank[5].u_pipe.s1_counter);
      assume (gate.s2_update == dut.g_pair_bank[5].u_pipe.s2_update);
      assume (gate.s2_read == dut.g_pair_bank[5].u_pipe.s2_read);
      assume (gate.s2_clear == dut.g_pair_bank[5].u_pipe.s2_clear);
      assume (gate.s2_addr == dut.g_pair_bank[5].u_pipe.s2_addr);
      assume (gate.s2_counter == dut.g_pair_bank[5].u_pipe.s2_counter);
      assume (gate.s3_read == dut.g_pair_bank[5].u_pipe.s3_read);
      assume (gate.s3_write == dut.g_pair_bank[5].u_pipe.s3_write);
      assume (gate.s3_whole == dut.g_pair_bank[5].u_pipe.s3_whole);
      assume (gate.s3_addr == dut.g_pair_bank[5].u_pipe.s3_addr);
      assume (gate.s3_counter == dut.g_pair_bank[5].u_pipe.s3_counter);
      assume (gate.s3_word == dut.g_pair_bank[5].u_pipe.s3_word);
      assume (gate.s3_count_plus == dut.g_pair_bank[5].u_pipe.s3_count_plus);
      assume (gate.s3_take_near == dut.g_pair_bank[5].u_pipe.s3_take_near);
      assume (gate.s3_take_far == dut.g_pair_bank[5].u_pipe.s3_take_far);
      assume (gate.s3_take_read == dut.g_pair_bank[5].u_pipe.s3_take_read);
      assume (gate.s3_slot_mask == dut.g_pair_bank[5].u_pipe.s3_slot_mask);
      assume (gate.s3_near_hit == dut.g_pair_bank[5].u_pipe.s3_near_hit);
      assume (gate.s3_far_hit == dut.g_pair_bank[5].u_pipe.s3_far_hit);
      assume (gate.fwd1_valid == dut.g_pair_bank[5].u_pipe.fwd1_valid);
      assume (gate.fwd1_whole == dut.g_pair_bank[5].u_pipe.fwd1_whole);
      assume (gate.fwd1_addr == dut.g_pair_bank[5].u_pipe.fwd1_addr);
      assume (gate.fwd1_counter == dut.g_pair_bank[5].u_pipe.fwd1_counter);
      assume (gate.fwd1_value == dut.g_pair_bank[5].u_pipe.fwd1_value);
      assume (gate.fwd1_plus == dut.g_pair_bank[5].u_pipe.fwd1_plus);
      assume (gate.fwd2_value == dut.g_pair_bank[5].u_pipe.fwd2_value);
      assume (gate.fwd2_plus == dut.g_pair_bank[5].u_pipe.fwd2_plus);
      assume (gate.est_word == dut.g_pair_bank[5].u_pipe.est_word);
    end
  end

  // PINS AND ESTIMATOR WORD
  // The mutant may write where the design does not and must match it
  // everywhere else, given the same read data.
  always_comb begin
    if (started) begin
      assert (!(gold_wen && !gate_wen));
      assert (gate_ren == dut.g_pair_bank[5].mem_ren);
      assert (gate_raddr == dut.g_pair_bank[5].mem_raddr);
      assert (gate_waddr == dut.g_pair_bank[5].mem_waddr);
      assert (gate_wmask == dut.g_pair_bank[5].mem_wmask);
      assert (!gold_wen || gate_wdata == dut.g_pair_bank[5].mem_wdata);
      assert (gate_est_word == dut.pair_words[5*64 +: 64]);
    end
  end

  // REACHED PHASES
  // A stray write, a read of a stale word, and a reset finished after a
  // stray write.
  logic stray_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (stray)
      stray_seen <= 1'b1;
  end

  always_comb begin
    cover (stray);
    cover (stale_read[1]);
    cover (stray_seen && cleared == 3'd4 && dut.pair_valid);
  end

endmodule
