// Link receive lane alignment
module link_rx_align #(
  parameter bit SHORT_TIMERS = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [39:0] lane_data,

  output logic        delay_loadn,
  output logic [9:0]  delay_move,

  output logic        aligned,
  output logic        failed,
  output logic [39:0] cycle_word,
  output logic [2:0]  cycle_index,
  output logic        block_valid,
  output logic        block_normal,
  output logic        block_inverse
);

  import tso_pkg::ALIGN_PATTERN;

  localparam int LANES      = 10;
  localparam int SETTLE     = 16;
  localparam int DWELL      = SHORT_TIMERS ? 24 : 192;
  localparam int MIN_WINDOW = 8;
  // Four cycles of lane skew can show as five after the nibble boundaries.
  localparam int MAX_SPREAD = 5;

  typedef enum logic [3:0] {
    IDLE, LOAD, SETTLE_WAIT, DWELL_CHECK, EVALUATE, MOVE_PULSE,
    CENTRE_LOAD, CENTRE_STEP, CENTRE_GAP, SEARCH, DESKEW, DESKEW_APPLY, VERIFY, ALIGNED
  } state_t;

  state_t state;
  logic [7:0] timer;
  logic [6:0] tap;
  logic       tap_last;
  logic [2:0] free_cycle;
  logic [1:0] pass;
  logic [2:0] candidate;
  logic [2:0] best_candidate;
  logic [2:0] best_spread;
  logic [3:0] lane_index;
  logic [LANES-1:0] lane_select;
  logic [2:0] block_end;
  logic [1:0] good_blocks;
  logic       lanes_clear;
  logic       all_found;
  logic       block_good_all;

  // Each of these flags is registered a cycle ahead and is set exactly in
  // the cycles in which its state and timer value hold.
  logic       load_end;         // LOAD, timer 3
  logic       settle_end;       // SETTLE_WAIT, timer SETTLE - 1
  logic       dwell_end;        // DWELL_CHECK, timer DWELL - 1
  logic       dwell_late;       // the cycle after one in DWELL_CHECK
  logic       centre_load_end;  // CENTRE_LOAD, timer 7
  logic       gap_end;          // CENTRE_GAP, timer 2
  logic       pass_end;         // SEARCH, timer 23
  logic       search_open;      // SEARCH, timer 8 to 23
  logic       verify_open;      // VERIFY, timer 16 or more
  logic       timer_run;
  logic       timer_end;

  logic [3:0]  previous    [LANES];
  logic [1:0]  slip        [LANES];
  logic [31:0] history     [LANES];
  logic        changed     [LANES];
  logic        mismatch    [LANES];
  logic [6:0]  run_start   [LANES];
  logic [7:0]  run_length  [LANES];
  logic [7:0]  best_length [LANES];
  logic [6:0]  centre      [LANES];
  logic        chosen_stable;
  logic [7:0]  chosen_length;
  logic [6:0]  chosen_start;
  logic [7:0]  chosen_best;
  logic [2:0]  chosen_phase;
  logic        select_valid;
  logic [3:0]  select_lane;
  logic        select_stable;
  logic [7:0]  select_length;
  logic [6:0]  select_start;
  logic [7:0]  select_best;
  logic [6:0]  select_tap;
  logic        evaluate_valid;
  logic [3:0]  evaluate_lane;
  logic        evaluate_stable;
  logic [7:0]  evaluate_run;
  logic [6:0]  evaluate_start;
  logic [7:0]  evaluate_best;
  logic        update_valid;
  logic [LANES-1:0] update_select;
  logic        update_stable;
  logic        update_longer;
  logic [7:0]  update_run;
  logic [6:0]  update_start;
  logic [6:0]  update_centre;
  logic        deskew_select_valid;
  logic        deskew_select_last;
  logic [2:0]  deskew_select_candidate;
  logic [2:0]  deskew_select_phase;
  logic        deskew_valid;
  logic        deskew_final;
  logic [2:0]  deskew_candidate;
  logic [7:1]  deskew_reach;
  logic [7:1]  reach;
  logic [7:1]  candidate_reach;
  logic        candidate_better;
  logic [7:1]  best_reach;
  logic        found       [LANES];
  logic [2:0]  phase       [LANES];
  logic [2:0]  delay       [LANES];
  logic        lane_normal [LANES];
  logic        lane_inverse[LANES];

  logic [3:0]  slipped        [LANES];
  logic        match_normal   [LANES];
  logic        match_inverse  [LANES];
  logic        match_any      [LANES];
  logic [3:0]  deskewed       [LANES];
  logic [LANES-1:0] found_next;
  logic [LANES-1:0] window_short;
  logic [LANES-1:0] block_good;
  logic [LANES-1:0] block_all_normal;
  logic [LANES-1:0] block_all_inverse;

  // Keep a local copy of the reset, asserted with it and released a cycle
  // later, so that the synchronizer does not drive this block's wide enables
  // across the receiver. It starts asserted from configuration, as the
  // synchronizer does.
  // verilator lint_off PROCASSINIT
  logic local_reset = 1'b1;
  // verilator lint_on PROCASSINIT

  (* keep *)
  always_ff @(posedge clk or posedge reset) begin
    if (reset) local_reset <= 1'b1;
    else local_reset <= 1'b0;
  end

  // slip, compare and deskew each lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [7:0]  pair;
      pair             = {lane_data[4*i +: 4], previous[i]};
      slipped[i]       = pair[{1'b0, slip[i]} +: 4];
      deskewed[i]      = history[i][31 - 4 * delay[i] -: 4];
      match_any[i]     = match_normal[i] | match_inverse[i];
      found_next[i]    = !lanes_clear && (found[i] || (search_open && match_any[i]));
      window_short[i]      = best_length[i] < 8'(MIN_WINDOW);
      block_good[i]        = lane_normal[i] | lane_inverse[i];
      block_all_normal[i]  = lane_normal[i];
      block_all_inverse[i] = lane_inverse[i];
    end
  end

  // check the windows found
  logic any_window_short;

  always_ff @(posedge clk) any_window_short <= |window_short;

  // Compare the window a cycle late for timing. The phases found are one
  // cycle late too, which the cycle index below takes back.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      match_normal[i]  <= (history[i] == ALIGN_PATTERN);
      match_inverse[i] <= (history[i] == ~ALIGN_PATTERN);
    end
  end

  // lane history and window tracking
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      previous[i] <= lane_data[4*i +: 4];
      history[i]  <= {slipped[i], history[i][31:4]};
      changed[i]  <= (slipped[i] != history[i][3:0]);
      if (free_cycle == phase[i]) begin
        lane_normal[i]  <= match_normal[i];
        lane_inverse[i] <= match_inverse[i];
      end
      cycle_word[4*i +: 4] <= deskewed[i];
    end
    cycle_index <= free_cycle - block_end;
  end

  // Read the lane under evaluation or deskew through its one-hot select. A
  // change seen in the last cycle of the dwell lands in the lane's mismatch a
  // cycle late, so it is taken here as well.
  always_comb begin
    chosen_stable = 1'b0;
    chosen_length = '0;
    chosen_start  = '0;
    chosen_best   = '0;
    chosen_phase  = '0;
    for (int i = 0; i < LANES; i++) begin
      chosen_stable |= lane_select[i] & !mismatch[i] & !(dwell_late & changed[i]);
      chosen_length |= lane_select[i] ? run_length[i]  : 8'd0;
      chosen_start  |= lane_select[i] ? run_start[i]   : 7'd0;
      chosen_best   |= lane_select[i] ? best_length[i] : 8'd0;
      chosen_phase  |= lane_select[i] ? phase[i]       : 3'd0;
    end
  end

  always_ff @(posedge clk) tap_last <= (tap == 7'd127);

  // ------------------------------------------------------------------
  // deskew search

  // Reach of a reference phase: bit k is set when some lane lies k or more
  // cycles after it, so the reach over all lanes is the thermometer code of
  // the spread, and each lane is added with an OR.
  function automatic logic [7:1] reach_of(input logic [2:0] relative);
    logic [7:1] result;
    for (int k = 1; k < 8; k++) result[k] = (relative >= 3'(k));
    return result;
  endfunction

  function automatic logic [2:0] spread_of(input logic [7:1] lane_reach);
    logic [2:0] result;
    result = '0;
    for (int k = 1; k < 8; k++) if (lane_reach[k]) result = 3'(k);
    return result;
  endfunction

  // Select one lane and candidate a cycle, take the lane's reach in the
  // next, and in the third add it to the candidate's reach and, after the
  // last lane, compare the candidate with the best one. The final reach is
  // the running reach with the last lane added, so the compare takes both.
  assign candidate_reach  = reach | deskew_reach;
  assign candidate_better = |(best_reach & ~reach & ~deskew_reach);

  always_ff @(posedge clk) begin
    deskew_select_last      <= lane_select[LANES-1];
    deskew_select_candidate <= candidate;
    deskew_select_phase     <= chosen_phase;
    deskew_candidate        <= deskew_select_candidate;
    deskew_reach            <= reach_of(deskew_select_phase - deskew_select_candidate);
  end

  // ------------------------------------------------------------------
  // training sequence

  // Count in the timed steps and restart at each step's end. Every step that
  // reads the timer is entered from one that clears it, and no flag reads it
  // outside its own step.
  assign timer_run = (state == LOAD) || (state == SETTLE_WAIT) || (state == DWELL_CHECK) ||
                     (state == CENTRE_LOAD) || (state == CENTRE_GAP) || (state == SEARCH) ||
                     (state == VERIFY);
  assign timer_end = load_end || settle_end || centre_load_end || gap_end || pass_end;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      state           <= IDLE;
      timer           <= '0;
      tap             <= '0;
      free_cycle      <= '0;
      pass            <= '0;
      candidate       <= '0;
      best_candidate  <= '0;
      best_spread     <= '1;
      best_reach      <= '1;
      reach           <= '0;
      lane_index      <= '0;
      lane_select     <= '0;
      load_end        <= 1'b0;
      settle_end      <= 1'b0;
      dwell_end       <= 1'b0;
      dwell_late      <= 1'b0;
      centre_load_end <= 1'b0;
      gap_end         <= 1'b0;
      pass_end        <= 1'b0;
      search_open     <= 1'b0;
      verify_open     <= 1'b0;
      all_found       <= 1'b0;
      deskew_select_valid <= 1'b0;
      deskew_valid    <= 1'b0;
      deskew_final    <= 1'b0;
      select_valid    <= 1'b0;
      evaluate_valid  <= 1'b0;
      update_valid    <= 1'b0;
      evaluate_lane   <= '0;
      evaluate_stable <= 1'b0;
      evaluate_run    <= '0;
      evaluate_start  <= '0;
      evaluate_best   <= '0;
      update_select   <= '0;
      block_end       <= '0;
      block_good_all  <= 1'b0;
      good_blocks     <= '0;
      lanes_clear     <= 1'b0;
      delay_loadn     <= 1'b1;
      delay_move      <= '0;
      aligned         <= 1'b0;
      failed          <= 1'b0;
      block_valid     <= 1'b0;
      block_normal    <= 1'b0;
      block_inverse   <= 1'b0;
      for (int i = 0; i < LANES; i++) begin
        slip[i]        <= '0;
        mismatch[i]    <= 1'b0;
        run_start[i]   <= '0;
        run_length[i]  <= '0;
        best_length[i] <= '0;
        centre[i]      <= '0;
        found[i]       <= 1'b0;
        phase[i]       <= '0;
        delay[i]       <= '0;
      end
    end else begin
      free_cycle   <= free_cycle + 1'b1;
      failed       <= 1'b0;
      delay_move   <= '0;
      select_valid <= 1'b0;
      timer        <= (timer_run && !timer_end) ? timer + 1'b1 : 8'd0;

      // Flag the last cycle of each timed step a cycle ahead, so that no
      // timer compare sits in front of the state and its enables.
      load_end        <= enable && state == LOAD        && timer == 8'd2;
      settle_end      <= enable && state == SETTLE_WAIT && timer == 8'(SETTLE - 2);
      dwell_end       <= enable && state == DWELL_CHECK && timer == 8'(DWELL - 2);
      dwell_late      <= enable && state == DWELL_CHECK;
      centre_load_end <= enable && state == CENTRE_LOAD && timer == 8'd6;
      gap_end         <= enable && state == CENTRE_GAP  && timer == 8'd1;
      pass_end        <= enable && state == SEARCH      && timer == 8'd22;
      search_open     <= enable && state == SEARCH      && timer >= 8'd7 && timer <= 8'd22;
      verify_open     <= enable && state == VERIFY      && timer >= 8'd15 && timer != 8'd255;

      // Mark a lane whose nibble changed in the dwell, a cycle after the
      // compare. The mismatch is cleared as the dwell starts.
      for (int i = 0; i < LANES; i++) begin
        if (settle_end) mismatch[i] <= 1'b0;
        else if (dwell_late && changed[i]) mismatch[i] <= 1'b1;
      end

      // Find each lane's block start in the search. The flag of all lanes
      // found follows the lanes exactly, a cycle ahead of its use.
      all_found <= &found_next;
      for (int i = 0; i < LANES; i++) begin
        found[i] <= found_next[i];
        if (!found[i] && search_open && match_any[i]) phase[i] <= free_cycle;
      end

      // Pick the reference phase that gives the smallest spread, the first
      // one winning. The search starts from its reset values, which are kept
      // through every cycle of SEARCH.
      deskew_select_valid <= (state == DESKEW);
      deskew_valid        <= deskew_select_valid;
      deskew_final        <= deskew_select_valid && deskew_select_last;
      if (state == SEARCH) begin
        candidate   <= '0;
        lane_select <= LANES'(1);
        reach       <= '0;
        best_reach  <= '1;
        best_spread <= '1;
      end
      if (deskew_valid) reach <= deskew_final ? 7'd0 : candidate_reach;
      if (deskew_final && candidate_better) begin
        best_reach     <= candidate_reach;
        best_spread    <= spread_of(candidate_reach);
        best_candidate <= deskew_candidate;
      end

      // extend or end the run of the selected lane
      evaluate_valid  <= select_valid;
      evaluate_lane   <= select_lane;
      evaluate_stable <= select_stable;
      evaluate_run    <= select_length + 8'd1;
      evaluate_start  <= (select_length == 8'd0) ? select_tap : select_start;
      evaluate_best   <= select_best;

      // compare with the longest run, then keep its centre
      update_valid  <= evaluate_valid;
      update_select <= LANES'(1) << evaluate_lane;
      update_stable <= evaluate_stable;
      update_longer <= (evaluate_run > evaluate_best);
      update_run    <= evaluate_run;
      update_start  <= evaluate_start;
      update_centre <= evaluate_start + evaluate_run[7:1];

      for (int i = 0; i < LANES; i++) begin
        if (update_valid && update_select[i]) begin
          if (!update_stable) begin
            run_length[i] <= '0;
          end else begin
            run_start[i]  <= update_start;
            run_length[i] <= update_run;
            if (update_longer) begin
              best_length[i] <= update_run;
              centre[i]      <= update_centre;
            end
          end
        end
      end
      block_valid   <= 1'b0;
      block_normal  <= 1'b0;
      block_inverse <= 1'b0;

      // Clear the lane results in the first cycle of LOAD, from a flag
      // registered on leaving IDLE, to keep the state decode off the wide
      // lane enables. Nothing reads them before the sweep. The found flags
      // take it in their next value above.
      lanes_clear <= (state == IDLE) && enable;
      if (lanes_clear) begin
        for (int i = 0; i < LANES; i++) begin
          slip[i]        <= '0;
          run_length[i]  <= '0;
          best_length[i] <= '0;
          delay[i]       <= '0;
        end
      end

      // Report each block once the latest lane has ended it. With a spread of
      // five cycles at most, no lane result changes between this cycle and
      // the next, in which VERIFY reads the judgement of all lanes.
      if (free_cycle == block_end + 3'd1) begin
        block_valid    <= 1'b1;
        block_normal   <= &block_all_normal;
        block_inverse  <= &block_all_inverse;
        block_good_all <= &block_good;
      end

      case (state)
        IDLE: begin
          aligned <= 1'b0;
          if (enable) begin
            state       <= LOAD;
            delay_loadn <= 1'b0;
          end
        end

        // reset every delay to tap 0
        LOAD: begin
          tap <= '0;
          if (load_end) begin
            delay_loadn <= 1'b1;
            state       <= SETTLE_WAIT;
          end
        end

        // sweep: settle, then look for nibbles that differ block to block
        SETTLE_WAIT: if (settle_end) state <= DWELL_CHECK;

        DWELL_CHECK: begin
          if (dwell_end) begin
            state       <= EVALUATE;
            lane_index  <= '0;
            lane_select <= LANES'(1);
          end
        end

        // read each lane's run of stable taps, one lane a cycle
        EVALUATE: begin
          lane_index    <= lane_index + 1'b1;
          lane_select   <= lane_select << 1;
          select_valid  <= 1'b1;
          select_lane   <= lane_index;
          select_stable <= chosen_stable;
          select_length <= chosen_length;
          select_start  <= chosen_start;
          select_best   <= chosen_best;
          select_tap    <= tap;
          if (lane_select[LANES-1]) begin
            if (tap_last) state <= CENTRE_LOAD;
            else begin
              state      <= MOVE_PULSE;
              delay_move <= '1;
            end
          end
        end

        MOVE_PULSE: begin
          tap   <= tap + 1'b1;
          state <= SETTLE_WAIT;
        end

        // Go back to tap 0 and step each lane to the centre of its window.
        // The window check waits for the last lane's update to land.
        CENTRE_LOAD: begin
          delay_loadn <= 1'b0;
          tap         <= '0;
          if (centre_load_end) begin
            delay_loadn <= 1'b1;
            if (any_window_short) begin
              failed <= 1'b1;
              state  <= IDLE;
            end else begin
              state <= CENTRE_STEP;
            end
          end
        end

        CENTRE_STEP: begin
          for (int i = 0; i < LANES; i++) delay_move[i] <= (tap < centre[i]);
          state <= CENTRE_GAP;
        end

        CENTRE_GAP: begin
          if (gap_end) begin
            tap <= tap + 1'b1;
            if (tap_last) begin
              state <= SEARCH;
              pass  <= '0;
            end else begin
              state <= CENTRE_STEP;
            end
          end
        end

        // Try one slip at a time, skipping the first eight cycles after a
        // change because the window still holds nibbles of the old slip.
        SEARCH: begin
          if (pass_end) begin
            pass <= pass + 1'b1;
            for (int i = 0; i < LANES; i++) begin
              if (!found[i]) slip[i] <= slip[i] + 1'b1;
            end
            if (all_found) begin
              state <= DESKEW;
            end else if (pass == 2'd3) begin
              failed <= 1'b1;
              state  <= IDLE;
            end
          end
        end

        // read one lane and candidate a cycle
        DESKEW: begin
          lane_select <= {lane_select[LANES-2:0], lane_select[LANES-1]};
          if (lane_select[LANES-1]) begin
            candidate <= candidate + 1'b1;
            if (candidate == 3'd7) state <= DESKEW_APPLY;
          end
        end

        // delay every lane to the latest one
        DESKEW_APPLY: begin
          if (deskew_select_valid || deskew_valid) begin
            state <= DESKEW_APPLY;
          end else if (best_spread > 3'(MAX_SPREAD)) begin
            failed <= 1'b1;
            state  <= IDLE;
          end else begin
            block_end   <= best_candidate + best_spread;
            state       <= VERIFY;
            good_blocks <= '0;
            for (int i = 0; i < LANES; i++) delay[i] <= best_spread - (phase[i] - best_candidate);
          end
        end

        // confirm the pattern on every lane for four blocks
        VERIFY: begin
          if (block_valid && verify_open) begin
            if (block_good_all) begin
              good_blocks <= good_blocks + 1'b1;
              if (good_blocks == 2'd3) state <= ALIGNED;
            end else begin
              failed <= 1'b1;
              state  <= IDLE;
            end
          end
        end

        ALIGNED: aligned <= 1'b1;

        default: state <= IDLE;
      endcase

      if (!enable) begin
        state   <= IDLE;
        aligned <= 1'b0;
      end
    end
  end

endmodule
