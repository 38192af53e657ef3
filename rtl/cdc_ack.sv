// Receiving end of a four-phase request and acknowledge crossing.
module cdc_ack (
  input  logic clk,
  input  logic rst_n,      // own reset and the other domain's, both active low
  input  logic req_async,
  output logic ack,
  output logic take        // new request seen, payload stable
);

  logic req_seen;
  logic armed;             // request seen low since the last reset

  sync_2ff u_sync_req (
    .clk (clk),
    .d   (req_async),
    .q   (req_seen)
  );

  // A request still high from before a reset is not taken. Its sender drops
  // it during the reset and raises it again once both ends are idle.
  assign take = rst_n && armed && req_seen && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (!req_seen)
        armed <= 1'b1;
      if (take)
        ack <= 1'b1;
      else if (!req_seen)
        ack <= 1'b0;
    end
  end

endmodule
