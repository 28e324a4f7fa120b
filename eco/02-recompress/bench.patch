diff --git a/tb/superion_fbc_tb.sv b/tb/superion_fbc_tb.sv
index c1a7d95..8bbbb1e 100644
--- a/tb/superion_fbc_tb.sv
+++ b/tb/superion_fbc_tb.sv
@@ -283,6 +283,7 @@ module superion_fbc_tb;
       torn_line[s] = 0;
       write_is_copy[s] = 1'b0;
       record_started[s] = 1'b0;
+      engine_slice_reads[s] = 0;
       spare_dropped[s] = 1'b0;
       slice_spare[s] = -1;
       touches[s] = 0;
@@ -1851,6 +1852,380 @@ module superion_fbc_tb;
     end
   endtask
 
+  // Runs of the recompress path's record buffer, fit check and host reset
+
+  // Start the strobes again from line_first, for 'frames' frames.
+  task automatic restart_strobes(input int frames);
+    generator_frame_target = generator_frames + frames;
+    generator_line = 0;
+    strobe_countdown = 0;
+    strobes_on = 1'b1;
+    note($sformatf("strobes on again from line_first for %0d frames", frames));
+  endtask
+
+  // Follow the write home of the last record of a slice row, the read of the
+  // record after next, and the next record's spare.
+  longint slow_write_start = -1;
+  longint slow_write_end = -1;
+  int after_reads_at_end = -1;
+  longint next_spare_cycle = -1;
+  bit following = 1'b0;
+
+  task automatic follow_slow_write(input int slow, input int next, input int after);
+    bit seen;
+    seen = 1'b0;
+    slow_write_start = -1;
+    slow_write_end = -1;
+    after_reads_at_end = -1;
+    next_spare_cycle = -1;
+    while (following && next_spare_cycle < 0) begin
+      @(posedge core_clk);
+      #0.5;
+      if (!seen && write_position[slow] >= 0 && !write_is_copy[slow]) begin
+        seen = 1'b1;
+        slow_write_start = write_start_cycle[slow];
+      end
+      if (seen && slow_write_end < 0 && write_position[slow] < 0) begin
+        slow_write_end = cycle;
+        after_reads_at_end = engine_slice_reads[after];
+      end
+      if (slow_write_end >= 0 && slice_spare[next] >= 0) next_spare_cycle = cycle;
+    end
+  endtask
+
+  // Wait until the port shows every record of the running window home and
+  // no spare in use, and then for the levels behind STATUS to follow.
+  task automatic wait_window_home();
+    longint limit;
+    limit = cycle + 4 * LINE_PERIOD * frame_lines;
+    while ((finish_order.size() > 0 || spares_in_use > 0 || home_write_active() || spare_write_active()) && cycle < limit)
+      @(posedge core_clk);
+    core_cycles(64 + level_lag);
+  endtask
+
+  // A window of two slice rows while reads return 1 to 40 cycles after
+  // their transfer. The start lets the last record of the first row go home
+  // just after the prefetch has left that row's zone, so that its write
+  // waits behind the prefetch and the engine's reads while the next row's
+  // first record is encoded, and that record then goes to a spare. Every
+  // word written, home or to a spare, is checked against the model's record
+  // of its slice. The strobes stop after one frame, so that the copies of
+  // both rows can run at once.
+  //
+  // Whether the encoder gets a record ahead depends on the latencies drawn,
+  // so the start (+start_offset, in cycles from the prefetch's entry into
+  // the zone of the second row) was chosen with the case's seed, which also
+  // seeds the latencies. The checks at the end hold whenever that can happen.
+  //
+  // The latencies put every line behind, so the prefetch takes most cycles
+  // and a spare's first word can reach the port long after the record is
+  // decided. STATUS is therefore read once the port shows the window home,
+  // because the level checks allow the decision only 16 cycles of lead.
+  task automatic run_read_latency();
+    int offset;
+    int row;
+    int slow;
+    int next;
+    int after;
+    longint entry;
+    offset = -3018;
+    void'($value$plusargs("start_offset=%d", offset));
+    require_spares();
+    stall_run = 1'b1;
+    u_sd.stall_tolerant = 1'b1;
+    u_gram.latency_state = seed;
+    u_gram.latency_min = 1;
+    u_gram.latency_max = 40;
+    note("GRAM: reads return 1 to 40 cycles after their transfer, gram_ready high");
+    configure();
+    arm_scanout();
+    start_strobes(1);
+    wait (first_strobe_cycle >= 0);
+
+    // Find the slices of the row change
+    row = window_field(0, 5) / 8;
+    slow = 16 * row + (window_field(0, 4) + window_field(0, 2) - 1) / 90;
+    next = 16 * (row + 1) + window_field(0, 4) / 90;
+    after = next + 1;
+
+    // Start before the prefetch enters the zone of the second row
+    host_follows_window(0);
+    u_host.gap_percent = 0;
+    entry = zone_entry(row + 1, 10 - offset);
+    start_window_at(0, entry + offset);
+    following = 1'b1;
+    fork
+      follow_slow_write(slow, next, after);
+    join_none
+    wait_window_home();
+    finish_window(0);
+    following = 1'b0;
+
+    // Check the row change: the decoder must have begun the record after
+    // next before the write ended, or the encoder cannot have begun it.
+    if (slow_write_end < 0) begin
+      fail($sformatf("slice (%0d, %0d) did not go home directly", slow / 16, slow % 16));
+    end else begin
+      note($sformatf("slice (%0d, %0d) written home from cycle %0d to %0d, %0d cycles after the prefetch entered the zone of row %0d, %0d words of slice (%0d, %0d) read by then",
+                     slow / 16, slow % 16, slow_write_start, slow_write_end, slow_write_start - entry, row + 1, after_reads_at_end, after / 16, after % 16));
+      if (next_spare_cycle < 0) fail($sformatf("slice (%0d, %0d) did not go to a spare after it", next / 16, next % 16));
+      if (after_reads_at_end == 0)
+        fail($sformatf("no word of slice (%0d, %0d) read during the write of slice (%0d, %0d), the record after next was not begun",
+                       after / 16, after % 16, slow / 16, slow % 16));
+    end
+    u_gram.latency_max = 6;
+    u_gram.latency_state = 0;
+    stop_strobes_after_frame();
+  endtask
+
+  // Windows that reach below ACTIVE_LINES, started with the strobes stopped
+  // in the zone of the frame's last slice row and the spares right after the
+  // frame, while the host sends pixels. Each START must be refused with
+  // WIN_ERROR and without BUSY, nothing may touch the frame memory until the
+  // strobes run again, and the frame must keep its records.
+  task automatic run_window_below_frame();
+    int starts [3];
+    int widths [3];
+    int heights [3];
+    logic [31:0] status;
+    int reads_before;
+    int writes_before;
+    int spare_top;
+    int errors_before;
+    int accepted_before;
+    bit busy_seen;
+    string name;
+    starts = '{1440 * 8, 1440 * 9 + 400, 1440 * 16};
+    widths = '{720, 90, 90};
+    heights = '{16, 8, 8};
+    require_spares();
+    errors_before = errors;
+    configure();
+
+    // Put the spares right after the frame's records
+    spare_top = gram_base + slice_count * RECORD_WORDS;
+    u_apb.write(SPARE_BASE_ADDR, spare_top);
+    spare_base = spare_top;
+    arm_scanout();
+    start_strobes(1);
+
+    // Stop the strobes in the zone of the last slice row
+    wait (generator_line == blank_lines + 11);
+    strobes_on = 1'b0;
+    core_cycles(LINE_PERIOD);
+    note($sformatf("strobes stopped after frame line %0d, the prefetch fetched panel line %0d", blank_lines + 10, fetch_line_now));
+    reads_before = u_gram.reads;
+    writes_before = u_gram.writes;
+
+    // Send pixels for the first window
+    for (int i = 0; i < widths[0] * heights[0]; i++) host_pixels[i] = 30'($urandom);
+    u_host.skip_to(0);
+    u_host.gap_percent = 0;
+    u_host.send_limit = widths[0] * heights[0];
+    accepted_before = u_host.accepted;
+
+    foreach (starts[i]) begin
+      name = $sformatf("y1 %0d and height %0d on %0d active lines", starts[i] / 1440, heights[i], active_lines);
+      u_apb.write(WIN_START_ADDR, starts[i]);
+      u_apb.write(WIN_PAGE_WIDTH_ADDR, 1440);
+      u_apb.write(WIN_WIDTH_ADDR, widths[i]);
+      u_apb.write(WIN_HEIGHT_ADDR, heights[i]);
+      u_apb.write(WIN_CMD_ADDR, 32'd1);
+
+      // Expect WIN_ERROR at once and BUSY at 0
+      read_status(status);
+      if (status[WIN_ERROR] !== 1'b1 || status[BUSY] !== 1'b0 || status[DONE] !== 1'b0 || status[ABORTED] !== 1'b0)
+        fail($sformatf("STATUS %08h after the START of a window with %s, expected WIN_ERROR alone", status, name));
+      busy_seen = 1'b0;
+      for (int k = 0; k < 8; k++) begin
+        repeat (2) @(posedge apb_clk);
+        u_apb.read(STATUS_ADDR, status);
+        if (status[BUSY] !== 1'b0 && !busy_seen) begin
+          busy_seen = 1'b1;
+          fail($sformatf("STATUS %08h after a refused window with %s, BUSY should stay 0", status, name));
+        end
+      end
+      if (u_gram.reads != reads_before || u_gram.writes != writes_before)
+        fail($sformatf("GRAM: %0d reads and %0d writes after the START of a window with %s, with the strobes stopped",
+                       u_gram.reads - reads_before, u_gram.writes - writes_before, name));
+      clear_status(32'h20);
+      note($sformatf("START of a window with %s answered, STATUS %08h", name, status));
+    end
+
+    // Check the port once more
+    core_cycles(1000);
+    if (u_gram.reads != reads_before || u_gram.writes != writes_before)
+      fail($sformatf("GRAM: %0d reads and %0d writes after the refused windows, with the strobes stopped",
+                     u_gram.reads - reads_before, u_gram.writes - writes_before));
+    note($sformatf("host: %0d of %0d pixels taken by the block", u_host.accepted - accepted_before, u_host.send_limit));
+
+    // Finish the frame and compare every record with the case
+    generator_frame_target = generator_frames;
+    strobes_on = 1'b1;
+    wait_strobes_done();
+    check_frame_unchanged();
+    if (errors == errors_before) note("windows below ACTIVE_LINES refused, frame unchanged");
+  endtask
+
+  task automatic check_frame_unchanged();
+    int changed;
+    int words;
+    changed = 0;
+    for (int s = 0; s < slice_count; s++) begin
+      words = 0;
+      for (int w = 0; w < RECORD_WORDS; w++) begin
+        if (gram[gram_base + s * RECORD_WORDS + w] !== records[first_version(s) * RECORD_WORDS + w]) words++;
+      end
+      if (words > 0 || stored_version[s] != first_version(s)) begin
+        changed++;
+        fail($sformatf("slice (%0d, %0d) holds version %0d with %0d words changed, expected its first record", s / 16, s % 16, stored_version[s], words));
+      end
+    end
+    if (changed == 0) note($sformatf("all %0d records of the frame unchanged", slice_count));
+  endtask
+
+  // A START that waits in the core for a new GRAM_BASE when a host reset
+  // comes, with the strobes stopped and scanout off. The host reset must
+  // abort it: ABORTED set and BUSY cleared within RESET_ABORT_APB_CYCLES, and
+  // the window never run. The second window, started after it with its own
+  // pixels, must run normally.
+  //
+  // The bound counts apb_clk cycles from the assertion of host_rst_n to the
+  // end of the STATUS read that shows the abort. The reset is held for 2
+  // host cycles (16 ns). The core sees it through a two-flop synchronizer
+  // (3 core cycles) and drops the start, at most through its drain, clean
+  // and settle states with nothing outstanding (8 core cycles). The report
+  // takes a launch cycle, a two-flop synchronizer to apb_clk, the pulse and
+  // the STATUS flop (1 core and 5 apb_clk cycles), so STATUS shows it after
+  // 7.3 apb_clk cycles. The reads below start every 4 apb_clk cycles and
+  // sample in their second, so the read that shows it ends by 12.3 cycles.
+  // The bound doubles that.
+  localparam int RESET_ABORT_APB_CYCLES = 24;
+
+  bit watching = 1'b0;
+
+  task automatic run_reset_host_start();
+    logic [31:0] status;
+    int old_base;
+    int reads_before;
+    int writes_before;
+    int waiting;
+    int window_slice;
+    bit wrong;
+    realtime reset_time;
+    realtime apb_period;
+    real shown_after;
+    bit shown;
+    apb_period = 40.0;
+    window_slice = 16 * (window_field(0, 5) / 8) + window_field(0, 4) / 90;
+    if (window_field(1, 7) != window_field(0, 7)) fail("case: the two windows differ in size");
+
+    // Take another GRAM_BASE at a line_first, scanout off
+    old_base = gram_base + 32'h20000;
+    u_apb.write(GRAM_BASE_ADDR, old_base);
+    u_apb.write(BLANK_LINES_ADDR, blank_lines);
+    u_apb.write(ACTIVE_LINES_ADDR, active_lines);
+    u_apb.write(CTRL_ADDR, 32'h0);
+    #3000;
+    restart_strobes(1);
+    wait (generator_line == 3);
+    strobes_on = 1'b0;
+    note($sformatf("GRAM_BASE 0x%05h taken at line_first, strobes stopped", old_base));
+
+    // Write the new GRAM_BASE and start the window
+    u_apb.write(GRAM_BASE_ADDR, gram_base);
+    host_follows_window(0);
+    u_host.gap_percent = 0;
+    reads_before = u_gram.reads;
+    writes_before = u_gram.writes;
+    start_window(0);
+
+    // Watch the window's slice from here on
+    watching = 1'b1;
+    fork
+      watch_aborted_slice(window_slice);
+    join_none
+
+    // Check that the start waits
+    waiting = 0;
+    wrong = 1'b0;
+    while (cycle < window_start_cycle[0] + 1000) begin
+      repeat (2) @(posedge apb_clk);
+      read_status(status);
+      waiting++;
+      if ((status[BUSY] !== 1'b1 || status[ABORTED] !== 1'b0 || status[DONE] !== 1'b0) && !wrong) begin
+        wrong = 1'b1;
+        fail($sformatf("STATUS %08h while the START waits for the new GRAM_BASE, expected BUSY alone", status));
+      end
+    end
+    if (u_gram.reads != reads_before || u_gram.writes != writes_before)
+      fail($sformatf("GRAM: %0d reads and %0d writes while the START waits for the new GRAM_BASE", u_gram.reads - reads_before, u_gram.writes - writes_before));
+    note($sformatf("START waits, %0d STATUS reads with BUSY, host pixel %0d of %0d sent", waiting, u_host.next_index, u_host.send_limit));
+
+    // Reset the host side for 2 host cycles
+    @(posedge host_clk);
+    #1 host_rst_n = 1'b0;
+    reset_time = $realtime;
+    abort_window();
+    for_window_slices(0, 1'b1);
+    host_follows_window(1);
+    note("host reset asserted");
+    repeat (2) @(posedge host_clk);
+    @(negedge host_clk);
+    host_rst_n = 1'b1;
+    note("host reset released");
+
+    // Read STATUS until the bound
+    shown = 1'b0;
+    do begin
+      @(posedge apb_clk);
+      read_status(status);
+      shown_after = ($realtime - reset_time) / apb_period;
+      if (status[BUSY] === 1'b0) begin
+        shown = 1'b1;
+        if (status[ABORTED] !== 1'b1 || status[DONE] !== 1'b0 || status[TORN] !== 1'b0 || status[WIN_ERROR] !== 1'b0)
+          fail($sformatf("STATUS %08h with BUSY cleared after the host reset, expected ABORTED alone", status));
+      end
+    end while (!shown && shown_after < RESET_ABORT_APB_CYCLES);
+    if (!shown || shown_after > RESET_ABORT_APB_CYCLES)
+      fail($sformatf("STATUS %08h %0.1f apb_clk cycles after the host reset, BUSY should be cleared with ABORTED within %0d",
+                     status, shown_after, RESET_ABORT_APB_CYCLES));
+    else note($sformatf("STATUS %08h read %0.1f apb_clk cycles after the host reset", status, shown_after));
+    clear_status(32'h3e);
+
+    // Run the second window from the next line_first
+    start_window(1);
+    restart_strobes(1);
+    wait (generator_line == 3);
+    strobes_on = 1'b0;
+    finish_window(1);
+
+    // Stop watching the first window's slice
+    watching = 1'b0;
+    if (engine_slice_reads[window_slice] == 0 && !record_started[window_slice] && stored_version[window_slice] == first_version(window_slice))
+      note($sformatf("slice (%0d, %0d) of the aborted window neither read nor written", window_slice / 16, window_slice % 16));
+  endtask
+
+  // Fail at the first read of the slice's record and at its first write.
+  task automatic watch_aborted_slice(input int slice);
+    bit read_seen;
+    bit write_seen;
+    read_seen = 1'b0;
+    write_seen = 1'b0;
+    while (watching) begin
+      @(posedge core_clk);
+      #0.5;
+      if (!read_seen && engine_slice_reads[slice] != 0) begin
+        read_seen = 1'b1;
+        fail($sformatf("GRAM: record of slice (%0d, %0d) read, although its window was aborted before it began", slice / 16, slice % 16));
+      end
+      if (!write_seen && (record_started[slice] || stored_version[slice] != first_version(slice))) begin
+        write_seen = 1'b1;
+        fail($sformatf("GRAM: slice (%0d, %0d) written, although its window was aborted before it began", slice / 16, slice % 16));
+      end
+    end
+  endtask
+
   // Runs with scanout switched off
 
   // Track the reads in transfer order by slice column, so that each word
@@ -2067,6 +2442,9 @@ module superion_fbc_tb;
     if (run == "narrow_window") names = '{"narrow_window_1", "narrow_window_2", "narrow_window_4"};
     if (run == "reset_apb") names = '{"reset_copy", "reset_apb_start", "reset_flush", "reset_last_pixel"};
     if (run == "first_frame") names = '{"scan_off"};
+    if (run == "gram_stall") names = '{"read_latency"};
+    if (run == "last_slice") names = '{"window_below_frame"};
+    if (run == "reset_host") names = '{"reset_host_start"};
   endfunction
 
   // main
@@ -2099,7 +2477,13 @@ module superion_fbc_tb;
     case (test)
       "workload": run_workload();
       "reset_core": run_reset_core();
-      "reset_host": run_reset_host();
+      "reset_host": begin
+        run_reset_host();
+        foreach (names[i]) begin
+          next_case(names[i]);
+          run_reset_host_start();
+        end
+      end
       "reset_apb": begin
         run_reset_apb();
         foreach (names[i]) begin
@@ -2110,7 +2494,13 @@ module superion_fbc_tb;
           else run_reset_copy();
         end
       end
-      "gram_stall": run_gram_stall();
+      "gram_stall": begin
+        run_gram_stall();
+        foreach (names[i]) begin
+          next_case(names[i]);
+          run_read_latency();
+        end
+      end
       "straddle": run_straddle();
       "first_frame": begin
         run_first_frame();
@@ -2119,7 +2509,13 @@ module superion_fbc_tb;
           run_scan_off();
         end
       end
-      "last_slice": run_last_slice();
+      "last_slice": begin
+        run_last_slice();
+        foreach (names[i]) begin
+          next_case(names[i]);
+          run_window_below_frame();
+        end
+      end
       "narrow_window": begin
         run_narrow_window();
         foreach (names[i]) begin
@@ -2133,6 +2529,9 @@ module superion_fbc_tb;
       "reset_flush": run_reset_flush();
       "reset_last_pixel": run_reset_last_pixel();
       "scan_off": run_scan_off();
+      "read_latency": run_read_latency();
+      "window_below_frame": run_window_below_frame();
+      "reset_host_start": run_reset_host_start();
       "back_to_back": run_back_to_back();
       "worst_case", "random_record": run_stream(1'b0);
       default: fail($sformatf("no run named %s", test));
diff --git a/tb/tb_case_pkg.sv b/tb/tb_case_pkg.sv
index 23aa819..e44d9ef 100644
--- a/tb/tb_case_pkg.sv
+++ b/tb/tb_case_pkg.sv
@@ -44,6 +44,7 @@ package tb_case_pkg;
   bit torn [MAX_SLICES];
   int writebacks_started = 0;
   int engine_reads = 0;
+  int engine_slice_reads [MAX_SLICES];
   int writebacks_done = 0;
   int torn_count = 0;
   int written_lines_checked = 0;
diff --git a/tb/tb_gram_model.sv b/tb/tb_gram_model.sv
index 585d3e9..6de59b1 100644
--- a/tb/tb_gram_model.sv
+++ b/tb/tb_gram_model.sv
@@ -20,6 +20,7 @@ module tb_gram_model (
   longint stall_end = -1;
   int random_stall_percent = 0;
   int grace_cycles = 4;
+  int unsigned latency_state = 0;
 
   // statistics
   int reads = 0;
@@ -130,6 +131,17 @@ module tb_gram_model (
     for (int r = 0; r < slice_count / 16; r++) free_zone_cycles[r] = 0;
   endfunction
 
+  // Draw a read latency. A test that sets latency_state gets a stream of
+  // its own, so that the latencies follow the reads alone and not the other
+  // random draws of the bench, whose order depends on the clock phases.
+  function automatic int draw_latency();
+    if (latency_state == 0) return latency_min + $urandom_range(latency_max - latency_min);
+    latency_state ^= latency_state << 13;
+    latency_state ^= latency_state >> 17;
+    latency_state ^= latency_state << 5;
+    return latency_min + int'(latency_state % (latency_max - latency_min + 1));
+  endfunction
+
   // Take the next record of the running window for a write home or to a spare.
   function automatic void engine_write_start(input int slice);
     int position;
@@ -160,6 +172,21 @@ module tb_gram_model (
                      slice / 16, slice % 16, waited));
   endfunction
 
+  // Name the record whose word at this place the written data equals, if
+  // any, to tell a word of the wrong record from a corrupt one.
+  function automatic string word_owner(input int word, input logic [63:0] data, input int expected);
+    int version;
+    if (error_prints >= 50) return "";
+    for (int s = 0; s < slice_count; s++) begin
+      for (int k = 0; k < version_total(s); k++) begin
+        version = first_version(s) + k;
+        if (version != expected && records[version * RECORD_WORDS + word] === data)
+          return $sformatf(", the word of slice (%0d, %0d) version %0d", s / 16, s % 16, version);
+      end
+    end
+    return "";
+  endfunction
+
   // Write a finished record to a spare slot.
   task automatic take_spare_write(input int spare, input int address, input logic [63:0] data);
     int slice;
@@ -211,8 +238,9 @@ module tb_gram_model (
     if (word != spare_write_position[spare])
       fail($sformatf("GRAM: spare %0d written at word %0d, expected word %0d", spare, word, spare_write_position[spare]));
     else if (data !== records[spare_version[spare] * RECORD_WORDS + word])
-      fail($sformatf("GRAM: spare %0d word %0d written %016h, expected %016h (slice (%0d, %0d) version %0d)", spare, word, data,
-                     records[spare_version[spare] * RECORD_WORDS + word], slice / 16, slice % 16, spare_version[spare]));
+      fail($sformatf("GRAM: spare %0d word %0d written %016h, expected %016h (slice (%0d, %0d) version %0d%s)", spare, word, data,
+                     records[spare_version[spare] * RECORD_WORDS + word], slice / 16, slice % 16, spare_version[spare],
+                     word_owner(word, data, spare_version[spare])));
     gram[address] = data;
     spare_write_position[spare] = word + 1;
     engine_transfer();
@@ -356,7 +384,8 @@ module tb_gram_model (
       fail($sformatf("GRAM: slice (%0d, %0d) written at word %0d, expected word %0d", slice / 16, slice % 16, word, write_position[slice]));
       write_position[slice] = word;
     end else if (!torn[slice] && data !== records[writing_version[slice] * RECORD_WORDS + word]) begin
-      fail($sformatf("GRAM: slice (%0d, %0d) word %0d written %016h, expected %016h (version %0d)", slice / 16, slice % 16, word, data, records[writing_version[slice] * RECORD_WORDS + word], writing_version[slice]));
+      fail($sformatf("GRAM: slice (%0d, %0d) word %0d written %016h, expected %016h (version %0d%s)", slice / 16, slice % 16, word, data,
+                     records[writing_version[slice] * RECORD_WORDS + word], writing_version[slice], word_owner(word, data, writing_version[slice])));
     end
     if (write_is_copy[slice] && slice_spare[slice] >= 0 && word >= spare_read_position[slice_spare[slice]])
       fail($sformatf("GRAM: copy writes word %0d of slice (%0d, %0d) before reading it from its spare", word, slice / 16, slice % 16));
@@ -420,12 +449,13 @@ module tb_gram_model (
         if (window_waits_for_spares)
           fail($sformatf("GRAM: a new window reads slice (%0d, %0d) while %0d spares are in use", slice / 16, slice % 16, spares_in_use));
         engine_reads++;
+        engine_slice_reads[slice]++;
         engine_transfer();
       end
     end
 
     // queue the word in order
-    due = cycle + latency_min + $urandom_range(latency_max - latency_min);
+    due = cycle + draw_latency();
     if (due <= last_due) due = last_due + 1;
     last_due = due;
     return_data.push_back(gram[address]);
