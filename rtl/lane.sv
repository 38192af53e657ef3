// Pre-screener lane: histograms, repeat count and verdict of one sample at a time.
module lane #(
  parameter int W = 8
) (
  input  logic           clk_core,
  input  logic           rst_core_n,

  input  logic           smp_valid,
  input  logic           smp_first,
  input  logic [8*W-1:0] smp_data,
  output logic           smp_ready,

  input  logic [6:0]     cfg_h0_bypass,
  input  logic [6:0]     cfg_h1_strong,
  input  logic [10:0]    cfg_rep_fast,

  output logic           res_valid,
  output logic [1:0]     res_class,
  output logic [6:0]     res_h0,
  output logic [6:0]     res_h1,
  output logic [10:0]    res_repeats,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  localparam int INDEX_BITS = $clog2(1024 / W);

  // Scan chains are stitched into the netlist after the floorplan.
  assign scan_out = 8'd0;

  // RESET
  // The reset port is registered like every other input, and the lane's
  // reset tree starts at this flop.
  logic lane_rst_n;

  always_ff @(posedge clk_core) begin
    lane_rst_n <= rst_core_n;
  end

  // INPUT BUFFER

  logic           take;
  logic           head_valid;
  logic           head_first;
  logic [8*W-1:0] head_data;

  lane_buffer #(.W(W)) u_buffer (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_data   (smp_data),
    .smp_ready  (smp_ready),
    .take       (take),
    .head_valid (head_valid),
    .head_first (head_first),
    .head_data  (head_data)
  );

  // SEQUENCER

  logic [INDEX_BITS-1:0] take_index;
  logic                  sample_start;
  logic                  clearing;
  logic [6:0]            clear_addr;
  logic                  est_reading;
  logic [6:0]            est_addr;
  logic                  handover;
  logic                  est_word_first;
  logic                  est_word_last;

  lane_sequencer #(.W(W)) u_sequencer (
    .clk_core       (clk_core),
    .rst_core_n     (lane_rst_n),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .take           (take),
    .take_index     (take_index),
    .sample_start   (sample_start),
    .clearing       (clearing),
    .clear_addr     (clear_addr),
    .est_reading    (est_reading),
    .est_addr       (est_addr),
    .handover       (handover),
    .est_word_first (est_word_first),
    .est_word_last  (est_word_last)
  );

  // PAIRS AND WINDOWS

  logic            pair_valid;
  logic            pair_first;
  logic [9*W-1:0]  pair_bin;
  logic [12*W-1:0] window_hash;

  lane_pairs #(.W(W)) u_pairs (
    .clk_core    (clk_core),
    .rst_core_n  (lane_rst_n),
    .take        (take),
    .take_index  (take_index),
    .head_data   (head_data),
    .pair_valid  (pair_valid),
    .pair_first  (pair_first),
    .pair_bin    (pair_bin),
    .window_hash (window_hash)
  );

  // HISTOGRAM BANKS

  logic [64*W-1:0] byte_words;
  logic [64*W-1:0] pair_words;
  logic            byte_read;

  // Byte banks hold 64 words and are read in the first half of the phase.
  assign byte_read = est_reading && !est_addr[6];

  for (genvar k = 0; k < W; k++) begin : g_byte_bank
    logic [5:0]  req_addr;
    logic        mem_ren;
    logic [5:0]  mem_raddr;
    logic [63:0] mem_rdata;
    logic        mem_wen;
    logic [5:0]  mem_waddr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_wmask;

    always_comb begin
      if (take)
        req_addr = head_data[8*k + 2 +: 6];
      else if (clearing)
        req_addr = clear_addr[5:0];
      else
        req_addr = est_addr[5:0];
    end

    hist_bank #(.ADDR_BITS(6)) u_pipe (
      .clk_core    (clk_core),
      .rst_core_n  (lane_rst_n),
      .req_update  (take),
      .req_read    (byte_read),
      .req_clear   (clearing),
      .req_addr    (req_addr),
      .req_counter (head_data[8*k +: 2]),
      .est_word    (byte_words[64*k +: 64]),
      .mem_ren     (mem_ren),
      .mem_raddr   (mem_raddr),
      .mem_rdata   (mem_rdata),
      .mem_wen     (mem_wen),
      .mem_waddr   (mem_waddr),
      .mem_wdata   (mem_wdata),
      .mem_wmask   (mem_wmask)
    );

    bank_byte u_bank (
      .clk_core (clk_core),
      .ren      (mem_ren),
      .raddr    (mem_raddr),
      .rdata    (mem_rdata),
      .wen      (mem_wen),
      .waddr    (mem_waddr),
      .wdata    (mem_wdata),
      .wmask    (mem_wmask)
    );
  end

  for (genvar k = 0; k < W; k++) begin : g_pair_bank
    logic [6:0]  req_addr;
    logic        mem_ren;
    logic [6:0]  mem_raddr;
    logic [63:0] mem_rdata;
    logic        mem_wen;
    logic [6:0]  mem_waddr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_wmask;

    always_comb begin
      if (pair_valid)
        req_addr = pair_bin[9*k + 2 +: 7];
      else if (clearing)
        req_addr = clear_addr;
      else
        req_addr = est_addr;
    end

    hist_bank #(.ADDR_BITS(7)) u_pipe (
      .clk_core    (clk_core),
      .rst_core_n  (lane_rst_n),
      .req_update  (pair_valid),
      .req_read    (est_reading),
      .req_clear   (clearing),
      .req_addr    (req_addr),
      .req_counter (pair_bin[9*k +: 2]),
      .est_word    (pair_words[64*k +: 64]),
      .mem_ren     (mem_ren),
      .mem_raddr   (mem_raddr),
      .mem_rdata   (mem_rdata),
      .mem_wen     (mem_wen),
      .mem_waddr   (mem_waddr),
      .mem_wdata   (mem_wdata),
      .mem_wmask   (mem_wmask)
    );

    bank_pair u_bank (
      .clk_core (clk_core),
      .ren      (mem_ren),
      .raddr    (mem_raddr),
      .rdata    (mem_rdata),
      .wen      (mem_wen),
      .waddr    (mem_waddr),
      .wdata    (mem_wdata),
      .wmask    (mem_wmask)
    );
  end

  // PRESENCE BANKS

  logic           look_valid;
  logic           look_first;
  logic [W-1:0]   look_used;
  logic [9*W-1:0] look_bit;
  logic [W-1:0]   repeat_hit;
  logic [10:0]    repeats;

  presence_exchange #(.W(W)) u_exchange (
    .clk_core     (clk_core),
    .rst_core_n   (lane_rst_n),
    .window_valid (pair_valid),
    .first        (pair_first),
    .window_hash  (window_hash),
    .look_valid   (look_valid),
    .look_first   (look_first),
    .look_used    (look_used),
    .look_bit     (look_bit)
  );

  for (genvar m = 0; m < W; m++) begin : g_presence_bank
    presence_bank u_bank (
      .clk_core   (clk_core),
      .test_mode  (test_mode),
      .look_valid (look_valid),
      .look_first (look_first),
      .look_used  (look_used[m]),
      .look_bit   (look_bit[9*m +: 9]),
      .repeat_hit (repeat_hit[m])
    );
  end

  presence_count #(.W(W)) u_count (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n),
    .look_valid (look_valid),
    .look_first (look_first),
    .repeat_hit (repeat_hit),
    .repeats    (repeats)
  );

  // ESTIMATOR AND CLASS

  logic       est_done;
  logic [6:0] h0;
  logic [6:0] h1;

  estimator #(.W(W)) u_estimator (
    .clk_core   (clk_core),
    .rst_core_n (lane_rst_n),
    .byte_words (byte_words),
    .pair_words (pair_words),
    .word_first (est_word_first),
    .word_last  (est_word_last),
    .done       (est_done),
    .h0         (h0),
    .h1         (h1)
  );

  classifier u_classifier (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n),
    .cfg_h0_bypass (cfg_h0_bypass),
    .cfg_h1_strong (cfg_h1_strong),
    .cfg_rep_fast  (cfg_rep_fast),
    .sample_start  (sample_start),
    .handover      (handover),
    .repeats       (repeats),
    .done          (est_done),
    .h0            (h0),
    .h1            (h1),
    .res_valid     (res_valid),
    .res_class     (res_class),
    .res_h0        (res_h0),
    .res_h1        (res_h1),
    .res_repeats   (res_repeats)
  );

endmodule
