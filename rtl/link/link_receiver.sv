// Link receiver
module link_receiver #(
  parameter bit SHORT_TIMERS = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        transmitter_reset,
  input  logic [39:0] lane_data,

  output logic        delay_loadn,
  output logic [9:0]  delay_move,

  output logic        epoch,
  output logic        restart,
  output logic        aligned,
  output logic        peer_alive,
  output logic        ready,
  output logic        peer_ready,
  output logic        up,

  output logic        queue_clear,
  output logic        posted_write_enable,
  output logic [65:0] posted_write_data,
  output logic        posted_write_commit,
  input  logic        posted_write_full,

  output logic        ring_write_enable,
  output logic [1:0]  ring_write_port,
  output logic [9:0]  ring_write_address,
  output logic [63:0] ring_write_data,
  output logic [5:0]  tag_lookup_tag,
  input  logic [9:0]  tag_lookup_base,
  input  logic [6:0]  tag_lookup_words,

  output logic        tag_done_write,
  output logic [6:0]  tag_done_data,
  input  logic        tag_done_full,

  output logic [7:0]  rdreq_credit_limit,
  output logic [15:0] rxbuf_credit_limit,
  output logic [3:0]  host_status_valid,
  output logic [63:0] host_status_id
);

  import tso_pkg::*;
  import link_crc_pkg::*;

  localparam int TRAIN_TIMEOUT_BITS = SHORT_TIMERS ? 13 : 16;

  localparam logic [2:0] FAULT_CRC8       = 3'd1;
  localparam logic [2:0] FAULT_CRC32      = 3'd2;
  localparam logic [2:0] FAULT_TYPE       = 3'd3;
  localparam logic [2:0] FAULT_MARKER     = 3'd4;
  localparam logic [2:0] FAULT_TRAINING   = 3'd5;
  localparam logic [2:0] FAULT_COMPLETION = 3'd6;
  localparam logic [2:0] FAULT_OVERFLOW   = 3'd7;

  typedef enum logic [3:0] {START = 4'b0001, ALIGN = 4'b0010, TRAIN = 4'b0100, UP = 4'b1000} state_t;
  typedef enum logic [2:0] {BETWEEN = 3'b001, PAYLOAD = 3'b010, TRAILER = 3'b100} frame_t;

  state_t state;
  frame_t frame;

  logic        align_enable;
  logic        align_aligned;
  logic        align_failed;
  logic [39:0] cycle_word;
  logic [2:0]  cycle_index;
  logic        block_valid;
  logic        block_normal;
  logic        block_inverse;

  logic        fault;
  logic [2:0]  fault_code;
  // verilator lint_off UNUSEDSIGNAL
  // Last fault, kept for the testbench and for a logic analyser.
  logic [2:0]  fault_cause;
  // verilator lint_on UNUSEDSIGNAL
  logic [TRAIN_TIMEOUT_BITS-1:0] train_timer;
  logic        train_timeout;
  logic        train_restart;
  logic [3:0]  good_words;
  logic [15:0] host_rxbuf_size;
  logic [7:0]  host_rdreq_slots;
  logic [15:0] rxbuf_freed;
  logic [7:0]  rdreq_freed;

  // verilator lint_off PROCASSINIT
  logic epoch_state = 1'b0;
  // verilator lint_on PROCASSINIT

  // Keep a local copy of the reset for the framing and training logic,
  // asserted with the reset and released a cycle later. The lane alignment
  // takes its own copy. It starts asserted from configuration, because the
  // epoch has no reset and takes the first cycle's value for good.
  // verilator lint_off PROCASSINIT
  logic local_reset = 1'b1;
  // verilator lint_on PROCASSINIT

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset) local_reset <= 1'b1;
    else local_reset <= 1'b0;
  end

  link_rx_align #(.SHORT_TIMERS(SHORT_TIMERS)) align (
    .clk, .reset, .enable(align_enable), .lane_data,
    .delay_loadn, .delay_move,
    .aligned(align_aligned), .failed(align_failed),
    .cycle_word, .cycle_index, .block_valid, .block_normal, .block_inverse
  );

  // Enable the alignment a cycle after the state, off its long reset paths.
  // The state machine waits for the enable, so no old result is taken.
  always_ff @(posedge clk) align_enable <= !local_reset && (state != START);

  assign epoch        = epoch_state;
  assign aligned      = (state == TRAIN) || (state == UP);
  assign up           = (state == UP);

  // Toggle the epoch at the start of a training after reset or after the
  // link was up, not on a retry. It takes its initial value from
  // configuration and has no reset, so that a link reset can never bring
  // back an old epoch. The toggle waits for the end of the reset, because
  // the state rests in START through it and would count its cycles.
  logic epoch_pending;

  always_ff @(posedge clk) begin
    if (!local_reset && state == START && epoch_pending) epoch_state <= ~epoch_state;
  end

  // toggle on every start, to send the transmitter back to the pattern
  always_ff @(posedge clk) begin
    if (local_reset) begin
      restart       <= 1'b0;
      epoch_pending <= 1'b1;
    end else if (state == START) begin
      if (!transmitter_reset) restart <= ~restart;
      epoch_pending <= 1'b0;
    end else if (state == UP) begin
      epoch_pending <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // gearbox, 8 cycles of 40 bits to 5 words

  logic [63:0]  residue;
  logic [103:0] gathered;
  logic [6:0]   residue_bits;
  logic         word_emit;
  logic [2:0]   word_slot;
  logic         a_valid;
  logic [63:0]  a_word;
  logic [2:0]   a_slot;

  always_comb begin
    residue_bits = '0;
    word_emit    = 1'b0;
    word_slot    = '0;
    case (cycle_index)
      3'd0: residue_bits = 7'd0;
      3'd1: begin residue_bits = 7'd40; word_emit = 1'b1; word_slot = 3'd0; end
      3'd2: residue_bits = 7'd16;
      3'd3: begin residue_bits = 7'd56; word_emit = 1'b1; word_slot = 3'd1; end
      3'd4: begin residue_bits = 7'd32; word_emit = 1'b1; word_slot = 3'd2; end
      3'd5: residue_bits = 7'd8;
      3'd6: begin residue_bits = 7'd48; word_emit = 1'b1; word_slot = 3'd3; end
      default: begin residue_bits = 7'd24; word_emit = 1'b1; word_slot = 3'd4; end
    endcase
    gathered = {40'h0, residue} | ({64'h0, cycle_word} << residue_bits);
  end

  always_ff @(posedge clk) begin
    residue <= word_emit ? {24'h0, gathered[103:64]} : gathered[63:0];
    a_word  <= gathered[63:0];
    a_slot  <= word_slot;
    a_valid <= word_emit && aligned;
  end

  // ------------------------------------------------------------------
  // word decode, with the type and field checks taken from the gearbox word

  logic [9:0]  block_count;
  logic        block_last;
  logic [15:0] marker_expected;

  logic        b_valid;
  logic [63:0] b_word;
  logic [2:0]  b_slot;
  logic [7:0]  b_crc8_syndrome;
  logic        b_idle;
  logic        b_marker;
  logic        b_training;
  logic        b_training_index;
  logic        b_posted;
  logic        b_completion;
  logic        b_length_zero;
  logic        b_length_one;
  logic        b_marker_count;
  logic        b_marker_slot;
  logic        b_slot_zero;
  logic        b_stale;
  logic [9:0]  b_expected;
  logic [31:0] b_crc_word [4];
  logic [31:0] b_crc_half [2];

  always_ff @(posedge clk) begin
    b_valid           <= a_valid;
    b_word            <= a_word;
    b_slot            <= a_slot;
    b_crc8_syndrome   <= link_crc8(a_word[63:8]) ^ a_word[7:0];
    b_idle            <= (a_word[63:56] == LW_IDLE);
    b_marker          <= (a_word[63:56] == LW_MARKER);
    b_training        <= (a_word[63:56] == LW_TRAIN);
    b_training_index  <= (a_word[63:56] == LW_TRAIN) && (a_word[55:53] == a_slot);
    b_posted          <= (a_word[63:56] == PT_POSTED_WRITE) || (a_word[63:56] == PT_REG_READ);
    b_completion      <= (a_word[63:56] == PT_READ_COMPLETION);
    b_length_zero     <= (a_word[55:48] == 8'd0);
    b_length_one      <= (a_word[55:48] == 8'd1);
    b_marker_count    <= (a_word[55:40] == marker_expected);
    b_marker_slot     <= (a_slot == 3'd0) && block_last;
    b_slot_zero       <= (a_slot == 3'd0);
    b_stale           <= (a_word[41] != epoch_state);
    b_expected        <= (10'(a_word[30:28]) + 10'(a_word[39:31]) + 10'd8) >> 3;
    block_last        <= (block_count == 10'd1023);

    // Take the CRC-32 terms of the word alone, for the packet and the
    // trailer, in parts of 16 bits that the next stage adds, so that
    // neither stage holds the whole XOR tree.
    for (int part = 0; part < 4; part++)
      b_crc_word[part] <= link_crc32_word(32'h0, 64'(a_word[16*part +: 16]) << (16 * part));
    for (int part = 0; part < 2; part++)
      b_crc_half[part] <= link_crc32_half(32'h0, 32'(a_word[16*part +: 16]) << (16 * part));
  end

  // Check the CRC-8 syndrome and combine it with the type flags a cycle
  // before the framing, so that the framing sees single flags and no CRC
  // logic.
  logic        c_valid;
  logic [63:0] c_word;
  logic [2:0]  c_slot;
  logic        c_slot_zero;
  logic        c_posted;
  logic        c_completion;
  logic        c_length_zero;
  logic        c_length_one;
  logic        c_stale;
  logic [9:0]  c_expected;
  logic [31:0] c_crc_word;
  logic [31:0] c_crc_half;
  logic        c_marker_good;
  logic        c_training_good;
  logic [2:0]  c_between_code;
  logic        c_marker;
  logic        c_frame;
  logic        c_header_frame;
  logic        c_idle_frame;
  logic        c_marker_fault;
  logic        c_frame_fault;
  logic        c_enter_up;
  logic        c_other_word;
  logic        b_crc8_ok;

  assign b_crc8_ok = (b_crc8_syndrome == 8'd0);

  always_ff @(posedge clk) begin
    c_valid         <= b_valid;
    c_word          <= b_word;
    c_slot          <= b_slot;
    c_slot_zero     <= b_slot_zero;
    c_posted        <= b_posted;
    c_completion    <= b_completion;
    c_length_zero   <= b_length_zero;
    c_length_one    <= b_length_one;
    c_stale         <= b_stale;
    c_expected      <= b_expected;
    c_crc_word      <= b_crc_word[0] ^ b_crc_word[1] ^ b_crc_word[2] ^ b_crc_word[3];
    c_crc_half      <= b_crc_half[0] ^ b_crc_half[1];
    c_marker_good   <= b_crc8_ok && b_marker && b_marker_count;
    c_training_good <= b_crc8_ok && b_training_index;

    // Combine the slot with the word checks for the framing below, which
    // then adds only the link state and its own state.
    c_marker        <= b_valid && b_marker_slot;
    c_frame         <= b_valid && !b_marker_slot;
    c_header_frame  <= b_valid && !b_marker_slot && b_crc8_ok && (b_posted || b_completion);
    c_idle_frame    <= b_valid && !b_marker_slot && b_crc8_ok && b_idle;
    c_marker_fault  <= b_valid && b_marker_slot && !(b_crc8_ok && b_marker && b_marker_count);
    c_frame_fault   <= b_valid && !b_marker_slot &&
                       (!b_crc8_ok || b_marker || b_training || !(b_idle || b_posted || b_completion));
    c_enter_up      <= b_valid && b_crc8_ok && b_idle && b_slot_zero;
    c_other_word    <= b_valid && !(b_crc8_ok && b_training_index) && !(b_crc8_ok && b_idle && b_slot_zero);
    if (!b_crc8_ok) c_between_code <= FAULT_CRC8;
    else if (b_marker) c_between_code <= FAULT_MARKER;
    else if (b_training) c_between_code <= FAULT_TRAINING;
    else c_between_code <= FAULT_TYPE;
  end

  // words by their place in the framing
  logic live;
  logic marker_word;
  logic marker_good;
  logic idle_word;
  logic header_word;
  logic payload_word;
  logic trailer_word;
  logic good_training;

  assign live          = (state == UP);
  assign marker_word   = live && c_marker;
  assign marker_good   = c_marker_good;
  assign idle_word     = live && c_idle_frame && (frame == BETWEEN);
  assign header_word   = live && c_header_frame && (frame == BETWEEN);
  assign payload_word  = live && c_frame && (frame == PAYLOAD);
  assign trailer_word  = live && c_frame && (frame == TRAILER);
  assign good_training = c_training_good;

  // ------------------------------------------------------------------
  // framing state

  logic [7:0]  payload_remaining;
  logic        payload_last;
  logic [7:0]  payload_index;
  logic        packet_completion;
  logic [31:0] crc_state;

  logic [5:0]  completion_tag;
  logic        completion_stale;
  logic        completion_error;
  logic [7:0]  completion_length;
  logic [9:0]  completion_expected;

  logic        lookup_step1;
  logic        lookup_step2;
  logic        completion_write_ok;
  logic [9:0]  completion_base;
  logic        completion_mismatch;
  logic        lookup_mismatch;
  logic        length_unexpected;
  logic        length_nonzero;

  logic        trailer_check;
  logic [31:0] trailer_calculated;
  logic [31:0] trailer_received;
  logic [31:8] trailer_credit;
  logic        trailer_completion;
  logic        trailer_stale;
  logic [6:0]  trailer_tag_done;

  logic        posted_stage_enable;
  logic [65:0] posted_stage_data;
  logic        posted_stage2_enable;
  logic [65:0] posted_stage2_data;
  logic        trailer_result;
  logic        trailer_match;
  logic [31:8] result_credit;
  logic        result_completion;
  logic        result_stale;
  logic [6:0]  result_tag_done;
  logic        overflow;

  logic        ring_stage1_valid;
  logic [7:0]  ring_stage1_index;
  logic [63:0] ring_stage1_data;
  logic        ring_stage2_valid;
  logic [7:0]  ring_stage2_index;
  logic [63:0] ring_stage2_data;

  // alignment check in training
  logic        block_words_good;
  logic        block_words_bad;
  logic [1:0]  bad_blocks;

  // Compare the header's length with its address a cycle before the tag
  // lookup returns, which leaves only the table's word count to the lookup
  // cycle. A header is followed by at least one word, so the compare is taken
  // before the next header can load the fields.
  always_ff @(posedge clk) begin
    length_unexpected <= (10'(completion_length) != completion_expected);
    length_nonzero    <= (completion_length != 8'd0);
  end

  assign lookup_mismatch = !completion_stale &&
                           (completion_error ? length_nonzero
                                             : (length_unexpected ||
                                                completion_length != 8'(tag_lookup_words)));

  // Data stages load every cycle and only their valid bits follow the
  // framing, which keeps the framing decode off the wide enables.
  always_ff @(posedge clk) begin
    posted_stage_data  <= {frame == BETWEEN, (frame == BETWEEN) ? c_length_zero : payload_last, c_word};
    posted_stage2_data <= posted_stage_data;
    posted_write_data  <= posted_stage2_data;

    ring_stage1_index  <= payload_index;
    ring_stage1_data   <= c_word;
    ring_stage2_index  <= ring_stage1_index;
    ring_stage2_data   <= ring_stage1_data;
    ring_write_address <= completion_base + 10'(ring_stage2_index);
    ring_write_port    <= completion_tag[5:4];
    ring_write_data    <= ring_stage2_data;

    trailer_calculated <= c_crc_half ^ link_crc32_half(crc_state, 32'h0);
    trailer_received   <= c_word[63:32];
    trailer_credit     <= c_word[31:8];
    trailer_completion <= packet_completion;
    trailer_stale      <= completion_stale;
    trailer_tag_done   <= {completion_error, completion_tag};
    trailer_match      <= (trailer_calculated == trailer_received);
    result_credit      <= trailer_credit;
    result_completion  <= trailer_completion;
    result_stale       <= trailer_stale;
    result_tag_done    <= trailer_tag_done;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      state               <= START;
      frame               <= BETWEEN;
      fault_cause         <= '0;
      train_timer         <= '0;
      train_timeout       <= 1'b0;
      good_words          <= '0;
      block_words_good    <= 1'b0;
      block_words_bad     <= 1'b0;
      bad_blocks          <= '0;
      ready               <= 1'b0;
      peer_ready          <= 1'b0;
      peer_alive          <= 1'b0;
      queue_clear         <= 1'b1;
      host_rxbuf_size     <= '0;
      host_rdreq_slots    <= '0;
      host_status_valid   <= '0;
      host_status_id      <= '0;
      rxbuf_freed         <= '0;
      rdreq_freed         <= '0;
      block_count         <= '0;
      marker_expected     <= '0;
      payload_remaining   <= '0;
      payload_last        <= 1'b0;
      payload_index       <= '0;
      packet_completion   <= 1'b0;
      crc_state           <= '1;
      completion_tag      <= '0;
      completion_stale    <= 1'b0;
      completion_error    <= 1'b0;
      completion_length   <= '0;
      completion_expected <= '0;
      lookup_step1        <= 1'b0;
      lookup_step2        <= 1'b0;
      completion_write_ok <= 1'b0;
      completion_base     <= '0;
      completion_mismatch <= 1'b0;
      trailer_check       <= 1'b0;
      trailer_result      <= 1'b0;
      posted_stage_enable <= 1'b0;
      posted_stage2_enable <= 1'b0;
      posted_write_enable <= 1'b0;
      posted_write_commit <= 1'b0;
      ring_stage1_valid   <= 1'b0;
      ring_stage2_valid   <= 1'b0;
      ring_write_enable   <= 1'b0;
      tag_lookup_tag      <= '0;
      tag_done_write      <= 1'b0;
      tag_done_data       <= '0;
      overflow            <= 1'b0;
    end else begin
      posted_write_commit <= 1'b0;
      tag_done_write      <= 1'b0;
      lookup_step1        <= header_word && c_completion;
      lookup_step2        <= lookup_step1;
      completion_mismatch <= 1'b0;
      trailer_check       <= trailer_word;
      trailer_result      <= trailer_check;
      queue_clear         <= !((state == TRAIN) || (state == UP));

      // Flag the last cycle of the training time a cycle ahead. The timer
      // starts from zero in every training.
      train_timeout <= (state == TRAIN) && (train_timer == TRAIN_TIMEOUT_BITS'((1 << TRAIN_TIMEOUT_BITS) - 2));

      // Write posted words two cycles late, so that the commit, taken two
      // cycles after the trailer, never takes in the next packet's header.
      posted_stage_enable  <= (header_word && c_posted) || (payload_word && !packet_completion);
      posted_stage2_enable <= posted_stage_enable;
      posted_write_enable  <= posted_stage2_enable;

      // delay completion payload until its tag lookup is checked
      ring_stage1_valid <= payload_word && packet_completion;
      ring_stage2_valid <= ring_stage1_valid;
      ring_write_enable <= ring_stage2_valid && completion_write_ok;

      // Judge an overflow a cycle late, off the framing path. The link goes
      // down for it anyway, and both sides of the FIFO are cleared.
      overflow <= (posted_write_enable && posted_write_full) ||
                  (tag_done_write && tag_done_full);

      // check the completion against the tag table
      if (lookup_step2) begin
        completion_base     <= tag_lookup_base;
        completion_write_ok <= !completion_stale && !completion_error && !lookup_mismatch;
        completion_mismatch <= lookup_mismatch;
      end

      // Hold the framing at rest outside the up state, so that entering it
      // needs no term here. A trailer ends the packet.
      if (state != UP || trailer_word) begin
        frame     <= BETWEEN;
        crc_state <= '1;
      end else begin
        if (header_word) frame <= c_length_zero ? TRAILER : PAYLOAD;
        if (payload_word && payload_last) frame <= TRAILER;
        if (header_word || payload_word) crc_state <= c_crc_word ^ link_crc32_word(crc_state, 64'h0);
      end

      // headers
      if (header_word) begin
        payload_remaining <= c_word[55:48];
        payload_last      <= c_length_one;
        payload_index     <= '0;
        packet_completion <= c_completion;
      end
      if (header_word && c_completion) begin
        completion_tag      <= c_word[47:42];
        completion_stale    <= c_stale;
        completion_error    <= c_word[40];
        completion_length   <= c_word[55:48];
        completion_expected <= c_expected;
        tag_lookup_tag      <= c_word[47:42];
      end

      // payload
      if (payload_word) begin
        payload_remaining <= payload_remaining - 1'b1;
        payload_last      <= (payload_remaining == 8'd2);
        payload_index     <= payload_index + 1'b1;
      end

      case (state)
        START: begin
          ready       <= 1'b0;
          peer_ready  <= 1'b0;
          peer_alive  <= 1'b0;
          good_words  <= '0;
          train_timer <= '0;
          block_words_good <= 1'b0;
          block_words_bad <= 1'b0;
          bad_blocks  <= '0;
          state       <= ALIGN;
        end

        ALIGN: begin
          if (align_enable && align_failed) state <= START;
          else if (align_enable && align_aligned) state <= TRAIN;
        end

        // training words
        TRAIN: begin
          train_timer <= train_timer + 1'b1;

          // Restart after four blocks in a row that are neither a pattern nor
          // five good training words, because the receiver has lost its
          // alignment. Words lag the block report by a few cycles, so the block
          // at the switch from pattern to words counts as bad.
          if (block_valid) begin
            block_words_good <= c_valid && good_training;
            block_words_bad  <= c_valid && !good_training;
            if (block_normal || block_inverse || (block_words_good && !block_words_bad))
              bad_blocks <= '0;
            else if (!(&bad_blocks)) bad_blocks <= bad_blocks + 1'b1;
          end else if (c_valid) begin
            if (good_training) block_words_good <= 1'b1;
            else block_words_bad <= 1'b1;
          end

          if (block_valid && block_inverse) peer_alive <= 1'b1;
          if (c_valid) begin
            if (good_training) begin
              peer_alive <= 1'b1;
              if (c_word[52]) peer_ready <= 1'b1;
              if (good_words == 4'd7) ready <= 1'b1;
              if (good_words != 4'd8) good_words <= good_words + 1'b1;
              if (c_slot_zero) begin
                host_rxbuf_size  <= c_word[51:36];
                host_rdreq_slots <= c_word[35:28];
              end else begin
                host_status_valid[2'(c_slot - 3'd1)]         <= c_word[51];
                host_status_id[16 * 2'(c_slot - 3'd1) +: 16] <= c_word[50:35];
              end
            end else begin
              good_words <= '0;
              if (peer_ready && c_enter_up) begin
                block_count     <= '0;
                marker_expected <= '0;
                rxbuf_freed     <= c_word[55:40];
                rdreq_freed     <= c_word[39:32];
              end
            end
          end

          // Go up on the first idle word after the peer is ready, and
          // restart on any other word then, on the training timeout, after
          // four bad blocks, or on a normal pattern once the peer was seen.
          if (peer_ready && c_enter_up) state <= UP;
          else if (train_restart) state <= START;
        end

        UP: begin
          if (c_valid && c_slot_zero) block_count <= block_count + 1'b1;

          // trailer result of the packet before
          if (trailer_result && trailer_match) begin
            rxbuf_freed <= result_credit[31:16];
            rdreq_freed <= result_credit[15:8];
            if (!result_completion) posted_write_commit <= 1'b1;
            else if (!result_stale) begin
              tag_done_write <= 1'b1;
              tag_done_data  <= result_tag_done;
            end
          end

          if (marker_word && marker_good) marker_expected <= marker_expected + 1'b1;

          if (idle_word) begin
            rxbuf_freed <= c_word[55:40];
            rdreq_freed <= c_word[39:32];
          end

          if (fault) begin
            state       <= START;
            fault_cause <= fault_code;
          end
        end

        default: state <= START;
      endcase

      // Hold the training at its start while the transmitter is in reset.
      // The host trains again after the cut packet, so the transmitter must
      // not announce an alignment left over from before.
      if (transmitter_reset) state <= START;
    end
  end

  // ------------------------------------------------------------------
  // restart of the training

  logic block_bad;

  assign block_bad     = !(block_normal || block_inverse || (block_words_good && !block_words_bad));
  assign train_restart = (peer_ready && c_other_word) || train_timeout ||
                         (block_valid && ((block_bad && &bad_blocks) || (block_normal && peer_alive)));

  // ------------------------------------------------------------------
  // faults while up, first listed wins

  always_comb begin
    fault      = 1'b0;
    fault_code = '0;
    if (live && c_marker_fault) begin
      fault = 1'b1; fault_code = FAULT_MARKER;
    end else if (live && c_frame_fault && frame == BETWEEN) begin
      fault = 1'b1; fault_code = c_between_code;
    end
    if (trailer_result && !trailer_match) begin
      fault = 1'b1; fault_code = FAULT_CRC32;
    end
    if (completion_mismatch) begin
      fault = 1'b1; fault_code = FAULT_COMPLETION;
    end
    if (overflow) begin
      fault = 1'b1; fault_code = FAULT_OVERFLOW;
    end
  end

  // ------------------------------------------------------------------
  // credit limits

  always_ff @(posedge clk) begin
    rxbuf_credit_limit <= host_rxbuf_size + rxbuf_freed;
    rdreq_credit_limit <= host_rdreq_slots + rdreq_freed;
  end

endmodule
