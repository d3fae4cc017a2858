// Reorder slots of the reads outstanding on the lane, in issue order.
module etc_tag_queue
  import etc_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              push_valid,
  input  logic [SLOT_W-1:0] push_slot,
  input  logic              beat_valid,
  input  logic              lane_up,

  output logic              pop_valid,
  output logic              pop_flush,
  output logic [SLOT_W-1:0] pop_slot,
  output logic              orphan,     // a beat arrived with no read outstanding
  output logic              idle        // no entry held and none arriving
);

  localparam int INDEX_W = $clog2(TAGS);

  // Each slot has a clock gate of its own, so the array has several clocked drivers. It is
  // packed, so that no tool reads it as a memory with one write port a clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [TAGS-1:0][SLOT_W-1:0] slot;
  /* verilator lint_on MULTIDRIVEN */
  logic [TAGS-1:0]    slot_load;
  logic [TAGS-1:0]    slot_clock;
  logic [INDEX_W:0]   head;
  logic [INDEX_W:0]   tail;
  logic               empty;
  logic               full;

  assign empty = head == tail;
  assign full = (head[INDEX_W] != tail[INDEX_W]) && (head[INDEX_W-1:0] == tail[INDEX_W-1:0]);

  // POP
  // A returning beat takes the head. Otherwise, while the lane is not up, the head is
  // flushed one entry a cycle and returns with an error.
  assign pop_valid = ~empty & (beat_valid | ~lane_up);
  assign pop_flush = ~beat_valid;
  assign pop_slot = slot[head[INDEX_W-1:0]];
  assign orphan = beat_valid & empty;

  // A read held back in the cycle the lane comes up is pushed one edge later, so the lane
  // must wait for it as well as for the queue.
  assign idle = empty & ~push_valid;

  // POINTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (pop_valid) begin
        head <= head + 1'b1;
      end
      if (push_valid) begin
        tail <= tail + 1'b1;
      end
    end
  end

  // STORAGE
  for (genvar j = 0; j < TAGS; j++) begin : g_slot
    assign slot_load[j] = push_valid && (tail[INDEX_W-1:0] == INDEX_W'(j));

    etc_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_load[j]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[j])
    );

    always_ff @(posedge slot_clock[j]) begin
      slot[j] <= push_slot;
    end
  end

  // The checks start once the core reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  // The top holds at most TAGS reads outstanding per lane, one per reorder slot.
  never_pushed_when_full: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen)
    !(push_valid && full && !pop_valid));

endmodule
