// Sizes, field layouts and codes shared by every Kinross-ETC module.
package etc_pkg;

  // SIZING
  localparam int SUBARRAYS = 16;                 // subarrays per channel, 16 to 48
  localparam int CHANNELS = 4;
  localparam int SUB_W = $clog2(SUBARRAYS);
  localparam int ROW_W = 12;
  localparam int COL_W = 3;
  localparam int LOCAL_W = ROW_W + COL_W + SUB_W;  // quarter address inside one channel
  localparam int ADDR_W = LOCAL_W;               // vector address on cmp_req_addr

  // CONFLICT TABLE FORMAT
  // Up to 32 subarrays a row group fits one 64-bit word; above that a row group takes two words.
  localparam int GROUP_W = (SUBARRAYS <= 32) ? 7 : 6;
  localparam int GROUPS = 1 << GROUP_W;
  localparam int WORDS_PER_GROUP = (SUBARRAYS <= 32) ? 1 : 2;
  localparam int SUBS_PER_WORD = (SUBARRAYS <= 32) ? 32 : 24;
  localparam int TABLE_WORDS = 128;

  // QUEUES AND BUFFERS
  localparam int SLOTS = 64;
  localparam int SLOT_W = 6;
  localparam int WINDOW = 16;
  localparam int WBUF_ENTRIES = 16;
  localparam int WBUF_W = 4;
  localparam int TAGS = 64;
  localparam int EBUF_ENTRIES = 12;
  localparam int EBUF_PTR_W = 5;                 // pointers count modulo 24
  localparam int RSP_ENTRIES = 3;

  // DATA WIDTHS
  localparam int VECTOR_W = 512;
  localparam int QUARTER_W = 128;
  localparam int SLICE_W = 64;
  localparam int CODE_W = 144;
  localparam int HALF_CODE_W = 72;
  localparam int CHECK_W = 8;

  // TIMING DEFAULTS (core cycles)
  localparam int TRC_RESET = 10;
  localparam int TRRD_RESET = 1;
  localparam int TRFC_RESET = 20;
  localparam int SLOT_CYCLES_RESET = 2;
  localparam int DRAIN_CYCLES = 48;
  localparam int TRC_W = 5;
  localparam int TRRD_W = 3;
  localparam int TRFC_W = 6;
  localparam int TRC_MIN = 4;                    // smaller TRC values act as this
  localparam int TRC_MAX = (1 << TRC_W) - 1;
  localparam int TRRD_MAX = (1 << TRRD_W) - 1;
  localparam int TRFC_MIN = 4;                   // smaller TRFC values act as this

  // REFRESH
  // A forced refresh issues at most TRC_MAX + SUBARRAYS - 1 + GUARD_QUARTERS cycles after its
  // deadline, so the deadline is limited to keep every interval within the retention share of a
  // row group. The guard's extra refreshes of one 64-byte block can issue ahead of it.
  localparam int RETENTION_CYCLES = 64000;
  localparam int REFRESH_INTERVAL = RETENTION_CYCLES / GROUPS;
  localparam int AGE_W = 10;
  localparam int AGE_TICK_W = 4;                 // ages count ticks of 16 cycles
  localparam int TRFC_MAX = (1 << TRFC_W) - 1;
  localparam int GUARD_QUARTERS = 4;
  localparam int DEADLINE_LIMIT = ((REFRESH_INTERVAL - TRC_MAX - (SUBARRAYS - 1) - GUARD_QUARTERS) >> AGE_TICK_W) << AGE_TICK_W;
  localparam int DEADLINE_RESET = DEADLINE_LIMIT;
  localparam int REFRESH_STAGGER = DEADLINE_RESET / SUBARRAYS;

  // STARVATION GUARD
  // Once the oldest window entry has waited GUARD_WAIT cycles its subarrays take no marks and are
  // refreshed once more, within GUARD_SPAN cycles. A completion is applied at most
  // COMPLETION_WAIT cycles after its refresh was chosen, and a hold starts at most HOLD_LEAD
  // cycles before the deadline. DEADLINE_MIN leaves the guarded subarrays free together for
  // 4 x TRRD_MAX + 2 cycles, which is enough for one pick on a reserved channel.
  localparam int GUARD_WAIT = 64;
  localparam int COMPLETION_WAIT = TRFC_MAX + 6 + 2 * (SUBARRAYS - 1) + GUARD_QUARTERS;
  localparam int GUARD_SPAN = COMPLETION_WAIT + SUBARRAYS;
  localparam int HOLD_LEAD = (1 << AGE_TICK_W) + 3 * TRRD_MAX;
  localparam int DEADLINE_MIN = ((HOLD_LEAD + GUARD_SPAN + COMPLETION_WAIT + 4 * TRRD_MAX + 2 + (1 << AGE_TICK_W) - 1)
                                 >> AGE_TICK_W) << AGE_TICK_W;

  // TSV COMMAND WORD
  localparam int CMD_W = 1 + 1 + 1 + SUB_W + ROW_W + COL_W + 1 + SUB_W + GROUP_W;
  localparam int CMD_ACC_VALID = 0;
  localparam int CMD_ACC_WRITE = 1;
  localparam int CMD_ACC_AUTOPRE = 2;
  localparam int CMD_ACC_SUB = 3;
  localparam int CMD_ACC_ROW = CMD_ACC_SUB + SUB_W;
  localparam int CMD_ACC_COL = CMD_ACC_ROW + ROW_W;
  localparam int CMD_REF_VALID = CMD_ACC_COL + COL_W;
  localparam int CMD_REF_SUB = CMD_REF_VALID + 1;
  localparam int CMD_REF_GROUP = CMD_REF_SUB + SUB_W;

  // ADDRESS FIELDS OF A QUARTER
  function automatic logic [SUB_W-1:0] local_sub(input logic [LOCAL_W-1:0] quarter_address);
    return quarter_address[SUB_W-1:0];
  endfunction

  function automatic logic [COL_W-1:0] local_col(input logic [LOCAL_W-1:0] quarter_address);
    return quarter_address[SUB_W+COL_W-1:SUB_W];
  endfunction

  function automatic logic [ROW_W-1:0] local_row(input logic [LOCAL_W-1:0] quarter_address);
    return quarter_address[LOCAL_W-1:SUB_W+COL_W];
  endfunction

  function automatic logic [GROUP_W-1:0] row_group(input logic [ROW_W-1:0] row);
    return row[ROW_W-1:ROW_W-GROUP_W];
  endfunction

  // HSIAO (72,64) COLUMNS
  // Data bit i uses the i-th odd-weight byte: the 56 of weight 3 in ascending order, then the
  // first 8 of weight 5. Check bit j is the unit column j.
  function automatic logic [7:0] hsiao_column(input int index);
    int found;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (found == index) return 8'(value);
        found++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5) begin
        if (found == index) return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [CHECK_W-1:0] hsiao_check(input logic [SLICE_W-1:0] data);
    logic [CHECK_W-1:0] check;
    check = '0;
    for (int i = 0; i < SLICE_W; i++) begin
      if (data[i]) check = check ^ hsiao_column(i);
    end
    return check;
  endfunction

  // CYCLIC GRAY CODE MODULO 24
  // Count n maps to the reflected Gray code of n + 4. Codes 4 and 27 differ in bit 4 only, so
  // the sequence wraps with a single bit change.
  function automatic logic [EBUF_PTR_W-1:0] gray24(input logic [EBUF_PTR_W-1:0] count);
    logic [EBUF_PTR_W-1:0] shifted;
    shifted = count + 5'd4;
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [EBUF_PTR_W-1:0] gray24_count(input logic [EBUF_PTR_W-1:0] code);
    logic [EBUF_PTR_W-1:0] binary;
    binary[4] = code[4];
    for (int i = 3; i >= 0; i--) binary[i] = binary[i+1] ^ code[i];
    return binary - 5'd4;
  endfunction

endpackage
