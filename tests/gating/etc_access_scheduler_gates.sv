module etc_access_scheduler_gates
  import etc_pkg::*;
#(
  parameter int REQUEST_W = 1 + ROW_W + COL_W + SUB_W + SLOT_W + WBUF_W,
  parameter int PAIRS = WINDOW * (WINDOW - 1) / 2
) (
  input logic                              core_clk,
  input logic                              core_rst,
  input logic [WINDOW-1:0]                 insert_select,
  input logic [REQUEST_W-1:0]              entering,
  input logic [WINDOW-1:0][REQUEST_W-1:0]  entry,
  input logic [WINDOW-1:0]                 insert_same,
  input logic [PAIRS-1:0]                  entry_order,
  input logic [PAIRS-1:0]                  entry_same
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

  // PAIR MATRICES
  // Pairs (a, b) with a < b are numbered in order of a, then b. An insert into a overrides
  // one into b.
  logic [PAIRS-1:0] order_next;
  logic [PAIRS-1:0] same_next;

  always_comb begin
    int index;
    index = 0;
    order_next = entry_order;
    same_next = entry_same;
    for (int a = 0; a < WINDOW; a++) begin
      for (int b = a + 1; b < WINDOW; b++) begin
        if (insert_select[a]) begin
          order_next[index] = 1'b0;
          same_next[index] = insert_same[b];
        end else if (insert_select[b]) begin
          order_next[index] = 1'b1;
          same_next[index] = insert_same[a];
        end
        index++;
      end
    end
  end

  etc_gate_check #(
    .GROUP     ("pair_matrices"),
    .WIDTH     (2 * PAIRS),
    .HAS_RESET (1'b1)
  ) u_pair_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (insert_select != '0),
    .next  ({order_next, same_next}),
    .value ({entry_order, entry_same})
  );

endmodule
