module voq_csr_hub (
    input  logic             clk,
    input  logic             chip_rst_n,
    input  logic             bus_valid,
    input  logic             bus_write,
    input  logic [2:0]       bus_port,
    input  logic [9:0]       bus_offset,
    input  logic [31:0]      bus_write_data,
    output logic [31:0]      bus_read_data,
    input  logic [7:0]       port_enable,
    input  logic [7:0][7:0]  resync_cycles,
    output logic [7:0]       csr_valid,
    output logic             csr_write,
    output logic [9:0]       csr_addr,
    output logic [31:0]      csr_wdata,
    output logic [7:0]       csr_enable,
    output logic [7:0][7:0]  csr_resync_cycles,
    input  logic [7:0][31:0] csr_rdata
);

    // request and control registers
    always_ff @(posedge clk) begin
        if (!chip_rst_n)
            csr_valid <= 8'd0;
        else
            csr_valid <= {8{bus_valid}} & (8'd1 << bus_port);
    end

    always_ff @(posedge clk) begin
        csr_write <= bus_write;
        csr_addr <= bus_offset;
        csr_wdata <= bus_write_data;
        csr_enable <= port_enable;
        csr_resync_cycles <= resync_cycles;
    end

    // read data, zero from every port that is not reading
    always_comb begin
        bus_read_data = 32'd0;
        for (int p = 0; p < 8; p++) begin
            bus_read_data = bus_read_data | csr_rdata[p];
        end
    end

endmodule
