// Superion-FBC top-level testbench
module superion_fbc_tb;

  import tb_case_pkg::*;

  // register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] GRAM_BASE_ADDR = 12'h008;
  localparam logic [11:0] BLANK_LINES_ADDR = 12'h00C;
  localparam logic [11:0] ACTIVE_LINES_ADDR = 12'h010;
  localparam logic [11:0] SPARE_BASE_ADDR = 12'h014;
  localparam logic [11:0] WIN_START_ADDR = 12'h020;
  localparam logic [11:0] WIN_PAGE_WIDTH_ADDR = 12'h024;
  localparam logic [11:0] WIN_WIDTH_ADDR = 12'h028;
  localparam logic [11:0] WIN_HEIGHT_ADDR = 12'h02C;
  localparam logic [11:0] WIN_CMD_ADDR = 12'h030;
  localparam logic [11:0] STATUS_ADDR = 12'h034;
  localparam logic [11:0] UNDERRUN_COUNT_ADDR = 12'h038;

  // status bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam int TORN = 3;
  localparam int UNDERRUN = 4;
  localparam int WIN_ERROR = 5;
  localparam int COPY = 6;

  localparam int LINE_PERIOD = 396;
  localparam int NARROW_TARGET = 892;

  // clocks and resets
  real core_period = 6.4549;
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // pins
  logic         line_strobe;
  logic         line_first;
  logic         gram_req;
  logic         gram_we;
  logic [19:0]  gram_addr;
  logic [63:0]  gram_wdata;
  logic         gram_ready;
  logic         gram_rvalid;
  logic [63:0]  gram_rdata;
  logic [239:0] sd_data;
  logic [3:0]   sd_valid;
  logic         host_valid;
  logic         host_ready;
  logic [29:0]  host_pixel;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [18:0]  scan_out;

  // run state
  string test;
  string case_name;
  int frame_lines = 0;
  int touches [MAX_SLICES];
  bit slice_aborted [MAX_SLICES];
  longint window_start_cycle [MAX_WINDOWS];
  int windows_done = 0;
  int window_first_writeback [MAX_WINDOWS];
  longint steady_cycles = 0;
  int steady_slices = 0;
  bit stall_run = 1'b0;
  int spare_slots = 0;
  logic [31:0] id_value = '0;

  superion_fbc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .line_strobe (line_strobe),
    .line_first  (line_first),
    .gram_req    (gram_req),
    .gram_we     (gram_we),
    .gram_addr   (gram_addr),
    .gram_wdata  (gram_wdata),
    .gram_ready  (gram_ready),
    .gram_rvalid (gram_rvalid),
    .gram_rdata  (gram_rdata),
    .sd_data     (sd_data),
    .sd_valid    (sd_valid),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_pixel  (host_pixel),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (19'd0),
    .scan_out    (scan_out)
  );

  tb_gram_model u_gram (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .gram_req    (gram_req),
    .gram_we     (gram_we),
    .gram_addr   (gram_addr),
    .gram_wdata  (gram_wdata),
    .gram_ready  (gram_ready),
    .gram_rvalid (gram_rvalid),
    .gram_rdata  (gram_rdata)
  );

  tb_sd_checker u_sd (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .line_strobe (line_strobe),
    .line_first  (line_first),
    .sd_data     (sd_data),
    .sd_valid    (sd_valid)
  );

  tb_apb_driver u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  tb_host_driver u_host (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .core_rst_n  (core_rst_n),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_pixel  (host_pixel)
  );

  // Start the clocks out of phase so that no two edges meet.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #4.0 host_clk = ~host_clk;
  end

  initial begin
    #2.9;
    forever #20.0 apb_clk = ~apb_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // time of the last core edge, for resets placed against the core clock
  realtime core_edge_time = 0.0;

  always @(posedge core_clk) core_edge_time = $realtime;

  // line strobes
  bit strobes_on = 1'b0;
  int strobe_countdown = 0;
  int generator_line = 0;
  int generator_frames = 0;
  int generator_frame_target = 0;
  longint first_strobe_cycle = -1;

  initial begin
    line_strobe = 1'b0;
    line_first = 1'b0;
  end

  always @(posedge core_clk) begin
    line_strobe <= 1'b0;
    line_first <= 1'b0;
    if (strobes_on) begin
      if (strobe_countdown > 0) begin
        strobe_countdown--;
      end else if (generator_line == 0 && generator_frames >= generator_frame_target) begin
        strobes_on = 1'b0;
      end else begin
        line_strobe <= 1'b1;
        line_first <= (generator_line == 0);
        if (first_strobe_cycle < 0) first_strobe_cycle = cycle + 1;
        if (generator_line == 0) generator_frames++;
        generator_line = (generator_line + 1) % frame_lines;
        strobe_countdown = LINE_PERIOD - 1;
      end
    end
  end

  // Cycle at which the block samples strobe 'index' of the run.
  function automatic longint strobe_at(input longint index);
    return first_strobe_cycle + LINE_PERIOD * index;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  task automatic start_strobes(input int frames);
    generator_frame_target = frames;
    generator_line = 0;
    strobe_countdown = 0;
    strobes_on = 1'b1;
    note($sformatf("strobes on for %0d frames of %0d lines", frames, frame_lines));
  endtask

  // Let the current frame end and the last line leave the block.
  task automatic stop_strobes_after_frame();
    generator_frame_target = generator_frames;
    wait (!strobes_on);
    core_cycles(LINE_PERIOD);
  endtask

  task automatic wait_strobes_done();
    wait (!strobes_on);
    core_cycles(LINE_PERIOD);
  endtask

  // case loading
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    note($sformatf("loading case %s", folder));
    case_name = name;
    $readmemh({folder, "/params.hex"}, params);
    gram_base = int'(params[0]);
    blank_lines = int'(params[1]);
    active_lines = int'(params[2]);
    frame_count = int'(params[3]);
    window_count = int'(params[4]);
    slice_count = int'(params[5]);
    version_count = int'(params[6]);
    host_pixel_count = int'(params[7]);
    seed = int'(params[8]);
    frame_lines = blank_lines + active_lines;
    if (slice_count != active_lines / 8 * 16) fail($sformatf("case: %0d slices for %0d active lines", slice_count, active_lines));
    if (slice_count > MAX_SLICES || version_count > MAX_VERSIONS || window_count > MAX_WINDOWS || host_pixel_count > MAX_HOST_PIXELS || active_lines > MAX_LINES)
      $fatal(1, "case %s is larger than the bench's arrays", name);
    if (gram_base + slice_count * RECORD_WORDS > GRAM_WORDS) fail("case: records run past the 20-bit address space");

    $readmemh({folder, "/gram.hex"}, gram, gram_base);
    $readmemh({folder, "/version_index.hex"}, version_index);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/first_line.hex"}, first_line);
    $readmemh({folder, "/pixels.hex"}, pixels);
    if (window_count > 0) $readmemh({folder, "/windows.hex"}, windows);
    if (host_pixel_count > 0) $readmemh({folder, "/host.hex"}, host_pixels);

    // Start every slice at its initial version and check it against the image.
    for (int s = 0; s < slice_count; s++) begin
      stored_version[s] = first_version(s);
      write_position[s] = -1;
      torn[s] = 1'b0;
      torn_line[s] = 0;
      write_is_copy[s] = 1'b0;
      record_started[s] = 1'b0;
      engine_slice_reads[s] = 0;
      spare_dropped[s] = 1'b0;
      slice_spare[s] = -1;
      touches[s] = 0;
      slice_aborted[s] = 1'b0;
      if (version_total(s) < 1) fail($sformatf("case: slice %0d has no version", s));
      for (int w = 0; w < RECORD_WORDS; w++) begin
        if (gram[gram_base + s * RECORD_WORDS + w] !== records[first_version(s) * RECORD_WORDS + w]) begin
          fail($sformatf("case: initial image and version %0d differ at slice %0d word %0d", first_version(s), s, w));
          break;
        end
      end
    end
    spare_base = SPARE_RESET_BASE;
    clear_spares();
    note($sformatf("case: GRAM_BASE 0x%05h, %0d blanking and %0d active lines, %0d frames, %0d windows, %0d versions, %0d host pixels",
                   gram_base, blank_lines, active_lines, frame_count, window_count, version_count, host_pixel_count));
  endtask

  // window fields
  function automatic int window_field(input int window, input int field);
    return int'(windows[8 * window + field]);
  endfunction

  function automatic int window_pixels_end(input int window);
    return window_field(window, 6) + window_field(window, 7);
  endfunction

  task automatic for_window_slices(input int window, input bit aborted);
    int x1;
    int y1;
    x1 = window_field(window, 4);
    y1 = window_field(window, 5);
    for (int r = y1 / 8; r <= (y1 + window_field(window, 3) - 1) / 8; r++) begin
      for (int c = x1 / 90; c <= (x1 + window_field(window, 2) - 1) / 90; c++) begin
        if (aborted) slice_aborted[16 * r + c] = 1'b1;
        else touches[16 * r + c]++;
      end
    end
  endtask

  // register access
  task automatic configure();
    u_apb.write(GRAM_BASE_ADDR, gram_base);
    u_apb.write(BLANK_LINES_ADDR, blank_lines);
    u_apb.write(ACTIVE_LINES_ADDR, active_lines);
    u_apb.write(CTRL_ADDR, (frame_count > 0) ? 32'd1 : 32'd0);
    note("configuration written");
  endtask

  // Wait well past the configuration handshake before the first strobe with line_first.
  task automatic arm_scanout();
    #3000;
    u_sd.armed = (frame_count > 0);
  endtask

  task automatic identify();
    logic [31:0] id;
    u_apb.read(ID_ADDR, id);
    lanes = int'(id[11:8]);
    spare_slots = int'(id[15:12]);
    id_value = id;
    note($sformatf("ID %08h, LANES %0d, SPARE_SLOTS %0d", id, lanes, spare_slots));
    if (id[31:16] !== 16'h5FBC || id[7:0] !== 8'h00) fail($sformatf("ID reads %08h", id));
    if (lanes != 1 && lanes != 2 && lanes != 4) fail($sformatf("LANES %0d is not 1, 2 or 4", lanes));

    // The runs written before the spare slots also take a design without them.
    if (spare_slots != 0 && spare_slots != SPARE_SLOTS) fail($sformatf("SPARE_SLOTS %0d is not %0d", spare_slots, SPARE_SLOTS));
  endtask

  // APB side as the bench knows it
  bit window_clear = 1'b1;
  longint apb_release_cycle = 0;

  // The levels behind STATUS show the core of at most four APB cycles before
  // a read. Take the port's state from 48 core cycles before the end of the
  // transfer to 16 after, because the core may count a spare a few cycles
  // before its first word reaches the port. In the same span after an APB
  // reset the synchronizers may still give their reset values.
  function automatic bit after_apb_reset(input longint read_cycle);
    return read_cycle < apb_release_cycle + 48;
  endfunction

  // BUSY at a read or write: 1 when the port shows the engine active
  // throughout, 0 when no window is open and the port shows it idle
  // throughout, 2 when either can be right.
  task automatic busy_verdict(input longint read_cycle, input bit clear, output int verdict);
    bit all_sure;
    bit any_maybe;
    wait_cycle(read_cycle + 16);
    all_sure = 1'b1;
    any_maybe = 1'b0;
    for (longint c = read_cycle - 48; c <= read_cycle + 16; c++) begin
      if (c < 0) continue;
      if (!active_sure_history[int'(c % HISTORY)]) all_sure = 1'b0;
      if (active_maybe_history[int'(c % HISTORY)]) any_maybe = 1'b1;
    end
    if (after_apb_reset(read_cycle)) all_sure = 1'b0;
    if (all_sure) verdict = 1;
    else if (clear && !any_maybe) verdict = 0;
    else verdict = 2;
  endtask

  task automatic check_status_levels(input logic [31:0] status, input longint read_cycle, input bit clear);
    int lowest;
    int highest;
    int verdict;
    bit copy_seen;
    bit idle_seen;
    string shown;
    busy_verdict(read_cycle, clear, verdict);
    if (verdict == 1 && status[BUSY] !== 1'b1)
      fail($sformatf("STATUS %08h: BUSY reads 0 while the port shows a write, a copy or a spare in use throughout", status));
    if (verdict == 0 && status[BUSY] !== 1'b0)
      fail($sformatf("STATUS %08h: BUSY reads 1 with no window started and the port idle throughout", status));
    lowest = SPARE_SLOTS + 1;
    highest = -1;
    copy_seen = 1'b0;
    idle_seen = after_apb_reset(read_cycle);
    for (longint c = read_cycle - 48; c <= read_cycle + 16; c++) begin
      if (c < 0) continue;
      if (spares_low_history[int'(c % HISTORY)] < lowest) lowest = spares_low_history[int'(c % HISTORY)];
      if (spares_high_history[int'(c % HISTORY)] > highest) highest = spares_high_history[int'(c % HISTORY)];
      if (copy_history[int'(c % HISTORY)]) copy_seen = 1'b1;
      else idle_seen = 1'b1;
    end
    if (after_apb_reset(read_cycle)) lowest = 0;
    if (int'(status[11:8]) < lowest || int'(status[11:8]) > highest)
      fail($sformatf("STATUS %08h: SPARES reads %0d while the port shows %0d to %0d spares in use", status, status[11:8], lowest, highest));
    shown = copy_seen ? "a copy under way" : "no copy";
    if ((status[COPY] === 1'b1 && !copy_seen) || (status[COPY] === 1'b0 && !idle_seen))
      fail($sformatf("STATUS %08h: COPY reads %b while the port shows %s", status, status[COPY], shown));
  endtask

  task automatic read_status(output logic [31:0] status);
    longint read_cycle;
    bit clear;
    clear = window_clear;
    u_apb.read(STATUS_ADDR, status);
    read_cycle = cycle;
    if (status[BUSY] === 1'b0) window_clear = 1'b1;
    fork
      check_status_levels(status, read_cycle, clear);
    join_none
  endtask

  // Write a register that BUSY guards and judge the answer by the port.
  task automatic judged_write(input logic [11:0] address, input logic [31:0] data, input string name,
                              output logic refused, inout int sure_refusals);
    logic [31:0] ignored;
    longint write_cycle;
    int verdict;
    bit clear;
    string outcome;
    string expected;
    clear = window_clear;
    if (address == WIN_CMD_ADDR) window_clear = 1'b0;
    u_apb.transfer(1'b1, address, data, ignored, refused);
    write_cycle = cycle;
    busy_verdict(write_cycle, clear, verdict);
    if (verdict == 1 && refused !== 1'b1) fail($sformatf("APB: write of %s performed while the port shows the engine active throughout", name));
    if (verdict == 1) sure_refusals++;
    if (address == WIN_CMD_ADDR && refused === 1'b1) window_clear = clear;
    outcome = (refused === 1'b1) ? "refused" : "performed";
    expected = (verdict == 1) ? "1" : (verdict == 0) ? "0" : "0 or 1";
    note($sformatf("write of %s %s, BUSY expected %s", name, outcome, expected));
  endtask

  task automatic program_window(input int window);
    u_apb.write(WIN_START_ADDR, window_field(window, 0));
    u_apb.write(WIN_PAGE_WIDTH_ADDR, window_field(window, 1));
    u_apb.write(WIN_WIDTH_ADDR, window_field(window, 2));
    u_apb.write(WIN_HEIGHT_ADDR, window_field(window, 3));
  endtask

  task automatic start_window(input int window);
    program_window(window);
    command_window(window);
  endtask

  task automatic command_window(input int window);
    logic [31:0] status;
    finish_order.delete();
    for (int r = window_field(window, 5) / 8; r <= (window_field(window, 5) + window_field(window, 3) - 1) / 8; r++) begin
      for (int c = window_field(window, 4) / 90; c <= (window_field(window, 4) + window_field(window, 2) - 1) / 90; c++)
        finish_order.push_back(16 * r + c);
    end
    engine_stop_cycle = -1;
    window_waits_for_spares = spares_in_use > 0;
    window_clear = 1'b0;
    u_apb.write(WIN_CMD_ADDR, 32'd1);
    window_start_cycle[window] = cycle;
    window_first_writeback[window] = writeback_done_cycles.size();
    u_apb.read(STATUS_ADDR, status);
    if (status[BUSY] !== 1'b1) fail($sformatf("STATUS %08h right after the start of window %0d, BUSY should be set", status, window));
    note($sformatf("window %0d started: x1 %0d y1 %0d, %0d x %0d pixels, %0d host pixels",
                   window, window_field(window, 4), window_field(window, 5), window_field(window, 2), window_field(window, 3), window_field(window, 7)));
  endtask

  task automatic wait_idle(output logic [31:0] status);
    longint limit;
    limit = cycle + 2000000;
    forever begin
      read_status(status);
      if (status[BUSY] === 1'b0) break;
      if (cycle > limit) begin
        fail("STATUS.BUSY never clears");
        break;
      end
    end
  endtask

  task automatic clear_status(input logic [31:0] bits);
    logic [31:0] status;
    u_apb.write(STATUS_ADDR, bits);
    u_apb.read(STATUS_ADDR, status);
    if ((status & bits & 32'h3e) != 0) fail($sformatf("STATUS %08h after writing %08h to clear it", status, bits));
  endtask

  task automatic check_window_versions(input int window);
    int x1;
    int y1;
    int slice;
    x1 = window_field(window, 4);
    y1 = window_field(window, 5);
    for (int r = y1 / 8; r <= (y1 + window_field(window, 3) - 1) / 8; r++) begin
      for (int c = x1 / 90; c <= (x1 + window_field(window, 2) - 1) / 90; c++) begin
        slice = 16 * r + c;
        if (stored_version[slice] != first_version(slice) + touches[slice])
          fail($sformatf("after window %0d slice (%0d, %0d) holds version %0d, expected %0d", window, r, c, stored_version[slice], first_version(slice) + touches[slice]));
      end
    end
  endtask

  task automatic finish_window(input int window);
    logic [31:0] status;
    wait_idle(status);
    for_window_slices(window, 1'b0);
    if (spares_in_use != 0) fail($sformatf("window %0d done with %0d spares in use", window, spares_in_use));
    if (status[DONE] !== 1'b1 || status[ABORTED] !== 1'b0 || status[TORN] !== 1'b0 || status[WIN_ERROR] !== 1'b0)
      fail($sformatf("STATUS %08h at the end of window %0d, expected DONE alone", status, window));
    check_window_versions(window);
    clear_status(32'h2);

    // Take the spacing of write-backs in a window as the recompress rate,
    // leaving out pairs with a write-back that waited for the prefetch.
    for (int i = window_first_writeback[window] + 1; i < writeback_done_cycles.size(); i++) begin
      if (!writeback_done_deferred[i] && !writeback_done_deferred[i - 1]) begin
        steady_cycles += writeback_done_cycles[i] - writeback_done_cycles[i - 1];
        steady_slices++;
      end
    end
    windows_done++;
    note($sformatf("window %0d done after %0d cycles", window, cycle - window_start_cycle[window]));
  endtask

  // Try every write that a running window refuses.
  task automatic busy_writes(input int window);
    logic [31:0] status;
    logic [31:0] value;
    u_apb.read(STATUS_ADDR, status);
    if (status[BUSY] !== 1'b1) begin
      note("window ended before the busy writes");
      return;
    end
    u_apb.write_refused(WIN_START_ADDR, window_field(window, 0) ^ 32'h1);
    u_apb.write_refused(WIN_PAGE_WIDTH_ADDR, 32'd1439);
    u_apb.write_refused(WIN_WIDTH_ADDR, 32'd1);
    u_apb.write_refused(WIN_HEIGHT_ADDR, 32'd1);
    u_apb.write_refused(GRAM_BASE_ADDR, gram_base ^ 32'h10);
    u_apb.write_refused(BLANK_LINES_ADDR, blank_lines + 1);
    u_apb.write_refused(ACTIVE_LINES_ADDR, active_lines + 8);
    u_apb.write_refused(WIN_CMD_ADDR, 32'd1);
    u_apb.read(STATUS_ADDR, status);
    if (status[BUSY] !== 1'b1) begin
      note("window ended during the busy writes");
      return;
    end
    u_apb.check(WIN_START_ADDR, window_field(window, 0), "WIN_START after a refused write");
    u_apb.check(WIN_PAGE_WIDTH_ADDR, window_field(window, 1), "WIN_PAGE_WIDTH after a refused write");
    u_apb.check(WIN_WIDTH_ADDR, window_field(window, 2), "WIN_WIDTH after a refused write");
    u_apb.check(WIN_HEIGHT_ADDR, window_field(window, 3), "WIN_HEIGHT after a refused write");
    u_apb.check(GRAM_BASE_ADDR, gram_base, "GRAM_BASE after a refused write");
    u_apb.check(BLANK_LINES_ADDR, blank_lines, "BLANK_LINES after a refused write");
    u_apb.check(ACTIVE_LINES_ADDR, active_lines, "ACTIVE_LINES after a refused write");
    note("writes during the window refused");
  endtask

  task automatic check_reset_values(input logic [31:0] status_ignored = 32'h0);
    logic [31:0] status;
    u_apb.check(ID_ADDR, id_value, "ID");
    u_apb.check(CTRL_ADDR, 32'h0, "CTRL");
    u_apb.check(GRAM_BASE_ADDR, 32'h0, "GRAM_BASE");
    u_apb.check(BLANK_LINES_ADDR, 32'd60, "BLANK_LINES");
    u_apb.check(ACTIVE_LINES_ADDR, 32'd3200, "ACTIVE_LINES");
    u_apb.check(WIN_START_ADDR, 32'h0, "WIN_START");
    u_apb.check(WIN_PAGE_WIDTH_ADDR, 32'd1440, "WIN_PAGE_WIDTH");
    u_apb.check(WIN_WIDTH_ADDR, 32'h0, "WIN_WIDTH");
    u_apb.check(WIN_HEIGHT_ADDR, 32'h0, "WIN_HEIGHT");
    if (spare_slots != 0) u_apb.check(SPARE_BASE_ADDR, SPARE_RESET_BASE, "SPARE_BASE");

    // BUSY, SPARES and COPY show the core, whose writes and copies go on through an APB reset.
    read_status(status);
    if ((status & ~status_ignored & ~32'hF41) !== 32'h0) fail($sformatf("APB: STATUS reads %08h, expected 00000000", status));
    u_apb.check(UNDERRUN_COUNT_ADDR, 32'h0, "UNDERRUN_COUNT");
    note("register reset values checked");
  endtask

  task automatic check_register_access();
    logic [11:0] address [8];
    logic [31:0] mask [8];
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [7];
    address = '{CTRL_ADDR, GRAM_BASE_ADDR, BLANK_LINES_ADDR, ACTIVE_LINES_ADDR, WIN_START_ADDR, WIN_PAGE_WIDTH_ADDR, WIN_WIDTH_ADDR, WIN_HEIGHT_ADDR};
    mask = '{32'h1, 32'hFFFFF, 32'hFFF, 32'hFFF, 32'h7FFFFF, 32'h7FF, 32'h7FF, 32'hFFF};

    // writable bits, one pattern and its complement
    for (int i = 0; i < 8; i++) begin
      u_apb.write(address[i], 32'hA5A5A5A5);
      u_apb.check(address[i], 32'hA5A5A5A5 & mask[i], "a written register");
      u_apb.write(address[i], 32'h5A5A5A5A);
      u_apb.check(address[i], 32'h5A5A5A5A & mask[i], "a written register");
    end
    u_apb.write(CTRL_ADDR, 32'h0);

    // BLANK_LINES below 2 is refused and kept
    u_apb.write(BLANK_LINES_ADDR, 32'd60);
    u_apb.write_refused(BLANK_LINES_ADDR, 32'd1);
    u_apb.write_refused(BLANK_LINES_ADDR, 32'h1000);
    u_apb.check(BLANK_LINES_ADDR, 32'd60, "BLANK_LINES after a refused write");
    u_apb.write(BLANK_LINES_ADDR, 32'd2);
    u_apb.check(BLANK_LINES_ADDR, 32'd2, "BLANK_LINES");
    if (spare_slots != 0) begin
      u_apb.write(SPARE_BASE_ADDR, 32'hA5A5A5A5);
      u_apb.check(SPARE_BASE_ADDR, 32'hA5A5A5A5 & 32'hFFFFF, "SPARE_BASE");
      u_apb.write(SPARE_BASE_ADDR, 32'h5A5A5A5A);
      u_apb.check(SPARE_BASE_ADDR, 32'h5A5A5A5A & 32'hFFFFF, "SPARE_BASE");
      u_apb.write(SPARE_BASE_ADDR, SPARE_RESET_BASE);
    end

    // read-only registers keep their value
    u_apb.write(ID_ADDR, 32'h0);
    u_apb.check(ID_ADDR, id_value, "ID after a write");
    u_apb.write(UNDERRUN_COUNT_ADDR, 32'hFFFF);
    u_apb.check(UNDERRUN_COUNT_ADDR, 32'h0, "UNDERRUN_COUNT after a write");

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h400, 12'hFFC};
    for (int i = 0; i < 7; i++) begin
      if (spare_slots != 0 && unmapped[i] == SPARE_BASE_ADDR) continue;
      u_apb.transfer(1'b0, unmapped[i], 32'h0, data, error);
      if (error !== 1'b1 || data !== 32'h0) fail($sformatf("APB: read of unmapped 0x%03h gives %08h, pslverr %b", unmapped[i], data, error));
      u_apb.write_refused(unmapped[i], 32'hFFFFFFFF);
    end
    note("register access checked");
  endtask

  // Refused windows leave WIN_ERROR and start nothing.
  task automatic refused_window(input int start, input int page_width, input int width, input int height, input string reason);
    logic [31:0] status;
    int started;
    started = writebacks_started;
    u_apb.write(WIN_START_ADDR, start);
    u_apb.write(WIN_PAGE_WIDTH_ADDR, page_width);
    u_apb.write(WIN_WIDTH_ADDR, width);
    u_apb.write(WIN_HEIGHT_ADDR, height);
    window_clear = 1'b0;
    u_apb.write(WIN_CMD_ADDR, 32'd1);
    for (int i = 0; i < 20; i++) begin
      u_apb.read(STATUS_ADDR, status);
      if (status[WIN_ERROR] === 1'b1 && status[BUSY] === 1'b0) break;
    end
    if (status[WIN_ERROR] !== 1'b1 || status[BUSY] !== 1'b0 || status[DONE] !== 1'b0)
      fail($sformatf("STATUS %08h after a window with %s, expected WIN_ERROR alone", status, reason));
    core_cycles(200);
    if (writebacks_started != started) fail($sformatf("a window with %s wrote to GRAM", reason));
    clear_status(32'h20);
    note($sformatf("window with %s refused", reason));
  endtask

  task automatic run_windows(input int first, input int last, input bit busy_check);
    for (int w = first; w <= last; w++) begin
      start_window(w);
      if (busy_check && w == first) busy_writes(w);
      finish_window(w);
    end
  endtask

  // Wait for a write-back to be half done while the host still sends.
  task automatic wait_mid_traffic();
    bit found;
    longint limit;
    limit = cycle + 500000;
    found = 1'b0;
    while (!found && cycle < limit) begin
      @(posedge core_clk);
      for (int s = 0; s < slice_count; s++) begin
        if (write_position[s] >= 40 && write_position[s] < 100) found = 1'b1;
      end
    end
    if (!found) fail("no write-back under way to reset into");
    if (u_host.next_index >= u_host.send_limit) note("host pixels all sent before the reset");
    note($sformatf("mid traffic: host pixel %0d of %0d, frame line %0d", u_host.next_index, u_host.send_limit, frame_line));
  endtask

  // Release the core reset just before a plain strobe that is not near
  // line_first, or just before the strobe of frame line 'line' if given.
  task automatic release_core_reset(input int line = -1);
    forever begin
      @(posedge core_clk);
      #0.5;
      if (line_strobe === 1'b1 && line_first === 1'b0 && generator_line != 0 && generator_line != frame_lines - 1
          && (line < 0 || generator_line == line + 1)) break;
    end
    core_rst_n = 1'b1;
    note("core reset released, strobe offered in the first cycle");
  endtask

  task automatic host_follows_window(input int window);
    if (window < window_count) begin
      u_host.skip_to(window_field(window, 6));
      u_host.send_limit = window_pixels_end(window);
    end else begin
      u_host.send_limit = u_host.next_index;
    end
  endtask

  // Let scanout show one more whole frame, then stop the strobes.
  task automatic whole_frame_after(input int frames_before);
    wait (u_sd.frames_complete > frames_before);
    stop_strobes_after_frame();
    note($sformatf("%0d whole frames shown", u_sd.frames_complete));
  endtask

  task automatic pulse_host_reset();
    @(posedge host_clk);
    #1 host_rst_n = 1'b0;
    repeat (30) @(posedge host_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
  endtask

  // runs

  task automatic run_stream(input bit busy_check);
    configure();
    arm_scanout();
    if (frame_count > 0) start_strobes(frame_count);
    u_host.send_limit = host_pixel_count;
    if (window_count > 0) run_windows(0, window_count - 1, busy_check);
    wait_strobes_done();
  endtask

  task automatic run_workload();
    run_stream(1'b1);
    if (u_sd.latency_min != u_sd.latency_max) fail($sformatf("strobe latency varies from %0d to %0d cycles", u_sd.latency_min, u_sd.latency_max));
    $display("FIGURE line_cycles %0d", u_sd.line_cycles_max);
    $display("FIGURE strobe_latency_cycles %0d", u_sd.latency_max);
    note($sformatf("%0d write-backs waited for the prefetch to leave their row", writebacks_deferred));
    if (steady_slices > 0 && steady_cycles > 0)
      $display("FIGURE recompress_px_per_kcycle %0d", (longint'(SLICE_PIXELS) * steady_slices * 1000) / steady_cycles);
    else
      fail("too few write-backs to measure the recompress rate");
  endtask

  // Tear a write-back of 'window' with a core reset, and expect ABORTED and TORN.
  task automatic tear_window(input int window, input bit with_host_reset);
    logic [31:0] status;
    int torn_before;
    torn_before = torn_count;
    u_host.send_limit = window_pixels_end(window);
    u_host.gap_percent = 95;
    start_window(window);
    wait_mid_traffic();

    // core reset in mid-traffic, with a request on the port
    do @(posedge core_clk); while (gram_req !== 1'b1);
    #1 core_rst_n = 1'b0;
    if (with_host_reset) host_rst_n = 1'b0;
    note(with_host_reset ? "core and host resets asserted together" : "core reset asserted");
    host_follows_window(window + 1);
    u_host.gap_percent = 0;
    for_window_slices(window, 1'b1);
    core_cycles(30);
    if (with_host_reset) begin
      @(negedge host_clk);
      host_rst_n = 1'b1;
      note("host reset released inside the core reset");
    end
    release_core_reset();
    arm_scanout();

    // aborted window, torn record reported
    wait_idle(status);
    if (torn_count == torn_before) fail("the core reset tore no write-back");
    if (torn_expected != 1) fail("the core reset came before the write home had stood for four APB cycles");
    if (status[ABORTED] !== 1'b1 || status[DONE] !== 1'b0 || status[TORN] !== 1'b1)
      fail($sformatf("STATUS %08h after the core reset in window %0d, expected ABORTED and TORN", status, window));
    clear_status(32'h3e);
    note($sformatf("window %0d torn, STATUS %08h, cleared", window, status));
  endtask

  // Write START while the APB side sees the core in reset, with 'window'
  // programmed and no window running. Expect pslverr, and no window and no
  // WIN_ERROR once the core is back.
  task automatic start_in_core_reset(input int window);
    logic [31:0] ignored;
    logic [31:0] status;
    logic error;
    int reads_before;
    int writebacks_before;
    int frames_before;
    int errors_before;

    errors_before = errors;
    program_window(window);
    reads_before = engine_reads;
    writebacks_before = writebacks_started;
    @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    note("core reset asserted with no window running");

    // The core reset reaches the APB side through a two-flop synchronizer,
    // so the START comes only after four rising apb_clk edges.
    repeat (4) @(posedge apb_clk);
    u_apb.transfer(1'b1, WIN_CMD_ADDR, 32'd1, ignored, error);
    if (error !== 1'b1) fail("APB: START while the core is in reset ended without pslverr");
    else note("START while the core is in reset refused with pslverr");
    read_status(status);
    if (status[BUSY] !== 1'b0 || status[WIN_ERROR] !== 1'b0)
      fail($sformatf("STATUS %08h after a START in the core reset, expected neither BUSY nor WIN_ERROR", status));
    if (core_rst_n !== 1'b0) fail("the core reset ended before the START and its STATUS read");

    // Release before the strobe of frame line 1, so that scanout is armed for
    // the next line_first and only the engine can read GRAM until then.
    release_core_reset(1);
    arm_scanout();
    frames_before = u_sd.frames_complete;
    wait (u_sd.frames_complete > frames_before);

    // nothing ran for the refused START
    if (engine_reads != reads_before)
      fail($sformatf("GRAM: %0d reads of old records after a START in the core reset", engine_reads - reads_before));
    if (writebacks_started != writebacks_before)
      fail($sformatf("GRAM: %0d write-backs after a START in the core reset", writebacks_started - writebacks_before));
    read_status(status);
    if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0 || status[ABORTED] !== 1'b0 || status[WIN_ERROR] !== 1'b0
        || (torn_expected == 0 && status[TORN] !== 1'b0))
      fail($sformatf("STATUS %08h a frame after a START in the core reset, expected no window flags", status));
    if (errors == errors_before) note($sformatf("START in the core reset refused and nothing started, STATUS %08h", status));
  endtask

  task automatic run_reset_core();
    int frames_before;
    configure();
    arm_scanout();
    start_strobes(1000);
    tear_window(0, 1'b0);
    frames_before = u_sd.frames_complete;
    run_windows(1, 1, 1'b0);
    wait (u_sd.frames_complete > frames_before);
    start_in_core_reset(2);

    // A second torn write-back must set TORN again after the clear, with a
    // host reset that comes together with the core reset.
    tear_window(2, 1'b1);
    whole_frame_after(u_sd.frames_complete);
  endtask

  task automatic run_reset_host();
    logic [31:0] status;
    int frames_before;
    configure();
    arm_scanout();
    start_strobes(1000);
    u_host.send_limit = window_pixels_end(0);
    u_host.gap_percent = 95;
    start_window(0);
    wait_mid_traffic();

    // host reset in mid-traffic, pixel offered in the first cycle after it
    #1 host_rst_n = 1'b0;
    abort_window();
    note("host reset asserted");
    host_follows_window(1);
    u_host.gap_percent = 0;
    for_window_slices(0, 1'b1);
    repeat (30) @(posedge host_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    note("host reset released, pixel offered in the first cycle");
    frames_before = u_sd.frames_complete;

    wait_idle(status);
    if (status[ABORTED] !== 1'b1 || status[DONE] !== 1'b0 || status[TORN] !== 1'b0)
      fail($sformatf("STATUS %08h after the host reset, expected ABORTED alone", status));
    check_aborted_slices(0);
    clear_status(32'h3e);
    if (window_count > 1) run_windows(1, window_count - 1, 1'b0);
    whole_frame_after(frames_before);
  endtask

  task automatic run_reset_apb();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    int started;
    int frames_before;
    check_reset_values();
    check_register_access();
    configure();
    arm_scanout();
    start_strobes(1000);
    u_host.send_limit = window_pixels_end(0);
    u_host.gap_percent = 95;
    start_window(0);
    wait_mid_traffic();

    // APB reset in mid-traffic, read offered in the first cycle after it
    @(posedge apb_clk);
    #1 apb_rst_n = 1'b0;
    abort_window();
    window_clear = 1'b1;
    note("APB reset asserted");
    u_host.send_limit = u_host.next_index + 1;
    u_host.gap_percent = 0;
    for_window_slices(0, 1'b1);
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_release_cycle = cycle;
    u_apb.transfer(1'b0, ID_ADDR, 32'h0, data, error, 1'b1);
    if (data !== id_value || error !== 1'b0) fail($sformatf("APB: first read after the reset gives %08h, pslverr %b", data, error));
    note("APB reset released, read in the first cycle completed");

    // The abort of the running window may reach STATUS once the reset is over.
    check_reset_values(32'h1 << ABORTED);

    // no further write-back once the abort is through, scanout goes on
    core_cycles(100);
    started = writebacks_started;
    frames_before = u_sd.frames_complete;
    wait (u_sd.frames_complete > frames_before);
    if (writebacks_started != started) fail("window still writes back after the APB reset");
    read_status(status);
    note($sformatf("STATUS %08h once the window is aborted", status));
    if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0) fail($sformatf("STATUS %08h after the APB reset", status));
    check_aborted_slices(0);

    // Flush the pixels the aborted window left in the host FIFO with a host
    // reset, since an abort alone does not empty it.
    host_follows_window(1);
    pulse_host_reset();
    configure();
    clear_status(32'h3e);
    if (window_count > 1) run_windows(1, window_count - 1, 1'b0);
    whole_frame_after(frames_before);
  endtask

  task automatic run_first_frame();
    int frames_before;
    configure();
    arm_scanout();
    start_strobes(4);

    // core reset in the second frame, then a whole frame from line_first
    wait (generator_frames == 2 && generator_line == blank_lines + 2);
    #1 core_rst_n = 1'b0;
    note("core reset asserted");

    // Release a host reset inside the core reset, so that host_ready must
    // wait for the core side.
    pulse_host_reset();
    note("host reset released, the core is still in reset");
    core_cycles(20);
    release_core_reset();
    arm_scanout();

    // scanout turned off in the third frame stops at the fourth
    generator_frame_target = 6;
    wait (generator_frames == 3 && generator_line == 2);
    u_apb.write(CTRL_ADDR, 32'h0);
    u_sd.armed = 1'b0;
    note("SCAN_ENABLE cleared, the next frame must stay dark");

    // Give the fifth frame 1026 blanking lines, and cut it short with a
    // line_first after six of them, so that the upper bits of BLANK_LINES
    // are seen to act without running a thousand lines.
    wait (generator_frames == 4 && generator_line == 2);
    u_apb.write(BLANK_LINES_ADDR, 32'd1026);
    u_apb.write(CTRL_ADDR, 32'h1);
    wait (generator_frames == 5);
    blank_lines = 1026;
    u_sd.armed = 1'b1;
    u_apb.write(BLANK_LINES_ADDR, params[1]);
    note("frame of 1026 blanking lines started, BLANK_LINES written back");
    wait (generator_line == 6);
    generator_line = 0;
    wait (generator_frames == 6);
    blank_lines = int'(params[1]);
    wait_strobes_done();
    if (u_sd.frames_complete != 3) fail($sformatf("%0d whole frames shown, expected the first, the one after the core reset and the last", u_sd.frames_complete));

    // Cut a frame short with a line_first after panel line 9, then show one
    // frame whole and give it two plain strobes after its last active line.
    frames_before = u_sd.frames_complete;
    generator_frame_target = generator_frames + 2;
    generator_line = 0;
    strobe_countdown = 0;
    strobes_on = 1'b1;
    wait (generator_frames == generator_frame_target - 1 && generator_line == blank_lines + 10);
    generator_line = 0;
    note("line_first offered after panel line 9");

    // Hold the frame memory across the line_first, so that panel line 10
    // arrives only after its frame has ended.
    u_gram.stall_start = cycle + 200;
    u_gram.stall_end = cycle + 500;
    wait (generator_frames == generator_frame_target && generator_line == 0);
    generator_line = frame_lines - 2;
    note("two plain strobes offered after the last active line");
    wait_strobes_done();
    note($sformatf("%0d whole frames shown after the frame cut short", u_sd.frames_complete - frames_before));
  endtask

  task automatic stall_at(input longint start, input int length);
    wait_cycle(start - 10);
    u_gram.stall_start = start;
    u_gram.stall_end = start + length;
    note($sformatf("gram_ready low for %0d cycles", length));
    wait_cycle(start + length);
  endtask

  // Stall the fetch of panel line 'line' of frame 'frame' (0 the first of
  // the run), so that a fetch that takes 'fetch' cycles completes 'after'
  // cycles after the line's strobe.
  task automatic stretch_fetch(input int frame, input int line, input int after, input longint fetch);
    longint start;
    start = strobe_at(frame * frame_lines + blank_lines + line - 1);
    stall_at(start + 20, LINE_PERIOD + after - int'(fetch));
  endtask

  task automatic run_gram_stall();
    longint fetch;
    longint steady_fetch;
    logic [31:0] count;
    logic [31:0] status;
    stall_run = 1'b1;
    u_sd.stall_tolerant = 1'b1;
    u_gram.latency_max = 4;
    configure();
    arm_scanout();
    start_strobes(frame_count);
    wait (first_strobe_cycle >= 0);

    // short stall in the fetch of panel line 2
    stall_at(strobe_at(blank_lines + 1) + 40, 100);

    // Stretch the fetches of lines 4 and 6 to end 46 and 45 cycles before
    // their strobes, and of lines 19, 21 and 23 to end 44 to 42 cycles before.
    // Near 44 cycles a lane takes the first command of the line in the cycle in
    // which it reads the last word above for the previous line's last slice.
    wait_cycle(strobe_at(blank_lines + 3) + 10);
    steady_fetch = line_complete[3] - line_fetch_start[3];
    note($sformatf("fetch of line 3 took %0d cycles", steady_fetch));
    for (int k = 0; k < 2; k++) stretch_fetch(0, 4 + 2 * k, -46 + k, steady_fetch);

    // long stall into the fetch of panel line 9
    stall_at(strobe_at(blank_lines + 8) - 100, 300);

    // Line 17 completes 2 cycles after its strobe. It is late but within the
    // recovery limit, so the lanes decode it without output before line 18.
    if (active_lines >= 24) stretch_fetch(0, 17, 2, steady_fetch);
    if (active_lines >= 24) for (int k = 0; k < 3; k++) stretch_fetch(0, 19 + 2 * k, -44 + k, steady_fetch);

    // stall past the recovery limit in line 3 of the next frame
    if (frame_count > 1) stall_at(strobe_at(frame_lines + blank_lines + 2) + 10, 520);

    // Stretch the fetch of panel line 13 by what it lacks to end 6 cycles
    // before its strobe, measured on line 12, so that it is late by 10 cycles.
    if (frame_count > 1 && active_lines >= 16) begin
      wait_cycle(strobe_at(frame_lines + blank_lines + 12) + 10);
      fetch = line_complete[12] - line_fetch_start[12];
      stall_at(strobe_at(frame_lines + blank_lines + 12) + 20, LINE_PERIOD - 6 - int'(fetch));
    end

    // the same recovery from 12 cycles after the strobe of line 20
    if (frame_count > 1 && active_lines >= 24) stretch_fetch(1, 20, 12, steady_fetch);
    wait_strobes_done();

    u_apb.read(UNDERRUN_COUNT_ADDR, count);
    u_apb.read(STATUS_ADDR, status);
    note($sformatf("UNDERRUN_COUNT %0d, %0d lines late for sure, %0d lines blank", count, underrun_lines_sure, zero_lines_shown));
    if (count < underrun_lines_sure || count > zero_lines_shown) fail($sformatf("UNDERRUN_COUNT %0d, expected %0d to %0d", count, underrun_lines_sure, zero_lines_shown));
    if (count == 0) fail("no underrun counted");
    if (status[UNDERRUN] !== (count != 0)) fail($sformatf("STATUS %08h with UNDERRUN_COUNT %0d", status, count));
    clear_status(32'h10);
    u_apb.check(UNDERRUN_COUNT_ADDR, 32'h0, "UNDERRUN_COUNT after clearing STATUS.UNDERRUN");
    if (frame_count > 1 && active_lines >= 16) underruns_in_apb_reset();
  endtask

  // Stretch the fetch of panel line 'line' of the running frame so that it
  // ends 6 cycles before its strobe, 10 cycles late.
  task automatic late_line(input int line);
    longint fetch;
    wait_cycle(strobe_at(blank_lines + line - 1) + 10);
    fetch = line_complete[line - 1] - line_fetch_start[line - 1];
    stall_at(strobe_at(blank_lines + line - 1) + 20, LINE_PERIOD - 6 - int'(fetch));
  endtask

  // Make two underruns while the APB side is in reset, in one more frame.
  // Both must be counted once the reset ends, and the second one waits in
  // the crossing until the first has been acknowledged.
  task automatic underruns_in_apb_reset();
    logic [31:0] count;
    logic [31:0] status;
    int sure;
    int shown;
    int lowest;
    int highest;

    // one more frame from line_first
    first_strobe_cycle = -1;
    generator_frame_target = generator_frames + 1;
    generator_line = 0;
    strobe_countdown = 0;
    strobes_on = 1'b1;
    wait (first_strobe_cycle >= 0);

    // APB reset from panel line 2 to panel line 13, with lines 5 and 13 late
    wait_cycle(strobe_at(blank_lines + 2) + 100);
    sure = underrun_lines_sure;
    shown = zero_lines_shown;
    @(posedge apb_clk);
    #1 apb_rst_n = 1'b0;
    note("APB reset asserted, two late lines follow");
    late_line(5);
    late_line(13);
    wait_cycle(strobe_at(blank_lines + 13) + 100);
    sure = underrun_lines_sure - sure;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    window_clear = 1'b1;
    apb_release_cycle = cycle;
    note($sformatf("APB reset released, %0d lines late for sure inside it", sure));

    // Read once the crossing has passed both underruns, and before line 14 has ended.
    repeat (24) @(posedge apb_clk);
    u_apb.read(UNDERRUN_COUNT_ADDR, count);
    read_status(status);
    wait_cycle(strobe_at(blank_lines + 14));
    shown = zero_lines_shown - shown;
    lowest = (sure < 2) ? sure : 2;
    highest = (shown < 2) ? shown : 2;
    note($sformatf("UNDERRUN_COUNT %0d after the APB reset, %0d lines late for sure and %0d lines blank in it", count, sure, shown));
    if (sure < 2) fail($sformatf("the stalls in the APB reset made %0d sure underruns, expected 2", sure));
    if (count < lowest || count > highest)
      fail($sformatf("UNDERRUN_COUNT %0d after underruns in the APB reset, expected %0d to %0d", count, lowest, highest));
    if (status[UNDERRUN] !== (count != 0)) fail($sformatf("STATUS %08h with UNDERRUN_COUNT %0d after the APB reset", status, count));
    if (active_lines >= 24) clears_across_underruns(count);
    wait_strobes_done();
    clear_status(32'h10);
    u_apb.check(UNDERRUN_COUNT_ADDR, 32'h0, "UNDERRUN_COUNT after the last clear");
  endtask

  // Clear STATUS.UNDERRUN again and again while panel lines 15 to 23 arrive
  // late, reading STATUS and then UNDERRUN_COUNT after each clear. A clear
  // and its two reads take nine APB cycles, and each line's clears start one
  // APB cycle later than the line before, so that one of the nine underruns
  // reaches the APB side in the cycle of a clear.
  // A clear that meets an underrun restarts the count at 1 with UNDERRUN
  // set, so every read after a clear gives a count of 0 or 1.
  task automatic clears_across_underruns(input logic [31:0] count_before);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] previous;
    int seen;
    previous = count_before;
    seen = 0;
    u_gram.stall_start = strobe_at(blank_lines + 14) + 20;
    u_gram.stall_end = strobe_at(blank_lines + 23) + 20;
    note("gram_ready low from the fetch of panel line 15 to the strobe of line 23, STATUS.UNDERRUN cleared around each strobe");
    for (int i = 0; i < 9; i++) begin
      wait_cycle(strobe_at(blank_lines + 15 + i) - 50);
      repeat (i + 1) @(posedge apb_clk);
      for (int k = 0; k < 5; k++) begin
        u_apb.write(STATUS_ADDR, 32'h10);
        u_apb.read(STATUS_ADDR, status);
        u_apb.read(UNDERRUN_COUNT_ADDR, count);
        if (status[UNDERRUN] === 1'b1 && count == 0)
          fail($sformatf("STATUS %08h after a clear of UNDERRUN, then UNDERRUN_COUNT 0", status));
        else if (count > 1)
          fail($sformatf("UNDERRUN_COUNT %0d after a clear of UNDERRUN, expected 0 or 1 (%0d before it)", count, previous));
        if (count != 0) seen++;
        previous = count;
      end
    end
    note($sformatf("%0d clears of UNDERRUN followed by a count of 1 or more", seen));
  endtask

  // Start the first window before any strobe, right after configure() has
  // written GRAM_BASE. The start must wait in the core for the line_first
  // that brings the new GRAM_BASE in, and read nothing before it.
  task automatic run_back_to_back();
    logic [31:0] status;
    int reads_before;
    configure();
    u_host.send_limit = host_pixel_count;
    start_window(0);
    reads_before = u_gram.reads;
    core_cycles(1000);
    read_status(status);
    if (status[BUSY] !== 1'b1) fail($sformatf("STATUS %08h while the start waits for line_first, BUSY should be set", status));
    arm_scanout();
    start_strobes(frame_count);
    wait (first_strobe_cycle >= 0);
    if (u_gram.reads != reads_before)
      fail($sformatf("window 0 made %0d reads after a write to GRAM_BASE and before the next line_first", u_gram.reads - reads_before));
    else
      note("window 0 waited for the line_first after the write to GRAM_BASE");
    finish_window(0);
    if (window_count > 1) run_windows(1, window_count - 1, 1'b0);
    wait_strobes_done();
  endtask

  // Start each window so that its first record is ready soon after the
  // prefetch enters the window's slice row, which it must then wait out.
  task automatic run_straddle();
    int lead;
    int row;
    longint entry;
    lead = 1000;
    void'($value$plusargs("lead=%d", lead));
    configure();
    arm_scanout();
    start_strobes(1000);
    u_host.send_limit = host_pixel_count;
    wait (first_strobe_cycle >= 0);
    for (int w = 0; w < window_count; w++) begin
      row = window_field(w, 5) / 8;
      entry = strobe_at(blank_lines + 8 * row - 2);
      while (entry < cycle + lead + 100) entry += LINE_PERIOD * frame_lines;
      wait_cycle(entry - lead);
      start_window(w);
      finish_window(w);
      for (int c = 0; c < 16; c++) begin
        if (write_start_cycle[16 * row + c] >= window_start_cycle[w])
          note($sformatf("slice (%0d, %0d) write-back began %0d cycles after the prefetch entered its row, %0d after it left",
                         row, c, write_start_cycle[16 * row + c] - entry, write_start_cycle[16 * row + c] - entry - 9 * LINE_PERIOD));
      end
    end
    stop_strobes_after_frame();
    if (writebacks_deferred == 0) fail("no write-back met the prefetch in its row, the start lead needs adjusting");
    note($sformatf("%0d write-backs waited for the prefetch, %0d whole frames shown", writebacks_deferred, u_sd.frames_complete));
  endtask

  // Start a window over every line of one slice column while the prefetch
  // is in slice row 0, so that each record waits for scanout to leave its row.
  task automatic run_narrow_window();
    int first;
    int last;
    longint span;
    configure();
    arm_scanout();
    start_strobes(frame_count);
    u_host.send_limit = host_pixel_count;
    do @(posedge core_clk); while (!(frame_running && fetch_line_now >= 0 && fetch_line_now <= 3));
    note($sformatf("prefetch at panel line %0d", fetch_line_now));
    start_window(0);
    finish_window(0);

    // Count every write-back of the window, the ones that waited included,
    // because the wait is what this figure measures.
    first = window_first_writeback[0];
    last = writeback_done_cycles.size() - 1;
    span = writeback_done_cycles[last] - writeback_done_cycles[first];
    note($sformatf("%0d write-backs, %0d of them waited for the prefetch, %0d cycles from the first to the last", last - first + 1, writebacks_deferred, span));
    if (last > first && span > 0)
      $display("FIGURE narrow_window_px_per_kcycle %0d", (longint'(SLICE_PIXELS) * (last - first) * 1000) / span);
    else
      fail("too few write-backs to measure the narrow window's rate");
    wait_strobes_done();
  endtask

  task automatic run_last_slice();
    longint last_word;
    logic [31:0] model_last [0:0];
    last_word = (16 * 399 + 15) * RECORD_WORDS + RECORD_WORDS - 1;
    if (last_word != 716799) fail($sformatf("last word of slice (399, 15) at offset %0d", last_word));
    $readmemh({"tests/cases/", case_name, "/last_record.hex"}, model_last);
    if (model_last[0] !== gram_base + last_word) fail($sformatf("the model puts the last word of slice (399, 15) at 0x%05h", model_last[0]));
    if (gram_base + last_word >= GRAM_WORDS) fail("GRAM_BASE leaves no room for slice (399, 15)");
    note($sformatf("last word of slice (399, 15) at GRAM_BASE + %0d", last_word));

    refused_window(1350, 1440, 91, 8, "x1 + width of 1441");
    refused_window(1440 * 3193 + 1350, 1440, 90, 8, "y1 + height of 3201");
    refused_window(0, 1440, 0, 8, "zero width");
    refused_window(0, 1440, 90, 0, "zero height");
    refused_window(0, 1439, 90, 8, "page width 1439");

    // a frame past the 20-bit address space, with the spares clear of it
    if (spare_slots != 0) begin
      u_apb.write(SPARE_BASE_ADDR, 32'h0);
      u_apb.write(ACTIVE_LINES_ADDR, active_lines);
      u_apb.write(GRAM_BASE_ADDR, 32'h100000 - 224 * active_lines + 1);
      refused_window(0, 1440, 90, 8, "a frame one word past the address space");
      u_apb.write(GRAM_BASE_ADDR, gram_base);
      u_apb.write(SPARE_BASE_ADDR, SPARE_RESET_BASE);
    end
    run_stream(1'b0);
    note($sformatf("highest GRAM word written 0x%05h", u_gram.highest_write));
  endtask

  // Runs with spare record slots

  task automatic require_spares();
    if (spare_slots != SPARE_SLOTS) fail($sformatf("ID reports %0d spare record slots, this run needs %0d", spare_slots, SPARE_SLOTS));
  endtask

  // Strobe at which the prefetch enters the zone of a slice row, in the first
  // frame that leaves 'lead' cycles from now.
  function automatic longint zone_entry(input int row, input longint lead);
    longint entry;
    entry = strobe_at(blank_lines + 8 * row - 2);
    while (entry < cycle + lead) entry += LINE_PERIOD * frame_lines;
    return entry;
  endfunction

  task automatic start_window_at(input int window, input longint start);
    program_window(window);
    wait_cycle(start);
    command_window(window);
  endtask

  // Rate of one window over every write-back it made, spares included.
  function automatic int window_rate(input int window);
    int first;
    int last;
    longint span;
    first = window_first_writeback[window];
    last = writeback_done_cycles.size() - 1;
    if (last <= first) return -1;
    span = writeback_done_cycles[last] - writeback_done_cycles[first];
    return int'((longint'(SLICE_PIXELS) * (last - first) * 1000) / span);
  endfunction

  // Start the same window before the prefetch reaches its first slice row,
  // as it enters, inside the zone and just after it.
  task automatic run_narrow_phases();
    int offsets [4];
    int rate;
    int lowest;
    int spare_top;
    longint entry;
    offsets = '{-1287, -198, 1683, 3663};
    require_spares();
    configure();

    // Put the spares right after the frame's records, the lowest base allowed.
    spare_top = gram_base + slice_count * RECORD_WORDS;
    u_apb.write(SPARE_BASE_ADDR, spare_top);
    u_apb.check(SPARE_BASE_ADDR, spare_top, "SPARE_BASE");
    spare_base = spare_top;
    arm_scanout();
    start_strobes(1000);
    u_host.send_limit = host_pixel_count;
    wait_check = 1'b1;
    wait (first_strobe_cycle >= 0);

    lowest = 1 << 30;
    for (int w = 0; w < window_count; w++) begin
      entry = zone_entry(window_field(w, 5) / 8, 400 - offsets[w % 4]);
      start_window_at(w, entry + offsets[w % 4]);
      if (w == 0) begin
        u_apb.write_refused(SPARE_BASE_ADDR, spare_top + RECORD_WORDS);
        u_apb.check(SPARE_BASE_ADDR, spare_top, "SPARE_BASE after a write refused while busy");
      end
      finish_window(w);
      rate = window_rate(w);
      note($sformatf("window %0d from %0d cycles after the prefetch entered the zone of row %0d: %0d write-backs, %0d pixels a kilocycle, at most %0d spares in use so far",
                     w, offsets[w % 4], window_field(w, 5) / 8, writeback_done_cycles.size() - window_first_writeback[w], rate, spares_most));
      if (rate < 0) fail($sformatf("window %0d made too few write-backs to measure its rate", w));
      else if (rate < lowest) lowest = rate;
    end
    note($sformatf("%0d records through spares, %0d copies, at most %0d spares in use, longest silence with a spare free %0d cycles",
                   spare_writes, copies_done, spares_most, longest_free_wait));
    if (spare_writes == 0) fail("no record went through a spare");
    $display("FIGURE %s_px_per_kcycle %0d", case_name, lowest);
    if (lowest < NARROW_TARGET) fail($sformatf("lowest rate %0d pixels a kilocycle, below %0d", lowest, NARROW_TARGET));
    stop_strobes_after_frame();
  endtask

  // Start a window 'offset' cycles after the prefetch enters the zone of its
  // first row, so that its first records go to spares. Wait for scanout to
  // run again after a core reset, since no row is in a zone until then.
  task automatic start_copy_window(input int window, input int offset);
    wait (frame_running);
    u_host.send_limit = window_pixels_end(window);
    u_host.gap_percent = 0;
    start_window_at(window, zone_entry(window_field(window, 5) / 8, 800 - offset) + offset);
  endtask

  function automatic int copy_words_home();
    if (copy_spare < 0 || spare_slice[copy_spare] < 0) return 0;
    if (write_position[spare_slice[copy_spare]] < 0) return 0;
    return write_position[spare_slice[copy_spare]] - SLOT_WORDS * int'(first_line[spare_version[copy_spare]]);
  endfunction

  function automatic int spare_write_words();
    for (int s = 0; s < SPARE_SLOTS; s++) begin
      if (spare_slice[s] >= 0 && spare_write_position[s] < RECORD_WORDS)
        return spare_write_position[s] - SLOT_WORDS * int'(first_line[spare_version[s]]);
    end
    return -1;
  endfunction

  localparam int SPARE_WRITE = 0;
  localparam int COPY_HOME = 1;
  localparam int COPY_WITH_RECORDS_LEFT = 2;
  localparam int COPY_AFTER_LAST_WRITE = 3;

  task automatic wait_for(input string what, input int kind, input int words, output bit found);
    longint limit;
    limit = cycle + 4 * LINE_PERIOD * frame_lines;
    found = 1'b0;
    while (!found && cycle < limit) begin
      @(posedge core_clk);
      #0.5;
      case (kind)
        SPARE_WRITE: found = spare_write_words() >= words && copy_spare < 0;
        COPY_HOME: found = copy_words_home() >= words;
        COPY_WITH_RECORDS_LEFT: found = copy_words_home() >= words && finish_order.size() > 0;
        default: found = copy_spare >= 0 && finish_order.size() == 0 && spare_write_words() < 0 && copy_words_home() <= words;
      endcase
    end
    if (!found) fail($sformatf("no %s to reset into", what));
    else note($sformatf("%s: spares in use %0d, copy of spare %0d, %0d records of the window not started", what, spares_in_use, copy_spare, finish_order.size()));
  endtask

  // Check the home of each slice of an aborted window. A record is new at
  // home when its write home or its copy ran whole. A record in a spare whose
  // copy had not started, and one whose write never started, is old.
  task automatic check_aborted_slices(input int window);
    int slice;
    longint limit;
    limit = cycle + 400;
    while (drop_pending && cycle < limit) @(posedge core_clk);
    for (int r = window_field(window, 5) / 8; r <= (window_field(window, 5) + window_field(window, 3) - 1) / 8; r++) begin
      for (int c = window_field(window, 4) / 90; c <= (window_field(window, 4) + window_field(window, 2) - 1) / 90; c++) begin
        slice = 16 * r + c;
        if (torn[slice]) continue;
        if (slice_spare[slice] >= 0) fail($sformatf("slice (%0d, %0d) is still in spare %0d", r, c, slice_spare[slice]));
        if (record_started[slice] && !spare_dropped[slice]) begin
          if (stored_version[slice] != first_version(slice) + 1)
            fail($sformatf("slice (%0d, %0d) went home whole and holds version %0d at home", r, c, stored_version[slice]));
        end else if (stored_version[slice] != first_version(slice)) begin
          fail($sformatf("slice (%0d, %0d) holds version %0d at home, expected its old record", r, c, stored_version[slice]));
        end
      end
    end
  endtask

  // Cut a write to a spare or a copy with a core reset.
  task automatic cut_with_core_reset(input int window, input bit copy_cut);
    logic [31:0] status;
    int torn_before;
    int spares_before;
    string expected;
    expected = copy_cut ? "ABORTED and TORN" : "ABORTED alone";
    torn_before = torn_count;
    spares_before = spares_in_use;
    do @(posedge core_clk); while (gram_req !== 1'b1);
    #1 core_rst_n = 1'b0;
    note($sformatf("core reset asserted with %0d spares in use", spares_before));
    host_follows_window(window + 1);
    for_window_slices(window, 1'b1);

    // SPARES and COPY read 0 during the reset
    core_cycles(40);
    u_apb.read(STATUS_ADDR, status);
    if (status[11:8] !== 4'd0 || status[COPY] !== 1'b0) fail($sformatf("STATUS %08h during the core reset, SPARES and COPY should read 0", status));
    release_core_reset();
    arm_scanout();

    // TORN follows the home-write level, so the run needs a copy that has
    // stood for four APB cycles, or no write home near the reset.
    wait_idle(status);
    if (copy_cut && torn_count == torn_before) fail("the core reset cut no copy");
    if (!copy_cut && torn_count != torn_before) fail("the core reset cut a write home as well");
    if (copy_cut && torn_expected != 1) fail("the core reset came before the copy had stood for four APB cycles");
    if (!copy_cut && torn_expected != 0) fail("a write home or a copy may have been decided or under way near the core reset");
    if (status[ABORTED] !== 1'b1 || status[DONE] !== 1'b0 || (torn_expected != 2 && status[TORN] !== (torn_expected == 1))
        || status[COPY] !== 1'b0 || status[11:8] !== 4'd0)
      fail($sformatf("STATUS %08h after the core reset in window %0d, expected %s", status, window, expected));
    check_aborted_slices(window);
    clear_status(32'h3e);
    note($sformatf("window %0d aborted by the core reset, STATUS %08h, cleared", window, status));
  endtask

  task automatic run_reset_copy();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    logic refused;
    logic start_refused;
    int refusals;
    longint limit;
    bit found;
    int moved_base;
    int frames_at_ctrl;
    require_spares();
    configure();
    arm_scanout();
    start_strobes(1000);
    wait_check = 1'b1;
    wait (first_strobe_cycle >= 0);

    // core reset during a write to a spare, with no copy under way
    start_copy_window(0, -300);
    wait_for("write to a spare", SPARE_WRITE, 40, found);
    cut_with_core_reset(0, 1'b0);

    // core reset during a copy home
    start_copy_window(1, -300);
    wait_for("copy home", COPY_HOME, 20, found);
    cut_with_core_reset(1, 1'b1);

    // Host reset during a copy, with records still to write. A start well
    // inside the zone sends records of two rows to spares.
    start_copy_window(2, 1500);
    wait_for("copy home with records still to write", COPY_WITH_RECORDS_LEFT, 20, found);
    #1 host_rst_n = 1'b0;
    abort_window();
    note("host reset asserted");
    host_follows_window(3);
    repeat (30) @(posedge host_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    note("host reset released, pixel offered in the first cycle");
    for_window_slices(2, 1'b1);
    forever begin
      read_status(status);
      if (status[ABORTED] === 1'b1 && (home_write_active() || spare_write_active() || copy_spare >= 0 || spares_in_use > spares_dropping))
        fail($sformatf("STATUS %08h while the port still shows a write, a copy or a spare in use after the host reset", status));
      if (status[BUSY] === 1'b0) break;
    end
    if (status[ABORTED] !== 1'b1 || status[DONE] !== 1'b0 || status[TORN] !== 1'b0)
      fail($sformatf("STATUS %08h after the host reset, expected ABORTED alone", status));
    check_aborted_slices(2);
    clear_status(32'h3e);

    // Move the spares off the reset value of SPARE_BASE for this window, so
    // that the APB reset below leaves the register and the core apart.
    moved_base = gram_base + slice_count * RECORD_WORDS;
    u_apb.write(SPARE_BASE_ADDR, moved_base);
    spare_base = moved_base;
    note($sformatf("SPARE_BASE moved to 0x%05h", moved_base));

    // APB reset early in a copy after the last write of the window, read in the first cycle after it
    start_copy_window(3, 1500);
    wait_for("copy home after the window's last write", COPY_AFTER_LAST_WRITE, 16, found);
    @(posedge apb_clk);
    #1 apb_rst_n = 1'b0;
    abort_window();
    window_clear = 1'b1;
    note($sformatf("APB reset asserted with %0d spares in use", spares_in_use));
    for_window_slices(3, 1'b1);
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_release_cycle = cycle;
    u_apb.transfer(1'b0, STATUS_ADDR, 32'h0, data, error, 1'b1);
    fork
      check_status_levels(data, cycle, 1'b1);
    join_none
    note($sformatf("APB reset released, STATUS %08h in the first cycle", data));
    if (error !== 1'b0 || data[DONE] !== 1'b0 || data[TORN] !== 1'b0 || data[UNDERRUN] !== 1'b0 || data[WIN_ERROR] !== 1'b0)
      fail($sformatf("APB: STATUS reads %08h, pslverr %b, in the first cycle after the APB reset", data, error));
    u_apb.check(SPARE_BASE_ADDR, SPARE_RESET_BASE, "SPARE_BASE after the APB reset");

    // BUSY does not guard CTRL, so this write goes through while the copy runs.
    // Its request carries the reset value of SPARE_BASE, which must wait in the
    // core until the engine is idle, and the reset values of GRAM_BASE and the
    // line counts, which must be written again before the next line_first.
    frames_at_ctrl = generator_frames;
    u_apb.write(CTRL_ADDR, 32'd1);
    if (copy_spare < 0) fail("the copy ended before the write of CTRL, so no new SPARE_BASE reached the core while it was busy");
    else note($sformatf("CTRL written while spare %0d is copied, new SPARE_BASE 0x%05h sent to the core", copy_spare, SPARE_RESET_BASE));

    // While the copy runs, BUSY refuses SPARE_BASE, the window registers and START.
    refusals = 0;
    judged_write(SPARE_BASE_ADDR, SPARE_RESET_BASE + 'h1000, "SPARE_BASE", refused, refusals);
    u_apb.check(SPARE_BASE_ADDR, (refused === 1'b1) ? SPARE_RESET_BASE : SPARE_RESET_BASE + 'h1000, "SPARE_BASE after the write");
    judged_write(WIN_WIDTH_ADDR, window_field(4, 2), "WIN_WIDTH", refused, refusals);
    u_apb.check(WIN_WIDTH_ADDR, (refused === 1'b1) ? 32'h0 : window_field(4, 2), "WIN_WIDTH after the write");
    judged_write(WIN_CMD_ADDR, 32'd1, "WIN_CMD.START", start_refused, refusals);
    read_status(status);
    if (start_refused === 1'b1 && status[WIN_ERROR] !== 1'b0)
      fail($sformatf("STATUS %08h after a START ignored while busy, WIN_ERROR should stay 0", status));
    if (refusals < 3) fail($sformatf("only %0d of the three writes came while the port showed the engine active", refusals));

    // BUSY falls once the copy has ended and the other spares are dropped.
    limit = cycle + 4 * LINE_PERIOD * frame_lines;
    while (status[BUSY] !== 1'b0 && cycle < limit) read_status(status);
    if (status[BUSY] !== 1'b0) fail("STATUS.BUSY never clears after the APB reset");
    note($sformatf("BUSY reads 0 again, %0d copies in all", copies_done));
    check_aborted_slices(3);

    // spares at the new base from here on
    spare_base = SPARE_RESET_BASE;

    // A window started once BUSY reads 0 runs and ends with DONE alone.
    configure();
    if (generator_frames != frames_at_ctrl) fail("a line_first came between the write of CTRL and the configuration written again");
    u_apb.write(SPARE_BASE_ADDR, SPARE_RESET_BASE);
    clear_status(32'h3e);
    host_follows_window(4);
    start_window(4);
    finish_window(4);
    whole_frame_after(u_sd.frames_complete);
  endtask

  // Judge a write made in the first cycles after an APB reset by the port.
  task automatic judge_write_after_apb_reset(input longint write_cycle, input logic refused, input string name);
    int verdict;
    string outcome;
    busy_verdict(write_cycle, 1'b1, verdict);
    if (verdict == 1 && refused !== 1'b1) fail($sformatf("APB: write of %s performed while the port shows the engine active throughout", name));
    outcome = (refused === 1'b1) ? "refused" : "performed";
    note($sformatf("write of %s %s, %0d cycles after the APB reset", name, outcome, write_cycle - apb_release_cycle));
  endtask

  // Program and start window 1 in the first APB cycles after an APB reset
  // that cut a copy home. WIN_START keeps its reset value 0, which is the
  // window's start. A START that is taken waits in the core until the copies
  // have ended and then runs to DONE. One that is refused leaves no
  // WIN_ERROR and starts nothing.
  task automatic run_reset_apb_start();
    logic [31:0] status;
    logic [31:0] ignored;
    logic width_refused;
    logic height_refused;
    logic start_refused;
    longint width_cycle;
    longint height_cycle;
    longint start_cycle;
    int reads_before;
    int frames_before;
    bit found;
    require_spares();
    configure();
    arm_scanout();
    start_strobes(1000);
    wait_check = 1'b1;
    wait (first_strobe_cycle >= 0);

    // APB reset early in a copy after the last write of window 0
    start_copy_window(0, 1500);
    wait_for("copy home after the window's last write", COPY_AFTER_LAST_WRITE, 16, found);
    @(posedge apb_clk);
    #1 apb_rst_n = 1'b0;
    abort_window();
    window_clear = 1'b1;
    note($sformatf("APB reset asserted with %0d spares in use", spares_in_use));
    for_window_slices(0, 1'b1);
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_release_cycle = cycle;

    // writes from the first cycle after the release
    u_apb.transfer(1'b1, WIN_WIDTH_ADDR, window_field(1, 2), ignored, width_refused, 1'b1);
    width_cycle = cycle;
    fork
      judge_write_after_apb_reset(width_cycle, width_refused, "WIN_WIDTH");
    join_none
    u_apb.transfer(1'b1, WIN_HEIGHT_ADDR, window_field(1, 3), ignored, height_refused, 1'b1);
    height_cycle = cycle;
    fork
      judge_write_after_apb_reset(height_cycle, height_refused, "WIN_HEIGHT");
    join_none
    finish_order.delete();
    for (int r = window_field(1, 5) / 8; r <= (window_field(1, 5) + window_field(1, 3) - 1) / 8; r++) begin
      for (int c = window_field(1, 4) / 90; c <= (window_field(1, 4) + window_field(1, 2) - 1) / 90; c++)
        finish_order.push_back(16 * r + c);
    end
    window_waits_for_spares = spares_in_use > 0;
    u_apb.transfer(1'b1, WIN_CMD_ADDR, 32'd1, ignored, start_refused, 1'b1);
    start_cycle = cycle;
    fork
      judge_write_after_apb_reset(start_cycle, start_refused, "WIN_CMD.START");
    join_none
    u_apb.check(WIN_WIDTH_ADDR, (width_refused === 1'b1) ? 32'h0 : window_field(1, 2), "WIN_WIDTH after the write");
    u_apb.check(WIN_HEIGHT_ADDR, (height_refused === 1'b1) ? 32'h0 : window_field(1, 3), "WIN_HEIGHT after the write");
    if (window_field(1, 0) != 0) fail("window 1 of the case does not start at WIN_START 0");

    if (start_refused !== 1'b1 && width_refused !== 1'b1 && height_refused !== 1'b1) begin
      // The START was taken. The window must wait for the copies and end with DONE alone.
      window_clear = 1'b0;
      engine_stop_cycle = -1;
      window_start_cycle[1] = start_cycle;
      window_first_writeback[1] = writeback_done_cycles.size();
      host_follows_window(1);
      read_status(status);
      if (status[BUSY] !== 1'b1) fail($sformatf("STATUS %08h after a START taken behind the copies of an APB reset, BUSY should be set", status));
      finish_window(1);
      check_aborted_slices(0);
    end else begin
      // The START was refused or carried a window that does not fit.
      window_waits_for_spares = 1'b0;
      read_status(status);
      if (start_refused === 1'b1 && status[WIN_ERROR] !== 1'b0)
        fail($sformatf("STATUS %08h after a START refused in the first cycles after an APB reset, WIN_ERROR should stay 0", status));
      if (start_refused !== 1'b1 && status[WIN_ERROR] !== 1'b1)
        fail($sformatf("STATUS %08h after a START of a window that does not fit, WIN_ERROR should be set", status));
      wait_idle(status);
      check_aborted_slices(0);
      if (status[DONE] !== 1'b0) fail($sformatf("STATUS %08h once the copies have ended, no window should be done", status));

      // nothing runs for the refused START
      reads_before = engine_reads;
      frames_before = u_sd.frames_complete;
      wait (u_sd.frames_complete > frames_before);
      if (engine_reads != reads_before) fail($sformatf("GRAM: %0d reads of old records after a refused START", engine_reads - reads_before));
      read_status(status);
      if (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0) fail($sformatf("STATUS %08h a frame after a refused START", status));
      note($sformatf("START in the first cycles after the APB reset refused, STATUS %08h", status));

      // The same window, started once BUSY reads 0, runs and ends with DONE alone.
      configure();
      clear_status(32'h3e);
      host_follows_window(1);
      start_window(1);
      finish_window(1);
    end
  endtask

  // APB reset while the host FIFO holds pixels of the running window. The
  // reset must empty the FIFO, so the next window runs right without a host
  // reset in between.
  task automatic run_reset_flush();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    int accepted_before;
    int frames_before;
    bit ready_high;
    longint limit;
    configure();
    arm_scanout();
    start_strobes(1000);
    wait (first_strobe_cycle >= 0);

    // Let the host run ahead of the engine, then stop it with no write under way.
    u_host.send_limit = window_pixels_end(0);
    u_host.gap_percent = 0;
    accepted_before = u_host.accepted;
    start_window(0);
    limit = cycle + 20000;
    while (!(u_host.accepted - accepted_before >= 150 && !home_write_active() && !spare_write_active()) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit) fail("the host never ran 150 pixels ahead with no write under way");
    u_host.send_limit = u_host.next_index;
    repeat (8) @(posedge host_clk);
    note($sformatf("host stopped after %0d pixels of window 0", u_host.accepted - accepted_before));

    // APB reset, with the next window's first pixel offered as soon as host_ready rises
    @(posedge apb_clk);
    #1 apb_rst_n = 1'b0;
    abort_window();
    window_clear = 1'b1;
    note("APB reset asserted");
    for_window_slices(0, 1'b1);
    host_follows_window(1);
    repeat (8) @(posedge host_clk);
    ready_high = 1'b0;
    repeat (8) begin
      @(posedge host_clk);
      if (host_ready !== 1'b0) ready_high = 1'b1;
    end
    if (ready_high) fail("HOST: host_ready is not low during the APB reset");
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_release_cycle = cycle;
    u_apb.transfer(1'b0, ID_ADDR, 32'h0, data, error, 1'b1);
    note("APB reset released");

    wait_idle(status);
    check_aborted_slices(0);
    frames_before = u_sd.frames_complete;

    // no host reset here
    configure();
    clear_status(32'h3e);
    run_windows(1, window_count - 1, 1'b0);
    whole_frame_after(frames_before);
  endtask

  // APB reset that falls a set time after a host edge that took a pixel of
  // the running window, once for each offset. The edge is the first one at
  // which the next core edge comes 0.1 to 0.5 ns after the reset, the
  // soonest that the core can see it. The window after each reset must take
  // the host's pixels from its first one, which its record shows.
  task automatic run_reset_last_pixel();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    real offsets [6];
    realtime edge_time;
    realtime reset_time;
    realtime core_edge;
    int window;
    int taken;
    int edges;
    bit took;
    offsets = '{0.2, 0.6, 1.0, 1.3, 3.2, 7.6};
    if (window_count != 2 * $size(offsets)) fail($sformatf("case: %0d windows for %0d offsets", window_count, $size(offsets)));
    configure();
    foreach (offsets[k]) begin
      window = 2 * k;

      // start the window to abort, host without gaps
      host_follows_window(window);
      u_host.gap_percent = 0;
      start_window(window);
      while (u_host.next_index < window_field(window, 6) + 16) @(posedge host_clk);

      // find the host edge
      taken = u_host.next_index;
      edges = 0;
      do begin
        @(posedge host_clk);
        edge_time = $realtime;
        #0.1;
        took = u_host.next_index > taken;
        taken = u_host.next_index;
        reset_time = edge_time + offsets[k];
        core_edge = core_edge_time;
        while (core_edge <= reset_time) core_edge += core_period;
        edges++;
      end while (!(took && core_edge - reset_time >= 0.1 && core_edge - reset_time < 0.5) && edges < 200);
      if (edges >= 200) fail($sformatf("no host edge took a pixel with the core edge in place for offset %0.1f ns", offsets[k]));

      // APB reset at the offset, host moved to the next window
      #(offsets[k] - 0.1);
      apb_rst_n = 1'b0;
      abort_window();
      window_clear = 1'b1;
      for_window_slices(window, 1'b1);
      host_follows_window(window + 1);
      note($sformatf("APB reset %0.1f ns after the host edge that took pixel %0d, next core edge %0.2f ns later",
                     offsets[k], taken - 1, core_edge - reset_time));
      repeat (4) @(posedge apb_clk);
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      apb_release_cycle = cycle;
      u_apb.transfer(1'b0, ID_ADDR, 32'h0, data, error, 1'b1);
      wait_idle(status);
      check_aborted_slices(window);

      // next window, its first pixel offered as soon as host_ready rises
      configure();
      clear_status(32'h3e);
      start_window(window + 1);
      finish_window(window + 1);
    end
  endtask

  // Runs of the recompress path's record buffer, fit check and host reset

  // Start the strobes again from line_first, for 'frames' frames.
  task automatic restart_strobes(input int frames);
    generator_frame_target = generator_frames + frames;
    generator_line = 0;
    strobe_countdown = 0;
    strobes_on = 1'b1;
    note($sformatf("strobes on again from line_first for %0d frames", frames));
  endtask

  // Follow the write home of the last record of a slice row, the read of the
  // record after next, and the next record's spare.
  longint slow_write_start = -1;
  longint slow_write_end = -1;
  int after_reads_at_end = -1;
  longint next_spare_cycle = -1;
  bit following = 1'b0;

  task automatic follow_slow_write(input int slow, input int next, input int after);
    bit seen;
    seen = 1'b0;
    slow_write_start = -1;
    slow_write_end = -1;
    after_reads_at_end = -1;
    next_spare_cycle = -1;
    while (following && next_spare_cycle < 0) begin
      @(posedge core_clk);
      #0.5;
      if (!seen && write_position[slow] >= 0 && !write_is_copy[slow]) begin
        seen = 1'b1;
        slow_write_start = write_start_cycle[slow];
      end
      if (seen && slow_write_end < 0 && write_position[slow] < 0) begin
        slow_write_end = cycle;
        after_reads_at_end = engine_slice_reads[after];
      end
      if (slow_write_end >= 0 && slice_spare[next] >= 0) next_spare_cycle = cycle;
    end
  endtask

  // Wait until the port shows every record of the running window home and
  // no spare in use, and then for the levels behind STATUS to follow.
  task automatic wait_window_home();
    longint limit;
    limit = cycle + 4 * LINE_PERIOD * frame_lines;
    while ((finish_order.size() > 0 || spares_in_use > 0 || home_write_active() || spare_write_active()) && cycle < limit)
      @(posedge core_clk);
    core_cycles(64 + level_lag);
  endtask

  // A window of two slice rows while reads return 1 to 40 cycles after
  // their transfer. The start lets the last record of the first row go home
  // just after the prefetch has left that row's zone, so that its write
  // waits behind the prefetch and the engine's reads while the next row's
  // first record is encoded, and that record then goes to a spare. Every
  // word written, home or to a spare, is checked against the model's record
  // of its slice. The strobes stop after one frame, so that the copies of
  // both rows can run at once.
  //
  // Whether the encoder gets a record ahead depends on the latencies drawn,
  // so the start (+start_offset, in cycles from the prefetch's entry into
  // the zone of the second row) was chosen with the case's seed, which also
  // seeds the latencies. The checks at the end hold whenever that can happen.
  //
  // The latencies put every line behind, so the prefetch takes most cycles
  // and a spare's first word can reach the port long after the record is
  // decided. STATUS is therefore read once the port shows the window home,
  // because the level checks allow the decision only 16 cycles of lead.
  task automatic run_read_latency();
    int offset;
    int row;
    int slow;
    int next;
    int after;
    longint entry;
    offset = -3018;
    void'($value$plusargs("start_offset=%d", offset));
    require_spares();
    stall_run = 1'b1;
    u_sd.stall_tolerant = 1'b1;
    u_gram.latency_state = seed;
    u_gram.latency_min = 1;
    u_gram.latency_max = 40;
    note("GRAM: reads return 1 to 40 cycles after their transfer, gram_ready high");
    configure();
    arm_scanout();
    start_strobes(1);
    wait (first_strobe_cycle >= 0);

    // Find the slices of the row change
    row = window_field(0, 5) / 8;
    slow = 16 * row + (window_field(0, 4) + window_field(0, 2) - 1) / 90;
    next = 16 * (row + 1) + window_field(0, 4) / 90;
    after = next + 1;

    // Start before the prefetch enters the zone of the second row
    host_follows_window(0);
    u_host.gap_percent = 0;
    entry = zone_entry(row + 1, 10 - offset);
    start_window_at(0, entry + offset);
    following = 1'b1;
    fork
      follow_slow_write(slow, next, after);
    join_none
    wait_window_home();
    finish_window(0);
    following = 1'b0;

    // Check the row change: the decoder must have begun the record after
    // next before the write ended, or the encoder cannot have begun it.
    if (slow_write_end < 0) begin
      fail($sformatf("slice (%0d, %0d) did not go home directly", slow / 16, slow % 16));
    end else begin
      note($sformatf("slice (%0d, %0d) written home from cycle %0d to %0d, %0d cycles after the prefetch entered the zone of row %0d, %0d words of slice (%0d, %0d) read by then",
                     slow / 16, slow % 16, slow_write_start, slow_write_end, slow_write_start - entry, row + 1, after_reads_at_end, after / 16, after % 16));
      if (next_spare_cycle < 0) fail($sformatf("slice (%0d, %0d) did not go to a spare after it", next / 16, next % 16));
      if (after_reads_at_end == 0)
        fail($sformatf("no word of slice (%0d, %0d) read during the write of slice (%0d, %0d), the record after next was not begun",
                       after / 16, after % 16, slow / 16, slow % 16));
    end
    u_gram.latency_max = 6;
    u_gram.latency_state = 0;
    stop_strobes_after_frame();
  endtask

  // Windows over two slice rows, the first from a line below the top of row
  // 0, each started with the strobes stopped in the zone of row 0 and reads
  // returning 1 to 40 cycles after their transfer. The first records of row
  // 0 fill every spare and the next one waits. Once the strobes run on, the
  // last records of row 0 go home while the prefetch is in the zone of row 1
  // and the spares are still in use, so the first record of row 1 waits
  // complete in the record buffer behind the last one of row 0. When that
  // write home ends, the record buffer must not take a word of the record
  // after it into a line slot that the waiting record has not sent. Every
  // word written, home or to a spare, is checked against the model's record
  // of its slice.
  //
  // Whether the waiting record is complete when that write ends is decided
  // in one cycle of the record buffer, by the latencies drawn. The case's
  // seed seeds them, and the stop line and the wait before the strobes run
  // on (+switch_stop, +switch_wait) were chosen with it. The port cannot
  // show that cycle, so the case fails only when the port shows no switch
  // at all: the end of a write home of a record whose first line is below
  // the top of its slice, while the next record starts higher, has been
  // sent every host pixel, as has the first line of the record after it,
  // and is kept from starting by the spares and the zone.
  int switches = 0;
  int window_switches = 0;
  int window_slices [$];

  // Host pixel after the last one of a slice of the window
  function automatic int host_end(input int window, input int slice);
    int x1;
    int y1;
    int x2;
    int y2;
    int index;
    x1 = window_field(window, 4);
    y1 = window_field(window, 5);
    x2 = x1 + window_field(window, 2);
    y2 = y1 + window_field(window, 3);
    index = window_field(window, 6);
    for (int r = y1 / 8; r <= (y2 - 1) / 8; r++) begin
      for (int c = x1 / 90; c <= (x2 - 1) / 90; c++) begin
        index += (((y2 < 8 * r + 8) ? y2 : 8 * r + 8) - ((y1 > 8 * r) ? y1 : 8 * r)) * window_columns(window, c);
        if (16 * r + c == slice) return index;
      end
    end
    return index;
  endfunction

  // Pixels of the window in each line of a slice column
  function automatic int window_columns(input int window, input int column);
    int x1;
    int x2;
    x1 = window_field(window, 4);
    x2 = x1 + window_field(window, 2);
    return ((x2 < 90 * column + 90) ? x2 : 90 * column + 90) - ((x1 > 90 * column) ? x1 : 90 * column);
  endfunction

  // Slice of the running window that is written home now, or -1
  function automatic int home_slice();
    foreach (window_slices[i]) begin
      if (write_position[window_slices[i]] >= 0 && !write_is_copy[window_slices[i]]) return window_slices[i];
    end
    return -1;
  endfunction

  // Note each switch. Reads return within 6 cycles again after the first,
  // so that every line is on time for the rest of the window.
  task automatic follow_record_switch(input int window);
    int home;
    int held;
    int after;
    int home_line;
    int held_line;
    bit sent;
    longint ended;
    home = -1;
    while (following) begin
      @(posedge core_clk);
      #0.5;
      if (home >= 0 && write_position[home] < 0) begin
        ended = cycle;
        held = (finish_order.size() > 0) ? finish_order[0] : -1;
        after = (finish_order.size() > 1) ? finish_order[1] : -1;
        home_line = int'(first_line[stored_version[home]]);
        held_line = (held >= 0) ? int'(first_line[stored_version[held] + 1]) : 8;
        sent = after >= 0 && u_host.next_index >= host_end(window, held) + window_columns(window, after % 16);
        if (sent && held_line < home_line && spares_in_use == SPARE_SLOTS && u_gram.row_in_zone(held / 16)) begin
          core_cycles(4);
          #0.5;
          if (!record_started[held] && spares_in_use == SPARE_SLOTS && u_gram.row_in_zone(held / 16)) begin
            switches++;
            window_switches++;
            note($sformatf("record switch at cycle %0d: slice (%0d, %0d) written home from line %0d, slice (%0d, %0d) from line %0d waits with %0d spares in use and the prefetch at panel line %0d, slice (%0d, %0d) next, host pixel %0d sent",
                           ended, home / 16, home % 16, home_line, held / 16, held % 16, held_line, spares_in_use, fetch_line_now,
                           after / 16, after % 16, u_host.next_index));
            u_gram.latency_max = 6;
            fork
              report_held_words(held, after, held_line, home_line);
            join_none
          end
        end
        home = -1;
      end
      if (home < 0) home = home_slice();
    end
  endtask

  // Once the waiting record is written, tell whose words lie in its slots
  // below the first line of the record before it.
  task automatic report_held_words(input int held, input int after, input int held_line, input int home_line);
    int version;
    int after_version;
    int spare;
    int address;
    int own;
    int taken;
    int first_taken;
    longint limit;
    version = stored_version[held] + 1;
    after_version = stored_version[after] + 1;
    limit = cycle + 4 * LINE_PERIOD * frame_lines;
    while (!record_started[held] && cycle < limit) @(posedge core_clk);
    spare = slice_spare[held];
    while (((spare >= 0) ? spare_write_position[spare] < RECORD_WORDS : write_position[held] >= 0) && cycle < limit) begin
      @(posedge core_clk);
      #0.5;
    end
    if (cycle >= limit) return;
    address = (spare >= 0) ? spare_base + spare * RECORD_WORDS : gram_base + held * RECORD_WORDS;
    own = 0;
    taken = 0;
    first_taken = -1;
    for (int w = SLOT_WORDS * held_line; w < SLOT_WORDS * home_line; w++) begin
      if (gram[address + w] === records[version * RECORD_WORDS + w]) begin
        own++;
      end else if (gram[address + w] === records[after_version * RECORD_WORDS + w]) begin
        taken++;
        if (first_taken < 0) first_taken = w;
      end
    end
    note($sformatf("slice (%0d, %0d) written %s by cycle %0d: of its words %0d to %0d, %0d are its own and %0d are the words of slice (%0d, %0d)%s",
                   held / 16, held % 16, (spare >= 0) ? $sformatf("to spare %0d", spare) : "home", cycle,
                   SLOT_WORDS * held_line, SLOT_WORDS * home_line - 1, own, taken, after / 16, after % 16,
                   (first_taken >= 0) ? $sformatf(", the first at word %0d", first_taken) : ""));
  endtask

  task automatic run_record_switch();
    int stop_line;
    int resume_wait;
    longint limit;
    stop_line = 5;
    resume_wait = 25;
    void'($value$plusargs("switch_stop=%d", stop_line));
    void'($value$plusargs("switch_wait=%d", resume_wait));
    require_spares();
    stall_run = 1'b1;
    u_sd.stall_tolerant = 1'b1;
    u_gram.latency_state = seed;
    u_gram.latency_min = 1;
    switches = 0;
    configure();
    arm_scanout();
    start_strobes(1000);
    wait (first_strobe_cycle >= 0);

    for (int w = 0; w < window_count; w++) begin
      u_gram.latency_max = 40;
      note("GRAM: reads return 1 to 40 cycles after their transfer, gram_ready high");

      // Stop the strobes in the zone of row 0
      do begin
        @(posedge core_clk);
        #0.5;
      end while (!(line_strobe === 1'b1 && generator_line == stop_line + 1));
      strobes_on = 1'b0;
      note($sformatf("strobes stopped after frame line %0d, the prefetch fetches panel line %0d", stop_line, fetch_line_now));

      // Fill the spares
      host_follows_window(w);
      u_host.gap_percent = 0;
      start_window(w);
      window_slices = finish_order;
      limit = cycle + 16 * LINE_PERIOD * frame_lines;
      while (spares_in_use < SPARE_SLOTS && cycle < limit) @(posedge core_clk);
      if (spares_in_use < SPARE_SLOTS)
        fail($sformatf("window %0d put %0d records into spares with the strobes stopped, expected %0d", w, spares_in_use, SPARE_SLOTS));
      else
        note($sformatf("every spare in use %0d cycles after the start of window %0d", cycle - window_start_cycle[w], w));
      core_cycles(resume_wait);

      // Run the strobes on from the same line
      strobes_on = 1'b1;
      note($sformatf("strobes on again %0d cycles later", resume_wait));
      window_switches = 0;
      following = 1'b1;
      fork
        follow_record_switch(w);
      join_none
      wait_window_home();
      finish_window(w);
      following = 1'b0;
      note($sformatf("window %0d made %0d record switches", w, window_switches));
    end
    u_gram.latency_max = 6;
    u_gram.latency_state = 0;
    if (switches == 0)
      fail("no record switch: no write home ended with the next record sent and held back by the spares and the zone of its row");
    stop_strobes_after_frame();
  endtask

  // Windows that reach below ACTIVE_LINES, started with the strobes stopped
  // in the zone of the frame's last slice row and the spares right after the
  // frame, while the host sends pixels. Each START must be refused with
  // WIN_ERROR and without BUSY, nothing may touch the frame memory until the
  // strobes run again, and the frame must keep its records.
  task automatic run_window_below_frame();
    int starts [3];
    int widths [3];
    int heights [3];
    logic [31:0] status;
    int reads_before;
    int writes_before;
    int spare_top;
    int errors_before;
    int accepted_before;
    bit busy_seen;
    string name;
    starts = '{1440 * 8, 1440 * 9 + 400, 1440 * 16};
    widths = '{720, 90, 90};
    heights = '{16, 8, 8};
    require_spares();
    errors_before = errors;
    configure();

    // Put the spares right after the frame's records
    spare_top = gram_base + slice_count * RECORD_WORDS;
    u_apb.write(SPARE_BASE_ADDR, spare_top);
    spare_base = spare_top;
    arm_scanout();
    start_strobes(1);

    // Stop the strobes in the zone of the last slice row
    wait (generator_line == blank_lines + 11);
    strobes_on = 1'b0;
    core_cycles(LINE_PERIOD);
    note($sformatf("strobes stopped after frame line %0d, the prefetch fetched panel line %0d", blank_lines + 10, fetch_line_now));
    reads_before = u_gram.reads;
    writes_before = u_gram.writes;

    // Send pixels for the first window
    for (int i = 0; i < widths[0] * heights[0]; i++) host_pixels[i] = 30'($urandom);
    u_host.skip_to(0);
    u_host.gap_percent = 0;
    u_host.send_limit = widths[0] * heights[0];
    accepted_before = u_host.accepted;

    foreach (starts[i]) begin
      name = $sformatf("y1 %0d and height %0d on %0d active lines", starts[i] / 1440, heights[i], active_lines);
      u_apb.write(WIN_START_ADDR, starts[i]);
      u_apb.write(WIN_PAGE_WIDTH_ADDR, 1440);
      u_apb.write(WIN_WIDTH_ADDR, widths[i]);
      u_apb.write(WIN_HEIGHT_ADDR, heights[i]);
      u_apb.write(WIN_CMD_ADDR, 32'd1);

      // Expect WIN_ERROR at once and BUSY at 0
      read_status(status);
      if (status[WIN_ERROR] !== 1'b1 || status[BUSY] !== 1'b0 || status[DONE] !== 1'b0 || status[ABORTED] !== 1'b0)
        fail($sformatf("STATUS %08h after the START of a window with %s, expected WIN_ERROR alone", status, name));
      busy_seen = 1'b0;
      for (int k = 0; k < 8; k++) begin
        repeat (2) @(posedge apb_clk);
        u_apb.read(STATUS_ADDR, status);
        if (status[BUSY] !== 1'b0 && !busy_seen) begin
          busy_seen = 1'b1;
          fail($sformatf("STATUS %08h after a refused window with %s, BUSY should stay 0", status, name));
        end
      end
      if (u_gram.reads != reads_before || u_gram.writes != writes_before)
        fail($sformatf("GRAM: %0d reads and %0d writes after the START of a window with %s, with the strobes stopped",
                       u_gram.reads - reads_before, u_gram.writes - writes_before, name));
      clear_status(32'h20);
      note($sformatf("START of a window with %s answered, STATUS %08h", name, status));
    end

    // Check the port once more
    core_cycles(1000);
    if (u_gram.reads != reads_before || u_gram.writes != writes_before)
      fail($sformatf("GRAM: %0d reads and %0d writes after the refused windows, with the strobes stopped",
                     u_gram.reads - reads_before, u_gram.writes - writes_before));
    note($sformatf("host: %0d of %0d pixels taken by the block", u_host.accepted - accepted_before, u_host.send_limit));

    // Finish the frame and compare every record with the case
    generator_frame_target = generator_frames;
    strobes_on = 1'b1;
    wait_strobes_done();
    check_frame_unchanged();
    if (errors == errors_before) note("windows below ACTIVE_LINES refused, frame unchanged");
  endtask

  task automatic check_frame_unchanged();
    int changed;
    int words;
    changed = 0;
    for (int s = 0; s < slice_count; s++) begin
      words = 0;
      for (int w = 0; w < RECORD_WORDS; w++) begin
        if (gram[gram_base + s * RECORD_WORDS + w] !== records[first_version(s) * RECORD_WORDS + w]) words++;
      end
      if (words > 0 || stored_version[s] != first_version(s)) begin
        changed++;
        fail($sformatf("slice (%0d, %0d) holds version %0d with %0d words changed, expected its first record", s / 16, s % 16, stored_version[s], words));
      end
    end
    if (changed == 0) note($sformatf("all %0d records of the frame unchanged", slice_count));
  endtask

  // A START that waits in the core for a new GRAM_BASE when a host reset
  // comes, with the strobes stopped and scanout off. The host reset must
  // abort it: ABORTED set and BUSY cleared within RESET_ABORT_APB_CYCLES, and
  // the window never run. The second window, started after it with its own
  // pixels, must run normally.
  //
  // The bound counts apb_clk cycles from the assertion of host_rst_n to the
  // end of the STATUS read that shows the abort. The reset is held for 2
  // host cycles (16 ns). The core sees it through a two-flop synchronizer
  // (3 core cycles) and drops the start, at most through its drain, clean
  // and settle states with nothing outstanding (8 core cycles). The report
  // takes a launch cycle, a two-flop synchronizer to apb_clk, the pulse and
  // the STATUS flop (1 core and 5 apb_clk cycles), so STATUS shows it after
  // 7.3 apb_clk cycles. The reads below start every 4 apb_clk cycles and
  // sample in their second, so the read that shows it ends by 12.3 cycles.
  // The bound doubles that.
  localparam int RESET_ABORT_APB_CYCLES = 24;

  bit watching = 1'b0;

  task automatic run_reset_host_start();
    logic [31:0] status;
    int old_base;
    int reads_before;
    int writes_before;
    int waiting;
    int window_slice;
    bit wrong;
    realtime reset_time;
    realtime apb_period;
    real shown_after;
    bit shown;
    apb_period = 40.0;
    window_slice = 16 * (window_field(0, 5) / 8) + window_field(0, 4) / 90;
    if (window_field(1, 7) != window_field(0, 7)) fail("case: the two windows differ in size");

    // Take another GRAM_BASE at a line_first, scanout off
    old_base = gram_base + 32'h20000;
    u_apb.write(GRAM_BASE_ADDR, old_base);
    u_apb.write(BLANK_LINES_ADDR, blank_lines);
    u_apb.write(ACTIVE_LINES_ADDR, active_lines);
    u_apb.write(CTRL_ADDR, 32'h0);
    #3000;
    restart_strobes(1);
    wait (generator_line == 3);
    strobes_on = 1'b0;
    note($sformatf("GRAM_BASE 0x%05h taken at line_first, strobes stopped", old_base));

    // Write the new GRAM_BASE and start the window
    u_apb.write(GRAM_BASE_ADDR, gram_base);
    host_follows_window(0);
    u_host.gap_percent = 0;
    reads_before = u_gram.reads;
    writes_before = u_gram.writes;
    start_window(0);

    // Watch the window's slice from here on
    watching = 1'b1;
    fork
      watch_aborted_slice(window_slice);
    join_none

    // Check that the start waits
    waiting = 0;
    wrong = 1'b0;
    while (cycle < window_start_cycle[0] + 1000) begin
      repeat (2) @(posedge apb_clk);
      read_status(status);
      waiting++;
      if ((status[BUSY] !== 1'b1 || status[ABORTED] !== 1'b0 || status[DONE] !== 1'b0) && !wrong) begin
        wrong = 1'b1;
        fail($sformatf("STATUS %08h while the START waits for the new GRAM_BASE, expected BUSY alone", status));
      end
    end
    if (u_gram.reads != reads_before || u_gram.writes != writes_before)
      fail($sformatf("GRAM: %0d reads and %0d writes while the START waits for the new GRAM_BASE", u_gram.reads - reads_before, u_gram.writes - writes_before));
    note($sformatf("START waits, %0d STATUS reads with BUSY, host pixel %0d of %0d sent", waiting, u_host.next_index, u_host.send_limit));

    // Reset the host side for 2 host cycles
    @(posedge host_clk);
    #1 host_rst_n = 1'b0;
    reset_time = $realtime;
    abort_window();
    for_window_slices(0, 1'b1);
    host_follows_window(1);
    note("host reset asserted");
    repeat (2) @(posedge host_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    note("host reset released");

    // Read STATUS until the bound
    shown = 1'b0;
    do begin
      @(posedge apb_clk);
      read_status(status);
      shown_after = ($realtime - reset_time) / apb_period;
      if (status[BUSY] === 1'b0) begin
        shown = 1'b1;
        if (status[ABORTED] !== 1'b1 || status[DONE] !== 1'b0 || status[TORN] !== 1'b0 || status[WIN_ERROR] !== 1'b0)
          fail($sformatf("STATUS %08h with BUSY cleared after the host reset, expected ABORTED alone", status));
      end
    end while (!shown && shown_after < RESET_ABORT_APB_CYCLES);
    if (!shown || shown_after > RESET_ABORT_APB_CYCLES)
      fail($sformatf("STATUS %08h %0.1f apb_clk cycles after the host reset, BUSY should be cleared with ABORTED within %0d",
                     status, shown_after, RESET_ABORT_APB_CYCLES));
    else note($sformatf("STATUS %08h read %0.1f apb_clk cycles after the host reset", status, shown_after));
    clear_status(32'h3e);

    // Run the second window from the next line_first
    start_window(1);
    restart_strobes(1);
    wait (generator_line == 3);
    strobes_on = 1'b0;
    finish_window(1);

    // Stop watching the first window's slice
    watching = 1'b0;
    if (engine_slice_reads[window_slice] == 0 && !record_started[window_slice] && stored_version[window_slice] == first_version(window_slice))
      note($sformatf("slice (%0d, %0d) of the aborted window neither read nor written", window_slice / 16, window_slice % 16));
  endtask

  // Fail at the first read of the slice's record and at its first write.
  task automatic watch_aborted_slice(input int slice);
    bit read_seen;
    bit write_seen;
    read_seen = 1'b0;
    write_seen = 1'b0;
    while (watching) begin
      @(posedge core_clk);
      #0.5;
      if (!read_seen && engine_slice_reads[slice] != 0) begin
        read_seen = 1'b1;
        fail($sformatf("GRAM: record of slice (%0d, %0d) read, although its window was aborted before it began", slice / 16, slice % 16));
      end
      if (!write_seen && (record_started[slice] || stored_version[slice] != first_version(slice))) begin
        write_seen = 1'b1;
        fail($sformatf("GRAM: slice (%0d, %0d) written, although its window was aborted before it began", slice / 16, slice % 16));
      end
    end
  endtask

  // Runs with scanout switched off

  // Track the reads in transfer order by slice column, so that each word
  // that gram_rvalid returns can be tied to the partition that takes it.
  // Tracking starts with a case, when no read is outstanding, and only in
  // the run that needs it, because it slows every cycle.
  bit track_reads = 1'b0;
  int read_columns [$];
  bit word_reset_armed = 1'b0;
  int word_reset_edges = 0;

  always @(posedge core_clk iff track_reads) begin
    int column;
    int offset;
    column = -1;
    if (gram_rvalid === 1'b1 && read_columns.size() > 0) column = read_columns.pop_front();
    if (core_rst_n === 1'b1 && gram_req === 1'b1 && gram_ready === 1'b1 && gram_we === 1'b0) begin
      offset = int'(gram_addr) - gram_base;
      read_columns.push_back((offset >= 0 && offset < slice_count * RECORD_WORDS) ? (offset / RECORD_WORDS) % 16 : -1);
    end

    // A returned word reaches the boundary register of its partition three edges after gram_rvalid.
    if (word_reset_edges > 0) begin
      word_reset_edges--;
      if (word_reset_edges == 0) begin
        #1 core_rst_n = 1'b0;
      end
    end
    if (word_reset_armed && column >= 0 && column < 4) begin
      word_reset_armed = 1'b0;
      word_reset_edges = 3;
    end
  end

  // Switch scanout off from the next line_first and keep the checker out of that frame.
  task automatic scan_off_next_frame();
    u_apb.write(CTRL_ADDR, 32'h0);
    u_sd.armed = 1'b0;
    note("SCAN_ENABLE cleared, the next frame must stay dark");
  endtask

  task automatic scan_on_next_frame();
    u_apb.write(CTRL_ADDR, 32'h1);
    arm_scanout();
    note("SCAN_ENABLE set for the next frame");
  endtask

  task automatic whole_frame();
    int frames_before;
    frames_before = u_sd.frames_complete;
    wait (u_sd.frames_complete > frames_before);
    note($sformatf("%0d whole frames shown", u_sd.frames_complete));
  endtask

  // Reset the core in the middle of a dark frame, with every lane idle and
  // its clock gated, then show a whole frame.
  task automatic reset_while_dark();
    int frames_before;
    frames_before = generator_frames;
    scan_off_next_frame();
    wait (generator_frames == frames_before + 1 && generator_line == frame_lines / 2);
    @(posedge core_clk);
    #1 core_rst_n = 1'b0;
    note("core reset asserted in a dark frame");
    core_cycles(30);
    release_core_reset();
    scan_on_next_frame();
    whole_frame();
  endtask

  // Reset the core in the cycle in which partition 0 holds a prefetched
  // word at its boundary, then show a whole frame.
  task automatic reset_with_word_pending();
    wait (frame_running && fetch_line_now >= 2);
    word_reset_armed = 1'b1;
    wait (core_rst_n === 1'b0);
    note($sformatf("core reset asserted with a word for partition 0 at its boundary, fetch at panel line %0d", fetch_line_now));
    core_cycles(30);
    release_core_reset();
    arm_scanout();
    whole_frame();
  endtask

  // Start two dark frames while the fetch of panel line 0 is held up by the
  // frame memory, so that the fetch ends in the second one with the frame
  // count back at its parity. The lanes then take a line with their clocks
  // gated for many cycles, and the next frame with scanout on must be whole.
  task automatic restart_during_fetch();
    int frames_before;
    frames_before = generator_frames;
    wait (generator_frames == frames_before + 1);
    scan_off_next_frame();

    // cut the frame after its blanking lines, twice
    wait (generator_line == blank_lines);
    u_gram.stall_start = cycle + 20;
    u_gram.stall_end = cycle + 20 + 2 * LINE_PERIOD + 100;
    note($sformatf("gram_ready low for %0d cycles from the fetch of panel line 0", 2 * LINE_PERIOD + 100));
    generator_line = 0;
    wait (generator_line == 1);
    generator_line = 0;
    wait (generator_line == 1);
    note("second line_first while the fetch is held");

    // scanout on again from the frame after
    core_cycles(50);
    scan_on_next_frame();
    whole_frame();
  endtask

  task automatic run_scan_off();
    track_reads = 1'b1;
    configure();
    arm_scanout();
    start_strobes(1000);
    whole_frame();
    reset_while_dark();
    reset_with_word_pending();
    restart_during_fetch();
    stop_strobes_after_frame();
  endtask

  // finish

  task automatic end_run();
    note($sformatf("GRAM: %0d reads, %0d writes, %0d write-backs, at most %0d reads outstanding, %0d stall cycles",
                   u_gram.reads, u_gram.writes, writebacks_done, u_gram.most_outstanding, u_gram.stall_cycles));
    note($sformatf("SD: %0d lines checked, %0d whole frames, strobe latency %0d to %0d cycles, longest line %0d cycles",
                   lines_checked, u_sd.frames_complete, u_sd.latency_min, u_sd.latency_max, u_sd.line_cycles_max));
    note($sformatf("written lines checked against the budget: %0d, longest code %0d bits", written_lines_checked, most_bits_used));
    note($sformatf("host: %0d pixels accepted", u_host.accepted));
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic final_checks();
    logic [31:0] status;
    logic [31:0] count;
    if (spare_write_active()) fail("a write to a spare never finished");
    if (spares_in_use != 0) fail($sformatf("%0d spares still in use at the end of the case", spares_in_use));
    for (int s = 0; s < slice_count; s++) begin
      if (write_position[s] >= 0) fail($sformatf("write-back of slice (%0d, %0d) never finished", s / 16, s % 16));
      if (!slice_aborted[s] && !torn[s] && stored_version[s] != first_version(s) + touches[s])
        fail($sformatf("slice (%0d, %0d) ends at version %0d, expected %0d", s / 16, s % 16, stored_version[s], first_version(s) + touches[s]));
    end
    if (windows_done < window_count && case_name.substr(0, 5) != "reset_")
      note($sformatf("%0d of %0d windows ran", windows_done, window_count));
    if (!stall_run) begin
      u_apb.read(STATUS_ADDR, status);
      u_apb.read(UNDERRUN_COUNT_ADDR, count);
      if (status[UNDERRUN] !== 1'b0 || count !== 32'h0) fail($sformatf("underrun with the GRAM always ready: STATUS %08h, UNDERRUN_COUNT %0d", status, count));
    end
    if (frame_count > 0 && lines_checked == 0) fail("no line was shown");
  endtask

  // Time a case needs, from its parameters.
  logic [31:0] case_params [0:15];

  function automatic longint case_budget_ns(input string name, input longint frames, input longint lines, input longint windows);
    longint budget;
    budget = longint'((frames + 4) * lines * LINE_PERIOD * core_period) + 60000 * windows + 100000;
    if (name == "first_frame") budget += longint'(3 * lines * LINE_PERIOD * core_period);
    if (name.substr(0, 5) == "reset_") budget += longint'(6 * lines * LINE_PERIOD * core_period);
    if (name == "straddle") budget += longint'(2 * windows * lines * LINE_PERIOD * core_period);
    return budget;
  endfunction

  // Assert the three resets after time 0, so that their edges reach the flops.
  task automatic reset_all();
    #1;
    level_lag = int'($ceil(4 * 40.0 / core_period)) + 8;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #200;
    @(negedge apb_clk) apb_rst_n = 1'b1;
    window_clear = 1'b1;
    apb_release_cycle = cycle;
    @(negedge host_clk) host_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    identify();
  endtask

  // Close the case that ran and start the next one of the same run from a
  // full reset. The strobes stop first, so that no frame is cut.
  task automatic next_case(input string name);
    final_checks();
    if (strobes_on) stop_strobes_after_frame();
    wait_strobes_done();
    note($sformatf("case %s ends, %0d errors so far", case_name, errors));
    wait_check = 1'b0;
    first_strobe_cycle = -1;
    generator_line = 0;
    generator_frames = 0;
    u_host.send_limit = 0;
    u_host.gap_percent = 0;
    u_host.skip_to(0);
    #1;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    load_case(name);
    reset_all();
  endtask

  // Cases that a run walks after its own
  function automatic void later_cases(input string run, ref string names [$]);
    names.delete();
    if (run == "narrow_window") names = '{"narrow_window_1", "narrow_window_2", "narrow_window_4"};
    if (run == "reset_apb") names = '{"reset_copy", "reset_apb_start", "reset_flush", "reset_last_pixel"};
    if (run == "first_frame") names = '{"scan_off"};
    if (run == "gram_stall") names = '{"read_latency", "record_switch"};
    if (run == "last_slice") names = '{"window_below_frame"};
    if (run == "reset_host") names = '{"reset_host_start"};
  endfunction

  // main
  initial begin
    longint watchdog_ns;
    string names [$];
    if (!$value$plusargs("test=%s", test)) test = "workload";
    note($sformatf("run %s, core clock %0.4f ns", test, core_period));
    load_case(test);
    if ($value$plusargs("seed=%d", seed)) note($sformatf("seed %0d", seed));
    void'($urandom(seed));

    // watchdog over every case of the run
    later_cases(test, names);
    watchdog_ns = case_budget_ns(test, frame_count, frame_lines, window_count);
    foreach (names[i]) begin
      $readmemh({"tests/cases/", names[i], "/params.hex"}, case_params);
      watchdog_ns += case_budget_ns(names[i], longint'(case_params[3]), longint'(case_params[1]) + longint'(case_params[2]), longint'(case_params[4]));
    end
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: the run did not end within %0d ns", watchdog_ns));
        end_run();
      end
    join_none

    reset_all();

    case (test)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_host": begin
        run_reset_host();
        foreach (names[i]) begin
          next_case(names[i]);
          run_reset_host_start();
        end
      end
      "reset_apb": begin
        run_reset_apb();
        foreach (names[i]) begin
          next_case(names[i]);
          if (names[i] == "reset_apb_start") run_reset_apb_start();
          else if (names[i] == "reset_flush") run_reset_flush();
          else if (names[i] == "reset_last_pixel") run_reset_last_pixel();
          else run_reset_copy();
        end
      end
      "gram_stall": begin
        run_gram_stall();
        foreach (names[i]) begin
          next_case(names[i]);
          if (names[i] == "record_switch") run_record_switch();
          else run_read_latency();
        end
      end
      "straddle": run_straddle();
      "first_frame": begin
        run_first_frame();
        foreach (names[i]) begin
          next_case(names[i]);
          run_scan_off();
        end
      end
      "last_slice": begin
        run_last_slice();
        foreach (names[i]) begin
          next_case(names[i]);
          run_window_below_frame();
        end
      end
      "narrow_window": begin
        run_narrow_window();
        foreach (names[i]) begin
          next_case(names[i]);
          run_narrow_phases();
        end
      end
      "narrow_window_1", "narrow_window_2", "narrow_window_4": run_narrow_phases();
      "reset_copy": run_reset_copy();
      "reset_apb_start": run_reset_apb_start();
      "reset_flush": run_reset_flush();
      "reset_last_pixel": run_reset_last_pixel();
      "scan_off": run_scan_off();
      "read_latency": run_read_latency();
      "record_switch": run_record_switch();
      "window_below_frame": run_window_below_frame();
      "reset_host_start": run_reset_host_start();
      "back_to_back": run_back_to_back();
      "worst_case", "random_record": run_stream(1'b0);
      default: fail($sformatf("no run named %s", test));
    endcase
    final_checks();
    end_run();
  end

endmodule
