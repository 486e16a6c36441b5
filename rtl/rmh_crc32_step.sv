// CRC-32 step over one 32-bit word, built as one flat parity per result bit.
module rmh_crc32_step (
  input  logic [31:0] crc,
  input  logic [31:0] word,
  output logic [31:0] next
);

  import rmh_pkg::*;

  // The step is linear, so each result bit is the parity of fixed bits of the
  // CRC and the word. Writing it that way lets synthesis balance the XOR trees,
  // where the bit-serial form of the package function leaves deep chains.
  typedef logic [31:0][63:0] matrix_t;

  function automatic matrix_t step_matrix();
    matrix_t     matrix;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = crc32_word(32'd1 << i, 32'd0);
      for (int j = 0; j < 32; j++) begin
        matrix[j][i] = column[j];
      end
      column = crc32_word(32'd0, 32'd1 << i);
      for (int j = 0; j < 32; j++) begin
        matrix[j][32 + i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam matrix_t STEP = step_matrix();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign next[j] = ^({word, crc} & STEP[j]);
  end

endmodule
