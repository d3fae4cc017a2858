// AXI4-Lite registers on csr_clk, with the sticky status bits kept on core_clk.
module etc_csr
  import etc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 csr_clk,
  input  logic                 csr_rst,
  input  logic                 scan_en = 1'b0,  // unit testbenches leave it open
  input  logic                 csr_output_block,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  input  logic [11:0]          axi_araddr,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 cfg_interleave,
  output logic [TRC_W-1:0]     cfg_trc,
  output logic [TRRD_W-1:0]    cfg_trrd,
  output logic [TRFC_W-1:0]    cfg_trfc,
  output logic [AGE_W-1:0]     cfg_ref_deadline,
  output logic [7:0]           cfg_slot_cycles,
  output logic                 sched_commit_valid,
  output logic [7:0]           sched_commit_address,
  output logic                 sched_commit_last,
  output logic [63:0]          sched_commit_data,
  input  logic                 sched_commit_ack,
  input  logic                 sched_loaded,
  input  logic                 init_done,
  input  logic [CHANNELS-1:0]  lane_up,
  input  logic [CHANNELS-1:0]  event_overflow,
  input  logic [CHANNELS-1:0]  event_underflow,
  input  logic [CHANNELS-1:0]  event_forced_refresh,
  input  logic [CHANNELS-1:0]  event_conflict,
  input  logic [CHANNELS-1:0]  event_uncorrected,
  input  logic [CHANNELS-1:0]  event_corrected
);

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_TRC = 12'h004;
  localparam logic [11:0] ADDRESS_TRRD = 12'h008;
  localparam logic [11:0] ADDRESS_TRFC = 12'h00C;
  localparam logic [11:0] ADDRESS_REF_DEADLINE = 12'h010;
  localparam logic [11:0] ADDRESS_SLOT_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_STICKY = 12'h01C;
  localparam logic [11:0] ADDRESS_SCHED_LO = 12'h020;
  localparam logic [11:0] ADDRESS_SCHED_HI = 12'h024;
  localparam logic [11:0] ADDRESS_SCHED_COMMIT = 12'h028;

  localparam int STICKY_W = 6 * CHANNELS;

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data,
                                              input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic register_mapped(input logic [11:0] address);
    case (address)
      ADDRESS_CTRL, ADDRESS_TRC, ADDRESS_TRRD, ADDRESS_TRFC, ADDRESS_REF_DEADLINE,
      ADDRESS_SLOT_CYCLES, ADDRESS_STATUS, ADDRESS_STICKY, ADDRESS_SCHED_LO, ADDRESS_SCHED_HI,
      ADDRESS_SCHED_COMMIT: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  logic                 commit_requested;
  logic [31:0]          sched_lo;
  logic [31:0]          sched_hi;
  logic [STICKY_W-1:0]  sticky;
  logic [STICKY_W-1:0]  sticky_clear;

  // WRITE CHANNELS
  // Address and data are taken in either order and held until the response has been
  // accepted, which keeps one write in flight.
  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_response_valid;
  logic [1:0]  write_response;
  logic        write_perform;
  logic        write_commit;
  logic [31:0] write_merged;

  assign write_commit = write_address == ADDRESS_SCHED_COMMIT;
  assign write_perform = write_address_held && write_data_held && !write_response_valid
                         && !commit_requested && !(write_commit && sched_commit_ack);

  always_comb begin
    case (write_address)
      ADDRESS_CTRL: write_merged = merge_bytes({31'd0, cfg_interleave}, write_data, write_strobe);
      ADDRESS_TRC: write_merged = merge_bytes(32'(cfg_trc), write_data, write_strobe);
      ADDRESS_TRRD: write_merged = merge_bytes(32'(cfg_trrd), write_data, write_strobe);
      ADDRESS_TRFC: write_merged = merge_bytes(32'(cfg_trfc), write_data, write_strobe);
      ADDRESS_REF_DEADLINE: write_merged = merge_bytes(32'(cfg_ref_deadline), write_data, write_strobe);
      ADDRESS_SLOT_CYCLES: write_merged = merge_bytes(32'(cfg_slot_cycles), write_data, write_strobe);
      ADDRESS_SCHED_LO: write_merged = merge_bytes(sched_lo, write_data, write_strobe);
      ADDRESS_SCHED_HI: write_merged = merge_bytes(sched_hi, write_data, write_strobe);
      ADDRESS_SCHED_COMMIT: write_merged = merge_bytes({sched_commit_last, 23'd0, sched_commit_address}, write_data, write_strobe);
      default: write_merged = merge_bytes(32'd0, write_data, write_strobe);
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response_valid <= 1'b0;
      write_response <= RESPONSE_OKAY;
    end else begin
      if (axi_awvalid && axi_awready) begin
        write_address_held <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        write_data_held <= 1'b1;
      end
      if (write_perform && !write_commit) begin
        write_response_valid <= 1'b1;
        write_response <= register_mapped(write_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
      if (commit_requested && sched_commit_ack) begin
        write_response_valid <= 1'b1;
        write_response <= RESPONSE_OKAY;
      end
      if (axi_bvalid && axi_bready) begin
        write_response_valid <= 1'b0;
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
      end
    end
  end

  // WRITE ADDRESS AND DATA
  logic write_address_enable;
  logic write_address_clk;
  logic write_data_enable;
  logic write_data_clk;

  assign write_address_enable = (axi_awvalid & axi_awready) | csr_rst;
  assign write_data_enable = (axi_wvalid & axi_wready) | csr_rst;

  etc_clock_gate u_write_address_gate (
    .clk         (csr_clk),
    .enable      (write_address_enable),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (csr_rst) begin
      write_address <= '0;
    end else begin
      write_address <= axi_awaddr;
    end
  end

  etc_clock_gate u_write_data_gate (
    .clk         (csr_clk),
    .enable      (write_data_enable),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (csr_rst) begin
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // Edges at which the reset is still unknown after power-up are not judged.
  gate_open_in_reset_write_address: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || write_address_enable);
  gate_open_in_reset_write_data: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || write_data_enable);

  // CONFIGURATION REGISTERS
  // These drive core logic directly. csr_clk is core_clk divided by two with aligned edges,
  // so the paths are timed and need no synchronizer. Registers under four bits keep the free
  // clock.
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      cfg_interleave <= 1'b0;
      cfg_trrd <= TRRD_W'(TRRD_RESET);
    end else if (write_perform) begin
      case (write_address)
        ADDRESS_CTRL: cfg_interleave <= write_merged[0];
        ADDRESS_TRRD: cfg_trrd <= write_merged[TRRD_W-1:0];
        default: ;
      endcase
    end
  end

  logic cfg_trc_enable;
  logic cfg_trc_clk;
  logic cfg_trfc_enable;
  logic cfg_trfc_clk;
  logic cfg_ref_deadline_enable;
  logic cfg_ref_deadline_clk;
  logic cfg_slot_cycles_enable;
  logic cfg_slot_cycles_clk;
  logic sched_lo_enable;
  logic sched_lo_clk;
  logic sched_hi_enable;
  logic sched_hi_clk;

  assign cfg_trc_enable = (write_perform && write_address == ADDRESS_TRC) | csr_rst;
  assign cfg_trfc_enable = (write_perform && write_address == ADDRESS_TRFC) | csr_rst;
  assign cfg_ref_deadline_enable = (write_perform && write_address == ADDRESS_REF_DEADLINE) | csr_rst;
  assign cfg_slot_cycles_enable = (write_perform && write_address == ADDRESS_SLOT_CYCLES) | csr_rst;
  assign sched_lo_enable = (write_perform && write_address == ADDRESS_SCHED_LO) | csr_rst;
  assign sched_hi_enable = (write_perform && write_address == ADDRESS_SCHED_HI) | csr_rst;

  etc_clock_gate u_cfg_trc_gate (
    .clk         (csr_clk),
    .enable      (cfg_trc_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_trc_clk)
  );

  always_ff @(posedge cfg_trc_clk) begin
    if (csr_rst) begin
      cfg_trc <= TRC_W'(TRC_RESET);
    end else begin
      cfg_trc <= write_merged[TRC_W-1:0];
    end
  end

  etc_clock_gate u_cfg_trfc_gate (
    .clk         (csr_clk),
    .enable      (cfg_trfc_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_trfc_clk)
  );

  always_ff @(posedge cfg_trfc_clk) begin
    if (csr_rst) begin
      cfg_trfc <= TRFC_W'(TRFC_RESET);
    end else begin
      cfg_trfc <= write_merged[TRFC_W-1:0];
    end
  end

  etc_clock_gate u_cfg_ref_deadline_gate (
    .clk         (csr_clk),
    .enable      (cfg_ref_deadline_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_ref_deadline_clk)
  );

  always_ff @(posedge cfg_ref_deadline_clk) begin
    if (csr_rst) begin
      cfg_ref_deadline <= AGE_W'(DEADLINE_RESET);
    end else begin
      cfg_ref_deadline <= write_merged[AGE_W-1:0];
    end
  end

  etc_clock_gate u_cfg_slot_cycles_gate (
    .clk         (csr_clk),
    .enable      (cfg_slot_cycles_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_slot_cycles_clk)
  );

  always_ff @(posedge cfg_slot_cycles_clk) begin
    if (csr_rst) begin
      cfg_slot_cycles <= 8'(SLOT_CYCLES_RESET);
    end else begin
      cfg_slot_cycles <= write_merged[7:0];
    end
  end

  // SCHEDULE STAGING
  etc_clock_gate u_sched_lo_gate (
    .clk         (csr_clk),
    .enable      (sched_lo_enable),
    .test_enable (scan_en),
    .gated_clk   (sched_lo_clk)
  );

  always_ff @(posedge sched_lo_clk) begin
    if (csr_rst) begin
      sched_lo <= '0;
    end else begin
      sched_lo <= write_merged;
    end
  end

  etc_clock_gate u_sched_hi_gate (
    .clk         (csr_clk),
    .enable      (sched_hi_enable),
    .test_enable (scan_en),
    .gated_clk   (sched_hi_clk)
  );

  always_ff @(posedge sched_hi_clk) begin
    if (csr_rst) begin
      sched_hi <= '0;
    end else begin
      sched_hi <= write_merged;
    end
  end

  gate_open_in_reset_cfg_trc: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || cfg_trc_enable);
  gate_open_in_reset_cfg_trfc: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || cfg_trfc_enable);
  gate_open_in_reset_cfg_ref_deadline: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || cfg_ref_deadline_enable);
  gate_open_in_reset_cfg_slot_cycles: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || cfg_slot_cycles_enable);
  gate_open_in_reset_sched_lo: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || sched_lo_enable);
  gate_open_in_reset_sched_hi: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || sched_hi_enable);

  // SCHEDULE COMMIT
  // Four-phase handshake with the access control. A new commit waits until the previous ack
  // has fallen, and the write response waits for the ack. The request flag also falls on the
  // ack, so it keeps the free clock.
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      commit_requested <= 1'b0;
    end else if (write_perform && write_commit) begin
      commit_requested <= 1'b1;
    end else if (sched_commit_ack) begin
      commit_requested <= 1'b0;
    end
  end

  logic sched_commit_enable;
  logic sched_commit_clk;

  assign sched_commit_enable = (write_perform && write_commit) | csr_rst;

  etc_clock_gate u_sched_commit_gate (
    .clk         (csr_clk),
    .enable      (sched_commit_enable),
    .test_enable (scan_en),
    .gated_clk   (sched_commit_clk)
  );

  always_ff @(posedge sched_commit_clk) begin
    if (csr_rst) begin
      sched_commit_address <= '0;
      sched_commit_last <= 1'b0;
    end else begin
      sched_commit_address <= write_merged[7:0];
      sched_commit_last <= write_merged[31];
    end
  end

  gate_open_in_reset_sched_commit: assert property (@(posedge csr_clk) csr_rst !== 1'b1 || sched_commit_enable);

  // After a core reset the core runs for a few cycles before csr_clk restarts and clears
  // the commit. A commit left from before the reset, or a random one at power-up, would
  // otherwise load the schedule table, so the core sees none while csr_rst holds.
  assign sched_commit_valid = commit_requested & ~csr_rst;
  assign sched_commit_data = {sched_hi, sched_lo};

  // STICKY CLEAR
  // The clear is one csr_clk cycle long, which is two core_clk cycles.
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      sticky_clear <= '0;
    end else if (write_perform && write_address == ADDRESS_STICKY) begin
      sticky_clear <= write_merged[STICKY_W-1:0];
    end else begin
      sticky_clear <= '0;
    end
  end

  // STICKY BITS
  // Events are one core_clk cycle long, so they are caught on core_clk. The clear acts only in
  // its first core cycle, because an event taken in the second would otherwise be lost.
  logic [STICKY_W-1:0] sticky_events;
  logic [STICKY_W-1:0] sticky_clear_seen;
  logic [STICKY_W-1:0] sticky_clear_now;
  logic                sticky_rst;

  assign sticky_events = {event_corrected, event_uncorrected, event_conflict, event_forced_refresh,
                          event_underflow, event_overflow};
  assign sticky_clear_now = sticky_clear & ~sticky_clear_seen;
  assign sticky_rst = core_rst | csr_rst;

  always_ff @(posedge core_clk) begin
    if (sticky_rst) begin
      sticky <= '0;
      sticky_clear_seen <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear_now) | sticky_events;
      sticky_clear_seen <= sticky_clear;
    end
  end

  // READ CHANNEL
  logic        read_address_held;
  logic [11:0] read_address;
  logic        read_response_valid;
  logic [31:0] read_value;

  always_comb begin
    case (read_address)
      ADDRESS_CTRL: read_value = {31'd0, cfg_interleave};
      ADDRESS_TRC: read_value = 32'(cfg_trc);
      ADDRESS_TRRD: read_value = 32'(cfg_trrd);
      ADDRESS_TRFC: read_value = 32'(cfg_trfc);
      ADDRESS_REF_DEADLINE: read_value = 32'(cfg_ref_deadline);
      ADDRESS_SLOT_CYCLES: read_value = 32'(cfg_slot_cycles);
      ADDRESS_STATUS: read_value = 32'({commit_requested, sched_loaded, init_done, lane_up});
      ADDRESS_STICKY: read_value = 32'(sticky);
      ADDRESS_SCHED_LO: read_value = sched_lo;
      ADDRESS_SCHED_HI: read_value = sched_hi;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      read_address_held <= 1'b0;
      read_address <= '0;
      read_response_valid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESPONSE_OKAY;
    end else begin
      if (axi_arvalid && axi_arready) begin
        read_address_held <= 1'b1;
        read_address <= axi_araddr;
      end
      if (read_address_held && !read_response_valid) begin
        read_response_valid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= register_mapped(read_address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      end
      if (axi_rvalid && axi_rready) begin
        read_response_valid <= 1'b0;
        read_address_held <= 1'b0;
      end
    end
  end

  // HANDSHAKE OUTPUTS
  // Forced low while the csr domain is in reset, so that no transfer completes against a flop
  // that has not yet been cleared. The mask holds csr_clk registers only, so that these outputs
  // are launched by csr_clk alone.
  assign axi_awready = !write_address_held && !csr_output_block;
  assign axi_wready = !write_data_held && !csr_output_block;
  assign axi_bvalid = write_response_valid && !csr_output_block;
  assign axi_bresp = write_response;
  assign axi_arready = !read_address_held && !csr_output_block;
  assign axi_rvalid = read_response_valid && !csr_output_block;

endmodule
