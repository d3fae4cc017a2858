// Unit testbench of the reorder buffer: order, 64-byte assembly, back-pressure and latency.
`timescale 1ps / 1ps

module tb_etc_reorder_buffer;
  import etc_pkg::*;


  localparam int QUARTERS = VECTOR_W / QUARTER_W;

  logic                               core_clk = 1'b0;
  logic                               core_rst = 1'b1;
  logic                               alloc_valid = 1'b0;
  logic                               alloc_write = 1'b0;
  logic                               alloc_wide = 1'b0;
  logic [1:0]                         alloc_channel = '0;
  logic [SLOT_W:0]                    rob_free;
  logic [SLOT_W-1:0]                  rob_tail;
  logic [CHANNELS-1:0]                ret_valid = '0;
  logic [CHANNELS-1:0][SLOT_W-1:0]    ret_slot = '0;
  logic [CHANNELS-1:0][QUARTER_W-1:0] ret_data = '0;
  logic [CHANNELS-1:0]                ret_error = '0;
  logic [CHANNELS-1:0]                cmpl_valid = '0;
  logic [CHANNELS-1:0][SLOT_W-1:0]    cmpl_slot = '0;
  logic [CHANNELS-1:0]                cmpl_error = '0;
  logic                               cmp_rsp_valid;
  logic                               cmp_rsp_ready = 1'b0;
  logic [VECTOR_W-1:0]                cmp_rsp_rdata;
  logic                               cmp_rsp_error;

  always #500 core_clk = ~core_clk;

  etc_reorder_buffer dut (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .alloc_valid   (alloc_valid),
    .alloc_write   (alloc_write),
    .alloc_wide    (alloc_wide),
    .alloc_channel (alloc_channel),
    .rob_free      (rob_free),
    .rob_tail      (rob_tail),
    .ret_valid     (ret_valid),
    .ret_slot      (ret_slot),
    .ret_data      (ret_data),
    .ret_error     (ret_error),
    .cmpl_valid    (cmpl_valid),
    .cmpl_slot     (cmpl_slot),
    .cmpl_error    (cmpl_error),
    .cmp_rsp_valid (cmp_rsp_valid),
    .cmp_rsp_ready (cmp_rsp_ready),
    .cmp_rsp_rdata (cmp_rsp_rdata),
    .cmp_rsp_error (cmp_rsp_error)
  );

  // MODEL STATE
  typedef struct {
    int unsigned         id;
    bit                  write;
    bit                  wide;
    int                  slots;
    logic [VECTOR_W-1:0] data;
    bit                  error;
  } vector_t;

  typedef struct {
    int                   slot;
    bit                   ret;
    logic [QUARTER_W-1:0] data;
    bit                   error;
    longint               ready;
  } lane_event_t;

  vector_t     expected[$];
  lane_event_t pending[CHANNELS][$];
  longint      cycle = 0;
  int          next_id = 0;
  int          model_tail = 0;
  int          live_slots = 0;
  int          failures = 0;
  int          checks = 0;
  int          responses = 0;

  // Traffic settings of the current phase
  bit          allocating = 1'b0;
  bit          wide_mode = 1'b0;
  int          alloc_percent = 50;
  int          write_percent = 30;
  int          ready_percent = 100;
  int          error_percent = 2;
  int          down_percent = 2;
  int          max_delay = 20;
  bit          quarter_order = 1'b0;

  function automatic logic [QUARTER_W-1:0] random_quarter();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // RESPONSE CHECK
  // Called when a transfer will happen at the coming edge.
  function automatic void take_response();
    vector_t v;
    if (expected.size() == 0) begin
      check(1'b0, "response with no request outstanding");
      return;
    end
    v = expected.pop_front();
    check(cmp_rsp_error == v.error, $sformatf("vector %0d error %0b, expected %0b", v.id, cmp_rsp_error, v.error));
    if (!v.error) begin
      check(cmp_rsp_rdata == v.data, $sformatf("vector %0d data mismatch", v.id));
    end
    live_slots -= v.slots;
    responses++;
  endfunction

  // ALLOCATION
  function automatic void allocate(input bit write, input bit wide, input int channel, input longint delay);
    vector_t     v;
    lane_event_t e;
    int          lane;
    bit          down;
    v.id = next_id++;
    v.write = write;
    v.wide = wide;
    v.slots = wide ? QUARTERS : 1;
    v.data = '0;
    v.error = 1'b0;
    alloc_valid = 1'b1;
    alloc_write = write;
    alloc_wide = wide;
    alloc_channel = 2'(channel);
    for (int q = 0; q < QUARTERS; q++) begin
      lane = wide ? channel : q;
      down = $urandom_range(99) < down_percent;
      e.slot = wide ? (model_tail + q) % SLOTS : model_tail;
      e.ret = !write && !down;
      e.data = random_quarter();
      e.error = down || $urandom_range(99) < error_percent;
      if (quarter_order && wide) begin
        e.ready = cycle + delay + q;
      end else begin
        e.ready = cycle + longint'($urandom_range(int'(delay)));
      end
      if (!write) begin
        v.data[QUARTER_W*q +: QUARTER_W] = e.data;
      end
      v.error = v.error | e.error;
      pending[lane].push_back(e);
    end
    expected.push_back(v);
    model_tail = (model_tail + v.slots) % SLOTS;
    live_slots += v.slots;
  endfunction

  // LANE EVENTS
  // Each lane gives at most one return and one completion per cycle, in any order among those
  // that are due.
  function automatic void drive_lanes();
    int ret_pick;
    int cmpl_pick;
    int eligible;
    for (int c = 0; c < CHANNELS; c++) begin
      ret_valid[c] = 1'b0;
      cmpl_valid[c] = 1'b0;
      ret_pick = -1;
      cmpl_pick = -1;
      eligible = 0;
      for (int i = 0; i < pending[c].size(); i++) begin
        if (pending[c][i].ready <= cycle && pending[c][i].ret) begin
          eligible++;
          if ($urandom_range(eligible - 1) == 0) ret_pick = i;
        end
      end
      eligible = 0;
      for (int i = 0; i < pending[c].size(); i++) begin
        if (pending[c][i].ready <= cycle && !pending[c][i].ret) begin
          eligible++;
          if ($urandom_range(eligible - 1) == 0) cmpl_pick = i;
        end
      end
      if (ret_pick >= 0) begin
        ret_valid[c] = 1'b1;
        ret_slot[c] = SLOT_W'(pending[c][ret_pick].slot);
        ret_data[c] = pending[c][ret_pick].data;
        ret_error[c] = pending[c][ret_pick].error;
      end else begin
        ret_slot[c] = SLOT_W'($urandom);
        ret_data[c] = random_quarter();
        ret_error[c] = 1'(($urandom));
      end
      if (cmpl_pick >= 0) begin
        cmpl_valid[c] = 1'b1;
        cmpl_slot[c] = SLOT_W'(pending[c][cmpl_pick].slot);
        cmpl_error[c] = pending[c][cmpl_pick].error;
      end else begin
        cmpl_slot[c] = SLOT_W'($urandom);
        cmpl_error[c] = 1'(($urandom));
      end
      if (ret_pick > cmpl_pick) begin
        pending[c].delete(ret_pick);
        if (cmpl_pick >= 0) pending[c].delete(cmpl_pick);
      end else begin
        if (cmpl_pick >= 0) pending[c].delete(cmpl_pick);
        if (ret_pick >= 0) pending[c].delete(ret_pick);
      end
    end
  endfunction

  // ONE CYCLE
  // Inputs change at the falling edge and are taken at the next rising edge.
  task automatic step();
    int need;
    @(negedge core_clk);
    cycle++;
    check(int'(rob_tail) == model_tail, $sformatf("rob_tail %0d, expected %0d", rob_tail, model_tail));
    check(int'(rob_free) >= SLOTS - live_slots && int'(rob_free) <= SLOTS - live_slots + RSP_ENTRIES * QUARTERS + 1,
          $sformatf("rob_free %0d with %0d live slots", rob_free, live_slots));
    cmp_rsp_ready = $urandom_range(99) < ready_percent;
    if (cmp_rsp_valid && cmp_rsp_ready) take_response();
    alloc_valid = 1'b0;
    need = wide_mode ? QUARTERS : 1;
    if (allocating && $urandom_range(99) < alloc_percent && int'(rob_free) >= need) begin
      allocate($urandom_range(99) < write_percent, wide_mode, $urandom_range(CHANNELS - 1), longint'(max_delay));
    end
    drive_lanes();
  endtask

  task automatic drain();
    int guard;
    allocating = 1'b0;
    ready_percent = 100;
    guard = 0;
    while ((expected.size() != 0 || cmp_rsp_valid) && guard < 2000) begin
      step();
      guard++;
    end
    step();
    step();
    check(expected.size() == 0, "responses missing after drain");
    check(int'(rob_free) == SLOTS, $sformatf("rob_free %0d after drain", rob_free));
  endtask

  task automatic run_phase(input string name, input int cycles);
    int start;
    start = responses;
    allocating = 1'b1;
    repeat (cycles) step();
    drain();
    $display("phase %-28s responses %0d", name, responses - start);
  endtask

  // LATENCY
  // Counts rising edges from the edge that writes the last quarter into the reassembly buffer
  // to the edge after which cmp_rsp_valid is high.
  task automatic measure_latency(input bit wide, input string name, output int edges);
    longint write_edge;
    ready_percent = 100;
    allocating = 1'b0;
    step();
    @(negedge core_clk);
    cycle++;
    alloc_valid = 1'b1;
    alloc_write = 1'b0;
    alloc_wide = wide;
    alloc_channel = 2'd2;
    expected.push_back('{id: next_id++, write: 1'b0, wide: wide, slots: wide ? QUARTERS : 1, data: '0, error: 1'b0});
    live_slots += wide ? QUARTERS : 1;
    write_edge = 0;
    for (int k = 0; k < QUARTERS; k++) begin
      @(negedge core_clk);
      cycle++;
      alloc_valid = 1'b0;
      ret_valid = '0;
      ret_error = '0;
      if (wide) begin
        ret_valid[2] = 1'b1;
        ret_slot[2] = SLOT_W'(model_tail + k);
        ret_data[2] = random_quarter();
        expected[$].data[QUARTER_W*k +: QUARTER_W] = ret_data[2];
      end else begin
        ret_valid[3 - k] = 1'b1;
        ret_slot[3 - k] = SLOT_W'(model_tail);
        ret_data[3 - k] = random_quarter();
        expected[$].data[QUARTER_W*(3 - k) +: QUARTER_W] = ret_data[3 - k];
      end
      write_edge = cycle + 1;
    end
    model_tail = (model_tail + (wide ? QUARTERS : 1)) % SLOTS;
    edges = -1;
    for (int k = 0; k < 10 && edges < 0; k++) begin
      @(negedge core_clk);
      cycle++;
      ret_valid = '0;
      cmp_rsp_ready = 1'b1;
      if (cmp_rsp_valid) begin
        edges = int'(cycle - write_edge);
        take_response();
      end
    end
    $display("latency %-22s %0d edges from the last reassembly write to cmp_rsp_valid", name, edges);
    drain();
  endtask

  // PEAK RATE
  // 16-byte reads at one allocation a cycle, every lane returning in order after 12 cycles.
  task automatic measure_peak(output int delivered, input int window);
    int start;
    int count;
    allocating = 1'b0;
    ready_percent = 100;
    count = 0;
    for (int k = 0; k < 200 + window; k++) begin
      if (k == 200) start = responses;
      @(negedge core_clk);
      cycle++;
      if (cmp_rsp_valid) take_response();
      alloc_valid = 1'b0;
      if (int'(rob_free) >= 1) begin
        allocate(1'b0, 1'b0, 0, 0);
        for (int c = 0; c < CHANNELS; c++) pending[c][$].ready = cycle + 12;
      end
      drive_lanes();
      count++;
    end
    delivered = responses - start;
    drain();
  endtask

  initial begin
    int edges_narrow;
    int edges_wide;
    int delivered;

    repeat (5) @(negedge core_clk);
    core_rst = 1'b0;

    measure_latency(1'b0, "16-byte, lanes 3 to 0", edges_narrow);
    measure_latency(1'b1, "64-byte, channel 2", edges_wide);
    check(edges_narrow == 2, "16-byte latency is not 2 edges");
    check(edges_wide == 2, "64-byte latency is not 2 edges");

    measure_peak(delivered, 2000);
    $display("peak 16-byte reads: %0d responses in 2000 cycles", delivered);
    check(delivered >= 1990, "peak rate below one vector per cycle");

    wide_mode = 1'b0;
    alloc_percent = 70;
    ready_percent = 100;
    run_phase("16-byte mixed", 4000);

    ready_percent = 30;
    run_phase("16-byte back-pressure", 4000);

    alloc_percent = 100;
    ready_percent = 60;
    max_delay = 40;
    run_phase("16-byte full buffer", 4000);

    wide_mode = 1'b1;
    quarter_order = 1'b1;
    alloc_percent = 40;
    ready_percent = 100;
    max_delay = 20;
    run_phase("64-byte in quarter order", 4000);

    quarter_order = 1'b0;
    ready_percent = 40;
    alloc_percent = 100;
    run_phase("64-byte shuffled, back-pressure", 4000);

    wide_mode = 1'b0;
    error_percent = 20;
    down_percent = 20;
    ready_percent = 70;
    run_phase("16-byte many errors", 3000);

    if (failures == 0) begin
      $display("PASS tb_etc_reorder_buffer: %0d checks, %0d responses", checks, responses);
    end else begin
      $display("FAIL tb_etc_reorder_buffer: %0d of %0d checks failed", failures, checks);
      $fatal(1, "reorder buffer test failed");
    end
    $finish;
  end

endmodule
