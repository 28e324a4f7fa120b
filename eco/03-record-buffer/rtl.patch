diff --git a/rtl/recompress_engine.sv b/rtl/recompress_engine.sv
index 0a34aa8..f19a69f 100644
--- a/rtl/recompress_engine.sv
+++ b/rtl/recompress_engine.sv
@@ -515,6 +515,7 @@ module recompress_engine (
   logic [6:0] stored_words;
   logic [6:0] record_words;
   logic       send_start;
+  logic       writeback_done;
   logic       out_valid;
   logic       out_next_valid;
   logic       out_ready;
@@ -539,6 +540,7 @@ module recompress_engine (
     .word_stored     (word_stored),
     .held            (record_held),
     .held_next       (record_held_next),
+    .held_written    (writeback_done),
     .held_first_line (slice_first_line[writeback_index]),
     .send_start      (send_start),
     .out_valid       (out_valid),
@@ -620,7 +622,6 @@ module recompress_engine (
   logic        write_active;
   logic        write_to_spare;
   logic [19:0] writeback_base;
-  logic        writeback_done;
   logic [6:0]  writeback_position;
   logic        last_written;
   logic        window_done;
diff --git a/rtl/record_buffer.sv b/rtl/record_buffer.sv
index 1d41067..fecb830 100644
--- a/rtl/record_buffer.sv
+++ b/rtl/record_buffer.sv
@@ -13,6 +13,7 @@ module record_buffer (
   output logic        word_stored,
   input  logic        held,
   input  logic        held_next,
+  input  logic        held_written,
   input  logic [2:0]  held_first_line,
   input  logic        send_start,
   output logic        out_valid,
@@ -153,6 +154,8 @@ module record_buffer (
   end
 
   // Sending is not cleared by clear: a write-back under way always finishes.
+  // The read-out falls to zero as the held record's write-back ends, since
+  // the record held next has had no word read.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sending <= 1'b0;
@@ -171,7 +174,7 @@ module record_buffer (
         send_index <= 4'd0;
         send_half <= 1'b0;
         passed <= position_of(held_first_line, 4'd0);
-      end else if (!held) begin
+      end else if (!held || held_written) begin
         passed <= 7'd0;
       end else if (!sending && !read_issue) begin
         passed <= position_of(held_first_line, 4'd0);
