module etc_gate_summary
  import etc_gate_check_pkg::*;
(
  input logic scan_en
);

  always @(scan_en) shift = scan_en;

  final begin
    foreach (counts[group]) begin
      $display("GATE GROUP %s: registers %0d loads %0d after_rise %0d reset_ends %0d loads_after_reset %0d resets_clearing %0d holds %0d holds_against_input %0d shifts %0d errors %0d",
               group, counts[group].registers, counts[group].loads, counts[group].loads_after_rise,
               counts[group].reset_ends, counts[group].loads_after_reset, counts[group].resets_clearing,
               counts[group].holds, counts[group].holds_against_input, counts[group].shifts,
               counts[group].errors);
    end
    $display("GATE CHECKS %0d groups %0d errors", counts.num(), total_errors());
  end

endmodule
