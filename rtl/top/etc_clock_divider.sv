// Divide-by-two toggle register.
module etc_clock_divider (
  input  logic clk,
  input  logic clear,
  output logic divided
);

  // The blocking assignment makes a simulated csr_clk edge come before the core flops take
  // their new values, as in silicon. With a nonblocking one, every core-to-csr path would be
  // simulated one core cycle early. divided is read only as a clock.
  always_ff @(posedge clk) begin
    if (clear) begin
      divided = 1'b0;
    end else begin
      divided = ~divided;
    end
  end

endmodule
