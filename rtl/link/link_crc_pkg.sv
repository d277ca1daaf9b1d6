// Parallel link CRCs
package link_crc_pkg;

  import tso_pkg::crc8_word;
  import tso_pkg::crc32_word;
  import tso_pkg::crc32_half;

  // The CRCs are linear in their inputs, so each output bit is the XOR of
  // the input bits whose single-bit response sets it. Taking the responses
  // from the package functions keeps these bit-exact with them.
  function automatic logic [32*96-1:0] word_masks();
    logic [32*96-1:0] masks;
    for (int i = 0; i < 96; i++) begin
      logic [31:0] response;
      response = (i < 64) ? crc32_word(32'h0, 64'h1 << i) : crc32_word(32'h1 << (i - 64), 64'h0);
      for (int j = 0; j < 32; j++) masks[96*j + i] = response[j];
    end
    return masks;
  endfunction

  function automatic logic [32*64-1:0] half_masks();
    logic [32*64-1:0] masks;
    for (int i = 0; i < 64; i++) begin
      logic [31:0] response;
      response = (i < 32) ? crc32_half(32'h0, 32'h1 << i) : crc32_half(32'h1 << (i - 32), 32'h0);
      for (int j = 0; j < 32; j++) masks[64*j + i] = response[j];
    end
    return masks;
  endfunction

  function automatic logic [8*56-1:0] control_masks();
    logic [8*56-1:0] masks;
    for (int i = 0; i < 56; i++) begin
      logic [7:0] response;
      response = crc8_word(64'h100 << i);
      for (int j = 0; j < 8; j++) masks[56*j + i] = response[j];
    end
    return masks;
  endfunction

  // word step followed by the trailer's half step, as one matrix
  function automatic logic [32*128-1:0] trailer_masks();
    logic [32*128-1:0] masks;
    for (int i = 0; i < 128; i++) begin
      logic [31:0] response;
      if (i < 32) response = crc32_half(crc32_word(32'h0, 64'h0), 32'h1 << i);
      else if (i < 96) response = crc32_half(crc32_word(32'h0, 64'h1 << (i - 32)), 32'h0);
      else response = crc32_half(crc32_word(32'h1 << (i - 96), 64'h0), 32'h0);
      for (int j = 0; j < 32; j++) masks[128*j + i] = response[j];
    end
    return masks;
  endfunction

  localparam logic [32*96-1:0] WORD_MASKS    = word_masks();
  localparam logic [32*128-1:0] TRAILER_MASKS = trailer_masks();
  localparam logic [32*64-1:0] HALF_MASKS    = half_masks();
  localparam logic [8*56-1:0]  CONTROL_MASKS = control_masks();

  // CRC-32 step over a 64-bit word
  function automatic logic [31:0] link_crc32_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^({crc, word} & WORD_MASKS[96*j +: 96]);
    return result;
  endfunction

  // CRC-32 step over the trailer's low half
  function automatic logic [31:0] link_crc32_half(input logic [31:0] crc, input logic [31:0] half);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^({crc, half} & HALF_MASKS[64*j +: 64]);
    return result;
  endfunction

  // CRC-32 of a trailer whose packet ends with the given word
  function automatic logic [31:0] link_crc32_trailer(input logic [31:0] crc, input logic [63:0] word,
                                                     input logic [31:0] half);
    logic [31:0] result;
    for (int j = 0; j < 32; j++) result[j] = ^({crc, word, half} & TRAILER_MASKS[128*j +: 128]);
    return result;
  endfunction

  // CRC-8 of a control word, bits 63:8
  function automatic logic [7:0] link_crc8(input logic [55:0] content);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) result[j] = ^(content & CONTROL_MASKS[56*j +: 56]);
    return result;
  endfunction

endpackage
