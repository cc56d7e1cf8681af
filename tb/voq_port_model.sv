package voq_port_model_pkg;

    import voq_bench_pkg::*;

    typedef enum {
        REQUESTS_RESET,
        REQUESTS_WINDOW,
        REQUESTS_NORMAL
    } voq_request_phase;

    typedef struct {
        int edge_sampled;
        int queue;
    } voq_grant;

    typedef struct {
        int partition_edge;
        logic [6:0] entry;
        bit dropped_word;
        bit stopped;
    } voq_grant_entry;

    class voq_port_model;
        int port;

        // reset timeline at the partition pins
        bit pin_low;
        int reset_edge;
        int release_edge;
        bit started;

        // line side
        bit enable;
        bit second_expected;
        voq_cell receiving;
        voq_cell joining [$];
        int held;

        // queues
        voq_cell members [QUEUE_CODES][$];
        int length [QUEUE_CODES];
        int unrequested [QUEUE_CODES];
        int outstanding [QUEUE_CODES];
        int passed_over [QUEUE_CODES];
        voq_cell by_tag [int unsigned];

        // grants and fabric
        voq_grant_entry grant_entries [$];
        voq_grant granted [$];
        int last_accept_edge;
        bit second_beat_due;
        voq_cell sending;

        // request protocol
        voq_request_phase phase;
        int stale_until;
        int clears_due [$];
        int clear_started;
        int window_end;
        int idle_edges;

        // counters
        logic [15:0] cells_in;
        logic [15:0] cells_out;
        logic [15:0] beats_dropped;
        logic [15:0] headers_dropped;
        logic [15:0] grants_ignored;
        logic [15:0] resyncs;
        int ignored_cleared;
        int resyncs_cleared;

        // figures
        int latency_min;
        int latency_max;
        int cells_taken;
        int first_beats;

        function new(int port);
            this.port = port;
            pin_low = 0;
            reset_edge = -1;
            release_edge = -1;
            started = 0;
            enable = 1;
            latency_min = 1 << 30;
            latency_max = -1;
            cells_taken = 0;
            first_beats = 0;
            phase = REQUESTS_RESET;
            stale_until = -1;
            clear_started = -10;
            window_end = -1;
            wipe();
        endfunction

        function void wipe();
            second_expected = 0;
            receiving = null;
            joining.delete();
            held = 0;
            for (int q = 0; q < QUEUES; q++) begin
                members[q].delete();
                length[q] = 0;
                unrequested[q] = 0;
                outstanding[q] = 0;
                passed_over[q] = 0;
            end
            by_tag.delete();
            granted.delete();
            last_accept_edge = -10;
            second_beat_due = 0;
            sending = null;
            idle_edges = 0;
            cells_in = 0;
            cells_out = 0;
            beats_dropped = 0;
            headers_dropped = 0;
            grants_ignored = 0;
            resyncs = 0;
            ignored_cleared = -1;
            resyncs_cleared = -1;
        endfunction

        function bit logic_in_reset(int edge_now);
            if (reset_edge < 0 || edge_now < reset_edge + LOGIC_RESET_DELAY)
                return 0;
            return release_edge < reset_edge || edge_now < release_edge + LOGIC_RESET_DELAY;
        endfunction

        function bit grant_intake_stopped(int edge_now);
            if (pin_low)
                return 1;
            return release_edge >= 0 && edge_now < release_edge + LOGIC_RESET_DELAY;
        endfunction

        function bit free_list_built(int edge_now);
            return release_edge > reset_edge && edge_now >= release_edge + READY_AFTER_RELEASE;
        endfunction

        function bit ready_after_now(int edge_now);
            if (pin_low || !free_list_built(edge_now))
                return 0;
            return second_expected || (enable && held < BUFFERS);
        endfunction

        function bit idle();
            return held == 0 && granted.size() == 0 && !second_beat_due && !second_expected;
        endfunction

        // line_ready sampled at edge k against the state after edge k - 1
        function void check_ready(int edge_now, bit seen);
            bit expected;
            if (reset_edge < 0)
                return;
            expected = ready_after_now(edge_now - 1);
            if (seen !== expected)
                fail(port, $sformatf("line_ready expected %0b seen %0b (held %0d, second beat %0b, enable %0b)",
                                     expected, seen, held, second_expected, enable));
        endfunction

        function void reset_pin(int edge_now, bit low);
            if (low && !pin_low) begin
                reset_edge = edge_now;
                phase = REQUESTS_RESET;
                stale_until = edge_now + REQUEST_PATH - 1;
                clears_due.delete();
            end
            if (!low && pin_low) begin
                release_edge = edge_now;
                phase = REQUESTS_NORMAL;
                start_clear(edge_now + RESET_RESYNC_DELAY);
            end
            pin_low = low;
            if (started && edge_now == reset_edge + 1 && second_expected)
                note($sformatf("port %0d: reset cuts a cell between its beats", port));
            if (logic_in_reset(edge_now)) begin
                wipe();
                if (!started && edge_now == reset_edge + LOGIC_RESET_DELAY)
                    started = 1;
            end
        endfunction

        // line beat taken at edge k
        function void line_beat(int edge_now, bit sop, logic [255:0] data);
            voq_cell stored;
            if (!started)
                return;
            if (second_expected) begin
                if (receiving != null) begin
                    receiving.beat[1] = data;
                    joining.push_back(receiving);
                end
                second_expected = 0;
                receiving = null;
                return;
            end
            if (!sop) begin
                beats_dropped++;
                return;
            end
            second_expected = 1;
            receiving = null;
            if (header_bad(data[63:0])) begin
                headers_dropped++;
                return;
            end
            stored = new(data);
            if (by_tag.exists(stored.tag))
                fail(port, $sformatf("bench error: tag %08h taken twice", stored.tag));
            by_tag[stored.tag] = stored;
            receiving = stored;
            cells_in++;
            cells_taken++;
            held++;
        endfunction

        function void join_queue(voq_cell stored, int queue, int edge_now);
            stored.queue = queue;
            stored.joined = edge_now;
            members[queue].push_back(stored);
            length[queue]++;
            unrequested[queue]++;
        endfunction

        // cells whose second beat was taken at edge k - 1 join at edge k
        function void apply_joins(int edge_now);
            voq_cell stored;
            while (joining.size() > 0) begin
                stored = joining.pop_front();
                join_queue(stored, stored.queue, edge_now);
            end
        endfunction

        // fabric beat sampled at edge k
        function void fabric_beat(int edge_now, bit valid, bit sop, logic [255:0] data);
            voq_grant grant;
            voq_cell stored;
            int index;
            if (!started)
                return;

            // second beat
            if (second_beat_due) begin
                second_beat_due = 0;
                if (!valid || sop)
                    fail(port, $sformatf("second beat expected, seen valid %0b sop %0b", valid, sop));
                else if (sending != null && data !== sending.beat[1])
                    fail(port, $sformatf("second beat of cell %08h differs", sending.tag));
                if (sending != null && sending.leaves_left == 0) begin
                    held--;
                    by_tag.delete(sending.tag);
                end
                sending = null;
                return;
            end

            // missing first beat
            if (granted.size() > 0 && granted[0].edge_sampled + GRANT_LATENCY < edge_now) begin
                grant = granted.pop_front();
                fail(port, $sformatf("no first beat for the grant of queue %0d sampled at %0d",
                                     grant.queue, grant.edge_sampled));
            end
            if (!valid) begin
                if (granted.size() > 0 && granted[0].edge_sampled + GRANT_LATENCY == edge_now)
                    fail(port, $sformatf("first beat expected for the grant of queue %0d sampled at %0d, fab_valid 0",
                                         granted[0].queue, granted[0].edge_sampled));
                return;
            end
            if (!sop) begin
                fail(port, "fab_valid with fab_sop 0 and no cell started");
                return;
            end
            if (granted.size() == 0) begin
                fail(port, $sformatf("first beat of cell %08h without an accepted grant", tag_of(data)));
                return;
            end

            // first beat: latency, cell, queue order, data
            grant = granted.pop_front();
            second_beat_due = 1;
            first_beats++;
            if (edge_now - grant.edge_sampled < latency_min)
                latency_min = edge_now - grant.edge_sampled;
            if (edge_now - grant.edge_sampled > latency_max)
                latency_max = edge_now - grant.edge_sampled;
            if (edge_now - grant.edge_sampled != GRANT_LATENCY)
                fail(port, $sformatf("grant of queue %0d sampled at %0d sent its first beat after %0d cycles, expected %0d",
                                     grant.queue, grant.edge_sampled, edge_now - grant.edge_sampled, GRANT_LATENCY));
            if (!by_tag.exists(tag_of(data))) begin
                fail(port, $sformatf("first beat carries unknown cell %08h for queue %0d", tag_of(data), grant.queue));
                return;
            end
            stored = by_tag[tag_of(data)];
            index = -1;
            foreach (members[grant.queue][i])
                if (members[grant.queue][i] == stored)
                    index = i;
            if (index < 0) begin
                fail(port, $sformatf("cell %08h sent for queue %0d, where it is not queued (its queue %0d)",
                                     stored.tag, grant.queue, stored.queue));
                return;
            end
            for (int i = 0; i < index; i++)
                if (stored.joined - members[grant.queue][i].joined > 3)
                    fail(port, $sformatf("queue %0d sent cell %08h (joined %0d) ahead of cell %08h (joined %0d)",
                                         grant.queue, stored.tag, stored.joined, members[grant.queue][i].tag,
                                         members[grant.queue][i].joined));
            if (data !== stored.beat[0])
                fail(port, $sformatf("first beat of cell %08h differs: expected %h seen %h",
                                     stored.tag, stored.beat[0][127:0], data[127:0]));
            members[grant.queue].delete(index);
            cells_out++;
            stored.leaves_left--;
            sending = stored;
            if (stored.leaves_left > 0)
                join_queue(stored, lowest_leaf(stored.leaves, grant.queue), edge_now);
        endfunction

        // a resync at partition edge p writes a clear at p + 1, unless it falls on the edge of a clear
        function void start_clear(int edge_now);
            for (int q = 0; q < QUEUES; q++) begin
                outstanding[q] = 0;
                unrequested[q] = length[q];
                passed_over[q] = 0;
            end
            if (edge_now == clear_started + 1)
                return;
            clear_started = edge_now;
            clears_due.push_back(edge_now + 1 + REQUEST_PATH);
        endfunction

        function void resync(int edge_now);
            if (edge_now + 1 >= resyncs_cleared)
                resyncs++;
            stale_until = edge_now + REQUEST_PATH;
            start_clear(edge_now);
        endfunction

        // grant entry sampled on gnt_word at edge k, taken by the partition two edges later
        function void grant_word(int edge_now, logic [6:0] entry, bit dropped_word);
            grant_entries.push_back('{partition_edge: edge_now + PORT_GRANT_STAGES, entry: entry,
                                      dropped_word: dropped_word, stopped: 0});
        endfunction

        // an entry is decided once every request written before its partition edge has reached req_word
        function void grant_at_partition(int edge_now);
            foreach (grant_entries[i])
                if (grant_entries[i].partition_edge == edge_now)
                    grant_entries[i].stopped = !started || grant_intake_stopped(edge_now);
            while (grant_entries.size() > 0 && grant_entries[0].partition_edge <= edge_now - (REQUEST_PATH - 1))
                decide_grant(grant_entries.pop_front());
        endfunction

        // grant entries are counted one edge after the partition takes them
        function void decide_grant(voq_grant_entry grant);
            int queue;
            int edge_taken;
            queue = int'(grant.entry[5:0]);
            edge_taken = grant.partition_edge;
            if (grant.stopped || !(grant.dropped_word || grant.entry[6]))
                return;
            if (grant.dropped_word || queue == CODE_RESERVED) begin
                resync(edge_taken);
                return;
            end
            if (queue >= QUEUES || last_accept_edge == edge_taken - 1 || outstanding[queue] == 0) begin
                if (edge_taken + 1 >= ignored_cleared)
                    grants_ignored++;
                return;
            end
            outstanding[queue]--;
            length[queue]--;
            granted.push_back('{edge_sampled: edge_taken - PORT_GRANT_STAGES, queue: queue});
            last_accept_edge = edge_taken;
        endfunction

        function bit request_possible();
            for (int q = 0; q < QUEUES; q++)
                if (unrequested[q] > 0 && outstanding[q] < REQ_DEPTH)
                    return 1;
            return 0;
        endfunction

        // a queue that stays eligible is picked within one round of the others
        function void round_robin(int picked);
            for (int q = 0; q < QUEUES; q++) begin
                if (q == picked || unrequested[q] == 0 || outstanding[q] >= REQ_DEPTH)
                    passed_over[q] = 0;
                else
                    passed_over[q]++;
                if (passed_over[q] == QUEUES + REQUEST_PATH)
                    fail(port, $sformatf("queue %0d passed over by %0d requests while it could be requested", q,
                                         passed_over[q]));
            end
        endfunction

        // request entry sampled on req_word at edge k
        function void request_entry(int edge_now, logic [6:0] entry, int resync_cycles);
            int queue;
            queue = int'(entry[5:0]);
            if (!started)
                return;
            if (phase == REQUESTS_WINDOW && edge_now > window_end)
                phase = REQUESTS_NORMAL;
            if (clears_due.size() > 0 && clears_due[0] < edge_now)
                fail(port, $sformatf("no clear entry at edge %0d", clears_due.pop_front()));

            if (entry[6] && queue == CODE_RESERVED) begin
                if (clears_due.size() > 0 && clears_due[0] == edge_now) begin
                    void'(clears_due.pop_front());
                    phase = REQUESTS_WINDOW;
                    window_end = edge_now + resync_cycles;
                end else begin
                    fail(port, clears_due.size() > 0 ? $sformatf("clear entry, expected at edge %0d", clears_due[0])
                                                      : "clear entry without a resync or reset");
                end
                idle_edges = 0;
                return;
            end

            if (!entry[6]) begin
                if (queue != 0)
                    fail(port, $sformatf("request entry not valid with queue number %0d", queue));
                if (phase == REQUESTS_NORMAL && clears_due.size() == 0 && request_possible())
                    idle_edges++;
                else
                    idle_edges = 0;
                if (idle_edges == REQUEST_IDLE_MAX)
                    fail(port, $sformatf("no request for %0d edges with cells to request", REQUEST_IDLE_MAX));
                return;
            end
            idle_edges = 0;
            if (edge_now <= stale_until)
                return;

            if (phase == REQUESTS_RESET)
                fail(port, $sformatf("request for queue %0d while the port is in reset", queue));
            else if (clears_due.size() > 0)
                fail(port, $sformatf("request for queue %0d ahead of the clear due at edge %0d", queue, clears_due[0]));
            else if (phase == REQUESTS_WINDOW)
                fail(port, $sformatf("request for queue %0d inside the ignore window ending at %0d", queue, window_end));
            else if (queue >= QUEUES)
                fail(port, $sformatf("request for queue %0d", queue));
            else if (unrequested[queue] == 0 || outstanding[queue] >= REQ_DEPTH)
                fail(port, $sformatf("request for queue %0d with %0d cells to request and %0d outstanding",
                                     queue, unrequested[queue], outstanding[queue]));
            else begin
                unrequested[queue]--;
                outstanding[queue]++;
                round_robin(queue);
            end
        endfunction

        function logic [31:0] read(int offset, int edge_now);
            int word;
            word = offset >> 2;
            if (word >= 64 && word < 64 + QUEUES)
                return 32'(length[word - 64]);
            case (word)
                0: return free_list_built(edge_now) ? 32'h1_0000 | 32'(BUFFERS - held) : 32'h0;
                1: return 32'(cells_in);
                2: return 32'(cells_out);
                3: return 32'(beats_dropped);
                4: return 32'(headers_dropped);
                5: return 32'(grants_ignored);
                6: return 32'(resyncs);
                default: return 32'h0;
            endcase
        endfunction

        function void write(int offset, int edge_now);
            if (offset >> 2 == 5)
                ignored_cleared = edge_now;
            if (offset >> 2 == 6)
                resyncs_cleared = edge_now;
            case (offset >> 2)
                1: cells_in = 0;
                2: cells_out = 0;
                3: beats_dropped = 0;
                4: headers_dropped = 0;
                5: grants_ignored = 0;
                6: resyncs = 0;
                default: ;
            endcase
        endfunction
    endclass

endpackage
