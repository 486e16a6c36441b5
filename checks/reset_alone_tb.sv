// Single resets of rmh_top from a random start, with the configuration they leave checked in traffic.

// UNIT WATCH
// Probes bound into the units judge them while the synchronized core reset
// holds them and while the core stays idle after it.
package reset_alone_watch;

  bit core_reset_seen = 1'b0;     // rst_core_n has been asserted at least once
  bit idle = 1'b0;                // no traffic since the last core reset

  function automatic bit watching(logic rst_n);
    return (core_reset_seen && rst_n === 1'b0) || idle;
  endfunction

  function automatic string when(logic rst_n);
    return rst_n === 1'b0 ? "during the core reset" : "idle after the core reset";
  endfunction

endpackage

module reset_alone_checker_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] skid_count,
  input logic [2:0] state,
  input logic [9:0] write_ptr,
  input logic [9:0] commit_ptr,
  input logic       wr_en,
  input logic       push
);
  always @(negedge clk)
    if (reset_alone_watch::watching(rst_n) &&
        (skid_count != '0 || state != '0 || write_ptr != commit_ptr || wr_en || push))
      rmh_ref_model::fail($sformatf("%m %s: skid %0d, state %0d, write %0d, commit %0d, wr_en %b, push %b",
                                    reset_alone_watch::when(rst_n), skid_count, state, write_ptr,
                                    commit_ptr, wr_en, push));
endmodule

module reset_alone_ingress_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] desc_count,
  input logic [9:0] queued_words,
  input logic [9:0] read_ptr,
  input logic [9:0] commit_ptr,
  input logic [9:0] write_ptr,
  input logic [9:0] sent_ptr,
  input logic [2:0] prefetch_count,
  input logic       read_pending,
  input logic       read_valid,
  input logic [4:0] stream_left,
  input logic       hd_valid
);
  always @(negedge clk)
    if (reset_alone_watch::watching(rst_n) &&
        (desc_count != '0 || queued_words != '0 || read_ptr != commit_ptr || write_ptr != sent_ptr ||
         prefetch_count != '0 || read_pending || read_valid || stream_left != '0 || hd_valid))
      rmh_ref_model::fail($sformatf(
        "%m %s: descriptors %0d, words %0d, read %0d, commit %0d, sent %0d, prefetch %0d, head %b",
        reset_alone_watch::when(rst_n), desc_count, queued_words, read_ptr, commit_ptr, sent_ptr, prefetch_count,
        hd_valid));
endmodule

module reset_alone_egress_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       write_valid,
  input logic [9:0] write_ptr,
  input logic [9:0] read_ptr,
  input logic       read_pending,
  input logic       word_valid
);
  always @(negedge clk)
    if (reset_alone_watch::watching(rst_n) &&
        (write_valid || write_ptr != read_ptr || read_pending || word_valid))
      rmh_ref_model::fail($sformatf("%m %s: write %0d, read %0d, write_valid %b, word_valid %b",
                                    reset_alone_watch::when(rst_n), write_ptr, read_ptr, write_valid,
                                    word_valid));
endmodule

module reset_alone_framer_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] buffer_count,
  input logic       tx_valid,
  input logic       crc_slot,
  input logic       in_packet
);
  always @(negedge clk)
    if (reset_alone_watch::watching(rst_n) && (buffer_count != '0 || tx_valid || crc_slot || in_packet))
      rmh_ref_model::fail($sformatf("%m %s: buffer %0d, tx_valid %b, crc_slot %b, in_packet %b",
                                    reset_alone_watch::when(rst_n), buffer_count, tx_valid, crc_slot,
                                    in_packet));
endmodule

module reset_alone_sequencer_probe (
  input logic             clk,
  input logic             rst_n,
  input logic             busy,
  input logic [7:0]       gnt,
  input logic [3:0]       bc_valid,
  input logic [31:0]      sequence_number,
  input logic [7:0][9:0]  credit
);
  always @(negedge clk)
    if (reset_alone_watch::watching(rst_n) &&
        (busy || gnt != '0 || bc_valid != '0 || sequence_number != '0 || credit != {8{10'd512}}))
      rmh_ref_model::fail($sformatf("%m %s: busy %b, grant %02h, broadcast %h, sequence %0d, credits %h",
                                    reset_alone_watch::when(rst_n), busy, gnt, bc_valid, sequence_number,
                                    credit));
endmodule

module reset_alone_statistics_probe (
  input logic              clk,
  input logic              rst_n,
  input logic [31:0][31:0] event_count,
  input logic [31:0]       stall_count
);
  always @(negedge clk)
    if (reset_alone_watch::watching(rst_n) && (event_count != '0 || stall_count != '0)) begin
      int counter;
      counter = 0;
      while (counter < 31 && event_count[counter] == '0)
        counter++;
      rmh_ref_model::fail($sformatf("%m %s: event counter %0d at %0d, stalls %0d", reset_alone_watch::when(rst_n),
                                    counter, event_count[counter], stall_count));
    end
endmodule

// Every port is disabled only while the reset holds the core, since the
// fabric's push may land at once after it.
module reset_alone_config_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] port_enable,
  input logic       config_ready
);
  always @(negedge clk)
    if (reset_alone_watch::core_reset_seen && rst_n === 1'b0 && (port_enable != '0 || config_ready))
      rmh_ref_model::fail($sformatf("%m during the core reset: enables %02h, config_ready %b", port_enable,
                                    config_ready));
endmodule

bind rmh_ingress_checker reset_alone_checker_probe reset_alone_probe (
  .clk (clk), .rst_n (rst_n), .skid_count (skid_count), .state (state), .write_ptr (write_ptr),
  .commit_ptr (commit_ptr), .wr_en (wr_en), .push (push)
);

bind rmh_ingress_queue reset_alone_ingress_probe reset_alone_probe (
  .clk (clk), .rst_n (rst_n), .desc_count (desc_count), .queued_words (queued_words), .read_ptr (read_ptr),
  .commit_ptr (commit_ptr), .write_ptr (write_ptr), .sent_ptr (sent_ptr), .prefetch_count (prefetch_count),
  .read_pending (read_pending), .read_valid (read_valid), .stream_left (stream_left), .hd_valid (hd_valid)
);

bind rmh_egress_queue reset_alone_egress_probe reset_alone_probe (
  .clk (clk), .rst_n (rst_n), .write_valid (write_valid), .write_ptr (write_ptr), .read_ptr (read_ptr),
  .read_pending (read_pending), .word_valid (word_valid)
);

bind rmh_egress_framer reset_alone_framer_probe reset_alone_probe (
  .clk (clk), .rst_n (rst_n), .buffer_count (buffer_count), .tx_valid (tx_valid), .crc_slot (crc_slot),
  .in_packet (in_packet)
);

bind rmh_sequencer reset_alone_sequencer_probe reset_alone_probe (
  .clk (clk_core), .rst_n (rst_n), .busy (busy), .gnt (gnt), .bc_valid (bc_valid),
  .sequence_number (sequence_number), .credit (credit)
);

bind rmh_statistics reset_alone_statistics_probe reset_alone_probe (
  .clk (clk_core), .rst_n (rst_n), .event_count (event_count), .stall_count (stall_count)
);

bind rmh_config_core reset_alone_config_probe reset_alone_probe (
  .clk (clk_core), .rst_n (rst_n), .port_enable (port_enable), .config_ready (config_ready)
);

module reset_alone_tb;

  import rmh_ref_model::*;

  localparam real RESET_NS = 100.0;       // minimum length of either reset
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real SETTLE_NS = 3.0;        // from assertion until every flop has it
  localparam int  FABRIC_RESET_CYCLES = 5;
  localparam int  PAUSE_LATENCY = 5;      // core cycles from a word to rxN_pause
  localparam int  BUS_CYCLES = 200;       // fabric cycles that one access may take
  localparam int  READY_READS = 400;
  localparam int  DRAIN_CYCLES = 20000;
  localparam int  QUIET_CYCLES = 300;

  // SETTINGS
  real    core_period_ns = 8.47;          // +period_ns overrides
  int     seed = 1;                       // +seed
  string  sequence_name = "core_fabric";  // +sequence
  bit     test_mode = 1'b0;               // +test_mode
  real    watchdog_us = 300.0;            // +watchdog_us
  int     gap_cycles = 0;
  int     pcs_edges;                      // core edges from the release of rst_core_n to rst_pcs_n

  // CLOCKS, RESETS AND TEST PINS
  logic   clk_core = 1'b0;
  logic   clk_fabric = 1'b0;
  logic   rst_core_n = 1'b1;              // high from time 0, so the random start is kept
  logic   rst_fabric_n = 1'b1;
  logic   rst_pcs_n;
  logic   [34:0] scan_out;
  longint core_cycle = 0;
  realtime core_edge_time = 0.0;
  realtime fabric_edge_time = 0.0;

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
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // DESIGN
  rmh_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .rst_pcs_n     (rst_pcs_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (35'd0),
    .scan_out      (scan_out),
    .rx0_valid     (rx_valid[0]),
    .rx0_data      (rx_data[0]),
    .rx0_last      (rx_last[0]),
    .rx0_ready     (rx_ready[0]),
    .rx0_pause     (rx_pause[0]),
    .tx0_valid     (tx_valid[0]),
    .tx0_data      (tx_data[0]),
    .tx0_last      (tx_last[0]),
    .tx0_ready     (tx_ready[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_data      (rx_data[1]),
    .rx1_last      (rx_last[1]),
    .rx1_ready     (rx_ready[1]),
    .rx1_pause     (rx_pause[1]),
    .tx1_valid     (tx_valid[1]),
    .tx1_data      (tx_data[1]),
    .tx1_last      (tx_last[1]),
    .tx1_ready     (tx_ready[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_data      (rx_data[2]),
    .rx2_last      (rx_last[2]),
    .rx2_ready     (rx_ready[2]),
    .rx2_pause     (rx_pause[2]),
    .tx2_valid     (tx_valid[2]),
    .tx2_data      (tx_data[2]),
    .tx2_last      (tx_last[2]),
    .tx2_ready     (tx_ready[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_data      (rx_data[3]),
    .rx3_last      (rx_last[3]),
    .rx3_ready     (rx_ready[3]),
    .rx3_pause     (rx_pause[3]),
    .tx3_valid     (tx_valid[3]),
    .tx3_data      (tx_data[3]),
    .tx3_last      (tx_last[3]),
    .tx3_ready     (tx_ready[3]),
    .rx4_valid     (rx_valid[4]),
    .rx4_data      (rx_data[4]),
    .rx4_last      (rx_last[4]),
    .rx4_ready     (rx_ready[4]),
    .rx4_pause     (rx_pause[4]),
    .tx4_valid     (tx_valid[4]),
    .tx4_data      (tx_data[4]),
    .tx4_last      (tx_last[4]),
    .tx4_ready     (tx_ready[4]),
    .rx5_valid     (rx_valid[5]),
    .rx5_data      (rx_data[5]),
    .rx5_last      (rx_last[5]),
    .rx5_ready     (rx_ready[5]),
    .rx5_pause     (rx_pause[5]),
    .tx5_valid     (tx_valid[5]),
    .tx5_data      (tx_data[5]),
    .tx5_last      (tx_last[5]),
    .tx5_ready     (tx_ready[5]),
    .rx6_valid     (rx_valid[6]),
    .rx6_data      (rx_data[6]),
    .rx6_last      (rx_last[6]),
    .rx6_ready     (rx_ready[6]),
    .rx6_pause     (rx_pause[6]),
    .tx6_valid     (tx_valid[6]),
    .tx6_data      (tx_data[6]),
    .tx6_last      (tx_last[6]),
    .tx6_ready     (tx_ready[6]),
    .rx7_valid     (rx_valid[7]),
    .rx7_data      (rx_data[7]),
    .rx7_last      (rx_last[7]),
    .rx7_ready     (rx_ready[7]),
    .rx7_pause     (rx_pause[7]),
    .tx7_valid     (tx_valid[7]),
    .tx7_data      (tx_data[7]),
    .tx7_last      (tx_last[7]),
    .tx7_ready     (tx_ready[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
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

  // START STATE
  // The reset synchronizers are forced released for the first 10 ps, as in a
  // chip that has run since power-up. A random stage at 0 would give its side
  // a reset of a cycle or two, far below the minimum. The design's assertions
  // stay off until the core has been reset, because a random core state need
  // not be one that the design can reach.
  bit bus_held_at_start;                  // slave with hreadyout low and nothing to finish

  initial begin
    bus_held_at_start = dut.u_ahb_slave.hreadyout_q === 1'b0 && dut.u_ahb_slave.held_valid === 1'b0 &&
                        (dut.u_ahb_slave.state === 2'd0 || dut.u_ahb_slave.state === 2'd3);
    $assertoff(0, dut);
    force dut.u_core_reset.stage1 = 1'b1;
    force dut.u_core_reset.stage2 = 1'b1;
    force dut.u_fabric_reset.stage1 = 1'b1;
    force dut.u_fabric_reset.stage2 = 1'b1;
    #0.01;
    release dut.u_core_reset.stage1;
    release dut.u_core_reset.stage2;
    release dut.u_fabric_reset.stage1;
    release dut.u_fabric_reset.stage2;
  end

  // VERDICT
  string phase = "start";
  string outcome = "";

  function automatic void finish_run();
    if (errors == 0)
      $display("RESET ALONE PASS: %s seed %0d%s: %s", sequence_name, seed, test_mode ? " test mode" : "",
               outcome);
    else
      $display("RESET ALONE FAIL: %s seed %0d%s: %0d errors", sequence_name, seed,
               test_mode ? " test mode" : "", errors);
    $finish;
  endfunction

  function automatic void stop_run(string message);
    fail(message);
    finish_run();
  endfunction

  // CLOCKS
  initial begin
    real fabric_phase_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sequence=%s", sequence_name));
    void'($value$plusargs("test_mode=%d", test_mode));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_seed(seed);
    pcs_edges = test_mode ? 1 : 3;
    fabric_phase_ns = real'(random_range(0, 1999)) / 100.0;
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(fabric_phase_ns);
        forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
      end
      begin
        #(watchdog_us * 1000.0);
        stop_run($sformatf("time-out after %0.0f us, %s", watchdog_us, phase));
      end
    join_none
  end

  always @(clk_fabric)
    fabric_edge_time = $realtime;

  // Moves a reset edge off every clock edge, where zero-delay order would decide it.
  task automatic off_edges();
    realtime now;
    now = $realtime;
    while (now - core_edge_time < 0.05 || core_edge_time + core_period_ns / 2.0 - now < 0.05 ||
           now - fabric_edge_time < 0.05 || fabric_edge_time + FABRIC_PERIOD_NS / 2.0 - now < 0.05) begin
      #0.1;
      now = $realtime;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // RST_PCS_N
  // Its register holds a random value until the first core edge.
  int release_edges = 1000;              // core edges since rst_core_n rose
  realtime core_rise_time = 0.0;

  always @(clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_core) begin
    core_cycle++;
    core_rise_time = $realtime;
    if (rst_core_n === 1'b1)
      release_edges++;
    else
      release_edges = 0;
  end

  always @(rst_pcs_n)
    if (core_cycle >= 2) begin
      if (rst_pcs_n === 1'b0 && rst_core_n !== 1'b0)
        fail("rst_pcs_n fell while rst_core_n was high");
      else if (rst_pcs_n === 1'b1 && ($realtime != core_rise_time || release_edges != pcs_edges))
        fail($sformatf("rst_pcs_n rose %0d core edges after rst_core_n rose, %0.3f ns after the last edge",
                       release_edges, $realtime - core_rise_time));
      else if (rst_pcs_n !== 1'b0 && rst_pcs_n !== 1'b1)
        fail($sformatf("rst_pcs_n %b", rst_pcs_n));
    end

  // CORE PINS IN RESET
  bit core_reset_seen = 1'b0;

  function automatic void check_core_pins(string when);
    if (rst_pcs_n !== 1'b0)
      fail($sformatf("rst_pcs_n %b %s", rst_pcs_n, when));
    for (int port = 0; port < PORTS; port++) begin
      if (rx_ready[port] !== 1'b0)
        fail($sformatf("rx%0d_ready %b %s", port, rx_ready[port], when));
      if (tx_valid[port] !== 1'b0)
        fail($sformatf("tx%0d_valid %b %s", port, tx_valid[port], when));
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_cycle >= 2 && rst_pcs_n !== (rst_core_n === 1'b1 && release_edges >= pcs_edges))
      fail($sformatf("rst_pcs_n %b %0d core edges after rst_core_n rose", rst_pcs_n, release_edges));
    if (core_reset_seen && rst_core_n === 1'b0)
      check_core_pins("in the core reset");
    else if (core_reset_seen && release_edges < pcs_edges)
      check_core_pins($sformatf("%0d core edges after rst_core_n rose", release_edges));
  end

  // CONFIGURATION IN THE DESIGN
  function automatic word_t core_thresh(int port);
    return {10'd0, dut.u_config_core.desc_thr[port], 6'd0, dut.u_config_core.word_thr[port]};
  endfunction

  function automatic word_t copy_thresh(int port);
    return {10'd0, dut.u_config_fabric.copy_desc_thr[port], 6'd0, dut.u_config_fabric.copy_word_thr[port]};
  endfunction

  // RESETS
  // Each release notes the configuration that the crossing must settle on:
  // the fabric copy after a core reset, and after a fabric reset the core's
  // own, or the fabric's reset copy where the core has none yet.
  int    core_resets = 0;
  int    fabric_resets = 0;
  word_t expected_enable;
  word_t expected_thresh [PORTS];
  string expected_source = "";
  bit    reload_pending;                  // the fabric still owed its reload at the core's release
  bit    core_configured;                 // the core had its configuration at the fabric's release

  task automatic expect_fabric_copy();
    expected_enable = {24'd0, dut.u_config_fabric.copy_enable};
    for (int port = 0; port < PORTS; port++)
      expected_thresh[port] = copy_thresh(port);
    expected_source = "the fabric copy at the core reset's release";
  endtask

  task automatic expect_core_configuration();
    expected_enable = {24'd0, dut.u_config_core.port_enable};
    for (int port = 0; port < PORTS; port++)
      expected_thresh[port] = core_thresh(port);
    expected_source = "the core's configuration at the fabric reset's release";
  endtask

  task automatic expect_reset_values(string why);
    expected_enable = '0;
    for (int port = 0; port < PORTS; port++)
      expected_thresh[port] = THRESH_RESET;
    expected_source = why;
  endtask

  // Where the first reset's transfer has landed before the second reset, the
  // side that took it already holds the expected configuration.
  function automatic void check_landed(bit core_side);
    logic [7:0] enable;
    word_t      thresh [PORTS];
    if (expected_source == "")
      return;
    enable = core_side ? dut.u_config_core.port_enable : dut.u_config_fabric.copy_enable;
    for (int port = 0; port < PORTS; port++)
      thresh[port] = core_side ? core_thresh(port) : copy_thresh(port);
    if (enable !== expected_enable[7:0] || thresh != expected_thresh)
      fail($sformatf("%s holds enables %02h and THRESH_0 %08h before the second reset, expected %s",
                     core_side ? "the core" : "the fabric copy", enable, thresh[0], expected_text()));
  endfunction

  task automatic pulse_core();
    if (dut.u_config_fabric.need_pull === 1'b0 && dut.u_config_fabric.need_push === 1'b0 &&
        dut.u_config_fabric.request === 1'b0)
      check_landed(1'b0);
    phase = "in the core reset";
    off_edges();
    rst_core_n = 1'b0;
    core_reset_seen = 1'b1;
    reset_alone_watch::core_reset_seen = 1'b1;
    reset_alone_watch::idle = 1'b0;
    core_resets++;
    #(SETTLE_NS);
    $asserton(0, dut);
    check_core_pins("3 ns after rst_core_n fell");
    #(RESET_NS - SETTLE_NS);
    off_edges();
    rst_core_n = 1'b1;
    reload_pending = dut.u_config_fabric.need_pull === 1'b1;
    expect_fabric_copy();
    phase = "after the core reset";
    core_cycles(pcs_edges + 1);
    reset_alone_watch::idle = 1'b1;
  endtask

  // The fabric reset is driven as a bus reset, changing just after a fabric
  // edge, so it lasts exactly five fabric cycles.
  task automatic pulse_fabric();
    phase = "in the fabric reset";
    @(posedge clk_fabric);
    #(drive_delay_ns);
    if (dut.u_config_core.config_ready === 1'b1)
      check_landed(1'b1);
    rst_fabric_n = 1'b0;
    fabric_resets++;
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #(drive_delay_ns);
    rst_fabric_n = 1'b1;
    core_configured = dut.u_config_core.config_ready === 1'b1 && rst_core_n === 1'b1;
    if (core_configured)
      expect_core_configuration();
    else
      expect_reset_values("the fabric's reset copy, the core having no configuration at the fabric reset's release");
    phase = "after the fabric reset";
  endtask

  // The core reset follows the fabric's by a fraction of a nanosecond, to
  // stay off the core clock's edges, and is held the full minimum too.
  task automatic pulse_both();
    realtime core_time;
    phase = "in both resets";
    @(posedge clk_fabric);
    #(drive_delay_ns);
    rst_fabric_n = 1'b0;
    off_edges();
    rst_core_n = 1'b0;
    core_time = $realtime;
    core_reset_seen = 1'b1;
    reset_alone_watch::core_reset_seen = 1'b1;
    reset_alone_watch::idle = 1'b0;
    core_resets++;
    fabric_resets++;
    #(SETTLE_NS);
    $asserton(0, dut);
    check_core_pins("3 ns after both resets fell");
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #(drive_delay_ns);
    rst_fabric_n = 1'b1;
    #(core_time + RESET_NS - $realtime);
    off_edges();
    rst_core_n = 1'b1;
    expect_reset_values("the reset values, after both resets");
    phase = "after both resets";
    core_cycles(pcs_edges + 1);
    reset_alone_watch::idle = 1'b1;
  endtask

  task automatic gap();
    phase = "between the resets";
    gap_cycles = random_percent(50) ? random_range(20, 200) : random_range(20, 2000);
    core_cycles(gap_cycles);
    #(real'(random_range(0, 99)) / 100.0 * core_period_ns);
  endtask

  // REGISTER ACCESS
  // Each access has a bound, so that a bus held in wait states ends the run.
  response_t bus_result;
  word_t     bus_value;

  task automatic bus(logic [11:0] addr, bit write, word_t data, bit now = 1'b0);
    bit answered;
    answered = 1'b0;
    fork
      begin
        ahb.access(addr, write, data, bus_result, bus_value, now);
        answered = 1'b1;
      end
      repeat (BUS_CYCLES) @(posedge clk_fabric);
    join_any
    disable fork;
    if (!answered)
      stop_run($sformatf("%s of %03h not answered in %0d fabric cycles, %s%s", write ? "write" : "read", addr,
                         BUS_CYCLES, phase, fabric_resets == 0 && bus_held_at_start ?
                         "; bus never reset, slave started with hreadyout low and no address phase held" : ""));
  endtask

  task automatic read_reg(logic [11:0] addr, output word_t value);
    bus(addr, 1'b0, '0);
    value = bus_value;
    if (bus_result != RESP_OKAY)
      fail($sformatf("read of %03h answered %s, %s", addr, bus_result.name(), phase));
  endtask

  task automatic expect_reg(logic [11:0] addr, word_t expected, string what);
    word_t value;
    read_reg(addr, value);
    if (value !== expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h, %s", what, addr, value, expected, phase));
  endtask

  task automatic wait_core_ready();
    phase = "waiting for STATUS to show the core ready";
    repeat (READY_READS) begin
      bus(ADDR_STATUS, 1'b0, '0);
      if (bus_result == RESP_ERROR)
        fail("STATUS read answered ERROR");
      else if (bus_value[31:2] !== '0)
        fail($sformatf("STATUS reads %08h", bus_value));
      else if (bus_value[0] === 1'b1)
        return;
    end
    stop_run($sformatf("STATUS never showed the core ready in %0d reads", READY_READS));
  endtask

  // FIRST ACCESSES
  // Where the fabric still owes its own reload at the core's release, a read
  // may stall for that reload instead of being refused, so only its value is
  // checked.
  bit    first_read_done = 1'b0;
  word_t first_enable;
  string first_read = "";

  task automatic first_access_after_fabric();
    bus(ADDR_ENABLE, 1'b0, '0, 1'b1);
    first_read = $sformatf("first read after the fabric reset %s", bus_result.name());
    if (core_configured && bus_result != RESP_OKAY)
      fail($sformatf("ENABLE read in the first fabric cycle after the fabric reset answered %s",
                     bus_result.name()));
    if (bus_result == RESP_OKAY) begin
      first_read_done = 1'b1;
      first_enable = bus_value;
    end
  endtask

  task automatic first_access_after_core();
    bus(ADDR_ENABLE, 1'b0, '0, 1'b1);
    first_read = $sformatf("first read after the core reset %s%s", bus_result.name(),
                           reload_pending ? " with the fabric's reload pending" : "");
    if (!reload_pending && bus_result != RESP_ERROR)
      fail($sformatf("ENABLE read in the first fabric cycle after the core reset answered %s",
                     bus_result.name()));
    if (bus_result == RESP_OKAY) begin
      first_read_done = 1'b1;
      first_enable = bus_value;
    end
  endtask

  // CONFIGURATION
  word_t enable_read;
  word_t thresh_read [PORTS];

  task automatic read_configuration(string when);
    phase = $sformatf("reading the configuration %s", when);
    read_reg(ADDR_ENABLE, enable_read);
    if (enable_read[31:8] !== '0)
      fail($sformatf("ENABLE reads %08h, with bits above 7 set", enable_read));
    for (int port = 0; port < PORTS; port++) begin
      read_reg(port_addr(ADDR_THRESH, port), thresh_read[port]);
      if ((thresh_read[port] & ~THRESH_MASK) !== '0)
        fail($sformatf("THRESH_%0d reads %08h, with unused bits set", port, thresh_read[port]));
    end
  endtask

  function automatic string configuration_text();
    string text;
    text = $sformatf("ENABLE %02h THRESH", enable_read[7:0]);
    for (int port = 0; port < PORTS; port++)
      text = {text, $sformatf(" %08h", thresh_read[port])};
    return text;
  endfunction

  function automatic string expected_text();
    string text;
    text = $sformatf("ENABLE %02h THRESH", expected_enable[7:0]);
    for (int port = 0; port < PORTS; port++)
      text = {text, $sformatf(" %08h", expected_thresh[port])};
    return {text, ", ", expected_source};
  endfunction

  function automatic bit reset_configuration();
    if (enable_read !== '0)
      return 1'b0;
    for (int port = 0; port < PORTS; port++)
      if (thresh_read[port] !== THRESH_RESET)
        return 1'b0;
    return 1'b1;
  endfunction

  // The core's live configuration and the fabric copy, which a later write
  // merges into, both hold what was read.
  function automatic void compare_copies();
    if (dut.u_config_core.config_ready !== 1'b1)
      fail("the core shows ready without its configuration");
    if (dut.u_config_core.port_enable !== enable_read[7:0])
      fail($sformatf("ENABLE reads %02h while the core's enables are %02h", enable_read[7:0],
                     dut.u_config_core.port_enable));
    if (dut.u_config_fabric.copy_enable !== enable_read[7:0])
      fail($sformatf("ENABLE reads %02h while the fabric copy holds %02h", enable_read[7:0],
                     dut.u_config_fabric.copy_enable));
    for (int port = 0; port < PORTS; port++) begin
      if (core_thresh(port) !== thresh_read[port])
        fail($sformatf("THRESH_%0d reads %08h while the core holds %08h", port, thresh_read[port],
                       core_thresh(port)));
      if (copy_thresh(port) !== thresh_read[port])
        fail($sformatf("THRESH_%0d reads %08h while the fabric copy holds %08h", port, thresh_read[port],
                       copy_thresh(port)));
    end
  endfunction

  task automatic expect_counters_clear();
    phase = "reading the counters cleared by the core reset";
    for (int port = 0; port < PORTS; port++) begin
      expect_reg(port_addr(ADDR_RX_GOOD, port), 0, $sformatf("RX_GOOD_%0d", port));
      expect_reg(port_addr(ADDR_RX_CRC, port), 0, $sformatf("RX_CRC_%0d", port));
      expect_reg(port_addr(ADDR_RX_LEN, port), 0, $sformatf("RX_LEN_%0d", port));
      expect_reg(port_addr(ADDR_TX_SENT, port), 0, $sformatf("TX_SENT_%0d", port));
    end
    expect_reg(ADDR_STALLS, 0, "STALLS");
    expect_reg(ADDR_SEQUENCE, 0, "SEQUENCE");
  endtask

  // PAUSE WATCH
  // Pause must also follow the words and descriptors held where the design's
  // count equals the model's, which is on a disabled port or with nothing held.
  bit pause_watch = 1'b0;
  int word_threshold [PORTS];
  int desc_threshold [PORTS];
  int pause_due [PORTS];
  bit pause_seen [PORTS];

  always @(negedge clk_core)
    for (int port = 0; port < PORTS; port++) begin
      int words;
      int descriptors;
      bit over;
      bit exact;
      if (!pause_watch) begin
        pause_due[port] = 0;
        continue;
      end
      pause_seen[port] |= rx_pause[port] === 1'b1;
      words = queued_words[port] + receiving_words(port);
      descriptors = queued[port].size();
      over = words >= word_threshold[port] || descriptors >= desc_threshold[port];
      exact = !enable_read[port] || (words == 0 && descriptors == 0 && in_index[port] == 0);
      if (rx_pause[port] === 1'b1 && !over)
        fail($sformatf("rx%0d_pause high with %0d words and %0d descriptors held, THRESH_%0d %08h",
                       port, words, descriptors, port, thresh_read[port]));
      pause_due[port] = over && exact ? pause_due[port] + 1 : 0;
      if (pause_due[port] > PAUSE_LATENCY && rx_pause[port] !== 1'b1)
        fail($sformatf("rx%0d_pause low %0d cycles after %0d words and %0d descriptors were held, THRESH_%0d %08h",
                       port, pause_due[port], words, descriptors, port, thresh_read[port]));
    end

  // TRAFFIC
  // Sources ignore pause. A disabled port takes up to a full descriptor FIFO
  // of maximum-length packets, so that its pause can rise against a low
  // threshold.
  task automatic run_traffic();
    bit waiting;
    int waited;
    int held;
    int paused;
    phase = "in traffic";
    start_epoch(enable_read[7:0]);
    for (int port = 0; port < PORTS; port++) begin
      word_threshold[port] = int'(thresh_read[port][9:0]);
      desc_threshold[port] = int'(thresh_read[port][21:16]);
      obey_pause[port] = 1'b0;
      tx_ready_mode[port] = READY_HIGH;
    end
    reset_alone_watch::idle = 1'b0;
    checks_armed = 1'b1;
    pause_watch = 1'b1;
    core_cycles(PAUSE_LATENCY + 2);
    for (int port = 0; port < PORTS; port++)
      if (enable_read[port])
        repeat (random_range(2, 4))
          rx_pending[port].push_back(good_frame(random_range(1, MAX_LENGTH)));
      else
        repeat (random_range(1, DESC_DEPTH))
          rx_pending[port].push_back(good_frame(MAX_LENGTH));

    waiting = 1'b1;
    waited = 0;
    while (waiting || core_cycle - tx_last_activity < longint'(QUIET_CYCLES)) begin
      core_cycles(16);
      waited += 16;
      if (waited > DRAIN_CYCLES)
        stop_run($sformatf("traffic not drained in %0d core cycles", DRAIN_CYCLES));
      waiting = 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (rx_busy[port] || rx_pending[port].size() != 0)
          waiting = 1'b1;
    end
    check_drained(~enable_read[7:0]);
    held = 0;
    paused = 0;
    for (int port = 0; port < PORTS; port++) begin
      held += queued[port].size();
      paused += pause_seen[port];
    end
    outcome = {outcome, $sformatf(", %0d packets sent, %0d held, %0d ports paused", highest_seq + 1, held, paused)};

    phase = "reading the counters after traffic";
    for (int port = 0; port < PORTS; port++) begin
      expect_reg(port_addr(ADDR_RX_GOOD, port), rx_good[port], $sformatf("RX_GOOD_%0d", port));
      expect_reg(port_addr(ADDR_RX_CRC, port), 0, $sformatf("RX_CRC_%0d", port));
      expect_reg(port_addr(ADDR_RX_LEN, port), 0, $sformatf("RX_LEN_%0d", port));
      expect_reg(port_addr(ADDR_TX_SENT, port), tx_sent[port], $sformatf("TX_SENT_%0d", port));
    end
    expect_reg(ADDR_SEQUENCE, word_t'(highest_seq + 1), "SEQUENCE");
  endtask

  // SEQUENCES
  initial begin : main
    word_t enable_before;
    word_t thresh_before [PORTS];
    $timeformat(-9, 3, " ns", 12);
    clear_all();
    crc_self_test();
    #(drive_delay_ns + real'(random_range(0, 2000)) / 100.0 * core_period_ns);

    case (sequence_name)
      "core_fabric": begin
        pulse_core();
        gap();
        pulse_fabric();
        first_access_after_fabric();
      end
      "fabric_core": begin
        pulse_fabric();
        gap();
        pulse_core();
        first_access_after_core();
      end
      "core": begin
        pulse_core();
        first_access_after_core();
      end
      "fabric": begin
        pulse_fabric();
        first_access_after_fabric();
      end
      "both":
        pulse_both();
      default:
        stop_run($sformatf("no sequence named %s", sequence_name));
    endcase

    wait_core_ready();
    read_configuration("after the resets");
    compare_copies();
    if (first_read_done && first_enable !== enable_read)
      fail($sformatf("ENABLE read %08h at once after the reset and %08h later", first_enable, enable_read));
    if (enable_read !== expected_enable || thresh_read != expected_thresh)
      fail($sformatf("the resets left %s, expected %s", configuration_text(), expected_text()));
    outcome = $sformatf("%s, %s%s", configuration_text(),
                        reset_configuration() ? "the reset values" : expected_source,
                        first_read == "" ? "" : {", ", first_read});
    if (gap_cycles > 0)
      outcome = {outcome, $sformatf(", gap %0d core cycles", gap_cycles)};

    // A core that was never reset holds random packets, so its traffic is not judged.
    if (core_resets > 0) begin
      expect_counters_clear();
      enable_before = enable_read;
      thresh_before = thresh_read;
      run_traffic();
      read_configuration("after traffic");
      if (enable_read !== enable_before || thresh_read != thresh_before)
        fail($sformatf("configuration changed in traffic, now %s", configuration_text()));
    end else begin
      outcome = {outcome, ", core never reset so traffic not judged"};
    end
    finish_run();
  end

endmodule
