// Dual-clock packet FIFO
module link_fifo #(
  parameter int WIDTH     = 66,
  parameter int ADDR_BITS = 9
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,
  output logic             write_active,
  output logic [ADDR_BITS:0] write_free,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_pop_pulse
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] memory [DEPTH];

  logic write_local_reset;
  logic read_local_reset;
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] commit_gray;
  logic [ADDR_BITS:0] commit_gray_sync;
  logic [ADDR_BITS:0] commit_sync;
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_sync;
  logic               commit_pending;
  logic               read_fetch;
  logic               read_move;
  logic               memory_valid;
  logic [WIDTH-1:0]   memory_data;

  function automatic logic [ADDR_BITS:0] gray_to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    for (int i = 0; i <= ADDR_BITS; i++) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // Hold both sides in reset while either one is, so that a reset on one side
  // never leaves a partial packet or a stale pointer on the other.
  link_sync_reset write_reset_bridge (
    .clk(write_clk), .async_reset(write_reset | read_reset), .reset(write_local_reset)
  );

  link_sync_reset read_reset_bridge (
    .clk(read_clk), .async_reset(write_reset | read_reset), .reset(read_local_reset)
  );

  assign write_active = ~write_local_reset;

  // write side
  always_ff @(posedge write_clk) begin
    if (write_enable && !write_local_reset) memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
  end

  // A commit takes in the word written in its own cycle and is published
  // one cycle later.
  always_ff @(posedge write_clk) begin
    if (write_local_reset) begin
      write_pointer  <= '0;
      commit_pending <= 1'b0;
      commit_gray    <= '0;
      read_sync      <= '0;
    end else begin
      if (write_enable) write_pointer <= write_pointer + 1'b1;
      commit_pending <= write_commit;
      if (commit_pending) commit_gray <= write_pointer ^ (write_pointer >> 1);
      read_sync <= gray_to_binary(read_gray_sync);
    end
  end

  assign write_free = (ADDR_BITS + 1)'(DEPTH) - (write_pointer - read_sync);

  link_sync_bit #(.WIDTH(ADDR_BITS + 1)) read_pointer_synchronizer (
    .clk(write_clk), .reset(write_local_reset),
    .async_in(read_gray), .sync_out(read_gray_sync)
  );

  // Read side, first word fall through. The block RAM output is registered
  // once more in the fabric because its clock-to-output time alone takes
  // most of a 167 MHz cycle.
  link_sync_bit #(.WIDTH(ADDR_BITS + 1)) commit_pointer_synchronizer (
    .clk(read_clk), .reset(read_local_reset),
    .async_in(commit_gray), .sync_out(commit_gray_sync)
  );

  // Judge emptiness for both outcomes of this cycle's fetch, so that the
  // next fetch only picks one of two flags. The commit pointer is a cycle
  // older for it, which can only hold a word back.
  logic fetched;
  logic filled_after_fetch;
  logic filled_after_hold;

  assign read_move  = memory_valid && (!read_valid || read_ready);
  assign read_fetch = (fetched ? filled_after_fetch : filled_after_hold) &&
                      (!memory_valid || !read_valid || read_ready);

  always_ff @(posedge read_clk) begin
    if (read_fetch) memory_data <= memory[read_pointer[ADDR_BITS-1:0]];
    if (read_move) read_data <= memory_data;
  end

  always_ff @(posedge read_clk) begin
    if (read_local_reset) begin
      read_pointer       <= '0;
      read_gray          <= '0;
      commit_sync        <= '0;
      fetched            <= 1'b0;
      filled_after_fetch <= 1'b0;
      filled_after_hold  <= 1'b0;
      memory_valid       <= 1'b0;
      read_valid         <= 1'b0;
      read_pop_pulse     <= 1'b0;
    end else begin
      read_pop_pulse     <= read_fetch;
      commit_sync        <= gray_to_binary(commit_gray_sync);
      fetched            <= read_fetch;
      filled_after_fetch <= (read_pointer + 1'b1 != commit_sync);
      filled_after_hold  <= (read_pointer != commit_sync);
      if (read_fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end
      if (read_fetch) memory_valid <= 1'b1;
      else if (read_move) memory_valid <= 1'b0;
      if (read_move) read_valid <= 1'b1;
      else if (read_ready) read_valid <= 1'b0;
    end
  end

endmodule
