// Scatter-gather fetch
module fetch
  import tso_pkg::*;
#(
  parameter bit SHORT_TIMERS = 1'b0
) (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        desc_valid [PORTS],
  output logic        desc_ready [PORTS],
  input  logic [63:0] desc_data [PORTS],
  input  logic        desc_last [PORTS],

  output logic        rdreq_valid,
  input  logic        rdreq_ready,
  output logic [63:0] rdreq_word,

  input  logic        link_up,
  input  logic        link_down_pulse,
  input  logic        link_epoch,
  input  logic [7:0]  rdreq_credit_limit,

  input  logic        clk_link_rx,
  input  logic        rst_link_rx,
  input  logic        ring_write_enable,
  input  logic [1:0]  ring_write_port,
  input  logic [9:0]  ring_write_address,
  input  logic [63:0] ring_write_data,
  input  logic [5:0]  tag_lookup_tag,
  output logic [9:0]  tag_lookup_base,
  output logic [6:0]  tag_lookup_words,

  input  logic        tag_done_valid,
  input  logic [5:0]  tag_done_tag,
  input  logic        tag_done_error,

  output logic        send_valid [PORTS],
  input  logic        send_ready [PORTS],
  output send_info_t  send_info [PORTS],

  output logic        chunk_valid [PORTS],
  input  logic        chunk_ready [PORTS],
  output chunk_t      chunk [PORTS],

  input  logic        ring_read_enable [PORTS],
  input  logic [9:0]  ring_read_address [PORTS],
  output logic [63:0] ring_read_data [PORTS],

  input  logic        chunk_release_pulse [PORTS],

  input  logic        port_flush [PORTS],
  output logic        fetch_idle [PORTS],

  output logic        read_timeout_pulse
);

  // Seven age ticks of 1,250 cycles put the timeout between 7,500 and 8,750 cycles after the grant.
  // The short tick still leaves room for a full completion backlog in simulation.
  localparam int TICK_CYCLES   = SHORT_TIMERS ? 512 : 1250;
  localparam int RDREQ_ENTRIES = 8;

  logic [PORTS-1:0] request_ready;
  logic [PORTS-1:0] request_held;
  logic [47:0] request_address [PORTS];
  logic [9:0]  request_length [PORTS];
  logic [6:0]  request_span [PORTS];
  logic [3:0]  request_tag [PORTS];
  logic [9:0]  request_ring_word [PORTS];
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] timeout_event;

  // fetch-ahead pipeline
  logic [1:0]  round_robin;
  logic [PORTS-1:0] eligible;
  logic        pick_valid;
  logic [1:0]  pick_port;
  logic [PORTS-1:0] stage_select;
  logic        stage_open;
  logic [1:0]  stage_port;
  logic [47:0] stage_address;
  logic [9:0]  stage_length;
  logic [6:0]  stage_span;
  logic [3:0]  stage_tag;
  logic [9:0]  stage_ring_word;
  logic        stage_grant;
  logic [7:0]  issued_count;
  logic [7:0]  issued_plus_one;
  logic        link_up_rise;
  logic        credit_available;
  logic        link_up_previous;

  // read-request queue
  logic [63:0] rdreq_memory [RDREQ_ENTRIES];
  logic [3:0]  rdreq_write;
  logic [3:0]  rdreq_read;
  logic [3:0]  rdreq_read_next;
  logic [3:0]  rdreq_used;
  logic        rdreq_space;

  // completions
  logic        done_valid;
  logic [5:0]  done_tag;
  logic        done_error;

  // age ticks
  logic [10:0] tick_count;
  logic        age_tick;

  // ring writes
  logic        write_enable;
  logic [1:0]  write_port;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  // tag table
  (* ram_style = "distributed" *) logic [16:0] tag_table [64];

  // Port engines

  for (genvar p = 0; p < PORTS; p++) begin : port
    fetch_port engine (
      .clk_core            (clk_core),
      .rst_core            (rst_core),
      .desc_valid          (desc_valid[p]),
      .desc_ready          (desc_ready[p]),
      .desc_data           (desc_data[p]),
      .desc_last           (desc_last[p]),
      .request_ready       (request_ready[p]),
      .request_held        (request_held[p]),
      .request_address     (request_address[p]),
      .request_length      (request_length[p]),
      .request_span        (request_span[p]),
      .request_tag         (request_tag[p]),
      .request_ring_word   (request_ring_word[p]),
      .grant               (grant[p]),
      .done_valid          (done_valid && done_tag[5:4] == 2'(p)),
      .done_tag            (done_tag[3:0]),
      .done_error          (done_error),
      .link_down_pulse     (link_down_pulse),
      .port_flush          (port_flush[p]),
      .age_tick            (age_tick),
      .timeout_event       (timeout_event[p]),
      .send_valid          (send_valid[p]),
      .send_ready          (send_ready[p]),
      .send_info           (send_info[p]),
      .chunk_valid         (chunk_valid[p]),
      .chunk_ready         (chunk_ready[p]),
      .chunk               (chunk[p]),
      .chunk_release_pulse (chunk_release_pulse[p]),
      .fetch_idle          (fetch_idle[p])
    );

    fetch_ring ring (
      .clk_write     (clk_link_rx),
      .write_enable  (write_enable && write_port == 2'(p)),
      .write_address (write_address),
      .write_data    (write_data),
      .clk_read      (clk_core),
      .read_enable   (ring_read_enable[p]),
      .read_address  (ring_read_address[p]),
      .read_data     (ring_read_data[p])
    );
  end

  // Stage 1, pick a port

  assign eligible = (link_up && credit_available && rdreq_space) ? request_ready & ~stage_select : '0;

  always_comb begin
    pick_valid = 1'b0;
    pick_port  = round_robin;
    for (int i = PORTS - 1; i >= 0; i--)
      if (eligible[2'(round_robin + 2'(i))]) begin
        pick_valid = 1'b1;
        pick_port  = 2'(round_robin + 2'(i));
      end
  end

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      round_robin  <= '0;
      stage_select <= '0;
      stage_port   <= '0;
    end else begin
      stage_select <= '0;
      if (pick_valid && !link_down_pulse)
        stage_select[pick_port] <= 1'b1;
      if (pick_valid) begin
        stage_port  <= pick_port;
        round_robin <= pick_port + 2'd1;
      end
    end

  // Stage 2, check again and commit

  // A port's head read, ring tail and chosen tag change only at its own grant, so they are read here directly.
  assign stage_address   = request_address[stage_port];
  assign stage_length    = request_length[stage_port];
  assign stage_span      = request_span[stage_port];
  assign stage_tag       = request_tag[stage_port];
  assign stage_ring_word = request_ring_word[stage_port];

  assign stage_open = link_up && !link_down_pulse && credit_available && rdreq_space;

  // Tags, ring space and queue space of a port only grow between its pick and its grant, so stage 2 takes the
  // port's readiness as stage 1 saw it, less a flush, and checks the credit count and request queue space afresh.
  always_comb
    for (int p = 0; p < PORTS; p++)
      grant[p] = stage_select[p] && request_held[p] && !port_flush[p] && stage_open;

  assign stage_grant = |grant;

  // Count issued requests and keep credit and queue space for the next cycle, with the grant applied last
  assign link_up_rise    = link_up && !link_up_previous;
  assign issued_plus_one = issued_count + 8'd1;
  assign rdreq_read_next = link_down_pulse ? rdreq_write : rdreq_read + {3'd0, rdreq_valid && rdreq_ready};
  assign rdreq_used      = rdreq_write - rdreq_read_next;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      issued_count     <= '0;
      link_up_previous <= 1'b0;
      credit_available <= 1'b0;
      rdreq_space      <= 1'b1;
    end else begin
      link_up_previous <= link_up;
      if (link_up_rise) begin
        issued_count     <= '0;
        credit_available <= rdreq_credit_limit != 8'd0;
      end else begin
        issued_count     <= stage_grant ? issued_plus_one : issued_count;
        credit_available <= stage_grant ? rdreq_credit_limit != issued_plus_one
                                        : rdreq_credit_limit != issued_count;
      end
      // Leave room for this cycle's grant whether or not it happens, so the
      // grant, which gathers from every port, does not reach this register.
      rdreq_space <= rdreq_used < 4'(RDREQ_ENTRIES - 1);
    end

  // Read-request queue

  always_ff @(posedge clk_core)
    if (stage_grant)
      rdreq_memory[rdreq_write[2:0]] <= read_request_t'{
        address:          stage_address,
        length_minus_one: 9'(stage_length - 10'd1),
        epoch:            link_epoch,
        tag:              {stage_port, stage_tag}
      };

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      rdreq_write <= '0;
      rdreq_read  <= '0;
    end else begin
      rdreq_read <= rdreq_read_next;
      if (stage_grant)
        rdreq_write <= rdreq_write + 4'd1;
    end

  assign rdreq_valid = rdreq_write != rdreq_read;
  assign rdreq_word  = rdreq_memory[rdreq_read[2:0]];

  // Tag table, written at the grant and read by the link

  always_ff @(posedge clk_core)
    if (stage_grant)
      tag_table[{stage_port, stage_tag}] <= {stage_ring_word, stage_span};

  // An entry is written at its grant, long before the request can leave the card, so this read never sees it change.
  always_ff @(posedge clk_link_rx)
    {tag_lookup_base, tag_lookup_words} <= tag_table[tag_lookup_tag];

  // Register completion writes. The extra cycle is hidden because tag_done crosses a FIFO after the last write.
  always_ff @(posedge clk_link_rx or posedge rst_link_rx)
    if (rst_link_rx)
      write_enable <= 1'b0;
    else
      write_enable <= ring_write_enable;

  always_ff @(posedge clk_link_rx) begin
    write_port    <= ring_write_port;
    write_address <= ring_write_address;
    write_data    <= ring_write_data;
  end

  // Register completions
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      done_valid <= 1'b0;
    else
      done_valid <= tag_done_valid;

  always_ff @(posedge clk_core) begin
    done_tag   <= tag_done_tag;
    done_error <= tag_done_error;
  end

  // Read timeout

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      tick_count         <= '0;
      age_tick           <= 1'b0;
      read_timeout_pulse <= 1'b0;
    end else begin
      age_tick   <= tick_count == 11'(TICK_CYCLES - 1);
      tick_count <= (tick_count == 11'(TICK_CYCLES - 1)) ? '0 : tick_count + 11'd1;
      read_timeout_pulse <= |timeout_event;
    end

endmodule
