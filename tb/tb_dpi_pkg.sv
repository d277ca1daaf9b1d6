// Testbench DPI imports
package tb_dpi_pkg;

  // host link
  import "DPI-C" context function longint host_transmit_cycle(input real now);
  import "DPI-C" context function void host_receive_group(input real now, input longint raw);
  import "DPI-C" function real host_half_period(input real now);
  import "DPI-C" function real host_lane_delay(input int lane);
  import "DPI-C" function real host_jitter();
  import "DPI-C" function int host_clock_running();

  // PHYs
  import "DPI-C" function real phy_half_period(input int port, input real now);
  import "DPI-C" function void phy_frame_begin(input int port, input real now, input int idle_cycles);
  import "DPI-C" function void phy_frame_wire(input int port, input longint byte_time, input int queued);
  import "DPI-C" function void phy_frame_byte(input int port, input int data, input int error);
  import "DPI-C" function void phy_frame_end(input int port, input real now);
  import "DPI-C" function int phy_receive_symbol(input int port);
  import "DPI-C" function int phy_clock_running(input int port);
  import "DPI-C" function void phy_reset_pins(input int levels);
  import "DPI-C" function int driver_symbol(input int port);

  // SRAM writes and domain resets
  import "DPI-C" function void sram_write_seen(input int address, input real now);
  import "DPI-C" function void sram_control_read_seen(input int address, input real now);
  import "DPI-C" function int tb_reset_hold(input real now);
  import "DPI-C" function void transmit_copy(input int port, input int state, input real now);
  import "DPI-C" function int tb_plant_copy_kept();

  // flash and reboot
  import "DPI-C" function int flash_initial_byte(input int address);
  import "DPI-C" function void flash_operation(input int kind, input int address, input int length, input real now);
  import "DPI-C" function void reboot_pulse_seen(input real start, input real width);

  // checks and run control
  import "DPI-C" function void tb_pass(input string kind);
  import "DPI-C" function void tb_fail(input string kind, input string message, input real now);
  import "DPI-C" function void tb_note(input string message, input real now);
  import "DPI-C" function void tb_part_done();
  import "DPI-C" function void tb_package_version(input int version);
  import "DPI-C" function int tb_poll(input real now);
  import "DPI-C" function void tb_timeout(input real now);

endpackage
