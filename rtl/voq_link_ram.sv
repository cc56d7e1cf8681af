module voq_link_ram #(
    parameter int WIDTH = 40
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             read_enable,
    input  logic [7:0]       read_address,
    input  logic             write_enable,
    input  logic [7:0]       write_address,
    input  logic [WIDTH-1:0] write_data,
    input  logic             build,
    output logic [WIDTH-1:0] read_data,
    output logic             pending_valid,
    output logic [7:0]       pending_address,
    output logic [WIDTH-1:0] pending_data
);

    localparam logic [63:0] MASK = {{(64 - WIDTH){1'b0}}, {WIDTH{1'b1}}};

    logic             read_low;
    logic             read_high;
    logic [6:0]       read_row;
    logic             write_low;
    logic             write_high;
    logic [6:0]       write_row;
    logic [WIDTH-1:0] write_word;
    logic [WIDTH-1:0] write_word_high;
    logic             select_high;
    logic             forward_hit;
    logic [WIDTH-1:0] forward_word;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]      word_low;
    logic [63:0]      word_high;
    /* verilator lint_on UNUSEDSIGNAL */

    // input registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_low <= 1'b0;
            read_high <= 1'b0;
            write_low <= 1'b0;
            write_high <= 1'b0;
        end else begin
            read_low <= read_enable & ~read_address[7];
            read_high <= read_enable & read_address[7];
            write_low <= write_enable & (build | ~write_address[7]);
            write_high <= write_enable & (build | write_address[7]);
        end
    end

    // the build writes word a of both macros, and bit 7 of the next pointer is the macro's own half
    always_ff @(posedge clk) begin
        read_row <= read_address[6:0];
        write_row <= write_address[6:0];
        write_word <= write_data;
        write_word_high <= write_data | (WIDTH'(build) << 7);
    end

    fakeregfile_128x64 u_low (
        .rdata_out(word_low),
        .raddr_in (read_row),
        .waddr_in (write_row),
        .wdata_in ({{(64 - WIDTH){1'b0}}, write_word}),
        .wmask_in (MASK),
        .wen_in   (write_low),
        .ren_in   (read_low),
        .rclk     (clk),
        .wclk     (clk)
    );

    fakeregfile_128x64 u_high (
        .rdata_out(word_high),
        .raddr_in (read_row),
        .waddr_in (write_row),
        .wdata_in ({{(64 - WIDTH){1'b0}}, write_word_high}),
        .wmask_in (MASK),
        .wen_in   (write_high),
        .ren_in   (read_high),
        .rclk     (clk),
        .wclk     (clk)
    );

    // the macro returns the old word on a read and write of one address, so keep the new one
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            forward_hit <= 1'b0;
        end else if (read_low | read_high) begin
            forward_hit <= ((read_low & write_low) | (read_high & write_high)) & (read_row == write_row);
        end
    end

    always_ff @(posedge clk) begin
        if (read_low | read_high) begin
            select_high <= read_high;
            forward_word <= write_word;
        end
    end

    assign read_data = forward_hit ? forward_word : (select_high ? word_high[WIDTH-1:0] : word_low[WIDTH-1:0]);

    // write due at the next edge
    assign pending_valid = write_low | write_high;
    assign pending_address = {write_high, write_row};
    assign pending_data = write_word;

endmodule
