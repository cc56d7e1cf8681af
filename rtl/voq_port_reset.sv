module voq_port_reset (
    input  logic       clk,
    input  logic       chip_rst_n,
    input  logic [7:0] soft_reset,
    output logic [7:0] port_rst_n,
    output logic [7:0] port_in_reset
);

    logic [3:0][7:0] settle;

    // one reset register per port
    always_ff @(posedge clk) begin
        port_rst_n <= {8{chip_rst_n}} & ~soft_reset;
    end

    // the partition's core leaves reset six edges after its pin, so a port
    // window stays in reset for four more edges here and the first read
    // reaches the partition at exactly that edge
    always_ff @(posedge clk) begin
        settle[0] <= port_rst_n;
        settle[1] <= settle[0] & port_rst_n;
        settle[2] <= settle[1] & port_rst_n;
        settle[3] <= settle[2] & port_rst_n;
    end

    assign port_in_reset = soft_reset | ~settle[3];

endmodule
