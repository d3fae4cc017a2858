// Access control of the top: request input, scheduler, conflict tables and refresh.
module etc_access_control
  import etc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic                                scan_en,

  // compute request port
  input  logic                                cmp_req_valid,
  output logic                                cmp_req_ready,
  input  logic                                cmp_req_write,
  input  logic [ADDR_W-1:0]                   cmp_req_addr,
  input  logic [VECTOR_W-1:0]                 cmp_req_wdata,

  // configuration
  input  logic                                cfg_interleave,
  input  logic [TRC_W-1:0]                    cfg_trc,
  input  logic [TRRD_W-1:0]                   cfg_trrd,
  input  logic [TRFC_W-1:0]                   cfg_trfc,
  input  logic [AGE_W-1:0]                    cfg_ref_deadline,
  input  logic [7:0]                          cfg_slot_cycles,
  input  logic                                csr_ready,
  output logic [TRC_W-1:0]                    core_trc,        // the row cycle the core applies
  output logic [TRFC_W-1:0]                   core_trfc,       // the refresh time the core applies

  // schedule table commit
  input  logic                                sched_commit_valid,
  input  logic [7:0]                          sched_commit_address,
  input  logic                                sched_commit_last,
  input  logic [63:0]                         sched_commit_data,
  output logic                                sched_commit_ack,
  output logic                                sched_loaded,

  // reorder slots
  input  logic [SLOT_W:0]                     rob_free,
  input  logic [SLOT_W-1:0]                   rob_tail,
  output logic                                alloc_valid,
  output logic                                alloc_write,
  output logic                                alloc_wide,
  output logic [1:0]                          alloc_channel,

  // completions without read data
  output logic [CHANNELS-1:0]                 cmpl_valid,
  output logic [CHANNELS-1:0][SLOT_W-1:0]     cmpl_slot,
  output logic [CHANNELS-1:0]                 cmpl_error,

  // channel partitions
  output logic [CHANNELS-1:0]                 iss_valid,
  output logic [CHANNELS-1:0]                 iss_write,
  output logic [CHANNELS-1:0][SUB_W-1:0]      iss_sub,
  output logic [CHANNELS-1:0][ROW_W-1:0]      iss_row,
  output logic [CHANNELS-1:0][COL_W-1:0]      iss_col,
  output logic [CHANNELS-1:0][SLOT_W-1:0]     iss_slot,
  output logic [CHANNELS-1:0][WBUF_W-1:0]     iss_wbuf,
  output logic [CHANNELS-1:0]                 iss_ref_valid,
  output logic [CHANNELS-1:0][SUB_W-1:0]      iss_ref_sub,
  output logic [CHANNELS-1:0][GROUP_W-1:0]    iss_ref_group,
  output logic [CHANNELS-1:0]                 wrq_valid,
  output logic [CHANNELS-1:0][WBUF_W-1:0]     wrq_entry,
  output logic [CHANNELS-1:0][QUARTER_W-1:0]  wrq_data,
  input  logic [CHANNELS-1:0]                 done_valid,
  input  logic [CHANNELS-1:0][SUB_W-1:0]      done_sub,
  input  logic [CHANNELS-1:0]                 lane_up,
  output logic [CHANNELS-1:0]                 forced_refresh,

  output logic                                init_done
);

  // REQUEST INPUT
  logic                                       interleave;
  logic                                       core_quiet;
  logic [ADDR_W-1:0]                          alloc_address;
  logic [WBUF_W-1:0]                          alloc_wbuf;
  logic                                       window_leave;
  logic [CHANNELS-1:0]                        wbuf_release;
  logic [CHANNELS-1:0][WBUF_W-1:0]            wbuf_release_entry;

  logic                                       ready;

  etc_access_input u_input (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .cmp_req_valid       (cmp_req_valid),
    .cmp_req_ready       (ready),
    .cmp_req_write       (cmp_req_write),
    .cmp_req_addr        (cmp_req_addr),
    .cmp_req_wdata       (cmp_req_wdata),
    .cfg_interleave      (cfg_interleave),
    .csr_ready           (csr_ready),
    .init_done           (init_done),
    .rob_free            (rob_free),
    .interleave          (interleave),
    .core_quiet          (core_quiet),
    .alloc_valid         (alloc_valid),
    .alloc_write         (alloc_write),
    .alloc_wide          (alloc_wide),
    .alloc_channel       (alloc_channel),
    .alloc_address       (alloc_address),
    .alloc_wbuf          (alloc_wbuf),
    .wrq_valid           (wrq_valid),
    .wrq_entry           (wrq_entry),
    .wrq_data            (wrq_data),
    .window_leave        (window_leave),
    .wbuf_release        (wbuf_release),
    .wbuf_release_entry  (wbuf_release_entry)
  );

  // READY IN A CORE RESET
  // At the first edge that resets the core, the ready register still shows its value from
  // before. core_rst masks the port from the cycle ahead of that edge, so that no transfer
  // completes there. Acceptance inside reads the register, since that edge resets all it feeds.
  assign cmp_req_ready = ready & ~core_rst;

  // CORE TIMING
  // Copies of TRC, TRRD and TRFC load only in a cycle with no request outstanding, as the
  // interleave and the refresh deadline do, so that a csr reset in mid-traffic cannot change
  // the die's timing under picks already made. The partitions take TRC and TRFC from here.
  logic [TRRD_W-1:0]                          core_trrd;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_trc <= TRC_W'(TRC_RESET);
      core_trrd <= TRRD_W'(TRRD_RESET);
      core_trfc <= TRFC_W'(TRFC_RESET);
    end else if (core_quiet) begin
      core_trc <= cfg_trc;
      core_trrd <= cfg_trrd;
      core_trfc <= cfg_trfc;
    end
  end

  // SCHEDULER
  logic [CHANNELS-1:0]                        table_read_valid;
  logic [GROUP_W-1:0]                         table_read_group;
  logic [SUB_W-1:0]                           table_read_sub;
  logic [CHANNELS-1:0][3:0]                   table_block;
  logic [CHANNELS-1:0]                        event_valid;
  logic [CHANNELS-1:0][SUB_W-1:0]             event_sub;
  logic [CHANNELS-1:0][GROUP_W-1:0]           event_group;
  logic [CHANNELS-1:0]                        event_busy;
  logic [CHANNELS-1:0]                        event_due;
  logic [CHANNELS-1:0]                        event_idle;
  logic [CHANNELS-1:0][SUBARRAYS-1:0]         refresh_guard;
  logic [CHANNELS-1:0][SUBARRAYS-1:0]         refresh_hold;
  logic [CHANNELS-1:0][SUBARRAYS-1:0][1:0]    refresh_state;
  logic [CHANNELS-1:0][SUBARRAYS-1:0][GROUP_W-1:0] refresh_pointer;
  logic [CHANNELS-1:0][SUBARRAYS-1:0]         row_idle;
  logic [CHANNELS-1:0]                        event_seen;

  // A refresh issued from a due subarray leaves its table bit set, and only the other events
  // change a bit that the window holds.
  assign event_seen = event_valid & (~event_busy | event_idle);

  etc_access_scheduler u_scheduler (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .cfg_trc             (core_trc),
    .cfg_trrd            (core_trrd),
    .lane_up             (lane_up),
    .rob_tail            (rob_tail),
    .core_interleave     (interleave),
    .alloc_valid         (alloc_valid),
    .alloc_write         (alloc_write),
    .alloc_address       (alloc_address),
    .alloc_wbuf          (alloc_wbuf),
    .table_read_valid    (table_read_valid),
    .table_read_group    (table_read_group),
    .table_read_sub      (table_read_sub),
    .table_block         (table_block),
    .event_valid         (event_seen),
    .event_sub           (event_sub),
    .event_group         (event_group),
    .event_block         (event_due | event_busy),
    .refresh_hold        (refresh_hold),
    .refresh_state       (refresh_state),
    .refresh_pointer     (refresh_pointer),
    .row_idle            (row_idle),
    .refresh_guard       (refresh_guard),
    .iss_valid           (iss_valid),
    .iss_write           (iss_write),
    .iss_sub             (iss_sub),
    .iss_row             (iss_row),
    .iss_col             (iss_col),
    .iss_slot            (iss_slot),
    .iss_wbuf            (iss_wbuf),
    .cmpl_valid          (cmpl_valid),
    .cmpl_slot           (cmpl_slot),
    .cmpl_error          (cmpl_error),
    .window_leave        (window_leave),
    .wbuf_release        (wbuf_release),
    .wbuf_release_entry  (wbuf_release_entry)
  );

  // REFRESH STAGGER
  logic                                       mark_valid;
  logic [SUBARRAYS-1:0]                       mark_word;

  etc_refresh_stagger u_stagger (
    .core_clk              (core_clk),
    .core_rst              (core_rst),
    .csr_ready             (csr_ready),
    .cfg_slot_cycles       (cfg_slot_cycles),
    .sched_commit_valid    (sched_commit_valid),
    .sched_commit_address  (sched_commit_address),
    .sched_commit_last     (sched_commit_last),
    .sched_commit_data     (sched_commit_data),
    .sched_commit_ack      (sched_commit_ack),
    .sched_loaded          (sched_loaded),
    .mark_valid            (mark_valid),
    .mark_word             (mark_word)
  );

  // REFRESH AGE TICK
  // Refresh ages count ticks of 16 cycles, shared by every channel. window_ticks counts the
  // ticks that an age takes from this cycle until a request picked two cycles later has issued
  // its last quarter, which is three TRRD gaps after the first with 64-byte interleave. The
  // first tick of the window comes ~tick_count cycles into it.
  logic [AGE_TICK_W-1:0]                      tick_count;
  logic                                       age_tick;
  logic [1:0]                                 window_ticks;
  logic [4:0]                                 window_last;     // last cycle of the window, after this one
  logic [4:0]                                 next_tick;

  assign window_last = interleave ? 5'd1 + 5'd3 * 5'(core_trrd == '0 ? TRRD_W'(1) : core_trrd) : 5'd1;
  assign next_tick = {1'b0, ~tick_count};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tick_count <= '0;
      age_tick <= 1'b0;
      window_ticks <= '0;
    end else begin
      tick_count <= tick_count + AGE_TICK_W'(1);
      age_tick <= tick_count == '1;
      window_ticks <= 2'(next_tick <= window_last) + 2'(next_tick + 5'd16 <= window_last);
    end
  end

  // PER-CHANNEL REFRESH AND CONFLICT TABLES
  logic [CHANNELS-1:0]                        table_cleared;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    etc_refresh_channel u_refresh (
      .core_clk          (core_clk),
      .core_rst          (core_rst),
      .scan_en           (scan_en),
      .init_done         (init_done),
      .age_tick          (age_tick),
      .window_ticks      (window_ticks),
      .cfg_ref_deadline  (cfg_ref_deadline),
      .core_quiet        (core_quiet),
      .mark_valid        (mark_valid),
      .mark_word         (mark_word),
      .done_valid        (done_valid[c]),
      .done_sub          (done_sub[c]),
      .row_idle          (row_idle[c]),
      .guard             (refresh_guard[c]),
      .refresh_hold      (refresh_hold[c]),
      .refresh_state     (refresh_state[c]),
      .refresh_pointer   (refresh_pointer[c]),
      .event_valid       (event_valid[c]),
      .event_sub         (event_sub[c]),
      .event_group       (event_group[c]),
      .event_busy        (event_busy[c]),
      .event_due         (event_due[c]),
      .event_idle        (event_idle[c]),
      .iss_ref_valid     (iss_ref_valid[c]),
      .iss_ref_sub       (iss_ref_sub[c]),
      .iss_ref_group     (iss_ref_group[c]),
      .forced_refresh    (forced_refresh[c])
    );

    etc_conflict_table u_table (
      .core_clk          (core_clk),
      .core_rst          (core_rst),
      .read_valid        (table_read_valid[c]),
      .read_group        (table_read_group),
      .read_sub          (table_read_sub),
      .read_block        (table_block[c]),
      .event_valid       (event_valid[c]),
      .event_group       (event_group[c]),
      .event_sub         (event_sub[c]),
      .event_busy        (event_busy[c]),
      .event_due         (event_due[c]),
      .refresh_state     (refresh_state[c]),
      .refresh_pointer   (refresh_pointer[c]),
      .cleared           (table_cleared[c])
    );
  end

  // INITIALIZATION
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &table_cleared;
    end
  end

  // ASSERTIONS
  // The checks start once the core reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  // A refresh and an access on one channel in one cycle go to different subarrays.
  always_ff @(posedge core_clk) begin
    if (!core_rst && reset_seen) begin
      for (int c = 0; c < CHANNELS; c++) begin
        assert (!(iss_ref_valid[c] && iss_valid[c] && iss_ref_sub[c] == iss_sub[c]));
      end
    end
  end

endmodule
