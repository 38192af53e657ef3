// Receiving end of a four-phase request and acknowledge crossing.
module cdc_ack (
  input  logic clk,
  input  logic rst_n,      // own reset, the other domain's and the echo, all active low
  input  logic req_async,
  output logic ack,
  output logic take        // new request seen, payload stable
);

  logic req_seen;

  sync_2ff u_sync_req (
    .clk (clk),
    .d   (req_async),
    .q   (req_seen)
  );

  // The end reset lasts until this domain has seen the sender's end leave
  // reset, so any request seen afterwards was raised after the reset.
  assign take = rst_n && req_seen && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= 1'b0;
    else if (take)
      ack <= 1'b1;
    else if (!req_seen)
      ack <= 1'b0;
  end

endmodule
