// Offload card top level
module ouachita_top
  import tso_pkg::*;
#(
  parameter bit SHORT_TIMERS = 0
) (
  input  logic        ref_clk_25,

  input  logic        link_rx_clk,
  input  logic [9:0]  link_rx_data,
  output logic        link_tx_clk,
  output logic [9:0]  link_tx_data,

  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic [3:0]  phy_reset_n,

  output logic        sram_clk,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic [3:0]  sram_bw_n,

  output logic        reboot_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);
  // Clocks and resets
  logic clk_core, clk_sram, clk_sram_capture, clk_gtx, clk_gtx90, clk_tx_fast;
  logic rst_core, rst_sram, rst_gtx, rst_link_request;
  logic clk_link_rx, rst_link_rx;
  logic [PORTS-1:0] clk_rx, rst_rx, port_idle, port_flush_vector, rx_clock_running;
  logic pll_a_locked, pll_b_locked;

  // Outputs that nothing in this image reads yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic         clk_link_tx, link_clock_running;
  logic [31:0]  port_control [PORTS];
  logic [31:0]  flash_control_status, flash_data_status;
  /* verilator lint_on UNUSEDSIGNAL */

  // Host link
  logic         posted_valid, posted_ready, posted_first, posted_last, reg_read_slot_free_pulse;
  logic [63:0]  posted_data;
  logic         c2h_valid, c2h_ready, c2h_first, c2h_last, c2h_last_half, c2h_frame_room;
  logic [127:0] c2h_data;
  logic         link_up, link_down_pulse, link_epoch;
  logic [7:0]   rdreq_credit_limit;
  logic [15:0]  rxbuf_credit_limit;
  logic         host_status_valid [PORTS];
  logic [15:0]  host_status_id [PORTS];
  logic         card_last_id_valid [PORTS];
  logic [15:0]  card_last_id [PORTS];
  logic         ring_write_enable;
  logic [1:0]   ring_write_port;
  logic [9:0]   ring_write_address;
  logic [63:0]  ring_write_data;
  logic [5:0]   tag_lookup_tag;
  logic [9:0]   tag_lookup_base;
  logic [6:0]   tag_lookup_words;
  logic         tag_done_valid, tag_done_error;
  logic [5:0]   tag_done_tag;
  logic [31:0]  training_count, fault_count;
  logic         read_timeout_pulse;

  // Queue manager and fetch
  logic         rdreq_valid, rdreq_ready;
  logic [63:0]  rdreq_word;
  logic         desc_valid [PORTS], desc_ready [PORTS], desc_last [PORTS];
  logic [63:0]  desc_data [PORTS];
  logic         head_flow_valid [PORTS];
  logic [11:0]  head_flow [PORTS];
  logic         result_valid [PORTS], result_ready [PORTS];
  send_result_t result [PORTS];
  logic         rxf_valid [PORTS], rxf_ready [PORTS], rxf_first [PORTS], rxf_last [PORTS];
  logic [63:0]  rxf_data [PORTS];
  logic         send_valid [PORTS], send_ready [PORTS];
  send_info_t   send_info [PORTS];
  logic         chunk_valid [PORTS], chunk_ready [PORTS];
  chunk_t       chunk [PORTS];
  logic         ring_read_enable [PORTS];
  logic [9:0]   ring_read_address [PORTS];
  logic [63:0]  ring_read_data [PORTS];
  logic         chunk_release_pulse [PORTS];
  logic         port_flush [PORTS], fetch_idle [PORTS], segmenter_idle [PORTS];
  logic         phy_clock_running [PORTS];

  // Register outputs and counters
  logic [47:0]  mac_address [PORTS];
  logic [3:0]   phy_reset;
  logic         mdio_start_pulse, mdio_read, mdio_busy;
  logic [4:0]   mdio_phy_address, mdio_register;
  logic [15:0]  mdio_write_data, mdio_read_data;
  logic [31:0]  flash_control, flash_data;
  logic         flash_control_write_pulse, flash_data_write_pulse, reboot_pulse;
  logic         frame_sent_pulse [PORTS];
  logic [13:0]  frame_bytes [PORTS];
  logic         rx_frame_pulse [PORTS], rx_drop_pulse [PORTS], rx_fcs_error_pulse [PORTS];
  logic         rx_oversize_pulse [PORTS];
  logic         pause_received_pulse [PORTS], pause_sent_pulse [PORTS];

  // SRAM requests, flow caches 0 to 3 and the queue manager as requester 4
  logic          sram_request_valid [5], sram_request_ready [5], sram_response_valid [5];
  sram_request_t sram_request [5];
  logic [31:0]   sram_response_data;
  logic          sram_response_error, sram_write_ack_pulse, sram_reset_pulse;
  logic          invalidate_valid;
  logic [11:0]   invalidate_flow;

  logic mdio_out, mdio_enable;
  assign mdio = mdio_enable ? mdio_out : 1'bz;

  clocks_resets #(.PORTS(PORTS), .SHORT_TIMERS(SHORT_TIMERS)) clocks (
    .ref_clk_25,
    .clk_core, .clk_sram, .clk_sram_capture, .clk_gtx, .clk_gtx90, .clk_tx_fast,
    .rst_core, .rst_sram, .rst_gtx, .rst_rx, .rst_link_request,
    .clk_link_rx, .link_fault_pulse(read_timeout_pulse), .clk_rx,
    .port_idle, .port_flush(port_flush_vector),
    .pll_a_locked, .pll_b_locked, .link_clock_running, .rx_clock_running,
    .mdio_start_pulse, .mdio_read, .mdio_phy_address, .mdio_register, .mdio_write_data,
    .mdio_busy, .mdio_read_data, .phy_reset,
    .flash_control_write_pulse, .flash_data_write_pulse, .flash_control, .flash_data,
    .flash_control_status, .flash_data_status, .reboot_pulse,
    .mdc, .mdio_out, .mdio_enable, .mdio_in(mdio), .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .reboot_n
  );

  host_link #(.SHORT_TIMERS(SHORT_TIMERS)) link (
    .link_rx_clk_pin(link_rx_clk), .link_rx_data_pin(link_rx_data),
    .link_tx_clk_pin(link_tx_clk), .link_tx_data_pin(link_tx_data),
    .clk_tx_fast, .rst_link_request, .clk_link_rx, .clk_link_tx, .rst_link_rx,
    .clk_core, .rst_core,
    .posted_valid, .posted_ready, .posted_data, .posted_first, .posted_last,
    .reg_read_slot_free_pulse,
    .c2h_valid, .c2h_ready, .c2h_data, .c2h_first, .c2h_last, .c2h_last_half, .c2h_frame_room,
    .link_up, .link_down_pulse, .link_epoch, .rdreq_credit_limit, .rxbuf_credit_limit,
    .host_status_valid, .host_status_id, .card_last_id_valid, .card_last_id,
    .ring_write_enable, .ring_write_port, .ring_write_address, .ring_write_data,
    .tag_lookup_tag, .tag_lookup_base, .tag_lookup_words,
    .tag_done_valid, .tag_done_tag, .tag_done_error,
    .training_count, .fault_count
  );

  queue_manager queues (
    .clk_core, .rst_core,
    .posted_valid, .posted_ready, .posted_data, .posted_first, .posted_last,
    .reg_read_slot_free_pulse,
    .c2h_valid, .c2h_ready, .c2h_data, .c2h_first, .c2h_last, .c2h_last_half, .c2h_frame_room,
    .link_up, .link_down_pulse, .link_epoch, .rxbuf_credit_limit,
    .host_status_valid, .host_status_id, .card_last_id_valid, .card_last_id,
    .rdreq_valid, .rdreq_ready, .rdreq_word,
    .desc_valid, .desc_ready, .desc_data, .desc_last, .head_flow_valid, .head_flow,
    .result_valid, .result_ready, .result,
    .rxf_valid, .rxf_ready, .rxf_data, .rxf_first, .rxf_last,
    .sram_request_valid(sram_request_valid[4]), .sram_request_ready(sram_request_ready[4]),
    .sram_request(sram_request[4]),
    .sram_response_valid(sram_response_valid[4]), .sram_response_data, .sram_response_error,
    .sram_write_ack_pulse, .sram_reset_pulse, .invalidate_valid, .invalidate_flow,
    .port_flush,
    .frame_sent_pulse, .frame_bytes, .rx_frame_pulse, .rx_drop_pulse, .rx_fcs_error_pulse, .rx_oversize_pulse,
    .pause_received_pulse, .pause_sent_pulse,
    .pll_a_locked, .pll_b_locked, .phy_clock_running, .training_count, .fault_count,
    .port_control, .mac_address, .phy_reset,
    .mdio_start_pulse, .mdio_read, .mdio_phy_address, .mdio_register, .mdio_write_data,
    .mdio_busy, .mdio_read_data,
    .flash_control, .flash_data, .flash_control_write_pulse, .flash_data_write_pulse,
    .flash_control_status, .flash_data_status, .reboot_pulse
  );

  // Keep the 100 us read timeout in every build, because four ports of
  // 512-byte reads can legitimately wait about 52 us behind each other.
  fetch fetcher (
    .clk_core, .rst_core,
    .desc_valid, .desc_ready, .desc_data, .desc_last,
    .rdreq_valid, .rdreq_ready, .rdreq_word,
    .link_up, .link_down_pulse, .link_epoch, .rdreq_credit_limit,
    .clk_link_rx, .rst_link_rx,
    .ring_write_enable, .ring_write_port, .ring_write_address, .ring_write_data,
    .tag_lookup_tag, .tag_lookup_base, .tag_lookup_words,
    .tag_done_valid, .tag_done_tag, .tag_done_error,
    .send_valid, .send_ready, .send_info, .chunk_valid, .chunk_ready, .chunk,
    .ring_read_enable, .ring_read_address, .ring_read_data, .chunk_release_pulse,
    .port_flush, .fetch_idle, .read_timeout_pulse
  );

  sram_controller sram (
    .clk_core, .rst_core,
    .request_valid(sram_request_valid), .request_ready(sram_request_ready), .request(sram_request),
    .response_valid(sram_response_valid), .response_data(sram_response_data),
    .response_error(sram_response_error),
    .write_ack_pulse(sram_write_ack_pulse), .sram_reset_pulse,
    .clk_sram, .rst_sram, .clk_sram_capture,
    .sram_clk, .sram_a, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_bw_n
  );

  // One pipeline, MAC and receive path per port
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        context_request_valid, context_request_ready, context_valid, context_ready;
    send_info_t  context_request;
    context_t    send_context;
    logic        segment_valid, segment_ready;
    segment_t    segment;
    logic        header_write_enable, header_done_valid;
    logic [1:0]  header_write_slot, header_done_slot;
    logic [8:0]  header_write_address;
    logic [31:0] header_write_data;
    logic [3:0]  header_write_mask;
    logic        tx_valid, tx_ready, tx_last, tx_drop;
    logic [31:0] tx_data;
    logic [1:0]  tx_last_bytes;
    logic        rx_valid, rx_ready, rx_last, rx_fcs_ok;
    logic [31:0] rx_data;
    logic [1:0]  rx_last_bytes;
    logic        pause_request;
    logic [15:0] pause_quanta;

    assign port_flush[p]        = port_flush_vector[p];
    assign port_idle[p]         = fetch_idle[p] && segmenter_idle[p];
    assign phy_clock_running[p] = rx_clock_running[p];

    segmenter segment_engine (
      .clk_core, .rst_core,
      .send_valid(send_valid[p]), .send_ready(send_ready[p]), .send_info(send_info[p]),
      .chunk_valid(chunk_valid[p]), .chunk_ready(chunk_ready[p]), .chunk(chunk[p]),
      .ring_read_enable(ring_read_enable[p]), .ring_read_address(ring_read_address[p]),
      .ring_read_data(ring_read_data[p]), .chunk_release_pulse(chunk_release_pulse[p]),
      .context_request_valid, .context_request_ready, .context_request,
      .context_valid, .context_ready, .context_info(send_context),
      .segment_valid, .segment_ready, .segment,
      .header_write_enable, .header_write_slot, .header_write_address, .header_write_data,
      .header_write_mask, .header_done_valid, .header_done_slot,
      .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_last_bytes, .tx_drop,
      .transmit_enable(port_control[p][0]),
      .result_valid(result_valid[p]), .result_ready(result_ready[p]), .result(result[p]),
      .frame_sent_pulse(frame_sent_pulse[p]), .frame_bytes(frame_bytes[p]),
      .port_flush(port_flush[p]), .link_down_pulse, .segmenter_idle(segmenter_idle[p])
    );

    // Prefetch the template of the next send that the segmenter takes
    // That is the oldest send held in fetch, or the queue head when fetch holds
    // none. The queue head alone runs up to sixteen sends ahead of the header
    // generator, so with every lookup missing, its fill was evicted before use
    // and each send waited for a second fill.
    logic        next_flow_valid;
    logic [11:0] next_flow;

    always_ff @(posedge clk_core) begin
      if (rst_core) next_flow_valid <= 1'b0;
      else next_flow_valid <= send_valid[p] || head_flow_valid[p];
      next_flow <= send_valid[p] ? send_info[p].flow : head_flow[p];
    end

    header_generator header_engine (
      .clk_core, .rst_core,
      .head_flow_valid(next_flow_valid), .head_flow(next_flow),
      .context_request_valid, .context_request_ready, .context_request,
      .context_valid, .context_ready, .send_context,
      .segment_valid, .segment_ready, .segment,
      .header_write_enable, .header_write_slot, .header_write_address, .header_write_data,
      .header_write_mask, .header_done_valid, .header_done_slot,
      .fill_valid(sram_request_valid[p]), .fill_ready(sram_request_ready[p]),
      .fill_request(sram_request[p]),
      .fill_response_valid(sram_response_valid[p]), .fill_response_data(sram_response_data),
      .fill_response_error(sram_response_error),
      .invalidate_valid, .invalidate_flow, .sram_reset_pulse,
      .port_flush(port_flush[p]), .link_down_pulse
    );

    mac port_mac (
      .clk_core, .rst_core,
      .tx_valid, .tx_ready, .tx_data, .tx_last, .tx_last_bytes, .tx_drop,
      .transmit_enable(port_control[p][0]),
      .clk_gtx, .clk_gtx90, .rst_gtx,
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[4*p +: 4]),
      .rgmii_rxc(rgmii_rxc[p]), .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]),
      .clk_rx(clk_rx[p]), .rst_rx(rst_rx[p]),
      .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_last_bytes, .rx_fcs_ok,
      .pause_request, .pause_quanta, .mac_address(mac_address[p]),
      .pause_received_pulse(pause_received_pulse[p]), .pause_sent_pulse(pause_sent_pulse[p]),
      .rx_fcs_error_pulse(rx_fcs_error_pulse[p]), .rx_oversize_pulse(rx_oversize_pulse[p])
    );

    receive_check #(.PORT(2'(p))) receive (
      .clk_core, .rst_core,
      .rx_valid, .rx_ready, .rx_data, .rx_last, .rx_last_bytes, .rx_fcs_ok,
      .receive_enable(port_control[p][1]),
      .rxf_valid(rxf_valid[p]), .rxf_ready(rxf_ready[p]), .rxf_data(rxf_data[p]),
      .rxf_first(rxf_first[p]), .rxf_last(rxf_last[p]),
      .pause_request, .pause_quanta,
      .rx_frame_pulse(rx_frame_pulse[p]), .rx_drop_pulse(rx_drop_pulse[p])
    );
  end
endmodule
