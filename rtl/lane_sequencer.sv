// Lane schedule: bank clear after reset, update phase and estimator phase.
module lane_sequencer #(
  parameter int W = 8,
  localparam int WORDS = 1024 / W,
  localparam int INDEX_BITS = $clog2(WORDS)
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  head_valid,
  input  logic                  head_first,
  output logic                  take,
  output logic [INDEX_BITS-1:0] take_index,
  output logic                  sample_start,

  output logic                  clearing,
  output logic [6:0]            clear_addr,

  output logic                  est_reading,
  output logic [6:0]            est_addr,
  output logic                  handover,       // last estimator read requested
  output logic                  est_word_first, // with the estimator words of read 0
  output logic                  est_word_last   // and of read 127
);

  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(WORDS - 1);

  // CLEAR AFTER RESET

  logic       clear_run;
  logic [6:0] clear_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_run   <= 1'b1;
      clear_count <= '0;
    end else if (clear_run) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'd127)
        clear_run <= 1'b0;
    end
  end

  assign clearing   = clear_run;
  assign clear_addr = clear_count;

  // WORD TAKING

  logic                  hold;
  logic [INDEX_BITS-1:0] word_count;
  logic                  last_taken;
  logic                  est_run;
  logic [6:0]            est_count;

  // The next sample's first word is taken together with the last estimator
  // read. Its byte updates go to the byte banks, which read only words 0 to
  // 63, and its pairs go out one word later, after the pair banks' last read.
  assign handover     = est_run && (est_count == 7'd127);
  assign take         = head_valid && !clear_run && (!hold || handover);
  assign take_index   = word_count;
  assign sample_start = take && head_first;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      hold       <= 1'b0;
      word_count <= '0;
      last_taken <= 1'b0;
    end else begin
      if (take && (word_count == LAST))
        hold <= 1'b1;
      else if (handover)
        hold <= 1'b0;
      if (take)
        word_count <= word_count + 1'b1;
      last_taken <= take && (word_count == LAST);
    end
  end

  // ESTIMATOR READS
  // The pairs of the last word leave the cycle after it is taken, so the
  // first estimator read follows one cycle after that. The count wraps to
  // zero at the end of each phase.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      est_run   <= 1'b0;
      est_count <= '0;
    end else if (last_taken) begin
      est_run <= 1'b1;
    end else if (est_run) begin
      est_count <= est_count + 7'd1;
      if (est_count == 7'd127)
        est_run <= 1'b0;
    end
  end

  assign est_reading = est_run;
  assign est_addr    = est_count;

  // Four cycles from the read request to the bank's registered output.
  logic [3:0] first_delay;
  logic [3:0] last_delay;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      first_delay <= '0;
      last_delay  <= '0;
    end else begin
      first_delay <= {first_delay[2:0], est_run && (est_count == 7'd0)};
      last_delay  <= {last_delay[2:0], handover};
    end
  end

  assign est_word_first = first_delay[3];
  assign est_word_last  = last_delay[3];

endmodule
