// Feed port of one sample buffer: slot state, macro port and the words to a lane.
module feed #(
  parameter int EXTRA_STAGES = 0       // register stages between the feed and its lane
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

  output logic         smp_valid,
  output logic         smp_first,
  output logic [63:0]  smp_data,
  input  logic         smp_ready,
  output logic [6:0]   lane_h0_bypass,
  output logic [6:0]   lane_h1_strong,
  output logic [10:0]  lane_rep_fast,
  output logic         lane_free       // the lane can take a block that starts now
);

  // SLOT STATE

  logic       write_high;              // second word of the kept beat, this cycle
  logic       write_slot;
  logic       high_slot;
  logic [1:0] slot_active;
  logic [1:0] slot_ended;
  logic [5:0] slot_avail [2];          // words written, 0 to 32
  logic       read_slot;
  logic [4:0] read_word;
  logic [4:0] credit;
  logic [1:0] pace;
  logic       credit_back;

  logic read_ready;                    // word read_word of read_slot can be read
  logic read_go;

  // read_ready is one cycle old. Written words and the end flag only make it
  // more true, and after each read the pace counter holds off the next one
  // until read_ready has caught up with the new read_word.
  assign read_go = read_ready && (credit >= 5'd4) && (pace == 2'd0) && !write_low && !write_high;

  always_ff @(posedge clk_core) begin
    if (write_low)
      high_slot <= write_slot;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_high  <= 1'b0;
      read_ready  <= 1'b0;
      write_slot  <= 1'b0;
      slot_active <= 2'b00;
      slot_ended  <= 2'b00;
      slot_avail  <= '{6'd0, 6'd0};
      read_slot   <= 1'b0;
      read_word   <= 5'd0;
      credit      <= 5'd16;
      pace        <= 2'd0;
    end else begin
      write_high <= write_low;
      read_ready <= slot_active[read_slot]
                 && (({1'b0, read_word} < slot_avail[read_slot]) || slot_ended[read_slot]);

      for (int s = 0; s < 2; s++) begin
        if (sample_start && (write_slot == 1'(s))) begin
          slot_active[s] <= 1'b1;
          slot_ended[s]  <= sample_end;
          slot_avail[s]  <= 6'd1;
        end else begin
          if ((write_low && (write_slot == 1'(s))) || (write_high && (high_slot == 1'(s))))
            slot_avail[s] <= slot_avail[s] + 6'd1;
          if (sample_end && (write_slot == 1'(s)))
            slot_ended[s] <= 1'b1;
          if (read_go && (read_slot == 1'(s)) && (read_word == 5'd31))
            slot_active[s] <= 1'b0;
        end
      end

      if (sample_end)
        write_slot <= !write_slot;

      if (read_go) begin
        read_word <= read_word + 5'd1;
        if (read_word == 5'd31)
          read_slot <= !read_slot;
      end

      credit <= credit - (read_go ? 5'd4 : 5'd0) + {4'd0, credit_back};

      if (read_go)
        pace <= 2'd3;
      else if (pace != 2'd0)
        pace <= pace - 2'd1;
    end
  end

  // LANE FREE

  // A block taken before its lane is free starts late and passes the delay
  // on to every later block of the lane, so the intake holds its first beat
  // until lane_free. The count starts once the lane holds no word and has
  // none to read, and ends when a block taken now would reach the lane just
  // as it finishes its estimator pass. The channel stages delay both the
  // credit and the data, so they count twice. At full rate the next first
  // beat comes exactly as the count ends.
  localparam int REST_CYCLES = 116 - 2 * EXTRA_STAGES;

  logic [6:0] rest_cycles;             // cycles with the lane empty, to REST_CYCLES

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rest_cycles <= 7'(REST_CYCLES);
      lane_free   <= 1'b1;
    end else begin
      if ((slot_active != 2'b00) || (credit != 5'd16))
        rest_cycles <= 7'd0;
      else if (rest_cycles != 7'(REST_CYCLES))
        rest_cycles <= rest_cycles + 7'd1;

      lane_free <= (rest_cycles == 7'(REST_CYCLES));
    end
  end

  // MACRO PORT

  // Writes take the port first. A read waits for a free cycle, and at full
  // rate finds one in every four.
  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= write_low || write_high || read_go;
      ram_we <= write_low || write_high;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_low)
      ram_addr <= {write_slot, write_word};
    else if (write_high)
      ram_addr <= {ram_addr[5:1], 1'b1};
    else if (read_go)
      ram_addr <= {read_slot, read_word};
    ram_wdata <= write_high ? write_high_data : write_low_data;
  end

  sample_ram u_ram (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // LANE WORDS

  logic         read_issued;
  logic         read_first_issued;
  logic         data_valid;            // ram_rdata holds a word read for the lane
  logic         data_first;
  logic [1:0]   rest_count;
  logic [191:0] rest;
  logic         out_valid;
  logic         out_first;
  logic [63:0]  out_data;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_issued       <= 1'b0;
      read_first_issued <= 1'b0;
      data_valid        <= 1'b0;
      data_first        <= 1'b0;
      rest_count        <= 2'd0;
      out_valid         <= 1'b0;
      out_first         <= 1'b0;
    end else begin
      read_issued       <= read_go;
      read_first_issued <= read_go && (read_word == 5'd0);
      data_valid        <= read_issued;
      data_first        <= read_first_issued;

      if (data_valid) begin
        rest_count <= 2'd3;
        out_valid  <= 1'b1;
        out_first  <= data_first;
      end else begin
        if (rest_count != 2'd0)
          rest_count <= rest_count - 2'd1;
        out_valid <= (rest_count != 2'd0);
        out_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    out_data <= data_valid ? ram_rdata[63:0] : rest[63:0];
    rest     <= data_valid ? ram_rdata[255:64] : {rest[191:128], rest[191:64]};
  end

  // CHANNEL STAGES

  logic [EXTRA_STAGES:0]       pipe_valid;
  logic [EXTRA_STAGES:0]       pipe_first;
  logic [EXTRA_STAGES:0][63:0] pipe_data;
  logic [EXTRA_STAGES:0][24:0] pipe_cfg;
  logic [EXTRA_STAGES:0]       pipe_ready;

  assign pipe_valid[0] = out_valid;
  assign pipe_first[0] = out_first;
  assign pipe_data[0]  = out_data;
  assign pipe_cfg[0]   = {cfg_rep_fast, cfg_h1_strong, cfg_h0_bypass};
  assign pipe_ready[0] = smp_ready;

  for (genvar i = 0; i < EXTRA_STAGES; i++) begin : g_stage
    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        pipe_valid[i+1] <= 1'b0;
        pipe_first[i+1] <= 1'b0;
        pipe_ready[i+1] <= 1'b0;
      end else begin
        pipe_valid[i+1] <= pipe_valid[i];
        pipe_first[i+1] <= pipe_first[i];
        pipe_ready[i+1] <= pipe_ready[i];
      end
    end

    always_ff @(posedge clk_core) begin
      pipe_data[i+1] <= pipe_data[i];
      pipe_cfg[i+1]  <= pipe_cfg[i];
    end
  end

  assign smp_valid      = pipe_valid[EXTRA_STAGES];
  assign smp_first      = pipe_first[EXTRA_STAGES];
  assign smp_data       = pipe_data[EXTRA_STAGES];
  assign lane_h0_bypass = pipe_cfg[EXTRA_STAGES][6:0];
  assign lane_h1_strong = pipe_cfg[EXTRA_STAGES][13:7];
  assign lane_rep_fast  = pipe_cfg[EXTRA_STAGES][24:14];
  assign credit_back    = pipe_ready[EXTRA_STAGES];

endmodule
