// Queue manager and register bus
module queue_manager
  import tso_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_core,

  // posted stream from the link
  input  logic           posted_valid,
  output logic           posted_ready,
  input  logic [63:0]    posted_data,
  input  logic           posted_first,
  input  logic           posted_last,
  output logic           reg_read_slot_free_pulse,

  // card-to-host stream
  output logic           c2h_valid,
  input  logic           c2h_ready,
  output logic [127:0]   c2h_data,
  output logic           c2h_first,
  output logic           c2h_last,
  output logic           c2h_last_half,
  input  logic           c2h_frame_room,

  // link state
  input  logic           link_up,
  input  logic           link_down_pulse,
  input  logic           link_epoch,
  input  logic [15:0]    rxbuf_credit_limit,
  input  logic           host_status_valid [PORTS],
  input  logic [15:0]    host_status_id [PORTS],
  output logic           card_last_id_valid [PORTS],
  output logic [15:0]    card_last_id [PORTS],

  // read requests from fetch
  input  logic           rdreq_valid,
  output logic           rdreq_ready,
  input  logic [63:0]    rdreq_word,

  // head descriptors
  output logic           desc_valid [PORTS],
  input  logic           desc_ready [PORTS],
  output logic [63:0]    desc_data [PORTS],
  output logic           desc_last [PORTS],
  output logic           head_flow_valid [PORTS],
  output logic [11:0]    head_flow [PORTS],

  // send results
  input  logic           result_valid [PORTS],
  output logic           result_ready [PORTS],
  input  send_result_t   result [PORTS],

  // received frames
  input  logic           rxf_valid [PORTS],
  output logic           rxf_ready [PORTS],
  input  logic [63:0]    rxf_data [PORTS],
  input  logic           rxf_first [PORTS],
  input  logic           rxf_last [PORTS],

  // template SRAM access
  output logic           sram_request_valid,
  input  logic           sram_request_ready,
  output sram_request_t  sram_request,
  input  logic           sram_response_valid,
  input  logic [31:0]    sram_response_data,
  input  logic           sram_response_error,
  input  logic           sram_write_ack_pulse,
  input  logic           sram_reset_pulse,
  output logic           invalidate_valid,
  output logic [11:0]    invalidate_flow,

  input  logic           port_flush [PORTS],

  // counter events
  input  logic           frame_sent_pulse [PORTS],
  input  logic [13:0]    frame_bytes [PORTS],
  input  logic           rx_frame_pulse [PORTS],
  input  logic           rx_drop_pulse [PORTS],
  input  logic           rx_fcs_error_pulse [PORTS],
  input  logic           rx_oversize_pulse [PORTS],
  input  logic           pause_received_pulse [PORTS],
  input  logic           pause_sent_pulse [PORTS],

  // global status
  input  logic           pll_a_locked,
  input  logic           pll_b_locked,
  input  logic           phy_clock_running [PORTS],
  input  logic [31:0]    training_count,
  input  logic [31:0]    fault_count,

  // register outputs
  output logic [31:0]    port_control [PORTS],
  output logic [47:0]    mac_address [PORTS],
  output logic [3:0]     phy_reset,
  output logic           mdio_start_pulse,
  output logic           mdio_read,
  output logic [4:0]     mdio_phy_address,
  output logic [4:0]     mdio_register,
  output logic [15:0]    mdio_write_data,
  input  logic           mdio_busy,
  input  logic [15:0]    mdio_read_data,
  input  logic [31:0]    flash_control_status,
  input  logic [31:0]    flash_data_status,
  output logic [31:0]    flash_control,
  output logic [31:0]    flash_data,
  output logic           flash_control_write_pulse,
  output logic           flash_data_write_pulse,
  output logic           reboot_pulse
);

  logic        registers_ready;
  logic        queue_write_valid;
  logic [1:0]  queue_write_port;
  logic [4:0]  queue_write_index;
  logic [63:0] queue_write_data;
  logic [1:0]  queue_write_halves;
  logic        register_write_valid;
  logic [23:0] register_write_address;
  logic [31:0] register_write_data;
  logic        register_read_request;
  logic [23:0] register_read_address;
  logic        register_read_done;
  logic [31:0] register_read_data;
  logic        completion_push;
  logic [7:0]  completion_tag;
  logic [31:0] completion_data;
  logic        completion_space;

  logic        accepted_pulse [PORTS];
  logic        dropped_pulse [PORTS];
  logic [4:0]  queued [PORTS];
  logic        result_taken_pulse [PORTS];
  logic        abort_valid [PORTS];
  logic        abort_ready [PORTS];
  logic [15:0] abort_send_id [PORTS];
  logic        done_pulse [PORTS];
  logic        aborted_pulse [PORTS];

  logic [4:0]  status_count;
  logic        status_pop;
  logic [63:0] status_word;

  queue_posted_decoder decoder (
    .clk_core               (clk_core),
    .rst_core               (rst_core),
    .registers_ready        (registers_ready),
    .link_up                (link_up),
    .posted_valid           (posted_valid),
    .posted_ready           (posted_ready),
    .posted_data            (posted_data),
    .posted_first           (posted_first),
    .posted_last            (posted_last),
    .queue_write_valid      (queue_write_valid),
    .queue_write_port       (queue_write_port),
    .queue_write_index      (queue_write_index),
    .queue_write_data       (queue_write_data),
    .queue_write_halves     (queue_write_halves),
    .register_write_valid   (register_write_valid),
    .register_write_address (register_write_address),
    .register_write_data    (register_write_data),
    .register_read_request  (register_read_request),
    .register_read_address  (register_read_address),
    .register_read_done     (register_read_done),
    .register_read_data     (register_read_data),
    .completion_push        (completion_push),
    .completion_tag         (completion_tag),
    .completion_data        (completion_data),
    .completion_space       (completion_space),
    .sram_request_valid     (sram_request_valid),
    .sram_request_ready     (sram_request_ready),
    .sram_request           (sram_request),
    .sram_response_valid    (sram_response_valid),
    .sram_response_data     (sram_response_data),
    .sram_response_error    (sram_response_error),
    .sram_write_ack_pulse   (sram_write_ack_pulse),
    .sram_reset_pulse       (sram_reset_pulse),
    .invalidate_valid       (invalidate_valid),
    .invalidate_flow        (invalidate_flow)
  );

  assign reg_read_slot_free_pulse = completion_push;

  // Per-port descriptor queues
  for (genvar p = 0; p < PORTS; p++) begin : port_queue
    queue_descriptor_port queue (
      .clk_core           (clk_core),
      .rst_core           (rst_core),
      .write_valid        (queue_write_valid && queue_write_port == 2'(p)),
      .write_index        (queue_write_index),
      .write_data         (queue_write_data),
      .write_halves       (queue_write_halves),
      .accepted_pulse     (accepted_pulse[p]),
      .dropped_pulse      (dropped_pulse[p]),
      .last_id_valid      (card_last_id_valid[p]),
      .last_id            (card_last_id[p]),
      .queued             (queued[p]),
      .desc_valid         (desc_valid[p]),
      .desc_ready         (desc_ready[p]),
      .desc_data          (desc_data[p]),
      .desc_last          (desc_last[p]),
      .head_flow_valid    (head_flow_valid[p]),
      .head_flow          (head_flow[p]),
      .link_up            (link_up),
      .link_down_pulse    (link_down_pulse),
      .port_flush         (port_flush[p]),
      .result_taken_pulse (result_taken_pulse[p]),
      .abort_valid        (abort_valid[p]),
      .abort_ready        (abort_ready[p]),
      .abort_send_id      (abort_send_id[p])
    );
  end

  queue_status_keeper statuses (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .link_up            (link_up),
    .link_down_pulse    (link_down_pulse),
    .host_status_valid  (host_status_valid),
    .host_status_id     (host_status_id),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result             (result),
    .result_taken_pulse (result_taken_pulse),
    .abort_valid        (abort_valid),
    .abort_ready        (abort_ready),
    .abort_send_id      (abort_send_id),
    .done_pulse         (done_pulse),
    .aborted_pulse      (aborted_pulse),
    .status_count       (status_count),
    .status_pop         (status_pop),
    .status_word        (status_word)
  );

  queue_host_arbiter arbiter (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .link_up            (link_up),
    .link_down_pulse    (link_down_pulse),
    .rxbuf_credit_limit (rxbuf_credit_limit),
    .rdreq_valid        (rdreq_valid),
    .rdreq_ready        (rdreq_ready),
    .rdreq_word         (rdreq_word),
    .status_count       (status_count),
    .status_pop         (status_pop),
    .status_word        (status_word),
    .completion_push    (completion_push),
    .completion_tag     (completion_tag),
    .completion_data    (completion_data),
    .completion_space   (completion_space),
    .rxf_valid          (rxf_valid),
    .rxf_ready          (rxf_ready),
    .rxf_data           (rxf_data),
    .rxf_first          (rxf_first),
    .rxf_last           (rxf_last),
    .c2h_valid          (c2h_valid),
    .c2h_ready          (c2h_ready),
    .c2h_data           (c2h_data),
    .c2h_first          (c2h_first),
    .c2h_last           (c2h_last),
    .c2h_last_half      (c2h_last_half),
    .c2h_frame_room     (c2h_frame_room)
  );

  queue_register_file registers (
    .clk_core                  (clk_core),
    .rst_core                  (rst_core),
    .registers_ready           (registers_ready),
    .register_write_valid      (register_write_valid),
    .register_write_address    (register_write_address),
    .register_write_data       (register_write_data),
    .register_read_request     (register_read_request),
    .register_read_address     (register_read_address),
    .register_read_done        (register_read_done),
    .register_read_data        (register_read_data),
    .accepted_pulse            (accepted_pulse),
    .dropped_pulse             (dropped_pulse),
    .done_pulse                (done_pulse),
    .aborted_pulse             (aborted_pulse),
    .frame_sent_pulse          (frame_sent_pulse),
    .frame_bytes               (frame_bytes),
    .rx_frame_pulse            (rx_frame_pulse),
    .rx_drop_pulse             (rx_drop_pulse),
    .rx_fcs_error_pulse        (rx_fcs_error_pulse),
    .rx_oversize_pulse         (rx_oversize_pulse),
    .pause_received_pulse      (pause_received_pulse),
    .pause_sent_pulse          (pause_sent_pulse),
    .link_up                   (link_up),
    .link_epoch                (link_epoch),
    .pll_a_locked              (pll_a_locked),
    .pll_b_locked              (pll_b_locked),
    .phy_clock_running         (phy_clock_running),
    .training_count            (training_count),
    .fault_count               (fault_count),
    .queued                    (queued),
    .port_flush                (port_flush),
    .last_id_valid             (card_last_id_valid),
    .last_id                   (card_last_id),
    .mdio_busy                 (mdio_busy),
    .mdio_read_data            (mdio_read_data),
    .flash_control_status      (flash_control_status),
    .flash_data_status         (flash_data_status),
    .port_control              (port_control),
    .mac_address               (mac_address),
    .phy_reset                 (phy_reset),
    .mdio_start_pulse          (mdio_start_pulse),
    .mdio_read                 (mdio_read),
    .mdio_phy_address          (mdio_phy_address),
    .mdio_register             (mdio_register),
    .mdio_write_data           (mdio_write_data),
    .flash_control             (flash_control),
    .flash_data                (flash_data),
    .flash_control_write_pulse (flash_control_write_pulse),
    .flash_data_write_pulse    (flash_data_write_pulse),
    .reboot_pulse              (reboot_pulse)
  );

endmodule
