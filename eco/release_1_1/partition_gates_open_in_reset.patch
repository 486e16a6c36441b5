Release 1.1: every unit gate of the partition also opens while the
partition's synchronized core reset is low, as the top's seven gates already
do (design review G8, V1).

Reason, the failing run: the sign-off mutants check (signoff run
signoff/rmh_top.toml --only mutants) with
tests/faults/sequencer_gate_held_open.patch applied, whose run with no mutant
on, +test=reset_core +seed=8 +verilator+rand+reset+2 +verilator+seed+8 of
rmh_tb on the RTL as Yosys reads it, fails with BENCH FAIL: 27 errors, the
first "ERROR 834.295 ns: tx5 packet of 2 words with length field 7". The
held-open gate is not the cause: the released RTL fails the same way from 15
of 300 random starts of that run in Verilator (the first,
+verilator+seed+6, with "ERROR 12.705 ns: rx2_ready high while rst_pcs_n is
low"). When a random start leaves u_core_reset.stage2 at 0, the synchronized
reset never falls in simulation, and the partition's registers behind a
closed unit gate keep their random start through the whole reset. Record:
runs/gate_held_open_01.rst.

Apply with patch -p1 at the repository root, after saturating_counters.patch.

--- a/rtl/rmh_egress_framer.sv
+++ b/rtl/rmh_egress_framer.sv
@@ -137,7 +137,9 @@
     end
   end
 
-  assign unit_enable = word_valid | (buffer_count != 3'd0) | crc_slot | tx_valid | ev_sent;
+  // The gate also opens while the synchronized reset is low, so that a
+  // simulation that starts in reset still clears the registers behind it.
+  assign unit_enable = word_valid | (buffer_count != 3'd0) | crc_slot | tx_valid | ev_sent | ~rst_n;
 
   // CHECKS
   a_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/rmh_egress_queue.sv
+++ b/rtl/rmh_egress_queue.sv
@@ -119,7 +119,10 @@
   // One credit returns for each word read.
   assign cr = read_pending;
 
-  assign unit_enable = (in_valid & in_enable) | write_valid | read_enable | read_pending | word_valid;
+  // The unit gate also opens while the synchronized reset is low, so that a
+  // simulation that starts in reset still clears the registers behind it.
+  assign unit_enable = (in_valid & in_enable) | write_valid | read_enable | read_pending | word_valid
+                     | ~rst_n;
 
   // CHECKS
   a_read_write_collision : assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/rmh_ingress_checker.sv
+++ b/rtl/rmh_ingress_checker.sv
@@ -294,8 +294,11 @@
 
   assign ev_good = push;
 
-  // The gate stays open while any word, pulse or ready change is pending.
-  assign unit_enable = in_valid | (skid_count != 2'd0) | ~rx_ready | wr_en | push | ev_crc | ev_len;
+  // The gate stays open while any word, pulse or ready change is pending. It
+  // also opens while the synchronized reset is low, so that a simulation that
+  // starts in reset still clears the registers behind it.
+  assign unit_enable = in_valid | (skid_count != 2'd0) | ~rx_ready | wr_en | push | ev_crc | ev_len
+                     | ~rst_n;
 
   // CHECKS
   a_skid_overflow : assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/rmh_ingress_queue.sv
+++ b/rtl/rmh_ingress_queue.sv
@@ -187,9 +187,11 @@
   end
 
   // The gate stays open while a header is ready or shown, so a grant needs no
-  // path to the gate enable.
+  // path to the gate enable. It also opens while the synchronized reset is
+  // low, so that a simulation that starts in reset still clears the registers
+  // behind it.
   assign unit_enable = wr_en | push | head_ready | hd_valid | stream_pop | read_enable | read_pending
-                     | read_valid;
+                     | read_valid | ~rst_n;
 
   // COMMITTED WORDS
   always_ff @(posedge clk_unit or negedge rst_n) begin
