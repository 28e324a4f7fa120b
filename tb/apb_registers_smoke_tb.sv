// APB register smoke testbench
`timescale 1ns / 1ps

module apb_registers_smoke_tb;

  localparam real APB_PERIOD = 40.0;
  localparam real CORE_PERIOD = 6.4549;

  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #(APB_PERIOD / 2.0) apb_clk = !apb_clk;
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        cfg_scan_enable;
  logic [19:0] cfg_gram_base;
  logic [19:0] cfg_spare_base;
  logic [11:0] cfg_blank_lines;
  logic [11:0] cfg_active_lines;
  logic        win_start;
  logic [10:0] win_x;
  logic [11:0] win_y;
  logic [10:0] win_width;
  logic [11:0] win_height;
  logic        win_abort;
  logic        win_done = 1'b0;
  logic        win_aborted = 1'b0;
  logic        stat_active = 1'b0;
  logic        stat_home_write = 1'b0;
  logic        stat_underrun = 1'b0;
  logic        stat_copy = 1'b0;
  logic [3:0]  stat_spares_gray = 4'd0;

  apb_registers dut (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .test_enable      (1'b0),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .cfg_scan_enable  (cfg_scan_enable),
    .cfg_gram_base    (cfg_gram_base),
    .cfg_spare_base   (cfg_spare_base),
    .cfg_blank_lines  (cfg_blank_lines),
    .cfg_active_lines (cfg_active_lines),
    .win_start        (win_start),
    .win_x            (win_x),
    .win_y            (win_y),
    .win_width        (win_width),
    .win_height       (win_height),
    .win_abort        (win_abort),
    .win_done         (win_done),
    .win_aborted      (win_aborted),
    .stat_active      (stat_active),
    .stat_home_write  (stat_home_write),
    .stat_underrun    (stat_underrun),
    .stat_copy        (stat_copy),
    .stat_spares_gray (stat_spares_gray)
  );

  int errors = 0;
  int starts = 0;
  int aborts = 0;
  logic [10:0] last_x;
  logic [11:0] last_y;

  always @(posedge core_clk) begin
    if (win_start) begin
      starts++;
      last_x = win_x;
      last_y = win_y;
    end
    if (win_abort) begin
      aborts++;
    end
  end

  // One transfer, driven on falling edges. The access phase must take
  // exactly two cycles.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int access_cycles;
    @(negedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    access_cycles = 1;
    do begin
      @(negedge apb_clk);
      access_cycles++;
    end while (!apb_pready && access_cycles < 8);
    read_data = apb_prdata;
    error = apb_pslverr;
    if (access_cycles != 2) begin
      $display("ERROR: transfer at %03x took %0d access cycles", address, access_cycles);
      errors++;
    end
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, address, data, unused, error);
    if (error != expect_error) begin
      $display("ERROR: write %08x to %03x gave pslverr %0d, expected %0d", data, address, error, expect_error);
      errors++;
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] value;
    bit error;
    transfer(1'b0, address, 32'd0, value, error);
    if (value != expected || error != expect_error) begin
      $display("ERROR: read %03x gave %08x pslverr %0d, expected %08x pslverr %0d", address, value, error,
               expected, expect_error);
      errors++;
    end
  endtask

  // copy flag and Gray-coded spare count from the core, then time to cross
  // A core with a spare in use or a copy under way is active.
  task automatic spares_from_core(input bit copy, input logic [3:0] count);
    @(posedge core_clk);
    stat_active <= copy || (count != 4'd0);
    stat_copy <= copy;
    stat_spares_gray <= count ^ (count >> 1);
    repeat (4) @(posedge apb_clk);
  endtask

  // one-cycle status pulse from the core: 0 done, 1 underrun
  task automatic core_pulse(input int which);
    @(posedge core_clk);
    win_done <= (which == 0);
    stat_underrun <= (which == 1);
    @(posedge core_clk);
    win_done <= 1'b0;
    stat_underrun <= 1'b0;
  endtask

  initial begin
    #2ms;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;

    // Release the resets between clock edges, as the reset synchronizers
    // do, because a release on a rising edge races the gated clocks.
    repeat (3) @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    $display("reset values");
    check_register(12'h000, 32'h5FBC8000 | (32'(superion_pkg::LANES) << 8), 1'b0);
    check_register(12'h004, 32'd0, 1'b0);
    check_register(12'h00C, 32'd60, 1'b0);
    check_register(12'h010, 32'd3200, 1'b0);
    check_register(12'h014, 32'h000AF000, 1'b0);
    check_register(12'h024, 32'd1440, 1'b0);
    check_register(12'h034, 32'd0, 1'b0);

    $display("writes and reads");
    write_register(12'h008, 32'hFFF12345, 1'b0);
    check_register(12'h008, 32'h00012345, 1'b0);
    write_register(12'h00C, 32'd2, 1'b0);
    write_register(12'h010, 32'd16, 1'b0);
    write_register(12'h004, 32'd1, 1'b0);
    check_register(12'h004, 32'd1, 1'b0);

    $display("spare state from the core");
    spares_from_core(1'b1, 4'd8);
    check_register(12'h034, 32'h841, 1'b0);
    for (int count = 7; count >= 0; count--) begin
      spares_from_core(1'b0, 4'(count));
      check_register(12'h034, (32'(count) << 8) | 32'(count != 0), 1'b0);
    end

    $display("unmapped addresses");
    check_register(12'h040, 32'd0, 1'b1);
    write_register(12'hFFC, 32'd1, 1'b1);
    check_register(12'h001, 32'd0, 1'b1);

    repeat (10) @(posedge apb_clk);
    if (!cfg_scan_enable || cfg_gram_base != 20'h12345 || cfg_blank_lines != 12'd2 || cfg_active_lines != 12'd16) begin
      $display("ERROR: configuration did not reach the core: %0d %05x %0d %0d", cfg_scan_enable, cfg_gram_base,
               cfg_blank_lines, cfg_active_lines);
      errors++;
    end

    // The frame at 0x12345 with 16 active lines ends at 0x13145.
    $display("spare area placement");
    write_register(12'h014, 32'h000FFC80, 1'b0);
    check_register(12'h014, 32'h000FFC80, 1'b0);
    write_register(12'h028, 32'd40, 1'b0);
    write_register(12'h02C, 32'd8, 1'b0);
    write_register(12'h020, 32'(1440 * 8 + 100), 1'b0);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] refused_base [4];
      refused_base = '{32'h000FFC81, 32'h00011FC6, 32'h00012345, 32'h00013144};
      write_register(12'h014, refused_base[i], 1'b0);
      write_register(12'h030, 32'd1, 1'b0);
      check_register(12'h034, 32'h20, 1'b0);
      write_register(12'h034, 32'h20, 1'b0);
    end
    if (starts != 0) begin
      $display("ERROR: a window started with its spare area out of place");
      errors++;
    end
    write_register(12'h014, 32'h00011FC5, 1'b0);
    repeat (10) @(posedge apb_clk);
    if (cfg_spare_base != 20'h11FC5) begin
      $display("ERROR: SPARE_BASE %05x did not reach the core", cfg_spare_base);
      errors++;
    end
    spares_from_core(1'b0, 4'd1);
    write_register(12'h014, 32'h00013145, 1'b1);
    check_register(12'h014, 32'h00011FC5, 1'b0);
    spares_from_core(1'b0, 4'd0);
    write_register(12'h014, 32'h00013145, 1'b0);

    $display("refused windows");
    write_register(12'h020, 32'(1440 * 8 + 1400), 1'b0);
    write_register(12'h028, 32'd41, 1'b0);
    write_register(12'h02C, 32'd8, 1'b0);
    write_register(12'h030, 32'd1, 1'b0);
    check_register(12'h034, 32'h20, 1'b0);
    write_register(12'h034, 32'h20, 1'b0);
    write_register(12'h028, 32'd40, 1'b0);
    write_register(12'h024, 32'd1024, 1'b0);
    write_register(12'h030, 32'd1, 1'b0);
    check_register(12'h034, 32'h20, 1'b0);
    write_register(12'h034, 32'h20, 1'b0);
    write_register(12'h024, 32'd1440, 1'b0);
    write_register(12'h020, 32'(1440 * 3195 + 8), 1'b0);
    write_register(12'h030, 32'd1, 1'b0);
    check_register(12'h034, 32'h20, 1'b0);
    write_register(12'h034, 32'h20, 1'b0);

    // Lines 10 to 17 lie partly below the 16 active lines
    write_register(12'h020, 32'(1440 * 10 + 1400), 1'b0);
    write_register(12'h030, 32'd1, 1'b0);
    check_register(12'h034, 32'h20, 1'b0);
    write_register(12'h034, 32'h20, 1'b0);
    if (starts != 0) begin
      $display("ERROR: a refused window started");
      errors++;
    end

    $display("window start and busy");
    write_register(12'h020, 32'(1440 * 8 + 1400), 1'b0);
    write_register(12'h030, 32'd1, 1'b0);
    check_register(12'h034, 32'h01, 1'b0);
    write_register(12'h028, 32'd2, 1'b1);
    write_register(12'h008, 32'd0, 1'b1);
    write_register(12'h014, 32'h000AF000, 1'b1);
    write_register(12'h030, 32'd1, 1'b1);
    write_register(12'h004, 32'd1, 1'b0);
    check_register(12'h028, 32'd40, 1'b0);
    repeat (6) @(posedge apb_clk);
    if (starts != 1 || last_x != 11'd1400 || last_y != 12'd8) begin
      $display("ERROR: %0d starts, origin (%0d, %0d), expected one at (1400, 8)", starts, last_x, last_y);
      errors++;
    end
    core_pulse(0);
    repeat (6) @(posedge apb_clk);
    check_register(12'h034, 32'h02, 1'b0);
    write_register(12'h034, 32'h02, 1'b0);
    check_register(12'h034, 32'h00, 1'b0);

    $display("underrun count");
    repeat (3) begin
      core_pulse(1);
      repeat (8) @(posedge apb_clk);
    end
    check_register(12'h038, 32'd3, 1'b0);
    check_register(12'h034, 32'h10, 1'b0);
    write_register(12'h034, 32'h10, 1'b0);
    check_register(12'h038, 32'd0, 1'b0);

    $display("core reset during a window");
    write_register(12'h030, 32'd1, 1'b0);
    repeat (6) @(posedge apb_clk);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    if (cfg_gram_base != 20'd0) begin
      $display("ERROR: core configuration not reset");
      errors++;
    end
    repeat (12) @(posedge apb_clk);
    check_register(12'h034, 32'h04, 1'b0);
    if (!cfg_scan_enable || cfg_gram_base != 20'h12345 || cfg_blank_lines != 12'd2 || cfg_active_lines != 12'd16) begin
      $display("ERROR: configuration not requested again after the core reset");
      errors++;
    end
    if (starts != 2) begin
      $display("ERROR: %0d starts after the core reset, expected 2", starts);
      errors++;
    end
    write_register(12'h034, 32'h3E, 1'b0);

    $display("APB reset during a window");
    write_register(12'h030, 32'd1, 1'b0);
    repeat (6) @(posedge apb_clk);
    @(posedge apb_clk);
    apb_rst_n <= 1'b0;
    @(posedge apb_clk);
    if (apb_pready) begin
      $display("ERROR: pready high during the APB reset");
      errors++;
    end
    @(negedge apb_clk);
    apb_rst_n <= 1'b1;
    repeat (4) @(posedge apb_clk);
    if (aborts != 1) begin
      $display("ERROR: %0d aborts after the APB reset, expected 1", aborts);
      errors++;
    end
    if (!cfg_scan_enable || cfg_gram_base != 20'h12345) begin
      $display("ERROR: the core lost its configuration in the APB reset");
      errors++;
    end
    check_register(12'h004, 32'd0, 1'b0);
    check_register(12'h034, 32'h00, 1'b0);

    repeat (4) @(posedge apb_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
