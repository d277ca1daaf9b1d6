// Register map and counters
module queue_register_file
  import tso_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        registers_ready,

  // access from the decoder
  input  logic        register_write_valid,
  input  logic [23:0] register_write_address,
  input  logic [31:0] register_write_data,
  input  logic        register_read_request,
  input  logic [23:0] register_read_address,
  output logic        register_read_done,
  output logic [31:0] register_read_data,

  // counter events
  input  logic        accepted_pulse [PORTS],
  input  logic        dropped_pulse [PORTS],
  input  logic        done_pulse [PORTS],
  input  logic        aborted_pulse [PORTS],
  input  logic        frame_sent_pulse [PORTS],
  input  logic [13:0] frame_bytes [PORTS],
  input  logic        rx_frame_pulse [PORTS],
  input  logic        rx_drop_pulse [PORTS],
  input  logic        rx_fcs_error_pulse [PORTS],
  input  logic        rx_oversize_pulse [PORTS],
  input  logic        pause_received_pulse [PORTS],
  input  logic        pause_sent_pulse [PORTS],

  // status
  input  logic        link_up,
  input  logic        link_epoch,
  input  logic        pll_a_locked,
  input  logic        pll_b_locked,
  input  logic        phy_clock_running [PORTS],
  input  logic [31:0] training_count,
  input  logic [31:0] fault_count,
  input  logic [4:0]  queued [PORTS],
  input  logic        port_flush [PORTS],
  input  logic        last_id_valid [PORTS],
  input  logic [15:0] last_id [PORTS],
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,
  input  logic [31:0] flash_control_status,
  input  logic [31:0] flash_data_status,

  // register outputs
  output logic [31:0] port_control [PORTS],
  output logic [47:0] mac_address [PORTS],
  output logic [3:0]  phy_reset,
  output logic        mdio_start_pulse,
  output logic        mdio_read,
  output logic [4:0]  mdio_phy_address,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  output logic [31:0] flash_control,
  output logic [31:0] flash_data,
  output logic        flash_control_write_pulse,
  output logic        flash_data_write_pulse,
  output logic        reboot_pulse
);

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DECODE,
    READ_COUNTER,
    READ_SUM
  } read_state_t;

  // Keep the counters in block RAM at {port, offset[5:2]}. Increments wait in small pending counts until the
  // sweep adds them, and a read adds the pending count of its counter.
  localparam logic [15:0] COUNTER_SLOTS = 16'b0011_1110_1111_1100;
  localparam logic [3:0]  BYTES_SLOT    = PR_BYTES_SENT[5:2];

  // The sweep never reads the word it is writing, and a register read waits for the sweep to drain.
  (* ram_style = "block", no_rw_check *) logic [31:0] counters [64];
  logic        counter_write;
  logic [5:0]  counter_write_address;
  logic [31:0] counter_write_data;
  logic        counter_read;
  logic [5:0]  counter_read_address;
  logic [31:0] counter_value;

  // Size the pending counts for a 64-cycle sweep plus read stalls: 127 events, or eight frames of bytes.
  logic        events [64];
  logic [6:0]  pending_events [64];
  logic [16:0] pending_bytes [PORTS];
  logic [5:0]  amount_index;
  logic [16:0] amount;

  logic        clearing;
  logic [5:0]  clear_index;
  logic [5:0]  sweep_index;
  logic        sweep_enable;
  logic        sweep_read_valid;
  logic [5:0]  sweep_read_index;
  logic [16:0] sweep_read_amount;
  logic        sweep_write_valid;
  logic [5:0]  sweep_write_index;
  logic [16:0] sweep_write_amount;
  logic [31:0] sweep_base;
  logic        sweep_busy;

  read_state_t read_state;
  logic [23:0] read_address;
  logic [5:0]  read_counter_index;
  logic        read_is_counter;
  logic [31:0] read_direct;
  logic [16:0] read_amount;
  logic [31:0] read_base;

  logic [31:0] scratch;
  logic [31:0] oversize_count [PORTS];
  logic [1:0]  control [PORTS];
  logic [31:0] mac_low [PORTS];
  logic [15:0] mac_high [PORTS];
  logic        write_global;
  logic        write_port;
  logic [1:0]  write_port_index;
  logic        flash_busy;

  // Map events to counter slots
  always_comb begin
    for (int i = 0; i < 64; i++) events[i] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      events[{2'(p), PR_SENDS_ACCEPTED[5:2]}] = accepted_pulse[p];
      events[{2'(p), PR_SENDS_DONE[5:2]}]     = done_pulse[p];
      events[{2'(p), PR_SENDS_ABORTED[5:2]}]  = aborted_pulse[p];
      events[{2'(p), PR_POSTS_DROPPED[5:2]}]  = dropped_pulse[p];
      events[{2'(p), PR_FRAMES_SENT[5:2]}]    = frame_sent_pulse[p];
      events[{2'(p), PR_RX_FRAMES[5:2]}]      = rx_frame_pulse[p];
      events[{2'(p), PR_RX_DROPPED[5:2]}]     = rx_drop_pulse[p];
      events[{2'(p), PR_RX_FCS_ERRORS[5:2]}]  = rx_fcs_error_pulse[p];
      events[{2'(p), PR_PAUSE_RECEIVED[5:2]}] = pause_received_pulse[p];
      events[{2'(p), PR_PAUSE_SENT[5:2]}]     = pause_sent_pulse[p];
    end
  end

  // Counter RAM
  always_ff @(posedge clk_core) begin
    if (counter_write) counters[counter_write_address] <= counter_write_data;
    if (counter_read) counter_value <= counters[counter_read_address];
  end

  assign sweep_enable = !clearing && read_state == READ_IDLE && !register_read_request;

  always_comb begin
    sweep_busy            = sweep_read_valid || sweep_write_valid;
    counter_write         = clearing || sweep_write_valid;
    counter_write_address = clearing ? clear_index : sweep_write_index;
    counter_write_data    = clearing ? 32'd0 : sweep_base + {15'd0, sweep_write_amount};
    counter_read          = sweep_enable || (read_state == READ_DECODE && read_is_counter && !sweep_busy);
    counter_read_address  = sweep_enable ? sweep_index : read_counter_index;
  end

  // Select one pending amount for the sweep or for a register read, by registered state only
  assign amount_index = read_state == READ_IDLE ? sweep_index : read_counter_index;
  assign amount       = amount_index[3:0] == BYTES_SLOT ? pending_bytes[amount_index[5:4]]
                                                        : {10'd0, pending_events[amount_index]};

  // Sweep the counters and collect events
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      clearing           <= 1'b1;
      clear_index        <= '0;
      sweep_index        <= '0;
      sweep_read_valid   <= 1'b0;
      sweep_read_index   <= '0;
      sweep_read_amount  <= '0;
      sweep_write_valid  <= 1'b0;
      sweep_write_index  <= '0;
      sweep_write_amount <= '0;
      sweep_base         <= '0;
      for (int p = 0; p < PORTS; p++) pending_bytes[p] <= '0;
      for (int i = 0; i < 64; i++) pending_events[i] <= '0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 6'd1;
        if (clear_index == 6'd63) clearing <= 1'b0;
      end

      // Read, register the old value, then write the sum, so no adder follows the RAM output directly
      sweep_read_valid <= sweep_enable;
      if (sweep_enable) begin
        sweep_index       <= sweep_index + 6'd1;
        sweep_read_index  <= sweep_index;
        sweep_read_amount <= amount;
      end
      sweep_write_valid  <= sweep_read_valid;
      sweep_write_index  <= sweep_read_index;
      sweep_write_amount <= sweep_read_amount;
      sweep_base         <= counter_value;

      for (int i = 0; i < 64; i++) begin
        if (COUNTER_SLOTS[i % 16] && 4'(i) != BYTES_SLOT) begin
          if (sweep_enable && sweep_index == 6'(i)) pending_events[i] <= {6'd0, events[i]};
          else pending_events[i] <= pending_events[i] + {6'd0, events[i]};
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (sweep_enable && sweep_index == {2'(p), BYTES_SLOT}) pending_bytes[p] <= frame_sent_pulse[p] ? {3'd0, frame_bytes[p]} : 17'd0;
        else if (frame_sent_pulse[p]) pending_bytes[p] <= pending_bytes[p] + {3'd0, frame_bytes[p]};
      end
    end
  end

  assign registers_ready = !clearing;

  // Count oversize frames in flops, because the counter RAM has no free slot
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int p = 0; p < PORTS; p++) oversize_count[p] <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) if (rx_oversize_pulse[p]) oversize_count[p] <= oversize_count[p] + 1'b1;
    end
  end

  // Decode register writes
  assign write_global     = register_write_valid && register_write_address[23:8] == 16'h0000;
  assign write_port       = register_write_valid && register_write_address[23:10] == PORT_REG_BASE[23:10];
  assign write_port_index = register_write_address[9:8];
  assign flash_busy       = flash_control_status[1] || flash_data_status[8];

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      scratch                   <= '0;
      phy_reset                 <= '0;
      mdio_start_pulse          <= 1'b0;
      mdio_read                 <= 1'b0;
      mdio_phy_address          <= '0;
      mdio_register             <= '0;
      mdio_write_data           <= '0;
      flash_control             <= '0;
      flash_data                <= '0;
      flash_control_write_pulse <= 1'b0;
      flash_data_write_pulse    <= 1'b0;
      reboot_pulse              <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        control[p]  <= 2'b11;
        mac_low[p]  <= '0;
        mac_high[p] <= '0;
      end
    end else begin
      mdio_start_pulse          <= 1'b0;
      flash_control_write_pulse <= 1'b0;
      flash_data_write_pulse    <= 1'b0;
      reboot_pulse              <= 1'b0;

      // Ignore MDIO and flash writes while that unit is busy
      if (write_global) begin
        case (register_write_address[7:0])
          REG_SCRATCH[7:0]: scratch <= register_write_data;
          REG_MDIO_COMMAND[7:0]: if (!mdio_busy) begin
            mdio_start_pulse <= register_write_data[31];
            mdio_read        <= register_write_data[30];
            mdio_phy_address <= register_write_data[25:21];
            mdio_register    <= register_write_data[20:16];
            mdio_write_data  <= register_write_data[15:0];
          end
          REG_PHY_RESET[7:0]: phy_reset <= register_write_data[3:0];
          REG_FLASH_CONTROL[7:0]: if (!flash_busy) begin
            flash_control             <= register_write_data;
            flash_control_write_pulse <= 1'b1;
          end
          REG_FLASH_DATA[7:0]: if (!flash_busy) begin
            flash_data             <= register_write_data;
            flash_data_write_pulse <= 1'b1;
          end
          REG_REBOOT[7:0]: reboot_pulse <= register_write_data == REBOOT_KEY;
          default: ;
        endcase
      end

      if (write_port) begin
        case (register_write_address[7:0])
          PR_CONTROL:  control[write_port_index]  <= register_write_data[1:0];
          PR_MAC_LOW:  mac_low[write_port_index]  <= register_write_data;
          PR_MAC_HIGH: mac_high[write_port_index] <= register_write_data[15:0];
          default: ;
        endcase
      end
    end
  end

  // Register byte lanes hold address bytes 0 to 5 in order, and the MAC sends bits 47:40 first.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_control[p] = {30'd0, control[p]};
      mac_address[p]  = {mac_high[p][7:0], mac_high[p][15:8], mac_low[p][7:0], mac_low[p][15:8], mac_low[p][23:16], mac_low[p][31:24]};
    end
  end

  // Decode register reads
  always_comb begin
    logic [1:0] port;
    port               = read_address[9:8];
    read_counter_index = {port, read_address[5:2]};
    read_is_counter    = read_address[23:10] == PORT_REG_BASE[23:10] && read_address[7:6] == 2'b00 && COUNTER_SLOTS[read_address[5:2]];
    read_direct        = UNMAPPED_VALUE;
    if (read_address[23:8] == 16'h0000) begin
      case (read_address[7:0])
        REG_ID[7:0]:             read_direct = ID_VALUE;
        REG_VERSION[7:0]:        read_direct = VERSION_VALUE;
        REG_SCRATCH[7:0]:        read_direct = scratch;
        REG_STATUS[7:0]:         read_direct = {24'd0, phy_clock_running[3], phy_clock_running[2], phy_clock_running[1],
                                                phy_clock_running[0], 1'b0, pll_b_locked, pll_a_locked, link_up};
        REG_LINK_TRAININGS[7:0]: read_direct = training_count;
        REG_LINK_FAULTS[7:0]:    read_direct = fault_count;
        REG_EPOCH[7:0]:          read_direct = {31'd0, link_epoch};
        REG_MDIO_COMMAND[7:0]:   read_direct = {mdio_busy, mdio_read, 4'd0, mdio_phy_address, mdio_register, mdio_write_data};
        REG_MDIO_DATA[7:0]:      read_direct = {16'd0, mdio_read_data};
        REG_PHY_RESET[7:0]:      read_direct = {28'd0, phy_reset};
        REG_FLASH_CONTROL[7:0]:  read_direct = flash_control_status;
        REG_FLASH_DATA[7:0]:     read_direct = flash_data_status;
        REG_REBOOT[7:0]:         read_direct = 32'd0;
        default: ;
      endcase
    end else if (read_address[23:10] == PORT_REG_BASE[23:10]) begin
      case (read_address[7:0])
        PR_CONTROL:      read_direct = port_control[port];
        PR_STATUS:       read_direct = {15'd0, port_flush[port], 3'd0, queued[port], 7'd0, phy_clock_running[port]};
        PR_LAST_SEND_ID: read_direct = {15'd0, last_id_valid[port], last_id[port]};
        PR_MAC_LOW:      read_direct = mac_low[port];
        PR_MAC_HIGH:     read_direct = {16'd0, mac_high[port]};
        PR_RX_OVERSIZE:  read_direct = oversize_count[port];
        default: ;
      endcase
    end
  end

  // Answer one read at a time
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      read_state         <= READ_IDLE;
      read_address       <= '0;
      read_amount        <= '0;
      read_base          <= '0;
      register_read_done <= 1'b0;
      register_read_data <= '0;
    end else begin
      register_read_done <= 1'b0;
      case (read_state)
        READ_IDLE: begin
          if (register_read_request) begin
            read_address <= register_read_address;
            read_state   <= READ_DECODE;
          end
        end
        READ_DECODE: begin
          if (!read_is_counter) begin
            register_read_done <= 1'b1;
            register_read_data <= read_direct;
            read_state         <= READ_IDLE;
          end else if (!sweep_busy) begin
            read_amount <= amount;
            read_state  <= READ_COUNTER;
          end
        end
        READ_COUNTER: begin
          read_base  <= counter_value;
          read_state <= READ_SUM;
        end
        READ_SUM: begin
          register_read_done <= 1'b1;
          register_read_data <= read_base + {15'd0, read_amount};
          read_state         <= READ_IDLE;
        end
        default: read_state <= READ_IDLE;
      endcase
    end
  end

endmodule
