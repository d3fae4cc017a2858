// Capture registers of the TSV read bus on its own strobe.
module etc_capture
  import etc_pkg::*;
(
  input  logic              rx_clk,
  input  logic              rx_reset,
  input  logic [CODE_W-1:0] rx_data,
  input  logic              rx_valid,
  output logic [CODE_W-1:0] beat_data,
  output logic              beat_valid
);

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rx_valid;
    end
  end

  // Data bits have no reset, because beat_valid qualifies them.
  always_ff @(posedge rx_clk) begin
    beat_data <= rx_data;
  end

endmodule
