// Port rules at the compute, AXI4-Lite and TSV command ports.
module etc_ports_tb;

  import kinross_etc_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // CLOCKS, RESETS AND PORTS
  localparam int PERIOD_PS = 1000;

  int                  period_ps = PERIOD_PS;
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
  logic                cmp_rsp_ready = 1;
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

  logic                wbc_out_valid;
  logic [VECTOR_W-1:0] wbc_out_data;

  logic [CMD_W-1:0]    tx_cmd [CHANNELS];
  logic [CODE_W-1:0]   tx_wdata [CHANNELS];
  logic [CODE_W-1:0]   rx_data [CHANNELS];
  logic [3:0]          rx_valid;
  logic [15:0]         scan_out;

  bit                  checking = 0;
  bit                  axi_abort = 0;
  bit                  axi_quiet = 1;
  string               test_name;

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
    .wbc_in_valid  (1'b0),
    .wbc_in_data   ('0),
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // EDRAM CHANNELS
  // The die models hold the data and answer reads. Their own timing checks get the loosest legal
  // values, because the values in force change with the csr resets here, and the timing rules are
  // judged below at the command ports.
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    bit          launch_toggle;
    int unsigned launch_local;
    longint      launch_edge_ps;
    longint      launch_command_cycle;

    etc_tb_edram_channel #(.CHANNEL(c)) u_edram (
      .core_clk, .cycle, .tx_cmd(tx_cmd[c]), .tx_wdata(tx_wdata[c]), .rx_clk(rx_clk[c]), .rx_data(rx_data[c]),
      .rx_valid(rx_valid[c]), .period_ps, .checking, .access_forbidden(1'b0), .refresh_forbidden(1'b0),
      .refresh_tracking(1'b0), .sixty_four_byte(1'b0), .quarters_together(1'b0), .trc(4), .trrd(1), .trfc(4),
      .age_limit(UNCHECKED), .interval_limit(UNCHECKED),
      .launch_toggle, .launch_local, .launch_edge_ps, .launch_command_cycle);

    initial begin
      u_edram.initial_phase_ps = 173 + 229 * c;
      u_edram.random_state = 64'(c + 11);
      u_edram.strobe_configured = 1;
    end
  end

  // AXI4-LITE MASTER
  etc_tb_axi_master u_axi (
    .aclk(csr_clk_out), .abort(axi_abort), .in_reset(1'b0), .quiet(axi_quiet),
    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr), .wvalid(axi_wvalid), .wready(axi_wready),
    .wdata(axi_wdata), .wstrb(axi_wstrb), .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr), .rvalid(axi_rvalid), .rready(axi_rready),
    .rdata(axi_rdata), .rresp(axi_rresp));

  // ERRORS
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int model_errors();
    return u_axi.errors + channel[0].u_edram.errors + channel[1].u_edram.errors + channel[2].u_edram.errors +
           channel[3].u_edram.errors;
  endfunction

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h0000_0000_0050_7254;

  function automatic bit [63:0] next_random();
    random_state = random_state + GOLDEN_GAMMA;
    return mix64(random_state);
  endfunction

  function automatic int unsigned pick(input int unsigned count);
    bit [63:0] value;
    value = next_random();
    return int'(value[62:0] % 63'(count));
  endfunction

  function automatic bit [VECTOR_W-1:0] random_vector();
    bit [VECTOR_W-1:0] value;
    for (int i = 0; i < VECTOR_W / 64; i++) value[64*i +: 64] = next_random();
    return value;
  endfunction

  // SCOREBOARD
  // Memory is kept per quarter location, so a change of interleave reads what the other mapping
  // wrote. After a core reset every location is unknown until it is written again, because
  // refresh stops during the reset.
  typedef struct {
    bit                write;
    bit [ADDR_W-1:0]   address;
    bit [VECTOR_W-1:0] data;
  } offer_t;

  typedef struct {
    longint            serial;
    bit                write;
    bit [ADDR_W-1:0]   address;
    bit                interleave;
    bit [VECTOR_W-1:0] data;
    bit [3:0]          known;
  } expected_t;

  bit [QUARTER_W-1:0]  quarter_memory [int unsigned];
  bit                  memory_forgotten = 0;
  bit                  core_interleave = 0;     // interleave that the core applies to the next request
  expected_t           pending [$];
  longint              serial = 0;
  longint              accepted_total = 0;
  longint              responses_total = 0;
  longint              reads_checked = 0;
  longint              last_answered = -1;       // serial of the last response
  bit                  check_data = 1;           // off while a lane reset leaves errors and lost writes
  longint              error_responses = 0;

  function automatic void accept(input offer_t request);
    expected_t   entry;
    int unsigned key;
    entry.serial = serial++;
    entry.write = request.write;
    entry.address = request.address;
    entry.interleave = core_interleave;
    entry.data = '0;
    entry.known = '0;
    for (int q = 0; q < 4; q++) begin
      key = memory_key(quarter_channel(request.address, core_interleave, q),
                       quarter_local(request.address, core_interleave, q));
      if (request.write) begin
        quarter_memory[key] = request.data[QUARTER_W*q +: QUARTER_W];
      end else if (quarter_memory.exists(key)) begin
        entry.known[q] = 1;
        entry.data[QUARTER_W*q +: QUARTER_W] = quarter_memory[key];
      end else begin
        entry.known[q] = !memory_forgotten;
      end
    end
    pending.push_back(entry);
    accepted_total++;
  endfunction

  function automatic void respond();
    expected_t entry;
    if (pending.size() == 0) begin
      fail("response with no request outstanding");
      return;
    end
    entry = pending.pop_front();
    responses_total++;
    last_answered = entry.serial;
    if (!check_data) begin
      if (cmp_rsp_error === 1'b1) error_responses++;
      return;
    end
    if (cmp_rsp_error !== 1'b0) begin
      fail($sformatf("%s %0d to %h completed with error %b", entry.write ? "write" : "read", entry.serial,
                     entry.address, cmp_rsp_error));
      return;
    end
    if (entry.write) begin
      if (cmp_rsp_rdata !== '0) fail($sformatf("write %0d to %h responded with nonzero data", entry.serial, entry.address));
      return;
    end
    for (int q = 0; q < 4; q++) begin
      if (entry.known[q] && cmp_rsp_rdata[QUARTER_W*q +: QUARTER_W] !== entry.data[QUARTER_W*q +: QUARTER_W])
        fail($sformatf("read %0d to %h (interleave %0d) quarter %0d: data %h, expected %h", entry.serial,
                       entry.address, entry.interleave, q, cmp_rsp_rdata[QUARTER_W*q +: QUARTER_W],
                       entry.data[QUARTER_W*q +: QUARTER_W]));
    end
    if (entry.known != 0) reads_checked++;
  endfunction

  // Core reset: outstanding requests are dropped, and the eDRAM keeps nothing
  function automatic void drop_all();
    pending.delete();
    quarter_memory.delete();
    memory_forgotten = 1;
    core_interleave = 0;
  endfunction

  // REQUEST TRAFFIC
  localparam int TRAFFIC_TARGETS = 0;       // reads and writes to the addresses in targets
  localparam int TRAFFIC_STREAM = 1;        // 64-byte writes to block 0 of stream_channel
  localparam int TRAFFIC_SWEEP = 2;         // reads walk sweep_span vectors, writes half a span ahead
  localparam int TRAFFIC_NARROW = 3;        // 16-byte writes to subarray 0
  localparam int TRAFFIC_READBACK = 4;      // reads of targets in order

  bit                  offer_enable = 0;
  int                  traffic = TRAFFIC_TARGETS;
  int                  write_percent = 40;
  bit [ADDR_W-1:0]     targets [$];
  int                  stream_channel = 2;
  longint              stream_count = 0;
  bit [ADDR_W-1:0]     sweep_base = '0;
  int                  sweep_span = 256;
  int                  readback_index = 0;
  offer_t              offered;

  function automatic offer_t next_offer();
    offer_t request;
    if (traffic == TRAFFIC_STREAM) begin
      request.write = 1;
      request.address = ADDR_W'((stream_count << 4) | longint'(stream_channel));
      stream_count++;
    end else if (traffic == TRAFFIC_NARROW) begin
      request.write = 1;
      request.address = ADDR_W'(stream_count << SUB_W);
      stream_count++;
    end else if (traffic == TRAFFIC_READBACK) begin
      request.write = 0;
      request.address = targets[readback_index % targets.size()];
      readback_index++;
    end else if (traffic == TRAFFIC_SWEEP) begin
      request.write = pick(100) < write_percent;
      request.address = sweep_base + ADDR_W'((stream_count + (request.write ? sweep_span / 2 : 0)) % sweep_span);
      stream_count++;
    end else begin
      request.write = pick(100) < write_percent;
      request.address = targets[pick(targets.size())];
    end
    request.data = request.write ? random_vector() : '0;
    return request;
  endfunction

  // CORE RESET AT THE PORTS
  // Edge a is the first core_clk edge to sample core_rst_n low and edge b the first to sample it
  // high again. Edges a + 2 to b + 1 are in reset. Edges are numbered by the value of cycle that
  // the clocked processes read at them.
  bit                  core_port_high = 1;
  longint              reset_a = -1;
  longint              reset_b = -1;
  bit                  in_core_reset = 0;
  longint              reset_edges_checked = 0;
  longint              reset_violations = 0;        // edges with ready or response valid high in reset
  longint              reset_first_violation = -1;  // edge of the first, counted from a
  longint              ready_back = -1;             // first edge after b with cmp_req_ready high
  longint              ready_in_reset = 0;
  longint              response_in_reset = 0;
  bit                  ready_sampled = 0;
  bit                  response_sampled = 0;

  function automatic void track_core_reset();
    if (core_rst_n !== 1'b1 && core_port_high) begin
      core_port_high = 0;
      reset_a = cycle;
      reset_first_violation = -1;
      ready_back = -1;
    end else if (core_rst_n === 1'b1 && !core_port_high) begin
      core_port_high = 1;
      reset_b = cycle;
    end
    in_core_reset = core_port_high ? (reset_b >= 0 && cycle <= reset_b + 1) : (cycle >= reset_a + 2);
    if (core_port_high && cycle > reset_b && ready_back < 0 && cmp_req_ready === 1'b1) ready_back = cycle;
    ready_sampled = cmp_req_ready === 1'b1;
    response_sampled = cmp_rsp_valid === 1'b1;
  endfunction

  function automatic void check_reset_edge();
    if (!in_core_reset) return;
    reset_edges_checked++;
    if (cmp_req_ready !== 1'b0) ready_in_reset++;
    if (cmp_rsp_valid !== 1'b0) response_in_reset++;
    if (cmp_req_ready !== 1'b0 || cmp_rsp_valid !== 1'b0) begin
      reset_violations++;
      if (reset_first_violation < 0) reset_first_violation = cycle - reset_a;
    end
  endfunction

  // DIE TIMING AT THE COMMAND PORTS
  // Accesses to one subarray at least TRC apart, accesses of a channel at least TRRD apart, an
  // access at least TRFC after a refresh of its subarray began, and a refresh at least TRC after
  // the last access to its subarray.
  localparam longint LONG_AGO = -100000;

  bit                  timing_on = 0;
  bit                  stretch_armed = 0;          // a csr reset has begun
  longint              stretch_end = -1;           // first edge after it with nothing outstanding
  int                  rule_trc = 10;
  int                  rule_trrd = 1;
  int                  rule_trfc = 20;
  longint              last_access [CHANNELS][SUBARRAYS];
  longint              refresh_start [CHANNELS][SUBARRAYS];
  longint              last_activate [CHANNELS];
  longint              accesses_checked = 0;
  longint              refreshes_checked = 0;
  longint              row_cycle_violations = 0;
  longint              activate_violations = 0;
  longint              refresh_time_violations = 0;
  longint              refresh_row_violations = 0;
  longint              commands_broken = 0;
  int                  timing_reports = 0;

  function automatic void timing_restart();
    for (int c = 0; c < CHANNELS; c++) begin
      last_activate[c] = LONG_AGO;
      for (int s = 0; s < SUBARRAYS; s++) begin
        last_access[c][s] = LONG_AGO;
        refresh_start[c][s] = LONG_AGO;
      end
    end
    accesses_checked = 0;
    refreshes_checked = 0;
    row_cycle_violations = 0;
    activate_violations = 0;
    refresh_time_violations = 0;
    refresh_row_violations = 0;
    commands_broken = 0;
    timing_reports = 0;
    stretch_armed = 0;
    stretch_end = -1;
  endfunction

  function automatic void timing_report(input int channel_number, input string message);
    timing_reports++;
    if (timing_reports <= 6) $display("  violation cycle %0d channel %0d: %s", cycle, channel_number, message);
  endfunction

  function automatic void check_commands();
    logic [CMD_W-1:0] command;
    int unsigned      subarray;
    longint           counted;
    if (!timing_on) return;
    for (int c = 0; c < CHANNELS; c++) begin
      command = tx_cmd[c];
      counted = timing_violations();
      if (command[0] === 1'b1) begin
        subarray = int'(command[CMD_SUB +: SUB_W]);
        accesses_checked++;
        if (cycle - last_access[c][subarray] < rule_trc) begin
          row_cycle_violations++;
          timing_report(c, $sformatf("subarray %0d accessed %0d cycles after its last access, TRC %0d", subarray,
                                     cycle - last_access[c][subarray], rule_trc));
        end
        if (cycle - last_activate[c] < rule_trrd) begin
          activate_violations++;
          timing_report(c, $sformatf("activates %0d cycles apart, TRRD %0d", cycle - last_activate[c], rule_trrd));
        end
        if (cycle - refresh_start[c][subarray] < rule_trfc) begin
          refresh_time_violations++;
          timing_report(c, $sformatf("subarray %0d accessed %0d cycles after its refresh began, TRFC %0d", subarray,
                                     cycle - refresh_start[c][subarray], rule_trfc));
        end
        last_access[c][subarray] = cycle;
        last_activate[c] = cycle;
      end
      if (command[CMD_REF_VALID] === 1'b1) begin
        subarray = int'(command[CMD_REF_SUB +: SUB_W]);
        refreshes_checked++;
        if (cycle - last_access[c][subarray] < rule_trc) begin
          refresh_row_violations++;
          timing_report(c, $sformatf("subarray %0d refreshed %0d cycles after its last access, TRC %0d", subarray,
                                     cycle - last_access[c][subarray], rule_trc));
        end
        refresh_start[c][subarray] = cycle;
      end
      if (timing_violations() != counted) commands_broken++;
    end
  endfunction

  function automatic longint timing_violations();
    return row_cycle_violations + activate_violations + refresh_time_violations + refresh_row_violations;
  endfunction

  // WRITE-BUFFER QUARTERS AT THE PORTS
  // A 64-byte write puts four quarters into the buffer of its channel at acceptance, and a
  // 16-byte write one quarter into the buffer of every channel. Each quarter leaves with its write
  // command on tx_cmd. Ready must be high at an edge at which at most 12 quarters of every channel
  // have been in use since credit_allowance edges before, at most 15 requests are outstanding (so
  // a window entry and four reorder slots are free), and no write was accepted at the three edges
  // before (64-byte) or at the edge before (16-byte). At the edge after a 16-byte write, ready may
  // be high only if that write left at most 12 quarters in use on every channel.
  localparam int CREDIT_QUARTERS = 12;
  localparam int CREDIT_REQUESTS = 15;

  bit                  credit_on = 0;
  int                  credit_allowance = 0;
  int                  quarters_in_use [CHANNELS] = '{default: 0};
  int                  busiest = 0;                 // quarters in use on the fullest channel
  int                  quarters_peak = 0;
  int                  in_use_history [$];
  longint              last_write_accept = LONG_AGO;
  longint              credit_checked = 0;
  longint              credit_misses = 0;
  longint              hold_checked = 0;
  longint              hold_misses = 0;
  longint              writes_accepted = 0;
  int                  credit_reports = 0;

  function automatic void credit_restart();
    in_use_history.delete();
    last_write_accept = LONG_AGO;
    credit_checked = 0;
    credit_misses = 0;
    hold_checked = 0;
    hold_misses = 0;
    writes_accepted = 0;
    credit_reports = 0;
    quarters_peak = busiest;
  endfunction

  function automatic void check_credits(input bit accepted);
    bit settled;

    // A quarter has left once its command is on the port, in the cycle that ends at this edge
    busiest = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (tx_cmd[c][0] === 1'b1 && tx_cmd[c][1] === 1'b1) quarters_in_use[c]--;
      if (quarters_in_use[c] > busiest) busiest = quarters_in_use[c];
    end
    in_use_history.push_back(busiest);
    while (in_use_history.size() > credit_allowance + 1) void'(in_use_history.pop_front());
    settled = in_use_history.size() == credit_allowance + 1;
    foreach (in_use_history[i]) if (in_use_history[i] > CREDIT_QUARTERS) settled = 0;

    if (credit_on && core_interleave && cycle - last_write_accept <= 3) begin
      hold_checked++;
      if (cmp_req_ready === 1'b1) begin
        hold_misses++;
        if (credit_reports++ < 6)
          $display("  violation cycle %0d: ready high %0d cycles after a 64-byte write", cycle, cycle - last_write_accept);
      end
    end else if (credit_on && !core_interleave && cycle - last_write_accept == 1) begin
      if (busiest > CREDIT_QUARTERS) hold_checked++;
      if (cmp_req_ready === 1'b1 && busiest > CREDIT_QUARTERS) begin
        hold_misses++;
        if (credit_reports++ < 6)
          $display("  violation cycle %0d: ready high after a 16-byte write with %0d quarters in use", cycle, busiest);
      end
    end else if (credit_on && settled && pending.size() <= CREDIT_REQUESTS) begin
      credit_checked++;
      if (cmp_req_ready !== 1'b1) begin
        credit_misses++;
        if (credit_reports++ < 6)
          $display("  violation cycle %0d: ready low with %0d quarters in use, %0d requests outstanding", cycle,
                   busiest, pending.size());
      end
    end

    if (accepted && cmp_req_write) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (!core_interleave || c == stream_channel) quarters_in_use[c] += core_interleave ? 4 : 1;
        if (quarters_in_use[c] > quarters_peak) quarters_peak = quarters_in_use[c];
      end
      last_write_accept = cycle;
      writes_accepted++;
    end
  endfunction

  // ACCESSES AROUND A LANE RESET
  // After rx_rst_nN falls, accesses may reach tx_cmdN for 10 core cycles, and then none until the
  // drain time has passed after it rises. An access seen at an edge was launched at the edge before.
  localparam int LANE_STOP_CYCLES = 10;

  longint              lane_fall_ps [CHANNELS] = '{default: -1};
  longint              lane_rise_ps [CHANNELS] = '{default: -1};
  longint              lane_last_ps [CHANNELS] = '{default: -1};   // latest access after the fall, from the fall
  longint              lane_violations = 0;

  function automatic void check_lane_commands();
    longint launch_ps;
    longint after_ps;
    launch_ps = $time - period_ps;
    for (int c = 0; c < CHANNELS; c++) begin
      if (lane_fall_ps[c] < 0 || tx_cmd[c][0] !== 1'b1 || launch_ps < lane_fall_ps[c]) continue;
      if (lane_rise_ps[c] >= 0 && launch_ps >= lane_rise_ps[c] + DRAIN_CYCLES * period_ps) continue;
      after_ps = launch_ps - lane_fall_ps[c];
      if (after_ps <= LANE_STOP_CYCLES * period_ps) begin
        if (after_ps > lane_last_ps[c]) lane_last_ps[c] = after_ps;
      end else begin
        lane_violations++;
        if (lane_violations <= 6)
          $display("  violation cycle %0d channel %0d: access launched %0d ps after rx_rst_n%0d fell", cycle, c,
                   after_ps, c);
      end
    end
  endfunction

  // PORT MONITOR AND DRIVER
  always @(posedge core_clk) begin
    bit accepted;
    bit responded;
    accepted = cmp_req_valid && cmp_req_ready === 1'b1;
    responded = cmp_rsp_valid === 1'b1 && cmp_rsp_ready;
    track_core_reset();
    if (checking) begin
      check_reset_edge();
      check_commands();
      check_lane_commands();
      if (traffic == TRAFFIC_STREAM || traffic == TRAFFIC_NARROW) check_credits(accepted);
      if (!in_core_reset) begin
        if (responded) respond();
        if (accepted) accept(offered);
      end
      if (in_core_reset && cycle == reset_a + 2) drop_all();
      if (timing_on && stretch_armed && pending.size() == 0) begin
        timing_on = 0;
        stretch_end = cycle;
      end
    end

    if (!cmp_req_valid || accepted) begin
      if (offer_enable) begin
        offered = next_offer();
        cmp_req_valid <= 1;
        cmp_req_write <= offered.write;
        cmp_req_addr <= offered.address;
        cmp_req_wdata <= offered.data;
      end else begin
        cmp_req_valid <= 0;
      end
    end
  end

  // CLOCK AND CYCLE COUNT
  initial begin
    forever begin
      #(PERIOD_PS / 2);
      core_clk = 1;
      #(PERIOD_PS - PERIOD_PS / 2);
      core_clk = 0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  initial begin
    wait (cycle > 60000);
    $display("FAIL %s: still running at cycle %0d", test_name, cycle);
    $fatal(1);
  end

  // HELPERS
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic until_cycle(input longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic drain(input int limit = 20000);
    longint start;
    start = cycle;
    offer_enable = 0;
    while ((cmp_req_valid || pending.size() > 0) && cycle - start < limit) @(negedge core_clk);
    if (cmp_req_valid || pending.size() > 0)
      fail($sformatf("%0d requests still outstanding %0d cycles after traffic stopped", pending.size(), limit));
    cycles(4);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit         done;
    u_axi.write(address, data, 4'hF, ORDER_TOGETHER, 0, 0, response, done);
    if (!done || response !== RESP_OKAY)
      fail($sformatf("AXI4-Lite write of %h to %h: done %b response %0d", data, address, done, response));
    @(negedge core_clk);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    u_axi.read(address, 0, data, response, done);
    if (!done || response !== RESP_OKAY)
      fail($sformatf("AXI4-Lite read of %h: done %b response %0d", address, done, response));
    @(negedge core_clk);
  endtask

  task automatic check_conflict_sticky(output logic [31:0] sticky);
    csr_read(REG_STICKY, sticky);
    if (sticky[STICKY_CONFLICT +: 4] !== 4'b0) fail($sformatf("command to a busy subarray reported, STICKY %h", sticky));
  endtask

  // All resets are held from power-up and released together between two edges
  task automatic power_up();
    longint release_edge;
    until_cycle(20);
    checking = 1;
    until_cycle(100);
    #(317);
    core_rst_n = 1;
    csr_rst_n = 1;
    rx_rst_n = '1;
    release_edge = cycle;
    while (ready_back < 0 && cycle < release_edge + 400) @(negedge core_clk);
    if (ready_back < 0 || ready_back - reset_b > READY_AFTER_RESET)
      fail($sformatf("cmp_req_ready not high within %0d cycles of power-up", READY_AFTER_RESET));
    axi_quiet = 0;
  endtask

  // The reset falls offset_ps after a falling edge and rises as many picoseconds after the falling
  // edge that follows the last edge to sample it low.
  task automatic csr_reset_pulse(input int offset_ps);
    @(negedge core_clk);
    #(offset_ps);
    axi_quiet = 1;
    axi_abort = 1;
    csr_rst_n = 0;
    stretch_armed = 1;
    repeat (2 * CSR_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #(offset_ps);
    csr_rst_n = 1;
    axi_abort = 0;
    cycles(4);
    axi_quiet = 0;
  endtask

  // With busy set the reset falls so that edge a comes two edges after one, within 200, that
  // offered a transfer on both compute ports. Edge a + 2 is then four edges after it, which is
  // also where the next 64-byte vector is offered, so it would otherwise be likely to see both
  // ports high.
  task automatic core_reset_pulse(input int offset_ps, input bit busy = 0);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (busy && !(ready_sampled && response_sampled) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (busy) @(negedge core_clk);
    #(offset_ps);
    axi_quiet = 1;
    axi_abort = 1;
    core_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #(offset_ps);
    core_rst_n = 1;
    axi_abort = 0;
    @(negedge core_clk);
  endtask

  task automatic set_timing(input int trc, input int trrd, input int trfc, input bit interleave);
    logic [31:0] data;
    csr_write(REG_TRC, trc);
    csr_write(REG_TRRD, trrd);
    csr_write(REG_TRFC, trfc);
    csr_write(REG_CTRL, 32'(interleave));
    csr_read(REG_TRC, data);
    if (data !== 32'(trc)) fail($sformatf("TRC reads %0d after writing %0d", data, trc));
    core_interleave = interleave;
  endtask

  task automatic finish_test(input longint violations);
    int total;
    total = errors + model_errors();
    if (violations == 0 && total == 0) begin
      $display("PASS %s", test_name);
      $finish;
    end else begin
      $display("FAIL %s: %0d rule violations, %0d other errors", test_name, violations, total);
      $fatal(1);
    end
  endtask

  // TEST 1: DIE TIMING THROUGH CSR RESETS
  // The values in force are written with nothing outstanding, and the check starts once every
  // refresh begun under the reset values has ended. It stops at the first edge after a csr reset
  // with nothing outstanding, where the core may take the reset values. The stretch must last
  // until the traffic stops, or the resets were not seen under traffic.
  task automatic timing_run(input string name, input int trc, input int trrd, input int trfc, input bit interleave,
                            input int resets, input int first_reset, input int reset_spacing,
                            inout longint violations);
    longint      start;
    longint      traffic_end;
    logic [31:0] sticky;
    string       verdict;

    set_timing(trc, trrd, trfc, interleave);
    cycles(80);
    rule_trc = trc;
    rule_trrd = trrd;
    rule_trfc = trfc;
    timing_restart();
    timing_on = 1;
    traffic = TRAFFIC_TARGETS;
    write_percent = 40;
    offer_enable = 1;
    start = cycle;
    for (int i = 0; i < resets; i++) begin
      until_cycle(start + first_reset + i * reset_spacing);
      csr_reset_pulse(int'(pick(PERIOD_PS / 2)));
    end
    until_cycle(start + first_reset + (resets - 1) * reset_spacing + 2 * CSR_RESET_CYCLES + 400);
    traffic_end = cycle;
    offer_enable = 0;
    drain();
    if (timing_on) fail("timing check still on after the drain");
    timing_on = 0;
    if (stretch_end < traffic_end)
      fail($sformatf("nothing outstanding at cycle %0d, before the traffic stopped at %0d", stretch_end, traffic_end));
    if (accesses_checked < 100 || refreshes_checked == 0)
      fail($sformatf("only %0d accesses and %0d refreshes checked", accesses_checked, refreshes_checked));
    check_conflict_sticky(sticky);
    verdict = (timing_violations() == 0) ? "pass" : "fail";
    $display("%s: TRC %0d TRRD %0d TRFC %0d, %0d csr resets, checked cycles %0d to %0d, %0d accesses %0d refreshes",
             name, trc, trrd, trfc, resets, start, stretch_end, accesses_checked, refreshes_checked);
    $display("%s: violations row cycle %0d, activate spacing %0d, refresh time %0d, refresh in row cycle %0d, on %0d command words, STICKY %h: %s",
             name, row_cycle_violations, activate_violations, refresh_time_violations, refresh_row_violations,
             commands_broken, sticky, verdict);
    violations += timing_violations();
  endtask

  task automatic test_csr_timing();
    longint violations;
    violations = 0;
    power_up();

    // 16-byte interleave, subarrays 0 and 1
    targets = '{make_local(3, 0, 0), make_local(77, 5, 0), make_local(12, 2, 1), make_local(900, 7, 1)};
    timing_run("csr_timing 16-byte", 31, 7, 63, 0, 1, 400, 0, violations);

    // 64-byte interleave, block 0 of channels 0 and 1
    targets = '{ADDR_W'((5 << 4) | 0), ADDR_W'((301 << 4) | 0), ADDR_W'((9 << 4) | 1), ADDR_W'((1234 << 4) | 1)};
    timing_run("csr_timing 64-byte", 7, 7, 63, 1, 16, 100, 30, violations);

    $display("csr_timing: %0d requests, %0d responses, %0d reads with data checked", accepted_total, responses_total,
             reads_checked);
    finish_test(violations);
  endtask

  // TEST 2: COMPUTE PORT AT A CORE RESET
  localparam int CORE_RESETS = 12;

  task automatic test_core_reset();
    int          write_mix [CORE_RESETS] = '{50, 0, 100, 30, 70, 50, 20, 90, 60, 40, 10, 80};
    bit          interleave;
    bit          next_interleave;
    int          offset_ps;
    int          run_cycles;
    longint      violations;
    longint      segment_serial;
    longint      worst_back;
    int          broken;
    logic [31:0] sticky;

    violations = 0;
    worst_back = 0;
    broken = 0;
    traffic = TRAFFIC_SWEEP;
    power_up();
    interleave = 0;
    offer_enable = 1;
    segment_serial = serial;

    for (int k = 0; k < CORE_RESETS; k++) begin
      write_percent = write_mix[k];
      sweep_base = ADDR_W'(pick(1 << (ADDR_W - 8)) << 8);

      // Reset at a varied moment of busy traffic
      run_cycles = 150 + int'(pick(250));
      cycles(run_cycles);
      if (serial == segment_serial) fail($sformatf("no request accepted in the %0d cycles before core reset %0d", run_cycles, k));
      else if (last_answered < segment_serial)
        fail($sformatf("first request after the last reset, %0d, not answered before core reset %0d", segment_serial, k));
      offset_ps = int'(pick(PERIOD_PS / 2));
      reset_violations = 0;
      reset_edges_checked = 0;
      core_reset_pulse(offset_ps, 1);
      until_cycle(reset_b + 2);
      segment_serial = serial;
      if (reset_edges_checked != CORE_RESET_CYCLES)
        fail($sformatf("%0d edges in core reset %0d, not %0d", reset_edges_checked, k, CORE_RESET_CYCLES));
      if (reset_violations > 0) broken++;
      violations += reset_violations;

      // The next interleave is set while nothing is outstanding, before ready rises
      next_interleave = k % 3 == 0;
      if (next_interleave) begin
        until_cycle(reset_b + 20);
        csr_write(REG_CTRL, 1);
        core_interleave = 1;
      end

      // Back within 140 cycles of release
      while (ready_back < 0 && cycle < reset_b + 400) @(negedge core_clk);
      $display("core reset %0d: edges a %0d b %0d, offset %0d ps, %0d%% writes, interleave %0d, ready or valid high at %0d of %0d edges in reset%s, ready back at b + %0d",
               k, reset_a, reset_b, offset_ps, write_mix[k], interleave, reset_violations, reset_edges_checked,
               reset_first_violation < 0 ? "" : $sformatf(" (first a + %0d)", reset_first_violation),
               ready_back < 0 ? -1 : ready_back - reset_b);
      if (ready_back < 0 || ready_back - reset_b > READY_AFTER_RESET) begin
        violations++;
        $display("  violation: cmp_req_ready not back within %0d cycles of release", READY_AFTER_RESET);
      end else if (ready_back - reset_b > worst_back) worst_back = ready_back - reset_b;
      interleave = next_interleave;
    end

    cycles(300);
    drain();
    if (serial == segment_serial) fail("no request accepted after the last core reset");
    check_conflict_sticky(sticky);
    $display("core_reset: %0d resets, %0d with ready or valid high in reset, %0d such edges (ready high %0d, valid high %0d), ready back by b + %0d",
             CORE_RESETS, broken, violations, ready_in_reset, response_in_reset, worst_back);
    $display("core_reset: %0d requests, %0d responses, %0d reads with data checked", accepted_total, responses_total,
             reads_checked);
    finish_test(violations);
  endtask

  // TEST 3: WRITE CREDITS
  // The 16-byte writes all go to one subarray, so they queue behind its row cycle.
  task automatic credit_run(input int trc, input int trrd, input bit interleave, input int length,
                            inout longint violations);
    logic [31:0] sticky;
    string       name;
    string       hold_rule;
    set_timing(trc, trrd, 20, interleave);
    cycles(40);
    credit_restart();
    credit_on = 1;
    traffic = interleave ? TRAFFIC_STREAM : TRAFFIC_NARROW;
    offer_enable = 1;
    cycles(length);
    offer_enable = 0;
    credit_on = 0;
    drain();
    foreach (quarters_in_use[c])
      if (quarters_in_use[c] != 0) fail($sformatf("%0d write quarters never reached tx_cmd%0d", quarters_in_use[c], c));
    check_conflict_sticky(sticky);
    name = $sformatf("write_credits TRC %0d TRRD %0d", trc, trrd);
    hold_rule = "";
    if (!interleave) begin
      name = $sformatf("write_credits 16-byte TRC %0d TRRD %0d", trc, trrd);
      hold_rule = " with fewer than four left";
    end
    $display("%s: %0d writes in %0d cycles, peak %0d quarters, allowance %0d cycles",
             name, writes_accepted, length, quarters_peak, credit_allowance);
    $display("%s: ready low at %0d of %0d edges with four quarters free, high at %0d of %0d edges after a write%s: %s",
             name, credit_misses, credit_checked, hold_misses, hold_checked, hold_rule,
             (credit_misses + hold_misses == 0) ? "pass" : "fail");
    if (credit_checked < 10) fail($sformatf("only %0d edges with four quarters free", credit_checked));
    if (hold_checked == 0) fail("no edge after a write that must hold ready low");
    violations += credit_misses + hold_misses;
    traffic = TRAFFIC_TARGETS;
  endtask

  task automatic test_write_credits();
    longint violations;
    violations = 0;
    void'($value$plusargs("credit_allowance=%d", credit_allowance));
    stream_channel = 2;
    power_up();
    credit_run(31, 7, 1, 1200, violations);
    credit_run(10, 1, 1, 1200, violations);
    credit_run(31, 7, 0, 800, violations);
    credit_run(10, 1, 0, 800, violations);
    finish_test(violations);
  endtask

  // TEST 4: WRITE-BUFFER DATA
  // Writes that queue behind the row cycle of one block of subarrays take every write-buffer entry
  // of a channel in turn. Reading them back afterwards shows each quarter in its own location.
  task automatic buffer_run(input bit interleave, input int channel_number, input int length);
    longint first;
    logic [31:0] sticky;
    set_timing(10, 1, 20, interleave);
    cycles(40);
    credit_restart();
    stream_channel = channel_number;
    traffic = interleave ? TRAFFIC_STREAM : TRAFFIC_NARROW;
    first = stream_count;
    offer_enable = 1;
    cycles(length);
    offer_enable = 0;
    drain();
    foreach (quarters_in_use[c])
      if (quarters_in_use[c] != 0) fail($sformatf("%0d write quarters never reached tx_cmd%0d", quarters_in_use[c], c));

    targets.delete();
    for (longint i = first; i < stream_count; i++)
      targets.push_back(interleave ? ADDR_W'((i << 4) | longint'(channel_number)) : ADDR_W'(i << SUB_W));
    readback_index = 0;
    traffic = TRAFFIC_READBACK;
    offer_enable = 1;
    while (readback_index < targets.size()) @(negedge core_clk);
    offer_enable = 0;
    drain();
    check_conflict_sticky(sticky);
    $display("write_buffer %s: %0d writes, peak %0d quarters in use, read back",
             interleave ? $sformatf("64-byte channel %0d", channel_number) : "16-byte", targets.size(), quarters_peak);
    if (quarters_peak <= CREDIT_QUARTERS) fail($sformatf("only %0d write quarters in use at once", quarters_peak));
    traffic = TRAFFIC_TARGETS;
  endtask

  task automatic test_write_buffer();
    power_up();
    for (int c = 0; c < CHANNELS; c++) buffer_run(1, c, 200);
    buffer_run(0, 0, 300);
    $display("write_buffer: %0d requests, %0d responses, %0d reads with data checked", accepted_total, responses_total,
             reads_checked);
    finish_test(0);
  endtask

  // TEST 5: ACCESSES AROUND A LANE RESET
  // Each lane is reset in turn, for the minimum length and at a varied point of the core cycle,
  // under 16-byte traffic that keeps every channel issuing. Quarters on the lane then complete
  // with an error and its writes are lost, so only the responses are counted here.
  localparam int LANE_RESETS = 8;

  task automatic test_lane_reset();
    int     channel_number;
    int     offset_ps;
    longint fall_edge;
    check_data = 0;
    traffic = TRAFFIC_SWEEP;
    write_percent = 50;
    power_up();
    offer_enable = 1;
    cycles(200);

    for (int k = 0; k < LANE_RESETS; k++) begin
      channel_number = k % CHANNELS;
      offset_ps = int'(pick(PERIOD_PS));
      lane_last_ps[channel_number] = -1;
      lane_rise_ps[channel_number] = -1;
      @(negedge core_clk);
      #(offset_ps);
      rx_rst_n[channel_number] = 0;
      lane_fall_ps[channel_number] = $time;
      fall_edge = cycle;
      repeat (RX_RESET_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      #(offset_ps);
      rx_rst_n[channel_number] = 1;
      lane_rise_ps[channel_number] = $time;
      cycles(DRAIN_CYCLES + 80);
      lane_fall_ps[channel_number] = -1;
      $display("lane_reset %0d: lane %0d reset at cycle %0d + %0d ps, last access %0d ps after the fall",
               k, channel_number, fall_edge, offset_ps, lane_last_ps[channel_number]);
      if (lane_last_ps[channel_number] < 0) fail($sformatf("no access on tx_cmd%0d after the reset began", channel_number));
    end

    drain();
    $display("lane_reset: %0d resets, %0d late accesses, %0d requests, %0d responses, %0d with error", LANE_RESETS,
             lane_violations, accepted_total, responses_total, error_responses);
    if (error_responses == 0) fail("no response completed with an error");
    finish_test(lane_violations);
  endtask

  // TEST SELECTION
  string chosen = "";

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "csr_timing", "core_reset", "write_credits", "write_buffer", "lane_reset": chosen = test_name;
      default: begin
        $display("FAIL unknown test '%s'", test_name);
        $fatal(1);
      end
    endcase
  end

  initial begin
    wait (chosen != "");
    if (chosen == "csr_timing") test_csr_timing();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "core_reset") test_core_reset();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "write_credits") test_write_credits();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "write_buffer") test_write_buffer();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "lane_reset") test_lane_reset();
  end

endmodule
