// Reorder buffer: reassembly slots, release in request order and the compute response port.
module etc_reorder_buffer
  import etc_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst,
  input  logic                                scan_en = 1'b0,  // unit testbenches leave it open
  input  logic                                alloc_valid,
  input  logic                                alloc_write,
  input  logic                                alloc_wide,
  input  logic [$clog2(CHANNELS)-1:0]         alloc_channel,
  output logic [SLOT_W:0]                     rob_free,
  output logic [SLOT_W-1:0]                   rob_tail,
  input  logic [CHANNELS-1:0]                 ret_valid,
  input  logic [CHANNELS-1:0][SLOT_W-1:0]     ret_slot,
  input  logic [CHANNELS-1:0][QUARTER_W-1:0]  ret_data,
  input  logic [CHANNELS-1:0]                 ret_error,
  input  logic [CHANNELS-1:0]                 cmpl_valid,
  input  logic [CHANNELS-1:0][SLOT_W-1:0]     cmpl_slot,
  input  logic [CHANNELS-1:0]                 cmpl_error,
  output logic                                cmp_rsp_valid,
  input  logic                                cmp_rsp_ready,
  output logic [VECTOR_W-1:0]                 cmp_rsp_rdata,
  output logic                                cmp_rsp_error
);

  localparam int CHANNEL_W = $clog2(CHANNELS);
  localparam int QUARTERS = VECTOR_W / QUARTER_W;
  localparam int CREDIT_W = $clog2(RSP_ENTRIES + 1);

  // SLOT STATE
  logic [SLOTS-1:0]                   slot_allocated;
  logic [SLOTS-1:0]                   slot_write;
  logic [SLOTS-1:0]                   slot_wide;
  logic [SLOTS-1:0][CHANNEL_W-1:0]    slot_channel;
  logic [SLOTS-1:0][CHANNEL_W-1:0]    slot_quarter;
  logic [SLOTS-1:0][CHANNELS-1:0]     slot_done;      // one bit per lane
  logic [SLOTS-1:0]                   slot_error;

  // ALLOCATION
  // A 64-byte vector takes four consecutive slots, and each of them waits only for its own
  // channel, so the other lanes start done.
  logic [SLOT_W:0]                    alloc_count;
  logic [CHANNELS-1:0]                alloc_done;
  logic [SLOTS-1:0]                   alloc_hit;
  logic [SLOTS-1:0][CHANNEL_W-1:0]    alloc_quarter;
  logic [SLOT_W-1:0]                  alloc_offset;

  always_comb begin
    if (!alloc_valid) begin
      alloc_count = '0;
    end else if (alloc_wide) begin
      alloc_count = (SLOT_W + 1)'(QUARTERS);
    end else begin
      alloc_count = (SLOT_W + 1)'(1);
    end
  end

  assign alloc_done = alloc_wide ? ~(CHANNELS'(1) << alloc_channel) : '0;

  always_comb begin
    alloc_offset = '0;
    for (int i = 0; i < SLOTS; i++) begin
      alloc_offset = SLOT_W'(i) - rob_tail;
      if (alloc_wide) begin
        alloc_hit[i] = alloc_valid && alloc_offset < SLOT_W'(QUARTERS);
      end else begin
        alloc_hit[i] = alloc_valid && alloc_offset == '0;
      end
      alloc_quarter[i] = alloc_offset[CHANNEL_W-1:0];
    end
  end

  // COMPLETION EVENTS
  // A lane can return a read and complete another slot in the same cycle.
  logic [CHANNELS-1:0][SLOTS-1:0]     ret_decoded;
  logic [CHANNELS-1:0][SLOTS-1:0]     cmpl_decoded;
  logic [SLOTS-1:0][CHANNELS-1:0]     done_set;
  logic [SLOTS-1:0]                   error_set;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      ret_decoded[c] = ret_valid[c] ? (SLOTS'(1) << ret_slot[c]) : '0;
      cmpl_decoded[c] = cmpl_valid[c] ? (SLOTS'(1) << cmpl_slot[c]) : '0;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      error_set[i] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        done_set[i][c] = ret_decoded[c][i] | cmpl_decoded[c][i];
        error_set[i] = error_set[i] | (ret_decoded[c][i] & ret_error[c]) | (cmpl_decoded[c][i] & cmpl_error[c]);
      end
    end
  end

  // RELEASE
  // A response starts only against a free response-queue entry, so back-pressure loses
  // nothing. The later quarters of a 64-byte vector join the entry that its first one opened.
  logic [SLOT_W-1:0]                  head_slot;
  logic [CREDIT_W-1:0]                queue_credits;
  logic                               head_complete;
  logic                               head_write;
  logic                               head_wide;
  logic [CHANNEL_W-1:0]               head_channel;
  logic [CHANNEL_W-1:0]               head_quarter;
  logic                               head_error;
  logic                               head_start;
  logic                               head_last;
  logic                               release_go;
  logic [SLOTS-1:0]                   release_hit;
  logic [2*CHANNELS-1:0]              slice_read;
  logic                               response_pop;

  assign head_complete = slot_allocated[head_slot] & (&slot_done[head_slot]);
  assign head_write = slot_write[head_slot];
  assign head_wide = slot_wide[head_slot];
  assign head_channel = slot_channel[head_slot];
  assign head_quarter = slot_quarter[head_slot];
  assign head_error = slot_error[head_slot];
  assign head_start = !head_wide || head_quarter == '0;
  assign head_last = !head_wide || head_quarter == CHANNEL_W'(QUARTERS - 1);
  assign release_go = head_complete && (!head_start || queue_credits != '0);
  assign release_hit = release_go ? (SLOTS'(1) << head_slot) : '0;

  always_comb begin
    for (int k = 0; k < 2 * CHANNELS; k++) begin
      slice_read[k] = release_go && !head_write && (!head_wide || head_channel == CHANNEL_W'(k / 2));
    end
  end

  // SLOT UPDATE
  // One gate a slot for its allocated, done and error bits, open in a cycle that allocates,
  // releases or completes a quarter of the slot, or in core reset. The bits hold otherwise, so
  // the update below is the same with the gate as without it.
  logic [SLOTS-1:0] slot_state_enable;
  logic [SLOTS-1:0] slot_state_clk;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_state
    assign slot_state_enable[i] = alloc_hit[i] | release_hit[i] | (|done_set[i]) | error_set[i] | core_rst;

    etc_clock_gate u_slot_state_gate (
      .clk         (core_clk),
      .enable      (slot_state_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_state_clk[i])
    );

    always_ff @(posedge slot_state_clk[i]) begin
      if (core_rst) begin
        slot_allocated[i] <= 1'b0;
        slot_done[i] <= '0;
        slot_error[i] <= 1'b0;
      end else if (alloc_hit[i]) begin
        slot_allocated[i] <= 1'b1;
        slot_done[i] <= alloc_done | done_set[i];
        slot_error[i] <= error_set[i];
      end else begin
        if (release_hit[i]) begin
          slot_allocated[i] <= 1'b0;
        end
        slot_done[i] <= slot_done[i] | done_set[i];
        slot_error[i] <= slot_error[i] | error_set[i];
      end
    end

    // Edges at which the reset is still unknown after power-up are not judged.
    gate_open_in_reset_slot_state: assert property (@(posedge core_clk) core_rst !== 1'b1 || slot_state_enable[i]);
  end

  // SLOT FIELDS
  logic [SLOTS-1:0] slot_fields_enable;
  logic [SLOTS-1:0] slot_fields_clk;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_fields
    assign slot_fields_enable[i] = alloc_hit[i] | core_rst;

    etc_clock_gate u_slot_fields_gate (
      .clk         (core_clk),
      .enable      (slot_fields_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_fields_clk[i])
    );

    always_ff @(posedge slot_fields_clk[i]) begin
      if (core_rst) begin
        slot_write[i] <= 1'b0;
        slot_wide[i] <= 1'b0;
        slot_channel[i] <= '0;
        slot_quarter[i] <= '0;
      end else begin
        slot_write[i] <= alloc_write;
        slot_wide[i] <= alloc_wide;
        slot_channel[i] <= alloc_channel;
        slot_quarter[i] <= alloc_quarter[i];
      end
    end

    // Edges at which the reset is still unknown after power-up are not judged.
    gate_open_in_reset_slot_fields: assert property (@(posedge core_clk) core_rst !== 1'b1 || slot_fields_enable[i]);
  end

  // POINTERS AND CREDITS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rob_free <= (SLOT_W + 1)'(SLOTS);
      rob_tail <= '0;
      head_slot <= '0;
      queue_credits <= CREDIT_W'(RSP_ENTRIES);
    end else begin
      rob_free <= rob_free - alloc_count + (SLOT_W + 1)'(release_go);
      rob_tail <= rob_tail + alloc_count[SLOT_W-1:0];
      head_slot <= head_slot + SLOT_W'(release_go);
      queue_credits <= queue_credits - CREDIT_W'(release_go && head_start) + CREDIT_W'(response_pop);
    end
  end

  // REASSEMBLY BUFFER
  // Lane c writes slices 2c and 2c+1 straight from the partition's return register. The
  // receive latency budget has no stage to spare here.
  logic [2*CHANNELS-1:0][SLICE_W-1:0] slice_data;

  for (genvar k = 0; k < 2 * CHANNELS; k++) begin : gen_slice
    etc_regfile_64x64 u_reassembly (
      .clk           (core_clk),
      .read_enable   (slice_read[k]),
      .read_address  (head_slot),
      .read_data     (slice_data[k]),
      .write_enable  (ret_valid[k / 2]),
      .write_address (ret_slot[k / 2]),
      .write_data    (ret_data[k / 2][SLICE_W * (k % 2) +: SLICE_W]),
      .write_mask    ({SLICE_W{1'b1}})
    );
  end

  // READ STAGE
  logic                               read_valid;
  logic                               read_data_wanted;
  logic                               read_start;
  logic                               read_last;
  logic                               read_wide;
  logic [CHANNEL_W-1:0]               read_channel;
  logic [CHANNEL_W-1:0]               read_quarter;
  logic                               read_error;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_valid <= 1'b0;
      read_data_wanted <= 1'b0;
      read_start <= 1'b0;
      read_last <= 1'b0;
      read_wide <= 1'b0;
      read_channel <= '0;
      read_quarter <= '0;
      read_error <= 1'b0;
    end else begin
      read_valid <= release_go;
      read_data_wanted <= !head_write;
      read_start <= head_start;
      read_last <= head_last;
      read_wide <= head_wide;
      read_channel <= head_channel;
      read_quarter <= head_quarter;
      read_error <= head_error;
    end
  end

  // CROSSBAR AND RESPONSE QUEUE
  logic [CHANNELS-1:0]                fill_mask;
  logic [CHANNELS-1:0][QUARTER_W-1:0] fill_data;

  etc_return_crossbar u_crossbar (
    .slice_data   (slice_data),
    .read         (read_data_wanted),
    .wide         (read_wide),
    .channel      (read_channel),
    .quarter      (read_quarter),
    .quarter_mask (fill_mask),
    .quarter_data (fill_data)
  );

  etc_response_queue u_response_queue (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .fill_valid (read_valid),
    .fill_start (read_start),
    .fill_last  (read_last),
    .fill_mask  (fill_mask),
    .fill_data  (fill_data),
    .fill_error (read_error),
    .rsp_valid  (cmp_rsp_valid),
    .rsp_ready  (cmp_rsp_ready),
    .rsp_data   (cmp_rsp_rdata),
    .rsp_error  (cmp_rsp_error)
  );

  assign response_pop = cmp_rsp_valid & cmp_rsp_ready;

  // INVARIANTS
  logic [SLOTS-1:0] slot_event;
  logic [SLOTS-1:0] slot_repeat;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_event[i] = |done_set[i];
      slot_repeat[i] = |(done_set[i] & slot_done[i] & {CHANNELS{slot_allocated[i]}});
    end
  end

  // The checks start once the core reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  a_alloc_room: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen)
    !alloc_valid || rob_free >= alloc_count);
  a_alloc_free_slot: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen)
    (alloc_hit & slot_allocated) == '0);
  a_event_allocated: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen)
    (slot_event & ~(slot_allocated | alloc_hit)) == '0);
  a_event_once: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen)
    slot_repeat == '0);
  a_credit_range: assert property (@(posedge core_clk) disable iff (core_rst || !reset_seen)
    queue_credits <= CREDIT_W'(RSP_ENTRIES));

endmodule
