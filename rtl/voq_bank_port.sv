module voq_bank_port (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       read_request,
    input  logic [7:0] read_address,
    input  logic       write_request,
    input  logic [7:0] write_address,
    output logic       chip_enable,
    output logic       write_enable,
    output logic [7:0] address
);

    logic       waiting;
    logic [7:0] waiting_address;

    // a read keeps its edge and a write waits for the next one
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chip_enable <= 1'b0;
            write_enable <= 1'b0;
            waiting <= 1'b0;
        end else begin
            chip_enable <= read_request | write_request | waiting;
            write_enable <= ~read_request & (write_request | waiting);
            waiting <= (read_request & (write_request | waiting)) | (waiting & write_request);
        end
    end

    always_ff @(posedge clk) begin
        if (read_request) begin
            address <= read_address;
        end else if (waiting) begin
            address <= waiting_address;
        end else if (write_request) begin
            address <= write_address;
        end
    end

    always_ff @(posedge clk) begin
        if (write_request & (read_request | waiting)) begin
            waiting_address <= write_address;
        end
    end

endmodule
