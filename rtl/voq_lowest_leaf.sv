module voq_lowest_leaf #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] mask,
    output logic [WIDTH-1:0] lowest,
    output logic [WIDTH-1:0] rest
);

    logic [WIDTH-1:0] below;

    // prefix or of the lower bits, log depth
    always_comb begin
        below = mask << 1;
        for (int span = 1; span < WIDTH; span = span * 2) begin
            below = below | (below << span);
        end
    end

    assign lowest = mask & ~below;
    assign rest = mask & below;

endmodule
