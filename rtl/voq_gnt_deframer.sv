module voq_gnt_deframer (
    input  logic            clk,
    input  logic            chip_rst_n,
    input  logic [63:0]     gnt_word,
    output logic [7:0]      gnt_valid,
    output logic [7:0][5:0] gnt_queue,
    output logic            crc_error,
    output logic            resync_seen
);

    logic [63:0]     word;
    logic [7:0]      crc;
    logic            word_bad;
    logic [7:0]      entry_valid;
    logic [7:0][5:0] entry_queue;
    logic [7:0]      entry_resync;

    // grant input register
    always_ff @(posedge clk) begin
        word <= gnt_word;
    end

    // crc check
    voq_crc8 u_crc (
        .data (word[55:0]),
        .crc  (crc)
    );

    assign word_bad = crc != word[63:56];

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            entry_valid[p] = word[7 * p + 6];
            entry_queue[p] = word[7 * p +: 6];
            entry_resync[p] = entry_valid[p] & (entry_queue[p] == 6'd63);
        end
    end

    // per-port grant registers
    // a dropped word reaches every port as resync
    always_ff @(posedge clk) begin
        if (!chip_rst_n)
            gnt_valid <= 8'd0;
        else
            gnt_valid <= entry_valid | {8{word_bad}};
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            gnt_queue[p] <= entry_queue[p] | {6{word_bad}};
        end
    end

    // events for the top registers
    always_ff @(posedge clk) begin
        if (!chip_rst_n) begin
            crc_error <= 1'b0;
            resync_seen <= 1'b0;
        end else begin
            crc_error <= word_bad;
            resync_seen <= ~word_bad & (|entry_resync);
        end
    end

endmodule
