package voq_bench_pkg;

    localparam int PORTS = 8;
    localparam int QUEUES = 30;
    localparam int BUFFERS = 256;
    localparam int REQ_DEPTH = 16;
    localparam int CODE_RESERVED = 63;

    // per-queue arrays span every queue code: Verilator 5.046 loses queue pushes in an array of queues of 30
    localparam int QUEUE_CODES = 64;

    // cycle counts of the interface specification
    localparam int GRANT_LATENCY = 8;
    localparam int PORT_GRANT_STAGES = 2;
    localparam int PIN_RESET_DELAY = 3;
    localparam int TOP_RESET_DELAY = 2;
    localparam int LOGIC_RESET_DELAY = 6;
    localparam int READY_AFTER_RELEASE = 135;
    localparam int BUILD_CYCLES = 128;
    localparam int WINDOW_OK_DELAY = 7;
    localparam int ENABLE_DELAY = 3;
    localparam int RESYNC_DEFAULT = 24;
    localparam int ROUND_TRIP = 16;

    // a request written at partition edge c is on req_word after c + 2, read by the bench at c + 3
    localparam int REQUEST_PATH = 3;
    localparam int RESET_RESYNC_DELAY = 5;

    // allowances where the specification fixes no cycle
    localparam int REQUEST_IDLE_MAX = 12;
    localparam int IRQ_SETTLE = 4;
    localparam int CRC_CHECK_AFTER_RELEASE = 8;

    localparam int FAIL_LIMIT = 20;

    int cycle = 0;
    string test_name = "none";
    int fail_count = 0;

    function automatic void fail(int port, string what);
        fail_count++;
        $display("BENCH FAIL test=%s cycle=%0d port=%0d %s", test_name, cycle, port, what);
        if (fail_count >= FAIL_LIMIT) begin
            $display("%0d checks failed, run stopped", fail_count);
            $finish;
        end
    endfunction

    function automatic void note(string what);
        $display("cycle %0d: %s", cycle, what);
    endfunction

    // crc-8, x^8 + x^2 + x + 1, initial 0xff, bit 55 first
    function automatic logic [7:0] crc8(logic [55:0] data);
        logic [7:0] crc;
        logic feedback;
        crc = 8'hff;
        for (int i = 55; i >= 0; i--) begin
            feedback = crc[7] ^ data[i];
            crc = {crc[6:0], 1'b0};
            if (feedback)
                crc = crc ^ 8'h07;
        end
        return crc;
    endfunction

    function automatic logic [63:0] seal(logic [55:0] entries);
        return {crc8(entries), entries};
    endfunction

    function automatic bit word_good(logic [63:0] word);
        return word[63:56] == crc8(word[55:0]);
    endfunction

    function automatic logic [6:0] entry_of(logic [63:0] word, int port);
        return word[7 * port +: 7];
    endfunction

    function automatic logic [6:0] entry(int queue);
        return {1'b1, 6'(queue)};
    endfunction

    // random numbers of the bench's own, so a run repeats whatever the simulator seeds
    int unsigned random_state = 32'h1234_5678;

    function automatic void random_seed(int unsigned seed);
        random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
        if (random_state == 0)
            random_state = 1;
    endfunction

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int below(int limit);
        if (limit <= 1)
            return 0;
        return int'(random32() % limit);
    endfunction

    function automatic bit chance(int percent);
        return below(100) < percent;
    endfunction

    function automatic logic [31:0] mix(int unsigned value);
        value ^= value >> 16;
        value *= 32'h7feb_352d;
        value ^= value >> 15;
        value *= 32'h846c_a68b;
        value ^= value >> 16;
        return value;
    endfunction

    // cell payload, unique by tag: beat 0 bits 95:64 and beat 1 bits 31:0 hold the tag
    function automatic logic [255:0] payload(int unsigned tag, int beat);
        logic [255:0] data;
        for (int i = 0; i < 8; i++)
            data[32 * i +: 32] = mix(tag * 16 + beat * 8 + i);
        if (beat == 0)
            data[95:64] = tag;
        else
            data[31:0] = tag;
        return data;
    endfunction

    function automatic int unsigned tag_of(logic [255:0] first_beat);
        return first_beat[95:64];
    endfunction

    function automatic int lowest_leaf(logic [47:0] leaves, int above);
        for (int q = above + 1; q < QUEUES; q++)
            if (leaves[q])
                return q;
        return -1;
    endfunction

    class voq_cell;
        int unsigned tag;
        logic [255:0] beat [2];
        bit multicast;
        logic [47:0] leaves;
        int queue;
        int joined;
        int leaves_left;

        function new(logic [255:0] first_beat);
            tag = tag_of(first_beat);
            beat[0] = first_beat;
            beat[1] = '0;
            multicast = first_beat[63];
            leaves = first_beat[47:0];
            queue = multicast ? lowest_leaf(leaves, -1) : int'(first_beat[61:56]);
            joined = 0;
            leaves_left = multicast ? $countones(leaves) : 1;
        endfunction
    endclass

    function automatic bit header_bad(logic [63:0] header);
        if (!header[63])
            return header[61:56] >= QUEUES;
        return header[47:0] == 0 || header[47:QUEUES] != 0;
    endfunction

endpackage
