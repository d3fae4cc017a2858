// Refresh state, row-group pointer and refresh age of every subarray of one channel.
module etc_refresh_channel
  import etc_pkg::*;
#(
  parameter int TICK_W = 4                              // ages count ticks of 2**TICK_W cycles
)
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic                                init_done,
  input  logic                                age_tick,
  input  logic [AGE_W-1:0]                    cfg_ref_deadline,

  // stagger marks and partition completions
  input  logic                                mark_valid,
  input  logic [SUBARRAYS-1:0]                mark_word,
  input  logic                                done_valid,
  input  logic [SUB_W-1:0]                    done_sub,
  input  logic [SUBARRAYS-1:0]                row_idle,

  // state towards the scheduler: the hold for its free test, and the state and pointer that the
  // table holds, for its assertions
  output logic [SUBARRAYS-1:0]                refresh_hold,
  output logic [SUBARRAYS-1:0][1:0]           refresh_state,
  output logic [SUBARRAYS-1:0][GROUP_W-1:0]   refresh_pointer,

  // event applied at the end of this cycle, to the flops, the table and the window
  output logic                                event_valid,
  output logic [SUB_W-1:0]                    event_sub,
  output logic [GROUP_W-1:0]                  event_group,
  output logic                                event_busy,
  output logic                                event_due,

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
  localparam int TICKS_W = AGE_W - TICK_W;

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

  function automatic logic [SUB_W-1:0] sub_index(input logic [SUBARRAYS-1:0] one_hot);
    logic [SUB_W-1:0] index;
    index = '0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      if (one_hot[s]) index = index | SUB_W'(s);
    end
    return index;
  endfunction

  function automatic logic [SUBARRAYS-1:0] sub_bit(input logic [SUB_W-1:0] index);
    logic [SUBARRAYS-1:0] one_hot;
    for (int s = 0; s < SUBARRAYS; s++) begin
      one_hot[s] = index == SUB_W'(s);
    end
    return one_hot;
  endfunction

  // STATE
  logic [SUBARRAYS-1:0][1:0]         state;
  logic [SUBARRAYS-1:0][TICKS_W-1:0] age;            // ticks since the last refresh issued
  logic [TICKS_W-1:0]                deadline_ticks;
  logic                              done_held;
  logic [SUB_W-1:0]                  done_held_sub;
  logic [SUBARRAYS-1:0]              mark_pending;
  logic [SUB_W-1:0]                  mark_turn;       // subarray of the last stagger mark
  event_kind_t                       event_kind;
  logic [SUBARRAYS-1:0]              event_here;      // subarray of the event, one-hot

  assign event_here = event_valid ? sub_bit(event_sub) : '0;

  // EVENT CHOICE
  // One state change per channel per cycle keeps the table at one write per cycle. Completions
  // go first, then refresh issue, then deadline marks, then stagger marks. Stagger marks take
  // turns, because a dense table can mark faster than the channel refreshes and would otherwise
  // starve the high subarrays. The state flops follow the choice at once, and the event goes to
  // the table and the window in the next cycle. A subarray marked due in the last cycle does not
  // issue yet, because the window sees its hold only from this cycle on and may have picked it.
  logic [SUBARRAYS-1:0]             idle;
  logic [SUBARRAYS-1:0]             due;
  logic [SUBARRAYS-1:0]             overdue;
  logic [SUBARRAYS-1:0]             after_turn;
  logic [SUBARRAYS-1:0]             issue_candidates;
  logic [SUBARRAYS-1:0]             forced_candidates;
  logic [SUBARRAYS-1:0]             stagger_candidates;
  logic [SUBARRAYS-1:0]             issue_choice;
  logic [SUBARRAYS-1:0]             forced_choice;
  logic [SUBARRAYS-1:0]             stagger_choice;
  logic [SUBARRAYS-1:0]             choice;
  event_kind_t                      choice_kind;
  logic                             choice_valid;
  logic                             choice_forced;
  logic                             choice_stagger;

  always_comb begin
    for (int s = 0; s < SUBARRAYS; s++) begin
      idle[s] = state[s] == STATE_IDLE;
      due[s] = state[s] == STATE_DUE;
      overdue[s] = age[s] >= deadline_ticks;
      after_turn[s] = SUB_W'(s) > mark_turn;
    end

    issue_candidates = due & row_idle & ~(event_here & {SUBARRAYS{event_kind == EVENT_MARK}});
    forced_candidates = overdue & idle;
    stagger_candidates = mark_pending & idle;
    issue_choice = lowest_one(issue_candidates);
    forced_choice = lowest_one(forced_candidates);
    if ((stagger_candidates & after_turn) != '0) begin
      stagger_choice = lowest_one(stagger_candidates & after_turn);
    end else begin
      stagger_choice = lowest_one(stagger_candidates);
    end

    // A completion waits one cycle at most, since it always wins and never meets its own
    // subarray's event. A stagger candidate that is overdue would also be a forced one, so only a
    // forced choice counts as forced.
    choice = '0;
    choice_kind = EVENT_MARK;
    if (init_done) begin
      if (done_held) begin
        choice = sub_bit(done_held_sub);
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
    choice_valid = init_done && (done_held || issue_candidates != '0 || forced_candidates != '0
                                 || stagger_candidates != '0);
    choice_forced = init_done && !done_held && issue_candidates == '0 && forced_candidates != '0;
    choice_stagger = init_done && !done_held && issue_candidates == '0 && forced_candidates == '0
                     && stagger_candidates != '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_held <= 1'b0;
      done_held_sub <= '0;
      event_valid <= 1'b0;
      event_kind <= EVENT_MARK;
      event_sub <= '0;
      forced_refresh <= 1'b0;
    end else begin
      done_held <= done_valid;
      done_held_sub <= done_sub;
      event_valid <= choice_valid;
      event_kind <= choice_kind;
      event_sub <= sub_index(choice);
      forced_refresh <= choice_forced;
    end
  end

  // EVENT
  always_comb begin
    event_group = '0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      event_group = event_group | (refresh_pointer[s] & {GROUP_W{event_here[s]}});
    end
    event_busy = event_valid && event_kind == EVENT_ISSUE;
    event_due = event_valid && event_kind == EVENT_MARK;
  end

  // The refresh command leaves a cycle after its subarray turns from due to refreshing, which
  // only delays it behind the row cycle it waited for.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      iss_ref_valid <= 1'b0;
      iss_ref_sub <= '0;
      iss_ref_group <= '0;
    end else begin
      iss_ref_valid <= event_busy;
      iss_ref_sub <= event_sub;
      iss_ref_group <= event_group;
    end
  end

  // PENDING MARKS
  // A stagger mark for a subarray that is not idle is dropped, since its refresh is already due
  // or running.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mark_pending <= '0;
      mark_turn <= SUB_W'(SUBARRAYS - 1);
    end else begin
      if (choice_stagger) mark_turn <= sub_index(stagger_choice);
      for (int s = 0; s < SUBARRAYS; s++) begin
        mark_pending[s] <= (mark_pending[s] && idle[s] && !(choice[s] && choice_kind == EVENT_MARK))
                           || (mark_valid && mark_word[s]);
      end
    end
  end

  // SUBARRAY STATE
  // The row-group pointer steps in the event cycle, with the table write that names its group.
  logic [SUBARRAYS-1:0][1:0]         state_next;
  logic [SUBARRAYS-1:0][TICKS_W-1:0] age_next;
  logic [GROUP_W-1:0]                pointer_next;

  assign pointer_next = event_group + GROUP_W'(1);

  always_comb begin
    for (int s = 0; s < SUBARRAYS; s++) begin
      state_next[s] = state[s];
      if (choice[s]) begin
        case (choice_kind)
          EVENT_DONE: state_next[s] = STATE_IDLE;
          EVENT_ISSUE: state_next[s] = STATE_REFRESHING;
          default: state_next[s] = STATE_DUE;
        endcase
      end
      refresh_hold[s] = state[s] != STATE_IDLE;

      // the state before this cycle's event, as the table still holds it
      refresh_state[s] = state[s];
      if (event_here[s]) begin
        case (event_kind)
          EVENT_DONE: refresh_state[s] = STATE_REFRESHING;
          EVENT_ISSUE: refresh_state[s] = STATE_DUE;
          default: refresh_state[s] = STATE_IDLE;
        endcase
      end

      if (choice[s] && choice_kind == EVENT_ISSUE) begin
        age_next[s] = '0;
      end else if (age_tick && age[s] != '1) begin
        age_next[s] = age[s] + TICKS_W'(1);
      end else begin
        age_next[s] = age[s];
      end
    end
  end

  // The deadline is rounded down to whole ticks, so a forced refresh comes at most 30 cycles
  // before REF_DEADLINE and never after it. Ages start s x 13 cycles apart, rounded up to whole
  // ticks so that no forced refresh after reset comes later than with exact ages either. Each
  // channel keeps its own copy of the deadline, which its 32 compares load heavily.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      deadline_ticks <= TICKS_W'(DEADLINE_RESET >> TICK_W);
      for (int s = 0; s < SUBARRAYS; s++) begin
        state[s] <= STATE_IDLE;
        refresh_pointer[s] <= '0;
        age[s] <= TICKS_W'((s * AGE_STEP + (1 << TICK_W) - 1) >> TICK_W);
      end
    end else begin
      deadline_ticks <= cfg_ref_deadline[AGE_W-1:TICK_W];
      for (int s = 0; s < SUBARRAYS; s++) begin
        state[s] <= state_next[s];
        if (event_here[s] && event_kind == EVENT_DONE) begin
          refresh_pointer[s] <= pointer_next;
        end
        age[s] <= age_next[s];
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      // one event at most, and only one refresh per cycle, only on an idle row
      assert ((choice & (choice - SUBARRAYS'(1))) == '0);
      assert (choice_valid == (choice != '0));
      if (choice_kind == EVENT_ISSUE) begin
        assert ((choice & row_idle & due) == choice);
      end

      // completions only for a running refresh, and never for the subarray of the event
      // being applied
      if (done_valid) begin
        assert (int'(done_sub) < SUBARRAYS);
        assert (state[done_sub] == STATE_REFRESHING);
      end
      if (done_held) begin
        assert (init_done);
        assert (!event_here[done_held_sub]);
      end
    end
  end

endmodule
