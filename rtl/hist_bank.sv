// Pipeline of one histogram bank: counter updates, clears and estimator reads.
module hist_bank #(
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk_core,
  input  logic                 rst_core_n,

  input  logic                 req_update,   // add one to a counter
  input  logic                 req_read,     // estimator read, word written to zero
  input  logic                 req_clear,    // word written to zero
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [1:0]           req_counter,

  output logic [63:0]          est_word,     // zero unless an estimator read left S3

  output logic                 mem_ren,
  output logic [ADDR_BITS-1:0] mem_raddr,
  input  logic [63:0]          mem_rdata,
  output logic                 mem_wen,
  output logic [ADDR_BITS-1:0] mem_waddr,
  output logic [63:0]          mem_wdata,
  output logic [63:0]          mem_wmask
);

  // S0 REGISTER, DRIVES THE READ PINS IN S1

  logic                 s1_update;
  logic                 s1_read;
  logic                 s1_clear;
  logic [ADDR_BITS-1:0] s1_addr;
  logic [1:0]           s1_counter;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s1_update <= 1'b0;
      s1_read   <= 1'b0;
      s1_clear  <= 1'b0;
    end else begin
      s1_update <= req_update;
      s1_read   <= req_read;
      s1_clear  <= req_clear;
    end
    s1_addr    <= req_addr;
    s1_counter <= req_counter;
  end

  assign mem_ren   = s1_update | s1_read;
  assign mem_raddr = s1_addr;

  // S2, READ WORD ARRIVES

  logic                 s2_update;
  logic                 s2_read;
  logic                 s2_clear;
  logic [ADDR_BITS-1:0] s2_addr;
  logic [1:0]           s2_counter;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s2_update <= 1'b0;
      s2_read   <= 1'b0;
      s2_clear  <= 1'b0;
    end else begin
      s2_update <= s1_update;
      s2_read   <= s1_read;
      s2_clear  <= s1_clear;
    end
    s2_addr    <= s1_addr;
    s2_counter <= s1_counter;
  end

  // S3 AND FORWARDING ENTRIES
  // Entry 1 holds the write made at the edge that ends S2, entry 2 the one
  // before it. A whole-word write keeps a value of zero, so a hit on it reads
  // as an empty counter.
  logic                 s3_read;
  logic                 s3_write;
  logic                 s3_whole;
  logic [ADDR_BITS-1:0] s3_addr;
  logic [1:0]           s3_counter;
  logic [63:0]          s3_word;
  logic [15:0]          s3_count_plus;   // counter as read, plus one
  logic                 s3_take_near;
  logic                 s3_take_far;
  logic                 s3_take_read;
  logic [3:0]           s3_slot_mask;
  logic [3:0]           s3_near_hit;
  logic [3:0]           s3_far_hit;

  logic                 fwd1_valid;
  logic                 fwd1_whole;
  logic [ADDR_BITS-1:0] fwd1_addr;
  logic [1:0]           fwd1_counter;
  logic [15:0]          fwd1_value;
  logic [15:0]          fwd1_plus;
  logic [15:0]          fwd2_value;
  logic [15:0]          fwd2_plus;

  // FORWARDING COMPARE, ONE STAGE EARLY

  logic       near_addr;
  logic       far_addr;
  logic [3:0] near_hit;
  logic [3:0] far_hit;
  logic       near_sel;
  logic       far_sel;

  // The op in S3 now is entry 1 when this one reaches S3, and entry 1 now
  // becomes entry 2, so the compares are made here and registered.
  assign near_addr = s3_write && (s3_addr == s2_addr);
  assign far_addr  = fwd1_valid && (fwd1_addr == s2_addr);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      near_hit[i] = near_addr && (s3_whole || (s3_counter == 2'(i)));
      far_hit[i]  = far_addr && (fwd1_whole || (fwd1_counter == 2'(i)));
    end
  end

  assign near_sel = near_hit[s2_counter];
  assign far_sel  = far_hit[s2_counter];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s3_read   <= 1'b0;
      s3_write  <= 1'b0;
    end else begin
      s3_read   <= s2_read;
      s3_write  <= s2_update | s2_read | s2_clear;
    end
    s3_whole      <= s2_read | s2_clear;
    s3_addr       <= s2_addr;
    s3_counter    <= s2_counter;
    s3_word       <= mem_rdata;
    s3_count_plus <= mem_rdata[16*s2_counter +: 16] + 16'd1;
    s3_near_hit   <= near_hit;
    s3_far_hit    <= far_hit;
    s3_take_near  <= s2_update && near_sel;
    s3_take_far   <= s2_update && !near_sel && far_sel;
    s3_take_read  <= s2_update && !near_sel && !far_sel;
    for (int i = 0; i < 4; i++)
      s3_slot_mask[i] <= !s2_update || (s2_counter == 2'(i));
  end

  // S3, WRITE
  // Every source of the new count is incremented a stage early, so only a
  // three-way select stands between the registers and the write pins. With
  // no take flag set the count is zero, which is what a whole-word write needs.
  logic [15:0] new_count;

  assign new_count = ({16{s3_take_near}} & fwd1_plus)
                   | ({16{s3_take_far}} & fwd2_plus)
                   | ({16{s3_take_read}} & s3_count_plus);

  assign mem_wen   = s3_write;
  assign mem_waddr = s3_addr;
  assign mem_wdata = {4{new_count}};

  always_comb begin
    for (int i = 0; i < 4; i++)
      mem_wmask[16*i +: 16] = {16{s3_slot_mask[i]}};
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      fwd1_valid <= 1'b0;
    else
      fwd1_valid <= s3_write;
    fwd1_whole   <= s3_whole;
    fwd1_addr    <= s3_addr;
    fwd1_counter <= s3_counter;
    fwd1_value   <= new_count;
    fwd1_plus    <= new_count + 16'd1;
    fwd2_value   <= fwd1_value;
    fwd2_plus    <= fwd1_plus;
  end

  // ESTIMATOR WORD

  logic [63:0] read_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (s3_near_hit[i])
        read_word[16*i +: 16] = fwd1_value;
      else if (s3_far_hit[i])
        read_word[16*i +: 16] = fwd2_value;
      else
        read_word[16*i +: 16] = s3_word[16*i +: 16];
    end
  end

  always_ff @(posedge clk_core) begin
    est_word <= s3_read ? read_word : 64'd0;
  end

endmodule
