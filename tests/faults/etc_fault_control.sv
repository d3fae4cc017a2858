module etc_fault_control;

  import kinross_etc_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ASSERTIONS OFF
  // These three assume a strobe within its specification, which every case here breaks on
  // purpose. The buffer's other assertions stay on.
  initial begin
    $assertoff(0, kinross_etc_tb.dut.u_channel0.u_elastic_buffer.read_pointers_agree);
    $assertoff(0, kinross_etc_tb.dut.u_channel0.u_elastic_buffer.write_never_passes_read);
    $assertoff(0, kinross_etc_tb.dut.u_channel0.u_elastic_buffer.read_occupancy_bound);
    $assertoff(0, kinross_etc_tb.dut.u_channel1.u_elastic_buffer.read_pointers_agree);
    $assertoff(0, kinross_etc_tb.dut.u_channel1.u_elastic_buffer.write_never_passes_read);
    $assertoff(0, kinross_etc_tb.dut.u_channel1.u_elastic_buffer.read_occupancy_bound);
    $assertoff(0, kinross_etc_tb.dut.u_channel2.u_elastic_buffer.read_pointers_agree);
    $assertoff(0, kinross_etc_tb.dut.u_channel2.u_elastic_buffer.write_never_passes_read);
    $assertoff(0, kinross_etc_tb.dut.u_channel2.u_elastic_buffer.read_occupancy_bound);
    $assertoff(0, kinross_etc_tb.dut.u_channel3.u_elastic_buffer.read_pointers_agree);
    $assertoff(0, kinross_etc_tb.dut.u_channel3.u_elastic_buffer.write_never_passes_read);
    $assertoff(0, kinross_etc_tb.dut.u_channel3.u_elastic_buffer.read_occupancy_bound);
    for (int c = 0; c < CHANNELS; c++) begin
      $display("assertion off: dut.u_channel%0d.u_elastic_buffer.read_pointers_agree", c);
      $display("assertion off: dut.u_channel%0d.u_elastic_buffer.write_never_passes_read", c);
      $display("assertion off: dut.u_channel%0d.u_elastic_buffer.read_occupancy_bound", c);
    end
  end

  // LIMITS
  localparam int DOWN_AFTER_LOSS_MIN = 4;      // core edges from the lost beat's strobe edge
  localparam int DOWN_AFTER_LOSS_MAX = 6;
  localparam int DOWN_AFTER_CHECK = 2;         // core edges from the reader's check
  localparam int UP_AFTER_DOWN_MIN = 58;
  localparam int UP_AFTER_DOWN_MAX = 70;
  localparam int UP_AFTER_RELEASE_MAX = 64;    // lane reset release to lane up: synchronizers, then the drain
  localparam int FIRST_READ_LATEST = 16;       // edges from lane up to the first read, else the case was not reached
  // A strobe pause under a read stream, then a race at twice the rate, overfills a buffer. The
  // race stops at the first lost beat, so that the lane passes through its reset with the strobe
  // at its rate, as the interface times it.
  localparam int PAUSE_CYCLES = 20;

  // The interface gives no delay from a lane going down by itself to the top's last access on it.
  // Accesses taken by the partition up to ISSUE_AFTER_DOWN edges after the fall are let pass.
  localparam int ISSUE_AFTER_DOWN = 4;
  localparam int CASE_LIMIT = 400;

  // PARTITION PORTS
  logic [3:0] lane_up;
  logic [3:0] issue_read;
  logic [3:0] issue_any;
  logic [3:0] return_valid;
  logic [3:0] return_error;
  logic [5:0] issue_slot [CHANNELS];
  logic [5:0] return_slot [CHANNELS];
  logic [3:0] overflow_report;
  logic [3:0] underflow_report;

  assign lane_up[0] = kinross_etc_tb.dut.u_channel0.sts_lane_up;
  assign lane_up[1] = kinross_etc_tb.dut.u_channel1.sts_lane_up;
  assign lane_up[2] = kinross_etc_tb.dut.u_channel2.sts_lane_up;
  assign lane_up[3] = kinross_etc_tb.dut.u_channel3.sts_lane_up;
  assign issue_read[0] = kinross_etc_tb.dut.u_channel0.iss_valid & ~kinross_etc_tb.dut.u_channel0.iss_write;
  assign issue_read[1] = kinross_etc_tb.dut.u_channel1.iss_valid & ~kinross_etc_tb.dut.u_channel1.iss_write;
  assign issue_read[2] = kinross_etc_tb.dut.u_channel2.iss_valid & ~kinross_etc_tb.dut.u_channel2.iss_write;
  assign issue_read[3] = kinross_etc_tb.dut.u_channel3.iss_valid & ~kinross_etc_tb.dut.u_channel3.iss_write;
  assign issue_slot[0] = kinross_etc_tb.dut.u_channel0.iss_slot;
  assign issue_any[0] = kinross_etc_tb.dut.u_channel0.iss_valid;
  assign issue_slot[1] = kinross_etc_tb.dut.u_channel1.iss_slot;
  assign issue_any[1] = kinross_etc_tb.dut.u_channel1.iss_valid;
  assign issue_slot[2] = kinross_etc_tb.dut.u_channel2.iss_slot;
  assign issue_any[2] = kinross_etc_tb.dut.u_channel2.iss_valid;
  assign issue_slot[3] = kinross_etc_tb.dut.u_channel3.iss_slot;
  assign issue_any[3] = kinross_etc_tb.dut.u_channel3.iss_valid;
  assign return_valid[0] = kinross_etc_tb.dut.u_channel0.ret_valid;
  assign return_valid[1] = kinross_etc_tb.dut.u_channel1.ret_valid;
  assign return_valid[2] = kinross_etc_tb.dut.u_channel2.ret_valid;
  assign return_valid[3] = kinross_etc_tb.dut.u_channel3.ret_valid;
  assign return_error[0] = kinross_etc_tb.dut.u_channel0.ret_error;
  assign return_error[1] = kinross_etc_tb.dut.u_channel1.ret_error;
  assign return_error[2] = kinross_etc_tb.dut.u_channel2.ret_error;
  assign return_error[3] = kinross_etc_tb.dut.u_channel3.ret_error;
  assign return_slot[0] = kinross_etc_tb.dut.u_channel0.ret_slot;
  assign return_slot[1] = kinross_etc_tb.dut.u_channel1.ret_slot;
  assign return_slot[2] = kinross_etc_tb.dut.u_channel2.ret_slot;
  assign return_slot[3] = kinross_etc_tb.dut.u_channel3.ret_slot;
  assign overflow_report[0] = kinross_etc_tb.dut.u_channel0.sts_overflow;
  assign overflow_report[1] = kinross_etc_tb.dut.u_channel1.sts_overflow;
  assign overflow_report[2] = kinross_etc_tb.dut.u_channel2.sts_overflow;
  assign overflow_report[3] = kinross_etc_tb.dut.u_channel3.sts_overflow;
  assign underflow_report[0] = kinross_etc_tb.dut.u_channel0.sts_underflow;
  assign underflow_report[1] = kinross_etc_tb.dut.u_channel1.sts_underflow;
  assign underflow_report[2] = kinross_etc_tb.dut.u_channel2.sts_underflow;
  assign underflow_report[3] = kinross_etc_tb.dut.u_channel3.sts_underflow;

  // POINTERS AT THE SYNCHRONIZERS
  logic [4:0] write_pointer [CHANNELS];        // the writer's own pointer
  logic [4:0] write_pointer_stage [CHANNELS][2];
  logic [4:0] read_pointer [CHANNELS];         // the reader's own pointer

  assign write_pointer[0] = kinross_etc_tb.dut.u_channel0.u_elastic_buffer.u_write_pointer_sync.d;
  assign write_pointer[1] = kinross_etc_tb.dut.u_channel1.u_elastic_buffer.u_write_pointer_sync.d;
  assign write_pointer[2] = kinross_etc_tb.dut.u_channel2.u_elastic_buffer.u_write_pointer_sync.d;
  assign write_pointer[3] = kinross_etc_tb.dut.u_channel3.u_elastic_buffer.u_write_pointer_sync.d;
  assign write_pointer_stage[0][0] = kinross_etc_tb.dut.u_channel0.u_elastic_buffer.u_write_pointer_sync.stage1;
  assign write_pointer_stage[1][0] = kinross_etc_tb.dut.u_channel1.u_elastic_buffer.u_write_pointer_sync.stage1;
  assign write_pointer_stage[2][0] = kinross_etc_tb.dut.u_channel2.u_elastic_buffer.u_write_pointer_sync.stage1;
  assign write_pointer_stage[3][0] = kinross_etc_tb.dut.u_channel3.u_elastic_buffer.u_write_pointer_sync.stage1;
  assign write_pointer_stage[0][1] = kinross_etc_tb.dut.u_channel0.u_elastic_buffer.u_write_pointer_sync.stage2;
  assign write_pointer_stage[1][1] = kinross_etc_tb.dut.u_channel1.u_elastic_buffer.u_write_pointer_sync.stage2;
  assign write_pointer_stage[2][1] = kinross_etc_tb.dut.u_channel2.u_elastic_buffer.u_write_pointer_sync.stage2;
  assign write_pointer_stage[3][1] = kinross_etc_tb.dut.u_channel3.u_elastic_buffer.u_write_pointer_sync.stage2;
  assign read_pointer[0] = kinross_etc_tb.dut.u_channel0.u_elastic_buffer.u_read_pointer_sync.d;
  assign read_pointer[1] = kinross_etc_tb.dut.u_channel1.u_elastic_buffer.u_read_pointer_sync.d;
  assign read_pointer[2] = kinross_etc_tb.dut.u_channel2.u_elastic_buffer.u_read_pointer_sync.d;
  assign read_pointer[3] = kinross_etc_tb.dut.u_channel3.u_elastic_buffer.u_read_pointer_sync.d;

  // Gray code of count + 4, as the buffer carries its pointers
  function automatic logic [4:0] gray_of(input int count);
    logic [4:0] shifted;
    shifted = 5'(count + 4);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic int count_of(input logic [4:0] code);
    logic [4:0] binary;
    binary[4] = code[4];
    for (int i = 3; i >= 0; i--) binary[i] = binary[i + 1] ^ code[i];
    return (int'(binary) + 28) % 32;
  endfunction

  // The eight five-bit codes that no count uses
  function automatic logic [4:0] unused_code(input int index);
    logic [4:0] codes [8] = '{5'd0, 5'd1, 5'd2, 5'd3, 5'd16, 5'd17, 5'd18, 5'd19};
    return codes[index % 8];
  endfunction

  // FAULT INJECTION
  logic [4:0] injected_write [CHANNELS];
  logic [4:0] injected_read [CHANNELS];

  task automatic force_write_seen(input int channel);
    case (channel)
      0: force kinross_etc_tb.dut.u_channel0.u_elastic_buffer.u_write_pointer_sync.q = injected_write[0];
      1: force kinross_etc_tb.dut.u_channel1.u_elastic_buffer.u_write_pointer_sync.q = injected_write[1];
      2: force kinross_etc_tb.dut.u_channel2.u_elastic_buffer.u_write_pointer_sync.q = injected_write[2];
      default: force kinross_etc_tb.dut.u_channel3.u_elastic_buffer.u_write_pointer_sync.q = injected_write[3];
    endcase
  endtask

  task automatic release_write_seen(input int channel);
    case (channel)
      0: release kinross_etc_tb.dut.u_channel0.u_elastic_buffer.u_write_pointer_sync.q;
      1: release kinross_etc_tb.dut.u_channel1.u_elastic_buffer.u_write_pointer_sync.q;
      2: release kinross_etc_tb.dut.u_channel2.u_elastic_buffer.u_write_pointer_sync.q;
      default: release kinross_etc_tb.dut.u_channel3.u_elastic_buffer.u_write_pointer_sync.q;
    endcase
  endtask

  task automatic force_read_seen(input int channel);
    case (channel)
      0: force kinross_etc_tb.dut.u_channel0.u_elastic_buffer.u_read_pointer_sync.q = injected_read[0];
      1: force kinross_etc_tb.dut.u_channel1.u_elastic_buffer.u_read_pointer_sync.q = injected_read[1];
      2: force kinross_etc_tb.dut.u_channel2.u_elastic_buffer.u_read_pointer_sync.q = injected_read[2];
      default: force kinross_etc_tb.dut.u_channel3.u_elastic_buffer.u_read_pointer_sync.q = injected_read[3];
    endcase
  endtask

  task automatic release_read_seen(input int channel);
    case (channel)
      0: release kinross_etc_tb.dut.u_channel0.u_elastic_buffer.u_read_pointer_sync.q;
      1: release kinross_etc_tb.dut.u_channel1.u_elastic_buffer.u_read_pointer_sync.q;
      2: release kinross_etc_tb.dut.u_channel2.u_elastic_buffer.u_read_pointer_sync.q;
      default: release kinross_etc_tb.dut.u_channel3.u_elastic_buffer.u_read_pointer_sync.q;
    endcase
  endtask

  task automatic rx_posedge(input int channel);
    case (channel)
      0: @(posedge kinross_etc_tb.rx_clk[0]);
      1: @(posedge kinross_etc_tb.rx_clk[1]);
      2: @(posedge kinross_etc_tb.rx_clk[2]);
      default: @(posedge kinross_etc_tb.rx_clk[3]);
    endcase
  endtask

  task automatic rx_negedge(input int channel);
    case (channel)
      0: @(negedge kinross_etc_tb.rx_clk[0]);
      1: @(negedge kinross_etc_tb.rx_clk[1]);
      2: @(negedge kinross_etc_tb.rx_clk[2]);
      default: @(negedge kinross_etc_tb.rx_clk[3]);
    endcase
  endtask

  // LANE MONITOR
  // Lane state changes are taken at the falling edge after core edge n, where the bench's cycle
  // reads n. Fault lanes return to the scoreboard's up state when they come back, and their
  // commands are forbidden on tx_cmd while they are down.
  bit [3:0]   fault_lanes = '0;
  bit [3:0]   quiet_lanes = '0;          // lanes that must stay up with clean returns
  bit         restore_lanes = 1;         // fault lanes are strict again once they are back up
  longint     down_cycle [CHANNELS];
  longint     up_cycle [CHANNELS];
  int         downs [CHANNELS];
  int         ups [CHANNELS];
  bit [3:0]   first_read_wanted = '0;
  longint     first_read_cycle [CHANNELS];
  logic [5:0] first_read_slot [CHANNELS];
  bit [3:0]   first_read_open = '0;
  bit [3:0]   first_read_served = '0;    // since the lane last came up
  longint     intervals [CHANNELS][$];   // lane down to lane up, for every return
  int         overflow_cycles [CHANNELS];  // cycles with sts_overflow high since the case began
  int         underflow_cycles [CHANNELS];
  logic [3:0] lane_up_before = '0;

  function automatic void fail(input string message);
    kinross_etc_tb.fail(message);
  endfunction

  initial begin
    kinross_etc_tb.race_to_loss = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      down_cycle[c] = -1;
      up_cycle[c] = -1;
      overflow_cycles[c] = 0;
      underflow_cycles[c] = 0;
      downs[c] = 0;
      ups[c] = 0;
    end
  end

  always @(negedge kinross_etc_tb.core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (lane_up_before[c] === 1'b1 && lane_up[c] === 1'b0) begin
        down_cycle[c] = kinross_etc_tb.cycle;
        downs[c]++;
        if (quiet_lanes[c]) fail($sformatf("lane %0d went down while another lane had a fault", c));
      end
      if (lane_up_before[c] === 1'b0 && lane_up[c] === 1'b1) begin
        up_cycle[c] = kinross_etc_tb.cycle;
        ups[c]++;
        if (down_cycle[c] >= 0) intervals[c].push_back(up_cycle[c] - down_cycle[c]);
        first_read_wanted[c] = 1;
        first_read_served[c] = 0;
        if (fault_lanes[c]) kinross_etc_tb.access_forbidden[c] = 0;
        if (fault_lanes[c] && restore_lanes) kinross_etc_tb.lane_state[c] = LANE_UP;
      end
      if (fault_lanes[c] && lane_up[c] === 1'b0 && down_cycle[c] >= 0 &&
          kinross_etc_tb.cycle == down_cycle[c] + ISSUE_AFTER_DOWN + 3)
        kinross_etc_tb.access_forbidden[c] = 1;
    end
    lane_up_before = lane_up;
  end

  // The partition takes a command at core edge n, when the bench's cycle still reads n - 1
  always @(posedge kinross_etc_tb.core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (overflow_report[c] === 1'b1) overflow_cycles[c]++;
      if (underflow_report[c] === 1'b1) underflow_cycles[c]++;
      if (return_valid[c] === 1'b1 && first_read_open[c] && return_slot[c] === first_read_slot[c]) begin
        first_read_open[c] = 0;
        if (return_error[c] !== 1'b0)
          fail($sformatf("lane %0d: the first read after it came up in cycle %0d, issued in cycle %0d, returned with an error",
                         c, up_cycle[c], first_read_cycle[c]));
        else first_read_served[c] = 1;
      end
      if (fault_lanes[c] && lane_up_before[c] === 1'b0 && down_cycle[c] >= 0 &&
          kinross_etc_tb.cycle >= down_cycle[c] + ISSUE_AFTER_DOWN && issue_any[c] === 1'b1)
        fail($sformatf("lane %0d: access issued in cycle %0d while the lane is down since cycle %0d", c,
                       kinross_etc_tb.cycle + 1, down_cycle[c]));
      if (quiet_lanes[c] && return_valid[c] === 1'b1 && return_error[c] !== 1'b0)
        fail($sformatf("lane %0d returned a read with an error while another lane had a fault", c));
      if (first_read_wanted[c] && issue_read[c] === 1'b1) begin
        first_read_wanted[c] = 0;
        first_read_open[c] = 1;
        first_read_cycle[c] = kinross_etc_tb.cycle + 1;
        first_read_slot[c] = issue_slot[c];
        if (fault_lanes[c] && first_read_cycle[c] - up_cycle[c] > FIRST_READ_LATEST)
          $display("lane %0d: first read %0d cycles after the lane came up", c, first_read_cycle[c] - up_cycle[c]);
      end
    end
  end

  // BENCH SET-UP
  task automatic cycles(input int count);
    kinross_etc_tb.cycles(count);
  endtask

  function automatic longint cycle();
    return kinross_etc_tb.cycle;
  endfunction

  // Core edges after the given time, up to and including edge n
  function automatic longint edges_after(input longint time_ps, input longint number);
    longint first;
    first = (time_ps - kinross_etc_tb.period_ps / 2) / kinross_etc_tb.period_ps + 2;
    return number - first + 1;
  endfunction

  // Strobes without jitter or wander, each at the given phase
  task automatic start_bench(input int phase_ps);
    for (int c = 0; c < CHANNELS; c++) kinross_etc_tb.configure_strobe(c, c % 4, 0, 0, 0, phase_ps);
    kinross_etc_tb.watchdog_cycles = 400000;
    kinross_etc_tb.start_run();
    kinross_etc_tb.preload_range(0, 2048);
  endtask

  task automatic stream(input int rate, input int write_percent, input bit [ADDR_W-1:0] base);
    kinross_etc_tb.background_profile = kinross_etc_tb.PROFILE_SEQUENTIAL;
    kinross_etc_tb.background_base = base;
    kinross_etc_tb.background_span = 512;
    kinross_etc_tb.background_count = 0;
    kinross_etc_tb.background_write_percent = write_percent;
    kinross_etc_tb.background_rate = rate;
    kinross_etc_tb.background = 1;
  endtask

  // The lanes in the mask may go down: every quarter on them may complete with an error from now
  longint case_start = 0;

  task automatic expect_faults(input bit [3:0] lanes);
    case_start = cycle();
    for (int c = 0; c < CHANNELS; c++) begin
      overflow_cycles[c] = 0;
      underflow_cycles[c] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (lanes[c]) begin
        kinross_etc_tb.lane_state[c] = LANE_UNSURE;
        kinross_etc_tb.lane_going_down(c);
      end
    end
    fault_lanes = lanes;
    quiet_lanes = ~lanes;
  endtask

  task automatic end_faults();
    fault_lanes = '0;
    quiet_lanes = '0;
  endtask

  task automatic wait_downs(input int channel, input int count, input longint limit, output bit reached);
    longint start;
    start = cycle();
    while (downs[channel] < count && cycle() < start + limit) cycles(1);
    reached = downs[channel] >= count;
  endtask

  // The lane came up once at the start of the run, before any fall
  task automatic wait_back(input int channel, input longint limit, output bit reached);
    longint start;
    start = cycle();
    while (ups[channel] <= downs[channel] && cycle() < start + limit) cycles(1);
    reached = ups[channel] > downs[channel];
  endtask

  // Lane back up, first read after it served, and the interval checked
  task automatic check_return(input int channel, input string what, input bit timed = 1);
    bit reached;
    if (down_cycle[channel] < case_start) begin
      fail($sformatf("%s: lane %0d did not go down", what, channel));
      return;
    end
    wait_back(channel, CASE_LIMIT, reached);
    if (!reached) begin
      fail($sformatf("%s: lane %0d did not come back up", what, channel));
      return;
    end
    $display("%s: lane %0d down in cycle %0d, up in cycle %0d, %0d cycles", what, channel, down_cycle[channel],
             up_cycle[channel], up_cycle[channel] - down_cycle[channel]);
    if (timed && (up_cycle[channel] - down_cycle[channel] < UP_AFTER_DOWN_MIN ||
                  up_cycle[channel] - down_cycle[channel] > UP_AFTER_DOWN_MAX))
      fail($sformatf("%s: lane %0d up %0d cycles after it went down, expected %0d to %0d", what, channel,
                     up_cycle[channel] - down_cycle[channel], UP_AFTER_DOWN_MIN, UP_AFTER_DOWN_MAX));
    cycles(40);
    if (!first_read_served[channel] || first_read_cycle[channel] - up_cycle[channel] > FIRST_READ_LATEST)
      fail($sformatf("%s: lane %0d has no read served in its first %0d cycles up", what, channel, FIRST_READ_LATEST));
  endtask

  // STICKY, and one cycle of sts_overflow or sts_underflow for each event since the case began.
  // Where a reset meets the fault, the event may go unreported and STICKY may be cleared.
  task automatic check_sticky(input logic [7:0] expected, input string what, input int events = 1,
                              input bit exact = 1);
    logic [31:0] sticky;
    int          overflows;
    int          underflows;
    kinross_etc_tb.csr_read(REG_STICKY, sticky);
    if (sticky[7:0] !== expected)
      fail($sformatf("%s: STICKY %h, expected overflow and underflow bits %h", what, sticky, expected));
    kinross_etc_tb.csr_write(REG_STICKY, 32'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      overflows = expected[STICKY_OVERFLOW + c] ? events : 0;
      underflows = expected[STICKY_UNDERFLOW + c] ? events : 0;
      if (exact ? (overflow_cycles[c] != overflows || underflow_cycles[c] != underflows)
                : (overflow_cycles[c] > 1 || underflow_cycles[c] != 0))
        fail($sformatf("%s: lane %0d reported %0d cycles of overflow and %0d of underflow, expected %s%0d and %0d",
                       what, c, overflow_cycles[c], underflow_cycles[c], exact ? "" : "at most ",
                       exact ? overflows : 1, underflows));
    end
  endtask

  task automatic finish_case(input string what);
    kinross_etc_tb.background = 0;
    kinross_etc_tb.drain(RESPONSE_BOUND + 500);
    end_faults();
    kinross_etc_tb.csr_expect(REG_STATUS, 32'hF, 32'hF);
  endtask

  // OVERFLOW WITH READS
  // Under a read stream a lane's strobe pauses for PAUSE_CYCLES and then races, at twice its rate
  // unless race_ps gives another period, until the bench's reconstruction of the buffer loses its
  // first beat. The reconstruction gives the strobe edge of that beat.
  task automatic overflow_event(input bit [3:0] lanes, input string what, output longint loss_cycle [CHANNELS],
                                input int race_ps = 0, input int down_min = DOWN_AFTER_LOSS_MIN);
    int  downs_before [CHANNELS];
    bit  reached;
    longint loss;
    longint taken;

    kinross_etc_tb.rebuild_clear();
    kinross_etc_tb.rebuild = 1;
    cycles(40);
    expect_faults(lanes);
    for (int c = 0; c < CHANNELS; c++) begin
      downs_before[c] = downs[c];
      loss_cycle[c] = -1;
      if (lanes[c]) kinross_etc_tb.channel_catch_up(c, PAUSE_CYCLES, race_ps);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!lanes[c]) continue;
      wait_downs(c, downs_before[c] + 1, 6 * PAUSE_CYCLES + 40, reached);
      loss = kinross_etc_tb.rebuild_first_drop_ps[c];
      if (!reached || loss < 0) begin
        fail($sformatf("%s: lane %0d %s", what, c, loss < 0 ? "lost no beat" : "did not go down"));
        continue;
      end
      loss_cycle[c] = (loss - kinross_etc_tb.period_ps / 2) / kinross_etc_tb.period_ps + 1;
      taken = edges_after(loss, down_cycle[c]);
      $display("%s: lane %0d lost a beat at strobe edge %0d ps (%0d ps into core cycle %0d), down %0d core edges later",
               what, c, loss, (loss - kinross_etc_tb.period_ps / 2) % kinross_etc_tb.period_ps, loss_cycle[c], taken);
      if (taken < down_min || taken > DOWN_AFTER_LOSS_MAX)
        fail($sformatf("%s: lane %0d down %0d core edges after the lost beat, expected %0d to %0d", what, c, taken,
                       down_min, DOWN_AFTER_LOSS_MAX));
    end
    kinross_etc_tb.rebuild = 0;
  endtask

  task automatic case_overflow_alone();
    longint loss [CHANNELS];
    start_bench(300);
    for (int c = 0; c < CHANNELS; c++) begin
      stream(100, 0, ADDR_W'(256 * c));
      overflow_event(4'b1 << c, $sformatf("overflow alone, lane %0d", c), loss);
      check_return(c, $sformatf("overflow alone, lane %0d", c));
      cycles(60);
      finish_case("overflow alone");
      check_sticky(8'(1) << (STICKY_OVERFLOW + c), $sformatf("overflow alone, lane %0d", c));
    end
  endtask

  // A race at three and at four times the rate, which moves the write pointer several steps in
  // one core cycle. Faster than twice the rate the writer can rewrite an entry within a core cycle
  // of its read, which the recheck takes for an overwrite, so the interface lets the event show as
  // an overflow, an underflow or both, once each, and the lane go down up to two edges sooner.
  // Every read still completes with its own data or an error.
  task automatic case_overflow_fast_race();
    longint      loss [CHANNELS];
    int          race;
    logic [31:0] sticky;
    logic [7:0]  lane_bits;
    string       what;
    start_bench(300);
    for (int c = 0; c < CHANNELS; c++) begin
      race = (c % 2 == 0) ? 333 : 250;
      what = $sformatf("overflow with a race period of %0d ps, lane %0d", race, c);
      stream(100, 0, ADDR_W'(256 * c));
      overflow_event(4'b1 << c, what, loss, race, DOWN_AFTER_LOSS_MIN - 2);
      check_return(c, what);
      cycles(60);
      finish_case("overflow with a fast race");
      kinross_etc_tb.csr_read(REG_STICKY, sticky);
      lane_bits = (8'(1) << (STICKY_OVERFLOW + c)) | (8'(1) << (STICKY_UNDERFLOW + c));
      if (sticky[7:0] == 8'h00 || (sticky[7:0] & ~lane_bits) != 8'h00)
        fail($sformatf("%s: STICKY %h, expected the overflow or underflow bit of lane %0d alone", what, sticky, c));
      kinross_etc_tb.csr_write(REG_STICKY, 32'hFF);
      for (int other = 0; other < CHANNELS; other++) begin
        if (overflow_cycles[other] > (other == c) || underflow_cycles[other] > (other == c))
          fail($sformatf("%s: lane %0d reported %0d cycles of overflow and %0d of underflow", what, other,
                         overflow_cycles[other], underflow_cycles[other]));
      end
    end
  endtask

  task automatic case_overflow_all();
    longint loss [CHANNELS];
    start_bench(700);
    for (int round = 0; round < 2; round++) begin
      stream(100, 0, ADDR_W'(512 * round));
      overflow_event(4'hF, "overflow of all lanes", loss);
      for (int c = 0; c < CHANNELS; c++) check_return(c, "overflow of all lanes");
      cycles(60);
      finish_case("overflow of all lanes");
      check_sticky(8'h0F, "overflow of all lanes");
    end
  endtask

  // The lost beat at each tenth of a core_clk period. The strobe is steered one picosecond per
  // edge between cases, inside its specified wander. A race at twice the rate loses its beat in
  // the second half of a core cycle, so the later cases race with periods of 700, 600 and 800 ps.
  task automatic case_overflow_phases();
    longint loss [CHANNELS];
    int     channel;
    int     phase;
    int     race;
    int     races [4] = '{0, 700, 600, 800};
    bit [9:0] tenths;
    channel = 1;
    start_bench(0);
    tenths = '0;
    for (int step = 0; step < 40 && tenths != 10'h3FF; step++) begin
      phase = (step * 100 + (step / 10) * 50) % 1000;
      race = races[step / 10];
      kinross_etc_tb.steer_strobe(channel, phase, 1);
      while (kinross_etc_tb.channel_phase(channel) != phase) cycles(8);
      stream(100, 0, ADDR_W'(128 * (step % 8)));
      overflow_event(4'b1 << channel, $sformatf("overflow at strobe phase %0d ps, race period %0d ps", phase,
                                                race == 0 ? kinross_etc_tb.period_ps / 2 : race), loss, race);
      if (loss[channel] >= 0)
        tenths[((kinross_etc_tb.rebuild_first_drop_ps[channel] - kinross_etc_tb.period_ps / 2) % kinross_etc_tb.period_ps) / 100] = 1;
      check_return(channel, $sformatf("overflow at strobe phase %0d ps", phase));
      cycles(40);
      finish_case("overflow at a strobe phase");
      check_sticky(8'(1) << (STICKY_OVERFLOW + channel), "overflow at a strobe phase");
    end
    $display("lost beats fell in tenths %b of the core_clk period", tenths);
    if (tenths != 10'h3FF) fail($sformatf("lost beats reached only tenths %b of the core_clk period", tenths));
  endtask

  // A second overflow while the lane drains, from beats that answer no read. The lane stays
  // down, the overflow is reported again and no underflow is.
  task automatic case_overflow_in_drain();
    longint loss [CHANNELS];
    longint second_loss;
    longint first_down;
    longint taken;
    start_bench(500);
    for (int c = 0; c < CHANNELS; c++) begin
      stream(100, 0, ADDR_W'(256 * c));
      overflow_event(4'b1 << c, $sformatf("overflow ahead of the drain, lane %0d", c), loss);
      first_down = down_cycle[c];
      kinross_etc_tb.background = 0;
      kinross_etc_tb.csr_write(REG_STICKY, 32'hFF);
      kinross_etc_tb.until_cycle(first_down + 22);
      kinross_etc_tb.rebuild_clear();
      kinross_etc_tb.rebuild = 1;
      kinross_etc_tb.channel_orphan_beats(c, 2 * PAUSE_CYCLES, 1);
      kinross_etc_tb.channel_catch_up(c, PAUSE_CYCLES);
      cycles(3 * PAUSE_CYCLES);
      kinross_etc_tb.rebuild = 0;
      second_loss = kinross_etc_tb.rebuild_first_drop_ps[c];
      if (second_loss < 0 || ups[c] > downs[c]) begin
        fail($sformatf("overflow in the drain, lane %0d: %s", c, second_loss < 0 ? "no beat lost" : "lane up already"));
      end
      stream(100, 0, ADDR_W'(256 * c + 128));
      check_return(c, $sformatf("overflow in the drain, lane %0d", c), 0);
      taken = edges_after(second_loss, up_cycle[c]);
      $display("overflow in the drain, lane %0d: down in cycle %0d, second beat lost in cycle %0d, lane up %0d core edges after it",
               c, first_down, (second_loss - kinross_etc_tb.period_ps / 2) / kinross_etc_tb.period_ps + 1, taken);
      if (taken < DOWN_AFTER_LOSS_MIN + UP_AFTER_DOWN_MIN || taken > DOWN_AFTER_LOSS_MAX + UP_AFTER_DOWN_MAX)
        fail($sformatf("overflow in the drain, lane %0d: up %0d edges after the second lost beat, expected %0d to %0d",
                       c, taken, DOWN_AFTER_LOSS_MIN + UP_AFTER_DOWN_MIN, DOWN_AFTER_LOSS_MAX + UP_AFTER_DOWN_MAX));
      cycles(40);
      finish_case("overflow in the drain");
      check_sticky(8'(1) << (STICKY_OVERFLOW + c), $sformatf("overflow in the drain, lane %0d", c), 2);
    end
  endtask

  // For 10,000 cycles under a read stream, the strobe pauses and races each time the lane is
  // up, so the lane overflows again every time it comes back. The strobe runs at its rate while
  // the lane passes through its reset, as every reset requires.
  task automatic case_overflow_long();
    int     channel;
    longint start;
    int     downs_before;
    int     first;
    longint shortest;
    longint longest;
    bit     reached;
    channel = 2;
    start_bench(200);
    stream(100, 0, 0);
    cycles(40);
    restore_lanes = 0;
    expect_faults(4'b1 << channel);
    start = cycle();
    downs_before = downs[channel];
    first = intervals[channel].size();
    while (cycle() < start + 10000) begin
      if (lane_up[channel] !== 1'b1) wait_back(channel, CASE_LIMIT, reached);
      kinross_etc_tb.rebuild_clear();
      kinross_etc_tb.rebuild = 1;
      cycles(20);
      kinross_etc_tb.channel_catch_up(channel, PAUSE_CYCLES);
      wait_downs(channel, downs[channel] + 1, 3 * PAUSE_CYCLES + 40, reached);
      if (!reached) fail($sformatf("overflow for 10000 cycles: lane %0d stayed up through a burst", channel));
      kinross_etc_tb.rebuild = 0;
    end
    check_return(channel, "overflow for 10000 cycles");
    kinross_etc_tb.lane_state[channel] = LANE_UP;
    restore_lanes = 1;
    shortest = 1 << 30;
    longest = 0;
    for (int i = first; i < intervals[channel].size(); i++) begin
      if (intervals[channel][i] < shortest) shortest = intervals[channel][i];
      if (intervals[channel][i] > longest) longest = intervals[channel][i];
    end
    $display("overflow for 10000 cycles, lane %0d: down %0d times, up again after %0d to %0d cycles", channel,
             downs[channel] - downs_before, shortest, longest);
    if (downs[channel] - downs_before < 20)
      fail($sformatf("overflow for 10000 cycles: lane %0d down only %0d times", channel, downs[channel] - downs_before));
    if (shortest < UP_AFTER_DOWN_MIN || longest > UP_AFTER_DOWN_MAX)
      fail($sformatf("overflow for 10000 cycles: lane up %0d to %0d cycles after down, expected %0d to %0d",
                     shortest, longest, UP_AFTER_DOWN_MIN, UP_AFTER_DOWN_MAX));
    cycles(100);
    finish_case("overflow for 10000 cycles");
    check_sticky(8'(1) << (STICKY_OVERFLOW + channel), "overflow for 10000 cycles", downs[channel] - downs_before);
  endtask

  // An overflow in the same cycle as a lane reset or a core reset, in the cycle before it,
  // HELD_AFTER_LOSS cycles before it, while the fault holds the lane, and DRAINING_AFTER_LOSS
  // cycles before it, while the lane drains. The reset falls 1 ps after the strobe edge at which
  // the bench's reconstruction of the buffer loses its first beat, or at the falling edge of a
  // later core cycle.
  localparam int HELD_AFTER_LOSS = 12;
  localparam int DRAINING_AFTER_LOSS = 30;

  task automatic case_overflow_with_reset(input bit core);
    longint loss;
    longint loss_cycle;
    longint reset_cycle;
    longint limit;
    string  what;
    bit     reached;
    int     late;
    int     lateness [4] = '{0, 1, HELD_AFTER_LOSS, DRAINING_AFTER_LOSS};
    start_bench(400);
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (lateness[k]) begin
        late = lateness[k];
        what = $sformatf("overflow and %s reset %0d cycles later, lane %0d", core ? "core" : "lane", late, c);
        stream(100, 0, ADDR_W'(256 * c));
        kinross_etc_tb.rebuild_clear();
        kinross_etc_tb.rebuild = 1;
        cycles(40);
        expect_faults(core ? 4'hF : 4'b1 << c);
        quiet_lanes = '0;
        kinross_etc_tb.channel_catch_up(c, PAUSE_CYCLES);
        limit = cycle() + 6 * PAUSE_CYCLES + 40;
        while (kinross_etc_tb.rebuild_first_drop_ps[c] < 0 && cycle() < limit) begin
          rx_posedge(c);
          #1;
        end
        loss = kinross_etc_tb.rebuild_first_drop_ps[c];
        if (loss < 0) begin
          fail($sformatf("%s: no beat lost", what));
          kinross_etc_tb.rebuild = 0;
          finish_case(what);
          continue;
        end
        loss_cycle = (loss - kinross_etc_tb.period_ps / 2) / kinross_etc_tb.period_ps + 1;
        if (late > 0) kinross_etc_tb.until_cycle(loss_cycle + late);
        reset_cycle = ($time - kinross_etc_tb.period_ps / 2) / kinross_etc_tb.period_ps + 1;
        $display("%s: beat lost at %0d ps in core cycle %0d, reset from %0d ps in core cycle %0d", what, loss,
                 loss_cycle, $time, reset_cycle);
        if (reset_cycle != loss_cycle + late)
          fail($sformatf("%s: reset in core cycle %0d, %0d after the lost beat", what, reset_cycle,
                         reset_cycle - loss_cycle));
        if (core) kinross_etc_tb.assert_core_reset(CORE_RESET_CYCLES, 0, 0, 1);
        else kinross_etc_tb.assert_rx_reset(c, RX_RESET_CYCLES, 0, 1);
        kinross_etc_tb.rebuild = 0;
        for (int l = 0; l < CHANNELS; l++) begin
          if (core || l == c) begin
            wait_back(l, CASE_LIMIT, reached);
            if (!reached || lane_up[l] !== 1'b1) fail($sformatf("%s: lane %0d did not come back up", what, l));
          end
        end
        $display("%s: lane %0d up in cycle %0d, %0d cycles after the reset was released", what, c, up_cycle[c],
                 up_cycle[c] - (core ? kinross_etc_tb.core_release_cycle : kinross_etc_tb.rx_release_cycle[c]));
        if (!core && (up_cycle[c] - kinross_etc_tb.rx_release_cycle[c] < DRAIN_CYCLES ||
                      up_cycle[c] - kinross_etc_tb.rx_release_cycle[c] > UP_AFTER_RELEASE_MAX))
          fail($sformatf("%s: lane up %0d cycles after the reset was released, expected %0d to %0d", what,
                         up_cycle[c] - kinross_etc_tb.rx_release_cycle[c], DRAIN_CYCLES, UP_AFTER_RELEASE_MAX));
        cycles(40);
        finish_case(what);
        // The overflow may be reported or not, as the reset holds the lane at about the same time
        if (!core) kinross_etc_tb.csr_write(REG_STICKY, 32'(1) << (STICKY_OVERFLOW + c));
        check_sticky(8'h00, what, 1, 0);
      end
    end
  endtask

  // POINTER DISAGREEMENT
  localparam int SEEN_ONE_AHEAD = 0;
  localparam int SEEN_TWELVE_AHEAD = 1;
  localparam int SEEN_UNUSED = 2;
  localparam int READER_AHEAD = 3;         // write side: the read pointer seen ahead of the writer
  localparam int READER_UNUSED = 4;

  function automatic string kind_name(input int kind);
    case (kind)
      SEEN_ONE_AHEAD: return "write pointer seen one ahead";
      SEEN_TWELVE_AHEAD: return "write pointer seen twelve ahead";
      SEEN_UNUSED: return "write pointer seen as an unused code";
      READER_AHEAD: return "read pointer seen ahead of the writer";
      default: return "read pointer seen as an unused code";
    endcase
  endfunction

  function automatic logic [4:0] injected_code(input int kind, input int channel, input int index);
    case (kind)
      SEEN_ONE_AHEAD: return gray_of((count_of(write_pointer[channel]) + 1) % 24);
      SEEN_TWELVE_AHEAD: return gray_of((count_of(write_pointer[channel]) + 12) % 24);
      READER_AHEAD: return gray_of((count_of(write_pointer[channel]) + 1 + index % 6) % 24);
      default: return unused_code(index);
    endcase
  endfunction

  // The reader checks the pointer at the first core edge after the force. A pointer ahead of the
  // writer leads the reader into an entry not yet written only when it has read every word, so
  // the force waits for a cycle in which the reader has caught up with the writer and no write
  // is on its way through the synchronizer.
  task automatic read_side_case(input int channel, input int kind, input int hold, input int index);
    string  what;
    longint start;
    longint check;
    bit     quiet;
    bit     reached;
    int     downs_before;
    what = $sformatf("%s for %0d cycles, lane %0d", kind_name(kind), hold, channel);
    stream(60, 20, ADDR_W'(64 * (index % 16)));
    cycles(60 + index % 7);
    expect_faults(4'b1 << channel);
    downs_before = downs[channel];
    start = cycle();
    quiet = 0;
    while (!quiet && cycle() < start + 2000) begin
      cycles(1);
      quiet = write_pointer[channel] == write_pointer_stage[channel][0] &&
              write_pointer_stage[channel][0] == write_pointer_stage[channel][1] &&
              write_pointer_stage[channel][1] == read_pointer[channel] &&
              cycle() - start > 20 && kinross_etc_tb.launch_count[channel] > 0;
    end
    if (!quiet) begin
      fail($sformatf("%s: the reader never caught up with the writer", what));
      return;
    end
    injected_write[channel] = injected_code(kind, channel, index);
    force_write_seen(channel);
    check = cycle() + 1;
    for (int i = 1; i < hold; i++) begin
      cycles(1);
      if (kind != SEEN_UNUSED) injected_write[channel] = injected_code(kind, channel, index);
    end
    cycles(1);
    release_write_seen(channel);
    kinross_etc_tb.background_rate = 100;
    wait_downs(channel, downs_before + 1, 40, reached);
    if (!reached) begin
      fail($sformatf("%s: the lane did not go down", what));
    end else begin
      $display("%s: code %b checked in cycle %0d, lane down %0d cycles later", what, injected_write[channel], check,
               down_cycle[channel] - check);
      if (down_cycle[channel] - check != DOWN_AFTER_CHECK)
        fail($sformatf("%s: lane down %0d cycles after the check, expected %0d", what, down_cycle[channel] - check,
                       DOWN_AFTER_CHECK));
      check_return(channel, what);
    end
    cycles(40);
    finish_case(what);
    check_sticky(8'(1) << (STICKY_UNDERFLOW + channel), what);
  endtask

  // The writer checks its view of the read pointer at the first strobe edge after the force, and
  // the force is held for whole strobe cycles, with beats arriving
  task automatic write_side_case(input int channel, input int kind, input int hold, input int index);
    string  what;
    longint check_ps;
    longint taken;
    bit     reached;
    int     downs_before;
    what = $sformatf("%s for %0d strobe cycles, lane %0d", kind_name(kind), hold, channel);
    stream(100, 0, ADDR_W'(64 * (index % 16)));
    cycles(50 + index % 5);
    expect_faults(4'b1 << channel);
    downs_before = downs[channel];
    rx_negedge(channel);
    injected_read[channel] = injected_code(kind, channel, index);
    force_read_seen(channel);
    check_ps = $time + kinross_etc_tb.period_ps / 2;
    for (int i = 1; i < hold; i++) begin
      rx_negedge(channel);
      if (kind == READER_AHEAD) injected_read[channel] = injected_code(kind, channel, index);
    end
    rx_negedge(channel);
    release_read_seen(channel);
    wait_downs(channel, downs_before + 1, 40, reached);
    if (!reached) begin
      fail($sformatf("%s: the lane did not go down", what));
    end else begin
      taken = edges_after(check_ps, down_cycle[channel]);
      $display("%s: code %b checked at strobe edge %0d ps, lane down %0d core edges later", what, injected_read[channel],
               check_ps, taken);
      if (taken < DOWN_AFTER_LOSS_MIN || taken > DOWN_AFTER_LOSS_MAX)
        fail($sformatf("%s: lane down %0d core edges after the writer's check, expected %0d to %0d", what, taken,
                       DOWN_AFTER_LOSS_MIN, DOWN_AFTER_LOSS_MAX));
      check_return(channel, what);
    end
    cycles(40);
    finish_case(what);
    check_sticky(8'(1) << (STICKY_OVERFLOW + channel), what);
  endtask

  task automatic case_read_side();
    int index;
    start_bench(600);
    index = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int kind = SEEN_ONE_AHEAD; kind <= SEEN_UNUSED; kind++)
        for (int h = 0; h < 2; h++) begin
          read_side_case(c, kind, h == 0 ? 1 : 5, index);
          index++;
        end
  endtask

  task automatic case_write_side();
    int index;
    start_bench(150);
    index = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int kind = READER_AHEAD; kind <= READER_UNUSED; kind++)
        for (int h = 0; h < 2; h++) begin
          write_side_case(c, kind, h == 0 ? 1 : 5, index);
          index++;
        end
  endtask

  // RUN
  string name;

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "";
    wait (kinross_etc_tb.chosen == "faults");
    $display("fault case %s", name);
    case (name)
      "overflow_alone": case_overflow_alone();
      "overflow_all": case_overflow_all();
      "overflow_fast_race": case_overflow_fast_race();
      "overflow_phases": case_overflow_phases();
      "overflow_in_drain": case_overflow_in_drain();
      "overflow_long": case_overflow_long();
      "overflow_lane_reset": case_overflow_with_reset(0);
      "overflow_core_reset": case_overflow_with_reset(1);
      "read_side": case_read_side();
      "write_side": case_write_side();
      default: begin
        $display("BENCH FAIL unknown fault case %s", name);
        $finish;
      end
    endcase
    kinross_etc_tb.end_run();
  end

endmodule
