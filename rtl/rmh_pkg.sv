// Shared constants, header fields and the CRC-32 step of Dochart-RMH.
package rmh_pkg;

  // SIZING
  localparam int DESC_DEPTH = 8;            // descriptor FIFO entries, 8 to 32
  localparam int MAX_DATA_WORDS = 16;
  localparam int ROOM_WORDS = MAX_DATA_WORDS + 3;
  localparam int QUEUE_WORDS = 512;

  // HEADER FIELDS
  localparam int LENGTH_LSB = 0;
  localparam int LENGTH_MSB = 4;
  localparam int SOURCE_LSB = 8;
  localparam int SOURCE_MSB = 10;

  // CONFIGURATION RESET VALUES
  localparam logic [9:0] WORD_THR_RESET = 10'd384;
  localparam logic [5:0] DESC_THR_RESET = 6'(DESC_DEPTH * 3 / 4);

  // CRC-32, reflected 0xEDB88320, one 32-bit word least significant bit first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 32; i++) begin
      if (next[0] ^ word[i])
        next = (next >> 1) ^ 32'hEDB88320;
      else
        next = next >> 1;
    end
    return next;
  endfunction

  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;

endpackage
