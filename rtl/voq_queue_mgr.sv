module voq_queue_mgr #(
    parameter int NUM_QUEUES = 30
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  deq_valid,
    input  logic [5:0]            deq_queue,
    input  logic                  header_taken,
    input  logic                  cell_in,
    input  logic                  arrival_valid,
    input  logic [5:0]            arrival_queue,
    input  logic [NUM_QUEUES-1:0] arrival_rest,
    input  logic [7:0]            arrival_buffer,
    output logic [7:0]            free_buffer,
    output logic                  built,
    output logic                  lookup_valid,
    output logic [7:0]            lookup_pointer,
    output logic                  fetch_valid,
    output logic [7:0]            fetch_pointer,
    output logic                  relink_valid,
    output logic [5:0]            relink_queue,
    output logic                  release_buffer
);

    localparam int WIDTH = 8 + NUM_QUEUES;
    localparam int INDEX = $clog2(NUM_QUEUES);

    // queue registers
    logic                  queue_valid [NUM_QUEUES];
    logic [7:0]            queue_head [NUM_QUEUES];
    logic [NUM_QUEUES-1:0] queue_rest [NUM_QUEUES];
    logic [7:0]            queue_tail [NUM_QUEUES];

    // grant pipeline, p + 1 to p + 5
    logic [5:0]            lookup_queue;
    logic [NUM_QUEUES-1:0] lookup_rest;
    logic [5:0]            fetch_queue;
    logic [NUM_QUEUES-1:0] fetch_rest;
    logic                  fetch_single;
    logic                  sent_valid;
    logic [7:0]            sent_pointer;
    logic [NUM_QUEUES-1:0] sent_rest;
    logic                  leaf_valid;
    logic [7:0]            leaf_pointer;
    logic                  leaf_relink;
    logic [NUM_QUEUES-1:0] leaf_lowest;
    logic [NUM_QUEUES-1:0] leaf_rest;
    logic                  return_valid;
    logic [7:0]            return_pointer;
    logic                  return_relink;
    logic [NUM_QUEUES-1:0] return_rest;

    // arrival waiting for the write port
    logic                  deferred_valid;
    logic [5:0]            deferred_queue;
    logic [NUM_QUEUES-1:0] deferred_rest;
    logic [7:0]            deferred_buffer;

    logic                  relink_now;
    logic                  arrival_now;
    logic                  enqueue;
    logic [5:0]            enqueue_queue;
    logic [NUM_QUEUES-1:0] enqueue_rest;
    logic [7:0]            enqueue_buffer;
    logic                  enqueue_dequeued;
    logic                  queue_write;
    logic [WIDTH-1:0]      dequeue_word;
    logic [7:0]            next_pointer;
    logic [NUM_QUEUES-1:0] next_rest;
    logic                  lookup_bypass;
    logic [7:0]            head_pointer;
    logic [NUM_QUEUES-1:0] head_rest;
    logic                  next_any;
    logic [NUM_QUEUES-1:0] next_lowest;
    logic [NUM_QUEUES-1:0] next_leaves;
    logic [5:0]            next_index;
    logic                  push;

    logic                  free_read;
    logic [7:0]            free_read_address;
    logic                  free_write;
    logic [7:0]            free_write_address;
    logic [7:0]            free_write_next;
    logic                  build;
    logic                  link_read;
    logic [7:0]            link_read_address;
    logic                  link_write;
    logic [7:0]            link_write_address;
    logic [WIDTH-1:0]      link_write_data;
    logic [WIDTH-1:0]      link_read_data;
    logic                  pending_valid;
    logic [7:0]            pending_address;
    logic [WIDTH-1:0]      pending_data;

    // enqueue source, the delay line first
    assign relink_now = return_valid & return_relink;
    assign arrival_now = arrival_valid & ~return_valid;
    assign enqueue = relink_now | deferred_valid | arrival_now;

    always_comb begin
        if (relink_now) begin
            enqueue_queue = relink_queue;
            enqueue_rest = return_rest;
            enqueue_buffer = return_pointer;
        end else if (deferred_valid) begin
            enqueue_queue = deferred_queue;
            enqueue_rest = deferred_rest;
            enqueue_buffer = deferred_buffer;
        end else begin
            enqueue_queue = arrival_queue;
            enqueue_rest = arrival_rest;
            enqueue_buffer = arrival_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            deferred_valid <= 1'b0;
        end else begin
            deferred_valid <= arrival_valid & return_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (arrival_valid & return_valid) begin
            deferred_queue <= arrival_queue;
            deferred_rest <= arrival_rest;
            deferred_buffer <= arrival_buffer;
        end
    end

    // link word of the head being dequeued, with the append due at the next edge
    assign dequeue_word = (pending_valid & (pending_address == fetch_pointer)) ? pending_data : link_read_data;
    assign next_pointer = dequeue_word[7:0];
    assign next_rest = dequeue_word[WIDTH-1:8];

    // an enqueue writes the old tail's word unless the queue is empty after this edge's dequeue
    assign enqueue_dequeued = fetch_valid & (fetch_queue == enqueue_queue);
    assign queue_write = enqueue & (enqueue_dequeued ? ~fetch_single : queue_valid[enqueue_queue[INDEX-1:0]]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int q = 0; q < NUM_QUEUES; q++) begin
                queue_valid[q] <= 1'b0;
            end
        end else begin
            for (int q = 0; q < NUM_QUEUES; q++) begin
                if (fetch_valid & (fetch_queue == 6'(q)) & fetch_single) begin
                    queue_valid[q] <= enqueue & (enqueue_queue == 6'(q));
                end else if (enqueue & (enqueue_queue == 6'(q))) begin
                    queue_valid[q] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < NUM_QUEUES; q++) begin
            if (fetch_valid & (fetch_queue == 6'(q)) & ~fetch_single) begin
                queue_head[q] <= next_pointer;
                queue_rest[q] <= next_rest;
            end else if (enqueue & (enqueue_queue == 6'(q)) & ~queue_write) begin
                queue_head[q] <= enqueue_buffer;
                queue_rest[q] <= enqueue_rest;
            end
            if (enqueue & (enqueue_queue == 6'(q))) begin
                queue_tail[q] <= enqueue_buffer;
            end
        end
    end

    // p + 1: head lookup, from the update of a grant two edges earlier if it is the same queue
    assign lookup_bypass = fetch_valid & (fetch_queue == deq_queue);
    assign head_pointer = lookup_bypass ? next_pointer : queue_head[deq_queue[INDEX-1:0]];
    assign head_rest = lookup_bypass ? next_rest : queue_rest[deq_queue[INDEX-1:0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            fetch_valid <= 1'b0;
            sent_valid <= 1'b0;
            leaf_valid <= 1'b0;
            return_valid <= 1'b0;
            release_buffer <= 1'b0;
        end else begin
            lookup_valid <= deq_valid;
            fetch_valid <= lookup_valid;
            sent_valid <= fetch_valid;
            leaf_valid <= sent_valid;
            return_valid <= leaf_valid;
            release_buffer <= return_valid & ~return_relink;
        end
    end

    always_ff @(posedge clk) begin
        if (deq_valid) begin
            lookup_queue <= deq_queue;
            lookup_pointer <= head_pointer;
            lookup_rest <= head_rest;
        end
    end

    // p + 2: the queue holds one cell unless its tail moved on or moves on now
    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            fetch_queue <= lookup_queue;
            fetch_pointer <= lookup_pointer;
            fetch_rest <= lookup_rest;
            fetch_single <= (lookup_pointer == queue_tail[lookup_queue[INDEX-1:0]]) & ~(enqueue & (enqueue_queue == lookup_queue));
        end
    end

    // p + 3 to p + 5: next leaf of a multicast cell, found at p + 4 and numbered at p + 5
    voq_lowest_leaf #(
        .WIDTH(NUM_QUEUES)
    ) u_next_leaf (
        .mask  (sent_rest),
        .lowest(next_lowest),
        .rest  (next_leaves)
    );

    assign next_any = |sent_rest;

    voq_leaf_index #(
        .WIDTH(NUM_QUEUES)
    ) u_next_index (
        .leaf (leaf_lowest),
        .index(next_index)
    );

    always_ff @(posedge clk) begin
        if (fetch_valid) begin
            sent_pointer <= fetch_pointer;
            sent_rest <= fetch_rest;
        end
        if (sent_valid) begin
            leaf_pointer <= sent_pointer;
            leaf_relink <= next_any;
            leaf_lowest <= next_lowest;
            leaf_rest <= next_leaves;
        end
        if (leaf_valid) begin
            return_pointer <= leaf_pointer;
            return_relink <= leaf_relink;
            relink_queue <= next_index;
            return_rest <= leaf_rest;
        end
    end

    assign relink_valid = return_valid & return_relink;

    // free lists
    assign push = return_valid & ~return_relink;

    voq_free_list u_free_list (
        .clk            (clk),
        .rst_n          (rst_n),
        .header_taken   (header_taken),
        .pop            (cell_in),
        .dequeue_reading(deq_valid),
        .push           (push),
        .push_buffer    (return_pointer),
        .read_next      (link_read_data[7:0]),
        .free_buffer    (free_buffer),
        .built          (built),
        .read_request   (free_read),
        .read_address   (free_read_address),
        .write_request  (free_write),
        .write_address  (free_write_address),
        .write_next     (free_write_next),
        .build          (build)
    );

    // link memory ports, shared with the free lists
    assign link_read = deq_valid | free_read;
    assign link_read_address = deq_valid ? head_pointer : free_read_address;
    assign link_write = queue_write | free_write;
    assign link_write_address = queue_write ? queue_tail[enqueue_queue[INDEX-1:0]] : free_write_address;
    assign link_write_data = queue_write ? {enqueue_rest, enqueue_buffer} : {{NUM_QUEUES{1'b0}}, free_write_next};

    voq_link_ram #(
        .WIDTH(WIDTH)
    ) u_link_ram (
        .clk            (clk),
        .rst_n          (rst_n),
        .read_enable    (link_read),
        .read_address   (link_read_address),
        .write_enable   (link_write),
        .write_address  (link_write_address),
        .write_data     (link_write_data),
        .build          (build),
        .read_data      (link_read_data),
        .pending_valid  (pending_valid),
        .pending_address(pending_address),
        .pending_data   (pending_data)
    );

endmodule
