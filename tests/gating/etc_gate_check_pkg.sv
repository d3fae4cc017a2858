package etc_gate_check_pkg;

  // COUNTS PER GROUP
  typedef struct {
    int unsigned registers;
    int unsigned loads;
    int unsigned loads_after_rise;      // load in the first cycle after the load condition rose
    int unsigned reset_ends;            // first cycle after a reset of the domain
    int unsigned loads_after_reset;     // load in that cycle
    int unsigned resets_clearing;       // reset edges that found the register away from its reset value
    int unsigned holds;
    int unsigned holds_against_input;   // hold while the register's input differed from it
    int unsigned shifts;                // edges in a scan shift, which are not checked
    int unsigned errors;
  } group_counts_t;

  group_counts_t counts [string];
  int unsigned   reported = 0;
  logic          shift = 1'b0;          // scan_en of the top, which opens every gate

  localparam int REPORT_LIMIT = 20;

  function automatic void add_register(input string group);
    if (!counts.exists(group)) counts[group] = '{default: 0};
    counts[group].registers++;
  endfunction

  function automatic bit note_error(input string group);
    counts[group].errors++;
    reported++;
    return reported <= REPORT_LIMIT;
  endfunction

  function automatic int unsigned total_errors();
    int unsigned sum = 0;
    foreach (counts[group]) sum += counts[group].errors;
    return sum;
  endfunction

endpackage
