// Link receiver
module link_receiver #(
  parameter bit SHORT_TIMERS = 0
) (
  input  logic        clk,
  input  logic        reset,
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
  input  logic [9:0]  posted_write_free,

  output logic        ring_write_enable,
  output logic [1:0]  ring_write_port,
  output logic [9:0]  ring_write_address,
  output logic [63:0] ring_write_data,
  output logic [5:0]  tag_lookup_tag,
  input  logic [9:0]  tag_lookup_base,
  input  logic [6:0]  tag_lookup_words,

  output logic        tag_done_write,
  output logic [6:0]  tag_done_data,
  input  logic [3:0]  tag_done_free,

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

  typedef enum logic [1:0] {START, ALIGN, TRAIN, UP} state_t;
  typedef enum logic [1:0] {BETWEEN, PAYLOAD, TRAILER} frame_t;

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
  logic [3:0]  good_words;
  logic [15:0] host_rxbuf_size;
  logic [7:0]  host_rdreq_slots;
  logic [15:0] rxbuf_freed;
  logic [7:0]  rdreq_freed;

  // verilator lint_off PROCASSINIT
  logic epoch_state = 1'b0;
  // verilator lint_on PROCASSINIT

  link_rx_align #(.SHORT_TIMERS(SHORT_TIMERS)) align (
    .clk, .reset, .enable(align_enable), .lane_data,
    .delay_loadn, .delay_move,
    .aligned(align_aligned), .failed(align_failed),
    .cycle_word, .cycle_index, .block_valid, .block_normal, .block_inverse
  );

  assign align_enable = (state != START);
  assign epoch        = epoch_state;
  assign aligned      = (state == TRAIN) || (state == UP);
  assign up           = (state == UP);

  // Toggle the epoch at the start of a training after reset or after the
  // link was up, not on a retry. It takes its initial value from
  // configuration and has no reset, so that a link reset can never bring
  // back an old epoch.
  logic epoch_pending;

  always_ff @(posedge clk) begin
    if (state == START && epoch_pending) epoch_state <= ~epoch_state;
  end

  // toggle on every start, to send the transmitter back to the pattern
  always_ff @(posedge clk) begin
    if (reset) begin
      restart       <= 1'b0;
      epoch_pending <= 1'b1;
    end else if (state == START) begin
      restart       <= ~restart;
      epoch_pending <= 1'b0;
    end else if (state == UP && fault) begin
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
  // word decode

  logic        b_valid;
  logic [63:0] b_word;
  logic [2:0]  b_slot;
  logic        b_crc8_ok;
  logic [7:0]  b_type;

  always_ff @(posedge clk) begin
    b_valid   <= a_valid;
    b_word    <= a_word;
    b_slot    <= a_slot;
    b_crc8_ok <= (link_crc8(a_word[63:8]) == a_word[7:0]);
  end

  assign b_type = b_word[63:56];

  logic b_good_training;
  logic b_good_idle;
  assign b_good_training = b_crc8_ok && (b_type == LW_TRAIN) && (b_word[55:53] == b_slot);
  assign b_good_idle     = b_crc8_ok && (b_type == LW_IDLE);

  // ------------------------------------------------------------------
  // framing state

  logic [9:0]  block_count;
  logic [15:0] marker_expected;
  logic        marker_slot;
  logic [7:0]  payload_remaining;
  logic [7:0]  payload_index;
  logic        packet_completion;
  logic [31:0] crc_state;
  logic [31:0] crc_next;

  logic [5:0]  completion_tag;
  logic        completion_stale;
  logic        completion_error;
  logic [7:0]  completion_length;
  logic [9:0]  completion_expected;
  logic [9:0]  completion_expected_reg;

  logic        lookup_step1;
  logic        lookup_step2;
  logic        completion_write_ok;
  logic [9:0]  completion_base;
  logic        completion_mismatch;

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

  logic        ring_stage1_valid;
  logic [7:0]  ring_stage1_index;
  logic [63:0] ring_stage1_data;
  logic        ring_stage2_valid;
  logic [7:0]  ring_stage2_index;
  logic [63:0] ring_stage2_data;

  assign marker_slot = (b_slot == 3'd0) && (block_count == 10'd1023);
  assign crc_next    = link_crc32_word((frame == BETWEEN) ? 32'hFFFF_FFFF : crc_state, b_word);

  logic lookup_mismatch;

  always_comb begin
    completion_expected = (10'(b_word[30:28]) + 10'(b_word[39:31]) + 10'd8) >> 3;
    lookup_mismatch     = !completion_stale &&
                          (completion_error ? (completion_length != 8'd0)
                                            : (10'(completion_length) != completion_expected_reg ||
                                               completion_length != 8'(tag_lookup_words)));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state               <= START;
      frame               <= BETWEEN;
      fault_cause         <= '0;
      train_timer         <= '0;
      good_words          <= '0;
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
      payload_index       <= '0;
      packet_completion   <= 1'b0;
      crc_state           <= '0;
      completion_tag      <= '0;
      completion_stale    <= 1'b0;
      completion_error    <= 1'b0;
      completion_length   <= '0;
      completion_expected_reg <= '0;
      lookup_step1        <= 1'b0;
      lookup_step2        <= 1'b0;
      completion_write_ok <= 1'b0;
      completion_base     <= '0;
      completion_mismatch <= 1'b0;
      trailer_check       <= 1'b0;
      trailer_calculated  <= '0;
      trailer_received    <= '0;
      trailer_credit      <= '0;
      trailer_completion  <= 1'b0;
      trailer_stale       <= 1'b0;
      trailer_tag_done    <= '0;
      posted_stage_enable <= 1'b0;
      posted_stage_data   <= '0;
      posted_write_enable <= 1'b0;
      posted_write_data   <= '0;
      posted_stage2_enable <= 1'b0;
      posted_stage2_data   <= '0;
      trailer_result      <= 1'b0;
      trailer_match       <= 1'b0;
      result_credit       <= '0;
      result_completion   <= 1'b0;
      result_stale        <= 1'b0;
      result_tag_done     <= '0;
      posted_write_commit <= 1'b0;
      ring_stage1_valid   <= 1'b0;
      ring_stage2_valid   <= 1'b0;
      ring_write_enable   <= 1'b0;
      tag_lookup_tag      <= '0;
      tag_done_write      <= 1'b0;
      tag_done_data       <= '0;
    end else begin
      posted_stage_enable <= 1'b0;
      posted_write_commit <= 1'b0;
      ring_stage1_valid   <= 1'b0;
      tag_done_write      <= 1'b0;
      trailer_check       <= 1'b0;
      lookup_step1        <= 1'b0;
      lookup_step2        <= lookup_step1;
      completion_mismatch <= 1'b0;
      queue_clear         <= !((state == TRAIN) || (state == UP));

      // Write posted words two cycles late, so that the commit, taken two
      // cycles after the trailer, never takes in the next packet's header.
      posted_stage2_enable <= posted_stage_enable;
      posted_stage2_data   <= posted_stage_data;
      posted_write_enable  <= posted_stage2_enable;
      posted_write_data    <= posted_stage2_data;

      // compare the trailer CRC a cycle after it is computed
      trailer_result    <= trailer_check;
      trailer_match     <= (trailer_calculated == trailer_received);
      result_credit     <= trailer_credit;
      result_completion <= trailer_completion;
      result_stale      <= trailer_stale;
      result_tag_done   <= trailer_tag_done;

      // delay completion payload until its tag lookup is checked
      ring_stage2_valid <= ring_stage1_valid;
      ring_stage2_index <= ring_stage1_index;
      ring_stage2_data  <= ring_stage1_data;
      ring_write_enable  <= ring_stage2_valid && completion_write_ok;
      ring_write_address <= completion_base + 10'(ring_stage2_index);
      ring_write_port    <= completion_tag[5:4];
      ring_write_data    <= ring_stage2_data;

      // check the completion against the tag table
      if (lookup_step2) begin
        completion_base     <= tag_lookup_base;
        completion_write_ok <= !completion_stale && !completion_error && !lookup_mismatch;
        completion_mismatch <= lookup_mismatch;
      end

      case (state)
        START: begin
          ready       <= 1'b0;
          peer_ready  <= 1'b0;
          peer_alive  <= 1'b0;
          good_words  <= '0;
          train_timer <= '0;
          state       <= ALIGN;
        end

        ALIGN: begin
          if (align_failed) state <= START;
          else if (align_aligned) state <= TRAIN;
        end

        // training words
        TRAIN: begin
          train_timer <= train_timer + 1'b1;
          if (&train_timer) state <= START;
          if (block_valid && block_inverse) peer_alive <= 1'b1;
          if (block_valid && block_normal && peer_alive) state <= START;
          if (b_valid) begin
            if (b_good_training) begin
              peer_alive <= 1'b1;
              if (b_word[52]) peer_ready <= 1'b1;
              if (good_words == 4'd7) ready <= 1'b1;
              if (good_words != 4'd8) good_words <= good_words + 1'b1;
              if (b_slot == 3'd0) begin
                host_rxbuf_size  <= b_word[51:36];
                host_rdreq_slots <= b_word[35:28];
              end else begin
                host_status_valid[2'(b_slot - 3'd1)]      <= b_word[51];
                host_status_id[16 * 2'(b_slot - 3'd1) +: 16] <= b_word[50:35];
              end
            end else begin
              good_words <= '0;
              if (peer_ready) begin
                if (b_good_idle && b_slot == 3'd0) begin
                  state           <= UP;
                  frame           <= BETWEEN;
                  block_count     <= '0;
                  marker_expected <= '0;
                  rxbuf_freed     <= b_word[55:40];
                  rdreq_freed     <= b_word[39:32];
                end else begin
                  state <= START;
                end
              end
            end
          end
        end

        UP: begin
          if (b_valid && b_slot == 3'd0) block_count <= block_count + 1'b1;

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

          if (b_valid && marker_slot) begin
            if (b_crc8_ok && b_type == LW_MARKER && b_word[55:40] == marker_expected)
              marker_expected <= marker_expected + 1'b1;
          end else if (b_valid) begin
            case (frame)
              BETWEEN: begin
                if (b_crc8_ok && b_type == LW_IDLE) begin
                  rxbuf_freed <= b_word[55:40];
                  rdreq_freed <= b_word[39:32];
                end else if (b_crc8_ok && (b_type == PT_POSTED_WRITE || b_type == PT_REG_READ ||
                                           b_type == PT_READ_COMPLETION)) begin
                  crc_state         <= crc_next;
                  payload_remaining <= b_word[55:48];
                  payload_index     <= '0;
                  if (b_word[55:48] == 8'd0) frame <= TRAILER;
                  else frame <= PAYLOAD;
                  packet_completion <= (b_type == PT_READ_COMPLETION);
                  if (b_type == PT_READ_COMPLETION) begin
                    completion_tag    <= b_word[47:42];
                    completion_stale  <= (b_word[41] != epoch_state);
                    completion_error  <= b_word[40];
                    completion_length <= b_word[55:48];
                    completion_expected_reg <= completion_expected;
                    tag_lookup_tag    <= b_word[47:42];
                    lookup_step1      <= 1'b1;
                  end else begin
                    posted_stage_enable <= 1'b1;
                    posted_stage_data   <= {1'b1, (b_word[55:48] == 8'd0), b_word};
                  end
                end
              end

              PAYLOAD: begin
                crc_state         <= crc_next;
                payload_remaining <= payload_remaining - 1'b1;
                payload_index     <= payload_index + 1'b1;
                if (payload_remaining == 8'd1) frame <= TRAILER;
                if (packet_completion) begin
                  ring_stage1_valid <= 1'b1;
                  ring_stage1_index <= payload_index;
                  ring_stage1_data  <= b_word;
                end else begin
                  posted_stage_enable <= 1'b1;
                  posted_stage_data   <= {1'b0, (payload_remaining == 8'd1), b_word};
                end
              end

              default: begin
                trailer_check      <= 1'b1;
                trailer_calculated <= link_crc32_half(crc_state, b_word[31:0]);
                trailer_received   <= b_word[63:32];
                trailer_credit     <= b_word[31:8];
                trailer_completion <= packet_completion;
                trailer_stale      <= completion_stale;
                trailer_tag_done   <= {completion_error, completion_tag};
                frame              <= BETWEEN;
              end
            endcase
          end

          if (fault) begin
            state       <= START;
            fault_cause <= fault_code;
          end
        end

        default: state <= START;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // faults while up, first listed wins

  always_comb begin
    fault      = 1'b0;
    fault_code = '0;
    if (b_valid && marker_slot) begin
      if (!(b_crc8_ok && b_type == LW_MARKER && b_word[55:40] == marker_expected)) begin
        fault = 1'b1; fault_code = FAULT_MARKER;
      end
    end else if (b_valid && frame == BETWEEN) begin
      if (!b_crc8_ok) begin
        fault = 1'b1; fault_code = FAULT_CRC8;
      end else if (b_type == LW_MARKER) begin
        fault = 1'b1; fault_code = FAULT_MARKER;
      end else if (b_type == LW_TRAIN) begin
        fault = 1'b1; fault_code = FAULT_TRAINING;
      end else if (!(b_type == LW_IDLE || b_type == PT_POSTED_WRITE || b_type == PT_REG_READ ||
                     b_type == PT_READ_COMPLETION)) begin
        fault = 1'b1; fault_code = FAULT_TYPE;
      end
    end
    if (trailer_result && !trailer_match) begin
      fault = 1'b1; fault_code = FAULT_CRC32;
    end
    if (completion_mismatch) begin
      fault = 1'b1; fault_code = FAULT_COMPLETION;
    end
    if ((posted_write_enable && posted_write_free == 10'd0) ||
        (tag_done_write && tag_done_free == 4'd0)) begin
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
