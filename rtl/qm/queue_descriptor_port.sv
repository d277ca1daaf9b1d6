// Descriptor queue of one port
module queue_descriptor_port (
  input  logic        clk_core,
  input  logic        rst_core,

  // window writes
  input  logic        write_valid,
  input  logic [4:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_halves,
  output logic        accepted_pulse,
  output logic        dropped_pulse,
  output logic        last_id_valid,
  output logic [15:0] last_id,
  output logic [4:0]  queued,

  // head descriptor
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        desc_last,
  output logic        head_flow_valid,
  output logic [11:0] head_flow,

  // aborts
  input  logic        link_up,
  input  logic        link_down_pulse,
  input  logic        port_flush,
  input  logic        result_taken_pulse,
  output logic        abort_valid,
  input  logic        abort_ready,
  output logic [15:0] abort_send_id
);

  typedef enum logic [1:0] {
    HEAD_IDLE,
    HEAD_LOAD,
    HEAD_READY,
    HEAD_STREAM
  } head_state_t;

  // Give each slot 32 words, 20 used, so the word index needs no multiply. The head slot is never the slot
  // being written, so the memories are built without read-write collision logic.
  (* ram_style = "block", no_rw_check *) logic [31:0] low_words  [512];
  (* ram_style = "block", no_rw_check *) logic [31:0] high_words [512];

  logic [4:0]  tail_pointer;
  logic [4:0]  head_pointer;
  logic        full;
  logic [3:0]  building_count;
  logic [15:0] building_id;
  logic        poisoned;
  logic        doorbell;
  logic        accept;

  head_state_t head_state;
  logic [4:0]  word_index;
  logic [3:0]  head_count;
  logic [15:0] head_id;
  logic [4:0]  in_flight;
  logic        abort_active;
  logic [4:0]  abort_until;
  logic        abort_mode;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] low_read;
  logic [31:0] high_read;
  logic        pop;
  logic        start_taken;

  assign queued   = tail_pointer - head_pointer;
  assign full     = queued[4];
  assign doorbell = write_valid && write_index == 5'd4 + {1'b0, building_count};
  assign accept   = doorbell && !full && !poisoned;

  // Write the tail slot
  always_ff @(posedge clk_core) begin
    if (write_valid && !full && write_halves[0]) low_words[{tail_pointer[3:0], write_index}] <= write_data[31:0];
    if (write_valid && !full && write_halves[1]) high_words[{tail_pointer[3:0], write_index}] <= write_data[63:32];
  end

  // Track the descriptor being written
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      building_count <= '0;
      building_id    <= '0;
      poisoned       <= 1'b0;
      tail_pointer   <= '0;
      accepted_pulse <= 1'b0;
      dropped_pulse  <= 1'b0;
      last_id_valid  <= 1'b0;
      last_id        <= '0;
    end else begin
      accepted_pulse <= accept;
      dropped_pulse  <= doorbell && !accept;

      // A word dropped for a full queue spoils the whole descriptor, even if a slot frees before its doorbell.
      if (write_valid && write_index == 5'd0) poisoned <= full;
      else if (write_valid && full) poisoned <= 1'b1;

      if (write_valid && write_index == 5'd0 && write_halves[0]) begin
        building_id    <= write_data[15:0];
        building_count <= write_data[31:28];
      end

      if (accept) begin
        tail_pointer  <= tail_pointer + 1'b1;
        last_id_valid <= 1'b1;
        last_id       <= building_id;
      end
    end
  end

  // Read the head slot
  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      low_read  <= low_words[read_address];
      high_read <= high_words[read_address];
    end
  end

  assign abort_mode = port_flush || !link_up || (abort_active && head_pointer != abort_until);

  // Step the head descriptor
  always_comb begin
    read_enable   = 1'b0;
    read_address  = {head_pointer[3:0], 5'd0};
    desc_valid    = 1'b0;
    abort_valid   = 1'b0;
    pop           = 1'b0;
    start_taken   = 1'b0;
    case (head_state)
      HEAD_IDLE: read_enable = queued != 5'd0;
      HEAD_READY: begin
        if (abort_mode) begin
          abort_valid = in_flight == 5'd0;
          pop         = abort_ready && abort_valid;
        end else begin
          desc_valid   = 1'b1;
          start_taken  = desc_ready;
          read_enable  = desc_ready;
          read_address = {head_pointer[3:0], 5'd1};
        end
      end
      HEAD_STREAM: begin
        desc_valid   = 1'b1;
        pop          = desc_ready && desc_last;
        read_enable  = desc_ready && !desc_last;
        read_address = {head_pointer[3:0], word_index + 5'd1};
      end
      default: ;
    endcase
  end

  assign desc_data       = {high_read, low_read};
  assign desc_last       = head_state == HEAD_STREAM && word_index == 5'd4 + {1'b0, head_count};
  assign head_flow_valid = (head_state == HEAD_READY && !abort_mode) || head_state == HEAD_STREAM;
  assign abort_send_id   = head_id;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      head_state   <= HEAD_IDLE;
      head_pointer <= '0;
      word_index   <= '0;
      head_count   <= '0;
      head_id      <= '0;
      head_flow    <= '0;
      in_flight    <= '0;
      abort_active <= 1'b0;
      abort_until  <= '0;
    end else begin
      case (head_state)
        HEAD_IDLE:  if (read_enable) head_state <= HEAD_LOAD;
        HEAD_LOAD: begin
          head_id    <= low_read[15:0];
          head_flow  <= low_read[27:16];
          head_count <= low_read[31:28];
          word_index <= 5'd0;
          head_state <= HEAD_READY;
        end
        HEAD_READY: begin
          if (pop) head_state <= HEAD_IDLE;
          else if (start_taken) begin
            word_index <= 5'd1;
            head_state <= HEAD_STREAM;
          end
        end
        HEAD_STREAM: begin
          if (pop) head_state <= HEAD_IDLE;
          else if (read_enable) word_index <= word_index + 5'd1;
        end
      endcase

      if (pop) head_pointer <= head_pointer + 1'b1;

      case ({start_taken, result_taken_pulse})
        2'b10:   in_flight <= in_flight + 1'b1;
        2'b01:   if (in_flight != 5'd0) in_flight <= in_flight - 1'b1;
        default: in_flight <= in_flight;
      endcase

      // Mark every descriptor queued at the link drop, the one streaming to fetch excepted
      if (link_down_pulse) begin
        abort_active <= 1'b1;
        abort_until  <= tail_pointer + {4'd0, accept};
      end else if (head_pointer == abort_until) begin
        abort_active <= 1'b0;
      end
    end
  end

endmodule
