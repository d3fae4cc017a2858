// Scan shift through every chain of the top's netlist, checked bit by bit at the scan outputs.
module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import etc_pkg::*;

  localparam int CHAINS = 16;

  // PORTS
  logic                core_clk = 0;
  logic                core_rst_n = 1;
  logic                csr_rst_n = 1;
  logic                csr_clk_out;

  logic                cmp_req_valid = 0;
  logic                cmp_req_ready;
  logic                cmp_req_write = 0;
  logic [ADDR_W-1:0]   cmp_req_addr = '0;
  logic [VECTOR_W-1:0] cmp_req_wdata = '0;
  logic                cmp_rsp_valid;
  logic                cmp_rsp_ready = 0;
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
  logic                axi_bready = 0;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid = 0;
  logic                axi_arready;
  logic [11:0]         axi_araddr = '0;
  logic                axi_rvalid;
  logic                axi_rready = 0;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;

  logic                wbc_in_valid = 0;
  logic [VECTOR_W-1:0] wbc_in_data = '0;
  logic                wbc_out_valid;
  logic [VECTOR_W-1:0] wbc_out_data;

  logic                rx_clk0;
  logic                rx_clk1;
  logic                rx_clk2;
  logic                rx_clk3;
  logic                rx_rst_n0 = 1;
  logic                rx_rst_n1 = 1;
  logic                rx_rst_n2 = 1;
  logic                rx_rst_n3 = 1;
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

  logic                scan_en = 1;
  logic                scan_mode = 1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  kinross_etc dut (.*);

  // CLOCKS
  // The tester drives every clock, the strobes included, from one shift clock.
  int period_ps = 5000;

  assign rx_clk0 = core_clk;
  assign rx_clk1 = core_clk;
  assign rx_clk2 = core_clk;
  assign rx_clk3 = core_clk;

  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    forever begin
      #(period_ps / 2) core_clk = ~core_clk;
    end
  end

  // PATTERN
  // Each chain has its own xorshift sequence, so that a bit that reaches the wrong output is seen.
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SHIFT AND COMPARE
  // A bit driven ahead of rising edge t is at scan_out after edge t + L - 1. Every flop's QN drives
  // the next SI, so a chain of odd length delivers the bit inverted.
  int          length [CHAINS];
  int          cycles = 0;
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][$];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          first_miss [CHAINS];

  initial begin
    automatic int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_miss[chain] = -1;
    end

    // Twice the longest chain, so that a whole chain's worth of pattern leaves every chain.
    cycles = 2 * longest + 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = next_state(state[chain]);
      scan_in[chain] = state[chain][0];
      sent[chain].push_back(state[chain][0]);
    end

    for (int t = 1; t <= cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= length[chain]) begin
          logic expected;
          expected = sent[chain][t - length[chain]] ^ length[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if ($isunknown(scan_out[chain]) || scan_out[chain] !== expected) begin
            if (first_miss[chain] < 0) begin
              first_miss[chain] = t;
            end
          end
        end
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d wrong %0d unknown %0d first_miss %0d", chain, length[chain],
               compared[chain], wrong[chain], unknown[chain], first_miss[chain]);
    end
    $display("shift cycles %0d period_ps %0d", cycles, period_ps);
    $finish;
  end

endmodule
