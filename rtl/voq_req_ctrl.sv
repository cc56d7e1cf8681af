module voq_req_ctrl #(
    parameter int NUM_QUEUES = 30,
    parameter int REQ_DEPTH  = 16
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    port_active,
    input  logic                    scan_en,

    input  logic                    gnt_valid,
    input  logic [5:0]              gnt_queue,
    output logic                    req_valid,
    output logic [5:0]              req_queue,

    output logic                    deq_valid,
    output logic [5:0]              deq_queue,
    input  logic                    arrival_valid,
    input  logic [5:0]              arrival_queue,
    input  logic                    relink_valid,
    input  logic [5:0]              relink_queue,

    input  logic [7:0]              resync_cycles,
    output logic                    grant_ignored,
    output logic                    resync_taken,
    output logic [NUM_QUEUES*9-1:0] queue_length
);

    localparam logic [5:0] RESYNC_QUEUE = 6'd63;

    logic                  clear_pending;
    logic                  send_clear;
    logic [7:0]            window_count;
    logic                  window_active;
    logic                  grant_open;
    logic                  request_open;

    logic [63:0]           outstanding;
    logic                  accept;
    logic                  resync_in;

    logic [NUM_QUEUES-1:0] fifo_head;
    logic [NUM_QUEUES-1:0] ready;
    logic [NUM_QUEUES-1:0] eligible;
    logic [NUM_QUEUES-1:0] last_request;
    logic [NUM_QUEUES-1:0] priority_mask;
    logic [NUM_QUEUES-1:0] candidates;
    logic [NUM_QUEUES-1:0] masked;
    logic [NUM_QUEUES-1:0] below_masked;
    logic [NUM_QUEUES-1:0] below_candidates;
    logic                  any_masked;
    logic                  any_candidate;
    logic [NUM_QUEUES-1:0] pick;
    logic [5:0]            pick_queue;
    logic [NUM_QUEUES-1:0] push;
    logic                  push_any;

    // or of all lower bits
    function automatic logic [NUM_QUEUES-1:0] lower_any(input logic [NUM_QUEUES-1:0] bits);
        logic [NUM_QUEUES-1:0] result;
        result = bits << 1;
        for (int step = 1; step < NUM_QUEUES; step = step * 2)
            result = result | (result << step);
        return result;
    endfunction

    // port flags
    assign window_active = window_count != 8'd0;
    assign send_clear    = port_active & clear_pending;
    assign request_open  = port_active & ~clear_pending & ~window_active;
    assign grant_open    = request_open & ~deq_valid;

    // grant check
    // the check sits ahead of the grant register so that deq_valid leaves a flip-flop
    always_comb begin
        outstanding = '0;
        outstanding[NUM_QUEUES-1:0] = fifo_head;
    end

    assign accept    = gnt_valid & grant_open & outstanding[gnt_queue];
    assign resync_in = gnt_valid & port_active & (gnt_queue == RESYNC_QUEUE);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            deq_valid     <= 1'b0;
            grant_ignored <= 1'b0;
            resync_taken  <= 1'b0;
        end else begin
            deq_valid     <= accept;
            grant_ignored <= gnt_valid & port_active & ~accept & (gnt_queue != RESYNC_QUEUE);
            resync_taken  <= resync_in;
        end
    end

    always_ff @(posedge clk) begin
        deq_queue <= gnt_queue;
    end

    // clear and ignore window
    // a resync taken at the edge that writes the clear is merged into that clear
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_pending <= 1'b1;
            window_count  <= 8'd0;
        end else begin
            clear_pending <= ~send_clear & (clear_pending | resync_in);
            if (send_clear)
                window_count <= resync_cycles;
            else if (window_active)
                window_count <= window_count - 8'd1;
        end
    end

    // registered eligibility
    always_ff @(posedge clk) begin
        if (!rst_n)
            eligible <= '0;
        else
            eligible <= ready;
    end

    // round-robin pick
    // the registered eligibility misses only the request of the last edge, so that queue sits out one pick
    assign candidates       = eligible & ~last_request;
    assign masked           = candidates & priority_mask;
    assign below_masked     = lower_any(masked);
    assign below_candidates = lower_any(candidates);
    assign any_masked       = |masked;
    assign any_candidate    = |candidates;
    assign pick             = any_masked ? (masked & ~below_masked) : (candidates & ~below_candidates);
    assign push             = pick & {NUM_QUEUES{request_open}};
    assign push_any         = any_candidate & request_open;

    always_comb begin
        pick_queue = 6'd0;
        for (int q = 0; q < NUM_QUEUES; q++)
            if (pick[q])
                pick_queue = pick_queue | 6'(q);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_request  <= '0;
            priority_mask <= '1;
        end else begin
            last_request <= push;
            if (push_any)
                priority_mask <= any_masked ? below_masked : below_candidates;
        end
    end

    // request register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_queue <= 6'd0;
        end else begin
            req_valid <= send_clear | push_any;
            if (send_clear)
                req_queue <= RESYNC_QUEUE;
            else if (push_any)
                req_queue <= pick_queue;
            else
                req_queue <= 6'd0;
        end
    end

    // per-queue state
    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
        logic [REQ_DEPTH-1:0] fifo;
        logic [8:0]           length;
        logic [8:0]           pending;
        logic [8:0]           length_next;
        logic [8:0]           pending_joined;
        logic [1:0]           joined;
        logic                 pop;
        logic                 arrive;
        logic                 relink;
        logic                 enable;
        logic                 queue_clk;

        assign pop    = deq_valid & (deq_queue == 6'(q));
        assign arrive = arrival_valid & (arrival_queue == 6'(q));
        assign relink = relink_valid & (relink_queue == 6'(q));
        assign joined = {1'b0, arrive} + {1'b0, relink};

        // a request needs registered eligibility, so this enable covers every change
        assign enable = eligible[q] | pop | arrive | relink | clear_pending | ~rst_n;

        voq_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (queue_clk)
        );

        assign length_next    = length + 9'(joined) - 9'(pop);
        assign pending_joined = pending + 9'(joined);

        always_ff @(posedge queue_clk) begin
            if (!rst_n) begin
                fifo    <= '0;
                length  <= 9'd0;
                pending <= 9'd0;
            end else begin
                length <= length_next;
                if (send_clear) begin
                    fifo    <= '0;
                    pending <= length_next;
                end else begin
                    pending <= push[q] ? pending_joined - 9'd1 : pending_joined;
                    if (push[q] & ~pop)
                        fifo <= {fifo[REQ_DEPTH-2:0], 1'b1};
                    else if (pop & ~push[q])
                        fifo <= {1'b0, fifo[REQ_DEPTH-1:1]};
                end
            end
        end

        assign fifo_head[q]           = fifo[0];
        assign ready[q]               = (pending != 9'd0) & ~fifo[REQ_DEPTH-1];
        assign queue_length[9*q +: 9] = length;
    end

endmodule
