// SEC-DED (144,128) decoder and the partition's read return register.
module etc_ecc_decoder
  import etc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic                 in_flush,      // return the slot with an error, ignore the word
  input  logic                 late_flush,    // return the word in the syndrome stage with an error
  input  logic [SLOT_W-1:0]    in_slot,
  input  logic [CODE_W-1:0]    in_codeword,

  output logic                 ret_valid,
  output logic [SLOT_W-1:0]    ret_slot,
  output logic [QUARTER_W-1:0] ret_data,
  output logic                 ret_error,
  output logic                 corrected,
  output logic                 uncorrected
);

  localparam int DATA_W = HALF_CODE_W - CHECK_W;

  typedef logic [DATA_W-1:0][CHECK_W-1:0] column_table_t;

  function automatic column_table_t column_table();
    column_table_t columns;
    for (int i = 0; i < DATA_W; i++) begin
      columns[i] = hsiao_column(i);
    end
    return columns;
  endfunction

  localparam column_table_t COLUMN = column_table();

  logic [1:0][CHECK_W-1:0] computed_check;

  logic                     syndrome_valid;
  logic                     syndrome_flush;
  logic [SLOT_W-1:0]        syndrome_slot;
  logic [1:0][CHECK_W-1:0]  syndrome;
  logic [QUARTER_W-1:0]     syndrome_data;
  logic                     syndrome_clock;
  logic                     return_clock;

  logic [1:0][DATA_W-1:0]   flip;
  logic [1:0]               check_bit_error;
  logic [1:0]               correctable;
  logic [1:0]               uncorrectable;
  logic [QUARTER_W-1:0]     corrected_data;

  // SYNDROMES
  for (genvar h = 0; h < 2; h++) begin : g_syndrome
    etc_hsiao_check u_check (
      .data  (in_codeword[h*HALF_CODE_W +: DATA_W]),
      .check (computed_check[h])
    );
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      syndrome_valid <= 1'b0;
      syndrome_flush <= 1'b0;
      syndrome_slot <= '0;
    end else begin
      syndrome_valid <= in_valid;
      if (in_valid) begin
        syndrome_flush <= in_flush;
        syndrome_slot <= in_slot;
      end
    end
  end

  etc_clock_gate u_syndrome_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clock)
  );

  always_ff @(posedge syndrome_clock) begin
    for (int h = 0; h < 2; h++) begin
      syndrome[h] <= computed_check[h] ^ in_codeword[h*HALF_CODE_W + DATA_W +: CHECK_W];
      syndrome_data[h*DATA_W +: DATA_W] <= in_codeword[h*HALF_CODE_W +: DATA_W];
    end
  end

  // CORRECTION
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < DATA_W; i++) begin
        flip[h][i] = syndrome[h] == COLUMN[i];
      end

      // single error in a check bit
      check_bit_error[h] = 1'b0;
      for (int j = 0; j < CHECK_W; j++) begin
        check_bit_error[h] = check_bit_error[h] | (syndrome[h] == CHECK_W'(1 << j));
      end

      correctable[h] = (|flip[h]) | check_bit_error[h];
      uncorrectable[h] = (syndrome[h] != '0) & ~correctable[h];
      corrected_data[h*DATA_W +: DATA_W] = syndrome_data[h*DATA_W +: DATA_W] ^ flip[h];
    end
  end

  // RETURN REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ret_valid <= 1'b0;
      ret_slot <= '0;
      ret_error <= 1'b0;
      corrected <= 1'b0;
      uncorrected <= 1'b0;
    end else begin
      ret_valid <= syndrome_valid;
      if (syndrome_valid) begin
        ret_slot <= syndrome_slot;
      end
      ret_error <= syndrome_valid & (syndrome_flush | late_flush | (|uncorrectable));
      corrected <= syndrome_valid & ~syndrome_flush & (|correctable);
      uncorrected <= syndrome_valid & ~syndrome_flush & (|uncorrectable);
    end
  end

  etc_clock_gate u_return_gate (
    .clk         (core_clk),
    .enable      (syndrome_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    ret_data <= corrected_data;
  end

endmodule
