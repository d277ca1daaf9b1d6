// Port flow cache
module flow_cache
  import tso_pkg::sram_request_t;
(
  input  logic          clk_core,
  input  logic          rst_core,

  input  logic          head_flow_valid,
  input  logic [11:0]   head_flow,

  input  logic          lookup_valid,
  input  logic [11:0]   lookup_flow,
  output logic          lookup_hit,
  output logic [3:0]    lookup_entry,
  output logic          lookup_failed,

  input  logic          copy_active,
  input  logic          send_dropped,

  input  logic          read_enable,
  input  logic [9:0]    read_address,
  output logic [31:0]   read_data,

  output logic          fill_valid,
  input  logic          fill_ready,
  output sram_request_t fill_request,
  input  logic          fill_response_valid,
  input  logic [31:0]   fill_response_data,
  input  logic          fill_response_error,

  input  logic          invalidate_valid,
  input  logic [11:0]   invalidate_flow,
  input  logic          sram_reset_pulse
);

  // Every fill reads words 0 to 14, so words 0 to 13 are requested before the
  // control word has come back. Word 14 waits for it, since it may be last.
  // A UDP header of 42 to 52 bytes needs fewer words and still reads 15.
  localparam logic [5:0] BLIND_WORDS = 6'd14;
  localparam logic [5:0] LAST_HEADER_WORD = 6'd47;
  localparam logic [5:0] FIRST_OUTER_WORD = 6'd48;
  localparam logic [5:0] LAST_OUTER_WORD  = 6'd60;

  logic [15:0] entry_valid;
  logic [11:0] entry_flow [16];

  logic        fill_active;
  logic [11:0] fill_flow;
  logic [3:0]  fill_entry;
  logic        fill_stale;
  logic        fill_error;
  logic        control_known;
  logic        fill_outer;
  logic        issue_done;
  logic        issue_blind;
  logic [5:0]  issue_word;
  logic [5:0]  response_word;
  logic [5:0]  final_word;

  logic [31:0] template_memory [1024];

  // Register fill responses
  // They arrive from the SRAM controller across the die, so they are taken
  // into local registers before any decision uses them.
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_error;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      response_valid <= 1'b0;
    else
      response_valid <= fill_response_valid && !sram_reset_pulse;
    response_data  <= fill_response_data;
    response_error <= fill_response_error;
  end

  // Compare tags
  // One registered comparator bank serves invalidates, send lookups and head
  // lookups in that order. Validity is applied in the next cycle, when the
  // result is used, so an entry cleared or filled in between is seen as it is
  // then. A tag changes only when its entry is cleared for a fill.
  typedef enum logic [1:0] {COMPARE_NONE, COMPARE_HEAD, COMPARE_LOOKUP, COMPARE_INVALIDATE} compare_t;

  logic        invalidate_pending;
  logic [11:0] invalidate_pending_flow;
  compare_t    compare_next;
  logic [11:0] compare_next_flow;
  compare_t    compare_kind;
  logic [11:0] compare_flow;
  logic [15:0] compare_equal;
  logic [15:0] compare_match;
  logic        compare_hit;
  logic        invalidate_hits_fill;
  logic [5:0]  control_final_word;

  always_comb begin
    if (invalidate_pending) begin
      compare_next      = COMPARE_INVALIDATE;
      compare_next_flow = invalidate_pending_flow;
    end else if (lookup_valid) begin
      compare_next      = COMPARE_LOOKUP;
      compare_next_flow = lookup_flow;
    end else begin
      compare_next      = head_flow_valid ? COMPARE_HEAD : COMPARE_NONE;
      compare_next_flow = head_flow;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      invalidate_pending      <= 1'b0;
      invalidate_pending_flow <= '0;
      compare_kind            <= COMPARE_NONE;
      compare_flow            <= '0;
    end else begin
      invalidate_pending      <= invalidate_valid;
      invalidate_pending_flow <= invalidate_flow;
      compare_kind            <= compare_next;
      compare_flow            <= compare_next_flow;
    end
    for (int e = 0; e < 16; e++)
      compare_equal[e] <= entry_flow[e] == compare_next_flow;
  end

  always_comb begin
    compare_match = compare_equal & entry_valid;
    compare_hit   = |compare_match;
    lookup_entry  = '0;
    for (int e = 0; e < 16; e++)
      lookup_entry = lookup_entry | (compare_match[e] ? 4'(e) : 4'd0);
    lookup_hit = compare_kind == COMPARE_LOOKUP && compare_hit && lookup_valid;
  end

  assign invalidate_hits_fill = invalidate_valid && invalidate_flow == fill_flow;

  // Clamp the fill length from the control word
  always_comb begin
    logic [6:0] words;
    words = 7'((9'(response_data[7:0]) + 9'd3) >> 2);
    if (words <= 7'(BLIND_WORDS))
      control_final_word = BLIND_WORDS;
    else if (words > 7'(LAST_HEADER_WORD))
      control_final_word = LAST_HEADER_WORD;
    else
      control_final_word = words[5:0];
  end

  // Choose the fill
  // A fill waits one cycle while the registered victim is stale.
  logic        start_fill;
  logic        victim_stale;
  logic [3:0]  next_victim;

  always_comb
    start_fill = !fill_active && !sram_reset_pulse && !victim_stale && !compare_hit
                 && ((compare_kind == COMPARE_LOOKUP && lookup_valid) || compare_kind == COMPARE_HEAD);

  // Skip to the outer header words after the last header word
  // An encapsulated fill reads words 48 to 60 after the header, so final_word
  // is then the word after which the fill jumps, and word 60 is the last.
  logic issue_last, issue_jump, response_last, response_jump;

  assign issue_jump    = fill_outer && issue_word == final_word;
  assign issue_last    = fill_outer ? issue_word == LAST_OUTER_WORD : issue_word == final_word;
  assign response_jump = fill_outer && response_word == final_word;
  assign response_last = fill_outer ? response_word == LAST_OUTER_WORD : response_word == final_word;

  // Issue fill reads
  assign fill_valid = fill_active && !issue_done && (issue_blind || control_known);

  always_comb begin
    fill_request         = '0;
    fill_request.write   = 1'b0;
    fill_request.address = {1'b0, fill_flow, issue_word};
    fill_request.last    = control_known && issue_last;
  end

  // Track the fill
  logic fill_complete;

  assign fill_complete = fill_active && response_valid && !sram_reset_pulse
                         && control_known && response_last;
  assign lookup_failed = fill_complete && (fill_error || response_error) && !fill_stale
                         && !invalidate_hits_fill && lookup_valid && lookup_flow == fill_flow;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fill_active    <= 1'b0;
      fill_flow      <= '0;
      fill_entry     <= '0;
      fill_stale     <= 1'b0;
      fill_error     <= 1'b0;
      control_known  <= 1'b0;
      fill_outer     <= 1'b0;
      issue_done     <= 1'b0;
      issue_blind    <= 1'b1;
      issue_word     <= '0;
      response_word  <= '0;
      final_word     <= BLIND_WORDS;
    end else if (sram_reset_pulse) begin
      // Restart a fill from word 0 because its outstanding reads were lost
      fill_stale    <= 1'b0;
      fill_error    <= 1'b0;
      control_known <= 1'b0;
      issue_done    <= 1'b0;
      issue_blind   <= 1'b1;
      issue_word    <= '0;
      response_word <= '0;
    end else begin
      if (start_fill) begin
        fill_active    <= 1'b1;
        fill_flow      <= compare_flow;
        fill_entry     <= next_victim;
        fill_stale     <= 1'b0;
        fill_error     <= 1'b0;
        control_known  <= 1'b0;
        issue_done     <= 1'b0;
        issue_blind    <= 1'b1;
        issue_word     <= '0;
        response_word  <= '0;
      end

      if (fill_valid && fill_ready) begin
        if (fill_request.last) begin
          issue_done <= 1'b1;
        end else begin
          issue_word  <= issue_jump ? FIRST_OUTER_WORD : issue_word + 6'd1;
          issue_blind <= issue_word < BLIND_WORDS - 6'd1;
        end
      end

      if (fill_active && response_valid) begin
        response_word <= response_jump ? FIRST_OUTER_WORD : response_word + 6'd1;
        if (response_error)
          fill_error <= 1'b1;
        if (response_word == '0) begin
          control_known <= 1'b1;
          fill_outer    <= response_data[10];
          final_word    <= control_final_word;
        end
      end

      if (invalidate_hits_fill && fill_active)
        fill_stale <= 1'b1;

      if (fill_complete)
        fill_active <= 1'b0;
    end
  end

  // Update tags
  logic [15:0] entry_clear, entry_set, invalidate_match;

  assign invalidate_match = (compare_kind == COMPARE_INVALIDATE) ? compare_match : '0;

  assign entry_clear = start_fill ? 16'(1) << next_victim : '0;
  assign entry_set   = (fill_complete && !fill_error && !response_error && !fill_stale
                        && !invalidate_hits_fill)
                       ? 16'(1) << fill_entry : '0;

  always_ff @(posedge clk_core)
    if (rst_core || sram_reset_pulse)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~entry_clear & ~invalidate_match) | entry_set;

  always_ff @(posedge clk_core)
    if (start_fill)
      entry_flow[next_victim] <= compare_flow;

  // Hold the next send's entry and the entry being copied
  // The hold is taken by an early lookup that hits or starts a fill. It ends
  // when a send lookup ends, when the entry is neither valid nor being filled
  // (dropped by a template write, a failed fill or an sram reset), or when the
  // port's sends are dropped, so it never outlives the send it was taken for.
  logic        hold_valid;
  logic [3:0]  hold_entry;
  logic        hold_set;
  logic        hold_clear;
  logic        lookup_was_valid;
  logic        copy_valid;
  logic [3:0]  copy_entry;
  logic        copy_clear;

  assign hold_set   = !hold_valid && !send_dropped && compare_kind == COMPARE_HEAD && (compare_hit || start_fill);
  assign hold_clear = hold_valid && (send_dropped || (lookup_was_valid && !lookup_valid)
                                     || !(entry_valid[hold_entry] || (fill_active && fill_entry == hold_entry)));
  assign copy_clear = copy_valid && !copy_active;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      hold_valid       <= 1'b0;
      hold_entry       <= '0;
      lookup_was_valid <= 1'b0;
      copy_valid       <= 1'b0;
      copy_entry       <= '0;
    end else begin
      if (hold_set) begin
        hold_valid <= 1'b1;
        hold_entry <= compare_hit ? lookup_entry : next_victim;
      end else if (hold_clear) begin
        hold_valid <= 1'b0;
      end
      lookup_was_valid <= lookup_valid;

      if (lookup_hit) begin
        copy_valid <= 1'b1;
        copy_entry <= lookup_entry;
      end else if (copy_clear) begin
        copy_valid <= 1'b0;
      end
    end
  end

  // Register the next victim
  // It is the first entry in fill order from the pointer that is neither held
  // nor copied, at most two entries on. It is computed from registers only, to
  // keep the choice off the tag clock enables, and so it trails them by one
  // cycle. victim_stale marks that cycle after any write of the pointer, hold
  // or copy registers, and start_fill waits it out, so every fill starts with
  // the choice of the registers as they are.
  logic [3:0]  victim_pointer;
  logic [3:0]  victim_second;
  logic [3:0]  victim_third;
  logic        pointer_protected;
  logic        second_protected;

  assign pointer_protected = (hold_valid && hold_entry == victim_pointer) || (copy_valid && copy_entry == victim_pointer);
  assign second_protected  = (hold_valid && hold_entry == victim_second) || (copy_valid && copy_entry == victim_second);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      victim_pointer <= 4'd0;
      victim_second  <= 4'd1;
      victim_third   <= 4'd2;
      next_victim    <= 4'd0;
      victim_stale   <= 1'b1;
    end else begin
      if (start_fill) begin
        victim_pointer <= next_victim + 4'd1;
        victim_second  <= next_victim + 4'd2;
        victim_third   <= next_victim + 4'd3;
      end

      if (!pointer_protected)
        next_victim <= victim_pointer;
      else if (!second_protected)
        next_victim <= victim_second;
      else
        next_victim <= victim_third;

      victim_stale <= start_fill || hold_set || hold_clear || lookup_hit || copy_clear;
    end
  end

  // Store template words
  always_ff @(posedge clk_core)
    if (fill_active && response_valid)
      template_memory[{fill_entry, response_word}] <= response_data;

  always_ff @(posedge clk_core)
    if (read_enable)
      read_data <= template_memory[read_address];

endmodule
