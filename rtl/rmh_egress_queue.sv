// Egress queue of one port, a 512-word ring written by the broadcast and read by the framer.
module rmh_egress_queue (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  input  logic        bc_wen,                 // this port's write enable bit

  input  logic [2:0]  buffer_free,            // framer buffer slots not yet taken
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        cr
);

  // CLOCK GATES
  // The broadcast input register is gated by the valid pin itself, so the
  // first header after an idle spell is captured while the unit gate is closed.
  logic clk_input;
  logic clk_unit;
  logic unit_enable;

  rmh_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (bc_valid),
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
  logic        in_valid;
  logic        in_enable;

  always_ff @(posedge clk_input) begin
    in_data <= bc_data;
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_enable <= 1'b0;
    end else begin
      in_valid  <= bc_valid;
      in_enable <= bc_wen;
    end
  end

  // WRITE REGISTER
  logic        write_valid;
  logic [31:0] write_data;
  logic [9:0]  write_ptr;                     // next word to write, all below are written

  always_ff @(posedge clk_unit) begin
    write_data <= in_data;
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_ptr   <= 10'd0;
    end else begin
      write_valid <= in_valid & in_enable;
      if (write_valid) begin
        write_ptr <= write_ptr + 10'd1;
      end
    end
  end

  // RING SRAM
  // A word is read only after the edge that wrote it, because the macro has
  // no collision handling.
  logic        read_enable;
  logic [9:0]  read_ptr;
  logic        read_pending;
  logic [31:0] sram_data;

  assign read_enable = (read_ptr != write_ptr)
                     & (({2'b00, read_pending} + {2'b00, word_valid}) < buffer_free);

  rmh_sram_2p512x32 u_sram (
    .clk     (clk_unit),
    .wr_en   (write_valid),
    .wr_addr (write_ptr[8:0]),
    .wr_data (write_data),
    .rd_en   (read_enable),
    .rd_addr (read_ptr[8:0]),
    .rd_data (sram_data)
  );

  // READ REGISTER
  always_ff @(posedge clk_unit) begin
    word_data <= sram_data;
  end

  always_ff @(posedge clk_unit or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr     <= 10'd0;
      read_pending <= 1'b0;
      word_valid   <= 1'b0;
    end else begin
      if (read_enable) begin
        read_ptr <= read_ptr + 10'd1;
      end
      read_pending <= read_enable;
      word_valid   <= read_pending;
    end
  end

  // One credit returns for each word read.
  assign cr = read_pending;

  assign unit_enable = (in_valid & in_enable) | write_valid | read_enable | read_pending | word_valid;

  // CHECKS
  a_read_write_collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_valid && (read_ptr[8:0] == write_ptr[8:0])));

  a_ring_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && ((write_ptr - read_ptr) >= 10'd512)));

endmodule
