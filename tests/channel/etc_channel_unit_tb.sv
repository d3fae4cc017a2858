// Unit testbench of the channel partition against a small eDRAM channel model.
module etc_channel_unit_tb;
  import etc_pkg::*;

  localparam longint CORE_PERIOD = 1000;   // ps
  localparam int LAUNCH_DELAY = 200;   // ps after the strobe edge, inside the read window
  localparam int ROUND_TRIP = 12;      // core cycles from command to returned beat
  localparam int KEY_W = 19;           // {subarray, row, column} of a quarter at S = 16

  typedef enum int {GOOD, CORRECTED, UNCORRECTABLE} outcome_t;
  typedef enum int {LANE_UP, LANE_EITHER, LANE_DOWN} lane_t;

  typedef struct {
    int                   id;
    int                   slot;
    logic [KEY_W-1:0]     key;
    logic [QUARTER_W-1:0] data;
    outcome_t             outcome;
    lane_t                lane;
  } expected_t;

  // DEVICE UNDER TEST
  logic                 core_clk = 1'b0;
  logic                 core_rst;
  logic                 iss_valid;
  logic                 iss_write;
  logic [SUB_W-1:0]     iss_sub;
  logic [ROW_W-1:0]     iss_row;
  logic [COL_W-1:0]     iss_col;
  logic [SLOT_W-1:0]    iss_slot;
  logic [WBUF_W-1:0]    iss_wbuf;
  logic                 iss_ref_valid;
  logic [SUB_W-1:0]     iss_ref_sub;
  logic [GROUP_W-1:0]   iss_ref_group;
  logic                 wrq_valid;
  logic [WBUF_W-1:0]    wrq_entry;
  logic [QUARTER_W-1:0] wrq_data;
  logic                 ret_valid;
  logic [SLOT_W-1:0]    ret_slot;
  logic [QUARTER_W-1:0] ret_data;
  logic                 ret_error;
  logic                 done_valid;
  logic [SUB_W-1:0]     done_sub;
  logic [TRC_W-1:0]     cfg_trc;
  logic [TRFC_W-1:0]    cfg_trfc;
  logic                 sts_lane_up;
  logic                 sts_overflow;
  logic                 sts_underflow;
  logic                 sts_conflict;
  logic                 sts_corrected;
  logic                 sts_uncorrected;
  logic                 rx_clk = 1'b0;
  logic                 rx_rst_n;
  logic [CODE_W-1:0]    rx_data;
  logic                 rx_valid;
  logic [CMD_W-1:0]     tx_cmd;
  logic [CODE_W-1:0]    tx_wdata;
  logic [2:0]           scan_out;

  etc_channel dut (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .iss_valid       (iss_valid),
    .iss_write       (iss_write),
    .iss_sub         (iss_sub),
    .iss_row         (iss_row),
    .iss_col         (iss_col),
    .iss_slot        (iss_slot),
    .iss_wbuf        (iss_wbuf),
    .iss_ref_valid   (iss_ref_valid),
    .iss_ref_sub     (iss_ref_sub),
    .iss_ref_group   (iss_ref_group),
    .wrq_valid       (wrq_valid),
    .wrq_entry       (wrq_entry),
    .wrq_data        (wrq_data),
    .ret_valid       (ret_valid),
    .ret_slot        (ret_slot),
    .ret_data        (ret_data),
    .ret_error       (ret_error),
    .done_valid      (done_valid),
    .done_sub        (done_sub),
    .cfg_trc         (cfg_trc),
    .cfg_trfc        (cfg_trfc),
    .sts_lane_up     (sts_lane_up),
    .sts_overflow    (sts_overflow),
    .sts_underflow   (sts_underflow),
    .sts_conflict    (sts_conflict),
    .sts_corrected   (sts_corrected),
    .sts_uncorrected (sts_uncorrected),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .tx_cmd          (tx_cmd),
    .tx_wdata        (tx_wdata),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (3'b000),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // The strobe runs up to 1% slower than core_clk from a random phase, so it slides through
  // every phase within a few hundred cycles. It is never faster here, because two beats in
  // one core cycle would wait for the reader beyond the latency bound checked below.
  int rx_half_period;
  int cycle = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always @(posedge core_clk) cycle++;

  initial begin
    rx_half_period = 500 + $urandom_range(0, 5);
    #($urandom_range(1, int'(CORE_PERIOD) - 1));
    forever #(rx_half_period) rx_clk = ~rx_clk;
  end

  // REFERENCE CODE
  // Columns as worded in the interface specification, checked against typed values
  logic [7:0] column [64];
  int         errors = 0;

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic void build_columns();
    int found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == weight && found < 64) begin
          column[found] = 8'(value);
          found++;
        end
      end
    end
    if (column[0] != 8'h07 || column[55] != 8'he0 || column[56] != 8'h1f || column[63] != 8'h57) begin
      fail("reference Hsiao columns do not match the typed values");
    end
  endfunction

  function automatic logic [CODE_W-1:0] encode(logic [QUARTER_W-1:0] data);
    logic [CODE_W-1:0] codeword;
    logic [7:0]        check;
    for (int h = 0; h < 2; h++) begin
      check = '0;
      for (int i = 0; i < 64; i++) begin
        if (data[64*h + i]) check = check ^ column[i];
      end
      codeword[72*h +: 64] = data[64*h +: 64];
      codeword[72*h + 64 +: 8] = check;
    end
    return codeword;
  endfunction

  // CHANNEL MODEL
  // Field positions of the command word at S = 16, typed from the interface specification
  localparam logic [33:0] ACCESS_FIELDS = 34'h0_003f_ffff;

  function automatic logic [CMD_W-1:0] access_word(logic write, int sub, int row, int col);
    logic [CMD_W-1:0] word = '0;
    word[0] = 1'b1;
    word[1] = write;
    word[2] = 1'b1;
    word[6:3] = 4'(sub);
    word[18:7] = 12'(row);
    word[21:19] = 3'(col);
    return word;
  endfunction

  function automatic logic [CMD_W-1:0] refresh_word(int sub, int group);
    logic [CMD_W-1:0] word = '0;
    word[22] = 1'b1;
    word[26:23] = 4'(sub);
    word[33:27] = 7'(group);
    return word;
  endfunction

  // Two-state, so that a location never written reads as zero also from a random start
  bit [CODE_W-1:0]   memory [logic [KEY_W-1:0]];
  bit [CODE_W-1:0]   mask_of [logic [KEY_W-1:0]];
  int                id_of [logic [KEY_W-1:0]];
  logic [CODE_W-1:0] beat_codeword [$];
  longint            beat_due [$];
  int                beat_id [$];
  longint            launch_time [int];
  logic [CODE_W-1:0] write_codeword [$];
  logic [CMD_W-1:0]  expected_access [int];
  logic [CMD_W-1:0]  expected_refresh [int];
  int                expected_done [int];
  bit                expected_conflict [int];
  bit                access_exact = 1'b1;
  bit                flood = 1'b0;
  bit                stray = 1'b0;
  bit                done_exact = 1'b1;
  int                done_cycle [$];
  int                done_subarray [$];
  bit                buffer_events_allowed = 1'b0;
  bit                lane_up_before = 1'b0;
  int                overflow_events = 0;
  int                conflict_events = 0;
  int                underflow_events = 0;

  always @(negedge core_clk) begin
    logic [KEY_W-1:0] key;
    logic [CMD_W-1:0] access;
    logic [CMD_W-1:0] refresh;

    access = tx_cmd & CMD_W'(ACCESS_FIELDS);
    refresh = tx_cmd & ~CMD_W'(ACCESS_FIELDS);
    key = {tx_cmd[6:3], tx_cmd[18:7], tx_cmd[21:19]};

    if (!core_rst) begin
      // command word
      if (expected_refresh.exists(cycle)) begin
        if (refresh != expected_refresh[cycle]) fail($sformatf("refresh field %h, expected %h", refresh, expected_refresh[cycle]));
        expected_refresh.delete(cycle);
      end else if (refresh != '0) begin
        fail($sformatf("unexpected refresh field %h", refresh));
      end
      if (access != '0 && !lane_up_before) begin
        fail("access forwarded to a lane that was already down");
      end
      if (expected_access.exists(cycle)) begin
        if (access != expected_access[cycle] && (access_exact || access != '0)) begin
          fail($sformatf("access field %h, expected %h", access, expected_access[cycle]));
        end
        expected_access.delete(cycle);
      end else if (access != '0) begin
        fail($sformatf("unexpected access field %h", access));
      end

      // memory
      if (access[0] && access[1]) begin
        if (write_codeword.size() == 0) begin
          fail("write forwarded that the testbench did not expect");
        end else begin
          if (tx_wdata != write_codeword[0]) fail($sformatf("write codeword %h, expected %h", tx_wdata, write_codeword[0]));
          void'(write_codeword.pop_front());
          memory[key] = tx_wdata;
        end
      end
      if (access[0] && !access[1]) begin
        beat_codeword.push_back((memory.exists(key) ? memory[key] : '0) ^ (mask_of.exists(key) ? mask_of[key] : '0));
        beat_due.push_back($time - CORE_PERIOD / 2 + ROUND_TRIP * CORE_PERIOD);
        beat_id.push_back(id_of.exists(key) ? id_of[key] : -1);
      end
      if (refresh[22] && done_exact) begin
        expected_done[cycle + int'(cfg_trfc)] = int'(refresh[26:23]);
      end

      // completion and status events
      if (!done_exact) begin
        if (done_valid) begin
          done_cycle.push_back(cycle);
          done_subarray.push_back(int'(done_sub));
        end
      end else if (expected_done.exists(cycle)) begin
        if (!done_valid || done_sub != SUB_W'(expected_done[cycle])) fail($sformatf("refresh of subarray %0d did not complete on time", expected_done[cycle]));
        expected_done.delete(cycle);
      end else if (done_valid) begin
        fail($sformatf("unexpected refresh completion of subarray %0d", done_sub));
      end
      if (sts_conflict != expected_conflict.exists(cycle)) fail($sformatf("sts_conflict is %b", sts_conflict));
      if (sts_conflict) conflict_events++;
      expected_conflict.delete(cycle);
      if (sts_overflow) overflow_events++;
      if (sts_underflow) underflow_events++;
      if (!buffer_events_allowed && (sts_overflow || sts_underflow)) fail("elastic buffer overflow or underflow in normal traffic");
    end
    lane_up_before = sts_lane_up;
  end

  // The model keeps sending beats of forwarded reads through a lane reset, as the die would.
  always @(posedge rx_clk) begin
    longint edge_time;
    edge_time = $time;
    #(LAUNCH_DELAY);
    if (flood || (stray && $urandom_range(0, 2) == 0)) begin
      rx_valid = 1'b1;
      rx_data = {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
    end else if (beat_due.size() != 0 && beat_due[0] <= edge_time) begin
      rx_valid = 1'b1;
      rx_data = beat_codeword.pop_front();
      void'(beat_due.pop_front());
      launch_time[beat_id.pop_front()] = edge_time;
    end else begin
      rx_valid = 1'b0;
      rx_data = {$urandom(), $urandom(), $urandom(), $urandom(), 16'($urandom())};
    end
  end

  // RETURN CHECK
  // In a zero-delay simulation a beat reaches ret_valid at most two strobe periods and five
  // core cycles after its launching edge. The partition's 8.03-cycle share of the receive
  // latency adds 350 ps of strobe insertion and 680 ps of crossing delay and setup, which
  // the simulation does not have.
  expected_t expected [$];
  int        returned = 0;
  int        returned_error = 0;
  int        corrected_count = 0;
  int        uncorrected_count = 0;
  longint    worst_latency = 0;

  always @(negedge core_clk) begin
    expected_t head;
    bit        flushed;
    longint    latency;
    longint    bound;

    if (!core_rst && ret_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("return for slot %0d with none outstanding", ret_slot));
      end else begin
        head = expected.pop_front();
        returned++;
        if (ret_slot != SLOT_W'(head.slot)) fail($sformatf("ret_slot %0d, expected %0d", ret_slot, head.slot));
        if (ret_error) returned_error++;

        // A flushed slot returns an error with no ECC event
        flushed = ret_error && !sts_corrected && !sts_uncorrected;
        if (head.lane == LANE_DOWN && !flushed) fail($sformatf("slot %0d issued to a down lane was not flushed", head.slot));
        if (head.lane == LANE_UP || !flushed) begin
          if (ret_error != (head.outcome == UNCORRECTABLE)) fail($sformatf("slot %0d ret_error is %b", head.slot, ret_error));
          if (!ret_error && ret_data != head.data) fail($sformatf("slot %0d data %h, expected %h", head.slot, ret_data, head.data));
          if (sts_corrected != (head.outcome == CORRECTED)) fail($sformatf("sts_corrected is %b for slot %0d", sts_corrected, head.slot));
          if (sts_uncorrected != (head.outcome == UNCORRECTABLE)) fail($sformatf("sts_uncorrected is %b for slot %0d", sts_uncorrected, head.slot));
        end
        corrected_count += int'(sts_corrected);
        uncorrected_count += int'(sts_uncorrected);
        if (launch_time.exists(head.id) && (!ret_error || head.outcome == UNCORRECTABLE)) begin
          latency = $time - CORE_PERIOD / 2 - launch_time[head.id];
          bound = 4 * longint'(rx_half_period) + 5 * CORE_PERIOD;
          if (latency > worst_latency) worst_latency = latency;
          if (latency > bound) fail($sformatf("slot %0d took %0d ps from its strobe edge, bound %0d", head.slot, latency, bound));
          launch_time.delete(head.id);
        end
        mask_of.delete(head.key);
        id_of.delete(head.key);
        release_slot(head.slot);
      end
    end else if (!core_rst && (sts_corrected || sts_uncorrected)) begin
      fail("ECC event without a return");
    end
  end

  // STIMULUS STATE
  bit [QUARTER_W-1:0]   written [logic [KEY_W-1:0]];
  logic [KEY_W-1:0]     written_keys [$];
  int                   free_at [SUBARRAYS];
  bit [63:0]            slot_busy = '0;
  int                   entry_free_at [WBUF_ENTRIES];
  logic [QUARTER_W-1:0] entry_data [WBUF_ENTRIES];
  int                   next_id = 0;
  int                   write_entry_waiting = -1;
  int                   refresh_group [SUBARRAYS];
  lane_t                lane_state = LANE_UP;
  bit                   errors_enabled = 1'b1;

  function automatic void release_slot(int slot);
    slot_busy[slot] = 1'b0;
  endfunction

  function automatic logic [QUARTER_W-1:0] random_quarter();
    case ($urandom_range(0, 7))
      0: return '0;
      1: return '1;
      2: return QUARTER_W'(1) << $urandom_range(0, QUARTER_W - 1);
      default: return {$urandom(), $urandom(), $urandom(), $urandom()};
    endcase
  endfunction

  // Subarray free two cycles from now
  function automatic int free_subarray();
    int sub;
    for (int attempt = 0; attempt < 8; attempt++) begin
      sub = $urandom_range(0, SUBARRAYS - 1);
      if (free_at[sub] <= cycle + 2) return sub;
    end
    return -1;
  endfunction

  function automatic void drive_access(logic write, int sub, int row, int col);
    iss_valid = 1'b1;
    iss_write = write;
    iss_sub = SUB_W'(sub);
    iss_row = ROW_W'(row);
    iss_col = COL_W'(col);
    expected_access[cycle + 2] = access_word(write, sub, row, col);
    if (free_at[sub] > cycle + 2) expected_conflict[cycle + 2] = 1'b1;
    free_at[sub] = cycle + 2 + int'(cfg_trc);
  endfunction

  function automatic logic [CODE_W-1:0] error_mask();
    logic [CODE_W-1:0] mask = '0;
    int                half;
    int                first;
    int                second;
    if (!errors_enabled) return mask;
    case ($urandom_range(0, 9))
      0, 1: mask[$urandom_range(0, CODE_W - 1)] = 1'b1;
      2: begin
        mask[$urandom_range(0, HALF_CODE_W - 1)] = 1'b1;
        mask[HALF_CODE_W + $urandom_range(0, HALF_CODE_W - 1)] = 1'b1;
      end
      3: begin
        half = $urandom_range(0, 1);
        first = $urandom_range(0, HALF_CODE_W - 1);
        second = (first + $urandom_range(1, HALF_CODE_W - 1)) % HALF_CODE_W;
        mask[half * HALF_CODE_W + first] = 1'b1;
        mask[half * HALF_CODE_W + second] = 1'b1;
      end
      default: begin
      end
    endcase
    return mask;
  endfunction

  // Three reads in four go to a written location when one in a free subarray comes up.
  // A forced subarray skips the timer check.
  function automatic bit try_read(int forced_sub = -1);
    expected_t         item;
    logic [CODE_W-1:0] mask;
    int                sub;
    int                slot;
    logic [KEY_W-1:0]  key;
    bit                found = 1'b0;
    if (&slot_busy) return 1'b0;
    if (forced_sub < 0 && written_keys.size() != 0 && $urandom_range(0, 3) != 0) begin
      for (int attempt = 0; attempt < 4 && !found; attempt++) begin
        key = written_keys[$urandom_range(0, written_keys.size() - 1)];
        found = free_at[int'(key[KEY_W-1:15])] <= cycle + 2;
      end
    end
    if (!found) begin
      sub = (forced_sub >= 0) ? forced_sub : free_subarray();
      if (sub < 0) return 1'b0;
      key = {4'(sub), 12'($urandom()), 3'($urandom())};
    end
    sub = int'(key[KEY_W-1:15]);
    if (id_of.exists(key)) return 1'b0;
    do slot = $urandom_range(0, 63); while (slot_busy[slot]);
    slot_busy[slot] = 1'b1;

    mask = error_mask();
    item.id = next_id++;
    item.slot = slot;
    item.key = key;
    item.data = written.exists(key) ? written[key] : '0;
    item.lane = lane_state;
    if ($countones(mask[HALF_CODE_W-1:0]) > 1 || $countones(mask[CODE_W-1:HALF_CODE_W]) > 1) begin
      item.outcome = UNCORRECTABLE;
    end else if (mask != '0) begin
      item.outcome = CORRECTED;
    end else begin
      item.outcome = GOOD;
    end
    expected.push_back(item);
    mask_of[key] = mask;
    id_of[key] = item.id;

    drive_access(1'b0, sub, int'(key[14:3]), int'(key[2:0]));
    iss_slot = SLOT_W'(slot);
    return 1'b1;
  endfunction

  // A write quarter goes into a free entry, and its command follows in the next cycle.
  function automatic void try_write_quarter();
    int entry;
    entry = $urandom_range(0, WBUF_ENTRIES - 1);
    if (entry_free_at[entry] > cycle || write_entry_waiting >= 0) return;
    entry_data[entry] = random_quarter();
    wrq_valid = 1'b1;
    wrq_entry = WBUF_W'(entry);
    wrq_data = entry_data[entry];
    write_entry_waiting = entry;
    entry_free_at[entry] = 1 << 30;
  endfunction

  function automatic bit try_write_command();
    int          sub;
    logic [KEY_W-1:0] key;
    if (write_entry_waiting < 0) return 1'b0;
    sub = free_subarray();
    if (sub < 0) return 1'b0;
    key = {4'(sub), 12'($urandom()), 3'($urandom())};
    if (id_of.exists(key)) return 1'b0;
    drive_access(1'b1, sub, int'(key[14:3]), int'(key[2:0]));
    iss_wbuf = WBUF_W'(write_entry_waiting);
    if (lane_state == LANE_UP) begin
      write_codeword.push_back(encode(entry_data[write_entry_waiting]));
      written[key] = entry_data[write_entry_waiting];
      written_keys.push_back(key);
    end
    entry_free_at[write_entry_waiting] = cycle + 3;
    write_entry_waiting = -1;
    return 1'b1;
  endfunction

  function automatic void drive_refresh(int sub);
    iss_ref_valid = 1'b1;
    iss_ref_sub = SUB_W'(sub);
    iss_ref_group = GROUP_W'(refresh_group[sub]);
    expected_refresh[cycle + 2] = refresh_word(sub, refresh_group[sub]);
    if (free_at[sub] > cycle + 2) expected_conflict[cycle + 2] = 1'b1;
    free_at[sub] = cycle + 2 + int'(cfg_trfc);
    refresh_group[sub] = (refresh_group[sub] + 1) % (1 << GROUP_W);
  endfunction

  // SEQUENCES
  // Inputs change 100 ps after the core_clk edge, and a reset port moves at most 800 ps
  // later still, so no cycle is skipped.
  task automatic next_cycle();
    @(posedge core_clk);
    #100;
    iss_valid = 1'b0;
    iss_write = 1'b0;
    iss_ref_valid = 1'b0;
    wrq_valid = 1'b0;
    iss_sub = SUB_W'($urandom());
    iss_row = ROW_W'($urandom());
    iss_col = COL_W'($urandom());
    iss_slot = SLOT_W'($urandom());
    iss_wbuf = WBUF_W'($urandom());
    wrq_entry = WBUF_W'($urandom());
  endtask

  // One cycle of mixed traffic. Percentages are per cycle.
  task automatic traffic(int cycles, int read_percent, int write_percent, int refresh_percent);
    int sub;
    repeat (cycles) begin
      next_cycle();
      if (!try_write_command() && $urandom_range(0, 99) < read_percent) begin
        void'(try_read());
      end
      if ($urandom_range(0, 99) < write_percent) try_write_quarter();
      if ($urandom_range(0, 99) < refresh_percent) begin
        sub = free_subarray();
        if (sub >= 0 && !(iss_valid && iss_sub == SUB_W'(sub))) drive_refresh(sub);
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    while ((expected.size() != 0 || expected_done.size() != 0 || write_entry_waiting >= 0) && waited < 400) begin
      if (write_entry_waiting >= 0) begin
        next_cycle();
        void'(try_write_command());
      end else begin
        next_cycle();
      end
      waited++;
    end
    repeat (4) next_cycle();
    if (expected.size() != 0) fail($sformatf("%0d reads never returned", expected.size()));
  endtask

  task automatic finish_write();
    while (write_entry_waiting >= 0) begin
      next_cycle();
      void'(try_write_command());
    end
  endtask

  task automatic wait_lane_up(int low, int high, string reset_name);
    int waited = 0;
    while (!sts_lane_up && waited < high + 10) begin
      next_cycle();
      waited++;
    end
    if (waited < low || waited > high) fail($sformatf("lane up %0d cycles after %s, expected %0d to %0d", waited, reset_name, low, high));
  endtask

  initial begin
    int conflict_sub;
    int start_cycle;
    int down_cycle;

    build_columns();
    if (SUBARRAYS != 16 || CMD_W != 34 || LOCAL_W != KEY_W) fail("the package sizes differ from those typed here");
    core_rst = 1'b1;
    rx_rst_n = 1'b0;
    cfg_trc = TRC_W'(TRC_RESET);
    cfg_trfc = TRFC_W'(TRFC_RESET);
    rx_valid = 1'b0;
    rx_data = '0;
    for (int s = 0; s < SUBARRAYS; s++) free_at[s] = 0;
    for (int e = 0; e < WBUF_ENTRIES; e++) entry_free_at[e] = 0;
    for (int s = 0; s < SUBARRAYS; s++) refresh_group[s] = 0;
    next_cycle();

    // reset and lane start
    repeat (64) next_cycle();
    if (sts_lane_up || ret_valid || done_valid || tx_cmd != '0 || scan_out != '0) fail("outputs active during reset");
    core_rst = 1'b0;
    #($urandom_range(1, int'(CORE_PERIOD) - 200));
    rx_rst_n = 1'b1;
    wait_lane_up(DRAIN_CYCLES, DRAIN_CYCLES + 16, "reset");

    // writes, then reads with single and double errors
    traffic(300, 0, 70, 0);
    traffic(1500, 60, 25, 0);
    traffic(600, 95, 0, 0);
    drain();
    $display("writes and reads: %0d returns, %0d corrected, %0d uncorrectable, worst latency %0d ps",
             returned, corrected_count, uncorrected_count, worst_latency);
    if (corrected_count == 0 || uncorrected_count == 0) fail("error injection produced no ECC events");

    // refresh with several tRFC and tRC values, alongside reads
    cfg_trfc = TRFC_W'($urandom_range(4, 63));
    cfg_trc = TRC_W'($urandom_range(4, 31));
    repeat (3) next_cycle();
    traffic(800, 50, 10, 20);
    drain();
    cfg_trfc = 6'd4;
    cfg_trc = 5'd31;
    repeat (3) next_cycle();
    traffic(400, 50, 10, 20);
    drain();

    // commands to a busy subarray, one cycle early and exactly on time, on every subarray
    cfg_trc = TRC_W'(TRC_RESET);
    cfg_trfc = TRFC_W'(TRFC_RESET);
    errors_enabled = 1'b0;
    repeat (70) next_cycle();
    for (conflict_sub = 0; conflict_sub < SUBARRAYS; conflict_sub++) begin
      if (!try_read(conflict_sub)) fail("conflict test could not issue its first read");
      repeat (TRC_RESET - 1) next_cycle();
      void'(try_read(conflict_sub));
      repeat (TRC_RESET) next_cycle();
      drive_refresh(conflict_sub);
      repeat (TRFC_RESET) next_cycle();
      void'(try_read(conflict_sub));
      repeat (TRC_RESET - 1) next_cycle();
      drive_refresh(conflict_sub);
      next_cycle();
      drain();
    end
    if (conflict_events != 2 * SUBARRAYS)
      fail($sformatf("%0d conflicts in the conflict test, expected %0d", conflict_events, 2 * SUBARRAYS));
    errors_enabled = 1'b1;

    // two refreshes that end in the same cycle after TRFC is lowered
    done_exact = 1'b0;
    next_cycle();
    start_cycle = cycle;
    drive_refresh(9);
    repeat (15) next_cycle();
    cfg_trfc = 6'd4;
    next_cycle();
    drive_refresh(5);
    repeat (30) next_cycle();
    if (done_cycle.size() != 2 || done_subarray[0] != 5 || done_subarray[1] != 9
        || done_cycle[0] != start_cycle + 22 || done_cycle[1] != start_cycle + 23) begin
      fail("refreshes ending together were not reported lowest subarray first in two cycles");
    end
    done_exact = 1'b1;
    cfg_trfc = TRFC_W'(TRFC_RESET);
    repeat (3) next_cycle();

    // lane reset in mid-traffic, three times from different cycles. Stray beats arrive
    // while the lane is down and early in the drain, and reads arrive in every cycle
    // around the end of the drain time.
    repeat (3) begin
      traffic(200, 90, 10, 5);
      finish_write();
      traffic($urandom_range(1, 8), 90, 0, 5);
      #($urandom_range(1, int'(CORE_PERIOD) - 200));
      rx_rst_n = 1'b0;
      access_exact = 1'b0;
      foreach (expected[i]) expected[i].lane = LANE_EITHER;
      lane_state = LANE_EITHER;
      down_cycle = cycle;
      while (sts_lane_up) traffic(1, 90, 0, 5);
      traffic(3, 90, 0, 5);
      lane_state = LANE_DOWN;
      stray = 1'b1;
      traffic(64 - (cycle - down_cycle), 50, 0, 5);
      rx_rst_n = 1'b1;
      traffic(20, 50, 0, 5);
      stray = 1'b0;
      traffic(25, 50, 0, 5);
      lane_state = LANE_EITHER;
      traffic(20, 100, 0, 0);
      while (!sts_lane_up) traffic(1, 0, 0, 5);
      lane_state = LANE_UP;
      traffic(3, 100, 0, 0);
      access_exact = 1'b1;
      drain();
    end
    if (returned_error == 0) fail("lane reset returned no errors");
    $display("after lane resets: %0d returns, %0d with error", returned, returned_error);
    traffic(400, 80, 20, 5);
    drain();

    // core reset in mid-traffic drops everything outstanding, then a read in the first
    // cycle after the reset and in the first cycle of the lane up
    traffic(100, 90, 10, 5);
    finish_write();
    traffic(3, 0, 0, 0);
    core_rst = 1'b1;
    repeat (64) next_cycle();
    expected.delete();
    expected_access.delete();
    expected_refresh.delete();
    expected_done.delete();
    expected_conflict.delete();
    write_codeword.delete();
    mask_of.delete();
    id_of.delete();
    slot_busy = '0;
    write_entry_waiting = -1;
    for (int e = 0; e < WBUF_ENTRIES; e++) entry_free_at[e] = 0;
    for (int s = 0; s < SUBARRAYS; s++) free_at[s] = 0;
    core_rst = 1'b0;
    lane_state = LANE_DOWN;
    access_exact = 1'b0;
    traffic(1, 100, 0, 0);
    wait_lane_up(DRAIN_CYCLES - 1, DRAIN_CYCLES + 15, "core reset");
    access_exact = 1'b1;
    lane_state = LANE_UP;
    traffic(3, 100, 0, 0);
    traffic(400, 80, 20, 5);
    drain();

    // a strobe a quarter faster than core_clk with beats on every edge and no reads
    flood = 1'b1;
    buffer_events_allowed = 1'b1;
    rx_half_period = 400;
    repeat (300) next_cycle();
    flood = 1'b0;
    rx_half_period = 500;
    repeat (40) next_cycle();
    if (overflow_events == 0 || underflow_events == 0) fail("flood raised no overflow or no underflow");

    $display("%0d returns, %0d with error, %0d corrected, %0d uncorrectable, %0d overflow and %0d underflow events",
             returned, returned_error, corrected_count, uncorrected_count, overflow_events, underflow_events);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(40_000_000);
    $display("BENCH FAIL timeout");
    $finish;
  end

endmodule
