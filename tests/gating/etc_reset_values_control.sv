module etc_reset_values_control;

  import kinross_etc_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // RESET LENGTHS
  // The bench's reset tasks hold a reset for one edge more than they are given, so they get
  // one less. The watch below counts what the ports saw, and the verdict judges that count.
  int core_reset_cycles = CORE_RESET_CYCLES;
  int csr_reset_csr_cycles = CSR_RESET_CYCLES;
  int rx_reset_cycles = RX_RESET_CYCLES;
  int after_release = 14;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("csr_reset_csr_cycles=%d", csr_reset_csr_cycles));
    void'($value$plusargs("rx_reset_cycles=%d", rx_reset_cycles));
    void'($value$plusargs("after_release=%d", after_release));
  end

  // RESET PORTS
  string names [6] = '{"core", "csr", "rx0", "rx1", "rx2", "rx3"};
  logic [5:0] resets;
  longint core_edges = 0;
  longint port_edges = 0;
  bit watching = 0;

  assign resets = {kinross_etc_tb.rx_rst_n, kinross_etc_tb.csr_rst_n, kinross_etc_tb.core_rst_n};

  always @(posedge kinross_etc_tb.core_clk) core_edges++;
  always @(posedge kinross_etc_tb.csr_clk_out) port_edges++;

  // A reset counts as alone when every other reset port stays high from its fall to its rise.
  // The registers are read at the rise, and after a core reset once more after_release falling
  // core_clk edges later, while the csr domain is still held.
  task automatic held(input int index);
    longint core_start;
    longint port_start;
    longint start;
    int     outstanding;
    bit     alone;
    outstanding = kinross_etc_tb.pending.size();
    core_start = core_edges;
    port_start = port_edges;
    start = $time;
    alone = (resets | (6'b1 << index)) === 6'h3F;
    while (resets[index] !== 1'b1) begin
      @(resets);
      if (resets[index] !== 1'b1 && (resets | (6'b1 << index)) !== 6'h3F) alone = 0;
    end
    $display("reset %s alone %0d from %0d to %0d ps: %0d core_clk edges, %0d csr_clk_out edges, %0d requests outstanding",
             names[index], alone, start, $time, core_edges - core_start, port_edges - port_start, outstanding);
    if (!alone) return;
    reset_values_watch.check_values(names[index], "end");
    if (index == 0) begin
      repeat (after_release) @(negedge kinross_etc_tb.core_clk);
      reset_values_watch.check_values(names[index], "after");
    end
  endtask

  always @(negedge kinross_etc_tb.core_rst_n) if (watching) held(0);
  always @(negedge kinross_etc_tb.csr_rst_n) if (watching) held(1);
  always @(negedge kinross_etc_tb.rx_rst_n[0]) if (watching) held(2);
  always @(negedge kinross_etc_tb.rx_rst_n[1]) if (watching) held(3);
  always @(negedge kinross_etc_tb.rx_rst_n[2]) if (watching) held(4);
  always @(negedge kinross_etc_tb.rx_rst_n[3]) if (watching) held(5);

  // REGISTERS AWAY FROM RESET
  // Every writable register takes a value other than its reset value, so that a reset which
  // fails to reach it shows. The timing tasks drain the port first, as the registers require.
  // The schedule table is loaded whole the first time, because its words are unknown in a
  // four-state run until written and a loaded table sweeps all of them.
  bit table_written = 0;

  task automatic registers_away(input bit wide);
    logic [31:0] value;
    kinross_etc_tb.set_timing(REG_TRC, 14);
    kinross_etc_tb.set_timing(REG_TRRD, 3);
    kinross_etc_tb.set_timing(REG_TRFC, 26);
    kinross_etc_tb.set_deadline(400);
    kinross_etc_tb.csr_write(REG_SLOT_CYCLES, 7);
    if (table_written) kinross_etc_tb.commit_word_zero(64'h0101);
    else kinross_etc_tb.load_table(kinross_etc_tb.TABLE_WORD_ZERO, 64'h0101);
    table_written = 1;
    value = $urandom | 32'h1;
    kinross_etc_tb.csr_write(REG_SCHED_LO, value);
    kinross_etc_tb.csr_write(REG_SCHED_HI, ~value);
    if (wide) kinross_etc_tb.set_interleave(1);
  endtask

  // The bench keeps its own copy of the timing registers, which a csr reset alone returns to
  // their reset values. The lower values are the more lenient, so they are taken first.
  task automatic model_timing_reset();
    kinross_etc_tb.set_model_timing(REG_TRC, 10);
    kinross_etc_tb.set_model_timing(REG_TRRD, 1);
    kinross_etc_tb.set_model_timing(REG_TRFC, 20);
  endtask

  // A csr reset of N csr_clk cycles through the bench's task spans 2N + 1 core edges. It starts
  // where the next core edge is not a csr_clk edge, so that it spans exactly N csr_clk edges.
  task automatic csr_reset_alone();
    @(negedge kinross_etc_tb.core_clk);
    while (kinross_etc_tb.csr_clk_out !== 1'b0) @(negedge kinross_etc_tb.core_clk);
    kinross_etc_tb.assert_csr_reset(csr_reset_csr_cycles, 137);
  endtask

  // SEQUENCE
  initial begin
    logic [1:0] response;
    bit         done;
    wait (kinross_etc_tb.chosen == "faults");
    kinross_etc_tb.default_strobes();
    kinross_etc_tb.watchdog_cycles = 40000;
    kinross_etc_tb.start_run();
    watching = 1;
    kinross_etc_tb.fill_pool(256, 4096);
    kinross_etc_tb.preload_pool();
    kinross_etc_tb.background_profile = kinross_etc_tb.PROFILE_RANDOM;
    kinross_etc_tb.background_write_percent = 40;
    kinross_etc_tb.background_rate = 70;
    kinross_etc_tb.stall_percent = 10;

    // Core reset in mid-traffic, with 64-byte interleave
    registers_away(1);
    kinross_etc_tb.preload_pool();
    kinross_etc_tb.background = 1;
    kinross_etc_tb.cycles(300);
    kinross_etc_tb.assert_core_reset(core_reset_cycles - 1, 311);
    kinross_etc_tb.cycles(200);

    // Csr reset in mid-traffic, with a write to the staging register in progress. The interleave
    // stays at its reset value, since the core keeps its own copy until no request is outstanding.
    registers_away(0);
    kinross_etc_tb.background = 1;
    kinross_etc_tb.cycles(200);
    model_timing_reset();
    fork
      kinross_etc_tb.u_axi.write(REG_SCHED_LO, 32'h0F0F_0F0F, 4'hF, ORDER_TOGETHER, 0, 60, response, done);
      begin
        kinross_etc_tb.cycles(6);
        csr_reset_alone();
      end
    join
    if (done) kinross_etc_tb.fail("AXI4-Lite write completed across a csr reset");
    kinross_etc_tb.cycles(200);

    // Each receive reset in mid-traffic
    for (int c = 0; c < CHANNELS; c++) begin
      kinross_etc_tb.background = 1;
      kinross_etc_tb.cycles(150 + 7 * c);
      kinross_etc_tb.assert_rx_reset(c, rx_reset_cycles - 1, 59 + 97 * c);
      kinross_etc_tb.cycles(100);
    end
    kinross_etc_tb.background = 0;
    $display("reset values run done");
    kinross_etc_tb.end_run();
  end

endmodule
