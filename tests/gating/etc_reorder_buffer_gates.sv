module etc_reorder_buffer_gates
  import etc_pkg::*;
#(
  parameter int CHANNEL_W = $clog2(CHANNELS)
) (
  input logic                             core_clk,
  input logic                             core_rst,
  input logic [SLOTS-1:0]                 alloc_hit,
  input logic [CHANNEL_W-1:0]             alloc_channel,
  input logic [SLOTS-1:0][CHANNEL_W-1:0]  alloc_quarter,
  input logic                             alloc_wide,
  input logic                             alloc_write,
  input logic [SLOTS-1:0][CHANNEL_W-1:0]  slot_channel,
  input logic [SLOTS-1:0][CHANNEL_W-1:0]  slot_quarter,
  input logic [SLOTS-1:0]                 slot_wide,
  input logic [SLOTS-1:0]                 slot_write,
  input logic [SLOTS-1:0]                 release_hit,
  input logic [CHANNELS-1:0]              alloc_done,
  input logic [SLOTS-1:0][CHANNELS-1:0]   done_set,
  input logic [SLOTS-1:0]                 error_set,
  input logic [SLOTS-1:0]                 slot_allocated,
  input logic [SLOTS-1:0][CHANNELS-1:0]   slot_done,
  input logic [SLOTS-1:0]                 slot_error
);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    etc_gate_check #(
      .GROUP     ("reorder_slot_fields"),
      .WIDTH     (2 * CHANNEL_W + 2),
      .HAS_RESET (1'b1)
    ) u_check (
      .clk   (core_clk),
      .reset (core_rst),
      .load  (alloc_hit[i]),
      .next  ({alloc_channel, alloc_quarter[i], alloc_wide, alloc_write}),
      .value ({slot_channel[i], slot_quarter[i], slot_wide[i], slot_write[i]})
    );
  end

  // A slot's allocated, done and error bits load in a cycle that allocates the slot, releases it
  // or marks one of its quarters done or failed. An allocation sets the slot with the done bits
  // of absent quarters and this cycle's completions; otherwise completions and errors add to
  // what the slot holds, and a release clears its allocated bit.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_state
    etc_gate_check #(
      .GROUP     ("reorder_slot_state"),
      .WIDTH     (CHANNELS + 2),
      .HAS_RESET (1'b1)
    ) u_check (
      .clk   (core_clk),
      .reset (core_rst),
      .load  (alloc_hit[i] || release_hit[i] || done_set[i] != '0 || error_set[i]),
      .next  (alloc_hit[i] ? {1'b1, alloc_done | done_set[i], error_set[i]}
                           : {slot_allocated[i] && !release_hit[i], slot_done[i] | done_set[i],
                              slot_error[i] || error_set[i]}),
      .value ({slot_allocated[i], slot_done[i], slot_error[i]})
    );
  end

endmodule
