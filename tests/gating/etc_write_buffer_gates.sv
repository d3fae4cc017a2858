module etc_write_buffer_gates
  import etc_pkg::*;
(
  input logic                 core_clk,
  input logic                 core_rst,
  input logic                 wrq_valid,
  input logic [QUARTER_W-1:0] wrq_data,
  input logic                 write_valid,
  input logic [WBUF_W-1:0]    write_entry,
  input logic [QUARTER_W-1:0] write_data,
  input logic [CODE_W-1:0]    write_codeword,
  input logic [WBUF_ENTRIES-1:0][CODE_W-1:0] entry
);

  // ENTRIES
  for (genvar k = 0; k < WBUF_ENTRIES; k++) begin : g_entry
    etc_gate_check #(
      .GROUP ("write_buffer_entry"),
      .WIDTH (CODE_W)
    ) u_check (
      .clk   (core_clk),
      .reset (core_rst),
      .load  (write_valid && write_entry == WBUF_W'(k)),
      .next  (write_codeword),
      .value (entry[k])
    );
  end

  // INPUT REGISTER
  etc_gate_check #(
    .GROUP ("write_buffer_input"),
    .WIDTH (QUARTER_W)
  ) u_input_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (wrq_valid),
    .next  (wrq_data),
    .value (write_data)
  );

endmodule
