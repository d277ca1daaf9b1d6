// Port segmenter
module segmenter
  import tso_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,

  // fetch
  input  logic         send_valid,
  output logic         send_ready,
  input  send_info_t   send_info,
  input  logic         chunk_valid,
  output logic         chunk_ready,
  input  chunk_t       chunk,
  output logic         ring_read_enable,
  output logic [9:0]   ring_read_address,
  input  logic [63:0]  ring_read_data,
  output logic         chunk_release_pulse,

  // header generator
  output logic         context_request_valid,
  input  logic         context_request_ready,
  output send_info_t   context_request,
  input  logic         context_valid,
  output logic         context_ready,
  input  context_t     context_info,
  output logic         segment_valid,
  input  logic         segment_ready,
  // segment.payload_sum is the ones'-complement sum of the payload bytes taken
  // in pairs (byte 0 high, byte 1 low, an odd last byte padded with zero),
  // folded to 16 bits and not inverted. It is zero only for an all-zero payload.
  output segment_t     segment,
  input  logic         header_write_enable,
  input  logic [1:0]   header_write_slot,
  input  logic [8:0]   header_write_address,
  input  logic [31:0]  header_write_data,
  input  logic [3:0]   header_write_mask,
  input  logic         header_done_valid,
  input  logic [1:0]   header_done_slot,

  // MAC
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [31:0]  tx_data,
  output logic         tx_last,
  output logic [1:0]   tx_last_bytes,
  output logic         tx_drop,
  input  logic         transmit_enable,

  // queue manager
  output logic         result_valid,
  input  logic         result_ready,
  output send_result_t result,
  output logic         frame_sent_pulse,
  output logic [13:0]  frame_bytes,

  // abort and drain
  input  logic         port_flush,
  input  logic         link_down_pulse,
  output logic         segmenter_idle
);

  localparam int OUTER_BYTES      = 50;
  localparam int SLOT_BYTES       = 4 * SLOT_WORDS;
  localparam int COPY_QUEUE_DEPTH = 8;

  typedef enum logic [2:0] {
    SEND_IDLE, SEND_SETTLE, SEND_REQUEST, SEND_CONTEXT,
    SEND_RUN, SEND_DRAIN, SEND_DISCARD, SEND_END
  } send_state_t;

  // One piece is the part of a chunk that falls in one segment.
  typedef struct packed {
    logic [10:0] half_start;
    logic [7:0]  word_count;
    logic [1:0]  shift;
    logic [1:0]  slot;
    logic [11:0] word_start;
    logic [3:0]  first_mask;
    logic [3:0]  last_mask;
    logic        release_chunk;
    logic        close;
  } piece_t;

  typedef struct packed {
    logic        write;
    logic        high_half;
    logic [1:0]  shift;
    logic [1:0]  slot;
    logic [11:0] address;
    logic [3:0]  mask;
    logic        release_chunk;
    logic        close;
  } beat_t;

  typedef struct packed {
    logic        marker;
    logic [1:0]  slot;
    logic [15:0] send_id;
    logic [1:0]  result;
  } copy_item_t;

  // slot state
  logic [3:0]  slot_in_use;
  logic [3:0]  slot_current;
  logic [3:0]  slot_discard;
  logic [3:0]  slot_pending;
  logic [3:0]  slot_handed;
  logic [3:0]  discard_next;
  logic [3:0]  pending_next;
  logic [3:0]  handed_next;
  logic [3:0]  in_use_next;
  logic [3:0]  slot_members        [4];
  logic [16:0] slot_offset         [4];
  logic [13:0] slot_payload_length [4];
  logic [13:0] slot_frame_length   [4];
  logic        slot_first          [4];
  logic        slot_last           [4];

  // send control and planner
  send_state_t send_state;
  send_info_t  send_current;
  logic [1:0]  send_result;
  logic        abort_pending;
  logic [7:0]  header_length;
  logic [13:0] segment_limit;
  logic [14:0] largest_frame;
  logic        context_load;
  logic [1:0]  largest_span;
  logic [13:0] one_slot_payload;
  logic [13:0] two_slot_payload;
  logic [16:0] send_remaining;
  logic [1:0]  segment_span;
  logic [3:0]  span_members;
  logic        span_settled;
  logic [3:0]  fill_members;

  logic        chunk_held;
  logic        chunk_error;
  logic [12:0] chunk_address;
  logic [9:0]  chunk_remaining;
  logic        chunk_last;

  logic        segment_open;
  logic [1:0]  segment_slot;
  logic        segment_first;
  logic [13:0] segment_room;
  logic [13:0] segment_bytes;
  logic [13:0] segment_fill;
  logic [16:0] segment_offset;
  logic [16:0] send_offset;
  logic [1:0]  fill_slot;
  logic [3:0]  queue_credit;

  logic        cut_valid;
  logic [9:0]  cut_length;
  logic        cut_fills_segment;
  logic        cut_ends_chunk;

  logic        piece_valid;
  piece_t      piece;

  // beat issue
  logic        beat_active;
  logic [1:0]  beat_shift;
  logic [1:0]  beat_slot;
  logic [3:0]  beat_first_mask;
  logic [3:0]  beat_last_mask;
  logic        beat_release;
  logic        beat_close;
  logic [10:0] beat_half;
  logic [7:0]  beat_left;
  logic [11:0] beat_word;
  logic        beat_writing;
  logic        beat_first;
  logic        take_piece;
  beat_t       beat_out;

  // fill pipeline
  logic        ring_valid;
  beat_t       ring_beat;
  logic        align_valid;
  logic        align_write;
  logic        align_close;
  logic [1:0]  align_shift;
  logic [1:0]  align_slot;
  logic [11:0] align_address;
  logic [3:0]  align_mask;
  logic [31:0] align_current;
  logic [31:0] align_previous;
  logic        store_valid;
  logic        store_write;
  logic        store_close;
  logic [1:0]  store_slot;
  logic [11:0] store_address;
  logic [3:0]  store_mask;
  logic [31:0] store_data;
  logic        sum_valid;
  logic        sum_close;
  logic [1:0]  sum_slot;
  logic [16:0] sum_pair;
  logic [29:0] sum_accumulator;
  logic        fold_valid;
  logic [1:0]  fold_slot;
  logic [29:0] fold_total;
  logic        close_valid;
  logic [1:0]  close_slot;
  logic [16:0] close_partial;
  logic        pipeline_empty;

  // segment queue and copy queue
  segment_t    segment_queue_head;
  segment_t    segment_queue_data;
  logic        segment_queue_push;
  logic        segment_queue_pop;
  logic        segment_queue_empty;
  logic        segment_skip;
  logic        segment_load;
  logic        segment_take;
  logic [15:0] close_sum;

  copy_item_t  copy_queue_head;
  copy_item_t  copy_queue_data;
  logic        copy_queue_push;
  logic        copy_queue_pop;
  logic        copy_queue_empty;

  // copy
  logic        copy_active;
  logic [1:0]  copy_slot;
  logic [11:0] copy_address;
  logic [11:0] copy_words_left;
  logic [13:0] copy_length;
  logic        copy_read;
  logic        copy_data_valid;
  logic        copy_data_last;
  logic [15:0] copy_segments;
  logic        copy_lost;
  logic        copy_head_ready;
  logic        copy_start;
  logic        copy_drop;
  logic        copy_report;
  logic        copy_done;
  logic        copy_aborted;
  logic [3:0]  copy_protect;

  // planner controls
  logic        send_take;
  logic        chunk_take;
  logic        chunk_bad;
  logic        allocate;
  logic        cut_step;
  logic        emit_step;
  logic        abort_current;
  logic        abort_all;
  logic        drain_release;
  logic        planner_push;
  logic        context_legal;
  logic        segment_closes;
  logic        send_closes;

  // emitted piece fields
  logic [1:0]  emit_lane;
  logic [12:0] emit_base;
  logic [7:0]  emit_words;
  logic [1:0]  emit_end_lane;

  //--------------------------------------------------------------------------
  // Send control

  assign send_ready            = send_state == SEND_IDLE;
  assign send_take             = send_valid && send_ready;

  // Take every context, so that one answered after an abort is dropped here
  // and cannot hold the header generator. Only SEND_CONTEXT uses it.
  assign context_request_valid = send_state == SEND_REQUEST;
  assign context_request       = send_current;
  assign context_ready         = 1'b1;
  assign abort_all             = port_flush || link_down_pulse;

  // Refuse an encapsulated send whose MSS leaves no inner payload.
  assign largest_frame = {7'd0, context_info.header_length} + {1'b0, context_info.mss};
  assign context_legal = !context_info.error && context_info.mss != '0 &&
                         largest_frame <= 15'(FRAME_LIMIT) &&
                         !(context_info.outer && context_info.mss <= 14'(OUTER_BYTES));

  always_comb begin
    chunk_ready = 1'b0;
    if (!chunk_held) begin
      if (send_state == SEND_RUN)
        chunk_ready = !abort_pending;
      else if (send_state == SEND_DRAIN)
        chunk_ready = pipeline_empty;
    end
  end

  // Treat a zero-length chunk as an error chunk, since it would give an empty piece.
  assign chunk_take    = chunk_valid && chunk_ready;
  assign chunk_bad     = chunk.error || chunk.length == '0;
  assign abort_current = send_state == SEND_RUN && chunk_take && chunk_bad;
  assign drain_release = send_state == SEND_DRAIN && pipeline_empty &&
                         ((chunk_held && !chunk_error) || (chunk_take && !chunk.error));

  // Take the span's slots from the fill slot on, wrapping past slot 3
  always_comb begin
    case (fill_slot)
      2'd0:    fill_members = span_members;
      2'd1:    fill_members = {span_members[2:0], span_members[3]};
      2'd2:    fill_members = {span_members[1:0], span_members[3:2]};
      default: fill_members = {span_members[0], span_members[3:1]};
    endcase
  end

  assign allocate  = send_state == SEND_RUN && !abort_pending && chunk_held && !segment_open &&
                     span_settled && (slot_in_use & fill_members) == '0 && queue_credit != '0;
  assign cut_step  = send_state == SEND_RUN && !abort_pending && chunk_held && segment_open &&
                     !cut_valid;
  assign emit_step = send_state == SEND_RUN && !abort_pending && cut_valid && !piece_valid;

  assign segment_closes = cut_fills_segment || (cut_ends_chunk && chunk_last);
  assign send_closes    = cut_ends_chunk && chunk_last;

  // Place the piece so that its first byte lands on the running output lane.
  assign emit_lane     = segment_fill[1:0];
  assign emit_base     = chunk_address - {11'd0, emit_lane};
  assign emit_words    = 8'((cut_length + {8'd0, emit_lane} + 10'd3) >> 2);
  assign emit_end_lane = emit_lane + cut_length[1:0] - 2'd1;

  assign planner_push = (send_state == SEND_DISCARD && segment_open) ||
                        (send_state == SEND_END && pipeline_empty && queue_credit != '0);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      send_state    <= SEND_IDLE;
      send_result   <= STATUS_DONE;
      abort_pending <= 1'b0;
      chunk_held    <= 1'b0;
      chunk_error   <= 1'b0;
      chunk_last    <= 1'b0;
      segment_open  <= 1'b0;
      cut_valid     <= 1'b0;
      piece_valid   <= 1'b0;
      fill_slot     <= '0;
    end else begin
      if (take_piece)
        piece_valid <= 1'b0;

      if (send_state != SEND_IDLE && abort_all)
        abort_pending <= 1'b1;

      case (send_state)
        SEND_IDLE: begin
          if (send_take) begin
            abort_pending <= 1'b0;
            if (abort_all) begin
              send_result <= STATUS_ABORTED;
              send_state  <= SEND_DRAIN;
            end else if (send_info.total_length == '0) begin
              send_result <= STATUS_REJECTED;
              send_state  <= SEND_DRAIN;
            end else begin
              send_result <= STATUS_DONE;
              send_state  <= SEND_SETTLE;
            end
          end
        end

        SEND_SETTLE: begin
          if (abort_pending) begin
            send_result <= STATUS_ABORTED;
            send_state  <= SEND_DRAIN;
          end else if (pipeline_empty && segment_queue_empty && !segment_valid) begin
            send_state <= SEND_REQUEST;
          end
        end

        SEND_REQUEST: begin
          if (context_request_ready)
            send_state <= SEND_CONTEXT;
        end

        // The header generator drops a request it holds when it aborts.
        SEND_CONTEXT: begin
          if (abort_pending || abort_all) begin
            send_result <= STATUS_ABORTED;
            send_state  <= SEND_DRAIN;
          end else if (context_valid) begin
            if (!context_legal) begin
              send_result <= STATUS_REJECTED;
              send_state  <= SEND_DRAIN;
            end else begin
              send_state <= SEND_RUN;
            end
          end
        end

        SEND_RUN: begin
          if (abort_pending) begin
            send_result <= STATUS_ABORTED;
            cut_valid   <= 1'b0;
            send_state  <= SEND_DRAIN;
          end else if (chunk_take) begin
            chunk_held  <= 1'b1;
            chunk_error <= chunk.error;
            chunk_last  <= chunk.last || chunk_bad;
            if (chunk_bad) begin
              send_result <= (chunk.error && chunk.rejected) ? STATUS_REJECTED : STATUS_ABORTED;
              send_state  <= SEND_DRAIN;
            end
          end else if (allocate) begin
            segment_open <= 1'b1;
            fill_slot    <= fill_slot + segment_span;
          end else if (cut_step) begin
            cut_valid <= 1'b1;
          end else if (emit_step) begin
            cut_valid   <= 1'b0;
            piece_valid <= 1'b1;
            if (cut_ends_chunk)
              chunk_held <= 1'b0;
            if (segment_closes)
              segment_open <= 1'b0;
            if (send_closes)
              send_state <= SEND_END;
          end
        end

        SEND_DRAIN: begin
          if (pipeline_empty) begin
            if (chunk_held) begin
              chunk_held <= 1'b0;
              if (chunk_last)
                send_state <= SEND_DISCARD;
            end else if (chunk_take && (chunk.last || chunk.error)) begin
              send_state <= SEND_DISCARD;
            end
          end
        end

        SEND_DISCARD: begin
          segment_open <= 1'b0;
          send_state   <= SEND_END;
        end

        SEND_END: begin
          if (planner_push)
            send_state <= SEND_IDLE;
        end

        default: send_state <= SEND_IDLE;
      endcase
    end
  end

  // Size each segment's span from the smaller of the MSS and the rest of the send
  // A span holds a frame of up to its bytes less one word. The rest of the send
  // is exact, because fetch rejects a descriptor whose fragments do not add up
  // to its total length. The span is registered a cycle after the offset
  // moves, so allocation waits for span_settled.
  assign context_load = send_state == SEND_CONTEXT && context_valid;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      largest_span <= 2'd1;
      segment_span <= 2'd1;
      span_members <= 4'b0001;
      span_settled <= 1'b0;
    end else begin
      if (context_load) begin
        if (largest_frame <= 15'(SLOT_BYTES - 4))
          largest_span <= 2'd1;
        else if (largest_frame <= 15'(2 * SLOT_BYTES - 4))
          largest_span <= 2'd2;
        else
          largest_span <= 2'd3;
      end

      span_settled <= !(context_load || emit_step);
      if (largest_span == 2'd3 && send_remaining > {3'd0, two_slot_payload}) begin
        segment_span <= 2'd3;
        span_members <= 4'b0111;
      end else if (largest_span != 2'd1 && send_remaining > {3'd0, one_slot_payload}) begin
        segment_span <= 2'd2;
        span_members <= 4'b0011;
      end else begin
        segment_span <= 2'd1;
        span_members <= 4'b0001;
      end
    end
  end

  // planner data
  always_ff @(posedge clk_core) begin
    if (send_take)
      send_current <= send_info;

    // Put the payload after the outer header and cut it at the inner MSS.
    if (context_load) begin
      header_length  <= context_info.header_length + (context_info.outer ? 8'(OUTER_BYTES) : 8'd0);
      segment_limit  <= context_info.mss - (context_info.outer ? 14'(OUTER_BYTES) : 14'd0);
      send_offset    <= '0;
      send_remaining <= send_current.total_length;
      segment_first  <= 1'b1;

      // Find the payload bytes that fit one and two slots behind the header
      one_slot_payload <= (context_info.outer ? 14'(SLOT_BYTES - 4 - OUTER_BYTES) : 14'(SLOT_BYTES - 4))
                          - {6'd0, context_info.header_length};
      two_slot_payload <= (context_info.outer ? 14'(2 * SLOT_BYTES - 4 - OUTER_BYTES) : 14'(2 * SLOT_BYTES - 4))
                          - {6'd0, context_info.header_length};
    end

    if (send_state == SEND_RUN && chunk_take) begin
      chunk_address   <= {chunk.ring_word, chunk.first_lane};
      chunk_remaining <= chunk.length;
    end

    if (allocate) begin
      segment_slot   <= fill_slot;
      segment_room   <= segment_limit;
      segment_bytes  <= '0;
      segment_fill   <= {6'd0, header_length};
      segment_offset <= send_offset;
    end

    // Cut at the MSS or at the chunk end, whichever comes first.
    if (cut_step) begin
      cut_length        <= {4'd0, chunk_remaining} < segment_room ? chunk_remaining
                                                                  : segment_room[9:0];
      cut_fills_segment <= segment_room <= {4'd0, chunk_remaining};
      cut_ends_chunk    <= {4'd0, chunk_remaining} <= segment_room;
    end

    if (emit_step) begin
      piece.half_start    <= emit_base[12:2];
      piece.shift         <= emit_base[1:0];
      piece.word_count    <= emit_words;
      piece.slot          <= segment_slot;
      piece.word_start    <= {segment_slot + segment_fill[13:12], segment_fill[11:2]};
      piece.first_mask    <= 4'b1111 << emit_lane;
      piece.last_mask     <= 4'b1111 >> (2'd3 - emit_end_lane);
      piece.release_chunk <= cut_ends_chunk;
      piece.close         <= segment_closes;

      chunk_address   <= chunk_address + {3'd0, cut_length};
      chunk_remaining <= chunk_remaining - cut_length;
      segment_room    <= segment_room - {4'd0, cut_length};
      segment_bytes   <= segment_bytes + {4'd0, cut_length};
      segment_fill    <= segment_fill + {4'd0, cut_length};
      send_offset     <= send_offset + {7'd0, cut_length};
      send_remaining  <= send_remaining - {7'd0, cut_length};
      if (segment_closes)
        segment_first <= 1'b0;
    end
  end

  // slot records
  always_ff @(posedge clk_core) begin
    if (emit_step && segment_closes) begin
      slot_offset[segment_slot]         <= segment_offset;
      slot_payload_length[segment_slot] <= segment_bytes + {4'd0, cut_length};
      slot_frame_length[segment_slot]   <= segment_fill + {4'd0, cut_length};
      slot_first[segment_slot]          <= segment_first;
      slot_last[segment_slot]           <= send_closes;
    end
  end

  // copy queue credit
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      queue_credit <= 4'(COPY_QUEUE_DEPTH);
    else
      queue_credit <= queue_credit
                      - {3'd0, allocate || (send_state == SEND_END && planner_push)}
                      + {3'd0, copy_queue_pop};
  end

  //--------------------------------------------------------------------------
  // Slot state

  always_comb begin
    copy_protect = '0;
    if (copy_active)
      copy_protect[copy_slot] = 1'b1;
    if (copy_start)
      copy_protect[copy_queue_head.slot] = 1'b1;
  end

  // Discard every slot that is not on its way to the MAC.
  always_comb begin
    discard_next = slot_discard;
    if (allocate)
      discard_next[fill_slot] = 1'b0;
    if (abort_current)
      discard_next = discard_next | (slot_in_use & slot_current & ~copy_protect);
    if (abort_all)
      discard_next = discard_next | (slot_in_use & ~copy_protect);
    if (send_state == SEND_DISCARD && segment_open)
      discard_next[segment_slot] = 1'b1;
  end

  // Stop waiting for headers that an aborting header generator abandons. A
  // slot still queued for hand-over keeps its pending bit until it is skipped.
  always_comb begin
    pending_next = slot_pending;
    handed_next  = slot_handed;
    if (segment_take)
      handed_next[segment.slot] = 1'b1;
    if (header_done_valid) begin
      pending_next[header_done_slot] = 1'b0;
      handed_next[header_done_slot]  = 1'b0;
    end
    if (segment_skip)
      pending_next[segment_queue_head.slot] = 1'b0;
    if (abort_all) begin
      pending_next = pending_next & ~handed_next;
      handed_next  = '0;
    end
    if (segment_queue_push)
      pending_next[close_slot] = 1'b1;
  end

  // Free every slot of a segment's span when its copy ends or it is dropped.
  always_comb begin
    in_use_next = slot_in_use;
    if (copy_done || tx_drop)
      in_use_next = in_use_next & ~slot_members[copy_slot];
    if (copy_drop)
      in_use_next = in_use_next & ~slot_members[copy_queue_head.slot];
    if (allocate)
      in_use_next = in_use_next | fill_members;
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      slot_in_use  <= '0;
      slot_current <= '0;
      slot_discard <= '0;
      slot_pending <= '0;
      slot_handed  <= '0;
    end else begin
      slot_in_use  <= in_use_next;
      slot_discard <= discard_next;
      slot_pending <= pending_next;
      slot_handed  <= handed_next;

      if (send_take)
        slot_current <= '0;

      if (allocate)
        slot_current[fill_slot] <= 1'b1;
    end
  end

  // Keep the span with the segment's record at its first slot
  always_ff @(posedge clk_core) begin
    if (allocate)
      slot_members[fill_slot] <= fill_members;
  end

  //--------------------------------------------------------------------------
  // Beat issue

  // Read one 32-bit ring half a cycle, one half more than the words written.
  assign take_piece = piece_valid && (!beat_active || beat_left == '0);

  always_comb begin
    beat_out.write         = beat_writing;
    beat_out.high_half     = beat_half[0];
    beat_out.shift         = beat_shift;
    beat_out.slot          = beat_slot;
    beat_out.address       = beat_word;
    beat_out.mask          = (beat_first ? beat_first_mask : 4'b1111) &
                             (beat_left == '0 ? beat_last_mask : 4'b1111);
    beat_out.release_chunk = beat_left == '0 && beat_release;
    beat_out.close         = beat_left == '0 && beat_close;
  end

  assign ring_read_enable  = beat_active;
  assign ring_read_address = beat_half[10:1];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      beat_active <= 1'b0;
    else if (take_piece)
      beat_active <= 1'b1;
    else if (beat_left == '0)
      beat_active <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (take_piece) begin
      beat_shift      <= piece.shift;
      beat_slot       <= piece.slot;
      beat_first_mask <= piece.first_mask;
      beat_last_mask  <= piece.last_mask;
      beat_release    <= piece.release_chunk;
      beat_close      <= piece.close;
      beat_half    <= piece.half_start;
      beat_left    <= piece.word_count;
      beat_word    <= piece.word_start;
      beat_writing <= 1'b0;
      beat_first   <= 1'b1;
    end else if (beat_active) begin
      beat_half    <= beat_half + 11'd1;
      beat_left    <= beat_left - 8'd1;
      beat_writing <= 1'b1;
      if (beat_writing) begin
        beat_word  <= beat_word + 12'd1;
        beat_first <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Fill pipeline

  assign pipeline_empty = !cut_valid && !piece_valid && !beat_active && !ring_valid &&
                          !align_valid && !store_valid && !sum_valid && !fold_valid &&
                          !close_valid;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      ring_valid         <= 1'b0;
      align_valid         <= 1'b0;
      store_valid         <= 1'b0;
      sum_valid           <= 1'b0;
      fold_valid          <= 1'b0;
      close_valid         <= 1'b0;
      chunk_release_pulse <= 1'b0;
      sum_accumulator     <= '0;
    end else begin
      ring_valid         <= beat_active;
      align_valid         <= ring_valid;
      store_valid         <= align_valid;
      sum_valid           <= store_valid && store_write;
      fold_valid          <= sum_valid && sum_close;
      close_valid         <= fold_valid;
      chunk_release_pulse <= (ring_valid && ring_beat.release_chunk) || drain_release;

      // Accumulate without an end-around carry; 2,255 words cannot overflow 30 bits.
      // A discarded segment never closes, so its partial sum is cleared here.
      if (send_state == SEND_DISCARD)
        sum_accumulator <= '0;
      else if (sum_valid)
        sum_accumulator <= sum_close ? '0 : sum_accumulator + {13'd0, sum_pair};
    end
  end

  always_ff @(posedge clk_core) begin
    ring_beat <= beat_out;

    // Select the ring half and keep the previous one for the shift.
    align_write    <= ring_beat.write;
    align_close    <= ring_beat.close;
    align_shift    <= ring_beat.shift;
    align_slot     <= ring_beat.slot;
    align_address  <= ring_beat.address;
    align_mask     <= ring_beat.mask;
    align_current  <= ring_beat.high_half ? ring_read_data[63:32] : ring_read_data[31:0];
    align_previous <= align_current;

    // Shift by the lane difference fixed for the piece.
    store_write   <= align_valid && align_write;
    store_close   <= align_close;
    store_slot    <= align_slot;
    store_address <= align_address;
    store_mask    <= align_mask;
    case (align_shift)
      2'd0:    store_data <= align_previous;
      2'd1:    store_data <= {align_current[7:0],  align_previous[31:8]};
      2'd2:    store_data <= {align_current[15:0], align_previous[31:16]};
      default: store_data <= {align_current[23:0], align_previous[31:24]};
    endcase

    // Add the two byte pairs of the written lanes, first byte high.
    sum_close <= store_close;
    sum_slot  <= store_slot;
    sum_pair  <= {1'b0, store_mask[0] ? store_data[7:0]   : 8'd0,
                        store_mask[1] ? store_data[15:8]  : 8'd0}
               + {1'b0, store_mask[2] ? store_data[23:16] : 8'd0,
                        store_mask[3] ? store_data[31:24] : 8'd0};

    // Fold once per segment.
    fold_slot     <= sum_slot;
    fold_total    <= sum_accumulator + {13'd0, sum_pair};
    close_slot    <= fold_slot;
    close_partial <= {1'b0, fold_total[15:0]} + {3'd0, fold_total[29:16]};
  end

  line_buffer buffer (
    .clk_core            (clk_core),
    .fill_write_enable   (store_valid && store_write),
    .fill_address        (store_address),
    .fill_data           (store_data),
    .fill_mask           (store_mask),
    .header_write_enable (header_write_enable),
    .header_address      ({header_write_slot, 1'b0, header_write_address}),
    .header_data         (header_write_data),
    .header_mask         (header_write_mask),
    .copy_read_enable    (copy_read),
    .copy_address        (copy_address),
    .copy_data           (tx_data)
  );

  //--------------------------------------------------------------------------
  // Segment hand-over

  // Swap the sum bytes when the payload starts at an odd slot byte.
  always_comb begin
    close_sum = close_partial[15:0] + {15'd0, close_partial[16]};
    if (header_length[0])
      close_sum = {close_sum[7:0], close_sum[15:8]};
  end

  always_comb begin
    segment_queue_data.slot           = close_slot;
    segment_queue_data.offset         = slot_offset[close_slot];
    segment_queue_data.payload_length = slot_payload_length[close_slot];
    segment_queue_data.first          = slot_first[close_slot];
    segment_queue_data.last           = slot_last[close_slot];
    segment_queue_data.payload_sum    = close_sum;
  end

  assign segment_queue_push = close_valid && !slot_discard[close_slot];
  assign segment_skip       = !segment_queue_empty && slot_discard[segment_queue_head.slot];
  assign segment_load       = !segment_queue_empty && !segment_skip &&
                              (!segment_valid || segment_ready);
  assign segment_queue_pop  = segment_skip || segment_load;
  assign segment_take       = segment_valid && segment_ready;

  segmenter_fifo #(.WIDTH($bits(segment_t)), .DEPTH(SLOTS)) segment_queue (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .push      (segment_queue_push),
    .push_data (segment_queue_data),
    .pop       (segment_queue_pop),
    .head      (segment_queue_head),
    .empty     (segment_queue_empty)
  );

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      segment_valid <= 1'b0;
    else if (segment_load)
      segment_valid <= 1'b1;
    else if (segment_ready)
      segment_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (segment_load)
      segment <= segment_queue_head;
  end

  //--------------------------------------------------------------------------
  // Copy queue

  always_comb begin
    copy_queue_push      = close_valid || planner_push;
    copy_queue_data      = '0;
    copy_queue_data.slot = close_slot;
    if (planner_push) begin
      copy_queue_data.slot    = segment_slot;
      copy_queue_data.marker  = send_state == SEND_END;
      copy_queue_data.send_id = send_current.send_id;
      copy_queue_data.result  = send_result;
    end
  end

  segmenter_fifo #(.WIDTH($bits(copy_item_t)), .DEPTH(COPY_QUEUE_DEPTH)) copy_queue (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .push      (copy_queue_push),
    .push_data (copy_queue_data),
    .pop       (copy_queue_pop),
    .head      (copy_queue_head),
    .empty     (copy_queue_empty)
  );

  //--------------------------------------------------------------------------
  // Copy to the MAC

  assign copy_head_ready = !copy_queue_empty && !copy_active;
  assign copy_start  = copy_head_ready && !copy_queue_head.marker &&
                       !slot_pending[copy_queue_head.slot] && !slot_discard[copy_queue_head.slot];
  assign copy_drop   = copy_head_ready && !copy_queue_head.marker &&
                       !slot_pending[copy_queue_head.slot] && slot_discard[copy_queue_head.slot];
  assign copy_report = copy_head_ready && copy_queue_head.marker && !result_valid;
  assign copy_queue_pop = copy_start || copy_drop || copy_report;

  // Header writes own the shared port, so a copy read waits for a free cycle.
  assign copy_read = copy_active && copy_words_left != '0 && !header_write_enable &&
                     (!copy_data_valid || tx_ready);
  assign copy_done = tx_valid && tx_ready && tx_last && !tx_drop;

  // Cut a copy of an aborted send while transmit is disabled
  // Without the cut the copy could wait for room in a full FIFO until the bit is set again, and
  // the abort would not end. The MAC gives up the words written, and the send ends aborted.
  assign tx_drop = copy_aborted && !transmit_enable;

  assign tx_valid      = copy_data_valid;
  assign tx_last       = copy_data_last;
  assign tx_last_bytes = copy_length[1:0] - 2'd1;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      copy_active      <= 1'b0;
      copy_data_valid  <= 1'b0;
      copy_segments    <= '0;
      copy_lost        <= 1'b0;
      copy_aborted     <= 1'b0;
      result_valid     <= 1'b0;
      frame_sent_pulse <= 1'b0;
    end else begin
      frame_sent_pulse <= copy_done;

      if (copy_start)
        copy_active <= 1'b1;
      else if (copy_done || tx_drop)
        copy_active <= 1'b0;

      if (tx_drop)
        copy_data_valid <= 1'b0;
      else if (copy_read)
        copy_data_valid <= 1'b1;
      else if (tx_ready)
        copy_data_valid <= 1'b0;

      // Mark a copy that has begun when the port's sends are aborted, until it ends
      if (copy_done || tx_drop)
        copy_aborted <= 1'b0;
      else if (abort_all && (copy_active || copy_start))
        copy_aborted <= 1'b1;

      if (copy_done)
        copy_segments <= copy_segments + 16'd1;
      if (copy_drop || tx_drop)
        copy_lost <= 1'b1;
      if (copy_report) begin
        copy_segments <= '0;
        copy_lost     <= 1'b0;
      end

      if (copy_report)
        result_valid <= 1'b1;
      else if (result_ready)
        result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (copy_start) begin
      copy_slot       <= copy_queue_head.slot;
      copy_address    <= {copy_queue_head.slot, 10'd0};
      copy_length     <= slot_frame_length[copy_queue_head.slot];
      copy_words_left <= 12'((slot_frame_length[copy_queue_head.slot] + 14'd3) >> 2);
    end else if (copy_read) begin
      copy_address    <= copy_address + 12'd1;
      copy_words_left <= copy_words_left - 12'd1;
    end

    if (copy_read)
      copy_data_last <= copy_words_left == 12'd1;

    if (copy_done)
      frame_bytes <= copy_length;

    // Report rejected, else aborted when any segment of the send was dropped.
    if (copy_report) begin
      result.send_id  <= copy_queue_head.send_id;
      result.segments <= copy_segments;
      if (copy_queue_head.result == STATUS_REJECTED)
        result.result <= STATUS_REJECTED;
      else if (copy_queue_head.result == STATUS_ABORTED || copy_lost)
        result.result <= STATUS_ABORTED;
      else
        result.result <= STATUS_DONE;
    end
  end

  //--------------------------------------------------------------------------
  // Idle

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core)
      segmenter_idle <= 1'b1;
    else
      segmenter_idle <= send_state == SEND_IDLE && pipeline_empty && copy_queue_empty &&
                        !copy_active && !result_valid && slot_in_use == '0 &&
                        segment_queue_empty && !segment_valid;
  end

endmodule
