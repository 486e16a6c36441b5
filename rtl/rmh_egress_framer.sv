// Egress framer of one port, from the egress SRAM read register to the PCS transmit pins.
module rmh_egress_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic [2:0]  buffer_free,

  output logic        tx_valid,
  output logic [31:0] tx_data,
  output logic        tx_last,
  input  logic        tx_ready,

  output logic        ev_sent
);

  import rmh_pkg::*;

  localparam int BUFFER_DEPTH = 4;

  // CLOCK GATE
  logic clk_unit;
  logic unit_enable;

  rmh_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // READ BUFFER
  // Four words cover the two-edge SRAM read latency and the count loop, so
  // words flow at one a cycle while tx_ready stays high.
  logic [31:0] buffer_entry [BUFFER_DEPTH];
  logic [2:0]  buffer_count;
  logic [1:0]  buffer_write;
  logic [1:0]  buffer_read;
  logic [31:0] buffer_head;
  logic        buffer_pop;

  assign buffer_head = buffer_entry[buffer_read];
  assign buffer_free = 3'(BUFFER_DEPTH) - buffer_count;

  always_ff @(posedge clk_unit) begin
    if (word_valid) begin
      buffer_entry[buffer_write] <= word_data;
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (word_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + {2'b00, word_valid} - {2'b00, buffer_pop};
    end
  end

  // OUTPUT REGISTER
  // The word is held while tx_ready is low and replaced on the edge that
  // takes it.
  logic        take;
  logic        load;
  logic        load_word;
  logic        next_valid;
  logic [31:0] next_data;
  logic        crc_slot;                    // CRC word is next
  logic        in_packet;
  logic [4:0]  words_left;                  // words after the one loaded, CRC aside
  logic [31:0] crc;

  // The next word is chosen from registers alone, so tx_ready only enables
  // the load.
  assign next_valid = crc_slot | (buffer_count != 3'd0);
  assign next_data  = crc_slot ? ~crc : buffer_head;
  assign take       = ~tx_valid | tx_ready;
  assign load       = take & next_valid;
  assign load_word  = load & ~crc_slot;
  assign buffer_pop = load_word;

  logic [31:0] crc_next;

  rmh_crc32_step u_crc_step (
    .crc  (in_packet ? crc : CRC_SEED),
    .word (buffer_head),
    .next (crc_next)
  );

  always_ff @(posedge clk_unit) begin
    if (load_word) begin
      crc <= crc_next;
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid   <= 1'b0;
      tx_data    <= 32'd0;
      tx_last    <= 1'b0;
      crc_slot   <= 1'b0;
      in_packet  <= 1'b0;
      words_left <= 5'd0;
      ev_sent    <= 1'b0;
    end else begin
      if (load) begin
        tx_valid <= 1'b1;
        tx_data  <= next_data;
        tx_last  <= crc_slot;
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
        tx_last  <= 1'b0;
      end
      if (load_word) begin
        if (!in_packet) begin
          in_packet  <= 1'b1;
          words_left <= buffer_head[LENGTH_MSB:LENGTH_LSB] + 5'd2;
        end else begin
          words_left <= words_left - 5'd1;
          crc_slot   <= (words_left == 5'd1);
        end
      end
      if (load && crc_slot) begin
        crc_slot  <= 1'b0;
        in_packet <= 1'b0;
      end
      ev_sent <= tx_valid & tx_ready & tx_last;
    end
  end

  assign unit_enable = word_valid | (buffer_count != 3'd0) | crc_slot | tx_valid | ev_sent;

  // CHECKS
  a_buffer_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(word_valid && !buffer_pop && (buffer_count == 3'(BUFFER_DEPTH))));

endmodule
