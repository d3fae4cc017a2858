// Lane resets in both domains and the down, draining and up states of the lane.
module etc_lane_state
  import etc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst,
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic queue_idle,
  input  logic buffer_fault, // overflow or pointer disagreement

  output logic rx_reset,     // strobe domain: capture and write side
  output logic read_hold,    // core domain: the read side stops reading
  output logic read_reset,   // core domain: read pointer and its synchronizers
  output logic down_request,
  output logic lane_up
);

  localparam int DRAIN_W = $clog2(DRAIN_CYCLES);

  logic               core_reset_launch;
  logic               rx_port_reset;
  logic               rx_core_reset;
  logic [1:0]         rx_release;
  logic               core_port_reset;
  logic               fault_down;
  logic               read_release;
  logic [DRAIN_W-1:0] drain_count;

  // STROBE DOMAIN RESET
  // The core reset is registered once here, so that its crossing into the strobe domain
  // starts at a flop of this partition and not at the port. Like the synchronizers, the
  // register carries the reset itself and has none of its own.
  always_ff @(posedge core_clk) begin
    core_reset_launch <= core_rst | fault_down;
  end

  etc_reset_sync u_rx_port_reset (
    .clk         (rx_clk),
    .rst_n_async (rx_rst_n),
    .rst         (rx_port_reset)
  );

  etc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_rx_core_reset (
    .clk (rx_clk),
    .rst (rx_port_reset),
    .d   (core_reset_launch),
    .q   (rx_core_reset)
  );

  // The write side enters reset two strobe cycles after the core side has stopped reading,
  // so no read sees the write pointer jump back to zero. Like the reset synchronizers,
  // these flops carry the reset itself, active low, and have none of their own.
  always_ff @(posedge rx_clk) begin
    rx_release <= {rx_release[0], ~(rx_port_reset | rx_core_reset)};
  end

  assign rx_reset = ~rx_release[1];

  // CORE DOMAIN RESET
  // The read pointer is reset only while the core sees the write side in reset, so neither
  // side ever samples the other's pointer jumping. The read side leaves reset after the
  // write side has, and starts from the reset values of both pointers.
  etc_reset_sync u_core_port_reset (
    .clk         (core_clk),
    .rst_n_async (rx_rst_n),
    .rst         (core_port_reset)
  );

  etc_reset_sync u_write_side_reset (
    .clk         (core_clk),
    .rst_n_async (rx_release[1]),
    .rst         (read_reset)
  );

  // BUFFER FAULT
  // A fault takes the lane down and resets the write side through the registered core reset.
  // The request ends once the core sees the write side in reset, and the lane then comes up as
  // after a lane reset.
  always_ff @(posedge core_clk) begin
    if (core_rst | read_reset) begin
      fault_down <= 1'b0;
    end else if (buffer_fault) begin
      fault_down <= 1'b1;
    end
  end

  assign down_request = core_port_reset | read_reset | fault_down;

  // LANE STATE
  // Down, draining, then up with the tag queue idle
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_release <= 1'b0;
      drain_count <= DRAIN_W'(DRAIN_CYCLES - 1);
      lane_up <= 1'b0;
    end else begin
      read_release <= ~down_request;
      if (read_hold) begin
        drain_count <= DRAIN_W'(DRAIN_CYCLES - 1);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
      lane_up <= ~down_request & ~read_hold & (drain_count == '0) & (lane_up | queue_idle);
    end
  end

  assign read_hold = ~read_release;

endmodule
