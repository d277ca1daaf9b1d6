// Dual-clock frame FIFO
module mac_frame_fifo #(
  parameter int WIDTH           = 36,
  parameter int DEPTH_BITS      = 10,
  parameter bit BLOCK_RAM_REGISTERED = 1'b0,
  parameter bit CUT_THROUGH          = 1'b0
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
  if (!BLOCK_RAM_REGISTERED) begin : inferred
    logic [WIDTH-1:0] memory [1 << DEPTH_BITS];

    always_ff @(posedge write_clock) begin
      if (write_enable) memory[write_pointer[DEPTH_BITS-1:0]] <= write_data;
    end

    always_ff @(posedge read_clock) begin
      if (read_enable) read_data <= memory[read_pointer[DEPTH_BITS-1:0]];
    end
  end else begin : registered
    // Read 2,048 x 9 block RAMs through their output registers, which Yosys does not use
    // The word leaves the output register 0.8 ns after the clock, against 5.05 ns from the array,
    // which leaves room for the select between the block RAMs in depth. Read data follows
    // read_enable by three cycles and stays until the next read. DEPTH_BITS must be 12 or more.
    localparam int ADDRESS_BITS = 11;
    localparam int SELECT_BITS  = DEPTH_BITS - ADDRESS_BITS;
    localparam int SLICES       = (WIDTH + 8) / 9;
    localparam int BLOCKS       = SLICES << SELECT_BITS;

    logic [9*SLICES-1:0] padded_write_data;
    // The pad bits of the last slice are written as zeros and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9*SLICES-1:0] block_data [1 << SELECT_BITS];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [SELECT_BITS-1:0] write_block;
    logic [SELECT_BITS-1:0] read_block [2];
    logic [13:0] write_address, read_address;

    // Address bits 2 to 0 are unused in the 9-bit mode
    assign padded_write_data = (9*SLICES)'(write_data);
    assign write_block       = write_pointer[DEPTH_BITS-1:ADDRESS_BITS];
    assign write_address     = {write_pointer[ADDRESS_BITS-1:0], 3'b000};
    assign read_address      = {read_pointer[ADDRESS_BITS-1:0], 3'b000};

    for (genvar b = 0; b < BLOCKS; b++) begin : block
      localparam int DEPTH_INDEX = b / SLICES;
      localparam int SLICE       = b % SLICES;
      wire [8:0] data_in = padded_write_data[9*SLICE +: 9];
      wire       write_here = write_enable && write_block == SELECT_BITS'(DEPTH_INDEX);
      logic [8:0] data_out;

      DP16KD #(
        .DATA_WIDTH_A(9), .DATA_WIDTH_B(9),
        .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) ram (
        .CLKA(write_clock), .CEA(write_here), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
        .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
        .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
        .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
        .ADA1(write_address[1]), .ADA0(write_address[0]),
        .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
        .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
        .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]), .DIA5(data_in[5]), .DIA4(data_in[4]),
        .DIA3(data_in[3]), .DIA2(data_in[2]), .DIA1(data_in[1]), .DIA0(data_in[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        .CLKB(read_clock), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
        .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
        .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
        .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
        .ADB1(read_address[1]), .ADB0(read_address[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
        .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]), .DOB5(data_out[5]), .DOB4(data_out[4]),
        .DOB3(data_out[3]), .DOB2(data_out[2]), .DOB1(data_out[1]), .DOB0(data_out[0])
      );

      assign block_data[DEPTH_INDEX][9*SLICE +: 9] = data_out;
    end

    // Follow each read's block through the array read and the output register, then select
    always_ff @(posedge read_clock) begin
      if (read_enable) read_block[0] <= read_pointer[DEPTH_BITS-1:ADDRESS_BITS];
      read_block[1] <= read_block[0];
      read_data     <= block_data[read_block[1]][WIDTH-1:0];
    end

`ifndef SYNTHESIS
    initial if (DEPTH_BITS < 12) $fatal(1, "mac_frame_fifo: a registered read needs DEPTH_BITS of 12 or more");
`endif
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
