// Posted packet decoder
module queue_posted_decoder
  import tso_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core,
  input  logic          registers_ready,
  input  logic          link_up,

  // posted stream
  input  logic          posted_valid,
  output logic          posted_ready,
  input  logic [63:0]   posted_data,
  input  logic          posted_first,
  input  logic          posted_last,

  // queue window writes
  output logic          queue_write_valid,
  output logic [1:0]    queue_write_port,
  output logic [4:0]    queue_write_index,
  output logic [63:0]   queue_write_data,
  output logic [1:0]    queue_write_halves,

  // register access
  output logic          register_write_valid,
  output logic [23:0]   register_write_address,
  output logic [31:0]   register_write_data,
  output logic          register_read_request,
  output logic [23:0]   register_read_address,
  input  logic          register_read_done,
  input  logic [31:0]   register_read_data,

  // read completions
  output logic          completion_push,
  output logic [7:0]    completion_tag,
  output logic [31:0]   completion_data,
  input  logic          completion_space,

  // template access
  output logic          sram_request_valid,
  input  logic          sram_request_ready,
  output sram_request_t sram_request,
  input  logic          sram_response_valid,
  input  logic [31:0]   sram_response_data,
  input  logic          sram_response_error,
  input  logic          sram_write_ack_pulse,
  input  logic          sram_reset_pulse,
  output logic          invalidate_valid,
  output logic [11:0]   invalidate_flow
);

  typedef enum logic [3:0] {
    DECODE_HEADER,
    DECODE_WORDS,
    DECODE_DISCARD,
    DECODE_FILL,
    DECODE_BURST_FIRST,
    DECODE_BURST,
    DECODE_BURST_ACK,
    DECODE_READ,
    DECODE_READ_WAIT,
    DECODE_SRAM_READ,
    DECODE_SRAM_WAIT,
    DECODE_COMPLETE
  } decode_state_t;

  decode_state_t state;
  logic [23:0]   word_address;
  logic [1:0]    first_halves;
  logic [1:0]    last_halves;
  logic          first_word;
  logic          phase;
  logic [1:0]    halves;
  logic          header_taken;
  logic          word_taken;

  logic [7:0]    header_type;
  logic [7:0]    header_length;
  logic [23:2]   header_address;
  logic [5:0]    header_end_word;

  logic          in_global;
  logic          in_ports;
  logic          in_queues;
  logic [23:0]   half_address;
  logic [31:0]   half_data;

  // Template update staging, one entry for each enabled half in order
  (* ram_style = "block", no_rw_check *) logic [33:0] staging [64];
  logic          staging_write;
  logic [5:0]    staging_write_index;
  logic [33:0]   staging_write_entry;
  logic          staging_read_enable;
  logic [5:0]    staging_read_index;
  logic [33:0]   staging_read;
  logic [6:0]    fill_count;
  logic [5:0]    fill_offset;
  logic [5:0]    last_offset;
  logic [5:0]    first_offset;
  logic [5:0]    issue_index;
  logic [5:0]    issue_previous;
  logic [5:0]    issue_offset;
  logic          issue_last;
  logic [11:0]   template_flow;
  logic          burst_restart;

  logic [7:0]    read_tag;
  logic [23:0]   read_address;
  logic [31:0]   read_result;
  logic          read_dropped;

  assign header_type     = posted_data[63:56];
  assign header_length   = posted_data[55:48];
  assign header_address  = posted_data[47:26];
  assign header_end_word = {1'b0, header_address[7:3]} + header_length[5:0];

  // Decode the current word's region
  assign in_global    = word_address[23:8] == 16'h0000;
  assign in_ports     = word_address[23:10] == PORT_REG_BASE[23:10];
  assign in_queues    = word_address[23:14] == QUEUE_WINDOW_BASE[23:14];
  assign halves       = (first_word ? first_halves : 2'b11) & (posted_last ? last_halves : 2'b11);
  assign half_address = {word_address[23:3], phase, 2'b00};
  assign half_data    = phase ? posted_data[63:32] : posted_data[31:0];

  // Offset of the half in the flow block, and the next burst address
  assign fill_offset  = {word_address[7:3], phase};
  assign issue_offset = issue_previous + 6'd1 + {4'd0, staging_read[33:32]};
  assign issue_last   = {1'b0, issue_index} == fill_count - 7'd1;

  // Accept header and payload words while the link is up. A link loss clears the posted FIFO, and the
  // words that it still holds at the loss are lost with it.
  always_comb begin
    posted_ready = 1'b0;
    if (link_up) begin
      case (state)
        DECODE_HEADER:  posted_ready = registers_ready;
        DECODE_WORDS:   posted_ready = (in_global || in_ports) ? phase : 1'b1;
        DECODE_DISCARD: posted_ready = 1'b1;
        DECODE_FILL:    posted_ready = phase;
        default: ;
      endcase
    end
  end

  assign header_taken = state == DECODE_HEADER && posted_valid && posted_ready;
  assign word_taken   = state != DECODE_HEADER && posted_valid && posted_ready;

  // Stage the enabled halves of a template update
  always_comb begin
    staging_write       = state == DECODE_FILL && posted_valid && link_up && halves[phase];
    staging_write_index = fill_count[5:0];
    staging_write_entry = {fill_count == 7'd0 ? 2'd0 : 2'(fill_offset - last_offset - 6'd1), half_data};
  end

  always_ff @(posedge clk_core) begin
    if (staging_write) staging[staging_write_index] <= staging_write_entry;
  end

  // Restart an unacknowledged burst from its first word in the cycle after an sram reset, so the controller
  // sees it before any fill that the flow caches restart.
  assign burst_restart = sram_reset_pulse && (state == DECODE_BURST_FIRST || state == DECODE_BURST
                                              || (state == DECODE_BURST_ACK && !sram_write_ack_pulse));

  always_comb begin
    staging_read_enable = 1'b0;
    staging_read_index  = 6'd0;
    if (state == DECODE_BURST_FIRST || burst_restart) begin
      staging_read_enable = 1'b1;
    end else if (state == DECODE_BURST && sram_request_ready && !issue_last) begin
      staging_read_enable = 1'b1;
      staging_read_index  = issue_index + 6'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (staging_read_enable) staging_read <= staging[staging_read_index];
  end

  // Drive the SRAM port
  always_comb begin
    sram_request_valid = 1'b0;
    sram_request       = '0;
    if (state == DECODE_BURST) begin
      sram_request_valid   = 1'b1;
      sram_request.write   = 1'b1;
      sram_request.address = {1'b0, template_flow, issue_offset};
      sram_request.data    = staging_read[31:0];
      sram_request.last    = issue_last;
    end else if (state == DECODE_SRAM_READ) begin
      sram_request_valid   = 1'b1;
      sram_request.address = {1'b0, read_address[19:8], read_address[7:2]};
      sram_request.last    = 1'b1;
    end
  end

  // Step through the packets in order
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state                  <= DECODE_HEADER;
      word_address           <= '0;
      first_halves           <= '0;
      last_halves            <= '0;
      first_word             <= 1'b0;
      phase                  <= 1'b0;
      queue_write_valid      <= 1'b0;
      queue_write_port       <= '0;
      queue_write_index      <= '0;
      queue_write_data       <= '0;
      queue_write_halves     <= '0;
      register_write_valid   <= 1'b0;
      register_write_address <= '0;
      register_write_data    <= '0;
      register_read_request  <= 1'b0;
      register_read_address  <= '0;
      completion_push        <= 1'b0;
      completion_tag         <= '0;
      completion_data        <= '0;
      fill_count             <= '0;
      last_offset            <= '0;
      first_offset           <= '0;
      issue_index            <= '0;
      issue_previous         <= '0;
      template_flow          <= '0;
      invalidate_valid       <= 1'b0;
      invalidate_flow        <= '0;
      read_tag               <= '0;
      read_address           <= '0;
      read_result            <= '0;
      read_dropped           <= 1'b0;
    end else begin
      queue_write_valid     <= 1'b0;
      register_write_valid  <= 1'b0;
      register_read_request <= 1'b0;
      completion_push       <= 1'b0;
      invalidate_valid      <= 1'b0;

      case (state)
        DECODE_HEADER: begin
          // Skip a stray word outside a packet
          if (header_taken && posted_first) begin
            word_address <= {header_address[23:3], 3'b000};
            first_halves <= posted_data[17:16];
            last_halves  <= posted_data[19:18];
            first_word   <= 1'b1;
            phase        <= 1'b0;
            read_tag     <= posted_data[23:16];
            read_dropped <= 1'b0;
            read_address <= {header_address, 2'b00};
            fill_count   <= '0;
            if (header_type == PT_POSTED_WRITE && !posted_last) begin
              // A template update must stay inside one flow block, else it is dropped whole.
              if (header_address[23:20] != TEMPLATE_BASE[23:20]) state <= DECODE_WORDS;
              else if (header_end_word <= 6'd32 && header_length <= 8'd32) state <= DECODE_FILL;
              else state <= DECODE_DISCARD;
              template_flow <= header_address[19:8];
            end else if (header_type == PT_REG_READ && posted_last) begin
              state <= header_address[23:20] == TEMPLATE_BASE[23:20] ? DECODE_SRAM_READ : DECODE_READ;
            end else if (!posted_last) begin
              state <= DECODE_DISCARD;
            end
          end
        end

        DECODE_WORDS: begin
          if (posted_valid && link_up) begin
            if (in_global || in_ports) begin
              register_write_valid   <= halves[phase];
              register_write_address <= half_address;
              register_write_data    <= half_data;
              phase                  <= !phase;
            end else if (in_queues) begin
              queue_write_valid  <= word_address[11:8] == 4'd0 && word_address[7:3] < 5'd20;
              queue_write_port   <= word_address[13:12];
              queue_write_index  <= word_address[7:3];
              queue_write_data   <= posted_data;
              queue_write_halves <= halves;
            end
          end
          if (word_taken) begin
            word_address <= word_address + 24'd8;
            first_word   <= 1'b0;
            if (posted_last) state <= DECODE_HEADER;
          end
        end

        DECODE_DISCARD: if (word_taken && posted_last) state <= DECODE_HEADER;

        DECODE_FILL: begin
          if (posted_valid && link_up) phase <= !phase;
          if (staging_write) begin
            fill_count  <= fill_count + 7'd1;
            last_offset <= fill_offset;
            if (fill_count == 7'd0) first_offset <= fill_offset;
          end
          if (word_taken) begin
            word_address <= word_address + 24'd8;
            first_word   <= 1'b0;
            if (posted_last) state <= (fill_count != 7'd0 || staging_write) ? DECODE_BURST_FIRST : DECODE_HEADER;
          end
        end

        DECODE_BURST_FIRST: begin
          issue_index    <= '0;
          issue_previous <= first_offset - 6'd1;
          state          <= DECODE_BURST;
        end

        DECODE_BURST: begin
          if (sram_request_ready) begin
            issue_index    <= issue_index + 6'd1;
            issue_previous <= issue_offset;
            if (issue_last) begin
              invalidate_valid <= 1'b1;
              invalidate_flow  <= template_flow;
              state            <= DECODE_BURST_ACK;
            end
          end
        end

        DECODE_BURST_ACK: if (sram_write_ack_pulse) state <= DECODE_HEADER;

        DECODE_READ: begin
          register_read_request <= 1'b1;
          register_read_address <= read_address;
          state                 <= DECODE_READ_WAIT;
        end

        DECODE_READ_WAIT: begin
          if (register_read_done) begin
            read_result <= register_read_data;
            state       <= DECODE_COMPLETE;
          end
        end

        DECODE_SRAM_READ: if (sram_request_ready) state <= DECODE_SRAM_WAIT;

        DECODE_SRAM_WAIT: begin
          if (sram_response_valid && !sram_reset_pulse) begin
            read_result <= sram_response_error ? UNMAPPED_VALUE : sram_response_data;
            state       <= DECODE_COMPLETE;
          end
        end

        DECODE_COMPLETE: begin
          if (read_dropped || !link_up) begin
            state <= DECODE_HEADER;
          end else if (completion_space) begin
            completion_push <= 1'b1;
            completion_tag  <= read_tag;
            completion_data <= read_result;
            state           <= DECODE_HEADER;
          end
        end

        default: state <= DECODE_HEADER;
      endcase

      // Reissue the SRAM work that an sram reset lost. An acknowledged burst is already in the SRAM.
      if (burst_restart) begin
        issue_index    <= '0;
        issue_previous <= first_offset - 6'd1;
        state          <= DECODE_BURST;
      end
      if (sram_reset_pulse && (state == DECODE_SRAM_READ || state == DECODE_SRAM_WAIT)) state <= DECODE_SRAM_READ;

      // A link loss cuts the packet being taken, whose rest the posted FIFO has lost or will lose, and drops
      // the completion of a register read taken before it, which the host no longer waits for. A read
      // still runs to its end, so that a late register or SRAM answer never meets a later read.
      if (!link_up) begin
        if (state == DECODE_WORDS || state == DECODE_FILL || state == DECODE_DISCARD) state <= DECODE_HEADER;
        if (state == DECODE_READ || state == DECODE_READ_WAIT || state == DECODE_SRAM_READ
            || state == DECODE_SRAM_WAIT || state == DECODE_COMPLETE) read_dropped <= 1'b1;
      end
    end
  end

endmodule
