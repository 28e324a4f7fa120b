// Reset X check bench
module xcheck_tb;

  localparam int LINE_CYCLES = 400;
  localparam int GRAM_LATENCY = 3;
  localparam int IMAGE_WORDS = 1 << 16;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_HOST_PIXELS = 1 << 16;
  localparam int PHASES = 4;
  localparam int PRINT_LIMIT = 20;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] GRAM_BASE_ADDR = 12'h008;
  localparam logic [11:0] BLANK_LINES_ADDR = 12'h00C;
  localparam logic [11:0] ACTIVE_LINES_ADDR = 12'h010;
  localparam logic [11:0] WIN_START_ADDR = 12'h020;
  localparam logic [11:0] WIN_PAGE_WIDTH_ADDR = 12'h024;
  localparam logic [11:0] WIN_WIDTH_ADDR = 12'h028;
  localparam logic [11:0] WIN_HEIGHT_ADDR = 12'h02C;
  localparam logic [11:0] WIN_CMD_ADDR = 12'h030;
  localparam logic [11:0] STATUS_ADDR = 12'h034;

  // clocks and resets
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  initial forever #3.22745 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #4.0 host_clk = ~host_clk;
  end

  initial begin
    #2.9;
    forever #20.0 apb_clk = ~apb_clk;
  end

  // design ports
  logic         line_strobe = 1'b0;
  logic         line_first = 1'b0;
  logic         gram_req;
  logic         gram_we;
  logic [19:0]  gram_addr;
  logic [63:0]  gram_wdata;
  logic         gram_ready = 1'b1;
  logic         gram_rvalid;
  logic [63:0]  gram_rdata;
  logic [239:0] sd_data;
  logic [3:0]   sd_valid;
  logic         host_valid = 1'b0;
  logic         host_ready;
  logic [29:0]  host_pixel = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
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
    .scan_in     (19'h0),
    .scan_out    (scan_out)
  );

  // case data
  logic [31:0] params [0:15];
  logic [63:0] image [0:IMAGE_WORDS-1];
  logic [31:0] windows [0:8*MAX_WINDOWS-1];
  logic [29:0] host_pixels [0:MAX_HOST_PIXELS-1];
  int gram_base = 0;
  int blank_lines = 0;
  int active_lines = 0;
  int window_count = 0;
  int frame_lines = 1;

  // run state
  int phase = 0;
  string phase_names [PHASES] = '{"power-on reset", "core reset", "APB reset", "host reset"};
  bit judging = 1'b0;
  int misses = 0;
  int printed = 0;
  longint cycle = 0;

  // samples taken after each reset
  int gram_reads [PHASES];
  int gram_writes [PHASES];
  int sd_cycles [PHASES][4];
  int host_transfers [PHASES];
  int apb_reads [PHASES];
  int control_samples [PHASES];

  function automatic void miss(input string message);
    misses++;
    if (printed < PRINT_LIMIT) begin
      $display("[%0t] MISS %s", $time, message);
      printed++;
    end
  endfunction

  function automatic void phase_miss(input string message);
    miss({phase_names[phase], ": ", message});
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // judge core outputs
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (judging) begin
      control_samples[phase]++;
      if ($isunknown(gram_req)) phase_miss($sformatf("gram_req is %b", gram_req));
      if ($isunknown(gram_we)) phase_miss($sformatf("gram_we is %b", gram_we));
      if ($isunknown(sd_valid)) phase_miss($sformatf("sd_valid is %b", sd_valid));
      if (gram_req === 1'b1 && $isunknown(gram_addr)) phase_miss($sformatf("gram_addr is %h with gram_req", gram_addr));
      if (gram_req === 1'b1 && gram_we === 1'b1 && $isunknown(gram_wdata))
        phase_miss($sformatf("gram_wdata is %h with a write request", gram_wdata));
      for (int p = 0; p < 4; p++) begin
        if (sd_valid[p] === 1'b1) begin
          sd_cycles[phase][p]++;
          if ($isunknown(sd_data[60*p +: 60])) phase_miss($sformatf("sd_data of partition %0d is %h with sd_valid", p, sd_data[60*p +: 60]));
        end
      end
    end
  end

  // judge host outputs
  always @(posedge host_clk) begin
    if (judging && $isunknown(host_ready)) phase_miss($sformatf("host_ready is %b", host_ready));
  end

  // judge APB outputs
  always @(posedge apb_clk) begin
    if (judging) begin
      if ($isunknown(apb_pready)) phase_miss($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) phase_miss($sformatf("apb_pslverr is %b", apb_pslverr));
    end
  end

  // frame memory
  logic             read_valid [GRAM_LATENCY];
  logic [63:0]      read_data [GRAM_LATENCY];

  initial begin
    for (int i = 0; i < GRAM_LATENCY; i++) begin
      read_valid[i] = 1'b0;
      read_data[i] = '0;
    end
  end

  function automatic logic [63:0] gram_word(input logic [19:0] address);
    int offset;
    offset = int'(address) - gram_base;
    if (offset < 0 || offset >= IMAGE_WORDS) return 64'h0;
    return image[offset];
  endfunction

  // Keep returning reads that were accepted before a core reset, as a frame memory does.
  always @(posedge core_clk) begin
    for (int i = GRAM_LATENCY - 1; i > 0; i--) begin
      read_valid[i] <= read_valid[i-1];
      read_data[i] <= read_data[i-1];
    end
    read_valid[0] <= 1'b0;
    if (core_rst_n === 1'b1 && gram_req === 1'b1 && gram_ready === 1'b1) begin
      if (gram_we === 1'b1) begin
        gram_writes[phase]++;
        if (int'(gram_addr) - gram_base >= 0 && int'(gram_addr) - gram_base < IMAGE_WORDS)
          image[int'(gram_addr) - gram_base] <= gram_wdata;
      end else begin
        gram_reads[phase]++;
        read_valid[0] <= 1'b1;
        read_data[0] <= gram_word(gram_addr);
      end
    end
    gram_ready <= (cycle % 11) != 5;
  end

  assign gram_rvalid = read_valid[GRAM_LATENCY-1];
  assign gram_rdata = read_valid[GRAM_LATENCY-1] ? read_data[GRAM_LATENCY-1] : 64'h0;

  // line strobes
  bit strobes_on = 1'b0;
  bit restart_frame = 1'b0;
  int strobe_countdown = 0;
  int frame_line = 0;
  int strobes = 0;

  always @(posedge core_clk) begin
    line_strobe <= 1'b0;
    line_first <= 1'b0;
    if (strobes_on) begin
      if (strobe_countdown > 0) begin
        strobe_countdown--;
      end else begin
        if (restart_frame) begin
          frame_line = 0;
          restart_frame = 1'b0;
        end
        line_strobe <= 1'b1;
        line_first <= (frame_line == 0);
        frame_line = (frame_line + 1) % frame_lines;
        strobes++;
        strobe_countdown = LINE_CYCLES - 1;
      end
    end
  end

  // host pixels
  int host_first = 0;
  int host_next = 0;
  int host_limit = 0;

  always @(posedge host_clk) begin
    if (host_valid && host_ready === 1'b1) begin
      host_transfers[phase]++;
      host_next++;
    end
    host_valid <= host_next < host_limit;
    host_pixel <= (host_next < host_limit) ? host_pixels[host_next] : 30'h0;
  end

  // APB transfers
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_back);
    int waits;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    if (apb_pready !== 1'b1) phase_miss($sformatf("no apb_pready for the transfer to 0x%03h", address));
    read_back = apb_prdata;
    if (!write && judging) begin
      apb_reads[phase]++;
      if ($isunknown(apb_prdata)) phase_miss($sformatf("apb_prdata is %h as the read of 0x%03h completes", apb_prdata, address));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  // Load the case that provides the records, the windows and the host pixels.
  task automatic load_case(input string folder);
    for (int i = 0; i < IMAGE_WORDS; i++) image[i] = 64'h0;
    $readmemh({folder, "/params.hex"}, params);
    gram_base = int'(params[0]);
    blank_lines = int'(params[1]);
    active_lines = int'(params[2]);
    window_count = int'(params[4]);
    frame_lines = blank_lines + active_lines;
    if (window_count < 1 || window_count > MAX_WINDOWS || int'(params[5]) * 112 > IMAGE_WORDS || int'(params[7]) > MAX_HOST_PIXELS)
      $fatal(1, "case %s does not fit the bench", folder);
    $readmemh({folder, "/gram.hex"}, image, 0, int'(params[5]) * 112 - 1);
    $readmemh({folder, "/windows.hex"}, windows, 0, 8 * window_count - 1);
    $readmemh({folder, "/host.hex"}, host_pixels, 0, int'(params[7]) - 1);
    note($sformatf("case %s: GRAM_BASE 0x%05h, %0d blanking and %0d active lines, %0d windows",
                   folder, gram_base, blank_lines, active_lines, window_count));
  endtask

  task automatic configure();
    apb_write(GRAM_BASE_ADDR, gram_base);
    apb_write(BLANK_LINES_ADDR, blank_lines);
    apb_write(ACTIVE_LINES_ADDR, active_lines);
    apb_write(CTRL_ADDR, 32'd1);
  endtask

  // Wait for STATUS.BUSY to clear, then clear the sticky bits.
  task automatic wait_idle(input int limit_lines);
    logic [31:0] status;
    int target;
    target = strobes + limit_lines;
    do begin
      apb_read(STATUS_ADDR, status);
    end while (status[0] !== 1'b0 && strobes < target);
    if (status[0] !== 1'b0) note($sformatf("window still busy after %0d lines, STATUS %08h", limit_lines, status));
    apb_write(STATUS_ADDR, 32'h3E);
  endtask

  task automatic start_window(input int window);
    int field [8];
    for (int i = 0; i < 8; i++) field[i] = int'(windows[8 * window + i]);
    host_first = field[6];
    host_next = field[6];
    host_limit = field[6] + field[7];
    apb_write(WIN_START_ADDR, field[0]);
    apb_write(WIN_PAGE_WIDTH_ADDR, field[1]);
    apb_write(WIN_WIDTH_ADDR, field[2]);
    apb_write(WIN_HEIGHT_ADDR, field[3]);
    apb_write(WIN_CMD_ADDR, 32'd1);
    note($sformatf("window %0d started, %0d x %0d pixels at 0x%06h", window, field[2], field[3], field[0]));
  endtask

  // Run a window to its end, reading STATUS once a line, for at least 'lines' lines.
  task automatic run_after_reset(input int window, input int lines);
    logic [31:0] status;
    int target;
    target = strobes + lines;
    wait_idle(3 * frame_lines);
    if (window >= 0) start_window(window % window_count);
    while (strobes < target) begin
      repeat (LINE_CYCLES / 6) @(posedge apb_clk);
      apb_read(STATUS_ADDR, status);
    end
    if (window >= 0) wait_idle(3 * frame_lines);
  endtask

  task automatic next_phase(input int number);
    phase = number;
    note($sformatf("phase: %s", phase_names[phase]));
  endtask

  // Check that every phase made its outputs valid at least once.
  task automatic check_samples();
    for (int p = 0; p < PHASES; p++) begin
      $display("%s: %0d core edges, %0d GRAM reads, %0d writes, %0d host pixels, %0d APB reads, sd_valid cycles %0d %0d %0d %0d",
               phase_names[p], control_samples[p], gram_reads[p], gram_writes[p], host_transfers[p], apb_reads[p],
               sd_cycles[p][0], sd_cycles[p][1], sd_cycles[p][2], sd_cycles[p][3]);
      if (gram_reads[p] == 0 || apb_reads[p] == 0) miss($sformatf("%s: no GRAM read or APB read to judge", phase_names[p]));
      for (int q = 0; q < 4; q++) begin
        if (sd_cycles[p][q] == 0) miss($sformatf("%s: partition %0d never raised sd_valid", phase_names[p], q));
      end
    end
    for (int p = 0; p < PHASES; p++) begin
      if (p != 2 && (gram_writes[p] == 0 || host_transfers[p] == 0)) miss($sformatf("%s: no GRAM write or host pixel to judge", phase_names[p]));
    end
  endtask

  // Stop a run that hangs.
  initial begin
    #20ms;
    $fatal(1, "XCHECK FAIL: watchdog expired at %0t", $time);
  end

  initial begin
    string folder;
    int lines;
    logic [31:0] data;
    folder = "tests/cases/reset_core";
    lines = 8;
    void'($value$plusargs("case=%s", folder));
    void'($value$plusargs("lines=%d", lines));
    for (int p = 0; p < PHASES; p++) begin
      gram_reads[p] = 0;
      gram_writes[p] = 0;
      host_transfers[p] = 0;
      apb_reads[p] = 0;
      control_samples[p] = 0;
      for (int q = 0; q < 4; q++) sd_cycles[p][q] = 0;
    end
    load_case(folder);

    // power-on reset, judged from the second APB edge in reset
    next_phase(0);
    repeat (2) @(posedge apb_clk);
    judging = 1'b1;
    repeat (4) @(posedge apb_clk);
    #3 apb_rst_n = 1'b1;
    #5 core_rst_n = 1'b1;
    #7 host_rst_n = 1'b1;
    note("resets released");
    apb_read(ID_ADDR, data);
    note($sformatf("ID reads %08h", data));
    configure();
    #3000;
    strobes_on = 1'b1;
    run_after_reset(0, lines);

    // core reset while a request is on the port and pixels flow
    start_window(0);
    do @(posedge core_clk); while (!(gram_req === 1'b1 && host_next > host_first + 40));
    #1 core_rst_n = 1'b0;
    next_phase(1);
    host_limit = host_next;
    repeat (30) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    restart_frame = 1'b1;
    note("core reset released");
    run_after_reset(1, lines);

    // APB reset while a window runs
    start_window(0);
    do @(posedge host_clk); while (host_next < host_first + 40);
    @(posedge apb_clk);
    #1 apb_rst_n = 1'b0;
    next_phase(2);
    host_limit = host_next;
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    note("APB reset released");
    configure();
    run_after_reset(-1, lines);

    // host reset while pixels flow, which also drops what the aborted window left in the FIFO
    start_window(1);
    do @(posedge host_clk); while (host_next < (host_first + host_limit) / 2);
    #1 host_rst_n = 1'b0;
    next_phase(3);
    host_limit = host_next;
    repeat (30) @(posedge host_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    note("host reset released");
    run_after_reset(0, lines);

    check_samples();
    if (misses > 0) $fatal(1, "XCHECK FAIL: %0d unknown values", misses);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
