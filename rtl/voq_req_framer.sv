module voq_req_framer (
    input  logic            clk,
    input  logic            chip_rst_n,
    input  logic [7:0]      req_valid,
    input  logic [7:0][5:0] req_queue,
    output logic [63:0]     req_word
);

    logic [55:0] entries;
    logic [7:0]  crc;

    // entry register
    // an entry that is not valid carries queue 0 on the wire
    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!chip_rst_n)
                entries[7 * p +: 7] <= 7'd0;
            else
                entries[7 * p +: 7] <= {req_valid[p], req_queue[p] & {6{req_valid[p]}}};
        end
    end

    // word register next to the pins
    voq_crc8 u_crc (
        .data (entries),
        .crc  (crc)
    );

    always_ff @(posedge clk) begin
        req_word <= {crc, entries};
    end

endmodule
