// Queue manager unit testbench
`timescale 1ns / 1ps

module queue_manager_tb;
  import tso_pkg::*;

  typedef logic [63:0] word_list_t [$];

  typedef struct {
    logic [63:0] data;
    logic        first;
    logic        last;
  } stream_word_t;

  typedef struct {
    logic [63:0] words [$];
    longint      cycle;
  } packet_t;

  // Clock and reset
  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  longint cycle = 0;

  always #5 clk_core = !clk_core;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Device ports
  logic           posted_valid;
  logic           posted_ready;
  logic [63:0]    posted_data;
  logic           posted_first;
  logic           posted_last;
  logic           reg_read_slot_free_pulse;
  logic           c2h_valid;
  logic           c2h_ready;
  logic [127:0]   c2h_data;
  logic           c2h_first;
  logic           c2h_last;
  logic           c2h_last_half;
  logic           c2h_frame_room = 1'b1;
  logic           link_up;
  logic           link_down_pulse;
  logic           link_epoch;
  logic [15:0]    rxbuf_credit_limit;
  logic           host_status_valid [PORTS];
  logic [15:0]    host_status_id [PORTS];
  logic           card_last_id_valid [PORTS];
  logic [15:0]    card_last_id [PORTS];
  logic           rdreq_valid;
  logic           rdreq_ready;
  logic [63:0]    rdreq_word;
  logic           desc_valid [PORTS];
  logic           desc_ready [PORTS];
  logic [63:0]    desc_data [PORTS];
  logic           desc_last [PORTS];
  logic           head_flow_valid [PORTS];
  logic [11:0]    head_flow [PORTS];
  logic           result_valid [PORTS];
  logic           result_ready [PORTS];
  send_result_t   result [PORTS];
  logic           rxf_valid [PORTS];
  logic           rxf_ready [PORTS];
  logic [63:0]    rxf_data [PORTS];
  logic           rxf_first [PORTS];
  logic           rxf_last [PORTS];
  logic           sram_request_valid;
  logic           sram_request_ready;
  sram_request_t  sram_request;
  logic           sram_response_valid;
  logic [31:0]    sram_response_data;
  logic           sram_response_error;
  logic           sram_write_ack_pulse;
  logic           sram_reset_pulse;
  logic           invalidate_valid;
  logic [11:0]    invalidate_flow;
  logic           port_flush [PORTS];
  logic           frame_sent_pulse [PORTS];
  logic [13:0]    frame_bytes [PORTS];
  logic           rx_frame_pulse [PORTS];
  logic           rx_drop_pulse [PORTS];
  logic           rx_fcs_error_pulse [PORTS];
  logic           rx_oversize_pulse [PORTS];
  logic           pause_received_pulse [PORTS];
  logic           pause_sent_pulse [PORTS];
  logic           pll_a_locked;
  logic           pll_b_locked;
  logic           phy_clock_running [PORTS];
  logic [31:0]    training_count;
  logic [31:0]    fault_count;
  logic [31:0]    port_control [PORTS];
  logic [47:0]    mac_address [PORTS];
  logic [3:0]     phy_reset;
  logic           mdio_start_pulse;
  logic           mdio_read;
  logic [4:0]     mdio_phy_address;
  logic [4:0]     mdio_register;
  logic [15:0]    mdio_write_data;
  logic           mdio_busy;
  logic [15:0]    mdio_read_data;
  logic [31:0]    flash_control_status;
  logic [31:0]    flash_data_status;
  logic [31:0]    flash_control;
  logic [31:0]    flash_data;
  logic           flash_control_write_pulse;
  logic           flash_data_write_pulse;
  logic           reboot_pulse;

  queue_manager dut (.*);

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("  FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Posted stream source
  stream_word_t posted_queue [$];

  initial posted_valid = 1'b0;

  always @(posedge clk_core) begin
    if (!posted_valid || posted_ready) begin
      posted_valid <= 1'b0;
      if (posted_queue.size() != 0 && !rst_core) begin
        stream_word_t next;
        next = posted_queue.pop_front();
        posted_valid <= 1'b1;
        posted_data  <= next.data;
        posted_first <= next.first;
        posted_last  <= next.last;
      end
    end
  end

  function automatic logic [63:0] header_word(input logic [7:0] kind, input int length, input logic [47:8] fields);
    logic [63:0] header;
    header = {kind, 8'(length), fields, 8'd0};
    header[7:0] = crc8_word(header);
    return header;
  endfunction

  task automatic post_write(input logic [23:0] address, input word_list_t payload,
                            input logic [1:0] first_halves = 2'b11, input logic [1:0] last_halves = 2'b11);
    logic [47:8] fields;
    fields = '0;
    fields[47:24] = address;
    fields[17:16] = first_halves;
    fields[19:18] = last_halves;
    posted_queue.push_back('{header_word(PT_POSTED_WRITE, payload.size(), fields), 1'b1, payload.size() == 0});
    foreach (payload[i]) posted_queue.push_back('{payload[i], 1'b0, i == payload.size() - 1});
  endtask

  task automatic post_read(input logic [23:0] address, input logic [7:0] tag);
    logic [47:8] fields;
    fields = '0;
    fields[47:24] = address;
    fields[23:16] = tag;
    posted_queue.push_back('{header_word(PT_REG_READ, 0, fields), 1'b1, 1'b1});
  endtask

  // Card-to-host sink with packet checks
  packet_t     packets [$];
  logic [63:0] current_words [$];
  logic        in_packet = 1'b0;
  int          stall_percent = 0;
  logic        held_valid = 1'b0;
  logic [127:0] held_data;
  int          slot_free_count = 0;

  always @(posedge clk_core) begin
    c2h_ready <= link_up && ($urandom_range(99) >= stall_percent);
    if (reg_read_slot_free_pulse) slot_free_count++;

    // Keep a stalled beat unchanged, unless the link dropped and took the packet with it
    if (held_valid) begin
      check(c2h_valid && c2h_data == held_data, "c2h beat changed while stalled");
    end
    held_valid <= c2h_valid && !c2h_ready && !link_down_pulse;
    held_data  <= c2h_data;

    if (c2h_valid && c2h_ready) begin
      check(c2h_first == !in_packet, "c2h first flag out of place");
      if (c2h_first) current_words.delete();
      current_words.push_back(c2h_data[63:0]);
      if (!(c2h_last && c2h_last_half)) current_words.push_back(c2h_data[127:64]);
      check(!c2h_last_half || c2h_last, "c2h last_half without last");
      check(!c2h_last_half || c2h_data[127:64] == 64'd0, "c2h half beat carries data");
      in_packet = !c2h_last;
      if (c2h_last) begin
        packet_t finished;
        finished.words = current_words;
        finished.cycle = cycle;
        check(current_words[0][7:0] == crc8_word(current_words[0]), "header CRC-8");
        check(int'(current_words[0][55:48]) == current_words.size() - 1, "header length matches payload");
        packets.push_back(finished);
      end
    end
    if (link_down_pulse) in_packet = 1'b0;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_packets(input int count, input int limit = 2000);
    int waited = 0;
    while (packets.size() < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(packets.size() >= count, $sformatf("expected %0d packets, have %0d", count, packets.size()));
  endtask

  task automatic wait_posted_idle(input int limit = 2000);
    int waited = 0;
    while (posted_queue.size() != 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    check(posted_queue.size() == 0, "posted stream drained");
  endtask

  // Read a register through the link and return its completion data
  task automatic read_register(input logic [23:0] address, output logic [31:0] value);
    packet_t     answer;
    logic [7:0]  tag;
    tag = 8'($urandom);
    packets.delete();
    post_read(address, tag);
    wait_packets(1);
    value = 32'hDEAD_BEEF;
    if (packets.size() != 0) begin
      answer = packets.pop_front();
      check(answer.words[0][63:56] == PT_REG_READ_COMPLETION, "completion type");
      check(answer.words[0][23:16] == tag, "completion tag");
      value = answer.words[1][31:0];
    end
  endtask

  task automatic expect_register(input logic [23:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // SRAM model
  logic [31:0] sram_memory [int];
  sram_request_t sram_log [$];
  int          ack_delay = 20;
  int          ack_timer = -1;
  int          read_timer = -1;
  logic [31:0] read_result;
  int          reset_after_writes = -1;
  int          reset_while_waiting = 0;
  int          writes_seen = 0;
  longint      ack_cycle = 0;
  logic        in_burst = 1'b0;

  always @(posedge clk_core) begin
    sram_write_ack_pulse <= 1'b0;
    sram_reset_pulse     <= 1'b0;
    sram_response_valid  <= 1'b0;
    sram_request_ready   <= $urandom_range(3) != 0;

    if (sram_request_valid && sram_request_ready) begin
      sram_log.push_back(sram_request);
      if (sram_request.write) begin
        sram_memory[int'(sram_request.address)] = sram_request.data;
        writes_seen++;
        in_burst = !sram_request.last;
        if (sram_request.last) ack_timer = ack_delay;
        if (reset_after_writes > 0 && writes_seen == reset_after_writes) begin
          sram_reset_pulse   <= 1'b1;
          sram_request_ready <= 1'b0;
          ack_timer          = -1;
          reset_after_writes = -1;
        end
      end else begin
        check(!in_burst, "fill entered a template burst");
        read_timer  = 6;
        read_result = sram_memory.exists(int'(sram_request.address)) ? sram_memory[int'(sram_request.address)] : 32'h0;
      end
    end

    if (ack_timer == 0) begin
      if (reset_while_waiting > 0) begin
        sram_reset_pulse    <= 1'b1;
        sram_request_ready  <= 1'b0;
        reset_while_waiting--;
      end else begin
        sram_write_ack_pulse <= 1'b1;
        ack_cycle = cycle;
      end
    end
    if (ack_timer >= 0) ack_timer--;

    if (read_timer == 0) begin
      sram_response_valid <= 1'b1;
      sram_response_data  <= read_result;
    end
    if (read_timer >= 0) read_timer--;
  end

  // Pulse monitors
  int mdio_start_count = 0;
  int reboot_count = 0;
  int flash_data_writes = 0;

  always @(posedge clk_core) begin
    if (flash_data_write_pulse) flash_data_writes++;
    if (mdio_start_pulse) mdio_start_count++;
    if (reboot_pulse) reboot_count++;
  end

  // Invalidate monitor
  int     invalidate_count = 0;
  logic [11:0] last_invalidate_flow;
  longint invalidate_cycle = 0;

  always @(posedge clk_core) begin
    if (invalidate_valid) begin
      invalidate_count++;
      last_invalidate_flow = invalidate_flow;
      invalidate_cycle = cycle;
    end
  end

  // Fetch model collecting descriptors
  logic [63:0] taken_words [PORTS][$];
  int          descriptors_taken [PORTS];
  logic        fetch_enable [PORTS];

  always @(posedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      desc_ready[p] <= fetch_enable[p] && $urandom_range(3) != 0;
      if (desc_valid[p] && desc_ready[p]) begin
        taken_words[p].push_back(desc_data[p]);
        if (desc_last[p]) descriptors_taken[p]++;
      end
    end
  end

  // Result, request and frame sources
  send_result_t result_queue [PORTS][$];
  logic [63:0]  request_queue [$];
  stream_word_t frame_queue [PORTS][$];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      result_valid[p] = 1'b0;
      rxf_valid[p]    = 1'b0;
    end
    rdreq_valid = 1'b0;
  end

  always @(posedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!result_valid[p] || result_ready[p]) begin
        result_valid[p] <= result_queue[p].size() != 0;
        if (result_queue[p].size() != 0) result[p] <= result_queue[p].pop_front();
      end
      if (!rxf_valid[p] || rxf_ready[p]) begin
        rxf_valid[p] <= frame_queue[p].size() != 0;
        if (frame_queue[p].size() != 0) begin
          stream_word_t next;
          next = frame_queue[p].pop_front();
          rxf_data[p]  <= next.data;
          rxf_first[p] <= next.first;
          rxf_last[p]  <= next.last;
        end
      end
    end
    if (!rdreq_valid || rdreq_ready) begin
      rdreq_valid <= request_queue.size() != 0;
      if (request_queue.size() != 0) rdreq_word <= request_queue.pop_front();
    end
  end

  task automatic queue_frame(input int port, input int payload_words, input logic [63:0] marker);
    logic [47:8] fields;
    fields = '0;
    fields[47:46] = 2'(port);
    fields[45:34] = 12'(payload_words * 8);
    frame_queue[port].push_back('{header_word(PT_RX_FRAME, payload_words, fields), 1'b1, 1'b0});
    for (int i = 0; i < payload_words; i++) frame_queue[port].push_back('{marker + 64'(i), 1'b0, i == payload_words - 1});
  endtask

  // Descriptor builder
  function automatic word_list_t make_descriptor(input logic [15:0] send_id, input logic [11:0] flow, input int fragments);
    word_list_t words;
    words.push_back({15'd0, 17'(fragments * 100), 4'(fragments - 1), flow, send_id});
    words.push_back({32'h1111_0000 + 32'(send_id), 32'h2222_0000 + 32'(send_id)});
    words.push_back({24'd0, 8'h18, 16'h0100, 16'hFFFF});
    words.push_back(64'd0);
    for (int i = 0; i < fragments; i++) words.push_back({16'd100, 48'h0000_1000_0000 + 48'(send_id) * 48'h1000 + 48'(i * 128)});
    return words;
  endfunction

  function automatic logic [23:0] queue_address(input int port, input int word);
    return 24'h010000 + 24'(port) * 24'h1000 + 24'(word) * 24'd8;
  endfunction

  function automatic logic [23:0] port_register(input int port, input logic [7:0] offset);
    return 24'h001000 + 24'(port) * 24'h100 + {16'd0, offset};
  endfunction

  // Pull the status words out of the collected packets
  task automatic collect_statuses(output logic [63:0] statuses [$]);
    statuses.delete();
    foreach (packets[i]) begin
      if (packets[i].words[0][63:56] == PT_SEND_STATUS) begin
        check(packets[i].words.size() >= 2 && packets[i].words.size() <= 9, "status packet holds one to eight words");
        for (int j = 1; j < packets[i].words.size(); j++) statuses.push_back(packets[i].words[j]);
      end
    end
  endtask

  function automatic bit contains(input logic [63:0] list [$], input logic [63:0] value);
    foreach (list[i]) if (list[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [63:0] status_of(input int port, input logic [1:0] outcome, input logic [15:0] send_id, input logic [15:0] segments);
    return {2'(port), outcome, send_id, segments, 28'd0};
  endfunction

  task automatic retrain(input int quiet_cycles = 40);
    @(posedge clk_core);
    link_down_pulse = 1'b1;
    link_up         = 1'b0;
    @(posedge clk_core);
    link_down_pulse = 1'b0;
    wait_cycles(quiet_cycles);
    link_up = 1'b1;
    @(posedge clk_core);
  endtask

  // Tests
  task automatic test_register_read_after_write;
    $display("test: register read after write");
    post_write(REG_SCRATCH, '{64'h0000_0000_1234_5678});
    expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_VERSION, 32'h0004_0001, "VERSION of release 4.0");
    expect_register(REG_STATUS, 32'h0000_00D7, "STATUS");
    expect_register(REG_LINK_TRAININGS, 32'd3, "LINK_TRAININGS");
    post_write(REG_PHY_RESET, '{64'h0000_0000_0000_0005});
    expect_register(REG_PHY_RESET, 32'd5, "PHY_RESET");
    check(phy_reset == 4'd5, "phy_reset output");
    post_write(REG_MDIO_COMMAND, '{64'h0000_0000_C2A3_BEEF});
    expect_register(REG_MDIO_COMMAND, 32'h42A3_BEEF, "MDIO_COMMAND");
    check(mdio_read && mdio_phy_address == 5'd21 && mdio_register == 5'd3 && mdio_write_data == 16'hBEEF, "mdio fields");
    check(mdio_start_count == 1, "one mdio start");
    post_write(REG_REBOOT, '{64'h0000_0000_1234_0000});
    post_write(REG_REBOOT, '{64'h0000_0000_5245_424F});
    wait_posted_idle();
    wait_cycles(4);
    check(reboot_count == 1, "reboot only on its key");
    check(slot_free_count == 7, $sformatf("register read slots freed %0d", slot_free_count));
    expect_register(port_register(2, PR_CONTROL), 32'd3, "PORT_CONTROL reset value");

    // Busy units ignore writes, and flash reads return the unit's status
    mdio_busy = 1'b1;
    post_write(REG_MDIO_COMMAND, '{64'h0000_0000_8000_1111});
    expect_register(REG_MDIO_COMMAND, 32'hC2A3_BEEF, "MDIO_COMMAND kept while busy");
    check(mdio_start_count == 1 && mdio_write_data == 16'hBEEF, "no mdio start while busy");
    mdio_busy = 1'b0;
    flash_control_status = 32'h0000_0001;
    flash_data_status    = 32'h0000_00A5;
    expect_register(REG_FLASH_CONTROL, 32'h0000_0001, "FLASH_CONTROL status");
    expect_register(REG_FLASH_DATA, 32'h0000_00A5, "FLASH_DATA status");
    post_write(REG_FLASH_CONTROL, '{64'h0000_003C_0000_0000}, 2'b10, 2'b11);
    wait_posted_idle();
    wait_cycles(4);
    check(flash_data_writes == 1 && flash_data == 32'h3C && !flash_control_write_pulse && flash_control == 32'h0, "flash data written alone");
    flash_data_status = 32'h0000_0100;
    post_write(REG_FLASH_CONTROL, '{64'h0000_0077_0000_0000}, 2'b10, 2'b11);
    wait_posted_idle();
    wait_cycles(4);
    check(flash_data_writes == 1 && flash_data == 32'h3C, "flash data write ignored while busy");
    flash_data_status = 32'h0;
  endtask

  task automatic test_unmapped_read;
    $display("test: unmapped reads");
    expect_register(24'h00001C, UNMAPPED_VALUE, "global hole 0x1C");
    expect_register(24'h000100, UNMAPPED_VALUE, "reserved 0x100");
    expect_register(port_register(1, 8'h40), 32'd0, "RX_OVERSIZE at port offset 0x40 after reset");
    expect_register(port_register(1, 8'h44), UNMAPPED_VALUE, "port reserved 0x44");
    expect_register(port_register(3, 8'h48), UNMAPPED_VALUE, "port reserved 0x48");
    expect_register(port_register(0, 8'h80), UNMAPPED_VALUE, "port reserved 0x80");
    expect_register(port_register(2, 8'hFC), UNMAPPED_VALUE, "port reserved 0xFC");
    expect_register(24'h200000, UNMAPPED_VALUE, "reserved 0x200000");
    expect_register(queue_address(0, 0), UNMAPPED_VALUE, "queue window read");
    post_write(24'h000100, '{64'hFFFF_FFFF_FFFF_FFFF});
    expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH after unmapped write");
  endtask

  task automatic test_half_enables;
    logic [31:0] low;
    logic [31:0] high;
    $display("test: half enables");
    post_write(port_register(0, PR_MAC_LOW), '{64'h0000_0000_2233_4455}, 2'b11, 2'b11);
    post_write(port_register(0, PR_MAC_LOW), '{64'h0000_0011_AAAA_AAAA}, 2'b11, 2'b10);
    expect_register(port_register(0, PR_MAC_LOW), 32'h2233_4455, "MAC_LOW kept by a high-only write");
    expect_register(port_register(0, PR_MAC_HIGH), 32'h0000_0011, "MAC_HIGH written");
    check(mac_address[0] == 48'h1100_5544_3322, "mac_address output, byte 0 first");
    post_write(port_register(0, PR_MAC_LOW), '{64'h0000_BBBB_6677_8899}, 2'b01, 2'b11);
    read_register(port_register(0, PR_MAC_LOW), low);
    read_register(port_register(0, PR_MAC_HIGH), high);
    check(low == 32'h6677_8899 && high == 32'h0000_0011, "low-only write");
    post_write(port_register(1, PR_MAC_LOW), '{64'h0000_0022_CCCC_CCCC, 64'h1234_5678_9ABC_DEF0}, 2'b10, 2'b00);
    expect_register(port_register(1, PR_MAC_LOW), 32'h0, "first word low half off");
    expect_register(port_register(1, PR_MAC_HIGH), 32'h0000_0022, "first word high half on");
  endtask

  task automatic test_descriptor_post;
    word_list_t  descriptor;
    word_list_t  part;
    logic [31:0] value;
    $display("test: descriptor post and doorbell");
    fetch_enable[2] = 1'b0;
    descriptor = make_descriptor(16'h0A01, 12'h123, 2);
    part = descriptor[0:2];
    post_write(queue_address(2, 0), part);
    wait_posted_idle();
    wait_cycles(10);
    check(!head_flow_valid[2] && !desc_valid[2], "no head before the doorbell");
    part = descriptor[3:5];
    post_write(queue_address(2, 3), part);
    wait_posted_idle();
    wait_cycles(6);
    check(head_flow_valid[2] && head_flow[2] == 12'h123, "head flow presented");
    check(desc_valid[2] && desc_data[2] == descriptor[0], "word 0 offered");
    check(card_last_id_valid[2] && card_last_id[2] == 16'h0A01, "card last id");
    expect_register(port_register(2, PR_SENDS_ACCEPTED), 32'd1, "SENDS_ACCEPTED");
    expect_register(port_register(2, PR_LAST_SEND_ID), 32'h0001_0A01, "LAST_SEND_ID");
    read_register(port_register(2, PR_STATUS), value);
    check(value[12:8] == 5'd1, "PORT_STATUS queued count");
    fetch_enable[2] = 1'b1;
    wait_cycles(40);
    check(descriptors_taken[2] == 1 && taken_words[2].size() == 6, "one descriptor of six words taken");
    for (int i = 0; i < 6 && i < taken_words[2].size(); i++) check(taken_words[2][i] == descriptor[i], $sformatf("descriptor word %0d", i));
    check(!head_flow_valid[2], "head flow cleared after the pop");
  endtask

  task automatic test_full_queue_drop;
    word_list_t  descriptor;
    logic [31:0] value;
    $display("test: full queue drop");
    fetch_enable[3] = 1'b0;
    for (int n = 0; n < 17; n++) begin
      descriptor = make_descriptor(16'h3000 + 16'(n), 12'(n), 1 + n % 3);
      post_write(queue_address(3, 0), descriptor);
    end
    wait_posted_idle();
    expect_register(port_register(3, PR_SENDS_ACCEPTED), 32'd16, "SENDS_ACCEPTED full");
    expect_register(port_register(3, PR_POSTS_DROPPED), 32'd1, "POSTS_DROPPED");
    expect_register(port_register(3, PR_LAST_SEND_ID), 32'h0001_300F, "LAST_SEND_ID of the last accepted");
    read_register(port_register(3, PR_STATUS), value);
    check(value[12:8] == 5'd16, "sixteen queued");
    fetch_enable[3] = 1'b1;
    wait_cycles(400);
    check(descriptors_taken[3] == 16, $sformatf("sixteen descriptors taken, got %0d", descriptors_taken[3]));
    for (int n = 0, w = 0; n < 16 && w < taken_words[3].size(); n++) begin
      check(taken_words[3][w][15:0] == 16'h3000 + 16'(n), $sformatf("descriptor %0d in order", n));
      w += 5 + n % 3;
    end
  endtask

  task automatic test_template_update;
    logic [31:0] value;
    longint      completion_cycle;
    int          invalidates;
    $display("test: template update burst, invalidate and retire on acknowledge");
    sram_log.delete();
    invalidates = invalidate_count;
    ack_delay = 60;
    post_write(TEMPLATE_BASE + 24'h500 + 24'h10, '{64'hA1A1_A1A1_0BAD_0BAD, 64'hB2B2_B2B2_C3C3_C3C3, 64'h0BAD_0BAD_D4D4_D4D4}, 2'b10, 2'b01);
    read_register(REG_SCRATCH, value);
    completion_cycle = cycle;
    check(sram_log.size() == 4, $sformatf("four SRAM writes, saw %0d", sram_log.size()));
    if (sram_log.size() == 4) begin
      check(sram_log[0].address == 19'd325 && sram_log[0].data == 32'hA1A1_A1A1 && !sram_log[0].last, "burst word 0");
      check(sram_log[1].address == 19'd326 && sram_log[1].data == 32'hC3C3_C3C3 && !sram_log[1].last, "burst word 1");
      check(sram_log[2].address == 19'd327 && sram_log[2].data == 32'hB2B2_B2B2 && !sram_log[2].last, "burst word 2");
      check(sram_log[3].address == 19'd328 && sram_log[3].data == 32'hD4D4_D4D4 && sram_log[3].last, "burst word 3 last");
    end
    check(invalidate_count == invalidates + 1 && last_invalidate_flow == 12'd5, "one invalidate of flow 5");
    check(invalidate_cycle < ack_cycle, "invalidate before the acknowledge");
    check(ack_cycle != 0 && completion_cycle > ack_cycle, "later read waits for the acknowledge");
    expect_register(TEMPLATE_BASE + 24'h500 + 24'h1C, 32'hB2B2_B2B2, "template read");
    sram_log.delete();
    post_write(TEMPLATE_BASE + 24'h7F8, '{64'h1, 64'h2});
    expect_register(REG_SCRATCH, 32'h1234_5678, "read after a rejected update");
    check(sram_log.size() == 0 && invalidate_count == invalidates + 1, "update across a flow block is dropped");
    ack_delay = 20;
  endtask

  task automatic test_sram_reset;
    logic [31:0] value;
    int          invalidates;
    $display("test: sram reset during an update");
    sram_log.delete();
    invalidates = invalidate_count;
    writes_seen = 0;
    reset_after_writes = 2;
    post_write(TEMPLATE_BASE + 24'h900, '{64'h0000_0002_0000_0001, 64'h0000_0004_0000_0003});
    read_register(REG_SCRATCH, value);
    check(sram_log.size() == 6, $sformatf("burst cut after two words and reissued whole, saw %0d writes", sram_log.size()));
    if (sram_log.size() == 6) begin
      for (int i = 0; i < 4; i++) check(sram_log[2 + i].address == 19'(9 * 64 + i) && sram_log[2 + i].data == 32'(i + 1), $sformatf("reissued word %0d", i));
    end
    check(invalidate_count == invalidates + 1, "invalidate after the complete burst");
    sram_log.delete();
    reset_while_waiting = 1;
    post_write(TEMPLATE_BASE + 24'hA00, '{64'h0000_0006_0000_0005});
    read_register(REG_SCRATCH, value);
    check(sram_log.size() == 4, $sformatf("burst reissued after a reset while waiting, saw %0d writes", sram_log.size()));
    check(invalidate_count == invalidates + 3, "invalidate after each issue");
    check(sram_memory.exists(10 * 64 + 1) && sram_memory[10 * 64 + 1] == 32'd6, "SRAM holds the update");
  endtask

  task automatic test_statuses_and_resend;
    logic [63:0] statuses [$];
    logic [63:0] expected [$];
    word_list_t  descriptor;
    $display("test: status packing and resend after a retrain");
    packets.delete();
    for (int i = 0; i < 3; i++) result_queue[0].push_back('{send_id: 16'h0100 + 16'(i), result: STATUS_DONE, segments: 16'(i + 1)});
    result_queue[1].push_back('{send_id: 16'h0200, result: STATUS_DONE, segments: 16'd7});
    result_queue[1].push_back('{send_id: 16'h0201, result: STATUS_REJECTED, segments: 16'd0});
    wait_cycles(60);
    collect_statuses(statuses);
    check(statuses.size() == 5, $sformatf("five statuses sent, saw %0d", statuses.size()));
    expected = '{status_of(0, STATUS_DONE, 16'h0100, 1), status_of(0, STATUS_DONE, 16'h0101, 2), status_of(0, STATUS_DONE, 16'h0102, 3),
                 status_of(1, STATUS_DONE, 16'h0200, 7), status_of(1, STATUS_REJECTED, 16'h0201, 0)};
    foreach (expected[i]) check(contains(statuses, expected[i]), $sformatf("status %0d present", i));
    expect_register(port_register(0, PR_SENDS_DONE), 32'd3, "SENDS_DONE port 0");
    expect_register(port_register(1, PR_SENDS_ABORTED), 32'd1, "SENDS_ABORTED port 1");

    // Host has port 0 up to send 0x0101 and nothing of port 1
    packets.delete();
    host_status_valid[0] = 1'b1;
    host_status_id[0]    = 16'h0101;
    host_status_valid[1] = 1'b0;
    retrain();
    result_queue[0].push_back('{send_id: 16'h0103, result: STATUS_DONE, segments: 16'd4});
    wait_cycles(200);
    collect_statuses(statuses);
    check(statuses.size() == 4, $sformatf("three resent and one new, saw %0d", statuses.size()));
    begin
      int position_0102;
      int position_0103;
      position_0102 = -1;
      position_0103 = -1;
      foreach (statuses[i]) begin
        if (statuses[i] == status_of(0, STATUS_DONE, 16'h0102, 3)) position_0102 = i;
        if (statuses[i] == status_of(0, STATUS_DONE, 16'h0103, 4)) position_0103 = i;
      end
      check(position_0102 >= 0 && position_0103 > position_0102, "resent status precedes the new one");
      check(contains(statuses, status_of(1, STATUS_DONE, 16'h0200, 7)) && contains(statuses, status_of(1, STATUS_REJECTED, 16'h0201, 0)),
            "port 1 resent whole");
      check(!contains(statuses, status_of(0, STATUS_DONE, 16'h0101, 2)), "host's last status not resent");
    end

    // Queued descriptors abort after the started send's result
    $display("test: queued aborts follow started sends");
    packets.delete();
    fetch_enable[1] = 1'b1;
    post_write(queue_address(1, 0), make_descriptor(16'h0B00, 12'h7, 1));
    wait_posted_idle();
    wait_cycles(20);
    check(descriptors_taken[1] == 1, "first descriptor started");
    fetch_enable[1] = 1'b0;
    post_write(queue_address(1, 0), make_descriptor(16'h0B01, 12'h7, 1));
    post_write(queue_address(1, 0), make_descriptor(16'h0B02, 12'h7, 2));
    wait_posted_idle();
    wait_cycles(10);
    port_flush[1] = 1'b1;
    wait_cycles(30);
    collect_statuses(statuses);
    check(statuses.size() == 0, "no abort status while a started send is open");
    result_queue[1].push_back('{send_id: 16'h0B00, result: STATUS_ABORTED, segments: 16'd2});
    wait_cycles(60);
    collect_statuses(statuses);
    expected = '{status_of(1, STATUS_ABORTED, 16'h0B00, 2), status_of(1, STATUS_ABORTED, 16'h0B01, 0), status_of(1, STATUS_ABORTED, 16'h0B02, 0)};
    check(statuses.size() == 3, $sformatf("three aborted statuses, saw %0d", statuses.size()));
    for (int i = 0; i < 3 && i < statuses.size(); i++) check(statuses[i] == expected[i], $sformatf("abort status %0d in order", i));
    port_flush[1] = 1'b0;
    check(descriptors_taken[1] == 1 && !desc_valid[1], "flushed descriptors never offered");
    expect_register(port_register(1, PR_SENDS_ABORTED), 32'd4, "SENDS_ABORTED after the flush");

    // Link loss aborts the queue
    $display("test: link drop aborts the queue");
    packets.delete();
    fetch_enable[0] = 1'b0;
    post_write(queue_address(0, 0), make_descriptor(16'h0C00, 12'h9, 1));
    wait_posted_idle();
    wait_cycles(10);
    host_status_valid[0] = 1'b1;
    host_status_id[0]    = 16'h0103;
    host_status_valid[1] = 1'b1;
    host_status_id[1]    = 16'h0B02;
    retrain();
    wait_cycles(150);
    collect_statuses(statuses);
    check(statuses.size() == 1 && statuses[0] == status_of(0, STATUS_ABORTED, 16'h0C00, 0), "queued send aborted by the link drop");
    check(descriptors_taken[0] == 0 && !desc_valid[0], "aborted descriptor never offered");
    host_status_id[0] = 16'h0C00;
    fetch_enable[0]   = 1'b1;
  endtask

  // An empty training word carries send id 0, which a kept status can hold, and a
  // named status can have left the keep ring. Both must resend every kept status.
  task automatic test_resend_without_match;
    logic [63:0] statuses [$];
    logic [63:0] expected [$];
    $display("test: resend when the host names no status or one no longer kept");
    packets.delete();
    result_queue[2].push_back('{send_id: 16'h0000, result: STATUS_DONE, segments: 16'd1});
    result_queue[2].push_back('{send_id: 16'h0001, result: STATUS_DONE, segments: 16'd2});
    wait_cycles(60);
    collect_statuses(statuses);
    check(statuses.size() == 2, $sformatf("two statuses sent on port 2, saw %0d", statuses.size()));
    expected = '{status_of(2, STATUS_DONE, 16'h0000, 1), status_of(2, STATUS_DONE, 16'h0001, 2)};

    // none named, with a zero id
    packets.delete();
    host_status_valid[2] = 1'b0;
    host_status_id[2]    = 16'h0000;
    retrain();
    wait_cycles(200);
    collect_statuses(statuses);
    check(statuses == expected, $sformatf("port 2 resent whole when no status is named, saw %0d", statuses.size()));

    // named, but not kept
    packets.delete();
    host_status_valid[2] = 1'b1;
    host_status_id[2]    = 16'h0777;
    retrain();
    wait_cycles(200);
    collect_statuses(statuses);
    check(statuses == expected, $sformatf("port 2 resent whole when the named status is not kept, saw %0d", statuses.size()));
    host_status_id[2] = 16'h0001;
  endtask

  task automatic test_priority_and_integrity;
    int request_words;
    int request_packets;
    int frame_packets;
    $display("test: card-to-host priority and packet integrity");
    packets.delete();
    stall_percent = 30;
    rxbuf_credit_limit = 16'd2000;
    queue_frame(0, 40, 64'h0F00_0000);
    wait_cycles(8);
    check(in_packet, "first frame under way");
    for (int i = 0; i < 14; i++) request_queue.push_back(64'hE000_0000 + 64'(i));
    queue_frame(2, 9, 64'h0F20_0000);
    wait_cycles(300);
    check(packets.size() == 4, $sformatf("four packets, saw %0d", packets.size()));
    request_words   = 0;
    request_packets = 0;
    frame_packets   = 0;
    foreach (packets[i]) begin
      if (packets[i].words[0][63:56] == PT_READ_REQUESTS) begin
        check(packets[i].words.size() == (request_packets == 0 ? 9 : 7), "requests packed eight, then the rest");
        check(frame_packets == 1, "requests between the running frame and the waiting frame");
        request_packets++;
        for (int j = 1; j < packets[i].words.size(); j++) begin
          check(packets[i].words[j] == 64'hE000_0000 + 64'(request_words), $sformatf("request word %0d in order", request_words));
          request_words++;
        end
      end
      if (packets[i].words[0][63:56] == PT_RX_FRAME) begin
        int port;
        port = int'(packets[i].words[0][47:46]);
        check(port == (frame_packets == 0 ? 0 : 2), "frames in arrival order");
        check(packets[i].words.size() == (port == 0 ? 41 : 10), "frame length");
        for (int j = 1; j < packets[i].words.size(); j++) check(packets[i].words[j][31:0] == (port == 0 ? 32'h0F00_0000 : 32'h0F20_0000) + 32'(j - 1), "frame word intact");
        frame_packets++;
      end
    end
    check(request_words == 14, $sformatf("fourteen requests delivered, saw %0d", request_words));
    check(request_queue.size() == 0 && frame_queue[0].size() == 0 && frame_queue[2].size() == 0, "every source drained");
    stall_percent = 0;
  endtask

  task automatic test_frame_credits;
    logic [63:0] statuses [$];
    $display("test: credit limit for frames");
    packets.delete();
    rxbuf_credit_limit = 16'd10;
    retrain();
    queue_frame(3, 12, 64'h0F30_0000);
    wait_cycles(60);
    check(packets.size() == 0, "frame needing 13 credits waits at a limit of 10");
    result_queue[3].push_back('{send_id: 16'h0300, result: STATUS_DONE, segments: 16'd1});
    wait_cycles(60);
    collect_statuses(statuses);
    check(statuses.size() == 1, "status of two credits passes the waiting frame");
    rxbuf_credit_limit = 16'd14;
    wait_cycles(60);
    check(packets.size() == 1, "frame still short of credits at 14 with 2 used");
    rxbuf_credit_limit = 16'd15;
    wait_cycles(80);
    check(packets.size() == 2 && packets[1].words[0][63:56] == PT_RX_FRAME && packets[1].words.size() == 13, "frame sent once its credits are free");
    queue_frame(3, 1, 64'h0F31_0000);
    wait_cycles(60);
    check(packets.size() == 2, "no credit left for a two-word frame");
    host_status_valid[3] = 1'b1;
    host_status_id[3]    = 16'h0300;
    retrain();
    wait_cycles(60);
    check(packets.size() == 3, "used count cleared at link up");
    rxbuf_credit_limit = 16'd2000;
  endtask

  task automatic test_link_drop_mid_frame;
    $display("test: link drop in the middle of a frame");
    packets.delete();
    stall_percent = 50;
    queue_frame(1, 60, 64'h0F10_0000);
    wait_cycles(40);
    check(in_packet, "frame in progress at the drop");
    retrain();
    queue_frame(1, 5, 64'h0F11_0000);
    wait_cycles(200);
    check(frame_queue[1].size() == 0 && !rxf_valid[1], "rest of the cut frame drained");
    check(packets.size() == 1, $sformatf("only the next frame arrives whole, saw %0d packets", packets.size()));
    if (packets.size() == 1) begin
      check(packets[0].words.size() == 6, "next frame length");
      for (int j = 1; j < packets[0].words.size(); j++) check(packets[0].words[j] == 64'h0F11_0000 + 64'(j - 1), "next frame word intact");
    end
    stall_percent = 0;
  endtask

  task automatic test_counters;
    $display("test: port counters");
    for (int i = 0; i < 5; i++) begin
      @(posedge clk_core);
      frame_sent_pulse[2] = 1'b1;
      frame_bytes[2]      = 11'd1514;
      rx_fcs_error_pulse[1] = i < 3;
      @(posedge clk_core);
      frame_sent_pulse[2] = 1'b0;
      rx_fcs_error_pulse[1] = 1'b0;
    end
    expect_register(port_register(2, PR_FRAMES_SENT), 32'd5, "FRAMES_SENT");
    expect_register(port_register(2, PR_BYTES_SENT), 32'd7570, "BYTES_SENT");
    expect_register(port_register(1, PR_RX_FCS_ERRORS), 32'd3, "RX_FCS_ERRORS");
    expect_register(port_register(0, PR_RX_FRAMES), 32'd0, "RX_FRAMES untouched");
  endtask

  // Space the frame pulses as a copy at 32 bits a cycle would
  task automatic send_frames(input int port, input int lengths [$]);
    foreach (lengths[i]) begin
      wait_cycles((lengths[i] + 3) / 4);
      @(posedge clk_core);
      frame_sent_pulse[port] = 1'b1;
      frame_bytes[port]      = 14'(lengths[i]);
      @(posedge clk_core);
      frame_sent_pulse[port] = 1'b0;
    end
  endtask

  task automatic test_jumbo_counters;
    int lengths [$] = '{9018, 60, 9014, 9018, 64, 9017};
    int total = 0;
    $display("test: BYTES_SENT of jumbo frames, RX_OVERSIZE");
    foreach (lengths[i]) total += lengths[i];
    fork
      send_frames(1, lengths);
      send_frames(3, '{9018, 9018, 9018});
    join
    expect_register(port_register(1, PR_FRAMES_SENT), 32'd6, "FRAMES_SENT of jumbo frames");
    expect_register(port_register(1, PR_BYTES_SENT), 32'(total), "BYTES_SENT of jumbo frames");
    expect_register(port_register(3, PR_BYTES_SENT), 32'd27054, "BYTES_SENT of three 9,018-byte frames");
    expect_register(port_register(2, PR_BYTES_SENT), 32'd7570, "BYTES_SENT of another port untouched");

    // Count oversize frames on two ports, two cycles apart and back to back
    for (int i = 0; i < 7; i++) begin
      @(posedge clk_core);
      rx_oversize_pulse[3] = 1'b1;
      rx_oversize_pulse[0] = i < 2;
      @(posedge clk_core);
      rx_oversize_pulse[3] = i >= 4;
      rx_oversize_pulse[0] = 1'b0;
    end
    @(posedge clk_core);
    rx_oversize_pulse[3] = 1'b0;
    expect_register(port_register(3, 8'h40), 32'd10, "RX_OVERSIZE of port 3");
    expect_register(port_register(0, 8'h40), 32'd2, "RX_OVERSIZE of port 0");
    expect_register(port_register(2, 8'h40), 32'd0, "RX_OVERSIZE of port 2 untouched");
    expect_register(port_register(3, PR_RX_DROPPED), 32'd0, "RX_DROPPED untouched by oversize frames");
    expect_register(port_register(3, PR_RX_FCS_ERRORS), 32'd0, "RX_FCS_ERRORS untouched by oversize frames");
    expect_register(port_register(3, PR_RX_FRAMES), 32'd0, "RX_FRAMES untouched by oversize frames");

    // Write the read-only counter and the reserved offsets after it
    post_write(port_register(3, 8'h40), '{64'h0000_0000_0000_0000});
    post_write(port_register(3, 8'h40), '{64'h1234_5678_9ABC_DEF0});
    post_write(port_register(3, 8'h44), '{64'h0000_0000_5555_5555}, 2'b01, 2'b01);
    expect_register(port_register(3, 8'h40), 32'd10, "RX_OVERSIZE kept by writes");
    expect_register(port_register(3, 8'h44), UNMAPPED_VALUE, "port reserved 0x44 after a write");
    expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH after writes to RX_OVERSIZE");
  endtask

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      host_status_valid[p]    = 1'b0;
      host_status_id[p]       = '0;
      port_flush[p]           = 1'b0;
      frame_sent_pulse[p]     = 1'b0;
      frame_bytes[p]          = '0;
      rx_frame_pulse[p]       = 1'b0;
      rx_drop_pulse[p]        = 1'b0;
      rx_fcs_error_pulse[p]   = 1'b0;
      rx_oversize_pulse[p]    = 1'b0;
      pause_received_pulse[p] = 1'b0;
      pause_sent_pulse[p]     = 1'b0;
      phy_clock_running[p]    = p != 1;
      fetch_enable[p]         = 1'b1;
      descriptors_taken[p]    = 0;
    end
    link_up            = 1'b0;
    link_down_pulse    = 1'b0;
    link_epoch         = 1'b1;
    rxbuf_credit_limit = 16'd2000;
    pll_a_locked       = 1'b1;
    pll_b_locked       = 1'b1;
    training_count     = 32'd3;
    fault_count        = 32'd2;
    mdio_busy          = 1'b0;
    mdio_read_data     = 16'h5555;
    flash_control_status = 32'h0;
    flash_data_status  = 32'h0;
    sram_response_error = 1'b0;

    wait_cycles(4);
    rst_core = 1'b0;
    wait_cycles(4);
    link_up = 1'b1;
    wait_cycles(2);

    test_register_read_after_write();
    test_unmapped_read();
    test_half_enables();
    test_descriptor_post();
    test_full_queue_drop();
    test_template_update();
    test_sram_reset();
    test_statuses_and_resend();
    test_resend_without_match();
    test_priority_and_integrity();
    test_frame_credits();
    test_link_drop_mid_frame();
    test_counters();
    test_jumbo_counters();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
