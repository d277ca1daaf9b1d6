// Ethernet frame check sequence
package mac_crc;

  // Residue left by a frame whose FCS is correct
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // Advance the reflected CRC-32 by one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 0; i < 8; i++) begin
      if (crc[0] ^ data[i]) crc = (crc >> 1) ^ 32'hEDB88320;
      else                  crc = crc >> 1;
    end
    return crc;
  endfunction

endpackage
