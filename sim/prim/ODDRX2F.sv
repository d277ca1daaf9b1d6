// ODDRX2F simulation model
`timescale 1ps/1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic [3:0] word = '0;
  int         bit_index = 0;

  initial Q = 1'b0;

  // Send one bit on each edge clock edge, D0 first. Load on the falling
  // edge in the second half of SCLK, where the fabric data launched by the
  // last SCLK edge is stable.
  always @(posedge ECLK or negedge ECLK) begin
    Q <= RST ? 1'b0 : word[bit_index % 4];
    bit_index = bit_index + 1;
    if (!ECLK && !SCLK) begin
      word      = {D3, D2, D1, D0};
      bit_index = 0;
    end
  end

endmodule
