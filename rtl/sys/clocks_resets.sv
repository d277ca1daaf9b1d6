// Clocks, resets and board control
module clocks_resets #(
  parameter int PORTS              = 4,
  parameter bit SHORT_TIMERS       = 0,
  parameter int SRAM_CAPTURE_STEPS = 2
) (
  input  logic              ref_clk_25,

  output logic              clk_core,
  output logic              clk_sram,
  output logic              clk_sram_capture,
  output logic              clk_gtx,
  output logic              clk_gtx90,
  output logic              clk_tx_fast,

  output logic              rst_core,
  output logic              rst_sram,
  output logic              rst_gtx,
  output logic [PORTS-1:0]  rst_rx,
  output logic              rst_link_request,

  input  logic              clk_link_rx,
  input  logic              link_fault_pulse,
  input  logic [PORTS-1:0]  clk_rx,
  input  logic [PORTS-1:0]  port_idle,
  output logic [PORTS-1:0]  port_flush,

  output logic              pll_a_locked,
  output logic              pll_b_locked,
  output logic              link_clock_running,
  output logic [PORTS-1:0]  rx_clock_running,

  input  logic              mdio_start_pulse,
  input  logic              mdio_read,
  input  logic [4:0]        mdio_phy_address,
  input  logic [4:0]        mdio_register,
  input  logic [15:0]       mdio_write_data,
  output logic              mdio_busy,
  output logic [15:0]       mdio_read_data,
  input  logic [3:0]        phy_reset,
  input  logic              flash_control_write_pulse,
  input  logic              flash_data_write_pulse,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       flash_control,
  input  logic [31:0]       flash_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       flash_control_status,
  output logic [31:0]       flash_data_status,
  input  logic              reboot_pulse,

  output logic              mdc,
  output logic              mdio_out,
  output logic              mdio_enable,
  input  logic              mdio_in,
  output logic [3:0]        phy_reset_n,
  output logic              flash_cs_n,
  output logic              flash_mosi,
  input  logic              flash_miso,
  output logic              reboot_n
);
  // Timer lengths in reference or core cycles
  localparam int POR_BITS       = SHORT_TIMERS ? 4 : 12;
  localparam int PHY_HOLD_BITS  = SHORT_TIMERS ? 6 : 18;
  localparam int STOP_CYCLES    = SHORT_TIMERS ? 30 : 300;
  localparam int LINK_STEADY    = SHORT_TIMERS ? 200 : 3750;
  localparam int RX_STEADY      = SHORT_TIMERS ? 400 : 75000;
  localparam int REBOOT_CYCLES  = 128;

  logic lock_a, lock_b;

  /* verilator lint_off PINCONNECTEMPTY */
  // PLL A, VCO 500 MHz: 125, 125 at 90 degrees, 100, and 100 MHz 4 ns later for the SRAM clock
  // CPHASE is DIV - 1 for zero phase, and each further step is one VCO period (2 ns).
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(4),  .CLKOP_CPHASE(3),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),  .CLKOS_CPHASE(4),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(4 + SRAM_CAPTURE_STEPS), .CLKOS3_FPHASE(0),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_a (
    .CLKI(ref_clk_25), .CLKFB(clk_gtx), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_gtx), .CLKOS(clk_gtx90), .CLKOS2(clk_sram), .CLKOS3(clk_sram_capture),
    .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // PLL B, VCO 750 MHz: 250 and 75 MHz
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(3),  .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(10), .CLKOS_CPHASE(9), .CLKOS_FPHASE(0),
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED")
  ) pll_b (
    .CLKI(ref_clk_25), .CLKFB(clk_tx_fast), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_tx_fast), .CLKOS(clk_core), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Power-on timers, reference domain
  // These flops have no reset and rely on their configuration values.
  /* verilator lint_off PROCASSINIT */
  logic [POR_BITS-1:0]      por_count = '0;
  logic [PHY_HOLD_BITS-1:0] phy_hold_count = '0;
  logic                     por_active = 1'b1;
  logic                     phy_hold = 1'b1;
  (* async_reg = "true" *) logic [1:0] lock_a_ref = '0;
  (* async_reg = "true" *) logic [1:0] lock_b_ref = '0;
  logic                     hold_a = 1'b1;
  logic                     hold_b = 1'b1;

  always_ff @(posedge ref_clk_25) begin
    if (por_active) por_count <= por_count + 1'b1;
    if (&por_count) por_active <= 1'b0;
    if (phy_hold) phy_hold_count <= phy_hold_count + 1'b1;
    if (&phy_hold_count) phy_hold <= 1'b0;
    lock_a_ref <= {lock_a_ref[0], lock_a};
    lock_b_ref <= {lock_b_ref[0], lock_b};
    hold_a <= por_active || !lock_a_ref[1];
    hold_b <= por_active || !lock_b_ref[1];
  end
  /* verilator lint_on PROCASSINIT */

  // Domain resets, asserted at once and released on their own clock
  reset_release core_release (.clock(clk_core), .reset_in(hold_b), .reset_out(rst_core));
  reset_release gtx_release  (.clock(clk_gtx),  .reset_in(hold_a), .reset_out(rst_gtx));
  reset_release sram_release (.clock(clk_sram), .reset_in(hold_a), .reset_out(rst_sram));

  // Synchronize status into the core domain
  (* async_reg = "true" *) logic [1:0] lock_a_core, lock_b_core, phy_hold_core;
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      lock_a_core   <= '0;
      lock_b_core   <= '0;
      phy_hold_core <= '1;
    end else begin
      lock_a_core   <= {lock_a_core[0], lock_a};
      lock_b_core   <= {lock_b_core[0], lock_b};
      phy_hold_core <= {phy_hold_core[0], phy_hold};
    end
  end
  assign pll_a_locked = lock_a_core[1];
  assign pll_b_locked = lock_b_core[1];

  // Watch the link receive clock
  /* verilator lint_off PINCONNECTEMPTY */
  clock_monitor #(.STOP_CYCLES(STOP_CYCLES), .STEADY_CYCLES(LINK_STEADY)) link_monitor (
    .clk_core, .rst_core, .watched_clock(clk_link_rx),
    .stopped(), .running(link_clock_running)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Hold the link while the core is in reset, its clock is not steady, or after a link fault
  logic [3:0] fault_hold;
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      fault_hold       <= '0;
      rst_link_request <= 1'b1;
    end else begin
      if (link_fault_pulse)       fault_hold <= '1;
      else if (fault_hold != '0)  fault_hold <= fault_hold - 1'b1;
      rst_link_request <= !link_clock_running || link_fault_pulse || fault_hold != '0;
    end
  end

  // Watch each PHY receive clock and hold its port
  logic [PORTS-1:0] rx_stopped, rx_hold;
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    clock_monitor #(.STOP_CYCLES(STOP_CYCLES), .STEADY_CYCLES(RX_STEADY)) rx_monitor (
      .clk_core, .rst_core, .watched_clock(clk_rx[p]),
      .stopped(rx_stopped[p]), .running(rx_clock_running[p])
    );

    always_ff @(posedge clk_core or posedge rst_core) begin
      if (rst_core) begin
        port_flush[p] <= 1'b1;
        rx_hold[p]    <= 1'b1;
      end else begin
        rx_hold[p] <= !rx_clock_running[p];
        if (rx_stopped[p])                              port_flush[p] <= 1'b1;
        else if (rx_clock_running[p] && port_idle[p])   port_flush[p] <= 1'b0;
      end
    end

    reset_release rx_release (.clock(clk_rx[p]), .reset_in(rx_hold[p]), .reset_out(rst_rx[p]));
  end

  // MDIO master
  mdio_master mdio (
    .clk_core, .rst_core,
    .start(mdio_start_pulse), .read(mdio_read),
    .phy_address(mdio_phy_address), .register_address(mdio_register),
    .write_data(mdio_write_data),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_enable, .mdio_in
  );

  // PHY resets, held through the power-on time
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) phy_reset_n <= '0;
    else          phy_reset_n <= ~(phy_reset | {4{phy_hold_core[1]}});
  end

  // Flash access through the configuration pins
  logic flash_clock;
  flash_access flash (
    .clk_core, .rst_core,
    .control_write(flash_control_write_pulse), .control_select(flash_control[0]),
    .data_write(flash_data_write_pulse), .data_value(flash_data[7:0]),
    .control_status(flash_control_status), .data_status(flash_data_status),
    .flash_clock, .flash_cs_n, .flash_mosi, .flash_miso
  );
  USRMCLK flash_clock_pin (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));

  // Stretch the reboot request on PROGRAMN
  logic [$clog2(REBOOT_CYCLES)-1:0] reboot_count;
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      reboot_n     <= 1'b1;
      reboot_count <= '0;
    end else if (reboot_pulse && reboot_n) begin
      reboot_n     <= 1'b0;
      reboot_count <= '0;
    end else if (!reboot_n) begin
      reboot_count <= reboot_count + 1'b1;
      if (&reboot_count) reboot_n <= 1'b1;
    end
  end
endmodule
