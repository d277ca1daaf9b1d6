// Clock-only domain case
module clock_only (
  input  logic clk_a,
  input  logic clk_c,
  input  logic data_in,
  output logic data_out,
  output logic clock_out
);

  // register the data in the a domain
  always_ff @(posedge clk_a) data_out <= data_in;

  // forward clk_c through an output cell with constant halves
  ODDRX1F forward (.SCLK(clk_c), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(clock_out));

endmodule

// Same, with a flop on clk_c and the forwarded halves taken from data
module clock_only_broken (
  input  logic clk_a,
  input  logic clk_c,
  input  logic data_in,
  output logic data_out,
  output logic clock_out
);

  logic held;

  // register the data in the a domain
  always_ff @(posedge clk_a) data_out <= data_in;

  // sample it on clk_c, which the table keeps for the forwarded clock
  always_ff @(posedge clk_c) held <= data_out;

  // forward a data bit instead of a constant
  ODDRX1F forward (.SCLK(clk_c), .RST(1'b0), .D0(held), .D1(1'b0), .Q(clock_out));

endmodule
