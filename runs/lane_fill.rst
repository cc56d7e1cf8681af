Lane fill against the arbiter's round trip
==========================================

The request FIFO's reach, as the Hihi-VOQ specification (section "Request
loop") and the request protocol specification (section "Requests") give it
since 2e63f32, was measured with a copy of the testbench outside the
repository, built from the RTL and testbench of commit 2e63f32 with the flags
of ``make bench``. The RTL is the frozen one. Release 1.2's patch changes only
the error counters, so the request logic is the same in both releases.

The copy adds two things to ``tb/hihi_voq_tb.sv`` and nothing to the design:

- a test ``lane_fill`` that sets the arbiter model's ``round_trip``, feeds
  port 0 at full line rate with unicast cells to queue 5, waits 400 edges and
  counts the fabric beats of port 0 over the next 4,000. It also records the
  edge that first writes ``req_valid`` in ``u_port0`` and the first edge that
  samples ``gnt_valid`` there, which give the request loop R.
- a plusarg ``+arbiter_trip=N`` that sets the model's ``round_trip`` for the
  committed runs.

The test as run::

    task automatic run_lane_fill();
        int trip;
        int beats;
        if (!$value$plusargs("trip=%d", trip))
            trip = 16;
        arbiter.round_trip = trip;
        probe_on = 1;
        sources[0].load_percent = 100;
        sources[0].multicast_percent = 0;
        sources[0].queue_low = 5;
        sources[0].queue_high = 5;
        sources[0].leaves_kind = LEAVES_ONE;
        tick(400);
        beats = 0;
        for (int i = 0; i < 4000; i++) begin
            tick();
            if (fab_valid[0])
                beats++;
        end
        $display("LANE trip=%0d beats=%0d of 4000 request written at %0d grant sampled at %0d R=%0d",
                 trip, beats, first_req, first_gnt, first_gnt - first_req);
        $finish;
    endtask

Results
-------

The model's ``round_trip`` is the one that the testbench sets; the round
trip in the specification's terms is R - 4.

================= ===== ========================= ==========================
model round_trip  R     round trip (spec terms)   fabric beats of 4,000
================= ===== ========================= ==========================
15                20    16                        4,000 (100%)
16 (committed)    21    17                        4,000 (100%)
24                29    25                        4,000 (100%)
25                30    26                        3,878 (97%)
26                31    27                        3,764 (94%)
================= ===== ========================= ==========================

One backlogged queue keeps its lane full up to R = 29, a round trip of 25
cycles, and the corrected sentences of both specifications give that figure.
The sentences they replace promised five slots of margin, a round trip of 26
cycles, where the lane is 3% short.

The committed arbiter model runs at R = 21, one cycle over the least round
trip of 16 that the specification allows, while the verification
specification called it the round trip of 16. That document now gives the
model's round trip as 17 cycles and lists grants at 16 among what the
committed runs do not test. The twelve runs of ``make bench`` were run once
in the copy with ``+arbiter_trip=15`` (R = 20), and every one ended BENCH
PASS. That run is not part of ``make`` or CI.
