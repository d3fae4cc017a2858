// Refresh state, row-group pointer and refresh age of every subarray of one channel.
module etc_refresh_channel
  import etc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic                                init_done,
  input  logic [AGE_W-1:0]                    cfg_ref_deadline,
  input  logic [TRFC_W-1:0]                   cfg_trfc,

  // stagger marks and partition completions
  input  logic                                mark_valid,
  input  logic [SUBARRAYS-1:0]                mark_word,
  input  logic                                done_valid,
  input  logic [SUB_W-1:0]                    done_sub,
  input  logic [SUBARRAYS-1:0]                row_idle,

  // state towards the scheduler
  output logic [SUBARRAYS-1:0]                refresh_hold,
  output logic [SUBARRAYS-1:0][1:0]           refresh_state,
  output logic [SUBARRAYS-1:0][GROUP_W-1:0]   refresh_pointer,

  // event applied at the end of this cycle
  output logic                                event_valid,
  output logic [SUB_W-1:0]                    event_sub,
  output logic [GROUP_W-1:0]                  event_group,
  output logic                                event_busy,
  output logic                                event_due,

  // the same event one cycle earlier, for the table's write register
  output logic                                update_valid,
  output logic [SUB_W-1:0]                    update_sub,
  output logic [GROUP_W-1:0]                  update_group,
  output logic                                update_busy,
  output logic                                update_due,

  // refresh command
  output logic                                iss_ref_valid,
  output logic [SUB_W-1:0]                    iss_ref_sub,
  output logic [GROUP_W-1:0]                  iss_ref_group,
  output logic                                forced_refresh
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_DUE = 2'd1;
  localparam logic [1:0] STATE_REFRESHING = 2'd2;
  localparam int AGE_STEP = 13;

  typedef enum logic [1:0] {
    EVENT_DONE,
    EVENT_ISSUE,
    EVENT_MARK
  } event_kind_t;

  // ONE-HOT HELPERS
  function automatic logic [SUBARRAYS-1:0] lowest_one(input logic [SUBARRAYS-1:0] vector);
    logic [SUBARRAYS-1:0] below;
    below = vector << 1;
    for (int step = 1; step < SUBARRAYS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  // Bit i set when a bit below i is set.
  function automatic logic [SUBARRAYS-1:0] above_lowest(input logic [SUBARRAYS-1:0] vector);
    logic [SUBARRAYS-1:0] above;
    above = vector << 1;
    for (int step = 1; step < SUBARRAYS; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  function automatic logic [SUB_W-1:0] sub_index(input logic [SUBARRAYS-1:0] one_hot);
    logic [SUB_W-1:0] index;
    index = '0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      if (one_hot[s]) index = index | SUB_W'(s);
    end
    return index;
  endfunction

  // STATE
  logic [SUBARRAYS-1:0][AGE_W-1:0]  age;
  logic [SUBARRAYS-1:0]             overdue;         // age at or past the deadline
  logic [SUBARRAYS-1:0]             done_pending;
  logic [SUBARRAYS-1:0]             mark_pending;
  logic [SUBARRAYS-1:0]             mark_turn;       // subarrays after the last stagger mark
  logic [SUBARRAYS-1:0]             event_select;
  event_kind_t                      event_kind;

  // EVENT CHOICE
  // One state change per channel per cycle keeps the table at one write per cycle. Completions
  // go first, then refresh issue, then deadline marks, then stagger marks, and the subarray of the
  // event still being applied is left out. Stagger marks take turns, because a dense table can
  // mark faster than the channel refreshes and would otherwise starve the high subarrays.
  logic [SUBARRAYS-1:0]             idle;
  logic [SUBARRAYS-1:0]             due;
  logic [SUBARRAYS-1:0]             done_choice;
  logic [SUBARRAYS-1:0]             issue_choice;
  logic [SUBARRAYS-1:0]             forced_choice;
  logic [SUBARRAYS-1:0]             stagger_candidates;
  logic [SUBARRAYS-1:0]             stagger_choice;
  logic [SUBARRAYS-1:0]             choice;
  logic [SUBARRAYS-1:0]             exclude;
  event_kind_t                      choice_kind;
  logic                             choice_forced;

  always_comb begin
    for (int s = 0; s < SUBARRAYS; s++) begin
      idle[s] = refresh_state[s] == STATE_IDLE;
      due[s] = refresh_state[s] == STATE_DUE;
    end
    exclude = event_valid ? event_select : '0;

    done_choice = lowest_one(done_pending & ~exclude);
    issue_choice = lowest_one(due & row_idle & ~exclude);
    forced_choice = lowest_one(overdue & idle & ~exclude);
    stagger_candidates = mark_pending & idle & ~exclude;
    if ((stagger_candidates & mark_turn) != '0) begin
      stagger_choice = lowest_one(stagger_candidates & mark_turn);
    end else begin
      stagger_choice = lowest_one(stagger_candidates);
    end

    choice = '0;
    choice_kind = EVENT_MARK;
    if (init_done) begin
      if (done_choice != '0) begin
        choice = done_choice;
        choice_kind = EVENT_DONE;
      end else if (issue_choice != '0) begin
        choice = issue_choice;
        choice_kind = EVENT_ISSUE;
      end else if (forced_choice != '0) begin
        choice = forced_choice;
      end else begin
        choice = stagger_choice;
      end
    end
    choice_forced = choice_kind == EVENT_MARK && (choice & overdue) != '0;

    update_valid = choice != '0;
    update_sub = sub_index(choice);
    update_group = '0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      update_group = update_group | (refresh_pointer[s] & {GROUP_W{choice[s]}});
    end
    update_busy = choice_kind == EVENT_ISSUE;
    update_due = choice_kind == EVENT_MARK;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_valid <= 1'b0;
      event_kind <= EVENT_MARK;
      event_select <= '0;
      event_sub <= '0;
      event_group <= '0;
      event_busy <= 1'b0;
      event_due <= 1'b0;
      iss_ref_valid <= 1'b0;
      iss_ref_sub <= '0;
      iss_ref_group <= '0;
      forced_refresh <= 1'b0;
    end else begin
      event_valid <= update_valid;
      event_kind <= choice_kind;
      event_select <= choice;
      event_sub <= update_sub;
      event_group <= update_group;
      event_busy <= update_valid && update_busy;
      event_due <= update_valid && update_due;
      iss_ref_valid <= update_valid && choice_kind == EVENT_ISSUE;
      iss_ref_sub <= update_sub;
      iss_ref_group <= update_group;
      forced_refresh <= update_valid && choice_forced;
    end
  end

  // PENDING COMPLETIONS AND MARKS
  // A stagger mark for a subarray that is not idle is dropped, since its refresh is already due
  // or running.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_pending <= '0;
      mark_pending <= '0;
      mark_turn <= '1;
    end else begin
      if (choice_kind == EVENT_MARK && choice != '0 && !choice_forced) begin
        mark_turn <= above_lowest(choice);
      end
      for (int s = 0; s < SUBARRAYS; s++) begin
        logic chosen_done;
        logic chosen_mark;
        chosen_done = choice[s] && choice_kind == EVENT_DONE;
        chosen_mark = choice[s] && choice_kind == EVENT_MARK;
        done_pending[s] <= (done_pending[s] && !chosen_done)
                           || (done_valid && done_sub == SUB_W'(s));
        mark_pending[s] <= (mark_pending[s] && idle[s] && !chosen_mark)
                           || (mark_valid && mark_word[s]);
      end
    end
  end

  // SUBARRAY STATE
  logic [SUBARRAYS-1:0][1:0]        state_next;
  logic [SUBARRAYS-1:0][AGE_W-1:0]  age_next;

  always_comb begin
    for (int s = 0; s < SUBARRAYS; s++) begin
      state_next[s] = refresh_state[s];
      if (event_valid && event_select[s]) begin
        case (event_kind)
          EVENT_DONE: state_next[s] = STATE_IDLE;
          EVENT_ISSUE: state_next[s] = STATE_REFRESHING;
          default: state_next[s] = STATE_DUE;
        endcase
      end
      refresh_hold[s] = state_next[s] != STATE_IDLE;

      if (event_valid && event_select[s] && event_kind == EVENT_ISSUE) begin
        age_next[s] = '0;
      end else if (age[s] != '1) begin
        age_next[s] = age[s] + AGE_W'(1);
      end else begin
        age_next[s] = age[s];
      end
    end
  end

  // Ages start s x 13 cycles apart, so the forced refreshes after reset are spread over the
  // deadline period.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        refresh_state[s] <= STATE_IDLE;
        refresh_pointer[s] <= '0;
        age[s] <= AGE_W'(s * AGE_STEP);
        overdue[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        refresh_state[s] <= state_next[s];
        if (event_valid && event_select[s] && event_kind == EVENT_DONE) begin
          refresh_pointer[s] <= refresh_pointer[s] + GROUP_W'(1);
        end
        age[s] <= age_next[s];
        overdue[s] <= age_next[s] >= cfg_ref_deadline;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      // at most one refresh per cycle, only on an idle row
      assert ((choice & (choice - SUBARRAYS'(1))) == '0);
      if (update_valid && choice_kind == EVENT_ISSUE) begin
        assert ((choice & row_idle & due) == choice);
      end

      // completions only for a running refresh, and no sooner than tRFC after its issue
      if (done_valid) begin
        assert (int'(done_sub) < SUBARRAYS);
        assert (refresh_state[done_sub] == STATE_REFRESHING);
        assert (!done_pending[done_sub]);
        assert (age[done_sub] >= AGE_W'(cfg_trfc));
      end
    end
  end

endmodule
