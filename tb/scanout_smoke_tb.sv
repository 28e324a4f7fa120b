// Scanout smoke testbench
`timescale 1ns / 1ps

module scanout_smoke_tb;

  localparam real CORE_PERIOD = 6.4549;
  localparam real HOST_PERIOD = 8.0;
  localparam real APB_PERIOD = 40.0;
  localparam int LINE_CYCLES = 396;
  localparam int LATENCY = 16;
  localparam int MAX_WORDS = 716800;
  localparam int MAX_SLICES = 6400;
  localparam int MAX_PIXELS = 720 * 2048;

  // clocks and resets
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(HOST_PERIOD / 2) host_clk = !host_clk;
  always #(APB_PERIOD / 2) apb_clk = !apb_clk;

  // design under test
  logic         line_strobe = 1'b0;
  logic         line_first = 1'b0;
  logic         gram_req;
  logic         gram_we;
  logic [19:0]  gram_addr;
  logic [63:0]  gram_wdata;
  logic         gram_ready = 1'b1;
  logic         gram_rvalid = 1'b0;
  logic [63:0]  gram_rdata = 64'd0;
  logic [239:0] sd_data;
  logic [3:0]   sd_valid;
  logic         host_ready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [18:0]  scan_out;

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
    .host_valid  (1'b0),
    .host_ready  (host_ready),
    .host_pixel  (30'd0),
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

  // case data
  logic [31:0] params [16];
  logic [63:0] gram [MAX_WORDS];
  logic [31:0] version_index [MAX_SLICES];
  logic [29:0] pixels [MAX_PIXELS];
  string       case_dir;
  string       pixel_file;
  int          gram_base;
  int          blank_lines;
  int          active_lines;
  int          frames;
  int          slices;
  int          versions;

  // GRAM model: one request a cycle, reads back in order after 2 to 5 cycles
  longint      cycle = 0;
  longint      read_due [$];
  logic [63:0] read_word [$];
  int          gram_reads = 0;
  int          gram_writes = 0;
  int          stall_percent = 0;
  int          stall_line = 0;
  int          stall_cycles = 0;
  int          stall_left = 0;
  int          extra_strobes = 0;
  int          cut_line = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (gram_req && gram_ready) begin
      if (gram_we) begin
        gram_writes <= gram_writes + 1;
      end else begin
        read_due.push_back(cycle + 2 + $urandom_range(0, 3));
        read_word.push_back(gram[gram_addr - gram_base]);
        gram_reads <= gram_reads + 1;
      end
    end

    gram_rvalid <= 1'b0;
    if (read_due.size() != 0 && read_due[0] <= cycle) begin
      gram_rvalid <= 1'b1;
      gram_rdata <= read_word.pop_front();
      void'(read_due.pop_front());
    end

    if (stall_left != 0) begin
      stall_left <= stall_left - 1;
    end
    gram_ready <= (stall_left == 0) && ($urandom_range(0, 99) >= stall_percent);
  end

  // APB transfers
  // Drive and sample on the falling edge, so that no change meets a rising
  // edge of the gated clocks in the registers
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    do @(negedge apb_clk); while (!apb_pready);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    do @(negedge apb_clk); while (!apb_pready);
    data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // expected pixel of panel line n, column x
  function automatic logic [29:0] expected_pixel(int line, int column);
    int slice;
    int version;
    slice = (line / 8) * 16 + column / 90;
    version = int'(version_index[slice] >> 8);
    return pixels[version * 720 + (line % 8) * 90 + column % 90];
  endfunction

  // source-driver checker
  int     lanes = 2;
  longint strobe_cycle = -1;
  int     strobe_line = -1;
  int     line_count = 0;
  int     lines_passed = 0;
  int     lines_failed = 0;
  int     pixel_errors [4];
  int     valid_cycles [4];
  int     nonzero_cycles [4];
  int     lines_blank = 0;
  int     timing_errors = 0;
  int     reported = 0;

  // Sample outputs on the falling edge, so that the values set by rising edge k belong to cycle k
  always @(negedge core_clk) begin
    longint offset;
    int     index;
    bit     expect_valid;
    offset = cycle - strobe_cycle;
    for (int partition = 0; partition < 4; partition++) begin
      expect_valid = 1'b0;
      index = -1;
      if (strobe_line >= 0 && offset >= LATENCY) begin
        if (lanes == 1 && offset < LATENCY + 360 && (offset - LATENCY) % 2 == 0) begin
          expect_valid = 1'b1;
          index = int'(offset - LATENCY) / 2;
        end else if (lanes != 1 && offset < LATENCY + 180) begin
          expect_valid = 1'b1;
          index = int'(offset - LATENCY);
        end
      end

      if (sd_valid[partition] !== expect_valid) begin
        timing_errors++;
        if (reported < 10) begin
          reported++;
          $display("%0t: partition %0d sd_valid %b, expected %b (line %0d, cycle %0d after strobe)",
                   $time, partition, sd_valid[partition], expect_valid, strobe_line, offset);
        end
      end else if (expect_valid) begin
        logic [29:0] low;
        logic [29:0] high;
        valid_cycles[partition]++;
        if (sd_data[60 * partition +: 60] != 60'd0) begin
          nonzero_cycles[partition]++;
        end
        if (lanes == 1) begin
          low = expected_pixel(strobe_line, 360 * partition + 2 * index);
          high = expected_pixel(strobe_line, 360 * partition + 2 * index + 1);
        end else begin
          low = expected_pixel(strobe_line, 360 * partition + index);
          high = expected_pixel(strobe_line, 360 * partition + 180 + index);
        end
        if (sd_data[60 * partition +: 60] !== {high, low}) begin
          pixel_errors[partition]++;
          if (reported < 10 && stall_cycles == 0) begin
            reported++;
            $display("%0t: partition %0d line %0d cycle %0d: %h, expected %h", $time, partition, strobe_line, index,
                     sd_data[60 * partition +: 60], {high, low});
          end
        end
      end
    end
  end

  // close one shown line and count it
  task automatic close_line();
    int errors;
    int nonzero;
    if (strobe_line < 0) begin
      return;
    end
    errors = 0;
    nonzero = 0;
    for (int partition = 0; partition < 4; partition++) begin
      errors += pixel_errors[partition];
      nonzero += nonzero_cycles[partition];
      if (valid_cycles[partition] != 180) begin
        errors++;
        nonzero++;
      end
      pixel_errors[partition] = 0;
      valid_cycles[partition] = 0;
      nonzero_cycles[partition] = 0;
    end
    if (errors == 0) begin
      lines_passed++;
    end else if (nonzero == 0 && stall_cycles != 0) begin
      lines_blank++;
      $display("line %0d: sent as zeros", strobe_line);
    end else begin
      lines_failed++;
      $display("line %0d: %0d errors", strobe_line, errors);
    end
  endtask

  // send one line strobe
  task automatic strobe(input bit first, input int shown);
    @(negedge core_clk);
    line_strobe = 1'b1;
    line_first = first;
    @(negedge core_clk);
    line_strobe = 1'b0;
    line_first = 1'b0;
    close_line();
    strobe_cycle = cycle;
    strobe_line = shown;
    if (stall_cycles != 0 && shown == stall_line) begin
      stall_left = stall_cycles;
      $display("scanout smoke: GRAM stalled for %0d cycles after the strobe of line %0d", stall_cycles, shown);
    end
    repeat (LINE_CYCLES - 1) @(negedge core_clk);
  endtask

  initial begin
    logic [31:0] value;
    int          frame_lines;
    int          expected_lines;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/first_frame";
    end
    if (!$value$plusargs("pixels=%s", pixel_file)) begin
      pixel_file = {case_dir, "/pixels.hex"};
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("stall_line=%d", stall_line));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("extra_strobes=%d", extra_strobes));
    void'($value$plusargs("cut_line=%d", cut_line));

    // load the case
    $readmemh({case_dir, "/params.hex"}, params);
    gram_base = int'(params[0]);
    blank_lines = int'(params[1]);
    active_lines = int'(params[2]);
    frames = int'(params[3]);
    slices = int'(params[5]);
    versions = int'(params[6]);
    $readmemh({case_dir, "/gram.hex"}, gram, 0, slices * 112 - 1);
    $readmemh({case_dir, "/version_index.hex"}, version_index, 0, slices - 1);
    $readmemh(pixel_file, pixels, 0, versions * 720 - 1);
    $display("scanout smoke: case %s, %0d slices, base %h, %0d blanking and %0d active lines, %0d frames",
             case_dir, slices, gram_base, blank_lines, active_lines, frames);

    // reset
    // Release the resets between clock edges, because the gates open during
    // reset and a release on a rising edge races the first gated edge
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    // program the registers
    apb_read(12'h000, value);
    lanes = int'(value[11:8]);
    $display("scanout smoke: ID %h, %0d lanes", value, lanes);
    apb_write(12'h008, 32'(gram_base));
    apb_write(12'h00C, 32'(blank_lines));
    apb_write(12'h010, 32'(active_lines));
    apb_write(12'h004, 32'h1);
    repeat (20) @(posedge apb_clk);

    // run the frames
    expected_lines = 0;
    for (int frame = 0; frame < frames; frame++) begin
      frame_lines = blank_lines + active_lines;

      // Cut the first frame short, so that the next line_first finds
      // prefetched lines of the old frame still in the banks.
      if (frame == 0 && cut_line > 0 && cut_line < frame_lines) begin
        frame_lines = cut_line;
        $display("scanout smoke: frame 0 cut after %0d lines", cut_line);
      end
      for (int line = 0; line < frame_lines; line++) begin
        strobe(line == 0, line - blank_lines);
      end
      if (frame_lines > blank_lines) begin
        expected_lines += frame_lines - blank_lines;
      end

      // send plain strobes past the last active line, which must show nothing
      for (int extra = 0; extra < extra_strobes && frame_lines == blank_lines + active_lines; extra++) begin
        strobe(1'b0, -1);
      end
      $display("scanout smoke: frame %0d done, %0d lines passed, %0d failed, %0d timing errors", frame, lines_passed,
               lines_failed, timing_errors);
    end
    close_line();
    strobe_line = -1;
    repeat (LINE_CYCLES) @(negedge core_clk);

    apb_read(12'h038, value);
    $display("scanout smoke: %0d GRAM reads, %0d writes, underrun count %0d", gram_reads, gram_writes, value[15:0]);
    if ((value[15:0] != 16'd0) != (stall_cycles != 0 && lines_blank != 0)) begin
      lines_failed++;
    end
    if (timing_errors != 0) begin
      lines_failed++;
    end
    $display("scanout smoke: %0d lines sent as zeros", lines_blank);
    $display("%0d passed, %0d failed", lines_passed, lines_failed);
    if (lines_failed == 0 && lines_passed + lines_blank == expected_lines) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
