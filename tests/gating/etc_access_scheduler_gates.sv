module etc_access_scheduler_gates
  import etc_pkg::*;
#(
  parameter int REQUEST_W = 1 + ROW_W + COL_W + SUB_W + SLOT_W + WBUF_W
) (
  input logic                              core_clk,
  input logic                              core_rst,
  input logic [WINDOW-1:0]                 insert_select,
  input logic [REQUEST_W-1:0]              entering,
  input logic [WINDOW-1:0][REQUEST_W-1:0]  entry
);

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    etc_gate_check #(
      .GROUP     ("window_entry"),
      .WIDTH     (REQUEST_W),
      .HAS_RESET (1'b1)
    ) u_check (
      .clk   (core_clk),
      .reset (core_rst),
      .load  (insert_select[e]),
      .next  (entering),
      .value (entry[e])
    );
  end

endmodule
