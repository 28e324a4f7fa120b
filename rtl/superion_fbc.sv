// Superion-FBC top level
module superion_fbc (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         line_strobe,
  input  logic         line_first,
  output logic         gram_req,
  output logic         gram_we,
  output logic [19:0]  gram_addr,
  output logic [63:0]  gram_wdata,
  input  logic         gram_ready,
  input  logic         gram_rvalid,
  input  logic [63:0]  gram_rdata,
  output logic [239:0] sd_data,
  output logic [3:0]   sd_valid,
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [29:0]  host_pixel,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  import superion_pkg::*;

  // synchronize the domain resets
  logic core_reset_n;
  logic host_reset_n;
  logic apb_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_n     (host_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_reset_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_n)
  );

  // register the core reset for each region
  // The regions leave reset together, one cycle after the synchronizer. The
  // crossing logic in the registers and the host FIFO keeps the synchronized
  // reset, and the recompress engine holds the stages of its own region and
  // its two lanes.
  logic                  control_reset_n;
  logic [PARTITIONS-1:0] partition_reset_n;

  reset_stage u_control_reset (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_mode (scan_mode),
    .clear     (1'b0),
    .rst_n_out (control_reset_n)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition_reset
    reset_stage u_stage (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .scan_mode (scan_mode),
      .clear     (1'b0),
      .rst_n_out (partition_reset_n[p])
    );
  end

  // decode the registers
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
  logic        win_done;
  logic        win_aborted;
  logic        engine_active;
  logic        home_write;
  logic        stat_underrun;
  logic        copy_active;
  logic        copy_under_way;
  logic [8:0]  copy_row;
  logic [3:0]  spares_gray;

  apb_registers u_registers (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_reset_n),
    .test_enable      (scan_mode),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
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
    .stat_active      (engine_active),
    .stat_home_write  (home_write),
    .stat_underrun    (stat_underrun),
    .stat_copy        (copy_under_way),
    .stat_spares_gray (spares_gray)
  );

  // recompress host windows
  logic [19:0]        frame_gram_base;
  logic               rc_req;
  logic               rc_we;
  logic [19:0]        rc_addr;
  logic [63:0]        rc_wdata;
  logic               rc_gnt;
  logic               rc_rvalid;
  logic [63:0]        gram_read_data;
  logic signed [12:0] prefetch_line;
  logic               prefetch_active;
  logic               writeback_active;
  logic [8:0]         writeback_row;

  recompress_engine u_recompress (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_reset_n),
    .apb_rst_n        (apb_rst_n),
    .scan_mode        (scan_mode),
    .host_valid       (host_valid),
    .host_ready       (host_ready),
    .host_pixel       (host_pixel),
    .win_start        (win_start),
    .win_x            (win_x),
    .win_y            (win_y),
    .win_width        (win_width),
    .win_height       (win_height),
    .win_abort        (win_abort),
    .cfg_gram_base    (cfg_gram_base),
    .cfg_spare_base   (cfg_spare_base),
    .frame_gram_base  (frame_gram_base),
    .win_done         (win_done),
    .win_aborted      (win_aborted),
    .engine_active    (engine_active),
    .home_write       (home_write),
    .rc_req           (rc_req),
    .rc_we            (rc_we),
    .rc_addr          (rc_addr),
    .rc_wdata         (rc_wdata),
    .rc_gnt           (rc_gnt),
    .rc_rvalid        (rc_rvalid),
    .rc_rdata         (gram_read_data),
    .prefetch_line    (prefetch_line),
    .prefetch_active  (prefetch_active),
    .writeback_active (writeback_active),
    .writeback_row    (writeback_row),
    .copy_active      (copy_active),
    .copy_under_way   (copy_under_way),
    .copy_row         (copy_row),
    .spares_gray      (spares_gray)
  );

  // share the GRAM port
  logic        pf_req;
  logic [19:0] pf_addr;
  logic        pf_urgent;
  logic        pf_gnt;
  logic        pf_rvalid;

  gram_port u_gram_port (
    .clk         (core_clk),
    .rst_n       (control_reset_n),
    .test_enable (scan_mode),
    .pf_req      (pf_req),
    .pf_addr     (pf_addr),
    .pf_urgent   (pf_urgent),
    .pf_gnt      (pf_gnt),
    .pf_rvalid   (pf_rvalid),
    .rc_req      (rc_req),
    .rc_we       (rc_we),
    .rc_addr     (rc_addr),
    .rc_wdata    (rc_wdata),
    .rc_gnt      (rc_gnt),
    .rc_rvalid   (rc_rvalid),
    .read_data   (gram_read_data),
    .gram_req    (gram_req),
    .gram_we     (gram_we),
    .gram_addr   (gram_addr),
    .gram_wdata  (gram_wdata),
    .gram_ready  (gram_ready),
    .gram_rvalid (gram_rvalid),
    .gram_rdata  (gram_rdata)
  );

  // sequence scanout
  logic [PARTITIONS-1:0]        pf_valid;
  logic [PARTITIONS-1:0]        pf_bank;
  logic [PARTITIONS-1:0][1:0]   pf_slot;
  logic [PARTITIONS-1:0][3:0]   pf_word;
  logic [PARTITIONS-1:0][63:0]  pf_data;
  logic [PARTITIONS-1:0]        line_start;
  logic [PARTITIONS-1:0]        line_bank;
  logic [PARTITIONS-1:0][2:0]   line_in_slice;
  logic [PARTITIONS-1:0]        line_discard;
  logic [PARTITIONS-1:0]        line_release;
  logic [PARTITIONS-1:0]        line_show;
  logic [PARTITIONS-1:0]        partition_scan_enable;
  logic [PARTITIONS-1:0][1:0]   bank_busy;
  logic [PARTITIONS-1:0][1:0]   bank_busy_q;

  scanout_control u_scanout_control (
    .clk                       (core_clk),
    .rst_n                     (control_reset_n),
    .test_enable               (scan_mode),
    .line_strobe               (line_strobe),
    .line_first                (line_first),
    .cfg_scan_enable           (cfg_scan_enable),
    .cfg_gram_base             (cfg_gram_base),
    .cfg_blank_lines           (cfg_blank_lines),
    .cfg_active_lines          (cfg_active_lines),
    .pf_req                    (pf_req),
    .pf_addr                   (pf_addr),
    .pf_urgent                 (pf_urgent),
    .pf_gnt                    (pf_gnt),
    .pf_rvalid                 (pf_rvalid),
    .pf_rdata                  (gram_read_data),
    .partition_pf_valid        (pf_valid),
    .partition_pf_bank         (pf_bank),
    .partition_pf_slot         (pf_slot),
    .partition_pf_word         (pf_word),
    .partition_pf_data         (pf_data),
    .partition_line_start      (line_start),
    .partition_line_bank       (line_bank),
    .partition_line_in_slice   (line_in_slice),
    .partition_line_discard    (line_discard),
    .partition_line_release    (line_release),
    .partition_line_show       (line_show),
    .partition_cfg_scan_enable (partition_scan_enable),
    .partition_bank_busy       (bank_busy_q),
    .writeback_active          (writeback_active),
    .writeback_row             (writeback_row),
    .copy_active               (copy_active),
    .copy_row                  (copy_row),
    .prefetch_line             (prefetch_line),
    .prefetch_active           (prefetch_active),
    .stat_underrun             (stat_underrun),
    .frame_gram_base           (frame_gram_base)
  );

  // capture partition status on the top side of the boundary
  always_ff @(posedge core_clk or negedge control_reset_n) begin
    if (!control_reset_n) begin
      bank_busy_q <= '0;
    end else begin
      bank_busy_q <= bank_busy;
    end
  end

  // decode four slice columns in each partition
  scanout_partition u_partition0 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[0]),
    .pf_valid        (pf_valid[0]),
    .pf_bank         (pf_bank[0]),
    .pf_slot         (pf_slot[0]),
    .pf_word         (pf_word[0]),
    .pf_data         (pf_data[0]),
    .line_start      (line_start[0]),
    .line_bank       (line_bank[0]),
    .line_in_slice   (line_in_slice[0]),
    .line_discard    (line_discard[0]),
    .line_release    (line_release[0]),
    .line_show       (line_show[0]),
    .cfg_scan_enable (partition_scan_enable[0]),
    .stat_bank_busy  (bank_busy[0]),
    .sd_data         (sd_data[59:0]),
    .sd_valid        (sd_valid[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  scanout_partition u_partition1 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[1]),
    .pf_valid        (pf_valid[1]),
    .pf_bank         (pf_bank[1]),
    .pf_slot         (pf_slot[1]),
    .pf_word         (pf_word[1]),
    .pf_data         (pf_data[1]),
    .line_start      (line_start[1]),
    .line_bank       (line_bank[1]),
    .line_in_slice   (line_in_slice[1]),
    .line_discard    (line_discard[1]),
    .line_release    (line_release[1]),
    .line_show       (line_show[1]),
    .cfg_scan_enable (partition_scan_enable[1]),
    .stat_bank_busy  (bank_busy[1]),
    .sd_data         (sd_data[119:60]),
    .sd_valid        (sd_valid[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  scanout_partition u_partition2 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[2]),
    .pf_valid        (pf_valid[2]),
    .pf_bank         (pf_bank[2]),
    .pf_slot         (pf_slot[2]),
    .pf_word         (pf_word[2]),
    .pf_data         (pf_data[2]),
    .line_start      (line_start[2]),
    .line_bank       (line_bank[2]),
    .line_in_slice   (line_in_slice[2]),
    .line_discard    (line_discard[2]),
    .line_release    (line_release[2]),
    .line_show       (line_show[2]),
    .cfg_scan_enable (partition_scan_enable[2]),
    .stat_bank_busy  (bank_busy[2]),
    .sd_data         (sd_data[179:120]),
    .sd_valid        (sd_valid[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  scanout_partition u_partition3 (
    .core_clk        (core_clk),
    .core_rst_n      (partition_reset_n[3]),
    .pf_valid        (pf_valid[3]),
    .pf_bank         (pf_bank[3]),
    .pf_slot         (pf_slot[3]),
    .pf_word         (pf_word[3]),
    .pf_data         (pf_data[3]),
    .line_start      (line_start[3]),
    .line_bank       (line_bank[3]),
    .line_in_slice   (line_in_slice[3]),
    .line_discard    (line_discard[3]),
    .line_release    (line_release[3]),
    .line_show       (line_show[3]),
    .cfg_scan_enable (partition_scan_enable[3]),
    .stat_bank_busy  (bank_busy[3]),
    .sd_data         (sd_data[239:180]),
    .sd_valid        (sd_valid[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // The flow stitches the top's own chains onto these ports
  assign scan_out[18:8] = 11'd0;

endmodule
