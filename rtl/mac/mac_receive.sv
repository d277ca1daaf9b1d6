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

  // Hold the four newest bytes back, so that the FCS never enters the FIFO
  wire        push = state == DATA && rx_valid && delay_fill == 3'd4 && !oversize;
  wire [7:0]  pushed = delay[31:24];
  wire        push_write = push && pending_valid;

  // Judge a frame in the cycle after its last byte, its closing cycle, from registers alone
  // The sampled RX_CTL register stays beside the pins, so only one gate lies between it and the
  // closing flag, and the CRC compare is registered in the same cycle. The state machine is idle in
  // the closing cycle and clears the frame's flags only at its end, so they still hold the frame's
  // values. The closing flag starts clear from configuration, like the state.
  /* verilator lint_off PROCASSINIT */
  logic       closing = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       crc_ok;
  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) begin
      closing <= 1'b0;
      crc_ok  <= 1'b0;
    end else begin
      closing <= state == DATA && !rx_valid;
      crc_ok  <= crc == CRC_RESIDUE;
    end
  end
  wire        good = crc_ok && !bad && long_enough;
  wire        end_write = closing && (fill != '0 || pending_valid);

  // Give no frame a data word while a lost frame's last word is still owed, so the words stay in order
  logic [7:0] closes_owed;
  wire        room = write_space && closes_owed == '0;

  // Expected PAUSE bytes by position
  function automatic logic pause_byte_ok(input logic [4:0] index, input logic [7:0] value);
    case (index)
      5'd0:  return value == 8'h01;
      5'd1:  return value == 8'h80;
      5'd2:  return value == 8'hC2;
      5'd3:  return value == 8'h00;
      5'd4:  return value == 8'h00;
      5'd5:  return value == 8'h01;
      5'd12: return value == 8'h88;
      5'd13: return value == 8'h08;
      5'd14: return value == 8'h00;
      5'd15: return value == 8'h01;
      default: return 1'b1;
    endcase
  endfunction

  // Name why a frame is not passed on, in data bits 31:30 of its last word
  localparam logic [1:0] REASON_BAD      = 2'd0;
  localparam logic [1:0] REASON_OVERSIZE = 2'd1;
  localparam logic [1:0] REASON_NO_ROOM  = 2'd2;
  localparam logic [1:0] REASON_PAUSE    = 2'd3;

  logic [1:0] reason;
  always_comb begin
    if (oversize)         reason = REASON_OVERSIZE;
    else if (!good)       reason = REASON_BAD;
    else if (pause_match) reason = REASON_PAUSE;
    else                  reason = REASON_NO_ROOM;
  end
  wire passed = good && !oversize && !pause_match && !overflow;

  // Write full words one byte late, so that the last word can carry the end flags
  // Every FIFO write is registered, and the last word is written in the cycle after the closing
  // cycle, to keep the CRC check and the pointer adders in separate cycles.
  logic        final_write;
  logic [35:0] final_data;
  wire         owed_write = closes_owed != '0 && write_space && !final_write;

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
  wire lost = end_write && !opened && !room && reason == REASON_NO_ROOM;
  always_ff @(posedge clk_rx or posedge reset) begin
    if (reset) closes_owed <= '0;
    else if (lost && !owed_write && closes_owed != '1) closes_owed <= closes_owed + 1'b1;
    else if (!lost && owed_write) closes_owed <= closes_owed - 1'b1;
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
          oversize      <= 1'b0;
          long_enough   <= 1'b0;
        end

        // Wait for the SFD
        PREAMBLE: begin
          if (!rx_valid)                state <= IDLE;
          else if (rx_byte == 8'hD5)    state <= DATA;
          else if (rx_byte != 8'h55)    state <= DISCARD;
        end

        DATA: begin
          if (!rx_valid) begin
            state <= IDLE;
          end else begin
            crc   <= crc32_byte(crc, rx_byte);
            delay <= {delay[23:0], rx_byte};
            if (delay_fill != 3'd4) delay_fill <= delay_fill + 1'b1;
            // Mark a frame oversize at its first byte past the limit, FCS included
            if (!oversize) count <= count + 1'b1;
            if (count == 14'(MAX_BYTES)) oversize <= 1'b1;
            if (count == 14'd63) long_enough <= 1'b1;
            if (rx_error) bad <= 1'b1;

            // Check the PAUSE fields and keep the quanta
            if (count[13:5] == '0 && !pause_byte_ok(count[4:0], rx_byte)) pause_match <= 1'b0;
            if (count == 14'd16) quanta[15:8] <= rx_byte;
            if (count == 14'd17) quanta[7:0]  <= rx_byte;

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
              fill <= fill + 1'b1;
            end
          end
        end

        // Ignore the rest of a malformed frame
        DISCARD: if (!rx_valid) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  // Report a good PAUSE frame; these two have no reset so that a reset cannot fake an event
  /* verilator lint_off PROCASSINIT */
  logic        toggle = 1'b0;
  logic [15:0] held_quanta = '0;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge clk_rx) begin
    if (closing && good && !oversize && pause_match) begin
      toggle      <= !toggle;
      held_quanta <= quanta;
    end
  end
  assign pause_toggle = toggle;
  assign pause_quanta = held_quanta;
endmodule
