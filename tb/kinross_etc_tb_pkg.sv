package kinross_etc_tb_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // SIZES
  localparam int CHANNELS = 4;
  localparam int SUBARRAYS = etc_pkg::SUBARRAYS;
  localparam int SUB_W = etc_pkg::SUB_W;
  localparam int GROUP_W = etc_pkg::GROUP_W;
  localparam int ROW_W = 12;
  localparam int COL_W = 3;
  localparam int ADDR_W = ROW_W + COL_W + SUB_W;
  localparam int VECTOR_W = 512;
  localparam int QUARTER_W = 128;
  localparam int CODE_W = 144;

  // TSV COMMAND WORD
  localparam int CMD_SUB = 3;
  localparam int CMD_ROW = CMD_SUB + SUB_W;
  localparam int CMD_COL = CMD_ROW + ROW_W;
  localparam int CMD_REF_VALID = CMD_COL + COL_W;
  localparam int CMD_REF_SUB = CMD_REF_VALID + 1;
  localparam int CMD_REF_GROUP = CMD_REF_SUB + SUB_W;
  localparam int CMD_W = CMD_REF_GROUP + GROUP_W;

  // TIMING
  localparam int READ_DELAY = 12;           // command to launching strobe edge, core cycles
  localparam int RETENTION_CYCLES = 64000;
  localparam int REFRESH_INTERVAL = RETENTION_CYCLES / (1 << GROUP_W);   // retention over the row groups
  localparam int DEADLINE_LIMIT = (REFRESH_INTERVAL - 31 - (SUBARRAYS - 1)) / 16 * 16;
  localparam int DEADLINE_RESET = DEADLINE_LIMIT;
  localparam int DEADLINE_MIN = etc_pkg::DEADLINE_MIN;   // smaller REF_DEADLINE values act as this
  localparam int UNCHECKED = 1 << 30;       // deadline value that turns the refresh limits off
  localparam int FIRST_REFRESH_CYCLES = 700; // reset release to each subarray's first refresh
  localparam int DRAIN_CYCLES = 48;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CSR_RESET_CYCLES = 8;      // csr_clk cycles
  localparam int RX_RESET_CYCLES = 64;
  localparam int READY_AFTER_RESET = 140;
  localparam int TABLE_CLEAR_CYCLES = 128;
  localparam int LATENCY_CYCLES = 12;       // strobe edge to reassembly write
  localparam int RELEASE_CYCLES = 2;        // reassembly write edge to the edge that raises cmp_rsp_valid
  localparam int READ_TO_REASSEMBLY = 3;    // buffer read register to reassembly write: syndrome, correction, SRAM
  localparam int ELASTIC_ENTRIES = 12;
  localparam int SEEN_WORDS_LIMIT = 4;      // words the read side sees with the strobe in its specification
  localparam int RESPONSE_BOUND = 5100;     // acceptance to response with cmp_rsp_ready high

  // REGISTERS
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_TRC = 12'h004;
  localparam logic [11:0] REG_TRRD = 12'h008;
  localparam logic [11:0] REG_TRFC = 12'h00C;
  localparam logic [11:0] REG_REF_DEADLINE = 12'h010;
  localparam logic [11:0] REG_SLOT_CYCLES = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_STICKY = 12'h01C;
  localparam logic [11:0] REG_SCHED_LO = 12'h020;
  localparam logic [11:0] REG_SCHED_HI = 12'h024;
  localparam logic [11:0] REG_SCHED_COMMIT = 12'h028;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // AXI4-LITE TRANSFERS
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  // Phase of a transfer when a reset reaches the port
  localparam int PHASE_ADDRESS = 0;         // write address alone
  localparam int PHASE_DATA = 1;            // write data alone
  localparam int PHASE_BOTH = 2;            // write address and data
  localparam int PHASE_RESPONSE = 3;        // write taken, response not yet
  localparam int PHASE_READ_ADDRESS = 4;
  localparam int PHASE_READ_DATA = 5;       // read taken, data not yet
  localparam int PHASE_NONE = 6;
  localparam int PHASES = 7;

  localparam int STICKY_OVERFLOW = 0;
  localparam int STICKY_UNDERFLOW = 4;
  localparam int STICKY_FORCED = 8;
  localparam int STICKY_CONFLICT = 12;
  localparam int STICKY_UNCORRECTED = 16;
  localparam int STICKY_CORRECTED = 20;

  // LANE STATE AS THE SCOREBOARD SEES IT
  localparam int LANE_UP = 0;
  localparam int LANE_UNSURE = 1;           // a quarter may or may not complete with error
  localparam int LANE_DOWN = 2;

  typedef struct {
    bit                  write;
    bit [ADDR_W-1:0]     address;
    bit [VECTOR_W-1:0]   data;
    int                  gap;
    bit                  probe;            // acceptance cycle is logged for the entry-path case
    bit                  directed;
    bit                  directed_error;
    bit                  directed_defined;
    bit [VECTOR_W-1:0]   directed_data;
  } request_t;

  typedef struct {
    longint              serial;
    bit                  write;
    bit [ADDR_W-1:0]     address;
    bit                  interleave;
    bit [VECTOR_W-1:0]   data;
    bit [3:0]            known;
    bit                  must_error;
    bit [3:0]            may_error;
    bit [3:0]            down_quarters;    // accepted while the quarter's lane was down
    bit                  directed;
    bit                  directed_error;
    bit                  directed_defined;
    bit [VECTOR_W-1:0]   directed_data;
    longint              accept_cycle;
    bit [3:0]            launched;
    bit [3:0][63:0]      launch_ps;
    bit [3:0][63:0]      beat_number;      // order of the quarter's beat on its lane
    bit [3:0][63:0]      issue_cycle;      // cycle of the quarter's command on tx_cmd
    longint              stalls_at_accept; // response stalls counted before acceptance
  } expect_t;

  // RANDOM NUMBERS
  // Every process keeps its own splitmix64 stream, so runs repeat whatever the simulator seeds.
  localparam bit [63:0] GOLDEN_GAMMA = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [63:0] mix64(input bit [63:0] state);
    bit [63:0] z;
    z = state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // ADDRESS MAP
  function automatic int unsigned quarter_channel(input bit [ADDR_W-1:0] address, input bit interleave,
                                                  input int quarter);
    return interleave ? int'(address[1:0]) : quarter;
  endfunction

  function automatic bit [ADDR_W-1:0] quarter_local(input bit [ADDR_W-1:0] address, input bit interleave,
                                                    input int quarter);
    return interleave ? {address[ADDR_W-1:2], 2'(quarter)} : address;
  endfunction

  function automatic int unsigned local_subarray(input bit [ADDR_W-1:0] local_address);
    return int'(local_address[SUB_W-1:0]);
  endfunction

  function automatic bit [ADDR_W-1:0] make_local(input int unsigned row, input int unsigned column,
                                                 input int unsigned subarray);
    return {ROW_W'(row), COL_W'(column), SUB_W'(subarray)};
  endfunction

  function automatic int unsigned memory_key(input int unsigned channel, input bit [ADDR_W-1:0] local_address);
    return (channel << 24) | int'(local_address);
  endfunction

endpackage
