// Twelve-entry elastic buffer from the strobe domain into core_clk.
module etc_elastic_buffer
  import etc_pkg::*;
(
  input  logic              rx_clk,
  input  logic              rx_reset,
  input  logic              write_valid,
  input  logic [CODE_W-1:0] write_data,

  input  logic              core_clk,
  input  logic              read_hold,
  input  logic              read_reset,
  input  logic              lane_up,
  output logic              read_valid,   // a word left the buffer while the lane was up
  output logic [CODE_W-1:0] read_data,    // buffer read register
  output logic              overflow,
  output logic              underflow
);

  localparam int INDEX_W = $clog2(EBUF_ENTRIES);
  localparam logic [EBUF_PTR_W-1:0] LAST_COUNT = EBUF_PTR_W'(2 * EBUF_ENTRIES - 1);
  localparam logic [INDEX_W-1:0] LAST_INDEX = INDEX_W'(EBUF_ENTRIES - 1);
  localparam logic [EBUF_PTR_W-1:0] GRAY_RESET = gray24('0);

  // POINTER ARITHMETIC MODULO 24
  function automatic logic [EBUF_PTR_W-1:0] advance(input logic [EBUF_PTR_W-1:0] count);
    return (count == LAST_COUNT) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [EBUF_PTR_W-1:0] distance(
    input logic [EBUF_PTR_W-1:0] ahead,
    input logic [EBUF_PTR_W-1:0] behind
  );
    return (ahead >= behind) ? ahead - behind : ahead + EBUF_PTR_W'(2 * EBUF_ENTRIES) - behind;
  endfunction

  logic [CODE_W-1:0] entry [EBUF_ENTRIES];

  logic [EBUF_PTR_W-1:0] write_count;
  logic [INDEX_W-1:0]    write_index;
  logic [EBUF_PTR_W-1:0] write_gray;
  logic [EBUF_PTR_W-1:0] read_gray_seen;
  logic                  full;
  logic                  write_enable;
  logic                  overflow_toggle;

  logic [EBUF_PTR_W-1:0] read_count;
  logic [INDEX_W-1:0]    read_index;
  logic [EBUF_PTR_W-1:0] read_gray;
  logic [EBUF_PTR_W-1:0] write_gray_seen;
  logic [EBUF_PTR_W-1:0] write_count_seen;
  logic                  not_empty;
  logic                  consistent;
  logic                  read_enable;
  logic                  overflow_toggle_seen;
  logic                  overflow_toggle_last;

  // WRITE SIDE
  etc_sync #(
    .WIDTH       (EBUF_PTR_W),
    .RESET_VALUE (GRAY_RESET)
  ) u_read_pointer_sync (
    .clk (rx_clk),
    .rst (rx_reset),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  assign full = distance(write_count, gray24_count(read_gray_seen)) == EBUF_PTR_W'(EBUF_ENTRIES);
  assign write_enable = write_valid & ~full;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      write_count <= '0;
      write_index <= '0;
      write_gray <= GRAY_RESET;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_count <= advance(write_count);
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
        write_gray <= gray24(advance(write_count));
      end
      if (write_valid & full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // ENTRY STORAGE
  always_ff @(posedge rx_clk) begin
    if (write_enable) begin
      entry[write_index] <= write_data;
    end
  end

  // READ SIDE
  etc_sync #(
    .WIDTH       (EBUF_PTR_W),
    .RESET_VALUE (GRAY_RESET)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .rst (read_reset),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // Any code outside the 24 in use, or more than twelve words ahead of the reader, means
  // the pointers disagree. The reader then stops and reports an underflow.
  assign write_count_seen = gray24_count(write_gray_seen);
  assign not_empty = write_gray_seen != read_gray;
  assign consistent = (write_count_seen <= LAST_COUNT)
                    && (distance(write_count_seen, read_count) <= EBUF_PTR_W'(EBUF_ENTRIES));
  assign read_enable = not_empty & consistent & ~read_hold;

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_count <= '0;
      read_index <= '0;
      read_gray <= GRAY_RESET;
      read_valid <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (read_enable) begin
        read_count <= advance(read_count);
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
        read_gray <= gray24(advance(read_count));
      end
      read_valid <= read_enable & lane_up;
      underflow <= ~consistent & ~read_hold;
    end
  end

  // BUFFER READ REGISTER
  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_data <= entry[read_index];
    end
  end

  // OVERFLOW EVENT
  etc_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (core_clk),
    .rst (read_reset),
    .d   (overflow_toggle),
    .q   (overflow_toggle_seen)
  );

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      overflow_toggle_last <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_toggle_last <= overflow_toggle_seen;
      overflow <= (overflow_toggle_seen ^ overflow_toggle_last) & ~read_hold;
    end
  end

  // POINTER INVARIANTS
  write_never_passes_read: assert property (@(posedge rx_clk) disable iff (rx_reset)
    distance(write_count, gray24_count(read_gray_seen)) <= EBUF_PTR_W'(EBUF_ENTRIES));

  read_pointers_agree: assert property (@(posedge core_clk) disable iff (read_hold)
    consistent);

endmodule
