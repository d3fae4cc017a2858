diff -ruN -x '*.pyc' -x __pycache__ a/rtl/top/etc_clock_gate.sv b/rtl/top/etc_clock_gate.sv
--- a/rtl/top/etc_clock_gate.sv
+++ b/rtl/top/etc_clock_gate.sv
@@ -0,0 +1,28 @@
+// Latch-based clock gate: the enable is taken while the clock is low.
+module etc_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+`ifdef SYNTHESIS
+  ICGx1_ASAP7_75t_R u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+`else
+  logic enable_latched;
+
+  always_latch begin
+    if (!clk) begin
+      enable_latched = enable | test_enable;
+    end
+  end
+
+  assign gated_clk = clk & enable_latched;
+`endif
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
 
@@ -68,10 +71,25 @@
 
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
+  // edge after csr_block rises would show the outputs from before the reset.
+  assign csr_output_block = csr_port_rst | csr_hold_sampled;
+
+  etc_clock_gate u_csr_port_gate (
+    .clk         (csr_clk),
+    .enable      (~csr_block),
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
