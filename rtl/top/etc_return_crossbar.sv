// Return crossbar from the reassembly lanes to the quarter positions of a response.
module etc_return_crossbar
  import etc_pkg::*;
(
  input  logic [2*CHANNELS-1:0][SLICE_W-1:0]   slice_data,
  input  logic                                 read,
  input  logic                                 wide,
  input  logic [$clog2(CHANNELS)-1:0]          channel,
  input  logic [$clog2(CHANNELS)-1:0]          quarter,
  output logic [CHANNELS-1:0]                  quarter_mask,
  output logic [CHANNELS-1:0][QUARTER_W-1:0]   quarter_data
);

  // Slices 2c and 2c+1 hold lane c, low half first.
  logic [CHANNELS-1:0][QUARTER_W-1:0] lane_data;
  logic [QUARTER_W-1:0]               channel_data;

  assign lane_data = slice_data;
  assign channel_data = lane_data[channel];

  // QUARTER SELECT
  always_comb begin
    for (int q = 0; q < CHANNELS; q++) begin
      quarter_mask[q] = !wide || quarter == q[$clog2(CHANNELS)-1:0];
      if (!read) begin
        quarter_data[q] = '0;
      end else if (wide) begin
        quarter_data[q] = channel_data;
      end else begin
        quarter_data[q] = lane_data[q];
      end
    end
  end

endmodule
