// Send status keep and resend
module queue_status_keeper
  import tso_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         link_up,
  input  logic         link_down_pulse,
  input  logic         host_status_valid [PORTS],
  input  logic [15:0]  host_status_id [PORTS],

  // status sources
  input  logic         result_valid [PORTS],
  output logic         result_ready [PORTS],
  input  send_result_t result [PORTS],
  output logic         result_taken_pulse [PORTS],
  input  logic         abort_valid [PORTS],
  output logic         abort_ready [PORTS],
  input  logic [15:0]  abort_send_id [PORTS],
  output logic         done_pulse [PORTS],
  output logic         aborted_pulse [PORTS],

  // statuses for the host
  output logic [4:0]   status_count,
  input  logic         status_pop,
  output logic [63:0]  status_word
);

  localparam int ENTRY_BITS = 34;

  logic                  pending_valid [PORTS];
  logic [ENTRY_BITS-1:0] pending_entry [PORTS];
  logic [4:0]            write_pointer [PORTS];
  logic [4:0]            sent_pointer  [PORTS];
  logic [4:0]            kept          [PORTS];
  logic [4:0]            unsent        [PORTS];
  logic [4:0]            oldest        [PORTS];

  // Reads stay behind the write pointer and writes stop while scanning, so no collision logic is built.
  (* ram_style = "block", no_rw_check *) logic [ENTRY_BITS-1:0] ring [64];
  logic                  ring_read_enable;
  logic [5:0]            ring_read_address;
  logic [ENTRY_BITS-1:0] ring_read;

  logic [1:0]            turn;
  logic [PORTS-1:0]      write_requests;
  logic [2:0]            write_choice;
  logic                  ring_write;
  logic [5:0]            ring_write_address;
  logic [ENTRY_BITS-1:0] ring_write_entry;
  logic [PORTS-1:0]      move_requests;
  logic [2:0]            move_choice;
  logic                  move_enable;
  logic                  move_read;
  logic [5:0]            move_address;
  logic                  move_stage_valid;
  logic [1:0]            move_stage_port;
  logic [4:0]            fifo_count;
  logic [35:0]           fifo_head;

  logic                  link_up_previous;
  logic                  scanning;
  logic [6:0]            scan_step;
  logic                  scan_read;
  logic [5:0]            scan_address;
  logic                  scan_read_valid;
  logic [1:0]            scan_read_port;
  logic [4:0]            scan_read_next;
  logic                  scan_stage_valid;
  logic [1:0]            scan_stage_port;
  logic [4:0]            scan_stage_next;
  logic                  scan_compare_valid;
  logic [1:0]            scan_compare_port;
  logic [4:0]            scan_compare_next;
  logic [15:0]           scan_compare_id;
  logic                  found      [PORTS];
  logic [4:0]            match_next [PORTS];

  // Take results first, then queue aborts
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      result_ready[p]       = !pending_valid[p];
      abort_ready[p]        = !pending_valid[p] && !result_valid[p];
      result_taken_pulse[p] = result_valid[p] && result_ready[p];
      oldest[p]             = write_pointer[p] - kept[p];
      write_requests[p]     = pending_valid[p] && !unsent[p][4] && !scanning;
      move_requests[p]      = unsent[p] != 5'd0;
    end
  end

  // Serve the ports in turn, one cycle each. Keep room in the outgoing FIFO for the two moves in flight, and
  // hold the mover in the cycle link_up rises, before the scan has started.
  assign write_choice = {write_requests[turn], turn};
  assign move_choice  = {move_requests[turn], turn};
  assign move_enable  = link_up && link_up_previous && !link_down_pulse && !scanning && move_choice[2] && fifo_count < 5'd13;

  // Ring memory, written and read from registered addresses
  always_ff @(posedge clk_core) begin
    if (ring_write) ring[ring_write_address] <= ring_write_entry;
  end

  assign ring_read_enable  = scanning ? scan_read : move_read;
  assign ring_read_address = scanning ? scan_address : move_address;

  always_ff @(posedge clk_core) begin
    if (ring_read_enable) ring_read <= ring[ring_read_address];
  end

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      for (int p = 0; p < PORTS; p++) begin
        pending_valid[p] <= 1'b0;
        pending_entry[p] <= '0;
        write_pointer[p] <= '0;
        sent_pointer[p]  <= '0;
        kept[p]          <= '0;
        unsent[p]        <= '0;
        done_pulse[p]    <= 1'b0;
        aborted_pulse[p] <= 1'b0;
        found[p]         <= 1'b0;
        match_next[p]    <= '0;
      end
      turn               <= '0;
      ring_write         <= 1'b0;
      ring_write_address <= '0;
      ring_write_entry   <= '0;
      move_read          <= 1'b0;
      move_address       <= '0;
      move_stage_valid   <= 1'b0;
      move_stage_port    <= '0;
      link_up_previous   <= 1'b0;
      scanning           <= 1'b0;
      scan_step          <= '0;
      scan_read          <= 1'b0;
      scan_address       <= '0;
      scan_read_valid    <= 1'b0;
      scan_read_port     <= '0;
      scan_read_next     <= '0;
      scan_stage_valid   <= 1'b0;
      scan_stage_port    <= '0;
      scan_stage_next    <= '0;
      scan_compare_valid <= 1'b0;
      scan_compare_port  <= '0;
      scan_compare_next  <= '0;
      scan_compare_id    <= '0;
    end else begin
      link_up_previous <= link_up;
      turn             <= turn + 2'd1;

      // Load each port's pending status
      for (int p = 0; p < PORTS; p++) begin
        done_pulse[p]    <= 1'b0;
        aborted_pulse[p] <= 1'b0;
        if (result_taken_pulse[p]) begin
          pending_valid[p] <= 1'b1;
          pending_entry[p] <= {result[p].result, result[p].send_id, result[p].segments};
          done_pulse[p]    <= result[p].result == STATUS_DONE;
          aborted_pulse[p] <= result[p].result != STATUS_DONE;
        end else if (abort_valid[p] && abort_ready[p]) begin
          pending_valid[p] <= 1'b1;
          pending_entry[p] <= {STATUS_ABORTED, abort_send_id[p], 16'd0};
          aborted_pulse[p] <= 1'b1;
        end
      end

      // Retire one pending status into the ring
      ring_write <= write_choice[2];
      if (write_choice[2]) begin
        ring_write_address <= {write_choice[1:0], write_pointer[write_choice[1:0]][3:0]};
        ring_write_entry   <= pending_entry[write_choice[1:0]];
      end
      for (int p = 0; p < PORTS; p++) begin
        if (write_choice[2] && write_choice[1:0] == 2'(p)) begin
          pending_valid[p] <= 1'b0;
          write_pointer[p] <= write_pointer[p] + 1'b1;
          if (kept[p] != 5'd16) kept[p] <= kept[p] + 1'b1;
        end
      end

      // Move one status towards the host: pick, read, then push
      move_read <= move_enable;
      if (move_enable) begin
        move_address <= {move_choice[1:0], sent_pointer[move_choice[1:0]][3:0]};
      end
      for (int p = 0; p < PORTS; p++) begin
        if (move_enable && move_choice[1:0] == 2'(p)) sent_pointer[p] <= sent_pointer[p] + 1'b1;
      end
      move_stage_valid <= move_read;
      move_stage_port  <= move_address[5:4];
      if (link_down_pulse) begin
        move_read        <= 1'b0;
        move_stage_valid <= 1'b0;
      end

      // Count the statuses written but not yet moved
      for (int p = 0; p < PORTS; p++) begin
        case ({write_choice[2] && write_choice[1:0] == 2'(p), move_enable && move_choice[1:0] == 2'(p)})
          2'b10:   unsent[p] <= unsent[p] + 5'd1;
          2'b01:   unsent[p] <= unsent[p] - 5'd1;
          default: unsent[p] <= unsent[p];
        endcase
      end

      // Scan the sent statuses for the host's last one after each training: address, read, register, compare
      if (link_up && !link_up_previous) begin
        scanning           <= 1'b1;
        scan_step          <= '0;
        scan_read          <= 1'b0;
        scan_read_valid    <= 1'b0;
        scan_stage_valid   <= 1'b0;
        scan_compare_valid <= 1'b0;
        for (int p = 0; p < PORTS; p++) found[p] <= 1'b0;
      end else if (scanning) begin
        scan_step       <= scan_step + 1'b1;
        scan_read       <= scan_step[6] == 1'b0;
        scan_address    <= {scan_step[5:4], oldest[scan_step[5:4]][3:0] + scan_step[3:0]};
        scan_read_valid <= scan_step[6] == 1'b0
                           && {1'b0, scan_step[3:0]} < sent_pointer[scan_step[5:4]] - oldest[scan_step[5:4]];
        scan_read_port  <= scan_step[5:4];
        scan_read_next  <= oldest[scan_step[5:4]] + {1'b0, scan_step[3:0]} + 5'd1;

        scan_stage_valid <= scan_read_valid;
        scan_stage_port  <= scan_read_port;
        scan_stage_next  <= scan_read_next;

        scan_compare_valid <= scan_stage_valid;
        scan_compare_port  <= scan_stage_port;
        scan_compare_next  <= scan_stage_next;
        scan_compare_id    <= ring_read[31:16];
        if (scan_compare_valid && scan_compare_id == host_status_id[scan_compare_port]) begin
          found[scan_compare_port]      <= 1'b1;
          match_next[scan_compare_port] <= scan_compare_next;
        end

        if (scan_step == 7'd67) begin
          scanning <= 1'b0;
          for (int p = 0; p < PORTS; p++) begin
            sent_pointer[p] <= (host_status_valid[p] && found[p]) ? match_next[p] : oldest[p];
            unsent[p]       <= write_pointer[p] - ((host_status_valid[p] && found[p]) ? match_next[p] : oldest[p]);
          end
        end
      end
      if (link_down_pulse) scanning <= 1'b0;
    end
  end

  // Outgoing statuses
  queue_fifo #(
    .WIDTH (36),
    .DEPTH (16)
  ) outgoing (
    .clk_core  (clk_core),
    .rst_core  (rst_core),
    .flush     (link_down_pulse),
    .push      (move_stage_valid),
    .push_data ({move_stage_port, ring_read}),
    .pop       (status_pop),
    .head_data (fifo_head),
    .count     (fifo_count)
  );

  assign status_count = fifo_count;
  assign status_word  = {fifo_head, 28'd0};

endmodule
