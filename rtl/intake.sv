// Intake: registered beat, block framing, start spacing and queue reservations.
module intake (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_ready,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic [511:0] beat_data,
  output logic         beat_keep,      // kept beat for the sample, written this cycle
  output logic [3:0]   beat_word,      // kept beat number, 0 to 15
  output logic         sample_start,
  output logic         sample_end,
  output logic [3:0]   lane_now,       // one-hot lane of the current block

  output logic [11:0]  block_tag_now,
  output logic [5:0]   block_seq,
  output logic         block_framing,

  output logic         frame_valid,
  output logic [5:0]   frame_slot,
  output logic [11:0]  frame_tag,
  input  logic         frame_taken,

  input  logic         slot_free,
  input  logic [3:0]   lane_free
);

  // REGISTERED BEAT

  // tready is set a cycle ahead, so that a first beat is only taken when its
  // block can start. Every beat in the register moves on in the next cycle.
  logic         tready_q;
  logic         accept;
  logic         beat_valid;
  logic [11:0]  beat_user;
  logic         beat_last;

  assign accept = tready_q && s_axis_tvalid;

  always_ff @(posedge clk_core) begin
    if (tready_q) begin
      beat_data <= s_axis_tdata;
      beat_user <= s_axis_tuser;
      beat_last <= s_axis_tlast;
    end
  end

  // FRAMING STATE

  logic         block_open;            // first beat taken, tlast not yet seen
  logic         dropping;              // long block cut, beats dropped up to tlast
  logic [5:0]   beat_count;
  logic [11:0]  block_tag;
  logic [6:0]   gap_count;             // cycles since the last first beat was taken, to 64
  logic [6:0]   reserved;              // reorder queue slots held, 0 to 64
  logic [5:0]   seq_count;

  logic beat_63;
  logic framing_error;

  assign beat_63 = (beat_count == 6'd63);

  assign sample_start  = beat_valid && !block_open;
  assign beat_keep     = beat_valid && !dropping && (beat_count[1:0] == 2'd0);
  assign beat_word     = beat_count[5:2];
  assign sample_end    = beat_valid && !dropping && (beat_last || beat_63);
  assign framing_error = beat_last ^ beat_63;

  assign block_tag_now = block_open ? block_tag : beat_user;
  assign block_seq     = seq_count;
  assign block_framing = framing_error;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
      block_open <= 1'b0;
      dropping   <= 1'b0;
      beat_count <= 6'd0;
      seq_count  <= 6'd0;
      lane_now   <= 4'b0001;
    end else begin
      beat_valid <= accept;

      if (beat_valid) begin
        block_open <= !beat_last;
        if (beat_last) begin
          dropping   <= 1'b0;
          beat_count <= 6'd0;
        end else if (!dropping && beat_63) begin
          dropping   <= 1'b1;
          beat_count <= 6'd0;
        end else if (!dropping) begin
          beat_count <= beat_count + 6'd1;
        end
      end

      if (sample_end) begin
        seq_count <= seq_count + 6'd1;
        lane_now  <= {lane_now[2:0], lane_now[3]};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (sample_start)
      block_tag <= beat_user;
  end

  // SPACING AND RESERVATIONS

  // A beat taken in this cycle starts a block if the last beat taken before
  // it closed one. The spacing counts from the port, one cycle ahead of the
  // sample start.
  logic first_now;
  logic slot_freed;                    // slot_free a cycle late

  assign first_now = beat_valid ? beat_last : !block_open;

  // Frees are counted a cycle late, to keep the queue's read decision off
  // this counter. That only delays a start when the queue is full.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      gap_count  <= 7'd64;
      reserved   <= 7'd0;
      slot_freed <= 1'b0;
    end else begin
      if (accept && first_now)
        gap_count <= 7'd1;
      else if (!gap_count[6])
        gap_count <= gap_count + 7'd1;

      slot_freed <= slot_free;

      if (sample_start && !slot_freed)
        reserved <= reserved + 7'd1;
      else if (!sample_start && slot_freed)
        reserved <= reserved - 7'd1;
    end
  end

  // LANE OF THE NEXT BLOCK

  // A first beat waits until its lane has caught up, so that a lane slowed
  // by a short block's late end or by a pause in its sample starts the next
  // block on time.
  logic [3:0] lane_next;               // one-hot lane of the next first beat
  logic       lane_wait;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_next <= 4'b0001;
      lane_wait <= 1'b0;
    end else begin
      if (accept && first_now)
        lane_next <= {lane_next[2:0], lane_next[3]};
      lane_wait <= |(lane_next & ~lane_free);
    end
  end

  // TREADY

  // The next beat starts a block when the beat taken now has tlast, or when
  // none is taken and the last one closed a block. tready is then held low
  // until 64 cycles have passed since the last first beat, a queue slot is
  // free and the next block's lane can take it. A block started in the last two cycles is not yet counted in
  // reserved, but the spacing holds the next one off anyway. Frees are left
  // out, because they only make room.
  logic spaced_next;
  logic start_ok_next;
  logic hold_next;

  assign spaced_next   = gap_count[6] || (gap_count[5:0] == 6'd63);
  assign start_ok_next = spaced_next && !reserved[6] && !lane_wait;
  assign hold_next     = accept ? (s_axis_tlast && (first_now || !start_ok_next)) : (first_now && !start_ok_next);

  // The port has a flop of its own, so that the beat register's enables do
  // not load it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tready_q      <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      tready_q      <= core_ready && !hold_next;
      s_axis_tready <= core_ready && !hold_next;
    end
  end

  // FRAMING VERDICT

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      frame_valid <= 1'b0;
    else if (sample_end && framing_error)
      frame_valid <= 1'b1;
    else if (frame_taken)
      frame_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (sample_end && framing_error) begin
      frame_slot <= seq_count;
      frame_tag  <= block_tag_now;
    end
  end

endmodule
