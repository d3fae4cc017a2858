module etc_response_queue_gates
  import etc_pkg::*;
(
  input logic                                               clk,
  input logic                                               rst,
  input logic [RSP_ENTRIES-1:0]                             fill_target,
  input logic [CHANNELS-1:0]                                fill_mask,
  input logic [CHANNELS-1:0][QUARTER_W-1:0]                 fill_data,
  input logic [RSP_ENTRIES-1:0]                             entry_complete,
  input logic                                               rsp_ready,
  input logic [RSP_ENTRIES-1:0][CHANNELS-1:0][QUARTER_W-1:0] entry_data
);

  // A pop takes the complete head, and every entry then takes the one above it, with that
  // entry's fill of the same cycle. The top entry takes zero.
  logic                                               pop;
  logic [RSP_ENTRIES:0][CHANNELS-1:0][QUARTER_W-1:0] filled;

  assign pop = entry_complete[0] && rsp_ready;

  always_comb begin
    for (int i = 0; i < RSP_ENTRIES; i++) begin
      for (int q = 0; q < CHANNELS; q++) begin
        filled[i][q] = (fill_target[i] && fill_mask[q]) ? fill_data[q] : entry_data[i][q];
      end
    end
    filled[RSP_ENTRIES] = '0;
  end

  for (genvar i = 0; i < RSP_ENTRIES; i++) begin : g_entry
    etc_gate_check #(
      .GROUP     ("response_queue_data"),
      .WIDTH     (VECTOR_W),
      .HAS_RESET (1'b1)
    ) u_check (
      .clk   (clk),
      .reset (rst),
      .load  (fill_target[i] || pop),
      .next  (pop ? filled[i + 1] : filled[i]),
      .value (entry_data[i])
    );
  end

endmodule
