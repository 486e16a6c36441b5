// Release 1.1 counter bench, which deposits the statistics counters near their top counts.
module rmh_counter_tb;

  import rmh_ref_model::*;

  localparam real RESET_NS = 100.0;       // the specification's minimum reset length

  // Counters of u_statistics.event_count, eight ports a group
  localparam int GROUPS = 4;
  localparam int GROUP_GOOD = 0;
  localparam int GROUP_CRC = 1;
  localparam int GROUP_LEN = 2;
  localparam int GROUP_SENT = 3;
  localparam string GROUP_NAME [GROUPS] = '{"RX_GOOD", "RX_CRC", "RX_LEN", "TX_SENT"};
  localparam logic [11:0] GROUP_ADDR [GROUPS] = '{ADDR_RX_GOOD, ADDR_RX_CRC, ADDR_RX_LEN, ADDR_TX_SENT};
  localparam word_t TOP = 32'hffff_ffff;

  // CLOCKS
  real    core_period_ns = 8.47;
  real    fabric_period_ns = 20.0;
  real    watchdog_us = 400.0;
  logic   clk_core = 1'b0;
  logic   clk_fabric = 1'b0;
  longint core_cycle = 0;

  // RESETS AND TEST PINS
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        rst_pcs_n;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [34:0] scan_in = '0;
  logic [34:0] scan_out;

  // PCS LINKS
  logic        rx_valid [PORTS];
  logic [31:0] rx_data  [PORTS];
  logic        rx_last  [PORTS];
  logic        rx_ready [PORTS];
  logic        rx_pause [PORTS];
  logic        tx_valid [PORTS];
  logic [31:0] tx_data  [PORTS];
  logic        tx_last  [PORTS];
  logic        tx_ready [PORTS];

  // AHB-LITE
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // DESIGN
  rmh_top dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (rst_core_n),
    .rst_fabric_n    (rst_fabric_n),
    .rst_pcs_n       (rst_pcs_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rx0_valid       (rx_valid[0]),
    .rx0_data        (rx_data[0]),
    .rx0_last        (rx_last[0]),
    .rx0_ready       (rx_ready[0]),
    .rx0_pause       (rx_pause[0]),
    .tx0_valid       (tx_valid[0]),
    .tx0_data        (tx_data[0]),
    .tx0_last        (tx_last[0]),
    .tx0_ready       (tx_ready[0]),
    .rx1_valid       (rx_valid[1]),
    .rx1_data        (rx_data[1]),
    .rx1_last        (rx_last[1]),
    .rx1_ready       (rx_ready[1]),
    .rx1_pause       (rx_pause[1]),
    .tx1_valid       (tx_valid[1]),
    .tx1_data        (tx_data[1]),
    .tx1_last        (tx_last[1]),
    .tx1_ready       (tx_ready[1]),
    .rx2_valid       (rx_valid[2]),
    .rx2_data        (rx_data[2]),
    .rx2_last        (rx_last[2]),
    .rx2_ready       (rx_ready[2]),
    .rx2_pause       (rx_pause[2]),
    .tx2_valid       (tx_valid[2]),
    .tx2_data        (tx_data[2]),
    .tx2_last        (tx_last[2]),
    .tx2_ready       (tx_ready[2]),
    .rx3_valid       (rx_valid[3]),
    .rx3_data        (rx_data[3]),
    .rx3_last        (rx_last[3]),
    .rx3_ready       (rx_ready[3]),
    .rx3_pause       (rx_pause[3]),
    .tx3_valid       (tx_valid[3]),
    .tx3_data        (tx_data[3]),
    .tx3_last        (tx_last[3]),
    .tx3_ready       (tx_ready[3]),
    .rx4_valid       (rx_valid[4]),
    .rx4_data        (rx_data[4]),
    .rx4_last        (rx_last[4]),
    .rx4_ready       (rx_ready[4]),
    .rx4_pause       (rx_pause[4]),
    .tx4_valid       (tx_valid[4]),
    .tx4_data        (tx_data[4]),
    .tx4_last        (tx_last[4]),
    .tx4_ready       (tx_ready[4]),
    .rx5_valid       (rx_valid[5]),
    .rx5_data        (rx_data[5]),
    .rx5_last        (rx_last[5]),
    .rx5_ready       (rx_ready[5]),
    .rx5_pause       (rx_pause[5]),
    .tx5_valid       (tx_valid[5]),
    .tx5_data        (tx_data[5]),
    .tx5_last        (tx_last[5]),
    .tx5_ready       (tx_ready[5]),
    .rx6_valid       (rx_valid[6]),
    .rx6_data        (rx_data[6]),
    .rx6_last        (rx_last[6]),
    .rx6_ready       (rx_ready[6]),
    .rx6_pause       (rx_pause[6]),
    .tx6_valid       (tx_valid[6]),
    .tx6_data        (tx_data[6]),
    .tx6_last        (tx_last[6]),
    .tx6_ready       (tx_ready[6]),
    .rx7_valid       (rx_valid[7]),
    .rx7_data        (rx_data[7]),
    .rx7_last        (rx_last[7]),
    .rx7_ready       (rx_ready[7]),
    .rx7_pause       (rx_pause[7]),
    .tx7_valid       (tx_valid[7]),
    .tx7_data        (tx_data[7]),
    .tx7_last        (tx_last[7]),
    .tx7_ready       (tx_ready[7]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  // PCS MODELS AND BUS MASTER
  for (genvar port = 0; port < PORTS; port++) begin : link
    rmh_pcs_source #(.PORT(port)) u_source (
      .clk       (clk_core),
      .rst_pcs_n (rst_pcs_n),
      .valid     (rx_valid[port]),
      .data      (rx_data[port]),
      .last      (rx_last[port]),
      .ready     (rx_ready[port]),
      .pause     (rx_pause[port])
    );

    rmh_pcs_sink #(.PORT(port)) u_sink (
      .clk       (clk_core),
      .rst_pcs_n (rst_pcs_n),
      .valid     (tx_valid[port]),
      .data      (tx_data[port]),
      .last      (tx_last[port]),
      .ready     (tx_ready[port])
    );
  end

  rmh_ahb_master ahb (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // CLOCK GENERATION
  initial begin
    real fabric_phase_ns;
    int unsigned seed;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.47;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(seed);
    fabric_phase_ns = real'(random_range(0, 1999)) / 100.0;
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(fabric_phase_ns);
        forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
      end
    join_none
  end

  realtime core_edge_time = 0.0;
  realtime fabric_edge_time = 0.0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  always @(posedge clk_fabric)
    fabric_edge_time = $realtime;

  // Moves a reset edge or a deposit off any clock edge.
  task automatic leave_clock_edges();
    realtime now;
    now = $realtime;
    while (now - core_edge_time < 0.05 || core_edge_time + core_period_ns - now < 0.05 ||
           now - fabric_edge_time < 0.05 || fabric_edge_time + fabric_period_ns - now < 0.05) begin
      #0.1;
      now = $realtime;
    end
  endtask

  // WATCHDOG AND VERDICT
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    finish_bench();
  end

  function automatic void finish_bench();
    if (errors == 0)
      $display("COUNTERS PASS");
    else
      $display("COUNTERS FAIL: %0d errors", errors);
    $finish;
  endfunction

  // EVENTS AT THE COUNTERS
  // The registered events that u_statistics counts, taken in mid-cycle, so
  // that an event at a saturated counter is known to have reached it.
  int unsigned events_seen [GROUPS * PORTS];
  int unsigned stalls_seen = 0;

  always @(negedge clk_core)
    if (rst_core_n === 1'b1) begin
      for (int counter = 0; counter < GROUPS * PORTS; counter++)
        if (dut.u_statistics.event_q[counter] === 1'b1)
          events_seen[counter]++;
      if (dut.u_statistics.stall_q === 1'b1)
        stalls_seen++;
    end

  function automatic int counter_index(int group, int port);
    return PORTS * group + port;
  endfunction

  // DEPOSITS
  // A counter is set by forcing the whole counter vector of u_statistics to
  // its present value with that counter changed, and releasing it at once: a
  // released variable keeps the forced value until its next assignment, which
  // is the next event. Deposits are made only while the hub is quiet and away
  // from clock edges, and the reference model's count takes the same value.
  logic [31:0][31:0] deposit_counts;
  word_t             deposit_stalls_value;

  task automatic deposit(int group, int port, word_t value);
    leave_clock_edges();
    if (dut.u_statistics.event_q !== '0)
      fail($sformatf("deposit into %s_%0d with an event on its way", GROUP_NAME[group], port));
    deposit_counts = dut.u_statistics.event_count;
    deposit_counts[counter_index(group, port)] = value;
    force dut.u_statistics.event_count = deposit_counts;
    #0.01;
    release dut.u_statistics.event_count;
    if (dut.u_statistics.event_count[counter_index(group, port)] !== value)
      fail($sformatf("deposit of %08h into %s_%0d did not hold", value, GROUP_NAME[group], port));
    case (group)
      GROUP_GOOD: rx_good[port] = value;
      GROUP_CRC:  rx_crc[port] = value;
      GROUP_LEN:  rx_len[port] = value;
      default:    tx_sent[port] = value;
    endcase
  endtask

  task automatic deposit_stalls(word_t value);
    leave_clock_edges();
    if (dut.u_statistics.stall_q !== 1'b0)
      fail("deposit into STALLS during a stall");
    deposit_stalls_value = value;
    force dut.u_statistics.stall_count = deposit_stalls_value;
    #0.01;
    release dut.u_statistics.stall_count;
    if (dut.u_statistics.stall_count !== value)
      fail($sformatf("deposit of %08h into STALLS did not hold", value));
  endtask

  // REGISTER ACCESS
  task automatic read_reg(logic [11:0] addr, output word_t value);
    response_t result;
    ahb.access(addr, 1'b0, '0, result, value);
    if (result != RESP_OKAY)
      fail($sformatf("read of %03h answered %s", addr, result.name()));
  endtask

  task automatic write_reg(logic [11:0] addr, word_t value);
    response_t result;
    word_t read_data;
    ahb.access(addr, 1'b1, value, result, read_data);
    if (result != RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered %s", value, addr, result.name()));
  endtask

  task automatic expect_counter(int group, int port, word_t expected, string when);
    word_t value;
    read_reg(port_addr(GROUP_ADDR[group], port), value);
    if (value !== expected)
      fail($sformatf("%s_%0d reads %08h %s, expected %08h", GROUP_NAME[group], port, value, when,
                     expected));
  endtask

  task automatic wait_core_ready();
    word_t status;
    response_t result;
    repeat (400) begin
      ahb.access(ADDR_STATUS, 1'b0, '0, result, status);
      if (result == RESP_OKAY && status[0] === 1'b1)
        return;
    end
    fail("STATUS never showed the core ready");
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic set_enable(logic [7:0] value);
    write_reg(ADDR_ENABLE, {24'd0, value});
    enable_written(value);
  endtask

  // RESETS
  task automatic start_up();
    realtime reset_time;
    #(drive_delay_ns);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    reset_time = $realtime;
    core_cycles(2);
    checks_armed = 1'b1;
    #(reset_time + RESET_NS - $realtime);
    leave_clock_edges();
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    wait_core_ready();
    set_enable(8'hff);
  endtask

  task automatic core_reset();
    leave_clock_edges();
    rst_core_n = 1'b0;
    start_epoch(8'hff);
    #(RESET_NS);
    leave_clock_edges();
    rst_core_n = 1'b1;
    wait_core_ready();
  endtask

  // TRAFFIC
  // Waits until every source has sent its frames, and then until the sinks
  // have been quiet for a while after both that and their last word, so
  // that every event has been counted.
  task automatic drain(int quiet = 100);
    bit waiting;
    longint sources_done;
    waiting = 1'b1;
    while (waiting) begin
      core_cycles(16);
      waiting = 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (rx_busy[port] || rx_pending[port].size() != 0)
          waiting = 1'b1;
    end
    sources_done = core_cycle;
    while (core_cycle - sources_done < longint'(quiet) || core_cycle - tx_last_activity < longint'(quiet))
      core_cycles(16);
  endtask

  // One frame of each kind of error on every port
  task automatic bad_frames(int count);
    repeat (count)
      for (int port = 0; port < PORTS; port++) begin
        rx_pending[port].push_back(make_frame(BAD_CRC, random_range(1, MAX_LENGTH)));
        rx_pending[port].push_back(make_frame(LENGTH_ZERO, 1));
      end
  endtask

  task automatic expect_events(int group, int port, int unsigned earlier, int unsigned count,
                               string when);
    int unsigned seen;
    seen = events_seen[counter_index(group, port)] - earlier;
    if (seen != count)
      fail($sformatf("%s_%0d saw %0d events %s, expected %0d", GROUP_NAME[group], port, seen, when,
                     count));
  endtask

  // ERROR COUNTERS
  // From one below the top to the top on an event, then held there by more
  // events, read over AHB-Lite at each step.
  task automatic check_error_counters();
    int unsigned earlier [GROUPS * PORTS];
    for (int port = 0; port < PORTS; port++) begin
      deposit(GROUP_CRC, port, TOP - 1);
      deposit(GROUP_LEN, port, TOP - 1);
    end
    for (int port = 0; port < PORTS; port++) begin
      expect_counter(GROUP_CRC, port, TOP - 1, "after the deposit");
      expect_counter(GROUP_LEN, port, TOP - 1, "after the deposit");
    end

    earlier = events_seen;
    bad_frames(1);
    drain();
    for (int port = 0; port < PORTS; port++)
      for (int group = GROUP_CRC; group <= GROUP_LEN; group++) begin
        expect_events(group, port, earlier[counter_index(group, port)], 1, "from fffffffe");
        expect_counter(group, port, TOP, "one event after fffffffe");
      end

    earlier = events_seen;
    bad_frames(2);
    drain();
    for (int port = 0; port < PORTS; port++)
      for (int group = GROUP_CRC; group <= GROUP_LEN; group++) begin
        expect_events(group, port, earlier[counter_index(group, port)], 2, "at ffffffff");
        expect_counter(group, port, TOP, "two events after reaching ffffffff");
      end
  endtask

  // GOOD AND SENT COUNTERS
  // One good packet from each port in turn, with its RX_GOOD and every
  // TX_SENT at the top: each wraps to 0.
  task automatic check_wrapping_counters();
    for (int source = 0; source < PORTS; source++) begin
      int unsigned earlier [GROUPS * PORTS];
      deposit(GROUP_GOOD, source, TOP);
      for (int port = 0; port < PORTS; port++)
        deposit(GROUP_SENT, port, TOP);
      earlier = events_seen;
      rx_pending[source].push_back(good_frame(random_range(1, MAX_LENGTH)));
      drain();
      expect_events(GROUP_GOOD, source, earlier[counter_index(GROUP_GOOD, source)], 1, "from ffffffff");
      expect_counter(GROUP_GOOD, source, 0, "one event after ffffffff");
      for (int port = 0; port < PORTS; port++) begin
        expect_events(GROUP_SENT, port, earlier[counter_index(GROUP_SENT, port)], 1, "from ffffffff");
        expect_counter(GROUP_SENT, port, 0, "one event after ffffffff");
      end
    end
  endtask

  // STALLS
  // At the top before a congestion: it reads one less than the stalled
  // cycles counted at the counter, that is, it wrapped at the first.
  task automatic check_stalls();
    int unsigned first;
    word_t value;
    word_t expected;
    deposit_stalls(TOP);
    read_reg(ADDR_STALLS, value);
    if (value !== TOP)
      fail($sformatf("STALLS reads %08h after the deposit, expected ffffffff", value));
    first = stalls_seen;
    // tx3 takes nothing, so its egress queue fills and every decision waits.
    tx_ready_mode[3] = READY_LOW;
    for (int port = 0; port < PORTS; port += 2)
      queue_frames(port, 12, MAX_LENGTH, MAX_LENGTH);
    repeat (400) begin
      if (stalls_seen - first >= 200)
        break;
      core_cycles(20);
    end
    tx_ready_mode[3] = READY_HIGH;
    drain();
    if (stalls_seen - first < 200)
      fail($sformatf("only %0d stalled cycles with tx3 held", stalls_seen - first));
    expected = TOP + word_t'(stalls_seen - first);
    read_reg(ADDR_STALLS, value);
    $display("STALLS reads %08h after %0d stalled cycles from ffffffff", value, stalls_seen - first);
    if (value !== expected)
      fail($sformatf("STALLS reads %08h after %0d stalled cycles from ffffffff, expected %08h", value,
                     stalls_seen - first, expected));
  endtask

  task automatic queue_frames(int port, int count, int min_length, int max_length);
    repeat (count)
      rx_pending[port].push_back(good_frame(random_range(min_length, max_length)));
  endtask

  // CORE RESET
  // Saturated error counters and counters near the top are all cleared.
  task automatic check_core_reset();
    word_t value;
    for (int port = 0; port < PORTS; port++) begin
      expect_counter(GROUP_CRC, port, TOP, "before the core reset");
      expect_counter(GROUP_LEN, port, TOP, "before the core reset");
      deposit(GROUP_GOOD, port, TOP - word_t'(port));
      deposit(GROUP_SENT, port, TOP - 8 - word_t'(port));
    end
    deposit_stalls(TOP);
    core_reset();
    for (int port = 0; port < PORTS; port++)
      for (int group = 0; group < GROUPS; group++)
        expect_counter(group, port, 0, "after the core reset");
    read_reg(ADDR_STALLS, value);
    if (value !== '0)
      fail($sformatf("STALLS reads %08h after the core reset, expected 00000000", value));

    // Counting starts again from 0.
    bad_frames(1);
    for (int port = 0; port < PORTS; port++)
      queue_frames(port, 1, 1, MAX_LENGTH);
    drain();
    for (int port = 0; port < PORTS; port++) begin
      expect_counter(GROUP_CRC, port, 1, "one event after the core reset");
      expect_counter(GROUP_LEN, port, 1, "one event after the core reset");
      expect_counter(GROUP_GOOD, port, 1, "one event after the core reset");
      expect_counter(GROUP_SENT, port, 8, "eight events after the core reset");
    end
  endtask

  // Every counter as the reference model has it, and every packet delivered.
  task automatic model_checks(string when);
    check_drained(8'h00);
    for (int port = 0; port < PORTS; port++) begin
      expect_counter(GROUP_GOOD, port, rx_good[port], when);
      expect_counter(GROUP_CRC, port, rx_crc[port], when);
      expect_counter(GROUP_LEN, port, rx_len[port], when);
      expect_counter(GROUP_SENT, port, tx_sent[port], when);
    end
  endtask

  // RUN
  initial begin : main
    $timeformat(-9, 3, " ns", 12);
    clear_all();
    crc_self_test();
    start_up();
    $display("STEP error counters from fffffffe at %t", $realtime);
    check_error_counters();
    model_checks("against the model after saturation");
    $display("STEP good and sent counters from ffffffff at %t", $realtime);
    check_wrapping_counters();
    $display("STEP stalls from ffffffff at %t", $realtime);
    check_stalls();
    model_checks("against the model after the wraps");
    $display("STEP core reset of saturated counters at %t", $realtime);
    check_core_reset();
    model_checks("against the model after the core reset");
    finish_bench();
  end

endmodule
