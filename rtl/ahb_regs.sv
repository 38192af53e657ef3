// AHB-Lite register block and the fabric ends of the crossings.
module ahb_regs (
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         core_reset_n,      // rst_core_n as seen in the fabric domain
  input  logic         fabric_echo_n,     // rst_fabric_n back from the core domain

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

  output logic         thresh_req,
  output logic [24:0]  thresh_payload,
  input  logic         thresh_ack,

  output logic         snap_req,
  input  logic         snap_ack,
  input  logic         snap_data_req,
  input  logic [159:0] snap_payload,
  output logic         snap_data_ack,

  input  logic         event_req,
  output logic         event_ack,

  input  logic         core_active_async
);

  localparam logic [31:0] ID_VALUE = 32'h5053_0108;

  localparam logic [9:0] WORD_ID           = 10'd0;
  localparam logic [9:0] WORD_THRESH       = 10'd1;
  localparam logic [9:0] WORD_STATUS       = 10'd2;
  localparam logic [9:0] WORD_IRQ_STATUS   = 10'd3;
  localparam logic [9:0] WORD_IRQ_ENABLE   = 10'd4;
  localparam logic [9:0] WORD_SNAP         = 10'd5;
  localparam logic [9:0] WORD_STAT_BYPASS  = 10'd8;
  localparam logic [9:0] WORD_STAT_FAST    = 10'd9;
  localparam logic [9:0] WORD_STAT_STRONG  = 10'd10;
  localparam logic [9:0] WORD_STAT_FRAMING = 10'd11;
  localparam logic [9:0] WORD_STAT_REPEATS = 10'd12;

  localparam logic [24:0] THRESH_RESET = {11'd256, 7'd80, 7'd120};

  // END RESET

  // As in the core, the crossing ends stay idle after a fabric reset until
  // its echo is back.
  logic end_rst_n;

  assign end_rst_n = rst_fabric_n && core_reset_n && fabric_echo_n;

  // CORE STATE

  // Just after a reset the synchronized core_active can still show the core
  // as it was before. It counts only once the core has acknowledged a set
  // sent after the reset.
  logic core_active_seen;
  logic set_delivered;
  logic core_active;

  sync_2ff u_sync_active (
    .clk (clk_fabric),
    .d   (core_active_async),
    .q   (core_active_seen)
  );

  assign core_active = core_active_seen && set_delivered;

  // ADDRESS PHASE

  logic       transfer;
  logic [9:0] word;
  logic       bad_form;
  logic       snap_refused;
  logic       error;
  logic       write_ok;

  // The SNAP check cannot wait for the write data, because the first ERROR
  // cycle leaves a flop at the end of the address phase. Every SNAP write
  // while the core is inactive is refused.
  assign transfer     = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word         = ahb_haddr[11:2];
  assign bad_form     = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
  assign snap_refused = ahb_hwrite && (word == WORD_SNAP) && !core_active;
  assign error        = transfer && (bad_form || snap_refused);
  assign write_ok     = transfer && ahb_hwrite && !bad_form && !snap_refused;

  // DATA PHASE

  logic       data_write;
  logic [9:0] data_word;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n)
      data_write <= 1'b0;
    else
      data_write <= write_ok;
  end

  always_ff @(posedge clk_fabric) begin
    if (transfer)
      data_word <= word;
  end

  logic write_thresh;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_snap;

  assign write_thresh     = data_write && (data_word == WORD_THRESH);
  assign write_irq_status = data_write && (data_word == WORD_IRQ_STATUS);
  assign write_irq_enable = data_write && (data_word == WORD_IRQ_ENABLE);
  assign write_snap       = data_write && (data_word == WORD_SNAP) && ahb_hwdata[0];

  // REGISTERS

  logic [24:0]  thresh;
  logic         dirty;                 // the set must be sent to the core
  logic         user_dirty;            // a written set not yet sent
  logic         user_inflight;         // a written set sent but not yet acknowledged
  logic         snap_busy;
  logic         snap_sent;
  logic [1:0]   irq_status;
  logic [1:0]   irq_enable;
  logic [159:0] stat;

  logic thresh_load;
  logic thresh_acked;
  logic snap_load;
  logic snap_land;
  logic event_take;

  logic [24:0] thresh_next;
  logic        dirty_next;
  logic        user_dirty_next;
  logic        user_inflight_next;
  logic        snap_busy_next;
  logic        snap_sent_next;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;

  always_comb begin
    thresh_next = thresh;
    if (write_thresh)
      thresh_next = {ahb_hwdata[26:16], ahb_hwdata[14:8], ahb_hwdata[6:0]};

    // The payload is taken from thresh_next, so a write in the load cycle
    // goes out with it.
    dirty_next         = (dirty || write_thresh) && !thresh_load;
    user_dirty_next    = (user_dirty || write_thresh) && !thresh_load;
    user_inflight_next = thresh_load ? (user_dirty || write_thresh) : (user_inflight && !thresh_acked);

    snap_busy_next = (snap_busy || write_snap) && !snap_land;
    snap_sent_next = (snap_sent || snap_load) && !snap_land;

    irq_status_next = irq_status;
    if (write_irq_status)
      irq_status_next = irq_status_next & ~ahb_hwdata[1:0];
    irq_status_next = irq_status_next | {snap_land, event_take};

    irq_enable_next = write_irq_enable ? ahb_hwdata[1:0] : irq_enable;
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      thresh     <= THRESH_RESET;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq        <= 1'b0;
    end else begin
      thresh     <= thresh_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // A core reset or the echo of a fabric reset drops the transfer in flight,
  // so a written set is owed again.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      dirty         <= 1'b1;
      user_dirty    <= 1'b0;
      user_inflight <= 1'b0;
    end else if (!end_rst_n) begin
      dirty         <= 1'b1;
      user_dirty    <= user_dirty_next || user_inflight;
      user_inflight <= 1'b0;
    end else begin
      dirty         <= dirty_next;
      user_dirty    <= user_dirty_next;
      user_inflight <= user_inflight_next;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!end_rst_n)
      set_delivered <= 1'b0;
    else if (thresh_acked)
      set_delivered <= 1'b1;
  end

  always_ff @(posedge clk_fabric) begin
    if (!end_rst_n) begin
      snap_busy <= 1'b0;
      snap_sent <= 1'b0;
    end else begin
      snap_busy <= snap_busy_next;
      snap_sent <= snap_sent_next;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n)
      stat <= 160'd0;
    else if (snap_land)
      stat <= snap_payload;
  end

  // CROSSINGS

  cdc_req u_thresh (
    .clk       (clk_fabric),
    .rst_n     (end_rst_n),
    .start     (dirty),
    .ack_async (thresh_ack),
    .req       (thresh_req),
    .idle      (),
    .load      (thresh_load),
    .acked     (thresh_acked)
  );

  always_ff @(posedge clk_fabric) begin
    if (thresh_load)
      thresh_payload <= thresh_next;
  end

  cdc_req u_snap (
    .clk       (clk_fabric),
    .rst_n     (end_rst_n),
    .start     (snap_busy && !snap_sent),
    .ack_async (snap_ack),
    .req       (snap_req),
    .idle      (),
    .load      (snap_load),
    .acked     ()
  );

  cdc_ack u_snap_data (
    .clk       (clk_fabric),
    .rst_n     (end_rst_n),
    .req_async (snap_data_req),
    .ack       (snap_data_ack),
    .take      (snap_land)
  );

  cdc_ack u_event (
    .clk       (clk_fabric),
    .rst_n     (end_rst_n),
    .req_async (event_req),
    .ack       (event_ack),
    .take      (event_take)
  );

  // READ DATA AND RESPONSE

  // Registers that a write can change are read as their next value, so a
  // read right after a write returns the written data. STAT is read as it
  // stands, so a snapshot landing with the read is seen by the next read.
  // hrdata follows the address every cycle and is only looked at in the
  // data phase of a read.
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_THRESH:       read_value = {5'd0, thresh_next[24:14], 1'b0, thresh_next[13:7], 1'b0, thresh_next[6:0]};
      WORD_STATUS:       read_value = {29'd0, snap_busy_next, user_dirty_next || user_inflight_next, core_active};
      WORD_IRQ_STATUS:   read_value = {30'd0, irq_status_next};
      WORD_IRQ_ENABLE:   read_value = {30'd0, irq_enable_next};
      WORD_STAT_BYPASS:  read_value = stat[31:0];
      WORD_STAT_FAST:    read_value = stat[63:32];
      WORD_STAT_STRONG:  read_value = stat[95:64];
      WORD_STAT_FRAMING: read_value = stat[127:96];
      WORD_STAT_REPEATS: read_value = stat[159:128];
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ahb_hrdata    <= 32'd0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hrdata <= read_value;
      if (error) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end
  end

endmodule
