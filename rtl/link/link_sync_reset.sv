// Reset synchronizer
module link_sync_reset (
  input  logic clk,
  input  logic async_reset,
  output logic reset
);

  (* async_reg = "true" *) logic meta;

  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset) begin
      meta  <= 1'b1;
      reset <= 1'b1;
    end else begin
      meta  <= 1'b0;
      reset <= meta;
    end
  end

endmodule
