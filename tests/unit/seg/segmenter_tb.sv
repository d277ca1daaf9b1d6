// Segmenter unit testbench
module segmenter_tb;
  import tso_pkg::*;

  // Pick the image's rules from VERSION bits 31:16 (1 shipping, 2 upgrade, 3 and 4 releases 3.0 and 4.0)
  localparam int    RELEASE     = int'(VERSION_VALUE[31:16]);
  localparam bit    UPGRADE     = RELEASE >= 2;
  localparam bit    JUMBO       = RELEASE >= 3;
  localparam int    FRAME_LIMIT = JUMBO ? 9018 : 2044;
  localparam string IMAGE       = RELEASE >= 4 ? "release 4.0" : JUMBO ? "release 3.0"
                                : UPGRADE ? "upgrade image" : "shipping image";

  class SendPlan;
    int           id;
    int           header_length;
    int           mss;
    bit           outer;
    bit           context_error;
    int           lanes[$];
    int           lengths[$];
    int           error_at;
    int           flush_at;
    bit           link_down;
    int           pattern;
    int           total;
    byte unsigned payload[$];
    int           frames_seen;
    int           segments_seen;
    bit           exposed;
    bit           aborting;
    bit           started;
    bit           finished;
    int           cut_mode;
    int           boundary_offset;
    bit           abort_at_boundary;
    int           boundary_cycle;
    int           result_code;
    int           result_segments;

    function new(int send_id);
      id       = send_id;
      error_at = -1;
      flush_at = -1;
    endfunction

    function bit rejected();
      return context_error || total == 0 || mss == 0 || header_length + mss > FRAME_LIMIT || (outer && mss <= 50);
    endfunction

    // An encapsulated frame carries the 50 outer bytes ahead of its header and
    // MSS - 50 payload bytes.
    function int frame_header();
      return outer ? header_length + 50 : header_length;
    endfunction

    function int cut();
      return outer ? mss - 50 : mss;
    endfunction

    function string name();
      if (outer) return $sformatf("encapsulated send %0d", id);
      return $sformatf("send %0d", id);
    endfunction

    function int segment_length(int index);
      int rest = total - index * cut();
      return rest < cut() ? rest : cut();
    endfunction

    function int full_segments();
      return (total + cut() - 1) / cut();
    endfunction

    // A release 3.0 segment takes one 4 KB slot for a frame of up to 4,092
    // bytes, two up to 8,188 and three beyond, sized by its own frame, so the
    // short last segment of a jumbo send can take fewer slots than the others.
    function int span_of(int frame);
      if (!JUMBO) return 1;
      if (frame <= 4092) return 1;
      if (frame <= 8188) return 2;
      return 3;
    endfunction

    function int span(int index);
      return span_of(frame_header() + segment_length(index));
    endfunction

    function int largest_span();
      return span_of(frame_header() + cut());
    endfunction
  endclass

  // clock, reset and knobs
  logic clk_core = 1'b0;
  logic rst_core = 1'b1;
  always #5 clk_core = ~clk_core;

  int unsigned random_state = 32'h1234_5678;
  int          tx_ready_percent      = 80;
  int          segment_ready_percent = 80;
  int          result_ready_percent  = 80;
  int          context_ready_percent = 80;
  int          context_delay_limit   = 6;
  int          chunk_gap_limit       = 3;
  int          header_gap_limit      = 2;
  int          corrupt_send          = -1;

  // Hold tx_ready low in one frame once 40 of its bytes are taken
  int          stall_id              = -1;
  int          stall_index           = -1;
  bit          copy_stalled;
  int          drops_seen;
  int          frame_pulses;

  // Frame in the MAC sink, and the cycles of the last cut and the last word
  logic [7:0]  frame[$];
  int          drop_cycle;
  int          drop_bytes;
  bit          drop_with_word;
  bit          drop_at_last;
  int          last_word_cycle;

  int passed = 0;
  int failed = 0;

  // device
  logic         send_valid = 1'b0;
  logic         send_ready;
  send_info_t   send_info = '0;
  logic         chunk_valid = 1'b0;
  logic         chunk_ready;
  chunk_t       chunk = '0;
  logic         ring_read_enable;
  logic [9:0]   ring_read_address;
  logic [63:0]  ring_read_data;
  logic         chunk_release_pulse;
  logic         context_request_valid;
  logic         context_request_ready = 1'b0;
  send_info_t   context_request;
  logic         context_valid = 1'b0;
  logic         context_ready;
  context_t     context_info = '0;
  logic         segment_valid;
  logic         segment_ready = 1'b0;
  segment_t     segment;
  logic         header_write_enable = 1'b0;
  logic [1:0]   header_write_slot = '0;
  logic [8:0]   header_write_address = '0;
  logic [31:0]  header_write_data = '0;
  logic [3:0]   header_write_mask = '0;
  logic         header_done_valid = 1'b0;
  logic [1:0]   header_done_slot = '0;
  logic         tx_valid;
  logic         tx_ready = 1'b0;
  logic [31:0]  tx_data;
  logic         tx_last;
  logic [1:0]   tx_last_bytes;
  logic         tx_drop;
  logic         transmit_enable = 1'b1;
  logic         result_valid;
  logic         result_ready = 1'b0;
  send_result_t result;
  logic         frame_sent_pulse;
  logic [13:0]  frame_bytes;
  logic         port_flush = 1'b0;
  logic         link_down_pulse = 1'b0;
  logic         segmenter_idle;

  segmenter dut (.*);

  // shared test state
  SendPlan      pending_plans[$];
  SendPlan      plan_by_id[int];
  SendPlan      context_send;
  logic [7:0]   ring_bytes [8192];
  int           ring_used;
  int           ring_next;
  int           outstanding_start[$];
  int           outstanding_length[$];
  int           outstanding_words[$];
  int           header_jobs_slot[$];
  int           header_jobs_id[$];
  int           header_jobs_index[$];
  int           frame_lengths[$];
  int           next_send_id = 1;
  int           cycle_count;
  int           results_seen;
  int           progress_cycle;

  // Line-buffer slots held by closed segments until their copy ends
  bit           slot_held [4];
  int           slot_holder_id [4];
  int           slot_holder_index [4];
  int           next_slot = -1;
  int           span_segments [4];
  int           narrowed_segments = 0;
  int           wrapped_segments [4];
  int           largest_frame;
  int           frames_total;

  //--------------------------------------------------------------------------
  // Helpers

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 25)
        $display("FAIL at cycle %0d: %s", cycle_count, what);
    end
  endtask

  // Set the outer bit by position, because the shipping image's context has no such field.
  function automatic context_t make_context(int header_length, int mss, bit outer, bit error);
    if (UPGRADE) return context_t'({8'(header_length), 14'(mss), outer, error});
    return context_t'({8'(header_length), 14'(mss), error});
  endfunction

  function automatic logic [7:0] header_byte(int id, int index, int position);
    case (position)
      0:       return 8'(id);
      1:       return 8'(id >> 8);
      2:       return 8'(index);
      3:       return 8'(index >> 8);
      default: return 8'(id * 7 + index * 13 + position * 29 + (position >> 3));
    endcase
  endfunction

  // Sum the payload in pairs, first byte high, with end-around carry.
  function automatic logic [15:0] reference_sum(SendPlan plan, int first, int length);
    int unsigned sum = 0;
    for (int i = 0; i < length; i += 2) begin
      int unsigned high = plan.payload[first + i];
      int unsigned low  = i + 1 < length ? int'(plan.payload[first + i + 1]) : 0;
      sum += (high << 8) | low;
    end
    while (sum >> 16 != 0)
      sum = (sum & 32'hFFFF) + (sum >> 16);
    return 16'(sum);
  endfunction

  //--------------------------------------------------------------------------
  // Fetch model

  always @(posedge clk_core) begin
    cycle_count <= cycle_count + 1;
    if (ring_read_enable) begin
      for (int lane = 0; lane < 8; lane++)
        ring_read_data[8*lane +: 8] <= ring_bytes[ring_read_address * 8 + lane];
    end else begin
      ring_read_data <= {next_random(), next_random()};
    end
  end

  // Poison every released byte, so a read after its release shows in a frame.
  initial begin
    forever begin
      @(negedge clk_core);
      if (chunk_release_pulse) begin
        check(outstanding_start.size() != 0, "release pulse without an outstanding chunk");
        if (outstanding_start.size() != 0) begin
          automatic int start  = outstanding_start.pop_front();
          automatic int length = outstanding_length.pop_front();
          for (int i = 0; i < length; i++)
            ring_bytes[(start + i) % 8192] = 8'(next_random());
          ring_used -= outstanding_words.pop_front();
        end
      end
    end
  end

  task automatic present_chunk(chunk_t value);
    repeat (random_range(0, chunk_gap_limit)) @(negedge clk_core);
    chunk_valid = 1'b1;
    chunk       = value;
    while (!chunk_ready) @(negedge clk_core);
    @(negedge clk_core);
    chunk_valid = 1'b0;
  endtask

  // Forget the expected slot after an abort, which discards the open slots
  function automatic void forget_slots();
    next_slot = -1;
    foreach (slot_held[k]) slot_held[k] = 1'b0;
  endfunction

  task automatic raise_flush(SendPlan plan);
    forget_slots();
    foreach (plan_by_id[id])
      if (plan_by_id[id].started && !plan_by_id[id].finished) begin
        plan_by_id[id].exposed  = 1'b1;
        plan_by_id[id].aborting = 1'b1;
      end
    if (plan.link_down) begin
      link_down_pulse = 1'b1;
      @(negedge clk_core);
      link_down_pulse = 1'b0;
    end else begin
      port_flush = 1'b1;
    end
  endtask

  // Abort a send while its copy to the MAC waits on tx_ready low
  // Transmit enable is cleared before the abort, after it, or not at all.
  localparam int CUT_NONE = 0, CUT_CLEAR_BEFORE = 1, CUT_CLEAR_AFTER = 2, CUT_ENABLED = 3, CUT_LAST_WORD = 4;

  task automatic abort_stalled_copy(SendPlan plan);
    int waited = 0;
    int drops_before = drops_seen;
    while (!copy_stalled && waited < 5000) begin
      @(negedge clk_core);
      waited++;
    end
    check(copy_stalled, $sformatf("%s: copy of segment %0d waits on tx_ready low before the abort",
                                  plan.name(), stall_index));
    repeat (random_range(1, 20)) @(negedge clk_core);
    if (plan.cut_mode == CUT_CLEAR_BEFORE) begin
      transmit_enable = 1'b0;
      repeat (random_range(1, 20)) @(negedge clk_core);
      check(drops_seen == drops_before,
            $sformatf("%s: tx_drop with transmit enable clear before the abort", plan.name()));
    end
    raise_flush(plan);
    if (plan.cut_mode != CUT_CLEAR_BEFORE) begin
      repeat (random_range(1, 40)) @(negedge clk_core);
      check(drops_seen == drops_before,
            $sformatf("%s: tx_drop after the abort with transmit enable set", plan.name()));
    end
    if (plan.cut_mode == CUT_CLEAR_AFTER)
      transmit_enable = 1'b0;
    if (plan.cut_mode == CUT_ENABLED) begin
      repeat (200) @(negedge clk_core);
      check(drops_seen == drops_before,
            $sformatf("%s: tx_drop for a stalled copy with transmit enable set", plan.name()));
      stall_id = -1;
    end
  endtask

  // Meet the last word of a streaming copy with the cut, one cycle before it, in its cycle or one after
  // The copy is held on tx_ready low until the header generator is quiet, because header writes hold
  // copy reads. Released with tx_ready high, it then takes one word a cycle, so the cycle of its last
  // word is known. Either the abort comes first and the bit is cleared at the boundary, or the bit is
  // cleared first and the abort comes at the boundary, a cycle ahead since the flag is registered.
  task automatic cut_near_last_word(SendPlan plan);
    int frame_words  = (plan.frame_header() + plan.segment_length(stall_index) + 3) / 4;
    int lead         = plan.abort_at_boundary ? 1 - plan.boundary_offset : -plan.boundary_offset;
    int drops_before = drops_seen;
    int waited       = 0;
    int quiet        = 0;
    bit found        = 1'b0;

    // Hold the copy until the header generator is quiet
    while (!copy_stalled && waited < 5000) begin
      @(negedge clk_core);
      waited++;
    end
    check(copy_stalled, $sformatf("%s: copy of segment %0d held on tx_ready low", plan.name(), stall_index));
    for (waited = 0; waited < 3000 && quiet < 40; waited++) begin
      @(negedge clk_core);
      if (header_write_enable || header_done_valid || segment_valid || header_jobs_slot.size() != 0)
        quiet = 0;
      else
        quiet++;
    end
    check(quiet >= 40, $sformatf("%s: header generator quiet before the copy streams", plan.name()));

    // Abort or clear the bit while the copy is held
    if (plan.abort_at_boundary)
      transmit_enable = 1'b0;
    else
      raise_flush(plan);
    repeat (random_range(1, 10)) @(negedge clk_core);
    check(drops_seen == drops_before && copy_stalled,
          $sformatf("%s: held copy cut before the boundary", plan.name()));

    // Stream the rest and act at the negative edge ahead of the chosen cycle
    tx_ready_percent = 100;
    stall_id         = -1;
    for (waited = 0; waited < 200 && !found; waited++) begin
      @(negedge clk_core);
      found = tx_valid && frame.size() >= 4 && int'({frame[1], frame[0]}) == plan.id &&
              int'({frame[3], frame[2]}) == stall_index &&
              frame_words - 1 - frame.size() / 4 == (lead < 0 ? 0 : lead);
    end
    check(found, $sformatf("%s: streaming copy reaches word %0d of %0d", plan.name(),
                           frame_words - 1 - (lead < 0 ? 0 : lead), frame_words));
    if (lead < 0) @(negedge clk_core);
    plan.boundary_cycle = cycle_count;
    if (plan.abort_at_boundary)
      raise_flush(plan);
    else
      transmit_enable = 1'b0;
  endtask

  task automatic send_one(SendPlan plan);
    send_info_t info = '0;
    chunk_t     value;
    bit         ended = 1'b0;

    info.send_id      = 16'(plan.id);
    info.flow         = 12'(plan.id);
    info.total_length = 17'(plan.total);
    repeat (random_range(0, chunk_gap_limit)) @(negedge clk_core);
    if (plan.flush_at == 0 && !plan.link_down && chance(50))
      raise_flush(plan);
    send_valid = 1'b1;
    send_info  = info;
    while (!send_ready) @(negedge clk_core);
    @(negedge clk_core);
    send_valid   = 1'b0;
    plan.started = 1'b1;

    for (int i = 0; i < plan.lengths.size() && !ended; i++) begin
      int lane   = plan.lanes[i];
      int length = plan.lengths[i];
      int words  = (lane + length + 7) / 8;
      int start;

      bit flush_late = i < plan.lengths.size() - 1;

      if (i == plan.flush_at && !flush_late) begin
        repeat (random_range(0, 10)) @(negedge clk_core);
        raise_flush(plan);
        ended = 1'b1;
      end else if (i == plan.error_at) begin
        forget_slots();
        plan.aborting = 1'b1;
        ended = 1'b1;
      end else begin
        while (ring_used + words > 1024) @(negedge clk_core);
        start = ring_next * 8 + lane;
        for (int b = 0; b < length; b++) begin
          byte unsigned data = plan.pattern == 1 ? 8'hFF : plan.pattern == 2 ? 8'h00 : 8'(next_random());
          ring_bytes[(start + b) % 8192] = data;
          plan.payload.push_back(data);
        end
        if (plan.id == corrupt_send && i == 0)
          ring_bytes[start % 8192] = ~ring_bytes[start % 8192];
        outstanding_start.push_back(start);
        outstanding_length.push_back(length);
        outstanding_words.push_back(words);
        ring_used += words;
        ring_next = (ring_next + words) % 1024;

        value            = '0;
        value.ring_word  = 10'(start / 8);
        value.first_lane = 3'(lane);
        value.length     = 10'(length);
        value.last       = i == plan.lengths.size() - 1;
        present_chunk(value);

        // Flush at any cycle after a chunk that does not end the send.
        if (i == plan.flush_at && plan.cut_mode == CUT_LAST_WORD) begin
          cut_near_last_word(plan);
          ended = 1'b1;
        end else if (i == plan.flush_at && plan.cut_mode != CUT_NONE) begin
          abort_stalled_copy(plan);
          ended = 1'b1;
        end else if (i == plan.flush_at) begin
          repeat (random_range(0, 150)) @(negedge clk_core);
          raise_flush(plan);
          ended = 1'b1;
        end
      end
    end

    // End an empty, failed or flushed send with an error chunk, which is not released.
    if (ended || plan.lengths.size() == 0) begin
      value       = '0;
      value.last  = 1'b1;
      value.error = 1'b1;
      present_chunk(value);
    end

    if (port_flush) begin
      repeat (random_range(1, 20)) @(negedge clk_core);
      while (!segmenter_idle) @(negedge clk_core);
      port_flush = 1'b0;
      @(negedge clk_core);
    end
  endtask

  initial begin
    forever begin
      @(negedge clk_core);
      if (!rst_core && pending_plans.size() != 0)
        send_one(pending_plans.pop_front());
    end
  end

  //--------------------------------------------------------------------------
  // Header generator model

  // Drop held work on an abort, like the header generator. The model looks
  // 1 ns after the falling edge, where the fetch model's abort is visible.
  function automatic bit abort_now();
    return port_flush || link_down_pulse;
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      #1;
      context_request_ready = chance(context_ready_percent);
      if (context_request_valid && context_request_ready) begin
        automatic SendPlan plan = plan_by_id.exists(int'(context_request.send_id)) ?
                                  plan_by_id[int'(context_request.send_id)] : null;
        automatic bit dropped = abort_now();
        check(plan != null, "context request for an unknown send");
        @(negedge clk_core);
        #1;
        context_request_ready = 1'b0;
        if (plan != null && !dropped) begin
          check(plan.total != 0, "context request for an empty send");
          context_send = plan;
          repeat (random_range(0, context_delay_limit)) begin
            dropped |= abort_now();
            @(negedge clk_core);
            #1;
          end
          if (!dropped && !abort_now()) begin
            context_valid = 1'b1;
            context_info  = make_context(plan.header_length, plan.mss, plan.outer, plan.context_error);
            while (!context_ready) begin
              @(negedge clk_core);
              #1;
            end
            @(negedge clk_core);
            #1;
            context_valid = 1'b0;
          end
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk_core);
      #1;
      segment_ready = chance(segment_ready_percent);
      if (abort_now()) begin
        header_jobs_slot.delete();
        header_jobs_id.delete();
        header_jobs_index.delete();
      end
      if (segment_valid && segment_ready) begin
        automatic SendPlan plan  = context_send;
        automatic int      index = 0;
        check(!plan.rejected(), $sformatf("segment of rejected %s", plan.name()));
        if (!plan.rejected()) begin
          automatic int length;
          index  = int'(segment.offset) / plan.cut();
          length = plan.segment_length(index);
          check(int'(segment.offset) == index * plan.cut() && index == plan.segments_seen,
                $sformatf("%s segment offset %0d, expected segment %0d",
                          plan.name(), segment.offset, plan.segments_seen));
          check(int'(segment.payload_length) == length,
                $sformatf("%s segment %0d length %0d, expected %0d",
                          plan.name(), index, segment.payload_length, length));
          check(segment.first == (index == 0) &&
                segment.last == (index * plan.cut() + length == plan.total),
                $sformatf("%s segment %0d flags first %0b last %0b",
                          plan.name(), index, segment.first, segment.last));
          check(index * plan.cut() + length <= plan.payload.size(),
                $sformatf("%s segment %0d beyond the delivered bytes", plan.name(), index));
          if (index * plan.cut() + length <= plan.payload.size())
            check(segment.payload_sum == reference_sum(plan, index * plan.cut(), length),
                  $sformatf("%s segment %0d payload sum %04h, expected %04h", plan.name(), index,
                            segment.payload_sum, reference_sum(plan, index * plan.cut(), length)));
        end
        if (!plan.rejected() && !abort_now()) check_slots(plan, index);
        plan.segments_seen++;
        if (!abort_now()) begin
          header_jobs_slot.push_back(int'(segment.slot));
          header_jobs_id.push_back(plan.id);
          header_jobs_index.push_back(index);
        end
      end
    end
  end

  // Each segment starts where the one before it ended, takes its own span
  // of consecutive slots modulo 4, and finds none of them held by a segment
  // still waiting for its copy.
  task automatic check_slots(SendPlan plan, int index);
    int first = int'(segment.slot);
    int span  = plan.span(index);
    span_segments[span]++;
    if (first + span > 4) wrapped_segments[span]++;
    if (span < plan.largest_span()) narrowed_segments++;

    // A segment of an aborted send may be discarded before its copy
    if (plan.aborting) begin
      next_slot = -1;
      return;
    end
    if (next_slot >= 0)
      check(first == next_slot, $sformatf("%s segment %0d in slot %0d, expected slot %0d",
                                          plan.name(), index, first, next_slot));
    for (int k = 0; k < span; k++) begin
      int slot = (first + k) % 4;
      check(!slot_held[slot], $sformatf("%s segment %0d takes slot %0d, held by send %0d segment %0d",
                                        plan.name(), index, slot, slot_holder_id[slot], slot_holder_index[slot]));
      slot_held[slot]         = 1'b1;
      slot_holder_id[slot]    = plan.id;
      slot_holder_index[slot] = index;
    end
    next_slot = (first + span) % 4;
  endtask

  // Write the header words, the last one partly, then report the slot.
  task automatic write_header(int slot, int id, int index);
    SendPlan plan    = plan_by_id[id];
    bit      dropped = 1'b0;
    repeat (random_range(0, header_gap_limit)) begin
      dropped |= abort_now();
      @(negedge clk_core);
      #1;
    end
    for (int word = 0; word < (plan.frame_header() + 3) / 4 && !dropped; word++) begin
      logic [31:0] data = '0;
      logic [3:0]  mask = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (word * 4 + lane < plan.frame_header()) begin
          data[8*lane +: 8] = header_byte(id, index, word * 4 + lane);
          mask[lane]        = 1'b1;
        end
      end
      dropped |= abort_now();
      header_write_enable  = !dropped;
      header_write_slot    = 2'(slot);
      header_write_address = 9'(word);
      header_write_data    = data;
      header_write_mask    = mask;
      @(negedge clk_core);
      #1;
      header_write_enable = 1'b0;
      repeat (random_range(0, header_gap_limit)) begin
        dropped |= abort_now();
        @(negedge clk_core);
        #1;
      end
    end
    dropped |= abort_now();
    if (!dropped) begin
      header_done_valid = 1'b1;
      header_done_slot  = 2'(slot);
      @(negedge clk_core);
      #1;
      header_done_valid = 1'b0;
    end
  endtask

  initial begin
    forever begin
      @(negedge clk_core);
      #1;
      if (header_jobs_slot.size() != 0 && !abort_now()) begin
        automatic int slot  = header_jobs_slot.pop_front();
        automatic int id    = header_jobs_id.pop_front();
        automatic int index = header_jobs_index.pop_front();
        write_header(slot, id, index);
      end
    end
  end

  //--------------------------------------------------------------------------
  // MAC sink

  // Take each word and tx_drop at the rising edge like the MAC
  // Transmit enable can change after a falling edge, and a cut wins over the word of its cycle, the last
  // word included, so a frame is complete only when its last word is taken without tx_drop.
  always @(posedge clk_core) begin
    if (tx_drop) begin
      drops_seen++;
      drop_cycle     = cycle_count;
      drop_bytes     = frame.size();
      drop_with_word = tx_valid && tx_ready;
      drop_at_last   = tx_valid && tx_ready && tx_last;
      check(!transmit_enable, "tx_drop with transmit enable set");
      frame.delete();
    end else if (tx_valid && tx_ready) begin
      automatic int count = tx_last ? int'(tx_last_bytes) + 1 : 4;
      for (int lane = 0; lane < count; lane++)
        frame.push_back(tx_data[8*lane +: 8]);
      if (tx_last) begin
        automatic int      id    = int'({frame[1], frame[0]});
        automatic int      index = int'({frame[3], frame[2]});
        automatic SendPlan plan  = plan_by_id.exists(id) ? plan_by_id[id] : null;
        last_word_cycle = cycle_count;
        frame_lengths.push_back(frame.size());
        if (frame.size() > largest_frame) largest_frame = frame.size();
        frames_total++;
        foreach (slot_held[k])
          if (slot_held[k] && slot_holder_id[k] == id && slot_holder_index[k] == index) slot_held[k] = 1'b0;
        check(plan != null, $sformatf("frame with unknown send id %0d", id));
        if (plan != null) begin
          automatic int length   = plan.segment_length(index);
          automatic int first    = index * plan.cut();
          automatic int header   = plan.frame_header();
          automatic bit matching = 1'b1;
          check(!plan.finished && index == plan.frames_seen,
                $sformatf("%s frame %0d out of order", plan.name(), index));
          check(frame.size() == header + length && first + length <= plan.payload.size(),
                $sformatf("%s frame %0d has %0d bytes, expected %0d",
                          plan.name(), index, frame.size(), header + length));
          if (frame.size() == header + length && first + length <= plan.payload.size()) begin
            for (int i = 0; i < header; i++)
              if (frame[i] != header_byte(id, index, i)) matching = 1'b0;
            for (int i = 0; i < length; i++)
              if (frame[header + i] != plan.payload[first + i]) matching = 1'b0;
            check(matching, $sformatf("%s frame %0d bytes differ", plan.name(), index));
          end
          plan.frames_seen++;
        end
        progress_cycle = cycle_count;
        frame.delete();
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk_core);
      copy_stalled = frame.size() >= 40 && int'({frame[1], frame[0]}) == stall_id &&
                     int'({frame[3], frame[2]}) == stall_index;
      tx_ready = !copy_stalled && chance(tx_ready_percent);
    end
  end

  initial begin
    forever begin
      @(negedge clk_core);
      if (frame_sent_pulse) begin
        frame_pulses++;
        check(frame_lengths.size() != 0 && int'(frame_bytes) == frame_lengths[0],
              "frame counter pulse does not match the frame");
        if (frame_lengths.size() != 0)
          void'(frame_lengths.pop_front());
      end
    end
  end

  //--------------------------------------------------------------------------
  // Result monitor

  initial begin
    forever begin
      @(negedge clk_core);
      result_ready = chance(result_ready_percent);
      if (result_valid && result_ready) begin
        automatic int      id   = int'(result.send_id);
        automatic SendPlan plan = plan_by_id.exists(id) ? plan_by_id[id] : null;
        check(plan != null && plan.started && !plan.finished,
              $sformatf("result for unexpected send %0d", id));
        if (plan != null) begin
          if (plan.rejected()) begin
            check((result.result == STATUS_REJECTED ||
                   (plan.exposed && result.result == STATUS_ABORTED)) &&
                  result.segments == 0 && plan.frames_seen == 0,
                  $sformatf("%s result %0d with %0d segments, expected rejected",
                            plan.name(), result.result, result.segments));
          end else if (plan.error_at >= 0 || plan.flush_at >= 0) begin
            check(result.result == STATUS_ABORTED && int'(result.segments) == plan.frames_seen &&
                  plan.frames_seen <= plan.payload.size() / plan.cut(),
                  $sformatf("%s result %0d with %0d segments, %0d frames seen",
                            plan.name(), result.result, result.segments, plan.frames_seen));
          end else if (result.result == STATUS_DONE) begin
            check(int'(result.segments) == plan.full_segments() &&
                  plan.frames_seen == plan.full_segments(),
                  $sformatf("%s done with %0d segments, %0d frames, expected %0d",
                            plan.name(), result.segments, plan.frames_seen, plan.full_segments()));
          end else begin
            check(plan.exposed && result.result == STATUS_ABORTED &&
                  int'(result.segments) == plan.frames_seen,
                  $sformatf("%s result %0d with %0d segments, expected done",
                            plan.name(), result.result, result.segments));
          end
          plan.result_code     = int'(result.result);
          plan.result_segments = int'(result.segments);
          plan.finished        = 1'b1;
          progress_cycle       = cycle_count;
          results_seen++;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Scenarios

  function automatic SendPlan new_plan(int header_length, int mss);
    SendPlan plan = new(next_send_id);
    next_send_id = next_send_id % 65535 + 1;
    plan.header_length = header_length;
    plan.mss           = mss;
    return plan;
  endfunction

  function automatic void add_chunk(SendPlan plan, int lane, int length);
    plan.lanes.push_back(lane);
    plan.lengths.push_back(length);
    plan.total += length;
  endfunction

  // Cover the span limits of release 3.0 and every length between
  function automatic int random_jumbo_mss(int header_length);
    case (random_range(0, 5))
      0:       return 4092 - header_length;
      1:       return 4093 - header_length;
      2:       return 8188 - header_length;
      3:       return 8189 - header_length;
      4:       return FRAME_LIMIT - header_length;
      default: return random_range(2045, FRAME_LIMIT) - header_length;
    endcase
  endfunction

  function automatic int random_mss(int header_length);
    if (JUMBO && chance(15)) return random_jumbo_mss(header_length);
    case (random_range(0, 9))
      0:       return 1;
      1:       return random_range(2, 7);
      2:       return 64;
      3:       return random_range(8, 120);
      4:       return 536;
      5:       return 1460;
      6:       return 2044 - header_length;
      7:       return random_range(121, 1000);
      default: return random_range(1, 600);
    endcase
  endfunction

  function automatic int random_length();
    case (random_range(0, 3))
      0:       return random_range(1, 16);
      1:       return 512;
      default: return random_range(1, 512);
    endcase
  endfunction

  function automatic SendPlan random_plan(int chunk_limit);
    int      header_length = random_range(54, 120);
    SendPlan plan          = new_plan(header_length, random_mss(header_length));
    int      chunks        = plan.mss < 8 ? 2 : random_range(1, chunk_limit);
    repeat (chunks)
      add_chunk(plan, random_range(0, 7), plan.mss < 8 ? random_range(1, 40) : random_length());
    return plan;
  endfunction

  // Cover inner MSS 1 to 7, every output lane and the longest inner header
  function automatic int random_outer_mss(int header_length);
    if (JUMBO && chance(15)) return random_jumbo_mss(header_length);
    case (random_range(0, 9))
      0:       return 51;
      1:       return random_range(52, 57);
      2:       return 114;
      3:       return random_range(58, 170);
      4:       return 586;
      5:       return 1460;
      6:       return 2044 - header_length;
      7:       return random_range(171, 1050);
      default: return random_range(51, 650);
    endcase
  endfunction

  function automatic SendPlan random_outer_plan(int chunk_limit);
    int      header_length = chance(10) ? 188 : random_range(54, 134);
    SendPlan plan          = new_plan(header_length, random_outer_mss(header_length));
    int      chunks;
    plan.outer = 1'b1;
    chunks = plan.cut() < 8 ? 2 : random_range(1, chunk_limit);
    repeat (chunks)
      add_chunk(plan, random_range(0, 7), plan.cut() < 8 ? random_range(1, 40) : random_length());
    return plan;
  endfunction

  // Stop the run when neither a frame nor a result has arrived for a long time,
  // or when a send has more frames than payload bytes, as empty segments would give.
  task automatic wait_result(SendPlan plan);
    while (!plan.finished) begin
      @(negedge clk_core);
      if (cycle_count - progress_cycle > 20_000 || plan.frames_seen > plan.total) begin
        string what = plan.frames_seen > plan.total ?
                      $sformatf("%s has %0d frames for %0d payload bytes", plan.name(), plan.frames_seen, plan.total) :
                      $sformatf("%s is stuck", plan.name());
        check(1'b0, what);
        if (failed > 25) $display("FAIL at cycle %0d: %s", cycle_count, what);
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "segmenter testbench stopped");
      end
    end
  endtask

  task automatic run_plans(string name, SendPlan plans[$]);
    int start_cycle  = cycle_count;
    int frames       = 0;
    int start_failed = failed;
    foreach (plans[i]) begin
      plan_by_id[plans[i].id] = plans[i];
      pending_plans.push_back(plans[i]);
    end
    progress_cycle = cycle_count;
    foreach (plans[i]) begin
      wait_result(plans[i]);
      frames += plans[i].frames_seen;
    end
    foreach (plans[i])
      plan_by_id.delete(plans[i].id);
    $display("%-40s %5d sends %6d frames %8d cycles %0d failures", name, plans.size(), frames,
             cycle_count - start_cycle, failed - start_failed);
  endtask

  task automatic scenario_lanes();
    SendPlan plans[$];
    int      lengths[] = '{1, 2, 3, 4, 5, 7, 8, 9, 61, 64, 511, 512};
    for (int header_length = 54; header_length <= 57; header_length++)
      for (int lane = 0; lane < 8; lane++)
        foreach (lengths[i]) begin
          SendPlan plan = new_plan(header_length, 1460);
          add_chunk(plan, lane, lengths[i]);
          plans.push_back(plan);
        end
    run_plans("single chunk, every ring and output lane", plans);
  endtask

  task automatic scenario_carry();
    SendPlan plans[$];
    for (int header_length = 54; header_length <= 57; header_length++)
      for (int first_lane = 0; first_lane < 8; first_lane++)
        for (int second_lane = 0; second_lane < 8; second_lane++)
          for (int carry = 1; carry <= 3; carry++) begin
            SendPlan plan = new_plan(header_length, 1460);
            add_chunk(plan, first_lane, 4 * random_range(0, 3) + carry);
            add_chunk(plan, second_lane, random_range(1, 24));
            add_chunk(plan, random_range(0, 7), random_range(1, 9));
            plans.push_back(plan);
          end
    run_plans("residual bytes carried across chunks", plans);
  endtask

  task automatic scenario_cuts(int count);
    SendPlan plans[$];
    repeat (count) plans.push_back(random_plan(16));
    run_plans("MSS cuts inside and across chunks", plans);
  endtask

  task automatic scenario_long();
    SendPlan plans[$];
    int      sizes[] = '{1460, 1990, 1, 100};
    foreach (sizes[i]) begin
      SendPlan plan = new_plan(54, sizes[i]);
      for (int c = 0; c < 16; c++) add_chunk(plan, random_range(0, 7), 512);
      plans.push_back(plan);
    end
    run_plans("sixteen 512-byte chunks", plans);
  endtask

  task automatic wait_finished(SendPlan plan, int limit);
    for (int waited = 0; waited < limit && !plan.finished; waited++) @(negedge clk_core);
  endtask

  // Cut the copy of an aborted send while transmit is disabled, and no other copy
  task automatic scenario_cut_copy();
    int    modes[] = '{CUT_CLEAR_BEFORE, CUT_CLEAR_AFTER, CUT_ENABLED};
    string mode_names[] = '{"", "transmit enable cleared before the abort", "transmit enable cleared after the abort",
                            "transmit enable set"};
    int    start_cycle  = cycle_count;
    int    start_failed = failed;
    int    cuts         = 0;
    segment_ready_percent = 80;
    tx_ready_percent      = 50;
    foreach (modes[m])
      for (int link = 0; link < 2; link++)
        repeat (3) begin
          SendPlan plan = new_plan(54, 100);
          SendPlan after;
          int      drops_before = drops_seen;
          string   what;
          repeat (4) add_chunk(plan, random_range(0, 7), 200);
          plan.flush_at  = 2;
          plan.link_down = link;
          plan.cut_mode  = modes[m];
          what = $sformatf("%s, port flush, %s", plan.name(), mode_names[modes[m]]);
          if (link) what = $sformatf("%s, link down, %s", plan.name(), mode_names[modes[m]]);
          stall_id    = plan.id;
          stall_index = 2;
          plan_by_id[plan.id] = plan;
          pending_plans.push_back(plan);
          progress_cycle = cycle_count;

          // The abort ends without waiting for the bit
          wait_finished(plan, 6000);
          check(plan.finished, $sformatf("%s: no status while the copy waits", what));
          for (int waited = 0; waited < 2000 && (port_flush || !segmenter_idle); waited++) @(negedge clk_core);
          check(!port_flush && segmenter_idle, $sformatf("%s: port not idle while the copy waits", what));
          if (modes[m] == CUT_ENABLED) begin
            check(drops_seen == drops_before && plan.frames_seen == 3,
                  $sformatf("%s: %0d tx_drop pulses and %0d frames, expected none and 3",
                            what, drops_seen - drops_before, plan.frames_seen));
          end else begin
            check(drops_seen - drops_before == 1 && plan.frames_seen == 2,
                  $sformatf("%s: %0d tx_drop pulses and %0d frames, expected 1 and 2",
                            what, drops_seen - drops_before, plan.frames_seen));
            cuts += drops_seen - drops_before;
          end
          repeat (50) begin
            @(negedge clk_core);
            check(!tx_valid, $sformatf("%s: copy goes on after the abort ended", what));
          end
          stall_id = -1;
          if (!plan.finished) begin
            transmit_enable = 1'b1;
            wait_finished(plan, 6000);
          end
          plan_by_id.delete(plan.id);

          // Copy the next send with the bit still clear
          drops_before = drops_seen;
          after = new_plan(54, 100);
          repeat (2) add_chunk(after, random_range(0, 7), 150);
          plan_by_id[after.id] = after;
          pending_plans.push_back(after);
          progress_cycle = cycle_count;
          wait_result(after);
          check(drops_seen == drops_before && after.frames_seen == 3,
                $sformatf("%s: next send with %0d tx_drop pulses and %0d of 3 frames",
                          what, drops_seen - drops_before, after.frames_seen));
          plan_by_id.delete(after.id);
          transmit_enable = 1'b1;
        end

    // A stalled copy of a send that is not aborted is never cut
    repeat (4) begin
      SendPlan plan = new_plan(54, 100);
      int      drops_before = drops_seen;
      int      waited = 0;
      repeat (4) add_chunk(plan, random_range(0, 7), 200);
      stall_id    = plan.id;
      stall_index = 1;
      plan_by_id[plan.id] = plan;
      pending_plans.push_back(plan);
      progress_cycle = cycle_count;
      while (!copy_stalled && waited < 5000) begin
        @(negedge clk_core);
        waited++;
      end
      check(copy_stalled, $sformatf("%s: copy of segment 1 waits on tx_ready low", plan.name()));
      transmit_enable = 1'b0;
      repeat (200) @(negedge clk_core);
      check(drops_seen == drops_before && copy_stalled,
            $sformatf("%s: stalled copy without an abort cut with transmit enable clear", plan.name()));
      stall_id = -1;
      repeat (random_range(0, 100)) @(negedge clk_core);
      transmit_enable = 1'b1;
      progress_cycle = cycle_count;
      wait_result(plan);
      check(drops_seen == drops_before && plan.frames_seen == 8,
            $sformatf("%s: %0d tx_drop pulses and %0d of 8 frames without an abort",
                      plan.name(), drops_seen - drops_before, plan.frames_seen));
      plan_by_id.delete(plan.id);
    end
    $display("%-40s %5d cuts %8d cycles %0d failures", "copy of an aborted send cut", cuts,
             cycle_count - start_cycle, failed - start_failed);
    segment_ready_percent = 80;
    tx_ready_percent      = 80;
  endtask

  // Cut a copy of an aborted send at the boundary of its last word, with tx_ready high
  // A cut before or in the cycle of the last word drops the frame, which then counts neither in the
  // status nor as a frame sent. A copy whose last word was taken has ended and is never cut.
  task automatic scenario_cut_last_word();
    int    offsets[] = '{-1, 0, 1};
    string offset_names[] = '{"one cycle before", "in the cycle of", "one cycle after"};
    int    start_cycle  = cycle_count;
    int    start_failed = failed;
    int    cuts         = 0;
    int    kept         = 0;
    int    number       = 0;
    segment_ready_percent = 80;
    tx_ready_percent      = 80;
    for (int by_abort = 0; by_abort < 2; by_abort++)
      foreach (offsets[o])
        for (int link = 0; link < 2; link++) begin
          SendPlan plan = new_plan(54, 100 + number % 4);
          int      drops_before  = drops_seen;
          int      pulses_before = frame_pulses;
          bit      cut           = offsets[o] <= 0;
          int      frames        = cut ? 2 : 3;
          int      frame_words;
          string   abort_name = "port flush";
          string   order;
          string   what;
          number++;
          repeat (4) add_chunk(plan, random_range(0, 7), 200);
          plan.flush_at          = 2;
          plan.link_down         = link;
          plan.cut_mode          = CUT_LAST_WORD;
          plan.boundary_offset   = offsets[o];
          plan.abort_at_boundary = by_abort;
          frame_words = (plan.frame_header() + plan.segment_length(2) + 3) / 4;
          if (link) abort_name = "link down";
          order = by_abort ? {"transmit enable cleared, then ", abort_name}
                           : {abort_name, ", then transmit enable cleared"};
          what = $sformatf("%s, %s, cut due %s the last word", plan.name(), order, offset_names[o]);
          $display("  %s", what);
          stall_id    = plan.id;
          stall_index = 2;
          plan_by_id[plan.id] = plan;
          pending_plans.push_back(plan);
          progress_cycle = cycle_count;
          wait_finished(plan, 6000);
          check(plan.finished, $sformatf("%s: no status", what));
          for (int waited = 0; waited < 2000 && (port_flush || !segmenter_idle); waited++) @(negedge clk_core);
          check(!port_flush && segmenter_idle, $sformatf("%s: port not idle", what));

          // Judge the cycle of the cut against the last word
          if (cut) begin
            check(drops_seen - drops_before == 1 && drop_cycle == plan.boundary_cycle + by_abort &&
                  drop_with_word && drop_at_last == (offsets[o] == 0) &&
                  drop_bytes == 4 * (frame_words - 1 + offsets[o]),
                  $sformatf("%s: %0d tx_drop pulses, at cycle %0d with word %0d of %0d taken %0b, expected one at cycle %0d",
                            what, drops_seen - drops_before, drop_cycle, drop_bytes / 4, frame_words,
                            drop_with_word, plan.boundary_cycle + by_abort));
            cuts += drops_seen - drops_before;
          end else begin
            check(drops_seen == drops_before && last_word_cycle == plan.boundary_cycle - 1 + by_abort,
                  $sformatf("%s: %0d tx_drop pulses, last word at cycle %0d, expected none and cycle %0d",
                            what, drops_seen - drops_before, last_word_cycle, plan.boundary_cycle - 1 + by_abort));
            kept++;
          end
          check(plan.frames_seen == frames && frame_pulses - pulses_before == frames,
                $sformatf("%s: %0d frames and %0d frame pulses, expected %0d", what, plan.frames_seen,
                          frame_pulses - pulses_before, frames));
          check(plan.result_code == int'(STATUS_ABORTED) && plan.result_segments == frames,
                $sformatf("%s: result %0d with %0d segments, expected aborted with %0d", what,
                          plan.result_code, plan.result_segments, frames));
          plan_by_id.delete(plan.id);
          transmit_enable  = 1'b1;
          tx_ready_percent = 80;
        end
    $display("%-40s %5d cuts %3d kept %8d cycles %0d failures", "cut at the last word of a copy", cuts, kept,
             cycle_count - start_cycle, failed - start_failed);
    segment_ready_percent = 80;
    tx_ready_percent      = 80;
  endtask

  task automatic scenario_errors(int count);
    SendPlan plans[$];
    segment_ready_percent = 5;
    tx_ready_percent      = 50;
    repeat (count) begin
      SendPlan plan = random_plan(8);
      if (chance(60)) plan.error_at = random_range(0, plan.lengths.size() - 1);
      plans.push_back(plan);
    end
    run_plans("error chunks", plans);
    segment_ready_percent = 80;
    tx_ready_percent      = 80;
  endtask

  task automatic scenario_rejected(int count);
    SendPlan plans[$];
    repeat (count) begin
      SendPlan plan = random_plan(4);
      case (random_range(0, 4))
        0: plan.context_error = 1'b1;
        1: plan.mss = 0;
        2: plan.mss = FRAME_LIMIT + 1 - plan.header_length;
        3: begin
          plan.lanes.delete();
          plan.lengths.delete();
          plan.total = 0;
        end
        default: ;
      endcase
      plans.push_back(plan);
    end
    run_plans("rejected sends", plans);
  endtask

  task automatic scenario_flush(int count);
    SendPlan plans[$];
    segment_ready_percent = 5;
    tx_ready_percent      = 50;
    repeat (count) begin
      SendPlan plan = random_plan(8);
      if (chance(40)) begin
        plan.flush_at  = chance(20) ? 0 : random_range(0, plan.lengths.size() - 1);
        plan.link_down = chance(50);
      end
      plans.push_back(plan);
    end
    run_plans("port flush and link down", plans);
    segment_ready_percent = 80;
    tx_ready_percent      = 80;
  endtask

  // Encapsulated sends of the upgrade image
  task automatic scenario_outer_lanes();
    SendPlan plans[$];
    int      header_lengths[] = '{54, 55, 56, 57, 188};
    int      lengths[] = '{1, 3, 4, 5, 61, 512};
    foreach (header_lengths[h])
      for (int lane = 0; lane < 8; lane++)
        foreach (lengths[i]) begin
          SendPlan plan = new_plan(header_lengths[h], 1460);
          plan.outer = 1'b1;
          add_chunk(plan, lane, lengths[i]);
          plans.push_back(plan);
        end
    run_plans("encapsulated, every ring and output lane", plans);
  endtask

  // Interleave plain and encapsulated sends, so each context follows the other kind
  task automatic scenario_outer_cuts(int count);
    SendPlan plans[$];
    repeat (count) plans.push_back(chance(50) ? random_outer_plan(16) : random_plan(16));
    run_plans("encapsulated and plain MSS cuts", plans);
  endtask

  // Reject an encapsulated MSS of 50 or less, and keep plain ones
  task automatic scenario_outer_rejected(int count);
    SendPlan plans[$];
    int      short_outer = 0;
    int      short_plain = 0;
    repeat (count) begin
      SendPlan plan = random_outer_plan(4);
      case (random_range(0, 7))
        0: plan.mss = 50;
        1: plan.mss = 1;
        2: plan.mss = random_range(2, 49);
        3: begin
          plan.outer = 1'b0;
          plan.mss   = random_range(1, 50);
        end
        4: plan.mss = FRAME_LIMIT + 1 - plan.header_length;
        5: plan.context_error = 1'b1;
        6: plan.mss = 50;
        default: ;
      endcase
      if (plan.mss <= 50) begin
        if (plan.outer) short_outer++;
        else short_plain++;
      end
      plans.push_back(plan);
    end
    run_plans("encapsulated MSS 50 or less rejected", plans);
    $display("  %0d encapsulated and %0d plain sends with an MSS of 50 or less", short_outer, short_plain);
    check(short_outer != 0 && short_plain != 0, "no encapsulated or no plain send with an MSS of 50 or less");
  endtask

  task automatic scenario_outer_faults(int count);
    SendPlan plans[$];
    segment_ready_percent = 5;
    tx_ready_percent      = 50;
    repeat (count) begin
      SendPlan plan = chance(70) ? random_outer_plan(8) : random_plan(8);
      if (chance(30)) begin
        plan.error_at = random_range(0, plan.lengths.size() - 1);
      end else if (chance(50)) begin
        plan.flush_at  = chance(20) ? 0 : random_range(0, plan.lengths.size() - 1);
        plan.link_down = chance(50);
      end
      plans.push_back(plan);
    end
    run_plans("encapsulated error chunks, flush and link down", plans);
    segment_ready_percent = 80;
    tx_ready_percent      = 80;
  endtask

  // Jumbo sends of release 3.0
  function automatic void fill_send(SendPlan plan, int total);
    while (plan.total < total) begin
      int length = random_range(1, 512);
      if (plan.total + length > total) length = total - plan.total;
      add_chunk(plan, random_range(0, 7), length);
    end
  endfunction

  function automatic SendPlan jumbo_plan(int header_length, int mss, bit outer, int total);
    SendPlan plan = new_plan(header_length, mss);
    plan.outer = outer;
    fill_send(plan, total);
    return plan;
  endfunction

  function automatic SendPlan random_jumbo_plan();
    int      header_length = chance(10) ? 188 : random_range(54, 134);
    SendPlan plan          = new_plan(header_length, random_jumbo_mss(header_length));
    plan.outer = chance(30);
    fill_send(plan, random_range(1, 3 * plan.cut() + 100));
    return plan;
  endfunction

  // Take the largest legal frame of each kind and reject the next byte
  task automatic scenario_jumbo_limit();
    SendPlan plans[$];
    plans.push_back(jumbo_plan(54, 8960, 1'b0, 2 * 8960 + 1000));
    plans.push_back(jumbo_plan(74, 8940, 1'b0, 2 * 8940 + 77));
    plans.push_back(jumbo_plan(58, 8960, 1'b0, 3 * 8960));
    plans.push_back(jumbo_plan(58, 8961, 1'b0, 3000));
    plans.push_back(jumbo_plan(54, 8964, 1'b0, 9001));
    plans.push_back(jumbo_plan(54, 8965, 1'b0, 100));
    plans.push_back(jumbo_plan(188, 8830, 1'b0, 2 * 8830 + 1));
    plans.push_back(jumbo_plan(188, 8831, 1'b0, 8831));
    plans.push_back(jumbo_plan(54, 8960, 1'b1, 2 * 8910 + 5));
    plans.push_back(jumbo_plan(54, 8964, 1'b1, 3 * 8914));
    plans.push_back(jumbo_plan(54, 8965, 1'b1, 500));
    plans.push_back(jumbo_plan(54, 8960, 1'b0, 65536));
    foreach (plans[i])
      $display("  %s, header %0d, MSS %0d, %0d bytes: %s", plans[i].name(), plans[i].header_length,
               plans[i].mss, plans[i].total, plans[i].rejected() ? "rejected" : "sent");
    run_plans("frame limit 9,018 bytes", plans);
  endtask

  // Put a short send ahead of each large one, so spans also start in odd slots
  task automatic scenario_jumbo_spans();
    SendPlan plans[$];
    int      header_lengths[] = '{54, 57, 74, 131};
    int      frames[] = '{4092, 4093, 8188, 8189, 9018};
    foreach (frames[f])
      foreach (header_lengths[h]) begin
        int mss = frames[f] - header_lengths[h];
        plans.push_back(jumbo_plan(54, 1460, 1'b0, random_range(1, 1460)));
        plans.push_back(jumbo_plan(header_lengths[h], mss, 1'b0, 2 * mss + random_range(1, 3000)));
      end
    run_plans("segments of one, two and three slots", plans);
  endtask

  // Largest payload sums: every byte 0xFF, and every byte zero
  task automatic scenario_jumbo_sums();
    SendPlan plans[$];
    SendPlan plan;
    plan = jumbo_plan(54, 8960, 1'b0, 2 * 8960 + 3);
    plan.pattern = 1;
    plans.push_back(plan);
    plan = jumbo_plan(74, 8940, 1'b0, 8940 + 8939);
    plan.pattern = 1;
    plans.push_back(plan);
    plan = jumbo_plan(58, 8960, 1'b1, 2 * 8910);
    plan.pattern = 1;
    plans.push_back(plan);
    plan = jumbo_plan(54, 8964, 1'b0, 8964 + 1);
    plan.pattern = 2;
    plans.push_back(plan);
    run_plans("payload sums of 9,014 and 9,018-byte frames", plans);
  endtask

  // Follow 1,500-byte sends with jumbo ones and the reverse
  task automatic scenario_jumbo_mix(int count);
    SendPlan plans[$];
    repeat (count) begin
      int kind = random_range(0, 3);
      SendPlan plan;
      case (kind)
        0: plan = jumbo_plan(54, 1460, chance(20), random_range(1, 12000));
        1: plan = jumbo_plan(54, 8960, chance(20), random_range(1, 27000));
        2: plan = jumbo_plan(random_range(54, 80), random_range(4093, 8188) - 80, 1'b0, random_range(1, 20000));
        default: plan = random_plan(16);
      endcase
      plans.push_back(plan);
    end
    run_plans("1,500-byte and jumbo sends in turn", plans);
  endtask

  task automatic scenario_jumbo_faults(int count);
    SendPlan plans[$];
    segment_ready_percent = 5;
    tx_ready_percent      = 50;
    repeat (count) begin
      SendPlan plan = chance(70) ? random_jumbo_plan() : random_plan(8);
      if (chance(35)) begin
        plan.error_at = random_range(0, plan.lengths.size() - 1);
      end else if (chance(60)) begin
        plan.flush_at  = chance(20) ? 0 : random_range(0, plan.lengths.size() - 1);
        plan.link_down = chance(50);
      end
      plans.push_back(plan);
    end
    run_plans("jumbo error chunks, flush and link down", plans);
    segment_ready_percent = 80;
    tx_ready_percent      = 80;
  endtask

  // A 9,014-byte frame takes 9,038 byte times on the wire (72.3 us, 5,422
  // core cycles at 75 MHz), and the segmenter must fill and copy the next
  // one within that time.
  task automatic scenario_jumbo_budget();
    SendPlan plans[$];
    int      first_cycle;
    int      first_frames;
    real     cycles_per_frame;
    tx_ready_percent      = 100;
    segment_ready_percent = 100;
    result_ready_percent  = 100;
    context_ready_percent = 100;
    context_delay_limit   = 0;
    chunk_gap_limit       = 0;
    header_gap_limit      = 0;
    repeat (8) begin
      SendPlan plan = new_plan(54, 8960);
      repeat (35) add_chunk(plan, random_range(0, 7), 512);
      plans.push_back(plan);
    end
    foreach (plans[i]) begin
      plan_by_id[plans[i].id] = plans[i];
      pending_plans.push_back(plans[i]);
    end
    progress_cycle = cycle_count;
    wait_result(plans[1]);
    first_cycle  = cycle_count;
    first_frames = frames_total;
    wait_result(plans[7]);
    cycles_per_frame = real'(cycle_count - first_cycle) / real'(frames_total - first_frames);
    foreach (plans[i]) plan_by_id.delete(plans[i].id);
    $display("budget: 9,014-byte frames, %0.1f cycles a frame, 5,422 on the wire", cycles_per_frame);
    check(cycles_per_frame <= 5422.0, $sformatf("9,014-byte frames take %0.1f cycles each, the wire 5,422",
                                                cycles_per_frame));
    tx_ready_percent      = 80;
    segment_ready_percent = 80;
    result_ready_percent  = 80;
    context_ready_percent = 80;
    context_delay_limit   = 6;
    chunk_gap_limit       = 3;
    header_gap_limit      = 2;
  endtask

  // Measure steady-state cycles a send with every consumer ready.
  task automatic scenario_budget(int chunks, int length);
    SendPlan plans[$];
    int      first_cycle;
    int      first_results;
    real     cycles_per_send;
    tx_ready_percent      = 100;
    segment_ready_percent = 100;
    result_ready_percent  = 100;
    context_ready_percent = 100;
    context_delay_limit   = 0;
    chunk_gap_limit       = 0;
    header_gap_limit      = 0;
    repeat (40) begin
      SendPlan plan = new_plan(54, 1460);
      repeat (chunks) add_chunk(plan, random_range(0, 7), length);
      plans.push_back(plan);
    end
    foreach (plans[i]) begin
      plan_by_id[plans[i].id] = plans[i];
      pending_plans.push_back(plans[i]);
    end
    progress_cycle = cycle_count;
    wait_result(plans[9]);
    first_cycle   = cycle_count;
    first_results = results_seen;
    wait_result(plans[39]);
    cycles_per_send = real'(cycle_count - first_cycle) / real'(results_seen - first_results);
    foreach (plans[i]) plan_by_id.delete(plans[i].id);
    $display("budget: %0d x %0d-byte chunks, %0.1f cycles a send", chunks, length, cycles_per_send);
    if (chunks == 1)
      check(cycles_per_send <= 120.0, "single 64-byte sends exceed 120 cycles");
    else
      check(cycles_per_send <= real'(chunks * length + 58) / 4.0 * 1.5,
            "send throughput below 32 bits a cycle with margin");
    tx_ready_percent      = 80;
    segment_ready_percent = 80;
    result_ready_percent  = 80;
    context_ready_percent = 80;
    context_delay_limit   = 6;
    chunk_gap_limit       = 3;
    header_gap_limit      = 2;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = seed == 0 ? 1 : seed;
    if ($value$plusargs("corrupt=%d", corrupt_send))
      $display("corrupting one ring byte of send %0d", corrupt_send);
    $display("segmenter testbench, %s, VERSION %08x, seed %0d", IMAGE, VERSION_VALUE, random_state);
    foreach (ring_bytes[i]) ring_bytes[i] = 8'(next_random());

    repeat (5) @(negedge clk_core);
    rst_core = 1'b0;
    @(negedge clk_core);
    check(segmenter_idle, "idle after reset");

    scenario_lanes();
    scenario_carry();
    scenario_cuts(300);
    scenario_long();
    scenario_errors(200);
    scenario_rejected(100);
    scenario_flush(150);
    if (RELEASE >= 4) begin
      scenario_cut_copy();
      scenario_cut_last_word();
    end else
      $display("transmit enable scenario skipped: %s only stores the bit", IMAGE);
    scenario_cuts(200);
    if (UPGRADE) begin
      scenario_outer_lanes();
      scenario_outer_cuts(150);
      scenario_outer_rejected(100);
      scenario_outer_faults(100);
    end else begin
      $display("encapsulated scenarios skipped: the shipping image's context has no outer bit");
    end
    if (JUMBO) begin
      scenario_jumbo_limit();
      scenario_jumbo_spans();
      scenario_jumbo_sums();
      scenario_jumbo_mix(40);
      scenario_jumbo_faults(60);
      scenario_jumbo_budget();
      $display("segments by span: %0d, %0d and %0d, wrapping past slot 3: %0d of two slots, %0d of three",
               span_segments[1], span_segments[2], span_segments[3], wrapped_segments[2], wrapped_segments[3]);
      check(span_segments[2] != 0 && span_segments[3] != 0 && wrapped_segments[2] != 0 && wrapped_segments[3] != 0,
            "segments of two and three slots, each also wrapping from slot 3 to slot 0");
      $display("short segments of jumbo sends in fewer slots than the send's largest frame: %0d", narrowed_segments);
      check(narrowed_segments != 0, "short segments of jumbo sends take fewer slots than a full segment");
      check(largest_frame == FRAME_LIMIT, $sformatf("largest frame %0d bytes, expected %0d", largest_frame, FRAME_LIMIT));
    end else begin
      $display("jumbo scenarios skipped: %s keeps the 2,044-byte limit", IMAGE);
    end
    scenario_budget(1, 64);
    scenario_budget(16, 64);
    scenario_budget(1, 256);

    repeat (50) @(negedge clk_core);
    check(segmenter_idle, "idle at the end");
    check(outstanding_start.size() == 0, "every chunk released");
    check(frame_lengths.size() == 0, "one counter pulse a frame");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "segmenter testbench failed");
    $finish;
  end

endmodule
