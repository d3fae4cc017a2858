// Reorder slots of the reads outstanding on the lane, in issue order.
module etc_tag_queue
  import etc_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst,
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

  logic [SLOT_W-1:0]  slot [TAGS];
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
  always_ff @(posedge core_clk) begin
    if (push_valid) begin
      slot[tail[INDEX_W-1:0]] <= push_slot;
    end
  end

  // The top holds at most TAGS reads outstanding per lane, one per reorder slot.
  never_pushed_when_full: assert property (@(posedge core_clk) disable iff (core_rst)
    !(push_valid && full && !pop_valid));

endmodule
