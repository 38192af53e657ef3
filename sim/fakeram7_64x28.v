// Behavioural model of the 64 x 28 single-port RAM, one-cycle read.
module fakeram7_64x28 (
    clk,
    ce_in,
    we_in,
    addr_in,
    wd_in,
    rd_out
);
    input         clk;
    input         ce_in;
    input         we_in;
    input  [5:0]  addr_in;
    input  [27:0] wd_in;
    output [27:0] rd_out;

    reg [27:0] mem [0:63];
    reg [27:0] rdata;

    assign rd_out = rdata;

    // The output holds the last word read, through writes and idle cycles.
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rdata <= mem[addr_in];
    end
endmodule
