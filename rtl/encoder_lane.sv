// Encoder lane
module encoder_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  cmd_first_line,
  input  logic        a_valid,
  output logic        a_ready,
  input  logic [29:0] a_pixel,
  input  logic [29:0] a_above,
  input  logic        b_valid,
  output logic        b_ready,
  input  logic [29:0] b_pixel,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [2:0]  word_line,
  output logic [3:0]  word_index,
  output logic [63:0] word_data,
  output logic        done,
  output logic        busy
);

  localparam int DELAY_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 2;

  logic        start;
  logic [2:0]  first_line;
  logic [6:0]  words_total;
  logic [6:0]  words_sent;

  // Stream positions
  logic [3:0]  a_line;
  logic [6:0]  a_column;
  logic [3:0]  b_line;
  logic [6:0]  b_column;
  logic        a_take;
  logic        b_take;
  logic        a_from_store;

  // Line cores
  logic        upper_valid;
  logic        upper_ready;
  logic [29:0] upper_recon_above;
  logic        upper_room;
  logic        upper_group_start;
  logic        upper_recon_valid;
  logic [29:0] upper_recon;
  logic [29:0] upper_source;
  logic        lower_valid;
  logic        lower_ready;
  logic        lower_recon_valid;
  logic [29:0] lower_recon;

  logic        upper_code_valid;
  logic [1:0]  upper_code_kind;
  logic [1:0]  upper_code_vector;
  logic        upper_code_narrow;
  logic [11:0] upper_code_sizes;
  logic [98:0] upper_code_fields;
  logic        upper_code_last;
  logic        upper_code_ready;
  logic        upper_code_release;
  logic        lower_code_valid;
  logic [1:0]  lower_code_kind;
  logic [1:0]  lower_code_vector;
  logic        lower_code_narrow;
  logic [11:0] lower_code_sizes;
  logic [98:0] lower_code_fields;
  logic        lower_code_last;
  logic        lower_code_ready;
  logic        lower_code_release;

  // Upper line bookkeeping
  logic [3:0]  upper_group_line;
  logic [4:0]  upper_group_count;
  logic [3:0]  upper_out_line;
  logic [6:0]  upper_out_column;

  // Delay line from the upper core to the lower core
  logic [DELAY_DEPTH-1:0][29:0] delay_source;
  logic [DELAY_DEPTH-1:0][29:0] delay_recon;
  logic [2:0]  delay_count;
  logic [2:0]  delay_credit;
  logic        delay_push;

  // Previous-line store
  logic [3:0]  lower_out_line;
  logic [6:0]  lower_out_column;
  logic [29:0] pair_low;
  logic        store_write;
  logic [5:0]  store_write_word;
  logic [3:0]  written_line;
  logic [5:0]  written_count;
  logic [3:0]  read_line;
  logic [5:0]  read_word;
  logic        read_issue;
  logic        read_sent;
  logic        store_enable;
  logic [7:0]  store_address;
  logic [63:0] store_read_data;
  logic [59:0] capture;
  logic        capture_valid;
  logic [1:0][59:0] above_queue;
  logic [1:0]  above_count;
  logic        above_pop;

  // Packers and output queue
  logic        upper_word_valid;
  logic        upper_word_take;
  logic [63:0] upper_word_data;
  logic [2:0]  upper_word_line;
  logic [3:0]  upper_word_index;
  logic        lower_word_valid;
  logic        lower_word_take;
  logic [63:0] lower_word_data;
  logic [2:0]  lower_word_line;
  logic [3:0]  lower_word_index;
  logic [OUTPUT_DEPTH-1:0][70:0] output_queue;
  logic [1:0]  output_count;
  logic        output_push;
  logic [70:0] output_entry;
  logic        output_pop;
  logic        prefer_lower;

  assign cmd_ready = !busy;
  assign words_total = 7'd14 * (7'd8 - 7'(first_line));
  assign start = cmd_valid && cmd_ready;

  // Track the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      first_line <= '0;
      words_sent <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        first_line <= cmd_first_line;
        words_sent <= '0;
      end else if (output_pop) begin
        words_sent <= words_sent + 7'd1;
        if (words_sent + 7'd1 == words_total) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Accept stream A: line y with the pixel above
  // Stream A runs at most about 14 pixels ahead of stream B, and a later pair's line waits for stream B's
  // line to be stored, so the feeder must never hold one stream back until the other is taken.
  assign a_from_store = (a_line != 4'(first_line));
  assign upper_valid = a_valid && busy && (a_line <= 4'd7) && (!a_from_store || above_count != 2'd0);
  assign a_ready = busy && (a_line <= 4'd7) && (!a_from_store || above_count != 2'd0) && upper_ready;
  assign a_take = upper_valid && upper_ready;
  assign upper_recon_above = !a_from_store ? a_above :
                             a_column[0] ? above_queue[0][59:30] : above_queue[0][29:0];
  assign above_pop = a_take && a_from_store && a_column[0];

  // Accept stream B: line y+1 against the delayed line y, passing an empty delay line
  logic        delay_ready;
  logic [29:0] delay_head_source;
  logic [29:0] delay_head_recon;

  assign delay_ready = (delay_count != 3'd0) || delay_push;
  assign delay_head_source = (delay_count != 3'd0) ? delay_source[0] : upper_source;
  assign delay_head_recon = (delay_count != 3'd0) ? delay_recon[0] : upper_recon;
  assign lower_valid = b_valid && busy && (b_line <= 4'd7) && delay_ready;
  assign b_ready = busy && (b_line <= 4'd7) && delay_ready && lower_ready;
  assign b_take = lower_valid && lower_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_line <= '0;
      a_column <= '0;
      b_line <= '0;
      b_column <= '0;
    end else if (start) begin
      a_line <= 4'(cmd_first_line);
      a_column <= '0;
      b_line <= 4'(cmd_first_line) + 4'd1;
      b_column <= '0;
    end else begin
      if (a_take) begin
        a_column <= (a_column == 7'd89) ? 7'd0 : a_column + 7'd1;
        a_line <= (a_column == 7'd89) ? a_line + 4'd2 : a_line;
      end
      if (b_take) begin
        b_column <= (b_column == 7'd89) ? 7'd0 : b_column + 7'd1;
        b_line <= (b_column == 7'd89) ? b_line + 4'd2 : b_line;
      end
    end
  end

  encoder_line u_upper (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .pixel_valid        (upper_valid),
    .pixel_ready        (upper_ready),
    .pixel_source       (a_pixel),
    .pixel_above_source (a_above),
    .pixel_above_recon  (upper_recon_above),
    .pixel_top          (a_line == 4'd0),
    .output_room        (upper_room),
    .group_start        (upper_group_start),
    .recon_valid        (upper_recon_valid),
    .recon_pixel        (upper_recon),
    .recon_source       (upper_source),
    .code_valid         (upper_code_valid),
    .code_kind          (upper_code_kind),
    .code_vector        (upper_code_vector),
    .code_narrow        (upper_code_narrow),
    .code_sizes         (upper_code_sizes),
    .code_fields        (upper_code_fields),
    .code_last          (upper_code_last),
    .code_ready         (upper_code_ready),
    .code_release       (upper_code_release)
  );

  encoder_line u_lower (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .pixel_valid        (lower_valid),
    .pixel_ready        (lower_ready),
    .pixel_source       (b_pixel),
    .pixel_above_source (delay_head_source),
    .pixel_above_recon  (delay_head_recon),
    .pixel_top          (1'b0),
    .output_room        (1'b1),
    .group_start        (),
    .recon_valid        (lower_recon_valid),
    .recon_pixel        (lower_recon),
    .recon_source       (),
    .code_valid         (lower_code_valid),
    .code_kind          (lower_code_kind),
    .code_vector        (lower_code_vector),
    .code_narrow        (lower_code_narrow),
    .code_sizes         (lower_code_sizes),
    .code_fields        (lower_code_fields),
    .code_last          (lower_code_last),
    .code_ready         (lower_code_ready),
    .code_release       (lower_code_release)
  );

  // Count groups and pixels of the upper core by line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_group_line <= '0;
      upper_group_count <= '0;
      upper_out_line <= '0;
      upper_out_column <= '0;
    end else if (start) begin
      upper_group_line <= 4'(cmd_first_line);
      upper_group_count <= '0;
      upper_out_line <= 4'(cmd_first_line);
      upper_out_column <= '0;
    end else begin
      if (upper_group_start) begin
        upper_group_count <= (upper_group_count == 5'd29) ? 5'd0 : upper_group_count + 5'd1;
        upper_group_line <= (upper_group_count == 5'd29) ? upper_group_line + 4'd2 : upper_group_line;
      end
      if (upper_recon_valid) begin
        upper_out_column <= (upper_out_column == 7'd89) ? 7'd0 : upper_out_column + 7'd1;
        upper_out_line <= (upper_out_column == 7'd89) ? upper_out_line + 4'd2 : upper_out_line;
      end
    end
  end

  // Reserve delay-line room for every group of a line that has a line below
  assign upper_room = (upper_group_line == 4'd7) || (delay_credit >= 3'd3);
  assign delay_push = upper_recon_valid && (upper_out_line != 4'd7);

  logic [1:0]  delay_slot;
  logic [DELAY_DEPTH-1:0] delay_write;
  logic [DELAY_DEPTH-1:0] delay_clk;

  assign delay_slot = 2'(b_take ? delay_count - 3'd1 : delay_count);

  // Clock each delay entry only when it shifts or takes a pixel
  // Every gate here also opens during reset, because a simulator whose reset
  // starts low sees no reset edge and would skip the reset values.
  for (genvar i = 0; i < DELAY_DEPTH; i++) begin : g_delay
    assign delay_write[i] = delay_push && !(b_take && delay_count == 3'd0) && (delay_slot == 2'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_write[i] || (b_take && i < DELAY_DEPTH - 1) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (delay_clk[i])
    );

    if (i < DELAY_DEPTH - 1) begin : g_shift
      always_ff @(posedge delay_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          delay_source[i] <= '0;
          delay_recon[i] <= '0;
        end else if (delay_write[i]) begin
          delay_source[i] <= upper_source;
          delay_recon[i] <= upper_recon;
        end else begin
          delay_source[i] <= delay_source[i + 1];
          delay_recon[i] <= delay_recon[i + 1];
        end
      end
    end else begin : g_fill
      always_ff @(posedge delay_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          delay_source[i] <= '0;
          delay_recon[i] <= '0;
        end else begin
          delay_source[i] <= upper_source;
          delay_recon[i] <= upper_recon;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_count <= '0;
      delay_credit <= 3'(DELAY_DEPTH);
    end else begin
      delay_count <= delay_count + 3'(delay_push) - 3'(b_take);
      delay_credit <= delay_credit + 3'(b_take) -
                      ((upper_group_start && upper_group_line != 4'd7) ? 3'd3 : 3'd0);
    end
  end

  // Pair the lower core's pixels into store words
  // The write data is taken from the core's output and the even pixel, which both hold through the write cycle,
  // because the core settles at most every other cycle.
  logic        pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (!start && lower_recon_valid && !lower_out_column[0] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= '0;
    end else begin
      pair_low <= lower_recon;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_out_line <= '0;
      lower_out_column <= '0;
      store_write <= 1'b0;
      store_write_word <= '0;
      written_line <= '0;
      written_count <= '0;
    end else if (start) begin
      lower_out_line <= 4'(cmd_first_line) + 4'd1;
      lower_out_column <= '0;
      store_write <= 1'b0;
      written_line <= 4'(cmd_first_line) + 4'd1;
      written_count <= '0;
    end else begin
      if (lower_recon_valid) begin
        lower_out_column <= (lower_out_column == 7'd89) ? 7'd0 : lower_out_column + 7'd1;
        lower_out_line <= (lower_out_column == 7'd89) ? lower_out_line + 4'd2 : lower_out_line;
      end
      store_write <= lower_recon_valid && lower_out_column[0] && (lower_out_line != 4'd7);
      if (lower_recon_valid && lower_out_column[0]) begin
        store_write_word <= 6'(lower_out_column >> 1);
      end
      if (store_write) begin
        written_count <= (written_count == 6'd44) ? 6'd0 : written_count + 6'd1;
        written_line <= (written_count == 6'd44) ? written_line + 4'd2 : written_line;
      end
    end
  end

  // Read the line above ahead of stream A, once the lower core has written it
  logic        read_allowed;
  logic [3:0]  read_needed;

  assign read_needed = read_line - 4'd1;
  assign read_allowed = (written_line > read_needed) ||
                        (written_line == read_needed && read_word < written_count);
  assign read_issue = busy && !start && (read_line <= 4'd7) && !store_write && read_allowed &&
                      (3'(above_count) + 3'(read_sent) + 3'(capture_valid) < 3'd2);

  assign store_enable = store_write || read_issue;
  assign store_address = store_write ? {2'b00, store_write_word} : {2'b00, read_word};

  sram_1p_256x64 u_previous (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data ({4'd0, lower_recon, pair_low}),
    .read_data  (store_read_data)
  );

  // Capture read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= store_read_data[59:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_line <= '0;
      read_word <= '0;
      read_sent <= 1'b0;
      capture_valid <= 1'b0;
      above_count <= '0;
    end else if (start) begin
      read_line <= 4'(cmd_first_line) + 4'd2;
      read_word <= '0;
      read_sent <= 1'b0;
      capture_valid <= 1'b0;
      above_count <= '0;
    end else begin
      read_sent <= read_issue;
      capture_valid <= read_sent;
      if (read_issue) begin
        read_word <= (read_word == 6'd44) ? 6'd0 : read_word + 6'd1;
        read_line <= (read_word == 6'd44) ? read_line + 4'd2 : read_line;
      end
      above_count <= above_count + 2'(capture_valid) - 2'(above_pop);
    end
  end

  // Queue the lines above for stream A, one gate an entry
  logic        above_slot;
  logic [1:0]  above_write;
  logic [1:0]  above_clk;

  assign above_slot = 1'(above_pop ? above_count - 2'd1 : above_count);
  assign above_write[0] = !start && capture_valid && !above_slot;
  assign above_write[1] = !start && capture_valid && above_slot;

  clock_gate u_above_gate_0 (
    .clk         (clk),
    .enable      (above_write[0] || (!start && above_pop) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (above_clk[0])
  );

  clock_gate u_above_gate_1 (
    .clk         (clk),
    .enable      (above_write[1] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (above_clk[1])
  );

  always_ff @(posedge above_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      above_queue[0] <= '0;
    end else if (above_write[0]) begin
      above_queue[0] <= capture;
    end else begin
      above_queue[0] <= above_queue[1];
    end
  end

  always_ff @(posedge above_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      above_queue[1] <= '0;
    end else begin
      above_queue[1] <= capture;
    end
  end

  // Pack each core's groups into slot words
  encoder_packer u_upper_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .line_load    (start),
    .line_first   (cmd_first_line),
    .code_valid   (upper_code_valid),
    .code_kind    (upper_code_kind),
    .code_vector  (upper_code_vector),
    .code_narrow  (upper_code_narrow),
    .code_sizes   (upper_code_sizes),
    .code_fields  (upper_code_fields),
    .code_last    (upper_code_last),
    .code_ready   (upper_code_ready),
    .code_release (upper_code_release),
    .word_valid   (upper_word_valid),
    .word_take    (upper_word_take),
    .word_data    (upper_word_data),
    .word_line    (upper_word_line),
    .word_index   (upper_word_index)
  );

  encoder_packer u_lower_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .line_load    (start),
    .line_first   (cmd_first_line + 3'd1),
    .code_valid   (lower_code_valid),
    .code_kind    (lower_code_kind),
    .code_vector  (lower_code_vector),
    .code_narrow  (lower_code_narrow),
    .code_sizes   (lower_code_sizes),
    .code_fields  (lower_code_fields),
    .code_last    (lower_code_last),
    .code_ready   (lower_code_ready),
    .code_release (lower_code_release),
    .word_valid   (lower_word_valid),
    .word_take    (lower_word_take),
    .word_data    (lower_word_data),
    .word_line    (lower_word_line),
    .word_index   (lower_word_index)
  );

  // Merge both packers into the output queue
  assign upper_word_take = upper_word_valid && (output_count < 2'(OUTPUT_DEPTH)) &&
                           (!prefer_lower || !lower_word_valid);
  assign lower_word_take = lower_word_valid && (output_count < 2'(OUTPUT_DEPTH)) && !upper_word_take;
  assign output_push = upper_word_take || lower_word_take;
  assign output_entry = upper_word_take ? {upper_word_line, upper_word_index, upper_word_data} :
                                          {lower_word_line, lower_word_index, lower_word_data};
  assign output_pop = word_valid && word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      prefer_lower <= 1'b0;
    end else begin
      if (output_push) begin
        prefer_lower <= upper_word_take;
      end
      output_count <= output_count + 2'(output_push) - 2'(output_pop);
    end
  end

  // Clock each output entry only when it shifts or takes a word
  logic        output_slot;
  logic [1:0]  output_write;
  logic [1:0]  output_clk;

  assign output_slot = 1'(output_pop ? output_count - 2'd1 : output_count);
  assign output_write[0] = output_push && !output_slot;
  assign output_write[1] = output_push && output_slot;

  clock_gate u_output_gate_0 (
    .clk         (clk),
    .enable      (output_write[0] || output_pop || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk[0])
  );

  clock_gate u_output_gate_1 (
    .clk         (clk),
    .enable      (output_write[1] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk[1])
  );

  always_ff @(posedge output_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      output_queue[0] <= '0;
    end else if (output_write[0]) begin
      output_queue[0] <= output_entry;
    end else begin
      output_queue[0] <= output_queue[1];
    end
  end

  always_ff @(posedge output_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      output_queue[1] <= '0;
    end else begin
      output_queue[1] <= output_entry;
    end
  end

  assign word_valid = (output_count != 2'd0);
  assign word_line = output_queue[0][70:68];
  assign word_index = output_queue[0][67:64];
  assign word_data = output_queue[0][63:0];

endmodule
