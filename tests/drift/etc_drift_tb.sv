// Peak read throughput with the channels' refreshes drifted apart, after reset and with a loaded table.
module etc_drift_tb;

  import kinross_etc_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD_PS = 1000;
  localparam int BOUND_CYCLES = 5204;       // acceptance to response with cmp_rsp_ready high
  localparam int DRAIN_LIMIT = 8000;
  localparam int ROUND_CYCLES = 1500;
  localparam int SLOT_CYCLES = 3;
  localparam int SWEEP_CYCLES = 256 * SLOT_CYCLES;

  // PORTS
  logic                core_clk = 0;
  logic [3:0]          rx_clk;
  logic                csr_clk_out;
  logic                core_rst_n = 0;
  logic                csr_rst_n = 0;
  logic [3:0]          rx_rst_n = '0;
  longint              cycle = 0;

  logic                cmp_req_valid = 0;
  logic                cmp_req_ready;
  logic [ADDR_W-1:0]   cmp_req_addr = '0;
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

  // BENCH CONTROLS
  bit                  checking = 0;
  bit [3:0]            access_forbidden = '1;
  bit                  refresh_forbidden = 1;
  bit                  refresh_tracking = 0;
  bit                  axi_quiet = 1;
  bit                  interleave = 0;
  int                  errors = 0;

  // DESIGN
  kinross_etc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .csr_rst_n     (csr_rst_n),
    .csr_clk_out   (csr_clk_out),
    .cmp_req_valid (cmp_req_valid),
    .cmp_req_ready (cmp_req_ready),
    .cmp_req_write (1'b0),
    .cmp_req_addr  (cmp_req_addr),
    .cmp_req_wdata ('0),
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
    .rx_clk0       (rx_clk[0]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_data0      (rx_data[0]),
    .rx_valid0     (rx_valid[0]),
    .tx_cmd0       (tx_cmd[0]),
    .tx_wdata0     (tx_wdata[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_data1      (rx_data[1]),
    .rx_valid1     (rx_valid[1]),
    .tx_cmd1       (tx_cmd[1]),
    .tx_wdata1     (tx_wdata[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_data2      (rx_data[2]),
    .rx_valid2     (rx_valid[2]),
    .tx_cmd2       (tx_cmd[2]),
    .tx_wdata2     (tx_wdata[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx_data3      (rx_data[3]),
    .rx_valid3     (rx_valid[3]),
    .tx_cmd3       (tx_cmd[3]),
    .tx_wdata3     (tx_wdata[3]),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // EDRAM CHANNELS
  // The channel models check tRC, tRRD, refresh timing, the deadline and retention on tx_cmd.
  localparam int AGE_LIMIT = DEADLINE_RESET;
  localparam int INTERVAL_LIMIT = DEADLINE_RESET + 10 + SUBARRAYS - 1;

  bit [3:0]    launch_toggle;
  int unsigned launch_local [CHANNELS];
  longint      launch_edge_ps [CHANNELS];
  longint      launch_command_cycle [CHANNELS];

  etc_tb_edram_channel #(.CHANNEL(0)) u_edram0 (
    .core_clk, .cycle, .tx_cmd(tx_cmd[0]), .tx_wdata(tx_wdata[0]), .rx_clk(rx_clk[0]), .rx_data(rx_data[0]),
    .rx_valid(rx_valid[0]), .period_ps(PERIOD_PS), .checking, .access_forbidden(access_forbidden[0]),
    .refresh_forbidden, .refresh_tracking, .sixty_four_byte(interleave), .quarters_together(1'b1), .trc(10),
    .trrd(1), .trfc(20), .age_limit(AGE_LIMIT), .interval_limit(INTERVAL_LIMIT),
    .launch_toggle(launch_toggle[0]), .launch_local(launch_local[0]), .launch_edge_ps(launch_edge_ps[0]),
    .launch_command_cycle(launch_command_cycle[0]));
  etc_tb_edram_channel #(.CHANNEL(1)) u_edram1 (
    .core_clk, .cycle, .tx_cmd(tx_cmd[1]), .tx_wdata(tx_wdata[1]), .rx_clk(rx_clk[1]), .rx_data(rx_data[1]),
    .rx_valid(rx_valid[1]), .period_ps(PERIOD_PS), .checking, .access_forbidden(access_forbidden[1]),
    .refresh_forbidden, .refresh_tracking, .sixty_four_byte(interleave), .quarters_together(1'b1), .trc(10),
    .trrd(1), .trfc(20), .age_limit(AGE_LIMIT), .interval_limit(INTERVAL_LIMIT),
    .launch_toggle(launch_toggle[1]), .launch_local(launch_local[1]), .launch_edge_ps(launch_edge_ps[1]),
    .launch_command_cycle(launch_command_cycle[1]));
  etc_tb_edram_channel #(.CHANNEL(2)) u_edram2 (
    .core_clk, .cycle, .tx_cmd(tx_cmd[2]), .tx_wdata(tx_wdata[2]), .rx_clk(rx_clk[2]), .rx_data(rx_data[2]),
    .rx_valid(rx_valid[2]), .period_ps(PERIOD_PS), .checking, .access_forbidden(access_forbidden[2]),
    .refresh_forbidden, .refresh_tracking, .sixty_four_byte(interleave), .quarters_together(1'b1), .trc(10),
    .trrd(1), .trfc(20), .age_limit(AGE_LIMIT), .interval_limit(INTERVAL_LIMIT),
    .launch_toggle(launch_toggle[2]), .launch_local(launch_local[2]), .launch_edge_ps(launch_edge_ps[2]),
    .launch_command_cycle(launch_command_cycle[2]));
  etc_tb_edram_channel #(.CHANNEL(3)) u_edram3 (
    .core_clk, .cycle, .tx_cmd(tx_cmd[3]), .tx_wdata(tx_wdata[3]), .rx_clk(rx_clk[3]), .rx_data(rx_data[3]),
    .rx_valid(rx_valid[3]), .period_ps(PERIOD_PS), .checking, .access_forbidden(access_forbidden[3]),
    .refresh_forbidden, .refresh_tracking, .sixty_four_byte(interleave), .quarters_together(1'b1), .trc(10),
    .trrd(1), .trfc(20), .age_limit(AGE_LIMIT), .interval_limit(INTERVAL_LIMIT),
    .launch_toggle(launch_toggle[3]), .launch_local(launch_local[3]), .launch_edge_ps(launch_edge_ps[3]),
    .launch_command_cycle(launch_command_cycle[3]));

  function automatic int all_errors();
    return errors + u_axi.errors + u_edram0.errors + u_edram1.errors + u_edram2.errors + u_edram3.errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
  endfunction

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h1;

  function automatic bit [63:0] next_random();
    random_state = random_state + GOLDEN_GAMMA;
    return mix64(random_state);
  endfunction

  function automatic int unsigned pick(input int unsigned count);
    bit [63:0] value;
    value = next_random();
    return int'(value[62:0] % count);
  endfunction

  // HSIAO ENCODER
  logic [7:0] hsiao_columns [64];

  initial $readmemh("tests/cases/hsiao_columns.hex", hsiao_columns);

  function automatic bit [71:0] encode_half(input bit [63:0] data);
    bit [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++) if (data[i]) check = check ^ hsiao_columns[i];
    return {check, data};
  endfunction

  function automatic bit [CODE_W-1:0] encode_quarter(input bit [QUARTER_W-1:0] data);
    return {encode_half(data[127:64]), encode_half(data[63:0])};
  endfunction

  // MEMORY CONTENTS
  // Every quarter that a stream reads is given random data before it is offered, so a response
  // that belongs to another request shows in its data.
  bit [QUARTER_W-1:0] quarter_memory [int unsigned];
  int                 corrupt_mode = 0;
  longint             corrupt_after = -1;

  function automatic void channel_store(input int channel, input bit [ADDR_W-1:0] local_address,
                                        input bit [CODE_W-1:0] codeword);
    case (channel)
      0: u_edram0.backdoor_store(local_address, codeword);
      1: u_edram1.backdoor_store(local_address, codeword);
      2: u_edram2.backdoor_store(local_address, codeword);
      default: u_edram3.backdoor_store(local_address, codeword);
    endcase
  endfunction

  function automatic void fill_vector(input bit [ADDR_W-1:0] address);
    int unsigned        channel;
    bit [ADDR_W-1:0]    local_address;
    bit [QUARTER_W-1:0] data;
    bit [CODE_W-1:0]    codeword;
    for (int q = 0; q < 4; q++) begin
      channel = quarter_channel(address, interleave, q);
      local_address = quarter_local(address, interleave, q);
      if (!quarter_memory.exists(memory_key(channel, local_address))) begin
        data = {next_random(), next_random()};
        quarter_memory[memory_key(channel, local_address)] = data;
        codeword = encode_quarter(data);

        // Bad input for the bench's own check: two flipped bits in one half, or another valid word
        if (corrupt_after >= 0 && cycle >= corrupt_after && corrupt_mode != 0) begin
          if (corrupt_mode == 1) codeword[5] = !codeword[5];
          if (corrupt_mode == 1) codeword[9] = !codeword[9];
          if (corrupt_mode == 2) codeword = encode_quarter(~data);
          corrupt_mode = 0;
          $display("corrupted quarter %0d of vector %h on channel %0d", q, address, channel);
        end
        channel_store(channel, local_address, codeword);
      end
    end
  endfunction

  // REQUEST STREAMS
  localparam int STREAM_OFF = 0;
  localparam int STREAM_BLOCK = 1;          // 64-byte vectors to one block of four subarrays on one channel
  localparam int STREAM_CONSECUTIVE = 2;    // vector addresses V, V + 1, V + 2, ...

  typedef struct {
    bit [ADDR_W-1:0] address;
    bit              interleave;
    longint          accept_cycle;
    bit              may_error;
  } expect_t;

  expect_t         pending [$];
  int              stream = STREAM_OFF;
  bit [ADDR_W-1:0] next_address = '0;
  int              block_channel = 0;
  int              block_index = 0;
  int              lane_unsure = -1;      // lane whose quarters may complete with error
  longint          accepted = 0;
  longint          responded = 0;
  longint          window_start = -1;
  longint          window_end = -1;
  longint          window_accepted = 0;
  longint          window_responded = 0;
  longint          errors_seen = 0;

  function automatic bit [ADDR_W-1:0] stream_address();
    bit [ADDR_W-1:0] address;
    if (stream == STREAM_BLOCK) begin
      address = {next_address[ADDR_W-5:0], 2'(block_index), 2'(block_channel)};
    end else begin
      address = next_address;
    end
    return address;
  endfunction

  always @(posedge core_clk) begin
    expect_t         entry;
    bit [ADDR_W-1:0] address;
    if (checking && cmp_req_valid && cmp_req_ready === 1'b1) begin
      entry.address = cmp_req_addr;
      entry.interleave = interleave;
      entry.accept_cycle = cycle;
      entry.may_error = lane_unsure >= 0;
      pending.push_back(entry);
      accepted++;
      if (cycle >= window_start && cycle < window_end) window_accepted++;
    end

    if (!cmp_req_valid || cmp_req_ready === 1'b1) begin
      if (stream != STREAM_OFF) begin
        address = stream_address();
        fill_vector(address);
        cmp_req_addr <= address;
        cmp_req_valid <= 1;
        next_address = next_address + 1;
      end else begin
        cmp_req_valid <= 0;
      end
    end
  end

  // RESPONSES
  // cmp_rsp_ready stays high, so every response is taken when offered and must come within the bound.
  always @(posedge core_clk) begin
    expect_t            entry;
    bit [QUARTER_W-1:0] expected;
    int unsigned        channel;
    bit [ADDR_W-1:0]    local_address;
    if (checking && core_rst_n === 1'b1) begin
      if (cmp_rsp_valid !== 1'b0 && cmp_rsp_valid !== 1'b1) fail("cmp_rsp_valid unknown");
      if (cmp_req_ready !== 1'b0 && cmp_req_ready !== 1'b1) fail("cmp_req_ready unknown");
    end
    if (checking && cmp_rsp_valid === 1'b1) begin
      if (pending.size() == 0) begin
        fail("response with no request outstanding");
      end else begin
        entry = pending.pop_front();
        responded++;
        if (cycle >= window_start && cycle < window_end) window_responded++;
        if (cmp_rsp_error !== 1'b0) begin
          errors_seen++;
          if (!entry.may_error)
            fail($sformatf("read of %h accepted in cycle %0d completed with error %b", entry.address,
                           entry.accept_cycle, cmp_rsp_error));
        end else begin
          for (int q = 0; q < 4; q++) begin
            channel = quarter_channel(entry.address, entry.interleave, q);
            local_address = quarter_local(entry.address, entry.interleave, q);
            expected = quarter_memory[memory_key(channel, local_address)];
            if (cmp_rsp_rdata[QUARTER_W*q +: QUARTER_W] !== expected)
              fail($sformatf("read of %h accepted in cycle %0d, quarter %0d: data %h, expected %h", entry.address,
                             entry.accept_cycle, q, cmp_rsp_rdata[QUARTER_W*q +: QUARTER_W], expected));
          end
        end
      end
    end
    if (checking && pending.size() > 0 && cycle - pending[0].accept_cycle == BOUND_CYCLES)
      fail($sformatf("read of %h accepted in cycle %0d has no response after %0d cycles", pending[0].address,
                     pending[0].accept_cycle, BOUND_CYCLES));
  end

  // Neither port moves a transfer while the core is in reset, counting from the synchronizer's edge
  int reset_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
    if (checking && reset_edges >= 2 && (cmp_req_ready !== 1'b0 || cmp_rsp_valid !== 1'b0))
      fail("compute port active during core reset");
  end

  // REFRESH LOG
  longint refresh_cycle [CHANNELS][SUBARRAYS][1 << GROUP_W];
  longint refresh_count [CHANNELS];

  initial begin
    foreach (refresh_cycle[c, s, g]) refresh_cycle[c][s][g] = -1;
    foreach (refresh_count[c]) refresh_count[c] = 0;
  end

  always @(posedge core_clk) begin
    int unsigned subarray;
    int unsigned group;
    for (int c = 0; c < CHANNELS; c++) begin
      if (refresh_tracking && tx_cmd[c][CMD_REF_VALID] === 1'b1) begin
        subarray = int'(tx_cmd[c][CMD_REF_SUB +: SUB_W]);
        group = int'(tx_cmd[c][CMD_REF_GROUP +: GROUP_W]);
        if (subarray < SUBARRAYS) begin
          if (refresh_cycle[c][subarray][group] >= 0)
            fail($sformatf("channel %0d refreshed row group %0d of subarray %0d twice since reset", c, group,
                           subarray));
          refresh_cycle[c][subarray][group] = cycle;
          refresh_count[c]++;
        end
      end
    end
  end

  // Spread of one refresh over the four channels, for the refreshes that fall in the window. The
  // row group counts the refreshes of a subarray since the core reset, so it is the refresh index.
  function automatic longint spread_by_index(input longint first, input longint last);
    longint earliest;
    longint latest;
    longint spread;
    bit     complete;
    bit     in_window;
    string  worst;
    spread = 0;
    worst = "none";
    for (int s = 0; s < SUBARRAYS; s++) begin
      for (int g = 0; g < (1 << GROUP_W); g++) begin
        complete = 1;
        in_window = 0;
        earliest = 64'h7FFF_FFFF_FFFF_FFFF;
        latest = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (refresh_cycle[c][s][g] < 0) complete = 0;
          else begin
            if (refresh_cycle[c][s][g] >= first && refresh_cycle[c][s][g] < last) in_window = 1;
            if (refresh_cycle[c][s][g] < earliest) earliest = refresh_cycle[c][s][g];
            if (refresh_cycle[c][s][g] > latest) latest = refresh_cycle[c][s][g];
          end
        end
        if (complete && in_window && latest - earliest > spread) begin
          spread = latest - earliest;
          worst = $sformatf("subarray %0d row group %0d at cycles %0d %0d %0d %0d", s, g, refresh_cycle[0][s][g],
                            refresh_cycle[1][s][g], refresh_cycle[2][s][g], refresh_cycle[3][s][g]);
        end
      end
    end
    $display("widest refresh by index: %s", worst);
    return spread;
  endfunction

  // The same, pairing each refresh in the window with the nearest refresh of its subarray on every
  // other channel, which does not depend on the channels having made the same number of refreshes
  function automatic longint spread_by_time(input longint first, input longint last);
    longint reference;
    longint nearest;
    longint earliest;
    longint latest;
    longint spread;
    spread = 0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      for (int g = 0; g < (1 << GROUP_W); g++) begin
        reference = refresh_cycle[0][s][g];
        if (reference >= first && reference < last) begin
          earliest = reference;
          latest = reference;
          for (int c = 1; c < CHANNELS; c++) begin
            nearest = -1;
            for (int h = 0; h < (1 << GROUP_W); h++) begin
              if (refresh_cycle[c][s][h] >= 0 &&
                  (nearest < 0 || abs_difference(refresh_cycle[c][s][h], reference) <
                                  abs_difference(nearest, reference)))
                nearest = refresh_cycle[c][s][h];
            end
            if (nearest >= 0 && nearest < earliest) earliest = nearest;
            if (nearest > latest) latest = nearest;
          end
          if (latest - earliest > spread) spread = latest - earliest;
        end
      end
    end
    return spread;
  endfunction

  function automatic longint abs_difference(input longint a, input longint b);
    return (a > b) ? a - b : b - a;
  endfunction

  // CLOCK
  always #(PERIOD_PS / 2) core_clk = !core_clk;

  always @(posedge core_clk) cycle <= cycle + 1;

  // AXI4-LITE MASTER
  etc_tb_axi_master u_axi (
    .aclk(csr_clk_out), .abort(1'b0), .in_reset(1'b0), .quiet(axi_quiet),
    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr), .wvalid(axi_wvalid), .wready(axi_wready),
    .wdata(axi_wdata), .wstrb(axi_wstrb), .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr), .rvalid(axi_rvalid), .rready(axi_rready),
    .rdata(axi_rdata), .rresp(axi_rresp));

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

  // TEST STEPS
  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic until_cycle(input longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic drain();
    longint start;
    stream = STREAM_OFF;
    start = cycle;
    while ((cmp_req_valid || pending.size() > 0) && cycle - start < DRAIN_LIMIT) @(negedge core_clk);
    if (cmp_req_valid || pending.size() > 0)
      fail($sformatf("%0d responses outstanding after %0d cycles", pending.size(), DRAIN_LIMIT));
    cycles(4);
  endtask

  task automatic start_block_stream(input int channel, input int block);
    block_channel = channel;
    block_index = block;
    stream = STREAM_BLOCK;
  endtask

  task automatic set_interleave(input bit value);
    drain();
    csr_write(REG_CTRL, {31'b0, value});
    interleave = value;
  endtask

  // Strobes as in the locked runs: lanes up to three cycles apart, each wandering by up to 400 ps
  task automatic configure_strobes();
    u_edram0.extra_delay = pick(4); u_edram0.initial_phase_ps = pick(PERIOD_PS);
    u_edram1.extra_delay = pick(4); u_edram1.initial_phase_ps = pick(PERIOD_PS);
    u_edram2.extra_delay = pick(4); u_edram2.initial_phase_ps = pick(PERIOD_PS);
    u_edram3.extra_delay = pick(4); u_edram3.initial_phase_ps = pick(PERIOD_PS);
    u_edram0.wander_amplitude_ps = int'(pick(801)) - 400; u_edram0.wander_edges = 6000;
    u_edram1.wander_amplitude_ps = int'(pick(801)) - 400; u_edram1.wander_edges = 6000;
    u_edram2.wander_amplitude_ps = int'(pick(801)) - 400; u_edram2.wander_edges = 6000;
    u_edram3.wander_amplitude_ps = int'(pick(801)) - 400; u_edram3.wander_edges = 6000;
    u_edram0.random_state = next_random(); u_edram0.jitter_percent = 10;
    u_edram1.random_state = next_random(); u_edram1.jitter_percent = 10;
    u_edram2.random_state = next_random(); u_edram2.jitter_percent = 10;
    u_edram3.random_state = next_random(); u_edram3.jitter_percent = 10;
    u_edram0.strobe_configured = 1;
    u_edram1.strobe_configured = 1;
    u_edram2.strobe_configured = 1;
    u_edram3.strobe_configured = 1;
  endtask

  task automatic core_reset_start();
    longint release_cycle;
    until_cycle(16);
    checking = 1;
    until_cycle(100);
    @(negedge core_clk);
    csr_rst_n = 1;
    rx_rst_n = '1;
    core_rst_n = 1;
    release_cycle = cycle;
    until_cycle(release_cycle + 2);
    refresh_forbidden = 0;
    refresh_tracking = 1;
    until_cycle(release_cycle + 20);
    axi_quiet = 0;
    until_cycle(release_cycle + DRAIN_CYCLES + 12);
    access_forbidden = '0;
    while (cmp_req_ready !== 1'b1 && cycle <= release_cycle + READY_AFTER_RESET + 1) @(negedge core_clk);
    if (cmp_req_ready !== 1'b1) fail($sformatf("cmp_req_ready low %0d cycles after reset", READY_AFTER_RESET));
    $display("core reset released at cycle %0d, cmp_req_ready high at %0d", release_cycle, cycle);
  endtask

  // Lane reset of the given length under the running stream. Quarters outstanding on the lane or
  // sent to it until it is up again may complete with error.
  task automatic lane_reset(input int channel);
    longint start;
    longint release_cycle;
    @(negedge core_clk);
    #(int'(pick(PERIOD_PS / 2)));
    foreach (pending[i]) pending[i].may_error = 1;
    lane_unsure = channel;
    rx_rst_n[channel] = 0;
    start = cycle;
    until_cycle(start + 10);
    access_forbidden[channel] = 1;
    until_cycle(start + RX_RESET_CYCLES);
    @(negedge core_clk);
    #(int'(pick(PERIOD_PS / 2)));
    rx_rst_n[channel] = 1;
    release_cycle = cycle;
    until_cycle(release_cycle + DRAIN_CYCLES - 2);
    access_forbidden[channel] = 0;
    until_cycle(release_cycle + DRAIN_CYCLES + 20);
    lane_unsure = -1;
    $display("lane %0d reset from cycle %0d to %0d", channel, start, release_cycle);
  endtask

  // Every fourth word marks one subarray in turn, so each subarray is marked every 64 words
  task automatic load_spread_table();
    bit [63:0]   word_value;
    int          word;
    logic [31:0] status;
    csr_write(REG_SLOT_CYCLES, SLOT_CYCLES);
    csr_write(REG_SCHED_LO, 0);
    csr_write(REG_SCHED_HI, 0);
    for (int word = 1; word < 256; word++) if (word % 4 != 0) csr_write(REG_SCHED_COMMIT, word);

    // Any commit marks the table not loaded, so word 0 goes last, with last set
    for (int step = 1; step <= 64; step++) begin
      word = (step * 4) % 256;
      word_value = 64'(1) << ((word / 4) % SUBARRAYS);
      csr_write(REG_SCHED_LO, word_value[31:0]);
      csr_write(REG_SCHED_HI, word_value[63:32]);
      csr_write(REG_SCHED_COMMIT, (word == 0) ? 32'h8000_0000 : word);
    end
    csr_read(REG_STATUS, status);
    if (status[5] !== 1'b1) fail($sformatf("schedule table not loaded, STATUS %h", status));
  endtask

  task automatic measure(input int length, input string name, output logic [31:0] sticky);
    longint      index_spread;
    longint      time_spread;
    longint      start_count [CHANNELS];
    foreach (start_count[c]) start_count[c] = refresh_count[c];
    csr_write(REG_STICKY, 32'hFFFF_FFFF);
    @(negedge core_clk);
    next_address = ADDR_W'(32'h10000 + pick(1024));
    window_start = cycle + 1;
    window_end = window_start + length;
    stream = STREAM_CONSECUTIVE;
    until_cycle(window_end);
    stream = STREAM_OFF;
    drain();
    csr_read(REG_STICKY, sticky);
    index_spread = spread_by_index(window_start, window_end);
    time_spread = spread_by_time(window_start, window_end);
    $display("window from cycle %0d to %0d: accepted %0d, responded %0d, refreshes %0d %0d %0d %0d, STICKY %h",
             window_start, window_end, window_accepted, window_responded, refresh_count[0] - start_count[0],
             refresh_count[1] - start_count[1], refresh_count[2] - start_count[2], refresh_count[3] - start_count[3], sticky);
    $display("FIGURE %s_accepted_per_cycle %0.4f", name, real'(window_accepted) / length);
    $display("FIGURE %s_responded_per_cycle %0.4f", name, real'(window_responded) / length);
    $display("FIGURE %s_refresh_spread_index %0d", name, index_spread);
    $display("FIGURE %s_refresh_spread_nearest %0d", name, time_spread);
    $display("FIGURE %s_forced_refresh_lanes %0d", name, $countones(sticky[STICKY_FORCED +: 4]));
    if (sticky[STICKY_OVERFLOW +: 8] != 0) fail($sformatf("elastic buffer overflow or underflow, STICKY %h", sticky));
    if (sticky[STICKY_CONFLICT +: 4] != 0) fail($sformatf("command to a busy subarray, STICKY %h", sticky));
    if (sticky[STICKY_UNCORRECTED +: 4] != 0 && corrupt_after < 0)
      fail($sformatf("uncorrectable ECC error, STICKY %h", sticky));
    if (window_accepted == 0 || window_responded == 0) fail("no traffic in the window");
  endtask

  // RUNS
  initial begin
    string order_text;
    int    order [CHANNELS];
    int    lane;
    int    block;
    int    seed;
    int    length;
    string mode;
    logic [31:0] sticky;

    seed = 1;
    mode = "drift";
    order_text = "0123";
    lane = 2;
    length = 10000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("order=%s", order_text));
    void'($value$plusargs("lane=%d", lane));
    void'($value$plusargs("window=%d", length));
    void'($value$plusargs("corrupt=%d", corrupt_mode));
    random_state = 64'(seed) * 64'h1000_0001;
    for (int c = 0; c < CHANNELS; c++) order[c] = order_text[c] - "0";
    block = pick(4);
    $display("run %s seed %0d order %s lane %0d block %0d", mode, seed, order_text, lane, block);

    configure_strobes();
    core_reset_start();

    if (mode == "drift") begin
      set_interleave(1);
      for (int round = 0; round < 4; round++) begin
        start_block_stream(order[round], block);
        cycles(ROUND_CYCLES);
        $display("round %0d on channel %0d, block %0d: %0d vectors accepted by cycle %0d", round, order[round], block,
                 accepted, cycle);
      end
      set_interleave(0);
      next_address = ADDR_W'(pick(1024));
      stream = STREAM_CONSECUTIVE;
      cycles(200 + pick(100));
      lane_reset(lane);
      cycles(100);
      drain();
      $display("errored responses around the lane reset: %0d", errors_seen);
      measure(length, "drift", sticky);
    end else if (mode == "table") begin
      load_spread_table();
      cycles(SWEEP_CYCLES + 100);
      measure(length, "table", sticky);
      if (sticky[STICKY_FORCED +: 4] != 0) fail("forced refresh with the table loaded");
    end else begin
      if (corrupt_mode != 0) corrupt_after = cycle + length / 2;
      measure(length, "fresh", sticky);
    end

    // End checks
    cycles(40);
    if (pending.size() != 0 || accepted != responded)
      fail($sformatf("%0d requests accepted, %0d responses", accepted, responded));
    u_edram0.check_retention();
    u_edram1.check_retention();
    u_edram2.check_retention();
    u_edram3.check_retention();
    $display("requests %0d responses %0d, channel accesses %0d %0d %0d %0d, cycles %0d", accepted, responded,
             u_edram0.accesses, u_edram1.accesses, u_edram2.accesses, u_edram3.accesses, cycle);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", all_errors());
      $fatal(1, "drift bench failed");
    end
  end

  // Watchdog
  initial begin
    #(longint'(80000) * PERIOD_PS);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $fatal(1, "drift bench watchdog");
  end

endmodule
