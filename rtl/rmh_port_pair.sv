// Port-pair partition, two PCS ports with their ingress and egress queues.
module rmh_port_pair #(
  parameter int DESC_DEPTH = rmh_pkg::DESC_DEPTH
) (
  input  logic        clk_core,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_core_n,             // assertions also sample it
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,                // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        a_rx_valid,
  input  logic [31:0] a_rx_data,
  input  logic        a_rx_last,
  output logic        a_rx_ready,
  output logic        a_rx_pause,
  output logic        a_tx_valid,
  output logic [31:0] a_tx_data,
  output logic        a_tx_last,
  input  logic        a_tx_ready,

  input  logic        b_rx_valid,
  input  logic [31:0] b_rx_data,
  input  logic        b_rx_last,
  output logic        b_rx_ready,
  output logic        b_rx_pause,
  output logic        b_tx_valid,
  output logic [31:0] b_tx_data,
  output logic        b_tx_last,
  input  logic        b_tx_ready,

  output logic        hd_a_valid,
  output logic [31:0] hd_a_data,
  input  logic        gnt_a,

  output logic        hd_b_valid,
  output logic [31:0] hd_b_data,
  input  logic        gnt_b,

  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  input  logic [1:0]  bc_wen,

  output logic        cr_a,
  output logic        ev_a_good,
  output logic        ev_a_crc,
  output logic        ev_a_len,
  output logic        ev_a_sent,
  input  logic [9:0]  cfg_a_word_thr,
  input  logic [5:0]  cfg_a_desc_thr,

  output logic        cr_b,
  output logic        ev_b_good,
  output logic        ev_b_crc,
  output logic        ev_b_len,
  output logic        ev_b_sent,
  input  logic [9:0]  cfg_b_word_thr,
  input  logic [5:0]  cfg_b_desc_thr
);

  localparam int COUNT_WIDTH = $clog2(DESC_DEPTH + 1);

  // SCAN
  assign scan_out = 8'd0;

  // FREE-RUNNING BRANCH
  // Held open so that free-running flops see the same clock depth as gated ones.
  logic clk_free;

  rmh_clock_gate u_free_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_free)
  );

  // PORT A
  logic                   a_wr_en;
  logic [8:0]             a_wr_addr;
  logic [31:0]            a_wr_data;
  logic                   a_push;
  logic [31:0]            a_push_header;
  logic [31:0]            a_push_address;
  logic [9:0]             a_commit_ptr;
  logic [9:0]             a_write_ptr;
  logic [9:0]             a_queued_words;
  logic [COUNT_WIDTH-1:0] a_desc_count;
  logic [2:0]             a_buffer_free;
  logic                   a_word_valid;
  logic [31:0]            a_word_data;

  rmh_ingress_checker #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_a_checker (
    .clk          (clk_core),
    .clk_free     (clk_free),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rx_valid     (a_rx_valid),
    .rx_data      (a_rx_data),
    .rx_last      (a_rx_last),
    .rx_ready     (a_rx_ready),
    .queued_words (a_queued_words),
    .desc_count   (a_desc_count),
    .wr_en        (a_wr_en),
    .wr_addr      (a_wr_addr),
    .wr_data      (a_wr_data),
    .push         (a_push),
    .push_header  (a_push_header),
    .push_address (a_push_address),
    .commit_ptr   (a_commit_ptr),
    .write_ptr    (a_write_ptr),
    .ev_good      (ev_a_good),
    .ev_crc       (ev_a_crc),
    .ev_len       (ev_a_len)
  );

  rmh_ingress_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_a_ingress (
    .clk          (clk_core),
    .clk_free     (clk_free),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .wr_en        (a_wr_en),
    .wr_addr      (a_wr_addr),
    .wr_data      (a_wr_data),
    .push         (a_push),
    .push_header  (a_push_header),
    .push_address (a_push_address),
    .commit_ptr   (a_commit_ptr),
    .write_ptr    (a_write_ptr),
    .gnt          (gnt_a),
    .hd_valid     (hd_a_valid),
    .hd_data      (hd_a_data),
    .queued_words (a_queued_words),
    .desc_count   (a_desc_count),
    .cfg_word_thr (cfg_a_word_thr),
    .cfg_desc_thr (cfg_a_desc_thr),
    .rx_pause     (a_rx_pause)
  );

  rmh_egress_queue u_a_egress (
    .clk          (clk_core),
    .clk_free     (clk_free),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_wen       (bc_wen[0]),
    .buffer_free  (a_buffer_free),
    .word_valid   (a_word_valid),
    .word_data    (a_word_data),
    .cr           (cr_a)
  );

  rmh_egress_framer u_a_framer (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .word_valid   (a_word_valid),
    .word_data    (a_word_data),
    .buffer_free  (a_buffer_free),
    .tx_valid     (a_tx_valid),
    .tx_data      (a_tx_data),
    .tx_last      (a_tx_last),
    .tx_ready     (a_tx_ready),
    .ev_sent      (ev_a_sent)
  );

  // PORT B
  logic                   b_wr_en;
  logic [8:0]             b_wr_addr;
  logic [31:0]            b_wr_data;
  logic                   b_push;
  logic [31:0]            b_push_header;
  logic [31:0]            b_push_address;
  logic [9:0]             b_commit_ptr;
  logic [9:0]             b_write_ptr;
  logic [9:0]             b_queued_words;
  logic [COUNT_WIDTH-1:0] b_desc_count;
  logic [2:0]             b_buffer_free;
  logic                   b_word_valid;
  logic [31:0]            b_word_data;

  rmh_ingress_checker #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_b_checker (
    .clk          (clk_core),
    .clk_free     (clk_free),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rx_valid     (b_rx_valid),
    .rx_data      (b_rx_data),
    .rx_last      (b_rx_last),
    .rx_ready     (b_rx_ready),
    .queued_words (b_queued_words),
    .desc_count   (b_desc_count),
    .wr_en        (b_wr_en),
    .wr_addr      (b_wr_addr),
    .wr_data      (b_wr_data),
    .push         (b_push),
    .push_header  (b_push_header),
    .push_address (b_push_address),
    .commit_ptr   (b_commit_ptr),
    .write_ptr    (b_write_ptr),
    .ev_good      (ev_b_good),
    .ev_crc       (ev_b_crc),
    .ev_len       (ev_b_len)
  );

  rmh_ingress_queue #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_b_ingress (
    .clk          (clk_core),
    .clk_free     (clk_free),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .wr_en        (b_wr_en),
    .wr_addr      (b_wr_addr),
    .wr_data      (b_wr_data),
    .push         (b_push),
    .push_header  (b_push_header),
    .push_address (b_push_address),
    .commit_ptr   (b_commit_ptr),
    .write_ptr    (b_write_ptr),
    .gnt          (gnt_b),
    .hd_valid     (hd_b_valid),
    .hd_data      (hd_b_data),
    .queued_words (b_queued_words),
    .desc_count   (b_desc_count),
    .cfg_word_thr (cfg_b_word_thr),
    .cfg_desc_thr (cfg_b_desc_thr),
    .rx_pause     (b_rx_pause)
  );

  rmh_egress_queue u_b_egress (
    .clk          (clk_core),
    .clk_free     (clk_free),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_wen       (bc_wen[1]),
    .buffer_free  (b_buffer_free),
    .word_valid   (b_word_valid),
    .word_data    (b_word_data),
    .cr           (cr_b)
  );

  rmh_egress_framer u_b_framer (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .word_valid   (b_word_valid),
    .word_data    (b_word_data),
    .buffer_free  (b_buffer_free),
    .tx_valid     (b_tx_valid),
    .tx_data      (b_tx_data),
    .tx_last      (b_tx_last),
    .tx_ready     (b_tx_ready),
    .ev_sent      (ev_b_sent)
  );

endmodule
