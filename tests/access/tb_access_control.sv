// Unit testbench of etc_access_control with stand-ins for the partitions and the reorder buffer.
module tb_access_control;
  import etc_pkg::*;

  localparam int READ_LATENCY = 12;
  localparam int RETENTION = 500;
  localparam int GROUP_ROWS = 1 << (ROW_W - GROUP_W);

  // CLOCK AND DUT
  logic core_clk = 1'b0;
  logic scan_en = 1'b0;
  always #1 core_clk = ~core_clk;

  logic                                core_rst;
  logic                                cmp_req_valid;
  logic                                cmp_req_ready;
  logic                                cmp_req_write;
  logic [ADDR_W-1:0]                   cmp_req_addr;
  logic [VECTOR_W-1:0]                 cmp_req_wdata;
  logic                                cfg_interleave;
  logic [TRC_W-1:0]                    cfg_trc;
  logic [TRRD_W-1:0]                   cfg_trrd;
  logic [TRFC_W-1:0]                   cfg_trfc;
  logic [AGE_W-1:0]                    cfg_ref_deadline;
  logic [7:0]                          cfg_slot_cycles;
  logic                                csr_ready;
  logic                                sched_commit_valid;
  logic [7:0]                          sched_commit_address;
  logic                                sched_commit_last;
  logic [63:0]                         sched_commit_data;
  logic                                sched_commit_ack;
  logic                                sched_loaded;
  logic [SLOT_W:0]                     rob_free;
  logic [SLOT_W-1:0]                   rob_tail;
  logic                                alloc_valid;
  logic                                alloc_write;
  logic                                alloc_wide;
  logic [1:0]                          alloc_channel;
  logic [CHANNELS-1:0]                 cmpl_valid;
  logic [CHANNELS-1:0][SLOT_W-1:0]     cmpl_slot;
  logic [CHANNELS-1:0]                 cmpl_error;
  logic [CHANNELS-1:0]                 iss_valid;
  logic [CHANNELS-1:0]                 iss_write;
  logic [CHANNELS-1:0][SUB_W-1:0]      iss_sub;
  logic [CHANNELS-1:0][ROW_W-1:0]      iss_row;
  logic [CHANNELS-1:0][COL_W-1:0]      iss_col;
  logic [CHANNELS-1:0][SLOT_W-1:0]     iss_slot;
  logic [CHANNELS-1:0][WBUF_W-1:0]     iss_wbuf;
  logic [CHANNELS-1:0]                 iss_ref_valid;
  logic [CHANNELS-1:0][SUB_W-1:0]      iss_ref_sub;
  logic [CHANNELS-1:0][GROUP_W-1:0]    iss_ref_group;
  logic [CHANNELS-1:0]                 wrq_valid;
  logic [CHANNELS-1:0][WBUF_W-1:0]     wrq_entry;
  logic [CHANNELS-1:0][QUARTER_W-1:0]  wrq_data;
  logic [CHANNELS-1:0]                 done_valid;
  logic [CHANNELS-1:0][SUB_W-1:0]      done_sub;
  logic [CHANNELS-1:0]                 lane_up;
  logic [CHANNELS-1:0]                 forced_refresh;
  logic                                init_done;

  etc_access_control dut (.*);

  // BOOKKEEPING
  int cycle;
  int errors;
  int picks;

  always @(posedge core_clk) cycle <= cycle + 1;

  int test_errors;
  int tests_passed;
  int tests_failed;

  task automatic close_test();
    if (test_errors == 0) tests_passed++;
    else tests_failed++;
  endtask

  task automatic fail(input string message);
    errors++;
    test_errors++;
    if (test_errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Channel and local address of quarter q, as the address map gives them.
  function automatic bit [LOCAL_W+1:0] location(input bit wide, input bit [ADDR_W-1:0] address, input int q);
    if (wide) return {address[1:0], address[ADDR_W-1:2], 2'(q)};
    return {2'(q), address};
  endfunction

  // REQUEST SOURCE
  typedef struct {
    bit                 write;
    bit [ADDR_W-1:0]    address;
    bit [VECTOR_W-1:0]  data;
    int                 not_before;   // first cycle in which it may be offered
  } request_t;

  typedef struct {
    int                 id;
    bit                 write;
    bit                 wide;
    bit [ADDR_W-1:0]    address;
    bit [VECTOR_W-1:0]  expected;
    int                 accept_cycle;
  } accepted_t;

  request_t  source[$];
  accepted_t alloc_queue[$];
  bit [QUARTER_W-1:0] reference[bit [LOCAL_W+1:0]];   // by {channel, local address}
  bit                 unchecked[bit [LOCAL_W+1:0]];   // locations whose data the reference lost
  int accepted_count;
  int released_count;
  int last_accept_cycle;

  always @(posedge core_clk) begin
    if (core_rst) begin
      cmp_req_valid <= 1'b0;
    end else begin
      if (cmp_req_valid && cmp_req_ready) begin
        accepted_t record;
        record.id = accepted_count;
        record.write = cmp_req_write;
        record.wide = core_interleave;
        record.address = cmp_req_addr;
        record.accept_cycle = cycle;
        record.expected = '0;
        for (int q = 0; q < CHANNELS; q++) begin
          bit [LOCAL_W+1:0] key;
          key = location(core_interleave, cmp_req_addr, q);
          if (cmp_req_write) begin
            reference[key] = cmp_req_wdata[q*QUARTER_W +: QUARTER_W];
          end else if (reference.exists(key)) begin
            record.expected[q*QUARTER_W +: QUARTER_W] = reference[key];
          end
        end
        alloc_queue.push_back(record);
        accepted_count++;
        last_accept_cycle = cycle;
        void'(source.pop_front());
      end
      if (!init_done && cmp_req_ready) fail("ready before the tables were cleared");
      if (cmp_req_valid && !cmp_req_ready && source.size() != 0) begin
        // hold the offered request
      end else if (source.size() != 0 && source[0].not_before <= cycle + 1) begin
        cmp_req_valid <= 1'b1;
        cmp_req_write <= source[0].write;
        cmp_req_addr <= source[0].address;
        cmp_req_wdata <= source[0].data;
      end else begin
        cmp_req_valid <= 1'b0;
      end
    end
  end

  // CORE INTERLEAVE
  // CTRL.interleave reaches a request only once nothing is outstanding: no slot allocated, none
  // being allocated and none accepted in this cycle.
  // REF_DEADLINE is taken under the same condition.
  bit core_interleave;
  bit [AGE_W-1:0] core_deadline;
  int previous_deadline;                 // deadline taken before the last change
  int deadline_change;
  int narrow_after_change;

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_interleave <= 1'b0;
      core_deadline <= AGE_W'(DEADLINE_RESET);
    end else begin
      if (rob_free == (SLOT_W+1)'(SLOTS) && !alloc_valid && !(cmp_req_valid && cmp_req_ready)) begin
        core_interleave <= cfg_interleave;
        core_deadline <= cfg_ref_deadline;
        if (cfg_ref_deadline != core_deadline) begin
          previous_deadline = deadline_taken();
          deadline_change = cycle;
        end
      end
      if (alloc_valid && !alloc_wide && cfg_interleave) narrow_after_change++;
    end
  end

  // REORDER BUFFER STAND-IN
  typedef struct {
    bit                 busy;
    int                 id;
    bit                 write;
    bit                 wide;
    int                 quarter;      // 64-byte: quarter held in this slot
    int                 needed;
    int                 count;
    bit                 error;
    bit [ADDR_W-1:0]    address;
    bit [VECTOR_W-1:0]  expected;
    bit [VECTOR_W-1:0]  data;
    bit                 last;         // last slot of its request
    int                 accept_cycle;
  } slot_t;

  typedef struct {
    int                 due;
    int                 channel;
    bit [SLOT_W-1:0]    slot;
    bit [QUARTER_W-1:0] data;
  } return_t;

  slot_t   slots[SLOTS];
  return_t returns[$];
  int      release_percent;
  int      longest_response;    // acceptance to release, in cycles
  int      head;
  int      error_responses;

  task automatic complete_quarter(input int channel, input int slot, input bit error,
                                  input bit has_data, input bit [QUARTER_W-1:0] data);
    int quarter;
    if (!slots[slot].busy) begin
      fail($sformatf("completion for free slot %0d", slot));
      return;
    end
    quarter = slots[slot].wide ? slots[slot].quarter : channel;
    if (has_data) slots[slot].data[quarter*QUARTER_W +: QUARTER_W] = data;
    slots[slot].error |= error;
    slots[slot].count++;
    if (slots[slot].count > slots[slot].needed) fail($sformatf("extra completion for slot %0d", slot));
  endtask

  always @(posedge core_clk) begin
    if (core_rst) begin
      rob_free <= (SLOT_W+1)'(SLOTS);
      rob_tail <= '0;
      head = 0;
      returns.delete();
      for (int i = 0; i < SLOTS; i++) slots[i].busy = 1'b0;
    end else begin
      int taken;
      int released;
      taken = 0;
      released = 0;

      if (alloc_valid) begin
        accepted_t record;
        if (alloc_queue.size() == 0) begin
          fail("allocation without an accepted request");
        end else begin
          record = alloc_queue.pop_front();
          taken = record.wide ? 4 : 1;
          if (alloc_wide != record.wide || alloc_write != record.write) fail("allocation fields");
          if (record.wide && alloc_channel != record.address[1:0]) fail("allocation channel");
          for (int k = 0; k < taken; k++) begin
            int slot;
            slot = (int'(rob_tail) + k) % SLOTS;
            if (slots[slot].busy) fail($sformatf("slot %0d allocated twice", slot));
            slots[slot].busy = 1'b1;
            slots[slot].id = record.id;
            slots[slot].write = record.write;
            slots[slot].wide = record.wide;
            slots[slot].quarter = k;
            slots[slot].needed = record.wide ? 1 : CHANNELS;
            slots[slot].count = 0;
            slots[slot].error = 1'b0;
            slots[slot].address = record.address;
            slots[slot].expected = record.expected;
            slots[slot].data = '0;
            slots[slot].last = k == taken - 1;
            slots[slot].accept_cycle = record.accept_cycle;
          end
        end
      end

      for (int c = 0; c < CHANNELS; c++) begin
        if (cmpl_valid[c]) complete_quarter(c, int'(cmpl_slot[c]), cmpl_error[c], 1'b0, '0);
      end
      while (returns.size() != 0 && returns[0].due <= cycle) begin
        return_t item;
        item = returns.pop_front();
        complete_quarter(item.channel, int'(item.slot), 1'b0, 1'b1, item.data);
      end

      // release whole requests in order, at most one slot per cycle
      if (slots[head].busy && slots[head].count == slots[head].needed
          && $urandom_range(0, 99) < release_percent) begin
        bit ready_to_go;
        ready_to_go = 1'b1;
        if (slots[head].wide && slots[head].quarter == 0) begin
          for (int k = 1; k < 4; k++) begin
            if (slots[(head + k) % SLOTS].count != slots[(head + k) % SLOTS].needed) ready_to_go = 1'b0;
          end
        end
        if (ready_to_go) begin
          int quarter_low;
          int quarter_high;
          quarter_low = slots[head].wide ? slots[head].quarter : 0;
          quarter_high = slots[head].wide ? slots[head].quarter : CHANNELS - 1;
          if (slots[head].error) begin
            error_responses++;
            // a write quarter that failed leaves older data, which the reference does not follow
            if (slots[head].write) begin
              for (int q = quarter_low; q <= quarter_high; q++) begin
                unchecked[location(slots[head].wide, slots[head].address, q)] = 1'b1;
              end
            end
          end else if (!slots[head].write) begin
            for (int q = quarter_low; q <= quarter_high; q++) begin
              if (unchecked.exists(location(slots[head].wide, slots[head].address, q))) continue;
              if (slots[head].data[q*QUARTER_W +: QUARTER_W]
                  != slots[head].expected[q*QUARTER_W +: QUARTER_W]) begin
                fail($sformatf("request %0d address %h quarter %0d read %h, expected %h", slots[head].id,
                               slots[head].address, q, slots[head].data[q*QUARTER_W +: QUARTER_W],
                               slots[head].expected[q*QUARTER_W +: QUARTER_W]));
              end
            end
          end
          if (slots[head].last) begin
            released_count++;
            if (cycle - slots[head].accept_cycle > longest_response) longest_response = cycle - slots[head].accept_cycle;
          end
          slots[head].busy = 1'b0;
          head = (head + 1) % SLOTS;
          released = 1;
        end
      end

      rob_free <= rob_free - (SLOT_W+1)'(taken) + (SLOT_W+1)'(released);
      rob_tail <= rob_tail + SLOT_W'(taken);
    end
  end

  // PARTITION STAND-INS
  // Each checks the command rules it relies on and keeps a memory. A refresh completes a fixed
  // tRFC + 2 cycles after its command, and never before done_release.
  typedef struct {
    int              due;
    bit [SUB_W-1:0]  sub;
  } done_t;

  bit [QUARTER_W-1:0] memory[CHANNELS][bit [LOCAL_W-1:0]];
  bit [QUARTER_W-1:0] wbuf_data[CHANNELS][WBUF_ENTRIES];
  bit                 wbuf_full[CHANNELS][WBUF_ENTRIES];
  int                 last_access[CHANNELS][SUBARRAYS];
  int                 last_activate[CHANNELS];
  bit                 refreshing[CHANNELS][SUBARRAYS];
  int                 refresh_group[CHANNELS][SUBARRAYS];
  int                 refresh_count[CHANNELS][SUBARRAYS];
  int                 last_refresh[CHANNELS][SUBARRAYS];
  int                 longest_interval;
  int                 closest_refresh;          // fewest cycles from an access to a refresh of its subarray
  int                 forced_count[CHANNELS];
  int                 issue_count[CHANNELS];
  int                 issue_down[CHANNELS];
  done_t              done_queue[CHANNELS][$];
  int                 done_release[CHANNELS];   // no completion before this cycle
  int                 refresh_seen;
  int                 refresh_seen_sub;
  int                 refresh_seen_group;

  always @(posedge core_clk) begin
    if (core_rst) begin
      done_valid <= '0;
      done_sub <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        done_queue[c].delete();
        last_activate[c] = -100;
        for (int e = 0; e < WBUF_ENTRIES; e++) wbuf_full[c][e] = 1'b0;
        for (int s = 0; s < SUBARRAYS; s++) begin
          last_access[c][s] = -100;
          refreshing[c][s] = 1'b0;
          refresh_group[c][s] = 0;
          last_refresh[c][s] = cycle;
        end
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (forced_refresh[c]) forced_count[c]++;

        // a write quarter completed with an error leaves its entry unread
        if (cmpl_valid[c] && cmpl_error[c] && !iss_valid[c] && slots[cmpl_slot[c]].write) begin
          wbuf_full[c][iss_wbuf[c]] = 1'b0;
        end

        if (wrq_valid[c]) begin
          if (wbuf_full[c][wrq_entry[c]]) begin
            fail($sformatf("channel %0d write buffer entry %0d overwritten", c, wrq_entry[c]));
          end
          wbuf_data[c][wrq_entry[c]] = wrq_data[c];
          wbuf_full[c][wrq_entry[c]] = 1'b1;
        end

        if (iss_valid[c]) begin
          bit [LOCAL_W-1:0] local_address;
          local_address = {iss_row[c], iss_col[c], iss_sub[c]};
          issue_count[c]++;
          if (!lane_up_at_pick[c]) issue_down[c]++;
          if (refreshing[c][iss_sub[c]]) begin
            fail($sformatf("channel %0d access to refreshing subarray %0d", c, iss_sub[c]));
          end
          if (cycle - last_access[c][iss_sub[c]] < row_cycle_taken()) begin
            fail($sformatf("channel %0d subarray %0d accessed %0d cycles after the last", c, iss_sub[c],
                           cycle - last_access[c][iss_sub[c]]));
          end
          if (cycle - last_activate[c] < int'(cfg_trrd)) fail($sformatf("channel %0d tRRD", c));
          if (iss_write[c]) begin
            if (!wbuf_full[c][iss_wbuf[c]]) begin
              fail($sformatf("channel %0d write names empty entry %0d", c, iss_wbuf[c]));
            end
            memory[c][local_address] = wbuf_data[c][iss_wbuf[c]];
            wbuf_full[c][iss_wbuf[c]] = 1'b0;
          end else begin
            return_t item;
            item.due = cycle + READ_LATENCY;
            item.channel = c;
            item.slot = iss_slot[c];
            item.data = memory[c].exists(local_address) ? memory[c][local_address] : '0;
            returns.push_back(item);
          end
          last_access[c][iss_sub[c]] = cycle;
          last_activate[c] = cycle;
        end

        if (iss_ref_valid[c]) begin
          done_t item;
          int sub;
          sub = int'(iss_ref_sub[c]);
          if (refreshing[c][sub]) fail($sformatf("channel %0d refresh of refreshing subarray %0d", c, sub));
          if (cycle - last_access[c][sub] < row_cycle_taken()) fail($sformatf("channel %0d refresh in row cycle", c));
          if (cycle - last_access[c][sub] < closest_refresh) closest_refresh = cycle - last_access[c][sub];
          if (int'(iss_ref_group[c]) != refresh_group[c][sub]) begin
            fail($sformatf("channel %0d subarray %0d refreshed group %0d, expected %0d", c, sub,
                           iss_ref_group[c], refresh_group[c][sub]));
          end
          if (iss_valid[c] && iss_sub[c] == iss_ref_sub[c]) fail("access and refresh to one subarray");
          if (cycle - last_refresh[c][sub] > longest_interval) longest_interval = cycle - last_refresh[c][sub];
          if (cycle - last_refresh[c][sub] > RETENTION) begin
            $display("  long interval: channel %0d subarray %0d refreshed at %0d and %0d", c, sub,
                     last_refresh[c][sub], cycle);
          end
          refresh_group[c][sub] = (refresh_group[c][sub] + 1) % GROUPS;
          refresh_count[c][sub]++;
          last_refresh[c][sub] = cycle;
          refreshing[c][sub] = 1'b1;
          item.due = cycle + int'(cfg_trfc) + 2;
          item.sub = iss_ref_sub[c];
          done_queue[c].push_back(item);
        end

        done_valid[c] <= 1'b0;
        if (done_release[c] <= cycle + 1 && done_queue[c].size() != 0 && done_queue[c][0].due <= cycle + 1) begin
          done_t item;
          item = done_queue[c].pop_front();
          done_valid[c] <= 1'b1;
          done_sub[c] <= item.sub;
          refreshing[c][item.sub] = 1'b0;
        end
      end
    end
  end

  // The pick reads lane_up through two registers, and its commands reach iss_* two cycles later.
  logic [CHANNELS-1:0] lane_up_at_pick;
  logic [2:0][CHANNELS-1:0] lane_up_delayed;

  always @(posedge core_clk) begin
    lane_up_delayed <= {lane_up_delayed[1:0], lane_up};
    lane_up_at_pick <= lane_up_delayed[2];
    if (!core_rst) picks <= picks + int'(iss_valid[0]);
    if (!core_rst && iss_ref_valid[0]) begin
      refresh_seen <= refresh_seen + 1;
      refresh_seen_sub <= int'(iss_ref_sub[0]);
      refresh_seen_group <= int'(iss_ref_group[0]);
    end
  end

  // Stage of the entry path that a refresh event reaches, a cycle after the table has taken it.
  int probe_cycle;
  int probe_stage;
  bit probe_hit;

  always @(posedge core_clk) begin
    if (cycle == probe_cycle + 1) begin
      case (probe_stage)
        1: probe_hit <= dut.u_scheduler.staged_hits != '0 && dut.u_scheduler.staged_valid;
        2: probe_hit <= dut.u_scheduler.entering_hits != '0 && dut.u_scheduler.entering_valid;
        3, 4: probe_hit <= dut.u_scheduler.entry_hits != '0;
        default: probe_hit <= 1'b1;
      endcase
    end
  end

  // DEADLINE RULES
  // Ages count from a subarray's refresh on iss_ref to its next access or refresh, both on
  // iss_*. Once a subarray has been refreshed after reset, no access may issue at an age past
  // the deadline as the hardware takes it (whole ticks, at most DEADLINE_LIMIT), and no refresh
  // may come later than that deadline, the row cycle and S - 1 cycles more. The ages at which
  // refreshes were forced are kept for the early bound.
  typedef struct {
    int channel;
    int age;
  } forced_t;

  bit      deadline_check;
  int      last_command[CHANNELS][SUBARRAYS];
  int      oldest_access;
  int      longest_gap;
  forced_t forced_ages[$];
  bit      forced_before[CHANNELS];      // forced_refresh of the last cycle, whose issue is on iss_ref now

  function automatic int deadline_taken();
    int ticks;
    ticks = int'(core_deadline) >> AGE_TICK_W;
    if (ticks > (DEADLINE_LIMIT >> AGE_TICK_W)) ticks = DEADLINE_LIMIT >> AGE_TICK_W;
    if (ticks < (DEADLINE_MIN >> AGE_TICK_W)) ticks = DEADLINE_MIN >> AGE_TICK_W;
    return ticks << AGE_TICK_W;
  endfunction

  // An interval that began before the deadline changed may run to the earlier deadline.
  function automatic int interval_deadline();
    if (cycle - deadline_change <= RETENTION && previous_deadline > deadline_taken()) return previous_deadline;
    return deadline_taken();
  endfunction

  function automatic int row_cycle_taken();
    return (int'(cfg_trc) < TRC_MIN) ? TRC_MIN : int'(cfg_trc);
  endfunction

  always @(posedge core_clk) begin
    if (core_rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        forced_before[c] = 1'b0;
        for (int s = 0; s < SUBARRAYS; s++) last_command[c][s] = -1;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (iss_valid[c] && last_command[c][iss_sub[c]] >= 0) begin
          int age;
          age = cycle - last_command[c][iss_sub[c]];
          if (age > oldest_access) oldest_access = age;
          if (deadline_check && age > deadline_taken()) begin
            fail($sformatf("channel %0d subarray %0d accessed at age %0d, deadline %0d", c, iss_sub[c], age,
                           deadline_taken()));
          end
        end
        if (iss_ref_valid[c]) begin
          int sub;
          bit forced;
          sub = int'(iss_ref_sub[c]);
          forced = forced_before[c];
          if (last_command[c][sub] >= 0) begin
            int gap;
            gap = cycle - last_command[c][sub];
            if (gap > longest_gap) longest_gap = gap;
            if (deadline_check && gap > RETENTION) fail($sformatf("channel %0d subarray %0d refresh interval %0d", c, sub, gap));
            if (deadline_check && gap > interval_deadline() + row_cycle_taken() + SUBARRAYS - 1) begin
              fail($sformatf("channel %0d subarray %0d refreshed %0d cycles after the last, bound %0d", c, sub,
                             gap, interval_deadline() + row_cycle_taken() + SUBARRAYS - 1));
            end
            if (deadline_check && forced) begin
              forced_t item;
              item.channel = c;
              item.age = gap;
              forced_ages.push_back(item);
            end
          end
          last_command[c][sub] = cycle;
        end
        if (forced_before[c] && !iss_ref_valid[c]) fail($sformatf("channel %0d forced refresh without a command", c));
        forced_before[c] = forced_refresh[c];
      end
    end
  end

  // HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Conflict-table stand-in contents, by channel.
  task automatic table_write(input int channel, input int word, input bit [63:0] value);
    case (channel)
      0: dut.g_channel[0].u_table.u_table.u_macro.memory[word] = value;
      1: dut.g_channel[1].u_table.u_table.u_macro.memory[word] = value;
      2: dut.g_channel[2].u_table.u_table.u_macro.memory[word] = value;
      default: dut.g_channel[3].u_table.u_table.u_macro.memory[word] = value;
    endcase
  endtask

  function automatic bit [63:0] table_read(input int channel, input int word);
    case (channel)
      0: return dut.g_channel[0].u_table.u_table.u_macro.memory[word];
      1: return dut.g_channel[1].u_table.u_table.u_macro.memory[word];
      2: return dut.g_channel[2].u_table.u_table.u_macro.memory[word];
      default: return dut.g_channel[3].u_table.u_table.u_macro.memory[word];
    endcase
  endfunction

  task automatic reset_dut(input bit interleave, input bit randomize_tables);
    core_rst = 1'b1;
    cfg_interleave = interleave;
    if (randomize_tables) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int w = 0; w < TABLE_WORDS; w++) begin
          table_write(c, w, {$urandom(), $urandom()});
        end
      end
      table_write(0, 0, '1);
    end
    test_errors = 0;
    accepted_count = 0;
    released_count = 0;
    reference.delete();
    unchecked.delete();
    source.delete();
    alloc_queue.delete();
    for (int c = 0; c < CHANNELS; c++) memory[c].delete();
    wait_cycles(64);
    core_rst = 1'b0;
    @(posedge core_clk);
  endtask

  task automatic wait_ready();
    int limit;
    limit = 0;
    while (!init_done && limit < 1000) begin
      @(posedge core_clk);
      limit++;
    end
    wait_cycles(2);
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((source.size() != 0 || released_count != accepted_count) && cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (source.size() != 0 || released_count != accepted_count) begin
      fail($sformatf("%0d requests not completed after %0d cycles",
                     accepted_count - released_count + source.size(), limit));
    end
  endtask

  function automatic bit [VECTOR_W-1:0] random_vector();
    bit [VECTOR_W-1:0] value;
    for (int i = 0; i < VECTOR_W / 32; i++) value[i*32 +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit [ADDR_W-1:0] vector_address(input int row, input int col, input int sub);
    return {ROW_W'(row), COL_W'(col), SUB_W'(sub)};
  endfunction

  task automatic push(input bit write, input bit [ADDR_W-1:0] address, input int not_before = 0);
    request_t item;
    item.write = write;
    item.address = address;
    item.data = random_vector();
    item.not_before = not_before;
    source.push_back(item);
  endtask

  task automatic commit_word(input int address, input bit last, input bit [63:0] data);
    int limit;
    sched_commit_address = 8'(address);
    sched_commit_last = last;
    sched_commit_data = data;
    sched_commit_valid = 1'b1;
    limit = 0;
    while (!sched_commit_ack && limit < 100) begin
      @(posedge core_clk);
      limit++;
    end
    if (!sched_commit_ack) fail("commit not acknowledged");
    sched_commit_valid = 1'b0;
    while (sched_commit_ack) @(posedge core_clk);
  endtask

  // TESTS
  task automatic test_clear();
    int ready_cycle;
    int start;
    $display("TEST clear after reset");
    reset_dut(1'b0, 1'b1);
    start = cycle;
    push(1'b0, vector_address(0, 0, 0));
    while (!cmp_req_ready && cycle - start < 1000) @(posedge core_clk);
    ready_cycle = cycle - start;
    if (!init_done) fail("ready rose before init_done");
    if (ready_cycle < TABLE_WORDS) begin
      fail($sformatf("ready after %0d cycles, before the clear could finish", ready_cycle));
    end
    if (ready_cycle > 140) fail($sformatf("ready after %0d cycles, specification allows 140", ready_cycle));
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < TABLE_WORDS; w++) begin
        if (table_read(c, w) != '0) begin
          fail($sformatf("table %0d word %0d not cleared", c, w));
        end
      end
    end
    wait_drained(200);
    $display("  ready %0d cycles after reset release", ready_cycle);
  endtask

  task automatic test_peak_stream(input bit write);
    int first;
    int last;
    int first_pick;
    int count;
    $display("TEST peak 16-byte %s stream", write ? "write" : "read");
    reset_dut(1'b0, 1'b0);
    wait_ready();
    count = 4000;
    for (int i = 0; i < count; i++) push(write, vector_address(i / 256, (i / 32) % 8, i % 32 % SUBARRAYS));
    first = cycle;
    picks = 0;
    while (picks == 0) @(posedge core_clk);
    first_pick = cycle;
    picks = 0;
    while (picks < count - 1 && cycle - first < 20 * count) @(posedge core_clk);
    last = cycle;
    wait_drained(2000);
    $display("  %0d picks in %0d cycles, %0.3f per cycle; acceptance %0.3f per cycle", count,
             last - first_pick + 1, real'(count) / real'(last - first_pick + 1),
             real'(count) / real'(last_accept_cycle - first + 1));
    if (real'(count) / real'(last - first_pick + 1) < 0.95) fail("peak stream below 0.95 picks per cycle");
  endtask

  task automatic test_write_then_read(input bit interleave);
    $display("TEST write then read to one address, %s interleave", interleave ? "64-byte" : "16-byte");
    reset_dut(interleave, 1'b0);
    wait_ready();
    for (int round = 0; round < 200; round++) begin
      bit [ADDR_W-1:0] address;
      address = vector_address($urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, SUBARRAYS - 1));
      push(1'b1, address);
      push(1'b0, address);
      if (round % 3 == 0) push(1'b1, address);
      if (round % 5 == 0) push(1'b0, address);
      push(1'b0, vector_address($urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, SUBARRAYS - 1)));
    end
    wait_drained(20000);
  endtask

  // The entry path is the table read in the allocation cycle (acceptance + 1), a stage while the
  // bits are read and registered, the entry cycle and the first window cycle. A completion released
  // in cycle D is written to the table at the end of cycle D + 2, so a request accepted in cycle
  // D + 2 - k meets it k cycles after acceptance.
  task automatic test_bypass(input bit interleave);
    $display("TEST refresh update in each cycle of the entry path, %s interleave",
             interleave ? "64-byte" : "16-byte");
    reset_dut(interleave, 1'b0);
    wait_ready();
    for (int offset = 0; offset < 5; offset++) begin
      for (int round = 0; round < 4; round++) begin
        int sub;
        int group;
        int seen;
        int release_cycle;
        int accept_cycle;
        bit [ADDR_W-1:0] address;
        wait_drained(2000);
        done_release[0] = 1 << 30;
        do begin
          seen = refresh_seen;
          while (refresh_seen == seen) @(posedge core_clk);
          @(posedge core_clk);
          if (done_queue[0].size() != 1) begin
            done_release[0] = 0;
            wait_cycles(int'(cfg_trfc) + 4);
            done_release[0] = 1 << 30;
          end
        end while (done_queue[0].size() != 1);
        sub = refresh_seen_sub;
        group = refresh_seen_group;
        if (interleave) begin
          address = vector_address(group * GROUP_ROWS + round, round, sub & ~3);
        end else begin
          address = vector_address(group * GROUP_ROWS + round, round, sub);
        end
        release_cycle = cycle + int'(cfg_trfc) + 10;
        accept_cycle = release_cycle + 2 - offset;
        probe_cycle = accept_cycle + offset;
        probe_stage = offset;
        probe_hit = 1'b0;
        done_release[0] = release_cycle;
        push(1'b0, address, accept_cycle);
        while (cycle <= probe_cycle + 2) @(posedge core_clk);
        if (last_accept_cycle != accept_cycle) begin
          fail($sformatf("bypass offset %0d: accepted in cycle %0d, planned %0d", offset, last_accept_cycle,
                         accept_cycle));
        end
        if (!probe_hit) fail($sformatf("bypass offset %0d: the event missed its stage", offset));
      end
    end
    done_release[0] = 0;
    wait_drained(2000);
  endtask

  task automatic test_forced_refresh();
    int total_forced;
    int total_refresh;
    int start;
    $display("TEST forced refresh with an unloaded table");
    reset_dut(1'b0, 1'b0);
    start = cycle;
    for (int c = 0; c < CHANNELS; c++) forced_count[c] = 0;
    longest_interval = 0;
    for (int c = 0; c < CHANNELS; c++) for (int s = 0; s < SUBARRAYS; s++) refresh_count[c][s] = 0;
    wait_cycles(3000);
    total_forced = 0;
    total_refresh = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total_forced += forced_count[c];
      for (int s = 0; s < SUBARRAYS; s++) begin
        total_refresh += refresh_count[c][s];
        if (refresh_count[c][s] < 5) begin
          fail($sformatf("channel %0d subarray %0d refreshed %0d times", c, s, refresh_count[c][s]));
        end
        if (cycle - last_refresh[c][s] > RETENTION) fail($sformatf("channel %0d subarray %0d not refreshed", c, s));
      end
    end
    if (sched_loaded) fail("table loaded without a commit");
    if (total_forced != total_refresh) fail($sformatf("%0d refreshes but %0d forced", total_refresh, total_forced));
    if (longest_interval > RETENTION) fail($sformatf("longest refresh interval %0d", longest_interval));
    $display("  %0d refreshes, %0d forced, longest interval %0d cycles", total_refresh, total_forced, longest_interval);
  endtask

  // With an unloaded table every refresh is forced. With no traffic a subarray's refresh issues
  // in the cycle after its hold, which starts up to 15 cycles before its age in whole ticks
  // reaches the deadline, and later only behind the channel's other refreshes.
  task automatic test_deadline(input int deadline);
    int lowest;
    int highest;
    $display("TEST forced refresh age against REF_DEADLINE %0d", deadline);
    cfg_ref_deadline = AGE_W'(deadline);
    forced_ages.delete();
    oldest_access = 0;
    longest_gap = 0;
    deadline_check = 1'b1;
    reset_dut(1'b0, 1'b0);
    wait_cycles(3000);
    deadline_check = 1'b0;
    lowest = 1 << 30;
    highest = 0;
    foreach (forced_ages[i]) begin
      if (forced_ages[i].age < lowest) lowest = forced_ages[i].age;
      if (forced_ages[i].age > highest) highest = forced_ages[i].age;
    end
    if (forced_ages.size() < CHANNELS * SUBARRAYS * 4) fail($sformatf("only %0d forced refreshes", forced_ages.size()));
    if (lowest < deadline_taken() - 16) fail($sformatf("refresh forced at age %0d, deadline %0d", lowest, deadline_taken()));
    $display("  %0d forced refreshes at ages %0d to %0d cycles, deadline taken as %0d", forced_ages.size(), lowest,
             highest, deadline_taken());
    cfg_ref_deadline = AGE_W'(DEADLINE_RESET);
  endtask

  // Traffic over every subarray with the deadline, the row cycle and the activate spacing at
  // the given values and an unloaded table, so that every refresh is forced under load. The
  // monitor checks each access age and refresh interval against the deadline as taken.
  task automatic test_deadline_traffic(input bit interleave, input int trc, input int trrd, input int deadline,
                                       input int count);
    $display("TEST deadline under traffic, %s interleave, tRC %0d, tRRD %0d, REF_DEADLINE %0d",
             interleave ? "64-byte" : "16-byte", trc, trrd, deadline);
    cfg_trc = TRC_W'(trc);
    cfg_trrd = TRRD_W'(trrd);
    cfg_ref_deadline = AGE_W'(deadline);
    forced_ages.delete();
    oldest_access = 0;
    longest_gap = 0;
    deadline_check = 1'b1;
    reset_dut(interleave, 1'b0);
    wait_ready();
    for (int i = 0; i < count; i++) begin
      push($urandom_range(0, 3) == 0, vector_address($urandom_range(0, 4095), $urandom_range(0, 7),
                                                      $urandom_range(0, SUBARRAYS - 1)));
    end
    wait_drained(50 * count);
    deadline_check = 1'b0;
    if (forced_ages.size() == 0) fail("no refresh forced under traffic");
    if (longest_gap > RETENTION) fail($sformatf("refresh interval %0d over %0d", longest_gap, RETENTION));
    $display("  deadline taken as %0d: oldest access at age %0d, longest refresh interval %0d (bound %0d)",
             deadline_taken(), oldest_access, longest_gap, deadline_taken() + row_cycle_taken() + SUBARRAYS - 1);
    cfg_trc = TRC_W'(TRC_RESET);
    cfg_trrd = TRRD_W'(1);
    cfg_ref_deadline = AGE_W'(DEADLINE_RESET);
  endtask

  task automatic test_loaded_table();
    int forced_before;
    int missing;
    $display("TEST stagger with a loaded table missing one subarray");
    reset_dut(1'b0, 1'b0);
    wait_ready();
    missing = 5;
    for (int w = 0; w < 256; w++) begin
      bit [63:0] word;
      word = '0;
      if (w % SUBARRAYS != missing) word[w % SUBARRAYS] = 1'b1;
      commit_word(w, w == 255, word);
      if (w < 255 && sched_loaded) fail("loaded before the last commit");
    end
    if (!sched_loaded) fail("not loaded after the last commit");
    longest_interval = 0;
    wait_cycles(600);
    forced_before = forced_count[0] + forced_count[1] + forced_count[2] + forced_count[3];
    for (int c = 0; c < CHANNELS; c++) refresh_count[c][missing] = 0;
    longest_interval = 0;
    for (int i = 0; i < 1000; i++) begin
      push($urandom_range(0, 1), vector_address($urandom_range(0, 4095), 0, $urandom_range(0, SUBARRAYS - 1)));
    end
    wait_cycles(2400);
    wait_drained(5000);
    $display("  %0d forced refreshes in the last 2400 cycles, subarray %0d refreshed %0d times on channel 0",
             forced_count[0] + forced_count[1] + forced_count[2] + forced_count[3] - forced_before, missing,
             refresh_count[0][missing]);
    if (forced_count[0] + forced_count[1] + forced_count[2] + forced_count[3] - forced_before
        != CHANNELS * refresh_count[0][missing]) begin
      fail("forced refreshes other than the subarray missing from the table");
    end
    if (refresh_count[0][missing] == 0) fail("missing subarray never forced");
    if (longest_interval > RETENTION) fail($sformatf("longest refresh interval %0d", longest_interval));
  endtask

  task automatic test_random(input bit interleave, input int trc, input int trrd, input int count,
                             input int release_rate);
    $display("TEST random traffic, %s interleave, tRC %0d, tRRD %0d, slots released at %0d%%",
             interleave ? "64-byte" : "16-byte", trc, trrd, release_rate);
    release_percent = release_rate;
    cfg_trc = TRC_W'(trc);
    cfg_trrd = TRRD_W'(trrd);
    reset_dut(interleave, 1'b0);
    wait_ready();
    for (int i = 0; i < count; i++) begin
      bit [ADDR_W-1:0] address;
      address = vector_address($urandom_range(0, 3) * 40, $urandom_range(0, 1),
                               $urandom_range(0, SUBARRAYS / 4 - 1) * 4 + $urandom_range(0, 1));
      push($urandom_range(0, 2) == 0, address);
    end
    wait_drained(50 * count);
    release_percent = 100;
    cfg_trc = TRC_W'(TRC_RESET);
    cfg_trrd = TRRD_W'(1);
  endtask

  // Writes to a subarray whose refresh is held stay in the window with their data in the write
  // buffers, until the window, the buffers or the slots run out of credit.
  task automatic test_blocked_writes(input bit interleave);
    int sub;
    int seen;
    int count;
    int accepted_before;
    $display("TEST writes to a blocked subarray, %s interleave", interleave ? "64-byte" : "16-byte");
    reset_dut(interleave, 1'b0);
    wait_ready();
    done_release[0] = 1 << 30;
    seen = refresh_seen;
    while (refresh_seen == seen) @(posedge core_clk);
    sub = refresh_seen_sub;
    count = interleave ? 5 : 17;
    accepted_before = accepted_count;
    for (int i = 0; i < count; i++) push(1'b1, vector_address(i, 0, interleave ? (sub & ~3) : sub));
    for (int i = 0; i < count; i++) push(1'b0, vector_address(i, 0, interleave ? (sub & ~3) : sub));
    wait_cycles(300);
    if (source.size() == 0) fail("no request held back while the subarray was blocked");
    $display("  %0d of %0d requests accepted while blocked", accepted_count - accepted_before, 2 * count);
    done_release[0] = 0;
    wait_drained(3000);
  endtask

  task automatic test_lane_down();
    int down_before;
    $display("TEST lane down during traffic");
    reset_dut(1'b0, 1'b0);
    wait_ready();
    error_responses = 0;
    for (int i = 0; i < 600; i++) push($urandom_range(0, 1), vector_address(i / 32, 0, i % SUBARRAYS));
    wait_cycles(100);
    lane_up[2] = 1'b0;
    down_before = issue_down[2];
    wait_cycles(200);
    lane_up[2] = 1'b1;
    wait_drained(5000);
    if (issue_down[2] != down_before) fail("access issued to a lane that was down");
    if (error_responses == 0) fail("no error responses while a lane was down");
    $display("  %0d error responses", error_responses);
  endtask

  // CTRL.interleave changes while requests are outstanding, as after a register reset. The core
  // must keep the old interleave until it has drained, and the first requests after that meet
  // row cycles that the old interleave started on the same subarrays.
  task automatic test_interleave_change();
    int wide_before;
    $display("TEST interleave change with requests outstanding");
    cfg_trc = TRC_W'(31);
    reset_dut(1'b0, 1'b0);
    wait_ready();
    for (int round = 0; round < 2; round++) begin
      bit old_interleave;
      old_interleave = cfg_interleave;
      for (int i = 0; i < 300; i++) begin
        push($urandom_range(0, 1), vector_address($urandom_range(0, 3), $urandom_range(0, 7), 4 + $urandom_range(0, 3)));
      end
      wait_cycles(40);
      if (source.size() == 0) fail("traffic ended before the interleave changed");
      narrow_after_change = 0;
      wide_before = accepted_count;
      cfg_interleave = !old_interleave;
      for (int limit = 0; source.size() != 0 && limit < 5000; limit++) @(posedge core_clk);
      if (core_interleave != old_interleave) fail("interleave taken while requests were outstanding");
      wait_drained(5000);
      for (int i = 0; i < 40; i++) begin
        push(i % 2 == 0, vector_address($urandom_range(0, 3), $urandom_range(0, 7), 4 + $urandom_range(0, 3)));
      end
      wait_drained(5000);
      if (core_interleave == old_interleave) fail("interleave not taken after the drain");
      if (!old_interleave && narrow_after_change == 0) fail("no 16-byte request accepted after the change");
      $display("  %0d requests accepted with the old interleave after the change", accepted_count - wide_before - 40);
    end
    cfg_trc = TRC_W'(TRC_RESET);
  endtask

  // STARVATION BY REFRESH
  // One read to index 0 (subarrays 0 to 3 of channel 0 with 64-byte interleave, subarray 0 on
  // every channel with 16-byte interleave), offered once the refresh pattern has settled. With
  // the dense table every subarray is marked again within two cycles of its completion. With
  // the phased table subarrays 0 to 3 are marked once per 256-cycle sweep, 64 cycles apart, so
  // their free times never overlap. With no table the deadline is written in the cycle that
  // subarray 0 of channel 0 is refreshed, so that subarrays 0 to 3 keep the reset stagger of 0,
  // 32, 64 and 96 cycles at the new deadline. The read must respond within the response bound.
  localparam int RESPONSE_BOUND = 5100;

  task automatic test_starvation(input bit interleave, input int table_kind, input int slot_cycles, input int trfc,
                                 input int deadline);
    string kinds[3] = '{"no table", "dense table", "phased table"};
    $display("TEST read against refresh, %s interleave, %s, SLOT_CYCLES %0d, tRFC %0d, REF_DEADLINE %0d",
             interleave ? "64-byte" : "16-byte", kinds[table_kind], slot_cycles, trfc, deadline);
    cfg_slot_cycles = 8'(slot_cycles);
    cfg_trfc = TRFC_W'(trfc);
    cfg_ref_deadline = AGE_W'(table_kind == 0 ? DEADLINE_RESET : deadline);
    oldest_access = 0;
    longest_gap = 0;
    deadline_check = 1'b1;
    reset_dut(interleave, 1'b0);
    wait_ready();
    if (table_kind == 0) begin
      do @(posedge core_clk); while (!(iss_ref_valid[0] && iss_ref_sub[0] == SUB_W'(0)));
      cfg_ref_deadline = AGE_W'(deadline);
    end else begin
      for (int w = 0; w < 256; w++) begin
        bit [63:0] word;
        word = '0;
        if (table_kind == 1) word[SUBARRAYS-1:0] = '1;
        if (table_kind == 2 && w % 64 == 0) word[w / 64] = 1'b1;
        commit_word(w, w == 255, word);
      end
    end
    wait_cycles(1500);
    longest_response = 0;
    push(1'b0, vector_address(5, 1, 0));
    wait_drained(RESPONSE_BOUND + 200);
    for (int i = 0; i < 8; i++) push(1'b0, vector_address(6 + i, 2, 0));
    wait_drained(RESPONSE_BOUND + 200);
    deadline_check = 1'b0;
    $display("  longest response %0d cycles, oldest access at age %0d, longest refresh interval %0d",
             longest_response, oldest_access, longest_gap);
    if (longest_response > RESPONSE_BOUND) fail($sformatf("response after %0d cycles", longest_response));
    if (longest_gap > RETENTION) fail($sformatf("refresh interval %0d over %0d", longest_gap, RETENTION));
    cfg_slot_cycles = 8'(SLOT_CYCLES_RESET);
    cfg_trfc = TRFC_W'(TRFC_RESET);
    cfg_ref_deadline = AGE_W'(DEADLINE_RESET);
    wait_cycles(2);
  endtask

  // A 64-byte read to subarrays 0 to 3 of channel 0 is accepted in each cycle of a 48-cycle
  // sweep around the deadline of subarray 3, whose quarter issues 3 x tRRD cycles after the
  // pick. The partition stand-in fails any refresh inside that quarter's row cycle and any
  // access to a refreshing subarray, and the monitor any access past the deadline.
  task automatic test_last_quarter_row_cycle();
    $display("TEST 64-byte read picked at the deadline of its last quarter, tRRD 7, tRC 10, tRFC 20");
    cfg_trc = TRC_W'(10);
    cfg_trrd = TRRD_W'(7);
    cfg_trfc = TRFC_W'(20);
    oldest_access = 0;
    longest_gap = 0;
    deadline_check = 1'b1;
    reset_dut(1'b1, 1'b0);
    wait_ready();
    closest_refresh = 1 << 30;
    for (int offset = 0; offset < 48; offset++) begin
      int refreshed;
      do @(posedge core_clk); while (!(iss_ref_valid[0] && iss_ref_sub[0] == SUB_W'(3)));
      refreshed = cycle;
      push(1'b0, vector_address(offset, 0, 0), refreshed + deadline_taken() - 60 + offset);
      wait_drained(1000);
    end
    deadline_check = 1'b0;
    $display("  oldest access at age %0d, deadline %0d; closest refresh %0d cycles after an access", oldest_access,
             deadline_taken(), closest_refresh);
    if (closest_refresh > row_cycle_taken() + 3) fail("no refresh followed the last quarter's row cycle closely");
    cfg_trc = TRC_W'(TRC_RESET);
    cfg_trrd = TRRD_W'(1);
    cfg_trfc = TRFC_W'(TRFC_RESET);
  endtask

  // REF_DEADLINE lowered in mid-traffic is taken only once nothing is outstanding, and the
  // monitor checks every access against the value the core holds.
  task automatic test_deadline_write();
    int held_ticks;
    $display("TEST REF_DEADLINE lowered during 64-byte traffic, tRRD 7");
    cfg_trrd = TRRD_W'(7);
    cfg_ref_deadline = AGE_W'(DEADLINE_RESET);
    oldest_access = 0;
    longest_gap = 0;
    deadline_check = 1'b1;
    reset_dut(1'b1, 1'b0);
    wait_ready();
    for (int i = 0; i < 600; i++) push(1'b0, vector_address($urandom_range(0, 4095), 0, $urandom_range(0, SUBARRAYS - 1)));
    wait_cycles(700);
    cfg_ref_deadline = AGE_W'(144);
    wait_cycles(200);
    held_ticks = int'(dut.g_channel[0].u_refresh.deadline_ticks);
    if (source.size() == 0) fail("traffic ended before the write");
    if (held_ticks != DEADLINE_RESET >> AGE_TICK_W) fail($sformatf("deadline of %0d ticks taken in traffic", held_ticks));
    wait_drained(20000);
    wait_cycles(4);
    held_ticks = int'(dut.g_channel[0].u_refresh.deadline_ticks);
    if (held_ticks != DEADLINE_MIN >> AGE_TICK_W) fail($sformatf("deadline of %0d ticks after the drain", held_ticks));
    for (int i = 0; i < 300; i++) push(1'b0, vector_address($urandom_range(0, 4095), 0, $urandom_range(0, SUBARRAYS - 1)));
    wait_drained(20000);
    deadline_check = 1'b0;
    $display("  deadline taken as %0d after the drain, oldest access at age %0d", deadline_taken(), oldest_access);
    cfg_trrd = TRRD_W'(1);
    cfg_ref_deadline = AGE_W'(DEADLINE_RESET);
    wait_cycles(2);
  endtask

  // SEQUENCE
  initial begin
    string name;
    errors = 0;
    core_rst = 1'b1;
    cmp_req_valid = 1'b0;
    cmp_req_write = 1'b0;
    cmp_req_addr = '0;
    cmp_req_wdata = '0;
    cfg_interleave = 1'b0;
    cfg_trc = TRC_W'(TRC_RESET);
    cfg_trrd = TRRD_W'(1);
    cfg_trfc = TRFC_W'(TRFC_RESET);
    cfg_ref_deadline = AGE_W'(DEADLINE_RESET);
    cfg_slot_cycles = 8'(SLOT_CYCLES_RESET);
    csr_ready = 1'b1;
    sched_commit_valid = 1'b0;
    sched_commit_address = '0;
    sched_commit_last = 1'b0;
    sched_commit_data = '0;
    lane_up = '1;
    release_percent = 100;
    for (int c = 0; c < CHANNELS; c++) done_release[c] = 0;
    probe_cycle = -1;
    deadline_check = 1'b0;
    if (!$value$plusargs("test=%s", name)) name = "all";

    if (name == "all" || name == "clear") begin test_clear(); close_test(); end
    if (name == "all" || name == "peak") begin test_peak_stream(1'b0); close_test(); end
    if (name == "all" || name == "peak") begin test_peak_stream(1'b1); close_test(); end
    if (name == "all" || name == "order") begin test_write_then_read(1'b0); close_test(); end
    if (name == "all" || name == "order") begin test_write_then_read(1'b1); close_test(); end
    if (name == "all" || name == "bypass") begin test_bypass(1'b0); close_test(); end
    if (name == "all" || name == "bypass") begin test_bypass(1'b1); close_test(); end
    if (name == "all" || name == "forced") begin test_forced_refresh(); close_test(); end
    if (name == "all" || name == "forced") begin test_deadline(290); close_test(); end
    if (name == "all" || name == "forced") begin test_deadline(1023); close_test(); end
    if (name == "all" || name == "forced") begin test_deadline(0); close_test(); end
    if (name == "all" || name == "deadline") begin test_deadline_traffic(1'b1, 31, 7, DEADLINE_RESET, 3000); close_test(); end
    if (name == "all" || name == "deadline") begin test_deadline_traffic(1'b0, 31, 1, 1023, 3000); close_test(); end
    if (name == "all" || name == "deadline") begin test_deadline_traffic(1'b1, 16, 3, 400, 3000); close_test(); end
    if (name == "all" || name == "deadline") begin test_deadline_traffic(1'b0, 16, 3, 400, 3000); close_test(); end
    if (name == "all" || name == "deadline") begin test_deadline_traffic(1'b0, 0, 1, DEADLINE_MIN, 2000); close_test(); end
    if (name == "all" || name == "deadline") begin test_deadline_traffic(1'b1, 2, 0, DEADLINE_MIN, 1000); close_test(); end
    if (name == "all" || name == "loaded") begin test_loaded_table(); close_test(); end
    if (name == "all" || name == "random") begin test_random(1'b0, 10, 1, 3000, 100); close_test(); end
    if (name == "all" || name == "random") begin test_random(1'b1, 10, 1, 3000, 20); close_test(); end
    if (name == "all" || name == "random") begin test_random(1'b1, 6, 3, 2000, 100); close_test(); end
    if (name == "all" || name == "random") begin test_random(1'b0, 31, 7, 1000, 10); close_test(); end
    if (name == "all" || name == "blocked") begin test_blocked_writes(1'b0); close_test(); end
    if (name == "all" || name == "blocked") begin test_blocked_writes(1'b1); close_test(); end
    if (name == "all" || name == "lane") begin test_lane_down(); close_test(); end
    if (name == "all" || name == "interleave") begin test_interleave_change(); close_test(); end
    for (int slot_cycles = 1; slot_cycles <= 8; slot_cycles++) begin
      if (name == "all" || name == "dense") begin test_starvation(1'b1, 1, slot_cycles, 63, DEADLINE_RESET); close_test(); end
    end
    if (name == "all" || name == "dense") begin test_starvation(1'b1, 1, 2, TRFC_RESET, DEADLINE_RESET); close_test(); end
    if (name == "all" || name == "dense") begin test_starvation(1'b0, 1, 1, 63, DEADLINE_RESET); close_test(); end
    if (name == "all" || name == "stagger") begin test_starvation(1'b1, 0, 2, 63, 144); close_test(); end
    if (name == "all" || name == "stagger") begin test_starvation(1'b1, 0, 2, 63, DEADLINE_MIN); close_test(); end
    if (name == "all" || name == "stagger") begin test_starvation(1'b1, 2, 1, 63, DEADLINE_MIN); close_test(); end
    if (name == "all" || name == "stagger") begin test_starvation(1'b1, 2, 1, TRFC_RESET, DEADLINE_RESET); close_test(); end
    if (name == "all" || name == "quarter") begin test_last_quarter_row_cycle(); close_test(); end
    if (name == "all" || name == "write") begin test_deadline_write(); close_test(); end

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (errors != 0) $fatal(1, "access unit test: %0d errors", errors);
    $finish;
  end

endmodule
