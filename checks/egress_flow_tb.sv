// Egress packets leave rmh_top's tx pins without a gap: from the cycle in
// which a packet's header is shown on txN to the edge that takes its CRC
// word, txN_valid stays high, whatever txN_ready does.
module egress_flow_tb;

  import rmh_ref_model::*;

  localparam int PORTS = 8;
  localparam int REPORTED = 10;           // gaps printed in full

  rmh_tb bench ();

  // MONITOR
  // Pins are read at the falling edge of clk_core, where the bench's drives
  // and the design's registers have settled for the next rising edge. A
  // packet is open from its first shown word until the edge that takes its
  // CRC word (txN_last). A core reset and a scan episode close it, since
  // they cut the packet (interface note, "Top-level ports").
  bit     open_packet [PORTS];
  int     packet_words [PORTS];
  int     packets [PORTS];
  int     words [PORTS];
  int     gaps [PORTS];
  int     reported = 0;
  longint edge_count = 0;

  always @(negedge bench.clk_core) begin
    edge_count++;
    for (int port = 0; port < PORTS; port++) begin
      if (bench.rst_pcs_n !== 1'b1 || bench.scan_en !== 1'b0 || !checks_armed) begin
        open_packet[port] = 1'b0;
        packet_words[port] = 0;
        continue;
      end
      if (bench.tx_valid[port] !== 1'b1) begin
        if (open_packet[port]) begin
          gaps[port]++;
          if (reported < REPORTED) begin
            reported++;
            $display("EGRESS FLOW gap on tx%0d at core cycle %0d, after word %0d of a packet", port,
                     edge_count, packet_words[port]);
          end
        end
        continue;
      end
      open_packet[port] = 1'b1;
      if (bench.tx_ready[port] === 1'b1) begin
        words[port]++;
        packet_words[port]++;
        if (bench.tx_last[port] === 1'b1) begin
          packets[port]++;
          open_packet[port] = 1'b0;
          packet_words[port] = 0;
        end
      end
    end
  end

  // VERDICT
  // A run that sent no packet on some port judged nothing there, and fails.
  final begin
    int total_gaps;
    int total_packets;
    int idle_ports;
    string counts;
    total_gaps = 0;
    total_packets = 0;
    idle_ports = 0;
    counts = "";
    for (int port = 0; port < PORTS; port++) begin
      total_gaps += gaps[port];
      total_packets += packets[port];
      if (packets[port] == 0)
        idle_ports++;
      counts = {counts, $sformatf(" tx%0d %0d/%0d/%0d", port, packets[port], words[port], gaps[port])};
    end
    $display("EGRESS FLOW packets/words/gaps by port:%s", counts);
    if (total_gaps > 0)
      $display("EGRESS FLOW FAIL: %0d gaps inside %0d packets", total_gaps, total_packets);
    else if (idle_ports > 0)
      $display("EGRESS FLOW FAIL: %0d ports sent no packet", idle_ports);
    else
      $display("EGRESS FLOW PASS: %0d packets on eight ports, no gap inside a packet", total_packets);
  end

endmodule
