diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 672b594..6bcab05 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -238,7 +238,7 @@ module apb_registers (
                     && (window_height != 12'd0)
                     && (quotient[17:13] == 5'd0)
                     && (window_right <= 12'd1440)
-                    && (window_bottom <= 14'd3200);
+                    && (window_bottom <= 14'(active_lines));
 
   // status events from the core
   logic done_event;
diff --git a/rtl/host_fifo.sv b/rtl/host_fifo.sv
index 0d5174b..c0d4558 100644
--- a/rtl/host_fifo.sv
+++ b/rtl/host_fifo.sv
@@ -32,7 +32,11 @@ module host_fifo (
   // Each side is held in reset while either side is in reset. The other
   // side's reset arrives asynchronously and is released on this side's
   // clock, and scan_mode bypasses the combination like reset_sync does.
+  // The host reset is caught by a sync_cell that it clears, and reaches the
+  // read side and the engine through a second one, so that they see it
+  // assert on a core_clk edge too.
   logic core_up_host;
+  logic host_up_caught;
   logic write_rst_n;
   logic read_rst_n;
 
@@ -43,10 +47,17 @@ module host_fifo (
     .q     (core_up_host)
   );
 
-  sync_cell u_host_reset_sync (
+  sync_cell u_host_reset_catch (
     .clk   (core_clk),
     .rst_n (host_rst_n),
     .d     (1'b1),
+    .q     (host_up_caught)
+  );
+
+  sync_cell u_host_reset_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n),
+    .d     (host_up_caught),
     .q     (writer_up)
   );
 
diff --git a/rtl/recompress_engine.sv b/rtl/recompress_engine.sv
index 501719a..0a34aa8 100644
--- a/rtl/recompress_engine.sv
+++ b/rtl/recompress_engine.sv
@@ -97,12 +97,17 @@ module recompress_engine (
 
   // A start waits here while an aborted window drains, and until scanout
   // takes a new GRAM_BASE at line_first, so that both address one frame.
+  // A host reset aborts a start that waits or arrives, and reports it. A
+  // start that begins during the host reset ends as an aborted window.
+  logic   start_cancel;
+
   assign begin_window = (state == IDLE) && (win_start || start_pending) && !win_abort && (frame_gram_base == cfg_gram_base);
+  assign start_cancel = (win_start || start_pending) && !win_abort && !writer_up && !begin_window;
 
   always_ff @(posedge core_clk or negedge engine_rst_n) begin
     if (!engine_rst_n) begin
       start_pending <= 1'b0;
-    end else if (begin_window || win_abort) begin
+    end else if (begin_window || win_abort || start_cancel) begin
       start_pending <= 1'b0;
     end else if (win_start) begin
       start_pending <= 1'b1;
@@ -503,6 +508,7 @@ module recompress_engine (
 
   // record buffer: a record is complete once its last word is stored
   logic       record_held;
+  logic       record_held_next;
   logic [1:0] writeback_index;
   logic       word_blocked;
   logic       word_stored;
@@ -516,6 +522,7 @@ module recompress_engine (
 
   assign writeback_index = writeback_slice[1:0];
   assign record_held = (writeback_slice != stored_slice);
+  assign record_held_next = (3'(stored_slice - writeback_slice) > 3'd1);
   assign record_words = 7'd112 - 7'(slice_first_line[stored_slice[1:0]]) * 7'd14;
 
   record_buffer u_record_buffer (
@@ -531,6 +538,7 @@ module recompress_engine (
     .word_blocked    (word_blocked),
     .word_stored     (word_stored),
     .held            (record_held),
+    .held_next       (record_held_next),
     .held_first_line (slice_first_line[writeback_index]),
     .send_start      (send_start),
     .out_valid       (out_valid),
@@ -1088,6 +1096,10 @@ module recompress_engine (
 
         default: state <= IDLE;
       endcase
+
+      if (start_cancel) begin
+        win_aborted <= 1'b1;
+      end
     end
   end
 
diff --git a/rtl/record_buffer.sv b/rtl/record_buffer.sv
index e4fb820..1d41067 100644
--- a/rtl/record_buffer.sv
+++ b/rtl/record_buffer.sv
@@ -12,6 +12,7 @@ module record_buffer (
   output logic        word_blocked,
   output logic        word_stored,
   input  logic        held,
+  input  logic        held_next,
   input  logic [2:0]  held_first_line,
   input  logic        send_start,
   output logic        out_valid,
@@ -74,8 +75,11 @@ module record_buffer (
   end
 
   // write side: the encoder's word goes into its slot in two halves
+  // A word may pass the read-out of the held record only while that record
+  // is the one unsent record. A second complete record sits in the slots
+  // behind it, so the encoder waits until the first has gone out.
   assign word_position = position_of(word_line, word_index);
-  assign word_free = !held || (word_position < passed);
+  assign word_free = !held || (!held_next && (word_position < passed));
   assign word_ready = !staged && word_free;
   assign word_blocked = word_valid && !word_free;
 
