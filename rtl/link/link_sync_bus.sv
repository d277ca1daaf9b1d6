// Handshake bus synchronizer
module link_sync_bus #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,
  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             acknowledge;
  logic [WIDTH-1:0] hold;
  logic             acknowledge_sync;
  logic             request_sync;

  link_sync_bit acknowledge_synchronizer (
    .clk(source_clk), .reset(source_reset),
    .async_in(acknowledge), .sync_out(acknowledge_sync)
  );

  link_sync_bit request_synchronizer (
    .clk(destination_clk), .reset(destination_reset),
    .async_in(request), .sync_out(request_sync)
  );

  // capture a new value once the last one was taken
  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request <= 1'b0;
      hold    <= '0;
    end else if (request == acknowledge_sync) begin
      hold    <= source_data;
      request <= ~request;
    end
  end

  // take the held value when the request toggles
  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      acknowledge      <= 1'b0;
      destination_data <= '0;
    end else if (request_sync != acknowledge) begin
      destination_data <= hold;
      acknowledge      <= request_sync;
    end
  end

endmodule
