package voq_line_source_pkg;

    import voq_bench_pkg::*;

    typedef enum {
        LEAVES_RANDOM,
        LEAVES_ONE,
        LEAVES_SEVERAL,
        LEAVES_ALL
    } voq_leaves_kind;

    class voq_line_source;
        int port;
        int serial;

        // traffic mix
        int load_percent;
        int queue_low;
        int queue_high;
        int multicast_percent;
        voq_leaves_kind leaves_kind;
        int bad_percent;
        int stray_percent;
        bit random_second_sop;
        int pause_cycles;
        int pause_left;
        int script [$];

        // beat on offer
        bit busy;
        bit second;
        bit stray;
        logic [255:0] beat [2];
        int cells_offered;

        function new(int port);
            this.port = port;
            serial = 0;
            load_percent = 0;
            queue_low = 0;
            queue_high = QUEUES - 1;
            multicast_percent = 0;
            leaves_kind = LEAVES_RANDOM;
            bad_percent = 0;
            stray_percent = 0;
            random_second_sop = 0;
            pause_cycles = 0;
            pause_left = 0;
            busy = 0;
            second = 0;
            stray = 0;
            cells_offered = 0;
        endfunction

        function int unsigned next_tag();
            serial++;
            return (port << 24) | serial;
        endfunction

        function logic [47:0] leaves();
            logic [47:0] mask;
            int first;
            int count;
            case (leaves_kind)
                LEAVES_ONE:
                    return 48'(1) << below(QUEUES);
                LEAVES_SEVERAL: begin
                    first = below(QUEUES - 4);
                    count = 2 + below(4);
                    mask = '0;
                    mask[first] = 1;
                    for (int i = 1; i < count; i++)
                        mask[first + below(QUEUES - first)] = 1;
                    return mask;
                end
                LEAVES_ALL:
                    return all_leaves();
                default: begin
                    mask = 48'(random32()) & all_leaves();
                    return mask == 0 ? 48'h1 : mask;
                end
            endcase
        endfunction

        function logic [47:0] all_leaves();
            return (48'(1) << QUEUES) - 1;
        endfunction

        function logic [63:0] bad_header(logic [63:0] header);
            case (below(5))
                0: return {2'b00, 6'(QUEUES), header[55:0]};
                1: return {2'b00, 6'(QUEUES + 1 + below(CODE_RESERVED - QUEUES - 1)), header[55:0]};
                2: return {2'b00, 6'(CODE_RESERVED), header[55:0]};
                3: return {1'b1, header[62:48], 48'h0};
                default: return {1'b1, header[62:48], (header[47:0] & all_leaves()) | 48'(1) << (QUEUES + below(48 - QUEUES))};
            endcase
        endfunction

        function void start_cell(int queue, bit multicast, logic [47:0] mask, bit bad);
            int unsigned tag;
            logic [63:0] header;
            tag = next_tag();
            beat[0] = payload(tag, 0);
            beat[1] = payload(tag, 1);
            header = beat[0][63:0];
            if (multicast) begin
                header[63] = 1;
                header[47:0] = mask;
            end else begin
                header[63] = 0;
                header[61:56] = 6'(queue);
            end
            if (bad)
                header = bad_header(header);
            beat[0][63:0] = header;
            busy = 1;
            second = 0;
            stray = 0;
            cells_offered++;
        endfunction

        function void start_stray();
            beat[0] = payload(next_tag(), 1);
            busy = 1;
            second = 0;
            stray = 1;
        endfunction

        function void start_random();
            if (chance(stray_percent))
                start_stray();
            else
                start_cell(queue_low + below(queue_high - queue_low + 1), chance(multicast_percent), leaves(),
                           chance(bad_percent));
        endfunction

        // beat offered for the coming edge
        function void offer(output bit valid, output bit sop, output logic [255:0] data);
            if (!busy && script.size() > 0)
                start_cell(script.pop_front(), 0, '0, 0);
            else if (!busy && load_percent > 0 && chance(load_percent))
                start_random();
            valid = busy;
            if (second && pause_left > 0) begin
                pause_left--;
                valid = 0;
            end
            sop = busy && !second && !stray;
            if (second && random_second_sop)
                sop = random32() % 2;
            data = second ? beat[1] : beat[0];
        endfunction

        function void taken();
            if (second || stray) begin
                busy = 0;
            end else begin
                second = 1;
                pause_left = pause_cycles;
            end
        endfunction
    endclass

endpackage
