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

  // Delay each edge on its own, as a transport delay, so that short pulses pass unchanged
  // The edges wait in a queue rather than in an intra-assignment delay, which a Verilator
  // build runs inside the always block, missing the edges that arrive meanwhile.
  time  edge_time [$];
  logic edge_value [$];
  event edge_queued;

  always @(A) begin
    edge_time.push_back($time + TAP_PS * tap);
    edge_value.push_back(A);
    -> edge_queued;
  end

  initial forever begin
    while (edge_time.size() == 0) @(edge_queued);
    if (edge_time[0] > $time) #(edge_time[0] - $time);
    Z = edge_value.pop_front();
    void'(edge_time.pop_front());
  end

endmodule
