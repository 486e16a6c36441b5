// Ingress queue of one port, data SRAM and descriptor FIFO with the head stream to the top.
module rmh_ingress_queue #(
  parameter int DESC_DEPTH = rmh_pkg::DESC_DEPTH
) (
  input  logic                              clk,
  input  logic                              clk_free,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              wr_en,
  input  logic [8:0]                        wr_addr,
  input  logic [31:0]                       wr_data,

  input  logic                              push,
  input  logic [31:0]                       push_header,
  input  logic [31:0]                       push_address,
  input  logic [9:0]                        commit_ptr,
  input  logic [9:0]                        write_ptr,

  input  logic                              gnt,
  output logic                              hd_valid,
  output logic [31:0]                       hd_data,

  output logic [9:0]                        queued_words,
  output logic [$clog2(DESC_DEPTH+1)-1:0]   desc_count,

  input  logic [9:0]                        cfg_word_thr,
  input  logic [5:0]                        cfg_desc_thr,
  output logic                              rx_pause
);

  import rmh_pkg::*;

  localparam int COUNT_WIDTH    = $clog2(DESC_DEPTH + 1);
  localparam int POINTER_WIDTH  = $clog2(DESC_DEPTH);
  localparam int PREFETCH_DEPTH = 4;

  // CLOCK GATE
  logic clk_unit;
  logic unit_enable;

  rmh_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // DESCRIPTOR FIFO
  logic [63:0]              desc_entry [DESC_DEPTH];
  logic [POINTER_WIDTH-1:0] desc_write;
  logic [POINTER_WIDTH-1:0] desc_read;
  logic [31:0]              head_header;
  logic [31:0]              head_address;

  always_ff @(posedge clk_unit) begin
    if (push) begin
      desc_entry[desc_write] <= {push_address, push_header};
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      desc_write <= '0;
      desc_read  <= '0;
      desc_count <= '0;
    end else begin
      if (push) begin
        desc_write <= (desc_write == POINTER_WIDTH'(DESC_DEPTH - 1)) ? '0 : desc_write + 1'b1;
      end
      if (gnt) begin
        desc_read <= (desc_read == POINTER_WIDTH'(DESC_DEPTH - 1)) ? '0 : desc_read + 1'b1;
      end
      desc_count <= desc_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(gnt);
    end
  end

  assign head_header  = desc_entry[desc_read][31:0];
  assign head_address = desc_entry[desc_read][63:32];

  // DATA SRAM
  logic        read_enable;
  logic [9:0]  read_ptr;
  logic [31:0] sram_data;

  rmh_sram_2p512x32 u_sram (
    .clk     (clk_unit),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (read_enable),
    .rd_addr (read_ptr[8:0]),
    .rd_data (sram_data)
  );

  // PREFETCH
  // Committed packets lie back to back in the SRAM, so the prefetch reads one
  // linear stream of data words up to the commit pointer.
  logic        read_pending;                              // read issued, data at the macro output
  logic        read_valid;
  logic [31:0] read_data;
  logic [31:0] prefetch_entry [PREFETCH_DEPTH];
  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;
  logic [2:0]  prefetch_count;
  logic        stream_pop;
  logic [4:0]  stream_left;
  logic [9:0]  sent_ptr;

  assign read_enable = (read_ptr != commit_ptr)
                     & ((prefetch_count + {2'b00, read_pending} + {2'b00, read_valid}) < 3'(PREFETCH_DEPTH));
  assign stream_pop  = (stream_left != 5'd0);

  always_ff @(posedge clk_unit) begin
    read_data <= sram_data;
    if (read_valid) begin
      prefetch_entry[prefetch_write] <= read_data;
    end
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr       <= 10'd0;
      read_pending   <= 1'b0;
      read_valid     <= 1'b0;
      prefetch_write <= 2'd0;
      prefetch_read  <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      if (read_enable) begin
        read_ptr <= read_ptr + 10'd1;
      end
      read_pending <= read_enable;
      read_valid   <= read_pending;
      if (read_valid) begin
        prefetch_write <= prefetch_write + 2'd1;
      end
      if (stream_pop) begin
        prefetch_read <= prefetch_read + 2'd1;
      end
      prefetch_count <= prefetch_count + {2'b00, read_valid} - {2'b00, stream_pop};
    end
  end

  // HEAD STREAM
  // The first data word of a packet reaches the prefetch three edges after its
  // commit, and a grant pops it five edges after at the earliest, so a header
  // can be shown as soon as its descriptor is in. The address is taken with the
  // header, so the grant selects between registers.
  logic        head_ready;
  logic [31:0] shown_address;

  assign head_ready = (desc_count != '0);

  // A grant only comes while the header is shown, never during a stream, so
  // the grant needs to steer only the head word, its valid and the counter.
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      hd_valid    <= 1'b0;
      hd_data     <= 32'd0;
      stream_left <= 5'd0;
      sent_ptr    <= 10'd0;
    end else begin
      hd_valid <= ~gnt & ~stream_pop & head_ready;
      if (gnt) begin
        hd_data <= shown_address;
      end else if (stream_pop) begin
        hd_data <= prefetch_entry[prefetch_read];
      end else if (head_ready) begin
        hd_data <= head_header;
      end
      if (gnt) begin
        stream_left <= hd_data[LENGTH_MSB:LENGTH_LSB];
      end else if (stream_pop) begin
        stream_left <= stream_left - 5'd1;
      end
      if (stream_pop) begin
        sent_ptr <= sent_ptr + 10'd1;
      end
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!stream_pop && head_ready) begin
      shown_address <= head_address;
    end
  end

  // The gate stays open while a header is ready or shown, so a grant needs no
  // path to the gate enable.
  assign unit_enable = wr_en | push | head_ready | hd_valid | stream_pop | read_enable | read_pending
                     | read_valid;

  // COMMITTED WORDS
  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      queued_words <= 10'd0;
    end else begin
      queued_words <= queued_words + (push ? 10'(push_header[LENGTH_MSB:LENGTH_LSB]) : 10'd0)
                    - {9'd0, stream_pop};
    end
  end

  // PAUSE
  // Pause runs on the free clock, so a threshold change acts while the unit
  // gate is closed.
  logic [9:0] word_threshold;
  logic [5:0] desc_threshold;
  logic [9:0] words_held;

  assign words_held = write_ptr - sent_ptr;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      word_threshold <= WORD_THR_RESET;
      desc_threshold <= DESC_THR_RESET;
      rx_pause       <= 1'b0;
    end else begin
      word_threshold <= cfg_word_thr;
      desc_threshold <= cfg_desc_thr;
      rx_pause       <= (words_held >= word_threshold) | (6'(desc_count) >= desc_threshold);
    end
  end

  // CHECKS
  a_read_write_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && wr_en && (read_ptr[8:0] == wr_addr)));

  a_descriptor_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !gnt && (desc_count == COUNT_WIDTH'(DESC_DEPTH))));

  a_grant_with_head : assert property (@(posedge clk) disable iff (!rst_n)
    !gnt || (hd_valid && (desc_count != '0) && (hd_data == head_header) && (shown_address == head_address)));

  a_queued_words : assert property (@(posedge clk) disable iff (!rst_n)
    queued_words == (commit_ptr - sent_ptr - (push ? 10'(push_header[LENGTH_MSB:LENGTH_LSB]) : 10'd0)));

  a_stream_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !stream_pop || (prefetch_count != 3'd0));

endmodule
