// One register stage of the weight broadcast, without reset.
module etc_weight_stage
  import etc_pkg::*;
(
  input  logic                clk,
  input  logic                in_valid,
  input  logic [VECTOR_W-1:0] in_data,
  output logic                out_valid,
  output logic [VECTOR_W-1:0] out_data
);

  // The broadcast belongs to the tensor engine and must keep forwarding while the tile is in
  // reset, so these flops have no reset.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_data <= in_data;
  end

endmodule
