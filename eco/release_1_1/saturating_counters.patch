--- a/rtl/rmh_statistics.sv
+++ b/rtl/rmh_statistics.sv
@@ -43,13 +43,19 @@
   );
 
   // COUNTERS
+  // The CRC and length error counters stop at all ones, so that a link with
+  // many errors never reads as one with few. The others wrap, because
+  // software takes their differences.
+  localparam logic [31:0] SATURATING = 32'h00ff_ff00;
+
   always_ff @(posedge clk_count or negedge rst_n) begin
     if (!rst_n) begin
       event_count <= '0;
       stall_count <= '0;
     end else begin
       for (int counter = 0; counter < 32; counter++)
-        if (event_q[counter]) event_count[counter] <= event_count[counter] + 32'd1;
+        if (event_q[counter] && !(SATURATING[counter] && &event_count[counter]))
+          event_count[counter] <= event_count[counter] + 32'd1;
       if (stall_q) stall_count <= stall_count + 32'd1;
     end
   end
