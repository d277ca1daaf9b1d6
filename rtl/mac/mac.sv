// Gigabit MAC with RGMII
module mac (
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_last,
  input  logic [1:0]  tx_last_bytes,
  input  logic        tx_drop,
  input  logic        transmit_enable,

  input  logic        clk_gtx,
  input  logic        clk_gtx90,
  input  logic        rst_gtx,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        clk_rx,
  input  logic        rst_rx,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [31:0] rx_data,
  output logic        rx_last,
  output logic [1:0]  rx_last_bytes,
  output logic        rx_fcs_ok,

  input  logic        pause_request,
  input  logic [15:0] pause_quanta,
  input  logic [47:0] mac_address,
  output logic        pause_received_pulse,
  output logic        pause_sent_pulse,
  output logic        rx_fcs_error_pulse,
  output logic        rx_oversize_pulse
);
  // The RXC ball drives a global clock directly
  assign clk_rx = rgmii_rxc;

  // Transmit FIFO
  logic        transmit_write_enable, transmit_space, transmit_open;
  // These two FIFO side resets are also sampled through two flops below, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  logic        transmit_write_reset, receive_read_reset;
  /* verilator lint_on SYNCASYNCNET */
  logic        transmit_read_enable, transmit_available, transmit_read_reset;
  logic [35:0] transmit_read_data;
  logic        in_frame, dropping;
  (* async_reg = "true" *) logic [1:0] transmit_reset_seen;

  // Accept a frame only while both FIFO sides run, and drop the rest of a frame cut by a reset
  // A frame that the segmenter cuts with tx_drop ends there, so its written words are given up
  // and neither in_frame nor dropping outlives it.
  assign tx_ready = transmit_open && (dropping || transmit_space);
  assign transmit_write_enable = tx_valid && tx_ready && !dropping && !tx_drop;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      transmit_reset_seen <= '0;
      in_frame            <= 1'b0;
      dropping            <= 1'b0;
    end else begin
      transmit_reset_seen <= {transmit_reset_seen[0], transmit_write_reset};
      if (tx_drop)                    in_frame <= 1'b0;
      else if (tx_valid && tx_ready) in_frame <= !tx_last;
      if (tx_drop)                                      dropping <= 1'b0;
      else if (transmit_reset_seen[1] && in_frame)      dropping <= 1'b1;
      else if (tx_valid && tx_ready && tx_last)         dropping <= 1'b0;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  mac_frame_fifo #(.WIDTH(36), .DEPTH_BITS(12), .BLOCK_RAM_REGISTERED(1'b1)) transmit_fifo (
    .write_clock(clk_core), .write_reset(rst_core),
    .write_enable(transmit_write_enable), .write_data({tx_last_bytes, tx_last, 1'b0, tx_data}),
    .write_commit(tx_last), .write_drop(tx_drop),
    .write_space(transmit_space), .write_open(transmit_open), .write_side_reset(transmit_write_reset),
    .read_clock(clk_gtx), .read_reset(rst_gtx),
    .read_enable(transmit_read_enable), .read_data(transmit_read_data),
    .read_available(transmit_available), .read_open(), .read_side_reset(transmit_read_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Bring the pause controls into the gtx domain
  (* async_reg = "true" *) logic [2:0]  request_sync;
  (* async_reg = "true" *) logic [63:0] setting_sync [3];
  logic [15:0] gtx_quanta;
  logic [47:0] gtx_address;
  logic        setting_settled;

  // Take the quasi-static settings only when two samples agree
  // The agreement is registered to keep the wide compare off the clock
  // enables, so the settings load a cycle later with the sample that agreed.
  always_ff @(posedge clk_gtx or posedge transmit_read_reset) begin
    if (transmit_read_reset) begin
      request_sync    <= '0;
      setting_sync[0] <= '0;
      setting_sync[1] <= '0;
      setting_sync[2] <= '0;
      gtx_quanta      <= '0;
      gtx_address     <= '0;
      setting_settled <= 1'b0;
    end else begin
      request_sync    <= {request_sync[1:0], pause_request};
      setting_sync[0] <= {pause_quanta, mac_address};
      setting_sync[1] <= setting_sync[0];
      setting_sync[2] <= setting_sync[1];
      setting_settled <= setting_sync[1] == setting_sync[2];
      if (setting_settled) {gtx_quanta, gtx_address} <= setting_sync[2];
    end
  end

  // Bring transmit enable into the gtx domain, disabled until the bit has crossed after a gtx reset
  (* async_reg = "true" *) logic [1:0] transmit_enable_sync;
  always_ff @(posedge clk_gtx or posedge rst_gtx) begin
    if (rst_gtx) transmit_enable_sync <= '0;
    else         transmit_enable_sync <= {transmit_enable_sync[0], transmit_enable};
  end

  // Bring received PAUSE events into the gtx domain
  logic        receive_pause_toggle;
  logic [15:0] receive_pause_quanta;
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [2:0] pause_gtx_sync = '0;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge clk_gtx) pause_gtx_sync <= {pause_gtx_sync[1:0], receive_pause_toggle};
  wire pause_received_gtx = pause_gtx_sync[2] ^ pause_gtx_sync[1];

  // Bring the FIFO clear into the gtx domain as a level
  // The transmitter keeps its own reset, so a core reset that clears the FIFO in
  // mid-frame ends the frame on the wire with TX_ER instead of cutting it.
  // Keep each port's copy, because the four ports' copies have the same input
  // and merged into one they drive all four MACs from one place on the die.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] abort_sync = '1;
  /* verilator lint_on PROCASSINIT */
  (* keep *)
  always_ff @(posedge clk_gtx) abort_sync <= {abort_sync[0], transmit_read_reset};

  logic [7:0] tx_byte;
  logic       tx_enable, tx_error, pause_sent_gtx;
  mac_transmit transmitter (
    .clk_gtx, .reset(rst_gtx), .abort(abort_sync[1]),
    .transmit_enable(transmit_enable_sync[1]),
    .frame_available(transmit_available), .read_enable(transmit_read_enable),
    .read_data(transmit_read_data),
    .pause_request(request_sync[2]), .pause_quanta(gtx_quanta), .mac_address(gtx_address),
    .pause_received(pause_received_gtx), .pause_received_quanta(receive_pause_quanta),
    .pause_sent(pause_sent_gtx),
    .tx_byte, .tx_enable, .tx_error
  );

  // Drive the RGMII transmit pins
  // TXC comes from the 90-degree clock, so its edges sit in the middle of each data half-cycle.
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F data_out (.SCLK(clk_gtx), .RST(1'b0), .D0(tx_byte[i]), .D1(tx_byte[4+i]), .Q(rgmii_txd[i]));
  end
  ODDRX1F control_out (.SCLK(clk_gtx), .RST(1'b0), .D0(tx_enable), .D1(tx_enable ^ tx_error), .Q(rgmii_tx_ctl));
  ODDRX1F clock_out (.SCLK(clk_gtx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // Sample the RGMII receive pins on both RXC edges
  logic [3:0] data_rise, data_fall;
  logic       ctl_rise, ctl_fall;
  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F data_in (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(data_rise[i]), .Q1(data_fall[i]));
  end
  IDDRX1F control_in (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  logic        receive_write_enable, receive_commit, receive_space, receive_write_reset;
  logic [35:0] receive_write_data;
  logic        receive_read_enable, receive_available, receive_open;
  logic [35:0] receive_read_data;

  mac_receive receiver (
    .clk_rx, .reset(receive_write_reset),
    .ctl_rise, .ctl_fall, .data_rise, .data_fall,
    .write_enable(receive_write_enable), .write_data(receive_write_data),
    .write_commit(receive_commit), .write_space(receive_space),
    .pause_toggle(receive_pause_toggle), .pause_quanta(receive_pause_quanta)
  );

  // Pass received words on as they arrive, so that a jumbo frame needs no room for all of it
  /* verilator lint_off PINCONNECTEMPTY */
  mac_frame_fifo #(.WIDTH(36), .DEPTH_BITS(10), .CUT_THROUGH(1'b1)) receive_fifo (
    .write_clock(clk_rx), .write_reset(rst_rx),
    .write_enable(receive_write_enable), .write_data(receive_write_data),
    .write_commit(receive_commit), .write_drop(1'b0),
    .write_space(receive_space), .write_open(), .write_side_reset(receive_write_reset),
    .read_clock(clk_core), .read_reset(rst_core),
    .read_enable(receive_read_enable), .read_data(receive_read_data),
    .read_available(receive_available), .read_open(receive_open), .read_side_reset(receive_read_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Turn the registered FIFO read into a stream through two holding registers
  logic [35:0] held [2];
  logic [1:0]  held_count;
  logic        in_flight;
  wire         take = rx_valid && rx_ready;
  wire         entry_taken = take && held_count != '0;

  assign receive_read_enable = receive_available && receive_open &&
                               ({1'b0, held_count} + {2'b00, in_flight} - {2'b00, entry_taken}) < 3'd2;

  always_ff @(posedge clk_core or posedge receive_read_reset) begin
    if (receive_read_reset) begin
      held[0]    <= '0;
      held[1]    <= '0;
      held_count <= '0;
      in_flight  <= 1'b0;
    end else begin
      in_flight <= receive_read_enable;
      case ({in_flight, entry_taken})
        2'b10: begin
          held[held_count[0]] <= receive_read_data;
          held_count <= held_count + 1'b1;
        end
        2'b01: begin
          held[0]    <= held[1];
          held_count <= held_count - 1'b1;
        end
        2'b11: begin
          if (held_count == 2'd1) held[0] <= receive_read_data;
          else begin
            held[0] <= held[1];
            held[1] <= receive_read_data;
          end
        end
        default: ;
      endcase
    end
  end

  // Close a frame that a receive reset cut off, so that the next frame is never spliced on
  // The reset is still seen when the closing word is taken, so taking it wins over setting it again.
  logic delivering, closing;
  (* async_reg = "true" *) logic [1:0] receive_reset_seen;
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      receive_reset_seen <= '0;
      delivering         <= 1'b0;
      closing            <= 1'b0;
    end else begin
      receive_reset_seen <= {receive_reset_seen[0], receive_read_reset};
      if (take && closing) closing <= 1'b0;
      else if (receive_reset_seen[1] && delivering) closing <= 1'b1;
      if (take) delivering <= !rx_last;
    end
  end

  always_comb begin
    if (held_count != '0 && !closing) begin
      rx_valid      = 1'b1;
      rx_data       = held[0][31:0];
      rx_fcs_ok     = held[0][32];
      rx_last       = held[0][33];
      rx_last_bytes = held[0][35:34];
    end else begin
      rx_valid      = closing;
      rx_data       = '0;
      rx_fcs_ok     = 1'b0;
      rx_last       = 1'b1;
      rx_last_bytes = '0;
    end
  end

  // Counter pulses
  // A last word without the good flag names its reason in data bits 31:30: 0 a bad FCS, runt or
  // RX_ER, 1 oversize, 2 no room in the FIFO (counted by the receive check) and 3 a PAUSE frame.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [2:0] pause_core_sync = '0;
  (* async_reg = "true" *) logic [2:0] sent_core_sync = '0;
  logic sent_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge clk_gtx) if (pause_sent_gtx) sent_toggle <= !sent_toggle;
  always_ff @(posedge clk_core) begin
    pause_core_sync <= {pause_core_sync[1:0], receive_pause_toggle};
    sent_core_sync  <= {sent_core_sync[1:0], sent_toggle};
  end

  assign pause_received_pulse = !rst_core && (pause_core_sync[2] ^ pause_core_sync[1]);
  assign pause_sent_pulse     = !rst_core && (sent_core_sync[2] ^ sent_core_sync[1]);
  wire   frame_failed         = take && rx_last && !rx_fcs_ok && !closing;
  assign rx_fcs_error_pulse   = frame_failed && rx_data[31:30] == 2'd0;
  assign rx_oversize_pulse    = frame_failed && rx_data[31:30] == 2'd1;
endmodule
