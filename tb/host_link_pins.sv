// Host link pins
`timescale 1ns / 1ps

module host_link_pins #(
  parameter real SAMPLE_DELAY = 1.0
) (
  input  logic       enable,
  output logic       link_clock_out,
  output logic [9:0] link_data_out,
  input  logic       link_clock_in,
  input  logic [9:0] link_data_in
);
  import tb_dpi_pkg::*;

  localparam int EDGES = 64;

  real             edge_time [EDGES];
  logic [9:0]      edge_bits [EDGES];
  longint unsigned edges_made = 0;
  real             next_edge = 100.0;

  // Fetch one cycle word and lay out its four bit times on the drifting host clock.
  task automatic make_cycle();
    longint unsigned word;
    word = host_transmit_cycle($realtime);
    for (int j = 0; j < 4; j++) begin
      logic [9:0] bits;
      for (int i = 0; i < 10; i++) bits[i] = word[4 * i + j];
      edge_time[(edges_made + j) % EDGES] = next_edge;
      edge_bits[(edges_made + j) % EDGES] = bits;
      next_edge = next_edge + host_half_period(next_edge);
    end
    edges_made = edges_made + 4;
  endtask

  // forwarded clock, edge-aligned with the data
  initial begin
    link_clock_out = 1'b0;
    wait (enable);
    next_edge = $realtime + 100.0;
    make_cycle();
    make_cycle();
    for (longint unsigned k = 0; ; k++) begin
      // Hold the clock while the bench stops it, then move the edges already laid out past the stop.
      if (host_clock_running() == 0) begin
        real shift;
        while (host_clock_running() == 0) #(20.0);
        shift = $realtime + 2.0 - edge_time[k % EDGES];
        for (longint unsigned j = k; j < edges_made; j++) edge_time[j % EDGES] += shift;
        next_edge = next_edge + shift;
      end
      #(edge_time[k % EDGES] - $realtime);
      link_clock_out = ~link_clock_out;
      if (k % 4 == 3) make_cycle();
    end
  end

  // skewed and jittered lanes
  for (genvar i = 0; i < 10; i++) begin : lane
    initial begin
      real delay, jitter, target;
      link_data_out[i] = 1'b0;
      delay = host_lane_delay(i);
      jitter = host_jitter();
      wait (edges_made > 0);
      for (longint unsigned k = 0; ; k++) begin
        wait (edges_made > k);

        // wake only where the lane changes
        if (edge_bits[k % EDGES][i] == link_data_out[i]) continue;
        target = edge_time[k % EDGES] + delay + jitter * (real'($urandom % 2001) - 1000.0) / 1000.0;
        if (target > $realtime) #(target - $realtime);
        link_data_out[i] = edge_bits[k % EDGES][i];
      end
    end
  end

  // The card's transmitter is edge-aligned, so sampling a fixed quarter period late is centred.
  initial begin
    longint unsigned raw;
    int count;
    raw = 0;
    count = 0;
    wait (enable);
    forever begin
      @(link_clock_in);
      #(SAMPLE_DELAY);
      raw = raw | (longint'(link_data_in) << (10 * count));
      count++;
      if (count == 4) begin
        host_receive_group($realtime, raw);
        raw = 0;
        count = 0;
      end
    end
  end

endmodule
