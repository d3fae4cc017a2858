// One reset alone at its minimum length from unknown or random state, dumped where it ends.
module reset_values_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import etc_pkg::*;

  // PORTS
  logic                core_clk = 0;
  logic                core_rst_n = 1;
  logic                csr_rst_n = 1;
  logic                csr_clk_out;

  logic                cmp_req_valid;
  logic                cmp_req_ready;
  logic                cmp_req_write;
  logic [ADDR_W-1:0]   cmp_req_addr;
  logic [VECTOR_W-1:0] cmp_req_wdata;
  logic                cmp_rsp_valid;
  logic                cmp_rsp_ready;
  logic [VECTOR_W-1:0] cmp_rsp_rdata;
  logic                cmp_rsp_error;

  logic                axi_awvalid;
  logic                axi_awready;
  logic [11:0]         axi_awaddr;
  logic                axi_wvalid;
  logic                axi_wready;
  logic [31:0]         axi_wdata;
  logic [3:0]          axi_wstrb;
  logic                axi_bvalid;
  logic                axi_bready;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid;
  logic                axi_arready;
  logic [11:0]         axi_araddr;
  logic                axi_rvalid;
  logic                axi_rready;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;

  logic                wbc_in_valid;
  logic [VECTOR_W-1:0] wbc_in_data;
  logic                wbc_out_valid;
  logic [VECTOR_W-1:0] wbc_out_data;

  logic                rx_clk0 = 0;
  logic                rx_clk1 = 0;
  logic                rx_clk2 = 0;
  logic                rx_clk3 = 0;
  logic                rx_rst_n0 = 1;
  logic                rx_rst_n1 = 1;
  logic                rx_rst_n2 = 1;
  logic                rx_rst_n3 = 1;
  logic [CODE_W-1:0]   rx_data0;
  logic [CODE_W-1:0]   rx_data1;
  logic [CODE_W-1:0]   rx_data2;
  logic [CODE_W-1:0]   rx_data3;
  logic                rx_valid0;
  logic                rx_valid1;
  logic                rx_valid2;
  logic                rx_valid3;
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
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  kinross_etc dut (.*);

  // SETTINGS
  string reset_name = "core";
  bit    hold = 1;            // 0 runs the same schedule with the reset left high
  bit    random_inputs = 0;
  int    variant = 0;
  int    core_reset_cycles = 64;
  int    csr_reset_csr_cycles = 8;
  int    rx_reset_cycles = 64;
  int    after_release = 14;  // core_clk falling edges after a core reset ends, for the csr domain
  int    seed = 1;
  string dump_file = "reset_values.vcd";

  // Each variant moves the strobes, the offset of the reset edges within the cycle and the phase
  // of csr_clk against the reset.
  int strobe_half [4][4] = '{'{495, 502, 497, 505}, '{503, 498, 506, 494}, '{500, 496, 504, 499},
                             '{507, 493, 501, 502}};
  int strobe_start [4][4] = '{'{0, 130, 270, 410}, '{350, 20, 480, 210}, '{90, 440, 160, 300},
                              '{260, 370, 50, 120}};
  int edge_offset [4] = '{0, 137, 311, 463};

  initial begin
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("hold=%d", hold));
    void'($value$plusargs("variant=%d", variant));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("csr_reset_csr_cycles=%d", csr_reset_csr_cycles));
    void'($value$plusargs("rx_reset_cycles=%d", rx_reset_cycles));
    void'($value$plusargs("after_release=%d", after_release));
    void'($value$plusargs("dump=%s", dump_file));
    random_inputs = $test$plusargs("random_inputs");
    variant = variant % 4;
  end

  // CLOCKS
  always #500 core_clk = ~core_clk;
  initial #(strobe_start[variant][0]) forever #(strobe_half[variant][0]) rx_clk0 = ~rx_clk0;
  initial #(strobe_start[variant][1]) forever #(strobe_half[variant][1]) rx_clk1 = ~rx_clk1;
  initial #(strobe_start[variant][2]) forever #(strobe_half[variant][2]) rx_clk2 = ~rx_clk2;
  initial #(strobe_start[variant][3]) forever #(strobe_half[variant][3]) rx_clk3 = ~rx_clk3;

  // INPUTS
  // Unknown throughout a four-state run, so that no value forced by an input is taken for a
  // reset value. A random run draws new values at every falling core_clk edge.
  function automatic logic [VECTOR_W-1:0] draw();
    logic [VECTOR_W-1:0] value;
    for (int word = 0; word < VECTOR_W / 32; word++) value[32*word +: 32] = $urandom;
    return value;
  endfunction

  task automatic drive_inputs();
    if (!random_inputs) begin
      {cmp_req_valid, cmp_req_write, cmp_req_addr, cmp_req_wdata, cmp_rsp_ready} = 'x;
      {axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready} = 'x;
      {axi_arvalid, axi_araddr, axi_rready, wbc_in_valid, wbc_in_data, scan_in} = 'x;
      {rx_data0, rx_valid0, rx_data1, rx_valid1, rx_data2, rx_valid2, rx_data3, rx_valid3} = 'x;
      return;
    end
    {cmp_req_valid, cmp_req_write, cmp_rsp_ready} = 3'($urandom);
    cmp_req_addr = ADDR_W'($urandom);
    cmp_req_wdata = draw();
    {axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready} = 5'($urandom);
    axi_awaddr = 12'($urandom) & 12'h03C;
    axi_araddr = 12'($urandom) & 12'h03C;
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    wbc_in_valid = 1'($urandom);
    wbc_in_data = draw();
    scan_in = 16'($urandom);
    {rx_valid0, rx_valid1, rx_valid2, rx_valid3} = 4'($urandom);
    rx_data0 = CODE_W'(draw());
    rx_data1 = CODE_W'(draw());
    rx_data2 = CODE_W'(draw());
    rx_data3 = CODE_W'(draw());
  endtask

  // The drawing process takes the run's seed before its first draw.
  bit seeded = 0;

  always @(negedge core_clk) begin
    if (!seeded) process::self().srandom(seed);
    seeded = 1;
    drive_inputs();
  end

  // RESET PORT OF THE RUN
  task automatic set_reset(input logic level);
    case (reset_name)
      "core": core_rst_n = level;
      "csr": csr_rst_n = level;
      "rx0": rx_rst_n0 = level;
      "rx1": rx_rst_n1 = level;
      "rx2": rx_rst_n2 = level;
      "rx3": rx_rst_n3 = level;
      default: $fatal(1, "unknown reset %s", reset_name);
    endcase
  endtask

  // DUMPS
  int samples = 0;

  task automatic sample(input string point);
    if (samples == 0) begin
      $dumpfile(dump_file);
      $dumpvars(0, dut);
    end else begin
      $dumpall;
    end
    samples++;
    $display("sample %0d %s at %0t ps", samples, point, $time);
  endtask

  // SEQUENCE
  // The other resets stay released from the start, so their domains run from unknown state.
  // The csr_clk divider, which only a core reset clears, is set once its clear has settled,
  // so that csr_clk runs without the core reset.
  int core_edges = 0;
  int csr_edges = 0;
  bit counting = 0;

  always @(posedge core_clk) if (counting) core_edges++;
  always @(posedge dut.csr_clk) if (counting) csr_edges++;

  initial begin
    automatic int length;
    automatic int start;
    #1;
    repeat (20) @(negedge core_clk);
    force dut.u_clocking.u_csr_divider.divided = 1'b0;
    #1;
    release dut.u_clocking.u_csr_divider.divided;

    // The csr reset spans exactly its minimum number of csr_clk edges, starting either on a
    // csr_clk edge or between two, and over 2N or 2N + 1 core edges.
    start = 40 + variant % 2;
    length = core_reset_cycles;
    if (reset_name == "csr") length = 2 * csr_reset_csr_cycles + ((variant >= 2) ? 1 : 0);
    if (reset_name == "csr" && variant >= 2) start = 41;
    if (reset_name.substr(0, 1) == "rx") length = rx_reset_cycles;
    repeat (start - 20) @(negedge core_clk);
    #(edge_offset[variant]);
    if (hold) set_reset(1'b0);
    counting = 1;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    #(edge_offset[variant]);
    counting = 0;
    if (hold) set_reset(1'b1);
    $display("reset %s hold %0d variant %0d: %0d core_clk edges, %0d csr_clk edges", reset_name, hold, variant,
             core_edges, csr_edges);
    sample("end");
    if (reset_name == "core") begin
      repeat (after_release) @(negedge core_clk);
      sample("after");
    end
    #1;
    $finish;
  end

endmodule
