// Dual-clock frame FIFO
module mac_frame_fifo #(
  parameter int WIDTH           = 36,
  parameter int DEPTH_BITS      = 10,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter bit CUT_THROUGH     = 1'b0
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,
  input  logic             write_drop,
  output logic             write_space,
  output logic             write_open,
  output logic             write_side_reset,

  input  logic             read_clock,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_available,
  output logic             read_open,
  output logic             read_side_reset
);
  localparam int POINTER_BITS = DEPTH_BITS + 1;
  localparam logic [POINTER_BITS-1:0] DEPTH = POINTER_BITS'(1 << DEPTH_BITS);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode each bit as its own parity, not as a chain through the bits above it
  // Written as a chain, the decode mapped to one LUT a bit in series, ten levels that set clk_rx.
  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] value;
    for (int i = 0; i < POINTER_BITS; i++) value[i] = ^(gray >> i);
    return value;
  endfunction

  // Reset both sides when either side is reset
  wire combined_reset = write_reset | read_reset;
  reset_release write_release (.clock(write_clock), .reset_in(combined_reset), .reset_out(write_side_reset));
  reset_release read_release  (.clock(read_clock),  .reset_in(combined_reset), .reset_out(read_side_reset));

  logic [WIDTH-1:0] memory [1 << DEPTH_BITS];

  logic [POINTER_BITS-1:0] write_pointer, commit_pointer, commit_gray, read_seen;
  logic [POINTER_BITS-1:0] read_pointer, read_gray;
  (* async_reg = "true" *) logic [POINTER_BITS-1:0] read_gray_sync [2];
  (* async_reg = "true" *) logic [POINTER_BITS-1:0] commit_gray_sync [2];
  (* async_reg = "true" *) logic [1:0] read_alive_sync, write_alive_sync;

  // Publish every word at once in cut-through mode, which never drops
  // The commit registers then follow the write pointer one step at a time, so the Gray code that
  // crosses changes in one bit a write.
  wire commit = CUT_THROUGH || write_commit;
  wire drop   = !CUT_THROUGH && write_drop;

  // Write side
  always_ff @(posedge write_clock) begin
    if (write_enable) memory[write_pointer[DEPTH_BITS-1:0]] <= write_data;
  end

  always_ff @(posedge write_clock or posedge write_side_reset) begin
    if (write_side_reset) begin
      write_pointer     <= '0;
      commit_pointer    <= '0;
      commit_gray       <= '0;
      read_gray_sync[0] <= '0;
      read_gray_sync[1] <= '0;
      read_seen         <= '0;
      read_alive_sync   <= '0;
    end else begin
      read_gray_sync[0] <= read_gray;
      read_gray_sync[1] <= read_gray_sync[0];
      read_seen         <= from_gray(read_gray_sync[1]);
      read_alive_sync   <= {read_alive_sync[0], 1'b1};
      if (drop) begin
        write_pointer <= commit_pointer;
      end else if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        if (commit) begin
          commit_pointer <= write_pointer + 1'b1;
          commit_gray    <= to_gray(write_pointer + 1'b1);
        end
      end
    end
  end

  // Keep a registered space flag with three words in hand, since it is a cycle old and a writer may
  // have one more write in its own pipeline. The read pointer is decoded a cycle before it is used,
  // which only makes the flag more cautious.
  always_ff @(posedge write_clock or posedge write_side_reset) begin
    if (write_side_reset) write_space <= 1'b0;
    else write_space <= (write_pointer - read_seen) < DEPTH - POINTER_BITS'(2);
  end
  assign write_open  = read_alive_sync[1];

  // Read side
  logic [WIDTH-1:0] memory_data;
  always_ff @(posedge read_clock) begin
    if (read_enable) memory_data <= memory[read_pointer[DEPTH_BITS-1:0]];
  end

  // Register the block RAM output when asked, so that read data follows read_enable by two cycles
  if (OUTPUT_REGISTER) begin : g_output_register
    always_ff @(posedge read_clock) read_data <= memory_data;
  end else begin : g_direct
    assign read_data = memory_data;
  end

  always_ff @(posedge read_clock or posedge read_side_reset) begin
    if (read_side_reset) begin
      read_pointer        <= '0;
      read_gray           <= '0;
      commit_gray_sync[0] <= '0;
      commit_gray_sync[1] <= '0;
      write_alive_sync    <= '0;
    end else begin
      commit_gray_sync[0] <= commit_gray;
      commit_gray_sync[1] <= commit_gray_sync[0];
      write_alive_sync    <= {write_alive_sync[0], 1'b1};
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
    end
  end

  assign read_available = commit_gray_sync[1] != read_gray;
  assign read_open      = write_alive_sync[1];
endmodule
