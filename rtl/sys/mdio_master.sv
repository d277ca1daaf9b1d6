// MDIO clause 22 master
module mdio_master #(
  parameter int HALF_PERIOD = 16
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);
  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);
  localparam logic [PHASE_BITS-1:0] LAST_LOW  = PHASE_BITS'(HALF_PERIOD - 1);
  localparam logic [PHASE_BITS-1:0] LAST_HIGH = PHASE_BITS'(2 * HALF_PERIOD - 1);

  logic [PHASE_BITS-1:0] phase;
  logic [5:0]  bit_index;
  logic [63:0] frame;
  logic        reading;

  (* async_reg = "true" *) logic [1:0] mdio_sync;
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) mdio_sync <= 2'b11;
    else          mdio_sync <= {mdio_sync[0], mdio_in};
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      busy        <= 1'b0;
      phase       <= '0;
      bit_index   <= '0;
      frame       <= '0;
      reading     <= 1'b0;
      read_data   <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
    end else if (!busy) begin
      // Load preamble, start, opcode, addresses and turnaround
      if (start) begin
        busy      <= 1'b1;
        phase     <= '0;
        bit_index <= '0;
        reading   <= read;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address,
                      register_address, 2'b10, read ? 16'h0000 : write_data};
      end
    end else begin
      phase <= phase + 1'b1;

      // Drive the next bit after the falling edge
      if (phase == '0) begin
        mdio_out    <= frame[63];
        mdio_enable <= !(reading && bit_index >= 6'd46);
      end

      // Sample read data just before the rising edge
      if (phase == LAST_LOW) begin
        mdc <= 1'b1;
        if (reading && bit_index >= 6'd48) read_data <= {read_data[14:0], mdio_sync[1]};
      end

      // Move to the next bit
      if (phase == LAST_HIGH) begin
        mdc       <= 1'b0;
        phase     <= '0;
        frame     <= {frame[62:0], 1'b0};
        bit_index <= bit_index + 1'b1;
        if (bit_index == 6'd63) begin
          busy        <= 1'b0;
          mdio_enable <= 1'b0;
        end
      end
    end
  end
endmodule
