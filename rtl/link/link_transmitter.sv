// Link transmitter
module link_transmitter (
  input  logic         clk,
  input  logic         reset,

  input  logic         receiver_reset,
  input  logic         restart,
  input  logic         rx_aligned,
  input  logic         peer_alive,
  input  logic         rx_ready,
  input  logic         peer_ready,
  input  logic [3:0]   card_last_id_valid,
  input  logic [63:0]  card_last_id,
  input  logic [15:0]  posted_freed,
  input  logic [7:0]   reg_read_freed,

  input  logic         packet_valid,
  output logic         packet_ready,
  input  logic [129:0] packet_data,
  output logic         queue_clear,

  output logic [39:0]  lane_data,
  output logic         up
);

  import tso_pkg::*;
  import link_crc_pkg::*;

  typedef enum logic [1:0] {ALIGN, TRAIN, UP} mode_t;
  typedef enum logic [2:0] {BETWEEN = 3'b001, PACKET = 3'b010, TRAILER = 3'b100} frame_t;

  // Spread a 32-bit lane pattern over the five words of a block.
  function automatic logic [319:0] pattern_block(input logic [31:0] pattern);
    logic [319:0] block;
    for (int c = 0; c < 8; c++)
      for (int lane = 0; lane < 10; lane++)
        for (int k = 0; k < 4; k++)
          block[40*c + 4*lane + k] = pattern[4*c + k];
    return block;
  endfunction

  localparam logic [319:0] NORMAL_BLOCK  = pattern_block(ALIGN_PATTERN);
  localparam logic [319:0] INVERSE_BLOCK = pattern_block(~ALIGN_PATTERN);

  mode_t  mode;
  mode_t  mode_decided;
  logic   mode_up;
  frame_t frame;

  logic [2:0]  cycle;
  logic        generate_word;
  logic [2:0]  slot;
  logic        inverse;
  logic        inverse_decided;
  logic        restart_decided;
  logic        marker_decided;
  logic [4:0]  inverse_blocks;
  logic [3:0]  ready_words;
  logic        restart_seen;
  logic        restart_pending;
  logic [9:0]  block_count;
  logic [15:0] marker_count;
  logic [15:0] posted_base;
  logic [7:0]  reg_read_base;
  logic [31:0] credit;
  logic [63:0] next_word;
  logic [63:0] residue;

  // Words go out in cycles 7, 0, 2, 3 and 5 (slots 0 to 4). Each is
  // prepared in the cycle before, a training word two cycles before, and
  // the training word's content three cycles before.
  logic       prepare_word;
  logic [2:0] prepare_slot;
  logic [2:0] training_slot;

  always_comb begin
    prepare_word = 1'b1;
    case (cycle)
      3'd6: prepare_slot = 3'd0;
      3'd7: prepare_slot = 3'd1;
      3'd1: prepare_slot = 3'd2;
      3'd2: prepare_slot = 3'd3;
      3'd4: prepare_slot = 3'd4;
      default: begin prepare_slot = 3'd0; prepare_word = 1'b0; end
    endcase

    case (cycle)
      3'd4: training_slot = 3'd0;
      3'd5: training_slot = 3'd1;
      3'd7: training_slot = 3'd2;
      3'd0: training_slot = 3'd3;
      default: training_slot = 3'd4;
    endcase
  end

  always_ff @(posedge clk) credit <= {posted_freed - posted_base, reg_read_freed - reg_read_base, 8'h00};

  // CRC-32 term of the credit in a trailer, kept with the credit it is for
  logic [31:0] credit_held;
  logic [31:0] credit_term;

  always_ff @(posedge clk) begin
    credit_held <= credit;
    credit_term <= link_crc32_trailer(32'h0, 64'h0, credit);
  end

  assign up = mode_up;

  // Catch each restart of the receiver when it arrives. The decision below
  // samples once a block, and a short reset of the receiver flips the toggle
  // twice within one block.
  always_ff @(posedge clk) begin
    restart_seen <= restart;
    if (reset) restart_pending <= 1'b0;
    else if (restart != restart_seen || receiver_reset) restart_pending <= 1'b1;
    else if (cycle == 3'd5) restart_pending <= 1'b0;
  end

  // Decide the next block in cycle 5, after the last of its inputs is read
  // and two cycles before word 0 of that block is generated.
  always_ff @(posedge clk) begin
    if (reset) begin
      mode_decided    <= ALIGN;
      inverse_decided <= 1'b0;
      restart_decided <= 1'b0;
      marker_decided  <= 1'b0;
    end else if (cycle == 3'd5) begin
      mode_decided    <= mode;
      inverse_decided <= inverse;
      restart_decided <= restart_pending;
      marker_decided  <= (mode == UP) && (block_count == 10'd1023);
      if (restart_pending) begin
        mode_decided    <= ALIGN;
        inverse_decided <= 1'b0;
      end else begin
        case (mode)
          ALIGN: begin
            inverse_decided <= rx_aligned;
            if (rx_aligned && peer_alive && inverse_blocks >= 5'd16) mode_decided <= TRAIN;
          end
          TRAIN: if (ready_words >= 4'd8 && peer_ready) mode_decided <= UP;
          default: ;
        endcase
      end
    end
  end

  // build each control word with its CRC-8 ahead of its slot
  logic [63:8] training_content;
  logic [63:8] training_registered;
  logic [63:8] idle_content;
  logic [63:8] marker_content;
  logic [63:0] training_word;
  logic [63:0] idle_word;
  logic [63:0] marker_word;
  logic [63:0] control_word;
  logic        packet_slot;

  always_comb begin
    training_content        = '0;
    training_content[63:56] = LW_TRAIN;
    training_content[55:53] = training_slot;
    training_content[52]    = rx_ready;
    if (training_slot == 3'd0) begin
      training_content[51:36] = 16'(POSTED_FIFO_WORDS);
      training_content[35:28] = 8'(REG_READ_SLOTS);
    end else begin
      training_content[51]    = card_last_id_valid[2'(training_slot - 3'd1)];
      training_content[50:35] = card_last_id[16 * 2'(training_slot - 3'd1) +: 16];
    end

    idle_content          = '0;
    idle_content[63:56]   = LW_IDLE;
    idle_content[55:24]   = credit;

    marker_content        = '0;
    marker_content[63:56] = LW_MARKER;
    marker_content[55:40] = marker_count;
  end

  // Register the training content a cycle before its CRC-8, so that the
  // cycle counter's slot decode and the status select stay out of the CRC.
  always_ff @(posedge clk) training_registered <= training_content;

  always_ff @(posedge clk) begin
    training_word <= {training_registered, link_crc8(training_registered)};
    idle_word     <= {idle_content, link_crc8(idle_content)};
    marker_word   <= {marker_content, link_crc8(marker_content)};
  end

  // choose the control word and the slot type a cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      generate_word <= 1'b0;
      slot          <= '0;
      packet_slot   <= 1'b0;
      control_word  <= '0;
    end else begin
      generate_word <= prepare_word;
      slot          <= prepare_slot;
      packet_slot   <= prepare_word && (mode_decided == UP) &&
                       (prepare_slot != 3'd0 || (mode == UP && !marker_decided));
      case (mode_decided)
        ALIGN:   control_word <= inverse_decided ? INVERSE_BLOCK[64*prepare_slot +: 64]
                                                 : NORMAL_BLOCK[64*prepare_slot +: 64];
        TRAIN:   control_word <= training_word;
        default: control_word <= (prepare_slot == 3'd0 && marker_decided) ? marker_word : idle_word;
      endcase
    end
  end

  // Stage each beat from the FIFO in a register beside this logic, because
  // the FIFO's block RAM and read register can be placed far away. The
  // stage takes a beat only when it is empty, so the FIFO's read enable is a
  // register as well. That passes a beat every two cycles, and the packet
  // words take one every three cycles at most.
  logic         staged_valid;
  logic [129:0] staged;

  // Hold one beat with the CRC-32 terms of each of its words, taken with the
  // credit that its trailer would carry. A packet word then only adds the
  // running CRC's own term. The whole packet is in the FIFO before its first
  // beat shows, so a beat is always there once a packet has started.
  logic         beat_valid;
  logic [63:0]  beat_low;
  logic [63:0]  beat_high;
  logic         beat_last;
  logic         beat_single;
  logic [31:0]  beat_crc_low;
  logic [31:0]  beat_crc_high;
  logic [31:0]  beat_trailer_low;
  logic [31:0]  beat_trailer_high;
  logic [31:0]  beat_credit;
  logic         beat_done;
  logic         beat_load;

  logic         half;
  logic         take;
  logic         trailer_slot;
  logic [63:0]  taken_word;
  logic         taken_last;
  logic [31:0]  crc_state;
  logic [31:0]  trailer_crc;
  logic [31:0]  trailer_credit;

  assign take         = packet_slot && (frame == PACKET || (frame == BETWEEN && beat_valid));
  assign trailer_slot = packet_slot && (frame == TRAILER);
  assign taken_word   = half ? beat_high : beat_low;
  assign taken_last   = half ? beat_last : beat_single;
  assign beat_done    = take && (half || beat_single);
  assign beat_load    = staged_valid && (!beat_valid || beat_done);
  assign packet_ready = !staged_valid;

  always_ff @(posedge clk) begin
    if (packet_valid && !staged_valid) staged <= packet_data;
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_low          <= staged[63:0];
      beat_high         <= staged[127:64];
      beat_last         <= staged[129];
      beat_single       <= staged[128];
      beat_crc_low      <= link_crc32_word(32'h0, staged[63:0]);
      beat_crc_high     <= link_crc32_word(32'h0, staged[127:64]);
      beat_trailer_low  <= link_crc32_trailer(32'h0, staged[63:0], 32'h0) ^ credit_term;
      beat_trailer_high <= link_crc32_trailer(32'h0, staged[127:64], 32'h0) ^ credit_term;
      beat_credit       <= credit_held;
    end
  end

`ifndef SYNTHESIS
  // A packet word is sent at every slot once the packet has started, so the
  // FIFO must have the next beat in place by then. Two word slots can follow
  // each other, so a beat that ends inside a packet must find the next one
  // staged already.
  always_ff @(posedge clk) begin
    if (!reset && take && frame == PACKET)
      assert (beat_valid) else $error("link_transmitter: no beat at a packet slot");
    if (!reset && beat_done && !taken_last)
      assert (staged_valid) else $error("link_transmitter: no beat staged behind a beat ending inside a packet");
  end
`endif

  always_ff @(posedge clk) begin
    if (reset || !mode_up) begin
      staged_valid <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      if (packet_valid && !staged_valid) staged_valid <= 1'b1;
      else if (beat_load) staged_valid <= 1'b0;
      if (beat_load) beat_valid <= 1'b1;
      else if (beat_done) beat_valid <= 1'b0;
    end
  end

  // word generator
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle          <= '0;
      mode           <= ALIGN;
      mode_up        <= 1'b0;
      frame          <= BETWEEN;
      half           <= 1'b0;
      inverse        <= 1'b0;
      inverse_blocks <= '0;
      ready_words    <= '0;
      block_count    <= '0;
      marker_count   <= '0;
      crc_state      <= '1;
      trailer_crc    <= '0;
      trailer_credit <= '0;
      posted_base    <= '0;
      reg_read_base  <= '0;
      next_word      <= '0;
      queue_clear    <= 1'b1;
    end else begin
      cycle       <= cycle + 1'b1;
      queue_clear <= !mode_up;

      // Start a block. The up state is kept in a flag of its own as well,
      // which the framing and the beat stage read with no decode.
      if (generate_word && slot == 3'd0) begin
        mode    <= mode_decided;
        mode_up <= (mode_decided == UP);
        inverse <= inverse_decided;
        if (mode_decided == ALIGN) begin
          inverse_blocks <= (restart_decided || !inverse) ? 5'd0
                          : inverse_blocks + 5'(inverse_blocks != 5'd16);
        end
        if (mode == ALIGN && mode_decided == TRAIN) begin
          posted_base   <= posted_freed;
          reg_read_base <= reg_read_freed;
        end
        if (mode_decided == UP) block_count <= (mode == UP) ? block_count + 1'b1 : 10'd0;
        if (mode != UP && mode_decided == UP) marker_count <= '0;
      end

      // count training words sent with Ready, from the first one of this training
      if (generate_word && mode_decided == TRAIN) begin
        if (slot == 3'd0 && mode != TRAIN) ready_words <= 4'(control_word[52]);
        else if (control_word[52] && ready_words != 4'd8) ready_words <= ready_words + 1'b1;
      end
      if (generate_word && slot == 3'd0 && mode == UP && marker_decided)
        marker_count <= marker_count + 1'b1;

      // packet word, trailer or control word
      if (generate_word) begin
        if (take) next_word <= taken_word;
        else if (trailer_slot) next_word <= {trailer_crc, trailer_credit};
        else next_word <= control_word;
      end

      // Hold the framing at rest outside the up state, so that entering it
      // needs no term here.
      if (!mode_up) begin
        frame     <= BETWEEN;
        half      <= 1'b0;
        crc_state <= '1;
      end

      // keep the trailer ready for the slot after every packet word
      if (take) begin
        crc_state      <= (half ? beat_crc_high : beat_crc_low) ^ link_crc32_word(crc_state, 64'h0);
        trailer_crc    <= (half ? beat_trailer_high : beat_trailer_low) ^
                          link_crc32_trailer(crc_state, 64'h0, 32'h0);
        trailer_credit <= beat_credit;
        half           <= !half && !beat_single;
        if (taken_last) frame <= TRAILER;
        else frame <= PACKET;
      end
      if (trailer_slot) begin
        crc_state <= '1;
        frame     <= BETWEEN;
      end
    end
  end

  // gearbox, 5 words to 8 cycles of 40 bits
  logic [103:0] gathered;
  logic [6:0]   residue_bits;
  logic         word_load;

  always_comb begin
    word_load    = 1'b1;
    residue_bits = '0;
    case (cycle)
      3'd0: residue_bits = 7'd0;
      3'd1: residue_bits = 7'd24;
      3'd3: residue_bits = 7'd8;
      3'd4: residue_bits = 7'd32;
      3'd6: residue_bits = 7'd16;
      default: word_load = 1'b0;
    endcase
    gathered = {40'h0, residue};
    if (word_load) gathered = gathered | ({40'h0, next_word} << residue_bits);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residue   <= '0;
      lane_data <= '0;
    end else begin
      residue   <= gathered[103:40];
      lane_data <= gathered[39:0];
    end
  end

endmodule
