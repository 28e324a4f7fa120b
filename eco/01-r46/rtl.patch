diff --git a/rtl/host_fifo.sv b/rtl/host_fifo.sv
index 20b8a26..0d5174b 100644
--- a/rtl/host_fifo.sv
+++ b/rtl/host_fifo.sv
@@ -9,7 +9,6 @@ module host_fifo (
   input  logic        core_clk,
   input  logic        core_rst_n,
   input  logic        scan_mode,
-  input  logic        flush,
   output logic        flushing,
   output logic        writer_up,
   output logic        pixel_valid,
@@ -59,7 +58,7 @@ module host_fifo (
   // before the APB domain's own synchronizer, so that host_ready returns as
   // soon after the last reset as after a host or core reset. The APB reset
   // only closes the write side: the FIFO keeps its pointers, and the core
-  // empties it through the flush that the reset's window abort starts.
+  // empties it through the flush that the close of the write side starts.
   logic apb_up_host;
   logic ready_rst_n;
 
@@ -143,6 +142,21 @@ module host_fifo (
     staged_pixel <= host_pixel;
   end
 
+  // The write side closes for an APB reset once host_ready is low for it and
+  // the last pixel taken has stepped the write pointer. The close is
+  // registered one host cycle after that step and crosses like the pointer,
+  // so the core sees the final pointer no later than the close, and it falls
+  // a host cycle before host_ready can take a pixel of the next window.
+  logic write_closed;
+
+  always_ff @(posedge host_clk or negedge write_rst_n) begin
+    if (!write_rst_n) begin
+      write_closed <= 1'b0;
+    end else begin
+      write_closed <= !apb_up_host && !staged;
+    end
+  end
+
   // storage
   logic        read_enable;
   logic [8:0]  read_pointer;
@@ -178,6 +192,31 @@ module host_fifo (
     );
   end
 
+  // The flush that empties the FIFO at an APB reset starts when the core
+  // sees the write side close, and takes the write pointer of that cycle as
+  // its target: every pixel taken before the reset and none taken after it
+  // (design review row R-46).
+  logic        closed_core;
+  logic        closed_core_delayed;
+  logic        flush;
+
+  sync_cell u_closed_sync (
+    .clk   (core_clk),
+    .rst_n (read_rst_n),
+    .d     (write_closed),
+    .q     (closed_core)
+  );
+
+  always_ff @(posedge core_clk or negedge read_rst_n) begin
+    if (!read_rst_n) begin
+      closed_core_delayed <= 1'b0;
+    end else begin
+      closed_core_delayed <= closed_core;
+    end
+  end
+
+  assign flush = closed_core && !closed_core_delayed;
+
   // read side
   logic [8:0]  write_pointer_core;
   logic [8:0]  flush_target;
diff --git a/rtl/recompress_engine.sv b/rtl/recompress_engine.sv
index ae39d57..501719a 100644
--- a/rtl/recompress_engine.sv
+++ b/rtl/recompress_engine.sv
@@ -114,7 +114,6 @@ module recompress_engine (
   logic        host_pixel_ready;
   logic [29:0] host_pixel_data;
   logic        writer_up;
-  logic        host_flush;
   logic        host_flushing;
 
   host_fifo u_host_fifo (
@@ -127,7 +126,6 @@ module recompress_engine (
     .core_clk    (core_clk),
     .core_rst_n  (core_rst_n),
     .scan_mode   (scan_mode),
-    .flush       (host_flush),
     .flushing    (host_flushing),
     .writer_up   (writer_up),
     .pixel_valid (host_pixel_valid),
@@ -1028,9 +1026,9 @@ module recompress_engine (
   assign abort_request = win_abort || !writer_up;
   assign dropping = (state == DRAIN);
 
-  // Empty the host FIFO at the APB reset itself, so that pixels that the
-  // host sends for the next window while the drain runs are kept.
-  assign host_flush = win_abort;
+  // The host FIFO empties itself at an APB reset, when its write side has
+  // closed, so that pixels that the host sends for the next window while the
+  // drain runs are kept. The settle count below outlasts the close's crossing.
   assign drained = !write_active && !rc_req && (reads_outstanding == 5'd0) && spares_empty;
   assign lane_reset_next = ((state == DRAIN) && drained) || (state == CLEAN);
 
