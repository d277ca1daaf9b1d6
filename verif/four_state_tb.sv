// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;
  parameter  bit      SHORT_TIMERS = 1;
  localparam realtime SETTLE_NS    = 2000.0;
  localparam realtime WINDOW_NS    = 20000.0;
  localparam realtime RELEASE_LIMIT_NS = SHORT_TIMERS ? 100000.0 : 2000000.0;

  // Board clocks
  logic ref_clk_25 = 1'b0;
  logic link_rx_clk = 1'b0;
  logic [3:0] rgmii_rxc = '0;
  always #20.0 ref_clk_25 = ~ref_clk_25;
  always #2.0 link_rx_clk = ~link_rx_clk;
  for (genvar p = 0; p < 4; p++) begin : phy_clock
    initial begin
      #(1.0 + 0.7 * p);
      forever #4.0 rgmii_rxc[p] = ~rgmii_rxc[p];
    end
  end

  // Card pins
  wire        link_tx_clk, mdc, mdio, sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  wire        reboot_n, flash_cs_n, flash_mosi;
  wire [9:0]  link_tx_data;
  wire [3:0]  rgmii_txc, rgmii_tx_ctl, phy_reset_n, sram_bw_n;
  wire [15:0] rgmii_txd;
  wire [18:0] sram_a;
  wire [35:0] sram_dq;

  pullup (mdio);

  ouachita_top #(.SHORT_TIMERS(SHORT_TIMERS)) card (
    .ref_clk_25, .link_rx_clk, .link_rx_data(10'd0), .link_tx_clk, .link_tx_data,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl(4'd0), .rgmii_rxd(16'd0),
    .mdc, .mdio, .phy_reset_n,
    .sram_clk, .sram_a, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_bw_n,
    .reboot_n, .flash_cs_n, .flash_mosi, .flash_miso(1'b1)
  );

  // Domain resets
  wire [7:0] resets = {card.rst_core, card.rst_sram, card.rst_gtx, card.rst_link_rx, card.rst_rx};
  logic armed = 1'b0;

  // Control outputs
  four_state_watch #(.WIDTH(4),  .NAME("rgmii_txc"))     watch_txc     (.value(rgmii_txc), .armed);
  four_state_watch #(.WIDTH(4),  .NAME("rgmii_tx_ctl"))  watch_tx_ctl  (.value(rgmii_tx_ctl), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("sram_clk"))      watch_sram_clk(.value(sram_clk), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("sram_ce_n"))     watch_ce      (.value(sram_ce_n), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("sram_we_n"))     watch_we      (.value(sram_we_n), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("sram_oe_n"))     watch_oe      (.value(sram_oe_n), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("sram_adv_ld_n")) watch_adv     (.value(sram_adv_ld_n), .armed);
  four_state_watch #(.WIDTH(4),  .NAME("sram_bw_n"))     watch_bw      (.value(sram_bw_n), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("mdc"))           watch_mdc     (.value(mdc), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("mdio_enable"))   watch_mdio_en (.value(card.mdio_enable), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("mdio"))          watch_mdio    (.value(mdio), .armed);
  four_state_watch #(.WIDTH(4),  .NAME("phy_reset_n"))   watch_phy     (.value(phy_reset_n), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("flash_cs_n"))    watch_flash   (.value(flash_cs_n), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("reboot_n"))      watch_reboot  (.value(reboot_n), .armed);
  four_state_watch #(.WIDTH(1),  .NAME("link_tx_clk"))   watch_link_clk(.value(link_tx_clk), .armed);
  four_state_watch #(.WIDTH(10), .NAME("link_tx_data"))  watch_link    (.value(link_tx_data), .armed);

  // Run from power-up through reset release and the settling time
  int passed = 0, failed = 0;

  initial begin
    $display("[%0t] four-state: power-up, SHORT_TIMERS=%0d, settling %0.0f ns, window %0.0f ns",
             $realtime, SHORT_TIMERS, SETTLE_NS, WINDOW_NS);
    fork
      wait (resets === 8'h00);
      #(RELEASE_LIMIT_NS);
    join_any
    disable fork;
    if (resets !== 8'h00) begin
      $display("[%0t] FAIL: resets %b not all released", $realtime, resets);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("[%0t] four-state: every domain reset released, checks start %0.0f ns later", $realtime, SETTLE_NS);

    #(SETTLE_NS);
    armed = 1'b1;
    $display("[%0t] four-state: checking control outputs", $realtime);
    #(WINDOW_NS / 2);
    $display("[%0t] four-state: half the window done", $realtime);
    #(WINDOW_NS / 2);
    if (resets !== 8'h00) $display("[%0t] note: resets %b asserted again in the window", $realtime, resets);
    armed = 1'b0;

    #1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule

// Unknown-value watch on one output
module four_state_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME  = ""
) (
  input wire [WIDTH-1:0] value,
  input wire             armed
);
  int               unknown_events = 0;
  int               changes = 0;
  realtime          first_unknown = 0;
  realtime          known_from = 0;
  logic [WIDTH-1:0] unknown_value;

  // Note when the output last became known, and count its changes while armed
  always @(value) begin
    if ($isunknown(value)) known_from = -1;
    else if (known_from < 0) known_from = $realtime;
    if (armed) changes++;
  end

  initial #0 if ($isunknown(value)) known_from = -1;

  // Record every unknown value while armed
  always @(value or posedge armed)
    if (armed && $isunknown(value)) begin
      if (unknown_events == 0) begin
        first_unknown = $realtime;
        unknown_value = value;
      end
      unknown_events++;
    end

  // Give the verdict when the window closes
  always @(negedge armed)
    if (unknown_events == 0) begin
      four_state_tb.passed++;
      $display("[%0t] pass: %s known from %0.1f ns, %0d changes in the window", $realtime, NAME, known_from, changes);
    end else begin
      four_state_tb.failed++;
      $display("[%0t] FAIL: %s is %b at %0.1f ns, %0d unknown events", $realtime, NAME, unknown_value,
               first_unknown, unknown_events);
    end
endmodule
