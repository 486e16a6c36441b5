--- a/rtl/rmh_ahb_slave.sv
+++ b/rtl/rmh_ahb_slave.sv
@@ -63,6 +63,7 @@
   // DECODE
   logic [6:0] index;
   logic       aligned;
+  logic       narrow_read;
   logic       in_map;
   logic       is_status;
   logic       is_writable;
@@ -70,7 +71,11 @@
   logic       bad;
 
   assign index       = held_addr[8:2];
-  assign aligned     = held_size == 3'd2 && held_addr[1:0] == 2'd0;
+  // Byte and halfword reads return the whole register, so that a driver's
+  // bit-field loads work. Writes stay word-only, and a halfword at an odd
+  // address is not a legal AHB-Lite transfer.
+  assign narrow_read = !held_write && (held_size == 3'd0 || (held_size == 3'd1 && !held_addr[0]));
+  assign aligned     = (held_size == 3'd2 && held_addr[1:0] == 2'd0) || narrow_read;
   assign in_map      = held_addr[11:9] == 3'd0;
   assign is_status   = in_map && index == 7'd1;
   assign is_writable = in_map && (index == 7'd0 || index[6:3] == 4'b0001);
