// Command issue to the TSV channel, with the subarray timers and refresh completion.
module etc_command_issue
  import etc_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst,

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

  logic               access_forward;
  logic [CMD_W-1:0]   command;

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
      row_cycle <= TRC_W'(TRC_RESET);
      refresh_time <= TRFC_W'(TRFC_RESET);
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
      row_cycle <= cfg_trc;
      refresh_time <= cfg_trfc;
    end
  end

  // LANE CHECK
  // A read held back while the lane is not up still pushes its slot, which the tag queue
  // then flushes with an error. Writes go out whatever the lane state, because the command
  // side does not depend on the strobe and the top has already completed them.
  assign access_forward = access_valid & (lane_up | access_write);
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
      tx_wdata <= '0;
    end else begin
      tx_cmd <= command;
      if (access_forward & access_write) begin
        tx_wdata <= write_codeword;
      end
    end
  end

  // SUBARRAY TIMERS
  // A timer is loaded on the edge that puts its command on tx_cmd. A new command may
  // arrive while it reads 1, because it reaches zero on that same edge.
  for (genvar s = 0; s < SUBARRAYS; s++) begin : g_timer
    assign access_here[s] = access_forward && (access_sub == SUB_W'(s));
    assign refresh_here[s] = refresh_valid && (refresh_sub == SUB_W'(s));
    assign running[s] = timer[s] > TIMER_W'(1);
    assign expiring[s] = refreshing[s] && (timer[s] == TIMER_W'(1));

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        timer[s] <= '0;
        refreshing[s] <= 1'b0;
      end else begin
        if (refresh_here[s]) begin
          timer[s] <= TIMER_W'(refresh_time);
        end else if (access_here[s]) begin
          timer[s] <= TIMER_W'(row_cycle);
        end else if (timer[s] != '0) begin
          timer[s] <= timer[s] - 1'b1;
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
  // Two refreshes end together only if TRFC was lowered while they ran. The later one is
  // then held as pending and reported a cycle late, so no completion is lost.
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
