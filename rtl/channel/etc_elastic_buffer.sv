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

  localparam logic [EBUF_PTR_W-1:0] LAST_COUNT = EBUF_PTR_W'(2 * EBUF_ENTRIES - 1);
  localparam logic [EBUF_PTR_W-1:0] GRAY_RESET = gray24('0);
  localparam logic [EBUF_ENTRIES-1:0] FIRST_ENTRY = EBUF_ENTRIES'(1);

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

  // Entries are selected one-hot on both sides, so no select value names a missing entry.
  function automatic logic [EBUF_ENTRIES-1:0] next_entry(input logic [EBUF_ENTRIES-1:0] select);
    return {select[EBUF_ENTRIES-2:0], select[EBUF_ENTRIES-1]};
  endfunction

  function automatic logic single_entry(input logic [EBUF_ENTRIES-1:0] select);
    return select != '0 && (select & (select - 1'b1)) == '0;
  endfunction

  logic [CODE_W-1:0] entry [EBUF_ENTRIES];

  logic [EBUF_PTR_W-1:0]   write_count;
  logic [EBUF_ENTRIES-1:0] write_select;
  logic [EBUF_PTR_W-1:0]   write_gray;
  logic [EBUF_PTR_W-1:0]   read_gray_seen;
  logic                    full;
  logic                    write_enable;
  logic                    overflow_toggle;

  logic [EBUF_PTR_W-1:0]   read_count;
  logic [EBUF_ENTRIES-1:0] read_select;
  logic [EBUF_PTR_W-1:0]   read_gray;
  logic [EBUF_PTR_W-1:0]   write_gray_seen;
  logic [EBUF_PTR_W-1:0]   write_count_seen;
  logic                    not_empty;
  logic                    consistent;
  logic                    read_enable;
  logic                    overflow_toggle_seen;
  logic                    overflow_toggle_last;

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
      write_select <= FIRST_ENTRY;
      write_gray <= GRAY_RESET;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_count <= advance(write_count);
        write_select <= next_entry(write_select);
        write_gray <= gray24(advance(write_count));
      end
      if (write_valid & full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // ENTRY STORAGE
  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < EBUF_ENTRIES; i++) begin
      if (write_enable && write_select[i]) begin
        entry[i] <= write_data;
      end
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
      read_select <= FIRST_ENTRY;
      read_gray <= GRAY_RESET;
      read_valid <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (read_enable) begin
        read_count <= advance(read_count);
        read_select <= next_entry(read_select);
        read_gray <= gray24(advance(read_count));
      end
      read_valid <= read_enable & lane_up;
      underflow <= ~consistent & ~read_hold;
    end
  end

  // BUFFER READ REGISTER
  logic [CODE_W-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int i = 0; i < EBUF_ENTRIES; i++) begin
      read_word = read_word | (entry[i] & {CODE_W{read_select[i]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      read_data <= read_word;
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
  // The checks start after the first reset of their side that has lasted CHECK_START cycles.
  // At power-up the synchronized resets hold random values for a few cycles and may pulse,
  // and such a pulse resets one side while the other still runs from random pointers. The
  // flags are two-state, so they start at zero, and only the assertions read them.
  localparam int CHECK_START = 16;

  bit [4:0] write_reset_cycles;
  bit       write_side_checked;
  bit [4:0] read_reset_cycles;
  bit       read_side_checked;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset) begin
      write_reset_cycles <= '0;
    end else if (write_reset_cycles != 5'(CHECK_START)) begin
      write_reset_cycles <= write_reset_cycles + 1'b1;
    end else begin
      write_side_checked <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!read_reset) begin
      read_reset_cycles <= '0;
    end else if (read_reset_cycles != 5'(CHECK_START)) begin
      read_reset_cycles <= read_reset_cycles + 1'b1;
    end else begin
      read_side_checked <= 1'b1;
    end
  end

  write_never_passes_read: assert property (@(posedge rx_clk) disable iff (rx_reset || !write_side_checked)
    distance(write_count, gray24_count(read_gray_seen)) <= EBUF_PTR_W'(EBUF_ENTRIES));

  read_pointers_agree: assert property (@(posedge core_clk) disable iff (read_hold || !read_side_checked)
    consistent);

  one_write_entry: assert property (@(posedge rx_clk) disable iff (rx_reset || !write_side_checked)
    single_entry(write_select));

  one_read_entry: assert property (@(posedge core_clk) disable iff (read_reset || !read_side_checked)
    single_entry(read_select));

endmodule
