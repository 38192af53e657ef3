// Reorder queue that takes verdicts at the slot of their sequence number and hands them out in order.
module reorder (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic [4:0]       entry_valid,    // framing verdict, then lanes 0 to 3
  input  logic [4:0][5:0]  entry_slot,
  input  logic [4:0][27:0] entry_data,
  input  logic [4:0][10:0] entry_repeats,
  output logic [4:0]       entry_taken,

  output logic        repeats_valid,
  output logic [10:0] repeats_value,
  output logic        slot_free,

  output logic        m_verdict_valid,
  input  logic        m_verdict_ready,
  output logic [27:0] m_verdict_data
);

  // WRITE ARBITER

  logic       write_go;
  logic [2:0] write_source;

  always_comb begin
    write_go     = 1'b0;
    write_source = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (entry_valid[i]) begin
        write_go     = 1'b1;
        write_source = i[2:0];
      end
    end
  end

  always_comb begin
    entry_taken = 5'd0;
    if (write_go)
      entry_taken[write_source] = 1'b1;
  end

  // SLOT VALID BITS AND HEAD

  logic [63:0] slot_valid;
  logic [5:0]  head;
  logic [5:0]  head_next_slot;
  logic        head_ready;             // equals slot_valid[head], kept as a flop
  logic [5:0]  write_slot;
  logic        room;
  logic        read_go;

  // head_ready is set up from the next state of the valid bits, so that the
  // 64-way select stays off the read decision and its fan-out.
  assign write_slot = entry_slot[write_source];
  assign read_go    = head_ready && room && !write_go;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_valid     <= 64'd0;
      head           <= 6'd0;
      head_next_slot <= 6'd1;
      head_ready     <= 1'b0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (write_go && (write_slot == 6'(s)))
          slot_valid[s] <= 1'b1;
        else if (read_go && (head == 6'(s)))
          slot_valid[s] <= 1'b0;
      end

      if (read_go) begin
        head           <= head_next_slot;
        head_next_slot <= head_next_slot + 6'd1;
        head_ready     <= slot_valid[head_next_slot];
      end else begin
        head_ready     <= slot_valid[head] || (write_go && (write_slot == head));
      end
    end
  end

  assign slot_free = read_go;

  // MACRO PORT

  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [27:0] ram_wdata;
  logic [27:0] ram_rdata;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ram_ce        <= 1'b0;
      ram_we        <= 1'b0;
      repeats_valid <= 1'b0;
    end else begin
      ram_ce        <= write_go || read_go;
      ram_we        <= write_go;
      repeats_valid <= write_go && (write_source != 3'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    ram_addr      <= write_go ? write_slot : head;
    ram_wdata     <= entry_data[write_source];
    repeats_value <= entry_repeats[write_source];
  end

  reorder_ram u_ram (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // OUTPUT BUFFER

  logic       read_issued;
  logic       data_valid;              // ram_rdata holds the head verdict
  logic [1:0] held;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_issued <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      read_issued <= read_go;
      data_valid  <= read_issued;
    end
  end

  // Room counts the reads in flight and ignores this cycle's pop, so that
  // m_verdict_ready reaches only the buffer's own enables.
  assign room = (3'(held[0]) + 3'(held[1]) + 3'(read_issued) + 3'(data_valid)) < 3'd2;

  verdict_buffer u_buffer (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .in_valid        (data_valid),
    .in_data         (ram_rdata),
    .held            (held),
    .m_verdict_valid (m_verdict_valid),
    .m_verdict_ready (m_verdict_ready),
    .m_verdict_data  (m_verdict_data)
  );

endmodule
