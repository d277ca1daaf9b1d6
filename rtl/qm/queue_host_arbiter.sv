// Card-to-host packet arbiter
module queue_host_arbiter
  import tso_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         link_up,
  input  logic         link_down_pulse,
  input  logic [15:0]  rxbuf_credit_limit,

  // read requests from fetch
  input  logic         rdreq_valid,
  output logic         rdreq_ready,
  input  logic [63:0]  rdreq_word,

  // statuses
  input  logic [4:0]   status_count,
  output logic         status_pop,
  input  logic [63:0]  status_word,

  // register read completions
  input  logic         completion_push,
  input  logic [7:0]   completion_tag,
  input  logic [31:0]  completion_data,
  output logic         completion_space,

  // received frames
  input  logic         rxf_valid [PORTS],
  output logic         rxf_ready [PORTS],
  input  logic [63:0]  rxf_data [PORTS],
  input  logic         rxf_first [PORTS],
  input  logic         rxf_last [PORTS],

  // to the link
  output logic         c2h_valid,
  input  logic         c2h_ready,
  output logic [127:0] c2h_data,
  output logic         c2h_first,
  output logic         c2h_last,
  output logic         c2h_last_half,
  input  logic         c2h_frame_room
);

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_PAYLOAD,
    SEND_FRAME,
    SEND_DRAIN
  } send_state_t;

  typedef enum logic [1:0] {
    SOURCE_REQUESTS,
    SOURCE_STATUS,
    SOURCE_COMPLETION
  } source_t;

  send_state_t state;
  source_t     source;
  logic [3:0]  remaining;
  logic [1:0]  frame_port;
  logic [1:0]  frame_last_port;
  logic        prefer_status;
  logic [55:0] header_fields;
  logic [15:0] credit_used;
  logic [15:0] credit_free;
  logic        link_up_previous;
  logic        link_settled;

  logic [4:0]  request_count;
  logic [63:0] request_head;
  logic        request_pop;
  logic [2:0]  completion_count;
  logic [39:0] completion_head;
  logic        completion_pop;

  logic        request_ok;
  logic        status_ok;
  logic        completion_ok;
  logic [3:0]  request_take;
  logic [3:0]  status_take;
  logic [2:0]  frame_choice;
  logic [8:0]  frame_need;
  logic        candidate_valid;
  logic [1:0]  candidate_port;
  logic [8:0]  candidate_need;
  logic        frame_ok;

  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        word_taken;

  logic        low_valid;
  logic [63:0] low_data;
  logic        low_first;
  logic        low_last;
  logic        load;

  // Read request buffer
  queue_fifo #(
    .WIDTH (64),
    .DEPTH (16)
  ) requests (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .flush     (link_down_pulse),
    .push      (rdreq_valid && rdreq_ready),
    .push_data (rdreq_word),
    .pop       (request_pop),
    .head_data (request_head),
    .count     (request_count)
  );

  assign rdreq_ready = request_count != 5'd16;

  // Register read completion buffer
  queue_fifo #(
    .WIDTH (40),
    .DEPTH (REG_READ_SLOTS)
  ) completions (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .flush     (link_down_pulse),
    .push      (completion_push),
    .push_data ({completion_tag, completion_data}),
    .pop       (completion_pop),
    .head_data (completion_head),
    .count     (completion_count)
  );

  assign completion_space = completion_count != 3'(REG_READ_SLOTS);

  // Count credits from the cycle after link_up rises. The free count lags the used count by a cycle, which
  // is safe because a packet start is always followed by at least two cycles outside SEND_IDLE.
  assign link_settled = link_up && link_up_previous;

  // Size the candidate packets
  always_comb begin
    request_take = request_count > 5'd8 ? 4'd8 : request_count[3:0];
    status_take  = status_count > 5'd8 ? 4'd8 : status_count[3:0];
    if (credit_free < 16'd9 && {12'd0, status_take} > credit_free - 16'd1) status_take = credit_free[3:0] - 4'd1;
    request_ok    = request_count != 5'd0;
    status_ok     = status_count != 5'd0 && credit_free >= 16'd2;
    completion_ok = completion_count != 3'd0;

    frame_choice = 3'b000;
    for (int k = PORTS; k >= 1; k--) begin
      if (rxf_valid[2'(frame_last_port + 2'(k))] && rxf_first[2'(frame_last_port + 2'(k))]) frame_choice = {1'b1, 2'(frame_last_port + 2'(k))};
    end
    frame_need = {1'b0, rxf_data[frame_choice[1:0]][55:48]} + 9'd1;
    frame_ok   = candidate_valid && credit_free >= {7'd0, candidate_need} && c2h_frame_room;
  end

  // Emit one word a cycle
  always_comb begin
    word_valid     = 1'b0;
    word_data      = '0;
    word_first     = 1'b0;
    word_last      = 1'b0;
    request_pop    = 1'b0;
    status_pop     = 1'b0;
    completion_pop = 1'b0;
    for (int p = 0; p < PORTS; p++) rxf_ready[p] = 1'b0;
    case (state)
      SEND_HEADER: begin
        word_valid = 1'b1;
        word_data  = {header_fields, crc8_word({header_fields, 8'd0})};
        word_first = 1'b1;
      end
      SEND_PAYLOAD: begin
        word_valid = 1'b1;
        word_last  = remaining == 4'd1;
        case (source)
          SOURCE_REQUESTS: begin
            word_data   = request_head;
            request_pop = word_ready;
          end
          SOURCE_STATUS: begin
            word_data  = status_word;
            status_pop = word_ready;
          end
          default: begin
            word_data      = {32'd0, completion_head[31:0]};
            completion_pop = word_ready;
          end
        endcase
      end
      SEND_FRAME: begin
        word_valid            = rxf_valid[frame_port];
        word_data             = rxf_data[frame_port];
        word_first            = rxf_first[frame_port];
        word_last             = rxf_last[frame_port];
        rxf_ready[frame_port] = word_ready;
      end
      SEND_DRAIN: rxf_ready[frame_port] = 1'b1;
      default: ;
    endcase
  end

  assign word_taken = word_valid && word_ready;

  // Register the next frame header one cycle ahead. Only a header seen while idle counts, because in any
  // other state the word may be on its way out.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      candidate_valid <= 1'b0;
      candidate_port  <= '0;
      candidate_need  <= '0;
    end else begin
      candidate_valid <= frame_choice[2] && state == SEND_IDLE && !link_down_pulse;
      candidate_port  <= frame_choice[1:0];
      candidate_need  <= frame_need;
    end
  end

  // Pick the next packet
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      state            <= SEND_IDLE;
      source           <= SOURCE_REQUESTS;
      remaining        <= '0;
      frame_port       <= '0;
      frame_last_port  <= '0;
      prefer_status    <= 1'b0;
      header_fields    <= '0;
      credit_used      <= '0;
      credit_free      <= '0;
      link_up_previous <= 1'b0;
    end else begin
      link_up_previous <= link_up;
      credit_free      <= link_up && !link_up_previous ? rxbuf_credit_limit : rxbuf_credit_limit - credit_used;
      if (link_up && !link_up_previous) credit_used <= '0;

      case (state)
        SEND_IDLE: begin
          if (link_settled && request_ok && (!status_ok || !prefer_status)) begin
            source        <= SOURCE_REQUESTS;
            remaining     <= request_take;
            header_fields <= {PT_READ_REQUESTS, 4'd0, request_take, 40'd0};
            prefer_status <= 1'b1;
            state         <= SEND_HEADER;
          end else if (link_settled && status_ok) begin
            source        <= SOURCE_STATUS;
            remaining     <= status_take;
            header_fields <= {PT_SEND_STATUS, 4'd0, status_take, 40'd0};
            prefer_status <= 1'b0;
            credit_used   <= credit_used + {12'd0, status_take} + 16'd1;
            state         <= SEND_HEADER;
          end else if (link_settled && completion_ok) begin
            source        <= SOURCE_COMPLETION;
            remaining     <= 4'd1;
            header_fields <= {PT_REG_READ_COMPLETION, 8'd1, 24'd0, completion_head[39:32], 8'd0};
            state         <= SEND_HEADER;
          end else if (link_settled && frame_ok) begin
            frame_port      <= candidate_port;
            frame_last_port <= candidate_port;
            credit_used     <= credit_used + {7'd0, candidate_need};
            state           <= SEND_FRAME;
          end
        end
        SEND_HEADER:  if (word_taken) state <= SEND_PAYLOAD;
        SEND_PAYLOAD: begin
          if (word_taken) begin
            remaining <= remaining - 4'd1;
            if (word_last) state <= SEND_IDLE;
          end
        end
        SEND_FRAME: if (word_taken && word_last) state <= SEND_IDLE;
        SEND_DRAIN: if (rxf_valid[frame_port] && rxf_last[frame_port]) state <= SEND_IDLE;
        default: state <= SEND_IDLE;
      endcase

      // Abandon the packet in progress, the link has discarded its part of it
      if (link_down_pulse) begin
        if (state == SEND_FRAME && !(word_taken && word_last)) state <= SEND_DRAIN;
        else if (state != SEND_DRAIN) state <= SEND_IDLE;
      end
    end
  end

  // Pair words into beats
  assign load       = !c2h_valid || c2h_ready;
  assign word_ready = !low_valid || (!low_last && load);

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      low_valid     <= 1'b0;
      low_data      <= '0;
      low_first     <= 1'b0;
      low_last      <= 1'b0;
      c2h_valid     <= 1'b0;
      c2h_data      <= '0;
      c2h_first     <= 1'b0;
      c2h_last      <= 1'b0;
      c2h_last_half <= 1'b0;
    end else begin
      if (load) c2h_valid <= 1'b0;

      if (word_taken && !low_valid) begin
        low_valid <= 1'b1;
        low_data  <= word_data;
        low_first <= word_first;
        low_last  <= word_last;
      end else if (word_taken) begin
        low_valid     <= 1'b0;
        c2h_valid     <= 1'b1;
        c2h_data      <= {word_data, low_data};
        c2h_first     <= low_first;
        c2h_last      <= word_last;
        c2h_last_half <= 1'b0;
      end else if (low_valid && low_last && load) begin
        low_valid     <= 1'b0;
        c2h_valid     <= 1'b1;
        c2h_data      <= {64'd0, low_data};
        c2h_first     <= low_first;
        c2h_last      <= 1'b1;
        c2h_last_half <= 1'b1;
      end

      if (link_down_pulse) begin
        low_valid <= 1'b0;
        c2h_valid <= 1'b0;
      end
    end
  end

endmodule
