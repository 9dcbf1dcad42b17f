--- a/rtl/lane_ebuf.sv
+++ b/rtl/lane_ebuf.sv
@@ -1,8 +1,10 @@
 // Lane elastic buffer: eight entries from rx_clk into core_clk.
 // Pointers cross in Gray code through two-flop synchronizers, and an entry is read only once the
-// synchronized write pointer has passed it. A reset of either side raises a flush request that
-// holds the other side's pointer at zero until it is acknowledged, so both pointers are zero
-// before either side moves again, whatever the order and length of the two resets.
+// synchronized write pointer has passed it. A reset of either side stops that side at once and
+// starts a flush: a request that waits for the other side's acknowledge of any earlier flush to
+// fall, and ends on a new acknowledge once both pointers are zero and each side has seen the
+// other's at zero. Both pointers are then zero before either side moves again, whatever the order,
+// length and spacing of the two resets, as long as the write clock is the slower one.
 module lane_ebuf
   import iwf_pkg::*;
 (
@@ -26,19 +28,23 @@
   logic [3:0] write_binary;
   logic [3:0] write_gray;
   logic       write_flush;
+  logic       write_request;
   logic       write_ack;
   logic [3:0] read_binary;
   logic [3:0] read_gray;
   logic [3:0] write_gray_sync;
   logic       read_flush;
+  logic       read_request;
   logic       read_ack;
 
   // write side
   logic [3:0] read_gray_sync;
   logic       slip_toggle;
-  logic [1:0] read_state_sync;
+  logic [2:0] read_state_sync;
   logic       read_flush_sync;
+  logic       read_request_sync;
   logic       read_ack_sync;
+  logic       read_ack_held;
 
   sync_bit #(.WIDTH(4)) read_pointer_sync (
     .clk(write_clk),
@@ -46,59 +52,95 @@
     .q(read_gray_sync)
   );
 
-  sync_bit #(.WIDTH(2)) read_state_to_write (
+  sync_bit #(.WIDTH(3)) read_state_to_write (
     .clk(write_clk),
-    .d({read_flush, read_ack}),
+    .d({read_request, read_flush, read_ack}),
     .q(read_state_sync)
   );
 
+  assign read_request_sync = read_state_sync[2];
   assign read_flush_sync = read_state_sync[1];
   assign read_ack_sync = read_state_sync[0];
 
   logic       write_full;
   logic       write_hold;
+  logic       write_clear;
+  logic       write_load;
   logic [3:0] write_binary_next;
 
   assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
-  assign write_hold = write_flush || read_flush_sync;
+  assign write_hold = !write_rst_n || write_flush || read_flush_sync || read_request_sync ||
+                      (write_ack && read_gray_sync != 4'd0);
+  assign write_load = write_valid && !write_hold && !write_full;
   assign write_binary_next = write_binary + 4'd1;
 
+  // A reset leaves the write pointer where it is for one cycle and zeroes it from the next. The
+  // read side, on the faster clock, then sees the flush request no later than the zeroed pointer,
+  // and never takes a stale entry behind it.
+  assign write_clear = write_flush || read_flush_sync || read_request_sync;
+
   always_ff @(posedge write_clk) begin
-    if (!write_rst_n) begin
+    if (write_clear) begin
       write_binary <= 4'd0;
       write_gray <= 4'd0;
+    end else if (write_load) begin
+      write_binary <= write_binary_next;
+      write_gray <= write_binary_next ^ (write_binary_next >> 1);
+    end
+  end
+
+  // The acknowledge ends a flush one cycle late, once the read pointer that it covers has crossed
+  // too.
+  always_ff @(posedge write_clk) begin
+    read_ack_held <= read_ack_sync;
+  end
+
+  always_ff @(posedge write_clk) begin
+    // own flush: the request rises once the acknowledge of an earlier flush has fallen, during the
+    // reset too, and the flush ends after the reset on a new acknowledge
+    if ((!write_rst_n || write_flush) && !read_ack_sync) begin
+      write_request <= 1'b1;
+    end
+    if (write_rst_n && write_request && read_ack_held && read_gray_sync == 4'd0) begin
+      write_flush <= 1'b0;
+      write_request <= 1'b0;
+    end
+    if (!write_rst_n) begin
       write_flush <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge write_clk) begin
+    if (!write_rst_n) begin
       write_ack <= 1'b0;
       slip_toggle <= 1'b0;
     end else begin
-      write_ack <= read_flush_sync;
-      if (write_flush && read_ack_sync && read_gray_sync == 4'd0) begin
-        write_flush <= 1'b0;
+      // The read side's flush is acknowledged at once and held until its zeroed pointer is seen,
+      // so that writing resumes only against a read pointer at zero.
+      if (read_request_sync) begin
+        write_ack <= 1'b1;
+      end else if (read_gray_sync == 4'd0) begin
+        write_ack <= 1'b0;
       end
-      if (read_flush_sync) begin
-        write_binary <= 4'd0;
-        write_gray <= 4'd0;
-      end else if (write_valid && !write_hold) begin
-        if (write_full) begin
-          slip_toggle <= ~slip_toggle;
-        end else begin
-          write_binary <= write_binary_next;
-          write_gray <= write_binary_next ^ (write_binary_next >> 1);
-        end
+
+      if (write_valid && !write_hold && write_full) begin
+        slip_toggle <= ~slip_toggle;
       end
     end
   end
 
   always_ff @(posedge write_clk) begin
-    if (write_valid && !write_hold && !write_full) begin
+    if (write_load) begin
       store[write_binary[2:0]] <= write_data;
     end
   end
 
   // read side
-  logic [2:0] write_state_sync;
+  logic [3:0] write_state_sync;
   logic       write_flush_sync;
+  logic       write_request_sync;
   logic       write_ack_sync;
+  logic       write_ack_held;
   logic       slip_toggle_sync;
 
   sync_bit #(.WIDTH(4)) write_pointer_sync (
@@ -107,45 +149,69 @@
     .q(write_gray_sync)
   );
 
-  sync_bit #(.WIDTH(3)) write_state_to_read (
+  sync_bit #(.WIDTH(4)) write_state_to_read (
     .clk(read_clk),
-    .d({write_flush, write_ack, slip_toggle}),
+    .d({write_request, write_flush, write_ack, slip_toggle}),
     .q(write_state_sync)
   );
 
+  assign write_request_sync = write_state_sync[3];
   assign write_flush_sync = write_state_sync[2];
   assign write_ack_sync = write_state_sync[1];
   assign slip_toggle_sync = write_state_sync[0];
 
   logic       read_hold;
+  logic       read_clear;
   logic       read_empty;
   logic       read_load;
   logic [3:0] read_binary_next;
 
-  assign read_hold = read_flush || write_flush_sync;
+  assign read_hold = !read_rst_n || read_flush || write_flush_sync || write_request_sync;
   assign read_empty = read_gray == write_gray_sync;
   assign read_load = !read_hold && !read_empty && (!read_valid || read_ready);
   assign read_binary_next = read_binary + 4'd1;
 
+  // The read pointer of a read side flush is zeroed only under the write side's acknowledge, when
+  // the write side has stopped, because the write side could otherwise see it ahead of the request.
+  assign read_clear = (read_flush && write_ack_sync) || write_flush_sync || write_request_sync;
+
   always_ff @(posedge read_clk) begin
-    if (!read_rst_n) begin
+    if (read_clear) begin
       read_binary <= 4'd0;
       read_gray <= 4'd0;
+    end else if (read_load) begin
+      read_binary <= read_binary_next;
+      read_gray <= read_binary_next ^ (read_binary_next >> 1);
+    end
+  end
+
+  always_ff @(posedge read_clk) begin
+    write_ack_held <= write_ack_sync;
+  end
+
+  always_ff @(posedge read_clk) begin
+    // own flush, as on the write side
+    if ((!read_rst_n || read_flush) && !write_ack_sync) begin
+      read_request <= 1'b1;
+    end
+    if (read_rst_n && read_request && write_ack_held && write_gray_sync == 4'd0) begin
+      read_flush <= 1'b0;
+      read_request <= 1'b0;
+    end
+    if (!read_rst_n) begin
       read_flush <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge read_clk) begin
+    if (!read_rst_n) begin
       read_ack <= 1'b0;
       read_valid <= 1'b0;
     end else begin
-      read_ack <= write_flush_sync;
-      if (read_flush && write_ack_sync && write_gray_sync == 4'd0) begin
-        read_flush <= 1'b0;
-      end
-      if (write_flush_sync) begin
-        read_binary <= 4'd0;
-        read_gray <= 4'd0;
-      end else if (read_load) begin
-        read_binary <= read_binary_next;
-        read_gray <= read_binary_next ^ (read_binary_next >> 1);
-      end
+      // The write side's flush is acknowledged at once. Reading resumes only once its request has
+      // fallen, by when the zeroed write pointer has crossed.
+      read_ack <= write_request_sync;
+
       if (read_hold) begin
         read_valid <= 1'b0;
       end else if (read_load) begin
