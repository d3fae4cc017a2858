// Conflict table of one channel: busy and refresh-due bits per row group and subarray.
module etc_conflict_table
  import etc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst,

  // window-entry read, bits registered two cycles later
  input  logic                         read_valid,
  input  logic [GROUP_W-1:0]           read_group,
  input  logic [SUB_W-1:0]             read_sub,
  output logic [3:0]                   read_block,      // busy or due of subarrays {read_sub[hi], 0..3}

  // refresh event, written at the end of this cycle
  input  logic                         event_valid,
  input  logic [GROUP_W-1:0]           event_group,
  input  logic [SUB_W-1:0]             event_sub,
  input  logic                         event_busy,
  input  logic                         event_due,

  // refresh state and row-group pointer of every subarray, read only by the checks
  input  logic [SUBARRAYS-1:0][1:0]         refresh_state,
  input  logic [SUBARRAYS-1:0][GROUP_W-1:0] refresh_pointer,

  output logic                         cleared
);

  localparam int WORD_W = $clog2(TABLE_WORDS);
  localparam int BIT_W = $clog2(SUBS_PER_WORD);
  localparam int DUE_OFFSET = 32;                  // due bits take the upper half of every word

  typedef logic [5:0] word_bit_t;

  // WORD LAYOUT
  function automatic logic [WORD_W-1:0] word_address(input logic [GROUP_W-1:0] group,
                                                     input logic [SUB_W-1:0] sub);
    int word;
    word = int'(group) * WORDS_PER_GROUP;
    if (int'(sub) >= SUBS_PER_WORD) word = word + 1;
    return WORD_W'(word);
  endfunction

  function automatic logic [BIT_W-1:0] bit_index(input logic [SUB_W-1:0] sub);
    int index;
    index = int'(sub);
    if (index >= SUBS_PER_WORD) index = index - SUBS_PER_WORD;
    return BIT_W'(index);
  endfunction

  // MACRO PORTS
  logic                 write_enable;
  logic [WORD_W-1:0]    write_address;
  logic [63:0]          write_data;
  logic [63:0]          write_mask;
  logic [63:0]          read_data;

  etc_regfile_128x64 u_table (
    .clk           (core_clk),
    .read_enable   (read_valid),
    .read_address  (word_address(read_group, read_sub)),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // READ
  // The four subarrays of a 64-byte vector lie in one word, because SUBS_PER_WORD is a multiple
  // of four, so one read serves both interleaves. The bits are registered here, beside the
  // macro, so that the window does not reach across the block to the four tables.
  logic [BIT_W-3:0] read_quad;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_quad <= '0;
      read_block <= '0;
    end else begin
      if (read_valid) read_quad <= (BIT_W-2)'(int'(bit_index(read_sub)) / 4);
      for (int q = 0; q < 4; q++) begin
        read_block[q] <= read_data[word_bit_t'({read_quad, 2'(q)})]
                         | read_data[word_bit_t'(DUE_OFFSET + int'({read_quad, 2'(q)}))];
      end
    end
  end

  // CLEAR AND UPDATE
  // After reset every word is written to zero before any update. An update writes only its
  // subarray's two bits through the mask, so it never needs a read of the word.
  logic [WORD_W:0] clear_count;     // reaches TABLE_WORDS once every clear write has been issued
  logic            clear_issue;

  assign clear_issue = !clear_count[WORD_W];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_count <= '0;
      cleared <= 1'b0;
    end else begin
      if (clear_issue) clear_count <= clear_count + (WORD_W+1)'(1);
      cleared <= clear_count[WORD_W];
    end
  end

  always_comb begin
    logic [BIT_W-1:0] event_bit;
    event_bit = bit_index(event_sub);
    write_enable = clear_issue || event_valid;
    write_address = clear_issue ? clear_count[WORD_W-1:0] : word_address(event_group, event_sub);
    write_mask = '0;
    write_mask[word_bit_t'(event_bit)] = 1'b1;
    write_mask[word_bit_t'(DUE_OFFSET + int'(event_bit))] = 1'b1;
    if (clear_issue) write_mask = '1;
    write_data = {{(64 - DUE_OFFSET){event_due & ~clear_issue}}, {DUE_OFFSET{event_busy & ~clear_issue}}};
  end

  // ASSERTIONS
  // The checks start once the core reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  // The word read at an edge holds every event written before it, and refresh_state and
  // refresh_pointer give the state that those events leave. In the row group that its pointer
  // names, a subarray has its busy bit set while it refreshes and its due bit while it is due.
  // Every other bit of the word is clear.
  localparam logic [1:0] STATE_DUE = 2'd1;
  localparam logic [1:0] STATE_REFRESHING = 2'd2;

  function automatic logic [63:0] implied_word(input logic [GROUP_W-1:0] group,
                                               input logic [SUB_W-1:0] sub);
    logic [63:0] word;
    int          first;
    word = '0;
    first = (int'(sub) >= SUBS_PER_WORD) ? SUBS_PER_WORD : 0;
    for (int i = 0; i < SUBS_PER_WORD; i++) begin
      if (first + i < SUBARRAYS && refresh_pointer[first + i] == group) begin
        word[i] = refresh_state[first + i] == STATE_REFRESHING;
        word[DUE_OFFSET + i] = refresh_state[first + i] == STATE_DUE;
      end
    end
    return word;
  endfunction

  bit        word_checked;
  bit [63:0] word_expected;

  always_ff @(posedge core_clk) begin
    word_checked <= read_valid && cleared && !core_rst && reset_seen;
    word_expected <= implied_word(read_group, read_sub);
  end

  // Each event is written in its own cycle, so updates can only be lost if one arrives while the
  // clear still owns the write port.
  always_ff @(posedge core_clk) begin
    if (!core_rst && reset_seen) begin
      assert (!(event_valid && clear_issue));
      assert (!(read_valid && !cleared));
      if (word_checked) begin
        assert (read_data == word_expected);
      end
    end
  end

endmodule
