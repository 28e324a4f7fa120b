// Source-driver output checker
module tb_sd_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         line_strobe,
  input logic         line_first,
  input logic [239:0] sd_data,
  input logic [3:0]   sd_valid
);

  import tb_case_pkg::*;

  // settings from the test
  bit armed = 1'b0;
  bit stall_tolerant = 1'b0;
  int pipe_margin = 24;

  // line timing results
  int latency_min = 1 << 30;
  int latency_max = -1;
  longint line_cycles_max = -1;
  int lines_in_frame = 0;
  int frames_complete = 0;
  int reset_edges = 0;

  localparam longint NEVER = 64'h0004_0000_0000_0000;
  localparam int MUST_RIGHT = 0;
  localparam int MUST_ZERO = 1;
  localparam int EITHER = 2;

  // line in output
  bit output_active = 1'b0;
  longint output_strobe = 0;
  longint output_start = 0;
  int output_line = 0;
  int output_mode = 0;
  int output_versions [16];
  bit output_skip [16];
  bit output_first_seen = 1'b0;
  bit output_all_zero = 1'b0;
  bit output_all_match = 1'b0;
  int output_mismatches = 0;

  // slice row state within a frame
  int row_versions [16];
  int row_frame = 0;
  bit row_lost = 1'b0;
  bit row_maybe_lost = 1'b0;
  bit previous_underrun = 1'b0;
  longint previous_strobe = 0;
  longint previous_complete = 0;
  bit previous_zero = 1'b0;

  always @(negedge core_rst_n) begin
    armed = 1'b0;
    frame_running = 1'b0;
    output_active = 1'b0;
  end

  // Latest input of a late line, after its strobe, that still lets the next line of the row decode.
  function automatic int recovery_limit();
    return (lanes == 1) ? 20 : 150;
  endfunction

  function automatic int output_span();
    return (lanes == 1) ? 359 : 180;
  endfunction

  function automatic logic [29:0] expected_pixel(input int pixel, input int y);
    int column;
    column = pixel / 90;
    return pixels[output_versions[column] * SLICE_PIXELS + y * 90 + pixel % 90];
  endfunction

  task automatic compare_pixel(input int partition, input int pixel, input logic [29:0] seen);
    logic [29:0] wanted;
    int y;
    y = output_line % 8;
    if (output_skip[pixel / 90]) return;
    wanted = expected_pixel(pixel, y);
    if (seen !== 30'd0) output_all_zero = 1'b0;
    if (seen !== wanted) begin
      output_all_match = 1'b0;
      output_mismatches++;
      if (output_mode == MUST_RIGHT && output_mismatches == 1)
        fail($sformatf("SD: frame %0d line %0d partition %0d pixel %0d is %08h, expected %08h (slice version %0d)", frame_number, output_line, partition, pixel, seen, wanted, output_versions[pixel / 90]));
    end
  endtask

  task automatic finish_line();
    if (output_mode == MUST_RIGHT && output_mismatches > 0)
      fail($sformatf("SD: frame %0d line %0d has %0d wrong pixels", frame_number, output_line, output_mismatches));
    if (output_mode == MUST_ZERO && !output_all_zero)
      fail($sformatf("SD: frame %0d line %0d should be blank and is not", frame_number, output_line));
    if (output_mode == EITHER && !output_all_zero && !output_all_match)
      fail($sformatf("SD: frame %0d line %0d is neither the expected line nor blank (%0d wrong pixels)", frame_number, output_line, output_mismatches));
    previous_zero = output_all_zero && !output_all_match;
    if (previous_zero) zero_lines_shown++;
    if (previous_zero && output_mode != MUST_ZERO) note($sformatf("SD: frame %0d line %0d shown blank", frame_number, output_line));
    output_active = 1'b0;
  endtask

  task automatic start_line(input int line);
    int row;
    int y;
    int slice;
    longint complete;
    bit on_time;
    bit late;
    row = line / 8;
    y = line % 8;

    // expected version of each slice
    for (int c = 0; c < 16; c++) begin
      slice = 16 * row + c;
      output_versions[c] = stored_version[slice];
      output_skip[c] = torn[slice] && y >= torn_line[slice];
      if (write_position[slice] >= 0) begin
        fail($sformatf("SD: slice (%0d, %0d) is being written back at the strobe of line %0d", row, c, line));
        output_skip[c] = 1'b1;
      end
      if (y == 0) begin
        row_versions[c] = output_versions[c];
      end else if (row_frame == frame_number && row_versions[c] != output_versions[c] && !output_skip[c]) begin
        fail($sformatf("SD: slice (%0d, %0d) changes from version %0d to %0d at line %0d of one frame", row, c, row_versions[c], output_versions[c], line));
      end
    end
    if (y == 0) row_frame = frame_number;

    // underrun classification
    complete = line_complete[line];
    on_time = complete + pipe_margin <= strobe_cycle - 16;
    late = complete >= strobe_cycle - 16;
    if (y == 0) begin
      row_lost = 1'b0;
      row_maybe_lost = 1'b0;
    end else if (previous_underrun && (previous_zero || line_complete[line - 1] >= previous_strobe - 16)) begin
      previous_complete = line_complete[line - 1];
      if (previous_complete > previous_strobe + recovery_limit()) row_lost = 1'b1;
      else if (previous_complete + pipe_margin > previous_strobe + recovery_limit()) row_maybe_lost = 1'b1;
    end
    if (!stall_tolerant) begin
      output_mode = MUST_RIGHT;
    end else if (row_lost) begin
      output_mode = MUST_ZERO;
    end else if (row_maybe_lost) begin
      output_mode = EITHER;
    end else if (on_time) begin
      output_mode = MUST_RIGHT;
    end else if (late) begin
      output_mode = MUST_ZERO;
      underrun_lines_sure++;
      if (complete < strobe_cycle) note($sformatf("SD: line %0d input complete %0d cycles before its strobe, an underrun", line, strobe_cycle - complete));
      else if (complete < NEVER) note($sformatf("SD: line %0d input complete %0d cycles after its strobe, an underrun", line, complete - strobe_cycle));
      else note($sformatf("SD: line %0d input not complete at its strobe, an underrun", line));
    end else begin
      output_mode = EITHER;
    end
    previous_underrun = !on_time;
    previous_strobe = strobe_cycle;

    // line budget figure, fetch side
    if (complete < NEVER && complete - line_fetch_start[line] + 16 > line_cycles_max)
      line_cycles_max = complete - line_fetch_start[line] + 16;

    output_active = 1'b1;
    output_strobe = strobe_cycle;
    output_start = strobe_cycle + 17;
    output_line = line;
    output_first_seen = 1'b0;
    output_all_zero = 1'b1;
    output_all_match = 1'b1;
    output_mismatches = 0;
    lines_checked++;
    lines_in_frame++;
    if (line == active_lines - 1 && lines_in_frame == active_lines) frames_complete++;
  endtask

  always @(posedge core_clk) begin
    logic [3:0] valid_wanted;
    longint offset;
    int step;
    int pixel;

    // Judge sd_valid in reset from the second edge of the power-on reset.
    if (core_rst_n !== 1'b1) begin
      if (reset_edges > 0 && sd_valid !== 4'd0) fail($sformatf("SD: sd_valid is %b during the core reset", sd_valid));
      reset_edges++;
    end else begin
      reset_edges = 1;

      // valid pattern
      valid_wanted = 4'd0;
      offset = cycle - output_start;
      if (output_active && offset >= 0 && offset < output_span() && (lanes != 1 || offset % 2 == 0))
        valid_wanted = 4'hf;
      if (sd_valid !== valid_wanted) begin
        if (output_active)
          fail($sformatf("SD: sd_valid is %b, expected %b, %0d cycles after the strobe of line %0d", sd_valid, valid_wanted, cycle - output_strobe - 1, output_line));
        else
          fail($sformatf("SD: sd_valid is %b outside any shown line (frame line %0d)", sd_valid, frame_line));
      end

      // strobe latency
      if (output_active && !output_first_seen && sd_valid[0] === 1'b1) begin
        output_first_seen = 1'b1;
        if (cycle - output_strobe - 1 < latency_min) latency_min = int'(cycle - output_strobe - 1);
        if (cycle - output_strobe - 1 > latency_max) latency_max = int'(cycle - output_strobe - 1);
      end

      // pixels
      if (valid_wanted != 4'd0) begin
        step = (lanes == 1) ? int'(offset / 2) : int'(offset);
        for (int p = 0; p < 4; p++) begin
          if (lanes == 1) begin
            pixel = 360 * p + 2 * step;
            compare_pixel(p, pixel, sd_data[60 * p +: 30]);
            compare_pixel(p, pixel + 1, sd_data[60 * p + 30 +: 30]);
          end else begin
            pixel = 360 * p + step;
            compare_pixel(p, pixel, sd_data[60 * p +: 30]);
            compare_pixel(p, pixel + 180, sd_data[60 * p + 30 +: 30]);
          end
        end
      end
      // line budget figure, output side
      if (output_active && offset == output_span() - 1 && cycle - output_strobe > line_cycles_max)
        line_cycles_max = cycle - output_strobe;
      if (output_active && offset == output_span() - 1) finish_line();

      // strobe
      if (line_strobe === 1'b1) begin
        if (output_active) begin
          fail($sformatf("SD: strobe while line %0d is still in output", output_line));
          output_active = 1'b0;
        end
        if (line_first === 1'b1) begin
          frame_running = armed;
          frame_line = 0;
          lines_in_frame = 0;
          if (armed) frame_number++;
        end else if (frame_running) begin
          frame_line++;
          if (frame_line >= blank_lines + active_lines) frame_running = 1'b0;
        end
        fetch_line_before = fetch_line_now;
        fetch_line_now = frame_running ? frame_line - blank_lines + 1 : -1000;
        strobe_cycle = cycle;
        if (frame_running && fetch_line_now >= 0 && fetch_line_now < active_lines) begin
          line_words_seen[fetch_line_now] = '0;
          line_words_count[fetch_line_now] = 0;
          line_complete[fetch_line_now] = NEVER;
          line_fetch_start[fetch_line_now] = cycle;
        end
        if (frame_running && frame_line >= blank_lines) start_line(frame_line - blank_lines);
      end
    end
  end

endmodule
