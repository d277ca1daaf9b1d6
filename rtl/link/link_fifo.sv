// Dual-clock packet FIFO
module link_fifo #(
  parameter int WIDTH     = 66,
  parameter int ADDR_BITS = 9,
  parameter bit BLOCK_RAM_REGISTERED = 0
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_commit,
  output logic             write_active,
  output logic [ADDR_BITS:0] write_free,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_pop_pulse
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic write_local_reset;
  logic read_local_reset;
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] commit_gray;
  logic [ADDR_BITS:0] commit_gray_sync;
  logic [ADDR_BITS:0] commit_sync;
  logic [ADDR_BITS:0] read_pointer;
  logic [ADDR_BITS:0] read_pointer_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_sync;
  logic               commit_pending;
  logic               read_fetch;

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

  // Count the free words in one subtraction, from the read pointer moved on
  // by the depth, and tell a full FIFO by an equal compare alone.
  logic [ADDR_BITS:0] write_limit;

  assign write_limit = {~read_sync[ADDR_BITS], read_sync[ADDR_BITS-1:0]};
  assign write_free  = write_limit - write_pointer;
  assign write_full  = (write_limit == write_pointer);

  link_sync_bit #(.WIDTH(ADDR_BITS + 1)) read_pointer_synchronizer (
    .clk(write_clk), .reset(write_local_reset),
    .async_in(read_gray), .sync_out(read_gray_sync)
  );

  // read side, first word fall through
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
  logic filled;

  assign filled = fetched ? filled_after_fetch : filled_after_hold;

  always_ff @(posedge read_clk) begin
    if (read_local_reset) begin
      read_pointer       <= '0;
      read_pointer_next  <= (ADDR_BITS + 1)'(1);
      read_gray          <= '0;
      commit_sync        <= '0;
      fetched            <= 1'b0;
      filled_after_fetch <= 1'b0;
      filled_after_hold  <= 1'b0;
      read_pop_pulse     <= 1'b0;
    end else begin
      read_pop_pulse     <= read_fetch;
      commit_sync        <= gray_to_binary(commit_gray_sync);
      fetched            <= read_fetch;
      filled_after_fetch <= (read_pointer_next != commit_sync);
      filled_after_hold  <= (read_pointer != commit_sync);
      if (read_fetch) begin
        read_pointer      <= read_pointer_next;
        read_pointer_next <= read_pointer_next + 1'b1;
        read_gray         <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  if (!BLOCK_RAM_REGISTERED) begin : inferred
    logic [WIDTH-1:0] memory [DEPTH];
    logic             memory_valid;
    logic [WIDTH-1:0] memory_data;
    logic             read_move;

    always_ff @(posedge write_clk) begin
      if (write_enable && !write_local_reset) memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
    end

    // register the inferred block RAM output once more in the fabric
    assign read_move  = memory_valid && (!read_valid || read_ready);
    assign read_fetch = filled && (!memory_valid || !read_valid || read_ready);

    always_ff @(posedge read_clk) begin
      if (read_fetch) memory_data <= memory[read_pointer[ADDR_BITS-1:0]];
      if (read_move) read_data <= memory_data;
    end

    always_ff @(posedge read_clk) begin
      if (read_local_reset) begin
        memory_valid <= 1'b0;
        read_valid   <= 1'b0;
      end else begin
        if (read_fetch) memory_valid <= 1'b1;
        else if (read_move) memory_valid <= 1'b0;
        if (read_move) read_valid <= 1'b1;
        else if (read_ready) read_valid <= 1'b0;
      end
    end
  end else begin : registered
    // DP16KD in its 36-bit pseudo-dual-port mode (512 words, so ADDR_BITS
    // must be 9) with the output register, instantiated because Yosys does
    // not use that register. The read address and the output register load
    // every cycle, so a word fetched in cycle t shows at the output in cycle
    // t + 2 whatever the enables do, and the fabric never stalls the block
    // RAM. A fetch needs a free place among the two fabric registers below,
    // counting the words still in flight.
    localparam int BLOCKS = (WIDTH + 35) / 36;

    logic [36*BLOCKS-1:0] ram_write_data;
    // The pad bits of the last block are written as zeros and never read.
    // verilator lint_off UNUSEDSIGNAL
    logic [36*BLOCKS-1:0] ram_read_data;
    // verilator lint_on UNUSEDSIGNAL
    logic                 ram_write_enable;
    logic [13:0]          ram_write_address;
    logic [13:0]          ram_read_address;
    logic                 fetch_delayed;
    logic                 arrive;
    logic [1:0]           places_used;
    logic                 spare_valid;
    logic [WIDTH-1:0]     spare_data;
    logic                 take_head;
    logic                 read_move;
    logic                 spare_load;

    // Address bits 3 to 0 of a 36-bit write are its byte enables.
    assign ram_write_data    = (36*BLOCKS)'(write_data);
    assign ram_write_enable  = write_enable && !write_local_reset;
    assign ram_write_address = {write_pointer[8:0], 5'b01111};
    assign ram_read_address  = {read_pointer[8:0], 5'b00000};

    for (genvar b = 0; b < BLOCKS; b++) begin : block
      DP16KD #(
        .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
        .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"), .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"), .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
        .GSR("DISABLED")
      ) ram (
        .CLKA(write_clk), .CEA(ram_write_enable), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(ram_write_address[13]), .ADA12(ram_write_address[12]), .ADA11(ram_write_address[11]),
        .ADA10(ram_write_address[10]), .ADA9(ram_write_address[9]), .ADA8(ram_write_address[8]),
        .ADA7(ram_write_address[7]), .ADA6(ram_write_address[6]), .ADA5(ram_write_address[5]),
        .ADA4(ram_write_address[4]), .ADA3(ram_write_address[3]), .ADA2(ram_write_address[2]),
        .ADA1(ram_write_address[1]), .ADA0(ram_write_address[0]),
        .DIA17(ram_write_data[36*b+17]), .DIA16(ram_write_data[36*b+16]), .DIA15(ram_write_data[36*b+15]),
        .DIA14(ram_write_data[36*b+14]), .DIA13(ram_write_data[36*b+13]), .DIA12(ram_write_data[36*b+12]),
        .DIA11(ram_write_data[36*b+11]), .DIA10(ram_write_data[36*b+10]), .DIA9(ram_write_data[36*b+9]),
        .DIA8(ram_write_data[36*b+8]), .DIA7(ram_write_data[36*b+7]), .DIA6(ram_write_data[36*b+6]),
        .DIA5(ram_write_data[36*b+5]), .DIA4(ram_write_data[36*b+4]), .DIA3(ram_write_data[36*b+3]),
        .DIA2(ram_write_data[36*b+2]), .DIA1(ram_write_data[36*b+1]), .DIA0(ram_write_data[36*b+0]),
        .DIB17(ram_write_data[36*b+35]), .DIB16(ram_write_data[36*b+34]), .DIB15(ram_write_data[36*b+33]),
        .DIB14(ram_write_data[36*b+32]), .DIB13(ram_write_data[36*b+31]), .DIB12(ram_write_data[36*b+30]),
        .DIB11(ram_write_data[36*b+29]), .DIB10(ram_write_data[36*b+28]), .DIB9(ram_write_data[36*b+27]),
        .DIB8(ram_write_data[36*b+26]), .DIB7(ram_write_data[36*b+25]), .DIB6(ram_write_data[36*b+24]),
        .DIB5(ram_write_data[36*b+23]), .DIB4(ram_write_data[36*b+22]), .DIB3(ram_write_data[36*b+21]),
        .DIB2(ram_write_data[36*b+20]), .DIB1(ram_write_data[36*b+19]), .DIB0(ram_write_data[36*b+18]),
        .CLKB(read_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(ram_read_address[13]), .ADB12(ram_read_address[12]), .ADB11(ram_read_address[11]),
        .ADB10(ram_read_address[10]), .ADB9(ram_read_address[9]), .ADB8(ram_read_address[8]),
        .ADB7(ram_read_address[7]), .ADB6(ram_read_address[6]), .ADB5(ram_read_address[5]),
        .ADB4(ram_read_address[4]), .ADB3(ram_read_address[3]), .ADB2(ram_read_address[2]),
        .ADB1(ram_read_address[1]), .ADB0(ram_read_address[0]),
        .DOA17(ram_read_data[36*b+17]), .DOA16(ram_read_data[36*b+16]), .DOA15(ram_read_data[36*b+15]),
        .DOA14(ram_read_data[36*b+14]), .DOA13(ram_read_data[36*b+13]), .DOA12(ram_read_data[36*b+12]),
        .DOA11(ram_read_data[36*b+11]), .DOA10(ram_read_data[36*b+10]), .DOA9(ram_read_data[36*b+9]),
        .DOA8(ram_read_data[36*b+8]), .DOA7(ram_read_data[36*b+7]), .DOA6(ram_read_data[36*b+6]),
        .DOA5(ram_read_data[36*b+5]), .DOA4(ram_read_data[36*b+4]), .DOA3(ram_read_data[36*b+3]),
        .DOA2(ram_read_data[36*b+2]), .DOA1(ram_read_data[36*b+1]), .DOA0(ram_read_data[36*b+0]),
        .DOB17(ram_read_data[36*b+35]), .DOB16(ram_read_data[36*b+34]), .DOB15(ram_read_data[36*b+33]),
        .DOB14(ram_read_data[36*b+32]), .DOB13(ram_read_data[36*b+31]), .DOB12(ram_read_data[36*b+30]),
        .DOB11(ram_read_data[36*b+29]), .DOB10(ram_read_data[36*b+28]), .DOB9(ram_read_data[36*b+27]),
        .DOB8(ram_read_data[36*b+26]), .DOB7(ram_read_data[36*b+25]), .DOB6(ram_read_data[36*b+24]),
        .DOB5(ram_read_data[36*b+23]), .DOB4(ram_read_data[36*b+22]), .DOB3(ram_read_data[36*b+21]),
        .DOB2(ram_read_data[36*b+20]), .DOB1(ram_read_data[36*b+19]), .DOB0(ram_read_data[36*b+18])
      );
    end

    // Two fabric places sustain one word every two cycles, against at most
    // five words in eight cycles that the transmitter takes.
    assign read_fetch = filled && (places_used != 2'd2);
    assign take_head  = !read_valid || read_ready;
    assign read_move  = take_head && (spare_valid || arrive);
    assign spare_load = arrive && (spare_valid || !take_head);

    always_ff @(posedge read_clk) begin
      if (read_move) read_data <= spare_valid ? spare_data : ram_read_data[WIDTH-1:0];
      if (spare_load) spare_data <= ram_read_data[WIDTH-1:0];
    end

    always_ff @(posedge read_clk) begin
      if (read_local_reset) begin
        fetch_delayed <= 1'b0;
        arrive        <= 1'b0;
        places_used   <= '0;
        spare_valid   <= 1'b0;
        read_valid    <= 1'b0;
      end else begin
        fetch_delayed <= read_fetch;
        arrive        <= fetch_delayed;
        places_used   <= places_used + 2'(read_fetch) - 2'(read_valid && read_ready);
        if (read_move) read_valid <= 1'b1;
        else if (read_ready) read_valid <= 1'b0;
        if (spare_load) spare_valid <= 1'b1;
        else if (take_head) spare_valid <= 1'b0;
      end
    end
  end

endmodule
