--- a/rtl/iwf.sv
+++ b/rtl/iwf.sv
@@ -160,6 +160,11 @@
   logic [NUM_CARRIERS-1:0]                                   carrier_active;
   logic [NUM_CARRIERS-1:0][INDEX_BITS-1:0]                   join_index;
   logic [NUM_CARRIERS-1:0][INDEX_BITS-1:0]                   written_index;
+  logic [NUM_CARRIERS-1:0]                                   window_waiting;
+  logic [NUM_CARRIERS-1:0]                                   window_reading;
+  logic [NUM_CARRIERS-1:0]                                   window_issued;
+
+  assign window_issued = window_waiting | window_reading;
 
   for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
     logic                  lane_reset_n;
@@ -263,6 +268,7 @@
     ring_writer writer (
       .clk(core_clk),
       .rst_n(core_reset_n & lane_reset_in_core_n),
+      .core_rst_n(core_reset_n),
       .read_valid(read_valid),
       .read_data(read_data),
       .read_ready(read_ready),
@@ -278,6 +284,7 @@
       .write_address(ring_write_address[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
       .write_data(ring_write_data[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
       .write_ready(ring_write_ready[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
+      .window_issued(window_issued[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
       .active(carrier_active[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
       .join_index(join_index[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
       .written_index(written_index[lane*CARRIERS_PER_LANE +: CARRIERS_PER_LANE]),
@@ -332,6 +339,7 @@
     .issue_subframe(issue_subframe),
     .issue_slot(issue_slot),
     .issue_symbol(issue_symbol),
+    .waiting(window_waiting),
     .drop_event(drop_event),
     .lag_event(lag_event),
     .tracked(tracked)
@@ -363,6 +371,7 @@
     .issue_symbol(issue_symbol),
     .ring_read_enable(ring_read_enable),
     .ring_read_address(ring_read_address),
+    .reading(window_reading),
     .ring_read_data(ring_read_data),
     .in_valid(fft_in_valid),
     .in_first(fft_in_first),
--- a/rtl/ring_read.sv
+++ b/rtl/ring_read.sv
@@ -28,6 +28,7 @@
 
   output logic [NUM_CARRIERS-1:0]          ring_read_enable,
   output logic [NUM_CARRIERS-1:0][7:0]     ring_read_address,
+  output logic [NUM_CARRIERS-1:0]          reading,
   input  logic [NUM_CARRIERS-1:0][255:0]   ring_read_data,
 
   output logic                             in_valid,
@@ -181,6 +182,14 @@
     end
   end
 
+  // carriers with a window taken and not yet read to its end
+  always_comb begin
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      reading[c] = (read_active && read_command.carrier == CARRIER_BITS'(c))
+                   || (pending_valid && pending_command.carrier == CARRIER_BITS'(c));
+    end
+  end
+
   // Read of the next step
   logic                    request;
   logic [2:0]              request_index;
--- a/rtl/ring_writer.sv
+++ b/rtl/ring_writer.sv
@@ -4,12 +4,15 @@
 // with the base stepped by one frame at each position wrap. Entries are unpacked one sample a cycle
 // into per-carrier 8-sample words, which are written when their last sample arrives or when a sample
 // of another word comes first. Each carrier reports whether it is active, its join index and the
-// index up to which it has written.
+// index up to which it has written. A carrier joins again only once its issued windows have been
+// read, and its indices keep through a lane reset, so that a symbol already issued is read as it
+// was written.
 module ring_writer
   import iwf_pkg::*;
 (
   input  logic                                         clk,
   input  logic                                         rst_n,
+  input  logic                                         core_rst_n,
   input  logic                                         lane_enable,
   input  logic                                         lane_locked,
   input  logic [CARRIERS_PER_LANE-1:0]                 carrier_enable,
@@ -25,6 +28,7 @@
   output logic [CARRIERS_PER_LANE-1:0][7:0]            write_address,
   output logic [CARRIERS_PER_LANE-1:0][255:0]          write_data,
   input  logic [CARRIERS_PER_LANE-1:0]                 write_ready,
+  input  logic [CARRIERS_PER_LANE-1:0]                 window_issued,
   output logic [CARRIERS_PER_LANE-1:0]                 active,
   output logic [CARRIERS_PER_LANE-1:0][INDEX_BITS-1:0] join_index,
   output logic [CARRIERS_PER_LANE-1:0][INDEX_BITS-1:0] written_index,
@@ -44,6 +48,8 @@
   logic                toggle_last;
   logic                offset_changed;
 
+  // A carrier that is not active counts as enabled only once its issued windows have been read.
+  // Its lane's index may have moved, and its writes could land on those windows.
   always_ff @(posedge clk) begin
     toggle_last <= offset_toggle;
     if (!rst_n) begin
@@ -51,7 +57,7 @@
       carrier_on <= '0;
     end else begin
       lane_ok <= lane_enable && lane_locked;
-      carrier_on <= carrier_enable;
+      carrier_on <= carrier_enable & (active | ~window_issued);
     end
   end
 
@@ -455,7 +461,8 @@
     end
   end
 
-  // tracking
+  // Tracking. The indices take the core reset alone: an issued window's slack test reads them
+  // after a lane reset.
   logic [WORD_BITS-1:0] pending_next [CARRIERS];
 
   always_comb begin
@@ -466,7 +473,7 @@
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < CARRIERS; k++) begin
-      if (!rst_n) begin
+      if (!core_rst_n) begin
         join_index[k] <= '0;
         written_index[k] <= '0;
       end else if (take_sample[k] && !joined[k]) begin
--- a/rtl/symbol_scheduler.sv
+++ b/rtl/symbol_scheduler.sv
@@ -24,6 +24,7 @@
   output logic [3:0]                              issue_subframe,
   output logic [5:0]                              issue_slot,
   output logic [5:0]                              issue_symbol,
+  output logic [NUM_CARRIERS-1:0]                 waiting,
 
   output logic                                    drop_event,
   output logic                                    lag_event,
@@ -493,6 +494,7 @@
   logic                    head_present;
 
   assign head_mask = (state == ISSUE) ? issue_mask : tracked;
+  assign waiting = issue_mask;
   assign head_present = |head_mask;
 
   always_comb begin
