// Ingress checker of one port, from the PCS receive pins to the ingress SRAM write.
module rmh_ingress_checker #(
  parameter int DESC_DEPTH = rmh_pkg::DESC_DEPTH
) (
  input  logic                              clk,
  input  logic                              clk_free,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              rx_valid,
  input  logic [31:0]                       rx_data,
  input  logic                              rx_last,
  output logic                              rx_ready,

  input  logic [9:0]                        queued_words,  // committed words not yet sent to the top
  input  logic [$clog2(DESC_DEPTH+1)-1:0]   desc_count,

  output logic                              wr_en,
  output logic [8:0]                        wr_addr,
  output logic [31:0]                       wr_data,

  output logic                              push,
  output logic [31:0]                       push_header,
  output logic [31:0]                       push_address,
  output logic [9:0]                        commit_ptr,    // end of the last good packet
  output logic [9:0]                        write_ptr,     // next tentative data word

  output logic                              ev_good,
  output logic                              ev_crc,
  output logic                              ev_len
);

  import rmh_pkg::*;

  localparam int COUNT_WIDTH = $clog2(DESC_DEPTH + 1);
  localparam logic [9:0] ROOM_LIMIT      = 10'(QUEUE_WORDS - MAX_DATA_WORDS);
  localparam logic [9:0] ROOM_LIMIT_PUSH = 10'(QUEUE_WORDS - 2 * MAX_DATA_WORDS);

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_ADDRESS,
    ST_DATA,
    ST_CRC,
    ST_DISCARD
  } state_t;

  // CLOCK GATES
  // The input register is gated by the valid pin itself, so the first word
  // after an idle spell is captured while the unit gate is still closed.
  logic clk_input;
  logic clk_unit;
  logic unit_enable;

  rmh_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  rmh_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // INPUT REGISTER
  logic [31:0] in_data;
  logic        in_last;
  logic        valid_seen;                  // rx_valid before the edge
  logic        ready_seen;                  // rx_ready before the edge
  logic        in_valid;

  always_ff @(posedge clk_input) begin
    in_data <= rx_data;
    in_last <= rx_last;
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_seen <= rx_valid;
      ready_seen <= rx_ready;
    end
  end

  assign in_valid = valid_seen & ready_seen;

  // SKID BUFFER
  logic [31:0] skid_data [2];
  logic        skid_last [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        pop;
  logic        take_direct;
  logic        store_input;
  logic        store_slot;
  logic        skid_shift;

  assign head_valid = (skid_count != 2'd0) | in_valid;
  assign head_data  = (skid_count != 2'd0) ? skid_data[0] : in_data;
  assign head_last  = (skid_count != 2'd0) ? skid_last[0] : in_last;

  assign take_direct     = (skid_count == 2'd0) & pop;
  assign store_input     = in_valid & ~take_direct;
  assign store_slot      = (skid_count == 2'd1) & ~pop;
  assign skid_shift      = pop & (skid_count == 2'd2);
  assign skid_count_next = skid_count + {1'b0, in_valid} - {1'b0, pop};

  always_ff @(posedge clk_unit) begin
    if (skid_shift) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
    end
    if (store_input && !store_slot) begin
      skid_data[0] <= in_data;
      skid_last[0] <= in_last;
    end
    if (store_input && store_slot) begin
      skid_data[1] <= in_data;
      skid_last[1] <= in_last;
    end
  end

  // Ready falls once the buffer could not take two more words, because a
  // word may still arrive on the edge after ready is lowered.
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      rx_ready   <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      rx_ready   <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~rx_ready);
    end
  end

  // ROOM CHECK
  // A header is only taken between packets, when no tentative word is held.
  // The queue counts a push one edge late, so a pending push is taken as a
  // full-length packet and a used descriptor.
  logic word_room;
  logic descriptor_free;
  logic room;

  assign word_room       = push ? (queued_words <= ROOM_LIMIT_PUSH) : (queued_words <= ROOM_LIMIT);
  assign descriptor_free = push ? (desc_count < COUNT_WIDTH'(DESC_DEPTH - 1))
                                : (desc_count < COUNT_WIDTH'(DESC_DEPTH));
  assign room            = word_room & descriptor_free;

  // WORD DECODE
  state_t      state;
  logic [4:0]  data_left;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [4:0]  head_length;
  logic        length_ok;
  logic        crc_match;
  logic        stall;
  logic        length_error;
  logic        crc_error;
  logic        good;
  logic        write_word;
  logic        rewind;

  assign head_length = head_data[LENGTH_MSB:LENGTH_LSB];
  assign length_ok   = (head_length != 5'd0) & (head_length <= 5'(MAX_DATA_WORDS));

  // The compare is made on both sources before the select, so the wide
  // select fan-out stays off the commit path.
  assign crc_match   = (skid_count != 2'd0) ? (skid_data[0] == ~crc) : (in_data == ~crc);

  rmh_crc32_step u_crc_step (
    .crc  ((state == ST_HEADER) ? CRC_SEED : crc),
    .word (head_data),
    .next (crc_next)
  );

  assign stall = (state == ST_HEADER) & ~room;
  assign pop   = head_valid & ~stall;

  always_comb begin
    length_error = 1'b0;
    crc_error    = 1'b0;
    good         = 1'b0;
    write_word   = 1'b0;
    rewind       = 1'b0;
    if (pop) begin
      unique case (state)
        ST_HEADER:  length_error = ~length_ok | head_last;
        ST_ADDRESS: length_error = head_last;
        ST_DATA: begin
          length_error = head_last;
          write_word   = ~head_last;
          rewind       = head_last;
        end
        ST_CRC: begin
          length_error = ~head_last;
          crc_error    = head_last & ~crc_match;
          good         = head_last & crc_match;
          rewind       = ~(head_last & crc_match);
        end
        default: ;
      endcase
    end
  end

  // PACKET STATE
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ST_HEADER;
      data_left  <= 5'd0;
      write_ptr  <= 10'd0;
      commit_ptr <= 10'd0;
    end else if (pop) begin
      unique case (state)
        ST_HEADER: begin
          if (length_error) begin
            state <= head_last ? ST_HEADER : ST_DISCARD;
          end else begin
            state     <= ST_ADDRESS;
            data_left <= head_length;
          end
        end
        ST_ADDRESS: state <= head_last ? ST_HEADER : ST_DATA;
        ST_DATA: begin
          if (head_last) begin
            state <= ST_HEADER;
          end else begin
            data_left <= data_left - 5'd1;
            if (data_left == 5'd1) begin
              state <= ST_CRC;
            end
          end
        end
        ST_CRC: state <= head_last ? ST_HEADER : ST_DISCARD;
        default: begin
          if (head_last) begin
            state <= ST_HEADER;
          end
        end
      endcase

      if (write_word) begin
        write_ptr <= write_ptr + 10'd1;
      end
      if (rewind) begin
        write_ptr <= commit_ptr;
      end
      if (good) begin
        commit_ptr <= write_ptr;
      end
    end
  end

  // CRC AND STAGING
  always_ff @(posedge clk_unit) begin
    if (pop) begin
      crc <= crc_next;
    end
    if (pop && state == ST_HEADER) begin
      push_header <= head_data;
    end
    if (pop && state == ST_ADDRESS) begin
      push_address <= head_data;
    end
  end

  // SRAM WRITE REGISTER
  always_ff @(posedge clk_unit) begin
    wr_addr <= write_ptr[8:0];
    wr_data <= head_data;
  end

  // EVENTS
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      wr_en  <= 1'b0;
      push   <= 1'b0;
      ev_crc <= 1'b0;
      ev_len <= 1'b0;
    end else begin
      wr_en  <= write_word;
      push   <= good;
      ev_crc <= crc_error;
      ev_len <= length_error;
    end
  end

  assign ev_good = push;

  // The gate stays open while any word, pulse or ready change is pending.
  assign unit_enable = in_valid | (skid_count != 2'd0) | ~rx_ready | wr_en | push | ev_crc | ev_len;

  // CHECKS
  a_skid_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !((skid_count == 2'd2) && in_valid));

  a_queue_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_word && (queued_words + (write_ptr - commit_ptr) >= 10'(QUEUE_WORDS))));

endmodule
