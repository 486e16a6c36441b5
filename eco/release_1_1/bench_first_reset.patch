--- a/tb/rmh_tb.sv
+++ b/tb/rmh_tb.sv
@@ -370,14 +370,24 @@
   endtask
 
   // RESETS
+  // The first reset opens every clock gate (scan_en) for its first edges, so
+  // that every flop is cleared on a clock edge in reset. From a random start
+  // whose synchronized reset is already low it never falls, and a simulator
+  // that resets on the falling edge would leave the flops behind a closed
+  // gate as they started.
   task automatic start_up(logic [7:0] enables);
     realtime reset_time;
     #(drive_delay_ns);
+    scan_en = 1'b1;
     rst_core_n = 1'b0;
     rst_fabric_n = 1'b0;
     reset_time = $realtime;
     core_cycles(2);
     checks_armed = 1'b1;
+    repeat (2)
+      @(posedge clk_fabric);
+    #(drive_delay_ns);
+    scan_en = 1'b0;
     #(reset_time + RESET_NS - $realtime);
     leave_clock_edges();
     rst_core_n = 1'b1;
