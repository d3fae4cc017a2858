// Request window with the one-cycle oldest-first pick, row-cycle timers and channel issue.
module etc_access_scheduler
  import etc_pkg::*;
(
  input  logic                                            core_clk,
  input  logic                                            core_rst,

  input  logic [TRC_W-1:0]                                cfg_trc,
  input  logic [TRRD_W-1:0]                               cfg_trrd,
  input  logic [CHANNELS-1:0]                             lane_up,
  input  logic [SLOT_W-1:0]                               rob_tail,

  // accepted request, in its allocation cycle
  input  logic                                            alloc_valid,
  input  logic                                            alloc_write,
  input  logic                                            alloc_wide,
  input  logic [ADDR_W-1:0]                               alloc_address,
  input  logic [3:0][WBUF_W-1:0]                          alloc_wbuf,

  // conflict-table reads, bits two cycles later
  output logic [CHANNELS-1:0]                             table_read_valid,
  output logic [GROUP_W-1:0]                              table_read_group,
  output logic [3:0][SUB_W-1:0]                           table_read_sub,
  input  logic [CHANNELS-1:0][3:0]                        table_busy,
  input  logic [CHANNELS-1:0][3:0]                        table_due,

  // refresh events, applied at the end of the cycle
  input  logic [CHANNELS-1:0]                             event_valid,
  input  logic [CHANNELS-1:0][SUB_W-1:0]                  event_sub,
  input  logic [CHANNELS-1:0][GROUP_W-1:0]                event_group,
  input  logic [CHANNELS-1:0]                             event_busy,
  input  logic [CHANNELS-1:0]                             event_due,
  input  logic [CHANNELS-1:0][SUBARRAYS-1:0]              refresh_hold,
  input  logic [CHANNELS-1:0][SUBARRAYS-1:0][1:0]         refresh_state,
  input  logic [CHANNELS-1:0][SUBARRAYS-1:0][GROUP_W-1:0] refresh_pointer,
  output logic [CHANNELS-1:0][SUBARRAYS-1:0]              row_idle,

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
  localparam logic [1:0] STATE_DUE = 2'd1;
  localparam logic [1:0] STATE_REFRESHING = 2'd2;

  // Longest row-cycle timer: tRC - 1 plus three tRRD gaps of a 64-byte vector.
  localparam int TIMER_MAX = (1 << TRC_W) - 2 + 3 * ((1 << TRRD_W) - 1);
  localparam int TIMER_W = $clog2(TIMER_MAX + 1);

  typedef struct packed {
    logic                   write;
    logic                   wide;
    logic [ROW_W-1:0]       row;
    logic [COL_W-1:0]       col;
    logic [SUB_W-1:0]       sub;        // vector's subarray field, channel in bits 1:0 if wide
    logic [SLOT_W-1:0]      slot;
    logic [3:0][WBUF_W-1:0] wbuf;
    logic [3:0]             error;      // quarter's subarray field out of range
  } request_t;

  // ADDRESS HELPERS
  function automatic logic [SUB_W-1:0] quarter_sub(input logic wide, input logic [SUB_W-1:0] sub,
                                                   input logic [1:0] quarter);
    logic [SUB_W-1:0] result;
    result = sub;
    if (wide) result[1:0] = quarter;
    return result;
  endfunction

  function automatic logic [1:0] quarter_channel(input logic wide, input logic [1:0] channel,
                                                 input logic [1:0] quarter);
    return wide ? channel : quarter;
  endfunction

  function automatic logic [SUBARRAYS-1:0] request_mask(input logic wide,
                                                        input logic [SUB_W-1:0] sub);
    logic [SUBARRAYS-1:0] mask;
    for (int s = 0; s < SUBARRAYS; s++) begin
      mask[s] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if (quarter_sub(wide, sub, 2'(q)) == SUB_W'(s)) mask[s] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [CHANNELS-1:0] request_use(input logic wide, input logic [1:0] channel);
    logic [CHANNELS-1:0] use_channel;
    for (int c = 0; c < CHANNELS; c++) begin
      use_channel[c] = !wide || channel == 2'(c);
    end
    return use_channel;
  endfunction

  // Quarters whose (channel, subarray, row group) matches this cycle's refresh event.
  function automatic logic [3:0] event_hits(
    input logic                                   wide,
    input logic [SUB_W-1:0]                       sub,
    input logic [GROUP_W-1:0]                     group,
    input logic [CHANNELS-1:0]                    valid,
    input logic [CHANNELS-1:0][SUB_W-1:0]         event_sub_in,
    input logic [CHANNELS-1:0][GROUP_W-1:0]       event_group_in
  );
    logic [3:0] hits;
    for (int q = 0; q < 4; q++) begin
      logic [1:0] channel;
      channel = quarter_channel(wide, sub[1:0], 2'(q));
      hits[q] = valid[channel] && event_sub_in[channel] == quarter_sub(wide, sub, 2'(q))
                && event_group_in[channel] == group;
    end
    return hits;
  endfunction

  function automatic logic [3:0] event_bits(input logic wide, input logic [1:0] channel,
                                            input logic [CHANNELS-1:0] value);
    logic [3:0] bits;
    for (int q = 0; q < 4; q++) begin
      bits[q] = value[quarter_channel(wide, channel, 2'(q))];
    end
    return bits;
  endfunction

  function automatic logic [WINDOW-1:0] lowest_one(input logic [WINDOW-1:0] vector);
    logic [WINDOW-1:0] below;
    below = vector << 1;
    for (int step = 1; step < WINDOW; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  // ENTRY PIPELINE
  // The table read leaves in the allocation cycle and its bits return registered two cycles later.
  // Refresh events that land in those cycles are kept per quarter and override the read bits.
  request_t accepted;
  request_t stage2;
  request_t stage3;
  logic     stage2_valid;
  logic     stage3_valid;
  logic [3:0] stage2_override;
  logic [3:0] stage2_busy;
  logic [3:0] stage2_due;
  logic [3:0] stage3_override;
  logic [3:0] stage3_busy;
  logic [3:0] stage3_due;

  always_comb begin
    accepted.write = alloc_write;
    accepted.wide = alloc_wide;
    accepted.row = local_row(alloc_address);
    accepted.col = local_col(alloc_address);
    accepted.sub = local_sub(alloc_address);
    accepted.slot = rob_tail;
    accepted.wbuf = alloc_wbuf;
    accepted.error = '0;
    for (int q = 0; q < 4; q++) begin
      accepted.error[q] = int'(quarter_sub(alloc_wide, accepted.sub, 2'(q))) >= SUBARRAYS;
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      table_read_valid[c] = alloc_valid && (!alloc_wide || alloc_address[1:0] == 2'(c));
    end
    table_read_group = row_group(accepted.row);
    for (int q = 0; q < 4; q++) begin
      table_read_sub[q] = quarter_sub(alloc_wide, accepted.sub, 2'(q));
    end
  end

  logic [3:0] accepted_hits;
  logic [3:0] stage2_hits;
  logic [3:0] stage3_hits;

  assign accepted_hits = event_hits(accepted.wide, accepted.sub, row_group(accepted.row),
                                    event_valid, event_sub, event_group);
  assign stage2_hits = event_hits(stage2.wide, stage2.sub, row_group(stage2.row),
                                  event_valid, event_sub, event_group);
  assign stage3_hits = event_hits(stage3.wide, stage3.sub, row_group(stage3.row),
                                  event_valid, event_sub, event_group);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage2 <= '0;
      stage3 <= '0;
      stage2_override <= '0;
      stage2_busy <= '0;
      stage2_due <= '0;
      stage3_override <= '0;
      stage3_busy <= '0;
      stage3_due <= '0;
    end else begin
      stage2_valid <= alloc_valid;
      stage2 <= accepted;
      stage2_override <= accepted_hits;
      stage2_busy <= accepted_hits & event_bits(accepted.wide, accepted.sub[1:0], event_busy);
      stage2_due <= accepted_hits & event_bits(accepted.wide, accepted.sub[1:0], event_due);

      stage3_valid <= stage2_valid;
      stage3 <= stage2;
      stage3_override <= stage2_override | stage2_hits;
      stage3_busy <= (stage2_hits & event_bits(stage2.wide, stage2.sub[1:0], event_busy))
                     | (~stage2_hits & stage2_busy);
      stage3_due <= (stage2_hits & event_bits(stage2.wide, stage2.sub[1:0], event_due))
                    | (~stage2_hits & stage2_due);
    end
  end

  // Bits entering the window: this cycle's event, then an earlier one, then the table read.
  logic [3:0] insert_busy;
  logic [3:0] insert_due;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [1:0] channel;
      channel = quarter_channel(stage3.wide, stage3.sub[1:0], 2'(q));
      if (stage3_hits[q]) begin
        insert_busy[q] = event_busy[channel];
        insert_due[q] = event_due[channel];
      end else if (stage3_override[q]) begin
        insert_busy[q] = stage3_busy[q];
        insert_due[q] = stage3_due[q];
      end else begin
        insert_busy[q] = table_busy[channel][q];
        insert_due[q] = table_due[channel][q];
      end
    end
    insert_busy = insert_busy & ~stage3.error;
    insert_due = insert_due & ~stage3.error;
  end

  // WINDOW
  logic [WINDOW-1:0]                      entry_valid;
  request_t [WINDOW-1:0]                  entry;
  logic [WINDOW-1:0][SUBARRAYS-1:0]       entry_mask;
  logic [WINDOW-1:0][CHANNELS-1:0]        entry_use;
  logic [WINDOW-1:0][3:0]                 entry_busy;
  logic [WINDOW-1:0][3:0]                 entry_due;
  logic [WINDOW-1:0][WINDOW-1:0]          entry_older;    // bit j: entry j is older
  logic [WINDOW-1:0][WINDOW-1:0]          entry_after;    // bit j: must wait for entry j
  logic [WINDOW-1:0][WINDOW-1:0]          entry_overlap;  // bit j: shares a subarray with entry j
  logic [WINDOW-1:0][CHANNELS-1:0]        entry_row_busy; // a subarray of the entry is busy
  logic [WINDOW-1:0]                      entry_recent;   // shares a subarray with the last pick

  logic [WINDOW-1:0]                      insert_select;
  logic [SUBARRAYS-1:0]                   insert_mask;
  logic [CHANNELS-1:0]                    insert_use;
  logic [WINDOW-1:0]                      insert_overlap;
  logic [WINDOW-1:0]                      same_address;
  logic [WINDOW-1:0][3:0]                 entry_hits;

  always_comb begin
    insert_select = stage3_valid ? lowest_one(~entry_valid) : '0;
    insert_mask = request_mask(stage3.wide, stage3.sub);
    insert_use = request_use(stage3.wide, stage3.sub[1:0]);
    for (int e = 0; e < WINDOW; e++) begin
      same_address[e] = entry_valid[e]
                        && {entry[e].row, entry[e].col, entry[e].sub}
                           == {stage3.row, stage3.col, stage3.sub}
                        && (entry[e].write || stage3.write);
      insert_overlap[e] = entry_valid[e] && (entry_mask[e] & insert_mask) != '0
                          && (entry_use[e] & insert_use) != '0;
      entry_hits[e] = event_hits(entry[e].wide, entry[e].sub, row_group(entry[e].row),
                                 event_valid, event_sub, event_group);
    end
  end

  // PICK
  // This is the one-cycle loop. The subarray test of each entry is registered a cycle ahead from
  // the busy vectors without this cycle's pick, and the pick itself blocks the entries that
  // share a subarray with it through the overlap matrix. The loop is then the registered
  // conflict bits, the oldest-first select and one 16-way AND-OR.
  logic [CHANNELS-1:0][SUBARRAYS-1:0]     row_hold;         // busy next cycle whatever is picked
  logic [CHANNELS-1:0]                    channel_busy;
  logic [WINDOW-1:0]                      recent_next;
  logic [WINDOW-1:0]                      candidate;
  logic [WINDOW-1:0]                      pick;
  logic                                   any_pick;
  request_t                               picked;
  logic [SUBARRAYS-1:0]                   picked_mask;
  logic [CHANNELS-1:0]                    picked_use;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      logic sub_conflict;
      logic table_conflict;
      logic channel_conflict;
      logic order_conflict;
      sub_conflict = (entry_row_busy[e] & lane_up) != '0 || entry_recent[e];
      table_conflict = 1'b0;
      for (int q = 0; q < 4; q++) begin
        logic [1:0] channel;
        channel = quarter_channel(entry[e].wide, entry[e].sub[1:0], 2'(q));
        if ((entry_busy[e][q] || entry_due[e][q]) && lane_up[channel]) table_conflict = 1'b1;
      end
      channel_conflict = (entry_use[e] & channel_busy) != '0;
      order_conflict = (entry_after[e] & entry_valid) != '0;
      candidate[e] = entry_valid[e] && !sub_conflict && !table_conflict && !channel_conflict
                     && !order_conflict;
    end

    for (int e = 0; e < WINDOW; e++) begin
      pick[e] = candidate[e] && (entry_older[e] & candidate) == '0;
    end
    any_pick = pick != '0;

    for (int e = 0; e < WINDOW; e++) begin
      recent_next[e] = insert_select[e] ? (pick & insert_overlap) != '0
                                        : (pick & entry_overlap[e]) != '0;
    end

    picked = '0;
    picked_mask = '0;
    picked_use = '0;
    for (int e = 0; e < WINDOW; e++) begin
      picked = picked | (entry[e] & {$bits(request_t){pick[e]}});
      picked_mask = picked_mask | (entry_mask[e] & {SUBARRAYS{pick[e]}});
      picked_use = picked_use | (entry_use[e] & {CHANNELS{pick[e]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      entry <= '0;
      entry_mask <= '0;
      entry_use <= '0;
      entry_busy <= '0;
      entry_due <= '0;
      entry_older <= '0;
      entry_after <= '0;
      entry_overlap <= '0;
      entry_row_busy <= '0;
      entry_recent <= '0;
    end else begin
      entry_recent <= recent_next;
      for (int e = 0; e < WINDOW; e++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          entry_row_busy[e][c] <= insert_select[e]
                                  ? insert_use[c] && (row_hold[c] & insert_mask) != '0
                                  : entry_use[e][c] && (row_hold[c] & entry_mask[e]) != '0;
        end
        if (insert_select[e]) begin
          entry_valid[e] <= 1'b1;
          entry[e] <= stage3;
          entry_mask[e] <= insert_mask;
          entry_use[e] <= insert_use;
          entry_busy[e] <= insert_busy;
          entry_due[e] <= insert_due;
          entry_older[e] <= entry_valid;
          entry_after[e] <= same_address;
          entry_overlap[e] <= insert_overlap;
        end else begin
          if (pick[e]) entry_valid[e] <= 1'b0;
          for (int q = 0; q < 4; q++) begin
            logic [1:0] channel;
            channel = quarter_channel(entry[e].wide, entry[e].sub[1:0], 2'(q));
            if (entry_hits[e][q]) begin
              entry_busy[e][q] <= event_busy[channel];
              entry_due[e][q] <= event_due[channel];
            end
          end
          entry_older[e] <= entry_older[e] & ~insert_select;
          entry_after[e] <= entry_after[e] & ~insert_select;
          entry_overlap[e] <= (entry_overlap[e] & ~insert_select)
                              | (insert_select & {WINDOW{insert_overlap[e]}});
        end
      end
    end
  end

  // ROW-CYCLE TIMERS
  // Timers are set at the pick to tRC - 1 plus the quarter's issue delay, so a subarray is picked
  // again no sooner than tRC cycles after the issue. Quarter q of a 64-byte vector is subarray
  // {hi, q} and issues q tRRD gaps after the pick.
  logic [TIMER_W-1:0]                     timer_base;
  logic [3:0][TIMER_W-1:0]                timer_wide;
  logic [TRRD_W-1:0]                      gap_length;
  logic [CHANNELS-1:0][SUBARRAYS-1:0][TIMER_W-1:0] row_timer;
  logic [CHANNELS-1:0][SUBARRAYS-1:0]     row_set;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      timer_base <= TIMER_W'(TRC_RESET - 1);
      timer_wide <= '0;
      gap_length <= '0;
    end else begin
      timer_base <= TIMER_W'(cfg_trc) - TIMER_W'(1);
      for (int q = 0; q < 4; q++) begin
        timer_wide[q] <= TIMER_W'(cfg_trc) - TIMER_W'(1)
                       + TIMER_W'(q) * TIMER_W'(cfg_trrd == '0 ? TRRD_W'(1) : cfg_trrd);
      end
      gap_length <= cfg_trrd == '0 ? '0 : cfg_trrd - TRRD_W'(1);
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        row_set[c][s] = any_pick && picked_use[c] && lane_up[c] && picked_mask[s];
        row_idle[c][s] = row_timer[c][s] == '0;
        row_hold[c][s] = row_timer[c][s][TIMER_W-1:1] != '0 || refresh_hold[c][s];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      row_timer <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SUBARRAYS; s++) begin
          if (row_set[c][s]) begin
            row_timer[c][s] <= picked.wide ? timer_wide[s % 4] : timer_base;
          end else if (row_timer[c][s] != '0) begin
            row_timer[c][s] <= row_timer[c][s] - TIMER_W'(1);
          end
        end
      end
    end
  end

  // CHANNEL ISSUE
  // A 64-byte vector sends quarter 0 at the pick and the rest from the channel's sequence
  // register, one tRRD gap apart, while the channel is reserved. The gap follows every quarter,
  // also one that completes with an error, to keep the error path out of the loop.
  request_t [CHANNELS-1:0]                sequence_request;
  logic [CHANNELS-1:0]                    sequence_active;
  logic [CHANNELS-1:0][1:0]               sequence_quarter;
  logic [CHANNELS-1:0]                    sequence_lane;    // lane was up at the pick
  logic [CHANNELS-1:0][TRRD_W-1:0]        gap;
  logic [CHANNELS-1:0]                    release_write;

  logic [CHANNELS-1:0]                    sequence_issue;
  logic [CHANNELS-1:0]                    pick_here;
  logic [CHANNELS-1:0]                    quarter_active;
  logic [CHANNELS-1:0]                    quarter_error;
  logic [CHANNELS-1:0]                    quarter_issue;
  request_t [CHANNELS-1:0]                quarter_request;
  logic [CHANNELS-1:0][1:0]               quarter_index;
  logic [CHANNELS-1:0][SLOT_W-1:0]        quarter_slot;
  logic [CHANNELS-1:0]                    sequence_active_next;
  logic [CHANNELS-1:0][TRRD_W-1:0]        gap_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic lane_ok;
      sequence_issue[c] = sequence_active[c] && gap[c] == '0;
      pick_here[c] = any_pick && picked_use[c];
      if (sequence_issue[c]) begin
        quarter_request[c] = sequence_request[c];
        quarter_index[c] = sequence_quarter[c];
        lane_ok = sequence_lane[c] && lane_up[c];
      end else begin
        quarter_request[c] = picked;
        quarter_index[c] = picked.wide ? 2'd0 : 2'(c);
        lane_ok = lane_up[c];
      end
      quarter_active[c] = sequence_issue[c] || pick_here[c];
      quarter_error[c] = quarter_request[c].error[quarter_index[c]] || !lane_ok;
      quarter_issue[c] = quarter_active[c] && !quarter_error[c];
      quarter_slot[c] = quarter_request[c].slot
                        + (quarter_request[c].wide ? SLOT_W'(quarter_index[c]) : SLOT_W'(0));

      if (quarter_active[c]) begin
        gap_next[c] = gap_length;
      end else if (gap[c] != '0) begin
        gap_next[c] = gap[c] - TRRD_W'(1);
      end else begin
        gap_next[c] = '0;
      end

      sequence_active_next[c] = sequence_active[c];
      if (pick_here[c] && picked.wide) begin
        sequence_active_next[c] = 1'b1;
      end else if (sequence_issue[c] && sequence_quarter[c] == 2'd3) begin
        sequence_active_next[c] = 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sequence_request <= '0;
      sequence_active <= '0;
      sequence_quarter <= '0;
      sequence_lane <= '0;
      gap <= '0;
      channel_busy <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        sequence_active[c] <= sequence_active_next[c];
        if (pick_here[c] && picked.wide) begin
          sequence_request[c] <= picked;
          sequence_quarter[c] <= 2'd1;
          sequence_lane[c] <= lane_up[c];
        end else if (sequence_issue[c]) begin
          sequence_quarter[c] <= sequence_quarter[c] + 2'd1;
        end
        gap[c] <= gap_next[c];
        channel_busy[c] <= sequence_active_next[c] || gap_next[c] != '0;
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
      cmpl_slot <= '0;
      cmpl_error <= '0;
      release_write <= '0;
      window_leave <= 1'b0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        iss_valid[c] <= quarter_issue[c];
        cmpl_valid[c] <= quarter_active[c] && (quarter_error[c] || quarter_request[c].write);
        release_write[c] <= quarter_active[c] && quarter_request[c].write;
        if (quarter_active[c]) begin
          iss_write[c] <= quarter_request[c].write;
          iss_sub[c] <= quarter_sub(quarter_request[c].wide, quarter_request[c].sub,
                                    quarter_index[c]);
          iss_row[c] <= quarter_request[c].row;
          iss_col[c] <= quarter_request[c].col;
          iss_slot[c] <= quarter_slot[c];
          iss_wbuf[c] <= quarter_request[c].wbuf[quarter_index[c]];
          cmpl_slot[c] <= quarter_slot[c];
          cmpl_error[c] <= quarter_error[c];
        end
      end
      window_leave <= any_pick;
    end
  end

  // A write's buffer entry is released once the command naming it is on iss_*, or when the
  // quarter completed with an error instead.
  assign wbuf_release = release_write;
  assign wbuf_release_entry = iss_wbuf;

  // ASSERTIONS
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      // at most one pick, never into a busy subarray
      assert ((pick & (pick - WINDOW'(1))) == '0);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int s = 0; s < SUBARRAYS; s++) begin
          if (row_set[c][s]) begin
            assert (row_timer[c][s] == '0);
            assert (refresh_state[c][s] == STATE_IDLE);
          end
        end
        // one access per channel per cycle
        assert (!(sequence_issue[c] && pick_here[c]));
      end

      // the window always has room for the request leaving stage 3
      assert (!stage3_valid || entry_valid != '1);

      // window bits match the refresh state of every quarter
      for (int e = 0; e < WINDOW; e++) begin
        if (entry_valid[e]) begin
          for (int q = 0; q < 4; q++) begin
            if (entry[e].error[q]) begin
              assert (!entry_busy[e][q] && !entry_due[e][q]);
            end else begin
              logic [1:0]         channel;
              logic [SUB_W-1:0]   sub;
              logic               group_match;
              channel = quarter_channel(entry[e].wide, entry[e].sub[1:0], 2'(q));
              sub = quarter_sub(entry[e].wide, entry[e].sub, 2'(q));
              group_match = refresh_pointer[channel][sub] == row_group(entry[e].row);
              assert (entry_busy[e][q]
                      == (group_match && refresh_state[channel][sub] == STATE_REFRESHING));
              assert (entry_due[e][q] == (group_match && refresh_state[channel][sub] == STATE_DUE));
            end
          end
        end
      end
    end
  end

endmodule
