// Conflict table of one channel: busy and refresh-due bits per row group and subarray.
module etc_conflict_table
  import etc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst,

  // window-entry read, bits registered two cycles later
  input  logic                         read_valid,
  input  logic [GROUP_W-1:0]           read_group,
  input  logic [3:0][SUB_W-1:0]        read_sub,
  output logic [3:0]                   read_busy,
  output logic [3:0]                   read_due,

  // refresh event, written one cycle later
  input  logic                         update_valid,
  input  logic [GROUP_W-1:0]           update_group,
  input  logic [SUB_W-1:0]             update_sub,
  input  logic                         update_busy,
  input  logic                         update_due,

  output logic                         cleared
);

  localparam int WORD_W = $clog2(TABLE_WORDS);
  localparam int BIT_W = $clog2(SUBS_PER_WORD);
  localparam int DUE_OFFSET = 32;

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
    .read_address  (word_address(read_group, read_sub[0])),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // READ
  // The four quarters of a 64-byte vector lie in one word, because SUBS_PER_WORD is a multiple
  // of four.
  logic [3:0][BIT_W-1:0] read_bit;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_bit <= '0;
      read_busy <= '0;
      read_due <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        read_bit[q] <= bit_index(read_sub[q]);
        read_busy[q] <= read_data[word_bit_t'(read_bit[q])];
        read_due[q] <= read_data[word_bit_t'(DUE_OFFSET + int'(read_bit[q]))];
      end
    end
  end

  // CLEAR AND UPDATE
  // After reset every word is written to zero before any update. An update writes only its
  // subarray's two bits through the mask, so it never needs a read of the word.
  logic [WORD_W:0] clear_count;     // reaches TABLE_WORDS once every clear write has been issued
  logic            clear_issue;
  logic [63:0]     update_mask;
  logic [63:0]     update_data;

  assign clear_issue = !clear_count[WORD_W];

  always_comb begin
    update_mask = '0;
    update_data = '0;
    update_mask[word_bit_t'(bit_index(update_sub))] = 1'b1;
    update_mask[word_bit_t'(DUE_OFFSET + int'(bit_index(update_sub)))] = 1'b1;
    update_data[word_bit_t'(bit_index(update_sub))] = update_busy;
    update_data[word_bit_t'(DUE_OFFSET + int'(bit_index(update_sub)))] = update_due;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_count <= '0;
      cleared <= 1'b0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_mask <= '0;
    end else begin
      if (clear_issue) begin
        write_enable <= 1'b1;
        write_address <= clear_count[WORD_W-1:0];
        write_data <= '0;
        write_mask <= '1;
        clear_count <= clear_count + (WORD_W+1)'(1);
      end else begin
        write_enable <= update_valid;
        write_address <= word_address(update_group, update_sub);
        write_data <= update_data;
        write_mask <= update_mask;
      end
      cleared <= clear_count[WORD_W];
    end
  end

  // ASSERTIONS
  // The update register holds one event and drains every cycle, so it overflows only if an
  // event arrives while the clear still owns the write port.
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(update_valid && clear_issue));
      assert (!(read_valid && !cleared));
    end
  end

endmodule
