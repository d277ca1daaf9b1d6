// Host link
module host_link
  import tso_pkg::*;
#(
  parameter bit SHORT_TIMERS = 0
) (
  input  logic         link_rx_clk_pin,
  input  logic [9:0]   link_rx_data_pin,
  output logic         link_tx_clk_pin,
  output logic [9:0]   link_tx_data_pin,
  input  logic         clk_tx_fast,
  input  logic         rst_link_request,
  output logic         clk_link_rx,
  output logic         clk_link_tx,
  output logic         rst_link_rx,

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

  logic        rx_edge_clock;
  logic        tx_edge_clock;
  logic [39:0] rx_lane_data;
  logic [39:0] tx_lane_data;
  logic        rx_delay_loadn;
  logic [9:0]  rx_delay_move;
  logic [9:0]  rx_delayed;

  // receive clocking
  ECLKSYNCB rx_edge_sync (.ECLKI(link_rx_clk_pin), .STOP(1'b0), .ECLKO(rx_edge_clock));

  CLKDIVF #(.DIV("2.0")) rx_divider (
    .CLKI(rx_edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link_rx)
  );

  // receive lanes, delay then 1:4 gearing
  for (genvar lane = 0; lane < 10; lane++) begin : rx_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(link_rx_data_pin[lane]), .LOADN(rx_delay_loadn), .MOVE(rx_delay_move[lane]),
      .DIRECTION(1'b0), .Z(rx_delayed[lane]), .CFLAG()
    );

    IDDRX2F gearing (
      .D(rx_delayed[lane]), .SCLK(clk_link_rx), .ECLK(rx_edge_clock), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(rx_lane_data[4*lane]), .Q1(rx_lane_data[4*lane + 1]),
      .Q2(rx_lane_data[4*lane + 2]), .Q3(rx_lane_data[4*lane + 3])
    );
  end

  // transmit clocking
  ECLKSYNCB tx_edge_sync (.ECLKI(clk_tx_fast), .STOP(1'b0), .ECLKO(tx_edge_clock));

  CLKDIVF #(.DIV("2.0")) tx_divider (
    .CLKI(tx_edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link_tx)
  );

  // transmit lanes and the edge-aligned forwarded clock
  for (genvar lane = 0; lane < 10; lane++) begin : tx_lane
    ODDRX2F gearing (
      .SCLK(clk_link_tx), .ECLK(tx_edge_clock), .RST(1'b0),
      .D0(tx_lane_data[4*lane]), .D1(tx_lane_data[4*lane + 1]),
      .D2(tx_lane_data[4*lane + 2]), .D3(tx_lane_data[4*lane + 3]),
      .Q(link_tx_data_pin[lane])
    );
  end

  ODDRX2F tx_clock_gearing (
    .SCLK(clk_link_tx), .ECLK(tx_edge_clock), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(link_tx_clk_pin)
  );

  host_link_core #(.SHORT_TIMERS(SHORT_TIMERS)) core (
    .clk_link_rx, .clk_link_tx, .rst_link_request, .rst_link_rx,
    .rx_lane_data, .rx_delay_loadn, .rx_delay_move, .tx_lane_data,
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

endmodule
