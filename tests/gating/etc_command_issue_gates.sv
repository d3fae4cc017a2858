module etc_command_issue_gates
  import etc_pkg::*;
(
  input logic              core_clk,
  input logic              core_rst,
  input logic              access_forward,
  input logic              access_write,
  input logic [CODE_W-1:0] write_codeword,
  input logic [CODE_W-1:0] tx_wdata
);

  etc_gate_check #(
    .GROUP     ("tx_wdata"),
    .WIDTH     (CODE_W),
    .HAS_RESET (1'b1)
  ) u_check (
    .clk   (core_clk),
    .reset (core_rst),
    .load  (access_forward && access_write),
    .next  (write_codeword),
    .value (tx_wdata)
  );

endmodule
