module etc_elastic_buffer_gates
  import etc_pkg::*;
(
  input logic                    rx_clk,
  input logic                    rx_reset,
  input logic                    write_enable,
  input logic [EBUF_ENTRIES-1:0] write_select,
  input logic [CODE_W-1:0]       write_data,
  input logic [CODE_W-1:0]       entry [EBUF_ENTRIES],
  input logic                    core_clk,
  input logic                    read_reset,
  input logic                    read_enable,
  input logic [CODE_W-1:0]       read_word,
  input logic [CODE_W-1:0]       read_data
);

  // WORDS
  for (genvar i = 0; i < EBUF_ENTRIES; i++) begin : g_word
    etc_gate_check #(
      .GROUP ("elastic_word"),
      .WIDTH (CODE_W)
    ) u_check (
      .clk   (rx_clk),
      .reset (rx_reset),
      .load  (write_enable && write_select[i]),
      .next  (write_data),
      .value (entry[i])
    );
  end

  // READ REGISTER
  etc_gate_check #(
    .GROUP ("buffer_read_register"),
    .WIDTH (CODE_W)
  ) u_read_check (
    .clk   (core_clk),
    .reset (read_reset),
    .load  (read_enable),
    .next  (read_word),
    .value (read_data)
  );

endmodule
