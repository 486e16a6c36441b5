// PCS transmit model that takes one tx port of the hub.
module rmh_pcs_sink #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_pcs_n,
  input  logic        valid,
  input  logic [31:0] data,
  input  logic        last,
  output logic        ready
);

  import rmh_ref_model::*;

  word_t  words[$];
  longint cycle = 0;
  bit     stalled = 1'b0;
  word_t  stalled_data = '0;
  bit     stalled_last = 1'b0;

  initial
    ready = 1'b0;

  always @(posedge clk) begin
    bit next_ready;
    cycle++;

    // A PCS in reset drops the packet that it has not finished.
    if (rst_pcs_n === 1'b0) begin
      if (checks_armed && valid !== 1'b0)
        fail($sformatf("tx%0d_valid not low while rst_pcs_n is low", PORT));
      if (words.size() != 0)
        tx_cut_packets[PORT]++;
      words.delete();
      stalled = 1'b0;
    end else if (rst_pcs_n === 1'b1 && checks_armed) begin
      if ($isunknown(valid) || (valid && ($isunknown(data) || $isunknown(last))))
        fail($sformatf("tx%0d unknown: valid %b last %b data %h", PORT, valid, last, data));
      if (stalled && (valid !== 1'b1 || data !== stalled_data || last !== stalled_last))
        fail($sformatf("tx%0d word %08h withdrawn or changed while ready was low", PORT, stalled_data));
      if (valid === 1'b1 && ready) begin
        tx_last_activity = cycle;
        words.push_back(data);
        if (last === 1'b1) begin
          tx_done_cycles[PORT].push_back(cycle);
          egress_packet(PORT, words);
          words.delete();
        end else if (words.size() >= MAX_EGRESS_WORDS) begin
          fail($sformatf("tx%0d sent %0d words without last", PORT, words.size()));
          words.delete();
        end
      end
      stalled = (valid === 1'b1) && !ready;
      stalled_data = data;
      stalled_last = last;
    end

    tx_partial_words[PORT] = words.size();

    case (tx_ready_mode[PORT])
      READY_RANDOM:   next_ready = !random_percent(tx_drop_percent[PORT]);
      READY_LOW:      next_ready = 1'b0;
      READY_ON_VALID: next_ready = valid === 1'b1 && !random_percent(tx_drop_percent[PORT]);
      default:        next_ready = 1'b1;
    endcase
    #(drive_delay_ns);
    ready <= next_ready;
  end

endmodule
