diff --git a/rtl/channel/etc_channel.sv b/rtl/channel/etc_channel.sv
index 4dfbb7d..48b8684 100644
--- a/rtl/channel/etc_channel.sv
+++ b/rtl/channel/etc_channel.sv
@@ -54,6 +54,7 @@ module etc_channel
   logic                 rx_reset;
   logic                 read_hold;
   logic                 read_reset;
+  logic                 down_request;
   logic                 lane_up;
 
   logic [CODE_W-1:0]    beat_data;
@@ -61,6 +62,8 @@ module etc_channel
   logic                 read_valid;
   logic [CODE_W-1:0]    read_data;
   logic                 buffer_underflow;
+  logic                 buffer_fault;
+  logic                 late_flush;
 
   logic                 tag_push;
   logic [SLOT_W-1:0]    tag_slot;
@@ -75,15 +78,17 @@ module etc_channel
 
   // LANE STATE
   etc_lane_state u_lane_state (
-    .core_clk    (core_clk),
-    .core_rst    (core_rst),
-    .rx_clk      (rx_clk),
-    .rx_rst_n    (rx_rst_n),
-    .queue_idle  (queue_idle),
-    .rx_reset    (rx_reset),
-    .read_hold   (read_hold),
-    .read_reset  (read_reset),
-    .lane_up     (lane_up)
+    .core_clk     (core_clk),
+    .core_rst     (core_rst),
+    .rx_clk       (rx_clk),
+    .rx_rst_n     (rx_rst_n),
+    .queue_idle   (queue_idle),
+    .buffer_fault (buffer_fault),
+    .rx_reset     (rx_reset),
+    .read_hold    (read_hold),
+    .read_reset   (read_reset),
+    .down_request (down_request),
+    .lane_up      (lane_up)
   );
 
   assign sts_lane_up = lane_up;
@@ -99,19 +104,22 @@ module etc_channel
   );
 
   etc_elastic_buffer u_elastic_buffer (
-    .rx_clk      (rx_clk),
-    .rx_reset    (rx_reset),
-    .write_valid (beat_valid),
-    .write_data  (beat_data),
-    .core_clk    (core_clk),
-    .read_hold   (read_hold),
-    .read_reset  (read_reset),
-    .lane_up     (lane_up),
-    .orphan      (orphan),
-    .read_valid  (read_valid),
-    .read_data   (read_data),
-    .overflow    (sts_overflow),
-    .underflow   (buffer_underflow)
+    .rx_clk       (rx_clk),
+    .rx_reset     (rx_reset),
+    .write_valid  (beat_valid),
+    .write_data   (beat_data),
+    .core_clk     (core_clk),
+    .read_hold    (read_hold),
+    .read_reset   (read_reset),
+    .down_request (down_request),
+    .lane_up      (lane_up),
+    .orphan       (orphan),
+    .read_valid   (read_valid),
+    .read_data    (read_data),
+    .overflow     (sts_overflow),
+    .underflow    (buffer_underflow),
+    .late_flush   (late_flush),
+    .fault        (buffer_fault)
   );
 
   etc_tag_queue u_tag_queue (
@@ -133,6 +141,7 @@ module etc_channel
     .core_rst    (core_rst),
     .in_valid    (pop_valid),
     .in_flush    (pop_flush),
+    .late_flush  (late_flush),
     .in_slot     (pop_slot),
     .in_codeword (read_data),
     .ret_valid   (ret_valid),
diff --git a/rtl/channel/etc_ecc_decoder.sv b/rtl/channel/etc_ecc_decoder.sv
index 814276b..726efc5 100644
--- a/rtl/channel/etc_ecc_decoder.sv
+++ b/rtl/channel/etc_ecc_decoder.sv
@@ -6,6 +6,7 @@ module etc_ecc_decoder
   input  logic                 core_rst,
   input  logic                 in_valid,
   input  logic                 in_flush,      // return the slot with an error, ignore the word
+  input  logic                 late_flush,    // return the word in the syndrome stage with an error
   input  logic [SLOT_W-1:0]    in_slot,
   input  logic [CODE_W-1:0]    in_codeword,
 
@@ -108,7 +109,7 @@ module etc_ecc_decoder
       if (syndrome_valid) begin
         ret_slot <= syndrome_slot;
       end
-      ret_error <= syndrome_valid & (syndrome_flush | (|uncorrectable));
+      ret_error <= syndrome_valid & (syndrome_flush | late_flush | (|uncorrectable));
       corrected <= syndrome_valid & ~syndrome_flush & (|correctable);
       uncorrected <= syndrome_valid & ~syndrome_flush & (|uncorrectable);
     end
diff --git a/rtl/channel/etc_elastic_buffer.sv b/rtl/channel/etc_elastic_buffer.sv
index 6a2cbb4..aae5865 100644
--- a/rtl/channel/etc_elastic_buffer.sv
+++ b/rtl/channel/etc_elastic_buffer.sv
@@ -10,17 +10,21 @@ module etc_elastic_buffer
   input  logic              core_clk,
   input  logic              read_hold,
   input  logic              read_reset,
+  input  logic              down_request, // the lane is being taken down
   input  logic              lane_up,
   input  logic              orphan,       // a word read with no read outstanding, for the checks
   output logic              read_valid,   // a word left the buffer while the lane was up
   output logic [CODE_W-1:0] read_data,    // buffer read register
   output logic              overflow,
-  output logic              underflow
+  output logic              underflow,
+  output logic              late_flush,   // the word read one cycle before was overwritten as it was read
+  output logic              fault         // overflow or pointer disagreement, held until read reset
 );
 
   localparam logic [EBUF_PTR_W-1:0] LAST_COUNT = EBUF_PTR_W'(2 * EBUF_ENTRIES - 1);
   localparam logic [EBUF_PTR_W-1:0] GRAY_RESET = gray24('0);
   localparam logic [EBUF_ENTRIES-1:0] FIRST_ENTRY = EBUF_ENTRIES'(1);
+  localparam logic [EBUF_PTR_W-1:0] LAP_START = EBUF_PTR_W'(EBUF_ENTRIES);
 
   // POINTER ARITHMETIC MODULO 24
   function automatic logic [EBUF_PTR_W-1:0] advance(input logic [EBUF_PTR_W-1:0] count);
@@ -44,14 +48,16 @@ module etc_elastic_buffer
   endfunction
 
   logic [CODE_W-1:0] entry [EBUF_ENTRIES];
+  logic [EBUF_ENTRIES-1:0] entry_lap;    // lap of the count that last wrote each entry
 
   logic [EBUF_PTR_W-1:0]   write_count;
   logic [EBUF_ENTRIES-1:0] write_select;
   logic [EBUF_PTR_W-1:0]   write_gray;
   logic [EBUF_PTR_W-1:0]   read_gray_seen;
   logic                    full;
+  logic                    read_seen_valid;
   logic                    write_enable;
-  logic                    overflow_toggle;
+  logic                    write_stopped;
 
   logic [EBUF_PTR_W-1:0]   read_count;
   logic [EBUF_ENTRIES-1:0] read_select;
@@ -61,8 +67,15 @@ module etc_elastic_buffer
   logic                    not_empty;
   logic                    consistent;
   logic                    read_enable;
-  logic                    overflow_toggle_seen;
-  logic                    overflow_toggle_last;
+  logic                    lap_next;     // lap bit of the entry that the next read takes
+  logic                    read_lap;
+  logic                    lap_match;
+  logic [EBUF_ENTRIES-1:0] last_select;
+  logic                    last_lap;
+  logic                    disagreement;
+  logic                    read_stopped;
+  logic                    overflow_seen;
+  logic                    overflow_last;
 
   // WRITE SIDE
   etc_sync #(
@@ -76,22 +89,29 @@ module etc_elastic_buffer
   );
 
   assign full = distance(write_count, gray24_count(read_gray_seen)) == EBUF_PTR_W'(EBUF_ENTRIES);
-  assign write_enable = write_valid & ~full;
+
+  // A read pointer outside the 24 codes, or seen ahead of the writer, counts as an overflow.
+  assign read_seen_valid = (gray24_count(read_gray_seen) <= LAST_COUNT)
+                         && (distance(write_count, gray24_count(read_gray_seen)) <= EBUF_PTR_W'(EBUF_ENTRIES));
+
+  // Writing stops at the first lost beat, so no later beat can reach the wrong read, and every
+  // write moves the pointer and a lap bit.
+  assign write_enable = write_valid & ~write_stopped & ~full;
 
   always_ff @(posedge rx_clk) begin
     if (rx_reset) begin
       write_count <= '0;
       write_select <= FIRST_ENTRY;
       write_gray <= GRAY_RESET;
-      overflow_toggle <= 1'b0;
+      write_stopped <= 1'b0;
     end else begin
       if (write_enable) begin
         write_count <= advance(write_count);
         write_select <= next_entry(write_select);
         write_gray <= gray24(advance(write_count));
       end
-      if (write_valid & full) begin
-        overflow_toggle <= ~overflow_toggle;
+      if ((write_valid & full) | ~read_seen_valid) begin
+        write_stopped <= 1'b1;
       end
     end
   end
@@ -105,6 +125,17 @@ module etc_elastic_buffer
     end
   end
 
+  // The lap bits start at the wrong value for the reader's first lap.
+  always_ff @(posedge rx_clk) begin
+    for (int i = 0; i < EBUF_ENTRIES; i++) begin
+      if (rx_reset) begin
+        entry_lap[i] <= 1'b1;
+      end else if (write_enable && write_select[i]) begin
+        entry_lap[i] <= write_count >= LAP_START;
+      end
+    end
+  end
+
   // READ SIDE
   etc_sync #(
     .WIDTH       (EBUF_PTR_W),
@@ -124,12 +155,29 @@ module etc_elastic_buffer
                     && (distance(write_count_seen, read_count) <= EBUF_PTR_W'(EBUF_ENTRIES));
   assign read_enable = not_empty & consistent & ~read_hold;
 
+  // An entry that the writer has not written in the reader's lap is a disagreement too. It is
+  // judged in the cycle of the pointer check from the entry's lap bit sampled one cycle before,
+  // so that a word is taken only if its write was over by then, and the decision comes from core
+  // registers.
+  always_ff @(posedge core_clk) begin
+    if (read_reset) begin
+      lap_next <= 1'b1;
+    end else begin
+      lap_next <= |(entry_lap & (read_enable ? next_entry(read_select) : read_select));
+    end
+  end
+
+  assign read_lap = read_count >= LAP_START;
+  assign lap_match = lap_next == read_lap;
+  assign disagreement = ~read_hold & ~read_stopped & (~consistent | (read_enable & ~lap_match));
+
   always_ff @(posedge core_clk) begin
     if (read_reset) begin
       read_count <= '0;
       read_select <= FIRST_ENTRY;
       read_gray <= GRAY_RESET;
       read_valid <= 1'b0;
+      read_stopped <= 1'b0;
       underflow <= 1'b0;
     end else begin
       if (read_enable) begin
@@ -137,8 +185,25 @@ module etc_elastic_buffer
         read_select <= next_entry(read_select);
         read_gray <= gray24(advance(read_count));
       end
-      read_valid <= read_enable & lane_up;
-      underflow <= ~consistent & ~read_hold;
+      read_valid <= read_enable & lane_up & lap_match & ~read_stopped;
+      if (disagreement | late_flush) begin
+        read_stopped <= 1'b1;
+      end
+      underflow <= (disagreement | (late_flush & ~read_stopped)) & ~down_request;
+    end
+  end
+
+  // A writer that overwrites an unread entry leaves the next lap's bit in it. Each word passed
+  // on is checked again one cycle after its read, when a write that could have reached its read
+  // register has set its lap bit for certain, and the decoder then returns it with an error.
+  assign last_select = {read_select[0], read_select[EBUF_ENTRIES-1:1]};
+  assign last_lap = (read_count == '0) ? 1'b1 : (read_count > LAP_START);
+
+  always_ff @(posedge core_clk) begin
+    if (read_reset) begin
+      late_flush <= 1'b0;
+    end else begin
+      late_flush <= read_valid & (|(entry_lap & last_select) != last_lap);
     end
   end
 
@@ -159,26 +224,31 @@ module etc_elastic_buffer
   end
 
   // OVERFLOW EVENT
+  // The stop flag crosses as a level, so that two losses in one core cycle cannot cancel.
   etc_sync #(
     .WIDTH (1)
   ) u_overflow_sync (
     .clk (core_clk),
     .rst (read_reset),
-    .d   (overflow_toggle),
-    .q   (overflow_toggle_seen)
+    .d   (write_stopped),
+    .q   (overflow_seen)
   );
 
   always_ff @(posedge core_clk) begin
     if (read_reset) begin
-      overflow_toggle_last <= 1'b0;
+      overflow_last <= 1'b0;
       overflow <= 1'b0;
     end else begin
-      overflow_toggle_last <= overflow_toggle_seen;
-      overflow <= (overflow_toggle_seen ^ overflow_toggle_last) & ~read_hold;
+      overflow_last <= overflow_seen;
+      overflow <= overflow_seen & ~overflow_last & ~read_hold & ~down_request;
     end
   end
 
+  assign fault = overflow_seen | read_stopped;
+
   // POINTER INVARIANTS
+  // These and the occupancy bound assume a strobe within its specification. Tests of an
+  // out-of-specification strobe turn them off by name.
   // The checks start after the first reset of their side that has lasted CHECK_START cycles.
   // At power-up the synchronized resets hold random values for a few cycles and may pulse,
   // and such a pulse resets one side while the other still runs from random pointers. The
diff --git a/rtl/channel/etc_lane_state.sv b/rtl/channel/etc_lane_state.sv
index c6c68c4..d917a3c 100644
--- a/rtl/channel/etc_lane_state.sv
+++ b/rtl/channel/etc_lane_state.sv
@@ -7,10 +7,12 @@ module etc_lane_state
   input  logic rx_clk,
   input  logic rx_rst_n,
   input  logic queue_idle,
+  input  logic buffer_fault, // overflow or pointer disagreement
 
   output logic rx_reset,     // strobe domain: capture and write side
   output logic read_hold,    // core domain: the read side stops reading
   output logic read_reset,   // core domain: read pointer and its synchronizers
+  output logic down_request,
   output logic lane_up
 );
 
@@ -21,7 +23,7 @@ module etc_lane_state
   logic               rx_core_reset;
   logic [1:0]         rx_release;
   logic               core_port_reset;
-  logic               down_request;
+  logic               fault_down;
   logic               read_release;
   logic [DRAIN_W-1:0] drain_count;
 
@@ -30,7 +32,7 @@ module etc_lane_state
   // starts at a flop of this partition and not at the port. Like the synchronizers, the
   // register carries the reset itself and has none of its own.
   always_ff @(posedge core_clk) begin
-    core_reset_launch <= core_rst;
+    core_reset_launch <= core_rst | fault_down;
   end
 
   etc_reset_sync u_rx_port_reset (
@@ -74,7 +76,19 @@ module etc_lane_state
     .rst         (read_reset)
   );
 
-  assign down_request = core_port_reset | read_reset;
+  // BUFFER FAULT
+  // A fault takes the lane down and resets the write side through the registered core reset.
+  // The request ends once the core sees the write side in reset, and the lane then comes up as
+  // after a lane reset.
+  always_ff @(posedge core_clk) begin
+    if (core_rst | read_reset) begin
+      fault_down <= 1'b0;
+    end else if (buffer_fault) begin
+      fault_down <= 1'b1;
+    end
+  end
+
+  assign down_request = core_port_reset | read_reset | fault_down;
 
   // LANE STATE
   // Down, draining, then up with the tag queue idle
