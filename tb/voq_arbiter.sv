package voq_arbiter_pkg;

    import voq_bench_pkg::*;

    class voq_arbiter;
        int requests [PORTS][QUEUE_CODES][$];
        int round_trip;
        int skip_percent;
        bit hold [PORTS];
        bit queue_hold [PORTS][QUEUE_CODES];
        int filler_queue;
        bit taken [PORTS];
        int last_grant [PORTS];
        int next_queue [PORTS];
        int resync_due [PORTS][$];
        int resync_delay;
        int destination_slot [QUEUE_CODES];
        int first_port;
        int corrupt_edges [$];
        int lose_edges [$];
        int lose_clear_port;
        int consecutive_port;
        int grants_sent;
        int resyncs_sent;

        function new();
            round_trip = ROUND_TRIP;
            skip_percent = 0;
            resync_delay = ROUND_TRIP;
            first_port = 0;
            lose_clear_port = -1;
            consecutive_port = -1;
            filler_queue = -1;
            grants_sent = 0;
            resyncs_sent = 0;
            for (int p = 0; p < PORTS; p++) begin
                hold[p] = 0;
                taken[p] = 0;
                last_grant[p] = -10;
                next_queue[p] = 0;
                for (int q = 0; q < QUEUE_CODES; q++)
                    queue_hold[p][q] = 0;
            end
            for (int q = 0; q < QUEUES; q++)
                destination_slot[q] = -1;
        endfunction

        function void forget();
            for (int p = 0; p < PORTS; p++) begin
                for (int q = 0; q < QUEUES; q++)
                    requests[p][q].delete();
                resync_due[p].delete();
            end
        endfunction

        function int waiting(int port);
            int count;
            count = 0;
            for (int q = 0; q < QUEUES; q++)
                count += requests[port][q].size();
            return count;
        endfunction

        function void resync_all(int edge_due);
            for (int p = 0; p < PORTS; p++)
                resync_due[p].push_back(edge_due);
        endfunction

        // request word sampled at edge k
        function void receive(int edge_now, logic [63:0] word, bit check_crc);
            bit lost;
            logic [6:0] item;
            lost = 0;
            if (!word_good(word)) begin
                if (check_crc)
                    fail(-1, $sformatf("req_word %016h has a bad CRC, expected %02h", word, crc8(word[55:0])));
                lost = 1;
            end
            foreach (lose_edges[i])
                if (lose_edges[i] == edge_now)
                    lost = 1;
            if (lose_clear_port >= 0 && entry_of(word, lose_clear_port) == entry(CODE_RESERVED)) begin
                note($sformatf("arbiter loses the request word %016h with the clear of port %0d", word, lose_clear_port));
                lose_clear_port = -1;
                lost = 1;
            end
            if (lost) begin
                resync_all(edge_now + resync_delay);
                return;
            end
            for (int p = 0; p < PORTS; p++) begin
                item = entry_of(word, p);
                if (!item[6])
                    continue;
                if (item[5:0] == 6'(CODE_RESERVED)) begin
                    for (int q = 0; q < QUEUES; q++)
                        requests[p][q].delete();
                end else if (int'(item[5:0]) < QUEUES) begin
                    requests[p][item[5:0]].push_back(edge_now);
                end
            end
        endfunction

        function int pick(int port, int edge_now);
            int queue;
            for (int i = 0; i < QUEUES; i++) begin
                queue = (next_queue[port] + i) % QUEUES;
                if (requests[port][queue].size() > 0 && requests[port][queue][0] + round_trip <= edge_now
                        && destination_slot[queue] != edge_now >> 1 && !queue_hold[port][queue])
                    return queue;
            end
            return -1;
        endfunction

        // grant word driven for edge k
        function logic [63:0] produce(int edge_now);
            logic [55:0] entries;
            logic [63:0] word;
            int port;
            int queue;
            bit again;
            entries = '0;
            if (edge_now % 2 == 0)
                first_port = (first_port + 1) % PORTS;
            for (int i = 0; i < PORTS; i++) begin
                port = (first_port + i) % PORTS;
                if (taken[port])
                    continue;
                if (resync_due[port].size() > 0 && resync_due[port][0] <= edge_now) begin
                    void'(resync_due[port].pop_front());
                    entries[7 * port +: 7] = entry(CODE_RESERVED);
                    resyncs_sent++;
                    continue;
                end
                again = last_grant[port] == edge_now - 1;
                if (hold[port] || (again && consecutive_port != port)
                        || chance(skip_percent))
                    continue;
                queue = pick(port, edge_now);
                if (queue < 0 && filler_queue >= 0) begin
                    entries[7 * port +: 7] = entry(filler_queue);
                    continue;
                end
                if (queue < 0)
                    continue;
                void'(requests[port][queue].pop_front());
                entries[7 * port +: 7] = entry(queue);
                destination_slot[queue] = edge_now >> 1;
                last_grant[port] = edge_now;
                next_queue[port] = (queue + 1) % QUEUES;
                grants_sent++;
                if (again) begin
                    note($sformatf("arbiter grants port %0d in two consecutive words", port));
                    consecutive_port = -1;
                    resync_due[port].push_back(edge_now + 6);
                end
            end
            word = seal(entries);
            foreach (corrupt_edges[i])
                if (corrupt_edges[i] == edge_now)
                    word[63:56] = word[63:56] ^ 8'h5a;
            return word;
        endfunction
    endclass

endpackage
