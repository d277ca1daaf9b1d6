// RGMII symbol driver
`timescale 1ns / 1ps

module rgmii_driver #(
  parameter int PORT = 0,
  parameter bit FROM_DRIVER_QUEUE = 0
) (
  output logic       clock,
  output logic       control,
  output logic [3:0] data
);
  import tb_dpi_pkg::*;

  function automatic int next_symbol();
    return FROM_DRIVER_QUEUE ? driver_symbol(PORT) : phy_receive_symbol(PORT);
  endfunction

  // Data changes a quarter period before each clock edge, as from a PHY with its clock delay on.
  // An idle cycle between idle cycles changes only the clock, so it costs two wake-ups.
  initial begin
    int symbol, following;
    real quarter;
    clock = 1'b0;
    control = 1'b0;
    data = 4'h0;
    #(10.0 + 3.0 * PORT);
    symbol = -1;
    forever begin
      if (!FROM_DRIVER_QUEUE && phy_clock_running(PORT) == 0) begin
        clock = 1'b0;
        control = 1'b0;
        data = 4'h0;
        symbol = -1;
        #(100.0);
        continue;
      end
      quarter = phy_half_period(PORT, $realtime) / 2.0;

      // rising edge, then bits 7:4 with valid xor error
      clock = 1'b1;
      if (symbol < 0) begin
        #(2.0 * quarter);
      end else begin
        #(quarter);
        data = symbol[7:4];
        control = symbol[8] ^ symbol[9];
        #(quarter);
      end

      // falling edge, then bits 3:0 of the next symbol with its valid flag
      clock = 1'b0;
      following = next_symbol();
      if (symbol < 0 && following < 0) begin
        #(2.0 * quarter);
      end else begin
        #(quarter);
        data = following < 0 ? 4'h0 : following[3:0];
        control = following >= 0 && following[8];
        #(quarter);
      end
      symbol = following;
    end
  end

endmodule
