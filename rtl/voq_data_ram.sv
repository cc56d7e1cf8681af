module voq_data_ram (
    input  logic         clk,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    fakeram_256x128 u_low (
        .rd_out (read_data[127:0]),
        .addr_in(address),
        .we_in  (write_enable),
        .wd_in  (write_data[127:0]),
        .clk    (clk),
        .ce_in  (chip_enable)
    );

    fakeram_256x128 u_high (
        .rd_out (read_data[255:128]),
        .addr_in(address),
        .we_in  (write_enable),
        .wd_in  (write_data[255:128]),
        .clk    (clk),
        .ce_in  (chip_enable)
    );

endmodule
