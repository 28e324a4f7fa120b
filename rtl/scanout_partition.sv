// Scanout partition
module scanout_partition (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pf_valid,
  input  logic        pf_bank,
  input  logic [1:0]  pf_slot,
  input  logic [3:0]  pf_word,
  input  logic [63:0] pf_data,
  input  logic        line_start,
  input  logic        line_bank,
  input  logic [2:0]  line_in_slice,
  input  logic        line_discard,
  input  logic        line_release,
  input  logic        line_show,
  input  logic        cfg_scan_enable,
  output logic [1:0]  stat_bank_busy,
  output logic [59:0] sd_data,
  output logic        sd_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  import superion_pkg::*;

  localparam int IDLE_HOLD = 15;

  // The flow stitches the chains, so the outputs are tied low here
  assign scan_out = 2'b00;

  // register the boundary inputs
  logic        pf_valid_q;
  logic        pf_bank_q;
  logic [1:0]  pf_slot_q;
  logic [3:0]  pf_word_q;
  logic [63:0] pf_data_q;
  logic        line_start_q;
  logic        line_bank_q;
  logic [2:0]  line_in_slice_q;
  logic        line_discard_q;
  logic        line_release_q;
  logic        line_show_q;
  logic        cfg_scan_enable_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pf_valid_q <= 1'b0;
      line_start_q <= 1'b0;
      line_bank_q <= 1'b0;
      line_in_slice_q <= 3'd0;
      line_discard_q <= 1'b0;
      line_release_q <= 1'b0;
      line_show_q <= 1'b0;
      cfg_scan_enable_q <= 1'b0;
    end else begin
      pf_valid_q <= pf_valid;
      line_start_q <= line_start;
      line_bank_q <= line_bank;
      line_in_slice_q <= line_in_slice;
      line_discard_q <= line_discard;
      line_release_q <= line_release;
      line_show_q <= line_show;
      cfg_scan_enable_q <= cfg_scan_enable;
    end
  end

  // Hold each prefetched word and its place until the next word
  logic pf_data_clk;

  // The gate also opens during reset, so that its registers take the reset at a clock edge even where a simulation sees no falling edge of it.
  clock_gate u_pf_data_gate (
    .clk         (core_clk),
    .enable      (pf_valid || !core_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (pf_data_clk)
  );

  always_ff @(posedge pf_data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pf_bank_q <= 1'b0;
      pf_slot_q <= 2'd0;
      pf_word_q <= 4'd0;
    end else begin
      pf_bank_q <= pf_bank;
      pf_slot_q <= pf_slot;
      pf_word_q <= pf_word;
    end
  end

  always_ff @(posedge pf_data_clk) begin
    pf_data_q <= pf_data;
  end

  // buffer the prefetched words
  logic [LANES-1:0]      read_request;
  logic [LANES-1:0][7:0] read_address;
  logic [LANES-1:0]      read_grant;
  logic [LANES-1:0]      read_valid;
  logic [31:0]           read_data;

  input_buffer u_input_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .word_valid   (pf_valid_q),
    .word_bank    (pf_bank_q),
    .word_slot    (pf_slot_q),
    .word_index   (pf_word_q),
    .word_data    (pf_data_q),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // feed, gate and decode each lane
  logic [LANES-1:0]       pixel_valid;
  logic [LANES-1:0]       pixel_ready;
  logic [LANES-1:0][29:0] pixel_data;
  logic [LANES-1:0][1:0]  lane_bank_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        cmd_valid;
    logic        cmd_ready;
    logic [2:0]  cmd_line;
    logic [1:0]  cmd_slice;
    logic        word_valid;
    logic        word_ready;
    logic [63:0] word_data;
    logic        feed_active;
    logic        decoder_busy;
    logic        decoder_busy_q;
    logic [3:0]  idle_count;
    logic        clock_enable;
    logic        lane_clk;

    lane_feed #(.LANE(lane)) u_feed (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .line_start    (line_start_q),
      .line_bank     (line_bank_q),
      .line_in_slice (line_in_slice_q),
      .read_request  (read_request[lane]),
      .read_address  (read_address[lane]),
      .read_grant    (read_grant[lane]),
      .read_valid    (read_valid[lane]),
      .read_data     (read_data),
      .cmd_valid     (cmd_valid),
      .cmd_ready     (cmd_ready),
      .cmd_line      (cmd_line),
      .cmd_slice     (cmd_slice),
      .word_valid    (word_valid),
      .word_ready    (word_ready),
      .word_data     (word_data),
      .bank_busy     (lane_bank_busy[lane]),
      .active        (feed_active),
      .test_enable   (scan_mode)
    );

    // Keep the lane clock running for a few cycles after the last activity,
    // so that the previous-line write behind the last pixel still lands.
    // The line start opens the gate in the cycle in which the feed first
    // offers the line's command, since the feed is active only from then
    // and the registered enable would open the gate a cycle too late for a
    // lane whose clock was stopped.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        decoder_busy_q <= 1'b0;
        idle_count <= 4'd0;
        clock_enable <= 1'b1;
      end else begin
        decoder_busy_q <= decoder_busy;
        if (cfg_scan_enable_q || feed_active || decoder_busy_q || pixel_valid[lane]) begin
          idle_count <= 4'(IDLE_HOLD);
        end else if (idle_count != 4'd0) begin
          idle_count <= idle_count - 4'd1;
        end
        clock_enable <= cfg_scan_enable_q || line_start_q || feed_active || decoder_busy_q || (idle_count != 4'd0);
      end
    end

    clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (clock_enable),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk)
    );

    decoder_lane #(.SLICES(LANE_SLICES)) u_decoder (
      .clk         (lane_clk),
      .rst_n       (core_rst_n),
      .cmd_valid   (cmd_valid),
      .cmd_ready   (cmd_ready),
      .cmd_line    (cmd_line),
      .cmd_slice   (cmd_slice),
      .word_valid  (word_valid),
      .word_ready  (word_ready),
      .word_data   (word_data),
      .pixel_valid (pixel_valid[lane]),
      .pixel_ready (pixel_ready[lane]),
      .pixel_data  (pixel_data[lane]),
      .busy        (decoder_busy),
      .test_enable (scan_mode)
    );
  end

  // pack pixels for the source drivers
  sd_formatter u_formatter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .line_start   (line_start_q),
    .line_discard (line_discard_q),
    .line_release (line_release_q),
    .line_show    (line_show_q),
    .pixel_valid  (pixel_valid),
    .pixel_ready  (pixel_ready),
    .pixel_data   (pixel_data),
    .sd_data      (sd_data),
    .sd_valid     (sd_valid),
    .test_enable  (scan_mode)
  );

  // report banks still being read
  logic [1:0] bank_busy;

  always_comb begin
    bank_busy = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      bank_busy = bank_busy | lane_bank_busy[lane];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_bank_busy <= 2'b00;
    end else begin
      stat_bank_busy <= bank_busy;
    end
  end

endmodule
