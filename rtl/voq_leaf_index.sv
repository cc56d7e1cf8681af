module voq_leaf_index #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] leaf,
    output logic [5:0]       index
);

    always_comb begin
        index = '0;
        for (int i = 0; i < WIDTH; i++) begin
            index = index | ({6{leaf[i]}} & 6'(i));
        end
    end

endmodule
