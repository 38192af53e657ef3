// Tags of the samples in one lane, paired with the lane's results.
module tag_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        push,
  input  logic [11:0] push_tag,
  input  logic [5:0]  push_seq,
  input  logic        push_framing,

  input  logic        res_valid,
  input  logic [1:0]  res_class,
  input  logic [6:0]  res_h0,
  input  logic [6:0]  res_h1,
  input  logic [10:0] res_repeats,

  output logic        entry_valid,
  output logic [5:0]  entry_slot,
  output logic [27:0] entry_data,
  output logic [10:0] entry_repeats,
  input  logic        entry_taken
);

  // TAG STORE

  logic [11:0] store_tag [4];
  logic [5:0]  store_seq [4];
  logic [3:0]  store_framing;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;

  always_ff @(posedge clk_core) begin
    if (push) begin
      store_tag[write_ptr]     <= push_tag;
      store_seq[write_ptr]     <= push_seq;
      store_framing[write_ptr] <= push_framing;
    end
  end

  // RESULT

  // A sample's result can come before its block has ended (a source that
  // stalls after beat 60), so it is held until the tag entry is written.
  logic        held_valid;
  logic [1:0]  held_class;
  logic [6:0]  held_h0;
  logic [6:0]  held_h1;
  logic [10:0] held_repeats;
  logic        pair;

  assign pair = held_valid && (count != 3'd0) && !entry_valid;

  always_ff @(posedge clk_core) begin
    if (res_valid) begin
      held_class   <= res_class;
      held_h0      <= res_h0;
      held_h1      <= res_h1;
      held_repeats <= res_repeats;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_ptr   <= 2'd0;
      read_ptr    <= 2'd0;
      count       <= 3'd0;
      held_valid  <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 2'd1;
      if (pair)
        read_ptr <= read_ptr + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pair};

      if (res_valid)
        held_valid <= 1'b1;
      else if (pair)
        held_valid <= 1'b0;

      if (pair && !store_framing[read_ptr])
        entry_valid <= 1'b1;
      else if (entry_taken)
        entry_valid <= 1'b0;
    end
  end

  // WRITE ENTRY

  // The result of a framing error is dropped, because the intake has already
  // written its verdict.
  always_ff @(posedge clk_core) begin
    if (pair) begin
      entry_slot    <= store_seq[read_ptr];
      entry_data    <= {held_class, held_h0, held_h1, store_tag[read_ptr]};
      entry_repeats <= held_repeats;
    end
  end

endmodule
