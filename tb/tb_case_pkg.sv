// Bench case data and shared state
package tb_case_pkg;

  // array sizes
  localparam int GRAM_WORDS = 1 << 20;
  localparam int MAX_SLICES = 6400;
  localparam int MAX_VERSIONS = 4096;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_HOST_PIXELS = 1 << 20;
  localparam int MAX_LINES = 3200;
  localparam int RECORD_WORDS = 112;
  localparam int SLOT_WORDS = 14;
  localparam int SLICE_PIXELS = 720;
  localparam int SPARE_SLOTS = 8;
  localparam int SPARE_RESET_BASE = 'hAF000;

  // case files
  logic [31:0] params [0:15];
  logic [63:0] gram [0:GRAM_WORDS-1];
  logic [31:0] windows [0:8*MAX_WINDOWS-1];
  logic [29:0] host_pixels [0:MAX_HOST_PIXELS-1];
  logic [31:0] version_index [0:MAX_SLICES-1];
  logic [63:0] records [0:MAX_VERSIONS*RECORD_WORDS-1];
  logic [31:0] first_line [0:MAX_VERSIONS-1];
  logic [29:0] pixels [0:MAX_VERSIONS*SLICE_PIXELS-1];

  // case parameters
  int gram_base = 0;
  int blank_lines = 0;
  int active_lines = 0;
  int frame_count = 0;
  int window_count = 0;
  int slice_count = 0;
  int version_count = 0;
  int host_pixel_count = 0;
  int seed = 0;
  int lanes = 0;

  // record state in the GRAM model
  int stored_version [MAX_SLICES];
  int write_position [MAX_SLICES];
  int writing_version [MAX_SLICES];
  longint write_start_cycle [MAX_SLICES];
  bit torn [MAX_SLICES];
  int writebacks_started = 0;
  int engine_reads = 0;
  int engine_slice_reads [MAX_SLICES];
  int writebacks_done = 0;
  int torn_count = 0;
  int written_lines_checked = 0;
  int most_bits_used = 0;
  longint writeback_done_cycles [$];
  bit writeback_done_deferred [$];
  bit writeback_deferred [MAX_SLICES];
  int writebacks_deferred = 0;
  bit write_is_copy [MAX_SLICES];
  int torn_line [MAX_SLICES];
  bit record_started [MAX_SLICES];
  bit spare_dropped [MAX_SLICES];
  int copies_started = 0;
  int copies_done = 0;

  // spare record slots as the GRAM port shows them
  int spare_base = SPARE_RESET_BASE;
  int spare_slice [SPARE_SLOTS];
  int spare_version [SPARE_SLOTS];
  int spare_write_position [SPARE_SLOTS];
  int spare_read_position [SPARE_SLOTS];
  int slice_spare [MAX_SLICES];
  int spare_queue [$];
  int copy_spare = -1;
  int spares_in_use = 0;
  int spares_most = 0;
  int spare_writes = 0;

  // host or APB reset during a window, and the spares that it drops
  longint abort_cycle = -1;
  bit drop_pending = 1'b0;
  bit spare_dropping [SPARE_SLOTS];
  int spares_dropping = 0;
  int dropped_slice [SPARE_SLOTS];
  int dropped_queue [$];

  // levels behind STATUS as the GRAM port shows them, one entry a core cycle
  localparam int HISTORY = 128;
  int spares_low_history [HISTORY];
  int spares_high_history [HISTORY];
  bit copy_history [HISTORY];
  bit active_sure_history [HISTORY];
  bit active_maybe_history [HISTORY];
  bit home_write_history [HISTORY];

  // Core cycles in which a level must have stood for the APB side to see it:
  // four apb_clk cycles and a margin for the GRAM pin registers.
  int level_lag = 33;

  // TORN after the last core reset: 0 never, 1 always, 2 either
  int torn_expected = 0;

  // records of the running window whose write has not started, in walk order
  int finish_order [$];
  longint engine_stop_cycle = -1;
  bit window_waits_for_spares = 1'b0;

  // Cycles in which the engine issued nothing while a spare was free and the
  // prefetch was in the zone of the row, counted since the engine's last transfer.
  bit wait_check = 1'b0;
  int free_zone_cycles [MAX_LINES / 8];
  int longest_free_wait = 0;

  // scanout position as seen at the pins
  longint cycle = 0;
  bit frame_running = 1'b0;
  int frame_line = 0;
  int frame_number = 0;
  longint strobe_cycle = 0;
  int fetch_line_now = 0;
  int fetch_line_before = 0;

  // prefetch arrival of each panel line
  bit [223:0] line_words_seen [MAX_LINES];
  int line_words_count [MAX_LINES];
  longint line_fetch_start [MAX_LINES];
  longint line_complete [MAX_LINES];

  // run results
  int errors = 0;
  int error_prints = 0;
  int underrun_lines_sure = 0;
  int zero_lines_shown = 0;
  int lines_checked = 0;

  // Report an error, printing only the first fifty in full.
  function automatic void fail(input string message);
    errors++;
    if (error_prints < 50) begin
      $display("[%0t] ERROR %s", $time, message);
      error_prints++;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Slice index of a GRAM word, or -1 outside the case.
  function automatic int slice_of(input int address);
    int offset;
    offset = address - gram_base;
    if (offset < 0 || offset >= slice_count * RECORD_WORDS) return -1;
    return offset / RECORD_WORDS;
  endfunction

  // Spare index of a GRAM word, or -1 outside the spare area.
  function automatic int spare_of(input int address);
    int offset;
    offset = address - spare_base;
    if (offset < 0 || offset >= SPARE_SLOTS * RECORD_WORDS) return -1;
    return offset / RECORD_WORDS;
  endfunction

  function automatic void clear_spares();
    for (int s = 0; s < SPARE_SLOTS; s++) begin
      if (spare_slice[s] >= 0 && spare_slice[s] < MAX_SLICES) slice_spare[spare_slice[s]] = -1;
      spare_slice[s] = -1;
      spare_write_position[s] = 0;
      spare_read_position[s] = 0;
    end
    spare_queue.delete();
    copy_spare = -1;
    spares_in_use = 0;
    window_waits_for_spares = 1'b0;
    for (int s = 0; s < SPARE_SLOTS; s++) begin
      spare_dropping[s] = 1'b0;
      dropped_slice[s] = -1;
    end
    dropped_queue.delete();
    spares_dropping = 0;
    drop_pending = 1'b0;
  endfunction

  function automatic int first_version(input int slice);
    return int'(version_index[slice][31:8]);
  endfunction

  function automatic int version_total(input int slice);
    return int'(version_index[slice][7:0]);
  endfunction

  // Bits used by the code of one line slot, following the group rules.
  function automatic int code_bits(input logic [895:0] line);
    int used;
    int depth;
    int step;
    int width;
    int largest;
    int longest;
    int position;
    int mode;
    int size_sum;
    used = 0;
    for (int g = 0; g < 30; g++) begin
      depth = used - 29 * g;
      if (depth < -60) step = 0;
      else if (depth < -40) step = 1;
      else if (depth < -20) step = 2;
      else if (depth < 0) step = 3;
      else if (depth < 16) step = 4;
      else if (depth < 32) step = 5;
      else step = 6;
      width = (step <= 4) ? 4 : 3;
      case (step)
        0, 1: largest = 11;
        2: largest = 10;
        3: largest = 9;
        4: largest = 8;
        5: largest = 7;
        default: largest = 6;
      endcase
      longest = 4 + 3 * width + 9 * largest;
      if (used + longest + 27 * (29 - g) > 896) begin
        used += 27;
      end else begin
        mode = int'(line_field(line, used, 2));
        if (mode == 2) begin
          used += 17;
        end else begin
          position = used + ((mode == 1) ? 4 : 2);
          size_sum = 0;
          for (int k = 0; k < 3; k++) begin
            size_sum += int'(line_field(line, position, width));
            position += width;
          end
          used += ((mode == 1) ? 4 : 2) + 3 * width + 3 * size_sum;
        end
      end
    end
    return used;
  endfunction

  // Read a field most significant bit first; bits past the budget read 0.
  function automatic logic [15:0] line_field(input logic [895:0] line, input int position, input int width);
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < width; i++) begin
      value = value << 1;
      if (position + i < 896) value[0] = line[895 - position - i];
    end
    return value;
  endfunction

  // Return 1 when the slot holds only zeros from bit 'used' on.
  function automatic bit tail_clear(input logic [895:0] line, input int used);
    for (int n = used; n < 896; n++) begin
      if (line[895 - n] !== 1'b0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit home_write_active();
    for (int s = 0; s < slice_count; s++) if (write_position[s] >= 0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit spare_write_active();
    for (int s = 0; s < SPARE_SLOTS; s++) if (spare_slice[s] >= 0 && spare_write_position[s] < RECORD_WORDS) return 1'b1;
    return 1'b0;
  endfunction

  // Abort the running window at a host or APB reset. The write and the copy
  // under way go on, and every other spare in use is dropped once they end.
  function automatic void abort_window();
    abort_cycle = cycle;
    engine_stop_cycle = cycle;
    for (int s = 0; s < SPARE_SLOTS; s++) begin
      if (spare_slice[s] >= 0 && s != copy_spare && !spare_dropping[s]) begin
        spare_dropping[s] = 1'b1;
        spares_dropping++;
      end
    end
    drop_pending = 1'b1;
    note($sformatf("window aborted with %0d spares in use, %0d of them to be dropped", spares_in_use, spares_dropping));
  endfunction

endpackage
