// SRAM controller
module sram_controller
  import tso_pkg::sram_request_t;
(
  input  logic          clk_core,
  input  logic          rst_core,

  input  logic          request_valid [5],
  output logic          request_ready [5],
  input  sram_request_t request [5],
  output logic          response_valid [5],
  output logic [31:0]   response_data,
  output logic          response_error,
  output logic          write_ack_pulse,
  output logic          sram_reset_pulse,

  input  logic          clk_sram,
  input  logic          rst_sram,
  input  logic          clk_sram_capture,

  output logic          sram_clk,
  output logic [18:0]   sram_a,
  inout  wire  [35:0]   sram_dq,
  output logic          sram_ce_n,
  output logic          sram_we_n,
  output logic          sram_adv_ld_n,
  output logic          sram_oe_n,
  output logic [3:0]    sram_bw_n
);

  localparam logic [2:0] ACK_CODE = 3'd7;

  typedef struct packed {
    logic        write;
    logic        acknowledge;
    logic [2:0]  requester;
    logic [18:0] address;
    logic [31:0] data;
  } queued_request_t;

  typedef struct packed {
    logic [2:0]  code;
    logic        error;
    logic [31:0] data;
  } queued_response_t;

  // Hold both sides while either reset is asserted
  logic [2:0] sram_reset_in_core;
  logic [1:0] core_reset_in_sram;
  logic       core_hold;
  logic       sram_hold;

  always_ff @(posedge clk_core or posedge rst_sram)
    if (rst_sram)
      sram_reset_in_core <= '1;
    else
      sram_reset_in_core <= {sram_reset_in_core[1:0], 1'b0};

  always_ff @(posedge clk_sram or posedge rst_core)
    if (rst_core)
      core_reset_in_sram <= '1;
    else
      core_reset_in_sram <= {core_reset_in_sram[0], 1'b0};

  assign core_hold = rst_core || sram_reset_in_core[1];
  assign sram_hold = rst_sram || core_reset_in_sram[1];

  // Pulse in the first core cycle after an sram reset has been released
  assign sram_reset_pulse = sram_reset_in_core[2] && !sram_reset_in_core[1] && !rst_core;

  // Accept nothing until the sram side runs
  logic       sram_running;
  logic [1:0] sram_running_in_core;

  always_ff @(posedge clk_sram or posedge sram_hold)
    if (sram_hold)
      sram_running <= 1'b0;
    else
      sram_running <= 1'b1;

  always_ff @(posedge clk_core or posedge core_hold)
    if (core_hold)
      sram_running_in_core <= '0;
    else
      sram_running_in_core <= {sram_running_in_core[0], sram_running};

  // Arbitrate round robin, keeping the grant until last
  // The grant for the next cycle is chosen from this cycle's requests and held
  // in a register, so request_ready comes from registers alone and no
  // requester's valid reaches another requester's ready in the same cycle.
  // Give the queue manager the first grant for a short window after an sram
  // reset, so a reissued template update reaches the SRAM ahead of every
  // reissued fill.
  logic [4:0]      grant;
  logic [2:0]      grant_index;
  logic            locked;
  logic [2:0]      previous_grant;
  logic            input_open;
  logic            accept;
  logic            accept_last;
  logic            accepted_valid;
  queued_request_t accepted;
  queued_request_t queued;
  logic            queue_room;

  logic [4:0] choice_after_previous;
  logic [4:0] choice_after_grant;
  logic [4:0] choice;
  logic       favor_update;
  logic [4:0] favor_cycles;

  function automatic logic [4:0] round_robin(input logic [2:0] after, input logic [4:0] valid,
                                             input logic favor);
    logic [3:0] candidate;
    round_robin = '0;
    for (int step = 5; step >= 1; step--) begin
      candidate = 4'(after) + 4'(step);
      if (candidate >= 4'd5)
        candidate = candidate - 4'd5;
      if (valid[candidate[2:0]])
        round_robin = 5'(1) << candidate[2:0];
    end
    if (favor && valid[4])
      round_robin = 5'b10000;
  endfunction

  logic [4:0] requesting;

  always_comb
    for (int i = 0; i < 5; i++)
      requesting[i] = request_valid[i];

  // Pick the next owner both ways and choose once the current word is known
  assign choice_after_previous = round_robin(previous_grant, requesting, favor_update);
  assign choice_after_grant    = round_robin(grant_index, requesting, favor_update);

  always_comb begin
    accept      = 1'b0;
    accept_last = 1'b0;
    queued      = '0;
    for (int i = 0; i < 5; i++) begin
      request_ready[i] = grant[i] && input_open;
      if (grant[i]) begin
        accept             = request_valid[i] && input_open;
        accept_last        = request_valid[i] && input_open && request[i].last;
        queued.write       = request[i].write;
        queued.acknowledge = request[i].write && request[i].last && i == 4;
        queued.requester   = 3'(i);
        queued.address     = request[i].address;
        queued.data        = request[i].data;
      end
    end
    choice = accept_last ? choice_after_grant : choice_after_previous;
  end

  always_ff @(posedge clk_core or posedge core_hold) begin
    if (core_hold) begin
      grant          <= '0;
      grant_index    <= 3'd4;
      locked         <= 1'b0;
      previous_grant <= 3'd4;
    end else begin
      if (accept) begin
        locked <= !accept_last;
        if (accept_last)
          previous_grant <= grant_index;
      end
      if (accept ? accept_last : !locked) begin
        grant <= choice;
        for (int i = 0; i < 5; i++)
          if (choice[i])
            grant_index <= 3'(i);
      end
    end
  end

  always_ff @(posedge clk_core or posedge core_hold) begin
    if (core_hold) begin
      favor_update <= 1'b0;
      favor_cycles <= '0;
    end else if (sram_reset_pulse) begin
      favor_update <= 1'b1;
      favor_cycles <= '1;
    end else if (favor_update) begin
      favor_cycles <= favor_cycles - 5'd1;
      if ((accept_last && grant[4]) || (favor_cycles == '0 && !locked))
        favor_update <= 1'b0;
    end
  end

  // Register the accepted word
  // The input opens a cycle after the room is seen, and by then two words can
  // be on their way into the queue, so it opens only while three entries are free.
  always_ff @(posedge clk_core or posedge core_hold) begin
    if (core_hold) begin
      input_open     <= 1'b0;
      accepted_valid <= 1'b0;
      accepted       <= '0;
    end else begin
      input_open     <= sram_running_in_core[1] && !sram_reset_pulse && queue_room;
      accepted_valid <= accept;
      if (accept)
        accepted <= queued;
    end
  end

  // Cross to the sram domain
  logic            issue_ready;
  logic            pending_valid;
  queued_request_t pending;

  // Clear the queue's output with the reset, because the address register
  // below loads it on every cycle, issued or not.
  sram_crossing_fifo #(.WIDTH($bits(queued_request_t)), .DEPTH_BITS(4), .ROOM(3), .CLEAR_OUTPUT(1'b1))
    request_queue (
    .write_clock (clk_core),
    .write_reset (core_hold),
    .write_valid (accepted_valid),
    .write_ready (),
    .write_room  (queue_room),
    .write_data  (accepted),
    .read_clock  (clk_sram),
    .read_reset  (sram_hold),
    .read_valid  (pending_valid),
    .read_ready  (issue_ready),
    .read_data   (pending)
  );

  // Issue one access a cycle
  // The SRAM clock leaves 4 ns after clk_sram, which shifts the card's write data late
  // against the ZBT data slot, so a write waits two cycles after a read and a
  // read waits one cycle after a write, to avoid both sides driving DQ.
  logic [1:0] recent_read;
  logic       recent_write;
  logic       issue;

  assign issue       = pending_valid && !(pending.write && recent_read != '0)
                       && !(!pending.write && recent_write);
  assign issue_ready = issue;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        acknowledge;
    logic [2:0]  requester;
    logic [31:0] data;
  } stage_t;

  stage_t      stage [1:5];
  logic [18:0] address_out;
  logic        ce_out_n;
  logic        we_out_n;
  logic [3:0]  bw_out_n;
  logic        oe_out_n;
  logic [35:0] dq_output;
  logic        dq_release;
  logic [35:0] dq_capture;

  function automatic logic [3:0] byte_parity(input logic [31:0] data);
    for (int k = 0; k < 4; k++)
      byte_parity[k] = ^data[8 * k +: 8];
  endfunction

  always_ff @(posedge clk_sram or posedge sram_hold) begin
    if (sram_hold) begin
      recent_read  <= '0;
      recent_write <= 1'b0;
      address_out  <= '0;
      ce_out_n     <= 1'b1;
      we_out_n     <= 1'b1;
      bw_out_n     <= '1;
      oe_out_n     <= 1'b1;
      dq_output    <= '0;
      dq_release   <= 1'b1;
      for (int s = 1; s <= 5; s++)
        stage[s] <= '0;
    end else begin
      recent_read  <= {recent_read[0], issue && !pending.write};
      recent_write <= issue && pending.write;

      // Address and control, one cycle ahead of their output cells
      address_out <= pending.address;
      ce_out_n    <= !issue;
      we_out_n    <= !(issue && pending.write);
      bw_out_n    <= (issue && pending.write) ? 4'b0000 : 4'b1111;
      oe_out_n    <= 1'b0;

      stage[1].valid       <= issue;
      stage[1].write       <= pending.write;
      stage[1].acknowledge <= pending.acknowledge;
      stage[1].requester   <= pending.requester;
      stage[1].data        <= pending.data;
      for (int s = 2; s <= 5; s++)
        stage[s] <= stage[s - 1];

      // Write data and its enable two cycles after the address
      dq_output  <= {byte_parity(stage[2].data), stage[2].data};
      dq_release <= !(stage[2].valid && stage[2].write);
    end
  end

  // Register every output in its I/O cell
  // Each output leaves through an ODDRX1F with both halves equal, the cell that
  // forwards the SRAM clock, so every pin has the same clock-to-pad delay as
  // the clock. These cells have no reset, because a reset would drive CE# and
  // WE# low, so the pins take their idle levels at the first clk_sram edge of
  // a reset.
  for (genvar i = 0; i < 19; i++) begin : g_address
    ODDRX1F address_cell (.SCLK(clk_sram), .RST(1'b0), .D0(address_out[i]), .D1(address_out[i]), .Q(sram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_byte_write
    ODDRX1F byte_write_cell (.SCLK(clk_sram), .RST(1'b0), .D0(bw_out_n[i]), .D1(bw_out_n[i]), .Q(sram_bw_n[i]));
  end

  ODDRX1F chip_enable_cell (.SCLK(clk_sram), .RST(1'b0), .D0(ce_out_n), .D1(ce_out_n), .Q(sram_ce_n));
  ODDRX1F write_enable_cell (.SCLK(clk_sram), .RST(1'b0), .D0(we_out_n), .D1(we_out_n), .Q(sram_we_n));
  ODDRX1F output_enable_cell (.SCLK(clk_sram), .RST(1'b0), .D0(oe_out_n), .D1(oe_out_n), .Q(sram_oe_n));
  ODDRX1F advance_cell (.SCLK(clk_sram), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(sram_adv_ld_n));

  // Drive and capture DQ in its I/O cells
  // The tristate register is one flop a pin, because nextpnr packs an
  // OFS1P3BX into the I/O cell only when it drives a single pad. The three
  // cells of a pin share sram_hold, so DQ is released as soon as a reset
  // starts. Read data is taken on the falling clk_sram edge, 2.5 cycles after
  // the address edge at the pins and 11 ns after the SRAM edge that drives it,
  // and IDDRX1F passes it on at the next rising edge.
  logic [35:0] dq_pad_out;
  logic [35:0] dq_tristate;
  logic [35:0] dq_pad_in;
  logic [35:0] dq_rise_unused;

  for (genvar i = 0; i < 36; i++) begin : g_data
    ODDRX1F data_out_cell (.SCLK(clk_sram), .RST(sram_hold), .D0(dq_output[i]), .D1(dq_output[i]), .Q(dq_pad_out[i]));
    OFS1P3BX data_release_cell (.SCLK(clk_sram), .PD(sram_hold), .SP(1'b1), .D(dq_release), .Q(dq_tristate[i]));
    BB data_pad (.I(dq_pad_out[i]), .T(dq_tristate[i]), .O(dq_pad_in[i]), .B(sram_dq[i]));
    IDDRX1F data_in_cell (.SCLK(clk_sram), .RST(sram_hold), .D(dq_pad_in[i]), .Q0(dq_rise_unused[i]), .Q1(dq_capture[i]));
  end

  // Return reads and acknowledgements in order
  logic             response_write;
  queued_response_t response_entry;

  assign response_write       = stage[5].valid && (!stage[5].write || stage[5].acknowledge);
  assign response_entry.code  = stage[5].write ? ACK_CODE : stage[5].requester;
  assign response_entry.error = !stage[5].write && byte_parity(dq_capture[31:0]) != dq_capture[35:32];
  assign response_entry.data  = dq_capture[31:0];

  // The 512-entry response FIFO cannot fill, because the core side drains one
  // entry a cycle and accepts at most one request a cycle.
  logic             returned_valid;
  queued_response_t returned;

  sram_crossing_fifo #(.WIDTH($bits(queued_response_t)), .DEPTH_BITS(9)) response_queue (
    .write_clock (clk_sram),
    .write_reset (sram_hold),
    .write_valid (response_write),
    .write_ready (),
    .write_room  (),
    .write_data  (response_entry),
    .read_clock  (clk_core),
    .read_reset  (core_hold),
    .read_valid  (returned_valid),
    .read_ready  (1'b1),
    .read_data   (returned)
  );

  // Route responses
  // Register them, since the queue's block RAM output is slow and the flow
  // caches sit across the die.
  always_ff @(posedge clk_core or posedge core_hold) begin
    if (core_hold) begin
      for (int i = 0; i < 5; i++)
        response_valid[i] <= 1'b0;
      response_data   <= '0;
      response_error  <= 1'b0;
      write_ack_pulse <= 1'b0;
    end else begin
      for (int i = 0; i < 5; i++)
        response_valid[i] <= returned_valid && returned.code == 3'(i);
      response_data   <= returned.data;
      response_error  <= returned.error;
      write_ack_pulse <= returned_valid && returned.code == ACK_CODE;
    end
  end

  // Forward the SRAM clock from clk_sram_capture
  // The SRAM clock rises with clk_sram_capture, 4 ns after clk_sram, so read
  // data meets the falling-edge capture 11 ns after the SRAM edge that drives
  // it. The DQ input cells stay on clk_sram, because an I/O cell has one clock
  // for its input, output and tristate registers.
  ODDRX1F clock_forward (.D0(1'b1), .D1(1'b0), .SCLK(clk_sram_capture), .RST(1'b0), .Q(sram_clk));

endmodule
