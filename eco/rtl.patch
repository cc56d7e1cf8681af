diff -ru a/rtl/voq_port_csr.sv b/rtl/voq_port_csr.sv
--- a/rtl/voq_port_csr.sv
+++ b/rtl/voq_port_csr.sv
@@ -22,6 +22,9 @@
 
     localparam int COUNTERS = 6;
 
+    // the error counters (offsets 3 to 6) hold at 0xFFFF, the traffic counters (1 and 2) wrap
+    localparam logic [COUNTERS-1:0] SATURATES = 6'b111100;
+
     // counters sit at word offsets 1 to 6 and queue lengths at 0x40 + q
     localparam logic [9:0] STATUS_OFFSET = 10'h000;
     localparam logic [3:0] LENGTH_BLOCK  = 4'h1;
@@ -55,7 +58,7 @@
                 count[i] <= 16'd0;
             else if (clear[i])
                 count[i] <= 16'(events[i]);
-            else
+            else if (!(SATURATES[i] && count[i] == 16'hffff))
                 count[i] <= count[i] + 16'(events[i]);
         end
     end
diff -ru a/rtl/voq_top_regs.sv b/rtl/voq_top_regs.sv
--- a/rtl/voq_top_regs.sv
+++ b/rtl/voq_top_regs.sv
@@ -59,14 +59,18 @@
     end
 
     // crc error count and interrupt
-    // an error at the edge of a clearing write is kept, so the count restarts at 1
+    // an error at the edge of a clearing write is kept, so the count restarts at 1, and the
+    // count holds at 0xFFFF
     always_ff @(posedge clk) begin
         if (!chip_rst_n) begin
             crc_errors <= 16'd0;
             irq_status <= 2'b00;
             irq <= 1'b0;
         end else begin
-            crc_errors <= ((write_enable && crc_errors_select) ? 16'd0 : crc_errors) + {15'd0, crc_error};
+            if (write_enable && crc_errors_select)
+                crc_errors <= {15'd0, crc_error};
+            else if (crc_errors != 16'hffff)
+                crc_errors <= crc_errors + {15'd0, crc_error};
             irq_status <= (irq_status & ~({2{write_enable && status_select}} & write_data[1:0])) | {resync_seen, crc_error};
             irq <= |(irq_status & irq_enable);
         end
