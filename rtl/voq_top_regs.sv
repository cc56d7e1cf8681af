module voq_top_regs (
    input  logic            clk,
    input  logic            chip_rst_n,
    input  logic            write_enable,
    input  logic [9:0]      word_offset,
    input  logic [7:0]      write_data,
    output logic [31:0]     read_data,
    input  logic            crc_error,
    input  logic            resync_seen,
    output logic [7:0]      port_enable,
    output logic [7:0]      soft_reset,
    output logic [7:0][7:0] resync_cycles,
    output logic            irq
);

    logic        enable_select;
    logic        soft_reset_select;
    logic        crc_errors_select;
    logic        status_select;
    logic        irq_enable_select;
    logic        resync_select;
    logic [7:0]  resync_port;
    logic [15:0] crc_errors;
    logic [1:0]  irq_status;
    logic [1:0]  irq_enable;

    // decode
    assign enable_select = word_offset == 10'd0;
    assign soft_reset_select = word_offset == 10'd1;
    assign crc_errors_select = word_offset == 10'd2;
    assign status_select = word_offset == 10'd3;
    assign irq_enable_select = word_offset == 10'd4;
    assign resync_select = word_offset[9:3] == 7'd1;
    assign resync_port = 8'd1 << word_offset[2:0];

    // port control
    always_ff @(posedge clk) begin
        if (!chip_rst_n) begin
            port_enable <= 8'hff;
            soft_reset <= 8'h00;
            irq_enable <= 2'b00;
        end else begin
            if (write_enable && enable_select)
                port_enable <= write_data;
            if (write_enable && soft_reset_select)
                soft_reset <= write_data;
            if (write_enable && irq_enable_select)
                irq_enable <= write_data[1:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!chip_rst_n)
                resync_cycles[p] <= 8'd24;
            else if (write_enable && resync_select && resync_port[p])
                resync_cycles[p] <= write_data;
        end
    end

    // crc error count and interrupt
    // an error at the edge of a clearing write is kept, so the count restarts at 1
    always_ff @(posedge clk) begin
        if (!chip_rst_n) begin
            crc_errors <= 16'd0;
            irq_status <= 2'b00;
            irq <= 1'b0;
        end else begin
            crc_errors <= ((write_enable && crc_errors_select) ? 16'd0 : crc_errors) + {15'd0, crc_error};
            irq_status <= (irq_status & ~({2{write_enable && status_select}} & write_data[1:0])) | {resync_seen, crc_error};
            irq <= |(irq_status & irq_enable);
        end
    end

    // read data
    assign read_data = {24'd0, {8{enable_select}} & port_enable}
                     | {24'd0, {8{soft_reset_select}} & soft_reset}
                     | {16'd0, {16{crc_errors_select}} & crc_errors}
                     | {30'd0, {2{status_select}} & irq_status}
                     | {30'd0, {2{irq_enable_select}} & irq_enable}
                     | {24'd0, {8{resync_select}} & resync_cycles[word_offset[2:0]]};

endmodule
