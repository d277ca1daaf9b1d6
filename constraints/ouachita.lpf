# Ouachita pin and clock constraints
SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# Bank voltages
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# Board reference, 25 MHz
LOCATE COMP "ref_clk_25" SITE "C2";
IOBUF PORT "ref_clk_25" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk_25" 25 MHZ;

# Host link receive, bank 6
# The data lanes are on true A/B pairs, and J3 and the B balls carry the complements.
LOCATE COMP "link_rx_clk" SITE "H3";
LOCATE COMP "link_rx_data[0]" SITE "K2";
LOCATE COMP "link_rx_data[1]" SITE "L2";
LOCATE COMP "link_rx_data[2]" SITE "N1";
LOCATE COMP "link_rx_data[3]" SITE "P4";
LOCATE COMP "link_rx_data[4]" SITE "R4";
LOCATE COMP "link_rx_data[5]" SITE "V4";
LOCATE COMP "link_rx_data[6]" SITE "W4";
LOCATE COMP "link_rx_data[7]" SITE "T3";
LOCATE COMP "link_rx_data[8]" SITE "P2";
LOCATE COMP "link_rx_data[9]" SITE "V1";
IOBUF PORT "link_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_rx_data[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_rx_clk" 250 MHZ;

# Host link transmit, bank 3
LOCATE COMP "link_tx_clk" SITE "H24";
LOCATE COMP "link_tx_data[0]" SITE "K25";
LOCATE COMP "link_tx_data[1]" SITE "L25";
LOCATE COMP "link_tx_data[2]" SITE "N26";
LOCATE COMP "link_tx_data[3]" SITE "P23";
LOCATE COMP "link_tx_data[4]" SITE "R23";
LOCATE COMP "link_tx_data[5]" SITE "V23";
LOCATE COMP "link_tx_data[6]" SITE "W23";
LOCATE COMP "link_tx_data[7]" SITE "T24";
LOCATE COMP "link_tx_data[8]" SITE "P25";
LOCATE COMP "link_tx_data[9]" SITE "V26";
IOBUF PORT "link_tx_clk" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[0]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[1]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[2]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[3]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[4]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[5]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[6]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[7]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[8]" IO_TYPE=LVDS;
IOBUF PORT "link_tx_data[9]" IO_TYPE=LVDS;

# RGMII port 0, bank 7
LOCATE COMP "rgmii_rxc[0]" SITE "K4";
LOCATE COMP "rgmii_rx_ctl[0]" SITE "L4";
LOCATE COMP "rgmii_rxd[0]" SITE "N5";
LOCATE COMP "rgmii_rxd[1]" SITE "M6";
LOCATE COMP "rgmii_rxd[2]" SITE "M4";
LOCATE COMP "rgmii_rxd[3]" SITE "K5";
LOCATE COMP "rgmii_txc[0]" SITE "F5";
LOCATE COMP "rgmii_tx_ctl[0]" SITE "F4";
LOCATE COMP "rgmii_txd[0]" SITE "H5";
LOCATE COMP "rgmii_txd[1]" SITE "H6";
LOCATE COMP "rgmii_txd[2]" SITE "J6";
LOCATE COMP "rgmii_txd[3]" SITE "K6";
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;

# RGMII port 1, bank 6
LOCATE COMP "rgmii_rxc[1]" SITE "H2";
LOCATE COMP "rgmii_rx_ctl[1]" SITE "H1";
LOCATE COMP "rgmii_rxd[4]" SITE "K3";
LOCATE COMP "rgmii_rxd[5]" SITE "L3";
LOCATE COMP "rgmii_rxd[6]" SITE "K1";
LOCATE COMP "rgmii_rxd[7]" SITE "L1";
LOCATE COMP "rgmii_txc[1]" SITE "P6";
LOCATE COMP "rgmii_tx_ctl[1]" SITE "N4";
LOCATE COMP "rgmii_txd[4]" SITE "R6";
LOCATE COMP "rgmii_txd[5]" SITE "T4";
LOCATE COMP "rgmii_txd[6]" SITE "U6";
LOCATE COMP "rgmii_txd[7]" SITE "U4";
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;

# RGMII port 2, bank 2
LOCATE COMP "rgmii_rxc[2]" SITE "K23";
LOCATE COMP "rgmii_rx_ctl[2]" SITE "L23";
LOCATE COMP "rgmii_rxd[8]" SITE "N21";
LOCATE COMP "rgmii_rxd[9]" SITE "N22";
LOCATE COMP "rgmii_rxd[10]" SITE "K22";
LOCATE COMP "rgmii_rxd[11]" SITE "J23";
LOCATE COMP "rgmii_txc[2]" SITE "F22";
LOCATE COMP "rgmii_tx_ctl[2]" SITE "F23";
LOCATE COMP "rgmii_txd[8]" SITE "H22";
LOCATE COMP "rgmii_txd[9]" SITE "H21";
LOCATE COMP "rgmii_txd[10]" SITE "J21";
LOCATE COMP "rgmii_txd[11]" SITE "K21";
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;

# RGMII port 3, bank 3
LOCATE COMP "rgmii_rxc[3]" SITE "H25";
LOCATE COMP "rgmii_rx_ctl[3]" SITE "H26";
LOCATE COMP "rgmii_rxd[12]" SITE "K24";
LOCATE COMP "rgmii_rxd[13]" SITE "L24";
LOCATE COMP "rgmii_rxd[14]" SITE "K26";
LOCATE COMP "rgmii_rxd[15]" SITE "L26";
LOCATE COMP "rgmii_txc[3]" SITE "P21";
LOCATE COMP "rgmii_tx_ctl[3]" SITE "N23";
LOCATE COMP "rgmii_txd[12]" SITE "R21";
LOCATE COMP "rgmii_txd[13]" SITE "T23";
LOCATE COMP "rgmii_txd[14]" SITE "U21";
LOCATE COMP "rgmii_txd[15]" SITE "U23";
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;

# RGMII I/O standard, all ports
IOBUF PORT "rgmii_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_rxd[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# PHY management, bank 7
LOCATE COMP "mdc" SITE "D4";
LOCATE COMP "mdio" SITE "D3";
LOCATE COMP "phy_reset_n[0]" SITE "B1";
LOCATE COMP "phy_reset_n[1]" SITE "B3";
LOCATE COMP "phy_reset_n[2]" SITE "D2";
LOCATE COMP "phy_reset_n[3]" SITE "E1";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "phy_reset_n[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_reset_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_reset_n[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "phy_reset_n[3]" IO_TYPE=LVCMOS25;

# SRAM data, bank 0
LOCATE COMP "sram_dq[0]" SITE "A2";
LOCATE COMP "sram_dq[1]" SITE "A3";
LOCATE COMP "sram_dq[2]" SITE "B4";
LOCATE COMP "sram_dq[3]" SITE "A4";
LOCATE COMP "sram_dq[4]" SITE "D5";
LOCATE COMP "sram_dq[5]" SITE "C5";
LOCATE COMP "sram_dq[6]" SITE "E6";
LOCATE COMP "sram_dq[7]" SITE "D6";
LOCATE COMP "sram_dq[8]" SITE "C6";
LOCATE COMP "sram_dq[9]" SITE "B6";
LOCATE COMP "sram_dq[10]" SITE "A5";
LOCATE COMP "sram_dq[11]" SITE "A6";
LOCATE COMP "sram_dq[12]" SITE "A8";
LOCATE COMP "sram_dq[13]" SITE "A9";
LOCATE COMP "sram_dq[14]" SITE "B8";
LOCATE COMP "sram_dq[15]" SITE "C8";
LOCATE COMP "sram_dq[16]" SITE "E8";
LOCATE COMP "sram_dq[17]" SITE "D8";
LOCATE COMP "sram_dq[18]" SITE "D9";
LOCATE COMP "sram_dq[19]" SITE "C9";
LOCATE COMP "sram_dq[20]" SITE "E10";
LOCATE COMP "sram_dq[21]" SITE "D10";
LOCATE COMP "sram_dq[22]" SITE "C10";
LOCATE COMP "sram_dq[23]" SITE "B10";
LOCATE COMP "sram_dq[24]" SITE "A10";
LOCATE COMP "sram_dq[25]" SITE "A11";
LOCATE COMP "sram_dq[26]" SITE "C11";
LOCATE COMP "sram_dq[27]" SITE "B11";
LOCATE COMP "sram_dq[28]" SITE "E11";
LOCATE COMP "sram_dq[29]" SITE "D11";
LOCATE COMP "sram_dq[30]" SITE "A12";
LOCATE COMP "sram_dq[31]" SITE "A13";

# SRAM parity, clock and control, bank 1
LOCATE COMP "sram_clk" SITE "E13";
LOCATE COMP "sram_dq[32]" SITE "E14";
LOCATE COMP "sram_dq[33]" SITE "D13";
LOCATE COMP "sram_dq[34]" SITE "D14";
LOCATE COMP "sram_dq[35]" SITE "C13";
LOCATE COMP "sram_bw_n[0]" SITE "C14";
LOCATE COMP "sram_bw_n[1]" SITE "B13";
LOCATE COMP "sram_bw_n[2]" SITE "B14";
LOCATE COMP "sram_bw_n[3]" SITE "A14";
LOCATE COMP "sram_ce_n" SITE "A15";
LOCATE COMP "sram_we_n" SITE "D16";
LOCATE COMP "sram_adv_ld_n" SITE "E16";
LOCATE COMP "sram_oe_n" SITE "B16";

# SRAM address, bank 1
LOCATE COMP "sram_a[0]" SITE "C16";
LOCATE COMP "sram_a[1]" SITE "A16";
LOCATE COMP "sram_a[2]" SITE "A17";
LOCATE COMP "sram_a[3]" SITE "B17";
LOCATE COMP "sram_a[4]" SITE "C17";
LOCATE COMP "sram_a[5]" SITE "D17";
LOCATE COMP "sram_a[6]" SITE "E17";
LOCATE COMP "sram_a[7]" SITE "C18";
LOCATE COMP "sram_a[8]" SITE "D18";
LOCATE COMP "sram_a[9]" SITE "E19";
LOCATE COMP "sram_a[10]" SITE "D19";
LOCATE COMP "sram_a[11]" SITE "C19";
LOCATE COMP "sram_a[12]" SITE "B19";
LOCATE COMP "sram_a[13]" SITE "A18";
LOCATE COMP "sram_a[14]" SITE "A19";
LOCATE COMP "sram_a[15]" SITE "A21";
LOCATE COMP "sram_a[16]" SITE "A22";
LOCATE COMP "sram_a[17]" SITE "B21";
LOCATE COMP "sram_a[18]" SITE "C21";

# SRAM I/O standard, banks 0 and 1
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# Reboot request to PROGRAMN, bank 2
LOCATE COMP "reboot_n" SITE "C23";
IOBUF PORT "reboot_n" IO_TYPE=LVCMOS25;

# SPI flash after configuration, bank 8
# The flash clock leaves on the dedicated MCLK ball through USRMCLK, so it has no entry here.
LOCATE COMP "flash_cs_n" SITE "AB2";
LOCATE COMP "flash_mosi" SITE "AE2";
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
