// Activity of one partition in a testbench run, dumped over a measured window.
module power_tb;

  localparam int PORTS = 8;

  rmh_tb bench ();

  // WINDOW
  // With +dump_all the whole run is dumped, and the reader takes the window
  // that the run prints. Otherwise the dump opens once every txN_valid has
  // been high together for SETTLE cycles, which is full load, and closes after
  // LOAD_CYCLES cycles or when one falls.
  localparam int SETTLE = 500;
  localparam int LOAD_CYCLES = 2000;

  string dump_file = "activity.vcd";
  bit    dump_all = 1'b0;
  int    busy_cycles = 0;
  int    dumped_cycles = 0;
  bit    dumping = 1'b0;
  bit    closed = 1'b0;
  wire [PORTS-1:0] tx_valid = {bench.tx_valid[7], bench.tx_valid[6], bench.tx_valid[5], bench.tx_valid[4],
                               bench.tx_valid[3], bench.tx_valid[2], bench.tx_valid[1], bench.tx_valid[0]};

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    dump_all = $test$plusargs("dump_all");
    $dumpfile(dump_file);
`ifdef POWER_TOP
    $dumpvars(1, bench.dut);
`else
    $dumpvars(1, bench.dut.u_pair0);
`endif
    if (!dump_all)
      $dumpoff;
  end

  always @(posedge bench.clk_core) begin
    if (dumping)
      dumped_cycles++;
    if (!dump_all && !closed) begin
      busy_cycles = tx_valid === '1 ? busy_cycles + 1 : 0;
      if (!dumping && busy_cycles == SETTLE)
        open_window();
      else if (dumping && (busy_cycles == 0 || dumped_cycles == LOAD_CYCLES))
        close_window();
    end
  end

  function automatic void open_window();
    dumping = 1'b1;
    $dumpon;
    $display("FIGURE load_start_ns %0.1f", $realtime);
  endfunction

  function automatic void close_window();
    dumping = 1'b0;
    closed = 1'b1;
    $dumpoff;
    $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("FIGURE load_cycles %0d", dumped_cycles);
  endfunction

  final
    if (!dump_all && !closed)
      $display("POWER FAIL: the full-load window never closed");

endmodule
