`timescale 1ns/1ps

module xcheck_tb;

    localparam int RESET_EDGES = 20;
    localparam int RUN_EDGES = 420;

    // every control output is from a register that the chip reset has set by edge R0 + 9
    localparam int CHECK_FROM = 10;

    logic clk;
    logic rst_n;
    logic [7:0] line_valid;
    logic [7:0] line_sop;
    logic [2047:0] line_data;
    logic [7:0] line_ready;
    logic [7:0] fab_valid;
    logic [7:0] fab_sop;
    logic [2047:0] fab_data;
    logic [63:0] req_word;
    logic [63:0] gnt_word;
    logic ahb_hsel;
    logic [15:0] ahb_haddr;
    logic [1:0] ahb_htrans;
    logic ahb_hwrite;
    logic [2:0] ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic ahb_hreadyout;
    logic ahb_hresp;
    logic [31:0] ahb_hrdata;
    logic ahb_irq;
    logic [97:0] scan_out;

    hihi_voq dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .line_valid    (line_valid),
        .line_sop      (line_sop),
        .line_data     (line_data),
        .line_ready    (line_ready),
        .fab_valid     (fab_valid),
        .fab_sop       (fab_sop),
        .fab_data      (fab_data),
        .req_word      (req_word),
        .gnt_word      (gnt_word),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_irq       (ahb_irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (98'h0),
        .scan_out      (scan_out)
    );

    function automatic logic [63:0] seal(logic [55:0] entries);
        logic [7:0] crc;
        logic feedback;
        crc = 8'hff;
        for (int i = 55; i >= 0; i--) begin
            feedback = crc[7] ^ entries[i];
            crc = {crc[6:0], 1'b0};
            if (feedback)
                crc = crc ^ 8'h07;
        end
        return {crc, entries};
    endfunction

    initial begin
        clk = 0;
        forever #0.5555 clk = !clk;
    end

    // requests come back as grants 16 edges later, at most one per port every other word
    logic [55:0] requests [0:15];
    logic [7:0] granted_last;
    logic [55:0] grants;
    logic [255:0] beat;
    int edge_count;
    int failures;
    int beats;

    task automatic check_outputs();
        if (^{line_ready, fab_valid, fab_sop, req_word, ahb_hreadyout, ahb_hresp, ahb_irq, scan_out} === 1'bx) begin
            failures++;
            if (failures <= 20)
                $display("XCHECK FAIL edge %0d: line_ready %b fab_valid %b fab_sop %b req_word %h hreadyout %b hresp %b irq %b scan_out %h",
                         edge_count, line_ready, fab_valid, fab_sop, req_word, ahb_hreadyout, ahb_hresp, ahb_irq, scan_out);
        end
    endtask

    initial begin
        rst_n = 0;
        line_valid = '0;
        line_sop = '0;
        line_data = '0;
        gnt_word = seal('0);
        ahb_hsel = 0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        granted_last = '0;
        failures = 0;
        beats = 0;
        for (int i = 0; i < 16; i++)
            requests[i] = '0;

        // edge n is the n-th edge that samples rst_n low, counted from 1
        for (edge_count = 1; edge_count <= RESET_EDGES + RUN_EDGES; edge_count++) begin
            @(negedge clk);
            if (edge_count >= CHECK_FROM)
                check_outputs();
            beats += $countones(fab_valid);
            rst_n = edge_count > RESET_EDGES;

            // grants
            for (int i = 15; i > 0; i--)
                requests[i] = requests[i - 1];
            requests[0] = rst_n ? req_word[55:0] : '0;
            grants = '0;
            for (int p = 0; p < 8; p++) begin
                if (requests[15][7 * p + 6] && requests[15][7 * p +: 6] != 6'd63 && !granted_last[p])
                    grants[7 * p +: 7] = requests[15][7 * p +: 7];
                granted_last[p] = grants[7 * p + 6];
            end
            gnt_word = seal(grants);

            // one cell on every port to the port's own queue, whenever the line is ready
            for (int p = 0; p < 8; p++) begin
                beat = {8{32'(edge_count * 8 + p)}};
                beat[63:56] = 8'(p);
                beat[63] = 0;
                line_valid[p] = edge_count > RESET_EDGES + 150;
                line_sop[p] = edge_count % 2 == 0;
                line_data[256 * p +: 256] = beat;
            end

            // a register read of the top and of a port now and then
            ahb_hsel = rst_n && edge_count % 16 == 0;
            ahb_htrans = ahb_hsel ? 2'b10 : 2'b00;
            ahb_haddr = edge_count % 32 == 0 ? 16'h1000 : 16'h0008;
        end
        if (failures == 0)
            $display("XCHECK PASS: no control output unknown after edges %0d to %0d, %0d fabric beats",
                     CHECK_FROM, RESET_EDGES + RUN_EDGES, beats);
        else
            $display("XCHECK FAIL: %0d edges with an unknown control output", failures);
        $finish;
    end

endmodule
