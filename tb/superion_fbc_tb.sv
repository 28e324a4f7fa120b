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

  // Release the core reset just before a plain strobe that is not near line_first.
  task automatic release_core_reset();
    forever begin
      @(posedge core_clk);
      #0.5;
      if (line_strobe === 1'b1 && line_first === 1'b0 && generator_line != 0 && generator_line != frame_lines - 1) break;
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

  task automatic run_reset_core();
    int frames_before;
    configure();
    arm_scanout();
    start_strobes(1000);
    tear_window(0, 1'b0);
    frames_before = u_sd.frames_complete;
    run_windows(1, 1, 1'b0);
    wait (u_sd.frames_complete > frames_before);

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
  endtask

  task automatic stall_at(input longint start, input int length);
    wait_cycle(start - 10);
    u_gram.stall_start = start;
    u_gram.stall_end = start + length;
    note($sformatf("gram_ready low for %0d cycles", length));
    wait_cycle(start + length);
  endtask

  task automatic run_gram_stall();
    longint fetch;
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

    // long stall into the fetch of panel line 9
    stall_at(strobe_at(blank_lines + 8) - 100, 300);

    // stall past the recovery limit in line 3 of the next frame
    if (frame_count > 1) stall_at(strobe_at(frame_lines + blank_lines + 2) + 10, 520);

    // Stretch the fetch of panel line 13 by what it lacks to end 6 cycles
    // before its strobe, measured on line 12, so that it is late by 10 cycles.
    if (frame_count > 1 && active_lines >= 16) begin
      wait_cycle(strobe_at(frame_lines + blank_lines + 12) + 10);
      fetch = line_complete[12] - line_fetch_start[12];
      stall_at(strobe_at(frame_lines + blank_lines + 12) + 20, LINE_PERIOD - 6 - int'(fetch));
    end
    wait_strobes_done();

    u_apb.read(UNDERRUN_COUNT_ADDR, count);
    u_apb.read(STATUS_ADDR, status);
    note($sformatf("UNDERRUN_COUNT %0d, %0d lines late for sure, %0d lines blank", count, underrun_lines_sure, zero_lines_shown));
    if (count < underrun_lines_sure || count > zero_lines_shown) fail($sformatf("UNDERRUN_COUNT %0d, expected %0d to %0d", count, underrun_lines_sure, zero_lines_shown));
    if (count == 0) fail("no underrun counted");
    if (status[UNDERRUN] !== (count != 0)) fail($sformatf("STATUS %08h with UNDERRUN_COUNT %0d", status, count));
    clear_status(32'h10);
    u_apb.check(UNDERRUN_COUNT_ADDR, 32'h0, "UNDERRUN_COUNT after clearing STATUS.UNDERRUN");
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

    // A window started once BUSY reads 0 runs and ends with DONE alone.
    configure();
    u_apb.write(SPARE_BASE_ADDR, SPARE_RESET_BASE);
    clear_status(32'h3e);
    host_follows_window(4);
    start_window(4);
    finish_window(4);
    whole_frame_after(u_sd.frames_complete);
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
    if (run == "reset_apb") names = '{"reset_copy"};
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
      "reset_host": run_reset_host();
      "reset_apb": begin
        run_reset_apb();
        foreach (names[i]) begin
          next_case(names[i]);
          run_reset_copy();
        end
      end
      "gram_stall": run_gram_stall();
      "straddle": run_straddle();
      "first_frame": run_first_frame();
      "last_slice": run_last_slice();
      "narrow_window": begin
        run_narrow_window();
        foreach (names[i]) begin
          next_case(names[i]);
          run_narrow_phases();
        end
      end
      "narrow_window_1", "narrow_window_2", "narrow_window_4": run_narrow_phases();
      "reset_copy": run_reset_copy();
      "back_to_back": run_back_to_back();
      "worst_case", "random_record": run_stream(1'b0);
      default: fail($sformatf("no run named %s", test));
    endcase
    final_checks();
    end_run();
  end

endmodule
