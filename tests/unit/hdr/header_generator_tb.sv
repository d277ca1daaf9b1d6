// Header generator testbench
`timescale 1ns / 1ps

module header_generator_tb;
  import tso_pkg::*;

  logic clk_core = 1'b0;
  logic rst_core = 1'b1;

  always #6.667 clk_core = ~clk_core;

  logic          head_flow_valid = 1'b0;
  logic [11:0]   head_flow = '0;
  logic          context_request_valid = 1'b0;
  logic          context_request_ready;
  send_info_t    context_request = '0;
  logic          context_valid;
  logic          context_ready = 1'b0;
  context_t      send_context;
  logic          segment_valid = 1'b0;
  logic          segment_ready;
  segment_t      segment = '0;
  logic          header_write_enable;
  logic [1:0]    header_write_slot;
  logic [8:0]    header_write_address;
  logic [31:0]   header_write_data;
  logic [3:0]    header_write_mask;
  logic          header_done_valid;
  logic [1:0]    header_done_slot;
  logic          fill_valid;
  logic          fill_ready = 1'b0;
  sram_request_t fill_request;
  logic          fill_response_valid = 1'b0;
  logic [31:0]   fill_response_data = '0;
  logic          fill_response_error = 1'b0;
  logic          invalidate_valid = 1'b0;
  logic [11:0]   invalidate_flow = '0;
  logic          sram_reset_pulse = 1'b0;
  logic          port_flush = 1'b0;
  logic          link_down_pulse = 1'b0;

  header_generator dut (.*);

  int passed = 0;
  int failed = 0;
  string fault = "";

  // Pick the image's rules from VERSION bits 31:16 (1 shipping, 2 upgrade, 3 and 4 releases 3.0 and 4.0)
  localparam int    RELEASE     = int'(VERSION_VALUE[31:16]);
  localparam bit    UPGRADE     = RELEASE >= 2;
  localparam bit    JUMBO       = RELEASE >= 3;
  localparam bit    UDP         = RELEASE >= 4;
  localparam int    FRAME_LIMIT = JUMBO ? 9018 : 2044;
  // Release 3.0 allows 4 bytes less without a VLAN tag, so the IP packet stays within 9,000 bytes
  localparam int    UNTAGGED_LIMIT = JUMBO ? FRAME_LIMIT - 4 : FRAME_LIMIT;
  localparam string IMAGE       = RELEASE >= 4 ? "release 4.0" : JUMBO ? "release 3.0"
                                : UPGRADE ? "upgrade image" : "shipping image";

  // Read the outer bit by position, because the shipping image's context has no such field.
  function automatic bit context_outer(input context_t value);
    return UPGRADE ? value[1] : 1'b0;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Template store and SRAM responder, which reads a word when it takes the request
  logic [31:0] sram_words [int];
  int          fill_words;
  int          fill_bursts;
  int          fill_last_errors;
  int          response_latency = 8;
  int          ready_percent = 100;
  int          error_address = -1;
  bit          drop_on_reset = 1'b1;
  int          pending_address [$];
  logic [31:0] pending_data [$];
  int          pending_due [$];
  int          cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  function automatic logic [31:0] sram_read(input int address);
    return sram_words.exists(address) ? sram_words[address] : 32'h0BAD_F00D;
  endfunction

  always @(posedge clk_core) begin
    fill_ready <= ($urandom_range(99) < ready_percent) && !sram_reset_pulse;
  end

  // Check that each fill reads its flow's words from 0 in order
  int burst_words = 0;
  int burst_flow = 0;
  int fill_order_errors = 0;
  int flow_bursts [int];
  bit burst_outer = 1'b0;
  int burst_outer_after = 0;
  int outer_end_errors = 0;
  int outer_fills = 0;

  // In the upgrade, a fill whose control word sets bit 10 reads the outer
  // words 48 to 60 after its header words and ends at word 60.
  function automatic int fill_word_expected(input int index);
    if (burst_outer && index >= burst_outer_after) return 48 + index - burst_outer_after;
    return index;
  endfunction

  always @(posedge clk_core) begin
    if (sram_reset_pulse) burst_words = 0;
    if (fill_valid && fill_ready && !sram_reset_pulse) begin
      if (burst_words == 0) begin
        logic [31:0] control;
        burst_flow = int'(fill_request.address) / 64;
        flow_bursts[burst_flow] = flow_bursts.exists(burst_flow) ? flow_bursts[burst_flow] + 1 : 1;
        control = sram_read(burst_flow * 64);
        burst_outer = UPGRADE && control[10];
        // A fill reads at least 14 header words (specification, Flow templates and the flow cache).
        burst_outer_after = 1 + ((int'(control[7:0]) + 3) / 4 < 14 ? 14 : (int'(control[7:0]) + 3) / 4);
        if (burst_outer) outer_fills++;
      end
      if (int'(fill_request.address) != burst_flow * 64 + fill_word_expected(burst_words)
          || fill_request.write) begin
        if (fill_order_errors < 3)
          $display("  fill of flow %0d: request %0d reads word %0d, expected %0d", burst_flow, burst_words,
                   int'(fill_request.address) - burst_flow * 64, fill_word_expected(burst_words));
        fill_order_errors++;
      end
      if (burst_outer && fill_request.last && int'(fill_request.address) != burst_flow * 64 + 60)
        outer_end_errors++;
      pending_address.push_back(int'(fill_request.address));
      pending_data.push_back(sram_read(int'(fill_request.address)));
      pending_due.push_back(cycle + response_latency);
      fill_words++;
      burst_words++;
      if (fill_request.last) begin
        fill_bursts++;
        burst_words = 0;
      end
    end
  end

  // Check every fill's victim in its start cycle
  // The victim must be neither the held entry nor the entry being copied, and
  // must be the first such entry from the pointer as the registers are then.
  int victim_errors = 0;
  int stale_waits = 0;

  function automatic bit entry_protected(input logic [3:0] entry);
    return (dut.cache.hold_valid && dut.cache.hold_entry == entry)
           || (dut.cache.copy_valid && dut.cache.copy_entry == entry);
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core) begin
      logic [3:0] fresh;
      fresh = dut.cache.victim_pointer;
      if (entry_protected(fresh)) fresh = fresh + 4'd1;
      if (entry_protected(fresh)) fresh = fresh + 4'd1;
      if (dut.cache.copy_active && !(dut.cache.copy_valid && dut.cache.copy_entry == dut.copy_entry)) begin
        victim_errors++;
        $display("FAIL: copy of entry %0d not held by the flow cache at cycle %0d", dut.copy_entry, cycle);
      end
      if (dut.cache.start_fill && (dut.cache.next_victim != fresh || entry_protected(dut.cache.next_victim)
                                   || (dut.cache.copy_active && dut.cache.next_victim == dut.copy_entry))) begin
        victim_errors++;
        $display("FAIL: fill into entry %0d at cycle %0d, first free entry %0d (hold %0d on %0d, copy %0d on %0d)",
                 dut.cache.next_victim, cycle, fresh, dut.cache.hold_valid, dut.cache.hold_entry,
                 dut.cache.copy_valid, dut.cache.copy_entry);
      end
      if (dut.cache.victim_stale && !dut.cache.fill_active && !dut.cache.sram_reset_pulse && !dut.cache.compare_hit
          && ((dut.cache.compare_kind == 2'd2 && dut.cache.lookup_valid) || dut.cache.compare_kind == 2'd1))
        stale_waits++;
    end
  end

  always @(posedge clk_core) begin
    fill_response_valid <= 1'b0;
    fill_response_error <= 1'b0;
    if (sram_reset_pulse && drop_on_reset) begin
      pending_address.delete();
      pending_data.delete();
      pending_due.delete();
    end else if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
      int address;
      address = pending_address.pop_front();
      void'(pending_due.pop_front());
      fill_response_valid <= 1'b1;
      fill_response_data  <= pending_data.pop_front();
      if (address == error_address) begin
        fill_response_error <= 1'b1;
        error_address = -1;
      end
    end
  end

  // Slot memory, with the lanes that each header pass wrote
  logic [7:0] slot_bytes [4][2048];
  logic [3:0] slot_lanes [4][512];
  int         header_writes;

  always @(posedge clk_core) begin
    if (header_write_enable) begin
      header_writes++;
      slot_lanes[header_write_slot][header_write_address] <= slot_lanes[header_write_slot][header_write_address]
                                                             | header_write_mask;
      for (int lane = 0; lane < 4; lane++)
        if (header_write_mask[lane])
          slot_bytes[header_write_slot][4 * int'(header_write_address) + lane] <= header_write_data[8 * lane +: 8];
    end
  end

  // Check that the pass wrote slot bytes 0 to bytes - 1 and no other lane of any word
  function automatic bit check_lanes(input int slot, input int bytes, input string what);
    bit good = 1'b1;
    for (int w = 0; w < 512; w++) begin
      logic [3:0] want;
      for (int lane = 0; lane < 4; lane++) want[lane] = 4 * w + lane < bytes;
      if (slot_lanes[slot][w] !== want) begin
        if (good) $display("  %s: slot word %0d written in lanes %04b, expected %04b (%0d header bytes, %0d words)",
                           what, w, slot_lanes[slot][w], want, bytes, (bytes + 3) / 4);
        good = 1'b0;
      end
    end
    return good;
  endfunction

  // Templates
  typedef struct {
    int         length;
    bit         ipv6;
    bit         vlan;
    bit         udp;
    int         mss;
    logic [7:0] bytes [188];
  } template_t;

  function automatic template_t make_template(input bit ipv6, input bit vlan, input int ip_option_words,
                                              input int tcp_option_words, input int mss);
    template_t t;
    int        ip;
    int        tcp;
    int        tcp_length;
    for (int k = 0; k < 188; k++) t.bytes[k] = 8'($urandom);
    t.ipv6 = ipv6;
    t.vlan = vlan;
    t.udp  = 1'b0;
    t.mss  = mss;
    ip = vlan ? 18 : 14;
    if (vlan) begin
      t.bytes[12] = 8'h81; t.bytes[13] = 8'h00;
      t.bytes[16] = ipv6 ? 8'h86 : 8'h08; t.bytes[17] = ipv6 ? 8'hDD : 8'h00;
    end else begin
      t.bytes[12] = ipv6 ? 8'h86 : 8'h08; t.bytes[13] = ipv6 ? 8'hDD : 8'h00;
    end
    if (ipv6) begin
      t.bytes[ip] = 8'h60;
      t.bytes[ip + 6] = 8'd6;
      t.bytes[ip + 7] = 8'd64;
      tcp = ip + 40;
    end else begin
      t.bytes[ip] = 8'(8'h45 + ip_option_words);
      t.bytes[ip + 6] = 8'h40; t.bytes[ip + 7] = 8'h00;
      t.bytes[ip + 8] = 8'd64;
      t.bytes[ip + 9] = 8'd6;
      tcp = ip + 20 + 4 * ip_option_words;
    end
    tcp_length = 20 + 4 * tcp_option_words;
    t.bytes[tcp + 12] = 8'((5 + tcp_option_words) << 4);
    t.length = tcp + tcp_length;
    return t;
  endfunction

  // A UDP template ends with the 8-byte UDP header, which sits where the TCP header would
  function automatic template_t make_udp_template(input bit ipv6, input bit vlan, input int ip_option_words,
                                                  input int mss);
    template_t t;
    int        ip;
    t = make_template(ipv6, vlan, ip_option_words, 0, mss);
    t.udp = 1'b1;
    ip = vlan ? 18 : 14;
    if (ipv6) t.bytes[ip + 6] = 8'd17;
    else t.bytes[ip + 9] = 8'd17;
    t.length = t.length - 12;
    t.bytes[t.length + 4] = 8'($urandom);
    return t;
  endfunction

  task automatic store_template(input int flow, input template_t t);
    logic [31:0] control;
    control = 32'(t.length) | (32'(t.ipv6) << 8) | (32'(t.vlan) << 9) | (32'(t.udp) << 11) | (32'(t.mss) << 16);
    sram_words[flow * 64] = control;
    for (int w = 1; w < 64; w++) begin
      logic [31:0] value;
      value = 32'($urandom);
      for (int lane = 0; lane < 4; lane++)
        if (w <= 47) value[8 * lane +: 8] = t.bytes[4 * (w - 1) + lane];
      sram_words[flow * 64 + w] = value;
    end
  endtask

  task automatic store_control(input int flow, input int length, input int mss);
    sram_words[flow * 64] = 32'(length) | (32'(mss) << 16);
  endtask

  // Reference frame header
  function automatic int fold(input int sum);
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    return sum;
  endfunction

  function automatic int byte_sum(input logic [7:0] data [], input int first, input int count);
    int sum = 0;
    for (int k = 0; k < count; k += 2) begin
      int high = data[first + k];
      int low  = (k + 1 < count) ? int'(data[first + k + 1]) : 0;
      sum += (high << 8) | low;
    end
    return sum;
  endfunction

  typedef struct {
    logic [31:0] sequence_number;
    logic [31:0] acknowledge;
    logic [15:0] window;
    logic [15:0] ip_id;
    logic [7:0]  flags;
  } send_t;

  function automatic void expected_header(input template_t t, input send_t s, input int offset,
                                          input int index, input bit last, input logic [7:0] payload [],
                                          output logic [7:0] header [188]);
    int ip;
    int ip_length;
    int tcp;
    int tcp_length;
    int segment_length;
    logic [31:0] sequence_number;
    logic [15:0] ip_id;
    logic [7:0] flags;
    logic [7:0] pseudo [];
    int sum;
    if (t.udp) begin
      expected_udp_header(t, s, index, payload, header);
      return;
    end
    header = t.bytes;
    ip = (t.vlan && fault != "vlan") ? 18 : 14;
    if (t.ipv6) begin
      ip_length = 40;
    end else if (fault == "options") begin
      ip_length = 20;
    end else begin
      ip_length = 4 * int'(t.bytes[ip][3:0]);
    end
    tcp = ip + ip_length;
    tcp_length = 4 * int'(t.bytes[tcp + 12][7:4]);
    segment_length = tcp_length + payload.size();
    sequence_number = s.sequence_number + 32'(offset);
    ip_id = (fault == "ip_id") ? s.ip_id : s.ip_id + 16'(index);
    flags = (last || fault == "flags") ? s.flags : s.flags & 8'hF6;

    if (t.ipv6) begin
      header[ip + 4] = 8'(segment_length >> 8);
      header[ip + 5] = 8'(segment_length);
    end else begin
      header[ip + 2] = 8'((ip_length + segment_length) >> 8);
      header[ip + 3] = 8'(ip_length + segment_length);
      header[ip + 4] = ip_id[15:8];
      header[ip + 5] = ip_id[7:0];
      header[ip + 10] = 8'h00;
      header[ip + 11] = 8'h00;
      sum = fold(byte_sum(header, ip, ip_length));
      header[ip + 10] = 8'(~sum >> 8);
      header[ip + 11] = 8'(~sum);
    end

    {header[tcp + 4], header[tcp + 5], header[tcp + 6], header[tcp + 7]} = sequence_number;
    {header[tcp + 8], header[tcp + 9], header[tcp + 10], header[tcp + 11]} = s.acknowledge;
    header[tcp + 13] = flags;
    {header[tcp + 14], header[tcp + 15]} = s.window;
    header[tcp + 16] = 8'h00;
    header[tcp + 17] = 8'h00;

    // Sum the pseudo-header, TCP header and payload as one byte string
    if (t.ipv6 && fault != "ipv6") begin
      pseudo = new[40 + segment_length];
      for (int k = 0; k < 32; k++) pseudo[k] = header[ip + 8 + k];
      {pseudo[32], pseudo[33], pseudo[34], pseudo[35]} = 32'(segment_length);
      {pseudo[36], pseudo[37], pseudo[38], pseudo[39]} = 32'd6;
    end else begin
      pseudo = new[12 + segment_length];
      for (int k = 0; k < 8; k++) pseudo[k] = header[ip + 12 + k];
      pseudo[8] = 8'h00;
      pseudo[9] = 8'd6;
      {pseudo[10], pseudo[11]} = 16'(segment_length);
    end
    begin
      int base = pseudo.size() - segment_length;
      for (int k = 0; k < tcp_length; k++) pseudo[base + k] = header[tcp + k];
      for (int k = 0; k < payload.size(); k++) pseudo[base + tcp_length + k] = payload[k];
    end
    sum = fold(byte_sum(pseudo, 0, pseudo.size()));
    header[tcp + 16] = 8'(~sum >> 8);
    header[tcp + 17] = 8'(~sum);
  endfunction

  // UDP checksum as computed, before a zero is replaced
  function automatic logic [15:0] udp_checksum(input logic [7:0] header [188], input bit ipv6, input int ip,
                                               input int udp, input logic [7:0] payload []);
    logic [7:0] pseudo [];
    int length;
    int base;
    length = 8 + payload.size();
    if (ipv6) begin
      pseudo = new[40 + length];
      for (int k = 0; k < 32; k++) pseudo[k] = header[ip + 8 + k];
      {pseudo[32], pseudo[33], pseudo[34], pseudo[35]} = 32'(length);
      {pseudo[36], pseudo[37], pseudo[38], pseudo[39]} = 32'd17;
    end else begin
      pseudo = new[12 + length];
      for (int k = 0; k < 8; k++) pseudo[k] = header[ip + 12 + k];
      pseudo[8] = 8'h00;
      pseudo[9] = 8'd17;
      {pseudo[10], pseudo[11]} = 16'(length);
    end
    base = pseudo.size() - length;
    for (int k = 0; k < 8; k++) pseudo[base + k] = header[udp + k];
    pseudo[base + 6] = 8'h00;
    pseudo[base + 7] = 8'h00;
    for (int k = 0; k < payload.size(); k++) pseudo[base + 8 + k] = payload[k];
    return ~16'(fold(byte_sum(pseudo, 0, pseudo.size())));
  endfunction

  // Per-segment fields of a UDP flow: IP lengths with 8 for the UDP header, IPv4
  // identification and header checksum, UDP length and checksum, every other byte copied
  function automatic void expected_udp_header(input template_t t, input send_t s, input int index,
                                              input logic [7:0] payload [], output logic [7:0] header [188]);
    int ip;
    int ip_length;
    int udp;
    int length;
    int sum;
    logic [15:0] ip_id;
    logic [15:0] checksum;
    header = t.bytes;
    ip = t.vlan ? 18 : 14;
    ip_length = t.ipv6 ? 40 : 4 * int'(t.bytes[ip][3:0]);
    udp = ip + ip_length;
    length = 8 + payload.size();
    ip_id = s.ip_id + 16'(index);

    if (t.ipv6) begin
      {header[ip + 4], header[ip + 5]} = 16'(length);
    end else begin
      {header[ip + 2], header[ip + 3]} = 16'(ip_length + length);
      {header[ip + 4], header[ip + 5]} = ip_id;
      {header[ip + 10], header[ip + 11]} = 16'h0000;
      sum = fold(byte_sum(header, ip, ip_length));
      {header[ip + 10], header[ip + 11]} = ~16'(sum);
    end

    {header[udp + 4], header[udp + 5]} = 16'(length);
    checksum = udp_checksum(header, t.ipv6, ip, udp, payload);
    {header[udp + 6], header[udp + 7]} = (checksum == 16'h0000) ? 16'hFFFF : checksum;
  endfunction

  function automatic logic [15:0] payload_sum(input logic [7:0] payload []);
    logic [31:0] sum = 0;
    for (int k = 0; k < payload.size(); k++)
      sum += (k % 2 == 0) ? {payload[k], 8'h00} : {8'h00, payload[k]};
    return 16'(fold(int'(sum)));
  endfunction

  // Segmenter side
  // Drive on the falling edge, so the design samples stable inputs
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic request_context(input int flow, input send_t s, output context_t result, output int cycles);
    int start;
    start = cycle;
    context_request = '0;
    context_request.flow = 12'(flow);
    context_request.sequence_number = s.sequence_number;
    context_request.acknowledge = s.acknowledge;
    context_request.window = s.window;
    context_request.ip_id = s.ip_id;
    context_request.tcp_flags = s.flags;
    context_request_valid = 1'b1;
    while (!context_request_ready) @(negedge clk_core);
    @(negedge clk_core);
    context_request_valid = 1'b0;
    context_ready = 1'b1;
    while (!context_valid) @(negedge clk_core);
    result = send_context;
    @(negedge clk_core);
    context_ready = 1'b0;
    cycles = cycle - start;
  endtask

  task automatic run_segment(input int slot, input int offset, input int length, input bit first,
                             input bit last, input logic [7:0] payload [], output int cycles);
    int start;
    logic [15:0] sum;
    sum = payload_sum(payload);
    if (fault == "payload_sum") sum ^= 16'h0001;
    for (int k = 0; k < 2048; k++) slot_bytes[slot][k] = 8'hEE;
    for (int w = 0; w < 512; w++) slot_lanes[slot][w] = 4'b0000;
    segment.slot           = 2'(slot);
    segment.offset         = 17'(offset);
    segment.payload_length = $bits(segment.payload_length)'(length);
    segment.first          = first;
    segment.last           = last;
    segment.payload_sum    = sum;
    segment_valid = 1'b1;
    start = cycle;
    while (!segment_ready) @(negedge clk_core);
    @(negedge clk_core);
    segment_valid = 1'b0;
    while (!header_done_valid) @(negedge clk_core);
    cycles = cycle - start;
    check(header_done_slot == 2'(slot), $sformatf("header done slot %0d", slot));
  endtask

  function automatic bit compare_header(input template_t t, input int slot, input logic [7:0] expected [188],
                                        input string what);
    bit good = 1'b1;
    for (int k = 0; k < t.length; k++) begin
      if (slot_bytes[slot][k] !== expected[k]) begin
        if (good) $display("  %s: byte %0d is %02x, expected %02x (length %0d, ipv6 %0d, vlan %0d)", what, k,
                           slot_bytes[slot][k], expected[k], t.length, t.ipv6, t.vlan);
        good = 1'b0;
      end
    end
    for (int k = t.length; k < t.length + 8; k++)
      if (slot_bytes[slot][k] !== 8'hEE) begin
        if (good) $display("  %s: byte %0d past the header was written", what, k);
        good = 1'b0;
      end
    return good;
  endfunction

  // Run one send and check every segment
  task automatic run_send(input string name, input int flow, input template_t t, input send_t s,
                          input int total, input int mss, output int longest_segment);
    context_t result;
    int       cycles;
    int       offset = 0;
    int       index = 0;
    longest_segment = 0;
    request_context(flow, s, result, cycles);
    check(!result.error && int'(result.header_length) == t.length && int'(result.mss) == mss
          && !context_outer(result),
          $sformatf("%s context (error %0d, length %0d, mss %0d, outer %0d)", name, result.error,
                    result.header_length, result.mss, context_outer(result)));
    if (result.error) return;
    while (offset < total) begin
      int          length;
      bit          last;
      logic [7:0]  payload [];
      logic [7:0]  expected [188];
      length = (total - offset > mss) ? mss : total - offset;
      last = offset + length == total;
      payload = new[length];
      foreach (payload[k]) payload[k] = 8'($urandom);
      run_segment(index % 4, offset, length, index == 0, last, payload, cycles);
      if (cycles > longest_segment) longest_segment = cycles;
      expected_header(t, s, offset, index, last, payload, expected);
      check(compare_header(t, index % 4, expected, $sformatf("%s segment %0d", name, index)),
            $sformatf("%s segment %0d header", name, index));
      check(check_lanes(index % 4, t.length, $sformatf("%s segment %0d", name, index)),
            $sformatf("%s segment %0d writes exactly the header's %0d words", name, index, (t.length + 3) / 4));
      offset += length;
      index++;
    end
  endtask

  function automatic send_t make_send();
    send_t s;
    s.sequence_number = 32'($urandom);
    s.acknowledge     = 32'($urandom);
    s.window          = 16'($urandom);
    s.ip_id           = 16'($urandom);
    s.flags           = 8'h19;
    return s;
  endfunction

  // Encapsulated flows of the upgrade image
  typedef logic [7:0] outer_t [50];

  function automatic outer_t make_outer();
    outer_t o;
    for (int k = 0; k < 50; k++) o[k] = 8'($urandom);
    o[12] = 8'h08; o[13] = 8'h00;
    o[14] = 8'h45;
    o[23] = 8'd17;
    o[36] = 8'h12; o[37] = 8'hB5;
    o[42] = 8'h08;
    return o;
  endfunction

  task automatic store_encapsulated(input int flow, input template_t t, input outer_t o);
    store_template(flow, t);
    sram_words[flow * 64] = sram_words[flow * 64] | 32'h0000_0400;
    for (int k = 0; k < 50; k++) sram_words[flow * 64 + 48 + k / 4][8 * (k % 4) +: 8] = o[k];
  endtask

  function automatic outer_t expected_outer(input outer_t o, input int inner_length, input logic [15:0] ip_id);
    outer_t e = o;
    int sum;
    {e[16], e[17]} = 16'(36 + inner_length);
    {e[18], e[19]} = ip_id;
    {e[20], e[21]} = 16'h4000;
    {e[24], e[25]} = 16'h0000;
    {e[38], e[39]} = 16'(16 + inner_length);
    {e[40], e[41]} = 16'h0000;
    sum = 0;
    for (int k = 14; k < 34; k += 2) sum += {e[k], e[k + 1]};
    sum = fold(sum);
    {e[24], e[25]} = ~16'(sum);
    return e;
  endfunction

  function automatic bit compare_encapsulated(input template_t t, input int slot, input outer_t outer,
                                              input logic [7:0] inner [188], input string what);
    bit good = 1'b1;
    for (int k = 0; k < 50 + t.length + 8; k++) begin
      logic [7:0] want;
      if (k < 50) want = outer[k];
      else if (k < 50 + t.length) want = inner[k - 50];
      else want = 8'hEE;
      if (slot_bytes[slot][k] !== want) begin
        if (good) $display("  %s: slot byte %0d is %02x, expected %02x (inner length %0d, ipv6 %0d, vlan %0d)",
                           what, k, slot_bytes[slot][k], want, t.length, t.ipv6, t.vlan);
        good = 1'b0;
      end
    end
    return good;
  endfunction

  // The context keeps the template's header length and MSS and sets the outer
  // bit. The segmenter places the payload 50 bytes on and cuts at MSS - 50.
  task automatic run_encapsulated(input string name, input int flow, input template_t t, input outer_t o,
                                  input send_t s, input int total);
    context_t result;
    int       cycles;
    int       offset = 0;
    int       index = 0;
    int       inner_mss = t.mss - 50;
    request_context(flow, s, result, cycles);
    check(!result.error && int'(result.header_length) == t.length && int'(result.mss) == t.mss
          && context_outer(result),
          $sformatf("%s context (error %0d, length %0d, mss %0d, outer %0d), expected length %0d, mss %0d, outer 1",
                    name, result.error, result.header_length, result.mss, context_outer(result), t.length, t.mss));
    if (result.error) return;
    while (offset < total) begin
      int          length;
      bit          last;
      logic [7:0]  payload [];
      logic [7:0]  inner [188];
      outer_t      outer;
      length = (total - offset > inner_mss) ? inner_mss : total - offset;
      last = offset + length == total;
      payload = new[length];
      foreach (payload[k]) payload[k] = 8'($urandom);
      run_segment(index % 4, offset, length, index == 0, last, payload, cycles);
      expected_header(t, s, offset, index, last, payload, inner);
      outer = expected_outer(o, t.length + length, s.ip_id + 16'(index));
      check(compare_encapsulated(t, index % 4, outer, inner, $sformatf("%s segment %0d", name, index)),
            $sformatf("%s segment %0d outer and inner headers", name, index));
      check(check_lanes(index % 4, 50 + t.length, $sformatf("%s segment %0d", name, index)),
            $sformatf("%s segment %0d writes exactly the outer and inner header's %0d words", name, index,
                      (50 + t.length + 3) / 4));
      offset += length;
      index++;
    end
  endtask

  int reserved_bits [7] = '{11, 12, 13, 14, 15, 30, 31};

  task automatic run_vxlan_cases();
    template_t t;
    outer_t    o;
    send_t     s;
    context_t  result;
    int        cycles;
    int        words_before;

    $display("test: vxlan, inner IPv4, three segments, identification wrap");
    t = make_template(1'b0, 1'b0, 0, 0, 1460);
    o = make_outer();
    store_encapsulated(600, t, o);
    s = make_send();
    s.ip_id = 16'hFFFF;
    words_before = fill_words;
    run_encapsulated("vxlan ipv4", 600, t, o, s, 3000);
    check(fill_words - words_before == 28, $sformatf("vxlan ipv4 fill read %0d words, expected 15 + 13",
                                                     fill_words - words_before));

    $display("test: vxlan, inner IPv6 with 40 option bytes");
    t = make_template(1'b1, 1'b0, 0, 10, 300);
    o = make_outer();
    store_encapsulated(601, t, o);
    s = make_send();
    run_encapsulated("vxlan ipv6 options", 601, t, o, s, 601);

    $display("test: vxlan, inner IPv4 with the longest options, 134 bytes");
    t = make_template(1'b0, 1'b0, 10, 10, 1910);
    o = make_outer();
    store_encapsulated(602, t, o);
    s = make_send();
    words_before = fill_words;
    run_encapsulated("vxlan longest", 602, t, o, s, 4000);
    check(fill_words - words_before == 35 + 13, $sformatf("vxlan longest fill read %0d words, expected 35 + 13",
                                                          fill_words - words_before));

    $display("test: vxlan, plain flow after an encapsulated one on the same port");
    begin
      template_t plain;
      int longest;
      plain = make_template(1'b0, 1'b0, 0, 0, 100);
      store_template(603, plain);
      s = make_send();
      run_send("plain after vxlan", 603, plain, s, 250, 100, longest);
    end

    $display("test: vxlan, template rewritten from plain to encapsulated");
    t = make_template(1'b0, 1'b0, 0, 0, 200);
    store_template(604, t);
    begin
      int longest;
      s = make_send();
      run_send("plain before rewrite", 604, t, s, 300, 200, longest);
    end
    o = make_outer();
    store_encapsulated(604, t, o);
    invalidate_flow = 12'd604;
    invalidate_valid = 1'b1;
    wait_cycles(1);
    invalidate_valid = 1'b0;
    s = make_send();
    run_encapsulated("encapsulated after rewrite", 604, t, o, s, 300);

    // The segmenter rejects an encapsulated send with an MSS of 50 or less, so
    // its context goes out with the MSS as written and the outer bit set.
    $display("test: vxlan, MSS 50 and 1 reach the segmenter with the outer bit, MSS 51 sends one byte a segment");
    t = make_template(1'b0, 1'b0, 0, 0, 50);
    store_encapsulated(605, t, make_outer());
    request_context(605, make_send(), result, cycles);
    check(!result.error && result.mss == 14'd50 && int'(result.header_length) == t.length && context_outer(result),
          $sformatf("encapsulated MSS 50 context (error %0d, mss %0d, outer %0d)", result.error, result.mss,
                    context_outer(result)));
    t = make_template(1'b0, 1'b0, 0, 0, 1);
    store_encapsulated(606, t, make_outer());
    request_context(606, make_send(), result, cycles);
    check(!result.error && result.mss == 14'd1 && int'(result.header_length) == t.length && context_outer(result),
          $sformatf("encapsulated MSS 1 context (error %0d, mss %0d, outer %0d)", result.error, result.mss,
                    context_outer(result)));
    t = make_template(1'b0, 1'b0, 0, 0, 51);
    o = make_outer();
    store_encapsulated(607, t, o);
    s = make_send();
    run_encapsulated("vxlan mss 51", 607, t, o, s, 3);

    $display("test: vxlan, an inner VLAN tag is rejected");
    t = make_template(1'b0, 1'b1, 0, 0, 1460);
    store_encapsulated(608, t, make_outer());
    request_context(608, make_send(), result, cycles);
    check(result.error, "encapsulated IPv4 with a VLAN tag is illegal");
    t = make_template(1'b1, 1'b1, 0, 10, 300);
    store_encapsulated(609, t, make_outer());
    request_context(609, make_send(), result, cycles);
    check(result.error, "encapsulated IPv6 with a VLAN tag is illegal");
    t = make_template(1'b0, 1'b1, 0, 0, 1460);
    store_template(610, t);
    s = make_send();
    begin
      int longest;
      run_send("plain vlan in the upgrade", 610, t, s, 1500, 1460, longest);
    end

    $display("test: vxlan, reserved control bits 15:11 and 31:30 are rejected (15:12 and 31:30 in release 4.0)");
    foreach (reserved_bits[k]) begin
      bit encapsulate;
      encapsulate = k % 2;
      if (RELEASE >= 4 && reserved_bits[k] == 11) continue;
      t = make_template(1'b0, 1'b0, 0, 0, 1460);
      if (encapsulate) store_encapsulated(611 + k, t, make_outer());
      else store_template(611 + k, t);
      sram_words[(611 + k) * 64][reserved_bits[k]] = 1'b1;
      request_context(611 + k, make_send(), result, cycles);
      if (encapsulate) check(result.error, $sformatf("%s rejects control bit %0d with bit 10", IMAGE, reserved_bits[k]));
      else check(result.error, $sformatf("%s rejects control bit %0d", IMAGE, reserved_bits[k]));
    end
  endtask

  // Jumbo templates of release 3.0, header length plus MSS up to 9,014 bytes, or 9,018 with a VLAN tag
  task automatic run_jumbo_cases();
    template_t t;
    template_t regular;
    outer_t    o;
    send_t     s;
    context_t  result;
    int        cycles;
    int        longest;
    int        words_before;

    $display("test: jumbo, IPv4 with a 54-byte header and MSS 8,960, 9,014-byte frames");
    t = make_template(1'b0, 1'b0, 0, 0, 8960);
    store_template(700, t);
    s = make_send();
    s.sequence_number = 32'hFFFF_C000;
    words_before = fill_words;
    run_send("jumbo ipv4", 700, t, s, 2 * 8960 + 1001, 8960, longest);
    check(fill_words - words_before == 15, $sformatf("jumbo ipv4 fill read %0d words, expected 15",
                                                     fill_words - words_before));

    $display("test: jumbo, a 1,500-byte send after a jumbo send on the same port, and the reverse");
    regular = make_template(1'b0, 1'b0, 0, 0, 1460);
    store_template(701, regular);
    run_send("1,500 after jumbo", 701, regular, make_send(), 3000, 1460, longest);
    run_send("jumbo after 1,500", 700, t, make_send(), 8960 + 7, 8960, longest);

    $display("test: jumbo, IPv6 with a 74-byte header and MSS 8,940");
    t = make_template(1'b1, 1'b0, 0, 0, 8940);
    store_template(702, t);
    run_send("jumbo ipv6", 702, t, make_send(), 2 * 8940 + 3, 8940, longest);

    $display("test: jumbo, VLAN IPv4 header 58 plus MSS 8,960 is legal, plus 8,961 is not");
    t = make_template(1'b0, 1'b1, 0, 0, 8960);
    store_template(703, t);
    run_send("jumbo vlan", 703, t, make_send(), 8960 + 8959, 8960, longest);
    t = make_template(1'b0, 1'b1, 0, 0, 8961);
    store_template(704, t);
    request_context(704, make_send(), result, cycles);
    check(result.error, "VLAN IPv4 header 58 plus MSS 8,961 (9,019 bytes) is illegal");

    $display("test: jumbo, VLAN IPv4 with the longest options, 138 plus 8,880, and plus 8,881");
    t = make_template(1'b0, 1'b1, 10, 10, 8880);
    store_template(705, t);
    run_send("jumbo longest", 705, t, make_send(), 8880 + 1, 8880, longest);
    t.mss = 8881;
    store_template(706, t);
    request_context(706, make_send(), result, cycles);
    check(result.error, "header 138 plus MSS 8,881 (9,019 bytes) is illegal");

    $display("test: jumbo, IPv6 with VLAN and 40 option bytes, 118 plus 8,900");
    t = make_template(1'b1, 1'b1, 0, 10, 8900);
    store_template(707, t);
    run_send("jumbo ipv6 vlan", 707, t, make_send(), 3 * 8900, 8900, longest);

    $display("test: jumbo vxlan, inner IPv4 54 plus MSS 8,960, inner MSS 8,910");
    t = make_template(1'b0, 1'b0, 0, 0, 8960);
    o = make_outer();
    store_encapsulated(710, t, o);
    s = make_send();
    s.ip_id = 16'hFFFF;
    run_encapsulated("jumbo vxlan ipv4", 710, t, o, s, 2 * 8910 + 11);

    // An encapsulated template has no VLAN tag, so its frames keep to 9,014 bytes
    $display("test: jumbo vxlan, 54 plus MSS 8,961 and 8,964 are illegal");
    t = make_template(1'b0, 1'b0, 0, 0, 8961);
    store_encapsulated(711, t, make_outer());
    request_context(711, make_send(), result, cycles);
    check(result.error, "encapsulated header 54 plus MSS 8,961 (9,015 bytes) is illegal");
    t = make_template(1'b0, 1'b0, 0, 0, 8964);
    store_encapsulated(712, t, make_outer());
    request_context(712, make_send(), result, cycles);
    check(result.error, "encapsulated header 54 plus MSS 8,964 (9,018 bytes) is illegal");

    $display("test: jumbo vxlan, inner IPv6 74 plus MSS 8,940");
    t = make_template(1'b1, 1'b0, 0, 0, 8940);
    o = make_outer();
    store_encapsulated(713, t, o);
    run_encapsulated("jumbo vxlan ipv6", 713, t, o, make_send(), 2 * 8890);
  endtask


  // UDP flows of release 4.0
  // Store a template with another header length in its control word
  task automatic store_length(input int flow, input template_t t, input int length);
    store_template(flow, t);
    sram_words[flow * 64][7:0] = 8'(length);
  endtask

  task automatic expect_rejected(input int flow, input string what);
    context_t result;
    int       cycles;
    request_context(flow, make_send(), result, cycles);
    check(result.error, $sformatf("%s is illegal", what));
  endtask

  task automatic expect_legal(input int flow, input template_t t, input string what);
    context_t result;
    int       cycles;
    request_context(flow, make_send(), result, cycles);
    check(!result.error && int'(result.header_length) == t.length && int'(result.mss) == t.mss,
          $sformatf("%s is legal (error %0d, length %0d, mss %0d)", what, result.error, result.header_length,
                    result.mss));
  endtask

  // Send one segment with the given payload
  task automatic run_payload(input string name, input int flow, input template_t t, input send_t s,
                             input logic [7:0] payload [], output logic [7:0] expected [188]);
    context_t result;
    int       cycles;
    request_context(flow, s, result, cycles);
    check(!result.error && int'(result.header_length) == t.length,
          $sformatf("%s context (error %0d, length %0d)", name, result.error, result.header_length));
    expected_header(t, s, 0, 0, 1'b1, payload, expected);
    if (result.error) return;
    run_segment(2, 0, payload.size(), 1'b1, 1'b1, payload, cycles);
    check(compare_header(t, 2, expected, name), $sformatf("%s header", name));
    check(check_lanes(2, t.length, name), $sformatf("%s writes exactly the header's %0d words", name,
                                                    (t.length + 3) / 4));
  endtask

  // Descriptor TCP fields that a UDP flow must not use
  function automatic send_t junk_send();
    send_t s;
    s = make_send();
    s.flags = 8'hFF;
    return s;
  endfunction

  // Wrong header lengths of IPv4 (42), IPv4 tagged (46), IHL 6 (46), IHL 6 tagged (50), IPv6 (62), IPv6 tagged (66)
  int udp_wrong_lengths [6][6] = '{'{43, 46, 50, 54, 62, 188}, '{42, 45, 47, 50, 54, 66},
                                   '{42, 45, 47, 50, 54, 62}, '{42, 46, 49, 51, 54, 58},
                                   '{42, 54, 61, 63, 66, 70}, '{42, 46, 62, 65, 67, 74}};

  task automatic run_udp_cases();
    template_t t;
    template_t tcp;
    outer_t    o;
    send_t     s;
    int        longest;
    int        words_before;

    check(VERSION_VALUE == 32'h0004_0001, $sformatf("VERSION %08x is release 4.0, 0x00040001", VERSION_VALUE));
    if (!UDP) $display("  %s rejects control bit 11, so every UDP send below fails its context", IMAGE);

    $display("test: udp, IPv4 42-byte header, three segments, identification wrap, TCP fields not used");
    t = make_udp_template(1'b0, 1'b0, 0, 100);
    store_template(800, t);
    s = junk_send();
    s.ip_id = 16'hFFFE;
    words_before = fill_words;
    run_send("udp ipv4", 800, t, s, 250, 100, longest);
    check(fill_words - words_before == 15, $sformatf("udp ipv4 fill read %0d words, expected 1 + 14",
                                                     fill_words - words_before));
    s = junk_send();
    s.sequence_number = ~s.sequence_number;
    s.acknowledge = ~s.acknowledge;
    s.window = ~s.window;
    s.flags = 8'h00;
    run_send("udp ipv4 other TCP fields", 800, t, s, 150, 100, longest);

    $display("test: udp, one-byte payload, a 43-byte datagram");
    run_send("udp one byte", 800, t, junk_send(), 1, 100, longest);

    $display("test: udp, IPv4 with a VLAN tag, 46-byte header, odd payload");
    t = make_udp_template(1'b0, 1'b1, 0, 64);
    store_template(801, t);
    run_send("udp vlan", 801, t, junk_send(), 64 + 37, 64, longest);

    $display("test: udp, IPv4 with IHL 6 (46) and IHL 15 (82, 86 tagged)");
    t = make_udp_template(1'b0, 1'b0, 1, 200);
    store_template(802, t);
    run_send("udp ihl 6", 802, t, junk_send(), 455, 200, longest);
    t = make_udp_template(1'b0, 1'b0, 10, 300);
    store_template(803, t);
    run_send("udp ihl 15", 803, t, junk_send(), 601, 300, longest);
    t = make_udp_template(1'b0, 1'b1, 10, 536);
    store_template(804, t);
    run_send("udp ihl 15 vlan", 804, t, junk_send(), 1100, 536, longest);

    $display("test: udp, IPv6 62-byte header and 66 with a VLAN tag");
    t = make_udp_template(1'b1, 1'b0, 0, 120);
    store_template(805, t);
    run_send("udp ipv6", 805, t, junk_send(), 241, 120, longest);
    t = make_udp_template(1'b1, 1'b1, 0, 1400);
    store_template(806, t);
    run_send("udp ipv6 vlan", 806, t, junk_send(), 3000, 1400, longest);

    // The pseudo-header takes 17 whatever the template's protocol or next header holds
    $display("test: udp, pseudo-header protocol 17 with 6 in the template");
    t = make_udp_template(1'b0, 1'b0, 0, 100);
    t.bytes[23] = 8'd6;
    store_template(807, t);
    run_send("udp ipv4 protocol byte 6", 807, t, junk_send(), 150, 100, longest);
    t = make_udp_template(1'b1, 1'b0, 0, 100);
    t.bytes[20] = 8'd6;
    store_template(808, t);
    run_send("udp ipv6 next header 6", 808, t, junk_send(), 150, 100, longest);

    // Choose the last two payload bytes so that the sum folds to 0xFFFF
    $display("test: udp, a checksum that computes to zero is written as 0xFFFF");
    for (int shape = 0; shape < 4; shape++) begin
      logic [7:0] payload [];
      logic [7:0] expected [188];
      logic [7:0] header [188];
      logic [15:0] raw;
      int ip;
      string name;
      t = make_udp_template(shape[1], shape[0], 0, 1460);
      store_template(810 + shape, t);
      s = junk_send();
      payload = new[2 * (1 + $urandom_range(40))];
      foreach (payload[k]) payload[k] = 8'($urandom);
      payload[payload.size() - 2] = 8'h00;
      payload[payload.size() - 1] = 8'h00;
      expected_header(t, s, 0, 0, 1'b1, payload, header);
      ip = shape[0] ? 18 : 14;
      raw = udp_checksum(header, shape[1], ip, t.length - 8, payload);
      {payload[payload.size() - 2], payload[payload.size() - 1]} = raw;
      raw = udp_checksum(header, shape[1], ip, t.length - 8, payload);
      name = $sformatf("udp zero checksum, %s%s", shape[1] ? "ipv6" : "ipv4", shape[0] ? " vlan" : "");
      check(raw == 16'h0000, $sformatf("%s: payload chosen for a zero checksum (%04x)", name, raw));
      run_payload(name, 810 + shape, t, s, payload, expected);
      check({expected[t.length - 2], expected[t.length - 1]} == 16'hFFFF, $sformatf("%s: expected 0xFFFF", name));
    end

    $display("test: udp, header length 42 legal and 41 rejected");
    t = make_udp_template(1'b0, 1'b0, 0, 1460);
    store_template(820, t);
    expect_legal(820, t, "udp header length 42");
    store_length(821, t, 41);
    expect_rejected(821, "udp header length 41");
    tcp = make_template(1'b0, 1'b0, 0, 0, 1460);
    store_length(822, tcp, 42);
    expect_rejected(822, "tcp header length 42");

    // Header length must be the UDP header's offset plus 8 exactly
    $display("test: udp, header length equal to the UDP header's offset plus 8, every other length rejected");
    foreach (udp_wrong_lengths[n]) begin
      bit    ipv6;
      bit    vlan;
      int    options;
      string name;
      ipv6 = n >= 4;
      vlan = n % 2;
      options = (n == 2 || n == 3) ? 1 : 0;
      t = make_udp_template(ipv6, vlan, options, 1000);
      name = $sformatf("udp %s%s%s", ipv6 ? "ipv6" : "ipv4", options ? " ihl 6" : "", vlan ? " vlan" : "");
      store_template(830 + 8 * n, t);
      expect_legal(830 + 8 * n, t, $sformatf("%s header length %0d", name, t.length));
      foreach (udp_wrong_lengths[n][k]) begin
        store_length(831 + 8 * n + k, t, udp_wrong_lengths[n][k]);
        expect_rejected(831 + 8 * n + k, $sformatf("%s header length %0d", name, udp_wrong_lengths[n][k]));
      end
    end

    $display("test: udp, header length plus MSS up to 9,014, or 9,018 with a VLAN tag");
    t = make_udp_template(1'b0, 1'b0, 0, 8972);
    store_template(880, t);
    run_send("udp 42 plus 8,972", 880, t, junk_send(), 8972 + 9, 8972, longest);
    t.mss = 8973;
    store_template(881, t);
    expect_rejected(881, "udp header 42 plus MSS 8,973 (9,015 bytes)");
    t = make_udp_template(1'b0, 1'b1, 0, 8972);
    store_template(882, t);
    expect_legal(882, t, "udp vlan header 46 plus MSS 8,972");
    t.mss = 8973;
    store_template(883, t);
    expect_rejected(883, "udp vlan header 46 plus MSS 8,973 (9,019 bytes)");
    t = make_udp_template(1'b0, 1'b0, 0, 0);
    store_template(884, t);
    expect_rejected(884, "udp MSS 0");

    $display("test: udp, control bits 15:12 and 31:30 rejected with bit 11");
    foreach (reserved_bits[k]) begin
      if (reserved_bits[k] == 11) continue;
      t = make_udp_template(1'b0, 1'b0, 0, 1460);
      store_template(890 + k, t);
      sram_words[(890 + k) * 64][reserved_bits[k]] = 1'b1;
      expect_rejected(890 + k, $sformatf("udp with control bit %0d", reserved_bits[k]));
    end

    $display("test: udp vxlan, bits 10 and 11, inner IPv4 42 and IPv6 62, outer fields as for TCP");
    t = make_udp_template(1'b0, 1'b0, 0, 1460);
    o = make_outer();
    store_encapsulated(900, t, o);
    s = junk_send();
    s.ip_id = 16'hFFFF;
    run_encapsulated("udp vxlan ipv4", 900, t, o, s, 3000);
    t = make_udp_template(1'b1, 1'b0, 0, 300);
    o = make_outer();
    store_encapsulated(901, t, o);
    run_encapsulated("udp vxlan ipv6", 901, t, o, junk_send(), 601);
    t = make_udp_template(1'b0, 1'b0, 10, 200);
    o = make_outer();
    store_encapsulated(902, t, o);
    run_encapsulated("udp vxlan ihl 15", 902, t, o, junk_send(), 400);
    t = make_udp_template(1'b0, 1'b0, 0, 51);
    o = make_outer();
    store_encapsulated(903, t, o);
    run_encapsulated("udp vxlan mss 51", 903, t, o, junk_send(), 3);

    $display("test: udp vxlan, a VLAN tag and a header past the UDP header are rejected");
    t = make_udp_template(1'b0, 1'b1, 0, 1460);
    store_encapsulated(904, t, make_outer());
    expect_rejected(904, "encapsulated udp with a VLAN tag");
    t = make_udp_template(1'b0, 1'b0, 0, 1460);
    t.length = 46;
    store_encapsulated(905, t, make_outer());
    expect_rejected(905, "encapsulated udp ipv4 header length 46");

    $display("test: udp, template rewritten from TCP to UDP and back");
    tcp = make_template(1'b0, 1'b0, 0, 0, 200);
    t = make_udp_template(1'b0, 1'b0, 0, 200);
    for (int k = 0; k < 3; k++) begin
      bit udp_turn;
      udp_turn = k == 1;
      store_template(910, udp_turn ? t : tcp);
      invalidate_flow = 12'd910;
      invalidate_valid = 1'b1;
      wait_cycles(1);
      invalidate_valid = 1'b0;
      run_send(udp_turn ? "rewritten to udp" : (k == 0 ? "tcp before rewrite" : "rewritten to tcp"), 910,
               udp_turn ? t : tcp, junk_send(), 300, 200, longest);
    end

    $display("test: udp, random sends with fill stalls");
    ready_percent = 60;
    for (int n = 0; n < 30; n++) begin
      int flow;
      int mss;
      bit ipv6;
      bit vlan;
      ipv6 = 1'($urandom_range(1));
      vlan = 1'($urandom_range(1));
      flow = 920 + $urandom_range(3);
      mss = 1 + $urandom_range(300);
      t = make_udp_template(ipv6, vlan, ipv6 ? 0 : $urandom_range(10), mss);
      store_template(flow, t);
      invalidate_flow = 12'(flow);
      invalidate_valid = 1'b1;
      wait_cycles(1);
      invalidate_valid = 1'b0;
      head_flow = 12'(920 + $urandom_range(3));
      head_flow_valid = 1'($urandom_range(1));
      s = junk_send();
      s.flags = 8'($urandom);
      run_send($sformatf("udp random %0d", n), flow, t, s, 1 + $urandom_range(3 * mss), mss, longest);
    end
    head_flow_valid = 1'b0;
    ready_percent = 100;
  endtask

  int shipping_reserved [3] = '{10, 12, 30};

  // Tests
  initial begin
    template_t t_ipv4, t_vlan, t_options, t_ipv6, t_ipv6_vlan, t_new;
    send_t     s;
    context_t  result;
    int        cycles;
    int        longest;
    int        words_before;

    void'($value$plusargs("fault=%s", fault));
    if (fault != "") $display("fault injected: %s", fault);

    t_ipv4      = make_template(1'b0, 1'b0, 0, 0, 100);
    t_vlan      = make_template(1'b0, 1'b1, 0, 0, 64);
    t_options   = make_template(1'b0, 1'b0, 2, 3, 200);
    t_ipv6      = make_template(1'b1, 1'b0, 0, 3, 120);
    t_ipv6_vlan = make_template(1'b1, 1'b1, 0, 10, 1400);
    store_template(5, t_ipv4);
    store_template(6, t_vlan);
    store_template(7, t_options);
    store_template(8, t_ipv6);
    store_template(4095, t_ipv6_vlan);

    wait_cycles(4);
    rst_core = 1'b0;
    wait_cycles(2);

    $display("header generator testbench, %s, VERSION %08x", IMAGE, VERSION_VALUE);

    // Run the jumbo cases alone with +case=jumbo
    if ($test$plusargs("case=jumbo")) begin
      if (JUMBO) run_jumbo_cases();
      else check(1'b0, $sformatf("jumbo cases need release 3.0, VERSION bits 31:16 read %0d", RELEASE));
      check(fill_order_errors == 0, $sformatf("%0d fill words out of order", fill_order_errors));
      check(outer_end_errors == 0, $sformatf("%0d encapsulated fills not ending at word 60", outer_end_errors));
      $display("%0d fill bursts, %0d fill words", fill_bursts, fill_words);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Run the UDP cases alone with +case=udp, on any image
    if ($test$plusargs("case=udp")) begin
      run_udp_cases();
      check(fill_order_errors == 0, $sformatf("%0d fill words out of order", fill_order_errors));
      check(outer_end_errors == 0, $sformatf("%0d encapsulated fills not ending at word 60", outer_end_errors));
      $display("%0d fill bursts, %0d fill words", fill_bursts, fill_words);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Run the encapsulated cases alone with +case=vxlan
    if ($test$plusargs("case=vxlan")) begin
      if (UPGRADE) run_vxlan_cases();
      else check(1'b0, "encapsulated cases need the upgrade image, VERSION bits 31:16 read 1");
      check(fill_order_errors == 0, $sformatf("%0d fill words out of order", fill_order_errors));
      check(outer_end_errors == 0, $sformatf("%0d encapsulated fills not ending at word 60", outer_end_errors));
      $display("%0d fill bursts, %0d fill words", fill_bursts, fill_words);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    $display("test: IPv4, three segments, identification and sequence wrap");
    s = make_send();
    s.sequence_number = 32'hFFFF_FFC0;
    s.ip_id = 16'hFFFE;
    words_before = fill_words;
    run_send("ipv4", 5, t_ipv4, s, 250, 100, longest);
    check(fill_words - words_before == 15, $sformatf("ipv4 fill read %0d words, expected 15",
                                                     fill_words - words_before));

    $display("test: cache hit on the same flow");
    words_before = fill_words;
    s = make_send();
    if (fault == "hit") begin
      invalidate_flow = 12'd5;
      invalidate_valid = 1'b1;
      wait_cycles(1);
      invalidate_valid = 1'b0;
    end
    run_send("ipv4 hit", 5, t_ipv4, s, 100, 100, longest);
    check(fill_words == words_before, $sformatf("hit read %0d words", fill_words - words_before));

    $display("test: IPv4 with a VLAN tag, odd payload");
    s = make_send();
    s.flags = 8'h18;
    run_send("vlan", 6, t_vlan, s, 64 + 37, 64, longest);

    $display("test: IPv4 and TCP options");
    s = make_send();
    s.flags = 8'h11;
    run_send("options", 7, t_options, s, 455, 200, longest);

    $display("test: IPv6 with TCP options");
    s = make_send();
    words_before = fill_words;
    run_send("ipv6", 8, t_ipv6, s, 241, 120, longest);
    check(fill_words - words_before == 1 + (t_ipv6.length + 3) / 4,
          $sformatf("ipv6 fill read %0d words", fill_words - words_before));

    $display("test: IPv6 with a VLAN tag and 40 option bytes, flow 4095");
    s = make_send();
    run_send("ipv6 vlan", 4095, t_ipv6_vlan, s, 3000, 1400, longest);

    $display("test: IPv4 with a VLAN tag and the longest IP and TCP options, 138 bytes");
    t_new = make_template(1'b0, 1'b1, 10, 10, 536);
    store_template(3000, t_new);
    s = make_send();
    words_before = fill_words;
    run_send("longest", 3000, t_new, s, 1100, 536, longest);
    check(fill_words - words_before == 36, $sformatf("longest fill read %0d words, expected 36",
                                                     fill_words - words_before));

    $display("test: header time for a 54-byte header");
    begin
      int context_cycles;
      logic [7:0] payload [];
      logic [7:0] expected [188];
      int budget;
      budget = (fault == "budget") ? 10 : 24;
      s = make_send();
      request_context(5, s, result, context_cycles);
      payload = new[10];
      foreach (payload[k]) payload[k] = 8'($urandom);
      run_segment(1, 0, 10, 1'b1, 1'b1, payload, cycles);
      expected_header(t_ipv4, s, 0, 0, 1'b1, payload, expected);
      check(compare_header(t_ipv4, 1, expected, "budget segment"), "budget segment header");
      $display("  context on a hit in %0d cycles, header in %0d cycles", context_cycles, cycles);
      check(cycles <= budget, $sformatf("header took %0d cycles", cycles));
      check(context_cycles + cycles <= 60, "context and header of a one-segment send");
    end

    $display("test: parity error fails the send, a clean refill succeeds");
    store_template(11, t_ipv4);
    if (fault != "no_parity") error_address = 11 * 64 + 3;
    request_context(11, make_send(), result, cycles);
    check(result.error, "parity error gives context error");
    s = make_send();
    run_send("after parity", 11, t_ipv4, s, 90, 100, longest);

    $display("test: illegal templates");
    store_control(20, 50, 100);
    request_context(20, make_send(), result, cycles);
    check(result.error == (fault != "illegal"), "header length 50 is illegal");
    store_control(21, 190, 100);
    request_context(21, make_send(), result, cycles);
    check(result.error, "header length 190 is illegal");
    store_control(22, 54, 0);
    request_context(22, make_send(), result, cycles);
    check(result.error, "MSS 0 is illegal");
    store_control(23, 100, UNTAGGED_LIMIT + 1 - 100);
    request_context(23, make_send(), result, cycles);
    check(result.error, $sformatf("header length plus MSS %0d is illegal", UNTAGGED_LIMIT + 1));
    store_control(24, 100, UNTAGGED_LIMIT - 100);
    request_context(24, make_send(), result, cycles);
    check(!result.error && int'(result.mss) == UNTAGGED_LIMIT - 100,
          $sformatf("header length plus MSS %0d is legal", UNTAGGED_LIMIT));
    if (JUMBO) begin
      store_control(26, 100, FRAME_LIMIT - 100);
      request_context(26, make_send(), result, cycles);
      check(result.error, $sformatf("header length plus MSS %0d is illegal without a VLAN tag", FRAME_LIMIT));
    end
    if (JUMBO) begin
      store_control(25, 100, 1945);
      request_context(25, make_send(), result, cycles);
      check(!result.error && result.mss == 14'd1945, "header length plus MSS 2045 is legal in release 3.0");
    end

    // Bit 10 is reserved in the shipping image and encapsulates in the upgrade.
    $display("test: %s with control bits 10, 12 and 30", IMAGE);
    foreach (shipping_reserved[k]) begin
      store_template(40 + k, t_ipv4);
      sram_words[(40 + k) * 64][shipping_reserved[k]] = 1'b1;
      request_context(40 + k, make_send(), result, cycles);
      if (UPGRADE && shipping_reserved[k] == 10)
        check(!result.error && context_outer(result),
              $sformatf("upgrade image takes control bit 10 as encapsulation (error %0d, outer %0d)",
                        result.error, context_outer(result)));
      else
        check(result.error, $sformatf("%s rejects control bit %0d", IMAGE, shipping_reserved[k]));
    end

    $display("test: invalidate during a fill");
    t_new = make_template(1'b0, 1'b1, 1, 2, 300);
    store_template(9, t_ipv4);
    response_latency = 30;
    head_flow = 12'd9;
    head_flow_valid = 1'b1;
    wait_cycles(6);
    head_flow_valid = 1'b0;
    store_template(9, t_new);
    if (fault != "no_invalidate") begin
      invalidate_flow = 12'd9;
      invalidate_valid = 1'b1;
      wait_cycles(1);
      invalidate_valid = 1'b0;
    end
    wait_cycles(40);
    response_latency = 8;
    s = make_send();
    run_send("refilled", 9, t_new, s, 500, 300, longest);

    $display("test: send context kept across an invalidate");
    begin
      int          offset;
      logic [7:0]  payload [];
      logic [7:0]  expected [188];
      t_new = make_template(1'b1, 1'b0, 0, 0, 100);
      store_template(12, t_ipv4);
      s = make_send();
      request_context(12, s, result, cycles);
      check(!result.error && result.header_length == 8'(t_ipv4.length), "context before the rewrite");
      offset = 0;
      for (int index = 0; index < 3; index++) begin
        payload = new[100];
        foreach (payload[k]) payload[k] = 8'($urandom);
        if (index == 1) begin
          store_template(12, t_new);
          invalidate_flow = 12'd12;
          invalidate_valid = 1'b1;
          wait_cycles(1);
          invalidate_valid = 1'b0;
          head_flow = 12'd12;
          head_flow_valid = 1'b1;
          wait_cycles(40);
          head_flow_valid = 1'b0;
        end
        run_segment(index, offset, 100, index == 0, index == 2, payload, cycles);
        expected_header((index > 0 && fault == "keep") ? t_new : t_ipv4, s, offset, index, index == 2,
                        payload, expected);
        check(compare_header(t_ipv4, index, expected, $sformatf("kept segment %0d", index)),
              $sformatf("kept context segment %0d", index));
        offset += 100;
      end
      s = make_send();
      run_send("after rewrite", 12, t_new, s, 150, 100, longest);
    end

    $display("test: sram reset in the middle of a fill");
    begin
      int bursts_before;
      store_template(13, t_options);
      response_latency = 5;
      drop_on_reset = (fault != "stale_responses");
      bursts_before = fill_bursts;
      head_flow = 12'd13;
      head_flow_valid = 1'b1;
      wait_cycles(10);
      sram_reset_pulse = 1'b1;
      wait_cycles(1);
      sram_reset_pulse = 1'b0;
      wait_cycles(60);
      head_flow_valid = 1'b0;
      drop_on_reset = 1'b1;
      response_latency = 8;
      s = make_send();
      run_send("after sram reset", 13, t_options, s, 300, 200, longest);
      check(fill_bursts - bursts_before == 1, "one complete fill burst after the reset");
      words_before = fill_words;
      run_send("ipv4 refilled after sram reset", 5, t_ipv4, make_send(), 100, 100, longest);
      check(fill_words - words_before == 15, "cache emptied by the sram reset");
    end

    $display("test: port flush in the middle of a send");
    begin
      logic [7:0] payload [];
      int         done_count;
      s = make_send();
      request_context(6, s, result, cycles);
      segment.slot = 2'd2;
      segment.offset = '0;
      segment.payload_length = 11'd64;
      segment.first = 1'b1;
      segment.last = 1'b0;
      segment.payload_sum = '0;
      segment_valid = 1'b1;
      while (!segment_ready) @(negedge clk_core);
      @(negedge clk_core);
      segment_valid = 1'b0;
      wait_cycles(4);
      port_flush = 1'b1;
      done_count = 0;
      for (int k = 0; k < 30; k++) begin
        @(negedge clk_core);
        if (header_done_valid) done_count++;
      end
      port_flush = 1'b0;
      check(done_count == 0, "no header done after a flush");
      s = make_send();
      run_send("after flush", 6, t_vlan, s, 64, 64, longest);
    end

    $display("test: link down while a lookup waits for its fill");
    begin
      int contexts;
      store_template(30, t_vlan);
      response_latency = 30;
      context_request = '0;
      context_request.flow = 12'd30;
      context_request_valid = 1'b1;
      while (!context_request_ready) @(negedge clk_core);
      @(negedge clk_core);
      context_request_valid = 1'b0;
      context_ready = 1'b1;
      wait_cycles(5);
      link_down_pulse = fault != "no_link_down";
      wait_cycles(1);
      link_down_pulse = 1'b0;
      contexts = 0;
      for (int k = 0; k < 80; k++) begin
        @(negedge clk_core);
        if (context_valid) contexts++;
      end
      context_ready = 1'b0;
      response_latency = 8;
      check(contexts == 0, "no context after link down");
      s = make_send();
      run_send("after link down", 30, t_vlan, s, 100, 64, longest);
    end

    $display("test: early fill of the send after keeps the next send's entry");
    begin
      int bursts_before;
      int first_bursts;
      for (int flow = 200; flow <= 216; flow++) store_template(flow, t_ipv4);
      run_send("before early fills", 5, t_ipv4, make_send(), 100, 100, longest);

      // Fill sixteen flows early, so the entry of flow 200 is the next to be replaced
      for (int flow = 200; flow < 216; flow++) begin
        head_flow = 12'(flow);
        head_flow_valid = 1'b1;
        wait_cycles(40);
      end
      head_flow = 12'd200;
      wait_cycles(10);
      first_bursts = flow_bursts[200];
      bursts_before = fill_bursts;

      // Take flow 200 as the next send and start the early fill of flow 216
      head_flow = 12'd216;
      wait_cycles(4);
      s = make_send();
      request_context(200, s, result, cycles);
      $display("  context of flow 200 in %0d cycles", cycles);
      check(!result.error && result.header_length == 8'(t_ipv4.length), "flow 200 context");
      check(flow_bursts[200] == first_bursts, "flow 200 hit after the early fill of flow 216");
      check(cycles <= 40, $sformatf("flow 200 context took %0d cycles", cycles));
      wait_cycles(40);
      head_flow_valid = 1'b0;
      check(fill_bursts - bursts_before == 1, $sformatf("%0d fills, expected one for flow 216",
                                                        fill_bursts - bursts_before));
      run_send("early fill", 216, t_ipv4, make_send(), 100, 100, longest);
      check(fill_bursts - bursts_before == 1, "flow 216 hit on its own lookup");
    end

    $display("test: a port flush releases the next send's entry");
    begin
      int bursts_before;
      for (int flow = 300; flow <= 316; flow++) store_template(flow, t_ipv4);
      head_flow_valid = 1'b0;
      run_send("before flush hold", 5, t_ipv4, make_send(), 100, 100, longest);
      check(!dut.cache.hold_valid, "no hold after a send lookup with no early lookup");

      // Fill sixteen flows early, holding the entry of flow 300, the next to be replaced
      for (int flow = 300; flow < 316; flow++) begin
        head_flow = 12'(flow);
        head_flow_valid = 1'b1;
        wait_cycles(40);
      end
      head_flow_valid = 1'b0;
      wait_cycles(4);
      check(dut.cache.hold_valid && dut.cache.hold_entry == dut.cache.victim_pointer,
            "entry of flow 300 held and next in fill order");

      // Drop the send with a flush, then fill a new flow
      port_flush = fault != "no_hold_release";
      wait_cycles(6);
      port_flush = 1'b0;
      wait_cycles(2);
      check(!dut.cache.hold_valid, "hold released by the flush");
      bursts_before = flow_bursts[300];
      head_flow = 12'd316;
      head_flow_valid = 1'b1;
      wait_cycles(40);
      head_flow_valid = 1'b0;
      run_send("flow 300 after flush", 300, t_ipv4, make_send(), 100, 100, longest);
      check(flow_bursts[300] == bursts_before + 1, "entry of flow 300 replaced after the flush");
    end

    $display("test: link down releases the hold, and a hold taken just before a fill is kept");
    begin
      int bursts_before;
      for (int flow = 400; flow <= 416; flow++) store_template(flow, t_ipv4);
      run_send("before stale cycle", 5, t_ipv4, make_send(), 100, 100, longest);
      for (int flow = 400; flow < 416; flow++) begin
        head_flow = 12'(flow);
        head_flow_valid = 1'b1;
        wait_cycles(40);
      end
      head_flow_valid = 1'b0;
      wait_cycles(4);
      link_down_pulse = fault != "no_hold_release";
      wait_cycles(1);
      link_down_pulse = 1'b0;
      wait_cycles(2);
      check(!dut.cache.hold_valid, "hold released by link down");

      // Look up flow 400 early for one cycle, then a new flow, so the new
      // flow's fill is due in the cycle after the hold is taken
      bursts_before = flow_bursts[400];
      head_flow = 12'd400;
      head_flow_valid = 1'b1;
      wait_cycles(1);
      head_flow = 12'd416;
      wait_cycles(40);
      head_flow_valid = 1'b0;
      check(stale_waits > 0, "a fill waited for the victim to follow a new hold");
      run_send("flow 400 after a new hold", 400, t_ipv4, make_send(), 100, 100, longest);
      check(flow_bursts[400] == bursts_before, "flow 400 kept by a hold taken the cycle before a fill");
    end

    $display("test: random sends with fill stalls");
    ready_percent = 60;
    for (int n = 0; n < 40; n++) begin
      int        flow;
      template_t t;
      int        mss;
      int        which;
      which = $urandom_range(4);
      flow = 100 + which;
      mss = 16 + $urandom_range(300);
      case (which)
        0: t = make_template(1'b0, 1'b0, 0, 0, mss);
        1: t = make_template(1'b0, 1'b1, $urandom_range(10), $urandom_range(10), mss);
        2: t = make_template(1'b1, 1'b0, 0, $urandom_range(10), mss);
        3: t = make_template(1'b1, 1'b1, 0, $urandom_range(10), mss);
        default: t = make_template(1'b0, 1'b0, $urandom_range(10), 0, mss);
      endcase
      store_template(flow, t);
      invalidate_flow = 12'(flow);
      invalidate_valid = 1'b1;
      wait_cycles(1);
      invalidate_valid = 1'b0;
      head_flow = 12'(100 + $urandom_range(4));
      head_flow_valid = 1'($urandom_range(1));
      s = make_send();
      s.flags = 8'($urandom);
      run_send($sformatf("random %0d", n), flow, t, s, 1 + $urandom_range(3 * mss), mss, longest);
    end
    head_flow_valid = 1'b0;
    ready_percent = 100;

    // Run the encapsulated cases after the others on the upgrade image
    if (UPGRADE) run_vxlan_cases();
    else $display("encapsulated cases skipped: the shipping image rejects control bit 10");
    if (JUMBO) run_jumbo_cases();
    else $display("jumbo cases skipped: %s keeps the 2,044-byte limit", IMAGE);
    if (UDP) begin
      run_udp_cases();
    end else begin
      $display("test: %s rejects a legal UDP template (control bit 11)", IMAGE);
      store_template(799, make_udp_template(1'b0, 1'b0, 0, 1460));
      expect_rejected(799, $sformatf("udp header length 42 in %s", IMAGE));
      $display("udp cases skipped: %s does not define control bit 11", IMAGE);
    end

    check(fill_order_errors == 0, $sformatf("%0d fill words out of order", fill_order_errors));
    check(outer_end_errors == 0, $sformatf("%0d encapsulated fills not ending at word 60", outer_end_errors));
    check(!UPGRADE || outer_fills > 0, "no encapsulated fill was seen");
    check(victim_errors == 0, $sformatf("%0d fills into a held or copied entry or a stale choice", victim_errors));
    $display("%0d fills waited one cycle for a stale victim", stale_waits);
    $display("%0d fill bursts, %0d fill words", fill_bursts, fill_words);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
