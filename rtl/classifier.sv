// Class of a sample from its entropies, repeat count and captured thresholds.
module classifier (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [6:0]  cfg_h0_bypass,
  input  logic [6:0]  cfg_h1_strong,
  input  logic [10:0] cfg_rep_fast,

  input  logic        sample_start,   // first word taken
  input  logic        handover,       // last estimator read requested
  input  logic [10:0] repeats,        // final once the estimator phase runs

  input  logic        done,
  input  logic [6:0]  h0,
  input  logic [6:0]  h1,

  output logic        res_valid,
  output logic [1:0]  res_class,
  output logic [6:0]  res_h0,
  output logic [6:0]  res_h1,
  output logic [10:0] res_repeats
);

  // INPUT REGISTERS

  logic [6:0]  cfg_h0_bypass_q;
  logic [6:0]  cfg_h1_strong_q;
  logic [10:0] cfg_rep_fast_q;

  always_ff @(posedge clk_core) begin
    cfg_h0_bypass_q <= cfg_h0_bypass;
    cfg_h1_strong_q <= cfg_h1_strong;
    cfg_rep_fast_q  <= cfg_rep_fast;
  end

  // SET OF THE SAMPLE IN THE UPDATE PHASE

  logic [6:0]  update_h0_bypass;
  logic [6:0]  update_h1_strong;
  logic [10:0] update_rep_fast;

  always_ff @(posedge clk_core) begin
    if (sample_start) begin
      update_h0_bypass <= cfg_h0_bypass_q;
      update_h1_strong <= cfg_h1_strong_q;
      update_rep_fast  <= cfg_rep_fast_q;
    end
  end

  // SET OF THE SAMPLE IN THE ESTIMATOR
  // Loaded at the last estimator read, which can be the cycle in which the
  // next sample is started, so the update set is copied before it changes.
  logic [6:0]  est_h0_bypass;
  logic [6:0]  est_h1_strong;
  logic [10:0] est_rep_fast;
  logic [10:0] est_repeats;

  always_ff @(posedge clk_core) begin
    if (handover) begin
      est_h0_bypass <= update_h0_bypass;
      est_h1_strong <= update_h1_strong;
      est_rep_fast  <= update_rep_fast;
      est_repeats   <= repeats;
    end
  end

  // E13, CLASS

  logic [1:0] class_code;

  always_comb begin
    if (h0 >= est_h0_bypass)
      class_code = 2'd0;
    else if (est_repeats >= est_rep_fast)
      class_code = 2'd1;
    else if (h1 < est_h1_strong)
      class_code = 2'd2;
    else
      class_code = 2'd1;
  end

  // RESULT REGISTERS

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      res_valid   <= 1'b0;
      res_class   <= '0;
      res_h0      <= '0;
      res_h1      <= '0;
      res_repeats <= '0;
    end else begin
      res_valid <= done;
      if (done) begin
        res_class   <= class_code;
        res_h0      <= h0;
        res_h1      <= h1;
        res_repeats <= est_repeats;
      end
    end
  end

endmodule
