// SRAM controller testbench
`timescale 1ns / 1ps

module sram_controller_tb #(
  parameter int SRAM_CAPTURE_STEPS = 2
);
  import tso_pkg::*;

  logic clk_core = 1'b0;
  logic clk_sram = 1'b0;
  logic clk_sram_capture = 1'b0;
  logic rst_core = 1'b1;
  logic rst_sram = 1'b1;

  always #6.667 clk_core = ~clk_core;
  always #5 clk_sram = ~clk_sram;
  // Delay the SRAM clock by PLL A's steps of one VCO period (2 ns)
  initial begin
    #(2.0 * SRAM_CAPTURE_STEPS);
    forever #5 clk_sram_capture = ~clk_sram_capture;
  end

  logic          request_valid [5];
  logic          request_ready [5];
  sram_request_t request [5];
  logic          response_valid [5];
  logic [31:0]   response_data;
  logic          response_error;
  logic          write_ack_pulse;
  logic          sram_reset_pulse;
  wire           sram_clk;
  wire  [18:0]   sram_a;
  wire  [35:0]   sram_dq;
  wire           sram_ce_n;
  wire           sram_we_n;
  wire           sram_adv_ld_n;
  wire           sram_oe_n;
  wire  [3:0]    sram_bw_n;

  sram_controller dut (.*);

  zbt_sram_model model (
    .sram_clk, .sram_a, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_oe_n, .sram_bw_n,
    .controller_drives (!dut.dq_tristate[0]),
    .capture_clock     (clk_sram)
  );

  int    passed = 0;
  int    failed = 0;
  string fault = "";

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Address regions, one a requester
  function automatic int region(input int requester);
    return 19'h10000 + requester * 19'h2000;
  endfunction

  function automatic logic [31:0] pattern(input int address, input int generation);
    return 32'(address) * 32'h9E37_79B9 + 32'(generation) * 32'h0101_0101;
  endfunction

  // Reset tracking
  int  sram_resets_seen = 0;
  int  core_resets_seen = 0;
  bit  sram_reset_active = 1'b0;
  int  accepted_in_reset = 0;
  int  responses_in_reset = 0;

  always @(posedge rst_sram) sram_reset_active = 1'b1;

  always @(posedge clk_core) begin
    if (sram_reset_pulse) begin
      sram_resets_seen++;
      sram_reset_active = 1'b0;
    end
    if (rst_core) core_resets_seen++;
    for (int i = 0; i < 5; i++) begin
      if (request_valid[i] && request_ready[i] && (rst_core || sram_reset_active || sram_reset_pulse))
        accepted_in_reset++;
      if (response_valid[i] && (rst_core || sram_reset_active))
        responses_in_reset++;
    end
  end

  // Check responses in order for each requester
  // Expected responses, a ring a requester
  logic [32:0] expected [5][512];
  int          expected_head [5];
  int          expected_tail [5];

  function automatic int pending_count(input int id);
    return expected_tail[id] - expected_head[id];
  endfunction

  task automatic expect_response(input int id, input logic [32:0] entry);
    expected[id][expected_tail[id] % 512] = entry;
    expected_tail[id]++;
  endtask
  int          responses [5];
  int          response_errors = 0;
  int          acks = 0;
  int          one_hot_errors = 0;

  always @(posedge clk_core) begin
    int          count;
    logic [32:0] entry;
    count = 0;
    if (sram_reset_pulse || rst_core) begin
      for (int i = 0; i < 5; i++)
        expected_head[i] = expected_tail[i];
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (response_valid[i]) begin
          count++;
          responses[i]++;
          if (pending_count(i) == 0) begin
            response_errors++;
            $display("FAIL: requester %0d got an unexpected response %08x", i, response_data);
          end else begin
            entry = expected[i][expected_head[i] % 512];
            expected_head[i]++;
            if (entry[32] ? !response_error : (response_error || response_data !== entry[31:0])) begin
              response_errors++;
              if (response_errors < 5)
                $display("FAIL: requester %0d got %08x error %0d, expected %08x error %0d", i,
                         response_data, response_error, entry[31:0], entry[32]);
            end
          end
        end
      end
      if (write_ack_pulse) begin
        count++;
        acks++;
      end
    end
    if (count > 1) one_hot_errors++;
  end

  // Check that a burst owns the queue from its first word to last
  int owner = -1;
  int interleave_errors = 0;

  always @(posedge clk_core) begin
    for (int i = 0; i < 5; i++) begin
      if (request_valid[i] && request_ready[i]) begin
        if (owner != -1 && owner != i) interleave_errors++;
        owner = request[i].last ? -1 : i;
      end
    end
    if (rst_core || sram_reset_pulse) owner = -1;
  end

  // Check that request_ready changes only at clock edges
  // A ready that follows the requests within a cycle would close a
  // combinational loop through the requesters.
  logic ready_after_edge [5];
  int   ready_changes = 0;

  always @(posedge clk_core) begin
    for (int i = 0; i < 5; i++)
      if (!rst_core && !sram_reset_active && request_ready[i] !== ready_after_edge[i])
        ready_changes++;
    #0.1;
    for (int i = 0; i < 5; i++)
      ready_after_edge[i] = request_ready[i];
  end

  // Requesters
  logic [31:0] shadow [int];
  int          generation = 1;
  int          corrupt_address [$];
  bit          traffic = 1'b0;
  int          bursts_done [5];
  int          write_bursts_start [$];
  int          write_bursts_length [$];
  int          write_bursts_generation [$];

  function automatic bit interrupted(input int sram_epoch, input int core_epoch);
    return fault != "no_reissue" && (sram_resets_seen != sram_epoch || core_resets_seen != core_epoch);
  endfunction

  // Present one word and wait until it is taken or a reset intervenes
  task automatic put_word(input int id, input sram_request_t word, input int sram_epoch,
                          input int core_epoch, output bit lost);
    request[id] = word;
    request_valid[id] = 1'b1;
    #1;
    lost = 1'b0;
    while (!request_ready[id] || rst_core) begin
      @(negedge clk_core);
      #1;
      if (interrupted(sram_epoch, core_epoch)) begin
        lost = 1'b1;
        break;
      end
    end
    @(negedge clk_core);
    request_valid[id] = 1'b0;
    if (interrupted(sram_epoch, core_epoch)) lost = 1'b1;
  endtask

  task automatic read_burst(input int id, input int address, input int count, output bit lost);
    int sram_epoch;
    int core_epoch;
    sram_epoch = sram_resets_seen;
    core_epoch = core_resets_seen;
    for (int k = 0; k < count; k++) begin
      sram_request_t word;
      word = '0;
      word.address = 19'(address + k);
      word.last = k == count - 1;
      put_word(id, word, sram_epoch, core_epoch, lost);
      if (lost) return;
      expect_response(id, {(address + k) inside {corrupt_address},
                           shadow.exists(address + k) ? shadow[address + k] : 32'(address + k) ^ 32'hA5A5_0000});
    end
    // Wait for every response of the burst
    while (pending_count(id) > 0) begin
      @(negedge clk_core);
      if (interrupted(sram_epoch, core_epoch)) begin
        lost = 1'b1;
        return;
      end
    end
  endtask

  task automatic write_burst(input int id, input int address, input int count, output bit lost);
    int sram_epoch;
    int core_epoch;
    int acks_before;
    sram_epoch = sram_resets_seen;
    core_epoch = core_resets_seen;
    acks_before = acks;
    for (int k = 0; k < count; k++) begin
      sram_request_t word;
      word.write = 1'b1;
      word.address = 19'(address + k);
      word.data = pattern(address + k, generation);
      word.last = (k == count - 1) || (fault == "split_burst" && k == count / 2);
      shadow[address + k] = word.data;
      put_word(id, word, sram_epoch, core_epoch, lost);
      if (lost) return;
    end
    if (id != 4) return;
    while (acks == acks_before) begin
      @(negedge clk_core);
      if (interrupted(sram_epoch, core_epoch)) begin
        lost = 1'b1;
        return;
      end
    end
    write_bursts_start.push_back(address);
    write_bursts_length.push_back(count);
    write_bursts_generation.push_back(generation);
  endtask

  // Run random bursts until traffic stops
  task automatic requester(input int id);
    while (traffic) begin
      bit lost;
      int count;
      int address;
      count = 1 + $urandom_range(id == 4 ? 63 : 47);
      address = region(id) + 64 * $urandom_range(15);
      if (id == 4 && $urandom_range(1) == 1) begin
        do write_burst(id, address, count, lost); while (lost && traffic);
        generation++;
      end else begin
        do read_burst(id, address, count, lost); while (lost && traffic);
      end
      bursts_done[id]++;
      repeat ($urandom_range(3)) @(negedge clk_core);
    end
  endtask

  task automatic run_traffic(input int cycles);
    traffic = 1'b1;
    fork
      requester(0);
      requester(1);
      requester(2);
      requester(3);
      requester(4);
      begin
        repeat (cycles) @(negedge clk_core);
        traffic = 1'b0;
      end
    join
  endtask

  // Check that each write burst reached the pins without another access inside it
  task automatic check_write_bursts();
    int bad = 0;
    int writes [$];
    for (int k = 0; k < model.log_address.size(); k++)
      if (model.log_write[k]) writes.push_back(k);
    for (int b = 0; b < write_bursts_start.size(); b++) begin
      int start;
      logic [31:0] first_data;
      start = -1;
      first_data = pattern(write_bursts_start[b], write_bursts_generation[b]);
      foreach (writes[w])
        if (model.log_address[writes[w]] == write_bursts_start[b] && model.log_data[w] == first_data)
          start = writes[w];
      if (start < 0 || start + write_bursts_length[b] > model.log_address.size()) begin
        bad++;
        continue;
      end
      for (int k = 0; k < write_bursts_length[b]; k++)
        if (!model.log_write[start + k] || model.log_address[start + k] != write_bursts_start[b] + k)
          bad++;
    end
    check(bad == 0, $sformatf("%0d write bursts checked at the pins, %0d words out of place",
                              write_bursts_start.size(), bad));
  endtask

  initial begin
    for (int i = 0; i < 5; i++) begin
      request_valid[i] = 1'b0;
      request[i] = '0;
    end
    void'($value$plusargs("fault=%s", fault));
    if (fault != "") $display("fault injected: %s", fault);
    $display("SRAM clock %0d ns after clk_sram", 2 * SRAM_CAPTURE_STEPS);

    // Preload the read regions
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 1024; k++) begin
        shadow[region(i) + k] = pattern(region(i) + k, 0);
        model.preload(region(i) + k, shadow[region(i) + k]);
      end

    #33 rst_sram = 1'b0;
    #20 rst_core = 1'b0;
    wait (sram_resets_seen == 1);
    @(negedge clk_core);

    $display("test: write a burst and read it back");
    begin
      bit lost;
      write_burst(4, region(4), 64, lost);
      check(!lost && acks == 1, "one acknowledgement for a 64-word write burst");
      read_burst(4, region(4), 64, lost);
      check(!lost && responses[4] == 64, $sformatf("read back %0d words", responses[4]));
      write_burst(4, region(4) + 7, 1, lost);
      read_burst(4, region(4) + 6, 3, lost);
      check(!lost, "single-word write between reads");
    end

    $display("test: parity written and checked");
    begin
      bit lost;
      corrupt_address.push_back(region(0) + 5);
      corrupt_address.push_back(region(0) + 38);
      model.corrupt(region(0) + 5, 33);
      model.corrupt(region(0) + 38, 7);
      if (fault == "silent_corruption") model.corrupt(region(0) + 9, 12);
      read_burst(0, region(0), 48, lost);
      check(response_errors == 0, "parity errors flagged on exactly the corrupted words");
      check(model.write_parity_errors == 0, $sformatf("%0d words written with bad parity",
                                                      model.write_parity_errors));
    end

    $display("test: five requesters, round robin, bursts kept whole");
    run_traffic(4000);
    for (int i = 0; i < 5; i++)
      check(bursts_done[i] > 10, $sformatf("requester %0d finished %0d bursts", i, bursts_done[i]));
    check(interleave_errors == 0, $sformatf("%0d words accepted inside another burst", interleave_errors));
    check_write_bursts();
    check(response_errors == 0, $sformatf("%0d responses out of order or wrong", response_errors));
    check(one_hot_errors == 0, "one response or acknowledgement a cycle");
    check(model.contention_events == 0, $sformatf("bus driven from both sides for %0d samples",
                                                  model.contention_events));
    check(ready_changes == 0, $sformatf("request_ready changed between clock edges %0d times", ready_changes));

    $display("test: sram reset in the middle of traffic");
    fork
      run_traffic(3000);
      begin
        repeat (700) @(negedge clk_core);
        #3.3 rst_sram = 1'b1;
        #31 rst_sram = 1'b0;
        repeat (900) @(negedge clk_core);
        #7.1 rst_sram = 1'b1;
        #9 rst_sram = 1'b0;
      end
    join
    check(sram_resets_seen == 3, $sformatf("%0d sram reset pulses after two more resets", sram_resets_seen));
    check(accepted_in_reset == 0, $sformatf("%0d requests accepted during a reset", accepted_in_reset));
    check(responses_in_reset == 0, $sformatf("%0d responses during a reset", responses_in_reset));
    check(response_errors == 0, $sformatf("%0d responses wrong after sram resets", response_errors));

    $display("test: core reset in the middle of traffic");
    fork
      run_traffic(2000);
      begin
        repeat (800) @(negedge clk_core);
        rst_core = 1'b1;
        repeat (3) @(negedge clk_core);
        rst_core = 1'b0;
      end
    join
    check(accepted_in_reset == 0, $sformatf("%0d requests accepted during a core reset", accepted_in_reset));
    check(response_errors == 0, $sformatf("%0d responses wrong after a core reset", response_errors));

    $display("test: access in the first cycle after a reset");
    begin
      bit lost;
      int first_accept;
      fork
        begin
          rst_sram = 1'b1;
          #40 rst_sram = 1'b0;
        end
        begin
          #1;
          request[4] = '0;
          request[4].address = 19'(region(4));
          request[4].last = 1'b1;
          request_valid[4] = 1'b1;
          first_accept = -1;
          for (int c = 0; c < 40 && first_accept < 0; c++) begin
            @(posedge clk_core);
            if (request_ready[4]) first_accept = c;
          end
          @(negedge clk_core);
          request_valid[4] = 1'b0;
        end
      join
      check(first_accept > 0, $sformatf("first request taken %0d cycles after the reset started", first_accept));
      check(accepted_in_reset == 0, "nothing taken before the reset pulse");
      expect_response(4, {1'b0, shadow[region(4)]});
      repeat (30) @(negedge clk_core);
      check(pending_count(4) == 0 && response_errors == 0, "first request after the reset answered");
    end

    check(model.write_parity_errors == 0, $sformatf("%0d words written with bad parity", model.write_parity_errors));
    check(model.contention_events == 0, $sformatf("bus driven from both sides for %0d samples",
                                                  model.contention_events));
    check(model.captures_checked > 1000 && model.read_setup_violations == 0 && model.read_hold_violations == 0,
          $sformatf("%0d read captures checked, %0d inside the setup and %0d inside the hold of the read window",
                    model.captures_checked, model.read_setup_violations, model.read_hold_violations));
    check(model.write_setup_violations == 0 && model.write_hold_violations == 0,
          $sformatf("address and controls inside the setup %0d times and the hold %0d times of the write window",
                    model.write_setup_violations, model.write_hold_violations));
    $display("%0d SRAM accesses, %0d acknowledgements", model.operations, acks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
