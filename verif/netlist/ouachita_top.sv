// Netlist in place of the card
module ouachita_top #(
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
  // Refuse short timers, because the netlist is synthesized with the production ones.
  initial if (SHORT_TIMERS) $fatal(1, "the netlist has production timers, build the testbench with SHORT_TIMERS=0");

  ouachita_netlist netlist (.*);
endmodule
