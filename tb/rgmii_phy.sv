// RGMII PHY model
`timescale 1ns / 1ps

module rgmii_phy #(
  parameter int PORT = 0
) (
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);
  import tb_dpi_pkg::*;

  logic [3:0] low_nibble;
  logic       low_control;
  bit         in_frame = 1'b0;
  int         idle_cycles = 1000;

  // Sample on both TXC edges, because the card forwards TXC shifted by 90 degrees.
  always @(posedge txc) begin
    low_nibble = txd;
    low_control = tx_ctl;
  end

  always @(negedge txc) begin
    logic valid, error;
    valid = low_control;
    error = low_control ^ tx_ctl;
    if (valid) begin
      if (!in_frame) begin
        phy_frame_begin(PORT, $realtime, idle_cycles);
        in_frame = 1'b1;
      end
      phy_frame_byte(PORT, int'({txd, low_nibble}), int'(error));
    end else begin
      if (in_frame) begin
        phy_frame_end(PORT, $realtime);
        in_frame = 1'b0;
        idle_cycles = 0;
      end
      if (idle_cycles < 1000) idle_cycles++;
      if (error) tb_fail("phy", $sformatf("port %0d: TX_ER outside a frame", PORT), $realtime);
    end
  end

  // receive pins
  rgmii_driver #(.PORT(PORT)) receive_driver (
    .clock  (rxc),
    .control(rx_ctl),
    .data   (rxd)
  );

endmodule
