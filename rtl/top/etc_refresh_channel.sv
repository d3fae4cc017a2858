// Refresh state, row-group pointer and refresh age of every subarray of one channel.
module etc_refresh_channel
  import etc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic                                scan_en,
  input  logic                                init_done,
  input  logic                                age_tick,
  input  logic [1:0]                          window_ticks,    // ticks from now to the last quarter of a pick next cycle
  input  logic [AGE_W-1:0]                    cfg_ref_deadline,
  input  logic                                core_quiet,      // no request outstanding

  // stagger marks and partition completions
  input  logic                                mark_valid,
  input  logic [SUBARRAYS-1:0]                mark_word,
  input  logic                                done_valid,
  input  logic [SUB_W-1:0]                    done_sub,
  input  logic [SUBARRAYS-1:0]                row_idle,
  input  logic [SUBARRAYS-1:0]                guard,           // subarrays of a starving request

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
  output logic                                event_idle,      // the event is a refresh issued from idle

  // refresh command
  output logic                                iss_ref_valid,
  output logic [SUB_W-1:0]                    iss_ref_sub,
  output logic [GROUP_W-1:0]                  iss_ref_group,
  output logic                                forced_refresh   // the event is a refresh that the deadline forced
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_DUE = 2'd1;
  localparam logic [1:0] STATE_REFRESHING = 2'd2;
  localparam int TICKS_W = AGE_W - AGE_TICK_W;
  localparam logic [TICKS_W-1:0] LIMIT_TICKS = TICKS_W'(DEADLINE_LIMIT >> AGE_TICK_W);
  localparam logic [TICKS_W-1:0] MIN_TICKS = TICKS_W'(DEADLINE_MIN >> AGE_TICK_W);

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

  // The lowest candidate above the last one served, or else the lowest of all.
  function automatic logic [SUBARRAYS-1:0] next_in_turn(input logic [SUBARRAYS-1:0] vector,
                                                        input logic [SUB_W-1:0] last);
    logic [SUBARRAYS-1:0] after;
    for (int s = 0; s < SUBARRAYS; s++) begin
      after[s] = SUB_W'(s) > last;
    end
    return ((vector & after) != '0) ? lowest_one(vector & after) : lowest_one(vector);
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
  logic [SUBARRAYS-1:0]              deadline_hold;
  logic [SUBARRAYS-1:0]              hold_seen;      // refresh_hold of the last cycle
  logic [SUBARRAYS-1:0]              guard_seen;     // guard of the last cycle
  logic [SUBARRAYS-1:0]              realign;        // guarded, and its guard refresh not yet chosen
  logic                              done_held;
  logic [SUB_W-1:0]                  done_held_sub;
  logic [SUBARRAYS-1:0]              done_waiting;
  logic [SUB_W-1:0]                  done_turn;      // subarray of the last completion applied
  logic [SUBARRAYS-1:0]              mark_pending;
  logic [SUB_W-1:0]                  mark_turn;      // subarray of the last stagger mark
  event_kind_t                       event_kind;
  logic [SUBARRAYS-1:0]              event_here;     // subarray of the event, one-hot

  assign event_here = event_valid ? sub_bit(event_sub) : '0;

  // DEADLINE HOLD
  // The deadline is taken in whole ticks, from DEADLINE_MIN to DEADLINE_LIMIT, and only while no
  // request is outstanding, so that no pick made under a longer deadline is still issuing when a
  // shorter one takes effect. A subarray is held from new picks once its age would reach the
  // deadline before the last quarter of the next pick that the hold can still stop is issued, so
  // no access is issued past the deadline.
  logic [TICKS_W-1:0] hold_ticks;
  logic [TICKS_W-1:0] written_ticks;

  assign hold_ticks = deadline_ticks - TICKS_W'(window_ticks);
  assign written_ticks = cfg_ref_deadline[AGE_W-1:AGE_TICK_W];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      deadline_ticks <= TICKS_W'(DEADLINE_RESET >> AGE_TICK_W);
      deadline_hold <= '0;
      hold_seen <= '0;
    end else begin
      if (core_quiet) begin
        if (written_ticks > LIMIT_TICKS) begin
          deadline_ticks <= LIMIT_TICKS;
        end else if (written_ticks < MIN_TICKS) begin
          deadline_ticks <= MIN_TICKS;
        end else begin
          deadline_ticks <= written_ticks;
        end
      end
      for (int s = 0; s < SUBARRAYS; s++) begin
        deadline_hold[s] <= age[s] >= hold_ticks;
      end
      hold_seen <= refresh_hold;
    end
  end

  // EVENT CHOICE
  // One state change per channel per cycle keeps the table at one write per cycle. Refresh
  // issue goes first, so a held subarray waits for at most the other subarrays' issues. A
  // held subarray is issued straight from idle, without a mark. Completions come next and
  // wait in done_waiting, then stagger marks. Completions and marks take turns, because a
  // dense table or a short deadline could otherwise starve the high subarrays. A subarray
  // issues only once its hold was already set in the last cycle, because the window sees a
  // hold a cycle late and may still have picked it. A guarded subarray takes no marks, and
  // once after the guard starts it is held and refreshed from idle, after any refresh that was
  // already running, so that the guarded subarrays come free together.
  logic [SUBARRAYS-1:0]             idle;
  logic [SUBARRAYS-1:0]             due;
  logic [SUBARRAYS-1:0]             issue_candidates;
  logic [SUBARRAYS-1:0]             done_candidates;
  logic [SUBARRAYS-1:0]             stagger_candidates;
  logic [SUBARRAYS-1:0]             issue_choice;
  logic [SUBARRAYS-1:0]             done_choice;
  logic [SUBARRAYS-1:0]             stagger_choice;
  logic [SUBARRAYS-1:0]             choice;
  event_kind_t                      choice_kind;
  logic                             choice_valid;
  logic                             choice_forced;
  logic                             choice_idle;
  logic                             choice_done;
  logic                             choice_stagger;

  always_comb begin
    for (int s = 0; s < SUBARRAYS; s++) begin
      idle[s] = state[s] == STATE_IDLE;
      due[s] = state[s] == STATE_DUE;
    end

    issue_candidates = (due | (idle & (deadline_hold | realign))) & row_idle & hold_seen;
    done_candidates = done_waiting | (done_held ? sub_bit(done_held_sub) : '0);
    stagger_candidates = mark_pending & idle & ~guard;
    issue_choice = lowest_one(issue_candidates);
    done_choice = next_in_turn(done_candidates, done_turn);
    stagger_choice = next_in_turn(stagger_candidates, mark_turn);

    choice = '0;
    choice_kind = EVENT_MARK;
    if (init_done) begin
      if (issue_candidates != '0) begin
        choice = issue_choice;
        choice_kind = EVENT_ISSUE;
      end else if (done_candidates != '0) begin
        choice = done_choice;
        choice_kind = EVENT_DONE;
      end else begin
        choice = stagger_choice;
      end
    end
    choice_valid = init_done && (issue_candidates != '0 || done_candidates != '0 || stagger_candidates != '0);
    choice_idle = init_done && (issue_choice & idle) != '0;
    choice_forced = init_done && (issue_choice & idle & deadline_hold) != '0;
    choice_done = init_done && issue_candidates == '0 && done_candidates != '0;
    choice_stagger = init_done && issue_candidates == '0 && done_candidates == '0 && stagger_candidates != '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_held <= 1'b0;
      done_held_sub <= '0;
      done_turn <= SUB_W'(SUBARRAYS - 1);
      event_valid <= 1'b0;
      event_kind <= EVENT_MARK;
      event_sub <= '0;
      event_idle <= 1'b0;
      forced_refresh <= 1'b0;
    end else begin
      done_held <= done_valid;
      done_held_sub <= done_sub;
      if (choice_done) done_turn <= sub_index(done_choice);
      event_valid <= choice_valid;
      event_kind <= choice_kind;
      event_sub <= sub_index(choice);
      event_idle <= choice_idle;
      forced_refresh <= choice_forced;
    end
  end

  // WAITING COMPLETIONS
  // Only a completion held from the last cycle, or one already waiting, can change the flags.
  logic done_waiting_enable;
  logic done_waiting_clk;

  assign done_waiting_enable = core_rst | done_held | (done_waiting != '0);

  etc_clock_gate u_done_waiting_gate (
    .clk         (core_clk),
    .enable      (done_waiting_enable),
    .test_enable (scan_en),
    .gated_clk   (done_waiting_clk)
  );

  always_ff @(posedge done_waiting_clk) begin
    if (core_rst) begin
      done_waiting <= '0;
    end else begin
      done_waiting <= done_candidates & ~(choice_done ? done_choice : '0);
    end
  end

  gate_open_in_reset_done_waiting: assert property (@(posedge core_clk) core_rst !== 1'b1 || done_waiting_enable);

  // EVENT
  always_comb begin
    event_group = '0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      event_group = event_group | (refresh_pointer[s] & {GROUP_W{event_here[s]}});
    end
    event_busy = event_valid && event_kind == EVENT_ISSUE;
    event_due = event_valid && event_kind == EVENT_MARK;
  end

  // The refresh command leaves a cycle after its subarray turns refreshing, which only delays
  // it behind the row cycle it waited for.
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
  // or running. A mark still waiting when its subarray is refreshed from idle is dropped too.
  // Without a new mark and with none pending, the flags stay clear.
  logic mark_pending_enable;
  logic mark_pending_clk;

  assign mark_pending_enable = core_rst | mark_valid | (mark_pending != '0);

  etc_clock_gate u_mark_pending_gate (
    .clk         (core_clk),
    .enable      (mark_pending_enable),
    .test_enable (scan_en),
    .gated_clk   (mark_pending_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      mark_turn <= SUB_W'(SUBARRAYS - 1);
    end else if (choice_stagger) begin
      mark_turn <= sub_index(stagger_choice);
    end
  end

  always_ff @(posedge mark_pending_clk) begin
    if (core_rst) begin
      mark_pending <= '0;
    end else begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        mark_pending[s] <= (mark_pending[s] && idle[s] && !(choice[s] && choice_kind == EVENT_MARK))
                           || (mark_valid && mark_word[s]);
      end
    end
  end

  gate_open_in_reset_mark_pending: assert property (@(posedge core_clk) core_rst !== 1'b1 || mark_pending_enable);

  // GUARD REFRESH
  // With the guard as it was and no subarray realigning, both flag sets stay as they are.
  logic guard_enable;
  logic guard_clk;

  assign guard_enable = core_rst | (guard != guard_seen) | (realign != '0);

  etc_clock_gate u_guard_gate (
    .clk         (core_clk),
    .enable      (guard_enable),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  gate_open_in_reset_guard: assert property (@(posedge core_clk) core_rst !== 1'b1 || guard_enable);

  always_ff @(posedge guard_clk) begin
    if (core_rst) begin
      guard_seen <= '0;
      realign <= '0;
    end else begin
      guard_seen <= guard;
      for (int s = 0; s < SUBARRAYS; s++) begin
        realign[s] <= guard[s] && (!guard_seen[s] || (realign[s] && !(choice[s] && choice_kind == EVENT_ISSUE)));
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
      refresh_hold[s] = state[s] != STATE_IDLE || deadline_hold[s] || realign[s];

      // the state before this cycle's event, as the table still holds it
      refresh_state[s] = state[s];
      if (event_here[s]) begin
        case (event_kind)
          EVENT_DONE: refresh_state[s] = STATE_REFRESHING;
          EVENT_ISSUE: refresh_state[s] = event_idle ? STATE_IDLE : STATE_DUE;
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

  // A state changes only with a choice, so the channel's states share a gate that opens on any.
  logic state_enable;
  logic state_clk;

  assign state_enable = core_rst | choice_valid;

  etc_clock_gate u_state_gate (
    .clk         (core_clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (core_rst) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        state[s] <= STATE_IDLE;
      end
    end else begin
      state <= state_next;
    end
  end

  gate_open_in_reset_state: assert property (@(posedge core_clk) core_rst !== 1'b1 || state_enable);

  // REFRESH AGES
  // Ages start REFRESH_STAGGER cycles apart, rounded up to whole ticks, so that the refreshes
  // forced after reset are spread over the deadline and none comes later than with exact ages.
  logic age_enable;
  logic age_clk;

  assign age_enable = core_rst | age_tick | (choice_kind == EVENT_ISSUE && choice != '0);

  etc_clock_gate u_age_gate (
    .clk         (core_clk),
    .enable      (age_enable),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (core_rst) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        age[s] <= TICKS_W'((s * REFRESH_STAGGER + (1 << AGE_TICK_W) - 1) >> AGE_TICK_W);
      end
    end else begin
      age <= age_next;
    end
  end

  // Edges at which the reset is still unknown after power-up are not judged.
  gate_open_in_reset_age: assert property (@(posedge core_clk) core_rst !== 1'b1 || age_enable);

  // ROW-GROUP POINTERS
  // The gate serves the whole channel, so each pointer keeps its own select.
  logic                              pointer_enable;
  logic                              pointer_clk;
  logic [SUBARRAYS-1:0][GROUP_W-1:0] pointer_update;

  assign pointer_enable = core_rst | (event_valid && event_kind == EVENT_DONE);

  always_comb begin
    for (int s = 0; s < SUBARRAYS; s++) begin
      pointer_update[s] = (event_here[s] && event_kind == EVENT_DONE) ? pointer_next : refresh_pointer[s];
    end
  end

  etc_clock_gate u_refresh_pointer_gate (
    .clk         (core_clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (core_rst) begin
      refresh_pointer <= '0;
    end else begin
      refresh_pointer <= pointer_update;
    end
  end

  gate_open_in_reset_refresh_pointer: assert property (@(posedge core_clk) core_rst !== 1'b1 || pointer_enable);

  // ASSERTIONS
  // The checks start once the core reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && reset_seen) begin
      // one event at most, and a refresh only on an idle row of a subarray held since the
      // last cycle
      assert ((choice & (choice - SUBARRAYS'(1))) == '0);
      assert (choice_valid == (choice != '0));
      if (choice_kind == EVENT_ISSUE) begin
        assert ((choice & row_idle & hold_seen & (due | idle)) == choice);
      end

      // completions only for a running refresh, one at a time for each subarray
      if (done_valid) begin
        assert (int'(done_sub) < SUBARRAYS);
        assert (state[done_sub] == STATE_REFRESHING);
        assert (!done_candidates[done_sub]);
      end
      if (done_held) begin
        assert (init_done);
      end
      assert ((done_candidates & (idle | due)) == '0);
    end
  end

endmodule
