module etc_lane_history;

  import kinross_etc_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // LIMITS
  localparam int LAP_BITS_CLEAR = 12;    // write count at which every entry holds a first-lap bit
  localparam int COUNTS = 24;
  localparam int DOWN_AFTER_CHECK = 2;   // core cycles from the reader's check to the lane down
  localparam int DRAIN_LIMIT = 4000;

  string history = "";
  bit    first_lap = 0;

  initial begin
    void'($value$plusargs("history=%s", history));
    first_lap = $test$plusargs("first_lap");
  end

  function automatic void fail(input string message);
    kinross_etc_tb.fail(message);
  endfunction

  function automatic int write_count(input int channel);
    return etc_fault_control.count_of(etc_fault_control.write_pointer[channel]);
  endfunction

  // Every read vector puts one beat on each lane, so reads move all four write counts together
  task automatic reads(input int count, input int first);
    for (int i = 0; i < count; i++) kinross_etc_tb.push_request(1'b0, ADDR_W'((first + i) % 2048));
    kinross_etc_tb.drain(DRAIN_LIMIT);
  endtask

  // The lane is left idle with every lap bit at the value that the reader's first lap takes as
  // written, so that any lap bit that misses the coming reset passes a stale word.
  task automatic clear_lap_bits(input int channel);
    int missing;
    kinross_etc_tb.drain(DRAIN_LIMIT);
    missing = (LAP_BITS_CLEAR - write_count(channel) + COUNTS) % COUNTS;
    reads(missing, 64 * channel);
    kinross_etc_tb.cycles(20);
    if (write_count(channel) != LAP_BITS_CLEAR)
      fail($sformatf("lane history: lane %0d write count %0d after %0d reads, expected %0d", channel,
                     write_count(channel), missing, LAP_BITS_CLEAR));
    else
      $display("lane history: lane %0d idle at write count %0d after %0d reads", channel, LAP_BITS_CLEAR, missing);
  endtask

  // FIRST LAP AFTER THE LANE CAME BACK
  // With no word written since the lane came up, the reader is shown a write pointer one ahead.
  // The entry it then reads was last written before the reset, so its lap bit must reject it.
  task automatic first_lap_probe(input int channel);
    string  what;
    longint check;
    bit     reached;
    int     downs_before;
    what = $sformatf("write pointer seen one ahead before any word of the new lap, lane %0d", channel);
    if (write_count(channel) != 0 || etc_fault_control.read_pointer[channel] != etc_fault_control.write_pointer[channel])
      fail($sformatf("%s: writer at count %0d with the reader at %0d, not both at the start", what,
                     write_count(channel), etc_fault_control.count_of(etc_fault_control.read_pointer[channel])));
    etc_fault_control.expect_faults(4'b1 << channel);
    downs_before = etc_fault_control.downs[channel];
    etc_fault_control.injected_write[channel] = etc_fault_control.gray_of(1);
    etc_fault_control.force_write_seen(channel);
    check = kinross_etc_tb.cycle + 1;
    kinross_etc_tb.cycles(1);
    etc_fault_control.release_write_seen(channel);
    etc_fault_control.stream(100, 0, ADDR_W'(256 * channel));
    etc_fault_control.wait_downs(channel, downs_before + 1, 40, reached);
    if (!reached) begin
      fail($sformatf("%s: the lane did not go down, so the stale word was taken", what));
    end else begin
      $display("%s: checked in cycle %0d, lane down %0d cycles later", what, check,
               etc_fault_control.down_cycle[channel] - check);
      if (etc_fault_control.down_cycle[channel] - check != DOWN_AFTER_CHECK)
        fail($sformatf("%s: lane down %0d cycles after the check, expected %0d", what,
                       etc_fault_control.down_cycle[channel] - check, DOWN_AFTER_CHECK));
      etc_fault_control.check_return(channel, what);
    end
    kinross_etc_tb.cycles(40);
    etc_fault_control.finish_case(what);
    etc_fault_control.check_sticky(8'(1) << (STICKY_UNDERFLOW + channel), what);
  endtask

  // LANE HISTORY
  // Each lane goes down once and comes back before the case starts: by its lane reset alone,
  // from an idle lane whose lap bits all read as written, or by an overflow under a read stream.
  task automatic take_lanes_down();
    longint loss [CHANNELS];
    string  what;
    if (history != "reset" && history != "overflow") begin
      fail($sformatf("lane history: +history=%s, expected reset or overflow", history));
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (history == "reset") begin
        what = $sformatf("lane history, lane reset of lane %0d", c);
        clear_lap_bits(c);
        kinross_etc_tb.assert_rx_reset(c, RX_RESET_CYCLES, 0);
        if (etc_fault_control.lane_up[c] !== 1'b1) fail($sformatf("%s: lane not up after the reset", what));
        $display("%s: down in cycle %0d, up in cycle %0d", what, etc_fault_control.down_cycle[c],
                 etc_fault_control.up_cycle[c]);
        if (first_lap) first_lap_probe(c);
        reads(COUNTS, 64 * c + 32);
        etc_fault_control.finish_case(what);
        if (!first_lap) etc_fault_control.check_sticky(8'h00, what);
      end else begin
        what = $sformatf("lane history, overflow of lane %0d", c);
        etc_fault_control.stream(100, 0, ADDR_W'(256 * c));
        etc_fault_control.overflow_event(4'b1 << c, what, loss);
        etc_fault_control.check_return(c, what);
        kinross_etc_tb.cycles(60);
        etc_fault_control.finish_case(what);
        etc_fault_control.check_sticky(8'(1) << (STICKY_OVERFLOW + c), what);
      end
    end
    $display("lane history done: every lane went down by %s and came back, downs %0d %0d %0d %0d", history,
             etc_fault_control.downs[0], etc_fault_control.downs[1], etc_fault_control.downs[2],
             etc_fault_control.downs[3]);
  endtask

endmodule
