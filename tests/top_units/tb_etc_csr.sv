// Unit testbench of the AXI4-Lite registers together with the clock divider and reset sequence.
`timescale 1ps / 1ps

module tb_etc_csr;
  import etc_pkg::*;


  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] TRC = 12'h004;
  localparam logic [11:0] TRRD = 12'h008;
  localparam logic [11:0] TRFC = 12'h00C;
  localparam logic [11:0] REF_DEADLINE = 12'h010;
  localparam logic [11:0] SLOT_CYCLES = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] STICKY = 12'h01C;
  localparam logic [11:0] SCHED_LO = 12'h020;
  localparam logic [11:0] SCHED_HI = 12'h024;
  localparam logic [11:0] SCHED_COMMIT = 12'h028;
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;
  localparam int          TIMEOUT = 200;

  logic                core_clk = 1'b0;
  logic                core_rst_n = 1'b0;
  logic                csr_rst_n = 1'b0;
  logic                core_rst;
  logic                csr_clk;
  logic                csr_rst;
  logic                csr_ready;

  logic                axi_awvalid = 1'b0;
  logic                axi_awready;
  logic [11:0]         axi_awaddr = '0;
  logic                axi_wvalid = 1'b0;
  logic                axi_wready;
  logic [31:0]         axi_wdata = '0;
  logic [3:0]          axi_wstrb = '0;
  logic                axi_bvalid;
  logic                axi_bready = 1'b0;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid = 1'b0;
  logic                axi_arready;
  logic [11:0]         axi_araddr = '0;
  logic                axi_rvalid;
  logic                axi_rready = 1'b0;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;

  logic                cfg_interleave;
  logic [TRC_W-1:0]    cfg_trc;
  logic [TRRD_W-1:0]   cfg_trrd;
  logic [TRFC_W-1:0]   cfg_trfc;
  logic [AGE_W-1:0]    cfg_ref_deadline;
  logic [7:0]          cfg_slot_cycles;
  logic                sched_commit_valid;
  logic [7:0]          sched_commit_address;
  logic                sched_commit_last;
  logic [63:0]         sched_commit_data;
  logic                sched_commit_ack = 1'b0;
  logic                sched_loaded = 1'b0;
  logic                init_done = 1'b1;
  logic [3:0]          lane_up = 4'b1010;
  logic [6*CHANNELS-1:0] events = '0;

  always #500 core_clk = ~core_clk;

  etc_clocking u_clocking (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .csr_rst_n  (csr_rst_n),
    .scan_mode  (1'b0),
    .core_rst   (core_rst),
    .csr_clk    (csr_clk),
    .csr_rst    (csr_rst),
    .csr_ready  (csr_ready)
  );

  etc_csr u_csr (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .csr_clk              (csr_clk),
    .csr_rst              (csr_rst),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .cfg_interleave       (cfg_interleave),
    .cfg_trc              (cfg_trc),
    .cfg_trrd             (cfg_trrd),
    .cfg_trfc             (cfg_trfc),
    .cfg_ref_deadline     (cfg_ref_deadline),
    .cfg_slot_cycles      (cfg_slot_cycles),
    .sched_commit_valid   (sched_commit_valid),
    .sched_commit_address (sched_commit_address),
    .sched_commit_last    (sched_commit_last),
    .sched_commit_data    (sched_commit_data),
    .sched_commit_ack     (sched_commit_ack),
    .sched_loaded         (sched_loaded),
    .init_done            (init_done),
    .lane_up              (lane_up),
    .event_overflow       (events[3:0]),
    .event_underflow      (events[7:4]),
    .event_forced_refresh (events[11:8]),
    .event_conflict       (events[15:12]),
    .event_uncorrected    (events[19:16]),
    .event_corrected      (events[23:20])
  );

  int failures = 0;
  int checks = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t ps: %s", $time, message);
    end
  endfunction

  // RESET MONITOR
  // While the csr domain is in reset no AXI4-Lite ready or valid may be high.
  int handshakes_in_reset = 0;

  always @(negedge core_clk) begin
    if (csr_rst && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)) begin
      handshakes_in_reset++;
    end
  end

  // The csr domain must stay in reset for at least two csr_clk edges after the divider starts.
  int  csr_edges_in_hold = 0;
  bit  counting_hold = 1'b0;

  always @(posedge csr_clk) begin
    if (counting_hold && csr_rst) csr_edges_in_hold++;
    if (!csr_rst) counting_hold = 1'b0;
  end

  // ACCESS CONTROL SIDE OF THE COMMIT HANDSHAKE
  int          commit_delay = 6;
  logic [7:0]  committed_address;
  bit          committed_last;
  logic [63:0] committed_data;
  int          commits = 0;
  bit          ack_seen_before_response = 1'b0;

  always begin
    @(negedge core_clk);
    if (sched_commit_valid && !sched_commit_ack) begin
      repeat (commit_delay) @(negedge core_clk);
      committed_address = sched_commit_address;
      committed_last = sched_commit_last;
      committed_data = sched_commit_data;
      commits++;
      sched_commit_ack = 1'b1;
      while (sched_commit_valid) @(negedge core_clk);
      repeat (commit_delay) @(negedge core_clk);
      sched_commit_ack = 1'b0;
    end
  end

  always @(posedge csr_clk) begin
    if (sched_commit_ack) ack_seen_before_response = 1'b1;
  end

  logic commit_valid_before = 1'b0;

  always @(negedge core_clk) begin
    if (sched_commit_valid && !commit_valid_before && sched_commit_ack) begin
      check(1'b0, "commit valid rose while ack was still high");
    end
    commit_valid_before = sched_commit_valid;
  end

  // AXI4-LITE MASTER
  // Inputs change at the falling edge of csr_clk. Ready and valid outputs depend only on the
  // slave's flops, so a handshake is known at the falling edge before the edge that takes it.
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    @(negedge csr_clk);
    if (order != 2) begin
      axi_awvalid = 1'b1;
      axi_awaddr = address;
    end
    if (order != 1) begin
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = strobe;
    end
    while (!(address_done && data_done)) begin
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      @(negedge csr_clk);
      waited++;
      if (address_fire) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (waited == 3 && !address_done && order == 2) begin
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      if (waited == 3 && !data_done && order == 1) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      if (waited > TIMEOUT) begin
        check(1'b0, $sformatf("write to 0x%03h not accepted", address));
        return;
      end
    end
    waited = 0;
    while (!axi_bvalid) begin
      @(negedge csr_clk);
      waited++;
      if (waited > TIMEOUT) begin
        check(1'b0, $sformatf("no write response for 0x%03h", address));
        return;
      end
    end
    response = axi_bresp;
    axi_bready = 1'b1;
    @(negedge csr_clk);
    axi_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    int waited;
    waited = 0;
    @(negedge csr_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    while (!axi_arready) begin
      @(negedge csr_clk);
      waited++;
      if (waited > TIMEOUT) begin
        check(1'b0, $sformatf("read of 0x%03h not accepted", address));
        return;
      end
    end
    @(negedge csr_clk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) begin
      @(negedge csr_clk);
      waited++;
      if (waited > TIMEOUT) begin
        check(1'b0, $sformatf("no read data for 0x%03h", address));
        return;
      end
    end
    data = axi_rdata;
    response = axi_rresp;
    axi_rready = 1'b1;
    @(negedge csr_clk);
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    logic [1:0]  response;
    read_register(address, data, response);
    check(response == OKAY, $sformatf("%s read response %0d", name, response));
    check(data == value, $sformatf("%s read 0x%08h, expected 0x%08h", name, data, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input int order, input logic [1:0] expected);
    logic [1:0] response;
    response = 2'bxx;
    write_register(address, data, strobe, order, response);
    check(response == expected, $sformatf("write to 0x%03h response %0d, expected %0d", address, response, expected));
  endtask

  task automatic expect_reset_values();
    expect_read(CTRL, 32'd0, "CTRL");
    expect_read(TRC, 32'd10, "TRC");
    expect_read(TRRD, 32'd1, "TRRD");
    expect_read(TRFC, 32'd20, "TRFC");
    expect_read(REF_DEADLINE, 32'd448, "REF_DEADLINE");
    expect_read(SLOT_CYCLES, 32'd2, "SLOT_CYCLES");
    expect_read(STICKY, 32'd0, "STICKY");
    expect_read(SCHED_LO, 32'd0, "SCHED_LO");
    expect_read(SCHED_HI, 32'd0, "SCHED_HI");
    expect_read(SCHED_COMMIT, 32'd0, "SCHED_COMMIT");
    check(cfg_trc == 5'd10 && cfg_trfc == 6'd20 && cfg_ref_deadline == 10'd448, "configuration outputs not at reset values");
  endtask

  task automatic wait_csr_ready();
    int waited;
    waited = 0;
    while (!csr_ready && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    check(csr_ready, "csr_ready did not rise");
  endtask

  task automatic pulse_event(input int bit_index);
    @(negedge core_clk);
    events[bit_index] = 1'b1;
    @(negedge core_clk);
    events[bit_index] = 1'b0;
  endtask

  // STICKY CLEAR AGAINST AN EVENT
  // Sweeps a lane event across the clear of a W1C write. The clear takes effect at the core
  // edge after u_csr.sticky_clear rises, and an event taken at or after that edge is kept.
  task automatic sweep_clear_race();
    int  clear_visible;
    int  offset_core;
    bit  kept;
    logic [31:0] data;
    logic [1:0]  response;

    // Learn where the clear appears relative to the start of the write.
    @(negedge csr_clk);
    fork
      expect_write(STICKY, 32'h0000_0001, 4'hF, 0, OKAY);
      begin
        clear_visible = 0;
        @(negedge core_clk);
        while (u_csr.sticky_clear[0] !== 1'b1 && clear_visible < 100) begin
          @(negedge core_clk);
          clear_visible++;
        end
      end
    join

    for (int offset = clear_visible - 3; offset <= clear_visible + 3; offset++) begin
      pulse_event(0);
      expect_read(STICKY, 32'h0000_0001, "STICKY before the race");
      @(negedge csr_clk);
      fork
        expect_write(STICKY, 32'h0000_0001, 4'hF, 0, OKAY);
        begin
          @(negedge core_clk);
          offset_core = 0;
          while (offset_core < offset) begin
            @(negedge core_clk);
            offset_core++;
          end
          events[0] = 1'b1;
          @(negedge core_clk);
          events[0] = 1'b0;
        end
      join
      read_register(STICKY, data, response);
      kept = data[0];
      check(kept == (offset >= clear_visible),
            $sformatf("event %0d core cycles after the write start: kept %0b", offset, kept));
      if (kept) expect_write(STICKY, 32'h0000_0001, 4'hF, 0, OKAY);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    bit          commit_done;
    int          waited;

    // POWER-UP RESET
    // In four states this also shows that the handshakes and the commit are held low by
    // defined signals, from the end of the reset until the csr reset falls.
    repeat (80) @(negedge core_clk);
    check({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, sched_commit_valid} === 6'b0,
          "handshake or commit not low at the end of the power-up reset");
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    counting_hold = 1'b1;
    waited = 0;
    while (csr_rst !== 1'b0 && waited < 100) begin
      check({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, sched_commit_valid} === 6'b0,
            $sformatf("handshake or commit not low %0d cycles after the power-up reset", waited));
      @(negedge core_clk);
      waited++;
    end
    wait_csr_ready();
    check(csr_edges_in_hold >= 2, $sformatf("csr reset held for %0d csr_clk edges after core reset", csr_edges_in_hold));
    check((^{axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, sched_commit_valid, csr_ready}) !== 1'bx,
          "handshake output unknown after power-up reset");
    check((^{cfg_interleave, cfg_trc, cfg_trrd, cfg_trfc, cfg_ref_deadline, cfg_slot_cycles}) !== 1'bx,
          "configuration output unknown after power-up reset");
    expect_reset_values();
    expect_read(STATUS, 32'h0000_001A, "STATUS");

    // READ AND WRITE, EITHER CHANNEL FIRST
    expect_write(CTRL, 32'hFFFF_FFFF, 4'hF, 0, OKAY);
    expect_write(TRC, 32'h0000_00FF, 4'hF, 1, OKAY);
    expect_write(TRRD, 32'h0000_0005, 4'hF, 2, OKAY);
    expect_write(TRFC, 32'h0000_002A, 4'hF, 1, OKAY);
    expect_write(REF_DEADLINE, 32'h0000_0155, 4'hF, 2, OKAY);
    expect_write(SLOT_CYCLES, 32'h0000_01FE, 4'hF, 0, OKAY);
    expect_write(SCHED_LO, 32'h1122_3344, 4'hF, 1, OKAY);
    expect_write(SCHED_HI, 32'h5566_7788, 4'hF, 2, OKAY);
    expect_read(CTRL, 32'd1, "CTRL");
    expect_read(TRC, 32'h1F, "TRC");
    expect_read(TRRD, 32'd5, "TRRD");
    expect_read(TRFC, 32'h2A, "TRFC");
    expect_read(REF_DEADLINE, 32'h155, "REF_DEADLINE");
    expect_read(SLOT_CYCLES, 32'hFE, "SLOT_CYCLES");
    expect_read(SCHED_LO, 32'h1122_3344, "SCHED_LO");
    expect_read(SCHED_HI, 32'h5566_7788, "SCHED_HI");
    check(cfg_interleave && cfg_trc == 5'h1F && cfg_trrd == 3'd5 && cfg_trfc == 6'h2A, "configuration outputs");
    check(cfg_ref_deadline == 10'h155 && cfg_slot_cycles == 8'hFE, "configuration outputs");

    // BYTE STROBES
    expect_write(SCHED_LO, 32'hAABB_CCDD, 4'b0101, 0, OKAY);
    expect_read(SCHED_LO, 32'h11BB_33DD, "SCHED_LO after strobes 0101");
    expect_write(REF_DEADLINE, 32'h0000_02FF, 4'b0010, 1, OKAY);
    expect_read(REF_DEADLINE, 32'h255, "REF_DEADLINE after strobe 0010");
    expect_write(CTRL, 32'h0000_0000, 4'b0000, 2, OKAY);
    expect_read(CTRL, 32'd1, "CTRL after empty strobe");

    // UNMAPPED ADDRESSES
    expect_write(12'h02C, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
    expect_write(12'h001, 32'h0000_0000, 4'hF, 1, SLVERR);
    expect_write(12'hFFC, 32'h0000_0000, 4'hF, 2, SLVERR);
    read_register(12'h030, data, response);
    check(response == SLVERR && data == 32'd0, "read of 0x030 gives SLVERR and zero");
    read_register(12'h006, data, response);
    check(response == SLVERR && data == 32'd0, "read of 0x006 gives SLVERR and zero");
    expect_read(CTRL, 32'd1, "CTRL after unmapped writes");
    expect_write(STATUS, 32'hFFFF_FFFF, 4'hF, 0, OKAY);
    expect_read(STATUS, 32'h0000_001A, "STATUS after a write");

    // SCHEDULE COMMIT
    // The response must wait for the ack, and STATUS[6] shows the commit while it waits.
    commit_delay = 40;
    ack_seen_before_response = 1'b0;
    commit_done = 1'b0;
    fork
      begin
        expect_write(SCHED_COMMIT, 32'h8000_0017, 4'hF, 0, OKAY);
        commit_done = 1'b1;
        check(ack_seen_before_response, "commit response before ack");
      end
      begin
        repeat (12) @(negedge csr_clk);
        expect_read(STATUS, 32'h0000_005A, "STATUS while the commit waits");
        check(!commit_done, "commit finished early");
      end
    join
    check(commits == 1 && committed_address == 8'h17 && committed_last, "commit address and last");
    check(committed_data == 64'h5566_7788_11BB_33DD, "commit data");
    commit_delay = 3;
    expect_write(SCHED_COMMIT, 32'h0000_00A5, 4'hF, 1, OKAY);
    expect_write(SCHED_COMMIT, 32'h8000_00A6, 4'b0001, 2, OKAY);
    check(commits == 3 && committed_address == 8'hA6 && !committed_last, "commit with only byte 0 strobed");
    expect_read(SCHED_COMMIT, 32'd0, "SCHED_COMMIT");
    repeat (20) @(negedge csr_clk);
    expect_read(STATUS, 32'h0000_001A, "STATUS after the commits");

    // STICKY BITS
    for (int b = 0; b < 24; b++) begin
      if (b % 3 == 0) pulse_event(b);
    end
    expect_read(STICKY, 32'h0024_9249, "STICKY after events");
    expect_write(STICKY, 32'h0000_1002, 4'hF, 0, OKAY);
    expect_read(STICKY, 32'h0024_8249, "STICKY after W1C");
    expect_write(STICKY, 32'h00FF_FFFF, 4'b1011, 1, OKAY);
    expect_read(STICKY, 32'h0024_0000, "STICKY after W1C without byte 2");
    expect_write(STICKY, 32'hFFFF_FFFF, 4'hF, 2, OKAY);
    expect_read(STICKY, 32'd0, "STICKY cleared");
    sweep_clear_race();

    // CSR RESET ALONE, WITH VALID HELD ACROSS IT
    expect_write(TRC, 32'd7, 4'hF, 0, OKAY);
    pulse_event(5);
    @(negedge csr_clk);
    axi_arvalid = 1'b1;
    axi_araddr = TRC;
    axi_awvalid = 1'b1;
    axi_awaddr = TRRD;
    csr_rst_n = 1'b0;
    repeat (8) @(negedge csr_clk);
    csr_rst_n = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    while (!(axi_rvalid) && waited < TIMEOUT) begin
      @(negedge csr_clk);
      waited++;
    end
    check(axi_rvalid && axi_rdata == 32'd10, $sformatf("read held across csr reset returned %0d", axi_rdata));
    @(negedge csr_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_wvalid = 1'b1;
    axi_wdata = 32'd3;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    waited = 0;
    while (!axi_bvalid && waited < TIMEOUT) begin
      @(negedge csr_clk);
      waited++;
    end
    @(negedge csr_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    expect_read(TRRD, 32'd3, "TRRD written in the first transfer after csr reset");
    expect_read(STICKY, 32'd0, "STICKY after csr reset");
    check(cfg_trc == 5'd10, "cfg_trc after csr reset");

    // CORE RESET ALONE, WITH VALID HELD ACROSS IT
    expect_write(TRC, 32'd7, 4'hF, 0, OKAY);
    expect_write(CTRL, 32'd1, 4'hF, 0, OKAY);
    @(negedge csr_clk);
    axi_arvalid = 1'b1;
    axi_araddr = TRC;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    check(csr_rst && !csr_ready, "csr domain not in reset during core reset");
    repeat (54) @(negedge core_clk);
    check(csr_rst && !csr_ready, "csr domain not in reset at the end of core reset");
    core_rst_n = 1'b1;
    counting_hold = 1'b1;
    csr_edges_in_hold = 0;
    axi_rready = 1'b1;
    waited = 0;
    while (!axi_rvalid && waited < TIMEOUT) begin
      @(negedge csr_clk);
      waited++;
    end
    check(axi_rvalid && axi_rdata == 32'd10, $sformatf("read held across core reset returned %0d", axi_rdata));
    check(csr_edges_in_hold >= 2, $sformatf("csr reset held for %0d csr_clk edges after core reset", csr_edges_in_hold));
    $display("hold csr reset covers %0d csr_clk edges after the divider restarts", csr_edges_in_hold);
    @(negedge csr_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    wait_csr_ready();
    expect_reset_values();

    // BOTH RESETS TOGETHER
    core_rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (64) @(negedge core_clk);
    core_rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_csr_ready();
    expect_write(SLOT_CYCLES, 32'd9, 4'hF, 0, OKAY);
    expect_read(SLOT_CYCLES, 32'd9, "SLOT_CYCLES after both resets");

    check(handshakes_in_reset == 0, $sformatf("%0d cycles with AXI ready or valid high in csr reset", handshakes_in_reset));

    if (failures == 0) begin
      $display("PASS tb_etc_csr: %0d checks", checks);
    end else begin
      $display("FAIL tb_etc_csr: %0d of %0d checks failed", failures, checks);
      $fatal(1, "csr test failed");
    end
    $finish;
  end

endmodule
