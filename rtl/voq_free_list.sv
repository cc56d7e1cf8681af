module voq_free_list (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       header_taken,
    input  logic       pop,
    input  logic       dequeue_reading,
    input  logic       push,
    input  logic [7:0] push_buffer,
    input  logic [7:0] read_next,
    output logic [7:0] free_buffer,
    output logic       built,
    output logic       read_request,
    output logic [7:0] read_address,
    output logic       write_request,
    output logic [7:0] write_address,
    output logic [7:0] write_next,
    output logic       build
);

    logic       list_valid [2];
    logic       list_stale [2];
    logic [7:0] list_head [2];
    logic [7:0] list_tail [2];
    logic       pop_list;
    logic       push_list;
    logic       refill_issued;
    logic       refill_read;
    logic       refill_read_list;
    logic       refill_data;
    logic       refill_data_list;
    logic [7:0] build_count;
    logic       pop_single;
    logic       push_onto_list;

    assign free_buffer = list_head[pop_list];
    assign pop_single = list_head[pop_list] == list_tail[pop_list];

    // a push makes a link write unless its list is empty once this edge's pop is done
    assign push_onto_list = (pop & (pop_list == push_list)) ? ~pop_single : list_valid[push_list];

    // link ports
    assign build = ~built & ~build_count[7];
    assign write_request = build | (push & push_onto_list);
    assign write_address = build ? build_count : list_tail[push_list];
    assign write_next = build ? {1'b0, build_count[6:0] + 7'd1} : push_buffer;

    // the refill read starts with any header, and at the pop if a grant held the port
    assign read_request = (header_taken & ~dequeue_reading) | (pop & ~pop_single & ~refill_issued);
    assign read_address = list_head[pop_list];

    // lists
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            list_valid[0] <= 1'b1;
            list_valid[1] <= 1'b1;
            list_stale[0] <= 1'b0;
            list_stale[1] <= 1'b0;
            list_head[0] <= 8'd0;
            list_head[1] <= 8'd128;
            list_tail[0] <= 8'd127;
            list_tail[1] <= 8'd255;
        end else begin
            for (int l = 0; l < 2; l++) begin
                if (pop & (pop_list == 1'(l))) begin
                    if (~pop_single) begin
                        list_stale[l] <= 1'b1;
                    end else if (~(push & (push_list == 1'(l)))) begin
                        list_valid[l] <= 1'b0;
                    end
                end
                if (push & (push_list == 1'(l))) begin
                    list_tail[l] <= push_buffer;
                    if (~push_onto_list) begin
                        list_valid[l] <= 1'b1;
                        list_head[l] <= push_buffer;
                    end
                end
                if (refill_data & (refill_data_list == 1'(l)) & list_stale[l]) begin
                    list_stale[l] <= 1'b0;
                    list_head[l] <= read_next;
                end
            end
        end
    end

    // selectors and refill tracking
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_list <= 1'b0;
            push_list <= 1'b0;
            refill_issued <= 1'b0;
            refill_read <= 1'b0;
            refill_data <= 1'b0;
            build_count <= 8'd0;
            built <= 1'b0;
        end else begin
            pop_list <= pop_list ^ pop;
            push_list <= push_list ^ push;
            refill_issued <= header_taken & ~dequeue_reading;
            refill_read <= read_request;
            refill_data <= refill_read;
            if (build) begin
                build_count <= build_count + 8'd1;
            end
            built <= built | build_count[7];
        end
    end

    always_ff @(posedge clk) begin
        refill_read_list <= pop_list;
        refill_data_list <= refill_read_list;
    end

endmodule
