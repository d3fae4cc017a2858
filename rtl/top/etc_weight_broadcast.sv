// Weight broadcast pass-through: one stage at the west end of the partition row, one at the east.
module etc_weight_broadcast
  import etc_pkg::*;
(
  input  logic                core_clk,
  input  logic                wbc_in_valid,
  input  logic [VECTOR_W-1:0] wbc_in_data,
  output logic                wbc_out_valid,
  output logic [VECTOR_W-1:0] wbc_out_data
);

  logic                middle_valid;
  logic [VECTOR_W-1:0] middle_data;

  etc_weight_stage u_stage_west (
    .clk       (core_clk),
    .in_valid  (wbc_in_valid),
    .in_data   (wbc_in_data),
    .out_valid (middle_valid),
    .out_data  (middle_data)
  );

  etc_weight_stage u_stage_east (
    .clk       (core_clk),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .out_valid (wbc_out_valid),
    .out_data  (wbc_out_data)
  );

endmodule
