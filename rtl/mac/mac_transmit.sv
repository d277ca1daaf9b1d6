// RGMII transmit framing
module mac_transmit
  import mac_crc::*;
#(
  parameter int GAP_BYTES = 12
) (
  input  logic        clk_gtx,
  input  logic        reset,
  input  logic        abort,
  input  logic        transmit_enable,

  input  logic        frame_available,
  output logic        read_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        pause_request,
  input  logic [15:0] pause_quanta,
  input  logic [47:0] mac_address,
  input  logic        pause_received,
  input  logic [15:0] pause_received_quanta,
  output logic        pause_sent,

  output logic [7:0]  tx_byte,
  output logic        tx_enable,
  output logic        tx_error
);
  localparam int MIN_FRAME   = 60;
  localparam int PAUSE_BYTES = 18;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, CHECK, GAP, ABORT} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [5:0]  length;
  logic        minimum_reached;
  logic [31:0] crc;
  logic        crc_pending;
  logic [7:0]  stage_byte;
  logic        stage_load;
  logic        stage_check;
  logic [1:0]  stage_check_index;
  logic        stage_enable;
  logic        stage_error;
  logic [31:0] word;
  logic        word_last;
  logic [1:0]  word_last_byte;
  logic [1:0]  byte_index;
  logic        sending_pause;
  logic [15:0] pause_value;
  logic [8*PAUSE_BYTES-1:0] pause_body;
  logic [2:0]  read_pending;
  logic [31:0] next_word;
  logic        next_last;
  logic [1:0]  next_last_byte;

  // Registered decisions of the read and start control
  logic        queued;
  logic        fetch_window;
  logic        fetch_slot;
  logic        first_fetched;
  logic        frame_ready;
  logic        start_window;
  logic        quanta_set;
  logic        refresh_expired;

  // Pause timers count in slots of 512 bit times (64 bytes). The received pause counts its slots from
  // its own reception, so that it holds the transmitter for the whole time that it asks.
  logic [5:0]  slot_count;
  logic [5:0]  paused_slot_count;
  logic [15:0] paused_slots;
  logic [15:0] refresh_slots;
  logic        pause_advertised;
  wire         slot_tick = &slot_count;
  wire         paused_slot_tick = &paused_slot_count;
  wire         paused = paused_slots != '0;
  logic        pause_due;

  // Build the PAUSE frame's leading bytes, the first in the low byte
  function automatic logic [8*PAUSE_BYTES-1:0] pause_header(input logic [15:0] quanta, input logic [47:0] source);
    return {quanta[7:0], quanta[15:8], 8'h01, 8'h00, 8'h08, 8'h88,
            source[7:0], source[15:8], source[23:16], source[31:24], source[39:32], source[47:40],
            8'h01, 8'h00, 8'h00, 8'hC2, 8'h80, 8'h01};
  endfunction

  wire [7:0] frame_byte = sending_pause ? pause_body[7:0] : word[8*byte_index +: 8];
  wire       word_done  = byte_index == (word_last ? word_last_byte : 2'd3);

  // Fold the staged byte into the CRC as it moves to the output
  wire [31:0] crc_next = crc_pending ? crc32_byte(crc, stage_byte) : crc;

  // Fetch the next frame's first word during the FCS and gap, and each later word at the first byte
  // of the word two before it
  // read_enable is a flop that drives the block RAMs' clock enables directly, and its input sees
  // only registers. A word reaches read_data three cycles after read_enable and next_word a cycle
  // later, one cycle before the word ahead of it has been sent. The word before the one to fetch
  // is then still at read_data, so its last flag is taken from there.
  wire arriving     = read_pending[2];
  wire next_is_last = arriving ? read_data[33] : next_last;
  wire fetch_first  = fetch_window && queued && !first_fetched;
  wire fetch_next   = fetch_slot && !next_is_last;

  // Start at the last gap byte, or later from IDLE, with PAUSE first when it is due
  wire start = start_window && (pause_due || (frame_ready && !abort));

  always_ff @(posedge clk_gtx or posedge reset) begin
    if (reset) begin
      read_enable    <= 1'b0;
      read_pending   <= '0;
      next_word      <= '0;
      next_last      <= 1'b0;
      next_last_byte <= '0;
      queued         <= 1'b0;
      fetch_window   <= 1'b1;
      fetch_slot     <= 1'b0;
      first_fetched  <= 1'b0;
      frame_ready    <= 1'b0;
    end else begin
      read_enable  <= fetch_first || fetch_next;
      read_pending <= {read_pending[1:0], read_enable};
      queued       <= frame_available;

      // Open the first-word window after the FCS has begun
      // By then the frame's last read has reached the FIFO's available flag, so a one-cycle-old
      // queued flag names the next frame and never a word of the frame being sent.
      fetch_window <= state == CHECK || state == GAP || state == IDLE;
      fetch_slot   <= !sending_pause && ((state == PREAMBLE && count == 4'd4) ||
                                         (state == DATA && byte_index == 2'd0 && !word_last));
      frame_ready  <= first_fetched && !paused && transmit_enable && !abort;

      // Hold the first word for its frame, and drop it when a core reset clears the FIFO
      if (abort || (state == PREAMBLE && !sending_pause)) first_fetched <= 1'b0;
      else if (fetch_first)                              first_fetched <= 1'b1;

      if (arriving) begin
        next_word      <= read_data[31:0];
        next_last      <= read_data[33];
        next_last_byte <= read_data[35:34];
      end
    end
  end

  always_ff @(posedge clk_gtx or posedge reset) begin
    if (reset) begin
      state             <= IDLE;
      count             <= '0;
      length            <= '0;
      minimum_reached   <= 1'b0;
      crc               <= '1;
      crc_pending       <= 1'b0;
      word              <= '0;
      word_last         <= 1'b0;
      word_last_byte    <= '0;
      byte_index        <= '0;
      sending_pause     <= 1'b0;
      pause_value       <= '0;
      slot_count        <= '0;
      paused_slot_count <= '0;
      paused_slots      <= '0;
      refresh_slots     <= '0;
      pause_advertised  <= 1'b0;
      pause_due         <= 1'b0;
      quanta_set        <= 1'b0;
      refresh_expired   <= 1'b1;
      start_window      <= 1'b1;
      pause_sent        <= 1'b0;
      stage_byte        <= '0;
      stage_load        <= 1'b0;
      stage_check       <= 1'b0;
      stage_check_index <= '0;
      stage_enable      <= 1'b0;
      stage_error       <= 1'b0;
    end else begin
      pause_sent  <= 1'b0;
      stage_load  <= 1'b0;
      stage_check <= 1'b0;
      stage_error <= 1'b0;
      crc         <= crc_next;

      // Decide a cycle ahead whether a PAUSE frame is due, from registered comparisons
      quanta_set      <= pause_quanta != '0;
      refresh_expired <= refresh_slots == '0;
      pause_due       <= (pause_request && quanta_set && (!pause_advertised || refresh_expired))
                         || (!pause_request && pause_advertised);
      start_window    <= (state == GAP && count == 4'(GAP_BYTES - 2)) || (start_window && !start);
      crc_pending <= state == DATA || state == PAD;

      // Run the pause timers
      slot_count        <= slot_count + 1'b1;
      paused_slot_count <= pause_received ? 6'd0 : paused_slot_count + 1'b1;
      if (pause_received)                  paused_slots <= pause_received_quanta;
      else if (paused_slot_tick && paused) paused_slots <= paused_slots - 1'b1;
      if (slot_tick && refresh_slots != '0) refresh_slots <= refresh_slots - 1'b1;

      // Count frame bytes up to the 60-byte minimum, so the end tests read one flag
      if (state == DATA || state == PAD) begin
        if (!minimum_reached) length <= length + 1'b1;
        if (length == 6'(MIN_FRAME - 2)) minimum_reached <= 1'b1;
      end

      case (state)
        IDLE: stage_enable <= 1'b0;

        // Send seven preamble bytes and the SFD
        PREAMBLE: begin
          crc          <= '1;
          stage_byte   <= (count == 4'd7) ? 8'hD5 : 8'h55;
          stage_load   <= 1'b1;
          stage_enable <= 1'b1;
          count       <= count + 1'b1;
          if (count == 4'd7) begin
            length          <= '0;
            minimum_reached <= 1'b0;
            byte_index      <= '0;
            word            <= next_word;
            word_last       <= next_last;
            word_last_byte  <= next_last_byte;
            state           <= DATA;
          end
        end

        DATA: begin
          stage_byte <= frame_byte;
          stage_load <= 1'b1;
          if (sending_pause) begin
            if (minimum_reached) begin
              count <= '0;
              state <= CHECK;
            end
          end else if (word_done) begin
            byte_index <= '0;
            if (word_last) begin
              count <= '0;
              state <= minimum_reached ? CHECK : PAD;
            end else begin
              word           <= next_word;
              word_last      <= next_last;
              word_last_byte <= next_last_byte;
            end
          end else begin
            byte_index <= byte_index + 1'b1;
          end
        end

        // Pad short frames with zeros to 60 bytes
        PAD: begin
          stage_byte <= 8'h00;
          stage_load <= 1'b1;
          if (minimum_reached) state <= CHECK;
        end

        // Send the FCS, low byte first, from the CRC register a cycle later
        CHECK: begin
          stage_load        <= 1'b1;
          stage_check       <= 1'b1;
          stage_check_index <= count[1:0];
          count             <= count + 1'b1;
          if (count == 4'd3) begin
            count <= '0;
            state <= GAP;
          end
        end

        // End a frame whose data was lost with TX_ER
        ABORT: begin
          stage_byte   <= '0;
          stage_load   <= 1'b1;
          stage_enable <= 1'b1;
          stage_error  <= 1'b1;
          count        <= '0;
          state     <= GAP;
        end

        // Hold the inter-frame gap
        GAP: begin
          stage_enable <= 1'b0;
          count        <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Take PAUSE or the queued frame, so the preamble follows the last gap byte
      if (start) begin
        count         <= '0;
        state         <= PREAMBLE;
        sending_pause <= pause_due;
        if (pause_due) begin
          pause_value      <= pause_request ? pause_quanta : 16'h0000;
          pause_advertised <= pause_request;
          refresh_slots    <= pause_quanta >> 1;
          pause_sent       <= 1'b1;
        end
      end

      // Give up a frame whose FIFO was cleared by a core reset
      if (abort && !sending_pause && (state == PREAMBLE || state == DATA || state == PAD || state == CHECK))
        state <= ABORT;
    end
  end

  // Load the PAUSE frame's leading bytes during the preamble and shift one out each data byte
  // A byte lookup from a running index took six LUTs in front of the staged byte and set clk_gtx.
  // Zeros follow the 18 bytes up to the 60-byte minimum.
  always_ff @(posedge clk_gtx) begin
    if (state == PREAMBLE) pause_body <= pause_header(pause_value, mac_address);
    else                   pause_body <= pause_body >> 8;
  end

  // Select the output byte from registers only
  // The CRC register already holds the last data byte when the first FCS byte is selected, so no
  // CRC logic sits in front of the RGMII output cells.
  always_ff @(posedge clk_gtx or posedge reset) begin
    if (reset) begin
      tx_byte   <= '0;
      tx_enable <= 1'b0;
      tx_error  <= 1'b0;
    end else begin
      if (stage_load) tx_byte <= stage_check ? ~crc[8*stage_check_index +: 8] : stage_byte;
      tx_enable <= stage_enable;
      tx_error  <= stage_error;
    end
  end
endmodule
