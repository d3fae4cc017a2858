module etc_response_queue_gates
  import etc_pkg::*;
(
  input logic                                               clk,
  input logic                                               rst,
  input logic [RSP_ENTRIES-1:0]                             fill_target,
  input logic [CHANNELS-1:0]                                fill_mask,
  input logic [CHANNELS-1:0][QUARTER_W-1:0]                 fill_data,
  input logic [RSP_ENTRIES-1:0]                             entry_used,
  input logic [RSP_ENTRIES-1:0]                             entry_complete,
  input logic                                               rsp_ready,
  input logic [RSP_ENTRIES-1:0][CHANNELS-1:0][QUARTER_W-1:0] entry_data
);

  // Each quarter of an entry is a group of its own. It loads when a fill writes it, and on a pop
  // when the entry above is in use after that cycle's fill: it then takes the entry above with
  // that entry's fill of the same cycle. A quarter of an entry that a pop leaves unused holds.
  logic                                               pop;
  logic [RSP_ENTRIES:0]                               used_after;
  logic [RSP_ENTRIES:0][CHANNELS-1:0][QUARTER_W-1:0] filled;

  assign pop = entry_complete[0] && rsp_ready;

  always_comb begin
    for (int i = 0; i < RSP_ENTRIES; i++) begin
      used_after[i] = entry_used[i] || fill_target[i];
      for (int q = 0; q < CHANNELS; q++) begin
        filled[i][q] = (fill_target[i] && fill_mask[q]) ? fill_data[q] : entry_data[i][q];
      end
    end
    used_after[RSP_ENTRIES] = 1'b0;
    filled[RSP_ENTRIES] = '0;
  end

  for (genvar i = 0; i < RSP_ENTRIES; i++) begin : g_entry
    for (genvar q = 0; q < CHANNELS; q++) begin : g_quarter
      etc_gate_check #(
        .GROUP     ("response_queue_data"),
        .WIDTH     (QUARTER_W),
        .HAS_RESET (1'b1)
      ) u_check (
        .clk   (clk),
        .reset (rst),
        .load  ((fill_target[i] && fill_mask[q]) || (pop && used_after[i + 1])),
        .next  ((pop && used_after[i + 1]) ? filled[i + 1][q] : fill_data[q]),
        .value (entry_data[i][q])
      );
    end
  end

endmodule
