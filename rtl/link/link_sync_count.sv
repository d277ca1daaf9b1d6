// Gray-coded event counter crossing
module link_sync_count #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_pulse,
  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_count
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_gray;
  logic [WIDTH-1:0] gray_sync;

  // count events and publish the gray code
  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      count      <= count + WIDTH'(source_pulse);
      count_gray <= (count + WIDTH'(source_pulse)) ^ ((count + WIDTH'(source_pulse)) >> 1);
    end
  end

  link_sync_bit #(.WIDTH(WIDTH)) gray_synchronizer (
    .clk(destination_clk), .reset(destination_reset),
    .async_in(count_gray), .sync_out(gray_sync)
  );

  // convert back to binary
  always_ff @(posedge destination_clk) begin
    if (destination_reset) destination_count <= '0;
    else begin
      for (int i = 0; i < WIDTH; i++) destination_count[i] <= ^(gray_sync >> i);
    end
  end

endmodule
