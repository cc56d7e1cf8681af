module voq_ingress #(
    parameter int NUM_QUEUES = 30
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  port_active,
    input  logic                  enable,
    input  logic                  scan_en,
    input  logic                  line_valid,
    input  logic                  line_sop,
    input  logic [255:0]          line_data,
    output logic                  line_ready,
    input  logic                  built,
    input  logic [7:0]            free_buffer,
    input  logic                  release_buffer,
    output logic                  header_taken,
    output logic                  header_write,
    output logic                  second_write,
    output logic [255:0]          header_data,
    output logic [255:0]          second_data,
    output logic [7:0]            header_buffer,
    output logic                  cell_in,
    output logic                  arrival_valid,
    output logic [5:0]            arrival_queue,
    output logic [NUM_QUEUES-1:0] arrival_rest,
    output logic [8:0]            free_count,
    output logic                  beat_dropped,
    output logic                  header_dropped
);

    logic                  expect_second;
    logic                  second_good;
    logic [8:0]            free_total;
    logic                  beat_taken;
    logic                  header_beat;
    logic                  second_taken;
    logic                  multicast;
    logic [5:0]            queue;
    logic                  unicast_good;
    logic                  leaves_good;
    logic                  header_good;
    logic                  leaf_any;
    logic [NUM_QUEUES-1:0] leaf_lowest;
    logic [NUM_QUEUES-1:0] leaf_rest;
    logic [5:0]            leaf_index;
    logic [8:0]            free_now;
    logic                  room;
    logic                  header_clk;
    logic                  second_clk;

    // beat classification
    assign beat_taken = line_valid & line_ready;
    assign header_beat = beat_taken & ~expect_second;
    assign header_taken = header_beat & line_sop;
    assign second_taken = beat_taken & expect_second;

    // header check
    assign multicast = line_data[63];
    assign queue = line_data[61:56];
    assign unicast_good = queue < 6'(NUM_QUEUES);

    assign leaf_any = |line_data[NUM_QUEUES-1:0];

    generate
        if (NUM_QUEUES < 48) begin : g_upper
            assign leaves_good = leaf_any & ~|line_data[47:NUM_QUEUES];
        end else begin : g_full
            assign leaves_good = leaf_any;
        end
    endgenerate

    assign header_good = header_taken & (multicast ? leaves_good : unicast_good);
    assign second_write = second_taken & second_good;

    // a bad header also writes bank 0, into the free buffer at the list head, to keep the check off this path
    assign header_write = header_taken;

    // line state and event pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expect_second <= 1'b0;
            second_good <= 1'b0;
            cell_in <= 1'b0;
            arrival_valid <= 1'b0;
            beat_dropped <= 1'b0;
            header_dropped <= 1'b0;
        end else begin
            expect_second <= header_taken | (expect_second & ~beat_taken);
            if (header_taken) begin
                second_good <= header_good;
            end
            cell_in <= header_good;
            arrival_valid <= second_write;
            beat_dropped <= header_beat & ~line_sop;
            header_dropped <= header_taken & ~header_good;
        end
    end

    always_ff @(posedge clk) begin
        if (header_taken) begin
            header_buffer <= free_buffer;
        end
    end

    // queue and leaves of the cell, from the header register in the edge after the header
    voq_lowest_leaf #(
        .WIDTH(NUM_QUEUES)
    ) u_leaf (
        .mask  (header_data[NUM_QUEUES-1:0]),
        .lowest(leaf_lowest),
        .rest  (leaf_rest)
    );

    voq_leaf_index #(
        .WIDTH(NUM_QUEUES)
    ) u_leaf_index (
        .leaf (leaf_lowest),
        .index(leaf_index)
    );

    always_ff @(posedge clk) begin
        if (cell_in) begin
            arrival_queue <= header_data[63] ? leaf_index : header_data[61:56];
            arrival_rest <= header_data[63] ? leaf_rest : '0;
        end
    end

    // held cells, with a header counted in free_total one edge late
    assign free_now = free_total - 9'(cell_in);
    assign room = (free_now != 9'd0) | release_buffer;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_total <= 9'd256;
        end else begin
            free_total <= free_now + 9'(release_buffer);
        end
    end

    assign free_count = built ? free_now : 9'd0;

    // after any header a second beat is expected, so the header check never reaches line_ready
    always_ff @(posedge clk) begin
        line_ready <= port_active & built & (header_taken | (expect_second & ~beat_taken) | (enable & room));
    end

    // beat registers
    voq_clock_gate u_header_gate (
        .clk        (clk),
        .enable     (header_taken),
        .test_enable(scan_en),
        .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk) begin
        header_data <= line_data;
    end

    voq_clock_gate u_second_gate (
        .clk        (clk),
        .enable     (second_write),
        .test_enable(scan_en),
        .gated_clk  (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_data <= line_data;
    end

endmodule
