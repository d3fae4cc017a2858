module etc_gate_check
  import etc_gate_check_pkg::*;
#(
  parameter string            GROUP = "",
  parameter int               WIDTH = 1,
  parameter bit               HAS_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input logic             clk,
  input logic             reset,      // synchronous reset of the register's domain
  input logic             load,       // load condition as the specification states it
  input logic [WIDTH-1:0] next,       // the register's input
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] expected;
  string            cause;
  bit               expecting = 1'b0;
  bit               reset_seen = 1'b0;
  bit               released = 1'b0;
  bit               load_before = 1'b0;
  bit               reset_before = 1'b1;

  initial add_register(GROUP);

  // A scan shift clocks every gated register, so it loads no matter what. An edge is not
  // checked if scan_en was high at any time since the edge before, because scan_en can move in
  // the same time step as a strobe edge. The check starts again from the register's value at
  // the first edge after the shift.
  bit shift_seen = 1'b0;

  always @(shift) if (shift !== 1'b0) shift_seen = 1'b1;

  // The register is compared at each free clock edge with what the edge before should have left
  // in it. Values are read in the active region, before any flop of this edge has taken its
  // new value, gated or not.
  always @(posedge clk) begin
    if (shift_seen || shift !== 1'b0) begin
      counts[GROUP].shifts++;
      expecting = 1'b0;
      load_before = 1'b0;
      shift_seen = shift !== 1'b0;
    end else begin
      check_edge();
    end
  end

  task automatic check_edge();
    if (reset === 1'b1) reset_seen = 1'b1;
    if (reset_seen && reset === 1'b0) released = 1'b1;

    // COMPARE
    if (expecting && value !== expected && note_error(GROUP))
      $error("gate check %s: %m holds %h, expected %h (%s)", GROUP, value, expected, cause);

    // COVERAGE
    if (released && reset === 1'b0) begin
      if (reset_before) counts[GROUP].reset_ends++;
      if (load === 1'b1) begin
        counts[GROUP].loads++;
        if (!load_before && !reset_before) counts[GROUP].loads_after_rise++;
        if (reset_before) counts[GROUP].loads_after_reset++;
      end else if (load === 1'b0) begin
        counts[GROUP].holds++;
        if (next !== value) counts[GROUP].holds_against_input++;
      end
    end
    if (HAS_RESET && reset_seen && reset === 1'b1 && !$isunknown(value) && value !== RESET_VALUE) counts[GROUP].resets_clearing++;

    // EXPECTATION FOR THE NEXT EDGE
    // Nothing is expected before the domain's first reset, since power-up leaves the load
    // condition unknown. After the first release an unknown condition is an error.
    expecting = 1'b0;
    if (reset_seen) begin
      if (reset === 1'b1 && HAS_RESET) begin
        expected = RESET_VALUE;
        cause = "reset";
        expecting = 1'b1;
      end else if (reset !== 1'b0 && reset !== 1'b1) begin
        if (released && note_error(GROUP)) $error("gate check %s: %m reset unknown", GROUP);
      end else if (load === 1'b1) begin
        expected = next;
        cause = reset === 1'b1 ? "load in reset" : reset_before ? "load in the first cycle after reset"
              : load_before ? "load" : "load after the condition rose";
        expecting = 1'b1;
      end else if (load === 1'b0) begin
        expected = value;
        cause = reset === 1'b1 ? "hold in reset" : reset_before ? "hold in the first cycle after reset" : "hold";
        expecting = 1'b1;
      end else if (released && reset === 1'b0 && note_error(GROUP)) begin
        $error("gate check %s: %m load condition unknown", GROUP);
      end
    end
    load_before = load === 1'b1;
    reset_before = reset !== 1'b0;
  endtask

endmodule
