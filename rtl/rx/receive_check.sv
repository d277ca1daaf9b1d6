// Receive check and delivery
module receive_check
  import tso_pkg::*;
#(
  parameter logic [1:0]  PORT         = 2'd0,
  parameter logic [15:0] PAUSE_QUANTA = 16'hFFFF
) (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  input  logic [1:0]  rx_last_bytes,
  input  logic        rx_fcs_ok,
  input  logic        receive_enable,

  output logic        rxf_valid,
  input  logic        rxf_ready,
  output logic [63:0] rxf_data,
  output logic        rxf_first,
  output logic        rxf_last,

  output logic        pause_request,
  output logic [15:0] pause_quanta,
  output logic        rx_frame_pulse,
  output logic        rx_drop_pulse
);
  localparam int          MIN_FRAME      = 60;
  localparam int          MAX_FRAME      = 9018;
  localparam logic [11:0] MAX_BEATS      = 12'((MAX_FRAME + 7) / 8 * 2);
  localparam logic [3:0]  HEADER_STEP    = 4'd7;

  typedef enum logic [1:0] {START, RECEIVE, FINISH} state_t;

  state_t      state;
  logic [3:0]  step;
  wire         take = rx_valid && rx_ready;

  assign rx_ready     = state == RECEIVE;
  assign pause_quanta = PAUSE_QUANTA;

  // Zero the unused lanes of a last beat
  logic [31:0] beat;
  always_comb begin
    beat = rx_data;
    if (rx_last) begin
      if (rx_last_bytes < 2'd3) beat[31:24] = '0;
      if (rx_last_bytes < 2'd2) beat[23:16] = '0;
      if (rx_last_bytes < 2'd1) beat[15:8]  = '0;
    end
  end

  // Buffer pointers, 4,096 words with one wrap bit
  logic [63:0] buffer [4096];
  logic [12:0] write_pointer, commit_pointer, read_pointer;
  logic        write_enable;
  logic [11:0] write_address;
  logic [63:0] write_data;
  logic        room;

  // Frame in progress
  // A frame is stored as packets of up to 255 payload words, each behind a header word, so header k
  // sits 256k words after the frame's first header. The slot of a further header is skipped only when
  // a word follows a full group.
  logic [11:0] beat_index;
  logic [31:0] lower_beat;
  logic [15:0] upper_half;
  logic [14:0] frame_length;
  logic        frame_fcs_ok, frame_enabled, no_room;
  logic [1:0]  frame_reason;
  logic [7:0]  group_words;
  logic [2:0]  packets;
  wire         group_full = group_words == 8'd255;
  wire         word_due = take && (beat_index[0] || rx_last) && beat_index < MAX_BEATS;
  wire         data_write = word_due && room && !no_room;

  // Parse and checksum pipeline
  logic        aligned_valid, in_l3;
  logic [31:0] aligned_word;
  logic [11:0] aligned_index, relative;
  logic [31:0] header_masked, segment_masked;
  logic [16:0] header_pair, segment_pair;
  logic [20:0] header_sum;
  logic [28:0] segment_sum;
  logic [16:0] header_fold, segment_fold;

  // Header fields
  logic [15:0] ether_type;
  logic        vlan;
  logic [3:0]  version, ihl;
  logic [16:0] ip_length;
  logic [7:0]  protocol;
  logic        fragment, udp_zero, udp_word_next;
  logic [16:0] segment_length;
  logic        length_fits;
  logic [55:0] header_fields;
  logic [2:0]  header_index;
  logic [11:0] header_offset;

  // Locate the word against the IP header, which starts 14 or 18 bytes in, so on a 32-bit boundary of
  // the realigned stream. Aligned word n leaves with beat n + 1, and the VLAN tag is seen in beat 3.
  wire         type_ipv4 = ether_type == 16'h0800;
  wire         type_ipv6 = ether_type == 16'h86DD;
  wire  [11:0] l3_beat = vlan ? 12'd5 : 12'd4;
  wire  [3:0]  segment_start = type_ipv6 ? 4'd10 : ihl;
  wire  [14:0] end_word = ip_length[16:2];

  wire near = relative[11:4] == '0;
  wire header_region  = in_l3 && type_ipv4 && near && (relative[3:0] < 4'd5 || relative[3:0] < ihl);
  wire address_region = in_l3 && near &&
                        (type_ipv4 ? (relative[3:0] == 4'd3 || relative[3:0] == 4'd4)
                                   : (type_ipv6 && relative[3:0] >= 4'd2 && relative[3:0] <= 4'd9));
  wire segment_region = in_l3 && (type_ipv4 || type_ipv6) && !(near && relative[3:0] < 4'd5) &&
                        !(near && relative[3:0] < segment_start) && {3'd0, relative} <= end_word;
  wire segment_partial = {3'd0, relative} == end_word;

  logic [3:0] segment_lanes;
  always_comb begin
    for (int k = 0; k < 4; k++)
      segment_lanes[k] = address_region || (segment_region && (!segment_partial || 2'(k) < ip_length[1:0]));
  end

  // Judge the frame
  wire       is_ipv4 = type_ipv4 && version == 4'd4;
  wire       is_ipv6 = type_ipv6 && version == 4'd6;
  wire       header_sane = is_ipv4 ? (ihl >= 4'd5 && ip_length >= {11'd0, ihl, 2'b00}) : is_ipv6;
  wire       l3_good = header_sane && length_fits;
  wire       whole = !(is_ipv4 && fragment);
  wire       is_tcp = l3_good && whole && protocol == 8'd6 &&
                      (segment_length[16:5] != '0 || segment_length[4:0] >= 5'd20);
  wire       is_udp = l3_good && whole && protocol == 8'd17 && segment_length[16:3] != '0;
  // Compare the fold without its end-around carry. A fold that carries is at most 0x11FFE, so only a
  // fold of exactly 0x0FFFF ends as 0xFFFF.
  wire       header_ok = is_ipv4 && l3_good && header_fold == 17'h0FFFF;
  wire       segment_ok = (is_tcp || is_udp) &&
                          ((segment_fold == 17'h0FFFF && !(is_udp && is_ipv6 && udp_zero)) ||
                           (is_udp && is_ipv4 && udp_zero));
  wire [7:0] check_result = {1'b0, vlan, is_udp, is_tcp, is_ipv6, is_ipv4, segment_ok, header_ok};
  wire       keep = frame_fcs_ok && frame_enabled && !no_room &&
                    frame_length >= 15'(MIN_FRAME) && frame_length <= 15'(MAX_FRAME);
  wire       last_packet = header_index == packets - 3'd1;
  wire [3:0] commit_step = HEADER_STEP + {1'b0, packets};

  // Sequence each frame
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state          <= START;
      step           <= '0;
      write_pointer  <= 13'd1;
      commit_pointer <= '0;
      beat_index     <= '0;
      lower_beat     <= '0;
      upper_half     <= '0;
      frame_length   <= '0;
      frame_fcs_ok   <= 1'b0;
      frame_enabled  <= 1'b1;
      frame_reason   <= '0;
      no_room        <= 1'b0;
      group_words    <= '0;
      packets        <= 3'd1;
      header_index   <= '0;
      write_enable   <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
      aligned_valid  <= 1'b0;
      aligned_word   <= '0;
      aligned_index  <= '0;
      in_l3          <= 1'b0;
      relative       <= '0;
      vlan           <= 1'b0;
      rx_frame_pulse <= 1'b0;
      rx_drop_pulse  <= 1'b0;
    end else begin
      write_enable   <= 1'b0;
      aligned_valid  <= 1'b0;
      rx_frame_pulse <= 1'b0;
      rx_drop_pulse  <= 1'b0;

      case (state)
        START: state <= RECEIVE;

        RECEIVE: begin
          if (take) begin
            if (beat_index != 12'hFFF) beat_index <= beat_index + 1'b1;
            if (!beat_index[0]) lower_beat <= beat;
            upper_half <= beat[31:16];

            // Realign by two bytes for the parser
            aligned_valid <= beat_index != '0;
            aligned_word  <= {beat[15:0], upper_half};
            aligned_index <= beat_index - 1'b1;
            in_l3         <= beat_index >= l3_beat;
            relative      <= beat_index - l3_beat;
            if (beat_index == 12'd3) vlan <= beat[15:0] == 16'h0081;
            if (beat_index == '0) frame_enabled <= receive_enable;

            // Store a 64-bit word on every second beat and on the last, past the next header's slot
            // when the group is full
            if (word_due && !room) no_room <= 1'b1;
            if (data_write) begin
              write_enable  <= 1'b1;
              write_address <= group_full ? write_pointer[11:0] + 12'd1 : write_pointer[11:0];
              write_data    <= beat_index[0] ? {beat, lower_beat} : {32'd0, beat};
              write_pointer <= write_pointer + (group_full ? 13'd2 : 13'd1);
              group_words   <= group_full ? 8'd1 : group_words + 1'b1;
              if (group_full) packets <= packets + 1'b1;
            end

            if (rx_last) begin
              frame_length <= {1'b0, beat_index, 2'b00} + {13'd0, rx_last_bytes} + 15'd1;
              frame_fcs_ok <= rx_fcs_ok;
              frame_reason <= rx_data[31:30];
              step         <= '0;
              header_index <= '0;
              state        <= FINISH;
            end
          end
        end

        FINISH: begin
          step <= step + 1'b1;

          // Push the last two bytes through the parser
          if (step == 4'd0) begin
            aligned_valid <= 1'b1;
            aligned_word  <= {16'd0, upper_half};
            aligned_index <= beat_index - 1'b1;
            in_l3         <= beat_index >= l3_beat;
            relative      <= beat_index - l3_beat;
          end

          // Write one packet header a cycle into the slots ahead of each group
          if (step >= HEADER_STEP - 4'd1) header_index <= header_index + 1'b1;
          if (step >= HEADER_STEP && step != commit_step && keep) begin
            write_enable  <= 1'b1;
            write_address <= commit_pointer[11:0] + header_offset;
            write_data    <= {header_fields, crc8_word({header_fields, 8'd0})};
          end

          // Commit or drop the frame
          // A frame that the MAC cut for lack of FIFO room is counted here, and its other failures there.
          if (step == commit_step) begin
            if (keep) begin
              commit_pointer <= write_pointer;
              write_pointer  <= write_pointer + 1'b1;
            end else begin
              write_pointer  <= commit_pointer + 1'b1;
            end
            rx_frame_pulse <= keep;
            rx_drop_pulse  <= frame_fcs_ok ? !keep : frame_reason == 2'd2;
            beat_index     <= '0;
            no_room        <= 1'b0;
            group_words    <= '0;
            packets        <= 3'd1;
            state          <= RECEIVE;
          end
        end

        default: state <= START;
      endcase
    end
  end

  // Capture the fields that the checks need
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      ether_type <= '0;
      version    <= '0;
      ihl        <= '0;
      ip_length  <= '0;
      protocol   <= '0;
      fragment      <= 1'b0;
      udp_zero      <= 1'b0;
      udp_word_next <= 1'b0;
    end else if (aligned_valid) begin
      if (aligned_index == 12'd2) ether_type <= {aligned_word[23:16], aligned_word[31:24]};
      if (aligned_index == 12'd3 && vlan) ether_type <= {aligned_word[23:16], aligned_word[31:24]};
      if (in_l3 && relative == 12'd0) begin
        version <= aligned_word[7:4];
        ihl     <= aligned_word[3:0];
        if (type_ipv4) ip_length <= {1'b0, aligned_word[23:16], aligned_word[31:24]};
      end
      if (in_l3 && relative == 12'd1) begin
        fragment <= aligned_word[21:16] != '0 || aligned_word[31:24] != '0;
        if (type_ipv6) begin
          ip_length <= {1'b0, aligned_word[7:0], aligned_word[15:8]} + 17'd40;
          protocol  <= aligned_word[23:16];
        end
      end
      if (in_l3 && relative == 12'd2 && type_ipv4) protocol <= aligned_word[15:8];
      udp_word_next <= in_l3 && relative == {8'd0, segment_start};
      if (udp_word_next) udp_zero <= {aligned_word[23:16], aligned_word[31:24]} == '0;
    end
  end

  // Mask, pair and accumulate the two sums
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      header_masked  <= '0;
      segment_masked <= '0;
      header_pair    <= '0;
      segment_pair   <= '0;
      header_sum     <= '0;
      segment_sum    <= '0;
      header_fold    <= '0;
      segment_fold   <= '0;
      segment_length <= '0;
      length_fits    <= 1'b0;
      header_fields  <= {PT_RX_FRAME, 8'd0, PORT, 12'd0, 8'd0, 2'd0, 3'd0, 1'b0, 12'd0};
      header_offset  <= '0;
    end else begin
      header_masked <= aligned_valid && header_region ? aligned_word : '0;
      for (int k = 0; k < 4; k++)
        segment_masked[8*k +: 8] <= aligned_valid && segment_lanes[k] ? aligned_word[8*k +: 8] : 8'd0;

      // Feed the pseudo-header's protocol and length through the same adders, behind the last word
      if (state == FINISH && step == 4'd2)
        segment_masked <= {segment_length[7:0], segment_length[15:8], protocol, 8'd0};

      header_pair  <= {1'b0, header_masked[7:0], header_masked[15:8]} +
                      {1'b0, header_masked[23:16], header_masked[31:24]};
      segment_pair <= {1'b0, segment_masked[7:0], segment_masked[15:8]} +
                      {1'b0, segment_masked[23:16], segment_masked[31:24]};

      if (state == FINISH && step == commit_step) begin
        header_sum  <= '0;
        segment_sum <= '0;
      end else begin
        header_sum  <= header_sum + {4'd0, header_pair};
        segment_sum <= segment_sum + {12'd0, segment_pair};
      end

      // Fold both sums
      segment_length <= ip_length - {11'd0, segment_start, 2'b00};
      length_fits    <= ip_length + (vlan ? 17'd18 : 17'd14) <= {2'd0, frame_length};
      header_fold    <= {1'b0, header_sum[15:0]} + {12'd0, header_sum[20:16]};
      segment_fold   <= {1'b0, segment_sum[15:0]} + {4'd0, segment_sum[28:16]};

      // Build the header of packet header_index, with the frame length's top bits, the packet index
      // and a flag for further packets behind the check result
      // The reset value carries the constant fields, so that they become constants and are not
      // shared as one register by the four ports.
      header_fields <= {PT_RX_FRAME, last_packet ? group_words : 8'd255, PORT, frame_length[11:0], check_result,
                        frame_length[13:12], header_index, !last_packet, 12'd0};
      header_offset <= {1'b0, header_index, 8'd0};
    end
  end

  // Write the buffer
  always_ff @(posedge clk_core) begin
    if (write_enable) buffer[write_address] <= write_data;
  end

  // Request PAUSE while fewer than 2,432 words are free, until 2,688 are free again
  // The level counts every word written, the frame in progress and the reserved header words included,
  // so it is crossed within the frame that reaches it rather than when that frame is committed.
  localparam logic [12:0] PAUSE_ON_USED  = 13'd1664;
  localparam logic [12:0] PAUSE_OFF_USED = 13'd1408;
  logic [12:0] buffer_used;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      buffer_used   <= '0;
      pause_request <= 1'b0;
    end else begin
      buffer_used <= write_pointer - read_pointer;
      if (buffer_used > PAUSE_ON_USED) pause_request <= 1'b1;
      else if (buffer_used <= PAUSE_OFF_USED) pause_request <= 1'b0;
    end
  end

  // Keep a registered room flag with five words in hand
  // The flag is a cycle old and a frame's last word can follow the word before it at once, a word can
  // take a header slot with it, and the commit reserves the next frame's header slot unchecked. That
  // needs four words at most.
  localparam logic [12:0] ROOM_USED = 13'd4091;
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) room <= 1'b0;
    else room <= write_pointer - read_pointer <= ROOM_USED;
  end

  // Read committed words through the block RAM register and one output register
  logic [63:0] read_data;
  logic        read_data_valid;
  logic [7:0]  words_left;
  wire         advance = !rxf_valid || rxf_ready;
  wire         issue = advance && read_pointer != commit_pointer;

  always_ff @(posedge clk_core) begin
    if (issue) read_data <= buffer[read_pointer[11:0]];
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      read_pointer    <= '0;
      read_data_valid <= 1'b0;
      words_left      <= '0;
      rxf_valid       <= 1'b0;
      rxf_data        <= '0;
      rxf_first       <= 1'b0;
      rxf_last        <= 1'b0;
    end else begin
      if (issue) read_pointer <= read_pointer + 1'b1;
      if (advance) begin
        read_data_valid <= issue;
        rxf_valid       <= read_data_valid;
        if (read_data_valid) begin
          rxf_data <= read_data;
          if (words_left == '0) begin
            rxf_first  <= 1'b1;
            rxf_last   <= 1'b0;
            words_left <= read_data[55:48];
          end else begin
            rxf_first  <= 1'b0;
            rxf_last   <= words_left == 8'd1;
            words_left <= words_left - 1'b1;
          end
        end
      end
    end
  end
endmodule
