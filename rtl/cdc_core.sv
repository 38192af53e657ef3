// Core ends of the crossings: thresholds in, snapshots and interrupt events out.
module cdc_core (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         fabric_reset_n,    // rst_fabric_n as seen in the core domain
  input  logic         core_echo_n,       // rst_core_n back from the fabric domain

  input  logic         thresh_req,
  input  logic [24:0]  thresh_payload,
  output logic         thresh_ack,
  output logic [6:0]   cfg_h0_bypass,
  output logic [6:0]   cfg_h1_strong,
  output logic [10:0]  cfg_rep_fast,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic         snap_data_req,
  output logic [159:0] snap_payload,
  input  logic         snap_data_ack,
  input  logic [159:0] counters,

  input  logic         framing_event,
  output logic         event_req,
  input  logic         event_ack,

  output logic         core_active
);

  // END RESET

  // Both ends of every crossing stay idle while either reset is active, and
  // after a core reset until its echo is back. By then the fabric ends have
  // been seen in reset, so no request, acknowledge or event from before the
  // reset is still on its way.
  logic end_rst_n;

  assign end_rst_n = rst_core_n && fabric_reset_n && core_echo_n;

  // LANE CLEARING

  // The lanes leave reset one cycle after the top and then clear their banks
  // for 128 cycles. The count covers both with a few cycles to spare.
  localparam logic [7:0] CLEAR_CYCLES = 8'd132;

  logic [7:0] clear_count;
  logic       lanes_clear;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_count <= 8'd0;
      lanes_clear <= 1'b0;
    end else if (!lanes_clear) begin
      clear_count <= clear_count + 8'd1;
      lanes_clear <= (clear_count == CLEAR_CYCLES);
    end
  end

  // THRESHOLDS

  logic thresh_take;
  logic thresh_valid;

  cdc_ack u_thresh (
    .clk       (clk_core),
    .rst_n     (end_rst_n),
    .req_async (thresh_req),
    .ack       (thresh_ack),
    .take      (thresh_take)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_h0_bypass <= 7'd120;
      cfg_h1_strong <= 7'd80;
      cfg_rep_fast  <= 11'd256;
    end else if (thresh_take) begin
      {cfg_rep_fast, cfg_h1_strong, cfg_h0_bypass} <= thresh_payload;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!end_rst_n)
      thresh_valid <= 1'b0;
    else if (thresh_take)
      thresh_valid <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n)
      core_active <= 1'b0;
    else
      core_active <= thresh_valid && lanes_clear && fabric_reset_n;
  end

  // SNAPSHOT

  logic snap_take;
  logic snap_pending;
  logic snap_load;

  cdc_ack u_snap (
    .clk       (clk_core),
    .rst_n     (end_rst_n),
    .req_async (snap_req),
    .ack       (snap_ack),
    .take      (snap_take)
  );

  cdc_req u_snap_data (
    .clk       (clk_core),
    .rst_n     (end_rst_n),
    .start     (snap_pending),
    .ack_async (snap_data_ack),
    .req       (snap_data_req),
    .idle      (),
    .load      (snap_load),
    .acked     ()
  );

  always_ff @(posedge clk_core) begin
    if (!end_rst_n)
      snap_pending <= 1'b0;
    else if (snap_take)
      snap_pending <= 1'b1;
    else if (snap_load)
      snap_pending <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (snap_load)
      snap_payload <= counters;
  end

  // INTERRUPT EVENTS

  logic event_pending;
  logic event_load;

  cdc_req u_event (
    .clk       (clk_core),
    .rst_n     (end_rst_n),
    .start     (event_pending),
    .ack_async (event_ack),
    .req       (event_req),
    .idle      (),
    .load      (event_load),
    .acked     ()
  );

  always_ff @(posedge clk_core) begin
    if (!end_rst_n)
      event_pending <= 1'b0;
    else if (framing_event)
      event_pending <= 1'b1;
    else if (event_load)
      event_pending <= 1'b0;
  end

endmodule
