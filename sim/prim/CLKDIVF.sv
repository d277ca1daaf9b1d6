// CLKDIVF simulation model
`timescale 1ps/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV \"2.0\" only");
  end

  // halve the edge clock, holding one edge clock cycle while ALIGNWD is high
  always @(posedge CLKI or posedge RST) begin
    if (RST) CDIVX <= 1'b0;
    else if (!ALIGNWD) CDIVX <= ~CDIVX;
  end

endmodule
