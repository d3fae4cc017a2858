module kinross_etc_tb;

  import kinross_etc_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS, RESETS AND PORTS
  int                  period_ps = 1000;
  logic                core_clk = 0;
  logic [3:0]          rx_clk;
  logic                csr_clk_out;
  logic                core_rst_n = 0;
  logic                csr_rst_n = 0;
  logic [3:0]          rx_rst_n = '0;
  longint              cycle = 0;

  logic                cmp_req_valid = 0;
  logic                cmp_req_ready;
  logic                cmp_req_write = 0;
  logic [ADDR_W-1:0]   cmp_req_addr = '0;
  logic [VECTOR_W-1:0] cmp_req_wdata = '0;
  logic                cmp_rsp_valid;
  logic                cmp_rsp_ready = 0;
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

  logic                wbc_in_valid = 0;
  logic [VECTOR_W-1:0] wbc_in_data = '0;
  logic                wbc_out_valid;
  logic [VECTOR_W-1:0] wbc_out_data;

  logic [CMD_W-1:0]    tx_cmd [CHANNELS];
  logic [CODE_W-1:0]   tx_wdata [CHANNELS];
  logic [CODE_W-1:0]   rx_data [CHANNELS];
  logic [3:0]          rx_valid;
  logic [15:0]         scan_out;
  logic                scan_mode = 0;
  logic                scan_en = 0;

  // BENCH CONTROLS
  // Tests change these at falling edges; the clocked processes below read them at rising edges.
  bit                  checking = 0;
  bit [3:0]            access_forbidden = '1;
  bit                  refresh_forbidden = 1;
  bit                  refresh_tracking = 0;
  int                  quarters_holds = 0;
  int                  ready_low_holds = 0;
  int                  response_low_holds = 0;
  bit                  axi_abort = 0;
  bit                  axi_quiet = 1;
  int                  axi_quiet_holds = 0;
  bit                  core_in_reset = 1;
  int                  lane_state [CHANNELS];
  bit                  interleave = 0;
  int                  trc = 10;
  int                  trrd = 1;
  int                  trfc = 20;
  int                  ref_deadline = DEADLINE_RESET;
  bit                  latency_check = 0;
  bit                  cross_check = 0;
  int                  stall_percent = 0;
  int                  long_stall_percent = 0;
  bit [23:0]           ecc_sticky_allowed = '0;
  longint              watchdog_cycles = 200000;
  string               test_name;
  int                  seed = 1;

  // DESIGN
  kinross_etc dut (
    .core_clk      (core_clk),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .csr_clk_out   (csr_clk_out),
    .core_rst_n    (core_rst_n),
    .csr_rst_n     (csr_rst_n),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .cmp_req_valid (cmp_req_valid),
    .cmp_req_ready (cmp_req_ready),
    .cmp_req_write (cmp_req_write),
    .cmp_req_addr  (cmp_req_addr),
    .cmp_req_wdata (cmp_req_wdata),
    .cmp_rsp_valid (cmp_rsp_valid),
    .cmp_rsp_ready (cmp_rsp_ready),
    .cmp_rsp_rdata (cmp_rsp_rdata),
    .cmp_rsp_error (cmp_rsp_error),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .wbc_in_valid  (wbc_in_valid),
    .wbc_in_data   (wbc_in_data),
    .wbc_out_valid (wbc_out_valid),
    .wbc_out_data  (wbc_out_data),
    .tx_cmd0       (tx_cmd[0]),
    .tx_cmd1       (tx_cmd[1]),
    .tx_cmd2       (tx_cmd[2]),
    .tx_cmd3       (tx_cmd[3]),
    .tx_wdata0     (tx_wdata[0]),
    .tx_wdata1     (tx_wdata[1]),
    .tx_wdata2     (tx_wdata[2]),
    .tx_wdata3     (tx_wdata[3]),
    .rx_data0      (rx_data[0]),
    .rx_data1      (rx_data[1]),
    .rx_data2      (rx_data[2]),
    .rx_data3      (rx_data[3]),
    .rx_valid0     (rx_valid[0]),
    .rx_valid1     (rx_valid[1]),
    .rx_valid2     (rx_valid[2]),
    .rx_valid3     (rx_valid[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // REFRESH LIMITS
  // The deadline D is REF_DEADLINE rounded down to 16 cycles, at least DEADLINE_MIN and at most
  // DEADLINE_LIMIT. No access goes out above age D, and refreshes of a subarray lie at most
  // D + TRC + S - 1 cycles apart (TRC at least 4). After a change the larger limits hold until
  // every interval begun before it has ended.
  int      age_limit = DEADLINE_LIMIT;
  int      interval_limit = DEADLINE_LIMIT + 10 + SUBARRAYS - 1;
  int      target_age_limit = DEADLINE_LIMIT;
  int      target_interval_limit = DEADLINE_LIMIT + 10 + SUBARRAYS - 1;
  longint  limits_settle = 0;

  function automatic int deadline_of(input int value);
    if (value / 16 * 16 > DEADLINE_LIMIT) return DEADLINE_LIMIT;
    if (value / 16 * 16 < DEADLINE_MIN) return DEADLINE_MIN;
    return value / 16 * 16;
  endfunction

  always @(posedge core_clk) begin
    int age;
    int interval;
    age = (ref_deadline >= UNCHECKED) ? UNCHECKED : deadline_of(ref_deadline);
    interval = (ref_deadline >= UNCHECKED) ? UNCHECKED : age + ((trc < 4) ? 4 : trc) + SUBARRAYS - 1;
    if (age != target_age_limit || interval != target_interval_limit) begin
      target_age_limit = age;
      target_interval_limit = interval;
      limits_settle = cycle + 40 + REFRESH_INTERVAL;
    end
    if (cycle >= limits_settle) begin
      age_limit = target_age_limit;
      interval_limit = target_interval_limit;
    end else begin
      if (target_age_limit > age_limit) age_limit = target_age_limit;
      if (target_interval_limit > interval_limit) interval_limit = target_interval_limit;
    end
  end

  // EDRAM CHANNELS
  bit [3:0]            launch_toggle;
  int unsigned         launch_local [CHANNELS];
  longint              launch_edge_ps [CHANNELS];
  longint              launch_command_cycle [CHANNELS];

  etc_tb_edram_channel #(.CHANNEL(0)) u_edram0 (
    .core_clk, .cycle, .tx_cmd(tx_cmd[0]), .tx_wdata(tx_wdata[0]), .rx_clk(rx_clk[0]), .rx_data(rx_data[0]),
    .rx_valid(rx_valid[0]), .period_ps, .checking, .access_forbidden(access_forbidden[0]), .refresh_forbidden,
    .refresh_tracking, .sixty_four_byte(interleave), .quarters_together(quarters_holds == 0), .trc, .trrd, .trfc,
    .age_limit, .interval_limit,
    .launch_toggle(launch_toggle[0]), .launch_local(launch_local[0]), .launch_edge_ps(launch_edge_ps[0]),
    .launch_command_cycle(launch_command_cycle[0]));
  etc_tb_edram_channel #(.CHANNEL(1)) u_edram1 (
    .core_clk, .cycle, .tx_cmd(tx_cmd[1]), .tx_wdata(tx_wdata[1]), .rx_clk(rx_clk[1]), .rx_data(rx_data[1]),
    .rx_valid(rx_valid[1]), .period_ps, .checking, .access_forbidden(access_forbidden[1]), .refresh_forbidden,
    .refresh_tracking, .sixty_four_byte(interleave), .quarters_together(quarters_holds == 0), .trc, .trrd, .trfc,
    .age_limit, .interval_limit,
    .launch_toggle(launch_toggle[1]), .launch_local(launch_local[1]), .launch_edge_ps(launch_edge_ps[1]),
    .launch_command_cycle(launch_command_cycle[1]));
  etc_tb_edram_channel #(.CHANNEL(2)) u_edram2 (
    .core_clk, .cycle, .tx_cmd(tx_cmd[2]), .tx_wdata(tx_wdata[2]), .rx_clk(rx_clk[2]), .rx_data(rx_data[2]),
    .rx_valid(rx_valid[2]), .period_ps, .checking, .access_forbidden(access_forbidden[2]), .refresh_forbidden,
    .refresh_tracking, .sixty_four_byte(interleave), .quarters_together(quarters_holds == 0), .trc, .trrd, .trfc,
    .age_limit, .interval_limit,
    .launch_toggle(launch_toggle[2]), .launch_local(launch_local[2]), .launch_edge_ps(launch_edge_ps[2]),
    .launch_command_cycle(launch_command_cycle[2]));
  etc_tb_edram_channel #(.CHANNEL(3)) u_edram3 (
    .core_clk, .cycle, .tx_cmd(tx_cmd[3]), .tx_wdata(tx_wdata[3]), .rx_clk(rx_clk[3]), .rx_data(rx_data[3]),
    .rx_valid(rx_valid[3]), .period_ps, .checking, .access_forbidden(access_forbidden[3]), .refresh_forbidden,
    .refresh_tracking, .sixty_four_byte(interleave), .quarters_together(quarters_holds == 0), .trc, .trrd, .trfc,
    .age_limit, .interval_limit,
    .launch_toggle(launch_toggle[3]), .launch_local(launch_local[3]), .launch_edge_ps(launch_edge_ps[3]),
    .launch_command_cycle(launch_command_cycle[3]));

  // RANDOM STREAMS
  localparam int TEST = 0;
  localparam int DRIVER = 1;
  localparam int READY = 2;
  localparam int BROADCAST = 3;

  bit [63:0] random_state [4] = '{64'h1, 64'h2, 64'h3, 64'h4};

  function automatic bit [63:0] next_random(input int stream);
    random_state[stream] = random_state[stream] + GOLDEN_GAMMA;
    return mix64(random_state[stream]);
  endfunction

  function automatic int unsigned pick(input int stream, input int unsigned count);
    bit [63:0] value;
    value = next_random(stream);
    return (count == 0) ? 0 : int'(value[62:0] % count);
  endfunction

  function automatic bit [VECTOR_W-1:0] random_vector(input int stream);
    bit [VECTOR_W-1:0] value;
    for (int i = 0; i < VECTOR_W / 64; i++) value[64*i +: 64] = next_random(stream);
    return value;
  endfunction

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic int all_errors();
    return errors + u_axi.errors + u_edram0.errors + u_edram1.errors + u_edram2.errors + u_edram3.errors;
  endfunction

  // CSR_CLK_OUT AND THE RESET TIMELINE AT THE PORTS
  // Core edge n comes at (n - 1) x period + period / 2, and cycle reads n after it. Edge a is the
  // first to sample core_rst_n low and edge b the first to sample it high again. The bench moves
  // the ports between edges, so they are sampled at rising edges and judged at the falling edge
  // that follows, which also sets the state of the next csr_clk_out edge.
  localparam int PORT_FREE = 0;
  localparam int PORT_EITHER = 1;          // the interface leaves open whether the edge is in reset
  localparam int PORT_RESET = 2;

  bit      core_port_high = 1;             // core_rst_n at the last edge
  longint  edge_a = -1;
  longint  edge_b = -1;
  bit      rhythm_lost = 0;
  longint  rise_ps = -1;
  longint  fall_ps = -1;
  bit      scan_at_rise = 0;
  bit      scan_at_fall = 0;
  bit      core_sample = 0;
  bit      csr_sample = 0;
  bit      scan_sample = 0;
  bit      scan_before = 0;
  bit      shift_sample = 0;
  bit      shift_before = 0;
  bit      csr_port_high = 1;              // csr_rst_n at the last csr_clk edge
  int      csr_run = 2;                    // csr_clk edges since csr_rst_n last changed there
  int      port_state = PORT_FREE;         // of the next csr_clk_out edge
  int      capture_state = PORT_FREE;      // the same in scan capture, with csr_clk on core_clk

  function automatic longint edge_ps(input longint number);
    return (number - 1) * period_ps + period_ps / 2;
  endfunction

  // Pulse widths, for pulses that start and end outside scan mode. In a netlist a shift leaves
  // shift data in every flop, the divider and the reset synchronizers included, so the two
  // core_clk edges after scan mode ends are a new start, as at power-up.
  longint scan_exit_ps = -1;

  always @(negedge scan_mode) scan_exit_ps = $time;

  function automatic bit after_scan_exit();
    return scan_exit_ps >= 0 && $time - scan_exit_ps <= 2 * period_ps;
  endfunction

  always @(posedge csr_clk_out) begin
    if ($time > 0) begin
      if (!scan_mode && !scan_at_fall && !after_scan_exit() && fall_ps >= 0 && $time - fall_ps < period_ps)
        fail($sformatf("csr_clk_out low for only %0d ps", $time - fall_ps));
      if (!scan_mode && !after_scan_exit() && ($time < period_ps / 2 || ($time - period_ps / 2) % period_ps != 0))
        fail("csr_clk_out rose between core_clk edges");
      rise_ps = $time;
      scan_at_rise = scan_mode;
    end
  end

  always @(negedge csr_clk_out) begin
    if ($time > 0) begin
      if (!scan_mode && !scan_at_rise && !after_scan_exit() && rise_ps >= 0 && $time - rise_ps < period_ps)
        fail($sformatf("csr_clk_out high for only %0d ps", $time - rise_ps));
      fall_ps = $time;
      scan_at_fall = scan_mode;
    end
  end

  always @(posedge core_clk) begin
    core_sample = core_rst_n;
    csr_sample = csr_rst_n;
    scan_before = scan_sample;
    scan_sample = scan_mode;
    shift_before = shift_sample;
    shift_sample = scan_mode && scan_en;
  end

  always @(negedge core_clk) begin
    longint core_edge;
    bit     rose;
    bit     stopped;
    bit     running;
    bit     csr_edge;
    int     core_state;
    int     csr_state;
    core_edge = cycle;
    rose = rise_ps == edge_ps(core_edge);

    if (!core_sample && core_port_high) edge_a = core_edge;
    if (core_sample && !core_port_high) begin
      edge_b = core_edge;
      rhythm_lost = 0;
    end
    core_port_high = core_sample;
    if (scan_sample) rhythm_lost = 1;

    // Stopped from a + 2 to b + 11, then rising at b + 12 and every second edge up to the next a + 1
    stopped = core_port_high ? (edge_b > edge_a && core_edge <= edge_b + 11) : core_edge >= edge_a + 2;
    running = edge_b > 0 && !rhythm_lost && core_edge >= edge_b + 12 &&
              (core_port_high || core_edge <= edge_a + 1);
    if (!scan_sample && !scan_before) begin
      if (stopped && rose) begin
        if (core_port_high) fail($sformatf("csr_clk_out rose at b + %0d of a core reset", core_edge - edge_b));
        else fail($sformatf("csr_clk_out rose at a + %0d of a core reset", core_edge - edge_a));
      end else if (running && rose != ((core_edge - edge_b) % 2 == 0)) begin
        fail($sformatf("csr_clk_out %s at b + %0d of the last core reset", rose ? "rose" : "did not rise",
                       core_edge - edge_b));
      end
    end
    if (shift_sample && shift_before && !rose) fail("csr_clk_out did not follow core_clk in a shift");

    // The csr_clk edges are those at the port and, after a core reset, b + 8 and b + 10, which
    // csr_clk_out does not show
    csr_edge = rose || (edge_b > 0 && (core_edge == edge_b + 8 || core_edge == edge_b + 10) &&
                        (core_port_high || core_edge <= edge_a + 1));
    if (csr_edge) begin
      if (csr_sample == csr_port_high) begin
        if (csr_run < 1000) csr_run++;
      end else begin
        csr_port_high = csr_sample;
        csr_run = 1;
      end
    end

    // State of the next edge. Each synchronizer acts at its second edge, which may or may not
    // count as in reset.
    if (!core_port_high) core_state = (core_edge == edge_a) ? PORT_EITHER : PORT_RESET;
    else core_state = (edge_b > edge_a && core_edge + 1 <= edge_b + 12) ? PORT_RESET : PORT_FREE;
    if (!csr_port_high) csr_state = (csr_run >= 2) ? PORT_RESET : PORT_EITHER;
    else csr_state = (csr_run == 1) ? PORT_EITHER : PORT_FREE;
    port_state = (core_state > csr_state) ? core_state : csr_state;

    // In scan capture every core edge is a csr_clk edge. The core reset holds from a + 2 to b, and
    // the interface gives no release timing for this mode, so b + 1 to b + 12 may be either.
    if (!core_port_high) core_state = (core_edge == edge_a) ? PORT_EITHER : PORT_RESET;
    else core_state = (edge_b > edge_a && core_edge + 1 <= edge_b + 12) ? PORT_EITHER : PORT_FREE;
    capture_state = (core_state > csr_state) ? core_state : csr_state;
  end

  // AXI4-LITE MASTER
  etc_tb_axi_master u_axi (
    .aclk(csr_clk_out), .abort(axi_abort),
    .in_reset(scan_mode ? !scan_en && capture_state == PORT_RESET : port_state == PORT_RESET),
    .quiet(axi_quiet || axi_quiet_holds > 0),
    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr), .wvalid(axi_wvalid), .wready(axi_wready),
    .wdata(axi_wdata), .wstrb(axi_wstrb), .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr), .rvalid(axi_rvalid), .rready(axi_rready),
    .rdata(axi_rdata), .rresp(axi_rresp));

  // CHANNEL BACKDOOR
  function automatic void channel_store(input int channel, input bit [ADDR_W-1:0] local_address,
                                        input bit [CODE_W-1:0] codeword);
    case (channel)
      0: u_edram0.backdoor_store(local_address, codeword);
      1: u_edram1.backdoor_store(local_address, codeword);
      2: u_edram2.backdoor_store(local_address, codeword);
      default: u_edram3.backdoor_store(local_address, codeword);
    endcase
  endfunction

  function automatic void channel_flip(input int channel, input bit [ADDR_W-1:0] local_address,
                                       input bit [CODE_W-1:0] mask);
    case (channel)
      0: u_edram0.backdoor_flip(local_address, mask);
      1: u_edram1.backdoor_flip(local_address, mask);
      2: u_edram2.backdoor_flip(local_address, mask);
      default: u_edram3.backdoor_flip(local_address, mask);
    endcase
  endfunction

  function automatic bit [CODE_W-1:0] channel_load(input int channel, input bit [ADDR_W-1:0] local_address);
    case (channel)
      0: return u_edram0.backdoor_load(local_address);
      1: return u_edram1.backdoor_load(local_address);
      2: return u_edram2.backdoor_load(local_address);
      default: return u_edram3.backdoor_load(local_address);
    endcase
  endfunction

  function automatic void channel_orphan_beat(input int channel);
    case (channel)
      0: u_edram0.orphan_beat();
      1: u_edram1.orphan_beat();
      2: u_edram2.orphan_beat();
      default: u_edram3.orphan_beat();
    endcase
  endfunction

  function automatic void channel_orphan_beats(input int channel, input int count, input int first_edge);
    case (channel)
      0: u_edram0.orphan_beats(count, first_edge);
      1: u_edram1.orphan_beats(count, first_edge);
      2: u_edram2.orphan_beats(count, first_edge);
      default: u_edram3.orphan_beats(count, first_edge);
    endcase
  endfunction

  function automatic int channel_distinct_refreshed(input int channel, input longint since, input longint last_cycle);
    case (channel)
      0: return u_edram0.distinct_refreshed(since, last_cycle);
      1: return u_edram1.distinct_refreshed(since, last_cycle);
      2: return u_edram2.distinct_refreshed(since, last_cycle);
      default: return u_edram3.distinct_refreshed(since, last_cycle);
    endcase
  endfunction

  function automatic bit channel_refreshed_since(input int channel, input int unsigned subarray,
                                                 input int unsigned group, input longint since);
    case (channel)
      0: return u_edram0.refreshed_since(subarray, group, since);
      1: return u_edram1.refreshed_since(subarray, group, since);
      2: return u_edram2.refreshed_since(subarray, group, since);
      default: return u_edram3.refreshed_since(subarray, group, since);
    endcase
  endfunction

  function automatic longint channel_longest_interval(input int channel, input int unsigned subarray,
                                                      input longint since);
    case (channel)
      0: return u_edram0.longest_interval_since(subarray, since);
      1: return u_edram1.longest_interval_since(subarray, since);
      2: return u_edram2.longest_interval_since(subarray, since);
      default: return u_edram3.longest_interval_since(subarray, since);
    endcase
  endfunction

  function automatic longint channel_first_refresh_of(input int channel, input int unsigned subarray,
                                                      input longint since);
    case (channel)
      0: return u_edram0.first_refresh_of(subarray, since);
      1: return u_edram1.first_refresh_of(subarray, since);
      2: return u_edram2.first_refresh_of(subarray, since);
      default: return u_edram3.first_refresh_of(subarray, since);
    endcase
  endfunction

  function automatic longint channel_gap_end(input int channel);
    case (channel)
      0: return u_edram0.gap_end;
      1: return u_edram1.gap_end;
      2: return u_edram2.gap_end;
      default: return u_edram3.gap_end;
    endcase
  endfunction

  function automatic longint channel_gap_start(input int channel);
    case (channel)
      0: return u_edram0.gap_start;
      1: return u_edram1.gap_start;
      2: return u_edram2.gap_start;
      default: return u_edram3.gap_start;
    endcase
  endfunction

  function automatic longint channel_gap_count(input int channel);
    case (channel)
      0: return u_edram0.gap_count;
      1: return u_edram1.gap_count;
      2: return u_edram2.gap_count;
      default: return u_edram3.gap_count;
    endcase
  endfunction

  function automatic void channel_stop_strobe(input int channel, input bit stopped);
    case (channel)
      0: u_edram0.strobe_stopped = stopped;
      1: u_edram1.strobe_stopped = stopped;
      2: u_edram2.strobe_stopped = stopped;
      default: u_edram3.strobe_stopped = stopped;
    endcase
  endfunction

  function automatic void channel_busy_locals(input int channel, output bit [ADDR_W-1:0] locals [$]);
    case (channel)
      0: u_edram0.busy_locals(locals);
      1: u_edram1.busy_locals(locals);
      2: u_edram2.busy_locals(locals);
      default: u_edram3.busy_locals(locals);
    endcase
  endfunction

  function automatic longint channel_max_interval(input int channel);
    case (channel)
      0: return u_edram0.max_interval;
      1: return u_edram1.max_interval;
      2: return u_edram2.max_interval;
      default: return u_edram3.max_interval;
    endcase
  endfunction

  task automatic configure_strobe(input int channel, input int extra_delay, input int amplitude_ps,
                                  input longint wander_edges, input int jitter_percent, input int initial_phase = -1);
    int phase;
    phase = (initial_phase < 0) ? int'(pick(TEST, period_ps)) : initial_phase;
    case (channel)
      0: begin
        u_edram0.extra_delay = extra_delay; u_edram0.initial_phase_ps = phase;
        u_edram0.wander_amplitude_ps = amplitude_ps; u_edram0.wander_edges = wander_edges;
        u_edram0.jitter_percent = jitter_percent; u_edram0.random_state = next_random(TEST);
        u_edram0.strobe_configured = 1;
      end
      1: begin
        u_edram1.extra_delay = extra_delay; u_edram1.initial_phase_ps = phase;
        u_edram1.wander_amplitude_ps = amplitude_ps; u_edram1.wander_edges = wander_edges;
        u_edram1.jitter_percent = jitter_percent; u_edram1.random_state = next_random(TEST);
        u_edram1.strobe_configured = 1;
      end
      2: begin
        u_edram2.extra_delay = extra_delay; u_edram2.initial_phase_ps = phase;
        u_edram2.wander_amplitude_ps = amplitude_ps; u_edram2.wander_edges = wander_edges;
        u_edram2.jitter_percent = jitter_percent; u_edram2.random_state = next_random(TEST);
        u_edram2.strobe_configured = 1;
      end
      default: begin
        u_edram3.extra_delay = extra_delay; u_edram3.initial_phase_ps = phase;
        u_edram3.wander_amplitude_ps = amplitude_ps; u_edram3.wander_edges = wander_edges;
        u_edram3.jitter_percent = jitter_percent; u_edram3.random_state = next_random(TEST);
        u_edram3.strobe_configured = 1;
      end
    endcase
  endtask

  function automatic int channel_phase_span(input int channel);
    case (channel)
      0: return u_edram0.phase_max_ps - u_edram0.phase_min_ps;
      1: return u_edram1.phase_max_ps - u_edram1.phase_min_ps;
      2: return u_edram2.phase_max_ps - u_edram2.phase_min_ps;
      default: return u_edram3.phase_max_ps - u_edram3.phase_min_ps;
    endcase
  endfunction

  function automatic int channel_phase(input int channel);
    case (channel)
      0: return u_edram0.phase_ps;
      1: return u_edram1.phase_ps;
      2: return u_edram2.phase_ps;
      default: return u_edram3.phase_ps;
    endcase
  endfunction

  // The phase moves 1 ps every edges_per_ps strobe edges until it reaches the target
  function automatic void steer_strobe(input int channel, input int target_ps, input int edges_per_ps);
    case (channel)
      0: begin u_edram0.phase_target_ps = target_ps; u_edram0.steer_edges = edges_per_ps; u_edram0.steering = 1; end
      1: begin u_edram1.phase_target_ps = target_ps; u_edram1.steer_edges = edges_per_ps; u_edram1.steering = 1; end
      2: begin u_edram2.phase_target_ps = target_ps; u_edram2.steer_edges = edges_per_ps; u_edram2.steering = 1; end
      default: begin
        u_edram3.phase_target_ps = target_ps; u_edram3.steer_edges = edges_per_ps; u_edram3.steering = 1;
      end
    endcase
  endfunction

  function automatic void set_jitter(input int channel, input int percent);
    case (channel)
      0: u_edram0.jitter_percent = percent;
      1: u_edram1.jitter_percent = percent;
      2: u_edram2.jitter_percent = percent;
      default: u_edram3.jitter_percent = percent;
    endcase
  endfunction

  function automatic void channel_clear_oldest_access(input int channel);
    case (channel)
      0: u_edram0.oldest_access = 0;
      1: u_edram1.oldest_access = 0;
      2: u_edram2.oldest_access = 0;
      default: u_edram3.oldest_access = 0;
    endcase
  endfunction

  function automatic void channel_catch_up(input int channel, input int pause_cycles, input int race_ps = 0);
    case (channel)
      0: begin u_edram0.race_period_ps = race_ps; u_edram0.catch_up_cycles = pause_cycles; end
      1: begin u_edram1.race_period_ps = race_ps; u_edram1.catch_up_cycles = pause_cycles; end
      2: begin u_edram2.race_period_ps = race_ps; u_edram2.catch_up_cycles = pause_cycles; end
      default: begin u_edram3.race_period_ps = race_ps; u_edram3.catch_up_cycles = pause_cycles; end
    endcase
  endfunction

  function automatic void channel_stop_race(input int channel);
    case (channel)
      0: u_edram0.race_stop = 1;
      1: u_edram1.race_stop = 1;
      2: u_edram2.race_stop = 1;
      default: u_edram3.race_stop = 1;
    endcase
  endfunction

  // HSIAO ENCODER
  logic [7:0] hsiao_columns [64];

  function automatic bit [71:0] encode_half(input bit [63:0] data);
    bit [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) if (data[i]) check = check ^ hsiao_columns[i];
    return {check, data};
  endfunction

  function automatic bit [CODE_W-1:0] encode_quarter(input bit [QUARTER_W-1:0] data);
    return {encode_half(data[127:64]), encode_half(data[63:0])};
  endfunction

  // SCOREBOARD
  // Memory is kept per quarter as the channels hold it, so an interleave change reads what the
  // other mapping wrote. A quarter whose last write may or may not have been performed is unknown.
  // A write quarter sent to a lane that is down stays undecided until its response shows whether
  // it was performed.
  bit [QUARTER_W-1:0]  quarter_memory [int unsigned];
  bit                  quarter_unknown [int unsigned];
  longint              undecided_serial [int unsigned];
  bit [QUARTER_W-1:0]  undecided_old [int unsigned];
  bit [QUARTER_W-1:0]  undecided_new [int unsigned];
  longint              lane_up_earliest [CHANNELS];
  expect_t             pending [$];
  longint              accepted_total = 0;
  longint              responses_taken = 0;
  longint              serial = 0;
  longint              response_stalls = 0;   // cycles with a response offered and cmp_rsp_ready low
  longint              bound_reported = -1;

  // Lane faults. From the trigger of a fault on a lane, the first access on its tx_cmd after a
  // pause marks the lane up again, and every read quarter issued from then on must be served.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  longint              fault_watch [CHANNELS] = '{NEVER, NEVER, NEVER, NEVER};

  function automatic void accept_request(input request_t request);
    expect_t     entry;
    int unsigned channel;
    bit [ADDR_W-1:0] local_address;
    int unsigned key;
    int          state;

    entry.serial = serial++;
    entry.write = request.write;
    entry.address = request.address;
    entry.interleave = interleave;
    entry.data = '0;
    entry.known = '0;
    entry.must_error = 0;
    entry.may_error = '0;
    entry.down_quarters = '0;
    entry.directed = request.directed;
    entry.directed_error = request.directed_error;
    entry.directed_defined = request.directed_defined;
    entry.directed_data = request.directed_data;
    entry.accept_cycle = cycle;
    entry.launched = '0;
    entry.launch_ps = '0;
    entry.beat_number = '0;
    entry.issue_cycle = '0;
    entry.stalls_at_accept = response_stalls;

    for (int q = 0; q < 4; q++) begin
      channel = quarter_channel(request.address, interleave, q);
      local_address = quarter_local(request.address, interleave, q);
      key = memory_key(channel, local_address);
      state = lane_state[channel];
      if (local_subarray(local_address) >= SUBARRAYS) entry.must_error = 1;
      else if (state == LANE_DOWN) entry.down_quarters[q] = 1;
      else if (state == LANE_UNSURE) entry.may_error[q] = 1;
      if (request.write) begin
        entry.known[q] = 1;
        if (undecided_serial.exists(key)) undecided_serial.delete(key);
        if (entry.must_error) begin
          // subarray outside the size: nothing is written
        end else if (state == LANE_UP) begin
          quarter_memory[key] = request.data[QUARTER_W*q +: QUARTER_W];
          if (quarter_unknown.exists(key)) quarter_unknown.delete(key);
        end else begin
          undecided_serial[key] = entry.serial;
          undecided_old[key] = '0;
          if (quarter_memory.exists(key)) undecided_old[key] = quarter_memory[key];
          undecided_new[key] = request.data[QUARTER_W*q +: QUARTER_W];
          quarter_unknown[key] = 1;
        end
      end else begin
        entry.known[q] = !quarter_unknown.exists(key);
        if (quarter_memory.exists(key)) entry.data[QUARTER_W*q +: QUARTER_W] = quarter_memory[key];
      end
    end

    if (request.directed && cross_check) begin
      if (request.directed_error != entry.must_error || entry.may_error != 0 || entry.down_quarters != 0)
        fail($sformatf("bench model and reference model disagree on the error of request %0d", entry.serial));
      else if (request.directed_defined && (entry.known != 4'hF || entry.data != request.directed_data))
        fail($sformatf("bench model and reference model disagree on the data of request %0d", entry.serial));
    end
    pending.push_back(entry);
  endfunction

  function automatic void note_launch(input int channel, input int unsigned local_address, input longint edge_ps,
                                     input longint beat_number, input longint command_cycle);
    foreach (pending[i]) begin
      if (!pending[i].write) begin
        for (int q = 0; q < 4; q++) begin
          if (!pending[i].launched[q] && quarter_channel(pending[i].address, pending[i].interleave, q) == channel &&
              int'(quarter_local(pending[i].address, pending[i].interleave, q)) == local_address) begin
            pending[i].launched[q] = 1;
            pending[i].launch_ps[q] = edge_ps;
            pending[i].beat_number[q] = beat_number;
            pending[i].issue_cycle[q] = command_cycle;
            return;
          end
        end
      end
    end
  endfunction

  // Rx reset: quarters outstanding on the lane may now complete with error, writes may be lost
  function automatic void lane_going_down(input int channel);
    foreach (pending[i]) begin
      for (int q = 0; q < 4; q++) begin
        if (quarter_channel(pending[i].address, pending[i].interleave, q) == channel) begin
          pending[i].may_error[q] = 1;
          if (pending[i].write)
            quarter_unknown[memory_key(channel, quarter_local(pending[i].address, pending[i].interleave, q))] = 1;
        end
      end
    end
  endfunction

  // Core reset: requests are dropped without response, and their writes may or may not be done
  function automatic void drop_pending();
    int unsigned key;
    foreach (pending[i]) begin
      if (pending[i].write) begin
        for (int q = 0; q < 4; q++) begin
          key = memory_key(quarter_channel(pending[i].address, pending[i].interleave, q),
                           quarter_local(pending[i].address, pending[i].interleave, q));
          quarter_unknown[key] = 1;
          if (undecided_serial.exists(key)) undecided_serial.delete(key);
        end
      end
    end
    pending.delete();
  endfunction

  longint  offer_ps = 0;

  longint launch_count [CHANNELS] = '{0, 0, 0, 0};

  // ELASTIC BUFFERS AS THE BENCH SEES THEM
  // The bench cannot look inside the design, so it rebuilds each lane's buffer from the beats it
  // drives and the clock edges, with the specified pipeline: capture on the next strobe edge, the
  // write and the write pointer on the one after, two synchronizer stages into core_clk, and a
  // read in every core cycle in which the reader sees a word. The write side sees the read pointer
  // through two strobe-domain stages and takes no word while it counts twelve. A pointer that
  // changes in the picosecond of the sampling edge is taken as missed. Lane resets are not
  // rebuilt, so a run turns this on only where no lane is reset.
  bit      rebuild = 0;
  bit      rebuild_capture [CHANNELS];
  longint  rebuild_written [CHANNELS];
  longint  rebuild_read [CHANNELS];
  longint  rebuild_dropped [CHANNELS];
  longint  rebuild_reader_sees [CHANNELS];
  longint  rebuild_reader_stage [CHANNELS][2];
  longint  rebuild_writer_sees [CHANNELS];
  longint  rebuild_writer_stage [CHANNELS][2];
  longint  rebuild_write_ps [CHANNELS][$];
  longint  rebuild_read_ps [CHANNELS][$];
  longint  rebuild_read_time [CHANNELS][longint];  // read edge of each beat, by its order on the lane
  longint  rebuild_first_beat [CHANNELS];          // launch count at the clear
  longint  rebuild_peak [CHANNELS];                // words held
  longint  rebuild_writer_peak [CHANNELS];         // words as the write side counts them
  longint  rebuild_recent_peak [CHANNELS];         // words held since the test last cleared it
  longint  rebuild_reader_peak [CHANNELS];         // words the read side sees, as the occupancy assertion counts
  longint  rebuild_first_drop_ps [CHANNELS];       // strobe edge of the first beat not taken
  bit [3:0] race_to_loss = '0;                     // lanes whose strobe races only until a beat is lost
  longint  rebuild_empty_edges [CHANNELS];         // strobe edges that wrote no word
  longint  last_strobe_ps [CHANNELS];

  function automatic void rebuild_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      rebuild_capture[c] = 0;
      rebuild_written[c] = 0;
      rebuild_read[c] = 0;
      rebuild_dropped[c] = 0;
      rebuild_reader_sees[c] = 0;
      rebuild_reader_stage[c] = '{0, 0};
      rebuild_writer_sees[c] = 0;
      rebuild_writer_stage[c] = '{0, 0};
      rebuild_write_ps[c].delete();
      rebuild_read_ps[c].delete();
      rebuild_read_time[c].delete();
      rebuild_peak[c] = 0;
      rebuild_writer_peak[c] = 0;
      rebuild_recent_peak[c] = 0;
      rebuild_reader_peak[c] = 0;
      rebuild_first_drop_ps[c] = -1;
      rebuild_empty_edges[c] = 0;
      rebuild_first_beat[c] = launch_count[c];
    end
  endfunction

  function automatic void rebuild_held(input int channel);
    longint held;
    held = rebuild_written[channel] - rebuild_read[channel];
    if (held > rebuild_peak[channel]) rebuild_peak[channel] = held;
    if (held > rebuild_recent_peak[channel]) rebuild_recent_peak[channel] = held;
  endfunction

  function automatic void rebuild_strobe(input int channel);
    longint counted;
    last_strobe_ps[channel] = $time;
    if (!rebuild) return;
    while (rebuild_read_ps[channel].size() > 0 && rebuild_read_ps[channel][0] < $time) begin
      void'(rebuild_read_ps[channel].pop_front());
      rebuild_writer_sees[channel]++;
    end
    if (!rebuild_capture[channel]) rebuild_empty_edges[channel]++;
    else if (rebuild_written[channel] - rebuild_writer_stage[channel][1] >= ELASTIC_ENTRIES) begin
      if (rebuild_dropped[channel] == 0) begin
        rebuild_first_drop_ps[channel] = $time;
        if (race_to_loss[channel]) channel_stop_race(channel);
      end
      rebuild_dropped[channel]++;
    end
    else begin
      rebuild_written[channel]++;
      rebuild_write_ps[channel].push_back($time);
    end
    rebuild_writer_stage[channel][1] = rebuild_writer_stage[channel][0];
    rebuild_writer_stage[channel][0] = rebuild_writer_sees[channel];
    rebuild_capture[channel] = rx_valid[channel] === 1'b1;
    counted = rebuild_written[channel] - rebuild_writer_stage[channel][1];
    if (counted > rebuild_writer_peak[channel]) rebuild_writer_peak[channel] = counted;
    rebuild_held(channel);
  endfunction

  function automatic void rebuild_core(input int channel);
    if (rebuild_reader_stage[channel][1] - rebuild_read[channel] > rebuild_reader_peak[channel])
      rebuild_reader_peak[channel] = rebuild_reader_stage[channel][1] - rebuild_read[channel];
    while (rebuild_write_ps[channel].size() > 0 && rebuild_write_ps[channel][0] < $time) begin
      void'(rebuild_write_ps[channel].pop_front());
      rebuild_reader_sees[channel]++;
    end
    if (rebuild_reader_stage[channel][1] > rebuild_read[channel]) begin
      rebuild_read_time[channel][rebuild_read[channel]] = $time;
      rebuild_read[channel]++;
      rebuild_read_ps[channel].push_back($time);
    end
    rebuild_reader_stage[channel][1] = rebuild_reader_stage[channel][0];
    rebuild_reader_stage[channel][0] = rebuild_reader_sees[channel];
    rebuild_held(channel);
  endfunction

  always @(posedge core_clk) if (rebuild) for (int c = 0; c < CHANNELS; c++) rebuild_core(c);
  always @(posedge rx_clk[0]) rebuild_strobe(0);
  always @(posedge rx_clk[1]) rebuild_strobe(1);
  always @(posedge rx_clk[2]) rebuild_strobe(2);
  always @(posedge rx_clk[3]) rebuild_strobe(3);

  // RECEIVE LATENCY
  // Runs that judge latency keep cmp_rsp_ready high and send only reads meanwhile. The bench adds
  // a fixed two cycles from the reassembly write to the response: the completion test and the slot
  // read register take the first, and the crossbar writes the response-queue register, which
  // drives cmp_rsp_valid, at the end of the second. Where every read is launched in request order
  // (latency_in_order), each read is judged from the latest launching strobe edge of its own
  // quarters and nothing else. Elsewhere an older read picked later holds the younger ones, which
  // then leave one per cycle after it, so a read may also leave one cycle after the response
  // before it, and only reads that did not leave so are timed.
  bit      latency_in_order = 0;
  longint  release_floor_ps = 0;            // latest launching edge of any read judged so far
  longint  previous_offer_ps = 0;
  longint  judged = 0;
  longint  worst_latency_ps = 0;
  longint  worst_latency_cycle = 0;
  longint  widest_spread_ps = 0;
  longint  window_start_ps = 0;             // reads launched inside this window have their own worst
  longint  window_end_ps = 0;
  longint  window_worst_ps = 0;
  longint  rebuild_compared = 0;
  longint  rebuild_agreed = 0;

  function automatic void judge_latency(input expect_t entry);
    longint earliest;
    longint latest;
    longint latency;
    longint bound;
    longint predicted;
    longint beat;
    int     channel;
    bit     known;
    bit     own;

    if (entry.write || stall_percent > 0) begin
      fail($sformatf("request %0d: receive latency judged with writes or response stalls in the stream", entry.serial));
      return;
    end
    if (cmp_rsp_error !== 1'b0 || entry.launched != 4'hF) begin
      fail($sformatf("read %0d to %h cannot be judged: error %b, quarters launched %b", entry.serial, entry.address,
                     cmp_rsp_error, entry.launched));
      return;
    end

    earliest = entry.launch_ps[0];
    latest = entry.launch_ps[0];
    for (int q = 1; q < 4; q++) begin
      if (entry.launch_ps[q] < earliest) earliest = entry.launch_ps[q];
      if (entry.launch_ps[q] > latest) latest = entry.launch_ps[q];
    end
    if (latest - earliest > widest_spread_ps) widest_spread_ps = latest - earliest;
    latency = offer_ps - longint'(RELEASE_CYCLES) * period_ps - latest;
    bound = latest + longint'(LATENCY_CYCLES + RELEASE_CYCLES) * period_ps;
    judged++;

    if (latency_in_order) begin
      own = 1;
      if (latest < release_floor_ps)
        fail($sformatf("read %0d to %h launched %0d ps before an older read, so it was picked out of request order",
                       entry.serial, entry.address, release_floor_ps - latest));
    end else begin
      own = offer_ps > previous_offer_ps + period_ps;
      if (previous_offer_ps + period_ps > bound) bound = previous_offer_ps + period_ps;
    end
    if (latest > release_floor_ps) release_floor_ps = latest;
    previous_offer_ps = offer_ps;
    if (offer_ps > bound)
      fail($sformatf("read %0d to %h reached the reassembly buffer %0d ps after its latest launching edge", entry.serial,
                     entry.address, latency));
    if (!own) return;

    if (latency > worst_latency_ps) begin
      worst_latency_ps = latency;
      worst_latency_cycle = cycle;
    end
    if (latest >= window_start_ps && latest < window_end_ps && latency > window_worst_ps) window_worst_ps = latency;

    // The rebuilt buffers predict the reassembly write
    if (rebuild) begin
      known = 1;
      predicted = 0;
      for (int q = 0; q < 4; q++) begin
        channel = quarter_channel(entry.address, entry.interleave, q);
        beat = longint'(entry.beat_number[q]) - rebuild_first_beat[channel];
        if (!rebuild_read_time[channel].exists(beat)) known = 0;
        else begin
          if (rebuild_read_time[channel][beat] > predicted) predicted = rebuild_read_time[channel][beat];
          rebuild_read_time[channel].delete(beat);
        end
      end
      if (known) begin
        rebuild_compared++;
        if (predicted + longint'(READ_TO_REASSEMBLY) * period_ps == offer_ps - longint'(RELEASE_CYCLES) * period_ps)
          rebuild_agreed++;
      end
    end
  endfunction

  // A quarter accepted while its lane was down must complete with error when its response comes
  // before the lane can be up again; later, it may also have been issued after the lane came up.
  function automatic void resolve_down_quarters(inout expect_t entry);
    int channel;
    for (int q = 0; q < 4; q++) begin
      if (entry.down_quarters[q]) begin
        channel = quarter_channel(entry.address, entry.interleave, q);
        if (cycle < lane_up_earliest[channel]) entry.must_error = 1;
        else entry.may_error[q] = 1;
      end
    end
  endfunction

  function automatic void settle_write(input expect_t entry, input bit error);
    bit [3:0]    uncertain;
    int unsigned key;
    bit          own;
    uncertain = entry.may_error | entry.down_quarters;
    for (int q = 0; q < 4; q++) begin
      key = memory_key(quarter_channel(entry.address, entry.interleave, q),
                       quarter_local(entry.address, entry.interleave, q));
      own = 0;
      if (undecided_serial.exists(key)) own = undecided_serial[key] == entry.serial;
      if (uncertain[q] && own) begin
        if (!error) begin
          quarter_memory[key] = undecided_new[key];
          quarter_unknown.delete(key);
        end else if ($countones(uncertain) == 1 && !entry.must_error) begin
          quarter_memory[key] = undecided_old[key];
          quarter_unknown.delete(key);
        end
        undecided_serial.delete(key);
      end
    end
  endfunction

  function automatic longint lane_return_cycle(input int channel);
    if (fault_watch[channel] == NEVER || channel_gap_end(channel) <= fault_watch[channel]) return NEVER;
    return channel_gap_end(channel);
  endfunction

  function automatic void check_served_after_return(input expect_t entry);
    int channel;
    for (int q = 0; q < 4; q++) begin
      channel = quarter_channel(entry.address, entry.interleave, q);
      if (entry.launched[q] && longint'(entry.issue_cycle[q]) >= lane_return_cycle(channel))
        fail($sformatf("read %0d to %h completed with error, its quarter %0d issued on lane %0d in cycle %0d, after the lane came back in cycle %0d",
                       entry.serial, entry.address, q, channel, entry.issue_cycle[q], lane_return_cycle(channel)));
    end
  endfunction

  function automatic void check_response();
    expect_t entry;

    if (pending.size() == 0) begin
      fail("response with no request outstanding");
      return;
    end
    entry = pending.pop_front();
    responses_taken++;
    resolve_down_quarters(entry);
    if (entry.write) settle_write(entry, cmp_rsp_error === 1'b1);

    if (entry.directed) begin
      if (cmp_rsp_error !== entry.directed_error)
        fail($sformatf("request %0d to %h: error %b, reference model gives %b", entry.serial, entry.address,
                       cmp_rsp_error, entry.directed_error));
      else if (entry.directed_defined && cmp_rsp_rdata !== entry.directed_data)
        fail($sformatf("request %0d to %h: data %h, reference model gives %h", entry.serial, entry.address,
                       cmp_rsp_rdata, entry.directed_data));
    end else if (cmp_rsp_error === 1'b1) begin
      if (!entry.must_error && entry.may_error == 0)
        fail($sformatf("%s %0d to %h completed with error", entry.write ? "write" : "read", entry.serial,
                       entry.address));
      if (!entry.write) check_served_after_return(entry);
    end else begin
      if (entry.must_error)
        fail($sformatf("%s %0d to %h accepted in cycle %0d on a down lane completed without error",
                       entry.write ? "write" : "read", entry.serial, entry.address, entry.accept_cycle));
      else if (cmp_rsp_error !== 1'b0)
        fail($sformatf("response %0d error flag unknown", entry.serial));
      for (int q = 0; q < 4; q++) begin
        if (entry.known[q] && cmp_rsp_rdata[QUARTER_W*q +: QUARTER_W] !== entry.data[QUARTER_W*q +: QUARTER_W])
          fail($sformatf("%s %0d to %h quarter %0d: data %h, expected %h", entry.write ? "write" : "read",
                         entry.serial, entry.address, q, cmp_rsp_rdata[QUARTER_W*q +: QUARTER_W],
                         entry.data[QUARTER_W*q +: QUARTER_W]));
      end
    end

    if (latency_check) judge_latency(entry);
  endfunction

  always @(launch_toggle[0]) begin
    note_launch(0, launch_local[0], launch_edge_ps[0], launch_count[0], launch_command_cycle[0]);
    launch_count[0]++;
  end
  always @(launch_toggle[1]) begin
    note_launch(1, launch_local[1], launch_edge_ps[1], launch_count[1], launch_command_cycle[1]);
    launch_count[1]++;
  end
  always @(launch_toggle[2]) begin
    note_launch(2, launch_local[2], launch_edge_ps[2], launch_count[2], launch_command_cycle[2]);
    launch_count[2]++;
  end
  always @(launch_toggle[3]) begin
    note_launch(3, launch_local[3], launch_edge_ps[3], launch_count[3], launch_command_cycle[3]);
    launch_count[3]++;
  end

  // REQUEST DRIVER
  localparam int PROFILE_SEQUENTIAL = 0;   // reads walk a span, writes half a span behind
  localparam int PROFILE_RANDOM = 1;       // reads and writes from the address pool
  localparam int PROFILE_HAMMER = 2;       // one subarray, random rows
  localparam int PROFILE_CHANNEL = 3;      // 64-byte vectors of one channel
  localparam int PROFILE_CLEAR = 4;        // reads of the first 1024 vectors, subarrays in turn, none near a refresh

  request_t            request_queue [$];
  request_t            offered;
  bit                  background = 0;
  int                  background_profile = PROFILE_SEQUENTIAL;
  int                  background_rate = 100;
  int                  background_write_percent = 0;
  bit [ADDR_W-1:0]     background_base = '0;
  int                  background_span = 1024;
  int                  background_channel = 0;
  int                  hammer_subarray = 0;
  longint              background_count = 0;
  bit [ADDR_W-1:0]     address_pool [$];
  int                  gap_left = 0;
  longint              port_stalls = 0;
  int unsigned         probe_subarray [$];
  longint              probe_cycle [$];

  // Reads of subarrays near a refresh would be picked out of request order and wait at the
  // response port for older reads. A subarray is skipped from 40 cycles before its next refresh is
  // due until TRFC + 12 cycles after its refresh command, and before its first refresh. The next
  // refresh is due one mark period after the last one where the schedule table marks the
  // subarray evenly (clear_period), and else at the deadline. Channel 0 stands for all four,
  // which refresh alike in 16-byte interleave. A subarray is read again once TRC cycles have
  // passed.
  localparam int CLEAR_LEAD = 40;
  localparam int CLEAR_TRAIL = 12;

  longint              clear_last_offer [SUBARRAYS];
  int unsigned         clear_next [SUBARRAYS];
  int                  clear_turn = 0;
  int                  clear_choice = -1;
  int                  clear_period = 0;

  function automatic bit refresh_near(input int unsigned subarray);
    longint age;
    longint due;
    age = cycle - u_edram0.last_refresh[subarray];
    due = (clear_period > 0) ? clear_period : deadline_of(ref_deadline);
    return u_edram0.first_refresh[subarray] || age >= due - CLEAR_LEAD || age < trfc + CLEAR_TRAIL;
  endfunction

  function automatic bit background_available();
    int unsigned subarray;
    if (background_profile != PROFILE_CLEAR) return 1;
    clear_choice = -1;
    for (int i = 0; i < SUBARRAYS; i++) begin
      subarray = (clear_turn + i) % SUBARRAYS;
      if (!refresh_near(subarray) && cycle - clear_last_offer[subarray] >= trc) begin
        clear_choice = subarray;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic request_t background_request();
    request_t request;
    request.gap = 0;
    request.probe = 0;
    request.directed = 0;
    request.directed_error = 0;
    request.directed_defined = 0;
    request.directed_data = '0;
    request.write = pick(DRIVER, 100) < background_write_percent;
    request.data = request.write ? random_vector(DRIVER) : '0;
    case (background_profile)
      PROFILE_RANDOM: request.address = address_pool[pick(DRIVER, address_pool.size())];
      PROFILE_HAMMER: request.address = make_local(pick(DRIVER, 1 << ROW_W), pick(DRIVER, 8),
                                                   hammer_subarray);
      PROFILE_CHANNEL: request.address = ADDR_W'(((background_base + background_count % background_span) << 2) |
                                                 background_channel);
      PROFILE_CLEAR: begin
        request.write = 0;
        request.data = '0;
        request.address = ADDR_W'(clear_choice + SUBARRAYS * (clear_next[clear_choice] % (1024 / SUBARRAYS)));
        clear_next[clear_choice]++;
        clear_last_offer[clear_choice] = cycle;
        clear_turn = (clear_choice + 1) % SUBARRAYS;
      end
      default: begin
        if (request.write)
          request.address = background_base + ADDR_W'((background_count + background_span / 2) % background_span);
        else
          request.address = background_base + ADDR_W'(background_count % background_span);
      end
    endcase
    background_count++;
    return request;
  endfunction

  task automatic drive(input request_t request);
    offered <= request;
    cmp_req_valid <= 1;
    cmp_req_write <= request.write;
    cmp_req_addr <= request.address;
    cmp_req_wdata <= request.write ? request.data : '0;
  endtask

  always @(posedge core_clk) begin
    bit slot_free;
    slot_free = !cmp_req_valid || cmp_req_ready === 1'b1;
    if (checking && cmp_req_valid && cmp_req_ready === 1'b1) begin
      accept_request(offered);
      accepted_total <= accepted_total + 1;
      if (offered.probe) begin
        probe_subarray.push_back(local_subarray(offered.address));
        probe_cycle.push_back(cycle);
      end
    end
    if (checking && cmp_req_valid && cmp_req_ready !== 1'b1) port_stalls <= port_stalls + 1;

    if (slot_free) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
        cmp_req_valid <= 0;
      end else if (request_queue.size() > 0 && request_queue[0].gap > 0) begin
        gap_left = request_queue[0].gap - 1;
        request_queue[0].gap = 0;
        cmp_req_valid <= 0;
      end else if (request_queue.size() > 0) begin
        drive(request_queue.pop_front());
      end else if (background && pick(DRIVER, 100) < background_rate && background_available()) begin
        drive(background_request());
      end else begin
        cmp_req_valid <= 0;
      end
    end
  end

  // RESPONSE PORT
  int        long_stall_left = 0;
  logic      previous_rsp_valid = 0;
  logic      previous_rsp_ready = 0;
  logic [VECTOR_W-1:0] previous_rsp_rdata = '0;
  logic      previous_rsp_error = 0;

  always @(posedge core_clk) begin
    int  draw;
    bit  ready;
    draw = int'(pick(READY, 1000));
    ready = 1;
    if (long_stall_left > 0) begin
      long_stall_left = long_stall_left - 1;
      ready = 0;
    end else if (stall_percent > 0) begin
      if (draw < long_stall_percent * 10) long_stall_left = 10 + draw % 50;
      ready = draw % 100 >= stall_percent;
    end
    cmp_rsp_ready <= ready;
  end

  always @(posedge core_clk) begin
    if (checking) begin
      if (cmp_rsp_valid === 1'b1 && !(previous_rsp_valid && !previous_rsp_ready)) offer_ps = $time - period_ps;
      if (cmp_rsp_valid === 1'b1 && cmp_rsp_ready) check_response();
      if (!core_in_reset && previous_rsp_valid && !previous_rsp_ready &&
          (cmp_rsp_valid !== 1'b1 || cmp_rsp_rdata !== previous_rsp_rdata || cmp_rsp_error !== previous_rsp_error))
        fail("response changed or withdrawn before it was taken");
      if (response_low_holds > 0 && cmp_rsp_valid !== 1'b0) fail("cmp_rsp_valid high during core reset");
      if (cmp_rsp_valid === 1'b1 && !cmp_rsp_ready) response_stalls++;

      // With cmp_rsp_ready high since acceptance, every response leaves within the bound
      if (pending.size() > 0 && !core_in_reset && pending[0].stalls_at_accept == response_stalls &&
          cycle - pending[0].accept_cycle > RESPONSE_BOUND && bound_reported != pending[0].serial) begin
        bound_reported = pending[0].serial;
        fail($sformatf("response port stalled: %s %0d to %h accepted in cycle %0d has no response after %0d cycles",
                       pending[0].write ? "write" : "read", pending[0].serial, pending[0].address,
                       pending[0].accept_cycle, RESPONSE_BOUND));
      end
      if (ready_low_holds > 0 && cmp_req_ready !== 1'b0) fail("cmp_req_ready high during reset");
    end
    previous_rsp_valid = cmp_rsp_valid === 1'b1;
    previous_rsp_ready = cmp_rsp_ready;
    previous_rsp_rdata = cmp_rsp_rdata;
    previous_rsp_error = cmp_rsp_error;
  end

  // REQUEST READY
  logic   previous_req_ready = 0;
  longint ready_rise_cycle = 0;
  longint write64_cycle = -10;

  always @(posedge core_clk) begin
    if (cmp_req_ready === 1'b1 && !previous_req_ready) ready_rise_cycle <= cycle;
    previous_req_ready = cmp_req_ready === 1'b1;
    if (checking && interleave && cycle - write64_cycle <= 3 && cmp_req_ready === 1'b1)
      fail("cmp_req_ready high within three cycles of a 64-byte write");
    if (checking && interleave && cmp_req_valid && cmp_req_ready === 1'b1 && cmp_req_write) write64_cycle <= cycle;
  end

  // WEIGHT BROADCAST
  logic                broadcast_valid_history [2];
  logic [VECTOR_W-1:0] broadcast_data_history [2];
  longint              broadcast_checked = 0;

  // The broadcast stages are scan flops, so they do not forward during a shift.
  longint last_shift_cycle = -10;

  always @(posedge core_clk) begin
    logic [VECTOR_W-1:0] next_broadcast;
    if (scan_en) last_shift_cycle = cycle;
    if (cycle >= 3 && cycle - last_shift_cycle > 2) begin
      if (wbc_out_valid !== broadcast_valid_history[1] || wbc_out_data !== broadcast_data_history[1])
        fail("weight broadcast output is not its input of two cycles before");
      broadcast_checked <= broadcast_checked + 1;
    end
    broadcast_valid_history[1] = broadcast_valid_history[0];
    broadcast_data_history[1] = broadcast_data_history[0];
    broadcast_valid_history[0] = wbc_in_valid;
    broadcast_data_history[0] = wbc_in_data;
    next_broadcast = random_vector(BROADCAST);
    wbc_in_valid <= next_broadcast[0] | next_broadcast[1];
    wbc_in_data <= next_broadcast;
  end

  // CLOCK AND CYCLE COUNT
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = int'(period_ns * 1000.0);
    forever begin
      #(period_ps / 2);
      core_clk = 1;
      #(period_ps - period_ps / 2);
      core_clk = 0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  initial begin
    wait (cycle > 10);
    while (cycle < watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // TEST HELPERS

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic until_cycle(input longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic push_request(input bit write, input bit [ADDR_W-1:0] address,
                              input bit [VECTOR_W-1:0] data = '0, input int gap = 0, input bit probe = 0);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.gap = gap;
    request.probe = probe;
    request.directed = 0;
    request.directed_error = 0;
    request.directed_defined = 0;
    request.directed_data = '0;
    request_queue.push_back(request);
  endtask

  task automatic wait_queue_empty();
    while (request_queue.size() > 0 || gap_left > 0) @(negedge core_clk);
  endtask

  task automatic drain(input int limit = 20000);
    longint start;
    start = cycle;
    background = 0;
    while ((request_queue.size() > 0 || cmp_req_valid || pending.size() > 0) && cycle - start < limit)
      @(negedge core_clk);
    if (pending.size() > 0 || request_queue.size() > 0 || cmp_req_valid)
      fail($sformatf("drain: %0d responses and %0d requests still outstanding after %0d cycles", pending.size(),
                     request_queue.size(), limit));
    @(negedge core_clk);
  endtask

  function automatic void preload(input bit [ADDR_W-1:0] address, input bit [VECTOR_W-1:0] data);
    int unsigned     channel;
    bit [ADDR_W-1:0] local_address;
    for (int q = 0; q < 4; q++) begin
      channel = quarter_channel(address, interleave, q);
      local_address = quarter_local(address, interleave, q);
      channel_store(channel, local_address, encode_quarter(data[QUARTER_W*q +: QUARTER_W]));
      quarter_memory[memory_key(channel, local_address)] = data[QUARTER_W*q +: QUARTER_W];
      if (quarter_unknown.exists(memory_key(channel, local_address)))
        quarter_unknown.delete(memory_key(channel, local_address));
    end
  endfunction

  function automatic void preload_range(input bit [ADDR_W-1:0] base, input int count);
    for (int i = 0; i < count; i++) preload(base + ADDR_W'(i), random_vector(TEST));
  endfunction

  // AXI4-LITE ACCESS
  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit done;
    u_axi.write(address, data, strobe, int'(pick(TEST, 3)), 1 + int'(pick(TEST, 3)),
                int'(pick(TEST, 3)), response, done);
    if (!done) fail($sformatf("AXI4-Lite write to %h did not complete", address));
    else if (response !== expected)
      fail($sformatf("AXI4-Lite write to %h: response %0d, expected %0d", address, response, expected));
    @(negedge core_clk);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit done;
    u_axi.read(address, int'(pick(TEST, 3)), data, response, done);
    if (!done) fail($sformatf("AXI4-Lite read of %h did not complete", address));
    else if (response !== expected)
      fail($sformatf("AXI4-Lite read of %h: response %0d, expected %0d", address, response, expected));
    @(negedge core_clk);
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    csr_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // Timing registers and the deadline change with no request outstanding, as the registers
  // require, and traffic then resumes. The channel checks take the more lenient value until
  // the new one has acted.
  task automatic set_timing(input logic [11:0] address, input int value);
    int old;
    bit resume;
    resume = background;
    drain();
    old = (address == REG_TRC) ? trc : (address == REG_TRRD) ? trrd : trfc;
    if (value < old) set_model_timing(address, value);
    csr_write(address, value);
    cycles(8);
    set_model_timing(address, value);
    background = resume;
  endtask

  // Values below the legal range act as the least legal one: 4 for TRC and TRFC, 1 for TRRD
  function automatic void set_model_timing(input logic [11:0] address, input int value);
    if (address == REG_TRC) trc = (value < 4) ? 4 : value;
    else if (address == REG_TRRD) trrd = (value < 1) ? 1 : value;
    else trfc = (value < 4) ? 4 : value;
  endfunction

  task automatic set_deadline(input int value);
    bit resume;
    resume = background;
    drain();
    if (value > ref_deadline) ref_deadline = value;
    csr_write(REG_REF_DEADLINE, value);
    cycles(8);
    ref_deadline = value;
    background = resume;
  endtask

  task automatic set_interleave(input bit value);
    drain();
    csr_write(REG_CTRL, {31'b0, value});
    interleave = value;
  endtask

  // Schedule table: empty words first, then the marked ones, then word 0 with last
  localparam int TABLE_WORD_ZERO = 0;      // word 0 holds the mask, the rest are empty
  localparam int TABLE_SPREAD = 1;         // every fourth word marks one subarray in turn

  longint table_commit_cycle = 0;

  function automatic bit [63:0] table_word(input int mode, input bit [63:0] mask, input int word);
    if (mode == TABLE_WORD_ZERO) return (word == 0) ? mask : '0;
    return (word % 4 == 0) ? 64'(1) << ((word / 4) % SUBARRAYS) : '0;
  endfunction

  task automatic load_table(input int mode, input bit [63:0] mask);
    bit [63:0] word_value;
    csr_write(REG_SCHED_LO, 0);
    csr_write(REG_SCHED_HI, 0);
    for (int word = 1; word < 256; word++) begin
      if (table_word(mode, mask, word) == 0) csr_write(REG_SCHED_COMMIT, word);
    end
    for (int word = 1; word < 256; word++) begin
      word_value = table_word(mode, mask, word);
      if (word_value != 0) begin
        csr_write(REG_SCHED_LO, word_value[31:0]);
        csr_write(REG_SCHED_HI, word_value[63:32]);
        csr_write(REG_SCHED_COMMIT, word);
      end
    end
    commit_word_zero(table_word(mode, mask, 0));
  endtask

  task automatic commit_word_zero(input bit [63:0] word_value);
    csr_write(REG_SCHED_LO, word_value[31:0]);
    csr_write(REG_SCHED_HI, word_value[63:32]);
    csr_write(REG_SCHED_COMMIT, 32'h8000_0000);
    table_commit_cycle = cycle;
  endtask

  // A commit with last restarts the sweep, so word 0's subarrays refresh at once on every channel.
  // Reloads are placed far from the old sweep's word 0, so the burst can only come from the restart.
  task automatic wait_sweep_position(input int position);
    while ((cycle - table_commit_cycle) % 256 != position) @(negedge core_clk);
  endtask

  task automatic check_sweep_restart(input int least);
    int count;
    until_cycle(table_commit_cycle + 120);
    for (int c = 0; c < CHANNELS; c++) begin
      count = channel_distinct_refreshed(c, table_commit_cycle - 4, table_commit_cycle + 120);
      if (count < least)
        fail($sformatf("channel %0d refreshed %0d subarrays after the table commit, expected at least %0d", c, count,
                       least));
    end
  endtask

  function automatic bit [63:0] all_subarrays();
    bit [63:0] mask;
    mask = '0;
    for (int s = 0; s < SUBARRAYS; s++) mask[s] = 1;
    return mask;
  endfunction

  // RESETS
  longint   core_release_cycle = 0;
  bit [3:0] strobe_held = '0;          // lanes whose strobe is stopped, which stay down

  // A second gap starts the reset again at that core edge after its first release, b + gap. With
  // at_once the reset falls at once, not at the offset after the next falling edge.
  task automatic assert_core_reset(input int length, input int offset_ps, input int second_gap = 0,
                                   input bit at_once = 0);
    longint start;
    longint release_cycle;
    if (!at_once) begin
      @(negedge core_clk);
      #(offset_ps);
    end
    core_rst_n = 0;
    start = cycle;
    core_in_reset = 1;
    axi_quiet_holds++;
    refresh_tracking = 0;
    until_cycle(start + 4);
    drop_pending();
    ready_low_holds++;
    response_low_holds++;
    until_cycle(start + 8);
    access_forbidden = '1;
    refresh_forbidden = 1;
    for (int c = 0; c < CHANNELS; c++) lane_state[c] = LANE_DOWN;
    interleave = 0;
    trc = 10;
    trrd = 1;
    trfc = 20;
    ref_deadline = DEADLINE_RESET;
    until_cycle(start + length);
    @(negedge core_clk);
    #(offset_ps);
    core_rst_n = 1;
    release_cycle = cycle;
    core_release_cycle = cycle;
    $display("core reset from cycle %0d to %0d", start, cycle);
    if (second_gap > 0) begin
      until_cycle(release_cycle + second_gap - 1);
      @(negedge core_clk);
      #(offset_ps);
      core_rst_n = 0;
      start = cycle;
      until_cycle(start + length);
      @(negedge core_clk);
      #(offset_ps);
      core_rst_n = 1;
      release_cycle = cycle;
      core_release_cycle = cycle;
      $display("core reset again from cycle %0d to %0d", start, cycle);
    end
    until_cycle(release_cycle + 2);
    refresh_forbidden = 0;
    refresh_tracking = 1;
    until_cycle(release_cycle + 4);
    response_low_holds--;
    axi_quiet_holds--;
    core_in_reset = 0;
    until_cycle(release_cycle + DRAIN_CYCLES + 12);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!strobe_held[c]) begin
        access_forbidden[c] = 0;
        lane_state[c] = LANE_UP;
      end
    end
    until_cycle(release_cycle + TABLE_CLEAR_CYCLES);
    ready_low_holds--;
    while (cycle <= release_cycle + READY_AFTER_RESET + 1 && ready_rise_cycle < release_cycle) @(negedge core_clk);
    if (ready_rise_cycle < release_cycle + TABLE_CLEAR_CYCLES || ready_rise_cycle > release_cycle + READY_AFTER_RESET + 1)
      fail($sformatf("cmp_req_ready rose %0d cycles after core reset", ready_rise_cycle - release_cycle));
  endtask

  task automatic assert_csr_reset(input int length, input int offset_ps, input bit abort_master = 1);
    longint start;
    longint release_cycle;
    @(negedge core_clk);
    #(offset_ps);
    csr_rst_n = 0;
    axi_abort = abort_master;
    axi_quiet_holds++;
    start = cycle;
    interleave = 0;
    ref_deadline = DEADLINE_RESET;
    until_cycle(start + 8);
    ready_low_holds++;
    until_cycle(start + 2 * length);
    @(negedge core_clk);
    #(offset_ps);
    csr_rst_n = 1;
    axi_abort = 0;
    release_cycle = cycle;
    $display("csr reset from cycle %0d to %0d", start, cycle);
    until_cycle(release_cycle + 2);
    axi_quiet_holds--;
    ready_low_holds--;
    while (core_rst_n !== 1'b1) @(negedge core_clk);
    if (cycle > release_cycle) release_cycle = cycle;
    while (cycle <= release_cycle + READY_AFTER_RESET + 1 && ready_rise_cycle < release_cycle) @(negedge core_clk);
    if (ready_rise_cycle < release_cycle || ready_rise_cycle > release_cycle + READY_AFTER_RESET + 1)
      fail($sformatf("cmp_req_ready not high within %0d cycles of csr reset", READY_AFTER_RESET));
  endtask

  longint rx_release_cycle [CHANNELS];

  task automatic assert_rx_reset(input int channel, input int length, input int offset_ps, input bit at_once = 0);
    longint start;
    if (!at_once) begin
      @(negedge core_clk);
      #(offset_ps);
    end
    rx_rst_n[channel] = 0;
    quarters_holds++;
    start = cycle;
    lane_up_earliest[channel] = 64'h7FFF_FFFF_FFFF_FFFF;
    lane_state[channel] = LANE_UNSURE;
    lane_going_down(channel);
    until_cycle(start + 8);
    lane_state[channel] = LANE_DOWN;
    until_cycle(start + 10);
    access_forbidden[channel] = 1;
    until_cycle(start + length);
    @(negedge core_clk);
    #(offset_ps);
    rx_rst_n[channel] = 1;
    rx_release_cycle[channel] = cycle;
    lane_up_earliest[channel] = cycle + DRAIN_CYCLES;
    $display("rx reset %0d from cycle %0d to %0d", channel, start, cycle);
    until_cycle(rx_release_cycle[channel] + 30);
    lane_state[channel] = LANE_UNSURE;
    until_cycle(rx_release_cycle[channel] + DRAIN_CYCLES - 2);
    access_forbidden[channel] = 0;
    until_cycle(rx_release_cycle[channel] + DRAIN_CYCLES + 14);
    lane_state[channel] = LANE_UP;
    quarters_holds--;
  endtask

  // Stopped strobes: a receive domain cannot leave reset without its strobe, so the lane stays
  // down until the drain time after the strobe runs again.
  task automatic stop_strobes(input bit [3:0] lanes);
    for (int c = 0; c < CHANNELS; c++) begin
      if (lanes[c]) begin
        channel_stop_strobe(c, 1);
        lane_up_earliest[c] = 64'h7FFF_FFFF_FFFF_FFFF;
        access_forbidden[c] = 1;
        lane_state[c] = LANE_DOWN;
      end
    end
    strobe_held = strobe_held | lanes;
  endtask

  task automatic restart_strobes();
    longint restart;
    bit [3:0] lanes;
    lanes = strobe_held;
    @(negedge core_clk);
    restart = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      if (lanes[c]) begin
        channel_stop_strobe(c, 0);
        lane_up_earliest[c] = restart + DRAIN_CYCLES;
      end
    end
    until_cycle(restart + 30);
    for (int c = 0; c < CHANNELS; c++) if (lanes[c]) lane_state[c] = LANE_UNSURE;
    until_cycle(restart + DRAIN_CYCLES - 2);
    for (int c = 0; c < CHANNELS; c++) if (lanes[c]) access_forbidden[c] = 0;
    until_cycle(restart + DRAIN_CYCLES + 14);
    for (int c = 0; c < CHANNELS; c++) if (lanes[c]) lane_state[c] = LANE_UP;
    strobe_held = '0;
  endtask

  // RUN START AND END
  task automatic start_run();
    longint release_cycle;
    for (int c = 0; c < CHANNELS; c++) lane_state[c] = LANE_DOWN;

    // A shift puts core_clk in place of csr_clk, and scan_en holds the csr_clk_out gate open
    until_cycle(2);
    scan_mode = 1;
    scan_en = 1;
    cycles(2);
    for (int i = 0; i < 4; i++) begin
      #(period_ps / 4);
      if (csr_clk_out !== 1'b0) fail("csr_clk_out is not core_clk in a shift");
      #(period_ps / 2);
      if (csr_clk_out !== 1'b1) fail("csr_clk_out is not core_clk in a shift");
      @(negedge core_clk);
    end
    scan_en = 0;
    scan_mode = 0;

    // In a netlist the shift has moved every flop, the reset synchronizers included, so the
    // checks start once the held resets have passed their synchronizers again.
    until_cycle(16);
    checking = 1;
    ready_low_holds = 1;
    response_low_holds = 1;
    until_cycle(20);
    axi_quiet = 0;
    until_cycle(100);
    @(negedge core_clk);
    #(int'(pick(TEST, period_ps / 2)));
    csr_rst_n = 1;
    rx_rst_n = '1;
    core_rst_n = 1;
    release_cycle = cycle;
    core_release_cycle = cycle;
    $display("all resets released at cycle %0d", cycle);
    until_cycle(release_cycle + 2);
    refresh_forbidden = 0;
    refresh_tracking = 1;
    until_cycle(release_cycle + 4);
    response_low_holds = 0;
    core_in_reset = 0;
    until_cycle(release_cycle + DRAIN_CYCLES + 12);
    access_forbidden = '0;
    for (int c = 0; c < CHANNELS; c++) lane_state[c] = LANE_UP;
    until_cycle(release_cycle + TABLE_CLEAR_CYCLES);
    ready_low_holds = 0;
    while (cycle <= release_cycle + READY_AFTER_RESET + 1 && cmp_req_ready !== 1'b1) @(negedge core_clk);
    if (cmp_req_ready !== 1'b1) fail($sformatf("cmp_req_ready low %0d cycles after reset", READY_AFTER_RESET));
    csr_expect(REG_STATUS, 32'h1F, 32'h5F);
  endtask

  task automatic end_run();
    logic [31:0] sticky;
    drain();
    cycles(40);
    if (pending.size() != 0) fail("responses outstanding at the end");
    csr_read(REG_STICKY, sticky);
    if (sticky[STICKY_OVERFLOW +: 4] != 0 || sticky[STICKY_UNDERFLOW +: 4] != 0)
      fail($sformatf("elastic buffer overflow or underflow, STICKY %h", sticky));
    if (sticky[STICKY_CONFLICT +: 4] != 0) fail($sformatf("command to a busy subarray, STICKY %h", sticky));
    if ((sticky[STICKY_UNCORRECTED +: 8] & ~ecc_sticky_allowed[STICKY_UNCORRECTED +: 8]) != 0)
      fail($sformatf("unexpected ECC event, STICKY %h", sticky));
    u_edram0.check_retention();
    u_edram1.check_retention();
    u_edram2.check_retention();
    u_edram3.check_retention();
    $display("requests %0d responses %0d port stalls %0d broadcast cycles %0d", accepted_total, responses_taken,
             port_stalls, broadcast_checked);
    $display("channel accesses %0d %0d %0d %0d refreshes %0d %0d %0d %0d", u_edram0.accesses, u_edram1.accesses,
             u_edram2.accesses, u_edram3.accesses, u_edram0.refreshes, u_edram1.refreshes, u_edram2.refreshes,
             u_edram3.refreshes);
    $display("FIGURE cycles %0d", cycle);
    if (all_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", all_errors());
    $finish;
  endtask

  // DIRECTED CASES FROM THE REFERENCE MODEL
  localparam int CASE_REQUEST = 0;
  localparam int CASE_SET_INTERLEAVE = 1;
  localparam int CASE_SET_STALL = 2;
  localparam int CASE_END = 3;
  localparam int CASE_STORE = 4;
  localparam int CASE_CHECK_STICKY = 5;
  localparam int CASE_DRAIN = 7;
  localparam int CASE_FLIP = 8;
  localparam int CASE_EXPECT_CODEWORD = 9;

  // Record fields: data [511:0], address [535:512], write [536], gap [544:537], kind [548:545]
  logic [551:0] case_records [4096];
  logic [515:0] case_expected [4096];

  task automatic run_cases(input string name);
    logic [551:0] record;
    logic [515:0] answer;
    request_t     request;
    int           kind;
    int           channel;
    int           expected_index;
    logic [31:0]  sticky;
    bit [ADDR_W-1:0] local_address;

    // Unloaded records read as an unknown kind
    foreach (case_records[i]) case_records[i] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, case_records);
    $readmemh({"tests/cases/", name, "_expected.hex"}, case_expected);
    expected_index = 0;
    for (int index = 0; index < 4096; index++) begin
      record = case_records[index];
      kind = int'(record[548:545]);
      channel = int'(record[538:537]);
      local_address = record[512 +: ADDR_W];
      if (kind == CASE_END) break;
      case (kind)
        CASE_REQUEST: begin
          answer = case_expected[expected_index++];
          request.write = record[536];
          request.address = record[512 +: ADDR_W];
          request.data = record[511:0];
          request.gap = int'(record[544:537]);
          request.probe = 0;
          request.directed = 1;
          request.directed_defined = answer[513];
          request.directed_error = answer[512];
          request.directed_data = answer[511:0];
          request_queue.push_back(request);
          if (request_queue.size() > 8) wait_queue_empty();
        end
        CASE_SET_INTERLEAVE: set_interleave(record[512]);
        CASE_SET_STALL: begin
          stall_percent = int'(record[544:537]);
          long_stall_percent = stall_percent / 10;
        end
        CASE_STORE, CASE_FLIP, CASE_EXPECT_CODEWORD: begin
          drain();
          cycles(16);
          if (kind == CASE_STORE) channel_store(channel, local_address, record[143:0]);
          else if (kind == CASE_FLIP) channel_flip(channel, local_address, record[143:0]);
          else if (channel_load(channel, local_address) !== record[143:0])
            fail($sformatf("channel %0d holds %h at %h, reference model encodes %h", channel,
                           channel_load(channel, local_address), local_address, record[143:0]));
        end
        CASE_CHECK_STICKY: begin
          drain();
          cycles(8);
          csr_read(REG_STICKY, sticky);
          if ((sticky & record[63:32]) !== record[31:0])
            fail($sformatf("STICKY %h, reference model gives %h under mask %h", sticky, record[31:0], record[63:32]));
          csr_write(REG_STICKY, record[95:64]);
        end
        CASE_DRAIN: drain();
        default: begin
          fail($sformatf("case file %s: unknown record kind %0d at record %0d", name, kind, index));
          break;
        end
      endcase
    end
    drain();
    if (expected_index == 0) fail($sformatf("case file %s held no requests", name));
  endtask

  // STROBES
  task automatic default_strobes();
    for (int c = 0; c < CHANNELS; c++) begin
      configure_strobe(c, int'(pick(TEST, 4)), int'(pick(TEST, 801)) - 400, 6000, 10);
    end
  endtask

  function automatic void fill_pool(input int count, input int rows);
    address_pool = {};
    for (int i = 0; i < count; i++)
      address_pool.push_back(make_local(pick(TEST, rows) * 37 % (1 << ROW_W), pick(TEST, 8),
                                        pick(TEST, SUBARRAYS)));
  endfunction

  function automatic void preload_pool();
    foreach (address_pool[i]) preload(address_pool[i], random_vector(TEST));
  endfunction

  // WORKLOAD
  // Conflict-free reads at peak: consecutive vector addresses rotate through the subarrays.
  task automatic test_workload();
    longint window_start;
    longint count_start;
    longint window = 4000;
    default_strobes();
    watchdog_cycles = 20000;
    start_run();
    csr_write(REG_SLOT_CYCLES, 3);
    load_table(TABLE_SPREAD, '0);
    preload_range(0, 2048);
    latency_check = 1;
    background_profile = PROFILE_SEQUENTIAL;
    background_base = 0;
    background_span = 2048;
    background_write_percent = 0;
    background_rate = 100;
    background = 1;
    cycles(1000);
    window_start = cycle;
    count_start = responses_taken;

    // Each subarray is marked every 192 cycles, well within the deadline, so none is forced
    csr_write(REG_STICKY, 32'hF << STICKY_FORCED);
    until_cycle(window_start + window);
    $display("FIGURE read_vectors_per_kcycle %0d", (responses_taken - count_start) * 1000 / window);
    csr_expect(REG_STICKY, 0, 32'hF << STICKY_FORCED);
    background = 0;
    end_run();
  endtask

  // WANDER
  // The strobes share one phase, 2 ps behind core_clk, and the lanes lie 0 to 3 edges apart,
  // with lanes 0, 2 and 3 a little later so that no two lanes arrive more than three cycles
  // apart. Each strobe wanders within the two unit intervals below that phase that the
  // specification allows. Only reads are sent, to subarrays away from their refreshes, so every
  // read is launched in request order and judged against the receive latency bound from its own
  // strobe edges. First the lanes wander against each other under bursts of reads, and lane 1
  // ends its excursion drifting late until the reader's synchronizer just misses the edge that
  // moves its write pointer. Then comes the case of review row R2-4: every lane drifts two unit
  // intervals early under an unbroken read stream, which leaves two more words waiting in each
  // buffer and brings the latest lane, lane 1, to its worst latency. Last, the lanes drift back
  // under bursts until the run has lasted 40,000 cycles.
  localparam int WANDER_PS = 2000;
  localparam int MISSED_BY_PS = 2;
  localparam int CASE_LANE = 1;

  task automatic read_bursts(input longint last_cycle);
    while (cycle < last_cycle) begin
      background = 1;
      cycles(1 + int'(pick(TEST, 48)));
      background = 0;
      cycles(1 + int'(pick(TEST, 120)));
    end
  endtask

  function automatic bit strobes_at(input int target [CHANNELS]);
    for (int c = 0; c < CHANNELS; c++) if (channel_phase(c) != target[c]) return 0;
    return 1;
  endfunction

  // Picoseconds from the last core_clk rising edge to the lane's last strobe edge
  function automatic int strobe_after_core(input int channel);
    return int'((last_strobe_ps[channel] - period_ps / 2) % period_ps);
  endfunction

  bit      lanes_polling = 0;
  bit      lanes_poll_busy = 0;
  longint  lanes_polls = 0;

  task automatic poll_lanes_up();
    logic [31:0] status;
    lanes_poll_busy = 1;
    while (lanes_polling) begin
      csr_read(REG_STATUS, status);
      lanes_polls++;
      if (status[3:0] !== 4'hF) fail($sformatf("STATUS %h: a lane is down", status));
      cycles(1000);
    end
    lanes_poll_busy = 0;
  endtask

  task automatic test_wander();
    longint start;
    longint drift_start;
    longint empty_edges;
    longint held_before;
    longint responses_before;
    int     extra [CHANNELS] = '{0, 3, 1, 2};
    int     trail [CHANNELS] = '{30, 0, 10, 10};
    int     target [CHANNELS];
    int     missed_by;
    logic [31:0] status;

    for (int c = 0; c < CHANNELS; c++)
      configure_strobe(c, extra[c], 0, 0, 10, period_ps / 2 + MISSED_BY_PS + trail[c]);
    watchdog_cycles = 60000;
    start_run();
    start = cycle;
    rebuild_clear();
    rebuild = 1;
    preload_range(0, 1024);
    for (int s = 0; s < SUBARRAYS; s++) begin
      clear_last_offer[s] = -1000;
      clear_next[s] = 0;
    end
    background_profile = PROFILE_CLEAR;
    background_rate = 100;
    responses_before = responses_taken;
    latency_in_order = 1;
    latency_check = 1;

    // Marks every 256 cycles for each subarray, 16 cycles apart, so that refreshes never come
    // together. The reads start once every subarray has been refreshed after the table's first
    // sweep.
    csr_write(REG_SLOT_CYCLES, 4);
    load_table(TABLE_SPREAD, '0);
    clear_period = 64 * 4;
    until_cycle(table_commit_cycle + clear_period + 32);
    for (int s = 0; s < SUBARRAYS; s++) while (cycle - u_edram0.last_refresh[s] > clear_period - 32) cycles(16);

    // No lane goes down by itself during the run
    lanes_polling = 1;
    fork
      poll_lanes_up();
    join_none

    // Lanes wander against each other, and lane 1 drifts late back to the phase just behind
    // core_clk
    target = '{-950, -WANDER_PS, -950, -950};
    for (int c = 0; c < CHANNELS; c++) steer_strobe(c, target[c], (c == CASE_LANE) ? 5 : 10);
    read_bursts(start + 10500);
    for (int c = 0; c < CHANNELS; c++) steer_strobe(c, 0, (c == CASE_LANE) ? 5 : 10);
    read_bursts(start + 19500);
    for (int c = 0; c < CHANNELS; c++) set_jitter(c, 0);
    target = '{0, 0, 0, 0};
    while (!strobes_at(target)) read_bursts(cycle + 50);

    // Case R2-4: every lane drifts early under an unbroken read stream
    background = 1;
    cycles(80);
    missed_by = strobe_after_core(CASE_LANE);
    drift_start = cycle;
    held_before = rebuild_written[CASE_LANE] - rebuild_read[CASE_LANE];
    rebuild_recent_peak[CASE_LANE] = 0;
    empty_edges = rebuild_empty_edges[CASE_LANE];
    window_start_ps = $time;
    window_end_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    target = '{-WANDER_PS, -WANDER_PS, -WANDER_PS, -WANDER_PS};
    for (int c = 0; c < CHANNELS; c++) steer_strobe(c, target[c], 2);
    while (!strobes_at(target)) cycles(16);
    cycles(40);
    empty_edges = rebuild_empty_edges[CASE_LANE] - empty_edges;
    window_end_ps = $time;
    background = 0;
    drain();
    $display("case R2-4: strobe %0d edges %0d ps after core_clk edges, then %0d cycles of reads while every strobe drifted %0d ps early, %0d strobe edges without a beat on lane %0d",
             CASE_LANE, missed_by, cycle - drift_start, WANDER_PS, empty_edges, CASE_LANE);
    $display("case R2-4: lane %0d held %0d words before the drift and up to %0d during it (bench reconstruction), worst latency %0.3f cycles",
             CASE_LANE, held_before, rebuild_recent_peak[CASE_LANE], real'(window_worst_ps) / period_ps);
    if (missed_by != MISSED_BY_PS || empty_edges != 0)
      fail("case R2-4 not reached: the drift did not start just behind a core_clk edge or the read stream broke");

    // Lanes drift back
    for (int c = 0; c < CHANNELS; c++) begin
      set_jitter(c, 10);
      steer_strobe(c, -WANDER_PS / 2, 4);
    end
    read_bursts(start + 40000);
    drain();

    for (int c = 0; c < CHANNELS; c++) begin
      $display("FIGURE strobe_excursion_ui_lane%0d %0.3f", c, real'(channel_phase_span(c)) / period_ps);
      if (channel_phase_span(c) < 2 * period_ps)
        fail($sformatf("strobe %0d wandered only %0d ps", c, channel_phase_span(c)));
    end
    $display("FIGURE lane_arrival_spread_cycles %0.3f", real'(widest_spread_ps) / period_ps);
    if (widest_spread_ps < 5 * period_ps / 2)
      fail($sformatf("lanes arrived at most %0d ps apart", widest_spread_ps));
    for (int c = 0; c < CHANNELS; c++) begin
      $display("FIGURE ebuf_peak_words_lane%0d %0d", c, rebuild_peak[c]);
      $display("FIGURE ebuf_peak_writer_count_lane%0d %0d", c, rebuild_writer_peak[c]);
    end
    lanes_polling = 0;
    wait (!lanes_poll_busy);
    csr_read(REG_STATUS, status);
    $display("FIGURE lanes_up_polls %0d", lanes_polls);
    if (status[3:0] !== 4'hF || lanes_polls < 30)
      fail($sformatf("wander: STATUS %h at the end after %0d polls", status, lanes_polls));
    $display("FIGURE latency_vectors_judged %0d", judged);
    $display("FIGURE worst_receive_latency_cycles %0.3f", real'(worst_latency_ps) / period_ps);
    $display("receive latency: worst %0.3f cycles (response in cycle %0d) against the bound of %0d",
             real'(worst_latency_ps) / period_ps, worst_latency_cycle, LATENCY_CYCLES);
    $display("reconstruction: predicted reassembly writes agree with the response port for %0d of %0d reads",
             rebuild_agreed, rebuild_compared);
    if (judged != responses_taken - responses_before || judged < 10000)
      fail($sformatf("%0d of %0d reads judged against the latency bound", judged, responses_taken - responses_before));
    rebuild = 0;
    end_run();
  endtask

  // ORDERING
  task automatic measure_rate(input int profile, input int channel, input int least_per_kcycle, input string figure);
    longint count_start;
    longint rate;
    background_profile = profile;
    background_channel = channel;
    background_base = 0;
    background_span = 256;
    background_count = 0;
    background_write_percent = 0;
    background_rate = 100;
    background = 1;
    cycles(200);
    count_start = responses_taken;
    cycles(1000);
    rate = responses_taken - count_start;
    background = 0;
    drain();
    $display("FIGURE %s %0d", figure, rate);
    if (rate < least_per_kcycle)
      fail($sformatf("%s: %0d vectors in 1000 cycles, expected at least %0d", figure, rate, least_per_kcycle));
  endtask

  task automatic test_ordering();
    default_strobes();
    watchdog_cycles = 60000;
    start_run();
    cross_check = 1;
    run_cases("ordering");
    cross_check = 0;
    stall_percent = 0;
    long_stall_percent = 0;

    // 64-byte vectors to one channel, then round robin over the channels
    set_interleave(1);
    preload_range(0, 1024);
    measure_rate(PROFILE_CHANNEL, 2, 150, "sixty_four_byte_one_channel_per_kcycle");
    measure_rate(PROFILE_SEQUENTIAL, 0, 150, "sixty_four_byte_round_robin_per_kcycle");
    set_interleave(0);
    end_run();
  endtask

  // ECC
  task automatic test_ecc();
    default_strobes();
    watchdog_cycles = 60000;
    start_run();
    run_cases("ecc");
    stall_percent = 0;
    long_stall_percent = 0;
    end_run();
  endtask

  // CONSUMER BACK-PRESSURE
  task automatic test_backpressure();
    default_strobes();
    watchdog_cycles = 30000;
    start_run();
    preload_range(0, 2048);
    stall_percent = 30;
    long_stall_percent = 2;
    background_profile = PROFILE_SEQUENTIAL;
    background_base = 0;
    background_span = 2048;
    background_write_percent = 0;
    background_rate = 100;
    background = 1;
    cycles(6000);
    background_write_percent = 30;
    cycles(2000);
    stall_percent = 60;
    cycles(1000);
    drain();
    stall_percent = 0;
    long_stall_percent = 0;
    if (responses_taken != accepted_total)
      fail($sformatf("%0d requests accepted, %0d responses", accepted_total, responses_taken));
    end_run();
  endtask

  // SPARSE READS
  task automatic test_sparse();
    default_strobes();
    watchdog_cycles = 40000;
    start_run();
    fill_pool(96, 4096);
    for (int i = 0; i < 64; i++) push_request(1, address_pool[i], random_vector(TEST), int'(pick(TEST, 4)));
    drain();
    latency_check = 1;
    for (int i = 0; i < 150; i++) begin
      push_request(0, address_pool[pick(TEST, address_pool.size())]);
      wait_queue_empty();
      cycles(1 + int'(pick(TEST, 50)));
    end
    push_request(0, address_pool[0]);
    drain();
    latency_check = 0;

    // No beat without a read has arrived yet, so the occupancy assertion judges the fill
    elastic_buffer_fill();

    // A beat that answers no read is dropped and reported as an underflow of its lane alone
    for (int c = 0; c < CHANNELS; c++) begin
      cycles(40);
      channel_orphan_beat(c);
      cycles(40);
      csr_expect(REG_STICKY, 32'(1) << (STICKY_UNDERFLOW + c), 32'hFF);
      csr_write(REG_STICKY, 32'(1) << (STICKY_UNDERFLOW + c));
      for (int i = 0; i < 8; i++) push_request(0, address_pool[pick(TEST, address_pool.size())]);
      drain();
    end
    elastic_buffer_overfill();
    preload_range(1024, 1024);
    for (int c = 0; c < CHANNELS; c++) overflow_with_reads(c, ADDR_W'(1024 + 256 * c));
    end_run();
  endtask

  // ELASTIC BUFFERS FILLED
  // Every strobe pauses for FILL_PAUSE cycles under a stream of reads and then catches up at twice
  // the rate. The pause is as long as the occupancy assertion allows: the read side then sees
  // exactly four words, the most that a strobe within its specification gives. The reads return
  // their data and nothing is reported.
  localparam int FILL_PAUSE = 4;

  task automatic elastic_buffer_fill();
    longint launches [CHANNELS];
    bit     flowing;

    preload_range(0, 128);
    rebuild_clear();
    rebuild = 1;
    for (int c = 0; c < CHANNELS; c++) launches[c] = launch_count[c];
    for (int i = 0; i < 64; i++) push_request(0, ADDR_W'(i));
    flowing = 0;
    while (!flowing) begin
      @(negedge core_clk);
      flowing = 1;
      for (int c = 0; c < CHANNELS; c++) if (launch_count[c] < launches[c] + 8) flowing = 0;
    end
    for (int c = 0; c < CHANNELS; c++) channel_catch_up(c, FILL_PAUSE);
    drain();
    cycles(8);
    rebuild = 0;
    $display("elastic buffers filled to %0d %0d %0d %0d words, the read sides seeing %0d %0d %0d %0d and the write sides counting %0d %0d %0d %0d (bench reconstruction)",
             rebuild_peak[0], rebuild_peak[1], rebuild_peak[2], rebuild_peak[3], rebuild_reader_peak[0],
             rebuild_reader_peak[1], rebuild_reader_peak[2], rebuild_reader_peak[3], rebuild_writer_peak[0],
             rebuild_writer_peak[1], rebuild_writer_peak[2], rebuild_writer_peak[3]);
    for (int c = 0; c < CHANNELS; c++) begin
      if (rebuild_reader_peak[c] != SEEN_WORDS_LIMIT || rebuild_writer_peak[c] >= ELASTIC_ENTRIES)
        fail($sformatf("elastic buffer %0d: the read side saw %0d words, expected %0d, the write side counting %0d", c,
                       rebuild_reader_peak[c], SEEN_WORDS_LIMIT, rebuild_writer_peak[c]));
    end
    csr_expect(REG_STICKY, 0, 32'hFF);
  endtask

  // STATUS until every lane is up
  task automatic wait_lanes_up(input longint limit, input string what);
    logic [31:0] status;
    longint      start;
    start = cycle;
    status = '0;
    while (status[3:0] != 4'hF && cycle < start + limit) csr_read(REG_STATUS, status);
    if (status[3:0] != 4'hF) fail($sformatf("%s: STATUS %h, lanes still down after %0d cycles", what, status, limit));
  endtask

  // An unsolicited burst overfills one buffer at a time, 32 beats that answer no read in 16 core
  // cycles. The lane reports an underflow and an overflow of its own, goes down by itself, comes
  // back, and the reads that follow return their data.
  localparam int OVERFILL_PAUSE = 16;

  task automatic elastic_buffer_overfill();
    logic [31:0] both;
    for (int c = 0; c < CHANNELS; c++) begin
      cycles(40);
      rebuild_clear();
      rebuild = 1;
      channel_orphan_beats(c, 2 * OVERFILL_PAUSE, 1);
      channel_catch_up(c, OVERFILL_PAUSE);
      cycles(2 * OVERFILL_PAUSE + 40);
      rebuild = 0;
      $display("lane %0d: %0d unsolicited beats in %0d cycles, %0d of them not taken by the buffer (bench reconstruction)",
               c, 2 * OVERFILL_PAUSE, OVERFILL_PAUSE, rebuild_dropped[c]);
      wait_lanes_up(200, $sformatf("unsolicited overfill of lane %0d", c));
      both = (32'(1) << (STICKY_OVERFLOW + c)) | (32'(1) << (STICKY_UNDERFLOW + c));
      csr_expect(REG_STICKY, both, 32'hFF);
      csr_write(REG_STICKY, both);
      for (int i = 0; i < 16; i++) push_request(0, ADDR_W'(64 + 16 * c + i));
      drain();
    end
  endtask

  // OVERFLOW WITH READS
  // One beat that answers no read, sent while none is outstanding, stops the occupancy assertion
  // until the lane's next read reset. Then, under a stream of reads, the lane's strobe pauses for
  // OVERFLOW_PAUSE cycles and races at twice the rate until a beat is lost. Every read
  // completes with its own data or with an error, the response port keeps to its bound, the lane
  // goes down and comes back, the first read issued after that is served, and the other lanes
  // keep their commands flowing and stay up.
  localparam int OVERFLOW_PAUSE = 20;
  localparam int FAULT_WINDOW = 400;

  task automatic overflow_with_reads(input int channel, input bit [ADDR_W-1:0] base);
    longint      trigger;
    longint      back;
    longint      gaps [CHANNELS];
    logic [31:0] status;
    logic [31:0] sticky;
    bit          seen_down;
    bit          seen_up;

    drain();
    cycles(40);
    channel_orphan_beat(channel);
    cycles(40);
    csr_write(REG_STICKY, 32'hFF);

    rebuild_clear();
    rebuild = 1;
    background_profile = PROFILE_SEQUENTIAL;
    background_base = base;
    background_span = 256;
    background_count = 0;
    background_write_percent = 0;
    background_rate = 100;
    lane_state[channel] = LANE_UNSURE;
    background = 1;
    cycles(40);
    lane_going_down(channel);
    for (int c = 0; c < CHANNELS; c++) gaps[c] = channel_gap_count(c);
    trigger = cycle;
    fault_watch[channel] = trigger;
    race_to_loss[channel] = 1;
    channel_catch_up(channel, OVERFLOW_PAUSE);

    seen_down = 0;
    seen_up = 0;
    while (!seen_up && cycle < trigger + FAULT_WINDOW) begin
      csr_read(REG_STATUS, status);
      if ((status[3:0] | (4'b1 << channel)) != 4'hF)
        fail($sformatf("overflow of lane %0d: STATUS %h shows another lane down", channel, status));
      if (!status[channel]) seen_down = 1;
      else if (seen_down) seen_up = 1;
      if (cycle > trigger + 2 * OVERFLOW_PAUSE + 20) rebuild = 0;
    end
    rebuild = 0;
    race_to_loss[channel] = 0;
    lane_state[channel] = LANE_UP;
    cycles(100);
    background = 0;
    drain(RESPONSE_BOUND + 500);
    back = lane_return_cycle(channel);
    fault_watch[channel] = NEVER;

    $display("overflow of lane %0d with reads: %0d beats not taken by the buffer (bench reconstruction), first at %0d ps; tx_cmd of the lane paused from cycle %0d to %0d, %0d cycles after the trigger in cycle %0d",
             channel, rebuild_dropped[channel], rebuild_first_drop_ps[channel], channel_gap_start(channel),
             channel_gap_end(channel), channel_gap_end(channel) - trigger, trigger);
    if (rebuild_dropped[channel] == 0) fail($sformatf("overflow of lane %0d not reached", channel));
    if (!seen_down || !seen_up)
      fail($sformatf("overflow of lane %0d: STATUS %s", channel,
                     !seen_down ? "never showed the lane down" : "did not show the lane up again"));
    if (back == NEVER || channel_gap_start(channel) < trigger)
      fail($sformatf("overflow of lane %0d: no pause in its commands, so the lane was never down", channel));
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != channel && channel_gap_count(c) != gaps[c])
        fail($sformatf("overflow of lane %0d: commands of lane %0d paused from cycle %0d to %0d", channel, c,
                       channel_gap_start(c), channel_gap_end(c)));
    end
    csr_read(REG_STICKY, sticky);
    if (sticky[7:0] !== 8'(1) << (STICKY_OVERFLOW + channel))
      fail($sformatf("overflow of lane %0d: STICKY %h, expected its overflow bit alone", channel, sticky));
    csr_write(REG_STICKY, 32'hFF);
  endtask

  // RESETS ONE AT A TIME
  task automatic rx_reset_case(input int channel, input bit [ADDR_W-1:0] target);
    bit [VECTOR_W-1:0] fresh;
    fresh = random_vector(TEST);
    fork
      assert_rx_reset(channel, RX_RESET_CYCLES, int'(pick(TEST, period_ps / 2)));
      begin
        wait (rx_rst_n[channel] == 1'b0);
        cycles(20);
        background = 0;
        wait_queue_empty();
        push_request(1, target, fresh);

        // Beats that answer no read, while the lane is down and while it drains, are dropped
        // without an underflow, which end_run checks.
        cycles(10);
        channel_orphan_beat(channel);
        wait (rx_rst_n[channel] == 1'b1);
        push_request(0, target);
        for (int i = 0; i < 70; i++) begin
          push_request(0, address_pool[i % address_pool.size()]);
          cycles(1);
          if (i == 20) channel_orphan_beat(channel);
        end
        background = 1;
      end
    join
    background = 0;
    drain();
    push_request(0, target);
    drain();
  endtask

  task automatic test_resets();
    longint          mark;
    bit [ADDR_W-1:0] busy [$];
    bit [ADDR_W-1:0] locals [$];
    bit [ADDR_W-1:0] target;
    logic [1:0]      response;
    bit              done;

    default_strobes();
    watchdog_cycles = 40000;
    start_run();
    fill_pool(256, 4096);
    preload_pool();
    background_profile = PROFILE_RANDOM;
    background_write_percent = 40;
    background_rate = 70;
    stall_percent = 10;

    // Core reset in mid-traffic, then reads of every subarray busy at the reset
    background = 1;
    cycles(300 + int'(pick(TEST, 50)));
    busy = {};
    for (int c = 0; c < CHANNELS; c++) begin
      channel_busy_locals(c, locals);
      foreach (locals[i]) busy.push_back(locals[i]);
    end
    assert_core_reset(CORE_RESET_CYCLES, int'(pick(TEST, period_ps / 2)));
    foreach (busy[i]) push_request(0, busy[i]);
    cycles(300);

    // Core reset with every strobe stopped from its middle until 200 cycles after its release.
    // Every lane stays down meanwhile, so reads answer with an error and none goes out.
    background = 0;
    drain();
    fork
      assert_core_reset(CORE_RESET_CYCLES, int'(pick(TEST, period_ps / 2)));
      begin
        wait (core_rst_n == 1'b0);
        cycles(24);
        stop_strobes('1);
      end
    join
    mark = responses_taken;
    for (int i = 0; i < 16; i++) push_request(0, address_pool[i]);
    while (responses_taken < mark + 16 && cycle < core_release_cycle + 200) @(negedge core_clk);
    if (responses_taken < mark + 16)
      fail($sformatf("%0d reads unanswered while the strobes were stopped", mark + 16 - responses_taken));
    until_cycle(core_release_cycle + 200);
    restart_strobes();
    for (int i = 0; i < 16; i++) push_request(0, address_pool[i]);
    drain();

    // Csr reset alone, with a write response held back when it comes
    background = 0;
    drain();
    set_deadline(430);
    csr_write(REG_SLOT_CYCLES, 5);
    target = address_pool[0];
    channel_flip(1, target, 144'(1) << 77);
    ecc_sticky_allowed[STICKY_CORRECTED + 1] = 1;
    push_request(0, target);
    drain();
    csr_expect(REG_STICKY, 32'(1) << (STICKY_CORRECTED + 1), 32'(1) << (STICKY_CORRECTED + 1));
    push_request(1, target, random_vector(TEST));
    drain();
    background = 1;
    fork
      u_axi.write(REG_REF_DEADLINE, 400, 4'hF, 0, 0, 60, response, done);
      begin
        cycles(12);
        assert_csr_reset(CSR_RESET_CYCLES, int'(pick(TEST, period_ps / 2)));
      end
      begin
        wait (csr_rst_n == 1'b0);
        wait (csr_rst_n == 1'b1);
        csr_expect(REG_REF_DEADLINE, DEADLINE_RESET);
        csr_write(REG_SLOT_CYCLES, 6);
        csr_expect(REG_SLOT_CYCLES, 6);
      end
    join
    if (done) fail("AXI4-Lite write completed across a csr reset");
    ecc_sticky_allowed = '0;
    csr_expect(REG_STICKY, 0, 32'hFF_0000);
    csr_expect(REG_CTRL, 0);
    csr_write(REG_SLOT_CYCLES, 2);
    cycles(200);

    // Each rx reset alone; the target write lands while the lane is down
    fill_pool(256, 4096);
    preload_pool();
    for (int c = 0; c < CHANNELS; c++) begin
      target = make_local(4000 + c, 0, c);
      preload(target, random_vector(TEST));
      background = 1;
      cycles(100 + int'(pick(TEST, 100)));
      rx_reset_case(c, target);
    end

    // 64-byte interleave: vectors of the other channels are not affected
    set_interleave(1);
    preload_pool();
    background = 1;
    cycles(100);
    rx_reset_case(1, make_local(4010, 1, 9) | 1);
    set_interleave(0);
    stall_percent = 0;

    // Release 1.1: the AXI4-Lite port through each reset, and in scan capture
    drain();
    watchdog_cycles = cycle + 200000;
    csr_reset_cases();
    drain();
    capture_reset_cases();
    end_run();
  endtask

  // RESETS TOGETHER AND RX RESET OFFSETS
  task automatic test_reset_sweep();
    bit [ADDR_W-1:0] next_address;
    longint          launches;
    int              offset;

    default_strobes();
    watchdog_cycles = 40000;
    start_run();
    fill_pool(128, 4096);
    preload_pool();
    background_profile = PROFILE_RANDOM;
    background_write_percent = 40;
    background_rate = 80;

    // Every reset at its minimum length from one random moment
    for (int round = 0; round < 3; round++) begin
      background = 1;
      cycles(50 + int'(pick(TEST, 400)));
      offset = int'(pick(TEST, period_ps / 2));
      fork
        assert_core_reset(CORE_RESET_CYCLES, offset);
        assert_csr_reset(round == 1 ? CORE_RESET_CYCLES / 2 : CSR_RESET_CYCLES, offset);
        assert_rx_reset(0, RX_RESET_CYCLES, offset);
        assert_rx_reset(1, RX_RESET_CYCLES, offset);
        assert_rx_reset(2, RX_RESET_CYCLES, offset);
        assert_rx_reset(3, RX_RESET_CYCLES, offset);
        begin
          wait (core_rst_n == 1'b0);
          cycles(10);
          fork
            csr_expect(REG_TRC, 10);
          join_none
          #1;
          u_axi.start_now();
          wait fork;
        end
      join
      cycles(100);
    end
    background = 0;
    drain();

    // Each rx reset at each cycle of an 8-read burst's return, then reads every cycle
    next_address = 0;
    preload_range(0, 4096);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 8; k++) begin
        launches = launch_count[c];
        for (int i = 0; i < 8; i++) push_request(0, next_address++);
        wait (launch_count[c] > launches);
        cycles(k);
        fork
          assert_rx_reset(c, RX_RESET_CYCLES, int'(pick(TEST, period_ps / 2)));
          begin
            wait (rx_rst_n[c] == 1'b1);
            for (int i = 0; i < 72; i++) begin
              push_request(0, next_address++);
              cycles(1);
            end
          end
        join
        drain();
        next_address = next_address % 4096;
      end
    end
    end_run();
  endtask

  // REFRESH AND SCHEDULE TABLE
  task automatic commit_words(input int first, input int last, input bit [63:0] value);
    csr_write(REG_SCHED_LO, value[31:0]);
    csr_write(REG_SCHED_HI, value[63:32]);
    for (int word = first; word <= last; word++) csr_write(REG_SCHED_COMMIT, word);
  endtask

  // Channel 0 stands for all four: in 16-byte interleave they see the same accesses and marks
  function automatic bit [ADDR_W-1:0] group_address(input int unsigned subarray, input int unsigned group);
    return make_local((group << (ROW_W - GROUP_W)) | pick(TEST, 1 << (ROW_W - GROUP_W)), pick(TEST, 8), subarray);
  endfunction

  // One request to each subarray's next refresh row group, one a cycle from the given cycle
  task automatic subarray_burst(input longint start, input bit descending);
    int unsigned subarray;
    until_cycle(start - 2);
    for (int i = 0; i < SUBARRAYS; i++) begin
      subarray = descending ? SUBARRAYS - 1 - i : i;
      push_request(i % 3 == 0, group_address(subarray, u_edram0.pointer_group(subarray)), random_vector(TEST));
    end
  endtask

  // Entry path: probes reach each subarray's refreshing row group at offsets from -24 to
  // TRFC + 8 cycles of its refresh command, one offset per subarray and sweep, and each probe is
  // followed by a read of the same address. The offsets span the mark, the issue and the
  // completion, so a table update meets a request in each stage between its table read and
  // the window.
  localparam int PROBE_FIRST = -24;

  task automatic entry_path_probes();
    int unsigned     spacing;
    int              span;
    int              sweeps;
    longint          phase [SUBARRAYS];
    longint          target [$];
    int unsigned     target_subarray [$];
    longint          swap_cycle;
    int unsigned     swap_subarray;
    int unsigned     group;
    bit [ADDR_W-1:0] address;
    bit [255:0]      reached;
    longint          offset;
    int              missing;

    spacing = 256 / SUBARRAYS;
    span = trfc + 8 - PROBE_FIRST + 1;
    sweeps = (span + SUBARRAYS - 1) / SUBARRAYS;
    for (int s = 1; s < SUBARRAYS; s++) commit_words(s * spacing, s * spacing, 64'(1) << s);
    commit_word_zero(64'(1));
    // Phases from the second sweep, since the first may still meet refreshes forced during the load
    until_cycle(table_commit_cycle + 560);
    for (int s = 0; s < SUBARRAYS; s++)
      phase[s] = u_edram0.nearest_refresh(s, table_commit_cycle + 256 + 8 + s * spacing);

    // Probe cycles in order
    for (int n = 1; n <= sweeps; n++) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        target.push_back(phase[s] + 256 * n + PROBE_FIRST + ((n - 1) * SUBARRAYS + s) % span);
        target_subarray.push_back(s);
      end
    end
    for (int i = 1; i < target.size(); i++) begin
      for (int j = i; j > 0 && target[j] < target[j - 1]; j--) begin
        swap_cycle = target[j]; target[j] = target[j - 1]; target[j - 1] = swap_cycle;
        swap_subarray = target_subarray[j]; target_subarray[j] = target_subarray[j - 1];
        target_subarray[j - 1] = swap_subarray;
      end
    end

    probe_subarray.delete();
    probe_cycle.delete();
    foreach (target[i]) begin
      until_cycle(target[i] - 2);
      group = u_edram0.pointer_group(target_subarray[i]);
      if (cycle - u_edram0.last_refresh[target_subarray[i]] < 128) group = (group + (1 << GROUP_W) - 1) % (1 << GROUP_W);
      address = group_address(target_subarray[i], group);
      push_request(i % 2 == 1, address, random_vector(TEST), 0, 1);
      push_request(0, address);
    end
    drain();

    // Offsets reached, acceptance against the refresh command of an undisturbed sweep. A probe
    // picked ahead of the mark delays that refresh, so the actual command is not the reference.
    reached = '0;
    foreach (probe_cycle[i]) begin
      offset = probe_cycle[i] - phase[probe_subarray[i]] + 128;
      offset = offset - 256 * (offset / 256) - 128;
      if (offset >= PROBE_FIRST && offset < PROBE_FIRST + 256) reached[offset - PROBE_FIRST] = 1;
    end
    missing = 0;
    for (int k = PROBE_FIRST + 2; k <= trfc + 6; k++) if (!reached[k - PROBE_FIRST]) missing++;
    $display("FIGURE entry_path_probes %0d", probe_cycle.size());
    if (probe_cycle.size() != target.size() || missing > 0)
      fail($sformatf("entry path: %0d of %0d probes accepted, %0d offsets from %0d to %0d not reached",
                     probe_cycle.size(), target.size(), missing, PROBE_FIRST + 2, trfc + 6));
    for (int s = 1; s < SUBARRAYS; s++) commit_words(s * spacing, s * spacing, '0);
  endtask

  // Ages start at s x REFRESH_STAGGER cycles, rounded up to whole ticks, and count from the release
  // of the core reset. With no traffic and no table, the subarrays held by the end of the clear
  // refresh together, one a cycle, and the others then follow their starting ages exactly. Every
  // channel refreshes in the same cycles.
  localparam int AGE_TICK = 16;
  localparam int REFRESH_STAGGER = DEADLINE_RESET / SUBARRAYS;

  task automatic check_reset_stagger();
    int     start_ticks [SUBARRAYS];
    bit     in_burst [SUBARRAYS];
    longint first [CHANNELS][SUBARRAYS];
    longint burst_start;

    for (int s = 0; s < SUBARRAYS; s++) begin
      start_ticks[s] = (s * REFRESH_STAGGER + AGE_TICK - 1) / AGE_TICK;
      in_burst[s] = DEADLINE_RESET - start_ticks[s] * AGE_TICK <= TABLE_CLEAR_CYCLES + AGE_TICK;
    end
    until_cycle(core_release_cycle + DEADLINE_RESET + 64);
    for (int c = 0; c < CHANNELS; c++) begin
      burst_start = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int s = 0; s < SUBARRAYS; s++) begin
        first[c][s] = channel_first_refresh_of(c, s, core_release_cycle);
        if (first[c][s] < 0) fail($sformatf("channel %0d: no refresh of subarray %0d after reset", c, s));
        if (in_burst[s] && first[c][s] < burst_start) burst_start = first[c][s];
      end
      for (int s = 0; s < SUBARRAYS; s++) begin
        if (in_burst[s] && first[c][s] >= burst_start + SUBARRAYS)
          fail($sformatf("channel %0d: subarray %0d refreshed %0d cycles after the first refresh of the clear",
                         c, s, first[c][s] - burst_start));
        if (s > 0 && !in_burst[s] && first[c][s - 1] - first[c][s] != AGE_TICK * (start_ticks[s] - start_ticks[s - 1]))
          fail($sformatf("channel %0d: first refreshes of subarrays %0d and %0d %0d cycles apart, expected %0d", c, s,
                         s - 1, first[c][s - 1] - first[c][s], AGE_TICK * (start_ticks[s] - start_ticks[s - 1])));
        if (first[c][s] != first[0][s])
          fail($sformatf("subarray %0d first refreshed in cycle %0d on channel %0d and %0d on channel 0", s,
                         first[c][s], c, first[0][s]));
      end
    end
  endtask

  // Refresh ages count whole ticks of 16 cycles, so a refresh in the first cycles of a tick leaves
  // the least room before the deadline. Word 0 refreshes every subarray, then slots of 17 cycles
  // with word k + 4 marking subarray k place a second refresh of each at every phase of the tick,
  // and a commit without last stops the sweep. Reads then hammer each subarray with TRC = 4 from
  // 20 cycles before its deadline on, so that its row is busy when the deadline hold begins and
  // a read is waiting whenever the row frees. Each of four passes puts the reads' tx_cmd ages at
  // another remainder modulo 4. At the tick phase where the refresh leaves the least room, some
  // read then meets the first cycle past the deadline and must be held. Subarrays 17 cycles apart
  // take reads in different cycles modulo 4, so the hammers do not delay one another.
  localparam int HAMMER_LEAD = 20;
  localparam int HAMMER_READS = 6;

  task automatic deadline_pass(input int remainder, input longint latency, inout int unsigned row);
    longint    refresh [SUBARRAYS];
    longint    accept [$];
    int        subarray [$];
    longint    first;
    longint    swap_cycle;
    int        swap_subarray;
    bit [15:0] phases;
    int        deadline;

    deadline = deadline_of(ref_deadline);
    csr_write(REG_SLOT_CYCLES, 17);
    for (int k = 0; k < SUBARRAYS; k++) commit_words(k + 4, k + 4, 64'(1) << k);
    commit_word_zero(all_subarrays());
    until_cycle(table_commit_cycle + 17 * (SUBARRAYS + 4) + 40);
    commit_words(SUBARRAYS + 4, SUBARRAYS + 4, '0);

    // Refresh commands of the marks, one at each phase of the tick
    phases = '0;
    for (int k = 0; k < SUBARRAYS; k++) begin
      refresh[k] = channel_first_refresh_of(0, k, table_commit_cycle + 17 * (k + 4) - 4);
      phases[refresh[k] % 16] = 1;
    end

    // Acceptance cycles of the reads, in order
    for (int k = 0; k < SUBARRAYS; k++) begin
      first = refresh[k] + deadline - HAMMER_LEAD - latency;
      first = first + (remainder - (first + latency - refresh[k]) % 4 + 4) % 4;
      for (int j = 0; j < HAMMER_READS; j++) begin
        accept.push_back(first + 4 * j);
        subarray.push_back(k);
      end
    end
    for (int i = 1; i < accept.size(); i++) begin
      for (int j = i; j > 0 && accept[j] < accept[j - 1]; j--) begin
        swap_cycle = accept[j]; accept[j] = accept[j - 1]; accept[j - 1] = swap_cycle;
        swap_subarray = subarray[j]; subarray[j] = subarray[j - 1]; subarray[j - 1] = swap_subarray;
      end
    end
    if (phases != 16'hFFFF || accept[0] <= cycle + 2)
      fail($sformatf("deadline case: marked refreshes at tick phases %b, first read due in cycle %0d", phases, accept[0]));

    foreach (accept[i]) begin
      until_cycle(accept[i] - 1);
      push_request(0, make_local(row, 0, subarray[i]));
      row++;
    end
    drain();
  endtask

  task automatic deadline_at_every_tick_phase();
    longint      latency;
    int unsigned row;

    background = 0;
    drain();
    set_timing(REG_TRC, 4);

    // Acceptance to tx_cmd of a read to a free subarray
    probe_cycle.delete();
    probe_subarray.delete();
    push_request(0, make_local(3000, 0, 5), '0, 0, 1);
    drain();
    latency = u_edram0.last_access[5] - probe_cycle[0];

    row = 2000;
    for (int c = 0; c < CHANNELS; c++) channel_clear_oldest_access(c);
    for (int remainder = 0; remainder < 4; remainder++) deadline_pass(remainder, latency, row);
    $display("deadline case: %0d reads timed to the deadlines of subarrays refreshed at every tick phase, %0d cycles from acceptance to tx_cmd, oldest access at refresh age %0d",
             4 * SUBARRAYS * HAMMER_READS, latency, u_edram0.oldest_access);
    if (u_edram0.oldest_access < deadline_of(ref_deadline))
      fail($sformatf("deadline case: no access reached the deadline, oldest at age %0d", u_edram0.oldest_access));

    for (int k = 0; k < SUBARRAYS; k++) commit_words(k + 4, k + 4, '0);
    commit_word_zero(all_subarrays());
    csr_write(REG_SLOT_CYCLES, 2);
    set_timing(REG_TRC, 10);
  endtask

  task automatic test_refresh();
    longint start;
    longint base;
    longint mark;
    int     subarray;
    int     missing;
    longint longest;
    longint since;
    bit     seen;

    default_strobes();
    watchdog_cycles = 60000;
    start_run();
    check_reset_stagger();

    // Refresh of row group 3 blocks the whole subarray; the deadline alone places refresh here
    subarray = int'(pick(TEST, SUBARRAYS));
    hammer_subarray = subarray;
    background_profile = PROFILE_HAMMER;
    background_write_percent = 30;
    background_rate = 100;
    background = 1;
    start = cycle;
    seen = 0;
    while (!seen && cycle < start + 4000) begin
      cycles(50);
      seen = 1;
      for (int c = 0; c < CHANNELS; c++) seen &= channel_refreshed_since(c, subarray, 3, start);
    end
    cycles(100);
    if (!seen) fail($sformatf("no refresh of row group 3 of subarray %0d while it was hammered", subarray));
    background = 0;
    drain();

    // Every subarray marked in word 0, so the marks wait on the full update queue. Bursts of
    // requests to each subarray's refreshing row group enter the window while its mark waits,
    // at a new offset from the marks in each sweep. No refresh is forced.
    fill_pool(128, 4096);
    preload_pool();
    background_profile = PROFILE_RANDOM;
    background_rate = 20;
    background = 1;
    csr_write(REG_SLOT_CYCLES, 1);
    load_table(TABLE_WORD_ZERO, all_subarrays());
    check_sweep_restart(SUBARRAYS - 4);
    csr_expect(REG_STATUS, 32'h3F, 32'h7F);
    base = u_edram0.first_refresh_since(table_commit_cycle - 4);
    for (int sweep = 1; sweep <= 7; sweep++) begin
      subarray_burst(base + 256 * sweep - 16 + 4 * sweep, sweep % 2);
      if (sweep == 2) csr_write(REG_STICKY, 32'hF << STICKY_FORCED);
    end
    cycles(300);
    csr_expect(REG_STICKY, 0, 32'hF << STICKY_FORCED);

    // One subarray never marked: only the deadline refreshes it
    missing = int'(pick(TEST, SUBARRAYS));
    wait_sweep_position(120);
    commit_word_zero(all_subarrays() & ~(64'(1) << missing));
    check_sweep_restart(SUBARRAYS - 5);
    since = cycle;
    csr_write(REG_STICKY, 32'hF << STICKY_FORCED);
    cycles(1200);
    csr_expect(REG_STICKY, 32'hF << STICKY_FORCED, 32'hF << STICKY_FORCED);
    for (int c = 0; c < CHANNELS; c++) begin
      longest = channel_longest_interval(c, missing, since);
      if (longest == 0) fail($sformatf("subarray %0d of channel %0d not refreshed twice in 1200 cycles", missing, c));
    end

    // Reloads at several sweep positions
    for (int i = 0; i < 5; i++) begin
      wait_sweep_position(100 + 20 * i);
      commit_word_zero(all_subarrays() & ~(64'(1) << missing));
      check_sweep_restart(SUBARRAYS - 5);
    end

    // Every subarray marked in words 0 to 63. Each completion then meets its own new mark and
    // another subarray's refresh in the same cycle, which fills the update queue.
    commit_words(1, 63, all_subarrays());
    commit_word_zero(all_subarrays());
    csr_write(REG_STICKY, 32'hF << STICKY_FORCED);
    base = u_edram0.first_refresh_since(table_commit_cycle - 4);
    for (int sweep = 1; sweep <= 3; sweep++) subarray_burst(base + 256 * sweep + 8 + 12 * sweep, sweep % 2);
    cycles(300);
    csr_expect(REG_STICKY, 0, 32'hF << STICKY_FORCED);
    commit_words(1, 63, '0);
    background = 0;
    drain();

    // Table updates against requests on their way into the window
    entry_path_probes();

    // Lane 2 held down across several refresh intervals. Requests that reach it answer with an
    // error while it stays down.
    commit_word_zero(all_subarrays());
    background = 1;
    fork
      assert_rx_reset(2, 1500, int'(pick(TEST, period_ps / 2)));
      begin
        cycles(200);
        csr_expect(REG_STATUS, 32'h0B, 32'h0F);
        for (int i = 0; i < 12; i++) push_request(i % 3 == 0, address_pool[i], random_vector(TEST));
        wait_queue_empty();
        cycles(2);
        mark = accepted_total;
        while (responses_taken < mark && rx_rst_n[2] == 1'b0) @(negedge core_clk);
        if (responses_taken < mark)
          fail($sformatf("%0d requests unanswered while lane 2 was down", mark - responses_taken));
      end
    join
    cycles(100);
    csr_expect(REG_STATUS, 32'h0F, 32'h0F);

    // Empty table: the programmed deadline alone sets the interval
    commit_word_zero('0);
    set_deadline(300);
    cycles(400);
    since = cycle;
    cycles(1200);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        longest = channel_longest_interval(c, s, since);
        if (longest < 250 || longest > 340)
          fail($sformatf("subarray %0d of channel %0d: longest refresh interval %0d with deadline 300", s, c, longest));
      end
    end
    set_deadline(DEADLINE_RESET);

    // Longer refresh time
    set_timing(REG_TRFC, 40);
    cycles(1000);
    set_timing(REG_TRFC, 20);
    background = 0;
    drain();

    // Slots of 255 cycles with every subarray marked in the even words only. The marks come 510
    // cycles apart, longer than any refresh interval, so the deadline must force refreshes.
    csr_write(REG_SLOT_CYCLES, 255);
    for (int word = 1; word < 8; word++) commit_words(word, word, (word % 2 == 0) ? all_subarrays() : '0);
    commit_word_zero(all_subarrays());
    until_cycle(table_commit_cycle + 100);
    csr_write(REG_STICKY, 32'hF << STICKY_FORCED);
    until_cycle(table_commit_cycle + 1100);
    csr_expect(REG_STICKY, 32'hF << STICKY_FORCED, 32'hF << STICKY_FORCED);
    commit_words(1, 7, '0);
    csr_write(REG_SLOT_CYCLES, 2);

    deadline_at_every_tick_phase();

    longest = 0;
    for (int c = 0; c < CHANNELS; c++) if (channel_max_interval(c) > longest) longest = channel_max_interval(c);
    $display("FIGURE max_refresh_interval %0d", longest);
    end_run();
  endtask

  // CREDITS AND REGISTERS
  logic [79:0] register_table [16];

  task automatic load_register_table();
    foreach (register_table[i]) register_table[i] = '0;
    $readmemh("tests/cases/registers.hex", register_table);
    if (register_table[0] == 0) fail("register table not loaded");
  endtask

  // Reset values, read right after reset; STATUS shows the lanes up and the port ready
  task automatic register_reset_checks();
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    load_register_table();
    for (int i = 0; i < 16 && register_table[i] != 0; i++) begin
      address = register_table[i][79:68];
      reset_value = register_table[i][63:32];
      mask = register_table[i][31:0];
      case (int'(register_table[i][67:64]))
        1: csr_expect(address, 32'h1F, 32'h7F);
        2: csr_expect(address, reset_value, mask & ~(32'hF << STICKY_FORCED));
        3: csr_expect(address, 0);
        default: csr_expect(address, reset_value);
      endcase
    end
  endtask

  task automatic register_write_checks();
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;

    // Registers take arbitrary values here, so the refresh deadline is not judged
    ref_deadline = UNCHECKED;
    load_register_table();
    for (int i = 0; i < 16 && register_table[i] != 0; i++) begin
      address = register_table[i][79:68];
      reset_value = register_table[i][63:32];
      mask = register_table[i][31:0];
      if (register_table[i][67:64] == 0) begin
        csr_write(address, 32'hFFFF_FFFF);
        csr_expect(address, mask);
        // Bit 2 set keeps every timing field inside its legal range
        value = next_random(TEST) | 32'h4;
        csr_write(address, value);
        csr_expect(address, value & mask);
        csr_write(address, 32'hFFFF_FFFF, 4'b0001);
        csr_expect(address, ((value & ~32'hFF) | 32'hFF) & mask);
        csr_write(address, 0, 4'b0000);
        csr_expect(address, ((value & ~32'hFF) | 32'hFF) & mask);
        csr_write(address, reset_value);
      end
    end
    ref_deadline = DEADLINE_RESET;

    // Unmapped addresses and a read-only register
    csr_write(12'h02C, 32'h1234, 4'hF, RESP_SLVERR);
    csr_write(12'hFFC, 32'h1234, 4'hF, RESP_SLVERR);
    csr_read(12'h100, value, RESP_SLVERR);
    if (value !== 0) fail($sformatf("SLVERR read returned %h", value));
    csr_read(12'h02C, value, RESP_SLVERR);
    csr_write(REG_STATUS, 0);
    csr_expect(REG_STATUS, 32'h1F, 32'h7F);

    // Address before data and data before address
    u_axi.write(REG_TRRD, 3, 4'hF, 1, 3, 0, response, done);
    if (!done || response !== RESP_OKAY) fail("write with address first failed");
    csr_expect(REG_TRRD, 3);
    u_axi.write(REG_TRRD, 1, 4'hF, 2, 3, 0, response, done);
    if (!done || response !== RESP_OKAY) fail("write with data first failed");
    csr_expect(REG_TRRD, 1);
  endtask

  task automatic test_credits();
    bit [ADDR_W-1:0] target;
    longint          stalls;
    logic [1:0]      response;
    bit              done;

    default_strobes();
    watchdog_cycles = 40000;
    start_run();
    register_reset_checks();

    // W1C on a corrected-error bit
    target = make_local(77, 3, 12);
    preload(target, random_vector(TEST));
    channel_flip(3, target, 144'(1) << 140);
    ecc_sticky_allowed[STICKY_CORRECTED + 3] = 1;
    push_request(0, target);
    drain();
    csr_expect(REG_STICKY, 32'(1) << (STICKY_CORRECTED + 3), 32'hFF_0000);
    csr_write(REG_STICKY, 0);
    csr_expect(REG_STICKY, 32'(1) << (STICKY_CORRECTED + 3), 32'hFF_0000);
    csr_write(REG_STICKY, 32'(1) << (STICKY_CORRECTED + 3), 4'b1011);
    csr_expect(REG_STICKY, 32'(1) << (STICKY_CORRECTED + 3), 32'hFF_0000);
    csr_write(REG_STICKY, 32'(1) << (STICKY_CORRECTED + 3));
    csr_expect(REG_STICKY, 0, 32'hFF_0000);
    ecc_sticky_allowed = '0;

    // AXI4-Lite valid held across a core reset with 64-byte interleave set, then a register
    // write and read and a vector write and read in the first cycles after release
    set_interleave(1);
    fork
      assert_core_reset(CORE_RESET_CYCLES, int'(pick(TEST, period_ps / 2)));
      begin
        wait (core_rst_n == 1'b0);
        cycles(10);
        fork
          u_axi.write(REG_SLOT_CYCLES, 7, 4'hF, 0, 0, 0, response, done);
        join_none
        #1;
        u_axi.start_now();
        push_request(1, target, random_vector(TEST));
        push_request(0, target);
        wait fork;
        if (!done || response !== RESP_OKAY) fail("AXI4-Lite write held across core reset failed");
        csr_expect(REG_SLOT_CYCLES, 7);
      end
    join
    csr_expect(REG_CTRL, 0);
    drain();
    csr_write(REG_SLOT_CYCLES, 2);

    // Five 64-byte writes to one blocked vector
    set_interleave(1);
    set_timing(REG_TRC, 31);
    target = make_local(900, 2, 8) | 3;
    stalls = port_stalls;
    for (int i = 0; i < 5; i++) push_request(1, target, random_vector(TEST));
    push_request(0, target);
    drain();
    if (port_stalls - stalls < 30)
      fail($sformatf("five blocked 64-byte writes stalled the port for only %0d cycles", port_stalls - stalls));

    // Seventeen 16-byte writes to one blocked vector
    set_interleave(0);
    target = make_local(901, 5, SUBARRAYS / 2 + 1);
    stalls = port_stalls;
    for (int i = 0; i < 17; i++) push_request(1, target, random_vector(TEST));
    push_request(0, target);
    drain();
    if (port_stalls - stalls < 15)
      fail($sformatf("seventeen blocked writes stalled the port for only %0d cycles", port_stalls - stalls));
    set_timing(REG_TRC, 10);

    // Register masks, strobes and errors
    register_write_checks();
    end_run();
  endtask

  // MIXED TRAFFIC WITH OTHER TIMING REGISTERS
  task automatic test_mixed();
    default_strobes();
    watchdog_cycles = 40000;
    start_run();
    set_timing(REG_TRC, 16);
    set_timing(REG_TRRD, 3);
    set_deadline(400);
    fill_pool(48, 8);
    preload_pool();
    background_profile = PROFILE_RANDOM;
    background_write_percent = 40;
    background_rate = 80;
    stall_percent = 20;
    long_stall_percent = 1;
    background = 1;
    cycles(3000);
    set_interleave(1);
    preload_pool();
    background = 1;
    cycles(3000);
    set_interleave(0);
    set_timing(REG_TRC, 4);
    set_timing(REG_TRRD, 1);
    background = 1;
    cycles(2000);

    // Refresh time changed between bursts of traffic
    set_timing(REG_TRFC, 4);
    cycles(1000);
    set_timing(REG_TRFC, 30);
    cycles(1000);

    // Timing values below their range, under mixed traffic and then on one subarray
    set_timing(REG_TRC, 2);
    set_timing(REG_TRRD, 0);
    set_timing(REG_TRFC, 2);
    cycles(1000);
    hammer_subarray = int'(pick(TEST, SUBARRAYS));
    background_profile = PROFILE_HAMMER;
    cycles(1000);
    background = 0;
    drain();

    // Deadline holds at full load. No table is loaded, so every refresh is forced, and requests
    // wait in the window as each hold begins. 64-byte vectors with TRRD 7 need the longest hold
    // ahead of the deadline.
    set_timing(REG_TRFC, 20);
    set_deadline(320);
    stall_percent = 0;
    long_stall_percent = 0;
    set_interleave(1);
    set_timing(REG_TRRD, 7);
    preload_range(0, 512);
    background_profile = PROFILE_SEQUENTIAL;
    background_base = 0;
    background_span = 512;
    background_write_percent = 20;
    background_rate = 100;
    background = 1;
    cycles(3000);
    background = 0;
    drain();
    set_timing(REG_TRRD, 1);
    set_interleave(0);

    // Four subarrays under more requests than they can take, so that one waits at every hold.
    // A row cycle of 7 moves each refresh against the 16-cycle ticks.
    set_timing(REG_TRC, 7);
    fill_pool(64, 4096);
    foreach (address_pool[i]) address_pool[i][SUB_W-1:0] = SUB_W'(3 + 4 * (i % 4));
    preload_pool();
    background_profile = PROFILE_RANDOM;
    background = 1;
    cycles(3000);
    background = 0;
    drain();
    set_timing(REG_TRC, 10);
    set_timing(REG_TRFC, 20);
    set_deadline(DEADLINE_RESET);
    stall_percent = 0;
    long_stall_percent = 0;
    end_run();
  endtask

  // AXI4-LITE ACROSS RESETS
  localparam int RESET_CORE = 0;
  localparam int RESET_CSR = 1;
  localparam int RESET_CSR_IN_CORE = 2;
  localparam int RESET_CORE_IN_CSR = 3;
  localparam int RESET_CSR_THEN_CORE = 4;
  localparam int RESET_CORE_THEN_CSR = 5;
  localparam int RESET_CORE_TWICE = 6;
  localparam int RESET_CAPTURE_CORE = 7;   // in scan capture
  localparam int RESET_CAPTURE_CSR = 8;
  localparam int RESET_KINDS = 9;

  localparam int TRANSFER_ADDRESS_FIRST = 0;
  localparam int TRANSFER_DATA_FIRST = 1;
  localparam int TRANSFER_TOGETHER = 2;
  localparam int TRANSFER_READ = 3;

  localparam int SWEEP_CYCLES = 14;        // reset offsets from the first cycle of a transfer
  localparam int SLOT_CYCLES_RESET = 2;

  int      phase_hits [2][PHASES][2];      // reset alone, phase, first edge a csr_clk_out edge or not
  int      kind_cases [RESET_KINDS];
  longint  accept_least [RESET_KINDS];
  longint  accept_most [RESET_KINDS];

  function automatic string kind_name(input int kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_CSR: return "csr";
      RESET_CSR_IN_CORE: return "csr_in_core";
      RESET_CORE_IN_CSR: return "core_in_csr";
      RESET_CSR_THEN_CORE: return "csr_then_core";
      RESET_CORE_THEN_CSR: return "core_then_csr";
      RESET_CORE_TWICE: return "core_twice";
      RESET_CAPTURE_CORE: return "capture_core";
      default: return "capture_csr";
    endcase
  endfunction

  task automatic transfer_in_progress(input int transfer);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    case (transfer)
      TRANSFER_ADDRESS_FIRST: u_axi.write(REG_SCHED_LO, next_random(TEST), 4'hF, ORDER_ADDRESS_FIRST, 3, 3, response,
                                          done);
      TRANSFER_DATA_FIRST: u_axi.write(REG_SCHED_HI, next_random(TEST), 4'hF, ORDER_DATA_FIRST, 3, 3, response, done);
      TRANSFER_TOGETHER: u_axi.write(REG_SLOT_CYCLES, 100, 4'hF, ORDER_TOGETHER, 0, 3, response, done);
      default: u_axi.read(REG_SCHED_LO, 3, data, response, done);
    endcase
  endtask

  // The access offered from the first csr_clk_out edge after the last release
  task automatic first_access(input int choice, input logic [31:0] value, output logic [31:0] data,
                              output logic [1:0] response, output bit done);
    case (choice)
      0: u_axi.read(REG_SCHED_LO, 0, data, response, done);
      1: u_axi.read(REG_SLOT_CYCLES, 0, data, response, done);
      2: u_axi.write(REG_SCHED_HI, value, 4'hF, ORDER_TOGETHER, 0, 0, response, done);
      default: u_axi.write(REG_SLOT_CYCLES, value, 4'hF, ORDER_TOGETHER, 0, 0, response, done);
    endcase
  endtask

  task automatic apply_resets(input int kind, input int detail, input int offset);
    int other;
    other = int'(pick(TEST, period_ps / 2 - 10));
    case (kind)
      RESET_CORE, RESET_CAPTURE_CORE: assert_core_reset(CORE_RESET_CYCLES, offset);
      RESET_CSR, RESET_CAPTURE_CSR: assert_csr_reset(CSR_RESET_CYCLES, offset, 0);
      RESET_CSR_IN_CORE: begin
        fork
          assert_core_reset(CORE_RESET_CYCLES, offset);
          begin
            cycles(16 + detail);
            assert_csr_reset(CSR_RESET_CYCLES, other, 0);
          end
        join
      end
      RESET_CORE_IN_CSR: begin
        fork
          assert_csr_reset(3 * CORE_RESET_CYCLES / 4, offset, 0);
          begin
            cycles(6 + detail);
            assert_core_reset(CORE_RESET_CYCLES, other);
          end
        join
      end
      RESET_CSR_THEN_CORE: begin
        fork
          assert_csr_reset(CSR_RESET_CYCLES, offset, 0);
          begin
            cycles(detail);
            assert_core_reset(CORE_RESET_CYCLES, other);
          end
        join
      end
      RESET_CORE_THEN_CSR: begin
        // The csr reset ends from b + 1 to b + 16, across the divider restart
        fork
          assert_core_reset(CORE_RESET_CYCLES, offset);
          begin
            cycles(CORE_RESET_CYCLES - 2 * CSR_RESET_CYCLES + detail);
            assert_csr_reset(CSR_RESET_CYCLES, other, 0);
          end
        join
      end
      RESET_CORE_TWICE: assert_core_reset(CORE_RESET_CYCLES, offset, detail);
      default: ;
    endcase
  endtask

  task automatic reset_case(input int kind, input int transfer, input int delay, input int detail);
    logic [31:0] marker;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    longint      start;
    longint      release_edge;
    longint      accept_edge;
    int          choice;
    int          phase;
    bit          first_on_edge;
    int          releases;

    // Registers away from their reset values
    marker = next_random(TEST) | 32'h100;
    csr_write(REG_SCHED_LO, marker);
    csr_write(REG_SCHED_HI, ~marker);
    csr_write(REG_SLOT_CYCLES, 3 + pick(TEST, 250));
    choice = kind_cases[kind] % 4;
    value = (choice == 2) ? next_random(TEST) : 32'(3 + pick(TEST, 250));

    // A transfer from the next csr_clk_out edge, and the resets from its cycle delay
    @(posedge csr_clk_out);
    @(negedge core_clk);
    start = scan_mode ? cycle + 1 : cycle + 2;
    fork
      transfer_in_progress(transfer);
    join_none
    until_cycle(start + delay - 2);
    fork
      apply_resets(kind, detail, int'(pick(TEST, period_ps / 2 - 10)));
      begin
        wait (core_rst_n == 1'b0 || csr_rst_n == 1'b0);
        phase = u_axi.transfer_phase();
        first_on_edge = rise_ps != edge_ps(cycle);
        if (kind <= RESET_CSR) phase_hits[kind][phase][first_on_edge]++;
        u_axi.ready_hold = 1;

        // The master drops its transfer at the last release and offers the next one at once
        releases = (kind == RESET_CORE_TWICE) ? 2 : 1;
        while (releases > 0) begin
          wait (core_rst_n === 1'b1 && csr_rst_n === 1'b1);
          releases--;
          if (releases > 0) wait (core_rst_n == 1'b0);
        end
        release_edge = cycle + 1;
        u_axi.hold_off = 1;
        u_axi.drop_now();
        fork
          first_access(choice, value, data, response, done);
        join_none
        #1;                                // the access queues its command
        u_axi.start_now();
        u_axi.hold_off = 0;
        wait fork;
        u_axi.ready_hold = 0;

        accept_edge = (u_axi.first_handshake_ps - period_ps / 2) / period_ps + 1;
        if (!done)
          fail($sformatf("%s reset: the first access after it did not complete", kind_name(kind)));
        else if (response !== RESP_OKAY)
          fail($sformatf("%s reset: the first access after it answered %0d", kind_name(kind), response));
        else if (choice == 0 && data !== 0)
          fail($sformatf("%s reset: SCHED_LO reads %h after it", kind_name(kind), data));
        else if (choice == 1 && data !== SLOT_CYCLES_RESET)
          fail($sformatf("%s reset: SLOT_CYCLES reads %0d after it", kind_name(kind), data));

        // A core reset that ends last lets the first transfer in at b + 14
        if (done && (kind == RESET_CORE || kind == RESET_CSR_IN_CORE || kind == RESET_CSR_THEN_CORE ||
                     kind == RESET_CORE_TWICE) && accept_edge != edge_b + 14)
          fail($sformatf("%s reset: the first access after it was taken at b + %0d", kind_name(kind),
                         accept_edge - edge_b));
        if (done) begin
          if (accept_edge - release_edge < accept_least[kind]) accept_least[kind] = accept_edge - release_edge;
          if (accept_edge - release_edge > accept_most[kind]) accept_most[kind] = accept_edge - release_edge;
        end
      end
    join
    kind_cases[kind]++;

    // Every register of the case at its reset value, or as the first access wrote it
    csr_expect(REG_SCHED_LO, 0);
    csr_expect(REG_SCHED_HI, (choice == 2) ? value : 0);
    csr_expect(REG_SLOT_CYCLES, (choice == 3) ? value : SLOT_CYCLES_RESET);
    csr_expect(REG_CTRL, 0);
  endtask

  task automatic test_csr_resets();
    default_strobes();
    watchdog_cycles = 120000;
    start_run();
    csr_reset_cases();
    end_run();
  endtask

  task automatic csr_reset_cases();
    fill_pool(128, 4096);
    preload_pool();
    background_profile = PROFILE_RANDOM;
    background_write_percent = 30;
    background_rate = 50;
    background = 1;
    foreach (accept_least[k]) begin
      accept_least[k] = 1 << 30;
      accept_most[k] = 0;
    end

    // Each reset alone at its minimum length, from each cycle of each kind of transfer
    for (int kind = RESET_CORE; kind <= RESET_CSR; kind++)
      for (int transfer = TRANSFER_ADDRESS_FIRST; transfer <= TRANSFER_READ; transfer++)
        for (int delay = 1; delay <= SWEEP_CYCLES; delay++) reset_case(kind, transfer, delay, 0);

    // Both resets, overlapping in either order and one inside the other
    for (int detail = 0; detail < 4; detail++) begin
      reset_case(RESET_CSR_IN_CORE, detail, 1 + 2 * detail, detail);
      reset_case(RESET_CORE_IN_CSR, detail, 2 + 2 * detail, detail);
    end
    for (int detail = 0; detail < 14; detail += 2)
      reset_case(RESET_CSR_THEN_CORE, detail % 4, 1 + detail, detail);
    for (int detail = 0; detail < 16; detail++)
      reset_case(RESET_CORE_THEN_CSR, detail % 4, 1 + detail % 8, detail);

    // A second core reset from each edge of the divider restart after the first
    for (int gap = 1; gap <= 14; gap++) reset_case(RESET_CORE_TWICE, gap % 4, 1 + gap % 8, gap);

    for (int kind = RESET_CORE; kind <= RESET_CSR; kind++)
      for (int phase = 0; phase < PHASE_NONE; phase++)
        for (int on_edge = 0; on_edge < 2; on_edge++)
          if (phase_hits[kind][phase][on_edge] == 0)
            fail($sformatf("%s reset never met transfer phase %0d with its first edge %s a csr_clk_out edge",
                           kind_name(kind), phase, on_edge ? "on" : "off"));
    for (int kind = 0; kind < RESET_CAPTURE_CORE; kind++) begin
      $display("FIGURE first_access_least_edges_%s %0d", kind_name(kind), accept_least[kind]);
      $display("FIGURE first_access_most_edges_%s %0d", kind_name(kind), accept_most[kind]);
      $display("FIGURE reset_cases_%s %0d", kind_name(kind), kind_cases[kind]);
    end
    background = 0;
  endtask

  // Scan capture: scan_mode high and scan_en low, so csr_clk runs on core_clk and the gate follows
  // the core reset
  task automatic test_csr_resets_capture();
    default_strobes();
    watchdog_cycles = 40000;
    start_run();
    capture_reset_cases();
    end_run();
  endtask

  task automatic capture_reset_cases();
    fill_pool(128, 4096);
    preload_pool();
    background_profile = PROFILE_RANDOM;
    background_write_percent = 30;
    background_rate = 50;
    background = 1;
    foreach (accept_least[k]) begin
      accept_least[k] = 1 << 30;
      accept_most[k] = 0;
    end

    // Capture starts at a falling edge with csr_clk low, so csr_clk takes no extra edge
    @(posedge csr_clk_out);
    cycles(2);
    scan_mode = 1;
    for (int transfer = TRANSFER_ADDRESS_FIRST; transfer <= TRANSFER_READ; transfer++)
      for (int delay = 1; delay <= 6; delay++) reset_case(RESET_CAPTURE_CORE, transfer, delay, 0);
    for (int transfer = TRANSFER_ADDRESS_FIRST; transfer <= TRANSFER_READ; transfer++)
      reset_case(RESET_CAPTURE_CSR, transfer, 2 + transfer, 0);

    // Capture ends inside a core reset, while the divider is held
    fork
      assert_core_reset(CORE_RESET_CYCLES, int'(pick(TEST, period_ps / 2)));
      begin
        wait (core_rst_n == 1'b0);
        cycles(20);
        scan_mode = 0;
      end
    join
    for (int kind = RESET_CAPTURE_CORE; kind <= RESET_CAPTURE_CSR; kind++) begin
      $display("FIGURE first_access_least_edges_%s %0d", kind_name(kind), accept_least[kind]);
      $display("FIGURE first_access_most_edges_%s %0d", kind_name(kind), accept_most[kind]);
      $display("FIGURE reset_cases_%s %0d", kind_name(kind), kind_cases[kind]);
    end
    background = 0;
  endtask

  // MAIN
  // Each test runs from an initial block of its own, which keeps the simulator's code for any
  // one process small enough to compile quickly.
  string chosen = "";

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      lane_state[c] = LANE_DOWN;
      rx_release_cycle[c] = 0;
      lane_up_earliest[c] = 0;
    end
    $readmemh("tests/cases/hsiao_columns.hex", hsiao_columns);
    for (int i = 0; i < 64; i++) begin
      if ($countones(hsiao_columns[i]) != 3 && $countones(hsiao_columns[i]) != 5) begin
        $display("BENCH FAIL column table tests/cases/hsiao_columns.hex not loaded");
        $finish;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    for (int stream = 0; stream < 4; stream++) random_state[stream] = mix64(64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'(stream));
    $display("test %s seed %0d period %0d ps", test_name, seed, period_ps);
    case (test_name)
      "workload", "wander", "order", "ecc", "backpressure", "sparse", "resets", "reset_all", "refresh", "credits",
      "mixed", "csr_resets", "csr_resets_capture": chosen = test_name;
      // A fault run starts nothing here: a second top drives the bench through its tasks
      "faults": chosen = test_name;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  initial begin
    wait (chosen != "");
    if (chosen == "workload") test_workload();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "wander") test_wander();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "order") test_ordering();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "ecc") test_ecc();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "backpressure") test_backpressure();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "sparse") test_sparse();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "resets") test_resets();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "reset_all") test_reset_sweep();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "refresh") test_refresh();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "credits") test_credits();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "mixed") test_mixed();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "csr_resets") test_csr_resets();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "csr_resets_capture") test_csr_resets_capture();
  end

endmodule
