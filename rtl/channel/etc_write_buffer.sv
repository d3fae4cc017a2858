// Indexed write buffer holding encoded write quarters until their commands issue.
module etc_write_buffer
  import etc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,
  input  logic                 wrq_valid,
  input  logic [WBUF_W-1:0]    wrq_entry,
  input  logic [QUARTER_W-1:0] wrq_data,
  input  logic [WBUF_W-1:0]    read_entry,
  output logic [CODE_W-1:0]    read_codeword
);

  // Each entry has a clock gate of its own, so the array has several clocked drivers. It is
  // packed, so that no tool reads it as a memory with one write port a clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [WBUF_ENTRIES-1:0][CODE_W-1:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [WBUF_ENTRIES-1:0] entry_load;
  logic [WBUF_ENTRIES-1:0] entry_clock;
  logic                    write_valid;
  logic [WBUF_W-1:0]       write_entry;
  logic [QUARTER_W-1:0]    write_data;
  logic                    write_data_clock;
  logic [CODE_W-1:0]       write_codeword;

  // INPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      write_entry <= '0;
    end else begin
      write_valid <= wrq_valid;
      write_entry <= wrq_entry;
    end
  end

  // This gate takes its enable from the port, which the top launches from a register.
  etc_clock_gate u_write_data_gate (
    .clk         (core_clk),
    .enable      (wrq_valid),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= wrq_data;
  end

  // ENCODER
  // Quarters are encoded on the way in, so the issue path only selects an entry.
  etc_ecc_encoder u_encoder (
    .data     (write_data),
    .codeword (write_codeword)
  );

  // ENTRY STORAGE
  for (genvar k = 0; k < WBUF_ENTRIES; k++) begin : g_entry
    assign entry_load[k] = write_valid && (write_entry == WBUF_W'(k));

    etc_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      entry[k] <= write_codeword;
    end
  end

  assign read_codeword = entry[read_entry];

endmodule
