// SEC-DED (144,128) encoder of one write quarter.
module etc_ecc_encoder
  import etc_pkg::*;
(
  input  logic [QUARTER_W-1:0] data,
  output logic [CODE_W-1:0]    codeword
);

  localparam int DATA_W = HALF_CODE_W - CHECK_W;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [CHECK_W-1:0] check;

    etc_hsiao_check u_check (
      .data  (data[h*DATA_W +: DATA_W]),
      .check (check)
    );

    assign codeword[h*HALF_CODE_W +: HALF_CODE_W] = {check, data[h*DATA_W +: DATA_W]};
  end

endmodule
