module voq_crc8 (
    input  logic [55:0] data,
    output logic [7:0]  crc
);

    // x^8 + x^2 + x + 1 from 0xff, bit 55 first
    function automatic logic [7:0] checksum(input logic [55:0] bits);
        logic [7:0] state;
        state = 8'hff;
        for (int i = 55; i >= 0; i--) begin
            state = {state[6:0], 1'b0} ^ ({8{state[7] ^ bits[i]}} & 8'h07);
        end
        return state;
    endfunction

    assign crc = checksum(data);

endmodule
