// Reset release synchronizer
module reset_release #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);
  // Start in reset from configuration, because the clock may not run and the
  // reset input may never rise before the first release.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0] chain = '1;
  /* verilator lint_on PROCASSINIT */

  // Assert at once, release after STAGES clock edges
  // Keep every instance, because instances with the same inputs would otherwise
  // merge into one chain that drives units on both sides of the die.
  (* keep *)
  always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in) chain <= '1;
    else          chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign reset_out = chain[STAGES-1];
endmodule
