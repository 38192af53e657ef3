// Sending end of a four-phase request and acknowledge crossing.
module cdc_req (
  input  logic clk,
  input  logic rst_n,      // own reset, the other domain's and the echo, all active low
  input  logic start,
  input  logic ack_async,
  output logic req,
  output logic idle,
  output logic load,       // payload load strobe, also the start of the request
  output logic acked       // the other end has taken the request
);

  logic ack_seen;

  sync_2ff u_sync_ack (
    .clk (clk),
    .d   (ack_async),
    .q   (ack_seen)
  );

  assign idle  = !req && !ack_seen;
  assign load  = rst_n && start && idle;
  assign acked = req && ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req <= 1'b0;
    else if (load)
      req <= 1'b1;
    else if (ack_seen)
      req <= 1'b0;
  end

endmodule
