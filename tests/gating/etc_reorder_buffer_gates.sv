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
  input logic [SLOTS-1:0]                 slot_write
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

endmodule
