// Merge buffer: ring of 1024 merged pixels
module merge_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        pixel_valid,
  output logic        pixel_ready,
  input  logic [29:0] pixel_data,
  input  logic        slice_valid,
  output logic        slice_ready,
  input  logic [2:0]  slice_first_line,
  output logic        a_valid,
  input  logic        a_ready,
  output logic [29:0] a_pixel,
  output logic [29:0] a_above,
  output logic        b_valid,
  input  logic        b_ready,
  output logic [29:0] b_pixel
);

  // A slice takes 360 words of two pixels, and the ring holds 512 words in
  // two banks by word parity. Positions count words modulo 1024, twice the
  // ring, so that a full ring and an empty one differ.
  localparam int READERS = 3;
  localparam int READER_A = 0;
  localparam int READER_ABOVE = 1;
  localparam int READER_B = 2;

  function automatic logic [9:0] line_offset(input logic [2:0] line);
    return 10'(line) * 10'd45;
  endfunction

  // pack merged pixels into words
  logic        even_held;
  logic [29:0] even_pixel;
  logic        write_valid;
  logic [63:0] write_word;
  logic [1:0]  write_count;
  logic        write_grant;
  logic [9:0]  written;
  logic [9:0]  release_position;
  logic [9:0]  release_next;
  logic [9:0]  occupancy;
  logic        write_room;

  assign pixel_ready = (write_count < 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_held <= 1'b0;
    end else if (clear) begin
      even_held <= 1'b0;
    end else if (pixel_valid && pixel_ready) begin
      even_held <= !even_held;
    end
  end

  logic even_clk;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (pixel_valid && pixel_ready && !even_held),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_pixel <= pixel_data;
  end

  flop_fifo #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_write_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (clear),
    .push        (pixel_valid && pixel_ready && even_held),
    .push_data   ({2'b00, pixel_data, 2'b00, even_pixel}),
    .pop         (write_grant),
    .valid       (write_valid),
    .head        (write_word),
    .count       (write_count)
  );

  assign occupancy = written - release_position;
  assign write_room = (occupancy < 10'd512);

  // readers: line y, the line above it, and line y + 1
  logic        reader_start;
  logic [READERS-1:0][9:0] reader_start_position;
  logic [READERS-1:0][2:0] reader_first_line;
  logic [READERS-1:0][2:0] reader_last_line;
  logic [READERS-1:0] reader_request;
  logic [READERS-1:0][9:0] reader_position;
  logic [READERS-1:0] reader_grant;
  logic [READERS-1:0] reader_fill;
  logic [READERS-1:0] reader_reading;
  logic [READERS-1:0] reader_valid;
  logic [READERS-1:0] reader_ready;
  logic [READERS-1:0][29:0] reader_pixel;
  logic [READERS-1:0] reader_used;
  logic [READERS-1:0][63:0] reader_fill_data;

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    merge_reader u_reader (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .clear          (clear),
      .start          (reader_start && reader_used[r]),
      .start_position (reader_start_position[r]),
      .first_line     (reader_first_line[r]),
      .last_line      (reader_last_line[r]),
      .written        (written),
      .request        (reader_request[r]),
      .position       (reader_position[r]),
      .grant          (reader_grant[r]),
      .fill           (reader_fill[r]),
      .fill_data      (reader_fill_data[r]),
      .reading        (reader_reading[r]),
      .pixel_valid    (reader_valid[r]),
      .pixel_ready    (reader_ready[r]),
      .pixel_data     (reader_pixel[r])
    );
  end

  // slice on the encoder side
  logic        encoding;
  logic [9:0]  slice_start;
  logic [2:0]  a_line;
  logic [6:0]  a_column;
  logic [2:0]  a_last_line;
  logic        a_done;
  logic [2:0]  b_line;
  logic [6:0]  b_column;
  logic [2:0]  b_last_line;
  logic        b_done;
  logic        a_take;
  logic        b_take;
  logic        no_above;
  logic [2:0]  first_line;

  assign first_line = slice_first_line;
  assign slice_ready = !encoding;
  assign reader_start = slice_valid && slice_ready;

  // A reads first_line, first_line + 2, ...; B the lines between; the line
  // above A is first_line - 1 and then each B line again.
  always_comb begin
    reader_first_line[READER_A] = first_line;
    reader_last_line[READER_A] = first_line[0] ? 3'd7 : 3'd6;
    reader_first_line[READER_B] = first_line + 3'd1;
    reader_last_line[READER_B] = first_line[0] ? 3'd6 : 3'd7;
    reader_first_line[READER_ABOVE] = (first_line == 3'd0) ? 3'd1 : first_line - 3'd1;
    reader_last_line[READER_ABOVE] = first_line[0] ? 3'd6 : 3'd5;
    reader_used[READER_A] = 1'b1;
    reader_used[READER_ABOVE] = 1'b1;
    reader_used[READER_B] = (first_line != 3'd7);
    for (int r = 0; r < READERS; r++) begin
      reader_start_position[r] = slice_start + line_offset(reader_first_line[r]);
    end
  end

  assign no_above = (a_line == 3'd0);
  assign a_valid = encoding && !a_done && reader_valid[READER_A] && (no_above || reader_valid[READER_ABOVE]);
  assign a_pixel = reader_pixel[READER_A];
  assign a_above = no_above ? 30'd0 : reader_pixel[READER_ABOVE];
  assign b_valid = encoding && !b_done && reader_valid[READER_B];
  assign b_pixel = reader_pixel[READER_B];
  assign a_take = a_valid && a_ready;
  assign b_take = b_valid && b_ready;
  assign reader_ready[READER_A] = a_take;
  assign reader_ready[READER_ABOVE] = a_take && !no_above;
  assign reader_ready[READER_B] = b_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encoding <= 1'b0;
      slice_start <= 10'd0;
      a_line <= 3'd0;
      a_column <= 7'd0;
      a_last_line <= 3'd0;
      a_done <= 1'b1;
      b_line <= 3'd0;
      b_column <= 7'd0;
      b_last_line <= 3'd0;
      b_done <= 1'b1;
    end else if (clear) begin
      encoding <= 1'b0;
      slice_start <= 10'd0;
      a_done <= 1'b1;
      b_done <= 1'b1;
    end else begin
      if (reader_start) begin
        encoding <= 1'b1;
        a_line <= first_line;
        a_column <= 7'd0;
        a_last_line <= reader_last_line[READER_A];
        a_done <= 1'b0;
        b_line <= first_line + 3'd1;
        b_column <= 7'd0;
        b_last_line <= reader_last_line[READER_B];
        b_done <= (first_line == 3'd7);
      end else begin
        if (a_take) begin
          if (a_column == 7'd89) begin
            a_column <= 7'd0;
            a_line <= a_line + 3'd2;
            if ((4'(a_line) + 4'd2) > 4'(a_last_line)) begin
              a_done <= 1'b1;
            end
          end else begin
            a_column <= a_column + 7'd1;
          end
        end
        if (b_take) begin
          if (b_column == 7'd89) begin
            b_column <= 7'd0;
            b_line <= b_line + 3'd2;
            if ((4'(b_line) + 4'd2) > 4'(b_last_line)) begin
              b_done <= 1'b1;
            end
          end else begin
            b_column <= b_column + 7'd1;
          end
        end
        if (encoding && a_done && b_done) begin
          encoding <= 1'b0;
          slice_start <= slice_start + 10'd360;
        end
      end
    end
  end

  // Release point: the lowest word that a reader of the slice still needs,
  // but never past the writer. Readers that wait ahead of the writer leave
  // the words below them free. The writer is never behind slice_start,
  // because a slice starts here only after the last one has been read.
  logic [READERS-1:0][9:0] relative;
  logic [9:0] relative_written;
  logic [9:0] lowest;

  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      relative[r] = reader_position[r] - slice_start;
    end
    relative_written = written - slice_start;
    lowest = encoding ? 10'd360 : 10'd0;
    for (int r = 0; r < READERS; r++) begin
      if (encoding && reader_reading[r] && (relative[r] < lowest)) begin
        lowest = relative[r];
      end
    end
    if (relative_written < lowest) begin
      release_next = written;
    end else begin
      release_next = slice_start + lowest;
    end
  end

  // The writer sees the release point a cycle late, which only holds it back
  // for that cycle because the point never moves backwards. This takes the
  // reader comparisons off the bank enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_position <= 10'd0;
    end else if (clear) begin
      release_position <= 10'd0;
    end else begin
      release_position <= release_next;
    end
  end

  // bank arbitration: the writer first, then A, the line above and B
  logic [1:0][1:0] bank_owner;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [1:0][7:0] bank_address;
  logic [1:0][63:0] bank_read_data;
  logic [1:0] port_enable;
  logic [1:0] port_write;
  logic [1:0][7:0] port_address;
  logic [1:0][1:0] port_owner;
  logic [1:0][63:0] port_data;
  logic [1:0] bank_reading;
  logic [1:0][1:0] bank_reader;
  logic [1:0] capture_valid;
  logic [1:0][1:0] capture_reader;
  logic [1:0][63:0] capture_data;

  always_comb begin
    write_grant = 1'b0;
    for (int r = 0; r < READERS; r++) begin
      reader_grant[r] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = 8'd0;
      bank_owner[b] = 2'd0;
      if (write_valid && write_room && (written[0] == b[0])) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = written[8:1];
        write_grant = 1'b1;
      end else begin
        for (int r = READERS - 1; r >= 0; r--) begin
          if (reader_request[r] && (reader_position[r][0] == b[0])) begin
            bank_enable[b] = 1'b1;
            bank_address[b] = reader_position[r][8:1];
            bank_owner[b] = 2'(r);
          end
        end
        if (bank_enable[b]) begin
          reader_grant[bank_owner[b]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 10'd0;
    end else if (clear) begin
      written <= 10'd0;
    end else if (write_grant) begin
      written <= written + 10'd1;
    end
  end

  // Register the granted accesses before the macros, so that the arbitration
  // and the SRAM setup fall in different cycles. Reads and writes take the
  // same extra cycle, which keeps their order. Each bank has its own copy of
  // the write data, so that the two macros may stand apart.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_write[b]),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      port_data[b] <= write_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_enable[b] <= 1'b0;
        port_write[b] <= 1'b0;
        port_address[b] <= 8'd0;
        port_owner[b] <= 2'd0;
      end else if (clear) begin
        port_enable[b] <= 1'b0;
        port_write[b] <= 1'b0;
      end else begin
        port_enable[b] <= bank_enable[b];
        port_write[b] <= bank_write[b];
        port_address[b] <= bank_address[b];
        port_owner[b] <= bank_owner[b];
      end
    end

    sram_1p_256x64 u_bank (
      .clk        (clk),
      .enable     (port_enable[b]),
      .write      (port_write[b]),
      .address    (port_address[b]),
      .write_data (port_data[b]),
      .read_data  (bank_read_data[b])
    );

    // capture flops beside the macro
    always_ff @(posedge clk) begin
      capture_data[b] <= bank_read_data[b];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_reading[b] <= 1'b0;
        bank_reader[b] <= 2'd0;
        capture_valid[b] <= 1'b0;
        capture_reader[b] <= 2'd0;
      end else if (clear) begin
        bank_reading[b] <= 1'b0;
        capture_valid[b] <= 1'b0;
      end else begin
        bank_reading[b] <= port_enable[b] && !port_write[b];
        bank_reader[b] <= port_owner[b];
        capture_valid[b] <= bank_reading[b];
        capture_reader[b] <= bank_reader[b];
      end
    end
  end

  // A reader is never granted both banks in one cycle, so at most one
  // captured word is due to each reader.
  always_comb begin
    for (int r = 0; r < READERS; r++) begin
      reader_fill[r] = 1'b0;
      reader_fill_data[r] = capture_data[0];
      for (int b = 0; b < 2; b++) begin
        if (capture_valid[b] && (capture_reader[b] == 2'(r))) begin
          reader_fill[r] = 1'b1;
          reader_fill_data[r] = capture_data[b];
        end
      end
    end
  end

endmodule
