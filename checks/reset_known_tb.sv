// Four-state run of the top from unknown state through reset, with every control output sampled for X.
module reset_known_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import etc_pkg::*;

  // PORTS
  logic                core_clk = 0;
  logic                core_rst_n = 0;
  logic                csr_rst_n = 0;
  logic                csr_clk_out;

  logic                cmp_req_valid = 0;
  logic                cmp_req_ready;
  logic                cmp_req_write = 0;
  logic [ADDR_W-1:0]   cmp_req_addr = '0;
  logic [VECTOR_W-1:0] cmp_req_wdata = '0;
  logic                cmp_rsp_valid;
  logic                cmp_rsp_ready = 1;
  logic [VECTOR_W-1:0] cmp_rsp_rdata;
  logic                cmp_rsp_error;

  logic                axi_awvalid = 0;
  logic                axi_awready;
  logic [11:0]         axi_awaddr = '0;
  logic                axi_wvalid = 0;
  logic                axi_wready;
  logic [31:0]         axi_wdata = '0;
  logic [3:0]          axi_wstrb = '0;
  logic                axi_bvalid;
  logic                axi_bready = 1;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid = 0;
  logic                axi_arready;
  logic [11:0]         axi_araddr = '0;
  logic                axi_rvalid;
  logic                axi_rready = 1;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;

  logic                wbc_in_valid = 0;
  logic [VECTOR_W-1:0] wbc_in_data = '0;
  logic                wbc_out_valid;
  logic [VECTOR_W-1:0] wbc_out_data;

  logic                rx_clk0 = 0;
  logic                rx_clk1 = 0;
  logic                rx_clk2 = 0;
  logic                rx_clk3 = 0;
  logic                rx_rst_n0 = 0;
  logic                rx_rst_n1 = 0;
  logic                rx_rst_n2 = 0;
  logic                rx_rst_n3 = 0;
  logic [CODE_W-1:0]   rx_data0 = '0;
  logic [CODE_W-1:0]   rx_data1 = '0;
  logic [CODE_W-1:0]   rx_data2 = '0;
  logic [CODE_W-1:0]   rx_data3 = '0;
  logic                rx_valid0 = 0;
  logic                rx_valid1 = 0;
  logic                rx_valid2 = 0;
  logic                rx_valid3 = 0;
  logic [CMD_W-1:0]    tx_cmd0;
  logic [CMD_W-1:0]    tx_cmd1;
  logic [CMD_W-1:0]    tx_cmd2;
  logic [CMD_W-1:0]    tx_cmd3;
  logic [CODE_W-1:0]   tx_wdata0;
  logic [CODE_W-1:0]   tx_wdata1;
  logic [CODE_W-1:0]   tx_wdata2;
  logic [CODE_W-1:0]   tx_wdata3;

  logic                scan_en = 0;
  logic                scan_mode = 0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  kinross_etc dut (.*);

  // CLOCKS
  // The strobes run near 1 GHz, each at its own period and phase, so none keeps step with core_clk.
  always #500 core_clk = ~core_clk;
  always #495 rx_clk0 = ~rx_clk0;
  initial #130 forever #502 rx_clk1 = ~rx_clk1;
  initial #270 forever #497 rx_clk2 = ~rx_clk2;
  initial #410 forever #505 rx_clk3 = ~rx_clk3;

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 17;

  function automatic logic [OUTPUTS-1:0] controls();
    return {cmp_req_ready, cmp_rsp_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
            tx_cmd0[CMD_ACC_VALID], tx_cmd0[CMD_REF_VALID], tx_cmd1[CMD_ACC_VALID], tx_cmd1[CMD_REF_VALID],
            tx_cmd2[CMD_ACC_VALID], tx_cmd2[CMD_REF_VALID], tx_cmd3[CMD_ACC_VALID], tx_cmd3[CMD_REF_VALID],
            wbc_out_valid, csr_clk_out};
  endfunction

  string names [OUTPUTS] = '{"cmp_req_ready", "cmp_rsp_valid", "axi_awready", "axi_wready", "axi_bvalid",
                             "axi_arready", "axi_rvalid", "tx_cmd0 access valid", "tx_cmd0 refresh valid",
                             "tx_cmd1 access valid", "tx_cmd1 refresh valid", "tx_cmd2 access valid",
                             "tx_cmd2 refresh valid", "tx_cmd3 access valid", "tx_cmd3 refresh valid",
                             "wbc_out_valid", "csr_clk_out"};

  // RESET AND SAMPLING
  // Every reset is held for its minimum length and released together. The outputs are sampled in
  // the middle of every core cycle from the last cycle of the reset on.
  int core_reset_cycles = 64;
  int csr_reset_csr_cycles = 8;
  int rx_reset_cycles = 64;
  int observe_cycles = 300;
  int unknown [OUTPUTS];
  int last_unknown [OUTPUTS];

  // The AXI4-Lite ready and valid outputs count at csr_clk_out edges only, and csr_clk_out stays
  // stopped after a core reset until the csr domain has been cleared. They are judged from the
  // sample just ahead of its first rising edge after release on, which holds the values that
  // edge takes.
  localparam int FIRST_AXI = 2;
  localparam int LAST_AXI = 6;
  bit released;
  int port_clock_cycle = -1;
  int cycle_now;
  bit axi_unknown [int][OUTPUTS];

  always @(posedge csr_clk_out) begin
    if (released && port_clock_cycle < 0) port_clock_cycle = cycle_now;
  end

  initial begin
    automatic int reset_cycles;
    automatic logic [OUTPUTS-1:0] sample;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("csr_reset_csr_cycles=%d", csr_reset_csr_cycles));
    void'($value$plusargs("rx_reset_cycles=%d", rx_reset_cycles));
    void'($value$plusargs("observe_cycles=%d", observe_cycles));

    // With +unknown_data, the data inputs stay unknown while their valid is low, as they may at
    // the pins. That also shows where a control output reads data that no valid qualifies.
    if ($test$plusargs("unknown_data")) begin
      {cmp_req_write, cmp_req_addr, cmp_req_wdata, axi_awaddr, axi_wdata, axi_wstrb, axi_araddr} = 'x;
      {wbc_in_data, rx_data0, rx_data1, rx_data2, rx_data3} = 'x;
    end
    reset_cycles = core_reset_cycles;
    reset_cycles = (2 * csr_reset_csr_cycles > reset_cycles) ? 2 * csr_reset_csr_cycles : reset_cycles;
    reset_cycles = (rx_reset_cycles > reset_cycles) ? rx_reset_cycles : reset_cycles;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      last_unknown[index] = -1;
    end

    for (int cycle = 1; cycle <= reset_cycles + observe_cycles; cycle++) begin
      @(negedge core_clk);
      cycle_now = cycle - reset_cycles;
      if (cycle == reset_cycles) begin
        core_rst_n = 1;
        csr_rst_n = 1;
        {rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3} = '1;
        released = 1;
      end
      if (cycle >= reset_cycles) begin
        sample = controls();
        for (int index = 0; index < OUTPUTS; index++) begin
          if (index >= FIRST_AXI && index <= LAST_AXI) begin
            axi_unknown[cycle_now][index] = $isunknown(sample[OUTPUTS - 1 - index]);
            continue;
          end
          if ($isunknown(sample[OUTPUTS - 1 - index])) begin
            unknown[index]++;
            last_unknown[index] = cycle - reset_cycles;
          end
        end
      end
    end

    foreach (axi_unknown[cycle]) begin
      if (port_clock_cycle < 0 || cycle < port_clock_cycle) continue;
      for (int index = FIRST_AXI; index <= LAST_AXI; index++) begin
        if (axi_unknown[cycle][index]) begin
          unknown[index]++;
          last_unknown[index] = cycle;
        end
      end
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s unknown %0d last %0d", names[index], unknown[index], last_unknown[index]);
    end
    $display("port clock from %0d", port_clock_cycle);
    $display("reset cycles %0d observed cycles %0d", reset_cycles, observe_cycles + 1);
    $finish;
  end

endmodule
