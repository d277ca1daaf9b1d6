// Port header generator
module header_generator
  import tso_pkg::sram_request_t, tso_pkg::send_info_t, tso_pkg::context_t, tso_pkg::segment_t,
         tso_pkg::FRAME_LIMIT;
(
  input  logic          clk_core,
  input  logic          rst_core,

  input  logic          head_flow_valid,
  input  logic [11:0]   head_flow,

  input  logic          context_request_valid,
  output logic          context_request_ready,
  input  send_info_t    context_request,
  output logic          context_valid,
  input  logic          context_ready,
  output context_t      send_context,

  input  logic          segment_valid,
  output logic          segment_ready,
  input  segment_t      segment,
  output logic          header_write_enable,
  output logic [1:0]    header_write_slot,
  output logic [8:0]    header_write_address,
  output logic [31:0]   header_write_data,
  output logic [3:0]    header_write_mask,
  output logic          header_done_valid,
  output logic [1:0]    header_done_slot,

  output logic          fill_valid,
  input  logic          fill_ready,
  output sram_request_t fill_request,
  input  logic          fill_response_valid,
  input  logic [31:0]   fill_response_data,
  input  logic          fill_response_error,

  input  logic          invalidate_valid,
  input  logic [11:0]   invalidate_flow,
  input  logic          sram_reset_pulse,

  input  logic          port_flush,
  input  logic          link_down_pulse
);

  typedef enum logic [3:0] {
    IDLE, LOOKUP, COPY, CONTEXT, SETUP, HEADER, DRAIN, FOLD, WRITE_IP, WRITE_TCP, DONE
  } state_t;

  state_t state;
  logic   abort;

  assign abort = port_flush || link_down_pulse;

  // Send context
  logic [11:0] send_flow;
  logic [31:0] send_sequence;
  logic [31:0] send_acknowledge;
  logic [15:0] send_window;
  logic [15:0] send_ip_id;
  logic [7:0]  send_flags;
  logic        send_failed;
  logic [7:0]  header_length;
  logic [13:0] mss;
  logic        ipv6;
  logic        vlan;
  logic        outer;
  logic        udp;
  logic        reserved_set;
  logic [3:0]  ip_words;
  logic [3:0]  tcp_words;
  logic [5:0]  header_words;
  logic [5:0]  copy_words;
  // Keep the send's header in LUT RAM so the cache keeps both block RAMs
  // Header words take entries 0 to 46 and the outer words 47 to 59.
  (* ram_style = "distributed" *)
  logic [31:0] context_words [64];

  // Outer header entries
  localparam logic [5:0] OUTER_FIRST      = 6'd47;
  localparam logic [5:0] OUTER_IP_FIRST   = 6'd50;
  localparam logic [5:0] OUTER_IP_LAST    = 6'd54;
  localparam logic [5:0] OUTER_IP_LENGTH  = 6'd51;
  localparam logic [5:0] OUTER_IP_FLAGS   = 6'd52;
  localparam logic [5:0] OUTER_IP_SUM     = 6'd53;
  localparam logic [5:0] OUTER_UDP_LENGTH = 6'd56;
  localparam logic [5:0] OUTER_UDP_SUM    = 6'd57;
  localparam logic [5:0] OUTER_LAST       = 6'd59;
  localparam logic [8:0] OUTER_SUM_WORD   = 9'd6;

  // Field positions, as header word indices
  logic [5:0]  ip_word;
  logic [5:0]  tcp_word;
  logic [5:0]  tcp_end_word;
  logic [5:0]  stream_last_word;
  logic [5:0]  pseudo_first_word;
  logic [5:0]  pseudo_end_word;
  logic [7:0]  ip_header_bytes;
  logic [7:0]  tcp_header_bytes;
  logic [7:0]  udp_base_bytes;
  logic [7:0]  pseudo_base;
  logic        udp_length_wrong;
  logic [3:0]  last_word_mask;
  logic [5:0]  ip_sum_word;
  logic [5:0]  tcp_sum_word;

  // Segment in progress
  segment_t    current;
  logic [15:0] next_index;
  logic [31:0] segment_sequence;
  logic [15:0] segment_ip_id;
  logic [15:0] segment_ip_length;
  logic [15:0] segment_tcp_length;
  logic [7:0]  segment_flags;
  logic [5:0]  word;
  logic [5:0]  next_word;
  logic [5:0]  write_word;
  logic        shifting;
  logic [15:0] carry_half;
  logic [15:0] outer_checksum;
  logic        ip_high_in, pseudo_high_in, tcp_high_in;
  logic [16:0] ip_add, tcp_add;
  logic        add_valid;
  logic [23:0] ip_sum, tcp_sum;
  logic [16:0] ip_fold, tcp_fold;
  logic        udp_sum_zero;

  // Copy progress
  logic [3:0]  copy_entry;
  logic [5:0]  copy_word;

  // Flow cache
  logic        lookup_hit;
  logic [3:0]  lookup_entry;
  logic        lookup_failed;
  logic        cache_read_enable;
  logic [9:0]  cache_read_address;
  logic [31:0] cache_read_data;

  flow_cache cache (
    .clk_core,
    .rst_core,
    .head_flow_valid,
    .head_flow,
    .lookup_valid        (state == LOOKUP),
    .lookup_flow         (send_flow),
    .lookup_hit,
    .lookup_entry,
    .lookup_failed,
    .copy_active         (state == COPY),
    .send_dropped        (abort),
    .read_enable         (cache_read_enable),
    .read_address        (cache_read_address),
    .read_data           (cache_read_data),
    .fill_valid,
    .fill_ready,
    .fill_request,
    .fill_response_valid,
    .fill_response_data,
    .fill_response_error,
    .invalidate_valid,
    .invalidate_flow,
    .sram_reset_pulse
  );

  // Copy the outer words after the header words of an encapsulated flow
  logic copy_jump, copy_last;

  assign copy_jump = outer && copy_word == copy_words;
  assign copy_last = outer ? copy_word == OUTER_LAST + 6'd1 : copy_word == copy_words;

  assign cache_read_enable  = (state == LOOKUP) || (state == COPY);
  assign cache_read_address = (state == LOOKUP) ? {lookup_entry, 6'd0}
                            : {copy_entry, copy_jump ? OUTER_FIRST + 6'd1 : copy_word + 6'd1};

  // Handshakes
  assign segment_ready         = state == IDLE;
  assign context_request_ready = state == IDLE && (!segment_valid || abort);
  assign context_valid         = state == CONTEXT;

  logic illegal;

  // Reject reserved control bits so that a board fallen back from the upgrade
  // never sends an encapsulated flow unwrapped. Bit 10 with bit 9 is rejected
  // as well, because an encapsulated frame carries no inner VLAN tag.
  // Allow 4 bytes less than the frame limit without a VLAN tag, which keeps the
  // IP packet within 9,000 bytes.
  // A UDP header must end exactly 8 bytes after the IP header, since no data
  // offset tells where it ends.
  assign illegal = header_length < (udp ? 8'd42 : 8'd54) || header_length > 8'd188
                   || 15'(header_length) + 15'(mss) > 15'(FRAME_LIMIT) - (vlan ? 15'd0 : 15'd4)
                   || mss == '0 || reserved_set || udp_length_wrong;

  always_comb begin
    send_context.header_length = header_length;
    send_context.mss           = mss;
    send_context.outer         = outer;
    send_context.error         = send_failed || illegal;
  end

  // Size the copy and the header pass
  // The copy takes at least 14 words, which keeps the control word off the
  // block RAM output path. The pass writes the header words alone, because a
  // 42-byte header is followed by payload in slot word 11.
  logic [5:0] length_words;
  logic [5:0] copy_length_words;

  always_comb begin
    logic [6:0] words;
    words = 7'((9'(header_length) + 9'd3) >> 2);
    length_words      = (words > 7'd47) ? 6'd47 : words[5:0];
    copy_length_words = (words < 7'd14) ? 6'd14 : length_words;
  end

  // Patch one header word
  logic [31:0] template_word;
  logic [31:0] patched;
  logic [15:0] high_half, low_half;
  logic        ip_low_in, pseudo_low_in, tcp_low_in;
  logic        at_ip_fields, at_zero_high, at_outer_flags, at_length_low, at_udp_sum;
  logic [4:1]  at_tcp_word;

  assign template_word = context_words[word];

  always_comb begin
    high_half = {template_word[7:0], template_word[15:8]};
    low_half  = {template_word[23:16], template_word[31:24]};

    if (at_ip_fields) begin
      high_half = segment_ip_length;
      low_half  = segment_ip_id;
    end
    if (at_zero_high)
      high_half = at_outer_flags ? 16'h4000 : 16'h0000;
    if (at_udp_sum)
      high_half = '0;
    if (at_length_low)
      low_half = segment_tcp_length;

    if (at_tcp_word[1])
      low_half = segment_sequence[31:16];
    if (at_tcp_word[2]) begin
      high_half = segment_sequence[15:0];
      low_half  = send_acknowledge[31:16];
    end
    if (at_tcp_word[3]) begin
      high_half = send_acknowledge[15:0];
      low_half  = {low_half[15:8], segment_flags};
    end
    if (at_tcp_word[4]) begin
      high_half = send_window;
      low_half  = '0;
    end

    patched = {low_half[7:0], low_half[15:8], high_half[7:0], high_half[15:8]};
  end

  // Sequence the send and the segments
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      state             <= IDLE;
      send_flow         <= '0;
      send_failed       <= 1'b0;
      header_length     <= '0;
      mss               <= '0;
      ipv6              <= 1'b0;
      vlan              <= 1'b0;
      outer             <= 1'b0;
      udp               <= 1'b0;
      reserved_set      <= 1'b0;
      ip_words          <= 4'd5;
      tcp_words         <= 4'd5;
      copy_entry        <= '0;
      copy_word         <= '0;
      current           <= '0;
      word              <= '0;
      write_word        <= '0;
      shifting          <= 1'b0;
      add_valid         <= 1'b0;
      header_done_valid <= 1'b0;
    end else begin
      header_done_valid <= 1'b0;
      add_valid         <= 1'b0;

      case (state)
        IDLE: begin
          if (segment_valid && !abort) begin
            current <= segment;
            state   <= SETUP;
          end else if (context_request_valid && !abort) begin
            send_flow        <= context_request.flow;
            send_sequence    <= context_request.sequence_number;
            send_acknowledge <= context_request.acknowledge;
            send_window      <= context_request.window;
            send_ip_id       <= context_request.ip_id;
            send_flags       <= context_request.tcp_flags;
            send_failed      <= 1'b0;
            state            <= LOOKUP;
          end
        end

        LOOKUP: begin
          if (lookup_hit) begin
            copy_entry <= lookup_entry;
            copy_word  <= '0;
            state      <= COPY;
          end else if (lookup_failed) begin
            send_failed <= 1'b1;
            state       <= CONTEXT;
          end
        end

        COPY: begin
          copy_word <= copy_jump ? OUTER_FIRST + 6'd1 : copy_word + 6'd1;
          if (copy_word == '0) begin
            header_length <= cache_read_data[7:0];
            ipv6          <= cache_read_data[8];
            vlan          <= cache_read_data[9];
            outer         <= cache_read_data[10];
            udp           <= cache_read_data[11];
            reserved_set  <= |{cache_read_data[31:30], cache_read_data[15:12]}
                             || (cache_read_data[10] && cache_read_data[9]);
            mss           <= cache_read_data[29:16];
          end else begin
            if (!ipv6 && copy_word - 6'd1 == ip_word)
              ip_words <= cache_read_data[19:16];
            if (copy_word - 6'd1 == tcp_word + 6'd3)
              tcp_words <= cache_read_data[23:20];
            if (copy_last)
              state <= CONTEXT;
          end
        end

        CONTEXT: begin
          if (context_ready)
            state <= IDLE;
        end

        SETUP: begin
          word       <= outer ? OUTER_FIRST : 6'd0;
          write_word <= '0;
          shifting   <= 1'b0;
          state      <= HEADER;
        end

        // The last outer word and the first header word share slot word 12.
        HEADER: begin
          word       <= (word == OUTER_LAST) ? 6'd0 : next_word;
          write_word <= write_word + {5'd0, word != OUTER_LAST};
          add_valid  <= 1'b1;
          if (word == OUTER_LAST)
            shifting <= 1'b1;
          if (word == stream_last_word)
            state <= DRAIN;
        end

        DRAIN:     state <= FOLD;
        FOLD:      state <= WRITE_IP;
        WRITE_IP:  state <= WRITE_TCP;
        WRITE_TCP: state <= DONE;

        DONE: begin
          header_done_valid <= 1'b1;
          state             <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (abort && state != IDLE)
        state <= IDLE;
    end
  end

  // Derive field positions from the copied template
  // An encapsulated header ending in lanes 0 or 3 of a word leaves its last
  // bytes in the next slot word, so its pass takes one more word.
  // A UDP header is two words, and the data offset is not read for it.
  logic       extra_word;
  logic [3:0] l4_words;

  assign extra_word = outer && header_length[1] == header_length[0];
  assign l4_words   = udp ? 4'd2 : tcp_words;

  always_ff @(posedge clk_core) begin
    header_words      <= length_words;
    copy_words        <= copy_length_words;
    stream_last_word  <= header_words - {5'd0, !extra_word};
    ip_word           <= vlan ? 6'd4 : 6'd3;
    tcp_word          <= (vlan ? 6'd4 : 6'd3) + (ipv6 ? 6'd10 : 6'(ip_words));
    tcp_end_word      <= tcp_word + 6'(l4_words);
    pseudo_first_word <= ip_word + (ipv6 ? 6'd2 : 6'd3);
    pseudo_end_word   <= ip_word + (ipv6 ? 6'd10 : 6'd5);
    ip_header_bytes   <= ipv6 ? 8'd40 : {2'b00, ip_words, 2'b00};
    tcp_header_bytes  <= {2'b00, l4_words, 2'b00};
    udp_base_bytes    <= header_length + 8'd16;
    pseudo_base       <= (udp ? 8'd17 : 8'd6) + {2'b00, l4_words, 2'b00};
    udp_length_wrong  <= udp && header_length != {tcp_word + 6'd2, 2'b10};
    case (header_length[1:0] + {outer, 1'b0})
      2'd0:    last_word_mask <= 4'b1111;
      2'd1:    last_word_mask <= 4'b0001;
      2'd2:    last_word_mask <= 4'b0011;
      default: last_word_mask <= 4'b0111;
    endcase
  end

  // Keep the copied header words
  always_ff @(posedge clk_core)
    if (state == COPY && copy_word != '0)
      context_words[copy_word - 6'd1] <= cache_read_data;

  // Compute the segment fields
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      next_index <= '0;
    end else if (state == SETUP) begin
      logic [15:0] index;
      index      = current.first ? 16'd0 : next_index;

      next_index         <= index + 16'd1;
      segment_ip_id      <= send_ip_id + index;
      segment_sequence   <= send_sequence + 32'(current.offset);
      segment_flags      <= current.last ? send_flags : send_flags & 8'hF6;
    end
  end

  // Compute the lengths, outer ones first for an encapsulated segment
  // The outer pass patches the UDP length through the IPv6 length field and the
  // outer IPv4 length through the IPv4 one, so both are loaded again for the
  // header after the last outer word.
  logic outer_lengths, length_load;

  assign outer_lengths = state == SETUP && outer;
  assign length_load   = state == SETUP || (state == HEADER && word == OUTER_LAST);

  always_ff @(posedge clk_core) begin
    if (length_load) begin
      logic [15:0] tcp_length;
      logic [15:0] ip_length;
      tcp_length = (outer_lengths ? 16'(udp_base_bytes) : 16'(tcp_header_bytes))
                   + 16'(current.payload_length);
      ip_length  = (outer_lengths ? 16'd20 : 16'(ip_header_bytes)) + tcp_length;

      segment_tcp_length <= tcp_length;
      segment_ip_length  <= ip_length;
    end
  end

  // Classify the byte pairs of the next word
  // The high half of a word is the byte pair after the low half of the word
  // before, so its flags are the low-half flags one word later.
  // Each range is opened and closed as the words pass in order. No field sits
  // in word 0, 47 or 60, so the flags need not follow the jump from the first
  // or the last outer word.
  assign next_word = (state == HEADER) ? word + 6'd1 : 6'd0;

  always_ff @(posedge clk_core) begin
    if (state != HEADER) begin
      ip_low_in     <= 1'b0;
      pseudo_low_in <= 1'b0;
      tcp_low_in    <= 1'b0;
    end else begin
      if ((!ipv6 && next_word == ip_word) || next_word == OUTER_IP_FIRST)
        ip_low_in <= 1'b1;
      else if (next_word == tcp_word || next_word == OUTER_IP_LAST + 6'd1)
        ip_low_in <= 1'b0;
      if (next_word == pseudo_first_word)
        pseudo_low_in <= 1'b1;
      else if (next_word == pseudo_end_word)
        pseudo_low_in <= 1'b0;
      if (next_word == tcp_word)
        tcp_low_in <= 1'b1;
      else if (next_word == tcp_end_word)
        tcp_low_in <= 1'b0;
    end
  end

  // Flag the patched fields of the next word
  always_ff @(posedge clk_core) begin
    at_ip_fields  <= (!ipv6 && next_word == ip_word + 6'd1) || next_word == OUTER_IP_LENGTH;
    at_zero_high  <= (!ipv6 && next_word == ip_word + 6'd3) || next_word == OUTER_IP_FLAGS
                     || next_word == OUTER_IP_SUM || next_word == OUTER_UDP_SUM;
    at_outer_flags <= next_word == OUTER_IP_FLAGS;
    at_length_low <= (ipv6 && next_word == ip_word + 6'd1) || next_word == OUTER_UDP_LENGTH
                     || (udp && next_word == tcp_word + 6'd1);
    at_udp_sum    <= udp && next_word == tcp_word + 6'd2;
    at_tcp_word[1]   <= !udp && next_word == tcp_word + 6'd1;
    at_tcp_word[4:2] <= (state == HEADER) ? at_tcp_word[3:1] : 3'd0;
  end

  // Accumulate checksums as the words stream out
  // The outer IPv4 sum is complete two words before the last outer word, so it
  // is kept there and the accumulator is cleared for the header.
  always_ff @(posedge clk_core) begin
    if (state == SETUP) begin
      ip_high_in     <= 1'b0;
      pseudo_high_in <= 1'b0;
      tcp_high_in    <= 1'b0;
      ip_sum         <= '0;
      tcp_sum        <= 24'(current.payload_sum) + 24'(pseudo_base) + 24'(current.payload_length);
    end else begin
      if (state == HEADER) begin
        ip_high_in     <= ip_low_in;
        pseudo_high_in <= pseudo_low_in;
        tcp_high_in    <= tcp_low_in;
        ip_add  <= (ip_high_in ? 17'(high_half) : 17'd0) + (ip_low_in ? 17'(low_half) : 17'd0);
        tcp_add <= ((pseudo_high_in || tcp_high_in) ? 17'(high_half) : 17'd0)
                   + ((pseudo_low_in || tcp_low_in) ? 17'(low_half) : 17'd0);
      end
      if (add_valid) begin
        ip_sum  <= ip_sum + 24'(ip_add);
        tcp_sum <= tcp_sum + 24'(tcp_add);
      end
      if (state == HEADER && word == OUTER_LAST)
        ip_sum <= '0;
    end

    ip_fold  <= 17'(ip_sum[15:0]) + 17'(ip_sum[23:16]);
    tcp_fold <= 17'(tcp_sum[15:0]) + 17'(tcp_sum[23:16]);
  end

  // Send a zero UDP checksum as 0xFFFF
  // The fold is at most 0x100FE, so the checksum is zero only for a fold of
  // exactly 0xFFFF. The fold is final from WRITE_IP on, so the flag is ready
  // for WRITE_TCP and the compare stays off the checksum adder.
  always_ff @(posedge clk_core)
    udp_sum_zero <= udp && tcp_fold == 17'h0FFFF;

  // Write the slot
  logic [15:0] ip_checksum, tcp_checksum, header_checksum;
  logic [31:0] shifted;

  assign ip_checksum  = ~(ip_fold[15:0] + 16'(ip_fold[16]));
  assign tcp_checksum = ~(tcp_fold[15:0] + 16'(tcp_fold[16]));

  assign header_checksum = (state == WRITE_TCP) ? tcp_checksum | {16{udp_sum_zero}} : ip_checksum;

  // Place each header word half a word on, after the 50 outer bytes
  assign shifted = {high_half[7:0], high_half[15:8], carry_half[7:0], carry_half[15:8]};

  always_ff @(posedge clk_core) begin
    if (state == HEADER)
      carry_half <= low_half;
    if (state == HEADER && word == OUTER_LAST)
      outer_checksum <= ip_checksum;
  end

  // Note the slot words of the checksums as they pass
  // A low half is written with the next word once the header is shifted.
  logic tcp_sum_passed;

  always_ff @(posedge clk_core) begin
    tcp_sum_passed <= state == HEADER && at_tcp_word[4];
    if (state == HEADER && at_zero_high)
      ip_sum_word <= write_word;
    if (state == HEADER && (udp ? at_udp_sum : outer ? tcp_sum_passed : at_tcp_word[4]))
      tcp_sum_word <= write_word;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      header_write_enable <= 1'b0;
    end else begin
      header_write_enable <= 1'b0;
      case (state)
        HEADER: begin
          header_write_enable  <= !abort;
          header_write_address <= 9'(write_word);
          header_write_data    <= shifting ? shifted : patched;
          if (word == stream_last_word)
            header_write_mask <= last_word_mask;
          else if (word == OUTER_LAST)
            header_write_mask <= 4'b0011;
          else if (shifting && word == '0)
            header_write_mask <= 4'b1100;
          else
            header_write_mask <= 4'b1111;
        end
        DRAIN: begin
          header_write_enable  <= outer && !abort;
          header_write_address <= OUTER_SUM_WORD;
          header_write_data    <= {2{outer_checksum[7:0], outer_checksum[15:8]}};
          header_write_mask    <= 4'b0011;
        end
        WRITE_IP: begin
          header_write_enable  <= !ipv6 && !abort;
          header_write_address <= 9'(ip_sum_word);
          header_write_data    <= {2{header_checksum[7:0], header_checksum[15:8]}};
          header_write_mask    <= outer ? 4'b1100 : 4'b0011;
        end
        WRITE_TCP: begin
          header_write_enable  <= !abort;
          header_write_address <= 9'(tcp_sum_word);
          header_write_data    <= {2{header_checksum[7:0], header_checksum[15:8]}};
          header_write_mask    <= (outer != udp) ? 4'b0011 : 4'b1100;
        end
        default: ;
      endcase
    end
  end

  assign header_write_slot = current.slot;
  assign header_done_slot  = current.slot;

endmodule
