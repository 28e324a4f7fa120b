// APB register file
module apb_registers (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        test_enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cfg_scan_enable,
  output logic [19:0] cfg_gram_base,
  output logic [19:0] cfg_spare_base,
  output logic [11:0] cfg_blank_lines,
  output logic [11:0] cfg_active_lines,
  output logic        win_start,
  output logic [10:0] win_x,
  output logic [11:0] win_y,
  output logic [10:0] win_width,
  output logic [11:0] win_height,
  output logic        win_abort,
  input  logic        win_done,
  input  logic        win_aborted,
  input  logic        stat_active,
  input  logic        stat_home_write,
  input  logic        stat_underrun,
  input  logic        stat_copy,
  input  logic [3:0]  stat_spares_gray
);

  import superion_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_GRAM_BASE = 12'h008;
  localparam logic [11:0] ADDRESS_BLANK_LINES = 12'h00C;
  localparam logic [11:0] ADDRESS_ACTIVE_LINES = 12'h010;
  localparam logic [11:0] ADDRESS_SPARE_BASE = 12'h014;
  localparam logic [11:0] ADDRESS_WIN_START = 12'h020;
  localparam logic [11:0] ADDRESS_WIN_PAGE_WIDTH = 12'h024;
  localparam logic [11:0] ADDRESS_WIN_WIDTH = 12'h028;
  localparam logic [11:0] ADDRESS_WIN_HEIGHT = 12'h02C;
  localparam logic [11:0] ADDRESS_WIN_CMD = 12'h030;
  localparam logic [11:0] ADDRESS_STATUS = 12'h034;
  localparam logic [11:0] ADDRESS_UNDERRUN_COUNT = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h5FBC0000 | (32'(SPARE_SLOTS) << 12) | (32'(LANES) << 8);

  // registers
  logic        scan_enable;
  logic [19:0] gram_base;
  logic [11:0] blank_lines;
  logic [11:0] active_lines;
  logic [19:0] spare_base;
  logic [22:0] window_start;
  logic [10:0] page_width;
  logic [10:0] window_width;
  logic [11:0] window_height;
  logic        busy;
  logic        done;
  logic        aborted;
  logic        torn;
  logic        underrun;
  logic        window_error;
  logic [15:0] underrun_count;

  // engine state from the core, the spare count in Gray code
  // These levels take the core's reset, not the APB reset, so that they
  // read 0 at once in a core reset and show the core right after an APB reset.
  logic       engine_active;
  logic       copy_running;
  logic [3:0] spares_gray;
  logic [3:0] spares_in_use;
  logic       status_busy;

  sync_cell u_active_sync (
    .clk   (apb_clk),
    .rst_n (core_rst_n),
    .d     (stat_active),
    .q     (engine_active)
  );

  sync_cell u_copy_sync (
    .clk   (apb_clk),
    .rst_n (core_rst_n),
    .d     (stat_copy),
    .q     (copy_running)
  );

  for (genvar i = 0; i < 4; i++) begin : g_spares_sync
    sync_cell u_spares_sync (
      .clk   (apb_clk),
      .rst_n (core_rst_n),
      .d     (stat_spares_gray[i]),
      .q     (spares_gray[i])
    );
  end

  assign status_busy = busy || engine_active;

  // home-write level, held four cycles after it falls
  logic       home_write_level;
  logic [2:0] home_write_hold;
  logic       home_write_seen;
  logic       core_up;

  sync_cell u_home_write_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (stat_home_write),
    .q     (home_write_level)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      home_write_hold <= 3'd0;
    end else if (home_write_level) begin
      home_write_hold <= 3'd4;
    end else if (home_write_hold != 3'd0) begin
      home_write_hold <= home_write_hold - 3'd1;
    end
  end

  assign home_write_seen = home_write_level || (home_write_hold != 3'd0);

  // core reset as the APB side sees it, low at once
  sync_cell u_core_up_sync (
    .clk   (apb_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_up)
  );

  assign spares_in_use = {spares_gray[3],
                          ^spares_gray[3:2],
                          ^spares_gray[3:1],
                          ^spares_gray[3:0]};

  // bus access, performed in the first cycle of the access phase
  logic access;
  logic write_access;
  logic mapped;
  logic guarded;
  logic start_request;
  logic refused;
  logic write_enable;

  assign access = apb_psel && apb_penable && !apb_pready;
  assign write_access = access && apb_pwrite;

  always_comb begin
    case (apb_paddr)
      ADDRESS_ID,
      ADDRESS_CTRL,
      ADDRESS_GRAM_BASE,
      ADDRESS_BLANK_LINES,
      ADDRESS_ACTIVE_LINES,
      ADDRESS_SPARE_BASE,
      ADDRESS_WIN_START,
      ADDRESS_WIN_PAGE_WIDTH,
      ADDRESS_WIN_WIDTH,
      ADDRESS_WIN_HEIGHT,
      ADDRESS_WIN_CMD,
      ADDRESS_STATUS,
      ADDRESS_UNDERRUN_COUNT: mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  always_comb begin
    case (apb_paddr)
      ADDRESS_GRAM_BASE,
      ADDRESS_BLANK_LINES,
      ADDRESS_ACTIVE_LINES,
      ADDRESS_WIN_START,
      ADDRESS_WIN_PAGE_WIDTH,
      ADDRESS_WIN_WIDTH,
      ADDRESS_WIN_HEIGHT: guarded = 1'b1;
      default: guarded = 1'b0;
    endcase
  end

  assign start_request = write_access && (apb_paddr == ADDRESS_WIN_CMD) && apb_pwdata[0];
  assign refused = (status_busy && ((write_access && guarded) || start_request))
                || (start_request && !core_up)
                || (write_access && (apb_paddr == ADDRESS_SPARE_BASE) && status_busy)
                || (write_access && (apb_paddr == ADDRESS_BLANK_LINES) && (apb_pwdata[11:0] < 12'd2));
  assign write_enable = write_access && !refused;

  // window origin: the page width is 1440 = 32 x 45
  logic [17:0] start_upper;
  logic [6:0]  remainder;
  logic [17:0] quotient;
  logic [10:0] origin_x;
  logic [12:0] origin_y;

  always_comb begin
    start_upper = window_start[22:5];
    remainder = 7'd0;
    quotient = 18'd0;
    for (int i = 17; i >= 0; i--) begin
      remainder = {remainder[5:0], start_upper[i]};
      if (remainder >= 7'd45) begin
        remainder = remainder - 7'd45;
        quotient[i] = 1'b1;
      end
    end
    origin_x = {remainder[5:0], window_start[4:0]};
    origin_y = quotient[12:0];
  end

  // window check
  logic        window_fits;
  logic [11:0] window_right;
  logic [13:0] window_bottom;

  assign window_right = 12'(origin_x) + 12'(window_width);
  assign window_bottom = 14'(origin_y) + 14'(window_height);
  // frame and spare area inside the address space and apart
  logic        spare_fits;
  logic [20:0] spare_end;
  logic [20:0] frame_end;

  assign spare_end = 21'(spare_base) + 21'(SPARE_SLOTS * RECORD_WORDS);
  assign frame_end = 21'(gram_base) + (21'(active_lines) << 8) - (21'(active_lines) << 5);
  assign spare_fits = (spare_end <= 21'h100000)
                   && ((spare_end <= 21'(gram_base)) || (21'(spare_base) >= frame_end));

  assign window_fits = spare_fits
                    && (frame_end <= 21'h100000)
                    && (page_width == 11'd1440)
                    && (window_width != 11'd0)
                    && (window_height != 12'd0)
                    && (quotient[17:13] == 5'd0)
                    && (window_right <= 12'd1440)
                    && (window_bottom <= 14'(active_lines));

  // status events from the core
  logic done_event;
  logic aborted_event;
  logic underrun_event;
  logic core_restarted;

  pulse_sync u_done_sync (
    .source_clk   (core_clk),
    .source_rst_n (core_rst_n),
    .source_pulse (win_done),
    .dest_clk     (apb_clk),
    .dest_rst_n   (apb_rst_n),
    .dest_pulse   (done_event)
  );

  pulse_sync u_aborted_sync (
    .source_clk   (core_clk),
    .source_rst_n (core_rst_n),
    .source_pulse (win_aborted),
    .dest_clk     (apb_clk),
    .dest_rst_n   (apb_rst_n),
    .dest_pulse   (aborted_event)
  );

  pulse_sync u_underrun_sync (
    .source_clk   (core_clk),
    .source_rst_n (core_rst_n),
    .source_pulse (stat_underrun),
    .dest_clk     (apb_clk),
    .dest_rst_n   (apb_rst_n),
    .dest_pulse   (underrun_event)
  );

  // handshake to the core
  logic config_dirty;
  logic start_waiting;
  logic send;
  logic send_ready;

  assign send = config_dirty || start_waiting;

  config_handshake u_handshake (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .test_enable      (test_enable),
    .send             (send),
    .ready            (send_ready),
    .core_restarted   (core_restarted),
    .start_in         (start_waiting),
    .scan_enable_in   (scan_enable),
    .gram_base_in     (gram_base),
    .spare_base_in    (spare_base),
    .blank_lines_in   (blank_lines),
    .active_lines_in  (active_lines),
    .win_x_in         (origin_x),
    .win_y_in         (origin_y[11:0]),
    .win_width_in     (window_width),
    .win_height_in    (window_height),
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
    .win_abort        (win_abort)
  );

  // register writes
  logic config_write;

  assign config_write = write_enable && ((apb_paddr == ADDRESS_CTRL)
                                      || (apb_paddr == ADDRESS_GRAM_BASE)
                                      || (apb_paddr == ADDRESS_BLANK_LINES)
                                      || (apb_paddr == ADDRESS_ACTIVE_LINES)
                                      || (apb_paddr == ADDRESS_SPARE_BASE));

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      scan_enable <= 1'b0;
    end else if (write_enable && (apb_paddr == ADDRESS_CTRL)) begin
      scan_enable <= apb_pwdata[0];
    end
  end

  // the wider registers, each on its own gated clock
  // These gates and the later ones also open during reset, because a simulator
  // whose reset starts low sees no reset edge and would skip the reset values.
  localparam int FIELDS = 8;
  localparam logic [FIELDS-1:0][11:0] FIELD_ADDRESS = {
    ADDRESS_WIN_HEIGHT,
    ADDRESS_WIN_WIDTH,
    ADDRESS_WIN_PAGE_WIDTH,
    ADDRESS_WIN_START,
    ADDRESS_SPARE_BASE,
    ADDRESS_ACTIVE_LINES,
    ADDRESS_BLANK_LINES,
    ADDRESS_GRAM_BASE
  };

  logic [FIELDS-1:0] field_clk;

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    clock_gate u_field_gate (
      .clk         (apb_clk),
      .enable      ((write_enable && (apb_paddr == FIELD_ADDRESS[field])) || !apb_rst_n),
      .test_enable (test_enable),
      .gated_clk   (field_clk[field])
    );
  end

  always_ff @(posedge field_clk[0] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      gram_base <= 20'd0;
    end else begin
      gram_base <= apb_pwdata[19:0];
    end
  end

  always_ff @(posedge field_clk[1] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      blank_lines <= 12'd60;
    end else begin
      blank_lines <= apb_pwdata[11:0];
    end
  end

  always_ff @(posedge field_clk[2] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      active_lines <= 12'd3200;
    end else begin
      active_lines <= apb_pwdata[11:0];
    end
  end

  always_ff @(posedge field_clk[3] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      spare_base <= SPARE_BASE_RESET;
    end else begin
      spare_base <= apb_pwdata[19:0];
    end
  end

  always_ff @(posedge field_clk[4] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_start <= 23'd0;
    end else begin
      window_start <= apb_pwdata[22:0];
    end
  end

  always_ff @(posedge field_clk[5] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      page_width <= 11'd1440;
    end else begin
      page_width <= apb_pwdata[10:0];
    end
  end

  always_ff @(posedge field_clk[6] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_width <= 11'd0;
    end else begin
      window_width <= apb_pwdata[10:0];
    end
  end

  always_ff @(posedge field_clk[7] or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_height <= 12'd0;
    end else begin
      window_height <= apb_pwdata[11:0];
    end
  end

  // start, busy and the handshake requests
  logic status_write;
  logic start_accepted;

  assign status_write = write_enable && (apb_paddr == ADDRESS_STATUS);
  assign start_accepted = start_request && !status_busy && core_up && window_fits;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      start_waiting <= 1'b0;
      config_dirty <= 1'b0;
    end else begin
      if (config_write || core_restarted) begin
        config_dirty <= 1'b1;
      end else if (send_ready) begin
        config_dirty <= 1'b0;
      end

      if (start_accepted) begin
        start_waiting <= 1'b1;
      end else if (send_ready || core_restarted) begin
        start_waiting <= 1'b0;
      end

      if (start_accepted) begin
        busy <= 1'b1;
      end else if (done_event || aborted_event || core_restarted) begin
        busy <= 1'b0;
      end
    end
  end

  // sticky status bits, an event wins over a clear in the same cycle
  logic [5:1] clear_bits;

  assign clear_bits = status_write ? apb_pwdata[5:1] : 5'd0;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      done <= 1'b0;
      aborted <= 1'b0;
      torn <= 1'b0;
      underrun <= 1'b0;
      window_error <= 1'b0;
    end else begin
      done <= done_event || (done && !clear_bits[1]);
      aborted <= aborted_event || (core_restarted && busy) || (aborted && !clear_bits[2]);
      torn <= (!core_up && home_write_seen) || (torn && !clear_bits[3]);
      underrun <= underrun_event || (underrun && !clear_bits[4]);
      window_error <= (start_request && !status_busy && core_up && !window_fits) || (window_error && !clear_bits[5]);
    end
  end

  // underrun count, saturating
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (apb_clk),
    .enable      (clear_bits[4] || (underrun_event && (underrun_count != 16'hFFFF)) || !apb_rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      underrun_count <= 16'd0;
    end else if (clear_bits[4]) begin
      underrun_count <= underrun_event ? 16'd1 : 16'd0;
    end else begin
      underrun_count <= underrun_count + 16'd1;
    end
  end

  // read data and response
  logic [31:0] read_value;

  always_comb begin
    case (apb_paddr)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {31'd0, scan_enable};
      ADDRESS_GRAM_BASE: read_value = {12'd0, gram_base};
      ADDRESS_BLANK_LINES: read_value = {20'd0, blank_lines};
      ADDRESS_ACTIVE_LINES: read_value = {20'd0, active_lines};
      ADDRESS_SPARE_BASE: read_value = {12'd0, spare_base};
      ADDRESS_WIN_START: read_value = {9'd0, window_start};
      ADDRESS_WIN_PAGE_WIDTH: read_value = {21'd0, page_width};
      ADDRESS_WIN_WIDTH: read_value = {21'd0, window_width};
      ADDRESS_WIN_HEIGHT: read_value = {20'd0, window_height};
      ADDRESS_STATUS: read_value = {20'd0, spares_in_use, 1'b0, copy_running, window_error, underrun, torn, aborted, done, status_busy};
      ADDRESS_UNDERRUN_COUNT: read_value = {16'd0, underrun_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access && (!mapped || refused);
    end
  end

  // read data, loaded in each access and 0 after a write
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (apb_clk),
    .enable      (access || !apb_rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
    end
  end

endmodule
