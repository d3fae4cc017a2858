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

  // Entries are kept packed from entry 0 and shift down when the head leaves. A used entry
  // that is not complete is a 64-byte vector still being assembled.
  logic [RSP_ENTRIES-1:0]                              entry_used;
  logic [RSP_ENTRIES-1:0]                              entry_complete;
  logic [RSP_ENTRIES-1:0]                              entry_error;
  logic [RSP_ENTRIES-1:0][CHANNELS-1:0][QUARTER_W-1:0] entry_data;

  logic [RSP_ENTRIES-1:0]                              fill_target;
  logic [RSP_ENTRIES:0]                                filled_used;
  logic [RSP_ENTRIES:0]                                filled_complete;
  logic [RSP_ENTRIES:0]                                filled_error;
  logic [RSP_ENTRIES:0][CHANNELS-1:0][QUARTER_W-1:0]   filled_data;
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
      for (int q = 0; q < CHANNELS; q++) begin
        if (fill_target[i] && fill_mask[q]) begin
          filled_data[i][q] = fill_data[q];
        end else begin
          filled_data[i][q] = entry_data[i][q];
        end
      end
    end
    filled_used[RSP_ENTRIES] = 1'b0;
    filled_complete[RSP_ENTRIES] = 1'b0;
    filled_error[RSP_ENTRIES] = 1'b0;
    filled_data[RSP_ENTRIES] = '0;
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

  // ENTRY DATA
  // One gate a quarter of each entry. A quarter loads when a fill writes it, and on a pop only
  // where the entry above is in use after this cycle's fill, since an entry that a pop leaves
  // unused is written again, every quarter, before it completes. The last entry has no entry
  // above, so it loads fills alone. The enable takes rsp_ready from the port through pop,
  // which also selects the shift.
  logic [RSP_ENTRIES-1:0][CHANNELS-1:0] entry_data_enable;
  logic [RSP_ENTRIES-1:0][CHANNELS-1:0] entry_data_clk;
  logic [RSP_ENTRIES-1:0]               shift_in;

  for (genvar i = 0; i < RSP_ENTRIES; i++) begin : g_entry_data
    assign shift_in[i] = pop & filled_used[i+1];

    for (genvar q = 0; q < CHANNELS; q++) begin : g_quarter
      assign entry_data_enable[i][q] = (fill_target[i] & fill_mask[q]) | shift_in[i] | rst;

      etc_clock_gate u_entry_data_gate (
        .clk         (clk),
        .enable      (entry_data_enable[i][q]),
        .test_enable (scan_en),
        .gated_clk   (entry_data_clk[i][q])
      );

      always_ff @(posedge entry_data_clk[i][q]) begin
        if (rst) begin
          entry_data[i][q] <= '0;
        end else begin
          entry_data[i][q] <= shift_in[i] ? filled_data[i+1][q] : fill_data[q];
        end
      end

      // Edges at which the reset is still unknown after power-up are not judged.
      gate_open_in_reset_entry_data: assert property (@(posedge clk) rst !== 1'b1 || entry_data_enable[i][q]);
    end
  end

  assign rsp_valid = entry_complete[0];
  assign rsp_error = entry_error[0];
  assign rsp_data = entry_data[0];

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

endmodule
