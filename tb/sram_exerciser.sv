// SRAM model exerciser
`timescale 1ns / 1ps

module sram_exerciser (
  input  logic        enable,
  output logic        clk,
  output logic [18:0] address,
  inout  wire  [35:0] dq,
  output logic        ce_n,
  output logic        we_n,
  output logic        adv_ld_n,
  output logic        oe_n,
  output logic [3:0]  bw_n
);
  import tb_dpi_pkg::*;

  typedef struct {
    bit          valid;
    bit          write;
    bit          burst;
    logic [18:0] address;
    logic [35:0] data;
    logic [3:0]  bw_n;
    logic [35:0] expected;
  } operation_t;

  operation_t  program_list [$];
  logic [35:0] shadow [int];
  operation_t  issued, one_back, two_back;
  logic [35:0] drive_value = '0;
  logic        drive_enable = 1'b0;
  string       name;
  bit          contention, unwritten;

  assign dq = drive_enable ? drive_value : 36'bz;

  // Add one operation and track what a read must return.
  function automatic void add(bit valid, bit write, bit burst, logic [18:0] where, logic [3:0] byte_enables_n);
    operation_t operation;
    logic [35:0] word;
    operation.valid = valid;
    operation.write = write;
    operation.burst = burst;
    operation.address = where;
    operation.data = {$urandom, $urandom};
    operation.bw_n = byte_enables_n;
    word = shadow.exists(int'(where)) ? shadow[int'(where)] : '0;
    if (valid && write) begin
      for (int k = 0; k < 4; k++) begin
        if (!byte_enables_n[k]) begin
          word[8 * k +: 8] = operation.data[8 * k +: 8];
          word[32 + k] = operation.data[32 + k];
        end
      end
      shadow[int'(where)] = word;
    end
    operation.expected = word;
    program_list.push_back(operation);
  endfunction

  // build the access program
  initial begin
    logic [18:0] where [16];
    if (!$value$plusargs("case=%s", name)) name = "";
    contention = name == "sram_contention";
    unwritten = name == "sram_unwritten";
    for (int k = 0; k < 16; k++) where[k] = 19'($urandom) & ~19'h3;

    // single writes, then reads back to back
    for (int k = 0; k < 16; k++) add(1, 1, 0, where[k], 4'h0);
    for (int k = 0; k < 16; k++) add(1, 0, 0, where[k], 4'h0);

    // alternate writes and reads of the same word
    for (int k = 0; k < 8; k++) begin
      add(1, 1, 0, where[k] + 19'd1, 4'h0);
      add(1, 0, 0, where[k] + 19'd1, 4'h0);
      add(1, 0, 0, where[15 - k], 4'h0);
    end

    // byte writes
    for (int k = 0; k < 8; k++) add(1, 1, 0, where[k], 4'(k + 3));
    add(0, 0, 0, '0, 4'hF);
    for (int k = 0; k < 8; k++) add(1, 0, 0, where[k], 4'h0);

    // bursts of four
    add(1, 1, 0, where[3], 4'h0);
    for (int k = 1; k < 4; k++) add(1, 1, 1, {where[3][18:2], 2'(k)}, 4'h0);
    add(1, 0, 0, where[3], 4'h0);
    for (int k = 1; k < 4; k++) add(1, 0, 1, {where[3][18:2], 2'(k)}, 4'h0);
    if (unwritten) add(1, 0, 0, where[0] + 19'd2, 4'h0);
    for (int k = 0; k < 4; k++) add(0, 0, 0, '0, 4'hF);
  end

  initial begin
    clk = 1'b0;
    wait (enable);
    forever #5.0 clk = ~clk;
  end

  initial begin
    operation_t presented;
    presented = '{default: '0};
    issued = '{default: '0};
    one_back = '{default: '0};
    two_back = '{default: '0};
    ce_n = 1'b1;
    we_n = 1'b1;
    adv_ld_n = 1'b0;
    oe_n = 1'b0;
    bw_n = 4'hF;
    address = '0;
    wait (enable);
    while (program_list.size() > 0 || presented.valid || issued.valid || one_back.valid) begin
      @(posedge clk);
      two_back = one_back;
      one_back = issued;
      issued = presented;

      // check read data of the address clocked two edges ago
      if (two_back.valid && !two_back.write) begin
        if (dq === two_back.expected) begin
          tb_pass("sram");
        end else begin
          tb_fail("sram", $sformatf("read 0x%05h returned 0x%09h, expected 0x%09h", two_back.address, dq,
                                    two_back.expected), $realtime);
        end
      end

      // drive write data for the address clocked one edge ago
      #1.0;
      drive_enable = one_back.valid && one_back.write;
      drive_value = one_back.data;

      // A read's data window is driven here as well when the contention case asks for it.
      if (contention && one_back.valid && !one_back.write) begin
        drive_enable = 1'b1;
        drive_value = ~one_back.expected;
      end

      // present the next operation
      presented = program_list.size() > 0 ? program_list.pop_front() : '{default: '0};
      ce_n = !presented.valid;
      adv_ld_n = presented.valid && presented.burst;
      we_n = !(presented.valid && presented.write);
      address = presented.address;
      bw_n = presented.valid ? presented.bw_n : 4'hF;
    end
    tb_part_done();
  end

endmodule
