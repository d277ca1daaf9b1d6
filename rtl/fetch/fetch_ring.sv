// Fetch ring buffer
module fetch_ring (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] memory [1024];

  // write completion payload
  always_ff @(posedge clk_write)
    if (write_enable)
      memory[write_address] <= write_data;

  // read for the segmenter
  always_ff @(posedge clk_read)
    if (read_enable)
      read_data <= memory[read_address];

endmodule
