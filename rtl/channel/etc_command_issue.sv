// Command issue to the TSV channel, with the subarray timers and refresh completion.
module etc_command_issue
  import etc_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               scan_en,

  input  logic               iss_valid,
  input  logic               iss_write,
  input  logic [SUB_W-1:0]   iss_sub,
  input  logic [ROW_W-1:0]   iss_row,
  input  logic [COL_W-1:0]   iss_col,
  input  logic [SLOT_W-1:0]  iss_slot,
  input  logic [WBUF_W-1:0]  iss_wbuf,
  input  logic               iss_ref_valid,
  input  logic [SUB_W-1:0]   iss_ref_sub,
  input  logic [GROUP_W-1:0] iss_ref_group,
  input  logic [TRC_W-1:0]   cfg_trc,
  input  logic [TRFC_W-1:0]  cfg_trfc,
  input  logic               lane_up,

  output logic [WBUF_W-1:0]  write_entry,
  input  logic [CODE_W-1:0]  write_codeword,
  output logic               tag_push,
  output logic [SLOT_W-1:0]  tag_slot,

  output logic [CMD_W-1:0]   tx_cmd,
  output logic [CODE_W-1:0]  tx_wdata,
  output logic               done_valid,
  output logic [SUB_W-1:0]   done_sub,
  output logic               conflict
);

  localparam int TIMER_W = (TRC_W > TRFC_W) ? TRC_W : TRFC_W;

  logic               access_valid;
  logic               access_write;
  logic [SUB_W-1:0]   access_sub;
  logic [ROW_W-1:0]   access_row;
  logic [COL_W-1:0]   access_col;
  logic [SLOT_W-1:0]  access_slot;
  logic [WBUF_W-1:0]  access_wbuf;
  logic               refresh_valid;
  logic [SUB_W-1:0]   refresh_sub;
  logic [GROUP_W-1:0] refresh_group;
  logic [TRC_W-1:0]   row_cycle;
  logic [TRFC_W-1:0]  refresh_time;
  logic [TRC_W-1:0]   trc_clamped;
  logic [TRFC_W-1:0]  trfc_clamped;
  logic [TRC_W-1:0]   trc_delay [2];      // cfg_trc on its way to row_cycle
  logic [TIMER_W:0]   trc_change;         // signed, applied with row_cycle

  logic               access_forward;
  logic               write_issue;
  logic [CMD_W-1:0]   command;
  logic               tx_wdata_enable;
  logic               tx_wdata_clock;

  logic [TIMER_W-1:0]   timer [SUBARRAYS];
  logic [SUBARRAYS-1:0] refreshing;
  logic [SUBARRAYS-1:0] access_here;
  logic [SUBARRAYS-1:0] refresh_here;
  logic [SUBARRAYS-1:0] running;
  logic [SUBARRAYS-1:0] expiring;
  logic [SUBARRAYS-1:0] done_pending;
  logic [SUBARRAYS-1:0] done_candidate;
  logic [SUBARRAYS-1:0] done_pick;
  logic [SUB_W-1:0]     done_index;

  // INPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_sub <= '0;
      access_row <= '0;
      access_col <= '0;
      access_slot <= '0;
      access_wbuf <= '0;
      refresh_valid <= 1'b0;
      refresh_sub <= '0;
      refresh_group <= '0;
    end else begin
      access_valid <= iss_valid;
      access_write <= iss_write;
      access_sub <= iss_sub;
      access_row <= iss_row;
      access_col <= iss_col;
      access_slot <= iss_slot;
      access_wbuf <= iss_wbuf;
      refresh_valid <= iss_ref_valid;
      refresh_sub <= iss_ref_sub;
      refresh_group <= iss_ref_group;
    end
  end

  // TIMING VALUES
  // A new TRC reaches the access timers three cycles after cfg_trc, when the top's row-cycle
  // timers, which run four cycles ahead of tx_cmd, have taken it at the same point of every row
  // cycle. Both levels then end each row cycle at the same time, and no command that the top
  // sends after a row cycle has ended there meets a running timer here. Refresh timers take a
  // new TRFC a cycle after it arrives, since the top waits for their done_* events.
  assign trc_clamped = (cfg_trc < TRC_W'(TRC_MIN)) ? TRC_W'(TRC_MIN) : cfg_trc;
  assign trfc_clamped = (cfg_trfc < TRFC_W'(TRFC_MIN)) ? TRFC_W'(TRFC_MIN) : cfg_trfc;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      trc_delay[0] <= TRC_W'(TRC_RESET);
      trc_delay[1] <= TRC_W'(TRC_RESET);
      row_cycle <= TRC_W'(TRC_RESET);
      refresh_time <= TRFC_W'(TRFC_RESET);
      trc_change <= '0;
    end else begin
      trc_delay[0] <= trc_clamped;
      trc_delay[1] <= trc_delay[0];
      row_cycle <= trc_delay[1];
      refresh_time <= trfc_clamped;
      trc_change <= (TIMER_W+1)'(trc_delay[1]) - (TIMER_W+1)'(row_cycle);
    end
  end

  // LANE CHECK
  // A read held back while the lane is not up still pushes its slot, which the tag queue
  // then flushes with an error. Writes go out whatever the lane state, because the command
  // side does not depend on the strobe and the top has already completed them.
  assign access_forward = access_valid & (lane_up | access_write);
  assign write_issue = access_forward & access_write;
  assign tag_push = access_valid & ~access_write;
  assign tag_slot = access_slot;
  assign write_entry = access_wbuf;

  // COMMAND WORD
  always_comb begin
    command = '0;
    command[CMD_ACC_VALID] = access_forward;
    command[CMD_ACC_WRITE] = access_forward & access_write;
    command[CMD_ACC_AUTOPRE] = access_forward;
    command[CMD_ACC_SUB +: SUB_W] = access_forward ? access_sub : '0;
    command[CMD_ACC_ROW +: ROW_W] = access_forward ? access_row : '0;
    command[CMD_ACC_COL +: COL_W] = access_forward ? access_col : '0;
    command[CMD_REF_VALID] = refresh_valid;
    command[CMD_REF_SUB +: SUB_W] = refresh_valid ? refresh_sub : '0;
    command[CMD_REF_GROUP +: GROUP_W] = refresh_valid ? refresh_group : '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tx_cmd <= '0;
    end else begin
      tx_cmd <= command;
    end
  end

  // WRITE DATA TO THE DIE
  // The gate also opens in reset, so that tx_wdata clears with the rest of the core domain.
  assign tx_wdata_enable = write_issue | core_rst;

  etc_clock_gate u_tx_wdata_gate (
    .clk         (core_clk),
    .enable      (tx_wdata_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_wdata_clock)
  );

  always_ff @(posedge tx_wdata_clock) begin
    if (core_rst) begin
      tx_wdata <= '0;
    end else begin
      tx_wdata <= write_codeword;
    end
  end

  gate_open_in_reset_tx_wdata: assert property (@(posedge core_clk) core_rst |-> tx_wdata_enable);

  // SUBARRAY TIMERS
  // A timer is loaded on the edge that puts its command on tx_cmd. A new command may
  // arrive while it reads 1, because it reaches zero on that same edge. A change of TRC moves
  // every access timer that still runs by the difference, so a row cycle ends when the new
  // value has passed since it began, or at once if that is past. Access timers below 4 match
  // top timers that have already ended and are left alone, and a moved access timer stops at
  // 3, which is where the top's timer stops at 0. A refresh timer keeps the TRFC it runs
  // under and takes only a rise above it, and only while it reads no more than that value, so
  // a timer that a conflicting access has reloaded cannot wrap.
  for (genvar s = 0; s < SUBARRAYS; s++) begin : g_timer
    logic [TIMER_W:0]  timer_moved;       // signed
    logic [TIMER_W:0]  timer_floor;       // signed
    logic [TRFC_W-1:0] refresh_limit;     // TRFC that the running refresh keeps
    logic              refresh_raise;

    assign access_here[s] = access_forward && (access_sub == SUB_W'(s));
    assign refresh_here[s] = refresh_valid && (refresh_sub == SUB_W'(s));
    assign running[s] = timer[s] > TIMER_W'(1);
    assign expiring[s] = refreshing[s] && (timer[s] <= TIMER_W'(1));

    assign refresh_raise = refreshing[s] && running[s] && refresh_time > refresh_limit
                           && timer[s] <= TIMER_W'(refresh_limit);

    always_comb begin
      timer_moved = (TIMER_W+1)'(timer[s]) - (TIMER_W+1)'(1);
      timer_floor = '0;
      if (refresh_raise) begin
        timer_moved = timer_moved + (TIMER_W+1)'(refresh_time) - (TIMER_W+1)'(refresh_limit);
      end else if (!refreshing[s] && timer[s] >= TIMER_W'(4)) begin
        timer_moved = timer_moved + trc_change;
        timer_floor = (TIMER_W+1)'(3);
      end
      if ($signed(timer_moved) < $signed(timer_floor)) begin
        timer_moved = timer_floor;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        timer[s] <= '0;
        refreshing[s] <= 1'b0;
        refresh_limit <= '0;
      end else begin
        if (refresh_here[s] || refresh_raise) begin
          refresh_limit <= refresh_time;
        end
        if (refresh_here[s]) begin
          timer[s] <= TIMER_W'(refresh_time);
        end else if (access_here[s]) begin
          timer[s] <= TIMER_W'(row_cycle);
        end else if (timer[s] != '0) begin
          timer[s] <= timer_moved[TIMER_W-1:0];
        end
        refreshing[s] <= refresh_here[s] | (refreshing[s] & ~expiring[s]);
      end
    end
  end

  // Command to a busy subarray
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      conflict <= 1'b0;
    end else begin
      conflict <= (|((access_here | refresh_here) & running)) | (|(access_here & refresh_here));
    end
  end

  // REFRESH COMPLETION
  // Refreshes end together only if TRFC fell between their starts. Those not reported are
  // held as pending, and each cycle reports the lowest pending subarray, so no completion is
  // lost.
  assign done_candidate = expiring | done_pending;

  for (genvar s = 0; s < SUBARRAYS; s++) begin : g_pick
    localparam logic [SUBARRAYS-1:0] LOWER = (SUBARRAYS'(1) << s) - 1'b1;

    assign done_pick[s] = done_candidate[s] & ~(|(done_candidate & LOWER));
  end

  always_comb begin
    done_index = '0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      if (done_pick[s]) begin
        done_index = done_index | SUB_W'(s);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done_pending <= '0;
      done_valid <= 1'b0;
      done_sub <= '0;
    end else begin
      done_pending <= done_candidate & ~done_pick;
      done_valid <= |done_candidate;
      done_sub <= done_index;
    end
  end

endmodule
