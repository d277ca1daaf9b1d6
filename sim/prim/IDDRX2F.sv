// IDDRX2F simulation model
`timescale 1ps/1ps
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  // Capture window. A data edge inside it gives a random bit, as a real
  // flip-flop would resolve a setup or hold violation either way.
  localparam realtime SETUP_PS = 40;
  localparam realtime HOLD_PS  = 40;

  realtime    last_change = 0;
  logic [3:0] samples     = '0;
  logic [3:0] word        = '0;

  initial {Q3, Q2, Q1, Q0} = '0;

  // Name both edges, because a Verilator build never runs a plain @(D) block here
  always @(posedge D or negedge D) last_change = $realtime;

  // sample on both edge clock edges, judged once the hold time has passed
  always @(posedge ECLK or negedge ECLK) begin
    realtime    edge_time;
    logic       value;
    logic       last_of_word;
    edge_time    = $realtime;
    value        = D;
    last_of_word = !ECLK && !SCLK;
    #(HOLD_PS);
    if (last_change >= edge_time - SETUP_PS) value = 1'($urandom);
    samples = {value, samples[3:1]};
    if (last_of_word) word = samples;
  end

  // hand the four bits to the fabric, Q0 earliest
  always @(posedge SCLK or posedge RST) begin
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else if (!ALIGNWD) {Q3, Q2, Q1, Q0} <= word;
  end

endmodule
