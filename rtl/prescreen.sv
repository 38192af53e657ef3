// Top level of the compressibility pre-screener.
module prescreen (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [11:0]  s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_verdict_valid,
  input  logic         m_verdict_ready,
  output logic [27:0]  m_verdict_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // RESETS

  // Each reset is synchronized into the other domain. test_mode takes the
  // raw reset instead, so that scan can control it.
  logic fabric_sync_n;
  logic core_sync_n;
  logic fabric_reset_in_core_n;
  logic core_reset_in_fabric_n;

  sync_2ff u_sync_fabric_reset (
    .clk (clk_core),
    .d   (rst_fabric_n),
    .q   (fabric_sync_n)
  );

  sync_2ff u_sync_core_reset (
    .clk (clk_fabric),
    .d   (rst_core_n),
    .q   (core_sync_n)
  );

  assign fabric_reset_in_core_n = test_mode ? rst_fabric_n : fabric_sync_n;
  assign core_reset_in_fabric_n = test_mode ? rst_core_n : core_sync_n;

  // Each synchronized reset is also sent back to its own domain. Its echo
  // holds the crossing ends there until the other domain has seen the reset
  // end.
  logic fabric_echo_sync_n;
  logic core_echo_sync_n;
  logic fabric_echo_wait;
  logic core_echo_wait;
  logic fabric_echo_n;
  logic core_echo_n;

  sync_2ff u_sync_fabric_echo (
    .clk (clk_fabric),
    .d   (fabric_sync_n),
    .q   (fabric_echo_sync_n)
  );

  sync_2ff u_sync_core_echo (
    .clk (clk_core),
    .d   (core_sync_n),
    .q   (core_echo_sync_n)
  );

  // A reset shorter than the round trip ends before its echo starts. The
  // wait flag bridges that gap, so the ends see one unbroken reset.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n)
      fabric_echo_wait <= 1'b1;
    else if (!fabric_echo_sync_n)
      fabric_echo_wait <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      core_echo_wait <= 1'b1;
    else if (!core_echo_sync_n)
      core_echo_wait <= 1'b0;
  end

  assign fabric_echo_n = test_mode ? rst_fabric_n : (fabric_echo_sync_n && !fabric_echo_wait);
  assign core_echo_n   = test_mode ? rst_core_n : (core_echo_sync_n && !core_echo_wait);

  // One reset flop for each lane, placed at the lane's edge.
  logic [3:0] lane_rst_n;

  always_ff @(posedge clk_core)
    lane_rst_n <= {4{rst_core_n}};

  // INTAKE AND SAMPLER

  logic         core_active;
  logic [511:0] beat_data;
  logic         beat_keep;
  logic [3:0]   beat_word;
  logic         sample_start;
  logic         sample_end;
  logic [3:0]   lane_now;
  logic [11:0]  block_tag_now;
  logic [5:0]   block_seq;
  logic         block_framing;
  logic         frame_valid;
  logic [5:0]   frame_slot;
  logic [11:0]  frame_tag;
  logic         slot_free;
  logic [3:0]   lane_free;
  logic [4:0]   entry_valid;
  logic [4:0][5:0]  entry_slot;
  logic [4:0][27:0] entry_data;
  logic [4:0][10:0] entry_repeats;
  logic [4:0]   entry_taken;

  intake u_intake (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .core_ready    (core_active),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_word     (beat_word),
    .sample_start  (sample_start),
    .sample_end    (sample_end),
    .lane_now      (lane_now),
    .block_tag_now (block_tag_now),
    .block_seq     (block_seq),
    .block_framing (block_framing),
    .frame_valid   (frame_valid),
    .frame_slot    (frame_slot),
    .frame_tag     (frame_tag),
    .frame_taken   (entry_taken[0]),
    .slot_free     (slot_free),
    .lane_free     (lane_free)
  );

  logic [3:0]   write_low;
  logic [4:0]   write_word;
  logic [255:0] write_high_data;
  logic [3:0]   buffer_start;
  logic [3:0]   buffer_end;

  sampler u_sampler (
    .clk_core        (clk_core),
    .beat_high       (beat_data[511:256]),
    .beat_keep       (beat_keep),
    .beat_word       (beat_word),
    .sample_start    (sample_start),
    .sample_end      (sample_end),
    .lane_now        (lane_now),
    .write_low       (write_low),
    .write_word      (write_word),
    .write_high_data (write_high_data),
    .buffer_start    (buffer_start),
    .buffer_end      (buffer_end)
  );

  assign entry_valid[0]   = frame_valid;
  assign entry_slot[0]    = frame_slot;
  assign entry_data[0]    = {2'd3, 7'd0, 7'd0, frame_tag};
  assign entry_repeats[0] = 11'd0;

  // LANES

  logic [6:0]        cfg_h0_bypass;
  logic [6:0]        cfg_h1_strong;
  logic [10:0]       cfg_rep_fast;
  logic [3:0]        smp_valid;
  logic [3:0]        smp_first;
  logic [3:0][63:0]  smp_data;
  logic [3:0]        smp_ready;
  logic [3:0][6:0]   lane_h0_bypass;
  logic [3:0][6:0]   lane_h1_strong;
  logic [3:0][10:0]  lane_rep_fast;
  logic [3:0]        res_valid;
  logic [3:0][1:0]   res_class;
  logic [3:0][6:0]   res_h0;
  logic [3:0][6:0]   res_h1;
  logic [3:0][10:0]  res_repeats;

  feed #(.EXTRA_STAGES(0)) u_feed0 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .write_low       (write_low[0]),
    .write_word      (write_word),
    .write_low_data  (beat_data[255:0]),
    .write_high_data (write_high_data),
    .sample_start    (buffer_start[0]),
    .sample_end      (buffer_end[0]),
    .cfg_h0_bypass   (cfg_h0_bypass),
    .cfg_h1_strong   (cfg_h1_strong),
    .cfg_rep_fast    (cfg_rep_fast),
    .smp_valid       (smp_valid[0]),
    .smp_first       (smp_first[0]),
    .smp_data        (smp_data[0]),
    .smp_ready       (smp_ready[0]),
    .lane_h0_bypass  (lane_h0_bypass[0]),
    .lane_h1_strong  (lane_h1_strong[0]),
    .lane_rep_fast   (lane_rep_fast[0]),
    .lane_free       (lane_free[0])
  );

  feed #(.EXTRA_STAGES(0)) u_feed1 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .write_low       (write_low[1]),
    .write_word      (write_word),
    .write_low_data  (beat_data[255:0]),
    .write_high_data (write_high_data),
    .sample_start    (buffer_start[1]),
    .sample_end      (buffer_end[1]),
    .cfg_h0_bypass   (cfg_h0_bypass),
    .cfg_h1_strong   (cfg_h1_strong),
    .cfg_rep_fast    (cfg_rep_fast),
    .smp_valid       (smp_valid[1]),
    .smp_first       (smp_first[1]),
    .smp_data        (smp_data[1]),
    .smp_ready       (smp_ready[1]),
    .lane_h0_bypass  (lane_h0_bypass[1]),
    .lane_h1_strong  (lane_h1_strong[1]),
    .lane_rep_fast   (lane_rep_fast[1]),
    .lane_free       (lane_free[1])
  );

  feed #(.EXTRA_STAGES(0)) u_feed2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .write_low       (write_low[2]),
    .write_word      (write_word),
    .write_low_data  (beat_data[255:0]),
    .write_high_data (write_high_data),
    .sample_start    (buffer_start[2]),
    .sample_end      (buffer_end[2]),
    .cfg_h0_bypass   (cfg_h0_bypass),
    .cfg_h1_strong   (cfg_h1_strong),
    .cfg_rep_fast    (cfg_rep_fast),
    .smp_valid       (smp_valid[2]),
    .smp_first       (smp_first[2]),
    .smp_data        (smp_data[2]),
    .smp_ready       (smp_ready[2]),
    .lane_h0_bypass  (lane_h0_bypass[2]),
    .lane_h1_strong  (lane_h1_strong[2]),
    .lane_rep_fast   (lane_rep_fast[2]),
    .lane_free       (lane_free[2])
  );

  // Lane 3 lies beyond the channel between lanes 2 and 3, so its feed has
  // two more register stages.
  feed #(.EXTRA_STAGES(2)) u_feed3 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .write_low       (write_low[3]),
    .write_word      (write_word),
    .write_low_data  (beat_data[255:0]),
    .write_high_data (write_high_data),
    .sample_start    (buffer_start[3]),
    .sample_end      (buffer_end[3]),
    .cfg_h0_bypass   (cfg_h0_bypass),
    .cfg_h1_strong   (cfg_h1_strong),
    .cfg_rep_fast    (cfg_rep_fast),
    .smp_valid       (smp_valid[3]),
    .smp_first       (smp_first[3]),
    .smp_data        (smp_data[3]),
    .smp_ready       (smp_ready[3]),
    .lane_h0_bypass  (lane_h0_bypass[3]),
    .lane_h1_strong  (lane_h1_strong[3]),
    .lane_rep_fast   (lane_rep_fast[3]),
    .lane_free       (lane_free[3])
  );

  lane u_lane0 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n[0]),
    .smp_valid     (smp_valid[0]),
    .smp_first     (smp_first[0]),
    .smp_data      (smp_data[0]),
    .smp_ready     (smp_ready[0]),
    .cfg_h0_bypass (lane_h0_bypass[0]),
    .cfg_h1_strong (lane_h1_strong[0]),
    .cfg_rep_fast  (lane_rep_fast[0]),
    .res_valid     (res_valid[0]),
    .res_class     (res_class[0]),
    .res_h0        (res_h0[0]),
    .res_h1        (res_h1[0]),
    .res_repeats   (res_repeats[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  lane u_lane1 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n[1]),
    .smp_valid     (smp_valid[1]),
    .smp_first     (smp_first[1]),
    .smp_data      (smp_data[1]),
    .smp_ready     (smp_ready[1]),
    .cfg_h0_bypass (lane_h0_bypass[1]),
    .cfg_h1_strong (lane_h1_strong[1]),
    .cfg_rep_fast  (lane_rep_fast[1]),
    .res_valid     (res_valid[1]),
    .res_class     (res_class[1]),
    .res_h0        (res_h0[1]),
    .res_h1        (res_h1[1]),
    .res_repeats   (res_repeats[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  lane u_lane2 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n[2]),
    .smp_valid     (smp_valid[2]),
    .smp_first     (smp_first[2]),
    .smp_data      (smp_data[2]),
    .smp_ready     (smp_ready[2]),
    .cfg_h0_bypass (lane_h0_bypass[2]),
    .cfg_h1_strong (lane_h1_strong[2]),
    .cfg_rep_fast  (lane_rep_fast[2]),
    .res_valid     (res_valid[2]),
    .res_class     (res_class[2]),
    .res_h0        (res_h0[2]),
    .res_h1        (res_h1[2]),
    .res_repeats   (res_repeats[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  lane u_lane3 (
    .clk_core      (clk_core),
    .rst_core_n    (lane_rst_n[3]),
    .smp_valid     (smp_valid[3]),
    .smp_first     (smp_first[3]),
    .smp_data      (smp_data[3]),
    .smp_ready     (smp_ready[3]),
    .cfg_h0_bypass (lane_h0_bypass[3]),
    .cfg_h1_strong (lane_h1_strong[3]),
    .cfg_rep_fast  (lane_rep_fast[3]),
    .res_valid     (res_valid[3]),
    .res_class     (res_class[3]),
    .res_h0        (res_h0[3]),
    .res_h1        (res_h1[3]),
    .res_repeats   (res_repeats[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // The top chains are stitched after the floorplan.
  assign scan_out[39:32] = 8'd0;

  // TAG FIFOS

  tag_fifo u_tags0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .push          (buffer_end[0]),
    .push_tag      (block_tag_now),
    .push_seq      (block_seq),
    .push_framing  (block_framing),
    .res_valid     (res_valid[0]),
    .res_class     (res_class[0]),
    .res_h0        (res_h0[0]),
    .res_h1        (res_h1[0]),
    .res_repeats   (res_repeats[0]),
    .entry_valid   (entry_valid[1]),
    .entry_slot    (entry_slot[1]),
    .entry_data    (entry_data[1]),
    .entry_repeats (entry_repeats[1]),
    .entry_taken   (entry_taken[1])
  );

  tag_fifo u_tags1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .push          (buffer_end[1]),
    .push_tag      (block_tag_now),
    .push_seq      (block_seq),
    .push_framing  (block_framing),
    .res_valid     (res_valid[1]),
    .res_class     (res_class[1]),
    .res_h0        (res_h0[1]),
    .res_h1        (res_h1[1]),
    .res_repeats   (res_repeats[1]),
    .entry_valid   (entry_valid[2]),
    .entry_slot    (entry_slot[2]),
    .entry_data    (entry_data[2]),
    .entry_repeats (entry_repeats[2]),
    .entry_taken   (entry_taken[2])
  );

  tag_fifo u_tags2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .push          (buffer_end[2]),
    .push_tag      (block_tag_now),
    .push_seq      (block_seq),
    .push_framing  (block_framing),
    .res_valid     (res_valid[2]),
    .res_class     (res_class[2]),
    .res_h0        (res_h0[2]),
    .res_h1        (res_h1[2]),
    .res_repeats   (res_repeats[2]),
    .entry_valid   (entry_valid[3]),
    .entry_slot    (entry_slot[3]),
    .entry_data    (entry_data[3]),
    .entry_repeats (entry_repeats[3]),
    .entry_taken   (entry_taken[3])
  );

  tag_fifo u_tags3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .push          (buffer_end[3]),
    .push_tag      (block_tag_now),
    .push_seq      (block_seq),
    .push_framing  (block_framing),
    .res_valid     (res_valid[3]),
    .res_class     (res_class[3]),
    .res_h0        (res_h0[3]),
    .res_h1        (res_h1[3]),
    .res_repeats   (res_repeats[3]),
    .entry_valid   (entry_valid[4]),
    .entry_slot    (entry_slot[4]),
    .entry_data    (entry_data[4]),
    .entry_repeats (entry_repeats[4]),
    .entry_taken   (entry_taken[4])
  );

  // REORDER QUEUE AND STATISTICS

  logic        repeats_valid;
  logic [10:0] repeats_value;
  logic [31:0] count_bypass;
  logic [31:0] count_fast;
  logic [31:0] count_strong;
  logic [31:0] count_framing;
  logic [31:0] repeat_sum;
  logic        framing_event;

  reorder u_reorder (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .entry_valid     (entry_valid),
    .entry_slot      (entry_slot),
    .entry_data      (entry_data),
    .entry_repeats   (entry_repeats),
    .entry_taken     (entry_taken),
    .repeats_valid   (repeats_valid),
    .repeats_value   (repeats_value),
    .slot_free       (slot_free),
    .m_verdict_valid (m_verdict_valid),
    .m_verdict_ready (m_verdict_ready),
    .m_verdict_data  (m_verdict_data)
  );

  stats u_stats (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .m_verdict_valid (m_verdict_valid),
    .m_verdict_ready (m_verdict_ready),
    .verdict_class   (m_verdict_data[27:26]),
    .repeats_valid   (repeats_valid),
    .repeats_value   (repeats_value),
    .count_bypass    (count_bypass),
    .count_fast      (count_fast),
    .count_strong    (count_strong),
    .count_framing   (count_framing),
    .repeat_sum      (repeat_sum),
    .framing_event   (framing_event)
  );

  // CROSSINGS

  logic         thresh_req;
  logic [24:0]  thresh_payload;
  logic         thresh_ack;
  logic         snap_req;
  logic         snap_ack;
  logic         snap_data_req;
  logic [159:0] snap_payload;
  logic         snap_data_ack;
  logic         event_req;
  logic         event_ack;

  cdc_core u_cdc_core (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .fabric_reset_n (fabric_reset_in_core_n),
    .core_echo_n    (core_echo_n),
    .thresh_req     (thresh_req),
    .thresh_payload (thresh_payload),
    .thresh_ack     (thresh_ack),
    .cfg_h0_bypass  (cfg_h0_bypass),
    .cfg_h1_strong  (cfg_h1_strong),
    .cfg_rep_fast   (cfg_rep_fast),
    .snap_req       (snap_req),
    .snap_ack       (snap_ack),
    .snap_data_req  (snap_data_req),
    .snap_payload   (snap_payload),
    .snap_data_ack  (snap_data_ack),
    .counters       ({repeat_sum, count_framing, count_strong, count_fast, count_bypass}),
    .framing_event  (framing_event),
    .event_req      (event_req),
    .event_ack      (event_ack),
    .core_active    (core_active)
  );

  // REGISTERS

  ahb_regs u_ahb (
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_n),
    .core_reset_n      (core_reset_in_fabric_n),
    .fabric_echo_n     (fabric_echo_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .thresh_req        (thresh_req),
    .thresh_payload    (thresh_payload),
    .thresh_ack        (thresh_ack),
    .snap_req          (snap_req),
    .snap_ack          (snap_ack),
    .snap_data_req     (snap_data_req),
    .snap_payload      (snap_payload),
    .snap_data_ack     (snap_data_ack),
    .event_req         (event_req),
    .event_ack         (event_ack),
    .core_active_async (core_active)
  );

endmodule
