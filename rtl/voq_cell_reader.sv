module voq_cell_reader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         first_read,
    input  logic [7:0]   first_read_address,
    input  logic         second_read,
    input  logic [7:0]   second_read_address,
    input  logic         first_write,
    input  logic [7:0]   first_write_address,
    input  logic         second_write,
    input  logic [7:0]   second_write_address,
    output logic         bank0_chip_enable,
    output logic         bank0_write_enable,
    output logic [7:0]   bank0_address,
    output logic         bank1_chip_enable,
    output logic         bank1_write_enable,
    output logic [7:0]   bank1_address,
    input  logic [255:0] bank0_read_data,
    input  logic [255:0] bank1_read_data,
    output logic         fab_valid,
    output logic         fab_sop,
    output logic [255:0] fab_data
);

    logic         first_ready;
    logic         second_ready;
    logic         beat_valid;
    logic         beat_sop;
    logic [255:0] beat_data;
    logic         beat_clk;
    logic         fab_clk;

    voq_bank_port u_bank0_port (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_request (first_read),
        .read_address (first_read_address),
        .write_request(first_write),
        .write_address(first_write_address),
        .chip_enable  (bank0_chip_enable),
        .write_enable (bank0_write_enable),
        .address      (bank0_address)
    );

    voq_bank_port u_bank1_port (
        .clk          (clk),
        .rst_n        (rst_n),
        .read_request (second_read),
        .read_address (second_read_address),
        .write_request(second_write),
        .write_address(second_write_address),
        .chip_enable  (bank1_chip_enable),
        .write_enable (bank1_write_enable),
        .address      (bank1_address)
    );

    // macro output valid in the cycle after its read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_ready <= 1'b0;
            second_ready <= 1'b0;
            beat_valid <= 1'b0;
            beat_sop <= 1'b0;
            fab_valid <= 1'b0;
            fab_sop <= 1'b0;
        end else begin
            first_ready <= bank0_chip_enable & ~bank0_write_enable;
            second_ready <= bank1_chip_enable & ~bank1_write_enable;
            beat_valid <= first_ready | second_ready;
            beat_sop <= first_ready;
            fab_valid <= beat_valid;
            fab_sop <= beat_sop;
        end
    end

    // read data register
    voq_clock_gate u_beat_gate (
        .clk        (clk),
        .enable     (first_ready | second_ready),
        .test_enable(scan_en),
        .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= second_ready ? bank1_read_data : bank0_read_data;
    end

    // fabric output register
    voq_clock_gate u_fab_gate (
        .clk        (clk),
        .enable     (beat_valid),
        .test_enable(scan_en),
        .gated_clk  (fab_clk)
    );

    always_ff @(posedge fab_clk) begin
        fab_data <= beat_data;
    end

endmodule
