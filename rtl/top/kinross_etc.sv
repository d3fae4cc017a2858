// Kinross-ETC tile controller: four channel partitions, the access control and the return path.
module kinross_etc
  import etc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  csr_rst_n,
  output logic                  csr_clk_out,

  input  logic                  cmp_req_valid,
  output logic                  cmp_req_ready,
  input  logic                  cmp_req_write,
  input  logic [ADDR_W-1:0]     cmp_req_addr,
  input  logic [VECTOR_W-1:0]   cmp_req_wdata,
  output logic                  cmp_rsp_valid,
  input  logic                  cmp_rsp_ready,
  output logic [VECTOR_W-1:0]   cmp_rsp_rdata,
  output logic                  cmp_rsp_error,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  input  logic                  wbc_in_valid,
  input  logic [VECTOR_W-1:0]   wbc_in_data,
  output logic                  wbc_out_valid,
  output logic [VECTOR_W-1:0]   wbc_out_data,

  input  logic                  rx_clk0,
  input  logic                  rx_rst_n0,
  input  logic [CODE_W-1:0]     rx_data0,
  input  logic                  rx_valid0,
  output logic [CMD_W-1:0]      tx_cmd0,
  output logic [CODE_W-1:0]     tx_wdata0,

  input  logic                  rx_clk1,
  input  logic                  rx_rst_n1,
  input  logic [CODE_W-1:0]     rx_data1,
  input  logic                  rx_valid1,
  output logic [CMD_W-1:0]      tx_cmd1,
  output logic [CODE_W-1:0]     tx_wdata1,

  input  logic                  rx_clk2,
  input  logic                  rx_rst_n2,
  input  logic [CODE_W-1:0]     rx_data2,
  input  logic                  rx_valid2,
  output logic [CMD_W-1:0]      tx_cmd2,
  output logic [CODE_W-1:0]     tx_wdata2,

  input  logic                  rx_clk3,
  input  logic                  rx_rst_n3,
  input  logic [CODE_W-1:0]     rx_data3,
  input  logic                  rx_valid3,
  output logic [CMD_W-1:0]      tx_cmd3,
  output logic [CODE_W-1:0]     tx_wdata3,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // CLOCKS AND RESETS
  logic core_rst;
  logic csr_clk;
  logic csr_rst;
  logic csr_ready;
  logic csr_output_block;

  etc_clocking u_clocking (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .csr_rst_n        (csr_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst         (core_rst),
    .csr_clk          (csr_clk),
    .csr_rst          (csr_rst),
    .csr_output_block (csr_output_block),
    .csr_clk_out      (csr_clk_out),
    .csr_ready        (csr_ready)
  );

  // CONFIGURATION AND STATUS
  logic                                 cfg_interleave;
  logic [TRC_W-1:0]                     cfg_trc;
  logic [TRRD_W-1:0]                    cfg_trrd;
  logic [TRFC_W-1:0]                    cfg_trfc;
  logic [TRC_W-1:0]                     core_trc;
  logic [TRFC_W-1:0]                    core_trfc;
  logic [AGE_W-1:0]                     cfg_ref_deadline;
  logic [7:0]                           cfg_slot_cycles;
  logic                                 sched_commit_valid;
  logic [7:0]                           sched_commit_address;
  logic                                 sched_commit_last;
  logic [63:0]                          sched_commit_data;
  logic                                 sched_commit_ack;
  logic                                 sched_loaded;
  logic                                 init_done;
  logic [CHANNELS-1:0]                  forced_refresh;
  logic [CHANNELS-1:0]                  lane_up;
  logic [CHANNELS-1:0]                  sts_overflow;
  logic [CHANNELS-1:0]                  sts_underflow;
  logic [CHANNELS-1:0]                  sts_conflict;
  logic [CHANNELS-1:0]                  sts_corrected;
  logic [CHANNELS-1:0]                  sts_uncorrected;

  etc_csr u_csr (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .csr_clk              (csr_clk),
    .csr_rst              (csr_rst),
    .scan_en              (scan_en),
    .csr_output_block     (csr_output_block),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .cfg_interleave       (cfg_interleave),
    .cfg_trc              (cfg_trc),
    .cfg_trrd             (cfg_trrd),
    .cfg_trfc             (cfg_trfc),
    .cfg_ref_deadline     (cfg_ref_deadline),
    .cfg_slot_cycles      (cfg_slot_cycles),
    .sched_commit_valid   (sched_commit_valid),
    .sched_commit_address (sched_commit_address),
    .sched_commit_last    (sched_commit_last),
    .sched_commit_data    (sched_commit_data),
    .sched_commit_ack     (sched_commit_ack),
    .sched_loaded         (sched_loaded),
    .init_done            (init_done),
    .lane_up              (lane_up),
    .event_overflow       (sts_overflow),
    .event_underflow      (sts_underflow),
    .event_forced_refresh (forced_refresh),
    .event_conflict       (sts_conflict),
    .event_uncorrected    (sts_uncorrected),
    .event_corrected      (sts_corrected)
  );

  // ACCESS CONTROL
  logic [SLOT_W:0]                      rob_free;
  logic [SLOT_W-1:0]                    rob_tail;
  logic                                 alloc_valid;
  logic                                 alloc_write;
  logic                                 alloc_wide;
  logic [1:0]                           alloc_channel;
  logic [CHANNELS-1:0]                  cmpl_valid;
  logic [CHANNELS-1:0][SLOT_W-1:0]      cmpl_slot;
  logic [CHANNELS-1:0]                  cmpl_error;
  logic [CHANNELS-1:0]                  iss_valid;
  logic [CHANNELS-1:0]                  iss_write;
  logic [CHANNELS-1:0][SUB_W-1:0]       iss_sub;
  logic [CHANNELS-1:0][ROW_W-1:0]       iss_row;
  logic [CHANNELS-1:0][COL_W-1:0]       iss_col;
  logic [CHANNELS-1:0][SLOT_W-1:0]      iss_slot;
  logic [CHANNELS-1:0][WBUF_W-1:0]      iss_wbuf;
  logic [CHANNELS-1:0]                  iss_ref_valid;
  logic [CHANNELS-1:0][SUB_W-1:0]       iss_ref_sub;
  logic [CHANNELS-1:0][GROUP_W-1:0]     iss_ref_group;
  logic [CHANNELS-1:0]                  wrq_valid;
  logic [CHANNELS-1:0][WBUF_W-1:0]      wrq_entry;
  logic [CHANNELS-1:0][QUARTER_W-1:0]   wrq_data;
  logic [CHANNELS-1:0]                  done_valid;
  logic [CHANNELS-1:0][SUB_W-1:0]       done_sub;

  etc_access_control u_access (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .cmp_req_valid        (cmp_req_valid),
    .cmp_req_ready        (cmp_req_ready),
    .cmp_req_write        (cmp_req_write),
    .cmp_req_addr         (cmp_req_addr),
    .cmp_req_wdata        (cmp_req_wdata),
    .cfg_interleave       (cfg_interleave),
    .cfg_trc              (cfg_trc),
    .cfg_trrd             (cfg_trrd),
    .cfg_trfc             (cfg_trfc),
    .cfg_ref_deadline     (cfg_ref_deadline),
    .cfg_slot_cycles      (cfg_slot_cycles),
    .csr_ready            (csr_ready),
    .core_trc             (core_trc),
    .core_trfc            (core_trfc),
    .sched_commit_valid   (sched_commit_valid),
    .sched_commit_address (sched_commit_address),
    .sched_commit_last    (sched_commit_last),
    .sched_commit_data    (sched_commit_data),
    .sched_commit_ack     (sched_commit_ack),
    .sched_loaded         (sched_loaded),
    .rob_free             (rob_free),
    .rob_tail             (rob_tail),
    .alloc_valid          (alloc_valid),
    .alloc_write          (alloc_write),
    .alloc_wide           (alloc_wide),
    .alloc_channel        (alloc_channel),
    .cmpl_valid           (cmpl_valid),
    .cmpl_slot            (cmpl_slot),
    .cmpl_error           (cmpl_error),
    .iss_valid            (iss_valid),
    .iss_write            (iss_write),
    .iss_sub              (iss_sub),
    .iss_row              (iss_row),
    .iss_col              (iss_col),
    .iss_slot             (iss_slot),
    .iss_wbuf             (iss_wbuf),
    .iss_ref_valid        (iss_ref_valid),
    .iss_ref_sub          (iss_ref_sub),
    .iss_ref_group        (iss_ref_group),
    .wrq_valid            (wrq_valid),
    .wrq_entry            (wrq_entry),
    .wrq_data             (wrq_data),
    .done_valid           (done_valid),
    .done_sub             (done_sub),
    .lane_up              (lane_up),
    .forced_refresh       (forced_refresh),
    .init_done            (init_done)
  );

  // CHANNEL PARTITIONS
  logic [CHANNELS-1:0]                  ret_valid;
  logic [CHANNELS-1:0][SLOT_W-1:0]      ret_slot;
  logic [CHANNELS-1:0][QUARTER_W-1:0]   ret_data;
  logic [CHANNELS-1:0]                  ret_error;

  etc_channel u_channel0 (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .iss_valid       (iss_valid[0]),
    .iss_write       (iss_write[0]),
    .iss_sub         (iss_sub[0]),
    .iss_row         (iss_row[0]),
    .iss_col         (iss_col[0]),
    .iss_slot        (iss_slot[0]),
    .iss_wbuf        (iss_wbuf[0]),
    .iss_ref_valid   (iss_ref_valid[0]),
    .iss_ref_sub     (iss_ref_sub[0]),
    .iss_ref_group   (iss_ref_group[0]),
    .wrq_valid       (wrq_valid[0]),
    .wrq_entry       (wrq_entry[0]),
    .wrq_data        (wrq_data[0]),
    .ret_valid       (ret_valid[0]),
    .ret_slot        (ret_slot[0]),
    .ret_data        (ret_data[0]),
    .ret_error       (ret_error[0]),
    .done_valid      (done_valid[0]),
    .done_sub        (done_sub[0]),
    .cfg_trc         (core_trc),
    .cfg_trfc        (core_trfc),
    .sts_lane_up     (lane_up[0]),
    .sts_overflow    (sts_overflow[0]),
    .sts_underflow   (sts_underflow[0]),
    .sts_conflict    (sts_conflict[0]),
    .sts_corrected   (sts_corrected[0]),
    .sts_uncorrected (sts_uncorrected[0]),
    .rx_clk          (rx_clk0),
    .rx_rst_n        (rx_rst_n0),
    .rx_data         (rx_data0),
    .rx_valid        (rx_valid0),
    .tx_cmd          (tx_cmd0),
    .tx_wdata        (tx_wdata0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[2:0]),
    .scan_out        (scan_out[2:0])
  );

  etc_channel u_channel1 (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .iss_valid       (iss_valid[1]),
    .iss_write       (iss_write[1]),
    .iss_sub         (iss_sub[1]),
    .iss_row         (iss_row[1]),
    .iss_col         (iss_col[1]),
    .iss_slot        (iss_slot[1]),
    .iss_wbuf        (iss_wbuf[1]),
    .iss_ref_valid   (iss_ref_valid[1]),
    .iss_ref_sub     (iss_ref_sub[1]),
    .iss_ref_group   (iss_ref_group[1]),
    .wrq_valid       (wrq_valid[1]),
    .wrq_entry       (wrq_entry[1]),
    .wrq_data        (wrq_data[1]),
    .ret_valid       (ret_valid[1]),
    .ret_slot        (ret_slot[1]),
    .ret_data        (ret_data[1]),
    .ret_error       (ret_error[1]),
    .done_valid      (done_valid[1]),
    .done_sub        (done_sub[1]),
    .cfg_trc         (core_trc),
    .cfg_trfc        (core_trfc),
    .sts_lane_up     (lane_up[1]),
    .sts_overflow    (sts_overflow[1]),
    .sts_underflow   (sts_underflow[1]),
    .sts_conflict    (sts_conflict[1]),
    .sts_corrected   (sts_corrected[1]),
    .sts_uncorrected (sts_uncorrected[1]),
    .rx_clk          (rx_clk1),
    .rx_rst_n        (rx_rst_n1),
    .rx_data         (rx_data1),
    .rx_valid        (rx_valid1),
    .tx_cmd          (tx_cmd1),
    .tx_wdata        (tx_wdata1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:3]),
    .scan_out        (scan_out[5:3])
  );

  etc_channel u_channel2 (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .iss_valid       (iss_valid[2]),
    .iss_write       (iss_write[2]),
    .iss_sub         (iss_sub[2]),
    .iss_row         (iss_row[2]),
    .iss_col         (iss_col[2]),
    .iss_slot        (iss_slot[2]),
    .iss_wbuf        (iss_wbuf[2]),
    .iss_ref_valid   (iss_ref_valid[2]),
    .iss_ref_sub     (iss_ref_sub[2]),
    .iss_ref_group   (iss_ref_group[2]),
    .wrq_valid       (wrq_valid[2]),
    .wrq_entry       (wrq_entry[2]),
    .wrq_data        (wrq_data[2]),
    .ret_valid       (ret_valid[2]),
    .ret_slot        (ret_slot[2]),
    .ret_data        (ret_data[2]),
    .ret_error       (ret_error[2]),
    .done_valid      (done_valid[2]),
    .done_sub        (done_sub[2]),
    .cfg_trc         (core_trc),
    .cfg_trfc        (core_trfc),
    .sts_lane_up     (lane_up[2]),
    .sts_overflow    (sts_overflow[2]),
    .sts_underflow   (sts_underflow[2]),
    .sts_conflict    (sts_conflict[2]),
    .sts_corrected   (sts_corrected[2]),
    .sts_uncorrected (sts_uncorrected[2]),
    .rx_clk          (rx_clk2),
    .rx_rst_n        (rx_rst_n2),
    .rx_data         (rx_data2),
    .rx_valid        (rx_valid2),
    .tx_cmd          (tx_cmd2),
    .tx_wdata        (tx_wdata2),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[8:6]),
    .scan_out        (scan_out[8:6])
  );

  etc_channel u_channel3 (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .iss_valid       (iss_valid[3]),
    .iss_write       (iss_write[3]),
    .iss_sub         (iss_sub[3]),
    .iss_row         (iss_row[3]),
    .iss_col         (iss_col[3]),
    .iss_slot        (iss_slot[3]),
    .iss_wbuf        (iss_wbuf[3]),
    .iss_ref_valid   (iss_ref_valid[3]),
    .iss_ref_sub     (iss_ref_sub[3]),
    .iss_ref_group   (iss_ref_group[3]),
    .wrq_valid       (wrq_valid[3]),
    .wrq_entry       (wrq_entry[3]),
    .wrq_data        (wrq_data[3]),
    .ret_valid       (ret_valid[3]),
    .ret_slot        (ret_slot[3]),
    .ret_data        (ret_data[3]),
    .ret_error       (ret_error[3]),
    .done_valid      (done_valid[3]),
    .done_sub        (done_sub[3]),
    .cfg_trc         (core_trc),
    .cfg_trfc        (core_trfc),
    .sts_lane_up     (lane_up[3]),
    .sts_overflow    (sts_overflow[3]),
    .sts_underflow   (sts_underflow[3]),
    .sts_conflict    (sts_conflict[3]),
    .sts_corrected   (sts_corrected[3]),
    .sts_uncorrected (sts_uncorrected[3]),
    .rx_clk          (rx_clk3),
    .rx_rst_n        (rx_rst_n3),
    .rx_data         (rx_data3),
    .rx_valid        (rx_valid3),
    .tx_cmd          (tx_cmd3),
    .tx_wdata        (tx_wdata3),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:9]),
    .scan_out        (scan_out[11:9])
  );

  // Chains 12 to 15 run through the top's own flops and are stitched after placement.
  assign scan_out[15:12] = '0;

  // RETURN PATH
  etc_reorder_buffer u_reorder (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .alloc_valid   (alloc_valid),
    .alloc_write   (alloc_write),
    .alloc_wide    (alloc_wide),
    .alloc_channel (alloc_channel),
    .rob_free      (rob_free),
    .rob_tail      (rob_tail),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (ret_data),
    .ret_error     (ret_error),
    .cmpl_valid    (cmpl_valid),
    .cmpl_slot     (cmpl_slot),
    .cmpl_error    (cmpl_error),
    .cmp_rsp_valid (cmp_rsp_valid),
    .cmp_rsp_ready (cmp_rsp_ready),
    .cmp_rsp_rdata (cmp_rsp_rdata),
    .cmp_rsp_error (cmp_rsp_error)
  );

  // WEIGHT BROADCAST
  etc_weight_broadcast u_broadcast (
    .core_clk      (core_clk),
    .wbc_in_valid  (wbc_in_valid),
    .wbc_in_data   (wbc_in_data),
    .wbc_out_valid (wbc_out_valid),
    .wbc_out_data  (wbc_out_data)
  );

endmodule
