module voq_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic chip_rst_n
);

    logic first_stage_n;
    logic second_stage_n;

    always_ff @(posedge clk) begin
        first_stage_n <= rst_n;
        second_stage_n <= first_stage_n;
    end

    // scan test drives the reset straight from the pin
    assign chip_rst_n = test_mode ? rst_n : second_stage_n;

endmodule
