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
  input logic [SUBARRAYS-1:0][GROUP_W-1:0]                     refresh_pointer
);

  localparam int TICKS_W = AGE_W - AGE_TICK_W;
  localparam logic [1:0] KIND_DONE = 2'd0;     // completion, in the order of the event kinds
  localparam logic [1:0] KIND_ISSUE = 2'd1;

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

endmodule
