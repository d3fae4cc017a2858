// Indexed write buffer holding encoded write quarters until their commands issue.
module etc_write_buffer
  import etc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 wrq_valid,
  input  logic [WBUF_W-1:0]    wrq_entry,
  input  logic [QUARTER_W-1:0] wrq_data,
  input  logic [WBUF_W-1:0]    read_entry,
  output logic [CODE_W-1:0]    read_codeword
);

  logic [CODE_W-1:0]    entry [WBUF_ENTRIES];
  logic                 write_valid;
  logic [WBUF_W-1:0]    write_entry;
  logic [QUARTER_W-1:0] write_data;
  logic [CODE_W-1:0]    write_codeword;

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

  always_ff @(posedge core_clk) begin
    if (wrq_valid) begin
      write_data <= wrq_data;
    end
  end

  // ENCODER
  // Quarters are encoded on the way in, so the issue path only selects an entry.
  etc_ecc_encoder u_encoder (
    .data     (write_data),
    .codeword (write_codeword)
  );

  // ENTRY STORAGE
  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      entry[write_entry] <= write_codeword;
    end
  end

  assign read_codeword = entry[read_entry];

endmodule
