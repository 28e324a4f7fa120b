diff --git a/tb/superion_fbc_tb.sv b/tb/superion_fbc_tb.sv
index 8e3346d..c1a7d95 100644
--- a/tb/superion_fbc_tb.sv
+++ b/tb/superion_fbc_tb.sv
@@ -175,6 +175,11 @@ module superion_fbc_tb;
 
   always @(posedge core_clk) cycle <= cycle + 1;
 
+  // time of the last core edge, for resets placed against the core clock
+  realtime core_edge_time = 0.0;
+
+  always @(posedge core_clk) core_edge_time = $realtime;
+
   // line strobes
   bit strobes_on = 1'b0;
   int strobe_countdown = 0;
@@ -1776,6 +1781,76 @@ module superion_fbc_tb;
     whole_frame_after(frames_before);
   endtask
 
+  // APB reset that falls a set time after a host edge that took a pixel of
+  // the running window, once for each offset. The edge is the first one at
+  // which the next core edge comes 0.1 to 0.5 ns after the reset, the
+  // soonest that the core can see it. The window after each reset must take
+  // the host's pixels from its first one, which its record shows.
+  task automatic run_reset_last_pixel();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic error;
+    real offsets [6];
+    realtime edge_time;
+    realtime reset_time;
+    realtime core_edge;
+    int window;
+    int taken;
+    int edges;
+    bit took;
+    offsets = '{0.2, 0.6, 1.0, 1.3, 3.2, 7.6};
+    if (window_count != 2 * $size(offsets)) fail($sformatf("case: %0d windows for %0d offsets", window_count, $size(offsets)));
+    configure();
+    foreach (offsets[k]) begin
+      window = 2 * k;
+
+      // start the window to abort, host without gaps
+      host_follows_window(window);
+      u_host.gap_percent = 0;
+      start_window(window);
+      while (u_host.next_index < window_field(window, 6) + 16) @(posedge host_clk);
+
+      // find the host edge
+      taken = u_host.next_index;
+      edges = 0;
+      do begin
+        @(posedge host_clk);
+        edge_time = $realtime;
+        #0.1;
+        took = u_host.next_index > taken;
+        taken = u_host.next_index;
+        reset_time = edge_time + offsets[k];
+        core_edge = core_edge_time;
+        while (core_edge <= reset_time) core_edge += core_period;
+        edges++;
+      end while (!(took && core_edge - reset_time >= 0.1 && core_edge - reset_time < 0.5) && edges < 200);
+      if (edges >= 200) fail($sformatf("no host edge took a pixel with the core edge in place for offset %0.1f ns", offsets[k]));
+
+      // APB reset at the offset, host moved to the next window
+      #(offsets[k] - 0.1);
+      apb_rst_n = 1'b0;
+      abort_window();
+      window_clear = 1'b1;
+      for_window_slices(window, 1'b1);
+      host_follows_window(window + 1);
+      note($sformatf("APB reset %0.1f ns after the host edge that took pixel %0d, next core edge %0.2f ns later",
+                     offsets[k], taken - 1, core_edge - reset_time));
+      repeat (4) @(posedge apb_clk);
+      @(negedge apb_clk);
+      apb_rst_n = 1'b1;
+      apb_release_cycle = cycle;
+      u_apb.transfer(1'b0, ID_ADDR, 32'h0, data, error, 1'b1);
+      wait_idle(status);
+      check_aborted_slices(window);
+
+      // next window, its first pixel offered as soon as host_ready rises
+      configure();
+      clear_status(32'h3e);
+      start_window(window + 1);
+      finish_window(window + 1);
+    end
+  endtask
+
   // Runs with scanout switched off
 
   // Track the reads in transfer order by slice column, so that each word
@@ -1990,7 +2065,7 @@ module superion_fbc_tb;
   function automatic void later_cases(input string run, ref string names [$]);
     names.delete();
     if (run == "narrow_window") names = '{"narrow_window_1", "narrow_window_2", "narrow_window_4"};
-    if (run == "reset_apb") names = '{"reset_copy", "reset_apb_start", "reset_flush"};
+    if (run == "reset_apb") names = '{"reset_copy", "reset_apb_start", "reset_flush", "reset_last_pixel"};
     if (run == "first_frame") names = '{"scan_off"};
   endfunction
 
@@ -2031,6 +2106,7 @@ module superion_fbc_tb;
           next_case(names[i]);
           if (names[i] == "reset_apb_start") run_reset_apb_start();
           else if (names[i] == "reset_flush") run_reset_flush();
+          else if (names[i] == "reset_last_pixel") run_reset_last_pixel();
           else run_reset_copy();
         end
       end
@@ -2055,6 +2131,7 @@ module superion_fbc_tb;
       "reset_copy": run_reset_copy();
       "reset_apb_start": run_reset_apb_start();
       "reset_flush": run_reset_flush();
+      "reset_last_pixel": run_reset_last_pixel();
       "scan_off": run_scan_off();
       "back_to_back": run_back_to_back();
       "worst_case", "random_record": run_stream(1'b0);
