// Response queue of three vectors whose head entry drives the compute response port.
module etc_response_queue
  import etc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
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
      entry_data <= '0;
    end else if (pop) begin
      entry_used <= filled_used[RSP_ENTRIES:1];
      entry_complete <= filled_complete[RSP_ENTRIES:1];
      entry_error <= filled_error[RSP_ENTRIES:1];
      entry_data <= filled_data[RSP_ENTRIES:1];
    end else begin
      entry_used <= filled_used[RSP_ENTRIES-1:0];
      entry_complete <= filled_complete[RSP_ENTRIES-1:0];
      entry_error <= filled_error[RSP_ENTRIES-1:0];
      entry_data <= filled_data[RSP_ENTRIES-1:0];
    end
  end

  assign rsp_valid = entry_complete[0];
  assign rsp_error = entry_error[0];
  assign rsp_data = entry_data[0];

  // INVARIANTS
  a_fill_has_entry: assert property (@(posedge clk) disable iff (rst)
    !fill_valid || fill_target != '0);
  a_fill_open_entry: assert property (@(posedge clk) disable iff (rst)
    !fill_valid || fill_start || (fill_target & entry_complete) == '0);

endmodule
