module etc_refresh_channel_gates
  import etc_pkg::*;
(
  input logic                                                  core_clk,
  input logic                                                  core_rst,
  input logic                                                  age_tick,
  input logic [SUBARRAYS-1:0]                                  choice,
  input logic [1:0]                                            choice_kind,
  input logic [SUBARRAYS-1:0][AGE_W-AGE_TICK_W-1:0]            age_next,
  input logic [SUBARRAYS-1:0][AGE_W-AGE_TICK_W-1:0]            age,
  input logic                                                  event_valid,
  input logic [1:0]                                            event_kind,
  input logic [SUB_W-1:0]                                      event_sub,
  input logic [GROUP_W-1:0]                                    event_group,
  input logic [SUBARRAYS-1:0][GROUP_W-1:0]                     refresh_pointer,
  input logic                                                  choice_valid,
  input logic [SUBARRAYS-1:0][1:0]                             state,
  input logic                                                  done_held,
  input logic [SUB_W-1:0]                                      done_held_sub,
  input logic                                                  choice_done,
  input logic [SUBARRAYS-1:0]                                  done_choice,
  input logic [SUBARRAYS-1:0]                                  done_waiting,
  input logic                                                  mark_valid,
  input logic [SUBARRAYS-1:0]                                  mark_word,
  input logic [SUBARRAYS-1:0]                                  mark_pending,
  input logic [SUBARRAYS-1:0]                                  guard,
  input logic [SUBARRAYS-1:0]                                  guard_seen,
  input logic [SUBARRAYS-1:0]                                  realign
);

  localparam int TICKS_W = AGE_W - AGE_TICK_W;
  localparam logic [1:0] KIND_DONE = 2'd0;     // completion, in the order of the event kinds
  localparam logic [1:0] KIND_ISSUE = 2'd1;
  localparam logic [1:0] KIND_MARK = 2'd2;
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_DUE = 2'd1;
  localparam logic [1:0] STATE_REFRESHING = 2'd2;

  // Ages start REFRESH_STAGGER cycles apart, rounded up to whole ticks
  function automatic logic [SUBARRAYS-1:0][TICKS_W-1:0] staggered_ages();
    logic [SUBARRAYS-1:0][TICKS_W-1:0] ages;
    for (int s = 0; s < SUBARRAYS; s++) begin
      ages[s] = TICKS_W'((s * REFRESH_STAGGER + (1 << AGE_TICK_W) - 1) >> AGE_TICK_W);
    end
    return ages;
  endfunction

  // AGES
  etc_gate_check #(
    .GROUP       ("refresh_ages"),
    .WIDTH       (SUBARRAYS * TICKS_W),
    .HAS_RESET   (1'b1),
    .RESET_VALUE (staggered_ages())
  ) u_age_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (age_tick || (choice_kind == KIND_ISSUE && choice != '0)),
    .next  (age_next),
    .value (age)
  );

  // POINTERS
  // A completion steps the pointer of its own subarray, past the group that the event names.
  logic [SUBARRAYS-1:0][GROUP_W-1:0] pointer_next;

  always_comb begin
    for (int s = 0; s < SUBARRAYS; s++) begin
      pointer_next[s] = (event_sub == SUB_W'(s)) ? event_group + GROUP_W'(1) : refresh_pointer[s];
    end
  end

  etc_gate_check #(
    .GROUP     ("refresh_pointers"),
    .WIDTH     (SUBARRAYS * GROUP_W),
    .HAS_RESET (1'b1)
  ) u_pointer_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (event_valid && event_kind == KIND_DONE),
    .next  (pointer_next),
    .value (refresh_pointer)
  );

  // UNGATED NEXT STATES
  logic [SUBARRAYS-1:0][1:0] expected_state;
  logic [SUBARRAYS-1:0]      expected_candidates;
  logic [SUBARRAYS-1:0]      expected_waiting;
  logic [SUBARRAYS-1:0]      expected_pending;
  logic [SUBARRAYS-1:0]      expected_realign;

  always_comb begin
    expected_candidates = done_waiting;
    if (done_held) expected_candidates[done_held_sub] = 1'b1;
    expected_waiting = expected_candidates & ~(choice_done ? done_choice : '0);

    for (int s = 0; s < SUBARRAYS; s++) begin
      expected_state[s] = state[s];
      if (choice[s]) begin
        case (choice_kind)
          KIND_DONE: expected_state[s] = STATE_IDLE;
          KIND_ISSUE: expected_state[s] = STATE_REFRESHING;
          KIND_MARK: expected_state[s] = STATE_DUE;
          default: expected_state[s] = 'x;
        endcase
      end

      expected_pending[s] = (mark_pending[s] && state[s] == STATE_IDLE && !(choice[s] && choice_kind == KIND_MARK))
                            || (mark_valid && mark_word[s]);
      expected_realign[s] = guard[s] && (!guard_seen[s] || (realign[s] && !(choice[s] && choice_kind == KIND_ISSUE)));
    end
  end

  // STATES
  etc_gate_check #(
    .GROUP     ("refresh_state"),
    .WIDTH     (SUBARRAYS * 2),
    .HAS_RESET (1'b1)
  ) u_state_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (choice_valid),
    .next  (expected_state),
    .value (state)
  );

  // WAITING COMPLETIONS
  etc_gate_check #(
    .GROUP     ("refresh_done_waiting"),
    .WIDTH     (SUBARRAYS),
    .HAS_RESET (1'b1)
  ) u_done_waiting_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (done_held || done_waiting != '0),
    .next  (expected_waiting),
    .value (done_waiting)
  );

  // PENDING MARKS
  etc_gate_check #(
    .GROUP     ("refresh_mark_pending"),
    .WIDTH     (SUBARRAYS),
    .HAS_RESET (1'b1)
  ) u_mark_pending_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (mark_valid || mark_pending != '0),
    .next  (expected_pending),
    .value (mark_pending)
  );

  // GUARD FLAGS
  etc_gate_check #(
    .GROUP     ("refresh_guard"),
    .WIDTH     (2 * SUBARRAYS),
    .HAS_RESET (1'b1)
  ) u_guard_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (guard != guard_seen || realign != '0),
    .next  ({guard, expected_realign}),
    .value ({guard_seen, realign})
  );

endmodule
