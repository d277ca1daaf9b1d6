// Receive check unit testbench
module tb_receive_check;
  typedef byte unsigned bytes_t[$];

  localparam logic [1:0] PORT = 2'd2;

  logic clk_core = 0, rst_core = 1;
  always #6667ps clk_core = !clk_core;

  logic        rx_valid = 0, rx_ready, rx_last = 0, rx_fcs_ok = 0;
  logic [31:0] rx_data = 0;
  logic [1:0]  rx_last_bytes = 0;
  logic        rxf_valid, rxf_ready = 1, rxf_first, rxf_last;
  logic [63:0] rxf_data;
  logic        pause_request, rx_frame_pulse, rx_drop_pulse;
  logic        receive_enable = 1;
  logic [15:0] pause_quanta;

  receive_check #(.PORT(PORT)) dut (
    .clk_core, .rst_core, .receive_enable,
    .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_last_bytes, .rx_fcs_ok,
    .rxf_valid, .rxf_ready, .rxf_data, .rxf_first, .rxf_last,
    .pause_request, .pause_quanta, .rx_frame_pulse, .rx_drop_pulse
  );

  // Buffer and frame sizes of release 3.0
  localparam int BUFFER_WORDS = 4096;
  localparam int PACKET_BYTES = 2040;
  localparam int FRAME_LIMIT  = 9018;

  // Reason codes in bits 31:30 of a last word that is not good
  localparam logic [1:0] REASON_FCS = 2'd0, REASON_OVERSIZE = 2'd1, REASON_NO_ROOM = 2'd2, REASON_PAUSE = 2'd3;

  // Words a stored frame takes, its payload words and one header word a packet
  function automatic int frame_words(input int length);
    return (length + 7) / 8 + (length + PACKET_BYTES - 1) / PACKET_BYTES;
  endfunction

  int passed = 0, failed = 0;
  bit fault;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Reference ones'-complement sum with the end-around carry taken at every word
  function automatic int ones_sum(input bytes_t data, input int start, input int length, input int initial_sum);
    int sum = initial_sum;
    for (int i = 0; i < length; i += 2) begin
      int word = {data[start+i], (i + 1 < length) ? data[start+i+1] : 8'h00};
      sum += word;
      if (sum > 'hFFFF) sum -= 'hFFFF;
    end
    return sum;
  endfunction

  // Reference CRC-8, polynomial 0x07, one byte at a time
  function automatic logic [7:0] reference_crc8(input bytes_t data);
    logic [7:0] crc = 8'h00;
    foreach (data[n]) begin
      crc ^= data[n];
      for (int b = 0; b < 8; b++) crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic void put16(ref bytes_t data, input int value);
    data.push_back(8'(value >> 8));
    data.push_back(8'(value));
  endfunction

  // Build the Ethernet header, with an optional VLAN tag
  function automatic bytes_t ethernet(input bit vlan, input int ether_type);
    bytes_t data = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h20, 8'h31, 8'h02, 8'h00, 8'h5E, 8'h77, 8'h66, 8'h55};
    if (vlan) begin
      put16(data, 'h8100);
      put16(data, 'h2064);
    end
    put16(data, ether_type);
    return data;
  endfunction

  // Build a TCP or UDP segment with a zero checksum field
  function automatic bytes_t transport(input bit udp, input int payload, input int seed);
    bytes_t data;
    put16(data, 'h1F90 + seed);
    put16(data, 'hC350);
    if (udp) begin
      put16(data, 8 + payload);
      put16(data, 0);
    end else begin
      put16(data, 'h1234);
      put16(data, 'h5678 + seed);
      put16(data, 'h9ABC);
      put16(data, 'hDEF0);
      put16(data, 'h5018);
      put16(data, 'hFFFF);
      put16(data, 0);
      put16(data, 0);
    end
    for (int i = 0; i < payload; i++) data.push_back(8'((i * 29 + seed * 7 + 3) & 'hFF));
    return data;
  endfunction

  // Frame choices and the result the card must report for them
  typedef struct {
    bit ipv6;
    bit vlan;
    bit udp;
    int payload;
    int option_words;
    bit no_checksum;
    bit bad_ip;
    bit bad_segment;
    bit fragment;
    int seed;
  } frame_spec_t;

  function automatic frame_spec_t spec(input bit ipv6, input bit vlan, input bit udp, input int payload);
    frame_spec_t s;
    s.ipv6 = ipv6;
    s.vlan = vlan;
    s.udp = udp;
    s.payload = payload;
    s.option_words = 0;
    s.no_checksum = 0;
    s.bad_ip = 0;
    s.bad_segment = 0;
    s.fragment = 0;
    s.seed = payload % 11;
    return s;
  endfunction

  function automatic logic [7:0] expected_result(input frame_spec_t s);
    logic [7:0] result = '0;
    result[6] = s.vlan;
    if (s.ipv6) result[3] = 1'b1;
    else begin
      result[2] = 1'b1;
      result[0] = !s.bad_ip;
    end
    if (!s.fragment) begin
      result[4] = !s.udp;
      result[5] = s.udp;
      result[1] = !s.bad_segment;
    end
    return result;
  endfunction

  // Build a whole frame without FCS, padded to 60 bytes with non-zero bytes
  function automatic bytes_t build(input frame_spec_t s);
    bytes_t frame = ethernet(s.vlan, s.ipv6 ? 'h86DD : 'h0800);
    bytes_t segment = transport(s.udp, s.payload, s.seed);
    int protocol = s.udp ? 17 : 6;
    int l3 = frame.size();
    int checksum_at = s.udp ? 6 : 16;
    int sum;

    if (s.ipv6) begin
      put16(frame, 'h6000);
      put16(frame, 'h0000);
      put16(frame, segment.size());
      frame.push_back(8'(protocol));
      frame.push_back(8'h40);
      for (int i = 0; i < 32; i++) frame.push_back(8'(i * 17 + 1));
      sum = ones_sum(frame, l3 + 8, 32, 0);
      sum = ones_sum('{8'h00, 8'h00, 8'(segment.size() >> 8), 8'(segment.size()), 8'h00, 8'h00, 8'h00,
                      8'(protocol)}, 0, 8, sum);
    end else begin
      int header_bytes = 20 + 4 * s.option_words;
      put16(frame, {4'd4, 4'(5 + s.option_words), 8'h00});
      put16(frame, header_bytes + segment.size());
      put16(frame, 'h4D2E + s.seed);
      put16(frame, s.fragment ? 'h2000 : 'h4000);
      frame.push_back(8'h40);
      frame.push_back(8'(protocol));
      put16(frame, 0);
      put16(frame, 'hC0A8);
      put16(frame, 'h0A01 + s.seed);
      put16(frame, 'hC0A8);
      put16(frame, 'h0AFE);
      for (int i = 0; i < 4 * s.option_words; i++) frame.push_back(i == 0 ? 8'h94 : 8'h01);
      sum = ones_sum(frame, l3, header_bytes, 0);
      frame[l3 + 10] = 8'(~sum >> 8) ^ 8'(s.bad_ip);
      frame[l3 + 11] = 8'(~sum);
      sum = ones_sum(frame, l3 + 12, 8, 0);
      sum = ones_sum('{8'h00, 8'(protocol), 8'(segment.size() >> 8), 8'(segment.size())}, 0, 4, sum);
    end

    sum = ones_sum(segment, 0, segment.size(), sum);
    sum = ~sum & 'hFFFF;
    if (s.udp && sum == 0) sum = 'hFFFF;
    if (s.udp && s.no_checksum) sum = 0;
    if (s.bad_segment) sum ^= 'h0100;
    if (fault && s.payload == 7) sum ^= 'h0001;
    segment[checksum_at]     = 8'(sum >> 8);
    segment[checksum_at + 1] = 8'(sum);

    foreach (segment[i]) frame.push_back(segment[i]);
    while (frame.size() < 60) frame.push_back(8'hA5);
    return frame;
  endfunction

  // Expected delivery packets, header word first
  typedef logic [63:0] words_t[$];
  words_t expected[$];
  int     expected_frames = 0, expected_drops = 0;
  int     stored_lengths [$];

  // Packet k of a frame of F bytes carries bytes 2,040k onwards, at most 255 words.
  function automatic words_t packet(input bytes_t frame, input logic [7:0] result, input int index);
    words_t words;
    int first = PACKET_BYTES * index;
    int count = (frame.size() - first > PACKET_BYTES ? PACKET_BYTES : frame.size() - first);
    int packets = (frame.size() + PACKET_BYTES - 1) / PACKET_BYTES;
    int length = frame.size();
    logic [55:0] fields = {8'h92, 8'((count + 7) / 8), PORT, 12'(length), result, 2'(length >> 12), 3'(index),
                           index < packets - 1, 12'd0};
    bytes_t field_bytes;
    for (int n = 6; n >= 0; n--) field_bytes.push_back(fields[8*n +: 8]);
    words.push_back({fields, reference_crc8(field_bytes)});
    for (int w = 0; w < (count + 7) / 8; w++) begin
      logic [63:0] word = '0;
      for (int k = 0; k < 8; k++) if (8 * w + k < count) word[8*k +: 8] = frame[first+8*w+k];
      words.push_back(word);
    end
    return words;
  endfunction

  function automatic void expect_frame(input bytes_t frame, input logic [7:0] result);
    for (int k = 0; k < (frame.size() + PACKET_BYTES - 1) / PACKET_BYTES; k++)
      expected.push_back(packet(frame, result, k));
    stored_lengths.push_back(frame.size());
    expected_frames++;
  endfunction

  // Drive one frame, with garbage in the unused lanes of the last beat
  int idle_percent = 0;
  task automatic send(input bytes_t frame, input bit fcs_ok, input logic [1:0] reason = REASON_FCS);
    int beats = (frame.size() + 3) / 4;
    for (int w = 0; w < beats; w++) begin
      logic [31:0] word = $urandom;
      for (int k = 0; k < 4; k++) if (4 * w + k < frame.size()) word[8*k +: 8] = frame[4*w+k];
      @(negedge clk_core);
      while (idle_percent != 0 && $urandom_range(99) < idle_percent) begin
        rx_valid = 0;
        @(negedge clk_core);
      end
      rx_valid      = 1;
      rx_data       = word;
      rx_last       = w == beats - 1;
      rx_last_bytes = 2'((frame.size() - 1) % 4);
      rx_fcs_ok     = rx_last ? fcs_ok : $urandom_range(1);
      if (rx_last && !fcs_ok) rx_data[31:30] = reason;
      while (!rx_ready) @(negedge clk_core);
    end
    @(negedge clk_core);
    rx_valid = 0;
    rx_last  = 0;
  endtask

  task automatic deliver(input frame_spec_t s);
    bytes_t frame = build(s);
    expect_frame(frame, expected_result(s));
    send(frame, 1);
  endtask

  // Take packets, stalling at random when asked
  int     ready_percent = 100;
  int     frames_seen = 0, drops_seen = 0, packets_checked = 0, words_taken = 0;
  words_t collecting;
  always @(negedge clk_core) begin
    if (!rst_core) begin
      rxf_ready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
      if (rx_frame_pulse) frames_seen++;
      if (rx_drop_pulse) drops_seen++;
      if (rxf_valid && rxf_ready) begin
        words_taken++;
        if (collecting.size() == 0 && !rxf_first) begin
          failed++;
          $display("FAIL packet word without rxf_first at start");
        end
        collecting.push_back(rxf_data);
        if (rxf_last) begin
          if (expected.size() == 0) begin
            failed++;
            $display("FAIL unexpected packet, header %h", collecting[0]);
          end else begin
            words_t want;
            bit same;
            want = expected[0];
            expected.delete(0);
            same = want.size() == collecting.size();
            if (same) foreach (want[i]) if (want[i] !== collecting[i]) same = 0;
            if (!same) $display("  got header %h, expected %h, %0d/%0d words",
                                collecting[0], want[0], collecting.size(), want.size());
            check(same, $sformatf("packet %0d (index %0d of a %0d-byte frame) matches", packets_checked,
                                  want[0][23:21], {want[0][25:24], want[0][45:34]}));
          end
          packets_checked++;
          collecting = {};
        end else if (collecting.size() > 1 && rxf_first) begin
          failed++;
          $display("FAIL rxf_first inside a packet");
        end
      end
    end
  end

  // Follow the PAUSE request against the free words of the buffer, two cycles behind
  // It must be asserted while fewer than 2,432 of the 4,096 words are free and released once 2,688 are free.
  localparam int FREE_ON = 2432, FREE_OFF = 2688;
  int  free_words [3];
  bit  pause_expected = 0, pause_in_frame = 0, pause_before = 0;
  int  pause_mismatches = 0, lowest_free = BUFFER_WORDS;
  always @(posedge clk_core) begin
    if (rst_core) begin
      pause_expected <= 0;
      free_words     <= '{BUFFER_WORDS - 1, BUFFER_WORDS - 1, BUFFER_WORDS - 1};
    end else begin
      free_words[0] <= BUFFER_WORDS - int'(13'(dut.write_pointer - dut.read_pointer));
      free_words[1] <= free_words[0];
      if (free_words[0] < FREE_ON) pause_expected <= 1;
      else if (free_words[0] >= FREE_OFF) pause_expected <= 0;
      if (free_words[0] < lowest_free) lowest_free <= free_words[0];
    end
  end
  always @(negedge clk_core) begin
    if (!rst_core) begin
      if (pause_request !== pause_expected) begin
        pause_mismatches++;
        if (pause_mismatches <= 3)
          $display("FAIL PAUSE request %b with %0d words free, expected %b", pause_request, free_words[1], pause_expected);
      end
      if (pause_request && !pause_before && rx_valid && !rx_last) pause_in_frame = 1;
      pause_before = pause_request;
    end
  end

  // Follow the PAUSE request from outside as well, from 40 cycles after the
  // last beat of a frame, when its finish steps are done, until the next
  // frame. The words in use are the words of every stored frame, less the
  // words taken, plus the word kept for the next header. Within four words of
  // a level either state is accepted.
  localparam int USED_ON = BUFFER_WORDS - FREE_ON, USED_OFF = BUFFER_WORDS - FREE_OFF;
  int  stored_words = 0, quiet_cycles = 0, level_checks_on = 0, level_checks_off = 0, level_checks_between = 0;
  int  level_failures = 0;
  bit  level_state = 0;
  always @(negedge clk_core) begin
    if (rst_core) begin
      stored_words = 0;
      words_taken  = 0;
      level_state  = 0;
      stored_lengths.delete();
    end else begin
      int used;
      bit want_known;
      if (rx_frame_pulse && stored_lengths.size() != 0) stored_words += frame_words(stored_lengths.pop_front());
      quiet_cycles = rx_valid ? 0 : quiet_cycles + 1;
      used = stored_words - words_taken + 1;
      if (used >= USED_ON + 4) level_state = 1;
      if (used <= USED_OFF - 4) level_state = 0;
      if (quiet_cycles > 40) begin
        want_known = used >= USED_ON + 4 || used <= USED_OFF - 4 || (used > USED_OFF + 4 && used < USED_ON - 4);
        if (want_known) begin
          if (used >= USED_ON + 4) level_checks_on++;
          else if (used <= USED_OFF - 4) level_checks_off++;
          else level_checks_between++;
          if (pause_request !== level_state) begin
            level_failures++;
            if (level_failures <= 3)
              $display("FAIL PAUSE request %b with about %0d words in use, expected %b", pause_request, used, level_state);
          end
        end
      end
    end
  end

  task automatic drain(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || collecting.size() != 0) && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (4) @(negedge clk_core);
  endtask

  task automatic check_counts(input string what);
    check(frames_seen == expected_frames && drops_seen == expected_drops && expected.size() == 0,
          $sformatf("%s: %0d/%0d frames, %0d/%0d drops, %0d packets left", what, frames_seen,
                    expected_frames, drops_seen, expected_drops, expected.size()));
  endtask

  // Change receive enable once the next frame's first beat has been taken
  event change_enable;
  bit   enable_next;
  initial forever begin
    @(change_enable);
    @(posedge clk_core iff (rx_valid && rx_ready));
    @(negedge clk_core);
    receive_enable = enable_next;
  end

  // Receive enable is taken at each frame's first beat
  task automatic receive_enable_cases();
    frame_spec_t s;
    bytes_t      frame;
    $display("receive enable cleared and set in mid-frame");
    receive_enable = 0;
    send(build(spec(0, 0, 0, 20)), 1);
    expected_drops++;
    enable_next = 1;
    -> change_enable;
    send(build(spec(0, 0, 0, 500)), 1);
    expected_drops++;
    check(receive_enable, "receive enable set in mid-frame");
    s = spec(0, 0, 1, 500);
    frame = build(s);
    expect_frame(frame, expected_result(s));
    enable_next = 0;
    -> change_enable;
    send(frame, 1);
    check(!receive_enable, "receive enable cleared in mid-frame");
    receive_enable = 1;
    deliver(spec(0, 0, 0, 30));
    drain(20000);
    check_counts("receive enable");
  endtask

  // Run the reset cases in their own process
  // A long initial block is split between C++ functions by Verilator 5.046, which can leave a
  // fork's join state behind in another one, and the model then does not compile.
  event reset_cases_start, reset_cases_done;
  initial begin
    @(reset_cases_start);
    $display("reset in mid-frame and a frame in the first cycle after it");
    fork
      send(build(sized(9018)), 1);
      begin
        repeat (600) @(negedge clk_core);
        rst_core = 1;
      end
    join_any
    @(negedge clk_core);
    check(!rx_ready && !rxf_valid, "no transfer while reset in mid-frame");
    disable fork;
    rx_valid = 0;
    rx_last  = 0;
    repeat (3) @(negedge clk_core);
    expected = {};
    collecting = {};
    frames_seen = 0;
    drops_seen = 0;
    expected_frames = 0;
    expected_drops = 0;
    stored_lengths.delete();

    // Present the first beat while reset is still held, then release it
    fork
      deliver(spec(0, 0, 0, 10));
      begin
        @(negedge clk_core);
        #1ps rst_core = 0;
      end
    join
    deliver(spec(1, 0, 1, 11));
    drain(20000);
    check_counts("after reset");
    -> reset_cases_done;
  end

  // An IPv4 TCP frame of exactly the given length without FCS
  function automatic frame_spec_t sized(input int length);
    return spec(0, 0, 0, length - 54);
  endfunction

  initial begin
    frame_spec_t s;
    bytes_t frame;
    int start_cycle, cycles;
    fault = $test$plusargs("fault");

    // Check the references on known values
    check(reference_crc8('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) == 8'hF4,
          "reference CRC-8 of 123456789");
    begin
      bytes_t header = '{8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
                         8'h00, 8'h00, 8'hC0, 8'hA8, 8'h00, 8'h01, 8'hC0, 8'hA8, 8'h00, 8'hC7};
      check((~ones_sum(header, 0, 20, 0) & 'hFFFF) == 'hB861, "reference IPv4 header checksum 0xB861");
    end

    // Hold reset and check that neither side moves
    rx_valid = 1;
    repeat (3) @(negedge clk_core);
    check(!rx_ready && !rxf_valid, "no transfer while in reset");
    rx_valid = 0;
    rst_core = 0;
    @(negedge clk_core);
    check(pause_quanta == 16'hFFFF && !pause_request, "pause quanta 0xFFFF, no request after reset");

    $display("IPv4 TCP and UDP, every end lane");
    for (int payload = 0; payload < 12; payload++) deliver(spec(0, 0, 0, payload));
    for (int payload = 0; payload < 12; payload++) deliver(spec(0, 0, 1, payload));
    deliver(spec(0, 0, 0, 1000));
    deliver(spec(0, 0, 1, 1001));
    drain(20000);
    check_counts("IPv4");

    $display("IPv4 with options, UDP without checksum, fragment");
    s = spec(0, 0, 0, 33);
    s.option_words = 3;
    deliver(s);
    s.option_words = 10;
    deliver(s);
    s = spec(0, 0, 1, 40);
    s.no_checksum = 1;
    deliver(s);
    s = spec(0, 0, 1, 5);
    s.no_checksum = 1;
    deliver(s);
    s = spec(0, 0, 0, 100);
    s.fragment = 1;
    deliver(s);
    drain(20000);
    check_counts("IPv4 options");

    $display("IPv6 TCP and UDP");
    for (int payload = 0; payload < 9; payload++) deliver(spec(1, 0, payload[0], payload * 13));
    deliver(spec(1, 0, 0, 1440));
    drain(20000);
    check_counts("IPv6");

    $display("VLAN");
    deliver(spec(0, 1, 0, 64));
    deliver(spec(0, 1, 1, 7));
    deliver(spec(1, 1, 0, 3));
    deliver(spec(1, 1, 1, 200));
    drain(20000);
    check_counts("VLAN");

    $display("bad IP and TCP/UDP checksums");
    s = spec(0, 0, 0, 50);
    s.bad_ip = 1;
    deliver(s);
    s = spec(0, 0, 0, 51);
    s.bad_segment = 1;
    deliver(s);
    s = spec(0, 1, 1, 52);
    s.bad_segment = 1;
    deliver(s);
    s = spec(1, 0, 0, 53);
    s.bad_segment = 1;
    deliver(s);
    s = spec(1, 0, 1, 54);
    s.no_checksum = 1;
    s.bad_segment = 1;
    deliver(s);
    drain(20000);
    check_counts("bad checksums");

    $display("other frames: ARP-sized, non-IP");
    frame = ethernet(0, 'h0806);
    while (frame.size() < 60) frame.push_back(8'(frame.size()));
    expect_frame(frame, 8'h00);
    send(frame, 1);
    drain(20000);
    check_counts("non-IP");

    $display("last words: bad FCS, runt, no room in the MAC FIFO, oversize, PAUSE");
    send(build(spec(0, 0, 0, 100)), 0, REASON_FCS);
    frame = build(spec(0, 0, 0, 0));
    frame = frame[0:39];
    send(frame, 0, REASON_FCS);
    send(frame, 1);
    expected_drops++;
    frame = build(spec(0, 0, 0, 5));
    frame = frame[0:58];
    send(frame, 1);
    expected_drops++;
    send(build(spec(0, 0, 1, 300)), 0, REASON_NO_ROOM);
    expected_drops++;
    send(build(sized(9018)), 0, REASON_OVERSIZE);
    frame = build(sized(9018));
    repeat (600) frame.push_back(8'h5A);
    send(frame, 0, REASON_OVERSIZE);
    frame = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h99, 8'h99, 8'h99, 8'h99, 8'h99,
              8'h88, 8'h08, 8'h00, 8'h01, 8'hFF, 8'hFF};
    while (frame.size() < 60) frame.push_back(8'h00);
    send(frame, 0, REASON_PAUSE);
    deliver(spec(0, 0, 0, 6));
    deliver(spec(0, 0, 0, 1460));
    deliver(spec(0, 1, 0, 1464));
    deliver(spec(1, 1, 1, 1452));
    drain(20000);
    check_counts("last words");

    receive_enable_cases();

    // Bytes past the IP length are padding, so these frames keep their result
    $display("frames of 1,523 and 1,562 bytes, longer than release 2.0 took");
    s = spec(0, 1, 0, 1464);
    frame = build(s);
    frame.push_back(8'h11);
    expect_frame(frame, expected_result(s));
    send(frame, 1);
    frame = build(s);
    repeat (40) frame.push_back(8'h22);
    expect_frame(frame, expected_result(s));
    send(frame, 1);
    deliver(spec(0, 0, 1, 9));
    drain(20000);
    check_counts("longer than 1,522 bytes");

    $display("split delivery: 2,040, 2,041, 4,096, 4,100, 8,192 and 9,018 bytes");
    deliver(sized(2040));
    deliver(sized(2041));
    deliver(sized(4080));
    deliver(sized(4081));
    deliver(sized(4096));
    deliver(sized(4100));
    deliver(sized(8192));
    deliver(sized(9018));
    deliver(sized(64));
    drain(40000);
    check_counts("split delivery");

    $display("checksums over 9,018-byte frames");
    deliver(spec(1, 0, 1, 9018 - 62));
    deliver(spec(0, 1, 0, 9018 - 58));
    deliver(spec(1, 1, 0, 9018 - 78));
    s = spec(0, 0, 1, 9018 - 42);
    s.bad_segment = 1;
    deliver(s);
    s = spec(0, 0, 0, 9018 - 54);
    s.bad_ip = 1;
    deliver(s);
    s = spec(1, 0, 0, 9018 - 74);
    s.bad_segment = 1;
    deliver(s);
    s = spec(0, 0, 1, 9018 - 42);
    s.no_checksum = 1;
    deliver(s);
    drain(40000);
    check_counts("jumbo checksums");

    // A frame longer than the limit is not passed on in part, even when the MAC calls it good
    $display("9,019 bytes marked good");
    send(build(sized(9019)), 1);
    deliver(sized(60));
    drain(40000);
    check(frames_seen == expected_frames && expected.size() == 0,
          $sformatf("9,019 bytes not delivered, %0d of %0d frames, %0d packets left", frames_seen, expected_frames,
                    expected.size()));
    $display("  9,019 bytes marked good: %0d drops", drops_seen - expected_drops);
    expected_drops = drops_seen;

    $display("back-to-back 64-byte frames");
    @(negedge clk_core);
    start_cycle = $time / 13334;
    for (int i = 0; i < 100; i++) deliver(spec(0, 0, i[0], i[0] ? 18 : 6));
    cycles = $time / 13334 - start_cycle;
    $display("  100 frames took %0d cycles in", cycles);
    check(cycles <= 100 * 50, $sformatf("64-byte frames within 50 cycles each (%0d cycles for 100)", cycles));
    drain(20000);
    check_counts("line rate");

    $display("random stalls on both sides");
    idle_percent  = 30;
    ready_percent = 60;
    for (int i = 0; i < 40; i++)
      deliver(spec(i % 4 == 1, i % 5 == 2, i % 3 == 0, i % 8 == 7 ? 2000 + (i * 997) % 6900 : (i * 37) % 300));
    drain(80000);
    check_counts("stalls");
    idle_percent  = 0;
    ready_percent = 100;

    // Withhold credits: 9,018 and 4,176 bytes take 1,133 and 525 words, so 1,659
    // words are in use with the kept header word, and 200 bytes take 26 more.
    $display("buffer full: PAUSE at 2,432 free words, release at 2,688, frames without room");
    ready_percent = 0;
    repeat (4) @(negedge clk_core);
    pause_in_frame = 0;
    deliver(sized(9018));
    deliver(sized(4176));
    repeat (30) @(negedge clk_core);
    check(!pause_request, $sformatf("no PAUSE with about %0d words in use", stored_words - words_taken + 1));
    deliver(sized(200));
    repeat (30) @(negedge clk_core);
    check(pause_request, $sformatf("PAUSE with about %0d words in use", stored_words - words_taken + 1));
    check(pause_in_frame, "PAUSE requested inside the 200-byte frame, before its last beat");
    deliver(sized(9018));
    deliver(sized(9018));
    for (int i = 0; i < 2; i++) begin
      send(build(sized(i == 0 ? 9018 : 1514)), 1);
      expected_drops++;
    end
    send(build(sized(9018)), 0, REASON_OVERSIZE);
    deliver(sized(1000));
    deliver(sized(64));
    send(build(sized(300)), 1);
    expected_drops++;
    repeat (30) @(negedge clk_core);
    check(frames_seen == expected_frames && drops_seen == expected_drops,
          $sformatf("full buffer keeps %0d of %0d frames, drops %0d of %0d", frames_seen, expected_frames,
                    drops_seen, expected_drops));
    check(pause_request, "PAUSE held while full");

    // Drain slowly, so the release follows the level within a word or two
    ready_percent = 30;
    drain(60000);
    check(!pause_request, "PAUSE released after draining");
    ready_percent = 100;
    deliver(sized(9018));
    drain(20000);
    check_counts("buffer full");
    check(level_checks_on > 0 && level_checks_off > 0 && level_checks_between > 0 && level_failures == 0,
          $sformatf("PAUSE follows the words in use from outside (%0d failures in %0d checks above the request level, %0d below the release level, %0d between)",
                    level_failures, level_checks_on, level_checks_off, level_checks_between));

    -> reset_cases_start;
    @(reset_cases_done);

    check(pause_mismatches == 0 && lowest_free < FREE_ON,
          $sformatf("PAUSE request follows the free words on every cycle (%0d mismatches, lowest %0d words free)",
                    pause_mismatches, lowest_free));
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
