module etc_tb_axi_master
  import kinross_etc_tb_pkg::*;
(
  input  logic        aclk,
  input  bit          abort,        // csr reset: drop the transfer in progress
  input  bit          in_reset,     // core or csr domain in reset: no handshake, outputs low
  input  bit          quiet,        // responses may drop out without a handshake

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 3000;

  typedef enum int {IDLE, WRITE_ADDRESS, WRITE_RESPONSE, READ_ADDRESS, READ_DATA} state_t;

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          lag;
    int          ready_delay;
  } command_t;

  typedef struct {
    bit          done;
    logic [1:0]  response;
    logic [31:0] data;
    longint      first_handshake_ps;
  } result_t;

  command_t    commands [$];
  result_t     results [int];
  int          next_id;
  int          results_stored;
  state_t      state;
  command_t    current;
  int          timer;
  int          wait_left;
  bit          address_done;
  bit          data_done;
  int          errors;
  longint      handshakes;
  longint      current_first_ps;
  longint      first_handshake_ps;   // of the transfer that returned last
  bit          hold_off;             // queued transfers wait for start_now
  bit          ready_hold;           // bready and rready held high
  logic        bready_drive;
  logic        rready_drive;

  assign bready = bready_drive | ready_hold;
  assign rready = rready_drive | ready_hold;

  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;

  initial begin
    state = IDLE;
    next_id = 0;
    results_stored = 0;
    errors = 0;
    handshakes = 0;
    current_first_ps = 0;
    first_handshake_ps = 0;
    hold_off = 0;
    ready_hold = 0;
    timer = 0;
    wait_left = 0;
    address_done = 0;
    data_done = 0;
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready_drive = 0;
    arvalid = 0;
    araddr = '0;
    rready_drive = 0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_bresp = '0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_rdata = '0;
    previous_rresp = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ps axi: %s", $time, message);
  endfunction

  function automatic void store_result(input bit done, input logic [1:0] response, input logic [31:0] data);
    result_t result;
    result.done = done;
    result.response = response;
    result.data = data;
    result.first_handshake_ps = current_first_ps;
    results[current.id] = result;
    results_stored++;
  endfunction

  task automatic finish(input bit done, input logic [1:0] response, input logic [31:0] data);
    store_result(done, response, data);
    state <= IDLE;
  endtask

  task automatic wait_result(input int id, output result_t result);
    while (!results.exists(id)) @(results_stored);
    result = results[id];
    results.delete(id);
    first_handshake_ps = result.first_handshake_ps;
  endtask

  // TRANSFERS
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, input int lag, input int ready_delay,
                       output logic [1:0] response, output bit done);
    command_t command;
    result_t result;
    command.write = 1;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.order = order;
    command.lag = lag;
    command.ready_delay = ready_delay;
    command.id = next_id++;
    commands.push_back(command);
    wait_result(command.id, result);
    response = result.response;
    done = result.done;
  endtask

  task automatic read(input logic [11:0] address, input int ready_delay,
                      output logic [31:0] data, output logic [1:0] response, output bit done);
    command_t command;
    result_t result;
    command.write = 0;
    command.address = address;
    command.data = '0;
    command.strobe = '0;
    command.order = ORDER_TOGETHER;
    command.lag = 0;
    command.ready_delay = ready_delay;
    command.id = next_id++;
    commands.push_back(command);
    wait_result(command.id, result);
    data = result.data;
    response = result.response;
    done = result.done;
  endtask

  function automatic int transfer_phase();
    bit address_active;
    bit data_active;
    address_active = address_done || awvalid;
    data_active = data_done || wvalid;
    case (state)
      WRITE_ADDRESS: begin
        if (address_active && data_active) return PHASE_BOTH;
        if (address_active) return PHASE_ADDRESS;
        if (data_active) return PHASE_DATA;
        return PHASE_NONE;
      end
      WRITE_RESPONSE: return PHASE_RESPONSE;
      READ_ADDRESS: return PHASE_READ_ADDRESS;
      READ_DATA: return PHASE_READ_DATA;
      default: return PHASE_NONE;
    endcase
  endfunction

  // Drops the transfer in progress without a response, as a master reset with the block would.
  // The response rules start again from the next edge.
  task automatic drop_now();
    if (state != IDLE) begin
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready_drive = 0;
      rready_drive = 0;
      store_result(0, '0, '0);
      state = IDLE;
    end
    previous_bvalid = 0;
    previous_rvalid = 0;
  endtask

  // Raises the valids of the next transfer at once, for a transfer offered while aclk stands
  // still in a core reset or between two edges.
  task automatic start_now();
    if (state == IDLE && commands.size() > 0) begin
      current = commands.pop_front();
      current_first_ps = 0;
      timer = 0;
      address_done = 0;
      data_done = 0;
      wait_left = 0;
      if (current.write) begin
        current.order = ORDER_TOGETHER;
        awaddr = current.address;
        wdata = current.data;
        wstrb = current.strobe;
        awvalid = 1;
        wvalid = 1;
        state = WRITE_ADDRESS;
      end else begin
        araddr = current.address;
        arvalid = 1;
        state = READ_ADDRESS;
      end
    end
  endtask

  // HANDSHAKES
  always @(posedge aclk) begin
    bit aw_shake;
    bit w_shake;
    bit b_shake;
    bit ar_shake;
    bit r_shake;

    aw_shake = awvalid && awready === 1'b1;
    w_shake = wvalid && wready === 1'b1;
    b_shake = bvalid === 1'b1 && bready;
    ar_shake = arvalid && arready === 1'b1;
    r_shake = rvalid === 1'b1 && rready;
    if (in_reset && (aw_shake || w_shake || b_shake || ar_shake || r_shake))
      fail($sformatf("handshake while in reset: aw %b w %b b %b ar %b r %b", aw_shake, w_shake, b_shake, ar_shake,
                     r_shake));
    if (in_reset && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0))
      fail($sformatf("outputs while in reset: awready %b wready %b arready %b bvalid %b rvalid %b", awready, wready,
                     arready, bvalid, rvalid));
    if (aw_shake || w_shake || b_shake || ar_shake || r_shake) handshakes++;
    if (state != IDLE && current_first_ps == 0 && (aw_shake || w_shake || ar_shake)) current_first_ps = $time;

    // Response channel rules
    if (!quiet && !in_reset) begin
      if (bvalid === 1'b1 && state != WRITE_RESPONSE) fail("bvalid with no write waiting");
      if (rvalid === 1'b1 && state != READ_DATA) fail("rvalid with no read waiting");
      if (previous_bvalid && !previous_bready && (bvalid !== 1'b1 || bresp !== previous_bresp))
        fail("write response changed before it was taken");
      if (previous_rvalid && !previous_rready && (rvalid !== 1'b1 || rdata !== previous_rdata || rresp !== previous_rresp))
        fail("read response changed before it was taken");
    end
    previous_bvalid = bvalid === 1'b1;
    previous_bready = bready;
    previous_bresp = bresp;
    previous_rvalid = rvalid === 1'b1;
    previous_rready = rready;
    previous_rdata = rdata;
    previous_rresp = rresp;

    timer++;
    if (abort && state != IDLE) begin
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready_drive <= 0;
      rready_drive <= 0;
      finish(0, '0, '0);
    end else if (state != IDLE && timer > TIMEOUT_CYCLES) begin
      fail($sformatf("transfer to %h timed out", current.address));
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready_drive <= 0;
      rready_drive <= 0;
      finish(0, '0, '0);
    end else begin
      case (state)
        IDLE: begin
          if (commands.size() > 0 && !abort && !hold_off) begin
            current = commands.pop_front();
            current_first_ps = 0;
            timer = 0;
            address_done = 0;
            data_done = 0;
            wait_left = (current.order == ORDER_TOGETHER || current.lag > 0) ? current.lag : 1;
            if (current.write) begin
              awaddr <= current.address;
              wdata <= current.data;
              wstrb <= current.strobe;
              awvalid <= current.order != ORDER_DATA_FIRST;
              wvalid <= current.order != ORDER_ADDRESS_FIRST;
              state <= WRITE_ADDRESS;
            end else begin
              araddr <= current.address;
              arvalid <= 1;
              state <= READ_ADDRESS;
            end
          end
        end

        WRITE_ADDRESS: begin
          if (aw_shake) begin
            awvalid <= 0;
            address_done = 1;
          end
          if (w_shake) begin
            wvalid <= 0;
            data_done = 1;
          end
          if (wait_left > 0) begin
            wait_left--;
            if (wait_left == 0) begin
              if (current.order == ORDER_ADDRESS_FIRST && !data_done) wvalid <= 1;
              if (current.order == ORDER_DATA_FIRST && !address_done) awvalid <= 1;
            end
          end
          if (address_done && data_done) begin
            wait_left = current.ready_delay;
            bready_drive <= current.ready_delay == 0;
            state <= WRITE_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (b_shake) begin
            bready_drive <= 0;
            finish(1, bresp, '0);
          end else if (wait_left > 0) begin
            wait_left--;
            if (wait_left == 0) bready_drive <= 1;
          end
        end

        READ_ADDRESS: begin
          if (ar_shake) begin
            arvalid <= 0;
            wait_left = current.ready_delay;
            rready_drive <= current.ready_delay == 0;
            state <= READ_DATA;
          end
        end

        READ_DATA: begin
          if (r_shake) begin
            rready_drive <= 0;
            finish(1, rresp, rdata);
          end else if (wait_left > 0) begin
            wait_left--;
            if (wait_left == 0) rready_drive <= 1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
