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

  localparam int HISTORY = 10;
  localparam int DIVIDER_STOP = 6;

  logic [HISTORY-1:0] reset_history;
  logic               divider_clear;
  logic               csr_hold;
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
  // The divider stops DIVIDER_STOP cycles after core_rst rises, so the csr domain takes its
  // reset on a running clock before csr_clk halts. csr_hold then keeps it in reset for the
  // first three csr_clk edges after the divider restarts. The history carries the reset itself
  // and needs none.
  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[HISTORY-2:0], core_rst};
  end

  assign divider_clear = reset_history[DIVIDER_STOP-1];
  assign csr_hold = |reset_history;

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
    csr_hold_sampled <= csr_hold;
  end

  assign csr_rst = csr_port_rst | csr_hold_sampled;

  // CSR READY IN THE CORE DOMAIN
  // csr_hold is included because csr_hold_sampled is unknown at power-up until csr_clk runs.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      csr_ready <= 1'b0;
    end else begin
      csr_ready <= ~csr_rst & ~csr_hold;
    end
  end

endmodule
