module etc_response_queue_gates
  import etc_pkg::*;
(
  input logic                                               clk,
  input logic                                               rst,
  input logic [RSP_ENTRIES-1:0]                             fill_target,
  input logic [CHANNELS-1:0]                                fill_mask,
  input logic [CHANNELS-1:0][QUARTER_W-1:0]                 fill_data,
  input logic [$clog2(RSP_ENTRIES)-1:0]                     head,
  input logic [RSP_ENTRIES-1:0][CHANNELS-1:0][QUARTER_W-1:0] entry_data
);

  // Each quarter of a slot is a group of its own. Entry i of the queue keeps its data in slot
  // (head + i) mod RSP_ENTRIES, so a quarter of slot s loads when a fill writes that quarter of
  // entry (s - head) mod RSP_ENTRIES, with the fill's data, and holds at every other edge: a pop
  // moves head, not the data.
  for (genvar s = 0; s < RSP_ENTRIES; s++) begin : g_slot
    logic writes_slot;

    always_comb begin
      writes_slot = 1'b0;
      for (int i = 0; i < RSP_ENTRIES; i++) begin
        if ((int'(head) + i) % RSP_ENTRIES == s && fill_target[i]) writes_slot = 1'b1;
      end
    end

    for (genvar q = 0; q < CHANNELS; q++) begin : g_quarter
      etc_gate_check #(
        .GROUP     ("response_queue_data"),
        .WIDTH     (QUARTER_W),
        .HAS_RESET (1'b1)
      ) u_check (
        .clk   (clk),
        .reset (rst),
        .load  (writes_slot && fill_mask[q]),
        .next  (fill_data[q]),
        .value (entry_data[s][q])
      );
    end
  end

endmodule
