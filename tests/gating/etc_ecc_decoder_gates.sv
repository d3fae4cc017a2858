module etc_ecc_decoder_gates
  import etc_pkg::*;
(
  input logic                          core_clk,
  input logic                          core_rst,
  input logic                          in_valid,
  input logic [CODE_W-1:0]             in_codeword,
  input logic [1:0][CHECK_W-1:0]       computed_check,
  input logic [1:0][CHECK_W-1:0]       syndrome,
  input logic [QUARTER_W-1:0]          syndrome_data,
  input logic                          syndrome_valid,
  input logic [QUARTER_W-1:0]          corrected_data,
  input logic [QUARTER_W-1:0]          ret_data
);

  localparam int DATA_W = HALF_CODE_W - CHECK_W;

  // Each half of the codeword is its data followed by its check bits
  logic [1:0][CHECK_W-1:0] syndrome_next;
  logic [QUARTER_W-1:0]    data_next;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      syndrome_next[h] = computed_check[h] ^ in_codeword[h*HALF_CODE_W + DATA_W +: CHECK_W];
      data_next[h*DATA_W +: DATA_W] = in_codeword[h*HALF_CODE_W +: DATA_W];
    end
  end

  etc_gate_check #(
    .GROUP ("syndrome_stage"),
    .WIDTH (2 * CHECK_W + QUARTER_W)
  ) u_syndrome_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (in_valid),
    .next  ({syndrome_next, data_next}),
    .value ({syndrome, syndrome_data})
  );

  etc_gate_check #(
    .GROUP ("return_data"),
    .WIDTH (QUARTER_W)
  ) u_return_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (syndrome_valid),
    .next  (corrected_data),
    .value (ret_data)
  );

endmodule
