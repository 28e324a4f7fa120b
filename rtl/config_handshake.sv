// Configuration and window handshake to the core clock
module config_handshake (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        test_enable,
  input  logic        send,
  output logic        ready,
  output logic        core_restarted,
  input  logic        start_in,
  input  logic        scan_enable_in,
  input  logic [19:0] gram_base_in,
  input  logic [19:0] spare_base_in,
  input  logic [11:0] blank_lines_in,
  input  logic [11:0] active_lines_in,
  input  logic [10:0] win_x_in,
  input  logic [11:0] win_y_in,
  input  logic [10:0] win_width_in,
  input  logic [11:0] win_height_in,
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
  output logic        win_abort
);

  // APB side
  logic        request;
  logic        acknowledge_apb;
  logic        wanted_apb;
  logic        wanted_apb_delayed;
  logic        apb_up;

  // Keep the carried fields free of reset, so that an APB reset during an
  // open request cannot mix reset values into what the core captures.
  logic        held_start;
  logic        held_answer;
  logic        held_scan_enable;
  logic [19:0] held_gram_base;
  logic [19:0] held_spare_base;
  logic [11:0] held_blank_lines;
  logic [11:0] held_active_lines;
  logic [10:0] held_win_x;
  logic [11:0] held_win_y;
  logic [10:0] held_win_width;
  logic [11:0] held_win_height;

  // core side
  logic        request_core;
  logic        acknowledge;
  logic        wanted;
  logic        apb_up_core;
  logic        apb_up_core_delayed;

  logic        capture;
  logic        capture_window;

  assign ready = !request && !acknowledge_apb;
  assign capture = request_core && !acknowledge;
  assign capture_window = capture && held_start && apb_up_core && (held_answer || !wanted);
  assign core_restarted = wanted_apb && !wanted_apb_delayed;

  // open a request
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      wanted_apb_delayed <= 1'b0;
      apb_up <= 1'b0;
    end else begin
      wanted_apb_delayed <= wanted_apb;
      apb_up <= 1'b1;
      if (send && ready) begin
        request <= 1'b1;
      end else if (acknowledge_apb) begin
        request <= 1'b0;
      end
    end
  end

  // load the carried fields
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (apb_clk),
    .enable      (send && ready),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_start <= start_in;
    held_answer <= wanted_apb;
    held_scan_enable <= scan_enable_in;
    held_gram_base <= gram_base_in;
    held_spare_base <= spare_base_in;
    held_blank_lines <= blank_lines_in;
    held_active_lines <= active_lines_in;
    held_win_x <= win_x_in;
    held_win_y <= win_y_in;
    held_win_width <= win_width_in;
    held_win_height <= win_height_in;
  end

  sync_cell u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  sync_cell u_wanted_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (wanted),
    .q     (wanted_apb)
  );

  sync_cell u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_cell u_apb_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_up),
    .q     (apb_up_core)
  );

  // Capture a request. After a core reset only an answer to the core's own
  // call for configuration may start a window, because an older request
  // could carry a start that the registers have already reported aborted.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      wanted <= 1'b1;
      apb_up_core_delayed <= 1'b0;
      win_abort <= 1'b0;
      win_start <= 1'b0;
    end else begin
      apb_up_core_delayed <= apb_up_core;
      win_abort <= apb_up_core_delayed && !apb_up_core;
      win_start <= 1'b0;
      if (capture) begin
        acknowledge <= 1'b1;
        if (held_answer) begin
          wanted <= 1'b0;
        end
        if (capture_window) begin
          win_start <= 1'b1;
        end
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // configuration and window, on clocks gated by the capture
  // Both gates also open during reset, because a simulator whose reset starts
  // low sees no reset edge and would skip the reset values.
  logic config_clk;
  logic window_clk;

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (capture || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_scan_enable <= 1'b0;
      cfg_gram_base <= 20'd0;
      cfg_spare_base <= superion_pkg::SPARE_BASE_RESET;
      cfg_blank_lines <= 12'd60;
      cfg_active_lines <= 12'd3200;
    end else begin
      cfg_scan_enable <= held_scan_enable;
      cfg_gram_base <= held_gram_base;
      cfg_spare_base <= held_spare_base;
      cfg_blank_lines <= held_blank_lines;
      cfg_active_lines <= held_active_lines;
    end
  end

  clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (capture_window || !core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_x <= 11'd0;
      win_y <= 12'd0;
      win_width <= 11'd0;
      win_height <= 12'd0;
    end else begin
      win_x <= held_win_x;
      win_y <= held_win_y;
      win_width <= held_win_width;
      win_height <= held_win_height;
    end
  end

endmodule
