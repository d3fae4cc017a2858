// Request acceptance, reorder-slot and write-buffer credits, and write data to the channels.
module etc_access_input
  import etc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,

  // compute request port
  input  logic                                cmp_req_valid,
  output logic                                cmp_req_ready,
  input  logic                                cmp_req_write,
  input  logic [ADDR_W-1:0]                   cmp_req_addr,
  input  logic [VECTOR_W-1:0]                 cmp_req_wdata,

  input  logic                                cfg_interleave,
  input  logic                                csr_ready,
  input  logic                                init_done,
  input  logic [SLOT_W:0]                     rob_free,

  // accepted request, one cycle after acceptance
  output logic                                alloc_valid,
  output logic                                alloc_write,
  output logic                                alloc_wide,
  output logic [1:0]                          alloc_channel,
  output logic [ADDR_W-1:0]                   alloc_address,
  output logic [3:0][WBUF_W-1:0]              alloc_wbuf,

  // write quarters to the channel write buffers
  output logic [CHANNELS-1:0]                 wrq_valid,
  output logic [CHANNELS-1:0][WBUF_W-1:0]     wrq_entry,
  output logic [CHANNELS-1:0][QUARTER_W-1:0]  wrq_data,

  // returns from the scheduler
  input  logic                                window_leave,
  input  logic [CHANNELS-1:0]                 wbuf_release,
  input  logic [CHANNELS-1:0][WBUF_W-1:0]     wbuf_release_entry
);

  localparam int WBUF_COUNT_W = $clog2(WBUF_ENTRIES + 1);
  localparam int WINDOW_COUNT_W = $clog2(WINDOW + 1);
  localparam int FREE_W = SLOT_W + 2;

  // ONE-HOT HELPERS
  function automatic logic [WBUF_ENTRIES-1:0] lowest_one(input logic [WBUF_ENTRIES-1:0] vector);
    logic [WBUF_ENTRIES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < WBUF_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [WBUF_ENTRIES-1:0] highest_one(input logic [WBUF_ENTRIES-1:0] vector);
    logic [WBUF_ENTRIES-1:0] above;
    above = vector >> 1;
    for (int step = 1; step < WBUF_ENTRIES; step = step * 2) begin
      above = above | (above >> step);
    end
    return vector & ~above;
  endfunction

  function automatic logic [WBUF_W-1:0] entry_index(input logic [WBUF_ENTRIES-1:0] one_hot);
    logic [WBUF_W-1:0] index;
    index = '0;
    for (int i = 0; i < WBUF_ENTRIES; i++) begin
      if (one_hot[i]) index = index | WBUF_W'(i);
    end
    return index;
  endfunction

  function automatic logic [WBUF_ENTRIES-1:0] entry_bit(input logic [WBUF_W-1:0] index);
    logic [WBUF_ENTRIES-1:0] one_hot;
    one_hot = '0;
    one_hot[index] = 1'b1;
    return one_hot;
  endfunction

  function automatic int count_ones(input logic [WBUF_ENTRIES-1:0] vector);
    int count;
    count = 0;
    for (int i = 0; i < WBUF_ENTRIES; i++) begin
      count = count + int'(vector[i]);
    end
    return count;
  endfunction

  // STATE
  logic [WINDOW_COUNT_W-1:0]                      window_credit;
  logic [CHANNELS-1:0][WBUF_COUNT_W-1:0]          wbuf_credit;
  logic [CHANNELS-1:0][WBUF_ENTRIES-1:0]          wbuf_free;
  logic [CHANNELS-1:0][3:0][WBUF_W-1:0]           wbuf_candidate;
  logic [1:0]                                     move_count;      // write quarters still to send
  logic [1:0]                                     move_channel;
  logic [2:0][WBUF_W-1:0]                         move_entry;
  logic [2:0][QUARTER_W-1:0]                      move_data;

  // ACCEPTANCE
  logic       accept;
  logic       accept_narrow_write;
  logic       accept_wide_write;
  logic [1:0] accept_channel;

  assign accept = cmp_req_valid & cmp_req_ready;
  assign accept_narrow_write = accept & cmp_req_write & ~cfg_interleave;
  assign accept_wide_write = accept & cmp_req_write & cfg_interleave;
  assign accept_channel = cmp_req_addr[1:0];

  // READY FOR THE NEXT CYCLE
  // rob_free does not yet count the slots taken by the request on alloc_* nor the one accepted now.
  logic [FREE_W-1:0] slots_pending;
  logic [FREE_W-1:0] slots_needed_idle;
  logic [FREE_W-1:0] slots_needed_accept;
  logic              slots_ok;
  logic              window_ok;
  logic              wbuf_ok;
  logic              move_block;
  logic              ready_next;

  always_comb begin
    slots_pending = '0;
    if (alloc_valid) begin
      slots_pending = alloc_wide ? FREE_W'(4) : FREE_W'(1);
    end
    slots_needed_idle = FREE_W'(4) + slots_pending;
    slots_needed_accept = slots_needed_idle + (cfg_interleave ? FREE_W'(4) : FREE_W'(1));
    slots_ok = FREE_W'(rob_free) >= (accept ? slots_needed_accept : slots_needed_idle);

    window_ok = accept ? (window_credit >= WINDOW_COUNT_W'(2)) : (window_credit != '0);

    // Five rather than four, because next cycle's candidates leave out the entry offered now.
    wbuf_ok = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (wbuf_credit[c] < WBUF_COUNT_W'(5)) wbuf_ok = 1'b0;
    end

    move_block = accept_wide_write | (move_count >= 2'd2);
    ready_next = init_done & csr_ready & slots_ok & window_ok & wbuf_ok & ~move_block;
  end

  // WRITE-BUFFER ALLOCATION
  logic [CHANNELS-1:0][WBUF_ENTRIES-1:0] allocate_mask;
  logic [CHANNELS-1:0][WBUF_ENTRIES-1:0] release_mask;
  logic [CHANNELS-1:0][2:0]              allocate_count;
  logic [CHANNELS-1:0][3:0][WBUF_W-1:0]  candidate_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      allocate_mask[c] = '0;
      allocate_count[c] = '0;
      if (accept_narrow_write) begin
        allocate_mask[c] = entry_bit(wbuf_candidate[c][0]);
        allocate_count[c] = 3'd1;
      end
      if (accept_wide_write && accept_channel == 2'(c)) begin
        for (int k = 0; k < 4; k++) begin
          allocate_mask[c] = allocate_mask[c] | entry_bit(wbuf_candidate[c][k]);
        end
        allocate_count[c] = 3'd4;
      end
      release_mask[c] = wbuf_release[c] ? entry_bit(wbuf_release_entry[c]) : '0;
    end
  end

  // The two lowest and two highest free entries are four different entries whenever at least four
  // are free, and take half the logic depth of the four lowest.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [WBUF_ENTRIES-1:0] pool;
      logic [WBUF_ENTRIES-1:0] low_first;
      logic [WBUF_ENTRIES-1:0] high_first;
      pool = wbuf_free[c] & ~entry_bit(wbuf_candidate[c][0]);
      low_first = lowest_one(pool);
      high_first = highest_one(pool);
      candidate_next[c][0] = entry_index(low_first);
      candidate_next[c][1] = entry_index(high_first);
      candidate_next[c][2] = entry_index(lowest_one(pool & ~low_first));
      candidate_next[c][3] = entry_index(highest_one(pool & ~high_first));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        wbuf_free[c] <= '1;
        wbuf_credit[c] <= WBUF_COUNT_W'(WBUF_ENTRIES);
        wbuf_candidate[c][0] <= WBUF_W'(0);
        wbuf_candidate[c][1] <= WBUF_W'(WBUF_ENTRIES - 1);
        wbuf_candidate[c][2] <= WBUF_W'(1);
        wbuf_candidate[c][3] <= WBUF_W'(WBUF_ENTRIES - 2);
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        wbuf_free[c] <= (wbuf_free[c] & ~allocate_mask[c]) | release_mask[c];
        wbuf_credit[c] <= wbuf_credit[c] - WBUF_COUNT_W'(allocate_count[c])
                        + WBUF_COUNT_W'(wbuf_release[c]);
        wbuf_candidate[c] <= candidate_next[c];
      end
    end
  end

  // CREDITS AND READY
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      window_credit <= WINDOW_COUNT_W'(WINDOW);
      cmp_req_ready <= 1'b0;
    end else begin
      window_credit <= window_credit - WINDOW_COUNT_W'(accept) + WINDOW_COUNT_W'(window_leave);
      cmp_req_ready <= ready_next;
    end
  end

  // ALLOCATION REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      alloc_valid <= 1'b0;
      alloc_write <= 1'b0;
      alloc_wide <= 1'b0;
      alloc_channel <= '0;
      alloc_address <= '0;
      alloc_wbuf <= '0;
    end else begin
      alloc_valid <= accept;
      if (accept) begin
        alloc_write <= cmp_req_write;
        alloc_wide <= cfg_interleave;
        alloc_channel <= cfg_interleave ? accept_channel : 2'd0;
        alloc_address <= cmp_req_addr;
        for (int q = 0; q < 4; q++) begin
          alloc_wbuf[q] <= cfg_interleave ? wbuf_candidate[accept_channel][q]
                                          : wbuf_candidate[q][0];
        end
      end
    end
  end

  // WRITE QUARTERS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wrq_valid <= '0;
      wrq_entry <= '0;
      wrq_data <= '0;
      move_count <= '0;
      move_channel <= '0;
      move_entry <= '0;
      move_data <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        wrq_valid[c] <= 1'b0;
        if (accept_narrow_write) begin
          wrq_valid[c] <= 1'b1;
          wrq_entry[c] <= wbuf_candidate[c][0];
          wrq_data[c] <= cmp_req_wdata[c*QUARTER_W +: QUARTER_W];
        end else if (accept_wide_write && accept_channel == 2'(c)) begin
          wrq_valid[c] <= 1'b1;
          wrq_entry[c] <= wbuf_candidate[c][0];
          wrq_data[c] <= cmp_req_wdata[QUARTER_W-1:0];
        end else if (move_count != 2'd0 && move_channel == 2'(c)) begin
          wrq_valid[c] <= 1'b1;
          wrq_entry[c] <= move_entry[0];
          wrq_data[c] <= move_data[0];
        end
      end

      if (accept_wide_write) begin
        move_count <= 2'd3;
        move_channel <= accept_channel;
        for (int k = 0; k < 3; k++) begin
          move_entry[k] <= wbuf_candidate[accept_channel][k+1];
          move_data[k] <= cmp_req_wdata[(k+1)*QUARTER_W +: QUARTER_W];
        end
      end else if (move_count != 2'd0) begin
        move_count <= move_count - 2'd1;
        move_entry[0] <= move_entry[1];
        move_entry[1] <= move_entry[2];
        move_data[0] <= move_data[1];
        move_data[1] <= move_data[2];
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        // no entry written while in use, none freed twice
        assert ((allocate_mask[c] & ~wbuf_free[c]) == '0);
        assert (count_ones(allocate_mask[c]) == int'(allocate_count[c]));
        assert ((release_mask[c] & wbuf_free[c]) == '0);
        assert ((release_mask[c] & allocate_mask[c]) == '0);

        // credit bounds
        assert (int'(wbuf_credit[c]) <= WBUF_ENTRIES);
        assert (wbuf_credit[c] >= WBUF_COUNT_W'(allocate_count[c]));
        assert (count_ones(wbuf_free[c]) == int'(wbuf_credit[c]));
      end
      assert (int'(window_credit) <= WINDOW);
      assert (!accept || window_credit != '0);
      assert (!window_leave || int'(window_credit) < WINDOW || accept);
      assert (!accept
              || FREE_W'(rob_free) >= slots_pending + (cfg_interleave ? FREE_W'(4) : FREE_W'(1)));
    end
  end

endmodule
