// behavioural model of the kit's fakeregfile_128x64, one read and one write port
// the kit's own model has a single-port pin list that does not match its LEF
module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input      [6:0]  raddr_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             ren_in,
    input             rclk,
    input             wclk
);

    reg [63:0] mem [0:127];

    // a read of the address written at the same edge returns the old word
    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

endmodule
