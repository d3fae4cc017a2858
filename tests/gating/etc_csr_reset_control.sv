module etc_csr_reset_control;

  import kinross_etc_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  int csr_reset_csr_cycles = CSR_RESET_CYCLES;

  initial void'($value$plusargs("csr_reset_csr_cycles=%d", csr_reset_csr_cycles));

  // REGISTER MAP
  // Address, reset value, the bits that read back and the kind of access, as the interface
  // gives them. STATUS bits 4 to 0 show the lanes and the request port, which are up here.
  // The forced-refresh bits of STICKY (11 to 8) are not compared, because a refresh that no
  // slot has marked sets them at any time, a csr reset included.
  localparam int REGISTERS = 11;
  localparam int KIND_RW = 0;
  localparam int KIND_RO = 1;
  localparam int KIND_W1C = 2;
  localparam int KIND_WO = 3;

  string       register_name [REGISTERS] = '{"CTRL", "TRC", "TRRD", "TRFC", "REF_DEADLINE", "SLOT_CYCLES",
                                             "STATUS", "STICKY", "SCHED_LO", "SCHED_HI", "SCHED_COMMIT"};
  logic [11:0] register_address [REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                                12'h01C, 12'h020, 12'h024, 12'h028};
  logic [31:0] register_reset [REGISTERS] = '{32'd0, 32'd10, 32'd1, 32'd20, 32'd448, 32'd2, 32'h0000_001F, 32'd0,
                                              32'd0, 32'd0, 32'd0};
  logic [31:0] register_mask [REGISTERS] = '{32'h1, 32'h1F, 32'h7, 32'h3F, 32'h3FF, 32'hFF, 32'h7F, 32'hFF_F0FF,
                                             32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
  int          register_kind [REGISTERS] = '{KIND_RW, KIND_RW, KIND_RW, KIND_RW, KIND_RW, KIND_RW, KIND_RO,
                                             KIND_W1C, KIND_RW, KIND_RW, KIND_WO};

  // Values away from reset, each inside its legal range. STATUS then shows the table loaded, and
  // STICKY the corrected error of lane 1. SCHED_COMMIT reads 0 and is written by loading the
  // schedule table whole, since its words are unknown in a four-state run until written.
  logic [31:0] away [REGISTERS] = '{32'd1, 32'd23, 32'd5, 32'd37, 32'h150, 32'h9C, 32'h0000_003F,
                                    32'(1) << (STICKY_CORRECTED + 1), 32'hA5C3_5A3C, 32'h3C5A_C3A5, 32'd0};

  int compared = 0;
  int mismatches = 0;

  task automatic read_all(input string when, input bit after_reset);
    logic [31:0] data;
    logic [31:0] expected;
    for (int i = 0; i < REGISTERS; i++) begin
      kinross_etc_tb.csr_read(register_address[i], data);
      expected = after_reset ? register_reset[i] : away[i];
      compared++;
      if ((data & register_mask[i]) !== (expected & register_mask[i])) begin
        mismatches++;
        $display("register %s %s reads %h, expected %h", register_name[i], when, data & register_mask[i],
                 expected & register_mask[i]);
        kinross_etc_tb.fail($sformatf("register %s %s reads %h, expected %h", register_name[i], when,
                                      data & register_mask[i], expected & register_mask[i]));
      end else begin
        $display("register %s %s reads %h as expected", register_name[i], when, data & register_mask[i]);
      end
    end
  endtask

  // CSR RESET LENGTH
  longint port_edges = 0;

  always @(posedge kinross_etc_tb.csr_clk_out) port_edges++;

  // The bench's task holds the reset over 2N + 1 core edges. It starts where the next core edge
  // is not a csr_clk edge, so that the reset spans exactly N csr_clk edges.
  task automatic csr_reset_alone();
    longint start;
    @(negedge kinross_etc_tb.core_clk);
    while (kinross_etc_tb.csr_clk_out !== 1'b0) @(negedge kinross_etc_tb.core_clk);
    fork
      kinross_etc_tb.assert_csr_reset(csr_reset_csr_cycles, 211);
      begin
        wait (kinross_etc_tb.csr_rst_n === 1'b0);
        start = port_edges;
        if (kinross_etc_tb.core_rst_n !== 1'b1 || kinross_etc_tb.rx_rst_n !== 4'hF)
          kinross_etc_tb.fail("csr reset not alone");
        wait (kinross_etc_tb.csr_rst_n === 1'b1);
        $display("csr reset alone: %0d csr_clk_out edges", port_edges - start);
        if (port_edges - start != csr_reset_csr_cycles)
          kinross_etc_tb.fail($sformatf("csr reset held %0d csr_clk_out edges", port_edges - start));
      end
    join
  endtask

  // SEQUENCE
  initial begin
    bit [ADDR_W-1:0] target;
    wait (kinross_etc_tb.chosen == "faults");
    kinross_etc_tb.default_strobes();
    kinross_etc_tb.watchdog_cycles = 20000;
    kinross_etc_tb.start_run();
    kinross_etc_tb.fill_pool(16, 4096);
    kinross_etc_tb.preload_pool();

    // A corrected error on lane 1 sets its sticky bit
    target = kinross_etc_tb.address_pool[0];
    kinross_etc_tb.channel_flip(1, target, 144'(1) << 77);
    kinross_etc_tb.ecc_sticky_allowed[STICKY_CORRECTED + 1] = 1;
    kinross_etc_tb.push_request(0, target);
    kinross_etc_tb.drain();

    // Every writable register away from its reset value
    kinross_etc_tb.set_timing(REG_TRC, away[1]);
    kinross_etc_tb.set_timing(REG_TRRD, away[2]);
    kinross_etc_tb.set_timing(REG_TRFC, away[3]);
    kinross_etc_tb.set_deadline(away[4]);
    kinross_etc_tb.csr_write(REG_SLOT_CYCLES, away[5]);
    kinross_etc_tb.load_table(kinross_etc_tb.TABLE_WORD_ZERO, 64'h0101);
    kinross_etc_tb.csr_write(REG_SCHED_LO, away[8]);
    kinross_etc_tb.csr_write(REG_SCHED_HI, away[9]);
    kinross_etc_tb.set_interleave(away[0][0]);
    read_all("after the writes", 0);

    // Csr reset alone, then every register at its reset value
    kinross_etc_tb.set_model_timing(REG_TRC, 10);
    kinross_etc_tb.set_model_timing(REG_TRRD, 1);
    kinross_etc_tb.set_model_timing(REG_TRFC, 20);
    csr_reset_alone();
    kinross_etc_tb.cycles(4);
    read_all("after the csr reset", 1);
    kinross_etc_tb.ecc_sticky_allowed = '0;
    $display("csr reset test: %0d reads, %0d mismatches", compared, mismatches);
    kinross_etc_tb.end_run();
  end

endmodule
