// Recompress engine
module recompress_engine (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               host_clk,
  input  logic               host_rst_n,
  input  logic               scan_mode,
  input  logic               host_valid,
  output logic               host_ready,
  input  logic [29:0]        host_pixel,
  input  logic               win_start,
  input  logic [10:0]        win_x,
  input  logic [11:0]        win_y,
  input  logic [10:0]        win_width,
  input  logic [11:0]        win_height,
  input  logic               win_abort,
  input  logic [19:0]        cfg_gram_base,
  output logic               win_done,
  output logic               win_aborted,
  output logic               win_torn,
  output logic               busy,
  output logic               rc_req,
  output logic               rc_we,
  output logic [19:0]        rc_addr,
  output logic [63:0]        rc_wdata,
  input  logic               rc_gnt,
  input  logic               rc_rvalid,
  input  logic [63:0]        rc_rdata,
  input  logic signed [12:0] prefetch_line,
  input  logic               prefetch_active,
  output logic               writeback_active,
  output logic [8:0]         writeback_row
);

  localparam int SLOTS = 4;
  localparam int READ_CREDITS = 8;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    CLEAN,
    SETTLE
  } state_t;

  state_t state;
  logic   running;
  logic   clear;

  // regional resets
  // The host FIFO stays on the synchronized reset, because its read side
  // meets the host reset in a sync_cell.
  logic engine_rst_n;
  logic lane_reset_next;
  logic decoder_rst_n;
  logic encoder_rst_n;

  reset_stage u_engine_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .clear     (1'b0),
    .rst_n_out (engine_rst_n)
  );

  // The lanes have no flush, so an aborted window resets them through their
  // reset registers, in the same cycles as a flop on lane_reset_next would.
  reset_stage u_decoder_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .clear     (lane_reset_next),
    .rst_n_out (decoder_rst_n)
  );

  reset_stage u_encoder_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .clear     (lane_reset_next),
    .rst_n_out (encoder_rst_n)
  );

  assign running = (state == RUN);
  assign clear = (state == CLEAN);
  assign busy = (state != IDLE);

  // host pixels
  logic        host_pixel_valid;
  logic        host_pixel_ready;
  logic [29:0] host_pixel_data;
  logic        writer_up;
  logic        host_flush;
  logic        host_flushing;

  host_fifo u_host_fifo (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_pixel  (host_pixel),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
    .flush       (host_flush),
    .flushing    (host_flushing),
    .writer_up   (writer_up),
    .pixel_valid (host_pixel_valid),
    .pixel_ready (host_pixel_ready),
    .pixel_data  (host_pixel_data)
  );

  // slice descriptors
  logic        walk_valid;
  logic        walk_taken;
  logic [19:0] walk_address;
  logic [8:0]  walk_row;
  logic [2:0]  walk_first_line;
  logic [2:0]  walk_last_line;
  logic [6:0]  walk_first_x;
  logic [6:0]  walk_last_x;
  logic        walk_last;

  window_walker u_walker (
    .clk              (core_clk),
    .rst_n            (engine_rst_n),
    .clear            (clear),
    .start            (win_start && (state == IDLE)),
    .win_x            (win_x),
    .win_y            (win_y),
    .win_width        (win_width),
    .win_height       (win_height),
    .gram_base        (cfg_gram_base),
    .slice_valid      (walk_valid),
    .slice_taken      (walk_taken),
    .slice_address    (walk_address),
    .slice_row        (walk_row),
    .slice_first_line (walk_first_line),
    .slice_last_line  (walk_last_line),
    .slice_first_x    (walk_first_x),
    .slice_last_x     (walk_last_x),
    .slice_last       (walk_last)
  );

  logic [19:0] slice_address [SLOTS];
  logic [8:0]  slice_row [SLOTS];
  logic [2:0]  slice_first_line [SLOTS];
  logic [2:0]  slice_last_line [SLOTS];
  logic [6:0]  slice_first_x [SLOTS];
  logic [6:0]  slice_last_x [SLOTS];
  logic        slice_last [SLOTS];

  // Each stage follows the slices with its own sequence number, one bit
  // wider than the slot index.
  logic [2:0] allocated;
  logic [2:0] read_slice;
  logic [2:0] command_slice;
  logic [2:0] merge_slice;
  logic [2:0] encode_slice;
  logic [2:0] stored_slice;
  logic [2:0] writeback_slice;
  logic [2:0] slots_used;

  assign slots_used = allocated - writeback_slice;
  assign walk_taken = running && walk_valid && (slots_used < 3'(SLOTS));

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      allocated <= 3'd0;
    end else if (clear) begin
      allocated <= 3'd0;
    end else if (walk_taken) begin
      allocated <= allocated + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_taken) begin
      slice_address[allocated[1:0]] <= walk_address;
      slice_row[allocated[1:0]] <= walk_row;
      slice_first_line[allocated[1:0]] <= walk_first_line;
      slice_last_line[allocated[1:0]] <= walk_last_line;
      slice_first_x[allocated[1:0]] <= walk_first_x;
      slice_last_x[allocated[1:0]] <= walk_last_x;
      slice_last[allocated[1:0]] <= walk_last;
    end
  end

  // lanes, clocked only while a window runs
  logic lane_clk;
  logic lane_enable;

  clock_gate u_lane_clock_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk)
  );

  // The lane clock runs during the core reset, so that the lanes see a clock
  // edge while in reset.

  // GRAM read words for the decoder
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_pop;
  logic [3:0]  word_count;

  assign word_pop = word_valid && word_ready;

  flop_fifo #(
    .WIDTH (64),
    .DEPTH (READ_CREDITS)
  ) u_word_fifo (
    .clk       (core_clk),
    .rst_n     (engine_rst_n),
    .clear     (clear),
    .push      (rc_rvalid && running),
    .push_data (rc_rdata),
    .pop       (word_pop),
    .valid     (word_valid),
    .head      (word_data),
    .count     (word_count)
  );

  // decoder commands, one for each line
  logic       command_valid;
  logic       command_ready;
  logic [2:0] command_line;

  assign command_valid = running && (command_slice != allocated);

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      command_line <= 3'd0;
      command_slice <= 3'd0;
    end else if (clear) begin
      command_line <= 3'd0;
      command_slice <= 3'd0;
    end else if (command_valid && command_ready) begin
      command_line <= command_line + 3'd1;
      if (command_line == 3'd7) begin
        command_slice <= command_slice + 3'd1;
      end
    end
  end

  logic        decoded_valid;
  logic        decoded_ready;
  logic [29:0] decoded_pixel;

  decoder_lane u_decoder (
    .clk         (lane_clk),
    .rst_n       (decoder_rst_n),
    .cmd_valid   (command_valid),
    .cmd_ready   (command_ready),
    .cmd_line    (command_line),
    .cmd_slice   (2'd0),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .pixel_valid (decoded_valid),
    .pixel_ready (decoded_ready),
    .pixel_data  (decoded_pixel),
    .busy        ()
  );

  // merge: a decoded pixel in_window the window gives way to the next host pixel
  logic [2:0]  merge_line;
  logic [6:0]  merge_column;
  logic        merge_active;
  logic        in_window;
  logic        merged_valid;
  logic        merged_ready;
  logic [29:0] merged_pixel;
  logic        merged_take;
  logic [1:0]  merge_index;

  assign merge_index = merge_slice[1:0];
  assign merge_active = running && (merge_slice != allocated);
  assign in_window = (merge_line >= slice_first_line[merge_index])
               && (merge_line <= slice_last_line[merge_index])
               && (merge_column >= slice_first_x[merge_index])
               && (merge_column <= slice_last_x[merge_index]);
  assign merged_valid = merge_active && decoded_valid && (!in_window || host_pixel_valid);
  assign merged_pixel = in_window ? host_pixel_data : decoded_pixel;
  assign merged_take = merged_valid && merged_ready;
  assign decoded_ready = merge_active && merged_ready && (!in_window || host_pixel_valid);
  assign host_pixel_ready = merge_active && merged_ready && decoded_valid && in_window;

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      merge_line <= 3'd0;
      merge_column <= 7'd0;
      merge_slice <= 3'd0;
    end else if (clear) begin
      merge_line <= 3'd0;
      merge_column <= 7'd0;
      merge_slice <= 3'd0;
    end else if (merged_take) begin
      if (merge_column == 7'd89) begin
        merge_column <= 7'd0;
        merge_line <= merge_line + 3'd1;
        if (merge_line == 3'd7) begin
          merge_slice <= merge_slice + 3'd1;
        end
      end else begin
        merge_column <= merge_column + 7'd1;
      end
    end
  end

  // merge buffer and encoder
  logic        stream_slice_valid;
  logic        stream_slice_ready;
  logic        encode_command_valid;
  logic        encode_command_ready;
  logic        stream_sent;
  logic        command_sent;
  logic        a_valid;
  logic        a_ready;
  logic [29:0] a_pixel;
  logic [29:0] a_above;
  logic        b_valid;
  logic        b_ready;
  logic [29:0] b_pixel;
  logic [1:0]  encode_index;
  logic        encode_pending;

  assign encode_index = encode_slice[1:0];
  assign encode_pending = running && (encode_slice != allocated);
  assign stream_slice_valid = encode_pending && !stream_sent;
  assign encode_command_valid = encode_pending && !command_sent;

  merge_buffer u_merge_buffer (
    .clk              (core_clk),
    .rst_n            (engine_rst_n),
    .clear            (clear),
    .pixel_valid      (merged_valid),
    .pixel_ready      (merged_ready),
    .pixel_data       (merged_pixel),
    .slice_valid      (stream_slice_valid),
    .slice_ready      (stream_slice_ready),
    .slice_first_line (slice_first_line[encode_index]),
    .a_valid          (a_valid),
    .a_ready          (a_ready),
    .a_pixel          (a_pixel),
    .a_above          (a_above),
    .b_valid          (b_valid),
    .b_ready          (b_ready),
    .b_pixel          (b_pixel)
  );

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stream_sent <= 1'b0;
      command_sent <= 1'b0;
      encode_slice <= 3'd0;
    end else if (clear) begin
      stream_sent <= 1'b0;
      command_sent <= 1'b0;
      encode_slice <= 3'd0;
    end else begin
      if ((stream_sent || (stream_slice_valid && stream_slice_ready))
          && (command_sent || (encode_command_valid && encode_command_ready))) begin
        stream_sent <= 1'b0;
        command_sent <= 1'b0;
        encode_slice <= encode_slice + 3'd1;
      end else begin
        if (stream_slice_valid && stream_slice_ready) begin
          stream_sent <= 1'b1;
        end
        if (encode_command_valid && encode_command_ready) begin
          command_sent <= 1'b1;
        end
      end
    end
  end

  logic        coded_valid;
  logic        coded_ready;
  logic [2:0]  coded_line;
  logic [3:0]  coded_index;
  logic [63:0] coded_data;

  encoder_lane u_encoder (
    .clk            (lane_clk),
    .rst_n          (encoder_rst_n),
    .cmd_valid      (encode_command_valid),
    .cmd_ready      (encode_command_ready),
    .cmd_first_line (slice_first_line[encode_index]),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_pixel        (a_pixel),
    .a_above        (a_above),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_pixel        (b_pixel),
    .word_valid     (coded_valid),
    .word_ready     (coded_ready),
    .word_line      (coded_line),
    .word_index     (coded_index),
    .word_data      (coded_data),
    .done           (),
    .busy           ()
  );

  // record buffer: a record is complete once its last word is stored
  logic       record_held;
  logic [1:0] writeback_index;
  logic       word_blocked;
  logic       word_stored;
  logic [6:0] stored_words;
  logic [6:0] record_words;
  logic       send_start;
  logic       out_valid;
  logic       out_next_valid;
  logic       out_ready;
  logic [63:0] out_data;

  assign writeback_index = writeback_slice[1:0];
  assign record_held = (writeback_slice != stored_slice);
  assign record_words = 7'd112 - 7'(slice_first_line[stored_slice[1:0]]) * 7'd14;

  record_buffer u_record_buffer (
    .clk             (core_clk),
    .rst_n           (engine_rst_n),
    .clear           (clear),
    .word_valid      (coded_valid),
    .word_ready      (coded_ready),
    .word_line       (coded_line),
    .word_index      (coded_index),
    .word_data       (coded_data),
    .word_blocked    (word_blocked),
    .word_stored     (word_stored),
    .held            (record_held),
    .held_first_line (slice_first_line[writeback_index]),
    .send_start      (send_start),
    .out_valid       (out_valid),
    .out_next_valid  (out_next_valid),
    .out_ready       (out_ready),
    .out_data        (out_data)
  );

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stored_words <= 7'd0;
      stored_slice <= 3'd0;
    end else if (clear) begin
      stored_words <= 7'd0;
      stored_slice <= 3'd0;
    end else if (word_stored) begin
      if ((stored_words + 7'd1) == record_words) begin
        stored_words <= 7'd0;
        stored_slice <= stored_slice + 3'd1;
      end else begin
        stored_words <= stored_words + 7'd1;
      end
    end
  end

  // write-back rule: start only while the prefetch is outside lines 8r - 1 to
  // 8r + 7; within one line of that range the write-back goes ahead of reads
  logic signed [13:0] prefetch_position;
  logic signed [13:0] row_top;
  logic               prefetch_in_row;
  logic               prefetch_near_row;

  assign prefetch_position = {prefetch_line[12], prefetch_line};
  assign row_top = $signed({2'b00, slice_row[writeback_index], 3'b000});
  assign prefetch_in_row = prefetch_active
                        && (prefetch_position >= (row_top - 14'sd1))
                        && (prefetch_position <= (row_top + 14'sd7));
  assign prefetch_near_row = prefetch_active
                          && (prefetch_position >= (row_top - 14'sd2))
                          && (prefetch_position <= (row_top + 14'sd7));

  logic       writeback_done;
  logic [6:0] writeback_position;
  logic       window_done;

  assign send_start = running && record_held && !writeback_active && !prefetch_in_row;

  // GRAM requests: held until granted, reads only with room in the word FIFO
  logic [6:0]  read_word;
  logic [1:0]  read_index;
  logic [3:0]  read_reserved;
  logic [4:0]  reads_outstanding;
  logic        read_hazard;
  logic        read_candidate;
  logic        write_candidate;
  logic        write_first;
  logic        load;
  logic        load_read;
  logic        load_write;
  logic        request_last;
  logic        granted;

  assign read_index = read_slice[1:0];
  assign read_hazard = record_held && (slice_address[writeback_index] == slice_address[read_index]);
  assign read_candidate = running && (read_slice != allocated) && (read_reserved < 4'(READ_CREDITS)) && !read_hazard;
  assign write_candidate = writeback_active && ((rc_req && rc_we) ? out_next_valid : out_valid);
  assign write_first = prefetch_near_row || word_blocked || !running;
  assign load = !rc_req || rc_gnt;
  assign load_write = load && write_candidate && (write_first || !read_candidate);
  assign load_read = load && read_candidate && !load_write;
  assign out_ready = granted && rc_we;
  assign granted = rc_req && rc_gnt;

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      rc_req <= 1'b0;
      rc_we <= 1'b0;
      rc_addr <= 20'd0;
      request_last <= 1'b0;
    end else if (load) begin
      rc_req <= load_read || load_write;
      rc_we <= load_write;
      request_last <= load_write && (writeback_position == 7'd111);
      if (load_write) begin
        rc_addr <= slice_address[writeback_index] + 20'(writeback_position);
      end else if (load_read) begin
        rc_addr <= slice_address[read_index] + 20'(read_word);
      end
    end
  end

  // The write data stays at the head of the record buffer's queue until the
  // port takes it, so the grant only moves the queue's pointers.
  assign rc_wdata = out_data;

  // read progress and credits
  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      read_word <= 7'd0;
      read_slice <= 3'd0;
      read_reserved <= 4'd0;
      reads_outstanding <= 5'd0;
    end else begin
      if (clear) begin
        read_word <= 7'd0;
        read_slice <= 3'd0;
        read_reserved <= 4'd0;
      end else begin
        if (load_read) begin
          if (read_word == 7'd111) begin
            read_word <= 7'd0;
            read_slice <= read_slice + 3'd1;
          end else begin
            read_word <= read_word + 7'd1;
          end
        end
        read_reserved <= read_reserved + 4'(load_read) - 4'(word_pop);
      end
      reads_outstanding <= reads_outstanding + 5'(granted && !rc_we) - 5'(rc_rvalid);
    end
  end

  // write-back progress
  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      writeback_active <= 1'b0;
      writeback_position <= 7'd0;
      writeback_slice <= 3'd0;
    end else begin
      if (send_start) begin
        writeback_active <= 1'b1;
        writeback_position <= 7'(slice_first_line[writeback_index]) * 7'd14;
      end else if (load_write) begin
        writeback_position <= writeback_position + 7'd1;
      end
      if (writeback_done) begin
        writeback_active <= 1'b0;
        writeback_slice <= writeback_slice + 3'd1;
      end else if (clear) begin
        writeback_slice <= 3'd0;
      end
    end
  end

  assign writeback_done = granted && request_last;
  assign writeback_row = slice_row[writeback_index];
  assign window_done = writeback_done && slice_last[writeback_index] && running;

  // window control and aborts
  logic abort_request;
  logic flush_host;
  logic [1:0] settle_count;

  logic drained;

  assign abort_request = win_abort || !writer_up;
  assign host_flush = clear && flush_host;
  assign drained = !writeback_active && !rc_req && (reads_outstanding == 5'd0);
  assign lane_reset_next = ((state == DRAIN) && drained) || (state == CLEAN);

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      state <= IDLE;
      lane_enable <= 1'b1;
      flush_host <= 1'b0;
      settle_count <= 2'd0;
      win_done <= 1'b0;
      win_aborted <= 1'b0;
    end else begin
      win_done <= 1'b0;
      win_aborted <= 1'b0;
      case (state)
        IDLE: begin
          lane_enable <= win_start;
          if (win_start) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (window_done) begin
            state <= IDLE;
            lane_enable <= 1'b0;
            win_done <= 1'b1;
          end else if (abort_request) begin
            state <= DRAIN;
            flush_host <= win_abort;
          end
        end

        DRAIN: begin
          if (drained) begin
            state <= CLEAN;
          end
        end

        CLEAN: begin
          state <= SETTLE;
          settle_count <= 2'd3;
        end

        SETTLE: begin
          if (settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
          end else if (!host_flushing) begin
            state <= IDLE;
            lane_enable <= 1'b0;
            flush_host <= 1'b0;
            win_aborted <= 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Keep the torn flag out of the core reset: it is set for the whole
  // write-back and reported once the core is back, so a core reset that cuts
  // a write-back still shows in STATUS.TORN. Only the host reset clears it.
  logic torn_rst_n;
  logic torn_flag;
  logic core_alive;
  logic torn_report;

  assign torn_rst_n = scan_mode ? host_rst_n : writer_up;
  assign torn_report = torn_flag && !writeback_active && core_alive;

  always_ff @(posedge core_clk or negedge torn_rst_n) begin
    if (!torn_rst_n) begin
      torn_flag <= 1'b0;
    end else if (send_start) begin
      torn_flag <= 1'b1;
    end else if (writeback_done || torn_report) begin
      torn_flag <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      core_alive <= 1'b0;
      win_torn <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      win_torn <= torn_report;
    end
  end

endmodule
