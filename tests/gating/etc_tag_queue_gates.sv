module etc_tag_queue_gates
  import etc_pkg::*;
(
  input logic                    core_clk,
  input logic                    core_rst,
  input logic                    push_valid,
  input logic [SLOT_W-1:0]       push_slot,
  input logic [$clog2(TAGS):0]   tail,
  input logic [TAGS-1:0][SLOT_W-1:0] slot
);

  localparam int INDEX_W = $clog2(TAGS);

  for (genvar j = 0; j < TAGS; j++) begin : g_slot
    etc_gate_check #(
      .GROUP ("tag_queue_slot"),
      .WIDTH (SLOT_W)
    ) u_check (
      .clk   (core_clk),
      .reset (core_rst),
      .load  (push_valid && tail[INDEX_W-1:0] == INDEX_W'(j)),
      .next  (push_slot),
      .value (slot[j])
    );
  end

endmodule
