// Clocks and resets unit testbench
module tb_clocks_resets;
  localparam int PORTS = 4;

  logic ref_clk_25 = 0;
  always #20ns ref_clk_25 = !ref_clk_25;

  // PHY and link clocks, each can be stopped
  logic [PORTS-1:0] rx_run = '1;
  logic             link_run = 1;
  logic [PORTS-1:0] clk_rx = '0;
  logic             clk_link_rx = 0;
  for (genvar p = 0; p < PORTS; p++) begin : g_rx
    always #(4ns + p * 1ps) if (rx_run[p]) clk_rx[p] = !clk_rx[p];
  end
  always #4ns if (link_run) clk_link_rx = !clk_link_rx;

  logic clk_core, clk_sram, clk_sram_capture, clk_gtx, clk_gtx90, clk_tx_fast;
  logic rst_core, rst_sram, rst_gtx, rst_link_request;
  logic [PORTS-1:0] rst_rx, port_flush, rx_clock_running;
  logic [PORTS-1:0] port_idle = '1;
  logic pll_a_locked, pll_b_locked, link_clock_running;
  logic        mdio_start_pulse = 0;
  logic [31:0] mdio_command = 0;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic        flash_control_write_pulse = 0, flash_data_write_pulse = 0;
  logic [31:0] flash_control = 0, flash_data = 0;
  logic [31:0] flash_control_status, flash_data_status;
  logic        reboot_pulse = 0;
  logic        mdc, mdio_out, mdio_enable, reboot_n, flash_cs_n, flash_mosi;
  logic [3:0]  phy_reset_n;
  logic        phy_drive = 0, phy_value = 1;
  wire         mdio_line = mdio_enable ? mdio_out : (phy_drive ? phy_value : 1'b1);

  clocks_resets #(.SHORT_TIMERS(1)) dut (
    .ref_clk_25, .clk_core, .clk_sram, .clk_sram_capture, .clk_gtx, .clk_gtx90, .clk_tx_fast,
    .rst_core, .rst_sram, .rst_gtx, .rst_rx, .rst_link_request,
    .clk_link_rx, .link_fault_pulse(1'b0), .clk_rx, .port_idle, .port_flush,
    .pll_a_locked, .pll_b_locked, .link_clock_running, .rx_clock_running,
    .mdio_start_pulse, .mdio_read(mdio_command[30]), .mdio_phy_address(mdio_command[25:21]),
    .mdio_register(mdio_command[20:16]), .mdio_write_data(mdio_command[15:0]), .mdio_busy, .mdio_read_data, .phy_reset(4'b0000),
    .flash_control_write_pulse, .flash_control, .flash_data_write_pulse, .flash_data,
    .flash_control_status, .flash_data_status, .reboot_pulse,
    .mdc, .mdio_out, .mdio_enable, .mdio_in(mdio_line), .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .reboot_n
  );

  int passed = 0, failed = 0;
  bit fault;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Watch that no domain leaves reset during power-on or while its PLL is unlocked
  int early_releases = 0;
  always @(posedge ref_clk_25) begin
    if ((dut.por_active || !dut.lock_a) && (!rst_gtx || !rst_sram)) early_releases++;
    if ((dut.por_active || !dut.lock_b) && !rst_core) early_releases++;
  end

  // Measure a clock period and its rising edge time
  task automatic measure(ref logic clock, output realtime period, output realtime edge_time);
    @(posedge clock);
    edge_time = $realtime;
    @(posedge clock);
    period = $realtime - edge_time;
    edge_time = $realtime;
  endtask

  task automatic core_pulse(ref logic signal);
    @(negedge clk_core);
    signal = 1;
    @(negedge clk_core);
    signal = 0;
  endtask

  // Record MDIO bits at each MDC rising edge
  logic      mdio_bits[$];
  realtime   mdc_last = 0, mdc_period = 0;
  always @(posedge mdc) begin
    mdio_bits.push_back(mdio_line);
    if (mdc_last != 0) mdc_period = $realtime - mdc_last;
    mdc_last = $realtime;
  end

  // PHY answers a read after the turnaround, changing after MDC rises
  task automatic phy_answer(input logic [15:0] value);
    wait (mdio_bits.size() == 46);
    @(posedge mdc);
    #10ns phy_drive = 1;
    phy_value = 0;
    for (int i = 15; i >= 0; i--) begin
      @(posedge mdc);
      #100ns phy_value = value[i];
    end
    @(posedge mdc);
    #10ns phy_drive = 0;
  endtask

  // Record flash bits at each flash clock rising edge
  logic flash_bits[$];
  int   cs_low_cycles = 0;
  always @(posedge dut.flash_clock) flash_bits.push_back(flash_mosi);
  always @(posedge clk_core) if (!flash_cs_n) cs_low_cycles++;

  task automatic flash_byte(input logic [7:0] value);
    @(negedge clk_core);
    flash_data = {24'd0, value};
    flash_data_write_pulse = 1;
    @(negedge clk_core);
    flash_data_write_pulse = 0;
    repeat (3) @(negedge clk_core);
    while (flash_data_status[8]) @(negedge clk_core);
  endtask

  task automatic flash_select(input bit value);
    @(negedge clk_core);
    flash_control = {31'd0, value};
    flash_control_write_pulse = 1;
    @(negedge clk_core);
    flash_control_write_pulse = 0;
  endtask

  function automatic logic [31:0] bits_value(input int first, input int count);
    logic [31:0] value = 0;
    for (int i = 0; i < count; i++) value = {value[30:0], flash_bits[first + i]};
    return value;
  endfunction

  initial begin
    realtime period, gtx_edge, gtx90_edge;
    logic [63:0] expected_frame;
    fault = $test$plusargs("fault");

    // PLL outputs
    $display("clocks: PLL outputs and resets");
    wait (pll_a_locked && pll_b_locked);
    measure(clk_gtx, period, gtx_edge);
    check(period > 7.99ns && period < 8.01ns, $sformatf("clk_gtx period %0t", period));
    measure(clk_core, period, gtx90_edge);
    check(period > 13.32ns && period < 13.35ns, $sformatf("clk_core period %0t", period));
    measure(clk_tx_fast, period, gtx90_edge);
    check(period > 3.99ns && period < 4.01ns, $sformatf("clk_tx_fast period %0t", period));
    measure(clk_sram, period, gtx90_edge);
    check(period > 9.99ns && period < 10.01ns, $sformatf("clk_sram period %0t", period));
    @(posedge clk_gtx);
    gtx_edge = $realtime;
    @(posedge clk_gtx90);
    check($realtime - gtx_edge > 1.99ns && $realtime - gtx_edge < 2.01ns, "clk_gtx90 lags clk_gtx by 2 ns");
    wait (!rst_core && !rst_gtx && !rst_sram);
    check(1, "domain resets released");
    check(early_releases == 0, $sformatf("%0d reference cycles with a domain released during power-on or without lock", early_releases));


    // Clock monitors reach running and release the ports and the link
    $display("monitor: start, stop and restart of RXC 1");
    repeat (1000) @(posedge clk_core);
    check(rx_clock_running == '1 && port_flush == '0 && rst_rx == '0, "every port running and released");
    check(link_clock_running && !rst_link_request, "link clock running and link released");
    rx_run[1] = 0;
    repeat (60) @(posedge clk_core);
    check(port_flush == 4'b0010 && rst_rx[1] && !rx_clock_running[1], "stopped port 1 flushed and held");
    check(port_flush[0] == 0 && port_flush[2] == 0 && port_flush[3] == 0, "other ports keep running");
    port_idle[1] = 0;
    rx_run[1] = 1;
    repeat (600) @(posedge clk_core);
    check(rx_clock_running[1] && !rst_rx[1], "port 1 clock running again");
    check(port_flush[1] == !fault, "port 1 flushed until idle");
    port_idle[1] = 1;
    repeat (3) @(posedge clk_core);
    check(port_flush == '0, "port 1 released when idle");
    link_run = 0;
    repeat (60) @(posedge clk_core);
    check(rst_link_request, "link held while its clock is stopped");
    link_run = 1;
    repeat (400) @(posedge clk_core);
    check(!rst_link_request, "link released after its clock runs steadily");

    // MDIO write
    $display("mdio: clause 22 write and read");
    mdio_bits = {};
    mdio_command = {1'b1, 1'b0, 4'd0, 5'd5, 5'h1F, 16'hA5C3};
    core_pulse(mdio_start_pulse);
    repeat (3) @(posedge clk_core);
    check(mdio_busy, "MDIO busy during a transfer");
    wait (!mdio_busy);
    check(mdio_bits.size() == 64, $sformatf("MDIO write is 64 bits, saw %0d", mdio_bits.size()));
    expected_frame = {2'b01, 2'b01, 5'd5, 5'h1F, 2'b10, fault ? 16'hA5C2 : 16'hA5C3, 32'h0};
    for (int i = 0; i < 32 && i < mdio_bits.size(); i++)
      check(mdio_bits[i] == 1'b1, $sformatf("preamble bit %0d", i));
    for (int i = 0; i < 32 && 32 + i < mdio_bits.size(); i++)
      check(mdio_bits[32 + i] == expected_frame[63 - i], $sformatf("write frame bit %0d", i));
    check(mdc_period >= 400ns, $sformatf("MDC period %0t", mdc_period));

    // MDIO read
    mdio_bits = {};
    mdio_command = {1'b1, 1'b1, 4'd0, 5'd3, 5'h02, 16'h0000};
    core_pulse(mdio_start_pulse);
    phy_answer(16'h1234);
    wait (!mdio_busy);
    expected_frame = {2'b01, 2'b10, 5'd3, 5'h02, 50'h0};
    for (int i = 0; i < 14 && 32 + i < mdio_bits.size(); i++)
      check(mdio_bits[32 + i] == expected_frame[63 - i], $sformatf("read header bit %0d", i));
    check(mdio_read_data == 16'h1234, $sformatf("MDIO read data %h", mdio_read_data));

    // Flash guard
    $display("flash: fallback region refused, primary region passed");
    flash_bits = {};
    cs_low_cycles = 0;
    flash_select(1);
    flash_byte(8'hD8);
    flash_byte(8'h3F);
    flash_byte(8'hF0);
    flash_byte(8'h00);
    flash_select(0);
    check(cs_low_cycles == 0 && flash_bits.size() == 0, "erase below 0x400000 never reaches the flash");
    check(flash_control_status[2], "refused flag set");
    flash_select(1);
    flash_byte(8'hD8);
    flash_byte(8'h40);
    flash_byte(8'h00);
    flash_byte(8'h00);
    flash_select(0);
    check(flash_bits.size() == 32 && bits_value(0, 32) == 32'hD8400000,
          $sformatf("erase at 0x400000 sent (%0d bits)", flash_bits.size()));
    check(flash_cs_n, "chip select released");
    flash_bits = {};
    flash_select(1);
    flash_byte(8'hC7);
    flash_select(0);
    check(flash_bits.size() == 0, "chip erase refused");

    // Reboot pulse
    $display("reboot: PROGRAMN pulse");
    core_pulse(reboot_pulse);
    @(posedge clk_core);
    check(!reboot_n, "reboot_n driven low");
    repeat (130) @(posedge clk_core);
    check(reboot_n, "reboot_n released");

    // Drop the lock of each PLL and expect its domains held
    // The forced lock nets keep their value after a release, so this runs last.
    $display("clocks: PLL lock loss");
    force dut.lock_a = 1'b0;
    repeat (8) @(posedge ref_clk_25);
    check(rst_gtx && rst_sram && !rst_core, "PLL A lock loss holds gtx and sram only");
    force dut.lock_b = 1'b0;
    repeat (8) @(posedge ref_clk_25);
    check(rst_core, "PLL B lock loss holds core");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end
endmodule
