// Fetch port engine
module fetch_port
  import tso_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic        desc_last,

  output logic        request_ready,
  output logic        request_held,
  output logic [47:0] request_address,
  output logic [9:0]  request_length,
  output logic [6:0]  request_span,
  output logic [3:0]  request_tag,
  output logic [9:0]  request_ring_word,
  input  logic        grant,

  input  logic        done_valid,
  input  logic [3:0]  done_tag,
  input  logic        done_error,

  input  logic        link_down_pulse,
  input  logic        port_flush,
  input  logic        age_tick,
  output logic        timeout_event,

  output logic        send_valid,
  input  logic        send_ready,
  output send_info_t  send_info,

  output logic        chunk_valid,
  input  logic        chunk_ready,
  output chunk_t      chunk,
  input  logic        chunk_release_pulse,

  output logic        fetch_idle
);

  localparam int QUEUE_ENTRIES = 32;
  localparam int INFO_ENTRIES  = 16;

  typedef enum logic [2:0] {
    IDLE, INTAKE, CHECK, ISSUE, FINISH
  } state_t;

  typedef enum logic [1:0] {
    SPLIT_LOAD, SPLIT_SIZE, SPLIT_PUSH, SPLIT_DONE
  } split_state_t;

  typedef struct packed {
    logic [47:0] address;
    logic [9:0]  length;
    logic [6:0]  span;
    logic        last;
  } read_t;

  typedef struct packed {
    logic [9:0]  ring_word;
    logic [2:0]  first_lane;
    logic [9:0]  length;
    logic [6:0]  span;
    logic        last;
    logic        aborted;
    logic        rejected;
  } entry_t;

  state_t       state;
  split_state_t split_state;

  // descriptor intake
  logic [15:0] send_id;
  logic [11:0] flow;
  logic [16:0] total_length;
  logic [31:0] sequence_number;
  logic [31:0] acknowledge;
  logic [15:0] window;
  logic [15:0] ip_id;
  logic [7:0]  tcp_flags;
  send_info_t  info;
  logic [4:0]  word_index;
  logic [3:0]  count_minus_one;
  logic [4:0]  fragment_words;
  logic [20:0] fragment_sum;
  logic        intake_abort;
  logic [16:0] fragment_bytes;
  logic        desc_take;
  logic        send_accepted;

  logic [63:0] fragment_memory [16];

  // splitter
  logic [3:0]  fragment_index;
  logic [63:0] fragment_entry;
  logic [47:0] split_address;
  logic [16:0] split_remaining;
  logic [9:0]  piece_length;
  logic [6:0]  piece_span;
  logic        piece_final;
  logic        split_push;
  read_t       piece;

  // pending reads, entry 0 is the head
  read_t       read_entry [2];
  logic [1:0]  read_count;
  logic        read_clear;
  logic [6:0]  span_after_pop;
  logic [6:0]  span_without_pop;

  // tags
  logic [15:0] tag_busy;
  logic [15:0] tag_busy_freed;
  logic [15:0] tag_granted;
  logic [4:0]  tag_entry [16];
  logic [2:0]  tag_age [16];
  logic [3:0]  lowest_free_tag;
  logic [3:0]  free_tag;
  logic        tag_available;
  logic        done_accept;
  logic [4:0]  done_entry;
  logic        retire_valid;
  logic        retire_error;
  logic [4:0]  retire_entry;
  logic        issue_error;

  // ring space
  logic [9:0]  ring_tail;
  logic [10:0] ring_free;
  logic [10:0] ring_free_released;
  logic [10:0] ring_after_grant;
  logic [6:0]  release_span;
  logic        ring_space;

  // chunk queue
  entry_t      entry_memory [QUEUE_ENTRIES];
  logic [5:0]  queue_tail;
  logic [5:0]  queue_out;
  logic [5:0]  queue_head;
  logic [5:0]  queue_after_release;
  logic [QUEUE_ENTRIES-1:0] entry_complete;
  logic [QUEUE_ENTRIES-1:0] entry_failed;
  logic [QUEUE_ENTRIES-1:0] entry_needs_release;
  logic [QUEUE_ENTRIES-1:0] entry_issuing;
  logic        queue_space;
  logic        queue_allocate;
  logic        push_aborted;

  // hand-over
  logic [9:0]  out_ring_word;
  logic [2:0]  out_first_lane;
  logic [9:0]  out_length;
  logic        out_last;
  logic        out_aborted;
  logic        out_rejected;
  logic        finish_rejected;
  logic        out_pending;
  logic        out_complete;
  logic        out_failed;
  logic        out_settling;
  logic        out_doomed;
  logic        out_ends_send;
  logic        out_step;
  logic        out_load;
  logic        failing;
  logic [5:0]  open_sends;
  logic        send_take;

  // release
  logic [6:0]  head_span;
  logic        head_pending;
  logic        head_needs_release;
  logic        head_settling;
  logic        head_advance;
  logic        head_consume;
  logic [5:0]  release_pending;

  // send information queue
  send_info_t  info_memory [INFO_ENTRIES];
  logic [4:0]  info_write;
  logic [4:0]  info_read;
  logic        info_full;

  // Descriptor intake

  assign info_full  = (info_write - info_read) == 5'(INFO_ENTRIES);
  assign desc_ready = (state == IDLE && !port_flush && !info_full) || state == INTAKE;
  assign desc_take  = desc_valid && desc_ready;

  assign fragment_bytes = (desc_data[63:48] == 16'd0) ? 17'h10000 : {1'b0, desc_data[63:48]};

  assign send_accepted = !intake_abort
                      && total_length != 17'd0
                      && total_length <= 17'h10000
                      && fragment_sum == {4'd0, total_length}
                      && fragment_words == {1'b0, count_minus_one} + 5'd1;

  always_ff @(posedge clk_core)
    if (desc_take && state == INTAKE && word_index >= 5'd4 && !fragment_words[4])
      fragment_memory[fragment_words[3:0]] <= desc_data;

  // Send information queue

  assign info = send_info_t'({send_id, flow, total_length, sequence_number, acknowledge,
                               window, ip_id, tcp_flags});

  always_ff @(posedge clk_core)
    if (state == CHECK)
      info_memory[info_write[3:0]] <= info;

  assign send_valid = info_write != info_read;
  assign send_info  = info_memory[info_read[3:0]];
  assign send_take  = send_valid && send_ready;

  // Splitter

  assign fragment_entry = fragment_memory[fragment_index];
  assign split_push     = state == ISSUE && split_state == SPLIT_PUSH && read_count != 2'd2;

  assign piece = '{
    address: split_address,
    length:  piece_length,
    span:    piece_span,
    last:    piece_final && fragment_index == count_minus_one
  };

  // Pending reads

  assign read_clear = state == ISSUE && !(grant && read_entry[0].last)
                   && (port_flush || link_down_pulse || issue_error);

  always_ff @(posedge clk_core)
    case ({split_push, grant})
      2'b10: begin
        if (read_count == 2'd0)
          read_entry[0] <= piece;
        else
          read_entry[1] <= piece;
      end
      2'b01: read_entry[0] <= read_entry[1];
      2'b11: begin
        if (read_count == 2'd1)
          read_entry[0] <= piece;
        else begin
          read_entry[0] <= read_entry[1];
          read_entry[1] <= piece;
        end
      end
      default: ;
    endcase

  assign span_after_pop   = (read_count == 2'd2 || !split_push) ? read_entry[1].span : piece_span;
  assign span_without_pop = (read_count == 2'd0) ? piece_span : read_entry[0].span;

  // Request to the fetch-ahead pipeline

  // Pick the lowest free tag a cycle ahead, which is safe because a port is never granted in two consecutive cycles.
  always_comb begin
    lowest_free_tag = '0;
    for (int t = 15; t >= 0; t--)
      if (!tag_busy[t])
        lowest_free_tag = 4'(t);
  end

  assign request_ready = state == ISSUE
                      && read_count != 2'd0
                      && !port_flush
                      && tag_available
                      && queue_space
                      && ring_space;

  assign request_address   = read_entry[0].address;
  assign request_length    = read_entry[0].length;
  assign request_span      = read_entry[0].span;
  assign request_tag       = free_tag;
  assign request_ring_word = ring_tail;

  // Completions

  assign done_entry  = tag_entry[done_tag];
  assign done_accept = done_valid && tag_busy[done_tag];

  // Next tag, ring and queue state, with the grant applied last

  always_comb begin
    tag_busy_freed = tag_busy;
    if (done_accept)
      tag_busy_freed[done_tag] = 1'b0;
    if (link_down_pulse)
      tag_busy_freed = '0;
    tag_granted = tag_busy_freed;
    tag_granted[free_tag] = 1'b1;
  end

  assign ring_free_released  = ring_free + {4'd0, release_span};
  assign ring_after_grant    = ring_free_released - {4'd0, read_entry[0].span};
  assign queue_after_release = queue_tail - queue_head - {5'd0, head_advance};
  assign queue_allocate      = grant || push_aborted;

  // Chunk queue entries

  assign push_aborted = state == FINISH && queue_space;

  always_ff @(posedge clk_core)
    if (grant)
      entry_memory[queue_tail[4:0]] <= '{
        ring_word:  ring_tail,
        first_lane: read_entry[0].address[2:0],
        length:     read_entry[0].length,
        span:       read_entry[0].span,
        last:       read_entry[0].last,
        aborted:    1'b0,
        rejected:   1'b0
      };
    else if (push_aborted)
      entry_memory[queue_tail[4:0]] <= '{
        ring_word:  ring_tail,
        first_lane: 3'd0,
        length:     10'd0,
        span:       7'd0,
        last:       1'b1,
        aborted:    1'b1,
        rejected:   finish_rejected
      };

  always_ff @(posedge clk_core)
    if (grant)
      tag_entry[free_tag] <= queue_tail[4:0];

  // Hand-over to the segmenter

  // Take a one-cycle-old view of the oldest unhanded entry, and wait a cycle after each step for it to catch up.
  always_ff @(posedge clk_core) begin
    out_ring_word  <= entry_memory[queue_out[4:0]].ring_word;
    out_first_lane <= entry_memory[queue_out[4:0]].first_lane;
    out_length     <= entry_memory[queue_out[4:0]].length;
    out_last       <= entry_memory[queue_out[4:0]].last;
    out_aborted    <= entry_memory[queue_out[4:0]].aborted;
    out_rejected   <= entry_memory[queue_out[4:0]].rejected;
    out_complete   <= entry_complete[queue_out[4:0]];
    out_failed     <= entry_failed[queue_out[4:0]];
  end

  assign out_doomed    = out_failed || failing || out_aborted;
  assign out_ends_send = out_last || out_aborted;
  assign out_step      = !out_settling && !chunk_valid && out_pending && out_complete
                      && (open_sends != 6'd0 || (out_doomed && !out_ends_send));
  assign out_load      = out_step && !(out_doomed && !out_ends_send);

  // Release of ring words

  // Take the same one-cycle-old view of the oldest handed entry.
  always_ff @(posedge clk_core) begin
    head_span          <= entry_memory[queue_head[4:0]].span;
    head_needs_release <= entry_needs_release[queue_head[4:0]];
  end

  assign head_advance = !head_settling && head_pending && (!head_needs_release || release_pending != 6'd0);
  assign head_consume = head_advance && head_needs_release;

  // Control state

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      state               <= IDLE;
      finish_rejected     <= 1'b0;
      split_state         <= SPLIT_DONE;
      send_id             <= '0;
      flow                <= '0;
      total_length        <= '0;
      sequence_number     <= '0;
      acknowledge         <= '0;
      window              <= '0;
      ip_id               <= '0;
      tcp_flags           <= '0;
      word_index          <= '0;
      count_minus_one     <= '0;
      fragment_words      <= '0;
      fragment_sum        <= '0;
      intake_abort        <= 1'b0;
      fragment_index      <= '0;
      split_address       <= '0;
      split_remaining     <= '0;
      piece_length        <= '0;
      piece_span          <= '0;
      piece_final         <= 1'b0;
      read_count          <= '0;
      tag_busy            <= '0;
      tag_available       <= 1'b1;
      free_tag            <= '0;
      request_held        <= 1'b0;
      tag_age             <= '{default: '0};
      ring_tail           <= '0;
      ring_free           <= 11'(RING_WORDS);
      release_span        <= '0;
      ring_space          <= 1'b0;
      queue_tail          <= '0;
      queue_out           <= '0;
      queue_head          <= '0;
      queue_space         <= 1'b1;
      entry_complete      <= '0;
      entry_failed        <= '0;
      entry_needs_release <= '0;
      entry_issuing       <= '0;
      retire_valid        <= 1'b0;
      retire_error        <= 1'b0;
      retire_entry        <= '0;
      issue_error         <= 1'b0;
      failing             <= 1'b0;
      out_pending         <= 1'b0;
      out_settling        <= 1'b0;
      head_pending        <= 1'b0;
      head_settling       <= 1'b0;
      open_sends          <= '0;
      release_pending     <= '0;
      info_write          <= '0;
      info_read           <= '0;
      chunk_valid         <= 1'b0;
      chunk               <= '0;
      timeout_event       <= 1'b0;
    end else begin

      // take descriptor words
      if (desc_take) begin
        word_index <= word_index + 5'd1;
        if (state == IDLE) begin
          send_id         <= desc_data[15:0];
          flow            <= desc_data[27:16];
          total_length    <= desc_data[48:32];
          count_minus_one <= desc_data[31:28];
          word_index      <= 5'd1;
          fragment_words  <= '0;
          fragment_sum    <= '0;
          intake_abort    <= port_flush || link_down_pulse;
          state           <= desc_last ? CHECK : INTAKE;
        end else begin
          case (word_index)
            5'd1: begin
              sequence_number <= desc_data[31:0];
              acknowledge     <= desc_data[63:32];
            end
            5'd2: begin
              window          <= desc_data[15:0];
              ip_id           <= desc_data[31:16];
              tcp_flags       <= desc_data[39:32];
            end
            default: ;
          endcase
          if (word_index >= 5'd4 && !fragment_words[4]) begin
            fragment_words <= fragment_words + 5'd1;
            fragment_sum   <= fragment_sum + {4'd0, fragment_bytes};
          end
          if (word_index >= 5'd20)
            intake_abort <= 1'b1;
          if (desc_last)
            state <= CHECK;
        end
      end

      // abort a descriptor still arriving
      if (state == INTAKE && (port_flush || link_down_pulse))
        intake_abort <= 1'b1;

      // check the fragment sum and queue the send information
      // A link loss in this cycle aborts the send, which ISSUE would no longer see.
      if (state == CHECK) begin
        info_write     <= info_write + 5'd1;
        entry_issuing  <= '0;
        fragment_index <= '0;
        split_state    <= SPLIT_LOAD;
        state          <= send_accepted && !link_down_pulse ? ISSUE : FINISH;
        finish_rejected <= !send_accepted && !intake_abort;
      end

      // split fragments into reads of up to 512 bytes
      if (state == ISSUE)
        case (split_state)
          SPLIT_LOAD: begin
            split_address   <= fragment_entry[47:0];
            split_remaining <= (fragment_entry[63:48] == 16'd0) ? 17'h10000 : {1'b0, fragment_entry[63:48]};
            split_state     <= SPLIT_SIZE;
          end
          SPLIT_SIZE: begin
            piece_length <= (split_remaining > 17'd512) ? 10'd512 : split_remaining[9:0];
            piece_span   <= 7'(({7'd0, split_address[2:0]}
                               + ((split_remaining > 17'd512) ? 10'd512 : split_remaining[9:0])
                               + 10'd7) >> 3);
            piece_final  <= split_remaining <= 17'd512;
            split_state  <= SPLIT_PUSH;
          end
          SPLIT_PUSH:
            if (split_push) begin
              split_address   <= split_address + {38'd0, piece_length};
              split_remaining <= split_remaining - {7'd0, piece_length};
              if (!piece_final)
                split_state <= SPLIT_SIZE;
              else if (fragment_index == count_minus_one)
                split_state <= SPLIT_DONE;
              else
                split_state <= SPLIT_LOAD;
              if (piece_final)
                fragment_index <= fragment_index + 4'd1;
            end
          default: ;
        endcase

      // count pending reads
      case ({split_push, grant})
        2'b10: read_count <= read_count + 2'd1;
        2'b01: read_count <= read_count - 2'd1;
        default: ;
      endcase

      // end the issue of a send
      if (state == ISSUE) begin
        if (grant && read_entry[0].last)
          state <= IDLE;
        else if (read_clear) begin
          state       <= FINISH;
          finish_rejected <= 1'b0;
          split_state <= SPLIT_DONE;
          read_count  <= '0;
        end
      end

      // close a rejected or aborted send
      if (push_aborted)
        state <= IDLE;

      // allocate a granted read
      if (grant) begin
        tag_age[free_tag]               <= '0;
        ring_tail                       <= ring_tail + {3'd0, read_entry[0].span};
        entry_complete[queue_tail[4:0]] <= 1'b0;
        entry_failed[queue_tail[4:0]]   <= 1'b0;
        entry_issuing[queue_tail[4:0]]  <= 1'b1;
      end
      if (push_aborted) begin
        entry_complete[queue_tail[4:0]] <= 1'b1;
        entry_failed[queue_tail[4:0]]   <= 1'b1;
      end
      if (queue_allocate)
        queue_tail <= queue_tail + 6'd1;

      // update tags, ring space and queue space for the next cycle
      tag_busy      <= grant ? tag_granted : tag_busy_freed;
      free_tag      <= lowest_free_tag;
      request_held  <= request_ready && !read_clear;
      tag_available <= grant ? tag_granted != 16'hFFFF : tag_busy_freed != 16'hFFFF;
      ring_free     <= grant ? ring_after_grant : ring_free_released;
      ring_space    <= grant ? ring_after_grant >= {4'd0, span_after_pop}
                             : ring_free_released >= {4'd0, span_without_pop};
      queue_space   <= queue_allocate ? queue_after_release < 6'(QUEUE_ENTRIES - 1)
                                      : queue_after_release < 6'(QUEUE_ENTRIES);
      release_span  <= head_advance ? head_span : 7'd0;

      // Retire a completion one cycle after its tag is freed, to keep the tag lookup out of the entry updates.
      retire_valid <= done_accept;
      retire_error <= done_error;
      retire_entry <= done_entry;
      issue_error  <= retire_valid && retire_error && entry_issuing[retire_entry];
      if (retire_valid) begin
        entry_complete[retire_entry] <= 1'b1;
        if (retire_error)
          entry_failed[retire_entry] <= 1'b1;
      end

      // age outstanding tags
      timeout_event <= 1'b0;
      if (age_tick)
        for (int t = 0; t < 16; t++)
          if (tag_busy[t] && tag_age[t] != 3'd7) begin
            tag_age[t] <= tag_age[t] + 3'd1;
            if (tag_age[t] == 3'd6)
              timeout_event <= 1'b1;
          end

      // doom every entry on a flush or a link loss
      if (port_flush)
        entry_failed <= '1;
      if (link_down_pulse) begin
        entry_complete <= '1;
        entry_failed   <= '1;
      end

      // Hand chunks over in issue order. Error chunks hold no ring words and get no release
      // pulse, so only data chunks wait for one.
      out_pending  <= queue_out != queue_tail;
      out_settling <= out_step;
      if (chunk_valid && chunk_ready)
        chunk_valid <= 1'b0;
      if (out_step) begin
        queue_out <= queue_out + 6'd1;
        entry_needs_release[queue_out[4:0]] <= out_load && !out_doomed;
        failing <= out_doomed && !out_ends_send;
      end
      if (out_load) begin
        chunk_valid <= 1'b1;
        if (out_doomed)
          chunk <= '{ring_word: '0, first_lane: '0, length: '0, last: 1'b1, error: 1'b1,
                     rejected: out_aborted && out_rejected};
        else
          chunk <= '{
            ring_word:  out_ring_word,
            first_lane: out_first_lane,
            length:     out_length,
            last:       out_last,
            error:      1'b0,
            rejected:   1'b0
          };
      end

      // count sends open at the segmenter
      case ({send_take, out_load && out_ends_send})
        2'b10: open_sends <= open_sends + 6'd1;
        2'b01: open_sends <= open_sends - 6'd1;
        default: ;
      endcase
      if (send_take)
        info_read <= info_read + 5'd1;

      // release ring words in order
      release_pending <= release_pending + {5'd0, chunk_release_pulse} - {5'd0, head_consume};
      head_pending  <= queue_head != queue_out;
      head_settling <= head_advance;
      if (head_advance)
        queue_head <= queue_head + 6'd1;
    end

  assign fetch_idle = state == IDLE && !send_valid && open_sends == 6'd0 && queue_out == queue_tail
                   && !chunk_valid && tag_busy == 16'd0;

`ifndef SYNTHESIS
  // The link reads a tag table entry long after its grant, so a rewrite of a busy tag would corrupt a completion.
  always_ff @(posedge clk_core)
    if (grant)
      assert (!tag_busy[free_tag])
        else $error("fetch_port: tag %0d granted while outstanding", free_tag);

  always_ff @(posedge clk_core) begin
    assert (ring_free <= 11'(RING_WORDS))
      else $error("fetch_port: ring space %0d above the ring size", ring_free);
    assert (release_pending <= 6'(QUEUE_ENTRIES))
      else $error("fetch_port: more chunk releases than chunks handed over");
  end
`endif

endmodule
