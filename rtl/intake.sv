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

  input  logic         slot_free
);

  // REGISTERED BEAT

  // The beat register doubles as the skid entry. tready is predicted one cycle
  // ahead from flops, so a beat that lands here while tready is high always
  // moves on in the same cycle, and a first beat that must wait holds the
  // register while tready is low.
  logic         tready_q;
  logic         beat_valid;
  logic [11:0]  beat_user;
  logic         beat_last;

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
  logic [6:0]   gap_count;             // cycles since the last block start, to 64
  logic [6:0]   reserved;              // reorder queue slots held, 0 to 64
  logic [5:0]   seq_count;

  logic first;
  logic start_ok;
  logic proceed;
  logic beat_63;
  logic framing_error;

  assign first    = beat_valid && !block_open;
  assign start_ok = gap_count[6] && !reserved[6];
  assign proceed  = beat_valid && (block_open || start_ok);
  assign beat_63  = (beat_count == 6'd63);

  assign sample_start  = first && start_ok;
  assign beat_keep     = proceed && !dropping && (beat_count[1:0] == 2'd0);
  assign beat_word     = beat_count[5:2];
  assign sample_end    = proceed && !dropping && (beat_last || beat_63);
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
      if (tready_q)
        beat_valid <= s_axis_tvalid;
      else if (proceed)
        beat_valid <= 1'b0;

      if (proceed) begin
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

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      gap_count <= 7'd64;
      reserved  <= 7'd0;
    end else begin
      if (sample_start)
        gap_count <= 7'd1;
      else if (!gap_count[6])
        gap_count <= gap_count + 7'd1;

      if (sample_start && !slot_free)
        reserved <= reserved + 7'd1;
      else if (!sample_start && slot_free)
        reserved <= reserved - 7'd1;
    end
  end

  // TREADY

  // Frees are left out of the prediction, because they only make room.
  logic first_next;
  logic start_ok_next;

  assign first_next    = beat_valid ? (!proceed || beat_last) : !block_open;
  assign start_ok_next = !sample_start && (gap_count[6] || (gap_count[5:0] == 6'd63)) && !reserved[6];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      tready_q <= 1'b0;
    else
      tready_q <= core_ready && (!first_next || start_ok_next);
  end

  assign s_axis_tready = tready_q;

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
