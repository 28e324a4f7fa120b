// Decoder lane testbench
`timescale 1ns / 1ps

module decoder_lane_tb;

  parameter int SLICES = 2;

  localparam int MAX_RECORDS = 64;
  localparam int RECORD_WORDS = superion_pkg::RECORD_WORDS;
  localparam int SLOT_WORDS = superion_pkg::SLOT_WORDS;
  localparam int WIDTH = superion_pkg::SLICE_WIDTH;
  localparam int LINES = superion_pkg::SLICE_LINES;
  localparam int STARTUP_LIMIT = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [2:0]  cmd_line = '0;
  logic [1:0]  cmd_slice = '0;
  logic        word_valid = 1'b0;
  logic        word_ready;
  logic [63:0] word_data = '0;
  logic        pixel_valid;
  logic        pixel_ready = 1'b0;
  logic [29:0] pixel_data;
  logic        busy;

  logic [63:0] words [MAX_RECORDS * RECORD_WORDS];
  logic [31:0] pixels [MAX_RECORDS * LINES * WIDTH];
  logic [31:0] record_table [MAX_RECORDS + 1];

  string case_dir = "tests/cases/decoder_lane";
  int seed = 1;
  logic [31:0] random_state;
  int records;
  int blocks;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  int late_encoded = 0;
  int late_damaged = 0;
  bit gaps = 1'b1;
  int gap_percent = 30;
  int stall_percent = 30;

  always #3.227 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  decoder_lane #(
    .SLICES (SLICES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_line    (cmd_line),
    .cmd_slice   (cmd_slice),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .pixel_valid (pixel_valid),
    .pixel_ready (pixel_ready),
    .pixel_data  (pixel_data),
    .busy        (busy),
    .test_enable (1'b0)
  );

  // Check the history slots against the shifted history that they replace
  // The check samples 1 ns after the rising edge, when the cycle has settled and before the bench drives the falling edge.
  logic [29:0] history_model [32];
  bit          slot_written [32];
  logic [4:0]  last_pointer = '0;
  int          history_reads = 0;
  int          history_deepest = -1;
  int          history_fresh = 0;
  int          history_at_fill = 0;
  int          history_at_fill_stale = 0;

  always @(posedge clk) begin
    #1;
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        slot_written[i] = 1'b0;
      end
      last_pointer = '0;
    end else begin
      int position;
      bit loaded;
      loaded = (u_dut.u_reconstruct.history_pointer != last_pointer);

      // Shift the model on each load, seen as a step of the pointer
      if (loaded) begin
        for (int i = 31; i > 0; i--) begin
          history_model[i] = history_model[i - 1];
        end
        history_model[0] = u_dut.u_reconstruct.recent[0];
        slot_written[last_pointer] = 1'b1;
      end

      // Compare every index read that the fill count lets through
      position = int'(u_dut.u_reconstruct.prepare_select);
      if (u_dut.u_reconstruct.prepare_valid && u_dut.u_reconstruct.prepare_mode == 2'd2 && u_dut.u_reconstruct.history_hit) begin
        history_reads++;
        if (position > history_deepest) begin
          history_deepest = position;
        end
        if (position == 0 && loaded) begin
          history_fresh++;
        end
        if (!slot_written[u_dut.u_reconstruct.history_entry]) begin
          errors++;
          $display("  history: position %0d reads slot %0d, which was never written", position, u_dut.u_reconstruct.history_entry);
        end else if (u_dut.u_reconstruct.result !== history_model[position]) begin
          errors++;
          if (errors <= 10) begin
            $display("  history: position %0d reads %08h, expected %08h", position, u_dut.u_reconstruct.result, history_model[position]);
          end
        end
      end
      // Count taken index reads at the fill count, and those whose slot holds a nonzero pixel of an earlier line
      if (u_dut.u_reconstruct.pixel_done && u_dut.u_reconstruct.prepare_mode == 2'd2
          && 6'(u_dut.u_reconstruct.prepare_select) == u_dut.u_reconstruct.history_fill) begin
        history_at_fill++;
        if (u_dut.u_reconstruct.history_slot[u_dut.u_reconstruct.history_entry] != '0) begin
          history_at_fill_stale++;
        end
      end

      last_pointer = u_dut.u_reconstruct.history_pointer;
    end
  end

  // Map the n-th line of the lane's order to a record and line
  function automatic int line_record(int order);
    int block;
    int slice;
    block = order / (SLICES * LINES);
    slice = order % SLICES;
    return block * SLICES + slice;
  endfunction

  function automatic int line_number(int order);
    return (order / SLICES) % LINES;
  endfunction

  // Draw from a xorshift generator, so that every simulator sees the same gaps for a seed
  function automatic bit chance(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return gaps && ((random_state % 100) < 32'(percent));
  endfunction

  // Drive on the falling edge, so that a handshake seen there completes at the next rising edge
  task automatic send_commands(int total);
    for (int order = 0; order < total; order++) begin
      while (chance(gap_percent)) begin
        @(negedge clk);
      end
      cmd_valid = 1'b1;
      cmd_line = 3'(line_number(order));
      cmd_slice = 2'(order % SLICES);
      while (!cmd_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      cmd_valid = 1'b0;
    end
  endtask

  task automatic send_words(int total);
    for (int order = 0; order < total; order++) begin
      int base;
      base = line_record(order) * RECORD_WORDS + line_number(order) * SLOT_WORDS;
      for (int index = 0; index < SLOT_WORDS; index++) begin
        while (chance(gap_percent)) begin
          word_valid = 1'b0;
          @(negedge clk);
        end
        word_valid = 1'b1;
        word_data = words[base + index];
        while (!word_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
      word_valid = 1'b0;
    end
  endtask

  // Check the pixels of a pass, and time the first pixel and the whole pass
  task automatic check_pixels(int total, output int first_cycle, output int last_cycle);
    int previous_cycle;
    first_cycle = -1;
    previous_cycle = -1;
    for (int order = 0; order < total; order++) begin
      int base;
      base = (line_record(order) * LINES + line_number(order)) * WIDTH;
      for (int x = 0; x < WIDTH; x++) begin
        pixel_ready = !chance(stall_percent);
        while (!(pixel_valid && pixel_ready)) begin
          @(negedge clk);
          pixel_ready = !chance(stall_percent);
        end
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end else if (cycle != previous_cycle + 1) begin
          if (record_table[1 + line_record(order)] != 0) begin
            late_encoded++;
          end else begin
            late_damaged++;
          end
        end
        previous_cycle = cycle;
        if (pixel_data !== pixels[base + x][29:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("  mismatch: record %0d line %0d pixel %0d: got %08h, expected %08h",
                     line_record(order), line_number(order), x, pixel_data, pixels[base + x][29:0]);
          end
        end
        checked++;
        @(negedge clk);
      end
      if ((order + 1) % (SLICES * LINES) == 0) begin
        $display("  block %0d of %0d checked, %0d pixels, %0d errors", (order + 1) / (SLICES * LINES), blocks, checked, errors);
      end
    end
    last_cycle = cycle;
    pixel_ready = 1'b0;
  endtask

  task automatic run_pass(string name, bit random_gaps, output int first_cycle, output int last_cycle);
    int start_cycle;
    int total;
    total = blocks * SLICES * LINES;
    gaps = random_gaps;
    $display("pass %s: %0d lines, SLICES = %0d", name, total, SLICES);
    @(negedge clk);
    start_cycle = cycle;
    fork
      send_commands(total);
      send_words(total);
      check_pixels(total, first_cycle, last_cycle);
    join
    first_cycle -= start_cycle;
    last_cycle -= start_cycle;
    @(negedge clk);
    if (busy) begin
      errors++;
      $display("  busy still high after the last pixel");
    end
  endtask

  initial begin
    int first_cycle;
    int last_cycle;
    int pixels_in_pass;

    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    $readmemh({case_dir, "/records.hex"}, record_table);
    records = int'(record_table[0]);
    blocks = records / SLICES;
    $readmemh({case_dir, "/words.hex"}, words, 0, records * RECORD_WORDS - 1);
    $readmemh({case_dir, "/pixels.hex"}, pixels, 0, records * LINES * WIDTH - 1);
    $display("decoder lane bench: %0d records from %s, seed %0d", records, case_dir, seed);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Random word gaps and pixel stalls
    run_pass("random", 1'b1, first_cycle, last_cycle);

    // Words always ready, no stalls: first pixel and throughput
    late_encoded = 0;
    late_damaged = 0;
    run_pass("streaming", 1'b0, first_cycle, last_cycle);
    pixels_in_pass = blocks * SLICES * LINES * WIDTH;
    $display("  first pixel after %0d cycles, %0d pixels in %0d cycles", first_cycle, pixels_in_pass, last_cycle);
    $display("  idle cycles between pixels: %0d in encoded records, %0d in damaged ones", late_encoded, late_damaged);
    if (first_cycle > STARTUP_LIMIT) begin
      errors++;
      $display("  start-up of %0d cycles is over %0d", first_cycle, STARTUP_LIMIT);
    end
    if (late_encoded != 0) begin
      errors++;
      $display("  encoded records lost cycles against one pixel a cycle");
    end

    $display("  history: %0d index reads, deepest position %0d, %0d of the newest entry just after its load", history_reads, history_deepest, history_fresh);
    if (history_reads == 0) begin
      errors++;
      $display("  no index read reached the history");
    end
    $display("  history: %0d index reads at the fill count, %0d of them on a slot with an earlier line's nonzero pixel", history_at_fill, history_at_fill_stale);
    if (history_at_fill == 0) begin
      errors++;
      $display("  no index read was at the fill count");
    end

    if (errors == 0 && checked == 2 * pixels_in_pass) begin
      $display("%0d pixels checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("%0d pixels checked, %0d errors", checked, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("timeout at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
