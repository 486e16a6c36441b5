// Wait states of core-side AHB-Lite reads as the two clocks drift against each other.
module ahb_wait_tb;

  localparam int  PORTS = 8;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam int  READS = 4000;

  real core_period_ns = 8.47;     // +period_ns overrides
  int  idle_bound = 6;            // +idle_bound overrides
  int  back_to_back_bound = 7;    // +back_to_back_bound overrides

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        rst_pcs_n;
  logic [34:0] scan_out;
  logic [PORTS-1:0] rx_ready, rx_pause, tx_valid, tx_last;
  logic [31:0] tx_data [PORTS];

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // DESIGN
  // The PCS links stay idle. Only the AHB-Lite slave is driven.
  rmh_top dut (
    .clk_core (clk_core), .clk_fabric (clk_fabric),
    .rst_core_n (rst_core_n), .rst_fabric_n (rst_fabric_n), .rst_pcs_n (rst_pcs_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (35'd0), .scan_out (scan_out),
    .rx0_valid (1'b0), .rx0_data (32'd0), .rx0_last (1'b0), .rx0_ready (rx_ready[0]), .rx0_pause (rx_pause[0]),
    .tx0_valid (tx_valid[0]), .tx0_data (tx_data[0]), .tx0_last (tx_last[0]), .tx0_ready (1'b0),
    .rx1_valid (1'b0), .rx1_data (32'd0), .rx1_last (1'b0), .rx1_ready (rx_ready[1]), .rx1_pause (rx_pause[1]),
    .tx1_valid (tx_valid[1]), .tx1_data (tx_data[1]), .tx1_last (tx_last[1]), .tx1_ready (1'b0),
    .rx2_valid (1'b0), .rx2_data (32'd0), .rx2_last (1'b0), .rx2_ready (rx_ready[2]), .rx2_pause (rx_pause[2]),
    .tx2_valid (tx_valid[2]), .tx2_data (tx_data[2]), .tx2_last (tx_last[2]), .tx2_ready (1'b0),
    .rx3_valid (1'b0), .rx3_data (32'd0), .rx3_last (1'b0), .rx3_ready (rx_ready[3]), .rx3_pause (rx_pause[3]),
    .tx3_valid (tx_valid[3]), .tx3_data (tx_data[3]), .tx3_last (tx_last[3]), .tx3_ready (1'b0),
    .rx4_valid (1'b0), .rx4_data (32'd0), .rx4_last (1'b0), .rx4_ready (rx_ready[4]), .rx4_pause (rx_pause[4]),
    .tx4_valid (tx_valid[4]), .tx4_data (tx_data[4]), .tx4_last (tx_last[4]), .tx4_ready (1'b0),
    .rx5_valid (1'b0), .rx5_data (32'd0), .rx5_last (1'b0), .rx5_ready (rx_ready[5]), .rx5_pause (rx_pause[5]),
    .tx5_valid (tx_valid[5]), .tx5_data (tx_data[5]), .tx5_last (tx_last[5]), .tx5_ready (1'b0),
    .rx6_valid (1'b0), .rx6_data (32'd0), .rx6_last (1'b0), .rx6_ready (rx_ready[6]), .rx6_pause (rx_pause[6]),
    .tx6_valid (tx_valid[6]), .tx6_data (tx_data[6]), .tx6_last (tx_last[6]), .tx6_ready (1'b0),
    .rx7_valid (1'b0), .rx7_data (32'd0), .rx7_last (1'b0), .rx7_ready (rx_ready[7]), .rx7_pause (rx_pause[7]),
    .tx7_valid (tx_valid[7]), .tx7_data (tx_data[7]), .tx7_last (tx_last[7]), .tx7_ready (1'b0),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (1'b0), .ahb_hsize (3'd2),
    .ahb_hwdata (32'd0), .ahb_hready (hreadyout), .ahb_hreadyout (hreadyout), .ahb_hrdata (hrdata),
    .ahb_hresp (hresp)
  );

  // CLOCKS
  // The two periods share no small multiple, so the phase of the core clock
  // at each fabric edge sweeps the whole core period over the run.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("idle_bound=%d", idle_bound));
    void'($value$plusargs("back_to_back_bound=%d", back_to_back_bound));
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(FABRIC_PERIOD_NS / 4.0);
        forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
      end
    join_none
  end

  // AHB-LITE READS
  // Reads go in pairs after one to three idle cycles: the first follows an
  // idle bus, and the second's address phase overlaps the first's data
  // phase, so it follows a core-side access back to back. A read's wait
  // states are the fabric edges of its data phase with hreadyout low.
  int waits [2][int];
  int worst [2];
  int errors = 0;

  task automatic address_phase(input logic [11:0] address);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
  endtask

  task automatic data_phase(input bit back_to_back);
    int wait_states = 0;
    @(posedge clk_fabric);
    while (!hreadyout) begin
      wait_states++;
      @(posedge clk_fabric);
    end
    if (hresp) errors++;
    waits[back_to_back][wait_states]++;
    if (wait_states > worst[back_to_back]) worst[back_to_back] = wait_states;
  endtask

  function automatic logic [11:0] counter_address(int read);
    return read % 4 == 0 ? 12'h184 : 12'h100 + 12'(4 * (read % PORTS));
  endfunction

  initial begin
    int pairs = 0;
    #200 rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;

    // The core is ready once its configuration has crossed after reset. A
    // read before that gets ERROR, which fails the run.
    repeat (100) @(posedge clk_fabric);

    for (int read = 0; read < READS; read += 2) begin
      repeat (1 + read % 3) @(posedge clk_fabric);
      address_phase(counter_address(read));
      @(posedge clk_fabric);
      address_phase(counter_address(read + 1));
      data_phase(1'b0);
      hsel <= 1'b0;
      htrans <= 2'b00;
      data_phase(1'b1);
      pairs++;
    end

    foreach (waits[kind])
      foreach (waits[kind][states])
        $display("AHB WAIT %s: %0d reads with %0d wait states", kind ? "back to back" : "after idle",
          waits[kind][states], states);
    if (errors > 0 || worst[0] > idle_bound || worst[1] > back_to_back_bound || pairs == 0)
      $display("AHB WAIT FAIL: at %.2f ns, worst %0d after idle (bound %0d) and %0d back to back (bound %0d), %0d errors",
        core_period_ns, worst[0], idle_bound, worst[1], back_to_back_bound, errors);
    else
      $display("AHB WAIT PASS: at %.2f ns, worst %0d wait states after idle (bound %0d) and %0d back to back (bound %0d) in %0d reads",
        core_period_ns, worst[0], idle_bound, worst[1], back_to_back_bound, 2 * pairs);
    $finish;
  end

endmodule
