diff -ru a/tb/hihi_voq_tb.sv b/tb/hihi_voq_tb.sv
--- a/tb/hihi_voq_tb.sv
+++ b/tb/hihi_voq_tb.sv
@@ -973,7 +973,7 @@
 
         for (int p = 0; p < PORTS; p++)
             void'(ahb_write(16'h0020 + 16'(4 * p), 32'(RESYNC_DEFAULT)));
-        counters_wrap();
+        counter_limits();
         check_registers(0);
     endtask
 
@@ -1045,77 +1045,6 @@
         tick(60);
     endtask
 
-    // a counter with a bit stuck at 0 keeps the events modulo that bit's weight, so every counter is read
-    // on the way up as well as past 32,768, where a read sees any such bit
-    task automatic read_counters(int word);
-        for (int p = 0; p < PORTS; p++)
-            void'(ahb_read(port_address(p, 4 * word), 0));
-    endtask
-
-    // run the line sources and the ignored grants to the given edges, reading the counters at each
-    task automatic count_through(int start, int word, const ref int marks [$]);
-        foreach (marks[i]) begin
-            if (cycle - start < marks[i])
-                tick(marks[i] - (cycle - start));
-            read_counters(word);
-            read_counters(COUNTER_GRANTS_IGNORED);
-        end
-        ahb_wait();
-    endtask
-
-    // BEATS_DROPPED and GRANTS_IGNORED of every port through their 16-bit wrap with a stray beat and an
-    // ignored grant at every edge, then HEADERS_DROPPED past 32,768 with a bad header every other edge
-    task automatic counters_wrap();
-        int start;
-        int marks [$];
-        for (int p = 0; p < PORTS; p++) begin
-            void'(ahb_write(port_address(p, 4 * COUNTER_BEATS_DROPPED), 32'h0));
-            void'(ahb_write(port_address(p, 4 * COUNTER_HEADERS_DROPPED), 32'h0));
-            void'(ahb_write(port_address(p, 4 * COUNTER_GRANTS_IGNORED), 32'h0));
-        end
-        ahb_wait();
-        start = cycle;
-        watchdog += 3 * COUNTER_SPAN;
-        for (int p = 0; p < PORTS; p++) begin
-            sources[p].load_percent = 100;
-            sources[p].stray_percent = 100;
-        end
-        arbiter.filler_queue = QUEUES + 2;
-        marks = '{2100, 40000, COUNTER_SPAN - 120, COUNTER_SPAN - 60};
-        count_through(start, COUNTER_BEATS_DROPPED, marks);
-        tick(100);
-        for (int p = 0; p < PORTS; p++) begin
-            if (model.ports[p].counters[COUNTER_BEATS_DROPPED].value_now() <= COUNTER_SPAN
-                    || model.ports[p].counters[COUNTER_GRANTS_IGNORED].value_now() <= COUNTER_SPAN)
-                fail(p, "bench error: the counters did not pass their wrap");
-        end
-        read_counters(COUNTER_BEATS_DROPPED);
-        read_counters(COUNTER_GRANTS_IGNORED);
-        ahb_wait();
-        note($sformatf("counters wrapped after %0d edges", cycle - start));
-
-        start = cycle;
-        for (int p = 0; p < PORTS; p++) begin
-            sources[p].stray_percent = 0;
-            sources[p].bad_percent = 100;
-        end
-        marks = '{4300, 40000, COUNTER_SPAN + 400};
-        count_through(start, COUNTER_HEADERS_DROPPED, marks);
-        for (int p = 0; p < PORTS; p++) begin
-            sources[p].load_percent = 0;
-            sources[p].bad_percent = 0;
-        end
-        arbiter.filler_queue = -1;
-        tick(40);
-        for (int p = 0; p < PORTS; p++)
-            if (model.ports[p].counters[COUNTER_HEADERS_DROPPED].value_now() <= COUNTER_SPAN / 2)
-                fail(p, "bench error: HEADERS_DROPPED did not pass 32,768");
-        read_counters(COUNTER_HEADERS_DROPPED);
-        ahb_wait();
-        note($sformatf("HEADERS_DROPPED passed 32,768 after %0d edges", cycle - start));
-        drain();
-    endtask
-
     task automatic run_bad_headers();
         for (int p = 0; p < PORTS; p++) begin
             sources[p].load_percent = 60;
@@ -1267,6 +1196,249 @@
         check_registers(1);
     endtask
 
+    // counters at their 16-bit limit: in each of three segments every port drives one kind of event, and the
+    // kinds turn between segments, so that every port meets every counter
+    function automatic int limit_kind(int port, int segment);
+        return (port + 2 * segment) % 3;
+    endfunction
+
+    // a stray beat and an ignored grant at every edge, a bad header every other edge with a resync entry at
+    // every edge, or a cell every other edge
+    function automatic int limit_counter(int kind, int index);
+        case (kind)
+            0: return index == 0 ? COUNTER_BEATS_DROPPED : COUNTER_GRANTS_IGNORED;
+            1: return index == 0 ? COUNTER_HEADERS_DROPPED : COUNTER_RESYNCS;
+            default: return index == 0 ? COUNTER_CELLS_IN : COUNTER_CELLS_OUT;
+        endcase
+    endfunction
+
+    function automatic void limit_events(int port, int kind, bit on);
+        sources[port].load_percent = on && kind != 2 ? 100 : 0;
+        sources[port].stray_percent = kind == 0 ? 100 : 0;
+        sources[port].bad_percent = kind == 1 ? 100 : 0;
+        sources[port].multicast_percent = 0;
+        sources[port].queue_low = port;
+        sources[port].queue_high = port;
+        arbiter.hold[port] = !on;
+        arbiter.resync_every[port] = on && kind == 1;
+    endfunction
+
+    function automatic bit limit_reached(int segment);
+        int kind;
+        for (int p = 0; p < PORTS; p++) begin
+            kind = limit_kind(p, segment);
+            if (kind == 2 && (sources[p].busy || sources[p].script.size() > 0 || !model.ports[p].idle()))
+                return 0;
+            for (int i = 0; i < 2; i++)
+                if (kind != 2 && model.ports[p].counters[limit_counter(kind, i)].value_now() < COUNTER_MAX + LIMIT_HOLD)
+                    return 0;
+        end
+        return 1;
+    endfunction
+
+    // counters of each port's kind, -1 for any value
+    task automatic read_limits(int segment, longint want_held, longint want_cells, int first = 0);
+        voq_ahb_op op;
+        int kind;
+        for (int p = first; p < PORTS; p++) begin
+            kind = limit_kind(p, segment);
+            for (int i = 0; i < 2; i++) begin
+                op = ahb_read(port_address(p, 4 * limit_counter(kind, i)), 0);
+                op.want_value = kind == 2 ? want_cells : want_held;
+            end
+        end
+        ahb_wait();
+    endtask
+
+    task automatic read_every_port(int word, longint want);
+        voq_ahb_op op;
+        for (int p = 0; p < PORTS; p++) begin
+            op = ahb_read(port_address(p, 4 * word), 0);
+            op.want_value = want;
+        end
+        ahb_wait();
+    endtask
+
+    task automatic read_crc_errors(longint want);
+        voq_ahb_op op;
+        op = ahb_read(16'h0008, 0);
+        op.want_value = want;
+        ahb_wait();
+    endtask
+
+    // the events of one port stopped with its counters held, then both cleared, with an event at the clearing
+    // edge on odd ports
+    task automatic clear_limits(int port, int segment);
+        voq_ahb_op op;
+        int kind;
+        kind = limit_kind(port, segment);
+        if (kind == 2)
+            return;
+        limit_events(port, kind, 0);
+        while (sources[port].busy)
+            tick();
+        tick(20);
+        for (int i = 0; i < 2; i++) begin
+            if (port % 2 == 1) begin
+                clear_meets_event(port, limit_counter(kind, i));
+                arbiter.hold[port] = 1;
+            end else begin
+                void'(ahb_write(port_address(port, 4 * limit_counter(kind, i)), 32'h0, 0));
+                op = ahb_read(port_address(port, 4 * limit_counter(kind, i)), 0);
+                op.want_value = 0;
+                ahb_wait();
+            end
+        end
+    endtask
+
+    // every port runs its kind until its counters have passed 0xffff, or until exactly 0xffff cells have
+    // passed, then one more cell wraps the traffic counters; last, bad grant words at every edge take
+    // GNT_CRC_ERRORS and every RESYNCS to the limit
+    task automatic limit_segment(int segment);
+        int marks [$] = '{2000, 40000, COUNTER_MAX - 200, 2 * COUNTER_MAX - 400};
+        int storm_marks [$] = '{2000, 40000, COUNTER_MAX - 200};
+        int start;
+        watchdog = cycle + 5 * COUNTER_SPAN;
+        for (int p = 0; p < PORTS; p++)
+            limit_events(p, limit_kind(p, segment), 0);
+        drain();
+        for (int p = 0; p < PORTS; p++) begin
+            if (limit_kind(p, segment) == 2) begin
+                void'(ahb_write(port_address(p, 4 * COUNTER_CELLS_IN), 32'h0, 0));
+                void'(ahb_write(port_address(p, 4 * COUNTER_CELLS_OUT), 32'h0, 0));
+            end
+        end
+        ahb_wait();
+        tick(10);
+
+        note($sformatf("counter limits, segment %0d", segment));
+        arbiter.filler_queue = QUEUES + 2;
+        for (int p = 0; p < PORTS; p++) begin
+            limit_events(p, limit_kind(p, segment), 1);
+            if (limit_kind(p, segment) == 2)
+                repeat (COUNTER_MAX)
+                    sources[p].script.push_back(p);
+        end
+        start = cycle;
+        foreach (marks[i]) begin
+            tick(marks[i] - (cycle - start));
+            read_limits(segment, -1, -1);
+        end
+        while (!limit_reached(segment))
+            tick();
+        read_limits(segment, COUNTER_MAX, COUNTER_MAX);
+        for (int p = 0; p < PORTS; p++)
+            if (limit_kind(p, segment) == 2)
+                sources[p].script.push_back(p);
+        while (!limit_reached(segment))
+            tick();
+        read_limits(segment, COUNTER_MAX, 0);
+
+        start = cycle;
+        arbiter.corrupt_every = 1;
+        foreach (storm_marks[i]) begin
+            tick(storm_marks[i] - (cycle - start));
+            read_crc_errors(-1);
+        end
+        tick(COUNTER_MAX + LIMIT_HOLD - (cycle - start));
+        read_crc_errors(COUNTER_MAX);
+        read_every_port(COUNTER_RESYNCS, COUNTER_MAX);
+        arbiter.corrupt_every = 0;
+
+        for (int p = 0; p < PORTS; p++) begin
+            if (limit_kind(p, segment) == 2) begin
+                sources[p].load_percent = 100;
+                arbiter.hold[p] = 0;
+            end
+        end
+        tick(300);
+    endtask
+
+    // ports 0 to 2 (one of each kind) reset under their events: port 0's window answers ERROR until seven edges
+    // after the clearing write and then reads 0, while the other ports and GNT_CRC_ERRORS hold
+    task automatic limits_soft_reset(int segment);
+        voq_ahb_op op;
+        int address_edge;
+        logic [15:0] address;
+        address = port_address(0, 4 * limit_counter(limit_kind(0, segment), 0));
+        note("soft reset of ports 0 to 2 at their limits");
+        void'(ahb_write(16'h0004, 32'h7));
+        void'(ahb_read(address, 1));
+        ahb_wait();
+        tick(30);
+
+        address_edge = cycle + 4;
+        op = ahb_write(16'h0004, 32'h0);
+        op.start_edge = address_edge;
+        op = ahb_read(address, 1);
+        op.start_edge = address_edge + WINDOW_OK_DELAY - 2;
+        op = ahb_read(address, 0);
+        op.start_edge = address_edge + WINDOW_OK_DELAY;
+        op.want_value = 0;
+        ahb_wait();
+        read_limits(segment, COUNTER_MAX, -1, 3);
+        read_crc_errors(COUNTER_MAX);
+    endtask
+
+    // a top read in the first cycle after reset, then port 0's window up to its first OKAY, which reads 0
+    task automatic limits_chip_reset(int segment);
+        voq_ahb_op op;
+        int release_edge;
+        logic [15:0] address;
+        address = port_address(0, 4 * limit_counter(limit_kind(0, segment), 0));
+        note("chip reset at the counter limits");
+        rst_drive = 0;
+        tick(10);
+        rst_drive = 1;
+        release_edge = cycle + 1;
+        op = ahb_read(16'h0008, 0);
+        op.start_edge = release_edge + 1;
+        op.want_value = 0;
+        void'(ahb_read(address, 1));
+        op = ahb_read(address, 0);
+        op.start_edge = release_edge + WINDOW_OK_DELAY;
+        op.want_value = 0;
+        ahb_wait();
+        read_limits(segment, -1, -1);
+    endtask
+
+    // segment 0 ends in a soft reset of ports 0 to 2 and clears elsewhere, GNT_CRC_ERRORS without an event at
+    // the clearing edge; segment 1 clears ports 4 to 7, whose events then resume, and ends in a chip reset under
+    // every port's events with GNT_CRC_ERRORS and the counters of ports 1 and 2 at their limits; segment 2 clears
+    // every counter, GNT_CRC_ERRORS with an event at the clearing edge
+    task automatic counter_limits();
+        int address_edge;
+        int first_cleared;
+        for (int segment = 0; segment < 3; segment++) begin
+            limit_segment(segment);
+            if (segment == 0)
+                limits_soft_reset(segment);
+            first_cleared = segment == 0 ? 3 : segment == 1 ? 4 : 0;
+            for (int p = first_cleared; p < PORTS; p++)
+                clear_limits(p, segment);
+            if (segment == 1) begin
+                for (int p = first_cleared; p < PORTS; p++)
+                    if (limit_kind(p, segment) != 2)
+                        limit_events(p, limit_kind(p, segment), 1);
+                tick(100);
+                limits_chip_reset(segment);
+                wait_ready();
+            end
+            if (segment != 1) begin
+                address_edge = cycle + 4;
+                if (segment == 2)
+                    arbiter.corrupt_edges.push_back(address_edge + 1 - TOP_EVENT_DELAY);
+                write_and_read(16'h0008, 32'h0, address_edge, segment == 2);
+                ahb_wait();
+            end
+        end
+        for (int p = 0; p < PORTS; p++)
+            limit_events(p, 0, 0);
+        line_faults(0, 0);
+        arbiter.filler_queue = -1;
+        drain();
+    endtask
+
     task automatic run_test();
         case (test_name)
             "workload": run_workload();
@@ -1280,6 +1452,10 @@
             "pipeline": run_pipeline();
             "random": run_random();
             "long_queues": run_long_queues();
+            "counter_limits": begin
+                counter_limits();
+                check_registers(0);
+            end
             default: fail(-1, {"unknown test ", test_name});
         endcase
     endtask
diff -ru a/tb/voq_arbiter.sv b/tb/voq_arbiter.sv
--- a/tb/voq_arbiter.sv
+++ b/tb/voq_arbiter.sv
@@ -17,6 +17,8 @@
         int destination_slot [QUEUE_CODES];
         int first_port;
         int corrupt_edges [$];
+        bit corrupt_every;
+        bit resync_every [PORTS];
         int lose_edges [$];
         int lose_clear_port;
         int consecutive_port;
@@ -31,11 +33,13 @@
             lose_clear_port = -1;
             consecutive_port = -1;
             filler_queue = -1;
+            corrupt_every = 0;
             grants_sent = 0;
             resyncs_sent = 0;
             for (int p = 0; p < PORTS; p++) begin
                 hold[p] = 0;
                 taken[p] = 0;
+                resync_every[p] = 0;
                 last_grant[p] = -10;
                 next_queue[p] = 0;
                 for (int q = 0; q < QUEUE_CODES; q++)
@@ -119,6 +123,8 @@
             int port;
             int queue;
             bit again;
+            bit due;
+            bit corrupt;
             entries = '0;
             if (edge_now % 2 == 0)
                 first_port = (first_port + 1) % PORTS;
@@ -126,8 +132,10 @@
                 port = (first_port + i) % PORTS;
                 if (taken[port])
                     continue;
-                if (resync_due[port].size() > 0 && resync_due[port][0] <= edge_now) begin
+                due = resync_due[port].size() > 0 && resync_due[port][0] <= edge_now;
+                if (due)
                     void'(resync_due[port].pop_front());
+                if (due || resync_every[port]) begin
                     entries[7 * port +: 7] = entry(CODE_RESERVED);
                     resyncs_sent++;
                     continue;
@@ -156,9 +164,12 @@
                 end
             end
             word = seal(entries);
+            corrupt = corrupt_every;
             foreach (corrupt_edges[i])
                 if (corrupt_edges[i] == edge_now)
-                    word[63:56] = word[63:56] ^ 8'h5a;
+                    corrupt = 1;
+            if (corrupt)
+                word[63:56] = word[63:56] ^ 8'h5a;
             return word;
         endfunction
     endclass
diff -ru a/tb/voq_bench_pkg.sv b/tb/voq_bench_pkg.sv
--- a/tb/voq_bench_pkg.sv
+++ b/tb/voq_bench_pkg.sv
@@ -49,6 +49,10 @@
     localparam int COUNTER_RESYNCS = 6;
     localparam int COUNTER_WORDS = 7;
     localparam int COUNTER_SPAN = 1 << 16;
+    localparam int COUNTER_MAX = COUNTER_SPAN - 1;
+
+    // events counted past 0xffff before a counter is read at its limit
+    localparam int LIMIT_HOLD = 200;
 
     // cells held in one queue by the long-queue run, well past bit 6 of a queue's length
     localparam int LONG_QUEUE = 200;
@@ -256,6 +260,11 @@
         endfunction
     endclass
 
+    // the error counters hold at 0xffff, the traffic counters wrap
+    function automatic bit counter_saturates(int word);
+        return word >= COUNTER_BEATS_DROPPED && word < COUNTER_WORDS;
+    endfunction
+
     function automatic bit header_bad(logic [63:0] header);
         if (!header[63])
             return header[61:56] >= QUEUES;
diff -ru a/tb/voq_port_model.sv b/tb/voq_port_model.sv
--- a/tb/voq_port_model.sv
+++ b/tb/voq_port_model.sv
@@ -193,7 +193,8 @@
                 reset_edge = edge_now;
                 phase = REQUESTS_RESET;
                 stale_until = edge_now + REQUEST_PATH - 1;
-                clears_due.delete();
+                while (clears_due.size() > 0 && clears_due[clears_due.size() - 1] > stale_until)
+                    void'(clears_due.pop_back());
             end
             if (!low && pin_low) begin
                 release_edge = edge_now;
@@ -362,7 +363,25 @@
             if (edge_now == clear_started + 1)
                 return;
             clear_started = edge_now;
-            clears_due.push_back(edge_now + 1 + REQUEST_PATH);
+            if (!requests_off(edge_now + 1))
+                clears_due.push_back(edge_now + 1 + REQUEST_PATH);
+        endfunction
+
+        // a chip reset empties the top's two request stages, and the clears in them are never sent
+        function void lose_clears(int first, int last);
+            for (int i = 0; i < clears_due.size(); i++) begin
+                if (clears_due[i] >= first && clears_due[i] <= last) begin
+                    clears_due.delete(i);
+                    i--;
+                end
+            end
+        endfunction
+
+        // a clear written at the edge that samples the reset pin low, or later in reset, is never sent
+        function bit requests_off(int edge_now);
+            if (reset_edge < 0 || edge_now < reset_edge)
+                return 0;
+            return release_edge < reset_edge || edge_now < release_edge + LOGIC_RESET_DELAY;
         endfunction
 
         function void resync(int edge_now);
@@ -539,8 +558,10 @@
                     if (edge_now - resync_changed < RESYNC_QUIET)
                         fail(port, $sformatf("bench error: RESYNC_CYCLES changed at edge %0d, too close to the clear",
                                              resync_changed));
-                    phase = REQUESTS_WINDOW;
-                    window_end = edge_now + resync_cycles;
+                    if (phase != REQUESTS_RESET) begin
+                        phase = REQUESTS_WINDOW;
+                        window_end = edge_now + resync_cycles;
+                    end
                 end else begin
                     fail(port, clears_due.size() > 0 ? $sformatf("clear entry, expected at edge %0d", clears_due[0])
                                                       : "clear entry without a resync or reset");
@@ -604,10 +625,18 @@
             if (word == 0)
                 return free_list_built(edge_now + 1) ? 32'h1_0000 | 32'(BUFFERS - held_trace.value_after(edge_now)) : 32'h0;
             if (word < COUNTER_WORDS)
-                return 32'(counters[word].value_after(edge_now)) & 32'hffff;
+                return counter_register(word, counters[word].value_after(edge_now));
             return 32'h0;
         endfunction
 
+        // a counter's trace only counts up from its last clear, so holding the sum at 0xffff is the same as
+        // holding every step
+        function logic [31:0] counter_register(int word, int count);
+            if (counter_saturates(word) && count > COUNTER_MAX)
+                return 32'(COUNTER_MAX);
+            return 32'(count) & 32'hffff;
+        endfunction
+
         // a write to a counter clears it at edge n, and an event counted at n is kept
         function void write(int offset, int edge_now);
             if (offset >> 2 >= COUNTER_CELLS_IN && offset >> 2 < COUNTER_WORDS)
diff -ru a/tb/voq_top_model.sv b/tb/voq_top_model.sv
--- a/tb/voq_top_model.sv
+++ b/tb/voq_top_model.sv
@@ -119,8 +119,11 @@
             end
             top_reset_after[edge_now % HISTORY] = edge_now < TOP_RESET_DELAY + 1
                                                || die_low[(edge_now + HISTORY - sync_delay()) % HISTORY];
-            if (top_reset_after[edge_now % HISTORY])
+            if (top_reset_after[edge_now % HISTORY]) begin
                 reset_registers(edge_now);
+                for (int p = 0; p < PORTS; p++)
+                    ports[p].lose_clears(edge_now + REQUEST_PATH - 2, edge_now + REQUEST_PATH - 1);
+            end
 
             // writes first, so an event at the edge of a clearing write is kept
             for (int i = 0; i < effects.size(); i++) begin
@@ -133,7 +136,8 @@
             while (events.size() > 0 && events[0].edge_due <= edge_now) begin
                 if (!top_in_reset_after(edge_now - 1) && !top_in_reset_after(edge_now)) begin
                     if (events[0].crc_error) begin
-                        crc_errors++;
+                        if (crc_errors != 16'(COUNTER_MAX))
+                            crc_errors++;
                         irq_status[0] = 1;
                     end
                     if (events[0].resync)
