// Recompress engine
module recompress_engine (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               host_clk,
  input  logic               host_rst_n,
  input  logic               apb_rst_n,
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
  input  logic [19:0]        cfg_spare_base,
  input  logic [19:0]        frame_gram_base,
  output logic               win_done,
  output logic               win_aborted,
  output logic               engine_active,
  output logic               home_write,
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
  output logic [8:0]         writeback_row,
  output logic               copy_active,
  output logic               copy_under_way,
  output logic [8:0]         copy_row,
  output logic [3:0]         spares_gray
);

  localparam int SLOTS = 4;
  localparam int READ_CREDITS = 8;
  localparam int COPY_CREDITS = 8;
  localparam int SPARES = superion_pkg::SPARE_SLOTS;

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
  logic   begin_window;
  logic   start_pending;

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

  // A start waits here while an aborted window drains, and until scanout
  // takes a new GRAM_BASE at line_first, so that both address one frame.
  // A host reset aborts a start that waits or arrives, and reports it. A
  // start that begins during the host reset ends as an aborted window.
  logic   start_cancel;

  assign begin_window = (state == IDLE) && (win_start || start_pending) && !win_abort && (frame_gram_base == cfg_gram_base);
  assign start_cancel = (win_start || start_pending) && !win_abort && !writer_up && !begin_window;

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      start_pending <= 1'b0;
    end else if (begin_window || win_abort || start_cancel) begin
      start_pending <= 1'b0;
    end else if (win_start) begin
      start_pending <= 1'b1;
    end
  end

  // host pixels
  logic        host_pixel_valid;
  logic        host_pixel_ready;
  logic [29:0] host_pixel_data;
  logic        writer_up;
  logic        host_flushing;

  host_fifo u_host_fifo (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .apb_rst_n   (apb_rst_n),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_pixel  (host_pixel),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (scan_mode),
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
  logic [3:0]  walk_column;
  logic [19:0] window_base;
  logic [2:0]  walk_first_line;
  logic [2:0]  walk_last_line;
  logic [6:0]  walk_first_x;
  logic [6:0]  walk_last_x;
  logic        walk_last;

  window_walker u_walker (
    .clk              (core_clk),
    .rst_n            (engine_rst_n),
    .test_enable      (scan_mode),
    .clear            (clear),
    .start            (begin_window),
    .win_x            (win_x),
    .win_y            (win_y),
    .win_width        (win_width),
    .win_height       (win_height),
    .gram_base        (cfg_gram_base),
    .slice_valid      (walk_valid),
    .slice_taken      (walk_taken),
    .slice_address    (walk_address),
    .slice_row        (walk_row),
    .slice_column     (walk_column),
    .slice_first_line (walk_first_line),
    .slice_last_line  (walk_last_line),
    .slice_first_x    (walk_first_x),
    .slice_last_x     (walk_last_x),
    .slice_last       (walk_last),
    .window_base      (window_base)
  );

  logic [SLOTS-1:0][19:0] slice_address;
  logic [SLOTS-1:0][8:0] slice_row;
  logic [SLOTS-1:0][3:0] slice_column;
  logic [SLOTS-1:0][2:0] slice_first_line;
  logic [SLOTS-1:0][2:0] slice_last_line;
  logic [SLOTS-1:0][6:0] slice_first_x;
  logic [SLOTS-1:0][6:0] slice_last_x;
  logic [SLOTS-1:0] slice_last;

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

  // slice table, each slot on its own gated clock
  // The tables are packed arrays, because unpacked ones written under several
  // clocks are read by the mutant proofs as memories they cannot model.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (walk_taken && (allocated[1:0] == 2'(slot))),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slice_address[slot] <= walk_address;
      slice_row[slot] <= walk_row;
      slice_column[slot] <= walk_column;
      slice_first_line[slot] <= walk_first_line;
      slice_last_line[slot] <= walk_last_line;
      slice_first_x[slot] <= walk_first_x;
      slice_last_x[slot] <= walk_last_x;
      slice_last[slot] <= walk_last;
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

  // The grant comes late from the port pin. Only the next request, the
  // read count and the two write queues follow it in the same cycle, and the
  // rest of the bookkeeping follows this registered copy.
  logic        granted;
  logic        rc_copy;
  logic        request_last;
  logic        grant_seen;
  logic        grant_write;
  logic        grant_copy;
  logic        grant_last;

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      grant_seen <= 1'b0;
      grant_write <= 1'b0;
      grant_copy <= 1'b0;
      grant_last <= 1'b0;
    end else begin
      grant_seen <= granted;
      grant_write <= rc_we;
      grant_copy <= rc_copy;
      grant_last <= request_last;
    end
  end

  // tell returning read words apart, 1 for a copy
  logic [15:0] return_tags;
  logic [3:0]  tag_write;
  logic [3:0]  tag_read;
  logic        return_copy;

  assign return_copy = return_tags[tag_read];

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      return_tags <= '0;
      tag_write <= 4'd0;
      tag_read <= 4'd0;
    end else begin
      if (grant_seen && !grant_write) begin
        return_tags[tag_write] <= grant_copy;
        tag_write <= tag_write + 4'd1;
      end
      if (rc_rvalid) begin
        tag_read <= tag_read + 4'd1;
      end
    end
  end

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
    .clk         (core_clk),
    .rst_n       (engine_rst_n),
    .test_enable (scan_mode),
    .clear       (clear),
    .push        (rc_rvalid && !return_copy && running),
    .push_data   (rc_rdata),
    .pop         (word_pop),
    .valid       (word_valid),
    .head        (word_data),
    .count       (word_count)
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
    .busy        (),
    .test_enable (scan_mode)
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
    .test_enable      (scan_mode),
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
    .test_enable    (scan_mode),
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
  logic       record_held_next;
  logic [1:0] writeback_index;
  logic       word_blocked;
  logic       word_stored;
  logic [6:0] stored_words;
  logic [6:0] record_words;
  logic       send_start;
  logic       writeback_done;
  logic       out_valid;
  logic       out_next_valid;
  logic       out_ready;
  logic [63:0] out_data;

  assign writeback_index = writeback_slice[1:0];
  assign record_held = (writeback_slice != stored_slice);
  assign record_held_next = (3'(stored_slice - writeback_slice) > 3'd1);
  assign record_words = 7'd112 - 7'(slice_first_line[stored_slice[1:0]]) * 7'd14;

  record_buffer u_record_buffer (
    .clk             (core_clk),
    .rst_n           (engine_rst_n),
    .test_enable     (scan_mode),
    .clear           (clear),
    .word_valid      (coded_valid),
    .word_ready      (coded_ready),
    .word_line       (coded_line),
    .word_index      (coded_index),
    .word_data       (coded_data),
    .word_blocked    (word_blocked),
    .word_stored     (word_stored),
    .held            (record_held),
    .held_next       (record_held_next),
    .held_written    (writeback_done),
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

  // zone of a row: the prefetch fetches lines 8r - 1 to 8r + 7
  logic signed [13:0] prefetch_position;
  logic signed [13:0] row_top;
  logic               prefetch_in_row;

  assign prefetch_position = {prefetch_line[12], prefetch_line};
  assign row_top = $signed({2'b00, slice_row[writeback_index], 3'b000});
  assign prefetch_in_row = prefetch_active
                        && (prefetch_position >= (row_top - 14'sd1))
                        && (prefetch_position <= (row_top + 14'sd7));

  // spare record slots, taken and freed in order
  logic [3:0]  spare_head;
  logic [3:0]  spare_written;
  logic [3:0]  spare_tail;
  logic [3:0]  spares_used;
  logic        spare_free;
  logic        spares_empty;
  logic [19:0] spare_base;
  logic [SPARES-1:0][3:0] spare_column;
  logic [SPARES-1:0][8:0] spare_row;
  logic [SPARES-1:0][2:0] spare_first_line;
  logic [9:0]  tail_offset;
  logic [9:0]  head_offset;
  logic        take_spare;

  assign spares_used = spare_tail - spare_head;
  assign spare_free = (spares_used != 4'(SPARES));
  assign spares_empty = (spare_tail == spare_head);
  assign tail_offset = 10'(spare_tail[2:0]) * 10'd112;
  assign head_offset = 10'(spare_head[2:0]) * 10'd112;

  // The core takes a new spare base only at a window start, when every spare is free.
  // This gate and the later ones on reset registers also open during reset, because
  // a simulator whose reset starts low sees no reset edge and would skip the reset values.
  logic spare_base_clk;

  clock_gate u_spare_base_gate (
    .clk         (core_clk),
    .enable      (begin_window || !engine_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (spare_base_clk)
  );

  always_ff @(posedge spare_base_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      spare_base <= superion_pkg::SPARE_BASE_RESET;
    end else begin
      spare_base <= cfg_spare_base;
    end
  end

  // write-back: home outside the zone of the record's row, else to a free spare
  logic        write_active;
  logic        write_to_spare;
  logic [19:0] writeback_base;
  logic [6:0]  writeback_position;
  logic        last_written;
  logic        window_done;

  assign send_start = running && record_held && !write_active && (!prefetch_in_row || spare_free);
  assign take_spare = send_start && prefetch_in_row;

  // GRAM requests: held until granted, reads only with room in their FIFO
  logic [6:0]  read_word;
  logic [19:0] read_address;
  logic [2:0]  next_read_slice;
  logic [19:0] next_slice_address;
  logic [1:0]  read_index;
  logic [3:0]  read_reserved;
  logic [4:0]  reads_outstanding;
  logic        read_hazard;
  logic        read_candidate;
  logic        write_candidate;
  logic        write_first;
  logic        load;
  logic        pick_read;
  logic        pick_write;
  logic        pick_copy;
  logic        load_read;
  logic        load_write;
  logic        load_copy;
  logic        load_copy_read;
  logic        load_copy_write;

  // copy state
  logic        copy_start;
  logic        copy_cancel;
  logic        drop_spare;
  logic        dropping;
  logic        copy_setup;
  logic        copy_done;
  logic        copy_pop;
  logic        copy_valid;
  logic [3:0]  copy_count;
  logic [63:0] copy_data;
  logic [3:0]  copy_reserved;
  logic [6:0]  copy_offset;
  logic [6:0]  copy_read_left;
  logic [6:0]  copy_write_left;
  logic [19:0] copy_read_address;
  logic [19:0] copy_write_address;
  logic        copy_write_candidate;
  logic        copy_read_candidate;
  logic        copy_candidate;
  logic        copy_first;
  logic        copy_read_loaded;
  logic        copy_write_loaded;
  logic [19:0] copy_read_next;
  logic [19:0] copy_write_next;

  assign read_index = read_slice[1:0];
  assign read_hazard = record_held && (slice_address[writeback_index] == slice_address[read_index]);
  assign read_candidate = running && (read_slice != allocated) && (read_reserved < 4'(READ_CREDITS)) && !read_hazard;
  assign write_candidate = write_active && ((rc_req && rc_we && !rc_copy) ? out_next_valid : out_valid);
  assign write_first = word_blocked || !running || (writeback_active && prefetch_in_row);
  assign copy_write_candidate = copy_active && !copy_write_loaded && ((rc_req && rc_we && rc_copy) ? (copy_count > 4'd1) : copy_valid);
  assign copy_read_candidate = copy_active && !copy_setup && !copy_read_loaded && (copy_read_left != 7'd0) && (copy_reserved < 4'(COPY_CREDITS));
  assign copy_candidate = copy_write_candidate || copy_read_candidate;

  // port order: an urgent write home, then reads, the engine's write and the copy
  // The grant arrives late from the port pin, so it only gates the choice made here.
  assign pick_write = write_candidate && (write_first || (!(copy_candidate && copy_first) && !read_candidate));
  assign pick_copy = copy_candidate && !pick_write && (copy_first || (!read_candidate && !write_candidate));
  assign pick_read = read_candidate && !pick_write && !pick_copy;
  assign load = !rc_req || rc_gnt;
  assign load_write = load && pick_write;
  assign load_copy = load && pick_copy;
  assign load_copy_write = load_copy && copy_write_candidate;
  assign load_copy_read = load_copy && !copy_write_candidate;
  assign load_read = load && pick_read;
  assign granted = rc_req && rc_gnt;
  assign out_ready = granted && rc_we && !rc_copy;

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      rc_req <= 1'b0;
      rc_we <= 1'b0;
      rc_copy <= 1'b0;
      rc_addr <= 20'd0;
      request_last <= 1'b0;
    end else if (load) begin
      rc_req <= load_read || load_write || load_copy;
      rc_we <= load_write || load_copy_write;
      rc_copy <= load_copy;
      request_last <= (load_write && (writeback_position == 7'd111)) || (load_copy_write && (copy_write_left == 7'd1));
      if (load_write) begin
        rc_addr <= writeback_base + 20'(writeback_position);
      end else if (load_copy_write) begin
        rc_addr <= copy_write_address;
      end else if (load_copy_read) begin
        rc_addr <= copy_read_address;
      end else if (load_read) begin
        rc_addr <= read_address;
      end
    end
  end

  // The write data stays at the head of its queue until the port takes it,
  // so the grant only moves the queue's pointers.
  assign rc_wdata = rc_copy ? copy_data : out_data;

  // read progress and credits
  // The next slice's address comes from the walker when it is taken in the same cycle.
  assign next_read_slice = read_slice + 3'd1;
  assign next_slice_address = (walk_taken && (allocated == next_read_slice)) ? walk_address : slice_address[next_read_slice[1:0]];

  // Form both next read addresses ahead, so that the late grant only selects one.
  logic [19:0] read_address_held;
  logic [19:0] read_address_taken;

  assign read_address_held = (walk_taken && (allocated == read_slice)) ? walk_address : read_address;
  assign read_address_taken = (read_word == 7'd111) ? next_slice_address : (read_address + 20'd1);

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      read_word <= 7'd0;
      read_slice <= 3'd0;
      read_address <= 20'd0;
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
            read_slice <= next_read_slice;
          end else begin
            read_word <= read_word + 7'd1;
          end
        end
        read_address <= load_read ? read_address_taken : read_address_held;
        read_reserved <= read_reserved + 4'(load_read) - 4'(word_pop);
      end
      reads_outstanding <= reads_outstanding + 5'(granted && !rc_we) - 5'(rc_rvalid);
    end
  end

  // write-back progress
  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      write_active <= 1'b0;
      writeback_active <= 1'b0;
      write_to_spare <= 1'b0;
      writeback_position <= 7'd0;
      writeback_slice <= 3'd0;
    end else begin
      if (send_start) begin
        write_active <= 1'b1;
        writeback_active <= !prefetch_in_row;
        write_to_spare <= prefetch_in_row;
        writeback_position <= 7'(slice_first_line[writeback_index]) * 7'd14;
      end else if (load_write) begin
        writeback_position <= writeback_position + 7'd1;
      end
      if (writeback_done) begin
        write_active <= 1'b0;
        writeback_active <= 1'b0;
        writeback_slice <= writeback_slice + 3'd1;
      end else if (clear) begin
        writeback_slice <= 3'd0;
      end
    end
  end

  // write-back base, loaded at the start
  logic writeback_base_clk;

  clock_gate u_writeback_base_gate (
    .clk         (core_clk),
    .enable      (send_start || !engine_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (writeback_base_clk)
  );

  always_ff @(posedge writeback_base_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      writeback_base <= 20'd0;
    end else begin
      writeback_base <= prefetch_in_row ? (spare_base + 20'(tail_offset)) : slice_address[writeback_index];
    end
  end

  assign writeback_done = grant_seen && grant_last && !grant_copy;
  assign writeback_row = slice_row[writeback_index];

  // spare slots in use
  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      spare_head <= 4'd0;
      spare_written <= 4'd0;
      spare_tail <= 4'd0;
      spares_gray <= 4'd0;
    end else begin
      if (take_spare) begin
        spare_tail <= spare_tail + 4'd1;
      end
      if (writeback_done && write_to_spare) begin
        spare_written <= spare_written + 4'd1;
      end
      if (copy_done || drop_spare) begin
        spare_head <= spare_head + 4'd1;
      end
      spares_gray <= spares_used ^ (spares_used >> 1);
    end
  end

  // spare table, each spare on its own gated clock
  for (genvar spare = 0; spare < SPARES; spare++) begin : g_spare
    logic spare_clk;

    clock_gate u_spare_gate (
      .clk         (core_clk),
      .enable      (take_spare && (spare_tail[2:0] == 3'(spare))),
      .test_enable (scan_mode),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_column[spare] <= slice_column[writeback_index];
      spare_row[spare] <= slice_row[writeback_index];
      spare_first_line[spare] <= slice_first_line[writeback_index];
    end
  end

  // copies home, one at a time and oldest first, each started outside the
  // zone of its row
  logic signed [13:0] head_top;
  logic signed [13:0] copy_top;
  logic               head_in_row;

  assign head_top = $signed({2'b00, spare_row[spare_head[2:0]], 3'b000});
  assign head_in_row = prefetch_active
                    && (prefetch_position >= (head_top - 14'sd1))
                    && (prefetch_position <= (head_top + 14'sd7));
  assign copy_top = $signed({2'b00, copy_row, 3'b000});
  assign copy_first = prefetch_active
                   && (prefetch_position >= (copy_top - 14'sd1))
                   && (prefetch_position <= (copy_top + 14'sd7));
  assign copy_start = !copy_active && (spare_head != spare_written) && !head_in_row && !dropping;

  // An abort drops a copy that has not read its spare yet, with the spares
  // behind it, one a cycle so that the Gray count steps by one.
  assign copy_cancel = dropping && copy_active && !copy_under_way && !load_copy_read;
  assign drop_spare = dropping && !write_active && !copy_active && !spares_empty;
  assign copy_pop = granted && rc_we && rc_copy;
  assign copy_done = grant_seen && grant_last && grant_copy;

  flop_fifo #(
    .WIDTH (64),
    .DEPTH (COPY_CREDITS)
  ) u_copy_fifo (
    .clk         (core_clk),
    .rst_n       (engine_rst_n),
    .test_enable (scan_mode),
    .clear       (1'b0),
    .push        (rc_rvalid && return_copy),
    .push_data   (rc_rdata),
    .pop         (copy_pop),
    .valid       (copy_valid),
    .head        (copy_data),
    .count       (copy_count)
  );

  // The first-line offset is added in the cycle after the start, to keep it
  // off the paths from the spare table. A copy read or write is loaded at
  // most every other cycle and its counters move in the cycle after, which
  // keeps them off the late grant without slowing the copy, whose reads and
  // writes alternate.
  assign copy_read_next = copy_read_address + (copy_setup ? 20'(copy_offset) : 20'd1);
  assign copy_write_next = copy_write_address + (copy_setup ? 20'(copy_offset) : 20'd1);

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      copy_active <= 1'b0;
      copy_setup <= 1'b0;
      copy_read_loaded <= 1'b0;
      copy_write_loaded <= 1'b0;
      copy_read_left <= 7'd0;
      copy_write_left <= 7'd0;
      copy_reserved <= 4'd0;
    end else begin
      copy_read_loaded <= load_copy_read;
      copy_write_loaded <= load_copy_write;
      if (copy_start) begin
        copy_active <= 1'b1;
        copy_setup <= 1'b1;
        copy_read_left <= 7'd112 - 7'(spare_first_line[spare_head[2:0]]) * 7'd14;
        copy_write_left <= 7'd112 - 7'(spare_first_line[spare_head[2:0]]) * 7'd14;
      end else begin
        copy_setup <= 1'b0;
        if (copy_read_loaded) begin
          copy_read_left <= copy_read_left - 7'd1;
        end
        if (copy_write_loaded) begin
          copy_write_left <= copy_write_left - 7'd1;
        end
      end
      if (copy_done || copy_cancel) begin
        copy_active <= 1'b0;
      end
      copy_reserved <= copy_reserved + 4'(copy_read_loaded) - 4'(copy_pop);
    end
  end

  // The home of the oldest spare follows from its row and column, because
  // the window's GRAM_BASE holds while any spare is in use.
  logic [8:0]  head_row;
  logic [3:0]  head_column;
  logic [19:0] head_home;

  assign head_row = spare_row[spare_head[2:0]];
  assign head_column = spare_column[spare_head[2:0]];
  assign head_home = window_base + {head_row, 11'd0} - {3'd0, head_row, 8'd0} + 20'(head_column) * 20'd112;

  // copy row, offset and addresses, on clocks gated by their loads
  logic copy_start_clk;
  logic copy_read_clk;
  logic copy_write_clk;

  clock_gate u_copy_start_gate (
    .clk         (core_clk),
    .enable      (copy_start || !engine_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (copy_start_clk)
  );

  clock_gate u_copy_read_gate (
    .clk         (core_clk),
    .enable      (copy_start || copy_setup || copy_read_loaded || !engine_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (copy_read_clk)
  );

  clock_gate u_copy_write_gate (
    .clk         (core_clk),
    .enable      (copy_start || copy_setup || copy_write_loaded || !engine_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (copy_write_clk)
  );

  always_ff @(posedge copy_start_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      copy_row <= 9'd0;
      copy_offset <= 7'd0;
    end else begin
      copy_row <= spare_row[spare_head[2:0]];
      copy_offset <= 7'(spare_first_line[spare_head[2:0]]) * 7'd14;
    end
  end

  always_ff @(posedge copy_read_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      copy_read_address <= 20'd0;
    end else if (copy_start) begin
      copy_read_address <= spare_base + 20'(head_offset);
    end else begin
      copy_read_address <= copy_read_next;
    end
  end

  always_ff @(posedge copy_write_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      copy_write_address <= 20'd0;
    end else if (copy_start) begin
      copy_write_address <= head_home;
    end else begin
      copy_write_address <= copy_write_next;
    end
  end

  // STATUS.COPY counts a copy from its first read of the spare, not from the
  // decision, which can wait behind the engine's writes for a few hundred cycles.
  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      copy_under_way <= 1'b0;
    end else if (copy_done) begin
      copy_under_way <= 1'b0;
    end else if (load_copy_read) begin
      copy_under_way <= 1'b1;
    end
  end

  // A window is done once its last record is home, after any copies.
  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      last_written <= 1'b0;
    end else if (begin_window || clear) begin
      last_written <= 1'b0;
    end else if (writeback_done && slice_last[writeback_index] && running) begin
      last_written <= 1'b1;
    end
  end

  assign window_done = running && last_written && spares_empty;

  // window control and aborts
  logic       abort_request;
  logic       apb_abort;
  logic [1:0] settle_count;
  logic       drained;

  assign abort_request = win_abort || !writer_up;
  assign dropping = (state == DRAIN);

  // The host FIFO empties itself at an APB reset, when its write side has
  // closed, so that pixels that the host sends for the next window while the
  // drain runs are kept. The settle count below outlasts the close's crossing.
  assign drained = !write_active && !rc_req && (reads_outstanding == 5'd0) && spares_empty;
  assign lane_reset_next = ((state == DRAIN) && drained) || (state == CLEAN);

  // A window that an APB reset aborted is not reported, because its report
  // could end a window that software started after the reset.
  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      state <= IDLE;
      lane_enable <= 1'b1;
      apb_abort <= 1'b0;
      settle_count <= 2'd0;
      win_done <= 1'b0;
      win_aborted <= 1'b0;
    end else begin
      win_done <= 1'b0;
      win_aborted <= 1'b0;
      case (state)
        IDLE: begin
          lane_enable <= begin_window;
          if (begin_window) begin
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
            apb_abort <= win_abort;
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
            apb_abort <= 1'b0;
            win_aborted <= !apb_abort;
          end
        end

        default: state <= IDLE;
      endcase

      if (start_cancel) begin
        win_aborted <= 1'b1;
      end
    end
  end

  // engine-active and home-write levels for STATUS
  logic writeback_active_next;
  logic copy_active_next;

  assign writeback_active_next = send_start ? !prefetch_in_row : (writeback_active && !writeback_done);
  assign copy_active_next = copy_start || (copy_active && !copy_done && !copy_cancel);

  always_ff @(posedge core_clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      engine_active <= 1'b0;
      home_write <= 1'b0;
    end else begin
      engine_active <= begin_window || (state != IDLE);
      home_write <= writeback_active_next || copy_active_next;
    end
  end

endmodule
