// Channel partition: one TSV channel's receive path, write path and command issue.
module etc_channel
  import etc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,

  input  logic                 iss_valid,
  input  logic                 iss_write,
  input  logic [SUB_W-1:0]     iss_sub,
  input  logic [ROW_W-1:0]     iss_row,
  input  logic [COL_W-1:0]     iss_col,
  input  logic [SLOT_W-1:0]    iss_slot,
  input  logic [WBUF_W-1:0]    iss_wbuf,
  input  logic                 iss_ref_valid,
  input  logic [SUB_W-1:0]     iss_ref_sub,
  input  logic [GROUP_W-1:0]   iss_ref_group,

  input  logic                 wrq_valid,
  input  logic [WBUF_W-1:0]    wrq_entry,
  input  logic [QUARTER_W-1:0] wrq_data,

  output logic                 ret_valid,
  output logic [SLOT_W-1:0]    ret_slot,
  output logic [QUARTER_W-1:0] ret_data,
  output logic                 ret_error,

  output logic                 done_valid,
  output logic [SUB_W-1:0]     done_sub,

  input  logic [TRC_W-1:0]     cfg_trc,
  input  logic [TRFC_W-1:0]    cfg_trfc,

  output logic                 sts_lane_up,
  output logic                 sts_overflow,
  output logic                 sts_underflow,
  output logic                 sts_conflict,
  output logic                 sts_corrected,
  output logic                 sts_uncorrected,

  input  logic                 rx_clk,
  input  logic                 rx_rst_n,
  input  logic [CODE_W-1:0]    rx_data,
  input  logic                 rx_valid,
  output logic [CMD_W-1:0]     tx_cmd,
  output logic [CODE_W-1:0]    tx_wdata,

  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out
);

  logic                 rx_reset;
  logic                 read_hold;
  logic                 read_reset;
  logic                 down_request;
  logic                 lane_up;

  logic [CODE_W-1:0]    beat_data;
  logic                 beat_valid;
  logic                 read_valid;
  logic [CODE_W-1:0]    read_data;
  logic                 buffer_underflow;
  logic                 buffer_fault;
  logic                 late_flush;

  logic                 tag_push;
  logic [SLOT_W-1:0]    tag_slot;
  logic                 pop_valid;
  logic                 pop_flush;
  logic [SLOT_W-1:0]    pop_slot;
  logic                 orphan;
  logic                 queue_idle;

  logic [WBUF_W-1:0]    write_entry;
  logic [CODE_W-1:0]    write_codeword;

  // LANE STATE
  etc_lane_state u_lane_state (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .queue_idle   (queue_idle),
    .buffer_fault (buffer_fault),
    .rx_reset     (rx_reset),
    .read_hold    (read_hold),
    .read_reset   (read_reset),
    .down_request (down_request),
    .lane_up      (lane_up)
  );

  assign sts_lane_up = lane_up;

  // RECEIVE PATH
  etc_capture u_capture (
    .rx_clk     (rx_clk),
    .rx_reset   (rx_reset),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .beat_data  (beat_data),
    .beat_valid (beat_valid)
  );

  etc_elastic_buffer u_elastic_buffer (
    .rx_clk       (rx_clk),
    .rx_reset     (rx_reset),
    .scan_en      (scan_en),
    .write_valid  (beat_valid),
    .write_data   (beat_data),
    .core_clk     (core_clk),
    .read_hold    (read_hold),
    .read_reset   (read_reset),
    .down_request (down_request),
    .lane_up      (lane_up),
    .orphan       (orphan),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .overflow     (sts_overflow),
    .underflow    (buffer_underflow),
    .late_flush   (late_flush),
    .fault        (buffer_fault)
  );

  etc_tag_queue u_tag_queue (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .push_valid (tag_push),
    .push_slot  (tag_slot),
    .beat_valid (read_valid),
    .lane_up    (lane_up),
    .pop_valid  (pop_valid),
    .pop_flush  (pop_flush),
    .pop_slot   (pop_slot),
    .orphan     (orphan),
    .idle       (queue_idle)
  );

  etc_ecc_decoder u_ecc_decoder (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .in_valid    (pop_valid),
    .in_flush    (pop_flush),
    .late_flush  (late_flush),
    .in_slot     (pop_slot),
    .in_codeword (read_data),
    .ret_valid   (ret_valid),
    .ret_slot    (ret_slot),
    .ret_data    (ret_data),
    .ret_error   (ret_error),
    .corrected   (sts_corrected),
    .uncorrected (sts_uncorrected)
  );

  // A beat with no read outstanding is dropped and counted as an underflow.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sts_underflow <= 1'b0;
    end else begin
      sts_underflow <= buffer_underflow | orphan;
    end
  end

  // WRITE PATH AND COMMAND ISSUE
  etc_write_buffer u_write_buffer (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .wrq_valid     (wrq_valid),
    .wrq_entry     (wrq_entry),
    .wrq_data      (wrq_data),
    .read_entry    (write_entry),
    .read_codeword (write_codeword)
  );

  etc_command_issue u_command_issue (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .iss_valid      (iss_valid),
    .iss_write      (iss_write),
    .iss_sub        (iss_sub),
    .iss_row        (iss_row),
    .iss_col        (iss_col),
    .iss_slot       (iss_slot),
    .iss_wbuf       (iss_wbuf),
    .iss_ref_valid  (iss_ref_valid),
    .iss_ref_sub    (iss_ref_sub),
    .iss_ref_group  (iss_ref_group),
    .cfg_trc        (cfg_trc),
    .cfg_trfc       (cfg_trfc),
    .lane_up        (lane_up),
    .write_entry    (write_entry),
    .write_codeword (write_codeword),
    .tag_push       (tag_push),
    .tag_slot       (tag_slot),
    .tx_cmd         (tx_cmd),
    .tx_wdata       (tx_wdata),
    .done_valid     (done_valid),
    .done_sub       (done_sub),
    .conflict       (sts_conflict)
  );

  // SCAN
  // Chains are stitched in the layout, which replaces this tie. scan_en also holds every clock
  // gate open.
  logic unused_scan;

  assign unused_scan = ^{scan_mode, scan_in};
  assign scan_out = '0;

endmodule
