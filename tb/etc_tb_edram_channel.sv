module etc_tb_edram_channel
  import kinross_etc_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic              core_clk,
  input  longint            cycle,
  input  logic [CMD_W-1:0]  tx_cmd,
  input  logic [CODE_W-1:0] tx_wdata,
  output logic              rx_clk,
  output logic [CODE_W-1:0] rx_data,
  output logic              rx_valid,

  input  int                period_ps,
  input  bit                checking,
  input  bit                access_forbidden,     // lane down or core reset
  input  bit                refresh_forbidden,    // core reset
  input  bit                refresh_tracking,     // low while core reset stops refresh
  input  bit                sixty_four_byte,
  input  bit                quarters_together,    // check that a vector's quarters issue back to back
  input  int                trc,
  input  int                trrd,
  input  int                trfc,
  input  int                age_limit,            // no access above this refresh age
  input  int                interval_limit,       // longest time between two refreshes

  output bit                launch_toggle,
  output int unsigned       launch_local,
  output longint            launch_edge_ps,
  output longint            launch_command_cycle
);

  timeunit 1ps;
  timeprecision 1ps;

  typedef struct {
    longint            strobe_edge;
    bit [CODE_W-1:0]   codeword;
    bit [ADDR_W-1:0]   local_address;
    longint            command_cycle;
  } beat_t;

  typedef struct {
    longint            cycle;
    int unsigned       subarray;
    int unsigned       group;
  } refresh_t;

  // STATE
  logic [CODE_W-1:0]   memory [int unsigned];
  logic [7:0]          columns [64];
  beat_t               beats [$];
  refresh_t            refresh_log [$];

  longint              last_access [SUBARRAYS];
  longint              refresh_end [SUBARRAYS];
  longint              last_refresh [SUBARRAYS];
  bit                  refresh_overdue [SUBARRAYS];
  bit                  first_refresh [SUBARRAYS];
  int                  next_group [SUBARRAYS];
  longint              group_refresh [SUBARRAYS][1 << GROUP_W];
  longint              last_activate;
  longint              max_interval;
  longint              oldest_access;        // highest refresh age at an access, cleared by the bench
  bit                  tracking_armed;

  bit [ADDR_W-1:2]     vector_key;
  int                  vector_count;
  longint              vector_cycle;

  int                  errors;
  longint              accesses;
  longint              reads;
  longint              writes;
  longint              refreshes;

  // Pauses in the access stream, which show a lane that was down. A lane is down for at least
  // 58 cycles, while a refresh that takes the stream's subarrays on every channel at once pauses
  // all lanes for about tRFC (20 at reset), so only a longer pause counts.
  localparam int ACCESS_GAP = 40;
  longint              last_any_access;
  longint              gap_count;
  longint              gap_start;          // last access before the latest pause
  longint              gap_end;            // first access after it

  // Strobe setup, written by the bench before it sets strobe_configured
  bit                  strobe_configured = 0;
  int                  extra_delay = 0;
  int                  initial_phase_ps = 0;
  int                  wander_amplitude_ps = 0;
  longint              wander_edges = 0;
  int                  jitter_percent = 0;
  bit [63:0]           random_state = 64'h1;
  bit                  strobe_stopped = 0;   // no strobe edges, while the count of edges keeps pace
  bit                  steering = 0;         // the phase follows phase_target_ps instead of the triangle
  int                  phase_target_ps = 0;
  int                  steer_edges = 1;      // strobe edges for each 1 ps step towards the target
  int                  catch_up_cycles = 0;  // pause for this many periods, then race until the edges are back
  int                  race_period_ps = 0;   // period of the race, half the period where zero
  bit                  race_stop = 0;        // back to the rate before the edges are on their grid again
  int                  strobe_period_ps = 1000;
  longint              edge_count;
  int                  phase_ps;
  int                  phase_min_ps;
  int                  phase_max_ps;

  initial begin
    $readmemh("tests/cases/hsiao_columns.hex", columns);
    errors = 0;
    accesses = 0;
    reads = 0;
    writes = 0;
    refreshes = 0;
    last_any_access = -1;
    gap_count = 0;
    gap_start = -1;
    gap_end = -1;
    last_activate = -1000;
    max_interval = 0;
    oldest_access = 0;
    tracking_armed = 0;
    vector_count = -1;
    vector_key = '0;
    vector_cycle = 0;
    launch_toggle = 0;
    launch_local = 0;
    launch_edge_ps = 0;
    launch_command_cycle = 0;
    edge_count = 0;
    phase_ps = 0;
    phase_min_ps = 0;
    phase_max_ps = 0;
    for (int s = 0; s < SUBARRAYS; s++) begin
      last_access[s] = -1000;
      refresh_end[s] = -1000;
      last_refresh[s] = 0;
      refresh_overdue[s] = 0;
      first_refresh[s] = 0;
      next_group[s] = -1;
      for (int g = 0; g < (1 << GROUP_W); g++) group_refresh[s][g] = 0;
    end
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps cycle %0d channel %0d: %s", $time, cycle, CHANNEL, message);
  endfunction

  function automatic bit [63:0] next_random();
    random_state = random_state + GOLDEN_GAMMA;
    return mix64(random_state);
  endfunction

  function automatic int unsigned pick(input int unsigned count);
    bit [63:0] value;
    value = next_random();
    return (count == 0) ? 0 : int'(value[62:0] % count);
  endfunction

  // BACKDOOR
  function automatic void backdoor_store(input bit [ADDR_W-1:0] local_address, input bit [CODE_W-1:0] codeword);
    memory[int'(local_address)] = codeword;
  endfunction

  function automatic void backdoor_flip(input bit [ADDR_W-1:0] local_address, input bit [CODE_W-1:0] mask);
    memory[int'(local_address)] = backdoor_load(local_address) ^ mask;
  endfunction

  function automatic bit [CODE_W-1:0] backdoor_load(input bit [ADDR_W-1:0] local_address);
    // Read the element only behind an if. The simulator may evaluate both arms of a ?:, and a
    // read of a missing element adds it with a random value when variables start random.
    if (memory.exists(int'(local_address))) return memory[int'(local_address)];
    return '0;
  endfunction

  // Valid beats that answer no read, on consecutive strobe edges from the given one on
  function automatic void orphan_beats(input int count, input int first_edge = 4);
    beat_t beat;
    if (beats.size() > 0) begin
      fail("beat without a read requested while reads are outstanding");
      return;
    end
    for (int i = 0; i < count; i++) begin
      beat.strobe_edge = edge_count + first_edge + i;
      beat.codeword = '0;
      beat.local_address = '0;
      beat.command_cycle = -1;
      beats.push_back(beat);
    end
  endfunction

  function automatic void orphan_beat();
    orphan_beats(1);
  endfunction

  function automatic bit [7:0] syndrome(input bit [71:0] half);
    bit [7:0] check;
    check = half[71:64];
    for (int i = 0; i < 64; i++) if (half[i]) check = check ^ columns[i];
    return check;
  endfunction

  // REFRESH QUERIES
  function automatic bit refreshed_since(input int unsigned subarray, input int unsigned group, input longint since);
    foreach (refresh_log[i]) begin
      if (refresh_log[i].cycle >= since && refresh_log[i].subarray == subarray && refresh_log[i].group == group)
        return 1;
    end
    return 0;
  endfunction

  function automatic int distinct_refreshed(input longint since, input longint last_cycle);
    bit [SUBARRAYS-1:0] seen;
    seen = '0;
    foreach (refresh_log[i]) begin
      if (refresh_log[i].cycle >= since && refresh_log[i].cycle <= last_cycle) seen[refresh_log[i].subarray] = 1;
    end
    return $countones(seen);
  endfunction

  function automatic longint longest_interval_since(input int unsigned subarray, input longint since);
    longint previous;
    longint longest;
    previous = -1;
    longest = 0;
    foreach (refresh_log[i]) begin
      if (refresh_log[i].subarray == subarray && refresh_log[i].cycle >= since) begin
        if (previous >= 0 && refresh_log[i].cycle - previous > longest) longest = refresh_log[i].cycle - previous;
        previous = refresh_log[i].cycle;
      end
    end
    return longest;
  endfunction

  function automatic longint nearest_refresh(input int unsigned subarray, input longint around);
    longint nearest;
    longint distance;
    longint best;
    nearest = -1;
    best = 64'h7FFF_FFFF_FFFF_FFFF;
    foreach (refresh_log[i]) begin
      if (refresh_log[i].subarray == subarray) begin
        distance = refresh_log[i].cycle - around;
        if (distance < 0) distance = -distance;
        if (distance < best) begin
          best = distance;
          nearest = refresh_log[i].cycle;
        end
      end
    end
    return nearest;
  endfunction

  function automatic longint first_refresh_since(input longint since);
    foreach (refresh_log[i]) if (refresh_log[i].cycle >= since) return refresh_log[i].cycle;
    return -1;
  endfunction

  function automatic longint first_refresh_of(input int unsigned subarray, input longint since);
    foreach (refresh_log[i]) begin
      if (refresh_log[i].subarray == subarray && refresh_log[i].cycle >= since) return refresh_log[i].cycle;
    end
    return -1;
  endfunction

  // Row group that the refresh pointer of a subarray names, as far as the commands show it
  function automatic int unsigned pointer_group(input int unsigned subarray);
    return (next_group[subarray] < 0) ? 0 : next_group[subarray];
  endfunction

  // Locals whose subarray and row group were busy at this cycle, for reads after a core reset
  function automatic void busy_locals(output bit [ADDR_W-1:0] locals [$]);
    locals = {};
    for (int s = 0; s < SUBARRAYS; s++) begin
      if (refresh_end[s] > cycle) begin
        foreach (refresh_log[i]) begin
          if (refresh_log[i].subarray == s && refresh_log[i].cycle + trfc > cycle)
            locals.push_back(make_local(refresh_log[i].group << (ROW_W - GROUP_W), 0, s));
        end
      end
      if (cycle - last_access[s] < trc) locals.push_back(make_local(0, 0, s));
    end
  endfunction

  function automatic void check_retention();
    for (int s = 0; s < SUBARRAYS; s++) begin
      for (int g = 0; g < (1 << GROUP_W); g++) begin
        if (cycle - group_refresh[s][g] > RETENTION_CYCLES)
          fail($sformatf("row group %0d of subarray %0d not refreshed for %0d cycles", g, s, cycle - group_refresh[s][g]));
      end
    end
  endfunction

  // COMMANDS
  always @(posedge core_clk) begin
    bit                access_valid;
    bit                access_write;
    int unsigned       subarray;
    int unsigned       refresh_subarray;
    int unsigned       refresh_group;
    bit [ADDR_W-1:0]   local_address;
    beat_t             beat;
    refresh_t          entry;

    // After a reset the conflict-table clear holds refresh back, so the first refresh of each
    // subarray is only required within FIRST_REFRESH_CYCLES and its interval is not counted.
    if (refresh_tracking && !tracking_armed) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        last_refresh[s] = cycle + FIRST_REFRESH_CYCLES - REFRESH_INTERVAL;
        first_refresh[s] = 1;
        refresh_overdue[s] = 0;
        next_group[s] = -1;
      end
      tracking_armed = 1;
    end
    if (!refresh_tracking) tracking_armed = 0;

    access_valid = checking && tx_cmd[0] === 1'b1;
    access_write = tx_cmd[1] === 1'b1;
    subarray = int'(tx_cmd[CMD_SUB +: SUB_W]);
    local_address = {tx_cmd[CMD_ROW +: ROW_W], tx_cmd[CMD_COL +: COL_W], tx_cmd[CMD_SUB +: SUB_W]};
    refresh_subarray = int'(tx_cmd[CMD_REF_SUB +: SUB_W]);
    refresh_group = int'(tx_cmd[CMD_REF_GROUP +: GROUP_W]);

    // Access
    if (access_valid) begin
      accesses++;
      if (last_any_access >= 0 && cycle - last_any_access > ACCESS_GAP) begin
        gap_count++;
        gap_start = last_any_access;
        gap_end = cycle;
      end
      last_any_access = cycle;
      if (tx_cmd[2] !== 1'b1) fail("access without auto-precharge");
      if (access_forbidden) fail($sformatf("access to subarray %0d while the lane is down or in reset", subarray));
      if (subarray >= SUBARRAYS) fail($sformatf("access to subarray %0d, not below %0d", subarray, SUBARRAYS));
      else begin
        if (cycle - last_access[subarray] < trc)
          fail($sformatf("subarray %0d accessed %0d cycles after its last access, tRC %0d", subarray,
                         cycle - last_access[subarray], trc));
        if (cycle < refresh_end[subarray])
          fail($sformatf("subarray %0d accessed while its refresh runs", subarray));
        if (tracking_armed && !first_refresh[subarray] && cycle - last_refresh[subarray] > age_limit)
          fail($sformatf("subarray %0d accessed at refresh age %0d, past the deadline %0d", subarray,
                         cycle - last_refresh[subarray], age_limit));
        if (tracking_armed && !first_refresh[subarray] && cycle - last_refresh[subarray] > oldest_access)
          oldest_access = cycle - last_refresh[subarray];
        last_access[subarray] = cycle;
      end
      if (cycle - last_activate < trrd)
        fail($sformatf("activates %0d cycles apart, tRRD %0d", cycle - last_activate, trrd));
      last_activate = cycle;

      // While the check is off the count stays unsynchronized, and the first vector seen after it
      // is turned on again may already be partly issued.
      if (!sixty_four_byte || !quarters_together) begin
        vector_count = -1;
        vector_key = local_address[ADDR_W-1:2];
      end else if (vector_count < 0 && local_address[ADDR_W-1:2] == vector_key) begin
        vector_cycle = cycle;
      end else begin
        if (vector_count > 0 && vector_count < 4) begin
          if (local_address[ADDR_W-1:2] != vector_key || cycle != vector_cycle + trrd)
            fail($sformatf("quarters of a 64-byte vector not issued back to back (%0d cycles apart, tRRD %0d)",
                           cycle - vector_cycle, trrd));
          vector_count++;
        end else begin
          vector_count = 1;
          vector_key = local_address[ADDR_W-1:2];
        end
        vector_cycle = cycle;
      end

      if (access_write) begin
        writes++;
        if (syndrome(tx_wdata[71:0]) != 0 || syndrome(tx_wdata[143:72]) != 0)
          fail($sformatf("write codeword %h is not a codeword", tx_wdata));
        memory[int'(local_address)] = tx_wdata;
      end else begin
        reads++;
        beat.strobe_edge = cycle + READ_DELAY + extra_delay;
        beat.codeword = backdoor_load(local_address);
        beat.local_address = local_address;
        beat.command_cycle = cycle;
        beats.push_back(beat);
      end
    end

    // Refresh
    if (checking && tx_cmd[CMD_REF_VALID] === 1'b1) begin
      refreshes++;
      if (refresh_forbidden) fail("refresh while the core is in reset");
      if (refresh_subarray >= SUBARRAYS) fail($sformatf("refresh of subarray %0d", refresh_subarray));
      else begin
        if (access_valid && subarray == refresh_subarray)
          fail($sformatf("refresh and access to subarray %0d in one command", subarray));
        if (cycle - last_access[refresh_subarray] < trc)
          fail($sformatf("refresh of subarray %0d inside the row cycle of its access %0d cycles before",
                         refresh_subarray, cycle - last_access[refresh_subarray]));
        if (cycle < refresh_end[refresh_subarray])
          fail($sformatf("refresh of subarray %0d while its last refresh runs", refresh_subarray));
        if (tracking_armed) begin
          if (!first_refresh[refresh_subarray] && cycle - last_refresh[refresh_subarray] > interval_limit)
            fail($sformatf("subarray %0d refreshed %0d cycles after its last refresh, at most %0d", refresh_subarray,
                           cycle - last_refresh[refresh_subarray], interval_limit));
          if (cycle - last_refresh[refresh_subarray] > REFRESH_INTERVAL)
            fail($sformatf("subarray %0d refreshed %0d cycles after its last refresh", refresh_subarray,
                           cycle - last_refresh[refresh_subarray]));
          if (!first_refresh[refresh_subarray] && cycle - last_refresh[refresh_subarray] > max_interval)
            max_interval = cycle - last_refresh[refresh_subarray];
          if (next_group[refresh_subarray] >= 0 && refresh_group != next_group[refresh_subarray])
            fail($sformatf("subarray %0d refreshed row group %0d, expected %0d", refresh_subarray, refresh_group,
                           next_group[refresh_subarray]));
        end
        if (cycle - group_refresh[refresh_subarray][refresh_group] > RETENTION_CYCLES)
          fail($sformatf("row group %0d of subarray %0d refreshed after %0d cycles", refresh_group, refresh_subarray,
                         cycle - group_refresh[refresh_subarray][refresh_group]));
        group_refresh[refresh_subarray][refresh_group] = cycle;
        next_group[refresh_subarray] = (refresh_group + 1) % (1 << GROUP_W);
        last_refresh[refresh_subarray] = cycle;
        first_refresh[refresh_subarray] = 0;
        refresh_overdue[refresh_subarray] = 0;
        refresh_end[refresh_subarray] = cycle + trfc;
        entry.cycle = cycle;
        entry.subarray = refresh_subarray;
        entry.group = refresh_group;
        refresh_log.push_back(entry);
      end
    end

    // Starved subarrays
    if (tracking_armed && cycle % 16 == 0) begin
      for (int s = 0; s < SUBARRAYS; s++) begin
        if (!refresh_overdue[s] && cycle - last_refresh[s] > REFRESH_INTERVAL) begin
          refresh_overdue[s] = 1;
          fail($sformatf("subarray %0d has had no refresh for %0d cycles", s, cycle - last_refresh[s]));
        end
      end
    end
  end

  // STROBE
  // The phase follows a triangle of the given amplitude, or a target that the bench sets, with
  // one period of 1 ps more or less at a time, and random single-picosecond steps on top.
  function automatic int wander_step();
    longint position;
    longint target;
    int step;
    step = 0;
    if (steering) begin
      if (edge_count % steer_edges == 0) begin
        if (phase_target_ps > phase_ps) step = 1;
        else if (phase_target_ps < phase_ps) step = -1;
      end
    end else if (wander_edges > 0) begin
      position = edge_count % wander_edges;
      if (position < wander_edges / 2) target = wander_amplitude_ps * position * 2 / wander_edges;
      else target = wander_amplitude_ps * (wander_edges - position) * 2 / wander_edges;
      if (target > phase_ps) step = 1;
      else if (target < phase_ps) step = -1;
    end
    if (step == 0 && pick(100) < jitter_percent) step = (pick(2) == 0) ? -1 : 1;
    return step;
  endfunction

  initial begin
    int step;
    int lag;
    int gain;
    int owed;
    rx_clk = 0;
    wait (strobe_configured);
    strobe_period_ps = period_ps;
    #(initial_phase_ps);
    forever begin
      while (strobe_stopped) begin
        edge_count++;
        #(period_ps);
      end

      // A pause and a faster burst bring the edges back onto their grid, so the beats of the pause
      // arrive more than one per core cycle. This is a phase step far beyond the specified wander,
      // used only to fill the elastic buffer. A race stopped early leaves out the edges still
      // owed, and their beats are lost, and the next edge comes on the grid again.
      if (catch_up_cycles > 0) begin
        #(catch_up_cycles * period_ps);
        strobe_period_ps = (race_period_ps > 0) ? race_period_ps : period_ps / 2;
        gain = period_ps - strobe_period_ps;
        lag = catch_up_cycles * period_ps;
        race_stop = 0;
        while (lag >= gain && !race_stop) begin
          rx_clk = 1;
          #(strobe_period_ps / 2);
          rx_clk = 0;
          #(strobe_period_ps - strobe_period_ps / 2);
          lag = lag - gain;
        end
        strobe_period_ps = period_ps;
        catch_up_cycles = 0;
        owed = (lag + period_ps - 1) / period_ps;
        edge_count += owed;
        while (beats.size() > 0 && beats[0].strobe_edge <= edge_count) void'(beats.pop_front());
        #(owed * period_ps - lag);
      end

      rx_clk = 1;
      #(period_ps / 2);
      rx_clk = 0;
      step = wander_step();
      phase_ps = phase_ps + step;
      if (phase_ps < phase_min_ps) phase_min_ps = phase_ps;
      if (phase_ps > phase_max_ps) phase_max_ps = phase_ps;
      #(period_ps - period_ps / 2 + step);
    end
  end

  // READ BEATS
  // Each beat leaves 110 to 375 ps after its strobe edge (scaled with the period) and is captured
  // on the next edge. Idle beats carry random data with rx_valid low.
  initial begin
    rx_data = '0;
    rx_valid = 0;
  end

  always @(posedge rx_clk) begin
    bit [191:0]      noise;
    bit [CODE_W-1:0] value;
    bit              valid;
    int              launch_delay;
    int              low;
    int              high;

    edge_count++;
    valid = 0;
    for (int i = 0; i < 3; i++) noise[64*i +: 64] = next_random();
    value = noise[CODE_W-1:0];
    if (beats.size() > 0 && beats[0].strobe_edge < edge_count) begin
      fail("read beat missed its strobe edge");
      void'(beats.pop_front());
    end
    if (beats.size() > 0 && beats[0].strobe_edge == edge_count) begin
      value = beats[0].codeword;
      valid = 1;
      launch_local = int'(beats[0].local_address);
      launch_edge_ps = $time;
      launch_command_cycle = beats[0].command_cycle;
      launch_toggle = !launch_toggle;
      void'(beats.pop_front());
    end
    low = strobe_period_ps * 110 / 1000;
    high = strobe_period_ps * 375 / 1000;
    launch_delay = low + int'(pick(high - low + 1));
    #(launch_delay);
    rx_data = value;
    rx_valid = valid;
  end

endmodule
