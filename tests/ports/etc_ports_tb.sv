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
  localparam int TRAFFIC_SCRIPT = 5;        // the requests in script, in order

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
  offer_t              script [$];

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
    end else if (traffic == TRAFFIC_SCRIPT) begin
      return script.pop_front();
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

  // TIMING VALUES AT THE COMMAND PORTS
  // Every row cycle, refresh and activate gap is kept as a span from its command on tx_cmd to the
  // earliest and latest cycle at which it may end. A TRC or TRRD that the core takes at the end of
  // cycle q moves every span of its kind not ended by q + reach to max(first + value, q + reach). A
  // TRFC moves a refresh that would end at q + 4 or later to first + value only where that is
  // later, because a refresh lasts the largest value in force since it began. A fall of TRFC so
  // never ends a running refresh earlier. A span that begins after q has the new value. The
  // testbench cannot see q. The write takes effect in the cycle e in which axi_bvalid is first
  // seen high, and the core takes the value in the first cycle from e on with nothing outstanding,
  // which is at the latest the edge at which the last response leaves the port. One cycle is added
  // on either side, and a command is judged against the earliest end over the whole bound, so only
  // commands near a moved end are judged leniently. They are counted. A csr reset returns the
  // values to their reset values, and its bound runs from the edge before the first one to sample
  // it low to six edges after, with nothing outstanding. A written value below the least legal one
  // is taken as that least value, and each span keeps the written value it began under until a
  // take moves it, so that judgements under the low values can be counted.
  localparam int KIND_TRC = 0;
  localparam int KIND_TRRD = 1;
  localparam int KIND_TRFC = 2;
  localparam int KINDS = 3;
  localparam int REACH [KINDS] = '{8, 7, 4};
  localparam int REACH_LEAST = 4;
  localparam int VALUE_RESET [KINDS] = '{10, 1, 20};
  localparam int VALUE_LEAST [KINDS] = '{4, 1, 4};
  localparam int LOW_VALUES = 4;            // written values 0 to 3 tallied
  localparam int TAKE_MARGIN = 1;
  localparam int CSR_RESET_TAKE = 6;        // edges for a csr reset to reach the registers
  localparam int TAKE_TIMEOUT = 2000;
  localparam longint LONG_LATE = 64'sd1 << 40;

  // A response reaches the port register in the cycle after it enters the empty response queue,
  // so a write response seen one edge after e still shows a request that was not outstanding.
  // A later one shows a value written while a request was outstanding, which the registers do
  // not allow.
  localparam int RESPONSE_TRANSIT = 1;

  typedef struct {
    longint first;
    longint low;
    longint high;
    int     raw;            // value written, -1 once moved or if unknown
  } span_t;

  typedef struct {
    int     kind;
    int     value;
    int     raw;
    longint effect;
    longint low;
    longint high;
    bit     settled;        // nothing outstanding at the port since
    bit     csr_reset;
  } take_t;

  typedef struct {
    longint           edge_number;
    int               channel_number;
    logic [CMD_W-1:0] command;
  } held_t;

  bit                  rule_on = 0;
  int                  applied [KINDS] = VALUE_RESET;
  int                  previous [KINDS] = VALUE_RESET;
  int                  applied_raw [KINDS] = VALUE_RESET;
  longint              take_low [KINDS] = '{default: LONG_AGO};
  longint              take_high [KINDS] = '{default: LONG_AGO};
  span_t               row_span [CHANNELS][SUBARRAYS];
  span_t               refresh_span [CHANNELS][SUBARRAYS];
  span_t               gap_span [CHANNELS];
  take_t               takes [$];
  held_t               held [$];
  longint              last_busy = LONG_AGO;       // latest edge with a request outstanding at the port
  longint              rule_accesses = 0;
  longint              rule_refreshes = 0;
  longint              rule_changes = 0;
  longint              spans_lengthened = 0;
  longint              spans_shortened = 0;
  longint              rows_shortened = 0;         // row cycles ended earlier by a fall of TRC
  longint              refreshes_kept = 0;         // refreshes that a fall of TRFC would have shortened
  longint              spans_open = 0;             // ends that depend on where in the bound q lies
  longint              rule_lenient = 0;           // commands legal for only part of the bound
  longint              rule_violations = 0;
  longint              kind_violations [KINDS] = '{default: 0};
  int                  rule_reports = 0;

  // Values below the least legal one
  longint              low_taken [KINDS][LOW_VALUES] = '{default: '{default: 0}};
  longint              low_judged [KINDS][LOW_VALUES] = '{default: '{default: 0}};
  longint              low_closest [KINDS][LOW_VALUES] = '{default: '{default: LONG_LATE}};

  // Register writes as the core sees them
  logic [11:0]         snoop_address = '0;
  logic [31:0]         snoop_data = '0;
  logic [3:0]          snoop_strobe = '0;
  bit                  snoop_bvalid = 0;
  bit                  snoop_csr_high = 0;
  longint              response_edge = LONG_AGO;   // latest edge at which axi_bvalid was first seen high

  // Last refresh and probed first access per channel
  longint              last_refresh_edge [CHANNELS] = '{default: LONG_AGO};
  int                  last_refresh_sub [CHANNELS] = '{default: 0};
  int                  probe_sub = -1;
  longint              probe_from = LONG_LATE;
  longint              probe_first [CHANNELS] = '{default: -1};

  // Commands kept for a case to look through afterwards
  bit                  logging = 0;
  held_t               logged [$];

  // Refreshes on any channel over the last two deadlines, and the latest of each subarray. With
  // little traffic the refresh schedule repeats after the deadline, which the cases use for aim.
  localparam int REFRESH_PERIOD = 448;      // REF_DEADLINE at reset
  longint              refresh_seen [$];
  longint              last_refresh_at [CHANNELS][SUBARRAYS] = '{default: '{default: LONG_AGO}};

  function automatic string kind_name(input int kind);
    return kind == KIND_TRC ? "TRC" : kind == KIND_TRRD ? "TRRD" : "TRFC";
  endfunction

  function automatic string span_name(input int kind);
    return kind == KIND_TRC ? "row cycle" : kind == KIND_TRRD ? "activate gap" : "refresh";
  endfunction

  function automatic void rule_restart();
    takes.delete();
    held.delete();
    for (int k = 0; k < KINDS; k++) begin
      applied[k] = VALUE_RESET[k];
      previous[k] = VALUE_RESET[k];
      applied_raw[k] = VALUE_RESET[k];
      take_low[k] = LONG_AGO;
      take_high[k] = LONG_AGO;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      gap_span[c] = '{LONG_AGO, LONG_AGO, LONG_AGO, -1};
      for (int s = 0; s < SUBARRAYS; s++) begin
        row_span[c][s] = '{LONG_AGO, LONG_AGO, LONG_AGO, -1};
        refresh_span[c][s] = '{LONG_AGO, LONG_AGO, LONG_AGO, -1};
      end
    end
  endfunction

  // A running refresh takes only a value that ends it later
  function automatic longint refresh_end(input longint first, input longint ends, input int value,
                                         input longint bound);
    return ends >= bound && first + value > ends ? first + value : ends;
  endfunction

  // End of a span under a value taken at some q from low to high
  function automatic span_t move_span(input span_t span, input int kind, input int value, input longint low,
                                      input longint high);
    span_t  moved;
    longint bound;
    longint ends;
    moved.first = span.first;
    moved.low = LONG_LATE;
    moved.high = LONG_AGO;
    for (longint q = low; q <= high; q++) begin
      bound = q + REACH[kind];
      if (span.first > q) begin
        ends = span.first + value;
        if (ends < moved.low) moved.low = ends;
        if (ends > moved.high) moved.high = ends;
        continue;
      end
      if (kind == KIND_TRFC) begin
        ends = refresh_end(span.first, span.low, value, bound);
        if (ends < moved.low) moved.low = ends;
        ends = refresh_end(span.first, span.high, value, bound);
        if (ends > moved.high) moved.high = ends;
        continue;
      end
      if (span.low <= bound) begin
        if (span.low < moved.low) moved.low = span.low;
        ends = span.high < bound ? span.high : bound;
        if (ends > moved.high) moved.high = ends;
      end
      if (span.high > bound) begin
        ends = span.first + value > bound ? span.first + value : bound;
        if (ends < moved.low) moved.low = ends;
        if (ends > moved.high) moved.high = ends;
      end
    end
    moved.raw = (moved.low == span.low && moved.high == span.high) ? span.raw : -1;
    return moved;
  endfunction

  function automatic span_t begin_span(input longint edge_number, input int kind);
    span_t span;
    span.first = edge_number;
    span.low = edge_number + applied[kind];
    span.high = span.low;
    span.raw = applied_raw[kind];
    if (edge_number <= take_high[kind]) begin
      span.low = edge_number + previous[kind];
      span.high = span.low;
      span.raw = -1;
      span = move_span(span, kind, applied[kind], take_low[kind], take_high[kind]);
    end
    return span;
  endfunction

  function automatic void move_one(inout span_t span, input int kind, input take_t take);
    span_t moved;
    moved = move_span(span, kind, take.value, take.low, take.high);
    if (moved.low > span.low) spans_lengthened++;
    if (moved.low < span.low) spans_shortened++;
    if (moved.low < span.low && kind == KIND_TRC) rows_shortened++;
    if (moved.low != moved.high && span.low == span.high) spans_open++;

    // Refreshes begun before the bound that a fall would have cut short if it shortened them
    if (kind == KIND_TRFC && span.first <= take.low && span.first + take.value < span.low &&
        take.high + REACH[kind] < span.low)
      refreshes_kept++;
    span = moved;
  endfunction

  function automatic void take_value(input take_t take);
    for (int c = 0; c < CHANNELS; c++) begin
      if (take.kind == KIND_TRRD) move_one(gap_span[c], KIND_TRRD, take);
      for (int s = 0; s < SUBARRAYS; s++) begin
        if (take.kind == KIND_TRC) move_one(row_span[c][s], KIND_TRC, take);
        if (take.kind == KIND_TRFC) move_one(refresh_span[c][s], KIND_TRFC, take);
      end
    end
    previous[take.kind] = applied[take.kind];
    applied[take.kind] = take.value;
    applied_raw[take.kind] = take.raw;
    if (take.raw < LOW_VALUES && take.value != take.raw) low_taken[take.kind][take.raw]++;
    take_low[take.kind] = take.low;
    take_high[take.kind] = take.high;
    rule_changes++;
  endfunction

  function automatic void offer_take(input int kind, input int raw, input bit csr_reset);
    take_t take;
    if (!rule_on) return;
    take.kind = kind;
    take.value = raw < VALUE_LEAST[kind] ? VALUE_LEAST[kind] : raw;
    take.raw = raw;
    take.effect = cycle;
    take.low = cycle - TAKE_MARGIN;
    take.high = csr_reset ? cycle + CSR_RESET_TAKE : cycle + TAKE_MARGIN;
    take.settled = csr_reset;
    take.csr_reset = csr_reset;
    takes.push_back(take);
  endfunction

  function automatic void unbounded(input take_t take, input string message);
    fail($sformatf("%s %0d, effect at edge %0d: %s", kind_name(take.kind), take.value, take.effect, message));
  endfunction

  // Busy is a request outstanding at the port, or one accepted, at this edge
  function automatic void settle_takes(input bit busy, input bit accepted);
    take_t remaining [$];
    bit    dropped;
    foreach (takes[i]) begin
      dropped = 0;
      if (takes[i].csr_reset) begin
        if (busy && cycle <= takes[i].high) unbounded(takes[i], $sformatf("request outstanding at edge %0d", cycle));
      end else if (!takes[i].settled) begin
        if (accepted) begin
          unbounded(takes[i], $sformatf("request accepted at edge %0d before the last response", cycle));
          dropped = 1;
        end else if (!busy) begin
          takes[i].settled = 1;
          if (last_busy > takes[i].effect + RESPONSE_TRANSIT)
            unbounded(takes[i], $sformatf("written with a request outstanding, last response at edge %0d", last_busy));
          if (last_busy + TAKE_MARGIN > takes[i].high) takes[i].high = last_busy + TAKE_MARGIN;
        end else if (cycle > takes[i].effect + TAKE_TIMEOUT) begin
          unbounded(takes[i], "never taken");
          dropped = 1;
        end
      end else if (busy && cycle - 1 < takes[i].high) begin
        takes[i].high = cycle - 1;
      end
      if (dropped) continue;
      if (takes[i].settled && takes[i].high < cycle) take_value(takes[i]);
      else remaining.push_back(takes[i]);
    end
    takes = remaining;
    if (busy) last_busy = cycle;
  endfunction

  function automatic void snoop_registers(input bit busy, input bit accepted);
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) snoop_address = axi_awaddr;
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      snoop_data = axi_wdata;
      snoop_strobe = axi_wstrb;
    end
    if (axi_bvalid === 1'b1 && !snoop_bvalid) begin
      response_edge = cycle;
      if (axi_bresp === RESP_OKAY && snoop_strobe == 4'hF) begin
        case (snoop_address)
          REG_TRC: offer_take(KIND_TRC, int'(snoop_data[4:0]), 0);
          REG_TRRD: offer_take(KIND_TRRD, int'(snoop_data[2:0]), 0);
          REG_TRFC: offer_take(KIND_TRFC, int'(snoop_data[5:0]), 0);
          default: ;
        endcase
      end
    end
    snoop_bvalid = axi_bvalid === 1'b1;

    if (csr_rst_n !== 1'b1 && snoop_csr_high && core_rst_n === 1'b1)
      for (int k = 0; k < KINDS; k++) offer_take(k, VALUE_RESET[k], 1);
    snoop_csr_high = csr_rst_n === 1'b1;
    settle_takes(busy, accepted);
  endfunction

  function automatic void judge(input held_t command, input int subarray, input span_t span, input int kind,
                                input string command_name);
    if (span.raw >= 0 && span.raw < VALUE_LEAST[kind]) begin
      low_judged[kind][span.raw]++;
      if (command.edge_number - span.first < low_closest[kind][span.raw])
        low_closest[kind][span.raw] = command.edge_number - span.first;
    end
    if (command.edge_number < span.low) begin
      rule_violations++;
      kind_violations[kind]++;
      rule_reports++;
      if (rule_reports <= 12)
        $display("  violation cycle %0d channel %0d: %s to subarray %0d, %s begun at %0d ends at %0d (latest %0d), %s %0d (before %0d, taken between %0d and %0d)",
                 command.edge_number, command.channel_number, command_name, subarray,
                 span_name(kind),
                 span.first, span.low, span.high, kind_name(kind), applied[kind], previous[kind], take_low[kind],
                 take_high[kind]);
    end else if (command.edge_number < span.high) begin
      rule_lenient++;
    end
  endfunction

  function automatic void judge_command(input held_t command);
    int subarray;
    int c;
    c = command.channel_number;
    if (command.command[0] === 1'b1) begin
      subarray = int'(command.command[CMD_SUB +: SUB_W]);
      rule_accesses++;
      judge(command, subarray, row_span[c][subarray], KIND_TRC, "access");
      judge(command, subarray, refresh_span[c][subarray], KIND_TRFC, "access");
      judge(command, subarray, gap_span[c], KIND_TRRD, "access");
      row_span[c][subarray] = begin_span(command.edge_number, KIND_TRC);
      gap_span[c] = begin_span(command.edge_number, KIND_TRRD);
    end
    if (command.command[CMD_REF_VALID] === 1'b1) begin
      subarray = int'(command.command[CMD_REF_SUB +: SUB_W]);
      rule_refreshes++;
      judge(command, subarray, row_span[c][subarray], KIND_TRC, "refresh");
      judge(command, subarray, refresh_span[c][subarray], KIND_TRFC, "refresh");
      refresh_span[c][subarray] = begin_span(command.edge_number, KIND_TRFC);
    end
  endfunction

  task automatic rule_flush();
    while (takes.size() > 0) @(negedge core_clk);
    while (held.size() > 0) judge_command(held.pop_front());
  endtask

  // Commands wait while a value whose bound is still open could move the ends that they meet
  function automatic void check_rule_commands();
    held_t  command;
    longint judged_before;
    for (int c = 0; c < CHANNELS; c++) begin
      command.edge_number = cycle;
      command.channel_number = c;
      command.command = tx_cmd[c];
      if (command.command[0] === 1'b1 && int'(command.command[CMD_SUB +: SUB_W]) == probe_sub &&
          cycle > probe_from && probe_first[c] < 0)
        probe_first[c] = cycle;
      if (command.command[CMD_REF_VALID] === 1'b1) begin
        refresh_seen.push_back(cycle);
        last_refresh_at[c][command.command[CMD_REF_SUB +: SUB_W]] = cycle;
        while (refresh_seen[0] < cycle - 2 * REFRESH_PERIOD) void'(refresh_seen.pop_front());
        last_refresh_edge[c] = cycle;
        last_refresh_sub[c] = int'(command.command[CMD_REF_SUB +: SUB_W]);
      end
      if (rule_on && (command.command[0] === 1'b1 || command.command[CMD_REF_VALID] === 1'b1)) held.push_back(command);
      if (logging && (command.command[0] === 1'b1 || command.command[CMD_REF_VALID] === 1'b1)) logged.push_back(command);
    end
    judged_before = LONG_LATE;
    foreach (takes[i]) if (takes[i].low + REACH_LEAST < judged_before) judged_before = takes[i].low + REACH_LEAST;
    while (held.size() > 0 && held[0].edge_number < judged_before) judge_command(held.pop_front());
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
      snoop_registers(!in_core_reset && (pending.size() > 0 || accepted), !in_core_reset && accepted);
      check_rule_commands();
      if (!in_core_reset) begin
        if (responded) respond();
        if (accepted) accept(offered);
      end
      if (in_core_reset && cycle == reset_a + 2) begin
        drop_all();
        rule_restart();
      end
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

  // SCRIPTED REQUESTS
  int                  write_latency = 7;          // csr_write call to the response edge

  task automatic timed_write(input logic [11:0] address, input int value);
    longint start;
    start = cycle;
    csr_write(address, value);
    if (response_edge > start) write_latency = int'(response_edge - start);
  endtask

  task automatic wait_quiet(input int limit = 4000);
    longint start;
    start = cycle;
    while ((cmp_req_valid || pending.size() > 0) && cycle - start < limit) @(negedge core_clk);
    if (cmp_req_valid || pending.size() > 0)
      fail($sformatf("%0d requests still outstanding %0d cycles after the last offer", pending.size(), limit));
  endtask

  task automatic run_script();
    traffic = TRAFFIC_SCRIPT;
    offer_enable = script.size() > 0;
    while (script.size() > 0) @(negedge core_clk);
    offer_enable = 0;
  endtask

  function automatic void script_request(input bit write, input bit [ADDR_W-1:0] address);
    offer_t request;
    request.write = write;
    request.address = address;
    request.data = write ? random_vector() : '0;
    script.push_back(request);
  endfunction

  // A vector whose quarter on channel 0 lies in the subarray
  function automatic bit [ADDR_W-1:0] vector_in(input int subarray, input bit interleave);
    bit [ADDR_W-1:0] address;
    address = ADDR_W'(next_random());
    if (interleave) address[3:0] = {2'(subarray >> 2), 2'b00};
    else address[SUB_W-1:0] = SUB_W'(subarray);
    return address;
  endfunction

  // A vector with a quarter in the subarray on the channel
  function automatic bit [ADDR_W-1:0] vector_on(input int channel_number, input int subarray, input bit interleave);
    bit [ADDR_W-1:0] address;
    address = vector_in(subarray, interleave);
    if (interleave) address[1:0] = 2'(channel_number);
    return address;
  endfunction

  task automatic expect_register(input logic [11:0] address, input int value, input string name);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== 32'(value)) fail($sformatf("%s reads %0d, expected %0d", name, data, value));
  endtask

  task automatic clear_probe(input int subarray, input longint from);
    probe_sub = subarray;
    probe_from = from;
    for (int c = 0; c < CHANNELS; c++) probe_first[c] = -1;
  endtask

  // TEST 6: RAISED TIMING VALUES
  // The die needs TRC 31, TRRD 7 and TRFC 63. TRFC is raised from its reset value 20 just after
  // a refresh of subarray s has begun on tx_cmd0 at edge t, and reads of s follow the write
  // response. The refresh must then last 63 cycles. It must also last 63 cycles when TRFC is
  // lowered to 4 in the same way, because a fall applies only to later refreshes.
  localparam int DIE_TRC = 31;
  localparam int DIE_TRRD = 7;
  localparam int DIE_TRFC = 63;
  localparam int RAISE_REPEATS = 4;
  localparam int FALL_TRFC = 4;

  longint              raise_cases = 0;
  longint              raise_failures = 0;
  longint              refresh_checked = 0;
  longint              raise_first_least = LONG_LATE;
  longint              raise_first_most = LONG_AGO;
  longint              row_checked = 0;
  longint              row_first_least = LONG_LATE;
  longint              row_first_most = LONG_AGO;
  longint              fall_cases = 0;
  longint              fall_failures = 0;
  longint              fall_checked = 0;
  longint              fall_first_least = LONG_LATE;
  longint              fall_first_most = LONG_AGO;

  // Lets a few refreshes on tx_cmd0 pass, so that the subarray differs from case to case
  task automatic next_refresh(input string name, output bit found);
    longint from;
    found = 0;
    for (int i = int'(pick(6)); i >= 0; i--) begin
      from = cycle;
      while (last_refresh_edge[0] <= from && cycle < from + 600) @(negedge core_clk);
      if (last_refresh_edge[0] <= from) begin
        fail($sformatf("%s: no refresh on tx_cmd0 within 600 cycles", name));
        return;
      end
    end
    found = 1;
  endtask

  task automatic raise_refresh_case(input bit after_csr_reset, input bit interleave, input int index);
    string       name;
    longint      t;
    longint      e;
    longint      first;
    int          s;
    bit          found;
    logic [31:0] sticky;
    bit [ADDR_W-1:0] known [SUBARRAYS];

    name = $sformatf("timing_raise core reset %0d, %0d-byte", index, interleave ? 64 : 16);
    if (after_csr_reset) name = $sformatf("timing_raise csr reset %0d, %0d-byte", index, interleave ? 64 : 16);

    // Reset values in force
    if (after_csr_reset) begin
      set_timing(DIE_TRC, DIE_TRRD, DIE_TRFC, interleave);
      cycles(80);
      check_conflict_sticky(sticky);
      csr_reset_pulse(int'(pick(PERIOD_PS / 2)));
      core_interleave = 0;
      cycles(20);
      expect_register(REG_CTRL, 0, "CTRL");
    end else begin
      core_reset_pulse(int'(pick(PERIOD_PS / 2)));
      while (ready_back < 0 && cycle < reset_b + 400) @(negedge core_clk);
      if (ready_back < 0) fail("cmp_req_ready not back after the core reset");
      until_cycle(reset_b + 14 + int'(pick(20)));
    end
    expect_register(REG_TRC, VALUE_RESET[KIND_TRC], "TRC");
    expect_register(REG_TRRD, VALUE_RESET[KIND_TRRD], "TRRD");
    expect_register(REG_TRFC, VALUE_RESET[KIND_TRFC], "TRFC");

    // Die values but the refresh time
    csr_write(REG_TRC, DIE_TRC);
    csr_write(REG_TRRD, DIE_TRRD);
    if (interleave) csr_write(REG_CTRL, 1);
    core_interleave = interleave;

    // Data to read back
    for (int i = 0; i < SUBARRAYS; i++) begin
      known[i] = vector_in(i, interleave);
      if (interleave && i % 4 != 0) known[i] = known[i - i % 4];
      else script_request(1, known[i]);
    end
    run_script();
    wait_quiet();
    cycles(int'(pick(40)));

    // Refresh of s on tx_cmd0 at edge t, then TRFC raised
    next_refresh(name, found);
    if (!found) return;
    t = last_refresh_edge[0];
    s = last_refresh_sub[0];
    clear_probe(s, t);
    cycles(int'(pick(3)));
    csr_write(REG_TRFC, DIE_TRFC);
    e = response_edge;

    // Three reads of s
    script_request(0, known[s]);
    script_request(0, vector_in(s, interleave));
    script_request(0, vector_in(s, interleave));
    run_script();
    wait_quiet();
    cycles(8);

    first = probe_first[0] < 0 ? -1 : probe_first[0] - t;
    raise_cases++;
    if (take_high[KIND_TRFC] + REACH[KIND_TRFC] > t + VALUE_RESET[KIND_TRFC]) begin
      fail($sformatf("%s: TRFC taken by t + %0d, too late to lengthen the refresh", name, take_high[KIND_TRFC] - t));
    end else if (first < 0) begin
      fail($sformatf("%s: no access to subarray %0d on tx_cmd0 after t = %0d", name, s, t));
    end else begin
      refresh_checked++;
      if (first < raise_first_least) raise_first_least = first;
      if (first > raise_first_most) raise_first_most = first;
      if (first < DIE_TRFC) begin
        raise_failures++;
        $display("  violation cycle %0d channel 0: access to subarray %0d at t + %0d, refresh began at t = %0d under TRFC %0d, TRFC %0d taken by t + %0d",
                 probe_first[0], s, first, t, VALUE_RESET[KIND_TRFC], DIE_TRFC, take_high[KIND_TRFC] - t);
      end
    end
    $display("%s: refresh of subarray %0d at t = %0d, TRFC response at t + %0d, first access to it on tx_cmd0..3 at t + %0d %0d %0d %0d",
             name, s, t, e - t, first, probe_first[1] < 0 ? -1 : probe_first[1] - t,
             probe_first[2] < 0 ? -1 : probe_first[2] - t, probe_first[3] < 0 ? -1 : probe_first[3] - t);
    probe_sub = -1;
    check_conflict_sticky(sticky);
  endtask

  // A refresh under TRFC 63 on tx_cmd0 at edge t, TRFC lowered to 4 while it runs, and a read of
  // its subarray offered right after the write response
  task automatic fall_refresh_case(input bit interleave, input int index);
    string       name;
    longint      t;
    longint      e;
    longint      first;
    int          s;
    bit          found;
    logic [31:0] sticky;

    name = $sformatf("timing_raise fall %0d, %0d-byte", index, interleave ? 64 : 16);
    set_timing(DIE_TRC, DIE_TRRD, DIE_TRFC, interleave);
    cycles(80 + int'(pick(40)));

    next_refresh(name, found);
    if (!found) return;
    t = last_refresh_edge[0];
    s = last_refresh_sub[0];
    clear_probe(s, t);
    cycles(int'(pick(3)));
    csr_write(REG_TRFC, FALL_TRFC);
    e = response_edge;
    script_request(0, vector_in(s, interleave));
    run_script();
    wait_quiet();
    cycles(8);

    first = probe_first[0] < 0 ? -1 : probe_first[0] - t;
    fall_cases++;
    if (take_high[KIND_TRFC] + REACH[KIND_TRFC] > t + DIE_TRFC) begin
      fail($sformatf("%s: TRFC taken by t + %0d, after the refresh had ended", name, take_high[KIND_TRFC] - t));
    end else if (first < 0) begin
      fail($sformatf("%s: no access to subarray %0d on tx_cmd0 after t = %0d", name, s, t));
    end else begin
      fall_checked++;
      if (first < fall_first_least) fall_first_least = first;
      if (first > fall_first_most) fall_first_most = first;
      if (first < DIE_TRFC) begin
        fall_failures++;
        $display("  violation cycle %0d channel 0: access to subarray %0d at t + %0d, refresh began at t = %0d under TRFC %0d, TRFC %0d taken by t + %0d",
                 probe_first[0], s, first, t, DIE_TRFC, FALL_TRFC, take_high[KIND_TRFC] - t);
      end
    end
    $display("%s: refresh of subarray %0d at t = %0d, TRFC response at t + %0d and taken by t + %0d, read reaches subarray %0d at t + %0d",
             name, s, t, e - t, take_high[KIND_TRFC] - t, s, first);
    probe_sub = -1;
    check_conflict_sticky(sticky);
  endtask

  function automatic bit fresh(input int channel_number, input int subarray);
    return refresh_span[channel_number][subarray].first >= cycle - 250 &&
           refresh_span[channel_number][subarray].low <= cycle - 5;
  endfunction

  // A subarray, or with 64-byte interleave the third or fourth of a block, whose refresh has
  // ended on every channel that the write reaches, or -1
  function automatic int pick_fresh(input bit interleave);
    int  offset;
    int  s;
    bit  free;
    offset = int'(pick(SUBARRAYS));
    for (int i = 0; i < SUBARRAYS; i++) begin
      s = (i + offset) % SUBARRAYS;
      free = 1;
      if (interleave) begin
        if (s % 4 < 2) continue;
        for (int k = 0; k < 4; k++) free &= fresh(0, s - s % 4 + k);
      end else begin
        for (int c = 0; c < CHANNELS; c++) free &= fresh(c, s);
      end
      if (free) return s;
    end
    return -1;
  endfunction

  // A row cycle under TRC 12 on tx_cmd0 at edge u, TRC raised to 31 while it runs, and a read of
  // its subarray accepted after the write response.
  task automatic raise_row_case(input bit interleave, input int index);
    string       name;
    longint      accepted_edge;
    longint      write_response;
    longint      u;
    longint      e;
    longint      first;
    int          s;
    bit [ADDR_W-1:0] address;
    logic [31:0] sticky;

    name = $sformatf("timing_raise row cycle %0d, %0d-byte", index, interleave ? 64 : 16);
    set_timing(12, 1, VALUE_RESET[KIND_TRFC], interleave);
    cycles(80);

    // The write goes to subarrays refreshed a little while ago, so that no refresh holds it back
    cycles(int'(pick(120)));
    s = -1;
    for (int wait_cycles = 0; wait_cycles < 600 && s < 0; wait_cycles++) begin
      s = pick_fresh(interleave);
      if (s < 0) @(negedge core_clk);
    end
    if (s < 0) begin
      fail($sformatf("%s: no subarray free of refresh within 600 cycles", name));
      return;
    end
    address = vector_in(s, interleave);
    clear_probe(s, cycle);
    script_request(1, address);
    run_script();
    while (!(cmp_req_valid && cmp_req_ready === 1'b1)) @(posedge core_clk);
    accepted_edge = cycle;
    fork
      begin
        while (pending.size() == 0) @(negedge core_clk);
        while (pending.size() > 0) @(negedge core_clk);
        write_response = last_busy;
      end
    join_none

    // TRC written so that its response comes about nine cycles after the acceptance. A 64-byte
    // write responds about three cycles later, and its third or fourth quarter is the one in s.
    // The AXI4-Lite write starts at a csr_clk_out edge, six cycles before its response edge.
    until_cycle(accepted_edge + (interleave ? 11 : 8 + int'(pick(2))) - 6);
    while (csr_clk_out !== 1'b1) @(negedge core_clk);
    csr_write(REG_TRC, DIE_TRC);
    e = response_edge;
    while (probe_first[0] < 0 && cycle < accepted_edge + 200) @(negedge core_clk);
    wait_quiet();
    u = probe_first[0];
    clear_probe(s, u);
    script_request(0, address);
    run_script();
    wait_quiet();
    cycles(8);

    first = probe_first[0] < 0 ? -1 : probe_first[0] - u;
    raise_cases++;
    if (u < 0 || first < 0) begin
      fail($sformatf("%s: subarray %0d not accessed on tx_cmd0", name, s));
    end else if (take_high[KIND_TRC] + REACH[KIND_TRC] < u + 12) begin
      row_checked++;
      if (first < row_first_least) row_first_least = first;
      if (first > row_first_most) row_first_most = first;
      if (first < DIE_TRC) begin
        raise_failures++;
        $display("  violation cycle %0d channel 0: access to subarray %0d at u + %0d, row cycle began at u = %0d under TRC 12, TRC %0d taken by u + %0d",
                 probe_first[0], s, first, u, DIE_TRC, take_high[KIND_TRC] - u);
      end
    end
    $display("%s: subarray %0d, write accepted at %0d, on tx_cmd0 at u = %0d, write response at u + %0d, TRC response at u + %0d and taken by u + %0d, read reaches subarray %0d at u + %0d",
             name, s, accepted_edge, u, write_response - u, e - u, take_high[KIND_TRC] - u, s, first);
    probe_sub = -1;
    check_conflict_sticky(sticky);
  endtask

  // Waits until the core has taken every value written so far
  task automatic settle_values(input int limit = 2000);
    longint start;
    start = cycle;
    while (takes.size() > 0 && cycle < start + limit) @(negedge core_clk);
    if (takes.size() > 0) fail($sformatf("%0d written values not taken within %0d cycles", takes.size(), limit));
  endtask

  // RAISE IN EVERY SUBARRAY
  // The next refresh of a subarray not yet counted, on any channel, begins at edge t under TRFC 20.
  // TRFC is raised to 63 as above and reads of the subarray at 16-byte interleave follow. Such a
  // read also waits for the subarray on the other channels, so a refresh is taken only where the
  // subarray was refreshed on every other channel less than a deadline before t, with the next
  // refresh there not expected for NEXT_REFRESH_LEAST cycles. A case counts only where the first
  // access comes within RELEASE_CYCLES of t + 63, so that the read waited for this refresh alone
  // and an earlier end would have let it through. Each subarray must count RAISE_PER_SUBARRAY
  // times. At 64-byte interleave the rest of a block is mostly refreshed in the same burst and
  // lengthened by the same raise, which would hide a refresh of one subarray that ends early.
  localparam int BASE_TRFC = 20;
  localparam int RAISE_PER_SUBARRAY = 2;
  localparam int RELEASE_CYCLES = 8;
  localparam int NEXT_REFRESH_LEAST = 150;

  longint              sweep_cases = 0;
  longint              sweep_checked = 0;
  longint              sweep_first_least = LONG_LATE;
  longint              sweep_first_most = LONG_AGO;

  function automatic bit refreshed_recently(input int channel_number, input int subarray, input longint t);
    for (int k = 0; k < CHANNELS; k++)
      if (k != channel_number && last_refresh_at[k][subarray] < t + NEXT_REFRESH_LEAST - REFRESH_PERIOD) return 0;
    return 1;
  endfunction

  task automatic raise_sweep();
    int          covered [SUBARRAYS];
    int          missing;
    int          scanned;
    int          c;
    int          s;
    int          refresh_sub;
    held_t       entry;
    longint      from;
    longint      t;
    longint      e;
    longint      first;
    string       note;
    logic [31:0] sticky;

    set_timing(DIE_TRC, DIE_TRRD, BASE_TRFC, 0);
    foreach (covered[i]) covered[i] = 0;
    missing = SUBARRAYS;

    while (sweep_cases < 3 * SUBARRAYS * RAISE_PER_SUBARRAY && missing > 0) begin
      // Refresh under the base value
      wait_quiet();
      settle_values();
      from = take_high[KIND_TRFC] + 3;
      logged.delete();
      logging = 1;
      t = -1;
      scanned = 0;
      while (t < 0 && cycle < from + 1200) begin
        @(negedge core_clk);
        for (; scanned < logged.size(); scanned++) begin
          entry = logged[scanned];
          if (t >= 0 || entry.command[CMD_REF_VALID] !== 1'b1 || entry.edge_number < from) continue;
          refresh_sub = int'(entry.command[CMD_REF_SUB +: SUB_W]);
          if (covered[refresh_sub] >= RAISE_PER_SUBARRAY ||
              !refreshed_recently(entry.channel_number, refresh_sub, entry.edge_number))
            continue;
          t = entry.edge_number;
          c = entry.channel_number;
          s = refresh_sub;
        end
      end
      logging = 0;
      if (t < 0) begin
        fail($sformatf("timing_raise every subarray: no refresh of the %0d subarrays left within 1200 cycles", missing));
        break;
      end

      // Raise, then reads of s
      sweep_cases++;
      clear_probe(s, t);
      cycles(int'(pick(3)));
      csr_write(REG_TRFC, DIE_TRFC);
      e = response_edge;
      for (int i = 0; i < 3; i++) script_request(0, vector_in(s, 0));
      run_script();
      wait_quiet();
      cycles(8);
      settle_values();

      first = probe_first[c] < 0 ? -1 : probe_first[c] - t;
      if (take_high[KIND_TRFC] + REACH[KIND_TRFC] > t + BASE_TRFC) begin
        fail($sformatf("timing_raise every subarray: TRFC taken by t + %0d, too late to lengthen the refresh",
                       take_high[KIND_TRFC] - t));
      end else if (first < 0) begin
        fail($sformatf("timing_raise every subarray: no access to subarray %0d on tx_cmd%0d after t = %0d", s, c, t));
      end else begin
        if (first <= DIE_TRFC + RELEASE_CYCLES) begin
          if (covered[s] == RAISE_PER_SUBARRAY - 1) missing--;
          covered[s]++;
          sweep_checked++;
        end
        if (first < sweep_first_least) sweep_first_least = first;
        if (first > sweep_first_most) sweep_first_most = first;
        if (first < DIE_TRFC) begin
          raise_failures++;
          $display("  violation cycle %0d channel %0d: access to subarray %0d at t + %0d, refresh began at t = %0d under TRFC %0d, TRFC %0d taken by t + %0d",
                   probe_first[c], c, s, first, t, BASE_TRFC, DIE_TRFC, take_high[KIND_TRFC] - t);
        end
      end
      note = "";
      if (first > DIE_TRFC + RELEASE_CYCLES) note = ", held back by more than the refresh";
      $display("timing_raise every subarray: refresh of subarray %0d on tx_cmd%0d at t = %0d, TRFC response at t + %0d, first access to it at t + %0d%s",
               s, c, t, e - t, first, note);
      probe_sub = -1;
      csr_write(REG_TRFC, BASE_TRFC);
    end

    foreach (covered[i])
      if (covered[i] < RAISE_PER_SUBARRAY)
        fail($sformatf("timing_raise every subarray: subarray %0d counted %0d times, at least %0d needed", i, covered[i],
                       RAISE_PER_SUBARRAY));
    wait_quiet();
    check_conflict_sticky(sticky);
  endtask

  // VALUES BELOW THE LEAST LEGAL ONES
  // TRC and TRFC from 0 to 3 act as 4, and TRRD 0 as 1. Reads crowd two subarrays, then go to
  // every subarray twice, then to one channel at 64-byte interleave, so that row cycles, refreshes
  // and activate gaps under these values are judged near their ends. At least LOW_JUDGED commands
  // must be judged under each value.
  //
  // TRFC is then raised from the low value to 63, again and again. A refresh that begins at the
  // end of the bound on q, or up to two cycles later, may have begun under the low value, because
  // only refreshes from q + 3 on take the new value from the start. It must still last 63 cycles,
  // and at least LOW_RAISES such refreshes followed by an access must be judged for each value.
  localparam int LOW_JUDGED = 10;
  localparam int LOW_RAISES = 3;
  localparam int LOW_ATTEMPTS = 20;

  longint              low_raised [LOW_VALUES] = '{default: 0};
  longint              low_raise_least [LOW_VALUES] = '{default: LONG_LATE};
  longint              low_offsets [3] = '{default: 0};       // by cycles after the end of the bound

  task automatic low_value_case(input int value);
    string       name;
    int          a;
    int          b;
    int          s;
    int          c;
    longint      t;
    longint      first;
    longint      expected;
    int          attempts;
    logic [31:0] sticky;

    name = $sformatf("timing_raise TRC %0d TRRD 0 TRFC %0d", value, value);
    set_timing(value, 0, value, 0);
    cycles(80);

    // Crowded reads
    a = int'(pick(SUBARRAYS));
    b = (a + 1 + int'(pick(SUBARRAYS - 1))) % SUBARRAYS;
    for (int i = 0; i < 12; i++) script_request(0, vector_in(i % 2 == 0 ? a : b, 0));
    for (int i = 0; i < SUBARRAYS; i++) script_request(0, vector_in(i, 0));
    run_script();
    wait_quiet();
    cycles(100);
    for (int i = 0; i < SUBARRAYS; i++) script_request(0, vector_in(i, 0));
    run_script();
    wait_quiet();
    csr_write(REG_CTRL, 1);
    core_interleave = 1;
    c = int'(pick(CHANNELS));
    for (int i = 0; i < 8; i++) script_request(0, vector_on(c, int'(pick(SUBARRAYS)), 1));
    run_script();
    wait_quiet();
    csr_write(REG_CTRL, 0);
    core_interleave = 0;

    // Raises from the low value
    for (attempts = 0; attempts < LOW_ATTEMPTS && low_raised[value] < LOW_RAISES; attempts++) begin
      csr_write(REG_TRFC, value);
      settle_values();

      // The refresh schedule mostly repeats after a deadline, so the take is aimed up to two cycles
      // ahead of a refresh expected one deadline after one seen
      expected = LONG_LATE;
      foreach (refresh_seen[i])
        if (refresh_seen[i] + REFRESH_PERIOD > cycle + write_latency + 4 && refresh_seen[i] + REFRESH_PERIOD < expected)
          expected = refresh_seen[i] + REFRESH_PERIOD;
      if (expected < LONG_LATE) until_cycle(expected - 1 - int'(pick(3)) - write_latency);
      logged.delete();
      logging = 1;
      timed_write(REG_TRFC, DIE_TRFC);
      for (int i = 0; i < SUBARRAYS; i++) script_request(0, vector_in(i, 0));
      run_script();
      wait_quiet();
      cycles(8);
      settle_values();
      logging = 0;

      foreach (logged[i]) begin
        t = logged[i].edge_number;
        if (logged[i].command[CMD_REF_VALID] !== 1'b1 || t < take_high[KIND_TRFC] || t > take_high[KIND_TRFC] + 2)
          continue;
        c = logged[i].channel_number;
        s = int'(logged[i].command[CMD_REF_SUB +: SUB_W]);
        first = -1;
        for (int j = i + 1; j < logged.size() && first < 0; j++)
          if (logged[j].channel_number == c && logged[j].command[0] === 1'b1 &&
              int'(logged[j].command[CMD_SUB +: SUB_W]) == s)
            first = logged[j].edge_number - t;
        if (first < 0) continue;
        low_raised[value]++;
        low_offsets[t - take_high[KIND_TRFC]]++;
        if (first < low_raise_least[value]) low_raise_least[value] = first;
        if (first < DIE_TRFC) begin
          raise_failures++;
          $display("  violation cycle %0d channel %0d: access to subarray %0d at t + %0d, refresh began at t = %0d under TRFC %0d, TRFC %0d taken from t - %0d to t - %0d",
                   t + first, c, s, first, t, value, DIE_TRFC, t - take_low[KIND_TRFC], t - take_high[KIND_TRFC]);
        end
      end
    end

    $display("%s: %0d raises to TRFC %0d, %0d refreshes begun up to two cycles after the bound judged, first access at t + %0d or later",
             name, attempts, DIE_TRFC, low_raised[value], low_raise_least[value]);
    if (low_raised[value] < LOW_RAISES)
      fail($sformatf("%s: only %0d refreshes judged after a raise from TRFC %0d, at least %0d needed", name,
                     low_raised[value], value, LOW_RAISES));
    check_conflict_sticky(sticky);
  endtask

  // Written values below the least legal ones, taken and judged
  function automatic void low_report(input string name);
    $display("%s: TRC 0 to 3 taken %0d %0d %0d %0d times, commands judged %0d %0d %0d %0d, closest at %0d %0d %0d %0d cycles",
             name, low_taken[KIND_TRC][0], low_taken[KIND_TRC][1], low_taken[KIND_TRC][2], low_taken[KIND_TRC][3],
             low_judged[KIND_TRC][0], low_judged[KIND_TRC][1], low_judged[KIND_TRC][2], low_judged[KIND_TRC][3],
             low_closest[KIND_TRC][0], low_closest[KIND_TRC][1], low_closest[KIND_TRC][2], low_closest[KIND_TRC][3]);
    $display("%s: TRRD 0 taken %0d times, commands judged %0d, closest at %0d cycles", name, low_taken[KIND_TRRD][0],
             low_judged[KIND_TRRD][0], low_closest[KIND_TRRD][0]);
    $display("%s: TRFC 0 to 3 taken %0d %0d %0d %0d times, commands judged %0d %0d %0d %0d, closest at %0d %0d %0d %0d cycles",
             name, low_taken[KIND_TRFC][0], low_taken[KIND_TRFC][1], low_taken[KIND_TRFC][2], low_taken[KIND_TRFC][3],
             low_judged[KIND_TRFC][0], low_judged[KIND_TRFC][1], low_judged[KIND_TRFC][2], low_judged[KIND_TRFC][3],
             low_closest[KIND_TRFC][0], low_closest[KIND_TRFC][1], low_closest[KIND_TRFC][2], low_closest[KIND_TRFC][3]);
  endfunction

  function automatic void low_check(input string name, input int least);
    for (int k = 0; k < KINDS; k++)
      for (int v = 0; v < VALUE_LEAST[k]; v++)
        if (low_taken[k][v] == 0 || low_judged[k][v] < least)
          fail($sformatf("%s: %s %0d taken %0d times with %0d commands judged, at least %0d needed", name, kind_name(k),
                         v, low_taken[k][v], low_judged[k][v], least));
  endfunction

  task automatic test_timing_raise();
    longint refresh_cases;
    take_seed();
    power_up();
    rule_restart();
    rule_on = 1;
    for (int i = 0; i < RAISE_REPEATS; i++) begin
      raise_refresh_case(0, 0, i);
      raise_refresh_case(0, 1, i);
    end
    for (int i = 0; i < RAISE_REPEATS; i++) begin
      raise_refresh_case(1, 0, i);
      raise_refresh_case(1, 1, i);
    end
    refresh_cases = raise_cases;
    for (int i = 0; i < RAISE_REPEATS; i++) begin
      fall_refresh_case(0, i);
      fall_refresh_case(1, i);
    end
    for (int i = 0; i < RAISE_REPEATS; i++) begin
      raise_row_case(0, i);
      raise_row_case(1, i);
    end
    raise_sweep();
    for (int v = 0; v < LOW_VALUES; v++) low_value_case(v);
    rule_flush();
    rule_on = 0;
    $display("timing_raise: %0d refresh cases, first access after the refresh at t + %0d to t + %0d, %0d row cycle cases judged, read after the write at u + %0d to u + %0d, %0d below the raised value",
             refresh_checked, raise_first_least, raise_first_most, row_checked, row_first_least, row_first_most,
             raise_failures);
    $display("timing_raise: %0d fall cases, first access after the refresh at t + %0d to t + %0d, %0d below the value it began under",
             fall_checked, fall_first_least, fall_first_most, fall_failures);
    $display("timing_raise: %0d raises over every subarray, %0d counted, first access after the refresh at t + %0d to t + %0d",
             sweep_cases, sweep_checked, sweep_first_least, sweep_first_most);
    $display("timing_raise: raises from TRFC 0 to 3 judged on %0d %0d %0d %0d refreshes, begun 0, 1 and 2 cycles after the bound in %0d %0d %0d",
             low_raised[0], low_raised[1], low_raised[2], low_raised[3], low_offsets[0], low_offsets[1], low_offsets[2]);
    low_report("timing_raise");
    $display("timing_raise: %0d accesses and %0d refreshes judged, %0d value changes, %0d spans lengthened, %0d shortened, %0d of them row cycles, %0d refreshes kept through a fall of TRFC, %0d commands judged leniently, %0d violations",
             rule_accesses, rule_refreshes, rule_changes, spans_lengthened, spans_shortened, rows_shortened,
             refreshes_kept, rule_lenient, rule_violations);
    $display("timing_raise: %0d requests, %0d responses, %0d reads with data checked", accepted_total, responses_total,
             reads_checked);
    if (refresh_checked < refresh_cases)
      fail($sformatf("only %0d of %0d refresh cases judged", refresh_checked, refresh_cases));
    if (fall_checked < 2 * RAISE_REPEATS)
      fail($sformatf("only %0d of %0d fall cases judged", fall_checked, 2 * RAISE_REPEATS));
    if (row_checked < raise_cases - refresh_cases)
      fail($sformatf("only %0d of %0d row cycle cases judged", row_checked, raise_cases - refresh_cases));
    if (refresh_cases < 4 * RAISE_REPEATS || reads_checked < refresh_cases)
      fail($sformatf("%0d refresh cases, %0d reads with data checked", refresh_cases, reads_checked));
    if (rule_accesses < 500 || rule_refreshes < 500)
      fail($sformatf("only %0d accesses and %0d refreshes judged", rule_accesses, rule_refreshes));
    low_check("timing_raise", LOW_JUDGED);
    finish_test(raise_failures + fall_failures + rule_violations);
  endtask

  // TEST 7: RANDOM TIMING CHANGES
  // Sparse traffic runs in bursts under refresh. Between bursts TRC, TRRD and TRFC are written
  // with nothing outstanding, often timed so that the core takes the value near the end of a
  // running row cycle or refresh. Every command is judged against the spans above.
  localparam int CHANGE_ROUNDS = 150;
  localparam int CHANGE_TARGETS = 24;
  localparam int CHANGE_LOW_JUDGED = 5;
  localparam int CHANGE_LOW_EVERY = 8;      // rounds per value below the least legal one

  // Values below the least legal ones, in turn
  localparam int LOW_KIND [9] = '{KIND_TRC, KIND_TRFC, KIND_TRRD, KIND_TRC, KIND_TRFC, KIND_TRC, KIND_TRFC, KIND_TRC,
                                  KIND_TRFC};
  localparam int LOW_VALUE [9] = '{0, 0, 0, 1, 1, 2, 2, 3, 3};

  longint              aimed_takes [KINDS] = '{default: 0};

  // Waits so that the core takes the value a few cycles either side of the point at which the
  // end of a running span leaves its reach, and gives the channel and subarray of that span
  task automatic aim_take(input int kind, output int channel_number, output int subarray);
    longint earliest;
    longint best;
    longint point;
    earliest = cycle + write_latency;
    best = LONG_LATE;
    channel_number = -1;
    subarray = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (kind == KIND_TRRD) begin
        point = gap_span[c].low - REACH[kind];
        if (point >= earliest - 3 && point < best) best = point;
        continue;
      end
      for (int s = 0; s < SUBARRAYS; s++) begin
        point = (kind == KIND_TRC ? row_span[c][s].low : refresh_span[c][s].low) - REACH[kind];
        if (point >= earliest - 3 && point < best) begin
          best = point;
          channel_number = c;
          subarray = s;
        end
      end
    end
    if (best == LONG_LATE) return;
    aimed_takes[kind]++;
    until_cycle(best + int'(pick(7)) - 3 - write_latency);
  endtask

  // A short row cycle is followed by a long one, so that row cycles still run when it is taken
  function automatic int random_value(input int kind);
    case (kind)
      KIND_TRC: return applied[KIND_TRC] < 16 ? 16 + int'(pick(16)) : 4 + int'(pick(28));
      KIND_TRRD: return 1 + int'(pick(7));
      default: return 4 + int'(pick(60));
    endcase
  endfunction

  function automatic void take_seed();
    bit [63:0] seed;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ mix64(seed);
  endfunction

  task automatic test_timing_changes();
    logic [31:0] sticky;
    int          kind;
    int          value;
    int          density;
    int          length;
    bit          interleave;
    bit [2:0]    written;
    bit          low_round;
    int          aimed_channel;
    int          aimed_subarray;
    longint      start;

    take_seed();
    power_up();
    rule_restart();
    rule_on = 1;
    interleave = 0;
    start = cycle;
    for (int i = 0; i < CHANGE_TARGETS; i++) targets.push_back(ADDR_W'(next_random()));

    for (int round = 0; round < CHANGE_ROUNDS; round++) begin
      // Sparse traffic
      for (int i = 0; i < CHANGE_TARGETS / 4; i++) targets[pick(CHANGE_TARGETS)] = ADDR_W'(next_random());
      traffic = TRAFFIC_TARGETS;
      write_percent = 20 + int'(pick(50));
      density = 5 + int'(pick(40));
      length = 10 + int'(pick(80));
      for (int i = 0; i < length; i++) begin
        offer_enable = pick(100) < density;
        @(negedge core_clk);
      end
      offer_enable = 0;
      wait_quiet();

      // A last write leaves its row cycle running when the value is taken
      if (pick(2) == 0) begin
        script_request(1, targets[pick(CHANGE_TARGETS)]);
        run_script();
        wait_quiet();
      end

      // New values, one register at a time. Now and then the first is below the least legal one,
      // and the round after writes that register again with a random value.
      written = '0;
      for (int n = 1 + int'(pick(3)); n > 0; n--) begin
        kind = int'(pick(KINDS));
        low_round = round % CHANGE_LOW_EVERY == CHANGE_LOW_EVERY - 1 && written == '0;
        if (low_round) kind = LOW_KIND[(round / CHANGE_LOW_EVERY) % 9];
        if (round % CHANGE_LOW_EVERY == 0 && round > 0 && written == '0)
          kind = LOW_KIND[(round / CHANGE_LOW_EVERY - 1) % 9];
        if (written[kind]) continue;
        written[kind] = 1;
        value = low_round ? LOW_VALUE[(round / CHANGE_LOW_EVERY) % 9] : random_value(kind);
        aimed_channel = -1;
        if (pick(3) != 0) begin
          if (kind == KIND_TRC) begin
            script_request(1, targets[pick(CHANGE_TARGETS)]);
            run_script();
            wait_quiet();
          end
          aim_take(kind, aimed_channel, aimed_subarray);
        end else begin
          cycles(int'(pick(6)));
        end
        timed_write(kind == KIND_TRC ? REG_TRC : kind == KIND_TRRD ? REG_TRRD : REG_TRFC, value);

        // A read that waits for the moved end
        if (aimed_channel >= 0) begin
          script_request(0, vector_on(aimed_channel, aimed_subarray, interleave));
          run_script();
          wait_quiet();
        end
      end

      // The interleave now and then
      if (round % 10 == 9) begin
        interleave = !interleave;
        csr_write(REG_CTRL, 32'(interleave));
        core_interleave = interleave;
      end
      cycles(int'(pick(4)));

      // Conflicts are cleared once reported, so that each report is of these rounds
      if (round % 5 == 4) begin
        csr_read(REG_STICKY, sticky);
        if (sticky[STICKY_CONFLICT +: 4] !== 4'b0) begin
          fail($sformatf("command to a busy subarray reported in rounds %0d to %0d, STICKY %h", round - 4, round,
                         sticky));
          csr_write(REG_STICKY, 32'hF << STICKY_CONFLICT);
        end
      end
    end

    drain();
    rule_flush();
    rule_on = 0;
    check_conflict_sticky(sticky);
    $display("timing_changes: %0d rounds in cycles %0d to %0d, %0d value changes, aimed at the end of a running span %0d TRC, %0d TRRD, %0d TRFC",
             CHANGE_ROUNDS, start, cycle, rule_changes, aimed_takes[KIND_TRC], aimed_takes[KIND_TRRD],
             aimed_takes[KIND_TRFC]);
    $display("timing_changes: %0d accesses and %0d refreshes judged, %0d spans lengthened, %0d shortened, %0d of them row cycles, %0d refreshes kept through a fall of TRFC, %0d with an end open over the bound, %0d commands judged leniently, %0d violations, STICKY %h",
             rule_accesses, rule_refreshes, spans_lengthened, spans_shortened, rows_shortened, refreshes_kept,
             spans_open, rule_lenient, rule_violations, sticky);
    $display("timing_changes: violations of TRC %0d, TRRD %0d, TRFC %0d", kind_violations[KIND_TRC],
             kind_violations[KIND_TRRD], kind_violations[KIND_TRFC]);
    low_report("timing_changes");
    $display("timing_changes: %0d requests, %0d responses, %0d reads with data checked", accepted_total,
             responses_total, reads_checked);
    if (rule_accesses < 2000 || rule_refreshes < 1000)
      fail($sformatf("only %0d accesses and %0d refreshes judged", rule_accesses, rule_refreshes));
    if (rule_changes < CHANGE_ROUNDS) fail($sformatf("only %0d value changes", rule_changes));
    if (spans_lengthened < 50 || rows_shortened < 50)
      fail($sformatf("only %0d spans lengthened and %0d row cycles shortened", spans_lengthened, rows_shortened));
    if (refreshes_kept < 50) fail($sformatf("only %0d refreshes kept through a fall of TRFC", refreshes_kept));
    low_check("timing_changes", CHANGE_LOW_JUDGED);
    if (reads_checked < 300) fail($sformatf("only %0d reads with data checked", reads_checked));
    if (responses_total != accepted_total)
      fail($sformatf("%0d requests, %0d responses", accepted_total, responses_total));
    finish_test(rule_violations);
  endtask

  // TEST SELECTION
  string chosen = "";

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "csr_timing", "core_reset", "write_credits", "write_buffer", "lane_reset", "timing_raise", "timing_changes":
        chosen = test_name;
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

  initial begin
    wait (chosen != "");
    if (chosen == "timing_raise") test_timing_raise();
  end

  initial begin
    wait (chosen != "");
    if (chosen == "timing_changes") test_timing_changes();
  end

endmodule
