// Pipelined SRAM model
`timescale 1ns / 1ps

module sram_model #(
  parameter real CLOCK_TO_DATA = 7.7,
  parameter real DATA_HOLD = 5.0
) (
  input  logic        clk,
  input  logic [18:0] address,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv_ld_n,
  input  logic        oe_n,
  input  logic [3:0]  bw_n
);
  import tb_dpi_pkg::*;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [18:0] address;
    logic [3:0]  bw_n;
  } operation_t;

  logic [35:0] memory [524288];
  bit          written [524288];
  operation_t  previous = '0;
  operation_t  before_previous = '0;
  logic [35:0] drive_value = '0;
  logic        drive_enable = 1'b0;

  assign dq = (drive_enable && !oe_n) ? drive_value : 36'bz;

  // Release 3.5 clock out + 0.5 board + 3.0 tCHZ + 0.5 board after the edge
  localparam real DATA_RELEASE = 7.5;

  // Take the read data edges from the parameters or the run options
  real clock_to_data = CLOCK_TO_DATA;
  real data_hold = DATA_HOLD;

  initial begin
    for (int k = 0; k < 524288; k++) memory[k] = '0;
    if ($value$plusargs("sram_clock_to_data_ns=%f", clock_to_data) | $value$plusargs("sram_data_hold_ns=%f", data_hold))
      $display("sram: read data valid %.2f ns after its edge and invalid %.2f ns after the next", clock_to_data, data_hold);
  end

  // Stand in for X, which Verilator does not keep
  // The complement of a word breaks every parity bit, so a capture of it never passes.
  function automatic logic [35:0] invalid(input logic [35:0] word);
`ifdef VERILATOR
    return ~word;
`else
    return 'x;
`endif
  endfunction

  // An address clocked at edge n is read out after edge n+1, and write data is taken at edge n+2.
  // The drive delays lump the read round trip of the SRAM timing budget from the card's clock
  // output cell to the card's DQ pins (clock out, board, clock to output, board). Read data is
  // valid CLOCK_TO_DATA after edge n+1 and invalid DATA_HOLD after edge n+2.
  always @(posedge clk) begin
    operation_t  current;
    logic [35:0] sampled;
    logic        read_now;
    logic [35:0] read_value;
    sampled = dq;

    // check the read data now being captured
    if (drive_enable && !oe_n && sampled !== drive_value)
      tb_fail("sram", $sformatf("bus shows 0x%09h while the SRAM drives 0x%09h", sampled, drive_value), $realtime);

    // write data two cycles after its address
    if (before_previous.valid && before_previous.write) begin
      for (int k = 0; k < 4; k++) begin
        if (!before_previous.bw_n[k]) begin
          memory[before_previous.address][8 * k +: 8] = sampled[8 * k +: 8];
          memory[before_previous.address][32 + k] = sampled[32 + k];
        end
      end
      written[before_previous.address] = 1'b1;
      sram_write_seen(int'(before_previous.address), $realtime);
    end

    // decode the new cycle
    current = '0;
    if (!adv_ld_n) begin
      if (!ce_n) begin
        current.valid = 1'b1;
        current.write = !we_n;
        current.address = address;
        current.bw_n = bw_n;
      end
    end else if (previous.valid) begin
      current = previous;
      current.address[1:0] = previous.address[1:0] + 2'd1;
      current.bw_n = bw_n;
    end

    // read data for the address of the previous edge
    read_now = previous.valid && !previous.write;
    read_value = read_now ? memory[previous.address] : '0;
    if (read_now && !written[previous.address])
      tb_fail("sram", $sformatf("read of unwritten word 0x%05h", previous.address), $realtime);

    // report reads of a template's control word, the first word of every fill
    if (read_now && previous.address[5:0] == 6'd0) sram_control_read_seen(int'(previous.address), $realtime);
    before_previous = previous;
    previous = current;

    // End the previous word, then drive this edge's word
    // Each drive keeps its own copy of the word, so the data can come later than the next edge.
    fork
      automatic logic        reading = read_now;
      automatic logic [35:0] word = read_value;
      begin
        #(data_hold);
        drive_value = invalid(reading ? word : drive_value);
        if (reading) drive_enable = 1'b1;
        if (!reading) begin
          #(data_hold < DATA_RELEASE ? DATA_RELEASE - data_hold : 0.0);
          drive_enable = 1'b0;
        end
      end
      if (reading) begin
        #(clock_to_data);
        drive_value = word;
        drive_enable = 1'b1;
      end
    join_none
  end

endmodule
