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
--- a/tb/rmh_ref_model.sv
+++ b/tb/rmh_ref_model.sv
@@ -209,8 +209,14 @@
   int unsigned rx_len[PORTS];
   int unsigned tx_sent[PORTS];
 
+  // Release 1.1: the CRC and length error counters stop at all ones. The
+  // good and sent counters wrap, as the int unsigned that holds them does.
+  function automatic int unsigned saturating_step(int unsigned count);
+    return count == 32'hffff_ffff ? count : count + 1;
+  endfunction
+
   function automatic void length_error(int port, bit last);
-    rx_len[port]++;
+    rx_len[port] = saturating_step(rx_len[port]);
     in_index[port] = 0;
     in_discard[port] = !last;
   endfunction
@@ -248,7 +254,7 @@
     end
     in_index[port] = 0;
     if (word != crc32(in_words[port], length + 2)) begin
-      rx_crc[port]++;
+      rx_crc[port] = saturating_step(rx_crc[port]);
       return;
     end
     rx_good[port]++;
