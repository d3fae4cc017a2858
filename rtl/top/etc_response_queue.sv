// Response queue of three vectors whose head entry drives the compute response port.
module etc_response_queue
  import etc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               fill_valid,
  input  logic                               fill_start,
  input  logic                               fill_last,
  input  logic [CHANNELS-1:0]                fill_mask,
  input  logic [CHANNELS-1:0][QUARTER_W-1:0] fill_data,
  input  logic                               fill_error,
  output logic                               rsp_valid,
  input  logic                               rsp_ready,
  output logic [VECTOR_W-1:0]                rsp_data,
  output logic                               rsp_error
);

  // The entries' state bits are kept packed from entry 0 and shift down when the head leaves,
  // so that entry 0 drives rsp_valid and rsp_error from its registers. A used entry that is not
  // complete is a 64-byte vector still being assembled. Each entry's data stays where its fill
  // wrote it: entry i's data is in slot (head + i) mod RSP_ENTRIES, and a pop moves head on
  // instead of moving the data. A vector's data is therefore written once, by its fills.
  localparam int HEAD_W = $clog2(RSP_ENTRIES);

  logic [RSP_ENTRIES-1:0]                              entry_used;
  logic [RSP_ENTRIES-1:0]                              entry_complete;
  logic [RSP_ENTRIES-1:0]                              entry_error;
  logic [RSP_ENTRIES-1:0][CHANNELS-1:0][QUARTER_W-1:0] entry_data;   // by slot
  logic [HEAD_W-1:0]                                   head;         // slot of entry 0

  logic [RSP_ENTRIES-1:0]                              fill_target;
  logic [RSP_ENTRIES:0]                                filled_used;
  logic [RSP_ENTRIES:0]                                filled_complete;
  logic [RSP_ENTRIES:0]                                filled_error;
  logic                                                pop;

  // FILL TARGET
  // A new vector takes the first free entry, the later quarters of a 64-byte vector the last
  // used one.
  logic [RSP_ENTRIES-1:0] used_below;
  logic [RSP_ENTRIES-1:0] used_above;

  assign used_below = {entry_used[RSP_ENTRIES-2:0], 1'b1};
  assign used_above = {1'b0, entry_used[RSP_ENTRIES-1:1]};

  always_comb begin
    if (!fill_valid) begin
      fill_target = '0;
    end else if (fill_start) begin
      fill_target = ~entry_used & used_below;
    end else begin
      fill_target = entry_used & ~used_above;
    end
  end

  // FILL
  // The fill is applied before the shift, so rsp_ready selects only the last multiplexer.
  always_comb begin
    for (int i = 0; i < RSP_ENTRIES; i++) begin
      filled_used[i] = entry_used[i] | fill_target[i];
      filled_complete[i] = entry_complete[i] | (fill_target[i] & fill_last);
      filled_error[i] = entry_error[i] | (fill_target[i] & fill_error);
    end
    filled_used[RSP_ENTRIES] = 1'b0;
    filled_complete[RSP_ENTRIES] = 1'b0;
    filled_error[RSP_ENTRIES] = 1'b0;
  end

  // SHIFT ON POP
  assign pop = entry_complete[0] & rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_used <= '0;
      entry_complete <= '0;
      entry_error <= '0;
    end else if (pop) begin
      entry_used <= filled_used[RSP_ENTRIES:1];
      entry_complete <= filled_complete[RSP_ENTRIES:1];
      entry_error <= filled_error[RSP_ENTRIES:1];
    end else begin
      entry_used <= filled_used[RSP_ENTRIES-1:0];
      entry_complete <= filled_complete[RSP_ENTRIES-1:0];
      entry_error <= filled_error[RSP_ENTRIES-1:0];
    end
  end

  // HEAD
  // The slot of entry 0 moves on with each pop, and wraps after the last slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else if (pop) begin
      head <= (head == HEAD_W'(RSP_ENTRIES - 1)) ? '0 : head + HEAD_W'(1);
    end
  end

  // ENTRY DATA
  // One gate a quarter of each slot. A quarter loads only when a fill writes it: slot s takes
  // the fill of entry (s - head) mod RSP_ENTRIES. A pop moves no data, so the enable does not
  // take rsp_ready. A slot that a pop leaves unused is written again, every quarter, before its
  // entry completes (the crossbar writes every quarter of a narrow read or write, with zero for
  // a write, and a 64-byte vector takes one quarter from each channel), so its old data is
  // never offered.
  logic [RSP_ENTRIES-1:0]               slot_fill;
  logic [RSP_ENTRIES-1:0][CHANNELS-1:0] entry_data_enable;
  logic [RSP_ENTRIES-1:0][CHANNELS-1:0] entry_data_clk;

  always_comb begin
    for (int s = 0; s < RSP_ENTRIES; s++) begin
      slot_fill[s] = 1'b0;
      for (int i = 0; i < RSP_ENTRIES; i++) begin
        if ((int'(head) + i) % RSP_ENTRIES == s) slot_fill[s] = fill_target[i];
      end
    end
  end

  for (genvar s = 0; s < RSP_ENTRIES; s++) begin : g_entry_data
    for (genvar q = 0; q < CHANNELS; q++) begin : g_quarter
      assign entry_data_enable[s][q] = (slot_fill[s] & fill_mask[q]) | rst;

      etc_clock_gate u_entry_data_gate (
        .clk         (clk),
        .enable      (entry_data_enable[s][q]),
        .test_enable (scan_en),
        .gated_clk   (entry_data_clk[s][q])
      );

      always_ff @(posedge entry_data_clk[s][q]) begin
        if (rst) begin
          entry_data[s][q] <= '0;
        end else begin
          entry_data[s][q] <= fill_data[q];
        end
      end

      // Edges at which the reset is still unknown after power-up are not judged.
      gate_open_in_reset_entry_data: assert property (@(posedge clk) rst !== 1'b1 || entry_data_enable[s][q]);
    end
  end

  // At the first edge that resets the queue, entry 0 still shows its state from before. rst
  // masks valid from the cycle ahead of that edge, so that no response is taken there. The pop
  // reads the register, since that edge resets all it moves.
  assign rsp_valid = entry_complete[0] & ~rst;
  assign rsp_error = entry_error[0];

  // DATA PORT
  // Each quarter selects its slot by a one-hot copy of head of its own, so that no select net
  // fans out to all 1,536 multiplexer inputs across the north edge.
  logic [CHANNELS-1:0][RSP_ENTRIES-1:0] head_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int q = 0; q < CHANNELS; q++) head_select[q] <= RSP_ENTRIES'(1);
    end else if (pop) begin
      for (int q = 0; q < CHANNELS; q++) head_select[q] <= {head_select[q][RSP_ENTRIES-2:0], head_select[q][RSP_ENTRIES-1]};
    end
  end

  always_comb begin
    for (int q = 0; q < CHANNELS; q++) begin
      rsp_data[QUARTER_W*q +: QUARTER_W] = '0;
      for (int s = 0; s < RSP_ENTRIES; s++) begin
        rsp_data[QUARTER_W*q +: QUARTER_W] |= entry_data[s][q] & {QUARTER_W{head_select[q][s]}};
      end
    end
  end

  // INVARIANTS
  // The checks start once the reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  a_fill_has_entry: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !fill_valid || fill_target != '0);
  a_fill_open_entry: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !fill_valid || fill_start || (fill_target & entry_complete) == '0);
  a_head_in_range: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    int'(head) < RSP_ENTRIES);
  for (genvar q = 0; q < CHANNELS; q++) begin : g_head_select_check
    a_head_select: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      head_select[q] == RSP_ENTRIES'(1) << head);
  end

endmodule
