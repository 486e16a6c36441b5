// Control outputs of rmh_top after reset, from an unknown start state.
module reset_x_tb;

  localparam int  PORTS = 8;
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real RESET_NS = 100.0;       // the specification's minimum reset length
  localparam int  WATCH_CYCLES = 400;

  real         core_period_ns = 8.47;     // +period_ns overrides

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        rst_pcs_n;
  logic [34:0] scan_out;
  logic [PORTS-1:0] rx_ready;
  logic [PORTS-1:0] rx_pause;
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_last;
  logic [31:0]      tx_data [PORTS];
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // DESIGN
  // Every input but the clocks and resets is held idle and known, with the
  // sinks not ready so that nothing clears a register that reset left out.
  rmh_top dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .rst_pcs_n     (rst_pcs_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (35'd0),
    .scan_out      (scan_out),
    .rx0_valid     (1'b0),
    .rx0_data      (32'd0),
    .rx0_last      (1'b0),
    .rx0_ready     (rx_ready[0]),
    .rx0_pause     (rx_pause[0]),
    .tx0_valid     (tx_valid[0]),
    .tx0_data      (tx_data[0]),
    .tx0_last      (tx_last[0]),
    .tx0_ready     (1'b0),
    .rx1_valid     (1'b0),
    .rx1_data      (32'd0),
    .rx1_last      (1'b0),
    .rx1_ready     (rx_ready[1]),
    .rx1_pause     (rx_pause[1]),
    .tx1_valid     (tx_valid[1]),
    .tx1_data      (tx_data[1]),
    .tx1_last      (tx_last[1]),
    .tx1_ready     (1'b0),
    .rx2_valid     (1'b0),
    .rx2_data      (32'd0),
    .rx2_last      (1'b0),
    .rx2_ready     (rx_ready[2]),
    .rx2_pause     (rx_pause[2]),
    .tx2_valid     (tx_valid[2]),
    .tx2_data      (tx_data[2]),
    .tx2_last      (tx_last[2]),
    .tx2_ready     (1'b0),
    .rx3_valid     (1'b0),
    .rx3_data      (32'd0),
    .rx3_last      (1'b0),
    .rx3_ready     (rx_ready[3]),
    .rx3_pause     (rx_pause[3]),
    .tx3_valid     (tx_valid[3]),
    .tx3_data      (tx_data[3]),
    .tx3_last      (tx_last[3]),
    .tx3_ready     (1'b0),
    .rx4_valid     (1'b0),
    .rx4_data      (32'd0),
    .rx4_last      (1'b0),
    .rx4_ready     (rx_ready[4]),
    .rx4_pause     (rx_pause[4]),
    .tx4_valid     (tx_valid[4]),
    .tx4_data      (tx_data[4]),
    .tx4_last      (tx_last[4]),
    .tx4_ready     (1'b0),
    .rx5_valid     (1'b0),
    .rx5_data      (32'd0),
    .rx5_last      (1'b0),
    .rx5_ready     (rx_ready[5]),
    .rx5_pause     (rx_pause[5]),
    .tx5_valid     (tx_valid[5]),
    .tx5_data      (tx_data[5]),
    .tx5_last      (tx_last[5]),
    .tx5_ready     (1'b0),
    .rx6_valid     (1'b0),
    .rx6_data      (32'd0),
    .rx6_last      (1'b0),
    .rx6_ready     (rx_ready[6]),
    .rx6_pause     (rx_pause[6]),
    .tx6_valid     (tx_valid[6]),
    .tx6_data      (tx_data[6]),
    .tx6_last      (tx_last[6]),
    .tx6_ready     (1'b0),
    .rx7_valid     (1'b0),
    .rx7_data      (32'd0),
    .rx7_last      (1'b0),
    .rx7_ready     (rx_ready[7]),
    .rx7_pause     (rx_pause[7]),
    .tx7_valid     (tx_valid[7]),
    .tx7_data      (tx_data[7]),
    .tx7_last      (tx_last[7]),
    .tx7_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // CONTROL OUTPUTS
  int unknown_cycles [string];

  function automatic int note(string name, logic value);
    if (!$isunknown(value))
      return 0;
    unknown_cycles[name]++;
    return 1;
  endfunction

  function automatic int unknown_outputs();
    int count;
    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      count += note($sformatf("rx%0d_ready", port), rx_ready[port]);
      count += note($sformatf("rx%0d_pause", port), rx_pause[port]);
      count += note($sformatf("tx%0d_valid", port), tx_valid[port]);
      count += note($sformatf("tx%0d_last", port), tx_last[port]);
    end
    count += note("ahb_hreadyout", ahb_hreadyout);
    count += note("ahb_hresp", ahb_hresp);
    count += note("rst_pcs_n", rst_pcs_n);
    for (int chain = 0; chain < 35; chain++)
      count += note($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    return count;
  endfunction

  // RUN
  // Both resets are held for the minimum length from time 0, then released off
  // the clock edges. Outputs are read at every falling core edge from release.
  int failures = 0;
  int samples = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(FABRIC_PERIOD_NS / 4.0);
        forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
      end
    join_none
    #(RESET_NS + 1.3);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (WATCH_CYCLES) begin
      @(negedge clk_core);
      samples++;
      if (unknown_outputs() > 0)
        failures++;
    end
    foreach (unknown_cycles[name])
      $display("RESET X %s unknown in %0d cycles", name, unknown_cycles[name]);
    if (failures > 0)
      $display("RESET X FAIL: unknown control outputs in %0d of %0d cycles after reset", failures, samples);
    else
      $display("RESET X PASS: every control output known in %0d cycles after reset", samples);
    $finish;
  end

endmodule
