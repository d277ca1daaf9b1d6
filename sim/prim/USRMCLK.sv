// USRMCLK simulation model
module USRMCLK (
  input logic USRMCLKI,
  input logic USRMCLKTS
);
  // Flash clock as seen on the MCLK ball
  wire pin = USRMCLKTS ? 1'bz : USRMCLKI;
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_pin = pin;
  /* verilator lint_on UNUSEDSIGNAL */
endmodule
