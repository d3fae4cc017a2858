// csr_clk generation and the core and csr reset synchronizers.
module etc_clocking (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic csr_rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  output logic core_rst,
  output logic csr_clk,
  output logic csr_rst,
  output logic csr_output_block,
  output logic csr_clk_out,
  output logic csr_ready
);

  localparam int HISTORY = 9;
  localparam int DIVIDER_RESTART = 6;

  logic [HISTORY-1:0] reset_history;
  logic               divider_clear;
  logic               csr_block;
  logic               csr_divided;
  logic               csr_hold_sampled;
  logic               csr_port_rst;

  // CORE RESET
  etc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  // RESET SEQUENCE
  // From an unknown start the history only fills while core_rst holds, so nothing derived
  // from it can run the divider during the reset. The divider is therefore cleared by core_rst
  // itself and runs again DIVIDER_RESTART cycles after core_rst falls. csr_block falls four
  // cycles after that, so the csr domain takes its reset on at least two running csr_clk
  // edges. The history and csr_block carry the reset itself and need none.
  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[HISTORY-2:0], core_rst};
    csr_block <= core_rst | (|reset_history);
  end

  assign divider_clear = core_rst | reset_history[DIVIDER_RESTART-1];

  // CSR CLOCK
  etc_clock_divider u_csr_divider (
    .clk     (core_clk),
    .clear   (divider_clear),
    .divided (csr_divided)
  );

  etc_clock_mux u_csr_clock_mux (
    .clock0    (csr_divided),
    .clock1    (core_clk),
    .select    (scan_mode),
    .clock_out (csr_clk)
  );

  // CSR RESET
  etc_reset_sync u_csr_reset_sync (
    .clk         (csr_clk),
    .rst_n_async (csr_rst_n),
    .rst         (csr_port_rst)
  );

  // csr_hold_sampled is part of the reset path and has no reset of its own.
  always_ff @(posedge csr_clk) begin
    csr_hold_sampled <= csr_block;
  end

  // csr_block enters csr_rst from core_clk, because csr_clk is stopped during the core reset
  // and no csr_clk flop is defined then. It rises only once the divider is held, and it falls
  // while csr_hold_sampled still holds csr_rst.
  assign csr_rst = csr_port_rst | csr_hold_sampled | csr_block;

  // CSR PORT
  // The AXI4-Lite outputs are masked by csr_clk registers alone. At the first csr_clk edge after
  // the divider restarts those registers still hold their state from before the core reset, so
  // the port clock is gated while csr_block holds and that edge and the next never leave the
  // block. The first edge that does leave finds csr_hold_sampled set. The gate opens for the
  // shift only, because in scan mode csr_clk keeps running through a core reset and its first
  // edges after the reset acts would show the outputs from before it. core_rst closes the gate
  // one edge before csr_block does, for the same reason.
  assign csr_output_block = csr_port_rst | csr_hold_sampled;

  etc_clock_gate u_csr_port_gate (
    .clk         (csr_clk),
    .enable      (~(csr_block | core_rst)),
    .test_enable (scan_en),
    .gated_clk   (csr_clk_out)
  );

  // CSR READY IN THE CORE DOMAIN
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      csr_ready <= 1'b0;
    end else begin
      csr_ready <= ~csr_rst;
    end
  end

  // ASSERTIONS
  // The checks start once the history has been full, since the drain that follows is then
  // known even after a random start. The flags are two-state, so they start at zero, and only
  // the checks read them.
  bit history_filled;
  bit csr_block_before;

  always_ff @(posedge core_clk) begin
    if (&reset_history) history_filled <= 1'b1;
    csr_block_before <= csr_block;
  end

  always_ff @(posedge core_clk) begin
    if (history_filled && !scan_mode) begin
      if (!csr_block_before && csr_block) begin
        assert (divider_clear);
      end
      if (csr_block_before && !csr_block) begin
        assert (csr_hold_sampled);
      end
    end
  end

  // The same order as seen from csr_clk. An edge that follows a change of csr_block by one core
  // cycle may only follow a fall, and csr_rst must still be held by csr_hold_sampled. csr_clk
  // flops see the core flops as they were before the edge, as csr_hold_sampled does.
  always_ff @(posedge csr_clk) begin
    if (history_filled && !scan_mode && csr_block != csr_block_before) begin
      assert (!csr_block && csr_hold_sampled);
    end
  end

endmodule
