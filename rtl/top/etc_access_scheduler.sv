// Request window with the one-cycle oldest-first pick, row-cycle timers and channel issue.
module etc_access_scheduler
  import etc_pkg::*;
(
  input  logic                                            core_clk,
  input  logic                                            core_rst,
  input  logic                                            scan_en,

  input  logic [TRC_W-1:0]                                cfg_trc,
  input  logic [TRRD_W-1:0]                               cfg_trrd,
  input  logic [CHANNELS-1:0]                             lane_up,
  input  logic [SLOT_W-1:0]                               rob_tail,
  input  logic                                            core_interleave,

  // accepted request, in its allocation cycle
  input  logic                                            alloc_valid,
  input  logic                                            alloc_write,
  input  logic [ADDR_W-1:0]                               alloc_address,
  input  logic [WBUF_W-1:0]                               alloc_wbuf,

  // conflict-table reads, bits two cycles later
  output logic [CHANNELS-1:0]                             table_read_valid,
  output logic [GROUP_W-1:0]                              table_read_group,
  output logic [SUB_W-1:0]                                table_read_sub,
  input  logic [CHANNELS-1:0][3:0]                        table_block,

  // marks and completions, written to the tables at the end of the cycle
  input  logic [CHANNELS-1:0]                             event_valid,
  input  logic [CHANNELS-1:0][SUB_W-1:0]                  event_sub,
  input  logic [CHANNELS-1:0][GROUP_W-1:0]                event_group,
  input  logic [CHANNELS-1:0]                             event_block,

  // refresh state of every subarray
  input  logic [CHANNELS-1:0][SUBARRAYS-1:0]              refresh_hold,
  input  logic [CHANNELS-1:0][SUBARRAYS-1:0][1:0]         refresh_state,
  input  logic [CHANNELS-1:0][SUBARRAYS-1:0][GROUP_W-1:0] refresh_pointer,
  output logic [CHANNELS-1:0][SUBARRAYS-1:0]              row_idle,
  output logic [CHANNELS-1:0][SUBARRAYS-1:0]              refresh_guard,

  // channel partitions
  output logic [CHANNELS-1:0]                             iss_valid,
  output logic [CHANNELS-1:0]                             iss_write,
  output logic [CHANNELS-1:0][SUB_W-1:0]                  iss_sub,
  output logic [CHANNELS-1:0][ROW_W-1:0]                  iss_row,
  output logic [CHANNELS-1:0][COL_W-1:0]                  iss_col,
  output logic [CHANNELS-1:0][SLOT_W-1:0]                 iss_slot,
  output logic [CHANNELS-1:0][WBUF_W-1:0]                 iss_wbuf,

  // completions without read data
  output logic [CHANNELS-1:0]                             cmpl_valid,
  output logic [CHANNELS-1:0][SLOT_W-1:0]                 cmpl_slot,
  output logic [CHANNELS-1:0]                             cmpl_error,

  // credit returns
  output logic                                            window_leave,
  output logic [CHANNELS-1:0]                             wbuf_release,
  output logic [CHANNELS-1:0][WBUF_W-1:0]                 wbuf_release_entry
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam int INDEXES = 1 << SUB_W;
  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;

  // Longest row-cycle timer: tRC - 2 plus three tRRD gaps of a 64-byte vector.
  localparam int TIMER_MAX = (1 << TRC_W) - 3 + 3 * ((1 << TRRD_W) - 1);
  localparam int TIMER_W = $clog2(TIMER_MAX + 1);

  // Both interleaves take the vector's subarray field as the index of its row-cycle timer and of
  // its free test: subarray s with 16-byte interleave, and with 64-byte interleave the block of
  // subarrays s[hi]*4 to s[hi]*4+3 on channel s[1:0]. An index at or above SUBARRAYS names no
  // subarray, since SUBARRAYS is a multiple of four.
  typedef struct packed {
    logic                   write;
    logic [ROW_W-1:0]       row;
    logic [COL_W-1:0]       col;
    logic [SUB_W-1:0]       index;
    logic [SLOT_W-1:0]      slot;
    logic [WBUF_W-1:0]      wbuf;       // 64-byte: first entry of the block
  } request_t;

  // HELPERS
  function automatic logic index_error(input logic [SUB_W-1:0] index);
    return int'(index) >= SUBARRAYS;
  endfunction

  // Quarters whose (channel, subarray, row group) matches an event. Quarter q is on channel q
  // with 16-byte interleave and on channel index[1:0] with 64-byte interleave.
  function automatic logic [3:0] event_hits(
    input logic                                   wide,
    input logic [SUB_W-1:0]                       index,
    input logic [GROUP_W-1:0]                     group,
    input logic [CHANNELS-1:0]                    valid,
    input logic [CHANNELS-1:0][SUB_W-1:0]         sub,
    input logic [CHANNELS-1:0][GROUP_W-1:0]       event_group_in
  );
    logic [CHANNELS-1:0] near;
    logic [3:0]          hits;
    for (int c = 0; c < CHANNELS; c++) begin
      near[c] = valid[c] && event_group_in[c] == group && sub[c][SUB_W-1:2] == index[SUB_W-1:2];
    end
    for (int q = 0; q < 4; q++) begin
      if (wide) begin
        hits[q] = near[index[1:0]] && sub[index[1:0]][1:0] == 2'(q);
      end else begin
        hits[q] = near[q] && sub[q][1:0] == index[1:0];
      end
    end
    return hits;
  endfunction

  // Per quarter, the bit of the quarter's channel.
  function automatic logic [3:0] quarter_bits(input logic wide, input logic [1:0] channel,
                                              input logic [CHANNELS-1:0] value);
    return wide ? {4{value[channel]}} : value;
  endfunction

  function automatic logic [WINDOW-1:0] lowest_one(input logic [WINDOW-1:0] vector);
    logic [WINDOW-1:0] below;
    below = vector << 1;
    for (int step = 1; step < WINDOW; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  // Bit of the pair a < b in the triangles of entry pairs.
  function automatic int pair(input int a, input int b);
    return a * WINDOW - a * (a + 1) / 2 + b - a - 1;
  endfunction

  // INTERLEAVE
  // A local copy of the core's interleave, a cycle late. The interleave changes only with no
  // request outstanding, and a request accepted in the next cycle reaches the scheduler a cycle
  // later still.
  logic interleave;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      interleave <= 1'b0;
    end else begin
      interleave <= core_interleave;
    end
  end

  // LANE STATE
  // sts_lane_up crosses the block from the partitions, so it is registered once as it arrives.
  // The free test is registered a cycle ahead of the pick from lane_arrival, and the pick reads
  // the same sample one cycle later from lane_pick, so both always agree on a lane.
  logic [CHANNELS-1:0] lane_arrival;
  logic [CHANNELS-1:0] lane_pick;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_arrival <= '0;
      lane_pick <= '0;
    end else begin
      lane_arrival <= lane_up;
      lane_pick <= lane_arrival;
    end
  end

  // TABLE EVENTS
  // Each channel's marks and completions reach the window through a register, a cycle after the
  // table has taken them. Issue events turn a due bit into a busy bit and are not sent.
  logic [CHANNELS-1:0]                    seen_valid;
  logic [CHANNELS-1:0][SUB_W-1:0]         seen_sub;
  logic [CHANNELS-1:0][GROUP_W-1:0]       seen_group;
  logic [CHANNELS-1:0]                    seen_block;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      seen_valid <= '0;
      seen_sub <= '0;
      seen_group <= '0;
      seen_block <= '0;
    end else begin
      seen_valid <= event_valid;
      seen_sub <= event_sub;
      seen_group <= event_group;
      seen_block <= event_block;
    end
  end

  // ENTRY PIPELINE
  // The table read leaves in the allocation cycle and its bits arrive, registered, two cycles
  // later, when the request enters the window. The read misses the events written in the
  // allocation cycle and the next, which arrive here one cycle later each and are applied on the
  // way. Later events reach the entry in the window.
  request_t   accepted;
  request_t   staged;
  request_t   entering;
  logic       staged_valid;
  logic       entering_valid;
  logic [3:0] entering_override;
  logic [3:0] entering_block;
  logic [3:0] staged_hits;
  logic [3:0] entering_hits;

  always_comb begin
    accepted.write = alloc_write;
    accepted.row = local_row(alloc_address);
    accepted.col = local_col(alloc_address);
    accepted.index = local_sub(alloc_address);
    accepted.slot = rob_tail;
    accepted.wbuf = alloc_wbuf;

    for (int c = 0; c < CHANNELS; c++) begin
      table_read_valid[c] = alloc_valid && (!interleave || accepted.index[1:0] == 2'(c));
    end
    table_read_group = row_group(accepted.row);
    table_read_sub = accepted.index;

    staged_hits = event_hits(interleave, staged.index, row_group(staged.row), seen_valid, seen_sub, seen_group);
    entering_hits = event_hits(interleave, entering.index, row_group(entering.row), seen_valid, seen_sub,
                               seen_group);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      staged_valid <= 1'b0;
      staged <= '0;
      entering_valid <= 1'b0;
      entering <= '0;
      entering_override <= '0;
      entering_block <= '0;
    end else begin
      staged_valid <= alloc_valid;
      staged <= accepted;
      entering_valid <= staged_valid;
      entering <= staged;
      entering_override <= staged_hits;
      entering_block <= quarter_bits(interleave, staged.index[1:0], seen_block);
    end
  end

  // Bits entering the window: this cycle's event, then the one kept from the last cycle, then the
  // table read.
  logic [3:0] insert_read;
  logic [3:0] insert_table;

  always_comb begin
    logic [1:0] low;
    logic [3:0] read_bits;
    low = entering.index[1:0];
    for (int q = 0; q < 4; q++) begin
      read_bits[q] = interleave ? table_block[low][q] : table_block[q][low];
    end
    insert_read = (entering_override & entering_block) | (~entering_override & read_bits);
    if (index_error(entering.index)) insert_read = '0;
    insert_table = (entering_hits & quarter_bits(interleave, entering.index[1:0], seen_block))
                   | (~entering_hits & insert_read);
  end

  // WINDOW
  logic [WINDOW-1:0]                      entry_valid;
  request_t [WINDOW-1:0]                  entry;
  logic [WINDOW-1:0][3:0]                 entry_table;      // busy or due bit per quarter
  logic [WINDOW-1:0]                      entry_blocked;    // free test, registered a cycle ahead
  logic [PAIRS-1:0]                       entry_order;      // set while the lower entry is older
  logic [PAIRS-1:0]                       entry_same;       // the pair has one index

  // PICK
  // This is the one-cycle loop: the registered free test, the channel reservation and the
  // oldest-first select. Only the index of the picked entry is needed in this cycle, and its
  // other fields are read in the issue stage.
  logic [CHANNELS-1:0]                    channel_busy;
  logic [WINDOW-1:0]                      candidate;
  logic [WINDOW-1:0]                      pick;
  logic                                   any_pick;
  logic [SUB_W-1:0]                       picked_index;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      logic channel_conflict;
      channel_conflict = interleave ? channel_busy[entry[e].index[1:0]] : channel_busy != '0;
      candidate[e] = entry_valid[e] && !entry_blocked[e] && !channel_conflict;
    end

    for (int e = 0; e < WINDOW; e++) begin
      logic older_candidate;
      older_candidate = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        if (j < e) older_candidate = older_candidate || (candidate[j] && entry_order[pair(j, e)]);
        if (j > e) older_candidate = older_candidate || (candidate[j] && !entry_order[pair(e, j)]);
      end
      pick[e] = candidate[e] && !older_candidate;
    end
    any_pick = pick != '0;

    picked_index = '0;
    for (int e = 0; e < WINDOW; e++) begin
      picked_index = picked_index | (entry[e].index & {SUB_W{pick[e]}});
    end
  end

  // ISSUE STAGE PICK
  // The picked entry keeps its fields in the next cycle, because an entry is written again no
  // sooner than the cycle after it is freed.
  logic [WINDOW-1:0]                      issue_pick;
  request_t                               issued;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_pick <= '0;
    end else begin
      issue_pick <= pick;
    end
  end

  always_comb begin
    issued = '0;
    for (int e = 0; e < WINDOW; e++) begin
      issued = issued | (entry[e] & {$bits(request_t){issue_pick[e]}});
    end
  end

  // ROW-CYCLE TIMERS
  // A timer is set in the issue stage, the cycle after its pick, to tRC - 2, so an index is picked
  // again no sooner than tRC cycles after the issue. A 64-byte block takes three tRRD gaps more,
  // which covers its last quarter's row cycle for the refresh that may follow. When the interleave
  // changes, picks wait until every timer of the old one has run out, because the two name
  // subarrays differently. A new TRC moves every timer that still holds its index busy by the
  // difference, so that a row cycle lasts the value in force. The gaps of a block are left as
  // they were issued, since the core takes new values only after its last quarter.
  logic [SUBARRAYS-1:0][TIMER_W-1:0]      row_timer;
  logic [SUBARRAYS-1:0]                   timer_idle;       // the timer reads zero
  logic [SUBARRAYS-1:0]                   timer_set;
  logic                                   timer_wide;       // interleave the running timers follow
  logic                                   timers_idle;
  logic [TIMER_W-1:0]                     timer_base;
  logic [TIMER_W-1:0]                     timer_block;
  logic [TRRD_W-1:0]                      gap_length;
  logic [TIMER_W+1:0]                     base_change;      // signed, applied with timer_base
  logic [TRRD_W:0]                        gap_change;       // signed, applied with gap_length
  logic [TRC_W-1:0]                       row_cycle;
  logic [TIMER_W-1:0]                     base_next;
  logic [TRRD_W-1:0]                      gap_length_next;

  // TRC values below TRC_MIN act as TRC_MIN, and a TRRD of 0 as 1.
  assign row_cycle = cfg_trc < TRC_W'(TRC_MIN) ? TRC_W'(TRC_MIN) : cfg_trc;
  assign base_next = TIMER_W'(row_cycle) - TIMER_W'(2);
  assign gap_length_next = cfg_trrd == '0 ? '0 : cfg_trrd - TRRD_W'(1);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      timer_base <= TIMER_W'(TRC_RESET - 2);
      timer_block <= TIMER_W'(TRC_RESET - 2 + 3 * TRRD_RESET);
      gap_length <= TRRD_W'(TRRD_RESET - 1);
      base_change <= '0;
      gap_change <= '0;
    end else begin
      timer_base <= base_next;
      timer_block <= base_next + TIMER_W'(3) * TIMER_W'(cfg_trrd == '0 ? TRRD_W'(1) : cfg_trrd);
      gap_length <= gap_length_next;
      base_change <= (TIMER_W+2)'(base_next) - (TIMER_W+2)'(timer_base);
      gap_change <= (TRRD_W+1)'(gap_length_next) - (TRRD_W+1)'(gap_length);
    end
  end

  // A timer being set in this cycle is already busy for the refresh.
  always_comb begin
    timers_idle = timer_idle == '1 && issue_pick == '0;
    for (int i = 0; i < SUBARRAYS; i++) begin
      timer_set[i] = issue_pick != '0 && issued.index == SUB_W'(i);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        if (timer_wide) begin
          row_idle[c][s] = timer_idle[s - s % 4 + c] && !timer_set[s - s % 4 + c];
        end else begin
          row_idle[c][s] = timer_idle[s] && !timer_set[s];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      row_timer <= '0;
      timer_idle <= '1;
      timer_wide <= 1'b0;
    end else begin
      if (timers_idle) timer_wide <= interleave;
      for (int i = 0; i < SUBARRAYS; i++) begin
        logic [TIMER_W+1:0] timer_moved;  // signed
        timer_moved = (TIMER_W+2)'(row_timer[i]) - (TIMER_W+2)'(1);
        if (row_timer[i] >= TIMER_W'(2)) begin
          timer_moved = timer_moved + base_change;
        end
        if (timer_set[i]) begin
          row_timer[i] <= interleave ? timer_block : timer_base;
        end else if (!timer_idle[i]) begin
          row_timer[i] <= timer_moved[TIMER_W+1] ? '0 : timer_moved[TIMER_W-1:0];
        end
        timer_idle[i] <= !timer_set[i] && row_timer[i] <= TIMER_W'(1);
      end
    end
  end

  // FREE TEST BY INDEX
  // A lane that is down frees its quarters, which then complete with an error at the pick. The
  // 16-byte timer is shared by the four channels, so it counts only while a lane is up. A
  // refresh hold counts on a lane that is down too, because picks there would keep the shared
  // row timer running and the refresh, which continues while the lane is down, waiting.
  logic               mode_wait;          // timers of the other interleave still run
  logic [INDEXES-1:0] busy_next;          // blocked next cycle whatever is picked

  assign mode_wait = interleave != timer_wide && !timers_idle;

  always_comb begin
    busy_next = '0;
    for (int i = 0; i < SUBARRAYS; i++) begin
      logic       timer_busy;
      logic       narrow_busy;
      logic       wide_busy;
      logic [1:0] channel;
      timer_busy = row_timer[i][TIMER_W-1:1] != '0;
      channel = 2'(i % 4);
      narrow_busy = timer_busy && lane_arrival != '0;
      wide_busy = timer_busy && lane_arrival[channel];
      for (int c = 0; c < CHANNELS; c++) begin
        narrow_busy = narrow_busy || refresh_hold[c][i];
      end
      for (int q = 0; q < 4; q++) begin
        wide_busy = wide_busy || refresh_hold[channel][i - i % 4 + q];
      end
      busy_next[i] = interleave ? wide_busy : narrow_busy;
    end
  end

  // WINDOW UPDATE
  // The registered free test misses the last two picks, whose timers show only from the cycle
  // after next, so their same-index twins are held through the pairs. The table bits enter the
  // test as registered. A mark that sets a bit has held the whole subarray through refresh_hold
  // from the cycle of its choice, so only a cleared bit is seen late.
  logic [WINDOW-1:0]                      insert_select;
  logic [WINDOW-1:0]                      insert_same;
  logic [WINDOW-1:0][3:0]                 entry_hits;
  logic [WINDOW-1:0][3:0]                 table_next;
  logic [WINDOW-1:0]                      blocked_next;
  logic                                   insert_blocked;

  always_comb begin
    insert_select = entering_valid ? lowest_one(~entry_valid) : '0;
    for (int e = 0; e < WINDOW; e++) begin
      insert_same[e] = entry[e].index == entering.index;
    end

    for (int e = 0; e < WINDOW; e++) begin
      logic twin_picked;
      twin_picked = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        if (j < e) twin_picked = twin_picked || ((pick[j] || issue_pick[j]) && entry_same[pair(j, e)]);
        if (j > e) twin_picked = twin_picked || ((pick[j] || issue_pick[j]) && entry_same[pair(e, j)]);
      end
      entry_hits[e] = event_hits(interleave, entry[e].index, row_group(entry[e].row), seen_valid, seen_sub,
                                 seen_group);
      table_next[e] = (entry_hits[e] & quarter_bits(interleave, entry[e].index[1:0], seen_block))
                      | (~entry_hits[e] & entry_table[e]);
      blocked_next[e] = busy_next[entry[e].index] || twin_picked || mode_wait
                        || (entry_table[e] & quarter_bits(interleave, entry[e].index[1:0], lane_arrival)) != '0;
    end
    insert_blocked = busy_next[entering.index] || ((pick | issue_pick) & insert_same) != '0 || mode_wait
                     || (insert_read & quarter_bits(interleave, entering.index[1:0], lane_arrival)) != '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry_table <= '0;
      entry_blocked <= '0;
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        if (insert_select[e]) begin
          entry_valid[e] <= 1'b1;
          entry_table[e] <= insert_table;
          entry_blocked[e] <= insert_blocked;
        end else begin
          if (pick[e]) entry_valid[e] <= 1'b0;
          entry_table[e] <= table_next[e];
          entry_blocked[e] <= blocked_next[e];
        end
      end

    end
  end

  // PAIR MATRICES
  // Pairs change only with an entry that takes a request, so both matrices share one gate.
  logic pair_enable;
  logic pair_clk;

  assign pair_enable = core_rst | (insert_select != '0);

  etc_clock_gate u_pair_gate (
    .clk         (core_clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (core_rst) begin
      entry_order <= '0;
      entry_same <= '0;
    end else begin
      // A new entry is younger than every other one.
      for (int a = 0; a < WINDOW; a++) begin
        for (int b = a + 1; b < WINDOW; b++) begin
          if (insert_select[b]) begin
            entry_order[pair(a, b)] <= 1'b1;
            entry_same[pair(a, b)] <= insert_same[a];
          end
          if (insert_select[a]) begin
            entry_order[pair(a, b)] <= 1'b0;
            entry_same[pair(a, b)] <= insert_same[b];
          end
        end
      end
    end
  end

  gate_open_in_reset_pair: assert property (@(posedge core_clk) core_rst !== 1'b1 || pair_enable);

  // ENTRY FIELDS
  logic [WINDOW-1:0] entry_enable;
  logic [WINDOW-1:0] entry_clk;

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    assign entry_enable[e] = insert_select[e] | core_rst;

    etc_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (core_rst) begin
        entry[e] <= '0;
      end else begin
        entry[e] <= entering;
      end
    end

    // Edges at which the reset is still unknown after power-up are not judged.
    gate_open_in_reset_entry: assert property (@(posedge core_clk) core_rst !== 1'b1 || entry_enable[e]);
  end

  // STARVATION GUARD
  // Marks and deadlines can keep the subarrays of one request from ever being free together,
  // and in-order release would then stop the response port. Once the oldest entry has waited
  // GUARD_WAIT cycles, its subarrays are guarded: the refresh state takes no marks for them and
  // refreshes each once more, so that they come free together before their next deadline. No
  // younger entry can take them first, because an entry with another index shares no subarray
  // with it and one with the same index is blocked whenever it is. The oldest entry is found
  // from registers and reaches the guard through registers, outside the pick.
  localparam int WAIT_W = $clog2(GUARD_WAIT + 1);

  logic [WINDOW-1:0]                      oldest_entry;     // oldest valid entry of the last cycle
  logic [SUB_W-1:0]                       oldest_index;
  logic [WAIT_W-1:0]                      oldest_wait;
  logic [WINDOW-1:0]                      oldest_next;
  logic [SUB_W-1:0]                       oldest_index_next;
  logic                                   oldest_stays;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      logic older_valid;
      older_valid = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        if (j < e) older_valid = older_valid || (entry_valid[j] && entry_order[pair(j, e)]);
        if (j > e) older_valid = older_valid || (entry_valid[j] && !entry_order[pair(e, j)]);
      end
      oldest_next[e] = entry_valid[e] && !older_valid;
    end

    oldest_index_next = '0;
    for (int e = 0; e < WINDOW; e++) begin
      oldest_index_next = oldest_index_next | (entry[e].index & {SUB_W{oldest_next[e]}});
    end

    // issue_pick names the entry picked in the last cycle, for which oldest_entry still stands
    oldest_stays = (oldest_entry & entry_valid) != '0 && (oldest_entry & issue_pick) == '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      oldest_entry <= '0;
      oldest_index <= '0;
      oldest_wait <= '0;
      refresh_guard <= '0;
    end else begin
      oldest_entry <= oldest_next;
      oldest_index <= oldest_index_next;
      if (!oldest_stays) begin
        oldest_wait <= '0;
      end else if (oldest_wait != WAIT_W'(GUARD_WAIT)) begin
        oldest_wait <= oldest_wait + WAIT_W'(1);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SUBARRAYS; s++) begin
          if (interleave) begin
            refresh_guard[c][s] <= oldest_wait == WAIT_W'(GUARD_WAIT) && oldest_stays
                                   && oldest_index[1:0] == 2'(c) && oldest_index[SUB_W-1:2] == (SUB_W-2)'(s / 4);
          end else begin
            refresh_guard[c][s] <= oldest_wait == WAIT_W'(GUARD_WAIT) && oldest_stays
                                   && oldest_index == SUB_W'(s);
          end
        end
      end
    end
  end

  // CHANNEL RESERVATION
  // A 64-byte vector sends quarter 0 at the pick and the rest one tRRD gap apart while the
  // channel is reserved. The gap follows every quarter, also one that completes with an error,
  // to keep the error path out of the loop. A new TRRD moves a running gap by the difference.
  logic [CHANNELS-1:0]                    sequence_active;
  logic [CHANNELS-1:0][1:0]               sequence_quarter;
  logic [CHANNELS-1:0]                    sequence_lane;    // lane was up at the pick
  logic [CHANNELS-1:0]                    sequence_error;   // index names no subarray
  logic [CHANNELS-1:0][TRRD_W-1:0]        gap;

  logic [CHANNELS-1:0]                    sequence_issue;
  logic [CHANNELS-1:0]                    pick_here;
  logic [CHANNELS-1:0]                    sequence_active_next;
  logic [CHANNELS-1:0][TRRD_W-1:0]        gap_next;
  logic                                   picked_error;
  logic [TRRD_W:0]                        gap_moved;        // signed

  assign picked_error = index_error(picked_index);

  always_comb begin
    gap_moved = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      sequence_issue[c] = sequence_active[c] && gap[c] == '0;
      pick_here[c] = any_pick && (!interleave || picked_index[1:0] == 2'(c));

      if (sequence_issue[c] || pick_here[c]) begin
        gap_next[c] = gap_length;
      end else if (gap[c] != '0) begin
        gap_moved = (TRRD_W+1)'(gap[c]) - (TRRD_W+1)'(1) + gap_change;
        gap_next[c] = gap_moved[TRRD_W] ? '0 : gap_moved[TRRD_W-1:0];
      end else begin
        gap_next[c] = '0;
      end

      sequence_active_next[c] = sequence_active[c];
      if (pick_here[c] && interleave) begin
        sequence_active_next[c] = 1'b1;
      end else if (sequence_issue[c] && sequence_quarter[c] == 2'd3) begin
        sequence_active_next[c] = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sequence_active <= '0;
      sequence_quarter <= '0;
      sequence_lane <= '0;
      sequence_error <= '0;
      gap <= '0;
      channel_busy <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        sequence_active[c] <= sequence_active_next[c];
        if (pick_here[c] && interleave) begin
          sequence_quarter[c] <= 2'd1;
          sequence_lane[c] <= lane_pick[c];
          sequence_error[c] <= picked_error;
        end else if (sequence_issue[c]) begin
          sequence_quarter[c] <= sequence_quarter[c] + 2'd1;
        end
        gap[c] <= gap_next[c];
        channel_busy[c] <= sequence_active_next[c] || gap_next[c] != '0;
      end
    end
  end

  // CHANNEL ISSUE
  // Commands reach iss_* a cycle after the pick, so the 16-way read of the picked entry and the
  // way out to the partitions have a cycle of their own. Row, column, the block's subarrays and
  // write-buffer entries of a 64-byte vector stay in the issue registers, and each later quarter
  // only steps their low bits and the slot.
  logic [CHANNELS-1:0]                    issue_from_pick;
  logic [CHANNELS-1:0]                    issue_from_sequence;
  logic [CHANNELS-1:0][1:0]               issue_quarter;
  logic [CHANNELS-1:0]                    issue_lane;       // lane up for this quarter
  logic [CHANNELS-1:0]                    release_write;

  logic [CHANNELS-1:0]                    quarter_active;
  logic [CHANNELS-1:0]                    quarter_error;
  logic [CHANNELS-1:0]                    quarter_write;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_from_pick <= '0;
      issue_from_sequence <= '0;
      issue_quarter <= '0;
      issue_lane <= '0;
    end else begin
      issue_from_pick <= pick_here;
      issue_from_sequence <= sequence_issue;
      issue_quarter <= sequence_quarter;
      for (int c = 0; c < CHANNELS; c++) begin
        issue_lane[c] <= lane_pick[c] && (!sequence_issue[c] || sequence_lane[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      quarter_active[c] = issue_from_sequence[c] || issue_from_pick[c];
      if (issue_from_sequence[c]) begin
        quarter_error[c] = sequence_error[c] || !issue_lane[c];
        quarter_write[c] = iss_write[c];
      end else begin
        quarter_error[c] = index_error(issued.index) || !issue_lane[c];
        quarter_write[c] = issued.write;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      iss_valid <= '0;
      iss_write <= '0;
      iss_sub <= '0;
      iss_row <= '0;
      iss_col <= '0;
      iss_slot <= '0;
      iss_wbuf <= '0;
      cmpl_valid <= '0;
      cmpl_error <= '0;
      release_write <= '0;
      window_leave <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        iss_valid[c] <= quarter_active[c] && !quarter_error[c];
        cmpl_valid[c] <= quarter_active[c] && (quarter_error[c] || quarter_write[c]);
        release_write[c] <= quarter_active[c] && quarter_write[c];
        if (issue_from_sequence[c]) begin
          iss_sub[c][1:0] <= issue_quarter[c];
          iss_slot[c] <= iss_slot[c] + SLOT_W'(1);
          iss_wbuf[c][1:0] <= issue_quarter[c];
          cmpl_error[c] <= quarter_error[c];
        end else if (issue_from_pick[c]) begin
          iss_write[c] <= issued.write;
          iss_sub[c] <= issued.index & ~SUB_W'(interleave ? 3 : 0);
          iss_row[c] <= issued.row;
          iss_col[c] <= issued.col;
          iss_slot[c] <= issued.slot;
          iss_wbuf[c] <= issued.wbuf;
          cmpl_error[c] <= quarter_error[c];
        end
      end
      window_leave <= any_pick;
    end
  end

  // A completion names the slot on iss_slot, which is loaded with it. A write's buffer entry is
  // released once the command naming it is on iss_*, or when the quarter completed with an error
  // instead.
  assign cmpl_slot = iss_slot;
  assign wbuf_release = release_write;
  assign wbuf_release_entry = iss_wbuf;

  // ASSERTIONS
  // The checks start once the core reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && reset_seen) begin
      // at most one pick, never into a subarray that is in its row cycle or refresh on a lane
      // that is up
      assert ((pick & (pick - WINDOW'(1))) == '0);
      if (any_pick && !picked_error) begin
        if (interleave ? lane_pick[picked_index[1:0]] : lane_pick != '0) begin
          assert (row_timer[picked_index] == '0);
        end
        for (int c = 0; c < CHANNELS; c++) begin
          for (int q = 0; q < 4; q++) begin
            if (interleave && c == int'(picked_index[1:0]) && lane_pick[c]) begin
              assert (refresh_state[c][int'(picked_index) - c + q] == STATE_IDLE);
            end
          end
          if (!interleave && lane_pick[c]) assert (refresh_state[c][picked_index] == STATE_IDLE);
        end
      end

      // one access per channel per cycle
      for (int c = 0; c < CHANNELS; c++) begin
        assert (!(sequence_issue[c] && pick_here[c]));
        assert (!(issue_from_sequence[c] && issue_from_pick[c]));
      end

      // the window always has room for the request entering it
      assert (!entering_valid || entry_valid != '1);

      // Same-address order needs no check of its own. Two entries with one vector address have
      // the same index, row group and table bits, so the free test passes both or neither, and
      // the older is picked first and then blocks the younger for tRC.
      for (int e = 0; e < WINDOW; e++) begin
        for (int j = 0; j < WINDOW; j++) begin
          if (pick[e] && j != e && entry_valid[j] && (j < e ? entry_order[pair(j, e)] : !entry_order[pair(e, j)])) begin
            assert ({entry[j].row, entry[j].col, entry[j].index} != {entry[e].row, entry[e].col, entry[e].index}
                    || !(entry[j].write || entry[e].write));
          end
        end
      end

      // Window bits match the refresh state of every quarter, as it was before the event that
      // reaches the window in this cycle.
      for (int e = 0; e < WINDOW; e++) begin
        if (entry_valid[e]) begin
          for (int q = 0; q < 4; q++) begin
            if (index_error(entry[e].index)) begin
              assert (!entry_table[e][q]);
            end else begin
              int   channel;
              int   sub;
              logic expected;
              channel = interleave ? int'(entry[e].index[1:0]) : q;
              sub = interleave ? int'(entry[e].index) - channel + q : int'(entry[e].index);
              expected = refresh_pointer[channel][sub] == row_group(entry[e].row)
                         && refresh_state[channel][sub] != STATE_IDLE;
              if (seen_valid[channel] && int'(seen_sub[channel]) == sub
                  && seen_group[channel] == row_group(entry[e].row)) begin
                expected = !seen_block[channel];
              end
              assert (entry_table[e][q] == expected);
            end
          end
        end
      end
    end
  end

endmodule
