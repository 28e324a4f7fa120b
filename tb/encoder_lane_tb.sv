// Encoder lane unit testbench
`timescale 1ps / 1ps

module encoder_lane_tb;

  localparam int MAX_SLICES = 128;
  localparam int CLOCK_PS = 6455;
  localparam int THROUGHPUT_LIMIT = 760;

  logic        clk;
  logic        rst_n;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [2:0]  cmd_first_line;
  logic        a_valid;
  logic        a_ready;
  logic [29:0] a_pixel;
  logic [29:0] a_above;
  logic        b_valid;
  logic        b_ready;
  logic [29:0] b_pixel;
  logic        word_valid;
  logic        word_ready;
  logic [2:0]  word_line;
  logic [3:0]  word_index;
  logic [63:0] word_data;
  logic        done;
  logic        busy;

  encoder_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_first_line (cmd_first_line),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_pixel        (a_pixel),
    .a_above        (a_above),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_pixel        (b_pixel),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_line      (word_line),
    .word_index     (word_index),
    .word_data      (word_data),
    .done           (done),
    .busy           (busy)
  );

  // Check both cores' history search
  encoder_history_check u_upper_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .active        (dut.u_upper.active),
    .phase         (dut.u_upper.phase),
    .group         (dut.u_upper.group),
    .indexed       (dut.u_upper.indexed),
    .recon_next    (dut.u_upper.recon_next),
    .recon_group   (dut.u_upper.recon_group),
    .search_pixel  (dut.u_upper.search_pixel),
    .history_match (dut.u_upper.history_match)
  );

  encoder_history_check u_lower_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .active        (dut.u_lower.active),
    .phase         (dut.u_lower.phase),
    .group         (dut.u_lower.group),
    .indexed       (dut.u_lower.indexed),
    .recon_next    (dut.u_lower.recon_next),
    .recon_group   (dut.u_lower.recon_group),
    .search_pixel  (dut.u_lower.search_pixel),
    .history_match (dut.u_lower.history_match)
  );

  // Case files
  logic [31:0] params [1];
  logic [31:0] first_lines [MAX_SLICES];
  logic [31:0] pixels [MAX_SLICES * 720];
  logic [63:0] words [MAX_SLICES * 112];
  int          slices;

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PS / 2) clk = ~clk;
  end

  // Bench state
  int  pass;
  int  slice;
  int  first_line;
  int  a_count;
  int  b_count;
  int  a_total;
  int  b_total;
  int  gap_percent;
  int  stall_percent;
  int  errors;
  int  words_seen;
  int  cycle;
  int  started_at;
  int  worst_cycles;
  bit  received [8][14];
  bit  running;
  bit  started;

  function automatic int a_line_of(int index);
    return first_line + 2 * (index / 90);
  endfunction

  function automatic int b_line_of(int index);
    return first_line + 1 + 2 * (index / 90);
  endfunction

  function automatic logic [29:0] pixel_at(int line, int column);
    return pixels[slice * 720 + line * 90 + column][29:0];
  endfunction

  // Present the next pixel of each stream, with random gaps
  task automatic offer_a(int index);
    int line;
    line = a_line_of(index);
    if (index < a_total && ($urandom % 100) >= gap_percent) begin
      a_valid <= 1'b1;
      a_pixel <= pixel_at(line, index % 90);
      a_above <= (line > 0) ? pixel_at(line - 1, index % 90) : 30'($urandom);
    end else begin
      a_valid <= 1'b0;
      a_pixel <= 30'($urandom);
      a_above <= 30'($urandom);
    end
  endtask

  task automatic offer_b(int index);
    if (index < b_total && ($urandom % 100) >= gap_percent) begin
      b_valid <= 1'b1;
      b_pixel <= pixel_at(b_line_of(index), index % 90);
    end else begin
      b_valid <= 1'b0;
      b_pixel <= 30'($urandom);
    end
  endtask

  task automatic begin_slice();
    first_line = int'(first_lines[slice]);
    a_total = 90 * ((8 - first_line + 1) / 2);
    b_total = 90 * ((8 - first_line) / 2);
    a_count = 0;
    b_count = 0;
    words_seen = 0;
    started = 1'b0;
    for (int y = 0; y < 8; y++) begin
      for (int w = 0; w < 14; w++) begin
        received[y][w] = 1'b0;
      end
    end
    cmd_valid <= 1'b1;
    cmd_first_line <= 3'(first_line);
    running = 1'b1;
  endtask

  // Check every word against the model's record
  task automatic check_word();
    logic [63:0] expected;
    int line;
    int index;
    line = int'(word_line);
    index = int'(word_index);
    expected = words[slice * 112 + line * 14 + index];
    if (line < first_line || index > 13) begin
      $display("ERROR pass %0d slice %0d: word for line %0d index %0d is outside the command", pass, slice,
               line, index);
      errors++;
    end else if (received[line][index]) begin
      $display("ERROR pass %0d slice %0d: line %0d word %0d sent twice", pass, slice, line, index);
      errors++;
    end else if (word_data !== expected) begin
      $display("ERROR pass %0d slice %0d: line %0d word %0d is %016h, expected %016h", pass, slice, line,
               index, word_data, expected);
      errors++;
    end
    if (line >= 0 && line < 8 && index >= 0 && index < 14) begin
      received[line][index] = 1'b1;
    end
    words_seen++;
  endtask

  task automatic end_slice();
    int cycles;
    cycles = cycle - started_at;
    for (int y = first_line; y < 8; y++) begin
      for (int w = 0; w < 14; w++) begin
        if (!received[y][w]) begin
          $display("ERROR pass %0d slice %0d: line %0d word %0d never sent", pass, slice, y, w);
          errors++;
        end
      end
    end
    if (a_count != a_total || b_count != b_total) begin
      $display("ERROR pass %0d slice %0d: done after %0d of %0d A and %0d of %0d B pixels", pass, slice, a_count,
               a_total, b_count, b_total);
      errors++;
    end
    if (pass == 0 && first_line == 0 && cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    $display("pass %0d slice %2d first line %0d: %0d words in %0d cycles, %0d errors so far", pass, slice, first_line,
             words_seen, cycles, errors);
    running = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && running) begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end
      if (a_valid && a_ready) begin
        if (!started) begin
          started = 1'b1;
          started_at = cycle;
        end
        a_count = a_count + 1;
      end
      if (b_valid && b_ready) begin
        b_count = b_count + 1;
      end
      if (word_valid && word_ready) begin
        check_word();
      end
      if (!started && a_valid) begin
        started = 1'b1;
        started_at = cycle;
      end
      offer_a(a_count);
      offer_b(b_count);
      word_ready <= ($urandom % 100) >= stall_percent;
      if (done) begin
        end_slice();
      end
    end
  end

  initial begin
    string path;
    int seed;
    path = "tests/cases/encoder_lane";
    void'($value$plusargs("cases=%s", path));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({path, "/params.hex"}, params);
    slices = int'(params[0]);
    $readmemh({path, "/first_line.hex"}, first_lines, 0, slices - 1);
    $readmemh({path, "/pixels.hex"}, pixels, 0, slices * 720 - 1);
    $readmemh({path, "/words.hex"}, words, 0, slices * 112 - 1);
    $display("encoder lane bench: %0d slices from %s, seed %0d", slices, path, seed);

    rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_first_line = '0;
    a_valid = 1'b0;
    a_pixel = '0;
    a_above = '0;
    b_valid = 1'b0;
    b_pixel = '0;
    word_ready = 1'b0;
    errors = 0;
    cycle = 0;
    worst_cycles = 0;
    running = 1'b0;
    repeat (4) @(posedge clk);

    // Release the reset between clock edges, as the reset synchronizer of the
    // top does. The gates are open during reset, so a release on the edge
    // would race the first gated edge.
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Run every slice at full rate, then with gaps and stalls
    for (pass = 0; pass < 3; pass++) begin
      gap_percent = (pass == 0) ? 0 : (pass == 1) ? 30 : 60;
      stall_percent = (pass == 0) ? 0 : (pass == 1) ? 30 : 70;
      $display("pass %0d: %0d%% stream gaps, %0d%% output stalls", pass, gap_percent, stall_percent);
      for (slice = 0; slice < slices; slice++) begin
        @(posedge clk);
        begin_slice();
        wait (!running);
        @(posedge clk);
        if (busy) begin
          $display("ERROR pass %0d slice %0d: busy after done", pass, slice);
          errors++;
        end
      end
    end

    $display("FIGURE encoder_slice_cycles %0d", worst_cycles);
    $display("history search: %0d and %0d rows checked, %0d and %0d of them for a zero pixel",
             u_upper_history.rows, u_lower_history.rows, u_upper_history.zero_rows, u_lower_history.zero_rows);
    errors += u_upper_history.errors + u_lower_history.errors;
    if (u_upper_history.zero_rows == 0 || u_lower_history.zero_rows == 0) begin
      $display("ERROR the history search was never checked for a zero pixel in one of the cores");
      errors++;
    end
    if (worst_cycles > THROUGHPUT_LIMIT) begin
      $display("ERROR an 8-line slice took %0d cycles, limit %0d", worst_cycles, THROUGHPUT_LIMIT);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'(CLOCK_PS) * 64'd400000);
    $display("ERROR watchdog: no progress at pass %0d slice %0d, %0d A and %0d B pixels, %0d words", pass, slice,
             a_count, b_count, words_seen);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
