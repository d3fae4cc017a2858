// csr_clk generation and the core and csr reset synchronizers.
module etc_clocking (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic csr_rst_n,
  input  logic scan_mode,
  output logic core_rst,
  output logic csr_clk,
  output logic csr_rst,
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
  // while csr_hold_sampled still holds csr_rst. No csr_clk_out edge takes one of its changes
  // at the AXI4-Lite outputs, so that path takes no setup check.
  assign csr_rst = csr_port_rst | csr_hold_sampled | csr_block;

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
        assert (divider_clear && !csr_divided);
      end
      if (csr_block_before && !csr_block) begin
        assert (csr_hold_sampled);
      end
    end
  end

endmodule
