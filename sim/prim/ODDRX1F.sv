// ODDRX1F simulation model
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first, second;

  // D0 leaves in the high half of the cycle and D1 in the low half
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;
endmodule
/* verilator lint_on UNUSEDPARAM */
