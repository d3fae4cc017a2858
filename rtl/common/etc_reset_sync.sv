// Reset synchronizer: an asynchronous active-low reset in, a synchronous active-high reset out.
module etc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // The chain itself has no reset, because its input is the reset. It reads asserted
  // two edges after rst_n_async falls and released two edges after it rises.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
