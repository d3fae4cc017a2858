// Refresh stagger: sweep of the schedule table and the commit of staged table words.
module etc_refresh_stagger
  import etc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  csr_ready,        // low while the csr registers are in reset
  input  logic [7:0]            cfg_slot_cycles,

  // four-phase commit from the registers
  input  logic                  sched_commit_valid,
  input  logic [7:0]            sched_commit_address,
  input  logic                  sched_commit_last,
  input  logic [63:0]           sched_commit_data,
  output logic                  sched_commit_ack,
  output logic                  sched_loaded,

  // subarrays marked by the current slot, on every channel
  output logic                  mark_valid,
  output logic [SUBARRAYS-1:0]  mark_word
);

  // MACRO PORTS
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  etc_ram_256x64 u_schedule_table (
    .clk        (core_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // SWEEP AND COMMIT ARBITRATION
  // The sweep has the port first. A commit that has lost once wins the next cycle and the sweep's
  // read waits, so a commit is not held off for ever when SLOT_CYCLES is 1.
  logic [7:0]  slot_count;          // cycles to the next slot
  logic [7:0]  sweep_word;
  logic        commit_valid;
  logic        commit_started;
  logic        commit_waited;
  logic        read_return;

  logic        slot_due;
  logic        commit_request;
  logic        commit_grant;
  logic        sweep_grant;
  logic [7:0]  slot_reload;

  assign slot_due = sched_loaded && slot_count == 8'd0;
  assign commit_request = commit_valid && !commit_started;
  assign commit_grant = commit_request && (!slot_due || commit_waited);
  assign sweep_grant = slot_due && !commit_grant;
  assign slot_reload = cfg_slot_cycles == 8'd0 ? 8'd0 : cfg_slot_cycles - 8'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_data <= '0;
      slot_count <= '0;
      sweep_word <= '0;
      commit_valid <= 1'b0;
      commit_started <= 1'b0;
      commit_waited <= 1'b0;
      sched_commit_ack <= 1'b0;
      sched_loaded <= 1'b0;
    end else begin
      commit_valid <= sched_commit_valid;

      ram_enable <= sweep_grant || commit_grant;
      ram_write <= commit_grant;
      if (commit_grant) begin
        ram_address <= sched_commit_address;
        ram_write_data <= sched_commit_data;
      end else if (sweep_grant) begin
        ram_address <= sweep_word;
      end

      // A csr reset discards the staged table, so the table reads as not loaded after it, and
      // refresh falls back to the deadline until a commit loads it again.
      if (!csr_ready) begin
        sched_loaded <= 1'b0;
      end else if (commit_grant) begin
        sched_loaded <= sched_commit_last;
      end
      if (commit_grant) begin
        if (sched_commit_last) begin
          sweep_word <= 8'd0;
          slot_count <= 8'd0;
        end
      end else if (sweep_grant) begin
        sweep_word <= sweep_word + 8'd1;
        slot_count <= slot_reload;
      end else if (sched_loaded && slot_count != 8'd0) begin
        slot_count <= slot_count - 8'd1;
      end

      commit_waited <= commit_request && !commit_grant;
      commit_started <= commit_valid && (commit_started || commit_grant);

      // Acknowledge after the macro has taken the word, and hold until valid falls.
      sched_commit_ack <= (ram_enable && ram_write) || (sched_commit_ack && commit_valid);
    end
  end

  // MARKS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_return <= 1'b0;
      mark_valid <= 1'b0;
      mark_word <= '0;
    end else begin
      read_return <= ram_enable && !ram_write;
      mark_valid <= read_return;
      if (read_return) mark_word <= ram_read_data[SUBARRAYS-1:0];
    end
  end

  // ASSERTIONS
  // The checks start once the core reset has acted, because the synchronized reset is random
  // at power-up. The flag is two-state, so it starts at zero, and only the checks read it.
  bit reset_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_seen <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && reset_seen) begin
      assert (!(commit_grant && sweep_grant));
      assert (!(commit_grant && sched_commit_ack));
    end
  end

endmodule
