// Host link fabric logic
module host_link_core
  import tso_pkg::*;
#(
  parameter bit SHORT_TIMERS = 0
) (
  input  logic         clk_link_rx,
  input  logic         clk_link_tx,
  input  logic         rst_link_request,
  output logic         rst_link_rx,

  input  logic [39:0]  rx_lane_data,
  output logic         rx_delay_loadn,
  output logic [9:0]   rx_delay_move,
  output logic [39:0]  tx_lane_data,

  input  logic         clk_core,
  input  logic         rst_core,

  output logic         posted_valid,
  input  logic         posted_ready,
  output logic [63:0]  posted_data,
  output logic         posted_first,
  output logic         posted_last,
  input  logic         reg_read_slot_free_pulse,

  input  logic         c2h_valid,
  output logic         c2h_ready,
  input  logic [127:0] c2h_data,
  input  logic         c2h_first,
  input  logic         c2h_last,
  input  logic         c2h_last_half,
  output logic         c2h_frame_room,

  output logic         link_up,
  output logic         link_down_pulse,
  output logic         link_epoch,
  output logic [7:0]   rdreq_credit_limit,
  output logic [15:0]  rxbuf_credit_limit,
  output logic         host_status_valid [PORTS],
  output logic [15:0]  host_status_id [PORTS],
  input  logic         card_last_id_valid [PORTS],
  input  logic [15:0]  card_last_id [PORTS],

  output logic         ring_write_enable,
  output logic [1:0]   ring_write_port,
  output logic [9:0]   ring_write_address,
  output logic [63:0]  ring_write_data,
  output logic [5:0]   tag_lookup_tag,
  input  logic [9:0]   tag_lookup_base,
  input  logic [6:0]   tag_lookup_words,

  output logic         tag_done_valid,
  output logic [5:0]   tag_done_tag,
  output logic         tag_done_error,

  output logic [31:0]  training_count,
  output logic [31:0]  fault_count
);

  logic rst_link_tx;

  // link domain resets, asserted with the request, released on each clock
  link_sync_reset rx_reset_synchronizer (
    .clk(clk_link_rx), .async_reset(rst_link_request), .reset(rst_link_rx)
  );

  link_sync_reset tx_reset_synchronizer (
    .clk(clk_link_tx), .async_reset(rst_link_request), .reset(rst_link_tx)
  );

  // Carry each link domain's reset to the other one as a level, so that a
  // reset of either domain alone sends both back through training.
  logic rx_transmitter_reset;
  logic tx_receiver_reset;

  link_sync_bit tx_reset_level_synchronizer (
    .clk(clk_link_rx), .reset(rst_link_rx), .async_in(rst_link_tx), .sync_out(rx_transmitter_reset)
  );

  link_sync_bit rx_reset_level_synchronizer (
    .clk(clk_link_tx), .reset(rst_link_tx), .async_in(rst_link_rx), .sync_out(tx_receiver_reset)
  );

  // ------------------------------------------------------------------
  // receiver, link_rx domain

  logic        rx_epoch;
  logic        rx_restart;
  logic        rx_aligned;
  logic        rx_peer_alive;
  logic        rx_ready;
  logic        rx_peer_ready;
  logic        rx_up;
  logic        rx_queue_clear;
  logic        posted_write_enable;
  logic [65:0] posted_write_data;
  logic        posted_write_commit;
  logic        posted_write_full;
  logic        tag_done_write;
  logic [6:0]  tag_done_data;
  logic        tag_done_full;
  logic [7:0]  rx_rdreq_limit;
  logic [15:0] rx_rxbuf_limit;
  logic [3:0]  rx_status_valid;
  logic [63:0] rx_status_id;
  logic        receiver_ring_enable;
  logic [1:0]  receiver_ring_port;
  logic [9:0]  receiver_ring_address;
  logic [63:0] receiver_ring_data;

  link_receiver #(.SHORT_TIMERS(SHORT_TIMERS)) receiver (
    .clk(clk_link_rx), .reset(rst_link_rx), .transmitter_reset(rx_transmitter_reset),
    .lane_data(rx_lane_data),
    .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move),
    .epoch(rx_epoch), .restart(rx_restart), .aligned(rx_aligned), .peer_alive(rx_peer_alive),
    .ready(rx_ready), .peer_ready(rx_peer_ready), .up(rx_up),
    .queue_clear(rx_queue_clear),
    .posted_write_enable, .posted_write_data, .posted_write_commit, .posted_write_full,
    .ring_write_enable(receiver_ring_enable), .ring_write_port(receiver_ring_port),
    .ring_write_address(receiver_ring_address), .ring_write_data(receiver_ring_data),
    .tag_lookup_tag, .tag_lookup_base, .tag_lookup_words,
    .tag_done_write, .tag_done_data, .tag_done_full,
    .rdreq_credit_limit(rx_rdreq_limit), .rxbuf_credit_limit(rx_rxbuf_limit),
    .host_status_valid(rx_status_valid), .host_status_id(rx_status_id)
  );

  // Register the ring write once more at the edge of the unit. The rings of
  // ports 2 and 3 sit across the die, so this stage is free to move towards them.
  always_ff @(posedge clk_link_rx) begin
    if (rst_link_rx) ring_write_enable <= 1'b0;
    else ring_write_enable <= receiver_ring_enable;
    ring_write_port    <= receiver_ring_port;
    ring_write_address <= receiver_ring_address;
    ring_write_data    <= receiver_ring_data;
  end

  // ------------------------------------------------------------------
  // transmitter, link_tx domain

  logic        tx_up;
  logic        tx_queue_clear;
  logic [4:0]  tx_rx_state;
  logic [67:0] tx_last_id;
  logic [15:0] tx_posted_freed;
  logic [7:0]  tx_reg_read_freed;
  logic         c2h_read_valid;
  logic         c2h_read_ready;
  logic [129:0] c2h_read_data;

  // Register the receiver training state before it crosses, because aligned
  // is decoded from the state and could glitch into the synchronizer.
  logic [4:0] rx_state_level;
  always_ff @(posedge clk_link_rx) begin
    if (rst_link_rx) rx_state_level <= '0;
    else rx_state_level <= {rx_restart, rx_aligned, rx_peer_alive, rx_ready, rx_peer_ready};
  end

  // receiver training state, link_rx to link_tx, levels
  link_sync_bit #(.WIDTH(5)) rx_state_synchronizer (
    .clk(clk_link_tx), .reset(rst_link_tx),
    .async_in(rx_state_level),
    .sync_out(tx_rx_state)
  );

  link_transmitter transmitter (
    .clk(clk_link_tx), .reset(rst_link_tx), .receiver_reset(tx_receiver_reset),
    .restart(tx_rx_state[4]), .rx_aligned(tx_rx_state[3]), .peer_alive(tx_rx_state[2]),
    .rx_ready(tx_rx_state[1]), .peer_ready(tx_rx_state[0]),
    .card_last_id_valid(tx_last_id[67:64]), .card_last_id(tx_last_id[63:0]),
    .posted_freed(tx_posted_freed), .reg_read_freed(tx_reg_read_freed),
    .packet_valid(c2h_read_valid), .packet_ready(c2h_read_ready), .packet_data(c2h_read_data),
    .queue_clear(tx_queue_clear), .lane_data(tx_lane_data), .up(tx_up)
  );

  // ------------------------------------------------------------------
  // link state to the core

  logic        rx_tx_up;
  logic [92:0] core_state;

  // Register the decoded transmitter mode before it crosses, for the same reason
  logic tx_up_level;
  always_ff @(posedge clk_link_tx) begin
    if (rst_link_tx) tx_up_level <= 1'b0;
    else tx_up_level <= tx_up;
  end

  // transmitter up, link_tx to link_rx, level
  link_sync_bit tx_up_synchronizer (
    .clk(clk_link_rx), .reset(rst_link_rx), .async_in(tx_up_level), .sync_out(rx_tx_up)
  );

  // Link state, credit limits and host statuses, link_rx to core, one
  // handshake so that the limits and statuses are valid when link_up rises.
  link_sync_bus #(.WIDTH(93)) state_synchronizer (
    .source_clk(clk_link_rx), .source_reset(rst_link_rx),
    .source_data({rx_up & rx_tx_up, rx_rdreq_limit, rx_rxbuf_limit, rx_status_valid, rx_status_id}),
    .destination_clk(clk_core), .destination_reset(rst_core),
    .destination_data(core_state)
  );

  // epoch, link_rx to core, level that settles long before link_up
  link_sync_bit epoch_synchronizer (
    .clk(clk_core), .reset(rst_core), .async_in(rx_epoch), .sync_out(link_epoch)
  );

  assign link_up            = core_state[92];
  assign rdreq_credit_limit = core_state[91:84];
  assign rxbuf_credit_limit = core_state[83:68];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      host_status_valid[p] = core_state[64 + p];
      host_status_id[p]    = core_state[16*p +: 16];
    end
  end

  // count trainings and link-down events
  logic link_up_previous;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      link_up_previous <= 1'b0;
      link_down_pulse  <= 1'b0;
      training_count   <= '0;
      fault_count      <= '0;
    end else begin
      link_up_previous <= link_up;
      link_down_pulse  <= link_up_previous && !link_up;
      if (link_up && !link_up_previous) training_count <= training_count + 1'b1;
      if (link_up_previous && !link_up) fault_count <= fault_count + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // posted FIFO, link_rx to core

  logic posted_read_pop;

  link_fifo #(.WIDTH(66), .ADDR_BITS(9)) posted_fifo (
    .write_clk(clk_link_rx), .write_reset(rst_link_rx | rx_queue_clear),
    .write_enable(posted_write_enable), .write_data(posted_write_data),
    .write_commit(posted_write_commit), .write_active(), .write_free(), .write_full(posted_write_full),
    .read_clk(clk_core), .read_reset(rst_core),
    .read_valid(posted_valid), .read_ready(posted_ready),
    .read_data({posted_first, posted_last, posted_data}),
    .read_pop_pulse(posted_read_pop)
  );

  // freed posted words and register-read slots, core to link_tx, gray counts
  link_sync_count #(.WIDTH(16)) posted_freed_synchronizer (
    .source_clk(clk_core), .source_reset(rst_core), .source_pulse(posted_read_pop),
    .destination_clk(clk_link_tx), .destination_reset(rst_link_tx),
    .destination_count(tx_posted_freed)
  );

  link_sync_count #(.WIDTH(8)) reg_read_freed_synchronizer (
    .source_clk(clk_core), .source_reset(rst_core), .source_pulse(reg_read_slot_free_pulse),
    .destination_clk(clk_link_tx), .destination_reset(rst_link_tx),
    .destination_count(tx_reg_read_freed)
  );

  // ------------------------------------------------------------------
  // tag-done FIFO, link_rx to core

  logic [6:0] tag_done_read;

  link_fifo #(.WIDTH(7), .ADDR_BITS(3)) tag_done_fifo (
    .write_clk(clk_link_rx), .write_reset(rst_link_rx | rx_queue_clear),
    .write_enable(tag_done_write), .write_data(tag_done_data),
    .write_commit(tag_done_write), .write_active(), .write_free(), .write_full(tag_done_full),
    .read_clk(clk_core), .read_reset(rst_core),
    .read_valid(tag_done_valid), .read_ready(1'b1), .read_data(tag_done_read),
    .read_pop_pulse()
  );

  assign tag_done_error = tag_done_read[6];
  assign tag_done_tag   = tag_done_read[5:0];

  // ------------------------------------------------------------------
  // card-to-host FIFO, core to link_tx

  logic [67:0] core_last_id;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      core_last_id[64 + p]    = card_last_id_valid[p];
      core_last_id[16*p +: 16] = card_last_id[p];
    end
  end

  // last accepted send ids, core to link_tx, handshake
  link_sync_bus #(.WIDTH(68)) last_id_synchronizer (
    .source_clk(clk_core), .source_reset(rst_core), .source_data(core_last_id),
    .destination_clk(clk_link_tx), .destination_reset(rst_link_tx),
    .destination_data(tx_last_id)
  );

  logic         c2h_write_active;
  logic [9:0]   c2h_write_free;
  logic         c2h_write_enable;
  logic         in_packet;
  logic         c2h_space;

  // Judge the space a cycle early, leaving room for the beat written then.
  always_ff @(posedge clk_core) c2h_space <= (c2h_write_free >= 10'd2);

  // Admit a received-frame packet only while at most 129 beats wait, so that a read request or a
  // status never queues behind more than two of them.
  always_ff @(posedge clk_core) c2h_frame_room <= (c2h_write_free >= 10'd383);

  assign c2h_ready        = link_up && c2h_write_active && c2h_space;
  assign c2h_write_enable = c2h_valid && c2h_ready && (c2h_first || in_packet);

  // Drop beats until the next first beat after a flush, so that a packet
  // cut by the link going down never joins the next one.
  always_ff @(posedge clk_core) begin
    if (!c2h_write_active) in_packet <= 1'b0;
    else if (c2h_valid && c2h_ready) in_packet <= c2h_write_enable && !c2h_last;
  end

  // one beat a cycle, read as 64-bit words by the transmitter
  link_fifo #(.WIDTH(130), .ADDR_BITS(9), .BLOCK_RAM_REGISTERED(1)) c2h_fifo (
    .write_clk(clk_core), .write_reset(rst_core),
    .write_enable(c2h_write_enable),
    .write_data({c2h_last, c2h_last && c2h_last_half, c2h_data}),
    .write_commit(c2h_write_enable && c2h_last), .write_active(c2h_write_active),
    .write_free(c2h_write_free), .write_full(),
    .read_clk(clk_link_tx), .read_reset(rst_link_tx | tx_queue_clear),
    .read_valid(c2h_read_valid), .read_ready(c2h_read_ready), .read_data(c2h_read_data),
    .read_pop_pulse()
  );

endmodule
