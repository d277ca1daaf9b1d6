// RGMII receive framing
module mac_receive
  import mac_crc::*;
#(
  parameter int MAX_BYTES = 9022
) (
  input  logic        clk_rx,
  input  logic        reset,

  input  logic        ctl_rise,
  input  logic        ctl_fall,
  input  logic [3:0]  data_rise,
  input  logic [3:0]  data_fall,

  output logic        write_enable,
  output logic [35:0] write_data,
  output logic        write_commit,
  input  logic        write_space,

  output logic        pause_toggle,
  output logic [15:0] pause_quanta
);
  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  // Register the DDR samples
  logic [7:0] rx_byte;
  logic       rx_valid, rx_error;
  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      rx_byte  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_byte  <= {data_fall, data_rise};
      rx_valid <= ctl_rise;
      rx_error <= ctl_rise ^ ctl_fall;
    end
  end

  // Start idle from configuration, because the PAUSE toggle below has no
  // reset and samples the frame end before the first reset edge.
  /* verilator lint_off PROCASSINIT */
  state_t      state = IDLE;
  logic        in_data = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] crc;
  logic [13:0] count;
  logic [31:0] delay;
  logic [2:0]  delay_fill;
  logic [23:0] partial;
  logic [1:0]  fill;
  logic [31:0] pending;
  logic        pending_valid;
  logic        bad, overflow, opened, pause_match, oversize, long_enough;
  logic [15:0] quanta;
  logic [7:0]  pause_value;
  logic        pause_check, at_byte_16, at_byte_17;

  // Hold the four newest bytes back, so that the FCS never enters the FIFO
  // The fill stops at four, so its top bit alone says the line is full
  wire        data_byte = in_data && rx_valid;
  wire        push = data_byte && delay_fill[2] && !oversize;
  wire [7:0]  pushed = delay[31:24];
  wire        push_write = push && pending_valid;

  // Name why a frame is not passed on, in data bits 31:30 of its last word
  localparam logic [1:0] REASON_BAD      = 2'd0;
  localparam logic [1:0] REASON_OVERSIZE = 2'd1;
  localparam logic [1:0] REASON_NO_ROOM  = 2'd2;
  localparam logic [1:0] REASON_PAUSE    = 2'd3;

  // Judge a frame in the cycle after its last byte, its closing cycle, from registers alone
  // The sampled RX_CTL register stays beside the pins, so only one gate lies between it and the
  // closing flag. The CRC compare and the terms built from the frame's flags are registered every
  // cycle. In the cycle before the closing cycle the state machine is in DATA with RX_DV low and
  // changes neither the CRC nor a flag, so in the closing cycle each term holds exactly the frame's
  // value. The state machine clears the flags only at the end of the closing cycle. The closing flag
  // starts clear from configuration, like the state.
  /* verilator lint_off PROCASSINIT */
  logic       closing = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       crc_ok, clean, pass_terms, pause_terms, has_word, wordless_terms;
  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      closing        <= 1'b0;
      crc_ok         <= 1'b0;
      clean          <= 1'b0;
      pass_terms     <= 1'b0;
      pause_terms    <= 1'b0;
      has_word       <= 1'b0;
      wordless_terms <= 1'b0;
    end else begin
      closing        <= in_data && !rx_valid;
      crc_ok         <= crc == CRC_RESIDUE;
      clean          <= !bad && long_enough;
      pass_terms     <= !bad && long_enough && !oversize && !pause_match && !overflow;
      pause_terms    <= !bad && long_enough && !oversize && pause_match;
      has_word       <= fill != '0 || pending_valid;
      wordless_terms <= (fill != '0 || pending_valid) && !opened && !bad && long_enough && !oversize && !pause_match;
    end
  end
  wire        good = crc_ok && clean;
  wire        passed = crc_ok && pass_terms;
  wire        end_write = closing && has_word;

  logic [1:0] reason;
  always_comb begin
    if (oversize)         reason = REASON_OVERSIZE;
    else if (!good)       reason = REASON_BAD;
    else if (pause_match) reason = REASON_PAUSE;
    else                  reason = REASON_NO_ROOM;
  end

  // Give no frame a data word while a lost frame's last word is still owed, so the words stay in order
  logic [7:0] closes_owed;
  logic       owed_none, owed_full;
  wire        room = write_space && owed_none;

  // Expected PAUSE bytes by position, looked up for the byte after the one at position index
  // The lookup is registered with the count, so that the compare of each byte reads two registers.
  function automatic logic [8:0] pause_byte_after(input logic [13:0] index);
    if (index[13:5] != '0) return 9'h000;
    case (index[4:0])
      5'd0:  return {1'b1, 8'h80};
      5'd1:  return {1'b1, 8'hC2};
      5'd2:  return {1'b1, 8'h00};
      5'd3:  return {1'b1, 8'h00};
      5'd4:  return {1'b1, 8'h01};
      5'd11: return {1'b1, 8'h88};
      5'd12: return {1'b1, 8'h08};
      5'd13: return {1'b1, 8'h00};
      5'd14: return {1'b1, 8'h01};
      default: return 9'h000;
    endcase
  endfunction

  // Write full words one byte late, so that the last word can carry the end flags
  // Every FIFO write is registered, and the last word is written in the cycle after the closing
  // cycle, to keep the CRC check and the pointer adders in separate cycles.
  logic        final_write;
  logic [35:0] final_data;
  wire         owed_write = !owed_none && write_space && !final_write;

  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      write_enable <= 1'b0;
      write_data   <= '0;
      write_commit <= 1'b0;
    end else begin
      write_enable <= push_write && !overflow && room;
      write_data   <= {2'd3, 1'b0, 1'b0, pending};
      write_commit <= 1'b0;
      if (final_write) begin
        write_enable <= 1'b1;
        write_commit <= 1'b1;
        write_data   <= final_data;
      end else if (owed_write) begin
        write_enable <= 1'b1;
        write_commit <= 1'b1;
        write_data   <= {2'd3, 1'b1, 1'b0, REASON_NO_ROOM, 30'h0};
      end
    end
  end

  // End every frame that has a word in the FIFO with a last word, which needs no space check
  // The space flag keeps three words in hand and data words are four cycles apart, so every data word
  // written leaves room for the last one. A frame with no word in the FIFO is closed
  // only when the flag shows room.
  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      final_write <= 1'b0;
      final_data  <= '0;
    end else begin
      final_write <= end_write && (opened || room);
      if (closing) begin
        if (fill != '0) final_data <= {fill - 2'd1, 1'b1, passed, 8'h00, partial};
        else            final_data <= {2'd3, 1'b1, passed, pending};
        if (!passed) final_data[31:30] <= reason;
      end
    end
  end

  // Owe a no-room last word to a frame that ends with no word in the FIFO and no room
  // The owed words are written once the flag shows room again, so that each such frame is counted.
  // The count stops at 255, far beyond the frames that arrive while the receive check stalls. Only a
  // frame whose reason is no room is owed. A PAUSE frame needs no word, and a bad or oversize one goes uncounted.
  // Keep the empty and full compares in flags of their own, so that the counter's compares stay off its enable
  wire lost = closing && crc_ok && wordless_terms && !room;
  wire owe_more = lost && !owed_write && !owed_full;
  wire owe_less = !lost && owed_write;
  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      closes_owed <= '0;
      owed_none   <= 1'b1;
      owed_full   <= 1'b0;
    end else if (owe_more) begin
      closes_owed <= closes_owed + 1'b1;
      owed_none   <= 1'b0;
      owed_full   <= closes_owed == 8'hFE;
    end else if (owe_less) begin
      closes_owed <= closes_owed - 1'b1;
      owed_none   <= closes_owed == 8'h01;
      owed_full   <= 1'b0;
    end
  end

  // Keep DATA decoded in a flag of its own, so that the byte enables read one register
  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) in_data <= 1'b0;
    else       in_data <= rx_valid && (state == IDLE || state == PREAMBLE ? rx_byte == 8'hD5 : state == DATA);
  end

  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      state         <= IDLE;
      crc           <= '1;
      count         <= '0;
      delay         <= '0;
      delay_fill    <= '0;
      partial       <= '0;
      fill          <= '0;
      pending       <= '0;
      pending_valid <= 1'b0;
      bad           <= 1'b0;
      overflow      <= 1'b0;
      opened        <= 1'b0;
      pause_match   <= 1'b0;
      pause_value   <= 8'h01;
      pause_check   <= 1'b1;
      at_byte_16    <= 1'b0;
      at_byte_17    <= 1'b0;
      oversize      <= 1'b0;
      long_enough   <= 1'b0;
      quanta        <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (rx_valid) begin
            if (rx_byte == 8'hD5)      state <= DATA;
            else if (rx_byte == 8'h55) state <= PREAMBLE;
            else                       state <= DISCARD;
          end
          crc           <= '1;
          count         <= '0;
          delay_fill    <= '0;
          fill          <= '0;
          pending_valid <= 1'b0;
          bad           <= 1'b0;
          overflow      <= 1'b0;
          opened        <= 1'b0;
          pause_match   <= 1'b1;
          pause_value   <= 8'h01;
          pause_check   <= 1'b1;
          at_byte_16    <= 1'b0;
          at_byte_17    <= 1'b0;
          oversize      <= 1'b0;
          long_enough   <= 1'b0;
        end

        // Wait for the SFD
        PREAMBLE: begin
          if (!rx_valid)                state <= IDLE;
          else if (rx_byte == 8'hD5)    state <= DATA;
          else if (rx_byte != 8'h55)    state <= DISCARD;
        end

        DATA: if (!rx_valid) state <= IDLE;

        // Ignore the rest of a malformed frame
        DISCARD: if (!rx_valid) state <= IDLE;

        default: state <= IDLE;
      endcase

      // Take a frame byte
      if (data_byte) begin
        crc   <= crc32_byte(crc, rx_byte);
        delay <= {delay[23:0], rx_byte};
        if (!delay_fill[2]) delay_fill <= delay_fill + 1'b1;
        // Mark a frame oversize at its first byte past the limit, FCS included
        if (!oversize) count <= count + 1'b1;
        if (count == 14'(MAX_BYTES)) oversize <= 1'b1;
        if (count == 14'd63) long_enough <= 1'b1;
        if (rx_error) bad <= 1'b1;

        // Check the PAUSE fields and keep the quanta
        // An oversize frame keeps its count, which is far past the PAUSE fields, so the lookup may run on.
        if (pause_check && rx_byte != pause_value) pause_match <= 1'b0;
        {pause_check, pause_value} <= pause_byte_after(count);
        at_byte_16 <= count == 14'd15;
        at_byte_17  <= count == 14'd16;
        if (at_byte_16) quanta[15:8] <= rx_byte;
        if (at_byte_17)  quanta[7:0]  <= rx_byte;

        // Pack the byte that leaves the delay line
        // A word refused for lack of space ends the frame's data, and its last word says so.
        if (push) begin
          if (push_write && !room) overflow <= 1'b1;
          if (push_write && room && !overflow) opened <= 1'b1;
          case (fill)
            2'd0: partial[7:0]   <= pushed;
            2'd1: partial[15:8]  <= pushed;
            2'd2: partial[23:16] <= pushed;
            default: ;
          endcase
          if (fill == 2'd3) begin
            pending       <= {pushed, partial};
            pending_valid <= 1'b1;
          end else if (push_write) begin
            pending_valid <= 1'b0;
          end
          fill          <= fill + 1'b1;
        end
      end
    end
  end

  // Report a good PAUSE frame; these two have no reset so that a reset cannot fake an event
  /* verilator lint_off PROCASSINIT */
  logic        toggle = 1'b0;
  logic [15:0] held_quanta = '0;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge clk_rx) begin
    if (closing && crc_ok && pause_terms) begin
      toggle        <= !toggle;
      held_quanta   <= quanta;
    end
  end
  assign pause_toggle = toggle;
  assign pause_quanta = held_quanta;
endmodule
