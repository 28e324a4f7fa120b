diff --git a/tb/superion_fbc_tb.sv b/tb/superion_fbc_tb.sv
index 8bbbb1e..6eb3509 100644
--- a/tb/superion_fbc_tb.sv
+++ b/tb/superion_fbc_tb.sv
@@ -1978,6 +1978,214 @@ module superion_fbc_tb;
     stop_strobes_after_frame();
   endtask
 
+  // Windows over two slice rows, the first from a line below the top of row
+  // 0, each started with the strobes stopped in the zone of row 0 and reads
+  // returning 1 to 40 cycles after their transfer. The first records of row
+  // 0 fill every spare and the next one waits. Once the strobes run on, the
+  // last records of row 0 go home while the prefetch is in the zone of row 1
+  // and the spares are still in use, so the first record of row 1 waits
+  // complete in the record buffer behind the last one of row 0. When that
+  // write home ends, the record buffer must not take a word of the record
+  // after it into a line slot that the waiting record has not sent. Every
+  // word written, home or to a spare, is checked against the model's record
+  // of its slice.
+  //
+  // Whether the waiting record is complete when that write ends is decided
+  // in one cycle of the record buffer, by the latencies drawn. The case's
+  // seed seeds them, and the stop line and the wait before the strobes run
+  // on (+switch_stop, +switch_wait) were chosen with it. The port cannot
+  // show that cycle, so the case fails only when the port shows no switch
+  // at all: the end of a write home of a record whose first line is below
+  // the top of its slice, while the next record starts higher, has been
+  // sent every host pixel, as has the first line of the record after it,
+  // and is kept from starting by the spares and the zone.
+  int switches = 0;
+  int window_switches = 0;
+  int window_slices [$];
+
+  // Host pixel after the last one of a slice of the window
+  function automatic int host_end(input int window, input int slice);
+    int x1;
+    int y1;
+    int x2;
+    int y2;
+    int index;
+    x1 = window_field(window, 4);
+    y1 = window_field(window, 5);
+    x2 = x1 + window_field(window, 2);
+    y2 = y1 + window_field(window, 3);
+    index = window_field(window, 6);
+    for (int r = y1 / 8; r <= (y2 - 1) / 8; r++) begin
+      for (int c = x1 / 90; c <= (x2 - 1) / 90; c++) begin
+        index += (((y2 < 8 * r + 8) ? y2 : 8 * r + 8) - ((y1 > 8 * r) ? y1 : 8 * r)) * window_columns(window, c);
+        if (16 * r + c == slice) return index;
+      end
+    end
+    return index;
+  endfunction
+
+  // Pixels of the window in each line of a slice column
+  function automatic int window_columns(input int window, input int column);
+    int x1;
+    int x2;
+    x1 = window_field(window, 4);
+    x2 = x1 + window_field(window, 2);
+    return ((x2 < 90 * column + 90) ? x2 : 90 * column + 90) - ((x1 > 90 * column) ? x1 : 90 * column);
+  endfunction
+
+  // Slice of the running window that is written home now, or -1
+  function automatic int home_slice();
+    foreach (window_slices[i]) begin
+      if (write_position[window_slices[i]] >= 0 && !write_is_copy[window_slices[i]]) return window_slices[i];
+    end
+    return -1;
+  endfunction
+
+  // Note each switch. Reads return within 6 cycles again after the first,
+  // so that every line is on time for the rest of the window.
+  task automatic follow_record_switch(input int window);
+    int home;
+    int held;
+    int after;
+    int home_line;
+    int held_line;
+    bit sent;
+    longint ended;
+    home = -1;
+    while (following) begin
+      @(posedge core_clk);
+      #0.5;
+      if (home >= 0 && write_position[home] < 0) begin
+        ended = cycle;
+        held = (finish_order.size() > 0) ? finish_order[0] : -1;
+        after = (finish_order.size() > 1) ? finish_order[1] : -1;
+        home_line = int'(first_line[stored_version[home]]);
+        held_line = (held >= 0) ? int'(first_line[stored_version[held] + 1]) : 8;
+        sent = after >= 0 && u_host.next_index >= host_end(window, held) + window_columns(window, after % 16);
+        if (sent && held_line < home_line && spares_in_use == SPARE_SLOTS && u_gram.row_in_zone(held / 16)) begin
+          core_cycles(4);
+          #0.5;
+          if (!record_started[held] && spares_in_use == SPARE_SLOTS && u_gram.row_in_zone(held / 16)) begin
+            switches++;
+            window_switches++;
+            note($sformatf("record switch at cycle %0d: slice (%0d, %0d) written home from line %0d, slice (%0d, %0d) from line %0d waits with %0d spares in use and the prefetch at panel line %0d, slice (%0d, %0d) next, host pixel %0d sent",
+                           ended, home / 16, home % 16, home_line, held / 16, held % 16, held_line, spares_in_use, fetch_line_now,
+                           after / 16, after % 16, u_host.next_index));
+            u_gram.latency_max = 6;
+            fork
+              report_held_words(held, after, held_line, home_line);
+            join_none
+          end
+        end
+        home = -1;
+      end
+      if (home < 0) home = home_slice();
+    end
+  endtask
+
+  // Once the waiting record is written, tell whose words lie in its slots
+  // below the first line of the record before it.
+  task automatic report_held_words(input int held, input int after, input int held_line, input int home_line);
+    int version;
+    int after_version;
+    int spare;
+    int address;
+    int own;
+    int taken;
+    int first_taken;
+    longint limit;
+    version = stored_version[held] + 1;
+    after_version = stored_version[after] + 1;
+    limit = cycle + 4 * LINE_PERIOD * frame_lines;
+    while (!record_started[held] && cycle < limit) @(posedge core_clk);
+    spare = slice_spare[held];
+    while (((spare >= 0) ? spare_write_position[spare] < RECORD_WORDS : write_position[held] >= 0) && cycle < limit) begin
+      @(posedge core_clk);
+      #0.5;
+    end
+    if (cycle >= limit) return;
+    address = (spare >= 0) ? spare_base + spare * RECORD_WORDS : gram_base + held * RECORD_WORDS;
+    own = 0;
+    taken = 0;
+    first_taken = -1;
+    for (int w = SLOT_WORDS * held_line; w < SLOT_WORDS * home_line; w++) begin
+      if (gram[address + w] === records[version * RECORD_WORDS + w]) begin
+        own++;
+      end else if (gram[address + w] === records[after_version * RECORD_WORDS + w]) begin
+        taken++;
+        if (first_taken < 0) first_taken = w;
+      end
+    end
+    note($sformatf("slice (%0d, %0d) written %s by cycle %0d: of its words %0d to %0d, %0d are its own and %0d are the words of slice (%0d, %0d)%s",
+                   held / 16, held % 16, (spare >= 0) ? $sformatf("to spare %0d", spare) : "home", cycle,
+                   SLOT_WORDS * held_line, SLOT_WORDS * home_line - 1, own, taken, after / 16, after % 16,
+                   (first_taken >= 0) ? $sformatf(", the first at word %0d", first_taken) : ""));
+  endtask
+
+  task automatic run_record_switch();
+    int stop_line;
+    int resume_wait;
+    longint limit;
+    stop_line = 5;
+    resume_wait = 25;
+    void'($value$plusargs("switch_stop=%d", stop_line));
+    void'($value$plusargs("switch_wait=%d", resume_wait));
+    require_spares();
+    stall_run = 1'b1;
+    u_sd.stall_tolerant = 1'b1;
+    u_gram.latency_state = seed;
+    u_gram.latency_min = 1;
+    switches = 0;
+    configure();
+    arm_scanout();
+    start_strobes(1000);
+    wait (first_strobe_cycle >= 0);
+
+    for (int w = 0; w < window_count; w++) begin
+      u_gram.latency_max = 40;
+      note("GRAM: reads return 1 to 40 cycles after their transfer, gram_ready high");
+
+      // Stop the strobes in the zone of row 0
+      do begin
+        @(posedge core_clk);
+        #0.5;
+      end while (!(line_strobe === 1'b1 && generator_line == stop_line + 1));
+      strobes_on = 1'b0;
+      note($sformatf("strobes stopped after frame line %0d, the prefetch fetches panel line %0d", stop_line, fetch_line_now));
+
+      // Fill the spares
+      host_follows_window(w);
+      u_host.gap_percent = 0;
+      start_window(w);
+      window_slices = finish_order;
+      limit = cycle + 16 * LINE_PERIOD * frame_lines;
+      while (spares_in_use < SPARE_SLOTS && cycle < limit) @(posedge core_clk);
+      if (spares_in_use < SPARE_SLOTS)
+        fail($sformatf("window %0d put %0d records into spares with the strobes stopped, expected %0d", w, spares_in_use, SPARE_SLOTS));
+      else
+        note($sformatf("every spare in use %0d cycles after the start of window %0d", cycle - window_start_cycle[w], w));
+      core_cycles(resume_wait);
+
+      // Run the strobes on from the same line
+      strobes_on = 1'b1;
+      note($sformatf("strobes on again %0d cycles later", resume_wait));
+      window_switches = 0;
+      following = 1'b1;
+      fork
+        follow_record_switch(w);
+      join_none
+      wait_window_home();
+      finish_window(w);
+      following = 1'b0;
+      note($sformatf("window %0d made %0d record switches", w, window_switches));
+    end
+    u_gram.latency_max = 6;
+    u_gram.latency_state = 0;
+    if (switches == 0)
+      fail("no record switch: no write home ended with the next record sent and held back by the spares and the zone of its row");
+    stop_strobes_after_frame();
+  endtask
+
   // Windows that reach below ACTIVE_LINES, started with the strobes stopped
   // in the zone of the frame's last slice row and the spares right after the
   // frame, while the host sends pixels. Each START must be refused with
@@ -2442,7 +2650,7 @@ module superion_fbc_tb;
     if (run == "narrow_window") names = '{"narrow_window_1", "narrow_window_2", "narrow_window_4"};
     if (run == "reset_apb") names = '{"reset_copy", "reset_apb_start", "reset_flush", "reset_last_pixel"};
     if (run == "first_frame") names = '{"scan_off"};
-    if (run == "gram_stall") names = '{"read_latency"};
+    if (run == "gram_stall") names = '{"read_latency", "record_switch"};
     if (run == "last_slice") names = '{"window_below_frame"};
     if (run == "reset_host") names = '{"reset_host_start"};
   endfunction
@@ -2498,7 +2706,8 @@ module superion_fbc_tb;
         run_gram_stall();
         foreach (names[i]) begin
           next_case(names[i]);
-          run_read_latency();
+          if (names[i] == "record_switch") run_record_switch();
+          else run_read_latency();
         end
       end
       "straddle": run_straddle();
@@ -2530,6 +2739,7 @@ module superion_fbc_tb;
       "reset_last_pixel": run_reset_last_pixel();
       "scan_off": run_scan_off();
       "read_latency": run_read_latency();
+      "record_switch": run_record_switch();
       "window_below_frame": run_window_below_frame();
       "reset_host_start": run_reset_host_start();
       "back_to_back": run_back_to_back();
