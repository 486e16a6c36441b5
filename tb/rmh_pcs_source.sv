// PCS receive model that feeds one rx port of the hub.
module rmh_pcs_source #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_pcs_n,
  output logic        valid,
  output logic [31:0] data,
  output logic        last,
  input  logic        ready,
  input  logic        pause
);

  import rmh_ref_model::*;

  frame current = null;
  int   index = 0;

  initial begin
    valid = 1'b0;
    data = '0;
    last = 1'b0;
  end

  // HANDSHAKE AND NEXT WORD
  always @(posedge clk) begin
    bit in_reset;
    bit present;
    bit taken;
    word_t filler;
    in_reset = (rst_pcs_n === 1'b0);
    taken = 1'b0;

    if (in_reset) begin
      if (checks_armed && ready === 1'b1)
        fail($sformatf("rx%0d_ready high while rst_pcs_n is low", PORT));
      // Restart at a header, so a frame cut by the reset is dropped.
      if (current != null && index > 0) begin
        current = null;
        index = 0;
      end
    end else if (rst_pcs_n === 1'b1 && checks_armed) begin
      if ($isunknown(ready) || $isunknown(pause))
        fail($sformatf("rx%0d_ready or rx%0d_pause unknown", PORT, PORT));
      // Room for a whole packet is reserved before its header is taken, so
      // only the two-word skid buffer may hold a packet's first words.
      if (current != null && index > 2 && ready !== 1'b1)
        fail($sformatf("rx%0d_ready low inside a packet, after word %0d", PORT, index - 1));
      if (valid && ready === 1'b1) begin
        taken = 1'b1;
        ingress_word(PORT, data, last);
        index++;
        if (index == current.words.size()) begin
          current = null;
          index = 0;
        end
      end
    end

    // A word once shown stays until it is taken.
    present = 1'b0;
    if (valid && current != null && !taken)
      present = 1'b1;
    else if (current != null)
      present = !random_percent(rx_gap_percent[PORT]);
    else if (rx_pending[PORT].size() != 0 && !(obey_pause[PORT] && pause === 1'b1) &&
             !random_percent(rx_gap_percent[PORT])) begin
      current = rx_pending[PORT].pop_front();
      index = 0;
      present = 1'b1;
    end
    rx_busy[PORT] = (current != null) || (rx_pending[PORT].size() != 0);

    filler = random_word();
    #(drive_delay_ns);
    valid <= present;
    data <= present ? current.words[index] : filler;
    last <= present ? current.lasts[index] : filler[31];
  end

endmodule
