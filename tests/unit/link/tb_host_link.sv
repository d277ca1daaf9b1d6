// Host link unit testbench
`timescale 1ps/1ps
module tb_host_link;
  import tso_pkg::*;

  localparam realtime CORE_HALF   = 6667;
  localparam realtime FAST_HALF   = 2000;
  localparam realtime CLOCK_DELAY = 3000;
  localparam int      JITTER_PS   = 8;
  localparam int      CYCLE_PS    = 8000;

  // ------------------------------------------------------------------
  // clocks and the device

  logic clk_core    = 1'b0;
  logic clk_tx_fast = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FAST_HALF) clk_tx_fast = ~clk_tx_fast;

  logic         rst_core         = 1'b1;
  logic         rst_link_request = 1'b1;
  logic         link_rx_clk_pin;
  logic [9:0]   link_rx_data_pin;
  logic         link_tx_clk_pin;
  logic [9:0]   link_tx_data_pin;
  logic         clk_link_rx;
  logic         clk_link_tx;
  logic         rst_link_rx;
  logic         posted_valid;
  logic         posted_ready = 1'b1;
  logic [63:0]  posted_data;
  logic         posted_first;
  logic         posted_last;
  logic         reg_read_slot_free_pulse = 1'b0;
  logic         c2h_valid     = 1'b0;
  logic         c2h_ready;
  logic [127:0] c2h_data      = '0;
  logic         c2h_first     = 1'b0;
  logic         c2h_last      = 1'b0;
  logic         c2h_last_half = 1'b0;
  logic         c2h_frame_room;
  logic         link_up;
  logic         link_down_pulse;
  logic         link_epoch;
  logic [7:0]   rdreq_credit_limit;
  logic [15:0]  rxbuf_credit_limit;
  logic         host_status_valid [PORTS];
  logic [15:0]  host_status_id [PORTS];
  logic         card_last_id_valid [PORTS];
  logic [15:0]  card_last_id [PORTS];
  logic         ring_write_enable;
  logic [1:0]   ring_write_port;
  logic [9:0]   ring_write_address;
  logic [63:0]  ring_write_data;
  logic [5:0]   tag_lookup_tag;
  logic [9:0]   tag_lookup_base  = '0;
  logic [6:0]   tag_lookup_words = '0;
  logic         tag_done_valid;
  logic [5:0]   tag_done_tag;
  logic         tag_done_error;
  logic [31:0]  training_count;
  logic [31:0]  fault_count;

  host_link #(.SHORT_TIMERS(1)) dut (.*);

  // ------------------------------------------------------------------
  // loopback with lane skew, eye offset and jitter

  int         lane_skew   [10] = '{0, 1, -1, 2, -2, 0, 1, -2, 2, -1};
  int         lane_offset [10] = '{0, 170, 390, 610, 830, 1050, 1270, 1490, 1710, 1930};
  logic [9:0] flip = '0;
  logic [9:0] rx_wire = '0;
  logic       rx_clock_wire = 1'b0;

  // Queue each edge with its own delay, because the delays span several bit times
  time  clock_edge_time [$];
  logic clock_edge_value [$];
  event clock_edge_queued;

  always @(link_tx_clk_pin) begin
    clock_edge_time.push_back($time + CLOCK_DELAY);
    clock_edge_value.push_back(link_tx_clk_pin);
    -> clock_edge_queued;
  end

  initial forever begin
    while (clock_edge_time.size() == 0) @(clock_edge_queued);
    if (clock_edge_time[0] > $time) #(clock_edge_time[0] - $time);
    rx_clock_wire = clock_edge_value.pop_front();
    void'(clock_edge_time.pop_front());
  end

  for (genvar i = 0; i < 10; i++) begin : loopback
    time  edge_time [$];
    logic edge_value [$];
    event edge_queued;

    always @(link_tx_data_pin[i]) begin
      edge_time.push_back($time + CLOCK_DELAY + (lane_skew[i] + 2) * CYCLE_PS + lane_offset[i]
                          + $urandom_range(2 * JITTER_PS) - JITTER_PS);
      edge_value.push_back(link_tx_data_pin[i]);
      -> edge_queued;
    end

    initial forever begin
      while (edge_time.size() == 0) @(edge_queued);
      if (edge_time[0] > $time) #(edge_time[0] - $time);
      rx_wire[i] = edge_value.pop_front();
      void'(edge_time.pop_front());
    end
  end

  assign link_rx_clk_pin  = rx_clock_wire;
  assign link_rx_data_pin = rx_wire ^ flip;

  // ------------------------------------------------------------------
  // scoreboard

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%0t FAIL %s", $realtime, what);
    end
  endtask

  bit bad_crc = 1'b0;

  logic [65:0] posted_expected [4096];
  int          posted_head = 0;
  int          posted_tail = 0;
  logic [75:0] ring_expected [1024];
  int          ring_head = 0;
  int          ring_tail = 0;
  logic [6:0]  done_expected [64];
  int          done_head = 0;
  int          done_tail = 0;
  int          unexpected = 0;
  int          posted_words_popped = 0;
  int          crc_checked = 0;
  int          down_pulses = 0;

  always @(posedge clk_core) if (link_down_pulse) down_pulses++;

  // words of each packet sent, for the reference CRC
  logic [63:0] sent_words [64][260];
  int          sent_length [64];
  int          sent_head = 0;
  int          sent_tail = 0;

  logic [9:0]  table_base  [64];
  logic [6:0]  table_words [64];

  always @(posedge clk_link_rx) begin
    tag_lookup_base  <= table_base[tag_lookup_tag];
    tag_lookup_words <= table_words[tag_lookup_tag];
  end

  always @(posedge clk_core) begin
    if (posted_valid && posted_ready) begin
      posted_words_popped++;
      if (posted_head == posted_tail) begin
        unexpected++;
        $display("%0t FAIL unexpected posted word %h", $realtime, posted_data);
      end else begin
        check({posted_first, posted_last, posted_data} == posted_expected[posted_head % 4096],
              $sformatf("posted word %0d", posted_head));
        posted_head++;
      end
    end
    if (tag_done_valid) begin
      if (done_head == done_tail) begin
        unexpected++;
        $display("%0t FAIL unexpected tag done %h", $realtime, tag_done_tag);
      end else begin
        check({tag_done_error, tag_done_tag} == done_expected[done_head % 64], "tag done");
        done_head++;
      end
    end
  end

  always @(posedge clk_link_rx) begin
    if (ring_write_enable) begin
      if (ring_head == ring_tail) begin
        unexpected++;
        $display("%0t FAIL unexpected ring write %0d", $realtime, ring_write_address);
      end else begin
        check({ring_write_port, ring_write_address, ring_write_data} == ring_expected[ring_head % 1024],
              $sformatf("ring write %0d", ring_head));
        ring_head++;
      end
    end
  end

  // Reference CRC-32 of a whole packet, taken bit by bit over one long
  // message rather than word by word as the design does.
  function automatic logic [31:0] reference_crc(input logic [5:0] index, input logic [31:0] credit);
    logic [31:0] crc;
    int          length;
    crc    = 32'hFFFF_FFFF;
    length = sent_length[index];
    for (int w = 0; w <= length; w++) begin
      logic [63:0] word;
      int          width;
      word  = (w < length) ? sent_words[index][w] : {credit, 32'h0};
      width = (w < length) ? 64 : 32;
      for (int b = 0; b < width; b++) begin
        logic top;
        top = crc[31] ^ word[63 - b];
        crc = {crc[30:0], 1'b0} ^ (top ? 32'h04C1_1DB7 : 32'h0);
      end
    end
    return crc;
  endfunction

  // compare every trailer on the wire with the reference CRC
  always @(posedge clk_link_rx) begin
    if (dut.core.receiver.trailer_check && dut.core.receiver.up) begin
      if (sent_head == sent_tail) begin
        unexpected++;
        $display("%0t FAIL trailer without a sent packet", $realtime);
      end else begin
        logic [31:0] expected;
        expected = reference_crc(6'(sent_head % 64), {dut.core.receiver.trailer_credit, 8'h00});
        if (bad_crc) expected[0] = ~expected[0];
        check(dut.core.receiver.trailer_received == expected,
              $sformatf("packet %0d CRC-32 %h, reference %h", sent_head,
                        dut.core.receiver.trailer_received, expected));
        crc_checked++;
        sent_head++;
      end
    end
  end

  // Check each lane alignment against a search over all eight reference
  // phases, the first one with the smallest spread winning.
  int alignments = 0;

  always @(posedge dut.core.receiver.align.aligned) begin : deskew_check
    logic [2:0] lane_phase [10];
    logic [2:0] lane_delay [10];
    logic [2:0] expected_candidate;
    logic [2:0] expected_spread;
    string      lanes;
    expected_candidate = '0;
    expected_spread    = 3'd7;
    for (int i = 0; i < 10; i++) begin
      lane_phase[i] = dut.core.receiver.align.phase[i];
      lane_delay[i] = dut.core.receiver.align.delay[i];
    end
    for (int c = 0; c < 8; c++) begin
      logic [2:0] spread;
      spread = '0;
      for (int i = 0; i < 10; i++) if (3'(lane_phase[i] - 3'(c)) > spread) spread = 3'(lane_phase[i] - 3'(c));
      if (spread < expected_spread) begin
        expected_spread    = spread;
        expected_candidate = 3'(c);
      end
    end
    alignments++;
    lanes = "";
    for (int i = 0; i < 10; i++) begin
      lanes = {lanes, $sformatf(" %0d/%0d/%0d", dut.core.receiver.align.slip[i], lane_phase[i], lane_delay[i])};
      check(lane_delay[i] == 3'(expected_spread - 3'(lane_phase[i] - expected_candidate)),
            $sformatf("alignment %0d lane %0d delay %0d, search gives %0d", alignments, i, lane_delay[i],
                      3'(expected_spread - 3'(lane_phase[i] - expected_candidate))));
    end
    check(dut.core.receiver.align.block_end == 3'(expected_candidate + expected_spread),
          $sformatf("alignment %0d block end %0d, search gives %0d", alignments,
                    dut.core.receiver.align.block_end, 3'(expected_candidate + expected_spread)));
    $display("%0t alignment %0d: reference phase %0d, spread %0d, slip/phase/delay%s", $realtime, alignments,
             expected_candidate, expected_spread, lanes);
  end

  // ------------------------------------------------------------------
  // card-to-host packets

  logic [63:0] words [260];

  task automatic send_packet(input int length, input bit record);
    int beat_count;
    beat_count = (length + 1) / 2;
    if (record) begin
      for (int w = 0; w < length; w++) sent_words[sent_tail % 64][w] = words[w];
      sent_length[sent_tail % 64] = length;
      sent_tail++;
    end
    for (int beat = 0; beat < beat_count; beat++) begin
      @(negedge clk_core);
      c2h_valid     = 1'b1;
      c2h_first     = (beat == 0);
      c2h_last      = (beat == beat_count - 1);
      c2h_last_half = (beat == beat_count - 1) && (length % 2 == 1);
      c2h_data      = {(2 * beat + 1 < length) ? words[2 * beat + 1] : 64'h0, words[2 * beat]};
      @(posedge clk_core);
      while (!c2h_ready) @(posedge clk_core);
    end
    @(negedge clk_core);
    c2h_valid = 1'b0;
  endtask

  function automatic logic [63:0] header(input logic [7:0] kind, input logic [7:0] length, input logic [39:0] fields);
    logic [63:0] word;
    word      = {kind, length, fields, 8'h00};
    word[7:0] = crc8_word(word);
    return word;
  endfunction

  task automatic post_write(input int length, input logic [23:0] address, input bit expect_delivery);
    words[0] = header(PT_POSTED_WRITE, 8'(length), {address, 16'h000F});
    for (int w = 1; w <= length; w++) words[w] = {$urandom, $urandom};
    for (int w = 0; w <= length && expect_delivery; w++) begin
      posted_expected[posted_tail % 4096] = {(w == 0), (w == length), words[w]};
      posted_tail++;
    end
    send_packet(length + 1, 1'b1);
  endtask

  task automatic register_read(input logic [23:0] address, input logic [7:0] read_tag);
    words[0] = header(PT_REG_READ, 8'd0, {address, read_tag, 8'h00});
    posted_expected[posted_tail % 4096] = {1'b1, 1'b1, words[0]};
    posted_tail++;
    send_packet(1, 1'b1);
  endtask

  // Send a read completion. A nonzero table_adjust puts a wrong word count
  // in the tag table.
  task automatic completion(input logic [5:0] tag, input bit epoch, input bit error, input int length_bytes,
                            input logic [2:0] address_low, input logic [9:0] base, input int table_adjust,
                            input bit expect_writes);
    int          payload;
    payload = error ? 0 : (int'(address_low) + length_bytes + 7) / 8;
    table_base[tag]  = base;
    table_words[tag] = 7'(payload + table_adjust);
    words[0] = header(PT_READ_COMPLETION, 8'(payload),
                      {tag, epoch, error, 9'(length_bytes - 1), address_low, 20'h0});
    for (int w = 1; w <= payload; w++) begin
      words[w] = {$urandom, $urandom};
      if (expect_writes) begin
        ring_expected[ring_tail % 1024] = {tag[5:4], 10'(int'(base) + w - 1), words[w]};
        ring_tail++;
      end
    end
    if (expect_writes) begin
      done_expected[done_tail % 64] = {error, tag};
      done_tail++;
    end
    send_packet(payload + 1, 1'b1);
  endtask

  // ------------------------------------------------------------------
  // link state helpers

  task automatic wait_up(input string what);
    int waited;
    waited = 0;
    while (!link_up && waited < 400000) begin
      @(posedge clk_core);
      waited++;
    end
    check(link_up, {"link up after ", what});
    settle(4);
    check(!rst_link_rx && down_pulses == fault_count, "link_rx out of reset and one link_down_pulse a fault");
    check(link_epoch == training_count[0], "epoch toggled once for each training");
    $display("%0t link up after %s, trainings %0d, faults %0d, epoch %0d",
             $realtime, what, training_count, fault_count, link_epoch);
  endtask

  task automatic wait_down(input logic [2:0] cause, input string what);
    int waited;
    waited = 0;
    while (link_up && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    check(!link_up, {"link down on ", what});
    check(dut.core.receiver.fault_cause == cause,
          $sformatf("fault cause %0d on %s, expected %0d", dut.core.receiver.fault_cause, what, cause));
    $display("%0t link down on %s, cause %0d", $realtime, what, dut.core.receiver.fault_cause);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // the forwarded clock edge must sit near the middle of each lane's eye
  task automatic check_taps();
    int tap [10];
    tap[0] = dut.rx_lane[0].delay.tap; tap[1] = dut.rx_lane[1].delay.tap;
    tap[2] = dut.rx_lane[2].delay.tap; tap[3] = dut.rx_lane[3].delay.tap;
    tap[4] = dut.rx_lane[4].delay.tap; tap[5] = dut.rx_lane[5].delay.tap;
    tap[6] = dut.rx_lane[6].delay.tap; tap[7] = dut.rx_lane[7].delay.tap;
    tap[8] = dut.rx_lane[8].delay.tap; tap[9] = dut.rx_lane[9].delay.tap;
    for (int i = 0; i < 10; i++) begin
      int position;
      int margin;
      position = (lane_offset[i] + 25 * tap[i]) % 2000;
      margin   = (position < 1000) ? position : 2000 - position;
      check(margin >= 700, $sformatf("lane %0d tap %0d leaves %0d ps to the nearest edge", i, tap[i], margin));
    end
    $display("%0t taps %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             tap[0], tap[1], tap[2], tap[3], tap[4], tap[5], tap[6], tap[7], tap[8], tap[9]);
  endtask

  // drain the card's credits back: posted words popped and register slots freed
  task automatic check_credits(input int reg_frees, input string what);
    settle(400);
    check(rxbuf_credit_limit == 16'(POSTED_FIFO_WORDS + posted_words_popped),
          $sformatf("%s: receive credit limit %0d, expected %0d", what, rxbuf_credit_limit,
                    POSTED_FIFO_WORDS + posted_words_popped));
    check(rdreq_credit_limit == 8'(REG_READ_SLOTS + reg_frees),
          $sformatf("%s: read-request credit limit %0d, expected %0d", what, rdreq_credit_limit,
                    REG_READ_SLOTS + reg_frees));
  endtask

  task automatic check_drained(input string what);
    settle(600);
    check(posted_head == posted_tail, $sformatf("%s: posted words all delivered", what));
    check(ring_head == ring_tail, $sformatf("%s: ring writes all seen", what));
    check(done_head == done_tail, $sformatf("%s: tag done events all seen", what));
    check(unexpected == 0, $sformatf("%s: nothing unexpected", what));
  endtask

  // flip one lane for one bit time
  task automatic flip_lane(input logic [3:0] lane);
    flip[lane] = 1'b1;
    #2000;
    flip[lane] = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // test sequence

  initial begin : sequence_main
    int trainings;
    int faults;
    bit epoch_before;
    int part;

    // +part=N runs one group of steps after the first training, so that the groups can run side by side
    if ($test$plusargs("bad_crc")) bad_crc = 1'b1;
    if (!$value$plusargs("part=%d", part)) part = 0;
    for (int p = 0; p < PORTS; p++) begin
      card_last_id_valid[p] = (p != 2);
      card_last_id[p]       = 16'(16'h1000 * p + 16'h0123);
    end

    // reset both sides
    #200000;
    rst_core = 1'b0;
    #100000;
    rst_link_request = 1'b0;
    $display("%0t reset released", $realtime);

    // (a) training over skewed lanes
    wait_up("first training");
    check(training_count == 1 && fault_count == 0, "counters after the first training");
    check_taps();
    for (int p = 0; p < PORTS; p++) begin
      check(host_status_valid[p] == card_last_id_valid[p] &&
            (!card_last_id_valid[p] || host_status_id[p] == card_last_id[p]),
            $sformatf("training word status of port %0d", p));
    end
    check(rxbuf_credit_limit == 16'(POSTED_FIFO_WORDS) && rdreq_credit_limit == 8'(REG_READ_SLOTS),
          "initial credit limits");
    check(c2h_ready, "c2h_ready while up");

    // (b) posted writes, a register read and completions
    if (part == 0 || part == 1) begin
      $display("%0t posted traffic", $realtime);
      post_write(3, 24'h010000, 1'b1);
      post_write(0, 24'h000008, 1'b1);
      register_read(24'h00000C, 8'h21);
      fork
        begin
          repeat (300) begin
            @(negedge clk_core);
            posted_ready = ($urandom_range(3) != 0);
          end
          posted_ready = 1'b1;
        end
        post_write(40, 24'h100000, 1'b1);
      join
      post_write(255, 24'h100100, 1'b1);
      repeat (3) begin
        @(negedge clk_core);
        reg_read_slot_free_pulse = 1'b1;
        @(negedge clk_core);
        reg_read_slot_free_pulse = 1'b0;
      end
      check_drained("posted traffic");
      check_credits(3, "posted traffic");

      $display("%0t completions", $realtime);
      completion(6'h15, link_epoch, 1'b0, 512, 3'd7, 10'd100, 0, 1'b1);
      completion(6'h02, link_epoch, 1'b0, 1, 3'd0, 10'd1020, 0, 1'b1);
      completion(6'h33, link_epoch, 1'b0, 64, 3'd4, 10'd500, 0, 1'b1);
      completion(6'h24, link_epoch, 1'b1, 64, 3'd0, 10'd0, 0, 1'b1);
      completion(6'h16, !link_epoch, 1'b0, 200, 3'd1, 10'd300, 0, 1'b0);
      check_drained("completions");
      check(link_up && fault_count == 0, "link stays up through a stale completion");

      // (c) faults and retraining
      $display("%0t CRC-8 fault", $realtime);
      trainings = training_count;
      faults = fault_count;
      settle(50);
      flip_lane(3);
      wait_down(3'd1, "corrupted control word");
      wait_up("CRC-8 fault");
      check(training_count == trainings + 1 && fault_count == faults + 1, "counters after the CRC-8 fault");
      check_taps();
      post_write(5, 24'h010040, 1'b1);
      check_drained("after CRC-8 fault");

      $display("%0t CRC-32 fault", $realtime);
      fork
        post_write(200, 24'h100200, 1'b0);
        begin
          wait (dut.core.transmitter.frame == 3'b010);
          repeat (100) @(posedge clk_link_tx);
          flip_lane(6);
        end
      join
      wait_down(3'd2, "corrupted packet");
      wait_up("CRC-32 fault");
      check(fault_count == faults + 2, "fault count after the CRC-32 fault");
      post_write(7, 24'h010080, 1'b1);
      completion(6'h31, link_epoch, 1'b0, 100, 3'd2, 10'd700, 0, 1'b1);
      check_drained("after CRC-32 fault");
    end

    if (part == 0 || part == 2) begin
      $display("%0t markers", $realtime);
      faults = fault_count;
      wait (dut.core.receiver.marker_expected == 16'd1);
      check(link_up, "link up after the first marker");
      $display("%0t first marker passed, suppressing the second", $realtime);
      wait (dut.core.transmitter.block_count == 10'd1000);
      force dut.core.transmitter.marker_decided = 1'b0;
      wait (dut.core.transmitter.block_count == 10'd2);
      release dut.core.transmitter.marker_decided;
      wait_down(3'd4, "missing marker");
      wait_up("marker fault");
      check(fault_count == faults + 1, "fault count after the marker fault");

      $display("%0t completion length mismatch", $realtime);
      epoch_before = link_epoch;
      completion(6'h05, link_epoch, 1'b0, 40, 3'd0, 10'd0, 1, 1'b0);
      sent_tail--;
      wait_down(3'd6, "completion length mismatch");
      wait_up("completion fault");
      check(link_epoch != epoch_before, "epoch moved on");
      check(fault_count == faults + 2, "fault count after the completion fault");

      $display("%0t traffic after retraining", $realtime);
      post_write(9, 24'h0100C0, 1'b1);
      completion(6'h11, link_epoch, 1'b0, 33, 3'd5, 10'd200, 0, 1'b1);
      check_drained("final traffic");
    end

    // (d) reset of link_tx alone, then of both link domains for two lengths
    if (part == 0 || part == 3) begin
      $display("%0t link_tx reset alone", $realtime);
      trainings = training_count;
      force dut.core.tx_reset_synchronizer.meta  = 1'b1;
      force dut.core.tx_reset_synchronizer.reset = 1'b1;
      #2000000;
      release dut.core.tx_reset_synchronizer.meta;
      release dut.core.tx_reset_synchronizer.reset;
      wait_up("link_tx reset");

      for (int cycles = 20; cycles <= 21; cycles++) begin
        $display("%0t link reset for %0d core cycles", $realtime, cycles);
        @(negedge clk_core);
        rst_link_request = 1'b1;
        repeat (cycles) @(negedge clk_core);
        rst_link_request = 1'b0;
        while (link_up) @(posedge clk_core);
        wait_up($sformatf("link reset for %0d core cycles", cycles));
      end
      check(training_count == trainings + 3, "trainings after the link resets");

      post_write(9, 24'h0100C8, 1'b1);
      check_drained("traffic after the link resets");
    end

    $display("%0t %0d trailers checked against the reference CRC", $realtime, crc_checked);
    check(crc_checked >= (part == 0 ? 10 : part == 1 ? 14 : part == 2 ? 2 : 1), "trailers checked against the reference CRC");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // overall time limit
  initial begin
    #5ms;
    $display("%0t FAIL time limit", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
