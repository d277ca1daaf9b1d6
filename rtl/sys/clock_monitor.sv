// Clock activity monitor
module clock_monitor #(
  parameter int STOP_CYCLES   = 300,
  parameter int STEADY_CYCLES = 75000
) (
  input  logic clk_core,
  input  logic rst_core,
  input  logic watched_clock,
  output logic stopped,
  output logic running
);
  localparam int COUNT_BITS = $clog2(STEADY_CYCLES + 1);

  // Divide the watched clock so that the core clock samples every change
  /* verilator lint_off PROCASSINIT */
  logic [2:0] divider = '0;
  always_ff @(posedge watched_clock) divider <= divider + 3'd1;
  /* verilator lint_on PROCASSINIT */

  // Synchronize the divided clock
  (* async_reg = "true" *) logic [2:0] sampled;
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) sampled <= '0;
    else          sampled <= {sampled[1:0], divider[2]};
  end
  wire edge_seen = sampled[2] ^ sampled[1];

  // Count quiet and good time
  logic [COUNT_BITS-1:0] quiet_count, good_count;
  wire gone_quiet = !edge_seen && quiet_count == COUNT_BITS'(STOP_CYCLES - 1);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      quiet_count <= '0;
      good_count  <= '0;
      stopped     <= 1'b1;
      running     <= 1'b0;
    end else begin
      if (edge_seen) quiet_count <= '0;
      else if (quiet_count != COUNT_BITS'(STOP_CYCLES)) quiet_count <= quiet_count + 1'b1;

      if (gone_quiet) begin
        stopped    <= 1'b1;
        running    <= 1'b0;
        good_count <= '0;
      end else if (edge_seen || !stopped) begin
        stopped <= 1'b0;
        if (good_count == COUNT_BITS'(STEADY_CYCLES)) running <= 1'b1;
        else good_count <= good_count + 1'b1;
      end
    end
  end
endmodule
