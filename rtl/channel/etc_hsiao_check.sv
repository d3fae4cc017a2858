// Check bits of one (72,64) Hsiao half.
module etc_hsiao_check
  import etc_pkg::*;
(
  input  logic [HALF_CODE_W-CHECK_W-1:0] data,
  output logic [CHECK_W-1:0]             check
);

  localparam int DATA_W = HALF_CODE_W - CHECK_W;

  typedef logic [CHECK_W-1:0][DATA_W-1:0] mask_t;

  // Data bits of each check bit
  function automatic mask_t check_masks();
    mask_t masks;
    logic [CHECK_W-1:0] column;
    masks = '0;
    for (int i = 0; i < DATA_W; i++) begin
      column = hsiao_column(i);
      for (int j = 0; j < CHECK_W; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam mask_t MASK = check_masks();

  always_comb begin
    for (int j = 0; j < CHECK_W; j++) begin
      check[j] = ^(data & MASK[j]);
    end
  end

endmodule
