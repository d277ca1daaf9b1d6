// Pipelined ZBT SRAM model
`timescale 1ns / 1ps

// Sample controls and write data on sram_clk itself, as if the clock and the
// other outputs had equal output delays, and drive read data after the whole
// round trip, lumped and measured from the sram_clk edge at which it is due.
module zbt_sram_model (
  input  wire        sram_clk,
  input  wire [18:0] sram_a,
  inout  wire [35:0] sram_dq,
  input  wire        sram_ce_n,
  input  wire        sram_we_n,
  input  wire        sram_adv_ld_n,
  input  wire        sram_oe_n,
  input  wire [3:0]  sram_bw_n,
  input  wire        controller_drives,
  input  wire        capture_clock
);

  // Assumed part and board figures
  real valid_delay   = 7.7;   // 3.5 clock out + 0.5 board + 3.2 tCO + 0.5 board
  real hold_delay    = 5.0;   // 2.5 clock out + 0.5 board + 1.5 tOH + 0.5 board
  real release_delay = 7.5;   // 3.5 clock out + 0.5 board + 3.0 tCHZ + 0.5 board
  real low_z_delay   = 1.0;   // tCLZ at the SRAM pins
  real high_z_delay  = 3.0;   // tCHZ at the SRAM pins
  int  read_latency  = 1;
  int  write_latency = 2;

  // Windows of the SRAM timing budget, uncertainty plus setup or hold
  // Read: 0.5 skew + 0.1 phase + 0.2 duty cycle + 1.0 setup or 0.5 hold at the IDDRX1F.
  // Write: 0.5 skew + 0.1 phase + 0.2 mismatch + 1.5 setup or 0.5 hold at the SRAM.
  localparam real READ_SETUP  = 1.8;
  localparam real READ_HOLD   = 1.3;
  localparam real WRITE_SETUP = 2.3;
  localparam real WRITE_HOLD  = 1.3;
  localparam real ROUNDING    = 0.001;

  logic [35:0] memory [int];
  int          write_parity_errors = 0;
  int          contention_events = 0;
  int          operations = 0;
  int          read_setup_violations = 0;
  int          read_hold_violations = 0;
  int          write_setup_violations = 0;
  int          write_hold_violations = 0;
  int          captures_checked = 0;
  bit          log_write [$];
  int          log_address [$];
  logic [31:0] log_data [$];
  string       fault = "";

  typedef struct {
    bit          valid;
    bit          write;
    int          address;
    logic [3:0]  byte_enable_n;
  } operation_t;

  operation_t pipeline [$];

  logic [35:0] drive_value = 'x;
  logic        drive_enable = 1'b0;
  logic        sram_side_driving = 1'b0;

  assign sram_dq = drive_enable ? drive_value : 'z;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault == "valid_late") valid_delay = 11.1;
    if (fault == "hold_short") hold_delay = 0.9;
    if (fault == "latency") read_latency = 2;
    if (fault == "contention") high_z_delay = 26.3;
    void'($value$plusargs("valid_delay=%f", valid_delay));
    void'($value$plusargs("hold_delay=%f", hold_delay));
    void'($value$plusargs("high_z_delay=%f", high_z_delay));
    $display("model: read data valid %.2f ns and invalid %.2f ns after the next edge", valid_delay, hold_delay);
    for (int k = 0; k < 3; k++) pipeline.push_back('{1'b0, 1'b0, 0, 4'hF});
  end

  function automatic logic [3:0] parity(input logic [31:0] data);
    for (int k = 0; k < 4; k++) parity[k] = ^data[8 * k +: 8];
  endfunction

  function automatic logic [35:0] read_word(input int address);
    return memory.exists(address) ? memory[address] : {parity(32'(address) ^ 32'hA5A5_0000), 32'(address) ^ 32'hA5A5_0000};
  endfunction

  always @(posedge sram_clk) begin
    operation_t current;
    operation_t due;
    operation_t read_due;
    current.valid         = !sram_ce_n && !sram_adv_ld_n;
    current.write         = !sram_we_n;
    current.address       = int'(sram_a);
    current.byte_enable_n = sram_bw_n;
    if (current.valid) begin
      operations++;
      log_write.push_back(current.write);
      log_address.push_back(current.address);
    end
    pipeline.push_back(current);
    due = pipeline[pipeline.size() - 1 - write_latency];
    read_due = pipeline[pipeline.size() - 1 - read_latency];
    void'(pipeline.pop_front());

    // Take write data at its due edge
    if (due.valid && due.write) log_data.push_back(sram_dq[31:0]);
    if (due.valid && due.write) begin
      logic [35:0] word;
      logic [3:0]  expected_parity;
      word = read_word(due.address);
      expected_parity = parity(sram_dq[31:0]) ^ ((fault == "write_parity") ? 4'hF : 4'h0);
      for (int k = 0; k < 4; k++) begin
        if (!due.byte_enable_n[k]) begin
          word[8 * k +: 8] = sram_dq[8 * k +: 8];
          word[32 + k] = sram_dq[32 + k];
          if (sram_dq[32 + k] !== expected_parity[k]) write_parity_errors++;
        end
      end
      memory[due.address] = word;
    end

    // End the data of the previous edge, then drive this edge's word
    // Each drive keeps its own copy of the word, so a round trip past the next edge
    // still drives the word of its own edge.
    if (read_due.valid && !read_due.write && !sram_oe_n) begin
      fork
        automatic logic [35:0] word = read_word(read_due.address);
        begin
          #(low_z_delay) sram_side_driving = 1'b1;
        end
        begin
          #(hold_delay) end_data(invalid(word));
          drive_enable = 1'b1;
        end
        begin
          #(valid_delay) start_data(word);
        end
      join_none
    end else begin
      fork
        begin
          #(high_z_delay) sram_side_driving = 1'b0;
        end
        begin
          #(hold_delay) end_data(invalid(drive_value));
          #(release_delay > hold_delay ? release_delay - hold_delay : 0.0) drive_enable = 1'b0;
        end
      join_none
    end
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

  // Track the valid word for the capture window
  bit      data_valid = 1'b0;
  bit      data_captured = 1'b0;
  realtime data_start;
  realtime capture_time;

  task automatic start_data(input logic [35:0] word);
    drive_value = word;
    drive_enable = 1'b1;
    data_valid = 1'b1;
    data_captured = 1'b0;
    data_start = $realtime;
  endtask

  task automatic end_data(input logic [35:0] value);
    if (data_valid && data_captured && $realtime - capture_time < READ_HOLD - ROUNDING) begin
      read_hold_violations++;
      if (read_hold_violations < 4)
        $display("FAIL: read data ended %.2f ns after the capture at %.2f ns", $realtime - capture_time, capture_time);
    end
    drive_value = value;
    data_valid = 1'b0;
  endtask

  // Check each capture edge inside valid data against the read window
  always @(negedge capture_clock) begin
    if (data_valid) begin
      captures_checked++;
      if ($realtime - data_start < READ_SETUP - ROUNDING) begin
        read_setup_violations++;
        if (read_setup_violations < 4)
          $display("FAIL: read data valid %.2f ns before the capture at %.2f ns", $realtime - data_start, $realtime);
      end
      data_captured = 1'b1;
      capture_time = $realtime;
    end
  end

  // Check the address and controls against the write window at each SRAM edge
  realtime control_change = -100.0;
  realtime last_edge = -100.0;

  always @(sram_a or sram_ce_n or sram_we_n or sram_bw_n) begin
    if ($realtime - last_edge < WRITE_HOLD - ROUNDING) begin
      write_hold_violations++;
      if (write_hold_violations < 4)
        $display("FAIL: address or controls changed %.2f ns after the SRAM edge", $realtime - last_edge);
    end
    control_change = $realtime;
  end

  always @(posedge sram_clk) begin
    if ($realtime - control_change < WRITE_SETUP - ROUNDING) begin
      write_setup_violations++;
      if (write_setup_violations < 4)
        $display("FAIL: address or controls changed %.2f ns before the SRAM edge at %.2f ns",
                 $realtime - control_change, $realtime);
    end
    last_edge = $realtime;
  end

  // Flag both sides driving the bus at the SRAM pins
  always #0.25 begin
    if (sram_side_driving && controller_drives) contention_events++;
  end

  task automatic corrupt(input int address, input int bit_index);
    logic [35:0] word;
    word = read_word(address);
    word[bit_index] = ~word[bit_index];
    memory[address] = word;
  endtask

  task automatic preload(input int address, input logic [31:0] data);
    memory[address] = {parity(data), data};
  endtask

endmodule
