// Recompress engine smoke testbench
`timescale 1ns / 1ps

module recompress_smoke_tb;

  localparam real CORE_PERIOD = 6.4549;
  localparam real HOST_PERIOD = 8.0;
  localparam int MAX_WORDS = 8192;
  localparam int SPARE_OFFSET = 4096;
  localparam int SPARE_WORDS = 896;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_HOST = 8192;
  localparam int MAX_WINDOWS = 16;
  localparam int LINE_CYCLES = 396;

  // case files
  string       cases;
  logic [31:0] params [16];
  logic [63:0] initial_image [MAX_WORDS];
  logic [63:0] old_image [MAX_WORDS];
  logic [63:0] new_image [MAX_WORDS];
  logic [31:0] windows [MAX_WINDOWS * 8];
  logic [31:0] host_pixels [MAX_HOST];
  logic [83:0] writes [MAX_WRITES];
  logic [19:0] gram_base;
  int          image_words;
  int          window_count;
  int          throughput_window;
  int          abort_number;

  // run options
  int  seed;
  int  frame_lines;
  int  grant_mode;
  bit  scanout_running;

  // clocks and resets
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(HOST_PERIOD / 2.0) host_clk = !host_clk;

  // design under test
  logic               host_valid;
  logic               host_ready;
  logic [29:0]        host_pixel;
  logic               win_start;
  logic [10:0]        win_x;
  logic [11:0]        win_y;
  logic [10:0]        win_width;
  logic [11:0]        win_height;
  logic               win_abort;
  logic               win_done;
  logic               win_aborted;
  logic               home_write;
  logic               busy;
  logic               rc_req;
  logic               rc_we;
  logic [19:0]        rc_addr;
  logic [63:0]        rc_wdata;
  logic               rc_gnt;
  logic               rc_rvalid;
  logic [63:0]        rc_rdata;
  logic signed [12:0] prefetch_line;
  logic               prefetch_active;
  logic               writeback_active;
  logic [8:0]         writeback_row;
  logic               copy_active;
  logic [8:0]         copy_row;
  logic [3:0]         spares_gray;

  recompress_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .apb_rst_n        (host_rst_n),
    .scan_mode        (1'b0),
    .host_valid       (host_valid),
    .host_ready       (host_ready),
    .host_pixel       (host_pixel),
    .win_start        (win_start),
    .win_x            (win_x),
    .win_y            (win_y),
    .win_width        (win_width),
    .win_height       (win_height),
    .win_abort        (win_abort),
    .cfg_gram_base    (gram_base),
    .cfg_spare_base   (gram_base + 20'(SPARE_OFFSET)),
    .frame_gram_base  (gram_base),
    .win_done         (win_done),
    .win_aborted      (win_aborted),
    .engine_active    (busy),
    .home_write       (home_write),
    .rc_req           (rc_req),
    .rc_we            (rc_we),
    .rc_addr          (rc_addr),
    .rc_wdata         (rc_wdata),
    .rc_gnt           (rc_gnt),
    .rc_rvalid        (rc_rvalid),
    .rc_rdata         (rc_rdata),
    .prefetch_line    (prefetch_line),
    .prefetch_active  (prefetch_active),
    .writeback_active (writeback_active),
    .writeback_row    (writeback_row),
    .copy_active      (copy_active),
    .copy_row         (copy_row),
    .spares_gray      (spares_gray)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // scanout stand-in: the prefetch line advances every 396 cycles
  int line_phase = 0;
  int frame_line = 0;

  always @(posedge core_clk) begin
    if (line_phase == LINE_CYCLES - 1) begin
      line_phase <= 0;
      frame_line <= (frame_line == frame_lines - 1) ? 0 : frame_line + 1;
    end else begin
      line_phase <= line_phase + 1;
    end
  end

  assign prefetch_active = scanout_running;
  assign prefetch_line = 13'(frame_line - 1);

  // Port share: with scanout running the engine owns one cycle in three and
  // the cycles after the prefetch has issued its 224 words of the line.
  logic grant_slot = 1'b0;

  always @(posedge core_clk) begin
    case (grant_mode)
      0: grant_slot <= 1'b1;
      1: grant_slot <= ($urandom_range(0, 2) == 0);
      default: grant_slot <= ((cycle % 3) == 2) || (line_phase >= 336);
    endcase
  end

  assign rc_gnt = rc_req && grant_slot;

  // frame memory with in-order reads after 2 to 8 cycles
  logic [63:0] gram [MAX_WORDS];
  logic [63:0] read_queue [$];
  longint      read_due [$];
  longint      last_due = 0;

  always @(posedge core_clk) begin
    rc_rvalid <= 1'b0;
    if (read_due.size() != 0 && read_due[0] <= cycle) begin
      rc_rvalid <= 1'b1;
      rc_rdata <= read_queue.pop_front();
      void'(read_due.pop_front());
    end
    if (rc_req && rc_gnt && !rc_we) begin
      longint due;
      due = cycle + longint'($urandom_range(2, 8));
      if (due <= last_due) begin
        due = last_due + 1;
      end
      last_due = due;
      read_due.push_back(due);
      read_queue.push_back(gram[int'(rc_addr - gram_base)]);
    end
  end

  // Home writes are checked against the model by address, since a record
  // copied from a spare can go home after a later record. Writes to the spare
  // area are only stored, for the copy to read back.
  int     write_index = 0;
  int     window_first_write = 0;
  int     window_write_limit = 0;
  logic   writeback_seen = 1'b0;
  logic   copy_seen = 1'b0;
  int     spare_writes = 0;
  int     copies = 0;
  logic [63:0] expected_word [int];

  task automatic expect_window_writes();
    expected_word.delete();
    for (int w = window_first_write; w < window_write_limit; w++) begin
      expected_word[int'(writes[w][83:64])] = writes[w][63:0];
    end
  endtask

  function automatic bit in_spare_area(input logic [19:0] address);
    int offset;
    offset = int'(address - gram_base) - SPARE_OFFSET;
    return offset >= 0 && offset < SPARE_WORDS;
  endfunction

  function automatic bit row_in_zone(input logic [8:0] row);
    return prefetch_active && (prefetch_line >= 8 * row - 1) && (prefetch_line <= 8 * row + 7);
  endfunction

  always @(posedge core_clk) begin
    writeback_seen <= writeback_active;
    copy_seen <= copy_active;
    if (writeback_active && !writeback_seen && row_in_zone(writeback_row)) begin
      $display("ERROR cycle %0d: write-back of row %0d starts while the prefetch is at line %0d", cycle, writeback_row, prefetch_line);
      errors++;
    end
    if (copy_active && !copy_seen) begin
      copies++;
      if (row_in_zone(copy_row)) begin
        $display("ERROR cycle %0d: copy to row %0d starts while the prefetch is at line %0d", cycle, copy_row, prefetch_line);
        errors++;
      end
    end
    if (rc_req && rc_gnt && rc_we) begin
      if (in_spare_area(rc_addr)) begin
        spare_writes++;
      end else begin
        if (!writeback_active && !copy_active) begin
          $display("ERROR cycle %0d: home write outside a write-back or a copy", cycle);
          errors++;
        end
        if (write_index >= window_write_limit || !expected_word.exists(int'(rc_addr))) begin
          $display("ERROR cycle %0d: unexpected write to %05x", cycle, rc_addr);
          errors++;
        end else if (rc_wdata != expected_word[int'(rc_addr)]) begin
          $display("ERROR cycle %0d: write to %05x is %016x, expected %016x", cycle, rc_addr, rc_wdata, expected_word[int'(rc_addr)]);
          errors++;
        end else begin
          expected_word.delete(int'(rc_addr));
        end
        write_index <= write_index + 1;
      end
      gram[int'(rc_addr - gram_base)] <= rc_wdata;
    end
  end

  // host pixels with random gaps
  int  host_index = 0;
  int  host_limit = 0;
  bit  host_gaps;

  always @(posedge host_clk) begin
    if (host_valid && host_ready) begin
      host_index <= host_index + 1;
    end
  end

  always @(posedge host_clk) begin
    automatic int next = host_index + int'(host_valid && host_ready);
    if (next < host_limit && (!host_gaps || $urandom_range(0, 3) != 0)) begin
      host_valid <= 1'b1;
      host_pixel <= host_pixels[next][29:0];
    end else begin
      host_valid <= 1'b0;
    end
  end

  // window control
  // Drive the start from a falling edge, because a clock gate closes its
  // latch at the rising edge and would miss a start driven on that edge.
  task automatic start_window(input int number, output longint taken);
    @(negedge core_clk);
    win_x <= windows[8 * number][10:0];
    win_y <= windows[8 * number + 1][11:0];
    win_width <= windows[8 * number + 2][10:0];
    win_height <= windows[8 * number + 3][11:0];
    win_start <= 1'b1;
    @(posedge core_clk);
    taken = cycle;
    @(negedge core_clk);
    win_start <= 1'b0;
    @(posedge core_clk);
  endtask

  task automatic run_window(input int number);
    longint started;
    int     writes_expected;
    writes_expected = windows[8 * number + 7];
    window_first_write = windows[8 * number + 6];
    window_write_limit = window_first_write + writes_expected;
    write_index = window_first_write;
    expect_window_writes();
    host_limit = windows[8 * number + 4] + windows[8 * number + 5];
    $display("window %0d: %0dx%0d at (%0d, %0d), %0d writes expected", number, windows[8 * number + 2],
             windows[8 * number + 3], windows[8 * number], windows[8 * number + 1], writes_expected);
    start_window(number, started);
    while (!win_done) begin
      @(posedge core_clk);
      if (win_aborted) begin
        $display("ERROR cycle %0d: window %0d reported aborted or torn", cycle, number);
        errors++;
      end
    end
    if (write_index != window_write_limit) begin
      $display("ERROR: window %0d wrote %0d words, expected %0d", number, write_index - window_first_write, writes_expected);
      errors++;
    end
    if (host_index != host_limit) begin
      $display("ERROR: window %0d took %0d host pixels, expected %0d", number, host_index - windows[8 * number + 4],
               windows[8 * number + 5]);
      errors++;
    end
    $display("window %0d done after %0d cycles, %0d words through spares, %0d copies so far, %0d errors so far", number,
             cycle - started, spare_writes, copies, errors);
    if (number == throughput_window) begin
      int slices;
      slices = 0;
      for (int w = window_first_write; w < window_write_limit; w++) begin
        if (writes[w][83:64] % 112 == 0) begin
          slices++;
        end
      end
      $display("FIGURE recompress_px_per_kcycle %0d", (slices * 720 * 1000) / (cycle - started));
    end
  endtask

  // The aborted window must leave each of its records all old or all new.
  task automatic abort_window(input int number, input int delay);
    int whole;
    int mixed;
    longint started;
    window_first_write = windows[8 * number + 6];
    window_write_limit = window_first_write + windows[8 * number + 7];
    write_index = window_first_write;
    expect_window_writes();
    host_limit = windows[8 * number + 4] + windows[8 * number + 5];
    $display("window %0d: abort after %0d cycles", number, delay);
    start_window(number, started);
    repeat (delay) @(posedge core_clk);
    win_abort <= 1'b1;
    @(posedge core_clk);
    win_abort <= 1'b0;
    host_limit = host_index;

    // An abort from the register side is not reported, so wait for the engine to go idle.
    do begin
      @(posedge core_clk);
      if (win_done) begin
        $display("ERROR cycle %0d: aborted window reported done", cycle);
        errors++;
      end
    end while (busy);
    whole = 0;
    mixed = 0;
    for (int record = 0; record < image_words / 112; record++) begin
      bit is_old;
      bit is_new;
      is_old = 1'b1;
      is_new = 1'b1;
      for (int word = 0; word < 112; word++) begin
        is_old &= (gram[112 * record + word] == old_image[112 * record + word]);
        is_new &= (gram[112 * record + word] == new_image[112 * record + word]);
      end
      if (!is_old && !is_new) begin
        $display("ERROR: record %0d is torn after the abort", record);
        mixed++;
      end else if (is_new && !is_old) begin
        whole++;
      end
    end
    errors += mixed;
    $display("abort: %0d records new, %0d torn, %0d writes, busy %0d", whole, mixed, write_index - window_first_write, busy);
    if (busy) begin
      $display("ERROR: engine still busy after the abort");
      errors++;
    end
  endtask

  // watchdog
  initial begin
    #5ms;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/recompress_engine";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("grant=%d", grant_mode)) begin
      grant_mode = 2;
    end
    if (!$value$plusargs("frame_lines=%d", frame_lines)) begin
      frame_lines = 18;
    end
    scanout_running = !$test$plusargs("no_scanout");
    host_gaps = !$test$plusargs("no_gaps");
    void'($urandom(seed));

    $readmemh({cases, "/params.hex"}, params);
    gram_base = params[0][19:0];
    image_words = params[1];
    window_count = params[2];
    throughput_window = params[5];
    abort_number = params[6];
    $readmemh({cases, "/gram.hex"}, initial_image, 0, image_words - 1);
    $readmemh({cases, "/old_image.hex"}, old_image, 0, image_words - 1);
    $readmemh({cases, "/new_image.hex"}, new_image, 0, image_words - 1);
    $readmemh({cases, "/windows.hex"}, windows, 0, 8 * window_count - 1);
    $readmemh({cases, "/host.hex"}, host_pixels, 0, params[4] - 1);
    $readmemh({cases, "/writes.hex"}, writes, 0, params[3] - 1);
    for (int i = 0; i < image_words; i++) begin
      gram[i] = initial_image[i];
    end
    $display("recompress smoke: %0d windows, %0d writes, grant mode %0d, scanout %0d, frame of %0d lines, seed %0d",
             window_count, params[3], grant_mode, scanout_running, frame_lines, seed);

    host_valid = 1'b0;
    host_pixel = 30'd0;
    win_start = 1'b0;
    win_abort = 1'b0;
    win_x = 11'd0;
    win_y = 12'd0;
    win_width = 11'd0;
    win_height = 12'd0;
    rc_rvalid = 1'b0;
    rc_rdata = 64'd0;

    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge host_clk);
    host_rst_n <= 1'b1;
    repeat (10) @(posedge core_clk);

    for (int number = 0; number < window_count; number++) begin
      if (number == abort_number) begin
        abort_window(number, 1500);
      end else begin
        run_window(number);
      end
    end

    repeat (20) @(posedge core_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
