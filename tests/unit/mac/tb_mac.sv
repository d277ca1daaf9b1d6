// MAC unit testbench
module tb_mac;
  logic clk_core = 0, clk_gtx = 0, clk_gtx90 = 0, phy_rxc = 0;
  logic rst_core = 1, rst_gtx = 1, rst_rx = 1;

  // Core 75 MHz, gtx 125 MHz with its 90-degree copy, PHY receive clock 125 MHz
  always #6667ps clk_core = !clk_core;
  always #4000ps clk_gtx = !clk_gtx;
  initial begin
    #2000ps;
    forever #4000ps clk_gtx90 = !clk_gtx90;
  end
  always #4001ps phy_rxc = !phy_rxc;

  logic        tx_valid = 0, tx_ready, tx_last = 0;
  logic [31:0] tx_data = 0;
  logic [1:0]  tx_last_bytes = 0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        rgmii_rx_ctl = 0;
  logic [3:0]  rgmii_rxd = 0;
  logic        clk_rx;
  logic        rx_valid, rx_last, rx_fcs_ok;
  logic        rx_ready = 1;
  logic [31:0] rx_data;
  logic [1:0]  rx_last_bytes;
  logic        pause_request = 0;
  logic [15:0] pause_quanta = 16'h0100;
  logic [47:0] mac_address = 48'h02_11_22_33_44_55;
  logic        pause_received_pulse, pause_sent_pulse, rx_fcs_error_pulse, rx_oversize_pulse;
  logic        transmit_enable = 1, tx_drop = 0;

  mac dut (
    .clk_core, .rst_core, .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_last_bytes,
    .tx_drop, .transmit_enable,
    .clk_gtx, .clk_gtx90, .rst_gtx, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc(phy_rxc), .rgmii_rx_ctl, .rgmii_rxd, .clk_rx, .rst_rx,
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_last_bytes, .rx_fcs_ok,
    .pause_request, .pause_quanta, .mac_address,
    .pause_received_pulse, .pause_sent_pulse, .rx_fcs_error_pulse, .rx_oversize_pulse
  );

  int passed = 0, failed = 0;
  bit fault;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Reference CRC-32, bit by bit
  function automatic logic [31:0] reference_fcs(input byte unsigned bytes[$]);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      for (int b = 0; b < 8; b++) begin
        if (crc[0] ^ bytes[i][b]) crc = (crc >> 1) ^ 32'hEDB88320;
        else crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  // Count the frames committed to the transmit FIFO
  int commits = 0;
  always @(posedge clk_core) if (tx_valid && tx_ready && tx_last && !tx_drop) commits++;

  // Time the changes of transmit enable
  // The MAC's share of the specification's 0.5 us bounds is 0.1 us, for the crossing into
  // clk_gtx and the start decision. It is judged here at the first TXC edge of the preamble.
  localparam time ENABLE_BOUND = 100ns;
  time enable_fall_time = 0, enable_rise_time = 0;
  always @(negedge transmit_enable) enable_fall_time = $time;
  always @(posedge transmit_enable) enable_rise_time = $time;

  // Decode the transmit pins, one byte per TXC cycle
  byte unsigned wire_frames[$][$];
  int           gaps[$];
  byte unsigned current[$];
  int           idle_cycles = 0;
  bit           in_frame = 0;
  logic [3:0]   low_nibble;
  logic         enable_rise;
  int           data_frames_sent = 0, pause_frames_sent = 0, exact_gaps = 0;
  bit           queued_at_gap = 0, paused_in_gap = 0, committed_at_start = 0;
  int           early_starts = 0;
  time          pin_start_time = 0, wire_starts[$];
  bit           started_disabled = 0;
  int           disabled_starts = 0;
  always @(posedge rgmii_txc) begin
    if (rgmii_tx_ctl && !in_frame) begin
      pin_start_time   = $time;
      started_disabled = !transmit_enable && $time - enable_fall_time > ENABLE_BOUND;
    end
    low_nibble  = rgmii_txd;
    enable_rise = rgmii_tx_ctl;
  end
  always @(negedge rgmii_txc) begin
    if (enable_rise && rgmii_tx_ctl) begin
      if (!in_frame) begin
        gaps.push_back(idle_cycles);
        committed_at_start = commits > data_frames_sent;
        // Require exactly 12 gap bytes whenever a whole frame was queued as the gap began
        if (idle_cycles < 12)
          check(0, $sformatf("gap of %0d bytes before wire frame %0d", idle_cycles, data_frames_sent + pause_frames_sent));
        else if (queued_at_gap && !paused_in_gap) begin
          exact_gaps++;
          check(idle_cycles == 12, $sformatf("gap of %0d bytes before wire frame %0d with a frame queued",
                                             idle_cycles, data_frames_sent + pause_frames_sent));
        end
      end
      in_frame = 1;
      current.push_back({rgmii_txd, low_nibble});
    end else begin
      if (in_frame) begin
        if (current.size() > 13 && current[8] == 8'h01 && current[9] == 8'h80 && current[10] == 8'hC2 &&
            current[20] == 8'h88 && current[21] == 8'h08)
          pause_frames_sent++;
        else begin
          // A data frame leaves only once all of it is in the transmit FIFO
          if (!committed_at_start) early_starts++;
          if (started_disabled) begin
            disabled_starts++;
            check(0, $sformatf("data frame %0d started %0t ps after transmit enable was cleared",
                               data_frames_sent, pin_start_time - enable_fall_time));
          end
          data_frames_sent++;
        end
        wire_frames.push_back(current);
        wire_starts.push_back(pin_start_time);
        current = {};
        idle_cycles = 0;
        queued_at_gap = commits > data_frames_sent;
        paused_in_gap = 0;
      end
      in_frame = 0;
      idle_cycles++;
      if (dut.transmitter.paused_slots != '0 || !transmit_enable) paused_in_gap = 1;
    end
  end

  // Record every word written into the transmit FIFO, in order
  // A tx_drop gives up the words of its frame already written, and any word offered with it
  logic [35:0] written_words[$];
  int          words_in_frame = 0;
  always @(posedge clk_core) begin
    if (tx_drop) begin
      repeat (words_in_frame) void'(written_words.pop_back());
      words_in_frame = 0;
    end else if (dut.transmit_write_enable) begin
      written_words.push_back({tx_last_bytes, tx_last, 1'b0, tx_data});
      words_in_frame = tx_last ? 0 : words_in_frame + 1;
    end
  end

  // Follow each FIFO read into next_word, three gtx cycles to read_data and one more to next_word
  // Each word read must be the next one written, and must be in next_word a cycle before the
  // transmitter takes it. State codes of the transmitter: 1 is PREAMBLE, 2 is DATA.
  int         gtx_cycle = 0, last_load = -100, handovers = 0, words_checked = 0, word_mismatches = 0;
  logic [4:0] reads_seen = '0;
  always @(posedge clk_gtx) begin
    gtx_cycle++;
    reads_seen = {reads_seen[3:0], dut.transmitter.read_enable};
    if (!dut.transmitter.sending_pause &&
        ((dut.transmitter.state == 1 && dut.transmitter.count == 7) ||
         (dut.transmitter.state == 2 && dut.transmitter.word_done && !dut.transmitter.word_last))) begin
      handovers++;
      if (gtx_cycle - last_load < 2)
        check(0, $sformatf("FIFO word loaded %0d cycle before it was taken", gtx_cycle - last_load));
    end
    if (reads_seen[3]) last_load = gtx_cycle;
    if (reads_seen[4]) begin
      logic [34:0] held, expected;
      held = {dut.transmitter.next_last_byte, dut.transmitter.next_last, dut.transmitter.next_word};
      expected = '0;
      if (words_checked < written_words.size())
        expected = {written_words[words_checked][35:33], written_words[words_checked][31:0]};
      if (words_checked >= written_words.size() || held != expected) begin
        word_mismatches++;
        if (word_mismatches <= 3)
          check(0, $sformatf("FIFO word %0d in next_word 4 cycles after its read is 0x%09h, written 0x%09h",
                             words_checked, held, expected));
      end
      words_checked++;
    end
  end

  // Send one frame into the transmit stream
  task automatic send_frame(input byte unsigned bytes[$]);
    int words = (bytes.size() + 3) / 4;
    int waited = 0;
    for (int w = 0; w < words && waited < 100000; w++) begin
      logic [31:0] word = 0;
      for (int k = 0; k < 4; k++)
        if (4 * w + k < bytes.size()) word[8*k +: 8] = bytes[4*w+k];
      @(negedge clk_core);
      tx_valid      = 1;
      tx_data       = word;
      tx_last       = (w == words - 1);
      tx_last_bytes = 2'((bytes.size() - 1) % 4);
      @(posedge clk_core);
      while (!tx_ready && waited < 100000) begin
        @(posedge clk_core);
        waited++;
      end
    end
    check(waited < 100000, $sformatf("transmit FIFO took no word for 100,000 cycles in a %0d-byte frame",
                                     bytes.size()));
    @(negedge clk_core);
    tx_valid = 0;
    tx_last  = 0;
  endtask

  function automatic void make_frame(output byte unsigned bytes[$], input int length, input int seed);
    bytes = {};
    for (int i = 0; i < length; i++) bytes.push_back(8'((i * 7 + seed * 13 + 1) & 8'hFF));
  endfunction

  // Expected wire image: preamble, SFD, padded frame and FCS
  function automatic void wire_image(output byte unsigned image[$], input byte unsigned bytes[$]);
    byte unsigned body[$] = bytes;
    logic [31:0] fcs;
    while (body.size() < 60) body.push_back(8'h00);
    fcs = reference_fcs(body);
    image = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (body[i]) image.push_back(body[i]);
    for (int k = 0; k < 4; k++) image.push_back(fcs[8*k +: 8]);
  endfunction

  // Build the receive wire bytes of one frame: preamble, SFD, frame and FCS
  function automatic void phy_stream(output byte unsigned stream[$], input byte unsigned bytes[$], input bit corrupt);
    logic [31:0] fcs = reference_fcs(bytes);
    stream = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (bytes[i]) stream.push_back(bytes[i]);
    for (int k = 0; k < 4; k++) stream.push_back(fcs[8*k +: 8] ^ ((corrupt && k == 2) ? 8'h10 : 8'h00));
  endfunction

  // Drive bytes on the receive pins, centred between RXC edges, then hold RX_CTL low for gap cycles
  task automatic phy_drive(input byte unsigned stream[$], input int gap);
    foreach (stream[i]) begin
      @(negedge phy_rxc);
      #2000ps;
      rgmii_rxd = stream[i][3:0];
      rgmii_rx_ctl = 1;
      @(posedge phy_rxc);
      #2000ps;
      rgmii_rxd = stream[i][7:4];
    end
    @(negedge phy_rxc);
    #2000ps;
    rgmii_rx_ctl = 0;
    rgmii_rxd = 0;
    repeat (gap) @(posedge phy_rxc);
  endtask

  // Drive one frame on the receive pins with a 12-byte gap after it
  task automatic phy_send(input byte unsigned bytes[$], input bit corrupt);
    byte unsigned stream[$];
    phy_stream(stream, bytes, corrupt);
    phy_drive(stream, 12);
  endtask

  // Record the RX_CTL low time before each receive burst, in RXC cycles
  int receive_gaps[$];
  int receive_quiet = 0;
  always @(posedge phy_rxc) begin
    if (rgmii_rx_ctl) begin
      if (receive_quiet != 0) receive_gaps.push_back(receive_quiet);
      receive_quiet = 0;
    end else begin
      receive_quiet++;
    end
  end

  // Collect received frames from the core side
  // The last word of a frame that is not good gives the reason in data bits 31:30
  localparam int REASON_FCS = 0, REASON_OVERSIZE = 1, REASON_NO_ROOM = 2, REASON_PAUSE = 3;
  byte unsigned received[$][$];
  bit           received_ok[$];
  int           received_reason[$];
  byte unsigned collecting[$];
  int           fcs_errors = 0, oversize_frames = 0, pauses_received = 0, pauses_sent = 0, words_received = 0;
  time          first_word_time = 0;
  always @(posedge clk_core) begin
    if (rx_fcs_error_pulse) fcs_errors++;
    if (rx_oversize_pulse) oversize_frames++;
    if (pause_received_pulse) pauses_received++;
    if (pause_sent_pulse) pauses_sent++;
    if (rx_valid && rx_ready) begin
      int count = rx_last ? int'(rx_last_bytes) + 1 : 4;
      if (collecting.size() == 0) first_word_time = $time;
      words_received++;
      for (int k = 0; k < count; k++) collecting.push_back(rx_data[8*k +: 8]);
      if (rx_last) begin
        received.push_back(collecting);
        received_ok.push_back(rx_fcs_ok);
        received_reason.push_back(rx_fcs_ok ? -1 : int'(rx_data[31:30]));
        collecting = {};
      end
    end
  end

  function automatic bit same(input byte unsigned a[$], input byte unsigned b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  task automatic wait_frames(input int count, input int limit_cycles);
    int waited = 0;
    while (wire_frames.size() < count && waited < limit_cycles) begin
      @(posedge clk_gtx);
      waited++;
    end
  endtask

  // Check one received frame: good with the sent bytes, or not good with a reason
  task automatic check_received(input int index, input byte unsigned sent[$], input int reason, input string what);
    if (index >= received.size()) begin
      check(0, $sformatf("%s: no last word, %0d frames received", what, received.size()));
    end else if (reason < 0) begin
      check(received_ok[index] && same(received[index], sent),
            $sformatf("%s: good %0d, %0d bytes, expected good with %0d bytes", what, received_ok[index],
                      received[index].size(), sent.size()));
    end else begin
      check(!received_ok[index] && received_reason[index] == reason,
            $sformatf("%s: good %0d reason %0d, expected not good with reason %0d", what, received_ok[index],
                      received_reason[index], reason));
    end
  endtask

  // Three 9,018-byte frames queued back to back leave 12 byte times apart
  task automatic transmit_jumbo();
    byte unsigned frame[$], expected[$];
    int jumbo_lengths[$] = '{9018, 9018, 60, 9014, 9018};
    int exact_before;
    $display("transmit: jumbo frames back to back through the 16 KB FIFO");
    wire_frames = {};
    gaps = {};
    exact_before = exact_gaps;
    foreach (jumbo_lengths[i]) begin
      make_frame(frame, jumbo_lengths[i], 40 + i);
      send_frame(frame);
    end
    wait_frames(jumbo_lengths.size(), 100000);
    check(wire_frames.size() == jumbo_lengths.size(), $sformatf("jumbo transmit frame count %0d", wire_frames.size()));
    foreach (jumbo_lengths[i]) begin
      make_frame(frame, jumbo_lengths[i], 40 + i);
      wire_image(expected, frame);
      if (i < wire_frames.size())
        check(same(wire_frames[i], expected),
              $sformatf("jumbo transmit frame %0d (%0d bytes, %0d on the wire) preamble, data and FCS", i,
                        jumbo_lengths[i], wire_frames[i].size()));
    end
    for (int i = 1; i < gaps.size(); i++)
      check(gaps[i] == 12, $sformatf("gap %0d after a jumbo frame is %0d bytes", i, gaps[i]));
    check(exact_gaps - exact_before == jumbo_lengths.size() - 1,
          $sformatf("%0d of %0d jumbo frames were whole in the FIFO when the gap before them began",
                    exact_gaps - exact_before, jumbo_lengths.size() - 1));
  endtask

  // Frames of 9,018 and 9,022 bytes with FCS are taken, 9,023 and longer are oversize
  task automatic receive_jumbo();
    byte unsigned frame[$];
    int   first = received.size();
    int   fcs_before = fcs_errors, pause_before = pauses_received, oversize_before = oversize_frames;
    int   words_before, words_at_end;
    time  start_time, jumbo_first_word;
    $display("receive: 9,014, 9,018, 9,019 and 9,600 bytes without FCS, a runt and PAUSE");
    make_frame(frame, 9014, 50);
    phy_send(frame, 0);
    make_frame(frame, 9018, 51);
    start_time   = $time;
    words_before = words_received;
    fork
      phy_send(frame, 0);
      begin
        // Words pass the FIFO while the frame is still arriving
        repeat (8 + 9018 + 4) @(posedge phy_rxc);
        words_at_end     = words_received;
        jumbo_first_word = first_word_time;
      end
    join
    make_frame(frame, 9019, 52);
    phy_send(frame, 0);
    make_frame(frame, 9019, 53);
    phy_send(frame, 1);
    make_frame(frame, 9600, 54);
    phy_send(frame, 0);
    make_frame(frame, 40, 55);
    phy_send(frame, 0);
    frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h99, 8'h99, 8'h99, 8'h99, 8'h99,
              8'h88, 8'h08, 8'h00, 8'h01, 8'h00, 8'h01};
    while (frame.size() < 60) frame.push_back(8'h00);
    phy_send(frame, 0);
    make_frame(frame, 64, 56);
    phy_send(frame, 0);
    repeat (400) @(posedge clk_core);
    make_frame(frame, 9014, 50);
    check_received(first, frame, -1, "9,018 bytes with FCS");
    make_frame(frame, 9018, 51);
    check_received(first + 1, frame, -1, "9,022 bytes with FCS");
    check(jumbo_first_word > start_time && jumbo_first_word < start_time + 2us,
          $sformatf("first word of the 9,022-byte frame taken %0t ps after its preamble began",
                    jumbo_first_word - start_time));
    check(words_at_end - words_before >= 2000,
          $sformatf("%0d of 2,255 words had passed when the last byte of the 9,022-byte frame reached the pins",
                    words_at_end - words_before));
    check_received(first + 2, frame, REASON_OVERSIZE, "9,023 bytes with FCS");
    check_received(first + 3, frame, REASON_OVERSIZE, "9,023 bytes with a bad FCS");
    check_received(first + 4, frame, REASON_OVERSIZE, "9,604 bytes with FCS");
    check_received(first + 5, frame, REASON_FCS, "44-byte runt");
    check_received(first + 6, frame, REASON_PAUSE, "PAUSE frame");
    make_frame(frame, 64, 56);
    check_received(first + 7, frame, -1, "64-byte frame after PAUSE");
    check(received.size() == first + 8, $sformatf("%0d frames received, expected 8", received.size() - first));
    check(fcs_errors - fcs_before == 1, $sformatf("%0d FCS error pulses, expected 1 for the runt only",
                                                  fcs_errors - fcs_before));
    check(pauses_received - pause_before == 1, "PAUSE received pulse");
    check(oversize_frames - oversize_before == 3, $sformatf("%0d oversize pulses, expected 3",
                                                          oversize_frames - oversize_before));
  endtask

  // A full receive FIFO ends the frame with reason 2, and the next frame is taken again
  task automatic receive_no_room();
    byte unsigned frame[$];
    int first = received.size();
    int fcs_before = fcs_errors, oversize_before = oversize_frames;
    $display("receive: no room in the FIFO while the core side waits");
    rx_ready = 0;
    make_frame(frame, 9018, 60);
    phy_send(frame, 0);
    make_frame(frame, 100, 61);
    phy_send(frame, 0);
    repeat (100) @(posedge clk_core);
    rx_ready = 1;
    repeat (2000) @(posedge clk_core);
    make_frame(frame, 300, 62);
    phy_send(frame, 0);
    repeat (200) @(posedge clk_core);
    check_received(first, frame, REASON_NO_ROOM, "9,018 bytes into a FIFO that the core does not read");

    // The receive check counts a frame without room from its last word, so a
    // frame that finds the FIFO full must still get one once the FIFO has room
    if (received.size() == first + 2) begin
      check(0, "100 bytes into a full FIFO end with no last word, so RX_DROPPED misses the frame");
    end else begin
      check_received(first + 1, frame, REASON_NO_ROOM, "100 bytes into a full FIFO");
      check(received.size() == first + 3, $sformatf("%0d frames received, expected 3", received.size() - first));
    end
    make_frame(frame, 300, 62);
    check_received(received.size() - 1, frame, -1, "300 bytes once the FIFO has drained");
    check(fcs_errors == fcs_before && oversize_frames == oversize_before,
          "no FCS error or oversize pulse for frames without room");
  endtask

  // An rx reset in mid-frame closes the frame on the core side without counting it
  task automatic receive_reset();
    byte unsigned frame[$];
    int first = received.size();
    int fcs_before = fcs_errors, oversize_before = oversize_frames;
    $display("receive: rx reset in mid-frame");
    make_frame(frame, 9018, 70);
    fork
      phy_send(frame, 0);
      begin
        repeat (3000) @(posedge phy_rxc);
        rst_rx = 1;
        repeat (20) @(posedge phy_rxc);
        rst_rx = 0;
      end
    join
    repeat (200) @(posedge clk_core);
    make_frame(frame, 200, 71);
    phy_send(frame, 0);
    repeat (200) @(posedge clk_core);
    check_received(first, frame, REASON_FCS, "frame cut by an rx reset");
    make_frame(frame, 200, 71);
    check_received(first + 1, frame, -1, "frame after the rx reset");
    check(received.size() == first + 2, $sformatf("%0d frames received around the reset, expected 2",
                                                 received.size() - first));
    check(fcs_errors == fcs_before && oversize_frames == oversize_before,
          "no FCS error or oversize pulse for the frame cut by the reset");
  endtask

  // Short-gap bursts and their expected frames
  // A burst that must deliver nothing has reason -2.
  byte unsigned bursts[$][$], burst_frames[$][$];
  int           burst_gaps[$], burst_reasons[$];
  string        burst_names[$];

  function automatic void add_burst(input byte unsigned stream[$], input int gap, input byte unsigned sent[$],
                                    input int reason, input string name);
    bursts.push_back(stream);
    burst_gaps.push_back(gap);
    burst_frames.push_back(sent);
    burst_reasons.push_back(reason);
    burst_names.push_back(name);
  endfunction

  // Add one frame given its length without FCS
  function automatic void add_frame(input int length, input int seed, input bit corrupt, input int gap);
    byte unsigned frame[$], stream[$];
    int reason = length + 4 > 9022 ? REASON_OVERSIZE : corrupt || length < 60 ? REASON_FCS : -1;
    string fcs_name = "its";
    if (corrupt) fcs_name = "a bad";
    make_frame(frame, length, seed);
    phy_stream(stream, frame, corrupt);
    add_burst(stream, gap, frame, reason, $sformatf("%0d bytes with %s FCS, then %0d idle", length + 4, fcs_name, gap));
  endfunction

  function automatic void pause_frame(output byte unsigned frame[$], input logic [15:0] quanta);
    frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h99, 8'h99, 8'h99, 8'h99, 8'h99,
              8'h88, 8'h08, 8'h00, 8'h01, quanta[15:8], quanta[7:0]};
    while (frame.size() < 60) frame.push_back(8'h00);
  endfunction

  // Drive the bursts, then check their gaps and frames in order
  task automatic run_bursts(input string name);
    int first = received.size();
    int expected_count = 0;
    receive_gaps = {};
    foreach (bursts[i]) phy_drive(bursts[i], burst_gaps[i]);
    repeat (400) @(posedge clk_core);
    for (int i = 1; i < bursts.size(); i++)
      check(i < receive_gaps.size() && receive_gaps[i] == burst_gaps[i - 1],
            $sformatf("%s: RX_CTL low for %0d cycles before burst %0d, expected %0d", name,
                      i < receive_gaps.size() ? receive_gaps[i] : -1, i, burst_gaps[i - 1]));
    foreach (bursts[i]) begin
      if (burst_reasons[i] == -2) continue;
      check_received(first + expected_count, burst_frames[i], burst_reasons[i],
                     $sformatf("%s: burst %0d, %s", name, i, burst_names[i]));
      expected_count++;
    end
    check(received.size() == first + expected_count,
          $sformatf("%s: %0d last words, expected %0d", name, received.size() - first, expected_count));
    bursts = {};
    burst_gaps = {};
    burst_frames = {};
    burst_reasons = {};
    burst_names = {};
  endtask

  // Good frames of 64, 65, 67, 1,518 and 9,018 bytes with FCS, 1 or 2 idle cycles apart
  task automatic receive_back_to_back();
    int fcs_before = fcs_errors, oversize_before = oversize_frames;
    int lengths[$] = '{60, 61, 1514, 9014, 63, 60, 61};
    $display("receive: good frames 1 and 2 idle cycles apart");
    foreach (lengths[i]) add_frame(lengths[i], 80 + i, 0, i == lengths.size() - 1 ? 12 : 1);
    run_bursts("1-cycle gaps");
    lengths = '{9014, 61, 60, 1514, 63, 9014, 60};
    foreach (lengths[i]) add_frame(lengths[i], 90 + i, 0, i == lengths.size() - 1 ? 12 : 2);
    run_bursts("2-cycle gaps");
    lengths = '{60, 1514, 61, 63, 60};
    foreach (lengths[i]) add_frame(lengths[i], 100 + i, 0, i == lengths.size() - 1 ? 12 : 1 + i % 2);
    run_bursts("mixed 1- and 2-cycle gaps");
    check(fcs_errors == fcs_before && oversize_frames == oversize_before,
          $sformatf("%0d FCS error and %0d oversize pulses for good frames 1 or 2 cycles apart",
                    fcs_errors - fcs_before, oversize_frames - oversize_before));
  endtask

  // A good PAUSE frame between data frames 1 idle cycle apart
  task automatic receive_pause_back_to_back();
    byte unsigned frame[$], stream[$];
    int   pause_before = pauses_received, fcs_before = fcs_errors;
    logic toggle_before = dut.receive_pause_toggle;
    $display("receive: PAUSE frame 1 idle cycle after and before data frames");
    add_frame(60, 110, 0, 1);
    pause_frame(frame, 16'h0203);
    phy_stream(stream, frame, 0);
    add_burst(stream, 1, frame, REASON_PAUSE, "PAUSE frame with quanta 0x0203, then 1 idle");
    add_frame(100, 111, 0, 12);
    run_bursts("PAUSE between data frames");
    check(pauses_received - pause_before == 1,
          $sformatf("%0d PAUSE received pulses for one PAUSE frame 1 cycle from its neighbours",
                    pauses_received - pause_before));
    check(dut.receive_pause_toggle != toggle_before && dut.receive_pause_quanta == 16'h0203,
          $sformatf("PAUSE toggle %0d to %0d with quanta 0x%04h, expected one change with 0x0203",
                    toggle_before, dut.receive_pause_toggle, dut.receive_pause_quanta));
    check(fcs_errors == fcs_before, "no FCS error pulse around the PAUSE frame");
  endtask

  // Bad FCS, runts and oversize frames 1 idle cycle from good ones
  task automatic receive_mixed_back_to_back();
    int fcs_before = fcs_errors, oversize_before = oversize_frames;
    $display("receive: bad FCS, runts and oversize frames 1 idle cycle from good frames");
    add_frame(100, 120, 1, 1);
    add_frame(100, 121, 0, 1);
    add_frame(80, 122, 0, 1);
    add_frame(72, 123, 1, 1);
    add_frame(61, 124, 0, 1);
    add_frame(1514, 125, 1, 1);
    add_frame(63, 126, 0, 12);
    run_bursts("bad FCS beside good frames");
    check(fcs_errors - fcs_before == 3, $sformatf("%0d FCS error pulses for 3 bad frames among good ones",
                                                 fcs_errors - fcs_before));
    fcs_before = fcs_errors;
    add_frame(59, 130, 0, 1);
    add_frame(60, 131, 0, 1);
    add_frame(60, 132, 0, 1);
    add_frame(59, 133, 0, 1);
    add_frame(59, 134, 0, 1);
    add_frame(60, 135, 0, 12);
    run_bursts("63-byte runts beside 64-byte frames");
    check(fcs_errors - fcs_before == 3, $sformatf("%0d FCS error pulses for 3 runts among 64-byte frames",
                                                 fcs_errors - fcs_before));
    check(oversize_frames == oversize_before, "no oversize pulse for short frames 1 cycle apart");
    fcs_before = fcs_errors;
    add_frame(9019, 136, 0, 1);
    add_frame(60, 137, 0, 1);
    add_frame(9019, 138, 1, 1);
    add_frame(61, 139, 0, 12);
    run_bursts("9,023-byte frames beside 64-byte frames");
    check(oversize_frames - oversize_before == 2 && fcs_errors == fcs_before,
          $sformatf("%0d oversize and %0d FCS error pulses for 2 oversize frames among good ones",
                    oversize_frames - oversize_before, fcs_errors - fcs_before));
  endtask

  // Bursts that end in the preamble or start with a wrong byte deliver nothing
  task automatic receive_stray_bursts();
    byte unsigned stream[$], frame[$], none[$];
    int fcs_before = fcs_errors;
    $display("receive: bursts without an SFD or with a wrong first byte, 1 idle cycle from good frames");
    add_burst('{8'h55, 8'h55, 8'h55, 8'h55, 8'h55}, 1, none, -2, "preamble without SFD, then 1 idle");
    add_frame(60, 140, 0, 1);
    add_burst('{8'h55}, 2, none, -2, "one preamble byte, then 2 idle");
    add_frame(61, 141, 0, 1);
    make_frame(frame, 100, 142);
    phy_stream(stream, frame, 0);
    stream[0] = 8'h0F;
    add_burst(stream, 1, none, -2, "104-byte frame with first byte 0x0F, then 1 idle");
    add_frame(100, 143, 0, 1);
    phy_stream(stream, frame, 0);
    stream[3] = 8'hA5;
    add_burst(stream, 1, none, -2, "104-byte frame with 0xA5 in its preamble, then 1 idle");
    add_frame(64, 144, 0, 12);
    run_bursts("stray bursts");
    check(fcs_errors == fcs_before, $sformatf("%0d FCS error pulses for bursts without a frame",
                                              fcs_errors - fcs_before));
  endtask

  // An rx reset in the closing cycle of a good frame cuts it, and the next frame stands alone
  task automatic receive_reset_closing();
    byte unsigned frame[$];
    int first = received.size();
    int fcs_before = fcs_errors, oversize_before = oversize_frames;
    $display("receive: rx reset in the cycle after a frame's last byte");
    make_frame(frame, 200, 150);
    fork
      phy_send(frame, 0);
      begin
        // Raise the reset 4 RXC edges after RX_CTL falls, because the IDDR and the sampled RX_CTL take 3
        @(negedge rgmii_rx_ctl);
        repeat (4) @(posedge phy_rxc);
        #1000ps;
        check(dut.receiver.closing && dut.receiver.state == 0,
              "rx reset raised 4 RXC edges after RX_CTL fell lands in the closing cycle");
        rst_rx = 1;
        repeat (20) @(posedge phy_rxc);
        rst_rx = 0;
      end
    join
    repeat (12) @(posedge phy_rxc);
    make_frame(frame, 120, 151);
    phy_send(frame, 0);
    repeat (400) @(posedge clk_core);
    check_received(first, frame, REASON_FCS, "frame cut by an rx reset in its closing cycle");
    check_received(first + 1, frame, -1, "frame after an rx reset in the closing cycle");
    check(received.size() == first + 2, $sformatf("%0d frames received around the closing-cycle reset, expected 2",
                                                 received.size() - first));
    check(fcs_errors == fcs_before && oversize_frames == oversize_before,
          "no FCS error or oversize pulse for the frame cut in its closing cycle");
  endtask

  // Write a frame's first words, then cut it with tx_drop
  // The cut comes with word `words` on the stream when with_word is set, and in a cycle without
  // a word otherwise. A word that waits 200 cycles for tx_ready is cut where it stands.
  task automatic send_cut(input byte unsigned bytes[$], input int words, input bit with_word, output bit stalled);
    int total = (bytes.size() + 3) / 4;
    int waited = 0;
    stalled = 0;
    for (int w = 0; w <= words && w < total; w++) begin
      logic [31:0] word = 0;
      for (int k = 0; k < 4; k++)
        if (4 * w + k < bytes.size()) word[8*k +: 8] = bytes[4*w+k];
      @(negedge clk_core);
      tx_valid      = with_word || w < words;
      tx_data       = word;
      tx_last       = (w == total - 1);
      tx_last_bytes = 2'((bytes.size() - 1) % 4);
      tx_drop       = (w == words);
      @(posedge clk_core);
      if (w == words) break;
      while (!tx_ready && waited < 200) begin
        @(posedge clk_core);
        waited++;
      end
      if (waited >= 200) begin
        stalled = 1;
        @(negedge clk_core);
        tx_drop = 1;
        @(posedge clk_core);
        break;
      end
    end
    @(negedge clk_core);
    tx_drop  = 0;
    tx_valid = 0;
    tx_last  = 0;
  endtask

  // Check the wire frames from first on against frames of the given lengths and seeds
  task automatic check_wire(input int first, input int lengths[$], input int seeds[$], input string what);
    byte unsigned frame[$], expected[$];
    check(wire_frames.size() == first + lengths.size(),
          $sformatf("%s: %0d wire frames, expected %0d", what, wire_frames.size(), first + lengths.size()));
    foreach (lengths[i]) begin
      make_frame(frame, lengths[i], seeds[i]);
      wire_image(expected, frame);
      if (first + i < wire_frames.size())
        check(same(wire_frames[first + i], expected),
              $sformatf("%s: wire frame %0d (%0d bytes, %0d on the wire) preamble, data and FCS", what, first + i,
                        lengths[i], wire_frames[first + i].size()));
    end
  endtask

  // Check that the wire frame at index is a PAUSE frame with the given quanta
  task automatic check_pause_frame(input int index, input logic [15:0] quanta, input string what);
    byte unsigned frame[$], expected[$];
    frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55,
              8'h88, 8'h08, 8'h00, 8'h01, quanta[15:8], quanta[7:0]};
    wire_image(expected, frame);
    check(index < wire_frames.size() && same(wire_frames[index], expected),
          $sformatf("%s: wire frame %0d is a PAUSE frame with quanta 0x%04h", what, index, quanta));
  endtask

  // Count the gtx edges until the transmitter's start decision sees a change of transmit enable
  // Call it a nanosecond after a gtx edge at which the bit changed. The bit crosses through
  // exactly two flops (transmit_enable_sync).
  task automatic check_crossing(input bit value);
    int edges = 0;
    while (dut.transmitter.transmit_enable !== value && edges < 10) begin
      @(posedge clk_gtx);
      #1000ps;
      edges++;
    end
    check(edges == 2, $sformatf("transmit enable %0d reached the start decision after %0d gtx edges, expected 2",
                                value, edges));
  endtask

  // Clear transmit enable under a frame, send PAUSE while it is clear, and set it again
  task automatic transmit_disable();
    byte unsigned frame[$];
    int   lengths[$] = '{1514, 200, 64, 300, 100};
    int   seeds[$]   = '{160, 161, 162, 163, 164};
    int   data_before, pause_before;
    time  latency;
    $display("transmit enable: cleared under a frame, PAUSE while clear, set again");
    wire_frames = {};
    wire_starts = {};
    gaps = {};
    fork
      foreach (lengths[i]) begin
        make_frame(frame, lengths[i], seeds[i]);
        send_frame(frame);
      end
      begin
        wait (in_frame);
        repeat (20) @(posedge clk_gtx);
        #1000ps;
        transmit_enable = 0;
        check_crossing(0);
      end
    join
    repeat (2500) @(posedge clk_gtx);
    check_wire(0, '{1514}, '{160}, "frame on the wire as transmit enable clears");

    // Request PAUSE with four frames waiting
    data_before  = data_frames_sent;
    pause_before = pause_frames_sent;
    pause_request = 1;
    wait_frames(2, 4000);
    pause_request = 0;
    wait_frames(3, 4000);
    repeat (500) @(posedge clk_gtx);
    check(pause_frames_sent - pause_before == 2 && data_frames_sent == data_before,
          $sformatf("%0d PAUSE and %0d data frames sent on request with transmit enable clear, expected 2 and 0",
                    pause_frames_sent - pause_before, data_frames_sent - data_before));
    check_pause_frame(1, 16'h0100, "transmit enable clear");
    check_pause_frame(2, 16'h0000, "transmit enable clear");

    // Set the bit just after a gtx edge, so the crossing takes its longest
    @(posedge clk_gtx);
    #1000ps;
    transmit_enable = 1;
    check_crossing(1);
    wait_frames(7, 20000);
    check_wire(3, lengths[1:4], seeds[1:4], "waiting frames after transmit enable is set");
    if (wire_starts.size() > 3) begin
      latency = wire_starts[3] - enable_rise_time;
      $display("transmit enable: first waiting frame at the pins %0t ps after the bit was set", latency);
      check(latency <= ENABLE_BOUND,
            $sformatf("first waiting frame started %0t ps after transmit enable was set", latency));
    end
    for (int i = 4; i < gaps.size(); i++)
      check(gaps[i] == 12, $sformatf("gap of %0d bytes before waiting frame %0d after transmit enable is set", gaps[i], i));
    check(gaps.size() == 7, $sformatf("%0d gaps recorded around transmit enable, expected 7", gaps.size()));
  endtask

  // A gtx reset while the bit is clear empties the FIFO and keeps the port stopped
  task automatic transmit_disable_gtx_reset();
    byte unsigned frame[$];
    int data_before, pause_before;
    $display("transmit enable: gtx reset while clear");
    wire_frames = {};
    wire_starts = {};
    gaps = {};
    @(negedge clk_core);
    transmit_enable = 0;
    repeat (10) @(posedge clk_core);
    make_frame(frame, 100, 170);
    send_frame(frame);
    make_frame(frame, 200, 171);
    send_frame(frame);
    repeat (200) @(posedge clk_gtx);
    data_before = data_frames_sent;

    #1000ps;
    rst_gtx = 1;
    repeat (3) @(posedge clk_gtx);
    #1000ps;
    check(dut.transmit_enable_sync == 2'b00,
          $sformatf("transmit_enable_sync is %b in a gtx reset, expected 00", dut.transmit_enable_sync));
    repeat (10) @(posedge clk_gtx);
    #1000ps;
    rst_gtx = 0;
    for (int i = 0; i < 3; i++) begin
      @(posedge clk_gtx);
      #1000ps;
      check(dut.transmit_enable_sync == 2'b00,
            $sformatf("transmit_enable_sync is %b %0d gtx cycles after a gtx reset with the bit clear",
                      dut.transmit_enable_sync, i + 1));
    end

    // Forget the words and frames that the reset discarded
    written_words  = written_words[0:words_checked - 1];
    words_in_frame = 0;
    commits        = data_frames_sent;

    make_frame(frame, 150, 172);
    send_frame(frame);
    repeat (2500) @(posedge clk_gtx);
    check(data_frames_sent == data_before && wire_frames.size() == 0,
          $sformatf("%0d frames sent after a gtx reset with transmit enable clear", wire_frames.size()));

    pause_before  = pause_frames_sent;
    pause_request = 1;
    wait_frames(1, 4000);
    pause_request = 0;
    wait_frames(2, 4000);
    repeat (200) @(posedge clk_gtx);
    check(pause_frames_sent - pause_before == 2 && data_frames_sent == data_before,
          $sformatf("%0d PAUSE and %0d data frames after a gtx reset with transmit enable clear, expected 2 and 0",
                    pause_frames_sent - pause_before, data_frames_sent - data_before));
    check_pause_frame(0, 16'h0100, "after a gtx reset");

    @(negedge clk_core);
    transmit_enable = 1;
    wait_frames(3, 4000);
    repeat (500) @(posedge clk_gtx);
    check_wire(2, '{150}, '{172}, "gtx reset with transmit enable clear, then set");
  endtask

  // tx_drop gives up the frame being written, with the FIFO running and with it full
  task automatic transmit_drop();
    byte unsigned frame[$];
    int  lengths[$], seeds[$];
    bit  stalled;
    $display("tx_drop: frames cut after their first words, with their last word, and in a full FIFO");
    wire_frames = {};
    wire_starts = {};
    gaps = {};
    make_frame(frame, 400, 180);
    send_cut(frame, 40, 0, stalled);
    make_frame(frame, 120, 181);
    send_frame(frame);
    make_frame(frame, 300, 182);
    send_cut(frame, 20, 1, stalled);
    make_frame(frame, 64, 183);
    send_frame(frame);
    make_frame(frame, 200, 184);
    send_cut(frame, 49, 1, stalled);
    make_frame(frame, 90, 185);
    send_frame(frame);
    make_frame(frame, 61, 186);
    send_cut(frame, 0, 1, stalled);
    make_frame(frame, 61, 187);
    send_frame(frame);
    wait_frames(4, 4000);
    repeat (500) @(posedge clk_gtx);
    check_wire(0, '{120, 64, 90, 61}, '{181, 183, 185, 187}, "frames after cut frames");

    // Fill the FIFO while transmit is disabled, cut the frame that waits, and write one more
    @(negedge clk_core);
    transmit_enable = 0;
    lengths = {};
    seeds   = {};
    for (int i = 0; i < 10; i++) begin
      lengths.push_back(1514);
      seeds.push_back(190 + i);
      make_frame(frame, 1514, 190 + i);
      send_frame(frame);
    end
    make_frame(frame, 1514, 200);
    send_cut(frame, 1000, 1, stalled);
    check(stalled, "the frame after ten 1,514-byte frames waits on tx_ready low with transmit enable clear");
    lengths.push_back(100);
    seeds.push_back(201);
    make_frame(frame, 100, 201);
    send_frame(frame);
    repeat (100) @(posedge clk_gtx);
    @(negedge clk_core);
    transmit_enable = 1;
    wait_frames(4 + 11, 40000);
    repeat (500) @(posedge clk_gtx);
    check_wire(4, lengths, seeds, "frames around a frame cut in a full FIFO");
  endtask

  initial begin
    byte unsigned frame[$], expected[$];
    int lengths[$] = '{1, 59, 60, 61, 64, 100, 1514};
    int first_gap;
    fault = $test$plusargs("fault");

    // Check the reference CRC on the standard check string
    begin
      byte unsigned check_string[$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      check(reference_fcs(check_string) == 32'hCBF43926, "reference CRC of 123456789");
    end

    repeat (4) @(posedge clk_core);
    rst_core = 0;
    rst_gtx  = 0;
    rst_rx   = 0;
    repeat (20) @(posedge clk_core);

    // Transmit frames of several lengths back to back
    $display("transmit: %0d frames", lengths.size());
    foreach (lengths[i]) begin
      make_frame(frame, lengths[i], i);
      send_frame(frame);
    end
    wait_frames(lengths.size(), 40000);
    check(wire_frames.size() == lengths.size(), $sformatf("transmit frame count %0d", wire_frames.size()));
    foreach (lengths[i]) begin
      make_frame(frame, lengths[i], i);
      wire_image(expected, frame);
      if (fault && i == 1) expected[20] ^= 8'h01;
      if (i < wire_frames.size())
        check(same(wire_frames[i], expected),
              $sformatf("transmit frame %0d (%0d bytes) preamble, data, padding and FCS", i, lengths[i]));
    end
    // Check the gap, exactly 12 bytes between short frames, which are written faster than they leave
    for (int i = 1; i < gaps.size(); i++) begin
      if (lengths[i] <= 100)
        check(gaps[i] == 12, $sformatf("inter-frame gap %0d is %0d bytes, back to back", i, gaps[i]));
      else
        check(gaps[i] >= 12, $sformatf("inter-frame gap %0d is %0d bytes", i, gaps[i]));
    end

    // Receive a good and a bad frame
    $display("receive: good and bad FCS");
    make_frame(frame, 100, 9);
    phy_send(frame, 0);
    make_frame(frame, 64, 10);
    phy_send(frame, 1);
    repeat (200) @(posedge clk_core);
    check(received.size() == 2, $sformatf("receive frame count %0d", received.size()));
    if (received.size() == 2) begin
      make_frame(frame, 100, 9);
      check(same(received[0], frame) && received_ok[0] == 1, "good frame delivered with rx_fcs_ok");
      make_frame(frame, 64, 10);
      check(received_ok[1] == (fault ? 1 : 0) && received_reason[1] == REASON_FCS,
            "bad frame ends without rx_fcs_ok and with reason 0");
    end
    check(fcs_errors == 1, $sformatf("FCS error pulses %0d", fcs_errors));

    // Receive a PAUSE frame and hold transmission for its quanta
    $display("receive PAUSE: 8 quanta");
    wire_frames = {};
    gaps = {};
    frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h99, 8'h99, 8'h99, 8'h99, 8'h99,
              8'h88, 8'h08, 8'h00, 8'h01, 8'h00, 8'h08};
    while (frame.size() < 60) frame.push_back(8'h00);
    phy_send(frame, 0);
    repeat (10) @(posedge clk_core);
    check(pauses_received == 1, "PAUSE received pulse");
    check(received.size() == 3 && !received_ok[2] && received_reason[2] == REASON_PAUSE,
          "PAUSE frame ends with reason 3 and is not good");
    make_frame(frame, 80, 11);
    send_frame(frame);
    first_gap = 0;
    while (wire_frames.size() == 0 && first_gap < 5000) begin
      @(posedge clk_gtx);
      first_gap++;
    end
    check(first_gap >= 8 * 64 - 80, $sformatf("transmit held by PAUSE for %0d cycles", first_gap));
    check(wire_frames.size() == 1, "transmit resumes after PAUSE");

    // Send PAUSE on request and release it
    $display("transmit PAUSE: request and release");
    wire_frames = {};
    pause_request = 1;
    wait_frames(1, 4000);
    pause_request = 0;
    wait_frames(2, 4000);
    check(wire_frames.size() >= 2, "PAUSE frames sent");
    if (wire_frames.size() >= 2) begin
      frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55,
                8'h88, 8'h08, 8'h00, 8'h01, 8'h01, 8'h00};
      wire_image(expected, frame);
      check(same(wire_frames[0], expected), "PAUSE frame with quanta 0x0100");
      frame[16] = 8'h00;
      wire_image(expected, frame);
      check(same(wire_frames[1], expected), "PAUSE frame with quanta 0");
    end
    repeat (10) @(posedge clk_core);
    check(pauses_sent == 2, $sformatf("PAUSE sent pulses %0d", pauses_sent));

    // Request PAUSE while frames are queued, and keep the 12-byte gap on both sides of it
    $display("transmit PAUSE between queued frames");
    wire_frames = {};
    gaps = {};
    begin
      int data_before, pause_before, pause_at, release_at;
      data_before  = data_frames_sent;
      pause_before = pause_frames_sent;
      pause_at     = -1;
      release_at   = -1;
      fork
        for (int i = 0; i < 8; i++) begin
          make_frame(frame, 64 + 4 * i, 20 + i);
          send_frame(frame);
        end
        begin
          wait (data_frames_sent > data_before + 1);
          pause_request = 1;
          wait (pause_frames_sent > pause_before);
          wait (data_frames_sent > data_before + 3);
          pause_request = 0;
        end
      join
      wait_frames(10, 20000);
      check(data_frames_sent == data_before + 8, $sformatf("data frames around PAUSE %0d", data_frames_sent - data_before));
      check(pause_frames_sent == pause_before + 2, $sformatf("PAUSE frames among data %0d", pause_frames_sent - pause_before));
      foreach (wire_frames[i]) begin
        if (wire_frames[i].size() > 13 && wire_frames[i][8] == 8'h01 && wire_frames[i][9] == 8'h80) begin
          if (pause_at < 0) pause_at = i;
          else release_at = i;
        end
      end
      check(pause_at > 0 && release_at > pause_at + 1 && release_at < 9,
            $sformatf("PAUSE frames at %0d and %0d between data frames", pause_at, release_at));
      for (int i = 1; i < gaps.size(); i++)
        check(gaps[i] == 12, $sformatf("gap %0d around PAUSE is %0d bytes", i, gaps[i]));
    end
    check(exact_gaps >= 14, $sformatf("%0d gaps checked with a frame queued", exact_gaps));
    check(handovers > 500, $sformatf("%0d FIFO words taken with a cycle to spare", handovers));

    transmit_jumbo();
    receive_jumbo();
    receive_no_room();
    receive_reset();
    receive_back_to_back();
    receive_pause_back_to_back();
    receive_mixed_back_to_back();
    receive_stray_bursts();
    receive_reset_closing();
    transmit_disable();
    transmit_disable_gtx_reset();
    transmit_drop();
    check(disabled_starts == 0, $sformatf("%0d data frames started with transmit enable clear", disabled_starts));
    check(early_starts == 0, $sformatf("%0d data frames started before all of them was in the FIFO", early_starts));
    $display("transmit: %0d FIFO words followed into next_word", words_checked);
    check(word_mismatches == 0 && words_checked == written_words.size() && words_checked > 5000,
          $sformatf("%0d of %0d transmit FIFO words read, %0d of them not the word written",
                    words_checked, written_words.size(), word_mismatches));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
