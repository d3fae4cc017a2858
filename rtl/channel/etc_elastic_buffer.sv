// Twelve-entry elastic buffer from the strobe domain into core_clk.
module etc_elastic_buffer
  import etc_pkg::*;
(
  input  logic              rx_clk,
  input  logic              rx_reset,
  input  logic              scan_en,
  input  logic              write_valid,
  input  logic [CODE_W-1:0] write_data,

  input  logic              core_clk,
  input  logic              read_hold,
  input  logic              read_reset,
  input  logic              down_request, // the lane is being taken down
  input  logic              lane_up,
  input  logic              orphan,       // a word read with no read outstanding, for the checks
  output logic              read_valid,   // a word left the buffer while the lane was up
  output logic [CODE_W-1:0] read_data,    // buffer read register
  output logic              overflow,
  output logic              underflow,
  output logic              late_flush,   // the word read one cycle before was overwritten as it was read
  output logic              fault         // overflow or pointer disagreement, held until read reset
);

  localparam logic [EBUF_PTR_W-1:0] LAST_COUNT = EBUF_PTR_W'(2 * EBUF_ENTRIES - 1);
  localparam logic [EBUF_PTR_W-1:0] GRAY_RESET = gray24('0);
  localparam logic [EBUF_ENTRIES-1:0] FIRST_ENTRY = EBUF_ENTRIES'(1);
  localparam logic [EBUF_PTR_W-1:0] LAP_START = EBUF_PTR_W'(EBUF_ENTRIES);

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
  logic [EBUF_ENTRIES-1:0] entry_lap;    // lap of the count that last wrote each entry

  logic [EBUF_PTR_W-1:0]   write_count;
  logic [EBUF_ENTRIES-1:0] write_select;
  logic [EBUF_PTR_W-1:0]   write_gray;
  logic [EBUF_PTR_W-1:0]   read_gray_seen;
  logic                    full;
  logic                    read_seen_valid;
  logic                    write_enable;
  logic                    write_stopped;

  logic [EBUF_PTR_W-1:0]   read_count;
  logic [EBUF_ENTRIES-1:0] read_select;
  logic [EBUF_PTR_W-1:0]   read_gray;
  logic [EBUF_PTR_W-1:0]   write_gray_seen;
  logic [EBUF_PTR_W-1:0]   write_count_seen;
  logic                    not_empty;
  logic                    consistent;
  logic                    read_enable;
  logic                    lap_next;     // lap bit of the entry that the next read takes
  logic                    read_lap;
  logic                    lap_match;
  logic [EBUF_ENTRIES-1:0] last_select;
  logic                    last_lap;
  logic                    disagreement;
  logic                    read_stopped;
  logic                    overflow_seen;
  logic                    overflow_last;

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

  // A read pointer outside the 24 codes, or seen ahead of the writer, counts as an overflow.
  assign read_seen_valid = (gray24_count(read_gray_seen) <= LAST_COUNT)
                         && (distance(write_count, gray24_count(read_gray_seen)) <= EBUF_PTR_W'(EBUF_ENTRIES));

  // Writing stops at the first lost beat, so no later beat can reach the wrong read, and every
  // write moves the pointer and a lap bit.
  assign write_enable = write_valid & ~write_stopped & ~full;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      write_count <= '0;
      write_select <= FIRST_ENTRY;
      write_gray <= GRAY_RESET;
      write_stopped <= 1'b0;
    end else begin
      if (write_enable) begin
        write_count <= advance(write_count);
        write_select <= next_entry(write_select);
        write_gray <= gray24(advance(write_count));
      end
      if ((write_valid & full) | ~read_seen_valid) begin
        write_stopped <= 1'b1;
      end
    end
  end

  // ENTRY STORAGE
  // The words keep their load enable on the free strobe clock. The testbench's strobe model can
  // raise rx_clk after a zero delay, and the sign-off's simulator then updates the capture
  // register before it evaluates a gated clock, so a gated word would take the beat captured at
  // that same edge.
  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < EBUF_ENTRIES; i++) begin
      if (write_enable && write_select[i]) begin
        entry[i] <= write_data;
      end
    end
  end

  // The lap bits start at the wrong value for the reader's first lap.
  always_ff @(posedge rx_clk) begin
    for (int i = 0; i < EBUF_ENTRIES; i++) begin
      if (rx_reset) begin
        entry_lap[i] <= 1'b1;
      end else if (write_enable && write_select[i]) begin
        entry_lap[i] <= write_count >= LAP_START;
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

  // An entry that the writer has not written in the reader's lap is a disagreement too. It is
  // judged in the cycle of the pointer check from the entry's lap bit sampled one cycle before,
  // so that a word is taken only if its write was over by then, and the decision comes from core
  // registers.
  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      lap_next <= 1'b1;
    end else begin
      lap_next <= |(entry_lap & (read_enable ? next_entry(read_select) : read_select));
    end
  end

  assign read_lap = read_count >= LAP_START;
  assign lap_match = lap_next == read_lap;
  assign disagreement = ~read_hold & ~read_stopped & (~consistent | (read_enable & ~lap_match));

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_count <= '0;
      read_select <= FIRST_ENTRY;
      read_gray <= GRAY_RESET;
      read_valid <= 1'b0;
      read_stopped <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (read_enable) begin
        read_count <= advance(read_count);
        read_select <= next_entry(read_select);
        read_gray <= gray24(advance(read_count));
      end
      read_valid <= read_enable & lane_up & lap_match & ~read_stopped;
      if (disagreement | late_flush) begin
        read_stopped <= 1'b1;
      end
      underflow <= (disagreement | (late_flush & ~read_stopped)) & ~down_request;
    end
  end

  // A writer that overwrites an unread entry leaves the next lap's bit in it. Each word passed
  // on is checked again one cycle after its read, when a write that could have reached its read
  // register has set its lap bit for certain, and the decoder then returns it with an error.
  assign last_select = {read_select[0], read_select[EBUF_ENTRIES-1:1]};
  assign last_lap = (read_count == '0) ? 1'b1 : (read_count > LAP_START);

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      late_flush <= 1'b0;
    end else begin
      late_flush <= read_valid & (|(entry_lap & last_select) != last_lap);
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

  logic read_register_clock;

  etc_clock_gate u_read_register_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_register_clock)
  );

  always_ff @(posedge read_register_clock) begin
    read_data <= read_word;
  end

  // OVERFLOW EVENT
  // The stop flag crosses as a level, so that two losses in one core cycle cannot cancel.
  etc_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (core_clk),
    .rst (read_reset),
    .d   (write_stopped),
    .q   (overflow_seen)
  );

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      overflow_last <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow_last <= overflow_seen;
      overflow <= overflow_seen & ~overflow_last & ~read_hold & ~down_request;
    end
  end

  assign fault = overflow_seen | read_stopped;

  // POINTER INVARIANTS
  // These and the occupancy bound assume a strobe within its specification. Tests of an
  // out-of-specification strobe turn them off by name.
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

  // OCCUPANCY BOUND
  // The reader takes one word per cycle whenever it sees one. The first word of a run of reads
  // is read one cycle after its pointer leaves the second synchronizer stage, at worst 6.03
  // cycles after its strobe edge, and every later word one cycle after the word before it. A
  // later word thus waits longer only by the phase that its strobe has gained since the run
  // began. The reassembly write follows the read by 3.10 cycles, so the 12-cycle receive latency
  // allows a gain of 2.87 unit intervals, of which wander takes two. While the gain stays below
  // three the read side sees at most four words. A beat that answers no read shows a strobe
  // outside its specification, so the check stops at the first one until the next read reset.
  localparam int SEEN_WORDS_MAX = 4;

  bit orphan_seen;

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      orphan_seen <= 1'b0;
    end else if (orphan) begin
      orphan_seen <= 1'b1;
    end
  end

  read_occupancy_bound: assert property (@(posedge core_clk)
    disable iff (read_reset || !read_side_checked || !lane_up || orphan_seen)
    distance(write_count_seen, read_count) <= EBUF_PTR_W'(SEEN_WORDS_MAX));

endmodule
