--- a/tb/rmh_ref_model.sv
+++ b/tb/rmh_ref_model.sv
@@ -35,6 +35,18 @@
 
   typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABANDONED} response_t;
 
+  // Release 1.2: a byte or halfword read is answered as a word read of its
+  // register. Writes stay word-only, and a halfword at an odd address is no
+  // legal AHB-Lite transfer.
+  function automatic bit size_allowed(logic [11:0] addr, bit write, logic [2:0] size);
+    case (size)
+      3'd0:    return !write;
+      3'd1:    return !write && !addr[0];
+      3'd2:    return addr[1:0] == 2'd0;
+      default: return 1'b0;
+    endcase
+  endfunction
+
   // ERROR REPORTING
   int unsigned errors = 0;
   int unsigned max_printed = 25;
--- a/tb/rmh_tb.sv
+++ b/tb/rmh_tb.sv
@@ -337,6 +337,73 @@
                      addr, size, result.name()));
   endtask
 
+  // SIZES
+  task automatic read_sized(logic [11:0] addr, logic [2:0] size, output word_t value);
+    ahb.set(0, addr, 1'b0, '0, size);
+    ahb.run(1);
+    value = ahb.response_data[0];
+    if (ahb.response[0] != RESP_OKAY)
+      fail($sformatf("read of %03h size %0d answered %s", addr, size, ahb.response[0].name()));
+  endtask
+
+  // Judges the transfers of the last run by the size rule, and reads that
+  // are allowed against the whole register.
+  task automatic check_sized(int count, word_t expected, string what);
+    for (int i = 0; i < count; i++) begin
+      logic [11:0] addr;
+      logic [2:0]  size;
+      bit          write;
+      addr = ahb.request_addr[i];
+      size = ahb.request_size[i];
+      write = ahb.request_write[i];
+      if (!size_allowed(addr, write, size)) begin
+        if (ahb.response[i] != RESP_ERROR)
+          fail($sformatf("%s: %s of %03h size %0d answered %s, expected ERROR", what,
+                         write ? "write" : "read", addr, size, ahb.response[i].name()));
+      end else if (ahb.response[i] != RESP_OKAY || ahb.response_data[i] !== expected) begin
+        fail($sformatf("%s: read of %03h size %0d answered %s with %08h, expected OKAY with %08h",
+                       what, addr, size, ahb.response[i].name(), ahb.response_data[i], expected));
+      end
+    end
+  endtask
+
+  // Byte, halfword and word reads at every offset of one register, back to back
+  task automatic expect_every_size(logic [11:0] addr, word_t expected, string what);
+    int count;
+    count = 0;
+    for (int size = 0; size < 3; size++)
+      for (int offset = 0; offset < 4; offset++) begin
+        ahb.set(count, addr + 12'(offset), 1'b0, '0, 3'(size));
+        count++;
+      end
+    ahb.run(count);
+    check_sized(count, expected, what);
+  endtask
+
+  // Byte and halfword writes at every offset, then every size above a word
+  task automatic refused_writes(logic [11:0] addr, word_t value, string what);
+    int count;
+    count = 0;
+    for (int size = 0; size < 2; size++)
+      for (int offset = 0; offset < 4; offset++) begin
+        ahb.set(count, addr + 12'(offset), 1'b1, value, 3'(size));
+        count++;
+      end
+    for (int size = 3; size < 8; size++) begin
+      ahb.set(count, addr, 1'b1, value, 3'(size));
+      count++;
+    end
+    ahb.run(count);
+    check_sized(count, '0, what);
+  endtask
+
+  task automatic refused_large_reads(logic [11:0] addr, string what);
+    for (int size = 3; size < 8; size++)
+      ahb.set(size - 3, addr, 1'b0, '0, 3'(size));
+    ahb.run(5);
+    check_sized(5, '0, what);
+  endtask
+
   task automatic set_enable(logic [7:0] value);
     write_reg(ADDR_ENABLE, {24'd0, value});
     fabric_enable = value;
@@ -777,16 +844,17 @@
 
   // AHB REGISTERS
   // A counter read as it counts lies between its value a little before the access and at its end.
-  task automatic check_counter_read(int port, bit sent);
+  task automatic check_counter_read(int port, bit sent, logic [2:0] size = 3'd2,
+                                    logic [1:0] offset = 2'd0);
     word_t value;
     int unsigned low;
     int unsigned high;
     low = sent ? tx_sent_past[COUNT_LAG - 1][port] : rx_good_past[COUNT_LAG - 1][port];
-    read_reg(port_addr(sent ? ADDR_TX_SENT : ADDR_RX_GOOD, port), value);
+    read_sized(port_addr(sent ? ADDR_TX_SENT : ADDR_RX_GOOD, port) + 12'(offset), size, value);
     high = sent ? tx_sent[port] : rx_good[port];
     if (value < low || value > high)
-      fail($sformatf("%s_%0d read %0d while counting from %0d to %0d", sent ? "TX_SENT" : "RX_GOOD",
-                     port, value, low, high));
+      fail($sformatf("%s_%0d read %0d by size %0d while counting from %0d to %0d",
+                     sent ? "TX_SENT" : "RX_GOOD", port, value, size, low, high));
   endtask
 
   task automatic test_ahb();
@@ -841,8 +909,11 @@
     expect_error(ADDR_SEQUENCE, 1'b1);
     expect_error(ADDR_ENABLE, 1'b1, 3'd0);
     expect_error(ADDR_ENABLE, 1'b1, 3'd1);
-    expect_error(ADDR_ENABLE, 1'b0, 3'd1);
+    expect_error(ADDR_ENABLE + 12'h1, 1'b0, 3'd1);
     expect_error(ADDR_ENABLE, 1'b1, 3'd3);
+    expect_error(ADDR_ENABLE, 1'b0, 3'd3);
+    expect_every_size(ADDR_ENABLE, 0, "ENABLE");
+    expect_every_size(port_addr(ADDR_THRESH, 3), THRESH_RESET, "THRESH_3");
     expect_error(ADDR_THRESH + 12'h2, 1'b1);
     expect_error(ADDR_ENABLE + 12'h1, 1'b0);
     expect_reg(ADDR_ENABLE, 0, "ENABLE after refused writes");
@@ -911,6 +982,171 @@
     final_checks();
   endtask
 
+  // NARROW READS
+  task automatic expect_registers(string when);
+    word_t stalls;
+    expect_every_size(ADDR_ENABLE, {24'd0, fabric_enable}, {"ENABLE ", when});
+    expect_every_size(ADDR_STATUS, 32'd1, {"STATUS ", when});
+    for (int port = 0; port < PORTS; port++) begin
+      expect_every_size(port_addr(ADDR_THRESH, port), fabric_thresh[port],
+                        $sformatf("THRESH_%0d %s", port, when));
+      expect_every_size(port_addr(ADDR_RX_GOOD, port), rx_good[port],
+                        $sformatf("RX_GOOD_%0d %s", port, when));
+      expect_every_size(port_addr(ADDR_RX_CRC, port), rx_crc[port],
+                        $sformatf("RX_CRC_%0d %s", port, when));
+      expect_every_size(port_addr(ADDR_RX_LEN, port), rx_len[port],
+                        $sformatf("RX_LEN_%0d %s", port, when));
+      expect_every_size(port_addr(ADDR_TX_SENT, port), tx_sent[port],
+                        $sformatf("TX_SENT_%0d %s", port, when));
+    end
+    read_reg(ADDR_STALLS, stalls);
+    expect_every_size(ADDR_STALLS, stalls, {"STALLS ", when});
+    expect_every_size(ADDR_SEQUENCE, word_t'(highest_seq + 1), {"SEQUENCE ", when});
+  endtask
+
+  // Legal narrow offsets in turn: bytes 0 to 3, then halfwords 0 and 2
+  function automatic logic [11:0] narrow_offset(int step, logic [2:0] size);
+    return size == 3'd0 ? 12'(step % 4) : 12'(2 * (step % 2));
+  endfunction
+
+  task automatic test_narrow();
+    word_t earlier;
+    word_t value;
+    word_t later;
+    logic [2:0] size;
+    logic [11:0] offset;
+    start_up(8'hff);
+
+    // Counters read by byte and halfword as they count
+    for (int port = 0; port < PORTS; port++) begin
+      repeat (1 + port % 3)
+        rx_pending[port].push_back(make_frame(BAD_CRC, random_range(1, MAX_LENGTH)));
+      repeat (1 + port / 3)
+        rx_pending[port].push_back(make_frame(LENGTH_HIGH, 1));
+    end
+    feed(1, MAX_LENGTH);
+    core_cycles(300);
+    for (int step = 0; step < 32; step++) begin
+      size = 3'(step % 2);
+      check_counter_read(random_range(0, 7), step % 4 >= 2, size, 2'(narrow_offset(step / 2, size)));
+    end
+
+    // STALLS while one full egress queue blocks every decision, each narrow
+    // read between two word reads
+    tx_ready_mode[3] = READY_LOW;
+    core_cycles(1500);
+    for (int step = 0; step < 24; step++) begin
+      size = 3'(step % 2);
+      ahb.set(0, ADDR_STALLS, 1'b0, '0);
+      ahb.set(1, ADDR_STALLS + narrow_offset(step / 2, size), 1'b0, '0, size);
+      ahb.set(2, ADDR_STALLS, 1'b0, '0);
+      ahb.run(3);
+      earlier = ahb.response_data[0];
+      value = ahb.response_data[1];
+      later = ahb.response_data[2];
+      if (ahb.response[0] != RESP_OKAY || ahb.response[1] != RESP_OKAY ||
+          ahb.response[2] != RESP_OKAY)
+        fail($sformatf("STALLS reads answered %s %s %s", ahb.response[0].name(),
+                       ahb.response[1].name(), ahb.response[2].name()));
+      else if (later <= earlier)
+        fail($sformatf("STALLS stayed at %0d while blocked", earlier));
+      else if (value < earlier || value > later)
+        fail($sformatf("STALLS read %08h by size %0d between %08h and %08h", value, size, earlier,
+                       later));
+    end
+    tx_ready_mode[3] = READY_HIGH;
+    drain();
+
+    // Every register at every size and offset, with fields in three bytes
+    set_enable(8'h5b);
+    for (int port = 0; port < PORTS; port++)
+      set_thresh(port, 300 + 61 * port, 2 + 5 * port);
+    expect_registers("at rest");
+
+    // Narrow writes and sizes above a word leave no trace in either copy
+    refused_writes(ADDR_ENABLE, ~{24'd0, fabric_enable}, "ENABLE");
+    for (int port = 0; port < PORTS; port++)
+      refused_writes(port_addr(ADDR_THRESH, port), ~fabric_thresh[port], $sformatf("THRESH_%0d", port));
+    refused_writes(ADDR_STATUS, 32'hffff_ffff, "STATUS");
+    refused_writes(port_addr(ADDR_RX_CRC, 5), 32'hffff_ffff, "RX_CRC_5");
+    refused_writes(ADDR_SEQUENCE, 32'hffff_ffff, "SEQUENCE");
+    refused_large_reads(ADDR_ENABLE, "ENABLE");
+    refused_large_reads(ADDR_STATUS, "STATUS");
+    refused_large_reads(port_addr(ADDR_THRESH, 6), "THRESH_6");
+    refused_large_reads(port_addr(ADDR_TX_SENT, 1), "TX_SENT_1");
+    refused_large_reads(ADDR_STALLS, "STALLS");
+    expect_registers("after refused writes");
+
+    // The fabric reloads its copy from the core after a fabric reset alone.
+    pulse_resets(1'b0, 1'b1);
+    expect_registers("after refused writes and a fabric reset");
+
+    // Narrow reads in the first fabric cycle after each reset
+    for (int step = 0; step < 8; step++) begin
+      logic [11:0] addr;
+      size = 3'(step % 2);
+      offset = narrow_offset(step / 2, size);
+      addr = (step < 4 ? ADDR_ENABLE : ADDR_STATUS) + offset;
+      core_cycles(random_range(60, 160));
+      pulse_resets(1'b1, 1'b0);
+      ahb.set(0, addr, 1'b0, '0, size);
+      ahb.run(1, 1'b1);
+      if (step < 4 && ahb.response[0] != RESP_ERROR)
+        fail($sformatf("read of %03h size %0d in the first fabric cycle after the core reset answered %s",
+                       addr, size, ahb.response[0].name()));
+      if (step >= 4 && (ahb.response[0] != RESP_OKAY || ahb.response_data[0][31:2] !== '0 ||
+                        ahb.response_data[0][0] !== 1'b0))
+        fail($sformatf("STATUS read at %03h size %0d in the first fabric cycle after the core reset gave %08h",
+                       addr, size, ahb.response_data[0]));
+      wait_core_ready();
+    end
+    for (int step = 0; step < 8; step++) begin
+      logic [11:0] addr;
+      word_t expected;
+      word_t mask;
+      int port;
+      port = random_range(0, 7);
+      size = 3'(step % 2);
+      offset = narrow_offset(step / 2, size);
+      mask = '1;
+      case (step % 4)
+        0: begin
+          addr = ADDR_STATUS;
+          expected = '0;
+          mask = 32'hffff_fffd;
+        end
+        1: begin
+          addr = port_addr(ADDR_THRESH, port);
+          expected = fabric_thresh[port];
+        end
+        2: begin
+          addr = ADDR_ENABLE;
+          expected = {24'd0, fabric_enable};
+        end
+        default: begin
+          addr = ADDR_SEQUENCE;
+          expected = word_t'(highest_seq + 1);
+        end
+      endcase
+      core_cycles(random_range(60, 160));
+      pulse_resets(1'b0, 1'b1);
+      ahb.set(0, addr + offset, 1'b0, '0, size);
+      ahb.run(1, 1'b1);
+      if (ahb.response[0] != RESP_OKAY || (ahb.response_data[0] & mask) !== expected)
+        fail($sformatf("read of %03h size %0d in the first fabric cycle after the fabric reset answered %s with %08h",
+                       addr + offset, size, ahb.response[0].name(), ahb.response_data[0]));
+    end
+    expect_registers("after the resets");
+
+    for (int port = 0; port < PORTS; port++)
+      set_thresh(port, WORD_THRESHOLD_RESET, DESC_THRESHOLD_RESET);
+    set_enable(8'hff);
+    for (int port = 0; port < PORTS; port++)
+      queue_frames(port, 3, 1, MAX_LENGTH);
+    drain();
+    final_checks();
+  endtask
+
   // RESETS IN MID-TRAFFIC
   // Each reset is placed in a different core cycle of a transfer between the clocks.
   int pcs_reset_count = 0;
@@ -1468,15 +1704,30 @@
   endtask
 
   // RUN SELECTION
+  // A run may name several tests, separated by commas, which follow one another.
   initial begin : main
+    string tests;
     string test;
-    if (!$value$plusargs("test=%s", test))
-      test = "workload";
+    int start;
+    if (!$value$plusargs("test=%s", tests))
+      tests = "workload";
     $timeformat(-9, 3, " ns", 12);
-    clear_all();
     crc_self_test();
-    for (int port = 0; port < PORTS; port++)
-      fabric_thresh[port] = THRESH_RESET;
+    start = 0;
+    for (int position = 0; position <= tests.len(); position++) begin
+      if (position < tests.len() && tests[position] != ",")
+        continue;
+      test = tests.substr(start, position - 1);
+      start = position + 1;
+      clear_all();
+      for (int port = 0; port < PORTS; port++)
+        fabric_thresh[port] = THRESH_RESET;
+      run_test(test);
+    end
+    finish_bench();
+  end
+
+  task automatic run_test(string test);
     case (test)
       "workload":       test_workload();
       "idle":           test_idle();
@@ -1490,9 +1741,9 @@
       "reset_both":     test_resets(1'b1, 1'b1);
       "idle_spells":    test_idle_spells();
       "directed":       test_directed();
+      "narrow":         test_narrow();
       default:          fail($sformatf("no run named %s", test));
     endcase
-    finish_bench();
-  end
+  endtask
 
 endmodule
