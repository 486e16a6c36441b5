// Shifts a pseudo-random pattern through every scan chain of a netlist at once.
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 35;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 40.0;       // shift at 25 MHz

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [31:0]       pattern [CHAINS];
  int                cycles = 1100;

  // DESIGN
  // Both clocks shift together, and every other input is left open.
`ifdef SCAN_TOP
  rmh_top dut (
    .clk_core     (clk),
    .clk_fabric   (clk),
    .rst_core_n   (rst_n),
    .rst_fabric_n (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  rmh_port_pair dut (
    .clk_core   (clk),
    .rst_core_n (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT
  // The output is read and the next input bit set at the falling edge, so the
  // log line of cycle k holds the state after k rising edges.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = 32'h9e37_79b9 * (chain + 1) + 32'h1234_5678;
    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
    join_none
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
      end
      $display("SHIFT %0d out %b next %b", cycle, scan_out, scan_in);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
