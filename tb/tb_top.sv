// Card testbench top
`timescale 1ns / 1ps

module tb_top #(
  parameter bit SHORT_TIMERS = 1
);
  import tb_dpi_pkg::*;

  // board reference clock
  logic ref_clk_25 = 1'b0;
  always #20.0 ref_clk_25 = ~ref_clk_25;

  // host link
  wire       link_rx_clk_pin, link_tx_clk_pin;
  wire [9:0] link_rx_data_pin, link_tx_data_pin;

  host_link_pins host (
    .enable        (1'b1),
    .link_clock_out(link_rx_clk_pin),
    .link_data_out (link_rx_data_pin),
    .link_clock_in (link_tx_clk_pin),
    .link_data_in  (link_tx_data_pin)
  );

  // PHYs
  wire [3:0]  rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire [15:0] rgmii_txd, rgmii_rxd;

  // Probe each transmit FIFO for a whole frame queued
  // The line-rate judgement needs it to tell a gap that the transmitter chose from one that
  // waited for a frame. The netlist keeps no name for it, so the PHY models report no probe there.
  wire [3:0] transmit_queued;
`ifndef NETLIST
  localparam bit QUEUE_PROBE = 1'b1;
  for (genvar p = 0; p < 4; p++) begin : queue_probe
    assign transmit_queued[p] = card.g_port[p].port_mac.transmit_fifo.read_available;
  end
`else
  localparam bit QUEUE_PROBE = 1'b0;
  assign transmit_queued = '0;
`endif

  for (genvar p = 0; p < 4; p++) begin : phy
    rgmii_phy #(.PORT(p), .QUEUE_PROBE(QUEUE_PROBE)) model (
      .frame_queued(transmit_queued[p]),
      .txc   (rgmii_txc[p]),
      .tx_ctl(rgmii_tx_ctl[p]),
      .txd   (rgmii_txd[4*p+:4]),
      .rxc   (rgmii_rxc[p]),
      .rx_ctl(rgmii_rx_ctl[p]),
      .rxd   (rgmii_rxd[4*p+:4])
    );
  end

  // management, flash and reboot
  wire       mdc, mdio, flash_cs_n, flash_mosi, flash_miso, reboot_n;
  wire [3:0] phy_reset_n;

  pullup (mdio);
  pullup (flash_miso);

  // Report the PHY reset pins
`ifndef NETLIST
  always @(phy_reset_n) phy_reset_pins(int'(phy_reset_n));
`endif

  // Take the flash clock from the MCLK ball of the USRMCLK model
  // The ball has no port on the card, and the flat netlist does not keep the
  // model's instance name, so the netlist build leaves the flash clock low.
  wire flash_clock;
`ifndef NETLIST
  assign flash_clock = card.clocks.flash_clock_pin.pin;
`else
  assign flash_clock = 1'b0;
`endif

  spi_flash_model flash (
    .sck (flash_clock),
    .cs_n(flash_cs_n),
    .mosi(flash_mosi),
    .miso(flash_miso)
  );

  // Measure each PROGRAMN pulse at the pin
  initial begin
    realtime fell;
    forever begin
      @(negedge reboot_n);
      fell = $realtime;
      @(posedge reboot_n);
      reboot_pulse_seen(fell, $realtime - fell);
    end
  end

  // SRAM
  wire        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire [18:0] sram_a;
  wire [35:0] sram_dq;
  wire [3:0]  sram_bw_n;

  sram_model memory (
    .clk     (sram_clk),
    .address (sram_a),
    .dq      (sram_dq),
    .ce_n    (sram_ce_n),
    .we_n    (sram_we_n),
    .adv_ld_n(sram_adv_ld_n),
    .oe_n    (sram_oe_n),
    .bw_n    (sram_bw_n)
  );

  // card
  ouachita_top #(.SHORT_TIMERS(SHORT_TIMERS)) card (
    .ref_clk_25   (ref_clk_25),
    .link_rx_clk  (link_rx_clk_pin),
    .link_rx_data (link_rx_data_pin),
    .link_tx_clk  (link_tx_clk_pin),
    .link_tx_data (link_tx_data_pin),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .sram_clk     (sram_clk),
    .sram_a       (sram_a),
    .sram_dq      (sram_dq),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n    (sram_oe_n),
    .sram_bw_n    (sram_bw_n),
    .reboot_n     (reboot_n),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (flash_miso)
  );

  // Domain resets that no pin can cause
  // The flat netlist does not keep these hierarchical names, so the
  // forced-reset cases run on the RTL only.
`ifndef NETLIST
  // The bench forces a domain's reset synchronizer, which asserts at once and releases on the
  // domain's own clock as a lock loss would. Bits: 0 core, 1 sram, 2 gtx, 3 to 6 rx0 to rx3,
  // 7 link_rx, 8 link_tx, 9 to 12 the gtx reset input of one port's MAC alone.
  initial begin
    int hold, previous;
    previous = 0;
    forever begin
      #(4.0);
      hold = tb_reset_hold($realtime);
      if (hold == previous) continue;

      // check that each forced reset reached its domain before it ends
      if ((previous & ~hold) != 0) begin
        logic [12:0] seen;
        seen = {card.g_port[3].port_mac.rst_gtx, card.g_port[2].port_mac.rst_gtx, card.g_port[1].port_mac.rst_gtx,
                card.g_port[0].port_mac.rst_gtx, card.link.core.rst_link_tx, card.rst_link_rx, card.rst_rx, card.rst_gtx,
                card.rst_sram, card.rst_core};
        if ((previous & ~hold & ~seen) == 0) tb_pass("reset");
        else tb_fail("reset", $sformatf("forced resets 0x%h, domain resets seen 0x%h", previous & ~hold, seen), $realtime);
      end

      // check the PHY resets before the core reset ends
      if (previous[0] && !hold[0]) begin
        if (phy_reset_n == 4'b0000) tb_pass("reset");
        else tb_fail("reset", $sformatf("PHY resets 0x%h while the core is in reset", phy_reset_n), $realtime);
      end

      if (hold[0] && !previous[0]) force card.clocks.core_release.chain = '1;
      if (!hold[0] && previous[0]) release card.clocks.core_release.chain;
      if (hold[1] && !previous[1]) force card.clocks.sram_release.chain = '1;
      if (!hold[1] && previous[1]) release card.clocks.sram_release.chain;
      if (hold[2] && !previous[2]) force card.clocks.gtx_release.chain = '1;
      if (!hold[2] && previous[2]) release card.clocks.gtx_release.chain;
      if (hold[3] && !previous[3]) force card.clocks.g_port[0].rx_release.chain = '1;
      if (!hold[3] && previous[3]) release card.clocks.g_port[0].rx_release.chain;
      if (hold[4] && !previous[4]) force card.clocks.g_port[1].rx_release.chain = '1;
      if (!hold[4] && previous[4]) release card.clocks.g_port[1].rx_release.chain;
      if (hold[5] && !previous[5]) force card.clocks.g_port[2].rx_release.chain = '1;
      if (!hold[5] && previous[5]) release card.clocks.g_port[2].rx_release.chain;
      if (hold[6] && !previous[6]) force card.clocks.g_port[3].rx_release.chain = '1;
      if (!hold[6] && previous[6]) release card.clocks.g_port[3].rx_release.chain;
      if (hold[7] && !previous[7]) begin
        force card.link.core.rx_reset_synchronizer.meta = 1'b1;
        force card.link.core.rx_reset_synchronizer.reset = 1'b1;
      end
      if (!hold[7] && previous[7]) begin
        release card.link.core.rx_reset_synchronizer.meta;
        release card.link.core.rx_reset_synchronizer.reset;
      end
      if (hold[8] && !previous[8]) begin
        force card.link.core.tx_reset_synchronizer.meta = 1'b1;
        force card.link.core.tx_reset_synchronizer.reset = 1'b1;
      end
      if (!hold[8] && previous[8]) begin
        release card.link.core.tx_reset_synchronizer.meta;
        release card.link.core.tx_reset_synchronizer.reset;
      end

      // No clock or pin resets one port's transmitter alone, so these force the MAC's input.
      if (hold[9] && !previous[9]) force card.g_port[0].port_mac.rst_gtx = 1'b1;
      if (!hold[9] && previous[9]) release card.g_port[0].port_mac.rst_gtx;
      if (hold[10] && !previous[10]) force card.g_port[1].port_mac.rst_gtx = 1'b1;
      if (!hold[10] && previous[10]) release card.g_port[1].port_mac.rst_gtx;
      if (hold[11] && !previous[11]) force card.g_port[2].port_mac.rst_gtx = 1'b1;
      if (!hold[11] && previous[11]) release card.g_port[2].port_mac.rst_gtx;
      if (hold[12] && !previous[12]) force card.g_port[3].port_mac.rst_gtx = 1'b1;
      if (!hold[12] && previous[12]) release card.g_port[3].port_mac.rst_gtx;
      previous = hold;
    end
  end

  // Report each jumbo frame copy into a MAC transmit FIFO
  // A copy is reported once 512 words have gone in, which no frame of 1,522 bytes reaches, and
  // again at its last word.
  for (genvar p = 0; p < 4; p++) begin : copy_probe
    int words = 0;
    always @(posedge card.clk_core) begin
      if (card.rst_core) begin
        words <= 0;
      end else if (card.g_port[p].port_mac.tx_valid && card.g_port[p].port_mac.tx_ready) begin
        words <= card.g_port[p].port_mac.tx_last ? 0 : words + 1;
        if (words == 511 && !card.g_port[p].port_mac.tx_last && !card.g_port[p].port_mac.dropping) transmit_copy(p, 1, $realtime);
        if (card.g_port[p].port_mac.tx_last) transmit_copy(p, 0, $realtime);
      end
    end
  end

  // Planted fault: keep the rest of a copy that a FIFO clear cut, in place of dropping it
  initial begin
    int port;
    port = tb_plant_copy_kept();
    case (port)
      0: force card.g_port[0].port_mac.dropping = 1'b0;
      1: force card.g_port[1].port_mac.dropping = 1'b0;
      2: force card.g_port[2].port_mac.dropping = 1'b0;
      3: force card.g_port[3].port_mac.dropping = 1'b0;
      default: ;
    endcase
  end
`endif

  // Give the bench VERSION from the RTL package
  // The netlist keeps no package, so a netlist build leaves it 0.
`ifndef NETLIST
  initial tb_package_version(int'(tso_pkg::VERSION_VALUE));
`endif

  // run control and watchdog on simulated time
  initial begin
    int timeout_us;
    int result;
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 2500;
    forever begin
      #1000.0;
      result = tb_poll($realtime);
      if (result == 1) $finish;
      if (result == 2) $fatal(1, "test failed");
      if ($realtime >= timeout_us * 1000.0) begin
        tb_timeout($realtime);
        $fatal(1, "test timed out");
      end
    end
  end

endmodule
