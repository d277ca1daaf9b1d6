// Link transmitter
module link_transmitter (
  input  logic        clk,
  input  logic        reset,

  input  logic        restart,
  input  logic        rx_aligned,
  input  logic        peer_alive,
  input  logic        rx_ready,
  input  logic        peer_ready,
  input  logic [3:0]  card_last_id_valid,
  input  logic [63:0] card_last_id,
  input  logic [15:0] posted_freed,
  input  logic [7:0]  reg_read_freed,

  input  logic        packet_valid,
  output logic        packet_ready,
  input  logic [64:0] packet_data,
  output logic        queue_clear,

  output logic [39:0] lane_data,
  output logic        up
);

  import tso_pkg::*;
  import link_crc_pkg::*;

  typedef enum logic [1:0] {ALIGN, TRAIN, UP} mode_t;
  typedef enum logic [1:0] {BETWEEN, PACKET, TRAILER} frame_t;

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
  frame_t frame;

  logic [2:0]  cycle;
  logic        generate_word;
  logic [2:0]  slot;
  logic        inverse;
  logic [4:0]  inverse_blocks;
  logic [3:0]  ready_words;
  logic        restart_seen;
  logic [9:0]  block_count;
  logic [15:0] marker_count;
  logic        marker_due;
  logic [31:0] crc_state;
  logic [15:0] posted_base;
  logic [7:0]  reg_read_base;
  logic [31:0] credit;
  logic [63:0] next_word;
  logic [63:0] residue;

  // slot of the word generated in each cycle, loaded one cycle later
  always_comb begin
    generate_word = 1'b1;
    slot          = '0;
    case (cycle)
      3'd7: slot = 3'd0;
      3'd0: slot = 3'd1;
      3'd2: slot = 3'd2;
      3'd3: slot = 3'd3;
      3'd5: slot = 3'd4;
      default: generate_word = 1'b0;
    endcase
  end

  always_ff @(posedge clk) credit <= {posted_freed - posted_base, reg_read_freed - reg_read_base, 8'h00};
  logic marker_decided;

  always_ff @(posedge clk) begin
    if (cycle == 3'd6) marker_decided <= (mode == UP) && (block_count == 10'd1023);
  end

  assign marker_due = (slot == 3'd0) && marker_decided;
  assign up         = (mode == UP);

  // Decide the mode of the next block in cycle 6, a cycle without a word,
  // and apply it when word 0 is generated in cycle 7.
  mode_t      mode_decided;
  logic       inverse_decided;
  logic       restart_decided;
  mode_t      mode_now;
  logic       inverse_now;
  logic       restart_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      mode_decided    <= ALIGN;
      inverse_decided <= 1'b0;
      restart_decided <= 1'b0;
    end else if (cycle == 3'd6) begin
      mode_decided    <= mode;
      inverse_decided <= inverse;
      restart_decided <= (restart != restart_seen);
      if (restart != restart_seen) begin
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

  always_comb begin
    if (generate_word && slot == 3'd0) begin
      mode_now    = mode_decided;
      inverse_now = inverse_decided;
    end else begin
      mode_now    = mode;
      inverse_now = inverse;
    end
  end

  assign restart_now = restart_decided;

  // Build the control words for the next slot a cycle ahead, each with its
  // CRC-8, so that generating a word is only a choice between them.
  logic [2:0]  upcoming_slot;
  logic [63:8] training_content;
  logic [63:8] idle_content;
  logic [63:8] marker_content;
  logic [63:0] training_word;
  logic [63:0] idle_word;
  logic [63:0] marker_word;
  logic [63:0] control_word;
  logic        packet_word;
  logic [63:0] packet_word_data;

  always_comb begin
    case (cycle)
      3'd6: upcoming_slot = 3'd0;
      3'd7: upcoming_slot = 3'd1;
      3'd1: upcoming_slot = 3'd2;
      3'd2: upcoming_slot = 3'd3;
      default: upcoming_slot = 3'd4;
    endcase

    training_content        = '0;
    training_content[63:56] = LW_TRAIN;
    training_content[55:53] = upcoming_slot;
    training_content[52]    = rx_ready;
    if (upcoming_slot == 3'd0) begin
      training_content[51:36] = 16'(POSTED_FIFO_WORDS);
      training_content[35:28] = 8'(REG_READ_SLOTS);
    end else begin
      training_content[51]    = card_last_id_valid[2'(upcoming_slot - 3'd1)];
      training_content[50:35] = card_last_id[16 * 2'(upcoming_slot - 3'd1) +: 16];
    end

    idle_content          = '0;
    idle_content[63:56]   = LW_IDLE;
    idle_content[55:24]   = credit;

    marker_content        = '0;
    marker_content[63:56] = LW_MARKER;
    marker_content[55:40] = marker_count;
  end

  always_ff @(posedge clk) begin
    training_word <= {training_content, link_crc8(training_content)};
    idle_word     <= {idle_content, link_crc8(idle_content)};
    marker_word   <= {marker_content, link_crc8(marker_content)};
  end

  always_comb begin
    if (mode_now == TRAIN) control_word = training_word;
    else if (marker_due) control_word = marker_word;
    else control_word = idle_word;
  end

  logic [31:0] crc_next;
  assign crc_next = link_crc32_word((frame == BETWEEN) ? 32'hFFFF_FFFF : crc_state, packet_data[63:0]);

  // packet words from the queue
  always_comb begin
    packet_word      = 1'b0;
    packet_word_data = packet_data[63:0];
    packet_ready     = 1'b0;
    if (generate_word && mode_now == UP && mode == UP && !marker_due) begin
      case (frame)
        BETWEEN: begin
          packet_word  = packet_valid;
          packet_ready = packet_word;
        end
        PACKET: begin
          packet_word  = 1'b1;
          packet_ready = 1'b1;
        end
        default: begin
          packet_word      = 1'b1;
          packet_word_data = {link_crc32_half(crc_state, credit), credit};
        end
      endcase
    end
  end

  // word generator
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle          <= '0;
      mode           <= ALIGN;
      frame          <= BETWEEN;
      inverse        <= 1'b0;
      inverse_blocks <= '0;
      ready_words    <= '0;
      restart_seen     <= restart;
      block_count    <= '0;
      marker_count   <= '0;
      crc_state      <= '0;
      posted_base    <= '0;
      reg_read_base  <= '0;
      next_word      <= '0;
      queue_clear    <= 1'b1;
    end else begin
      cycle       <= cycle + 1'b1;
      queue_clear <= (mode != UP);
      if (generate_word) begin
        mode    <= mode_now;
        inverse <= inverse_now;

        if (slot == 3'd0) begin
          if (restart_decided) restart_seen <= ~restart_seen;
          if (mode_now == ALIGN) begin
            inverse_blocks <= (restart_now || !inverse) ? 5'd0
                            : inverse_blocks + 5'(inverse_blocks != 5'd16);
          end
          if (mode == ALIGN && mode_now == TRAIN) begin
            ready_words   <= '0;
            posted_base   <= posted_freed;
            reg_read_base <= reg_read_freed;
          end
          if (mode_now == UP) block_count <= (mode == UP) ? block_count + 1'b1 : 10'd0;
          if (mode != UP && mode_now == UP) begin
            frame        <= BETWEEN;
            marker_count <= '0;
          end
        end

        case (mode_now)
          ALIGN: next_word <= inverse_now ? INVERSE_BLOCK[64*slot +: 64] : NORMAL_BLOCK[64*slot +: 64];
          TRAIN: begin
            next_word <= control_word;
            if (training_word[52] && ready_words != 4'd8) ready_words <= ready_words + 1'b1;
          end
          default: begin
            if (mode != UP) begin
              next_word <= control_word;
            end else if (marker_due) begin
              next_word    <= control_word;
              marker_count <= marker_count + 1'b1;
            end else if (packet_word) begin
              next_word <= packet_word_data;
              case (frame)
                BETWEEN: begin
                  crc_state <= crc_next;
                  if (packet_data[64]) frame <= TRAILER;
                  else frame <= PACKET;
                end
                PACKET: begin
                  crc_state <= crc_next;
                  if (packet_data[64]) frame <= TRAILER;
                end
                default: frame <= BETWEEN;
              endcase
            end else begin
              next_word <= control_word;
            end
          end
        endcase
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
