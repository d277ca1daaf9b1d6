// Fetch unit testbench
`timescale 1ns/1ps

module fetch_tb;
  import tso_pkg::*;

  typedef class Send;

  class Read;
    int          id;
    int          port;
    Send         send;
    int          index;
    logic [47:0] address;
    int          length;
    int          span;
    int          base;
    bit          base_known;
    int          tag;
    bit          hold;
    bit          inject_error;
    bit          serving;
    bit          done;
    bit          error;
    bit          written;
    bit          delivered;
    longint      due;
    longint      issued_cycle;
  endclass

  class Send;
    int          serial;
    int          port;
    logic [63:0] words [$];
    logic [15:0] send_id;
    logic [11:0] flow;
    logic [16:0] total_length;
    logic [31:0] sequence_number;
    logic [31:0] acknowledge;
    logic [15:0] window;
    logic [15:0] ip_id;
    logic [7:0]  tcp_flags;
    bit          rejected;
    Read         reads [$];
    int          issued;
    int          chunks;
    bit          doomed;
    bit          must_fail;
    bit          finished;
    bit          error_ended;
  endclass

  class Chunk;
    Read read;
  endclass

  // Clocks and resets

  logic clk_core    = 1'b0;
  logic clk_link_rx = 1'b0;
  logic rst_core    = 1'b1;
  logic rst_link_rx = 1'b1;

  always #6.667 clk_core    = ~clk_core;
  always #4.0   clk_link_rx = ~clk_link_rx;

  longint core_cycle = 0;
  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // Unit under test

  logic        desc_valid [PORTS];
  logic        desc_ready [PORTS];
  logic [63:0] desc_data [PORTS];
  logic        desc_last [PORTS];
  logic        rdreq_valid;
  logic        rdreq_ready;
  logic [63:0] rdreq_word;
  logic        link_up;
  logic        link_down_pulse;
  logic        link_epoch;
  logic [7:0]  rdreq_credit_limit;
  logic        ring_write_enable;
  logic [1:0]  ring_write_port;
  logic [9:0]  ring_write_address;
  logic [63:0] ring_write_data;
  logic [5:0]  tag_lookup_tag;
  logic [9:0]  tag_lookup_base;
  logic [6:0]  tag_lookup_words;
  logic        tag_done_valid;
  logic [5:0]  tag_done_tag;
  logic        tag_done_error;
  logic        send_valid [PORTS];
  logic        send_ready [PORTS];
  send_info_t  send_info [PORTS];
  logic        chunk_valid [PORTS];
  logic        chunk_ready [PORTS];
  chunk_t      chunk [PORTS];
  logic        ring_read_enable [PORTS];
  logic [9:0]  ring_read_address [PORTS];
  logic [63:0] ring_read_data [PORTS];
  logic        chunk_release_pulse [PORTS];
  logic        port_flush [PORTS];
  logic        fetch_idle [PORTS];
  logic        read_timeout_pulse;

  fetch #(.SHORT_TIMERS(1'b1)) dut (.*);

  // Test state

  int errors = 0;
  int passed = 0;
  int failed = 0;
  int next_read_id = 0;
  int next_send_serial = 0;

  Send    drive_queue [PORTS][$];
  Send    started [PORTS][$];
  Send    open_send [PORTS][$];
  Read    expected_reads [PORTS][$];
  Chunk   reader_queue [PORTS][$];
  Read    outstanding [64];
  Read    reads_by_id [int];
  int     owner [PORTS][1024];
  int     predicted_base [PORTS];
  bit     base_known [PORTS];
  int     outstanding_count [PORTS];

  typedef struct {
    int tag;
    bit error;
    Read read;
  } done_event_t;
  done_event_t done_events [$];

  // host and segmenter knobs
  int     delay_min = 5;
  int     delay_max = 120;
  int     error_percent = 0;
  bit     hold_port [PORTS];
  int     rdreq_ready_percent = 70;
  int     send_ready_percent = 70;
  int     chunk_ready_percent = 70;
  int     release_delay_max = 20;
  bit     credit_return = 1'b1;
  int     credit_initial = 32;
  int     credit_returned = 0;
  int     accepted_since_up = 0;
  longint credit_due [$];
  bit     host_epoch = 1'b0;
  bit     link_reset_request = 1'b0;
  int     timeout_pulses = 0;
  longint last_timeout_cycle = 0;

  // request log for fairness
  bit     log_requests = 1'b0;
  int     logged_port [$];
  longint logged_cycle [$];

  // Inputs change one nanosecond after an edge, and handshakes are sampled at the falling edge before it.
  task automatic core_tick();
    @(posedge clk_core);
    #1;
  endtask

  task automatic link_tick();
    @(posedge clk_link_rx);
    #1;
  endtask

  task automatic report_error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at cycle %0d: %s", core_cycle, message);
  endtask

  function automatic logic [7:0] host_byte(logic [47:0] address);
    logic [63:0] hash;
    hash = ({16'd0, address} + 64'h1234_5678) * 64'h9E37_79B9_7F4A_7C15;
    return hash[63:56] ^ hash[39:32];
  endfunction

  function automatic int span_of(logic [47:0] address, int length);
    return (int'(address[2:0]) + length + 7) / 8;
  endfunction

  // Build a descriptor and its expected reads
  function automatic Send make_send(int port, logic [47:0] addresses [$], int lengths [$], int total_delta,
                                    bit zero_total);
    Send send = new();
    int sum = 0;
    logic [16:0] total;
    send.serial          = next_send_serial++;
    send.port            = port;
    send.send_id         = 16'($urandom);
    send.flow            = 12'($urandom);
    send.sequence_number = $urandom;
    send.acknowledge     = $urandom;
    send.window          = 16'($urandom);
    send.ip_id           = 16'($urandom);
    send.tcp_flags       = 8'($urandom);
    foreach (lengths[i])
      sum += lengths[i];
    total = zero_total ? 17'd0 : 17'(sum + total_delta);
    send.total_length = total;
    send.rejected     = zero_total || total_delta != 0;
    send.words.push_back({15'd0, total, 4'(lengths.size() - 1), send.flow, send.send_id});
    send.words.push_back({send.acknowledge, send.sequence_number});
    send.words.push_back({24'd0, send.tcp_flags, send.ip_id, send.window});
    send.words.push_back(64'd0);
    foreach (lengths[i])
      send.words.push_back({16'(lengths[i]), addresses[i]});
    if (!send.rejected)
      foreach (lengths[i]) begin
        logic [47:0] address = addresses[i];
        int remaining = lengths[i];
        while (remaining > 0) begin
          Read read = new();
          int piece = remaining > 512 ? 512 : remaining;
          read.id      = next_read_id++;
          read.port    = port;
          read.send    = send;
          read.index   = send.reads.size();
          read.address = address;
          read.length  = piece;
          read.span    = span_of(address, piece);
          reads_by_id[read.id] = read;
          send.reads.push_back(read);
          address   += 48'(piece);
          remaining -= piece;
        end
      end
    return send;
  endfunction

  function automatic Send random_send(int port, int max_fragments, int max_length);
    logic [47:0] addresses [$];
    int lengths [$];
    int count = 1 + int'($urandom_range(max_fragments - 1));
    for (int i = 0; i < count; i++) begin
      addresses.push_back({8'h0, 8'(port), 32'($urandom)});
      lengths.push_back(1 + int'($urandom_range(max_length - 1)));
    end
    return make_send(port, addresses, lengths, 0, 1'b0);
  endfunction

  task automatic queue_send(Send send);
    drive_queue[send.port].push_back(send);
  endtask

  // Descriptor drivers

  int word_position [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : driver
    initial begin
      desc_valid[p]    = 1'b0;
      desc_data[p]     = '0;
      desc_last[p]     = 1'b0;
      word_position[p] = 0;
      forever begin
        automatic bit taken;
        automatic bit taken_last;
        @(negedge clk_core);
        taken      = desc_valid[p] && desc_ready[p];
        taken_last = desc_last[p];
        core_tick();

        // account for the beat taken at this edge
        if (taken) begin
          automatic Send send = drive_queue[p][0];
          if (word_position[p] == 0) begin
            if (port_flush[p])
              report_error($sformatf("port %0d took a descriptor while flushed", p));
            started[p].push_back(send);
            foreach (send.reads[i])
              expected_reads[p].push_back(send.reads[i]);
          end
          word_position[p]++;
          if (taken_last) begin
            void'(drive_queue[p].pop_front());
            word_position[p] = 0;
          end
        end

        // offer the next beat, with random gaps between beats
        if (drive_queue[p].size() != 0
            && ((desc_valid[p] && !taken) || $urandom_range(99) < 80)) begin
          automatic Send send = drive_queue[p][0];
          desc_valid[p] <= 1'b1;
          desc_data[p]  <= send.words[word_position[p]];
          desc_last[p]  <= word_position[p] == send.words.size() - 1;
        end else begin
          desc_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Host, read requests

  // Requests granted just before a flush may still leave the request queue.
  localparam int RDREQ_DRAIN_CYCLES = 12;

  bit hold_next [PORTS];
  Read held_read;
  longint flush_cycle [PORTS];

  task automatic take_request(logic [63:0] word_bits);
    read_request_t word = read_request_t'(word_bits);
    int port = int'(word.tag[5:4]);
    int tag = int'(word.tag);
    Read read = null;

    // the host drops a request that crosses with a link loss
    if (link_reset_request)
      return;
    if (word.epoch != host_epoch)
      report_error($sformatf("read request with epoch %0d, link epoch %0d", word.epoch, host_epoch));
    if (port_flush[port] && core_cycle > flush_cycle[port] + RDREQ_DRAIN_CYCLES)
      report_error($sformatf("read request from port %0d while it is flushed", port));

    // skip reads that an aborted send never issued
    while (expected_reads[port].size() != 0) begin
      Read head = expected_reads[port][0];
      if (head.address == word.address && head.length == int'(word.length_minus_one) + 1) begin
        read = head;
        void'(expected_reads[port].pop_front());
        break;
      end else if (head.send.doomed) begin
        void'(expected_reads[port].pop_front());
      end else begin
        break;
      end
    end
    if (read == null) begin
      report_error($sformatf("unexpected read request %h on port %0d", word_bits, port));
      return;
    end

    if (outstanding[tag] != null)
      report_error($sformatf("tag %0d issued while outstanding", tag));
    read.tag          = tag;
    read.issued_cycle = core_cycle;
    read.send.issued++;
    if (base_known[port]) begin
      read.base       = predicted_base[port];
      read.base_known = 1'b1;
      predicted_base[port] = (read.base + read.span) % 1024;
    end
    read.hold = hold_port[port] || hold_next[port];
    if (hold_next[port]) begin
      hold_next[port] = 1'b0;
      held_read = read;
    end
    read.inject_error = int'($urandom_range(99)) < error_percent;
    if (read.inject_error) begin
      read.send.must_fail = 1'b1;
      read.send.doomed    = 1'b1;
    end
    read.due = core_cycle + longint'($urandom_range(delay_max, delay_min));
    outstanding[tag] = read;
    outstanding_count[port]++;
    if (outstanding_count[port] > TAGS_PER_PORT)
      report_error($sformatf("port %0d has %0d reads outstanding", port, outstanding_count[port]));

    accepted_since_up++;
    if (accepted_since_up > credit_initial + credit_returned)
      report_error($sformatf("read requests %0d exceed credits %0d", accepted_since_up,
                             credit_initial + credit_returned));
    if (credit_return)
      credit_due.push_back(core_cycle + longint'($urandom_range(40, 5)));
    if (log_requests) begin
      logged_port.push_back(port);
      logged_cycle.push_back(core_cycle);
    end
  endtask

  initial begin
    rdreq_ready = 1'b0;
    forever begin
      automatic bit taken;
      automatic logic [63:0] word;
      @(negedge clk_core);
      taken = rdreq_valid && rdreq_ready;
      word  = rdreq_word;
      core_tick();
      if (taken)
        take_request(word);
      rdreq_ready <= int'($urandom_range(99)) < rdreq_ready_percent;
    end
  end

  // Host, credit returns

  initial begin
    rdreq_credit_limit = '0;
    forever begin
      core_tick();
      while (credit_due.size() != 0 && credit_due[0] <= core_cycle) begin
        void'(credit_due.pop_front());
        credit_returned++;
      end
      rdreq_credit_limit <= 8'(credit_initial + credit_returned);
    end
  end

  // Host, completions in the link_rx domain

  function automatic logic [63:0] completion_word(Read read, int index);
    logic [63:0] word = '0;
    logic [47:0] first = {read.address[47:3], 3'd0} + 48'(8 * index);
    for (int lane = 0; lane < 8; lane++) begin
      logic [47:0] address = first + 48'(lane);
      if (address >= read.address && address < read.address + 48'(read.length))
        word[8*lane +: 8] = host_byte(address);
    end
    return word;
  endfunction

  task automatic serve(Read read);
    int port = read.port;
    int base;
    done_event_t event_entry;

    read.serving = 1'b1;
    if (!read.inject_error) begin

      // look the tag up as the link does
      tag_lookup_tag <= 6'(read.tag);
      link_tick();
      if (link_reset_request)
        return;
      if (int'(tag_lookup_words) != read.span)
        report_error($sformatf("tag %0d words %0d, expected %0d", read.tag, tag_lookup_words, read.span));
      base = int'(tag_lookup_base);
      if (read.base_known && base != read.base)
        report_error($sformatf("tag %0d base %0d, expected %0d", read.tag, base, read.base));
      if (!read.base_known) begin
        read.base       = base;
        read.base_known = 1'b1;
        predicted_base[port] = (base + read.span) % 1024;
        base_known[port]     = 1'b1;
      end

      // write the payload and claim its ring words
      for (int i = 0; i < read.span; i++) begin
        int word_address = (read.base + i) % 1024;
        int previous = owner[port][word_address];
        if (link_reset_request) begin
          ring_write_enable <= 1'b0;
          return;
        end
        if (previous >= 0 && previous != read.id && !reads_by_id[previous].send.doomed)
          report_error($sformatf("port %0d ring word %0d of live read %0d overwritten by tag %0d",
                                 port, word_address, previous, read.tag));
        owner[port][word_address] = read.id;
        ring_write_enable  <= 1'b1;
        ring_write_port    <= 2'(port);
        ring_write_address <= 10'(word_address);
        ring_write_data    <= completion_word(read, i);
        link_tick();
      end
      ring_write_enable <= 1'b0;
      read.written = 1'b1;
    end

    // let the CRC check and the crossing pass
    repeat (3) link_tick();
    if (link_reset_request)
      return;
    event_entry.tag   = read.tag;
    event_entry.error = read.inject_error;
    event_entry.read  = read;
    done_events.push_back(event_entry);
  endtask

  initial begin
    ring_write_enable  = 1'b0;
    ring_write_port    = '0;
    ring_write_address = '0;
    ring_write_data    = '0;
    tag_lookup_tag     = '0;
    forever begin
      Read candidates [$];
      link_tick();
      candidates.delete();
      if (link_reset_request)
        continue;
      for (int t = 0; t < 64; t++)
        if (outstanding[t] != null && !outstanding[t].serving && !outstanding[t].hold
            && outstanding[t].due <= core_cycle)
          candidates.push_back(outstanding[t]);
      // serve in random order, but never starve a read past the timeout
      if (candidates.size() != 0) begin
        automatic Read chosen = candidates[$urandom_range(candidates.size() - 1)];
        foreach (candidates[i])
          if (core_cycle - candidates[i].due > 800 && candidates[i].due < chosen.due)
            chosen = candidates[i];
        serve(chosen);
      end
    end
  end

  // Host, completion events in the core domain

  initial begin
    tag_done_valid = 1'b0;
    tag_done_tag   = '0;
    tag_done_error = 1'b0;
    forever begin
      core_tick();
      if (done_events.size() != 0 && !link_reset_request) begin
        automatic done_event_t event_entry = done_events.pop_front();
        tag_done_valid <= 1'b1;
        tag_done_tag   <= 6'(event_entry.tag);
        tag_done_error <= event_entry.error;
        event_entry.read.done  = 1'b1;
        event_entry.read.error = event_entry.error;
        outstanding[event_entry.tag] = null;
        outstanding_count[event_entry.read.port]--;
      end else begin
        tag_done_valid <= 1'b0;
      end
    end
  end

  // Segmenter model

  task automatic clear_owner(Read read);
    if (!read.written)
      return;
    for (int i = 0; i < read.span; i++)
      if (owner[read.port][(read.base + i) % 1024] == read.id)
        owner[read.port][(read.base + i) % 1024] = -1;
  endtask

  task automatic take_send_info(int port);
    Send send;
    send_info_t expected;
    if (started[port].size() == 0) begin
      report_error($sformatf("port %0d offered send information for no descriptor", port));
      return;
    end
    send = started[port].pop_front();
    expected = send_info_t'({send.send_id, send.flow, send.total_length, send.sequence_number,
                             send.acknowledge, send.window, send.ip_id, send.tcp_flags});
    if (send_info[port] != expected)
      report_error($sformatf("port %0d send information %h, expected %h", port, send_info[port], expected));
    open_send[port].push_back(send);
  endtask

  task automatic take_chunk(int port, chunk_t value);
    Send send;
    if (open_send[port].size() == 0) begin
      report_error($sformatf("port %0d offered a chunk before its send information", port));
      return;
    end
    send = open_send[port][0];

    if (value.error) begin
      if (!value.last || value.length != 0)
        report_error($sformatf("port %0d error chunk without last or with length %0d", port, value.length));
      if (!send.rejected && !send.doomed)
        report_error($sformatf("port %0d send %0d ended with an error it never had", port, send.serial));
      for (int t = 0; t < 64; t++)
        if (outstanding[t] != null && outstanding[t].send == send)
          report_error($sformatf("port %0d send %0d ended with tag %0d outstanding", port, send.serial, t));
      foreach (send.reads[i])
        if (!send.reads[i].delivered)
          clear_owner(send.reads[i]);
      send.finished    = 1'b1;
      send.error_ended = 1'b1;
      void'(open_send[port].pop_front());
      return;
    end

    if (send.rejected || send.chunks >= send.reads.size()) begin
      report_error($sformatf("port %0d data chunk for send %0d beyond its reads", port, send.serial));
      return;
    end
    begin
      Read read = send.reads[send.chunks];
      Chunk entry = new();
      if (!read.done || read.error)
        report_error($sformatf("port %0d chunk offered before its completion", port));
      if (int'(value.ring_word) != read.base || value.first_lane != read.address[2:0]
          || int'(value.length) != read.length || value.last != (send.chunks == send.reads.size() - 1))
        report_error($sformatf("port %0d chunk %h, expected word %0d lane %0d length %0d", port,
                               value, read.base, read.address[2:0], read.length));
      read.delivered = 1'b1;
      send.chunks++;
      entry.read = read;
      reader_queue[port].push_back(entry);
      if (value.last) begin
        if (send.must_fail)
          report_error($sformatf("port %0d send %0d ended normally after an error completion",
                                 port, send.serial));
        send.finished = 1'b1;
        void'(open_send[port].pop_front());
      end
    end
  endtask

  for (genvar p = 0; p < PORTS; p++) begin : segmenter
    initial begin
      send_ready[p]  = 1'b0;
      chunk_ready[p] = 1'b0;
      forever begin
        automatic bit info_taken;
        automatic bit chunk_taken;
        automatic chunk_t value;
        @(negedge clk_core);
        info_taken  = send_valid[p] && send_ready[p];
        chunk_taken = chunk_valid[p] && chunk_ready[p];
        value       = chunk[p];
        if (info_taken)
          take_send_info(p);
        core_tick();
        if (chunk_taken)
          take_chunk(p, value);
        send_ready[p]  <= int'($urandom_range(99)) < send_ready_percent;
        chunk_ready[p] <= int'($urandom_range(99)) < chunk_ready_percent;
      end
    end

    // read each chunk back from the ring, then release it
    initial begin
      ring_read_enable[p]    = 1'b0;
      ring_read_address[p]   = '0;
      chunk_release_pulse[p] = 1'b0;
      forever begin
        Read read;
        core_tick();
        chunk_release_pulse[p] <= 1'b0;
        if (reader_queue[p].size() == 0)
          continue;
        read = reader_queue[p][0].read;
        repeat ($urandom_range(release_delay_max)) core_tick();
        for (int i = 0; i <= read.span; i++) begin
          if (i >= 1)
            for (int lane = 0; lane < 8; lane++) begin
              automatic logic [47:0] address = {read.address[47:3], 3'd0} + 48'(8 * (i - 1) + lane);
              if (address >= read.address && address < read.address + 48'(read.length)
                  && ring_read_data[p][8*lane +: 8] != host_byte(address)) begin
                report_error($sformatf("port %0d ring word %0d lane %0d holds %h, expected %h", p,
                                       (read.base + i - 1) % 1024, lane, ring_read_data[p][8*lane +: 8],
                                       host_byte(address)));
                break;
              end
            end
          ring_read_enable[p]  <= i < read.span;
          ring_read_address[p] <= 10'((read.base + i) % 1024);
          core_tick();
        end
        clear_owner(read);
        void'(reader_queue[p].pop_front());
        chunk_release_pulse[p] <= 1'b1;
      end
    end
  end

  // Timeout monitor

  // Seven ticks of 512 cycles, less the few cycles between a grant and its hand-over.
  localparam longint TIMEOUT_MIN_CYCLES = 6 * 512 - 12;

  always @(negedge clk_core)
    if (read_timeout_pulse) begin
      automatic longint oldest = 0;
      timeout_pulses++;
      last_timeout_cycle = core_cycle;
      for (int t = 0; t < 64; t++)
        if (outstanding[t] != null && core_cycle - outstanding[t].issued_cycle > oldest)
          oldest = core_cycle - outstanding[t].issued_cycle;
      $display("[%0d] read timeout pulse, oldest read issued %0d cycles ago", core_cycle, oldest);
      if (oldest < TIMEOUT_MIN_CYCLES)
        report_error("read timeout pulse with no read outstanding that long");
    end

  // Phase helpers

  int phase_errors;
  string phase_name;

  task automatic begin_phase(string name);
    phase_name   = name;
    phase_errors = errors;
    $display("[%0d] phase: %s", core_cycle, name);
  endtask

  task automatic end_phase();
    if (errors == phase_errors) begin
      passed++;
      $display("[%0d] passed: %s", core_cycle, phase_name);
    end else begin
      failed++;
      $display("[%0d] FAILED: %s (%0d errors)", core_cycle, phase_name, errors - phase_errors);
    end
  endtask

  function automatic bit all_quiet();
    for (int p = 0; p < PORTS; p++)
      if (drive_queue[p].size() != 0 || started[p].size() != 0 || open_send[p].size() != 0
          || reader_queue[p].size() != 0 || outstanding_count[p] != 0 || !fetch_idle[p])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_quiet(int limit);
    int waited = 0;
    while (!all_quiet() && waited < limit) begin
      core_tick();
      waited++;
    end
    if (!all_quiet())
      for (int p = 0; p < PORTS; p++)
        report_error($sformatf({"port %0d not idle after %0d cycles: %0d to drive, %0d waiting, ",
                                "%0d open, %0d outstanding, idle %0d"},
                               p, limit, drive_queue[p].size(), started[p].size(), open_send[p].size(),
                               outstanding_count[p], fetch_idle[p]));
    repeat (4) core_tick();
  endtask

  // Mark every send that a flush or a link loss may abort, the one whose first word is on offer too.
  task automatic doom_port(int port);
    for (int i = 0; i < started[port].size(); i++)
      started[port][i].doomed = 1'b1;
    for (int i = 0; i < open_send[port].size(); i++)
      open_send[port][i].doomed = 1'b1;
    if (drive_queue[port].size() != 0 && (word_position[port] != 0 || desc_valid[port]))
      drive_queue[port][0].doomed = 1'b1;
  endtask

  task automatic set_available_credits(int available);
    credit_returned = accepted_since_up + available - credit_initial;
  endtask

  function automatic Send single_fragment(int port, logic [47:0] address, int length);
    logic [47:0] addresses [$];
    int lengths [$];
    addresses.push_back(address);
    lengths.push_back(length);
    return make_send(port, addresses, lengths, 0, 1'b0);
  endfunction

  task automatic random_traffic(int sends, int max_fragments, int max_length);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < sends; i++)
        queue_send(random_send(p, max_fragments, max_length));
  endtask

  // Test sequence

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("fetch unit test, seed %0d", seed);

    for (int p = 0; p < PORTS; p++) begin
      port_flush[p]        = 1'b0;
      hold_port[p]         = 1'b0;
      hold_next[p]         = 1'b0;
      base_known[p]        = 1'b1;
      predicted_base[p]    = 0;
      outstanding_count[p] = 0;
      for (int w = 0; w < 1024; w++)
        owner[p][w] = -1;
    end
    link_up         = 1'b0;
    link_down_pulse = 1'b0;
    link_epoch      = 1'b0;
    repeat (10) core_tick();
    rst_core    <= 1'b0;
    rst_link_rx <= 1'b0;
    repeat (5) core_tick();
    link_up <= 1'b1;
    repeat (5) core_tick();

    begin_phase("512-byte reads at alignments 0 to 7");
    for (int k = 0; k < 8; k++)
      queue_send(single_fragment(0, 48'h0000_2000_0000 + 48'(4096 * k + k), 512));
    begin
      automatic logic [47:0] addresses [$];
      automatic int lengths [$];
      for (int k = 0; k < 8; k++) begin
        addresses.push_back(48'h0000_3000_0000 + 48'(8192 * k + k));
        lengths.push_back(512);
      end
      queue_send(make_send(1, addresses, lengths, 0, 1'b0));
    end
    wait_quiet(20000);
    end_phase();

    begin_phase("one 65,536-byte fragment at an odd address");
    queue_send(single_fragment(1, 48'h0000_1234_5673, 65536));
    queue_send(single_fragment(2, 48'h7FFF_FFFF_0001, 65536));
    wait_quiet(200000);
    end_phase();

    begin_phase("rejected descriptors");
    for (int p = 0; p < PORTS; p++) begin
      automatic logic [47:0] addresses [$];
      automatic int lengths [$];
      addresses.push_back(48'h0000_0100_0003);
      addresses.push_back(48'h0000_0200_0005);
      lengths.push_back(700);
      lengths.push_back(300);
      queue_send(make_send(p, addresses, lengths, 1, 1'b0));
      queue_send(random_send(p, 4, 900));
      queue_send(make_send(p, addresses, lengths, -1, 1'b0));
      queue_send(make_send(p, addresses, lengths, 0, 1'b1));
      queue_send(random_send(p, 4, 900));
    end
    wait_quiet(50000);
    end_phase();

    begin_phase("random traffic on four ports, completions out of order");
    random_traffic(40, 16, 1500);
    wait_quiet(2000000);
    end_phase();

    begin_phase("sixteen tags a port");
    hold_port[3] = 1'b1;
    begin
      automatic logic [47:0] addresses [$];
      automatic int lengths [$];
      for (int k = 0; k < 16; k++) begin
        addresses.push_back(48'h0000_4000_0000 + 48'(4096 * k));
        lengths.push_back(100);
      end
      queue_send(make_send(3, addresses, lengths, 0, 1'b0));
      queue_send(make_send(3, addresses, lengths, 0, 1'b0));
    end
    repeat (600) core_tick();
    if (outstanding_count[3] != TAGS_PER_PORT)
      report_error($sformatf("port 3 has %0d reads outstanding, expected 16", outstanding_count[3]));
    if (rdreq_valid && rdreq_word[5:4] == 2'd3)
      report_error("port 3 issued a read beyond its tags");
    hold_port[3] = 1'b0;
    for (int t = 0; t < 64; t++)
      if (outstanding[t] != null)
        outstanding[t].hold = 1'b0;
    wait_quiet(100000);
    end_phase();

    begin_phase("read-request credit limit");
    credit_return = 1'b0;
    set_available_credits(5);
    begin
      automatic int accepted_before = accepted_since_up;
      random_traffic(3, 8, 1500);
      repeat (500) core_tick();
      if (accepted_since_up - accepted_before != 5)
        report_error($sformatf("%0d read requests with 5 credits", accepted_since_up - accepted_before));
      if (rdreq_valid)
        report_error("a request was granted beyond the credit limit");
    end
    credit_return = 1'b1;
    credit_returned += 100;
    wait_quiet(400000);
    end_phase();

    begin_phase("round-robin grants, one a cycle");
    rdreq_ready_percent = 100;
    set_available_credits(0);
    for (int p = 0; p < PORTS; p++) begin
      automatic logic [47:0] addresses [$];
      automatic int lengths [$];
      hold_port[p] = 1'b1;
      for (int k = 0; k < 16; k++) begin
        addresses.push_back(48'h0000_5000_0000 + 48'(65536 * p + 1024 * k + k));
        lengths.push_back(64);
      end
      queue_send(make_send(p, addresses, lengths, 0, 1'b0));
    end
    repeat (100) core_tick();
    log_requests = 1'b1;
    credit_returned += 100;
    repeat (200) core_tick();
    log_requests = 1'b0;
    if (logged_port.size() != PORTS * TAGS_PER_PORT)
      report_error($sformatf("%0d requests while every tag was held, expected 64", logged_port.size()));
    for (int i = 1; i < logged_port.size(); i++) begin
      if (logged_port[i] != (logged_port[i-1] + 1) % PORTS)
        report_error($sformatf("request %0d from port %0d after port %0d", i, logged_port[i], logged_port[i-1]));
      if (logged_cycle[i] != logged_cycle[i-1] + 1)
        report_error($sformatf("request %0d came %0d cycles after the previous one", i,
                               logged_cycle[i] - logged_cycle[i-1]));
    end
    for (int p = 0; p < PORTS; p++)
      hold_port[p] = 1'b0;
    for (int t = 0; t < 64; t++)
      if (outstanding[t] != null)
        outstanding[t].hold = 1'b0;
    wait_quiet(100000);
    rdreq_ready_percent = 70;
    end_phase();

    begin_phase("cycle budget with single 64-byte sends");
    begin
      longint start;
      automatic int saved_min = delay_min;
      automatic int saved_max = delay_max;
      delay_min = 30;
      delay_max = 30;
      rdreq_ready_percent = 100;
      send_ready_percent  = 100;
      chunk_ready_percent = 100;
      release_delay_max   = 0;
      start = core_cycle;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 32; i++)
          queue_send(single_fragment(p, {8'h0, 8'(p), 32'($urandom)}, 64));
      wait_quiet(100000);
      $display("[%0d] 128 sends on four ports took %0d cycles, %0d a send a port", core_cycle,
               core_cycle - start, (core_cycle - start) / 32);
      if ((core_cycle - start) / 32 > 120)
        report_error("a port took more than 120 cycles a send");
      delay_min = saved_min;
      delay_max = saved_max;
      rdreq_ready_percent = 70;
      send_ready_percent  = 70;
      chunk_ready_percent = 70;
      release_delay_max   = 20;
    end
    end_phase();

    begin_phase("error completions");
    begin
      automatic int aborted = 0;
      automatic Send sends [$];
      error_percent = 8;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 30; i++) begin
          automatic Send send = random_send(p, 8, 1500);
          sends.push_back(send);
          queue_send(send);
        end
      wait_quiet(1000000);
      error_percent = 0;
      foreach (sends[i])
        aborted += int'(sends[i].error_ended);
      $display("[%0d] %0d of %0d sends ended with an error chunk", core_cycle, aborted, sends.size());
      if (aborted == 0)
        report_error("no send was aborted by an error completion");
    end
    end_phase();

    begin_phase("port flush with reads outstanding");
    begin
      automatic Send flushed [$];
      hold_port[1] = 1'b1;
      rdreq_ready_percent = 100;
      for (int i = 0; i < 6; i++) begin
        automatic Send send = random_send(1, 16, 1500);
        flushed.push_back(send);
        queue_send(send);
      end
      random_traffic(5, 8, 1500);
      repeat (300) core_tick();
      port_flush[1] <= 1'b1;
      flush_cycle[1] = core_cycle;
      doom_port(1);
      repeat (50) core_tick();
      if (outstanding_count[1] == 0)
        report_error("flush test has no read outstanding on port 1");
      if (fetch_idle[1])
        report_error("port 1 idle with reads outstanding");
      hold_port[1] = 1'b0;
      for (int t = 0; t < 64; t++)
        if (outstanding[t] != null)
          outstanding[t].hold = 1'b0;
      begin
        automatic int waited = 0;
        while (!fetch_idle[1] && waited < 100000) begin
          core_tick();
          waited++;
        end
      end
      repeat (2) core_tick();
      if (!fetch_idle[1])
        report_error("port 1 did not drain under flush");
      if (started[1].size() != 0 || open_send[1].size() != 0)
        report_error("port 1 went idle with sends open");
      port_flush[1] <= 1'b0;
      rdreq_ready_percent = 70;
      random_traffic(5, 8, 1500);
      wait_quiet(400000);
    end
    end_phase();

    begin_phase("read timeout and link down");
    begin
      longint waited;
      hold_next[2] = 1'b1;
      random_traffic(6, 8, 1500);
      waited = 0;
      while (timeout_pulses == 0 && waited < 20000) begin
        core_tick();
        waited++;
      end
      if (timeout_pulses != 1 || held_read == null)
        report_error($sformatf("%0d timeout pulses", timeout_pulses));
      else if (last_timeout_cycle - held_read.issued_cycle < 3060
               || last_timeout_cycle - held_read.issued_cycle > 3600)
        report_error($sformatf("timeout %0d cycles after the request", last_timeout_cycle - held_read.issued_cycle));
      else
        $display("[%0d] timeout %0d cycles after the request", core_cycle,
                 last_timeout_cycle - held_read.issued_cycle);

      // take the link down
      link_reset_request = 1'b1;
      link_down_pulse <= 1'b1;
      link_up         <= 1'b0;
      for (int p = 0; p < PORTS; p++)
        doom_port(p);
      core_tick();
      link_down_pulse <= 1'b0;
      rst_link_rx     <= 1'b1;
      for (int t = 0; t < 64; t++)
        if (outstanding[t] != null) begin
          outstanding_count[outstanding[t].port]--;
          outstanding[t] = null;
        end
      done_events.delete();
      credit_due.delete();
      repeat (20) core_tick();
      host_epoch = !host_epoch;
      link_epoch <= host_epoch;
      rst_link_rx <= 1'b0;
      repeat (300) core_tick();
      credit_initial    = 24;
      credit_returned   = 0;
      accepted_since_up = 0;
      // take up the ring positions behind requests that the link dropped
      predicted_base[0] = int'(dut.port[0].engine.ring_tail);
      predicted_base[1] = int'(dut.port[1].engine.ring_tail);
      predicted_base[2] = int'(dut.port[2].engine.ring_tail);
      predicted_base[3] = int'(dut.port[3].engine.ring_tail);
      link_reset_request = 1'b0;
      link_up <= 1'b1;
      random_traffic(6, 8, 1500);
      wait_quiet(400000);
      if (timeout_pulses != 1)
        report_error($sformatf("%0d timeout pulses in the whole run, expected 1", timeout_pulses));
    end
    end_phase();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: simulation time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

