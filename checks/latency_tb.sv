// Latency from a sequencer decision to the stamp's write in every egress SRAM.
module latency_tb;

  localparam int PORTS = 8;
  localparam int LIMIT = 5;               // the specification's cycles from decision to write
  localparam int SEARCH = 12;

  rmh_tb bench ();

  // PROBES
  // Decisions at the partitions' grant inputs, writes at the egress macros' pins.
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] write_enable;
  logic [PORTS-1:0] memory_enable;
  logic [PORTS-1:0] sram_clock;
  logic [31:0]      write_data [PORTS];

  assign grant[0] = bench.dut.u_pair0.gnt_a;
  assign grant[1] = bench.dut.u_pair0.gnt_b;
  assign grant[2] = bench.dut.u_pair1.gnt_a;
  assign grant[3] = bench.dut.u_pair1.gnt_b;
  assign grant[4] = bench.dut.u_pair2.gnt_a;
  assign grant[5] = bench.dut.u_pair2.gnt_b;
  assign grant[6] = bench.dut.u_pair3.gnt_a;
  assign grant[7] = bench.dut.u_pair3.gnt_b;

`ifdef GATE_PAIR
  assign memory_enable[0] = bench.dut.u_pair0.\u_a_egress.u_sram.u_macro .A_MEN;
  assign write_enable[0] = bench.dut.u_pair0.\u_a_egress.u_sram.u_macro .A_WEN;
  assign write_data[0] = bench.dut.u_pair0.\u_a_egress.u_sram.u_macro .A_DIN;
  assign sram_clock[0] = bench.dut.u_pair0.\u_a_egress.u_sram.u_macro .A_CLK;
  assign memory_enable[1] = bench.dut.u_pair0.\u_b_egress.u_sram.u_macro .A_MEN;
  assign write_enable[1] = bench.dut.u_pair0.\u_b_egress.u_sram.u_macro .A_WEN;
  assign write_data[1] = bench.dut.u_pair0.\u_b_egress.u_sram.u_macro .A_DIN;
  assign sram_clock[1] = bench.dut.u_pair0.\u_b_egress.u_sram.u_macro .A_CLK;
  assign memory_enable[2] = bench.dut.u_pair1.\u_a_egress.u_sram.u_macro .A_MEN;
  assign write_enable[2] = bench.dut.u_pair1.\u_a_egress.u_sram.u_macro .A_WEN;
  assign write_data[2] = bench.dut.u_pair1.\u_a_egress.u_sram.u_macro .A_DIN;
  assign sram_clock[2] = bench.dut.u_pair1.\u_a_egress.u_sram.u_macro .A_CLK;
  assign memory_enable[3] = bench.dut.u_pair1.\u_b_egress.u_sram.u_macro .A_MEN;
  assign write_enable[3] = bench.dut.u_pair1.\u_b_egress.u_sram.u_macro .A_WEN;
  assign write_data[3] = bench.dut.u_pair1.\u_b_egress.u_sram.u_macro .A_DIN;
  assign sram_clock[3] = bench.dut.u_pair1.\u_b_egress.u_sram.u_macro .A_CLK;
  assign memory_enable[4] = bench.dut.u_pair2.\u_a_egress.u_sram.u_macro .A_MEN;
  assign write_enable[4] = bench.dut.u_pair2.\u_a_egress.u_sram.u_macro .A_WEN;
  assign write_data[4] = bench.dut.u_pair2.\u_a_egress.u_sram.u_macro .A_DIN;
  assign sram_clock[4] = bench.dut.u_pair2.\u_a_egress.u_sram.u_macro .A_CLK;
  assign memory_enable[5] = bench.dut.u_pair2.\u_b_egress.u_sram.u_macro .A_MEN;
  assign write_enable[5] = bench.dut.u_pair2.\u_b_egress.u_sram.u_macro .A_WEN;
  assign write_data[5] = bench.dut.u_pair2.\u_b_egress.u_sram.u_macro .A_DIN;
  assign sram_clock[5] = bench.dut.u_pair2.\u_b_egress.u_sram.u_macro .A_CLK;
  assign memory_enable[6] = bench.dut.u_pair3.\u_a_egress.u_sram.u_macro .A_MEN;
  assign write_enable[6] = bench.dut.u_pair3.\u_a_egress.u_sram.u_macro .A_WEN;
  assign write_data[6] = bench.dut.u_pair3.\u_a_egress.u_sram.u_macro .A_DIN;
  assign sram_clock[6] = bench.dut.u_pair3.\u_a_egress.u_sram.u_macro .A_CLK;
  assign memory_enable[7] = bench.dut.u_pair3.\u_b_egress.u_sram.u_macro .A_MEN;
  assign write_enable[7] = bench.dut.u_pair3.\u_b_egress.u_sram.u_macro .A_WEN;
  assign write_data[7] = bench.dut.u_pair3.\u_b_egress.u_sram.u_macro .A_DIN;
  assign sram_clock[7] = bench.dut.u_pair3.\u_b_egress.u_sram.u_macro .A_CLK;
`else
  assign memory_enable[0] = bench.dut.u_pair0.u_a_egress.u_sram.u_macro.A_MEN;
  assign write_enable[0] = bench.dut.u_pair0.u_a_egress.u_sram.u_macro.A_WEN;
  assign write_data[0] = bench.dut.u_pair0.u_a_egress.u_sram.u_macro.A_DIN;
  assign sram_clock[0] = bench.dut.u_pair0.u_a_egress.u_sram.u_macro.A_CLK;
  assign memory_enable[1] = bench.dut.u_pair0.u_b_egress.u_sram.u_macro.A_MEN;
  assign write_enable[1] = bench.dut.u_pair0.u_b_egress.u_sram.u_macro.A_WEN;
  assign write_data[1] = bench.dut.u_pair0.u_b_egress.u_sram.u_macro.A_DIN;
  assign sram_clock[1] = bench.dut.u_pair0.u_b_egress.u_sram.u_macro.A_CLK;
  assign memory_enable[2] = bench.dut.u_pair1.u_a_egress.u_sram.u_macro.A_MEN;
  assign write_enable[2] = bench.dut.u_pair1.u_a_egress.u_sram.u_macro.A_WEN;
  assign write_data[2] = bench.dut.u_pair1.u_a_egress.u_sram.u_macro.A_DIN;
  assign sram_clock[2] = bench.dut.u_pair1.u_a_egress.u_sram.u_macro.A_CLK;
  assign memory_enable[3] = bench.dut.u_pair1.u_b_egress.u_sram.u_macro.A_MEN;
  assign write_enable[3] = bench.dut.u_pair1.u_b_egress.u_sram.u_macro.A_WEN;
  assign write_data[3] = bench.dut.u_pair1.u_b_egress.u_sram.u_macro.A_DIN;
  assign sram_clock[3] = bench.dut.u_pair1.u_b_egress.u_sram.u_macro.A_CLK;
  assign memory_enable[4] = bench.dut.u_pair2.u_a_egress.u_sram.u_macro.A_MEN;
  assign write_enable[4] = bench.dut.u_pair2.u_a_egress.u_sram.u_macro.A_WEN;
  assign write_data[4] = bench.dut.u_pair2.u_a_egress.u_sram.u_macro.A_DIN;
  assign sram_clock[4] = bench.dut.u_pair2.u_a_egress.u_sram.u_macro.A_CLK;
  assign memory_enable[5] = bench.dut.u_pair2.u_b_egress.u_sram.u_macro.A_MEN;
  assign write_enable[5] = bench.dut.u_pair2.u_b_egress.u_sram.u_macro.A_WEN;
  assign write_data[5] = bench.dut.u_pair2.u_b_egress.u_sram.u_macro.A_DIN;
  assign sram_clock[5] = bench.dut.u_pair2.u_b_egress.u_sram.u_macro.A_CLK;
  assign memory_enable[6] = bench.dut.u_pair3.u_a_egress.u_sram.u_macro.A_MEN;
  assign write_enable[6] = bench.dut.u_pair3.u_a_egress.u_sram.u_macro.A_WEN;
  assign write_data[6] = bench.dut.u_pair3.u_a_egress.u_sram.u_macro.A_DIN;
  assign sram_clock[6] = bench.dut.u_pair3.u_a_egress.u_sram.u_macro.A_CLK;
  assign memory_enable[7] = bench.dut.u_pair3.u_b_egress.u_sram.u_macro.A_MEN;
  assign write_enable[7] = bench.dut.u_pair3.u_b_egress.u_sram.u_macro.A_WEN;
  assign write_data[7] = bench.dut.u_pair3.u_b_egress.u_sram.u_macro.A_DIN;
  assign sram_clock[7] = bench.dut.u_pair3.u_b_egress.u_sram.u_macro.A_CLK;
`endif

  // CYCLES
  // Edge n is the nth rising core edge. Values read at the falling edge after
  // edge n are those that edge n + 1 takes.
  longint edge_count = 0;
  longint clock_edge [PORTS];

  always @(posedge bench.clk_core)
    edge_count++;

  for (genvar port = 0; port < PORTS; port++) begin : watch
    always @(posedge sram_clock[port])
      clock_edge[port] = edge_count;
  end

  // DECISIONS
  typedef struct {
    longint      decided;
    logic [31:0] stamp;
    int          latency [PORTS];
  } decision_t;

  decision_t        open_decisions [$];
  logic [PORTS-1:0] grant_before = '0;
  logic [31:0]      next_stamp = '0;
  int               decisions = 0;
  int               failures = 0;
  int               histogram [SEARCH + 1];
  logic             pending [PORTS];
  logic [31:0]      pending_data [PORTS];

  function automatic bit complete(decision_t decision);
    foreach (decision.latency[port])
      if (decision.latency[port] == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void close(decision_t decision);
    bit equal;
    equal = 1'b1;
    foreach (decision.latency[port])
      if (decision.latency[port] != decision.latency[0])
        equal = 1'b0;
    decisions++;
    if (equal && decision.latency[0] > 0 && decision.latency[0] <= LIMIT) begin
      histogram[decision.latency[0]]++;
      return;
    end
    failures++;
    if (failures <= 10) begin
      string cycles;
      cycles = "";
      foreach (decision.latency[port])
        cycles = {cycles, $sformatf(" %0d", decision.latency[port])};
      $display("LATENCY stamp %0d from edge %0d: cycles by port%s", decision.stamp, decision.decided, cycles);
    end
  endfunction

  always @(negedge bench.clk_core) begin
    // Writes taken by the last edge, where the macro's clock rose on it
    for (int port = 0; port < PORTS; port++) begin
      if (pending[port] === 1'b1 && clock_edge[port] == edge_count)
        foreach (open_decisions[index])
          if (open_decisions[index].latency[port] == 0 && pending_data[port] === open_decisions[index].stamp) begin
            open_decisions[index].latency[port] = int'(edge_count - open_decisions[index].decided);
            break;
          end
      pending[port] = memory_enable[port] & write_enable[port];
      pending_data[port] = write_data[port];
    end

    while (open_decisions.size() > 0 &&
           (complete(open_decisions[0]) || edge_count - open_decisions[0].decided >= SEARCH))
      close(open_decisions.pop_front());

    // A core reset starts the count again at 0
    if (bench.rst_core_n !== 1'b1) begin
      next_stamp = '0;
      open_decisions.delete();
    end else if ((grant & ~grant_before) != '0) begin
      decision_t decision;
      decision.decided = edge_count;
      decision.stamp = next_stamp;
      foreach (decision.latency[port])
        decision.latency[port] = 0;
      open_decisions.push_back(decision);
      next_stamp++;
    end
    grant_before = grant;
  end

  // VERDICT
  final begin
    for (int latency = 1; latency <= SEARCH; latency++)
      if (histogram[latency] > 0)
        $display("LATENCY %0d cycles on all eight ports: %0d decisions", latency, histogram[latency]);
    if (decisions == 0)
      $display("LATENCY FAIL: no decision was seen");
    else if (failures > 0)
      $display("LATENCY FAIL: %0d of %0d decisions over %0d cycles or not equal on every port", failures,
               decisions, LIMIT);
    else
      $display("LATENCY PASS: %0d decisions", decisions);
  end

endmodule
