// Request acceptance, reorder-slot and write-buffer credits, and write data to the channels.
module etc_access_input
  import etc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic                                scan_en,

  // compute request port
  input  logic                                cmp_req_valid,
  output logic                                cmp_req_ready,   // the register, before the reset mask
  input  logic                                cmp_req_write,
  input  logic [ADDR_W-1:0]                   cmp_req_addr,
  input  logic [VECTOR_W-1:0]                 cmp_req_wdata,

  input  logic                                cfg_interleave,
  input  logic                                csr_ready,
  input  logic                                init_done,
  input  logic [SLOT_W:0]                     rob_free,
  output logic                                interleave,      // the interleave the core applies
  output logic                                core_quiet,      // no request outstanding

  // accepted request, one cycle after acceptance
  output logic                                alloc_valid,
  output logic                                alloc_write,
  output logic                                alloc_wide,
  output logic [1:0]                          alloc_channel,
  output logic [ADDR_W-1:0]                   alloc_address,
  output logic [WBUF_W-1:0]                   alloc_wbuf,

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
  localparam int BLOCKS = WBUF_ENTRIES / 4;
  localparam int BLOCK_W = WBUF_W - 2;

  // ONE-HOT HELPERS
  function automatic logic [WBUF_ENTRIES-1:0] lowest_one(input logic [WBUF_ENTRIES-1:0] vector);
    logic [WBUF_ENTRIES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < WBUF_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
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

  function automatic logic [WBUF_ENTRIES-1:0] block_bits(input logic [BLOCK_W-1:0] block);
    logic [WBUF_ENTRIES-1:0] mask;
    for (int i = 0; i < WBUF_ENTRIES; i++) begin
      mask[i] = BLOCK_W'(i / 4) == block;
    end
    return mask;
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
  // With 16-byte interleave a write takes the same entry on every channel, and its four quarters
  // issue in one cycle, so the four free vectors stay equal. With 64-byte interleave a write takes
  // a block of four entries on its channel, quarter q in entry 4b+q.
  logic [WINDOW_COUNT_W-1:0]                      window_credit;
  logic [CHANNELS-1:0][WBUF_COUNT_W-1:0]          wbuf_credit;
  logic [CHANNELS-1:0][WBUF_ENTRIES-1:0]          wbuf_free;
  logic [WBUF_W-1:0]                              narrow_candidate;
  logic [CHANNELS-1:0][BLOCK_W-1:0]               block_candidate;
  logic [1:0]                                     move_count;      // write quarters still to send
  logic [1:0]                                     move_channel;
  logic [BLOCK_W-1:0]                             move_block;
  logic [2:0][QUARTER_W-1:0]                      move_data;

  // ACCEPTANCE
  logic       accept;
  logic       accept_write;
  logic [1:0] accept_channel;
  logic       moving;

  assign accept = cmp_req_valid & cmp_req_ready;
  assign accept_write = accept & cmp_req_write;
  assign accept_channel = cmp_req_addr[1:0];
  assign moving = move_count != 2'd0;

  // CORE INTERLEAVE
  // The core keeps its own copy of CTRL.interleave and takes a new value only while no request
  // is outstanding, so a register reset in mid-traffic cannot remap requests already accepted.
  // The refresh deadline is taken under the same condition.
  logic idle;

  assign idle = rob_free == (SLOT_W+1)'(SLOTS) && !alloc_valid && !moving && !accept;
  assign core_quiet = idle;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      interleave <= 1'b0;
    end else if (idle) begin
      interleave <= cfg_interleave;
    end
  end

  // READY FOR THE NEXT CYCLE
  // Both outcomes of this cycle's offer are worked out from registers, and acceptance only
  // selects between them at the end. rob_free does not yet count the slots taken by the request
  // on alloc_* nor the one accepted now.
  logic [FREE_W-1:0] slots_pending;
  logic              slots_ok_idle;
  logic              slots_ok_accept;
  logic              window_ok_idle;
  logic              window_ok_accept;
  logic              wbuf_ok;
  logic              wbuf_ok_write;
  logic              ready_base;
  logic              ready_next;

  always_comb begin
    slots_pending = '0;
    if (alloc_valid) begin
      slots_pending = alloc_wide ? FREE_W'(4) : FREE_W'(1);
    end
    slots_ok_idle = FREE_W'(rob_free) >= FREE_W'(4) + slots_pending;
    slots_ok_accept = FREE_W'(rob_free) >= FREE_W'(4) + slots_pending + (interleave ? FREE_W'(4) : FREE_W'(1));

    window_ok_idle = window_credit != '0;
    window_ok_accept = window_credit >= WINDOW_COUNT_W'(2);

    // Four entries on every channel must be free in the next cycle, so a 16-byte write taken
    // now asks for five. Four free entries on a channel always hold a free block, since only
    // the block whose quarters are issuing can be partly free, and a 64-byte write holds ready
    // low until its block has left the free vector.
    wbuf_ok = 1'b1;
    wbuf_ok_write = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (wbuf_credit[c] < WBUF_COUNT_W'(4)) wbuf_ok = 1'b0;
      if (wbuf_credit[c] < WBUF_COUNT_W'(5)) wbuf_ok_write = 1'b0;
    end

    ready_base = init_done & csr_ready & wbuf_ok & (move_count < 2'd2);
    if (accept) begin
      ready_next = ready_base & slots_ok_accept & window_ok_accept
                   & ~(cmp_req_write & (interleave | ~wbuf_ok_write));
    end else begin
      ready_next = ready_base & slots_ok_idle & window_ok_idle;
    end
  end

  // WRITE-BUFFER ALLOCATION
  logic [WBUF_ENTRIES-1:0]               narrow_mask;
  logic [CHANNELS-1:0][WBUF_ENTRIES-1:0] block_mask;
  logic [CHANNELS-1:0][WBUF_ENTRIES-1:0] release_mask;
  logic [CHANNELS-1:0][WBUF_ENTRIES-1:0] free_released;
  logic [CHANNELS-1:0][WBUF_COUNT_W-1:0] credit_released;
  logic [WBUF_ENTRIES-1:0]               free_everywhere;
  logic [WBUF_W-1:0]                     narrow_next;
  logic [CHANNELS-1:0][BLOCK_W-1:0]      block_next;

  always_comb begin
    narrow_mask = entry_bit(narrow_candidate);
    free_everywhere = '1;
    for (int c = 0; c < CHANNELS; c++) begin
      block_mask[c] = block_bits(block_candidate[c]);
      release_mask[c] = wbuf_release[c] ? entry_bit(wbuf_release_entry[c]) : '0;
      free_released[c] = wbuf_free[c] | release_mask[c];
      credit_released[c] = wbuf_credit[c] + WBUF_COUNT_W'(wbuf_release[c]);
      free_everywhere = free_everywhere & wbuf_free[c];
    end

    // Candidates come from the registered free vectors alone. The 16-byte one leaves out the
    // entry offered now, and a 64-byte write holds ready low long enough for its block to leave
    // the free vector before the next candidate is taken.
    narrow_next = entry_index(lowest_one(free_everywhere & ~narrow_mask));
    for (int c = 0; c < CHANNELS; c++) begin
      logic [BLOCKS-1:0] block_free;
      block_next[c] = '0;
      for (int b = 0; b < BLOCKS; b++) begin
        block_free[b] = &wbuf_free[c][4*b +: 4];
      end
      for (int b = BLOCKS - 1; b >= 0; b--) begin
        if (block_free[b]) block_next[c] = BLOCK_W'(b);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wbuf_free <= '1;
      wbuf_credit <= {CHANNELS{WBUF_COUNT_W'(WBUF_ENTRIES)}};
      narrow_candidate <= '0;
      block_candidate <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (accept_write && !interleave) begin
          wbuf_free[c] <= free_released[c] & ~narrow_mask;
          wbuf_credit[c] <= credit_released[c] - WBUF_COUNT_W'(1);
        end else if (accept_write && accept_channel == 2'(c)) begin
          wbuf_free[c] <= free_released[c] & ~block_mask[c];
          wbuf_credit[c] <= credit_released[c] - WBUF_COUNT_W'(4);
        end else begin
          wbuf_free[c] <= free_released[c];
          wbuf_credit[c] <= credit_released[c];
        end
      end
      narrow_candidate <= narrow_next;
      block_candidate <= block_next;
    end
  end

  // CREDITS AND READY
  logic [WINDOW_COUNT_W-1:0] window_released;

  assign window_released = window_credit + WINDOW_COUNT_W'(window_leave);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      window_credit <= WINDOW_COUNT_W'(WINDOW);
      cmp_req_ready <= 1'b0;
    end else begin
      window_credit <= accept ? window_released - WINDOW_COUNT_W'(1) : window_released;
      cmp_req_ready <= ready_next;
    end
  end

  // ALLOCATION REGISTER
  // The fields load on every ready cycle and matter only with alloc_valid, which keeps the
  // request port's valid out of their enables.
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
      if (cmp_req_ready) begin
        alloc_write <= cmp_req_write;
        alloc_wide <= interleave;
        alloc_channel <= interleave ? accept_channel : 2'd0;
        alloc_address <= cmp_req_addr;
        alloc_wbuf <= interleave ? {block_candidate[accept_channel], 2'b00} : narrow_candidate;
      end
    end
  end

  // WRITE QUARTERS
  // Entry registers follow the port whenever no 64-byte write is moving its quarters, and only
  // wrq_valid depends on the acceptance.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      wrq_valid <= '0;
      wrq_entry <= '0;
      move_count <= '0;
      move_channel <= '0;
      move_block <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (moving && move_channel == 2'(c)) begin
          wrq_valid[c] <= 1'b1;
          wrq_entry[c] <= {move_block, 2'd0 - move_count};
        end else if (interleave) begin
          wrq_valid[c] <= accept_write && accept_channel == 2'(c);
          wrq_entry[c] <= {block_candidate[c], 2'b00};
        end else begin
          wrq_valid[c] <= accept_write;
          wrq_entry[c] <= narrow_candidate;
        end
      end

      if (moving) begin
        move_count <= move_count - 2'd1;
      end else begin
        move_count <= (accept_write && interleave) ? 2'd3 : 2'd0;
        move_channel <= accept_channel;
        move_block <= block_candidate[accept_channel];
      end
    end
  end

  // WRITE DATA
  // Each quarter register is clocked only while a write is offered or moving. Every reader
  // takes wrq_data under wrq_valid, which is set only after one of those cycles, so the
  // values loaded in the other cycles were never used. The enable comes from the request
  // port, whose data the registers take.
  logic                        write_offered;
  logic [CHANNELS-1:0]         wrq_data_enable;
  logic [CHANNELS-1:0]         wrq_data_clk;
  logic [2:0]                  move_data_enable;
  logic [2:0]                  move_data_clk;
  logic [2:0][QUARTER_W-1:0]   move_data_update;

  assign write_offered = cmp_req_valid & cmp_req_write;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_wrq_data
    assign wrq_data_enable[c] = write_offered | moving | core_rst;

    etc_clock_gate u_wrq_data_gate (
      .clk         (core_clk),
      .enable      (wrq_data_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (wrq_data_clk[c])
    );

    always_ff @(posedge wrq_data_clk[c]) begin
      if (core_rst) begin
        wrq_data[c] <= '0;
      end else if (moving && move_channel == 2'(c)) begin
        wrq_data[c] <= move_data[0];
      end else if (interleave) begin
        wrq_data[c] <= cmp_req_wdata[QUARTER_W-1:0];
      end else begin
        wrq_data[c] <= cmp_req_wdata[c*QUARTER_W +: QUARTER_W];
      end
    end

    // Edges at which the reset is still unknown after power-up are not judged.
    gate_open_in_reset_wrq_data: assert property (@(posedge core_clk) core_rst !== 1'b1 || wrq_data_enable[c]);
  end

  // The last quarter holds while the quarters move down.
  assign move_data_enable[0] = write_offered | moving | core_rst;
  assign move_data_enable[1] = write_offered | moving | core_rst;
  assign move_data_enable[2] = (write_offered & ~moving) | core_rst;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      move_data_update[k] = cmp_req_wdata[(k+1)*QUARTER_W +: QUARTER_W];
    end
    if (moving) begin
      move_data_update[0] = move_data[1];
      move_data_update[1] = move_data[2];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_move_data
    etc_clock_gate u_move_data_gate (
      .clk         (core_clk),
      .enable      (move_data_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (move_data_clk[k])
    );

    always_ff @(posedge move_data_clk[k]) begin
      if (core_rst) begin
        move_data[k] <= '0;
      end else begin
        move_data[k] <= move_data_update[k];
      end
    end

    gate_open_in_reset_move_data: assert property (@(posedge core_clk) core_rst !== 1'b1 || move_data_enable[k]);
  end

  // ASSERTIONS
  logic [CHANNELS-1:0][WBUF_ENTRIES-1:0] allocate_mask;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      allocate_mask[c] = '0;
      if (accept_write && !interleave) allocate_mask[c] = narrow_mask;
      if (accept_write && interleave && accept_channel == 2'(c)) allocate_mask[c] = block_mask[c];
    end
  end

  // The checks start once the core reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && reset_seen) begin
      for (int c = 0; c < CHANNELS; c++) begin
        // no entry written while in use, none freed twice
        assert ((allocate_mask[c] & ~wbuf_free[c]) == '0);
        assert ((release_mask[c] & wbuf_free[c]) == '0);
        assert ((release_mask[c] & allocate_mask[c]) == '0);

        // credit bounds
        assert (int'(wbuf_credit[c]) <= WBUF_ENTRIES);
        assert (int'(wbuf_credit[c]) >= count_ones(allocate_mask[c]));
        assert (count_ones(wbuf_free[c]) == int'(wbuf_credit[c]));
        if (!interleave) assert (wbuf_free[c] == wbuf_free[0]);
      end
      assert (int'(window_credit) <= WINDOW);
      assert (!accept || window_credit != '0);
      assert (!window_leave || int'(window_credit) < WINDOW || accept);
      assert (!accept
              || FREE_W'(rob_free) >= slots_pending + (interleave ? FREE_W'(4) : FREE_W'(1)));

      // the interleave changes only with every write-buffer entry free
      if (idle) assert (wbuf_free == '1);
    end
  end

endmodule
