diff -ruN -x '*.pyc' -x __pycache__ a/rtl/models/ICGx1_ASAP7_75t_R.sv b/rtl/models/ICGx1_ASAP7_75t_R.sv
--- a/rtl/models/ICGx1_ASAP7_75t_R.sv
+++ b/rtl/models/ICGx1_ASAP7_75t_R.sv
@@ -0,0 +1,19 @@
+// Behavioural model of the kit's integrated clock gate, for simulation of the RTL.
+module ICGx1_ASAP7_75t_R (
+  input  logic CLK,
+  input  logic ENA,
+  input  logic SE,
+  output logic GCLK
+);
+
+  logic enable_latched;
+
+  always_latch begin
+    if (!CLK) begin
+      enable_latched = ENA | SE;
+    end
+  end
+
+  assign GCLK = CLK & enable_latched;
+
+endmodule
diff -ruN -x '*.pyc' -x __pycache__ a/rtl/top/etc_clock_gate.sv b/rtl/top/etc_clock_gate.sv
--- a/rtl/top/etc_clock_gate.sv
+++ b/rtl/top/etc_clock_gate.sv
@@ -0,0 +1,16 @@
+// Clock gate: the kit's integrated cell, whose latch takes the enable while the clock is low.
+module etc_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx1_ASAP7_75t_R u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff -ruN -x '*.pyc' -x __pycache__ a/rtl/top/etc_clocking.sv b/rtl/top/etc_clocking.sv
--- a/rtl/top/etc_clocking.sv
+++ b/rtl/top/etc_clocking.sv
@@ -4,9 +4,12 @@
   input  logic core_rst_n,
   input  logic csr_rst_n,
   input  logic scan_mode,
+  input  logic scan_en,
   output logic core_rst,
   output logic csr_clk,
   output logic csr_rst,
+  output logic csr_output_block,
+  output logic csr_clk_out,
   output logic csr_ready
 );
 
@@ -68,10 +71,26 @@
 
   // csr_block enters csr_rst from core_clk, because csr_clk is stopped during the core reset
   // and no csr_clk flop is defined then. It rises only once the divider is held, and it falls
-  // while csr_hold_sampled still holds csr_rst. No csr_clk_out edge takes one of its changes
-  // at the AXI4-Lite outputs, so that path takes no setup check.
+  // while csr_hold_sampled still holds csr_rst.
   assign csr_rst = csr_port_rst | csr_hold_sampled | csr_block;
 
+  // CSR PORT
+  // The AXI4-Lite outputs are masked by csr_clk registers alone. At the first csr_clk edge after
+  // the divider restarts those registers still hold their state from before the core reset, so
+  // the port clock is gated while csr_block holds and that edge and the next never leave the
+  // block. The first edge that does leave finds csr_hold_sampled set. The gate opens for the
+  // shift only, because in scan mode csr_clk keeps running through a core reset and its first
+  // edges after the reset acts would show the outputs from before it. core_rst closes the gate
+  // one edge before csr_block does, for the same reason.
+  assign csr_output_block = csr_port_rst | csr_hold_sampled;
+
+  etc_clock_gate u_csr_port_gate (
+    .clk         (csr_clk),
+    .enable      (~(csr_block | core_rst)),
+    .test_enable (scan_en),
+    .gated_clk   (csr_clk_out)
+  );
+
   // CSR READY IN THE CORE DOMAIN
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
diff -ruN -x '*.pyc' -x __pycache__ a/rtl/top/etc_csr.sv b/rtl/top/etc_csr.sv
--- a/rtl/top/etc_csr.sv
+++ b/rtl/top/etc_csr.sv
@@ -6,6 +6,7 @@
   input  logic                 core_rst,
   input  logic                 csr_clk,
   input  logic                 csr_rst,
+  input  logic                 csr_output_block,
   input  logic                 axi_awvalid,
   output logic                 axi_awready,
   input  logic [11:0]          axi_awaddr,
@@ -289,12 +290,13 @@
 
   // HANDSHAKE OUTPUTS
   // Forced low while the csr domain is in reset, so that no transfer completes against a flop
-  // that has not yet been cleared.
-  assign axi_awready = !write_address_held && !csr_rst;
-  assign axi_wready = !write_data_held && !csr_rst;
-  assign axi_bvalid = write_response_valid && !csr_rst;
+  // that has not yet been cleared. The mask holds csr_clk registers only, so that these outputs
+  // are launched by csr_clk alone.
+  assign axi_awready = !write_address_held && !csr_output_block;
+  assign axi_wready = !write_data_held && !csr_output_block;
+  assign axi_bvalid = write_response_valid && !csr_output_block;
   assign axi_bresp = write_response;
-  assign axi_arready = !read_address_held && !csr_rst;
-  assign axi_rvalid = read_response_valid && !csr_rst;
+  assign axi_arready = !read_address_held && !csr_output_block;
+  assign axi_rvalid = read_response_valid && !csr_output_block;
 
 endmodule
diff -ruN -x '*.pyc' -x __pycache__ a/rtl/top/kinross_etc.sv b/rtl/top/kinross_etc.sv
--- a/rtl/top/kinross_etc.sv
+++ b/rtl/top/kinross_etc.sv
@@ -79,20 +79,22 @@
   logic csr_clk;
   logic csr_rst;
   logic csr_ready;
+  logic csr_output_block;
 
   etc_clocking u_clocking (
-    .core_clk   (core_clk),
-    .core_rst_n (core_rst_n),
-    .csr_rst_n  (csr_rst_n),
-    .scan_mode  (scan_mode),
-    .core_rst   (core_rst),
-    .csr_clk    (csr_clk),
-    .csr_rst    (csr_rst),
-    .csr_ready  (csr_ready)
+    .core_clk         (core_clk),
+    .core_rst_n       (core_rst_n),
+    .csr_rst_n        (csr_rst_n),
+    .scan_mode        (scan_mode),
+    .scan_en          (scan_en),
+    .core_rst         (core_rst),
+    .csr_clk          (csr_clk),
+    .csr_rst          (csr_rst),
+    .csr_output_block (csr_output_block),
+    .csr_clk_out      (csr_clk_out),
+    .csr_ready        (csr_ready)
   );
 
-  assign csr_clk_out = csr_clk;
-
   // CONFIGURATION AND STATUS
   logic                                 cfg_interleave;
   logic [TRC_W-1:0]                     cfg_trc;
@@ -120,6 +122,7 @@
     .core_rst             (core_rst),
     .csr_clk              (csr_clk),
     .csr_rst              (csr_rst),
+    .csr_output_block     (csr_output_block),
     .axi_awvalid          (axi_awvalid),
     .axi_awready          (axi_awready),
     .axi_awaddr           (axi_awaddr),
diff -ruN -x '*.pyc' -x __pycache__ a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -2,6 +2,9 @@
 # The bench runs from the project root, once per run below, with +period_ns=1 last.
 
 TB_BUILD = $(BUILD)/tb
+# The runs recurse into the makefile that make was started with, whether that includes this one
+# or is this one.
+TB_MAKEFILE := $(firstword $(MAKEFILE_LIST))
 TB_TOP = kinross_etc_tb
 TB_RTL = rtl/common/etc_pkg.sv rtl/common/etc_sync.sv rtl/common/etc_reset_sync.sv \
          $(sort $(wildcard rtl/models/*.sv)) $(sort $(wildcard rtl/channel/*.sv)) \
@@ -17,7 +20,10 @@
                      --x-assign unique --x-initial unique --timescale 1ns/1ps
 
 # RUNS
+# Sign-off takes at most 12 runs, so the AXI4-Lite reset cases of release 1.1 run inside resets and
+# resets_random. The csr_* runs give them alone.
 TB_RUNS = workload wander order ecc backpressure sparse resets reset_all refresh credits mixed resets_random
+TB_ALONE = csr_resets csr_resets_random csr_resets_capture
 TB_ARGS_workload = +test=workload +seed=1
 TB_ARGS_wander = +test=wander +seed=2
 TB_ARGS_order = +test=order +seed=3
@@ -30,8 +36,11 @@
 TB_ARGS_credits = +test=credits +seed=10
 TB_ARGS_mixed = +test=mixed +seed=11 +verilator+rand+reset+2
 TB_ARGS_resets_random = +test=resets +seed=12 +verilator+rand+reset+2
+TB_ARGS_csr_resets = +test=csr_resets +seed=13
+TB_ARGS_csr_resets_random = +test=csr_resets +seed=14 +verilator+rand+reset+2
+TB_ARGS_csr_resets_capture = +test=csr_resets_capture +seed=15
 
-.PHONY: sim model-test cases $(addprefix sim-,$(TB_RUNS))
+.PHONY: sim model-test cases $(addprefix sim-,$(TB_RUNS) $(TB_ALONE))
 
 $(TB_SIM): $(TB_RTL) $(TB_FILES)
 	@mkdir -p $(TB_BUILD)
@@ -39,8 +48,8 @@
 	  $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || { tail -20 $(TB_BUILD)/build.log; exit 1; }
 
 # A run passes when its last line of its own is BENCH PASS and nothing failed on the way.
-.PHONY: $(addprefix tb-run-,$(TB_RUNS))
-$(addprefix tb-run-,$(TB_RUNS)): tb-run-%: $(TB_SIM) $(TB_CASES)
+.PHONY: $(addprefix tb-run-,$(TB_RUNS) $(TB_ALONE))
+$(addprefix tb-run-,$(TB_RUNS) $(TB_ALONE)): tb-run-%: $(TB_SIM) $(TB_CASES)
 	@/usr/bin/time -f '%e' -o $(TB_BUILD)/$*.seconds $(TB_SIM) $(TB_ARGS_$*) +period_ns=1 \
 	  > $(TB_BUILD)/$*.log 2>&1; \
 	if grep -v '^- ' $(TB_BUILD)/$*.log | tail -1 | grep -qx 'BENCH PASS' && \
@@ -51,14 +60,14 @@
 	  grep -m 3 'ERROR\|%Error' $(TB_BUILD)/$*.log; touch $(TB_BUILD)/failed; \
 	fi; grep '^FIGURE' $(TB_BUILD)/$*.log | sed 's/^/  /'
 
-$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_SIM) $(TB_CASES)
+$(addprefix sim-,$(TB_RUNS) $(TB_ALONE)): sim-%: $(TB_SIM) $(TB_CASES)
 	@rm -f $(TB_BUILD)/failed
-	@$(MAKE) --no-print-directory tb-run-$*
+	@$(MAKE) --no-print-directory -f $(TB_MAKEFILE) tb-run-$*
 	@test ! -e $(TB_BUILD)/failed
 
 sim: $(TB_SIM) $(TB_CASES)
 	@rm -f $(TB_BUILD)/failed
-	@for run in $(TB_RUNS); do $(MAKE) --no-print-directory tb-run-$$run; done
+	@for run in $(TB_RUNS); do $(MAKE) --no-print-directory -f $(TB_MAKEFILE) tb-run-$$run; done
 	@test ! -e $(TB_BUILD)/failed
 
 # REFERENCE MODEL
diff -ruN -x '*.pyc' -x __pycache__ a/tb/etc_tb_axi_master.sv b/tb/etc_tb_axi_master.sv
--- a/tb/etc_tb_axi_master.sv
+++ b/tb/etc_tb_axi_master.sv
@@ -3,7 +3,7 @@
 (
   input  logic        aclk,
   input  bit          abort,        // csr reset: drop the transfer in progress
-  input  bit          in_reset,     // csr domain in reset: no handshake may complete
+  input  bit          in_reset,     // core or csr domain in reset: no handshake, outputs low
   input  bit          quiet,        // responses may drop out without a handshake
 
   output logic        awvalid,
@@ -28,14 +28,12 @@
   timeunit 1ps;
   timeprecision 1ps;
 
-  localparam int ORDER_TOGETHER = 0;
-  localparam int ORDER_ADDRESS_FIRST = 1;
-  localparam int ORDER_DATA_FIRST = 2;
   localparam int TIMEOUT_CYCLES = 3000;
 
   typedef enum int {IDLE, WRITE_ADDRESS, WRITE_RESPONSE, READ_ADDRESS, READ_DATA} state_t;
 
   typedef struct {
+    int          id;
     bit          write;
     logic [11:0] address;
     logic [31:0] data;
@@ -49,10 +47,13 @@
     bit          done;
     logic [1:0]  response;
     logic [31:0] data;
+    longint      first_handshake_ps;
   } result_t;
 
   command_t    commands [$];
-  result_t     results [$];
+  result_t     results [int];
+  int          next_id;
+  int          results_stored;
   state_t      state;
   command_t    current;
   int          timer;
@@ -61,6 +62,15 @@
   bit          data_done;
   int          errors;
   longint      handshakes;
+  longint      current_first_ps;
+  longint      first_handshake_ps;   // of the transfer that returned last
+  bit          hold_off;             // queued transfers wait for start_now
+  bit          ready_hold;           // bready and rready held high
+  logic        bready_drive;
+  logic        rready_drive;
+
+  assign bready = bready_drive | ready_hold;
+  assign rready = rready_drive | ready_hold;
 
   logic        previous_bvalid;
   logic        previous_bready;
@@ -72,8 +82,14 @@
 
   initial begin
     state = IDLE;
+    next_id = 0;
+    results_stored = 0;
     errors = 0;
     handshakes = 0;
+    current_first_ps = 0;
+    first_handshake_ps = 0;
+    hold_off = 0;
+    ready_hold = 0;
     timer = 0;
     wait_left = 0;
     address_done = 0;
@@ -83,10 +99,10 @@
     wvalid = 0;
     wdata = '0;
     wstrb = '0;
-    bready = 0;
+    bready_drive = 0;
     arvalid = 0;
     araddr = '0;
-    rready = 0;
+    rready_drive = 0;
     previous_bvalid = 0;
     previous_bready = 0;
     previous_bresp = '0;
@@ -101,15 +117,28 @@
     if (errors <= 20) $display("ERROR %0t ps axi: %s", $time, message);
   endfunction
 
-  task automatic finish(input bit done, input logic [1:0] response, input logic [31:0] data);
+  function automatic void store_result(input bit done, input logic [1:0] response, input logic [31:0] data);
     result_t result;
     result.done = done;
     result.response = response;
     result.data = data;
-    results.push_back(result);
+    result.first_handshake_ps = current_first_ps;
+    results[current.id] = result;
+    results_stored++;
+  endfunction
+
+  task automatic finish(input bit done, input logic [1:0] response, input logic [31:0] data);
+    store_result(done, response, data);
     state <= IDLE;
   endtask
 
+  task automatic wait_result(input int id, output result_t result);
+    while (!results.exists(id)) @(results_stored);
+    result = results[id];
+    results.delete(id);
+    first_handshake_ps = result.first_handshake_ps;
+  endtask
+
   // TRANSFERS
   task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        input int order, input int lag, input int ready_delay,
@@ -123,9 +152,9 @@
     command.order = order;
     command.lag = lag;
     command.ready_delay = ready_delay;
+    command.id = next_id++;
     commands.push_back(command);
-    wait (results.size() > 0);
-    result = results.pop_front();
+    wait_result(command.id, result);
     response = result.response;
     done = result.done;
   endtask
@@ -141,19 +170,55 @@
     command.order = ORDER_TOGETHER;
     command.lag = 0;
     command.ready_delay = ready_delay;
+    command.id = next_id++;
     commands.push_back(command);
-    wait (results.size() > 0);
-    result = results.pop_front();
+    wait_result(command.id, result);
     data = result.data;
     response = result.response;
     done = result.done;
   endtask
 
+  function automatic int transfer_phase();
+    bit address_active;
+    bit data_active;
+    address_active = address_done || awvalid;
+    data_active = data_done || wvalid;
+    case (state)
+      WRITE_ADDRESS: begin
+        if (address_active && data_active) return PHASE_BOTH;
+        if (address_active) return PHASE_ADDRESS;
+        if (data_active) return PHASE_DATA;
+        return PHASE_NONE;
+      end
+      WRITE_RESPONSE: return PHASE_RESPONSE;
+      READ_ADDRESS: return PHASE_READ_ADDRESS;
+      READ_DATA: return PHASE_READ_DATA;
+      default: return PHASE_NONE;
+    endcase
+  endfunction
+
+  // Drops the transfer in progress without a response, as a master reset with the block would.
+  // The response rules start again from the next edge.
+  task automatic drop_now();
+    if (state != IDLE) begin
+      awvalid = 0;
+      wvalid = 0;
+      arvalid = 0;
+      bready_drive = 0;
+      rready_drive = 0;
+      store_result(0, '0, '0);
+      state = IDLE;
+    end
+    previous_bvalid = 0;
+    previous_rvalid = 0;
+  endtask
+
   // Raises the valids of the next transfer at once, for a transfer offered while aclk stands
-  // still in a core reset.
+  // still in a core reset or between two edges.
   task automatic start_now();
     if (state == IDLE && commands.size() > 0) begin
       current = commands.pop_front();
+      current_first_ps = 0;
       timer = 0;
       address_done = 0;
       data_done = 0;
@@ -188,8 +253,13 @@
     ar_shake = arvalid && arready === 1'b1;
     r_shake = rvalid === 1'b1 && rready;
     if (in_reset && (aw_shake || w_shake || b_shake || ar_shake || r_shake))
-      fail("handshake completed while the csr domain is in reset");
+      fail($sformatf("handshake while in reset: aw %b w %b b %b ar %b r %b", aw_shake, w_shake, b_shake, ar_shake,
+                     r_shake));
+    if (in_reset && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0 || bvalid !== 1'b0 || rvalid !== 1'b0))
+      fail($sformatf("outputs while in reset: awready %b wready %b arready %b bvalid %b rvalid %b", awready, wready,
+                     arready, bvalid, rvalid));
     if (aw_shake || w_shake || b_shake || ar_shake || r_shake) handshakes++;
+    if (state != IDLE && current_first_ps == 0 && (aw_shake || w_shake || ar_shake)) current_first_ps = $time;
 
     // Response channel rules
     if (!quiet && !in_reset) begin
@@ -213,22 +283,23 @@
       awvalid <= 0;
       wvalid <= 0;
       arvalid <= 0;
-      bready <= 0;
-      rready <= 0;
+      bready_drive <= 0;
+      rready_drive <= 0;
       finish(0, '0, '0);
     end else if (state != IDLE && timer > TIMEOUT_CYCLES) begin
       fail($sformatf("transfer to %h timed out", current.address));
       awvalid <= 0;
       wvalid <= 0;
       arvalid <= 0;
-      bready <= 0;
-      rready <= 0;
+      bready_drive <= 0;
+      rready_drive <= 0;
       finish(0, '0, '0);
     end else begin
       case (state)
         IDLE: begin
-          if (commands.size() > 0 && !abort) begin
+          if (commands.size() > 0 && !abort && !hold_off) begin
             current = commands.pop_front();
+            current_first_ps = 0;
             timer = 0;
             address_done = 0;
             data_done = 0;
@@ -266,18 +337,18 @@
           end
           if (address_done && data_done) begin
             wait_left = current.ready_delay;
-            bready <= current.ready_delay == 0;
+            bready_drive <= current.ready_delay == 0;
             state <= WRITE_RESPONSE;
           end
         end
 
         WRITE_RESPONSE: begin
           if (b_shake) begin
-            bready <= 0;
+            bready_drive <= 0;
             finish(1, bresp, '0);
           end else if (wait_left > 0) begin
             wait_left--;
-            if (wait_left == 0) bready <= 1;
+            if (wait_left == 0) bready_drive <= 1;
           end
         end
 
@@ -285,18 +356,18 @@
           if (ar_shake) begin
             arvalid <= 0;
             wait_left = current.ready_delay;
-            rready <= current.ready_delay == 0;
+            rready_drive <= current.ready_delay == 0;
             state <= READ_DATA;
           end
         end
 
         READ_DATA: begin
           if (r_shake) begin
-            rready <= 0;
+            rready_drive <= 0;
             finish(1, rresp, rdata);
           end else if (wait_left > 0) begin
             wait_left--;
-            if (wait_left == 0) rready <= 1;
+            if (wait_left == 0) rready_drive <= 1;
           end
         end
 
diff -ruN -x '*.pyc' -x __pycache__ a/tb/kinross_etc_tb.sv b/tb/kinross_etc_tb.sv
--- a/tb/kinross_etc_tb.sv
+++ b/tb/kinross_etc_tb.sv
@@ -54,6 +54,7 @@
   logic [3:0]          rx_valid;
   logic [15:0]         scan_out;
   logic                scan_mode = 0;
+  logic                scan_en = 0;
 
   // BENCH CONTROLS
   // Tests change these at falling edges; the clocked processes below read them at rising edges.
@@ -64,7 +65,6 @@
   int                  quarters_holds = 0;
   int                  ready_low_holds = 0;
   int                  response_low_holds = 0;
-  int                  axi_low_holds = 0;
   bit                  axi_abort = 0;
   bit                  axi_quiet = 1;
   int                  axi_quiet_holds = 0;
@@ -144,7 +144,7 @@
     .rx_valid1     (rx_valid[1]),
     .rx_valid2     (rx_valid[2]),
     .rx_valid3     (rx_valid[3]),
-    .scan_en       (1'b0),
+    .scan_en       (scan_en),
     .scan_mode     (scan_mode),
     .scan_in       (16'h0000),
     .scan_out      (scan_out)
@@ -216,14 +216,6 @@
     .age_limit, .interval_limit,
     .launch_toggle(launch_toggle[3]), .launch_local(launch_local[3]), .launch_edge_ps(launch_edge_ps[3]));
 
-  // AXI4-LITE MASTER
-  etc_tb_axi_master u_axi (
-    .aclk(csr_clk_out), .abort(axi_abort), .in_reset(axi_low_holds > 0), .quiet(axi_quiet || axi_quiet_holds > 0),
-    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr), .wvalid(axi_wvalid), .wready(axi_wready),
-    .wdata(axi_wdata), .wstrb(axi_wstrb), .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
-    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr), .rvalid(axi_rvalid), .rready(axi_rready),
-    .rdata(axi_rdata), .rresp(axi_rresp));
-
   // RANDOM STREAMS
   localparam int TEST = 0;
   localparam int DRIVER = 1;
@@ -261,6 +253,150 @@
     return errors + u_axi.errors + u_edram0.errors + u_edram1.errors + u_edram2.errors + u_edram3.errors;
   endfunction
 
+  // CSR_CLK_OUT AND THE RESET TIMELINE AT THE PORTS
+  // Core edge n comes at (n - 1) x period + period / 2, and cycle reads n after it. Edge a is the
+  // first to sample core_rst_n low and edge b the first to sample it high again. The bench moves
+  // the ports between edges, so they are sampled at rising edges and judged at the falling edge
+  // that follows, which also sets the state of the next csr_clk_out edge.
+  localparam int PORT_FREE = 0;
+  localparam int PORT_EITHER = 1;          // the interface leaves open whether the edge is in reset
+  localparam int PORT_RESET = 2;
+
+  bit      core_port_high = 1;             // core_rst_n at the last edge
+  longint  edge_a = -1;
+  longint  edge_b = -1;
+  bit      rhythm_lost = 0;
+  longint  rise_ps = -1;
+  longint  fall_ps = -1;
+  bit      scan_at_rise = 0;
+  bit      scan_at_fall = 0;
+  bit      core_sample = 0;
+  bit      csr_sample = 0;
+  bit      scan_sample = 0;
+  bit      scan_before = 0;
+  bit      shift_sample = 0;
+  bit      shift_before = 0;
+  bit      csr_port_high = 1;              // csr_rst_n at the last csr_clk edge
+  int      csr_run = 2;                    // csr_clk edges since csr_rst_n last changed there
+  int      port_state = PORT_FREE;         // of the next csr_clk_out edge
+  int      capture_state = PORT_FREE;      // the same in scan capture, with csr_clk on core_clk
+
+  function automatic longint edge_ps(input longint number);
+    return (number - 1) * period_ps + period_ps / 2;
+  endfunction
+
+  // Pulse widths, for pulses that start and end outside scan mode. In a netlist a shift leaves
+  // shift data in every flop, the divider and the reset synchronizers included, so the two
+  // core_clk edges after scan mode ends are a new start, as at power-up.
+  longint scan_exit_ps = -1;
+
+  always @(negedge scan_mode) scan_exit_ps = $time;
+
+  function automatic bit after_scan_exit();
+    return scan_exit_ps >= 0 && $time - scan_exit_ps <= 2 * period_ps;
+  endfunction
+
+  always @(posedge csr_clk_out) begin
+    if ($time > 0) begin
+      if (!scan_mode && !scan_at_fall && !after_scan_exit() && fall_ps >= 0 && $time - fall_ps < period_ps)
+        fail($sformatf("csr_clk_out low for only %0d ps", $time - fall_ps));
+      if (!scan_mode && !after_scan_exit() && ($time < period_ps / 2 || ($time - period_ps / 2) % period_ps != 0))
+        fail("csr_clk_out rose between core_clk edges");
+      rise_ps = $time;
+      scan_at_rise = scan_mode;
+    end
+  end
+
+  always @(negedge csr_clk_out) begin
+    if ($time > 0) begin
+      if (!scan_mode && !scan_at_rise && !after_scan_exit() && rise_ps >= 0 && $time - rise_ps < period_ps)
+        fail($sformatf("csr_clk_out high for only %0d ps", $time - rise_ps));
+      fall_ps = $time;
+      scan_at_fall = scan_mode;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    core_sample = core_rst_n;
+    csr_sample = csr_rst_n;
+    scan_before = scan_sample;
+    scan_sample = scan_mode;
+    shift_before = shift_sample;
+    shift_sample = scan_mode && scan_en;
+  end
+
+  always @(negedge core_clk) begin
+    longint core_edge;
+    bit     rose;
+    bit     stopped;
+    bit     running;
+    bit     csr_edge;
+    int     core_state;
+    int     csr_state;
+    core_edge = cycle;
+    rose = rise_ps == edge_ps(core_edge);
+
+    if (!core_sample && core_port_high) edge_a = core_edge;
+    if (core_sample && !core_port_high) begin
+      edge_b = core_edge;
+      rhythm_lost = 0;
+    end
+    core_port_high = core_sample;
+    if (scan_sample) rhythm_lost = 1;
+
+    // Stopped from a + 2 to b + 11, then rising at b + 12 and every second edge up to the next a + 1
+    stopped = core_port_high ? (edge_b > edge_a && core_edge <= edge_b + 11) : core_edge >= edge_a + 2;
+    running = edge_b > 0 && !rhythm_lost && core_edge >= edge_b + 12 &&
+              (core_port_high || core_edge <= edge_a + 1);
+    if (!scan_sample && !scan_before) begin
+      if (stopped && rose) begin
+        if (core_port_high) fail($sformatf("csr_clk_out rose at b + %0d of a core reset", core_edge - edge_b));
+        else fail($sformatf("csr_clk_out rose at a + %0d of a core reset", core_edge - edge_a));
+      end else if (running && rose != ((core_edge - edge_b) % 2 == 0)) begin
+        fail($sformatf("csr_clk_out %s at b + %0d of the last core reset", rose ? "rose" : "did not rise",
+                       core_edge - edge_b));
+      end
+    end
+    if (shift_sample && shift_before && !rose) fail("csr_clk_out did not follow core_clk in a shift");
+
+    // The csr_clk edges are those at the port and, after a core reset, b + 8 and b + 10, which
+    // csr_clk_out does not show
+    csr_edge = rose || (edge_b > 0 && (core_edge == edge_b + 8 || core_edge == edge_b + 10) &&
+                        (core_port_high || core_edge <= edge_a + 1));
+    if (csr_edge) begin
+      if (csr_sample == csr_port_high) begin
+        if (csr_run < 1000) csr_run++;
+      end else begin
+        csr_port_high = csr_sample;
+        csr_run = 1;
+      end
+    end
+
+    // State of the next edge. Each synchronizer acts at its second edge, which may or may not
+    // count as in reset.
+    if (!core_port_high) core_state = (core_edge == edge_a) ? PORT_EITHER : PORT_RESET;
+    else core_state = (edge_b > edge_a && core_edge + 1 <= edge_b + 12) ? PORT_RESET : PORT_FREE;
+    if (!csr_port_high) csr_state = (csr_run >= 2) ? PORT_RESET : PORT_EITHER;
+    else csr_state = (csr_run == 1) ? PORT_EITHER : PORT_FREE;
+    port_state = (core_state > csr_state) ? core_state : csr_state;
+
+    // In scan capture every core edge is a csr_clk edge. The core reset holds from a + 2 to b, and
+    // the interface gives no release timing for this mode, so b + 1 to b + 12 may be either.
+    if (!core_port_high) core_state = (core_edge == edge_a) ? PORT_EITHER : PORT_RESET;
+    else core_state = (edge_b > edge_a && core_edge + 1 <= edge_b + 12) ? PORT_EITHER : PORT_FREE;
+    capture_state = (core_state > csr_state) ? core_state : csr_state;
+  end
+
+  // AXI4-LITE MASTER
+  etc_tb_axi_master u_axi (
+    .aclk(csr_clk_out), .abort(axi_abort),
+    .in_reset(scan_mode ? !scan_en && capture_state == PORT_RESET : port_state == PORT_RESET),
+    .quiet(axi_quiet || axi_quiet_holds > 0),
+    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr), .wvalid(axi_wvalid), .wready(axi_wready),
+    .wdata(axi_wdata), .wstrb(axi_wstrb), .bvalid(axi_bvalid), .bready(axi_bready), .bresp(axi_bresp),
+    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr), .rvalid(axi_rvalid), .rready(axi_rready),
+    .rdata(axi_rdata), .rresp(axi_rresp));
+
   // CHANNEL BACKDOOR
   function automatic void channel_store(input int channel, input bit [ADDR_W-1:0] local_address,
                                         input bit [CODE_W-1:0] codeword);
@@ -1062,10 +1198,6 @@
         fail("response changed or withdrawn before it was taken");
       if (response_low_holds > 0 && cmp_rsp_valid !== 1'b0) fail("cmp_rsp_valid high during core reset");
       if (ready_low_holds > 0 && cmp_req_ready !== 1'b0) fail("cmp_req_ready high during reset");
-      if (axi_low_holds > 0 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
-                                axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
-        fail($sformatf("AXI4-Lite outputs while the csr domain is in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
-                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
     end
     previous_rsp_valid = cmp_rsp_valid === 1'b1;
     previous_rsp_ready = cmp_rsp_ready;
@@ -1091,9 +1223,13 @@
   logic [VECTOR_W-1:0] broadcast_data_history [2];
   longint              broadcast_checked = 0;
 
+  // The broadcast stages are scan flops, so they do not forward during a shift.
+  longint last_shift_cycle = -10;
+
   always @(posedge core_clk) begin
     logic [VECTOR_W-1:0] next_broadcast;
-    if (cycle >= 3) begin
+    if (scan_en) last_shift_cycle = cycle;
+    if (cycle >= 3 && cycle - last_shift_cycle > 2) begin
       if (wbc_out_valid !== broadcast_valid_history[1] || wbc_out_data !== broadcast_data_history[1])
         fail("weight broadcast output is not its input of two cycles before");
       broadcast_checked <= broadcast_checked + 1;
@@ -1323,7 +1459,8 @@
   longint   core_release_cycle = 0;
   bit [3:0] strobe_held = '0;          // lanes whose strobe is stopped, which stay down
 
-  task automatic assert_core_reset(input int length, input int offset_ps);
+  // A second gap starts the reset again at that core edge after its first release, b + gap.
+  task automatic assert_core_reset(input int length, input int offset_ps, input int second_gap = 0);
     longint start;
     longint release_cycle;
     @(negedge core_clk);
@@ -1338,7 +1475,6 @@
     ready_low_holds++;
     response_low_holds++;
     until_cycle(start + 8);
-    axi_low_holds++;
     access_forbidden = '1;
     refresh_forbidden = 1;
     for (int c = 0; c < CHANNELS; c++) lane_state[c] = LANE_DOWN;
@@ -1354,12 +1490,25 @@
     release_cycle = cycle;
     core_release_cycle = cycle;
     $display("core reset from cycle %0d to %0d", start, cycle);
+    if (second_gap > 0) begin
+      until_cycle(release_cycle + second_gap - 1);
+      @(negedge core_clk);
+      #(offset_ps);
+      core_rst_n = 0;
+      start = cycle;
+      until_cycle(start + length);
+      @(negedge core_clk);
+      #(offset_ps);
+      core_rst_n = 1;
+      release_cycle = cycle;
+      core_release_cycle = cycle;
+      $display("core reset again from cycle %0d to %0d", start, cycle);
+    end
     until_cycle(release_cycle + 2);
     refresh_forbidden = 0;
     refresh_tracking = 1;
     until_cycle(release_cycle + 4);
     response_low_holds--;
-    axi_low_holds--;
     axi_quiet_holds--;
     core_in_reset = 0;
     until_cycle(release_cycle + DRAIN_CYCLES + 12);
@@ -1376,19 +1525,18 @@
       fail($sformatf("cmp_req_ready rose %0d cycles after core reset", ready_rise_cycle - release_cycle));
   endtask
 
-  task automatic assert_csr_reset(input int length, input int offset_ps);
+  task automatic assert_csr_reset(input int length, input int offset_ps, input bit abort_master = 1);
     longint start;
     longint release_cycle;
     @(negedge core_clk);
     #(offset_ps);
     csr_rst_n = 0;
-    axi_abort = 1;
+    axi_abort = abort_master;
     axi_quiet_holds++;
     start = cycle;
     interleave = 0;
     ref_deadline = DEADLINE_RESET;
     until_cycle(start + 8);
-    axi_low_holds++;
     ready_low_holds++;
     until_cycle(start + 2 * length);
     @(negedge core_clk);
@@ -1398,7 +1546,6 @@
     release_cycle = cycle;
     $display("csr reset from cycle %0d to %0d", start, cycle);
     until_cycle(release_cycle + 2);
-    axi_low_holds--;
     axi_quiet_holds--;
     ready_low_holds--;
     while (core_rst_n !== 1'b1) @(negedge core_clk);
@@ -1480,24 +1627,28 @@
     longint release_cycle;
     for (int c = 0; c < CHANNELS; c++) lane_state[c] = LANE_DOWN;
 
-    // Scan mode puts core_clk in place of csr_clk, which leaves on csr_clk_out
+    // A shift puts core_clk in place of csr_clk, and scan_en holds the csr_clk_out gate open
     until_cycle(2);
     scan_mode = 1;
+    scan_en = 1;
     cycles(2);
     for (int i = 0; i < 4; i++) begin
       #(period_ps / 4);
-      if (csr_clk_out !== 1'b0) fail("csr_clk_out is not core_clk in scan mode");
+      if (csr_clk_out !== 1'b0) fail("csr_clk_out is not core_clk in a shift");
       #(period_ps / 2);
-      if (csr_clk_out !== 1'b1) fail("csr_clk_out is not core_clk in scan mode");
+      if (csr_clk_out !== 1'b1) fail("csr_clk_out is not core_clk in a shift");
       @(negedge core_clk);
     end
+    scan_en = 0;
     scan_mode = 0;
-    until_cycle(8);
+
+    // In a netlist the shift has moved every flop, the reset synchronizers included, so the
+    // checks start once the held resets have passed their synchronizers again.
+    until_cycle(16);
     checking = 1;
     ready_low_holds = 1;
     response_low_holds = 1;
-    axi_low_holds = 1;
-    until_cycle(12);
+    until_cycle(20);
     axi_quiet = 0;
     until_cycle(100);
     @(negedge core_clk);
@@ -1513,7 +1664,6 @@
     refresh_tracking = 1;
     until_cycle(release_cycle + 4);
     response_low_holds = 0;
-    axi_low_holds = 0;
     core_in_reset = 0;
     until_cycle(release_cycle + DRAIN_CYCLES + 12);
     access_forbidden = '0;
@@ -2137,6 +2287,13 @@
     rx_reset_case(1, make_local(4010, 1, 9) | 1);
     set_interleave(0);
     stall_percent = 0;
+
+    // Release 1.1: the AXI4-Lite port through each reset, and in scan capture
+    drain();
+    watchdog_cycles = cycle + 200000;
+    csr_reset_cases();
+    drain();
+    capture_reset_cases();
     end_run();
   endtask
 
@@ -2831,6 +2988,305 @@
     end_run();
   endtask
 
+  // AXI4-LITE ACROSS RESETS
+  localparam int RESET_CORE = 0;
+  localparam int RESET_CSR = 1;
+  localparam int RESET_CSR_IN_CORE = 2;
+  localparam int RESET_CORE_IN_CSR = 3;
+  localparam int RESET_CSR_THEN_CORE = 4;
+  localparam int RESET_CORE_THEN_CSR = 5;
+  localparam int RESET_CORE_TWICE = 6;
+  localparam int RESET_CAPTURE_CORE = 7;   // in scan capture
+  localparam int RESET_CAPTURE_CSR = 8;
+  localparam int RESET_KINDS = 9;
+
+  localparam int TRANSFER_ADDRESS_FIRST = 0;
+  localparam int TRANSFER_DATA_FIRST = 1;
+  localparam int TRANSFER_TOGETHER = 2;
+  localparam int TRANSFER_READ = 3;
+
+  localparam int SWEEP_CYCLES = 14;        // reset offsets from the first cycle of a transfer
+  localparam int SLOT_CYCLES_RESET = 2;
+
+  int      phase_hits [2][PHASES][2];      // reset alone, phase, first edge a csr_clk_out edge or not
+  int      kind_cases [RESET_KINDS];
+  longint  accept_least [RESET_KINDS];
+  longint  accept_most [RESET_KINDS];
+
+  function automatic string kind_name(input int kind);
+    case (kind)
+      RESET_CORE: return "core";
+      RESET_CSR: return "csr";
+      RESET_CSR_IN_CORE: return "csr_in_core";
+      RESET_CORE_IN_CSR: return "core_in_csr";
+      RESET_CSR_THEN_CORE: return "csr_then_core";
+      RESET_CORE_THEN_CSR: return "core_then_csr";
+      RESET_CORE_TWICE: return "core_twice";
+      RESET_CAPTURE_CORE: return "capture_core";
+      default: return "capture_csr";
+    endcase
+  endfunction
+
+  task automatic transfer_in_progress(input int transfer);
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          done;
+    case (transfer)
+      TRANSFER_ADDRESS_FIRST: u_axi.write(REG_SCHED_LO, next_random(TEST), 4'hF, ORDER_ADDRESS_FIRST, 3, 3, response,
+                                          done);
+      TRANSFER_DATA_FIRST: u_axi.write(REG_SCHED_HI, next_random(TEST), 4'hF, ORDER_DATA_FIRST, 3, 3, response, done);
+      TRANSFER_TOGETHER: u_axi.write(REG_SLOT_CYCLES, 100, 4'hF, ORDER_TOGETHER, 0, 3, response, done);
+      default: u_axi.read(REG_SCHED_LO, 3, data, response, done);
+    endcase
+  endtask
+
+  // The access offered from the first csr_clk_out edge after the last release
+  task automatic first_access(input int choice, input logic [31:0] value, output logic [31:0] data,
+                              output logic [1:0] response, output bit done);
+    case (choice)
+      0: u_axi.read(REG_SCHED_LO, 0, data, response, done);
+      1: u_axi.read(REG_SLOT_CYCLES, 0, data, response, done);
+      2: u_axi.write(REG_SCHED_HI, value, 4'hF, ORDER_TOGETHER, 0, 0, response, done);
+      default: u_axi.write(REG_SLOT_CYCLES, value, 4'hF, ORDER_TOGETHER, 0, 0, response, done);
+    endcase
+  endtask
+
+  task automatic apply_resets(input int kind, input int detail, input int offset);
+    int other;
+    other = int'(pick(TEST, period_ps / 2 - 10));
+    case (kind)
+      RESET_CORE, RESET_CAPTURE_CORE: assert_core_reset(CORE_RESET_CYCLES, offset);
+      RESET_CSR, RESET_CAPTURE_CSR: assert_csr_reset(CSR_RESET_CYCLES, offset, 0);
+      RESET_CSR_IN_CORE: begin
+        fork
+          assert_core_reset(CORE_RESET_CYCLES, offset);
+          begin
+            cycles(16 + detail);
+            assert_csr_reset(CSR_RESET_CYCLES, other, 0);
+          end
+        join
+      end
+      RESET_CORE_IN_CSR: begin
+        fork
+          assert_csr_reset(3 * CORE_RESET_CYCLES / 4, offset, 0);
+          begin
+            cycles(6 + detail);
+            assert_core_reset(CORE_RESET_CYCLES, other);
+          end
+        join
+      end
+      RESET_CSR_THEN_CORE: begin
+        fork
+          assert_csr_reset(CSR_RESET_CYCLES, offset, 0);
+          begin
+            cycles(detail);
+            assert_core_reset(CORE_RESET_CYCLES, other);
+          end
+        join
+      end
+      RESET_CORE_THEN_CSR: begin
+        // The csr reset ends from b + 1 to b + 16, across the divider restart
+        fork
+          assert_core_reset(CORE_RESET_CYCLES, offset);
+          begin
+            cycles(CORE_RESET_CYCLES - 2 * CSR_RESET_CYCLES + detail);
+            assert_csr_reset(CSR_RESET_CYCLES, other, 0);
+          end
+        join
+      end
+      RESET_CORE_TWICE: assert_core_reset(CORE_RESET_CYCLES, offset, detail);
+      default: ;
+    endcase
+  endtask
+
+  task automatic reset_case(input int kind, input int transfer, input int delay, input int detail);
+    logic [31:0] marker;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          done;
+    longint      start;
+    longint      release_edge;
+    longint      accept_edge;
+    int          choice;
+    int          phase;
+    bit          first_on_edge;
+    int          releases;
+
+    // Registers away from their reset values
+    marker = next_random(TEST) | 32'h100;
+    csr_write(REG_SCHED_LO, marker);
+    csr_write(REG_SCHED_HI, ~marker);
+    csr_write(REG_SLOT_CYCLES, 3 + pick(TEST, 250));
+    choice = kind_cases[kind] % 4;
+    value = (choice == 2) ? next_random(TEST) : 32'(3 + pick(TEST, 250));
+
+    // A transfer from the next csr_clk_out edge, and the resets from its cycle delay
+    @(posedge csr_clk_out);
+    @(negedge core_clk);
+    start = scan_mode ? cycle + 1 : cycle + 2;
+    fork
+      transfer_in_progress(transfer);
+    join_none
+    until_cycle(start + delay - 2);
+    fork
+      apply_resets(kind, detail, int'(pick(TEST, period_ps / 2 - 10)));
+      begin
+        wait (core_rst_n == 1'b0 || csr_rst_n == 1'b0);
+        phase = u_axi.transfer_phase();
+        first_on_edge = rise_ps != edge_ps(cycle);
+        if (kind <= RESET_CSR) phase_hits[kind][phase][first_on_edge]++;
+        u_axi.ready_hold = 1;
+
+        // The master drops its transfer at the last release and offers the next one at once
+        releases = (kind == RESET_CORE_TWICE) ? 2 : 1;
+        while (releases > 0) begin
+          wait (core_rst_n === 1'b1 && csr_rst_n === 1'b1);
+          releases--;
+          if (releases > 0) wait (core_rst_n == 1'b0);
+        end
+        release_edge = cycle + 1;
+        u_axi.hold_off = 1;
+        u_axi.drop_now();
+        fork
+          first_access(choice, value, data, response, done);
+        join_none
+        #1;                                // the access queues its command
+        u_axi.start_now();
+        u_axi.hold_off = 0;
+        wait fork;
+        u_axi.ready_hold = 0;
+
+        accept_edge = (u_axi.first_handshake_ps - period_ps / 2) / period_ps + 1;
+        if (!done)
+          fail($sformatf("%s reset: the first access after it did not complete", kind_name(kind)));
+        else if (response !== RESP_OKAY)
+          fail($sformatf("%s reset: the first access after it answered %0d", kind_name(kind), response));
+        else if (choice == 0 && data !== 0)
+          fail($sformatf("%s reset: SCHED_LO reads %h after it", kind_name(kind), data));
+        else if (choice == 1 && data !== SLOT_CYCLES_RESET)
+          fail($sformatf("%s reset: SLOT_CYCLES reads %0d after it", kind_name(kind), data));
+
+        // A core reset that ends last lets the first transfer in at b + 14
+        if (done && (kind == RESET_CORE || kind == RESET_CSR_IN_CORE || kind == RESET_CSR_THEN_CORE ||
+                     kind == RESET_CORE_TWICE) && accept_edge != edge_b + 14)
+          fail($sformatf("%s reset: the first access after it was taken at b + %0d", kind_name(kind),
+                         accept_edge - edge_b));
+        if (done) begin
+          if (accept_edge - release_edge < accept_least[kind]) accept_least[kind] = accept_edge - release_edge;
+          if (accept_edge - release_edge > accept_most[kind]) accept_most[kind] = accept_edge - release_edge;
+        end
+      end
+    join
+    kind_cases[kind]++;
+
+    // Every register of the case at its reset value, or as the first access wrote it
+    csr_expect(REG_SCHED_LO, 0);
+    csr_expect(REG_SCHED_HI, (choice == 2) ? value : 0);
+    csr_expect(REG_SLOT_CYCLES, (choice == 3) ? value : SLOT_CYCLES_RESET);
+    csr_expect(REG_CTRL, 0);
+  endtask
+
+  task automatic test_csr_resets();
+    default_strobes();
+    watchdog_cycles = 120000;
+    start_run();
+    csr_reset_cases();
+    end_run();
+  endtask
+
+  task automatic csr_reset_cases();
+    fill_pool(128, 4096);
+    preload_pool();
+    background_profile = PROFILE_RANDOM;
+    background_write_percent = 30;
+    background_rate = 50;
+    background = 1;
+    foreach (accept_least[k]) begin
+      accept_least[k] = 1 << 30;
+      accept_most[k] = 0;
+    end
+
+    // Each reset alone at its minimum length, from each cycle of each kind of transfer
+    for (int kind = RESET_CORE; kind <= RESET_CSR; kind++)
+      for (int transfer = TRANSFER_ADDRESS_FIRST; transfer <= TRANSFER_READ; transfer++)
+        for (int delay = 1; delay <= SWEEP_CYCLES; delay++) reset_case(kind, transfer, delay, 0);
+
+    // Both resets, overlapping in either order and one inside the other
+    for (int detail = 0; detail < 4; detail++) begin
+      reset_case(RESET_CSR_IN_CORE, detail, 1 + 2 * detail, detail);
+      reset_case(RESET_CORE_IN_CSR, detail, 2 + 2 * detail, detail);
+    end
+    for (int detail = 0; detail < 14; detail += 2)
+      reset_case(RESET_CSR_THEN_CORE, detail % 4, 1 + detail, detail);
+    for (int detail = 0; detail < 16; detail++)
+      reset_case(RESET_CORE_THEN_CSR, detail % 4, 1 + detail % 8, detail);
+
+    // A second core reset from each edge of the divider restart after the first
+    for (int gap = 1; gap <= 14; gap++) reset_case(RESET_CORE_TWICE, gap % 4, 1 + gap % 8, gap);
+
+    for (int kind = RESET_CORE; kind <= RESET_CSR; kind++)
+      for (int phase = 0; phase < PHASE_NONE; phase++)
+        for (int on_edge = 0; on_edge < 2; on_edge++)
+          if (phase_hits[kind][phase][on_edge] == 0)
+            fail($sformatf("%s reset never met transfer phase %0d with its first edge %s a csr_clk_out edge",
+                           kind_name(kind), phase, on_edge ? "on" : "off"));
+    for (int kind = 0; kind < RESET_CAPTURE_CORE; kind++) begin
+      $display("FIGURE first_access_least_edges_%s %0d", kind_name(kind), accept_least[kind]);
+      $display("FIGURE first_access_most_edges_%s %0d", kind_name(kind), accept_most[kind]);
+      $display("FIGURE reset_cases_%s %0d", kind_name(kind), kind_cases[kind]);
+    end
+    background = 0;
+  endtask
+
+  // Scan capture: scan_mode high and scan_en low, so csr_clk runs on core_clk and the gate follows
+  // the core reset
+  task automatic test_csr_resets_capture();
+    default_strobes();
+    watchdog_cycles = 40000;
+    start_run();
+    capture_reset_cases();
+    end_run();
+  endtask
+
+  task automatic capture_reset_cases();
+    fill_pool(128, 4096);
+    preload_pool();
+    background_profile = PROFILE_RANDOM;
+    background_write_percent = 30;
+    background_rate = 50;
+    background = 1;
+    foreach (accept_least[k]) begin
+      accept_least[k] = 1 << 30;
+      accept_most[k] = 0;
+    end
+
+    // Capture starts at a falling edge with csr_clk low, so csr_clk takes no extra edge
+    @(posedge csr_clk_out);
+    cycles(2);
+    scan_mode = 1;
+    for (int transfer = TRANSFER_ADDRESS_FIRST; transfer <= TRANSFER_READ; transfer++)
+      for (int delay = 1; delay <= 6; delay++) reset_case(RESET_CAPTURE_CORE, transfer, delay, 0);
+    for (int transfer = TRANSFER_ADDRESS_FIRST; transfer <= TRANSFER_READ; transfer++)
+      reset_case(RESET_CAPTURE_CSR, transfer, 2 + transfer, 0);
+
+    // Capture ends inside a core reset, while the divider is held
+    fork
+      assert_core_reset(CORE_RESET_CYCLES, int'(pick(TEST, period_ps / 2)));
+      begin
+        wait (core_rst_n == 1'b0);
+        cycles(20);
+        scan_mode = 0;
+      end
+    join
+    for (int kind = RESET_CAPTURE_CORE; kind <= RESET_CAPTURE_CSR; kind++) begin
+      $display("FIGURE first_access_least_edges_%s %0d", kind_name(kind), accept_least[kind]);
+      $display("FIGURE first_access_most_edges_%s %0d", kind_name(kind), accept_most[kind]);
+      $display("FIGURE reset_cases_%s %0d", kind_name(kind), kind_cases[kind]);
+    end
+    background = 0;
+  endtask
+
   // MAIN
   // Each test runs from an initial block of its own, which keeps the simulator's code for any
   // one process small enough to compile quickly.
@@ -2855,7 +3311,7 @@
     $display("test %s seed %0d period %0d ps", test_name, seed, period_ps);
     case (test_name)
       "workload", "wander", "order", "ecc", "backpressure", "sparse", "resets", "reset_all", "refresh", "credits",
-      "mixed": chosen = test_name;
+      "mixed", "csr_resets", "csr_resets_capture": chosen = test_name;
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
@@ -2918,4 +3374,14 @@
     if (chosen == "mixed") test_mixed();
   end
 
+  initial begin
+    wait (chosen != "");
+    if (chosen == "csr_resets") test_csr_resets();
+  end
+
+  initial begin
+    wait (chosen != "");
+    if (chosen == "csr_resets_capture") test_csr_resets_capture();
+  end
+
 endmodule
diff -ruN -x '*.pyc' -x __pycache__ a/tb/kinross_etc_tb_pkg.sv b/tb/kinross_etc_tb_pkg.sv
--- a/tb/kinross_etc_tb_pkg.sv
+++ b/tb/kinross_etc_tb_pkg.sv
@@ -60,6 +60,21 @@
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
+  // AXI4-LITE TRANSFERS
+  localparam int ORDER_TOGETHER = 0;
+  localparam int ORDER_ADDRESS_FIRST = 1;
+  localparam int ORDER_DATA_FIRST = 2;
+
+  // Phase of a transfer when a reset reaches the port
+  localparam int PHASE_ADDRESS = 0;         // write address alone
+  localparam int PHASE_DATA = 1;            // write data alone
+  localparam int PHASE_BOTH = 2;            // write address and data
+  localparam int PHASE_RESPONSE = 3;        // write taken, response not yet
+  localparam int PHASE_READ_ADDRESS = 4;
+  localparam int PHASE_READ_DATA = 5;       // read taken, data not yet
+  localparam int PHASE_NONE = 6;
+  localparam int PHASES = 7;
+
   localparam int STICKY_OVERFLOW = 0;
   localparam int STICKY_UNDERFLOW = 4;
   localparam int STICKY_FORCED = 8;
