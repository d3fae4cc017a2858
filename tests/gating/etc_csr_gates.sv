module etc_csr_gates
  import etc_pkg::*;
(
  input logic              csr_clk,
  input logic              csr_rst,
  input logic              axi_awvalid,
  input logic              axi_awready,
  input logic [11:0]       axi_awaddr,
  input logic              axi_wvalid,
  input logic              axi_wready,
  input logic [31:0]       axi_wdata,
  input logic [3:0]        axi_wstrb,
  input logic [11:0]       write_address,
  input logic [31:0]       write_data,
  input logic [3:0]        write_strobe,
  input logic              write_perform,
  input logic [31:0]       write_merged,
  input logic              cfg_interleave,
  input logic [TRC_W-1:0]  cfg_trc,
  input logic [TRRD_W-1:0] cfg_trrd,
  input logic [TRFC_W-1:0] cfg_trfc,
  input logic [AGE_W-1:0]  cfg_ref_deadline,
  input logic [7:0]        cfg_slot_cycles,
  input logic [31:0]       sched_lo,
  input logic [31:0]       sched_hi,
  input logic [7:0]        sched_commit_address,
  input logic              sched_commit_last
);

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_TRC = 12'h004;
  localparam logic [11:0] ADDRESS_TRRD = 12'h008;
  localparam logic [11:0] ADDRESS_TRFC = 12'h00C;
  localparam logic [11:0] ADDRESS_REF_DEADLINE = 12'h010;
  localparam logic [11:0] ADDRESS_SLOT_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_SCHED_LO = 12'h020;
  localparam logic [11:0] ADDRESS_SCHED_HI = 12'h024;
  localparam logic [11:0] ADDRESS_SCHED_COMMIT = 12'h028;

  // CONFIGURATION
  etc_gate_check #(.GROUP("csr_configuration"), .WIDTH(1), .HAS_RESET(1'b1), .RESET_VALUE(1'b0)) u_ctrl_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_CTRL),
    .next  (write_merged[0]),
    .value (cfg_interleave)
  );

  etc_gate_check #(.GROUP("csr_configuration"), .WIDTH(TRC_W), .HAS_RESET(1'b1), .RESET_VALUE(TRC_W'(TRC_RESET)))
  u_trc_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_TRC),
    .next  (write_merged[TRC_W-1:0]),
    .value (cfg_trc)
  );

  etc_gate_check #(.GROUP("csr_configuration"), .WIDTH(TRRD_W), .HAS_RESET(1'b1), .RESET_VALUE(TRRD_W'(TRRD_RESET)))
  u_trrd_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_TRRD),
    .next  (write_merged[TRRD_W-1:0]),
    .value (cfg_trrd)
  );

  etc_gate_check #(.GROUP("csr_configuration"), .WIDTH(TRFC_W), .HAS_RESET(1'b1), .RESET_VALUE(TRFC_W'(TRFC_RESET)))
  u_trfc_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_TRFC),
    .next  (write_merged[TRFC_W-1:0]),
    .value (cfg_trfc)
  );

  etc_gate_check #(.GROUP("csr_configuration"), .WIDTH(AGE_W), .HAS_RESET(1'b1),
                   .RESET_VALUE(AGE_W'(DEADLINE_RESET))) u_deadline_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_REF_DEADLINE),
    .next  (write_merged[AGE_W-1:0]),
    .value (cfg_ref_deadline)
  );

  etc_gate_check #(.GROUP("csr_configuration"), .WIDTH(8), .HAS_RESET(1'b1), .RESET_VALUE(8'(SLOT_CYCLES_RESET)))
  u_slot_cycles_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_SLOT_CYCLES),
    .next  (write_merged[7:0]),
    .value (cfg_slot_cycles)
  );

  // SCHEDULE STAGING
  etc_gate_check #(.GROUP("csr_schedule_staging"), .WIDTH(32), .HAS_RESET(1'b1)) u_sched_lo_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_SCHED_LO),
    .next  (write_merged),
    .value (sched_lo)
  );

  etc_gate_check #(.GROUP("csr_schedule_staging"), .WIDTH(32), .HAS_RESET(1'b1)) u_sched_hi_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_SCHED_HI),
    .next  (write_merged),
    .value (sched_hi)
  );

  etc_gate_check #(.GROUP("csr_schedule_staging"), .WIDTH(9), .HAS_RESET(1'b1)) u_commit_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (write_perform && write_address == ADDRESS_SCHED_COMMIT),
    .next  ({write_merged[31], write_merged[7:0]}),
    .value ({sched_commit_last, sched_commit_address})
  );

  // WRITE ADDRESS, DATA AND STROBE
  etc_gate_check #(.GROUP("axi_write_address"), .WIDTH(12), .HAS_RESET(1'b1)) u_address_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (axi_awvalid && axi_awready),
    .next  (axi_awaddr),
    .value (write_address)
  );

  etc_gate_check #(.GROUP("axi_write_data"), .WIDTH(36), .HAS_RESET(1'b1)) u_data_check (
    .clk   (csr_clk),
    .reset (csr_rst),
    .load  (axi_wvalid && axi_wready),
    .next  ({axi_wdata, axi_wstrb}),
    .value ({write_data, write_strobe})
  );

endmodule
