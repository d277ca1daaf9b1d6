// DELAYF simulation model
`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // Tap step of the ECP5 input delay, nominal figure.
  localparam int TAP_PS = 25;
  localparam int TAPS   = 128;

  int tap = DEL_VALUE;

  initial begin
    Z = 1'b0;
    if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYF model supports DEL_MODE \"USER_DEFINED\" only");
  end

  // load the default setting, or step once on the falling edge of MOVE
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN) tap = DEL_VALUE;
    else if (!DIRECTION && tap < TAPS - 1) tap = tap + 1;
    else if (DIRECTION && tap > 0) tap = tap - 1;
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

  // transport delay, so that short pulses pass unchanged
  always @(A) Z <= #(TAP_PS * tap) A;

endmodule
