// Encoder line core
module encoder_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pixel_valid,
  output logic        pixel_ready,
  input  logic [29:0] pixel_source,
  input  logic [29:0] pixel_above_source,
  input  logic [29:0] pixel_above_recon,
  input  logic        pixel_top,
  input  logic        output_room,
  output logic        group_start,
  output logic        recon_valid,
  output logic [29:0] recon_pixel,
  output logic [29:0] recon_source,
  output logic        code_valid,
  output logic [1:0]  code_kind,
  output logic [1:0]  code_vector,
  output logic        code_narrow,
  output logic [11:0] code_sizes,
  output logic [98:0] code_fields,
  output logic        code_last,
  input  logic        code_ready,
  input  logic        code_release
);

  localparam logic [1:0] KIND_MAP = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_FALLBACK = 2'd3;

  // Pixel queue
  logic [5:0][29:0] queue_source;
  logic [5:0][29:0] queue_recon;
  logic [5:0]  queue_top;
  logic [2:0]  queue_count;
  logic        pixel_push;

  // Mode choice
  logic        choice_valid;
  logic        choice_block;
  logic [1:0]  choice_vector;

  // Group control
  logic        active;
  logic [2:0]  phase;
  logic [4:0]  group;
  logic [4:0]  group_next;
  logic        finish;
  logic [1:0]  code_credit;
  logic [2:0]  queue_need;

  // Current group
  logic [2:0][29:0] source;
  logic [2:0][29:0] above;
  logic        top;
  logic        block;
  logic [1:0]  vector;
  logic [2:0]  step;
  logic [5:0]  step_mask;
  logic        fallback;
  logic        indexed;
  logic [9:0]  used;
  logic [2:0][4:0] position;

  // Rate control terms
  logic signed [11:0] edge_offset;
  logic        edge_fallback;
  logic [9:0]  used_base;

  // Pixel loop
  logic [29:0] recon_left;
  logic [2:0][29:0] recon_group;
  logic [3:0][2:0][29:0] recon_block;
  logic [2:0][9:0] predicted;
  logic [2:0][11:0] residual;
  logic [2:0][2:0][10:0] quantized;
  logic [2:0][2:0][3:0] size;
  logic [2:0][3:0] size_early;

  // History and lookahead matches
  logic [31:0][29:0] history;
  logic [2:0][31:0] history_match;
  logic [2:0]  match_first;
  logic [2:0]  match_second;

  // Stage selects
  logic        predict;
  logic        settle;

  assign group_next = (group == 5'd29) ? 5'd0 : group + 5'd1;
  assign queue_need = (group_next == 5'd29) ? 3'd3 : 3'd6;
  logic        prepared;

  assign group_start = !active && prepared && (queue_count >= queue_need) && choice_valid &&
                       (code_credit != 2'd0) && output_room;

  assign pixel_ready = (queue_count < 3'd6) || group_start;
  assign pixel_push = pixel_valid && pixel_ready;

  encoder_cost u_cost (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .pixel_valid   (pixel_push),
    .pixel_source  (pixel_source),
    .pixel_above   (pixel_above_source),
    .pixel_top     (pixel_top),
    .choice_valid  (choice_valid),
    .choice_block  (choice_block),
    .choice_vector (choice_vector),
    .choice_pop    (group_start)
  );

  // Hold pixels until their group starts
  logic [2:0]  queue_slot;
  logic [5:0]  queue_write;
  logic [5:0]  queue_clk;

  assign queue_slot = group_start ? queue_count - 3'd3 : queue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - (group_start ? 3'd3 : 3'd0) + 3'(pixel_push);
    end
  end

  // Clock each entry only when it shifts or takes a pixel
  // Every gate here also opens during reset, because a simulator whose reset
  // starts low sees no reset edge and would skip the reset values.
  for (genvar i = 0; i < 6; i++) begin : g_queue
    assign queue_write[i] = pixel_push && (queue_slot == 3'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_write[i] || (group_start && i < 3) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (queue_clk[i])
    );

    if (i < 3) begin : g_shift
      always_ff @(posedge queue_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          queue_source[i] <= '0;
          queue_recon[i] <= '0;
          queue_top[i] <= 1'b0;
        end else if (queue_write[i]) begin
          queue_source[i] <= pixel_source;
          queue_recon[i] <= pixel_above_recon;
          queue_top[i] <= pixel_top;
        end else begin
          queue_source[i] <= queue_source[i + 3];
          queue_recon[i] <= queue_recon[i + 3];
          queue_top[i] <= queue_top[i + 3];
        end
      end
    end else begin : g_fill
      always_ff @(posedge queue_clk[i] or negedge rst_n) begin
        if (!rst_n) begin
          queue_source[i] <= '0;
          queue_recon[i] <= '0;
          queue_top[i] <= 1'b0;
        end else begin
          queue_source[i] <= pixel_source;
          queue_recon[i] <= pixel_above_recon;
          queue_top[i] <= pixel_top;
        end
      end
    end
  end

  // Sequence the six cycles of a group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      group <= 5'd29;
      finish <= 1'b0;
      code_credit <= 2'd2;
    end else begin
      finish <= active && (phase == 3'd5);
      if (group_start) begin
        active <= 1'b1;
        phase <= 3'd1;
        group <= group_next;
      end else if (active) begin
        active <= (phase != 3'd5);
        phase <= phase + 3'd1;
      end
      code_credit <= code_credit - 2'(group_start) + 2'(code_release);
    end
  end

  assign predict = group_start || (active && (phase == 3'd2 || phase == 3'd4));
  assign settle = active && phase[0];

  // Gate the banks that load in one phase of the group
  // Index 0 is the group start, and the others are the phases of an active group.
  logic [5:0]  phase_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (group_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (phase_clk[0])
  );

  for (genvar p = 1; p < 6; p++) begin : g_phase
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((active && phase == 3'(p)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (phase_clk[p])
    );
  end

  // Operands of the next pixel, loaded a cycle ahead so that the loop sees no select
  // Between groups they are reloaded every cycle, and a group starts only once they were loaded with its
  // choice present. At the third pixel the block history has not shifted yet, so the reference is taken
  // one place back.
  logic [29:0] next_value;
  logic [29:0] next_above;
  logic [29:0] next_prior;
  logic [29:0] next_block;
  logic        next_outside;
  logic        next_top;
  logic        next_use_block;
  logic        next_first;
  logic        between;

  assign between = (!active && !group_start) || (active && phase == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_outside <= 1'b0;
      next_top <= 1'b0;
      next_use_block <= 1'b0;
      next_first <= 1'b0;
      prepared <= 1'b0;
    end else begin
      prepared <= between && choice_valid && (queue_count != 3'd0);
      if (between) begin
        next_outside <= (group_next <= 5'(choice_vector));
        next_top <= queue_top[0];
        next_use_block <= choice_block;
        next_first <= (group_next == 5'd0);
      end else if (group_start) begin
        next_first <= 1'b0;
      end
    end
  end

  // Load the pixel operands between groups, at the start and in phase 2
  logic        operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (between || group_start || (active && phase == 3'd2) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_value <= '0;
      next_above <= '0;
      next_prior <= '0;
      next_block <= '0;
    end else if (between) begin
      next_value <= queue_source[0];
      next_above <= queue_recon[0];
      next_prior <= above[2];
      if (active) begin
        next_block <= (choice_vector == 2'd0) ? recon_group[0] : recon_block[choice_vector - 2'd1][0];
      end else begin
        next_block <= recon_block[choice_vector][0];
      end
    end else if (group_start) begin
      next_value <= queue_source[1];
      next_above <= queue_recon[1];
      next_prior <= queue_recon[0];
      next_block <= recon_block[choice_vector][1];
    end else begin
      next_value <= source[2];
      next_above <= above[2];
      next_prior <= above[1];
      next_block <= recon_block[vector][2];
    end
  end

  // Predict one pixel
  // Every candidate residual is formed beside the median compares, and the compares only pick one, to keep
  // the left neighbour's path through the loop short.
  logic [29:0] value_held;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [9:0]  a;
      logic [9:0]  b;
      logic [9:0]  c;
      logic [9:0]  v;
      logic [9:0]  fixed;
      logic        a_greater;
      logic        c_high;
      logic        c_low;
      logic        pick_fixed;
      logic        pick_a;
      logic        pick_b;
      a = recon_left[20 - 10 * k +: 10];
      b = next_above[20 - 10 * k +: 10];
      c = next_prior[20 - 10 * k +: 10];
      v = next_value[20 - 10 * k +: 10];
      fixed = (next_use_block && !next_outside) ? next_block[20 - 10 * k +: 10] : 10'd512;
      a_greater = (a > b);
      c_high = (c >= a) && (c >= b);
      c_low = (c <= a) && (c <= b);
      pick_fixed = next_use_block || (next_top && next_first);
      pick_a = next_top || (!next_first && (c_high ? !a_greater : (c_low && a_greater)));
      pick_b = next_first || (c_high ? a_greater : (c_low && !a_greater));
      if (pick_fixed) begin
        predicted[k] = fixed;
        residual[k] = $signed({2'b00, v}) - $signed({2'b00, fixed});
      end else if (pick_a) begin
        predicted[k] = a;
        residual[k] = $signed({2'b00, v}) - $signed({2'b00, a});
      end else if (pick_b) begin
        predicted[k] = b;
        residual[k] = $signed({2'b00, v}) - $signed({2'b00, b});
      end else begin
        predicted[k] = a + b - c;
        residual[k] = $signed({2'b00, v}) - $signed({2'b00, a}) - $signed({2'b00, b}) + $signed({2'b00, c});
      end
    end
  end

  // Quantize and rebuild one pixel
  // The rounding and the cut come from a mask of the step's low bits, loaded with the step.
  logic [2:0][9:0] prediction_held;
  logic [2:0][11:0] residual_held;
  logic [29:0] recon_next;
  logic [2:0][10:0] quantized_next;
  logic [2:0][3:0] size_next;

  always_comb begin
    logic [29:0] value;
    value = value_held;
    for (int k = 0; k < 3; k++) begin
      logic signed [11:0] rounding;
      logic signed [11:0] rounded;
      logic signed [11:0] delta;
      logic signed [11:0] level;
      logic signed [12:0] total;
      logic [11:0] magnitude;
      logic [3:0]  length;
      rounding = residual_held[k][11] ? $signed({7'd0, step_mask[5:1]}) :
                                        $signed({6'd0, step_mask & ~{1'b0, step_mask[5:1]}});
      rounded = $signed(residual_held[k]) + rounding;
      delta = rounded & {6'b111111, ~step_mask};
      level = rounded >>> step;
      total = $signed({3'b000, prediction_held[k]}) + $signed({delta[11], delta});
      magnitude = rounded[11] ? ~rounded : rounded;
      length = 4'd0;
      for (int n = 0; n < 12; n++) begin
        if (magnitude[n]) begin
          length = 4'(n + 1);
        end
      end
      if (!rounded[11] && length <= 4'(step)) begin
        size_next[k] = 4'd0;
      end else if (length > 4'(step)) begin
        size_next[k] = length - 4'(step) + 4'd1;
      end else begin
        size_next[k] = 4'd1;
      end
      quantized_next[k] = level[10:0];
      if (fallback) begin
        recon_next[20 - 10 * k +: 10] = {value[27 - 10 * k +: 3], 7'h40};
      end else if (indexed) begin
        recon_next[20 - 10 * k +: 10] = value[20 - 10 * k +: 10];
      end else if (total < 0) begin
        recon_next[20 - 10 * k +: 10] = 10'd0;
      end else if (total > 13'sd1023) begin
        recon_next[20 - 10 * k +: 10] = 10'd1023;
      end else begin
        recon_next[20 - 10 * k +: 10] = total[9:0];
      end
    end
  end

  // Hand out the settled source pixel
  // The source pixel stays in value_held through the cycle of recon_valid, since the next prediction loads it
  // at the end of that cycle at the earliest.
  assign recon_source = value_held;

  // Register the loop stages
  // The prediction registers load in every cycle, since a settle always reads them in the cycle after its
  // prediction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_valid <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        prediction_held[k] <= '0;
        residual_held[k] <= '0;
      end
    end else begin
      recon_valid <= settle;
      prediction_held <= predicted;
      residual_held <= residual;
    end
  end

  // Hold the source pixel of each prediction
  logic        predict_clk;

  clock_gate u_predict_gate (
    .clk         (clk),
    .enable      (predict || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (predict_clk)
  );

  always_ff @(posedge predict_clk or negedge rst_n) begin
    if (!rst_n) begin
      value_held <= '0;
    end else begin
      value_held <= next_value;
    end
  end

  // Keep each settled pixel
  logic        settle_clk;

  clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (settle || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      recon_left <= '0;
    end else begin
      recon_left <= recon_next;
    end
  end

  assign recon_pixel = recon_left;

  // Store the pixels of the group, one a settle phase
  // Every index is a constant, because the pixels of a group share their arrays across three clocks.
  for (genvar i = 0; i < 3; i++) begin : g_settled
    always_ff @(posedge phase_clk[2 * i + 1] or negedge rst_n) begin
      if (!rst_n) begin
        recon_group[i] <= '0;
      end else begin
        recon_group[i] <= recon_next;
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_component
      always_ff @(posedge phase_clk[2 * i + 1] or negedge rst_n) begin
        if (!rst_n) begin
          quantized[k][i] <= '0;
          size[k][i] <= '0;
        end else begin
          quantized[k][i] <= quantized_next[k];
          size[k][i] <= size_next[k];
        end
      end
    end
  end

  // Take the larger size of the first two pixels
  always_ff @(posedge phase_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        size_early[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        size_early[k] <= (size[k][0] > size[k][1]) ? size[k][0] : size[k][1];
      end
    end
  end

  // Shift the finished group into the block references
  always_ff @(posedge phase_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 3; i++) begin
          recon_block[j][i] <= '0;
        end
      end
    end else begin
      recon_block[0][0] <= recon_group[0];
      recon_block[0][1] <= recon_group[1];
      recon_block[0][2] <= recon_next;
      for (int j = 1; j < 4; j++) begin
        recon_block[j] <= recon_block[j - 1];
      end
    end
  end

  // Update the history after every group that is not indexed
  // The line end resets a fill count instead of clearing the 960 history bits. An entry at or above the count
  // still compares as zero, as a cleared one would, so the matches are those of a cleared history.
  logic        history_clk;
  logic [5:0]  history_fill;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (active && phase == 3'd5 && group != 5'd29 && !indexed || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 32; j++) begin
        history[j] <= '0;
      end
    end else begin
      history[0] <= recon_next;
      history[1] <= recon_group[1];
      history[2] <= recon_group[0];
      for (int j = 3; j < 32; j++) begin
        history[j] <= history[j - 3];
      end
    end
  end

  // Count the filled entries on the core clock, because a gate for six registers could be left without a
  // clock tree by the layout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_fill <= '0;
    end else if (active && phase == 3'd5) begin
      if (group == 5'd29) begin
        history_fill <= '0;
      end else if (!indexed) begin
        history_fill <= (history_fill > 6'd29) ? 6'd32 : history_fill + 6'd3;
      end
    end
  end

  // Compare the next group with the history, one pixel a cycle
  // One row of comparators serves the three pixels, which phases 1 to 3 pick in turn.
  logic [29:0] search_pixel;
  logic        search_zero;
  logic [31:0] history_hit;

  assign search_pixel = queue_source[2'(phase - 3'd1)];
  assign search_zero = (search_pixel == 30'd0);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      history_hit[j] = (6'(j) < history_fill) ? (history[j] == search_pixel) : search_zero;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_match
    always_ff @(posedge phase_clk[i + 1] or negedge rst_n) begin
      if (!rst_n) begin
        history_match[i] <= '0;
      end else begin
        history_match[i] <= history_hit;
      end
    end
  end

  // Compare the left neighbour with the queued pixels
  always_ff @(posedge phase_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      match_first <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        match_first[i] <= (recon_left == queue_source[i]);
      end
    end
  end

  always_ff @(posedge phase_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      match_second <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        match_second[i] <= (recon_left == queue_source[i]);
      end
    end
  end

  // Close the group loop
  // The step and fallback edges are turned into limits on the size sum before the group ends, so that
  // only the size maximum, the sum and a row of small compares lie between the third residual and the
  // next group's step. This is where the group loop closes.
  logic [2:0][3:0] size_final;
  logic [5:0]  size_sum;
  logic [2:0]  step_new;
  logic        fallback_new;
  logic [2:0][31:0] match_new;
  logic [2:0][4:0] position_new;
  logic        indexed_new;
  logic [5:0]  size_sum_held;
  logic [5:0][5:0] step_limit;
  logic [5:0][5:0] fallback_limit;

  function automatic logic [4:0] lowest(input logic [31:0] found);
    lowest = 5'd0;
    for (int j = 31; j >= 0; j--) begin
      if (found[j]) begin
        lowest = 5'(j);
      end
    end
  endfunction

  always_comb begin
    logic       all_found;
    logic [5:0] below;
    logic [5:0] over;
    for (int k = 0; k < 3; k++) begin
      size_final[k] = (size_early[k] > size[k][2]) ? size_early[k] : size[k][2];
    end
    if (fallback || indexed) begin
      size_sum = 6'd0;
    end else begin
      size_sum = 6'(size_final[0]) + 6'(size_final[1]) + 6'(size_final[2]);
    end
    for (int j = 0; j < 6; j++) begin
      below[j] = (size_sum < step_limit[j]);
      over[j] = (size_sum >= fallback_limit[j]);
    end
    if (below[0]) begin
      step_new = 3'd0;
    end else if (below[1]) begin
      step_new = 3'd1;
    end else if (below[2]) begin
      step_new = 3'd2;
    end else if (below[3]) begin
      step_new = 3'd3;
    end else if (below[4]) begin
      step_new = 3'd4;
    end else if (below[5]) begin
      step_new = 3'd5;
    end else begin
      step_new = 3'd6;
    end
    case (step_new)
      3'd0, 3'd1: fallback_new = over[0];
      3'd2: fallback_new = over[1];
      3'd3: fallback_new = over[2];
      3'd4: fallback_new = over[3];
      3'd5: fallback_new = over[4];
      default: fallback_new = over[5];
    endcase
    all_found = 1'b1;
    for (int i = 0; i < 3; i++) begin
      logic [2:0] fresh;
      fresh = {match_first[i], match_second[i], recon_left == queue_source[i]};
      match_new[i] = indexed ? history_match[i] : {history_match[i][28:0], fresh};
      all_found = all_found && (match_new[i] != 32'd0);
      if (indexed) begin
        position_new[i] = lowest(history_match[i]);
      end else if (fresh[0]) begin
        position_new[i] = 5'd0;
      end else if (fresh[1]) begin
        position_new[i] = 5'd1;
      end else if (fresh[2]) begin
        position_new[i] = 5'd2;
      end else begin
        position_new[i] = lowest({3'b000, history_match[i][28:0]}) + 5'd3;
      end
    end
    indexed_new = all_found && !fallback_new;
  end

  // Load the group state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd4;
      step_mask <= 6'b001111;
      fallback <= 1'b0;
      indexed <= 1'b0;
      used <= '0;
    end else begin
      if (finish && group != 5'd29) begin
        step <= step_new;
        step_mask <= 6'((7'd1 << step_new) - 7'd1);
        fallback <= fallback_new;
        indexed <= indexed_new;
      end
      if (active && phase == 3'd1 && group != 5'd0) begin
        used <= used_base + 10'(size_sum_held) + 10'({size_sum_held, 1'b0});
      end
      if (group_start && group_next == 5'd0) begin
        step <= 3'd4;
        step_mask <= 6'b001111;
        fallback <= 1'b0;
        used <= '0;
        indexed <= (queue_source[0] == 30'd0) && (queue_source[1] == 30'd0) &&
                   (queue_source[2] == 30'd0);
      end
    end
  end

  // Take the pixels and the mode of the starting group
  // Keep 29 (g + 1) for the current group
  logic [9:0] budget;

  always_ff @(posedge phase_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      top <= 1'b0;
      block <= 1'b0;
      vector <= '0;
      budget <= '0;
      for (int i = 0; i < 3; i++) begin
        source[i] <= '0;
        above[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        source[i] <= queue_source[i];
        above[i] <= queue_recon[i];
      end
      top <= queue_top[0];
      block <= choice_block;
      vector <= choice_vector;
      budget <= (group_next == 5'd0) ? 10'd29 : budget + 10'd29;
    end
  end

  // Load the history positions at the group end, and clear them at the line start
  logic        position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      ((finish && group != 5'd29) || (group_start && group_next == 5'd0) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        position[i] <= '0;
      end
    end else if (group_start && group_next == 5'd0) begin
      for (int i = 0; i < 3; i++) begin
        position[i] <= 5'd0;
      end
    end else begin
      position <= position_new;
    end
  end

  // Prepare the balance terms once the mode is known
  // A sum S meets 3 S < E exactly when S < (E + 2) / 3, with E first limited to 0 .. 127.
  function automatic logic [6:0] limited(input logic signed [12:0] value);
    if (value < 13'sd0) begin
      limited = 7'd0;
    end else if (value > 13'sd127) begin
      limited = 7'd127;
    end else begin
      limited = value[6:0];
    end
  endfunction

  function automatic logic [5:0] third(input logic [6:0] value);
    logic [16:0] product;
    product = (17'(value) + 17'd2) * 17'd171;
    third = product[14:9];
  endfunction

  localparam logic signed [12:0] STEP_EDGE [6] = '{-13'sd60, -13'sd40, -13'sd20, 13'sd0, 13'sd16, 13'sd32};
  localparam logic signed [12:0] FALLBACK_EDGE [6] = '{-13'sd2, 13'sd7, 13'sd16, 13'sd25, 13'sd37, 13'sd46};

  // Share one row of edges and thirds between the step limits and the fallback limits
  // The offset holds the balance for the step edges and then the fallback base, and a registered flag picks
  // the result, so that no phase decode lies ahead of the subtraction.
  logic [5:0][6:0] edge_value;
  logic [5:0][5:0] edge_third;
  logic [5:0][6:0] edge_next;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      logic [6:0] step_edge;
      logic [6:0] fallback_edge;
      step_edge = limited(STEP_EDGE[j] - $signed({edge_offset[11], edge_offset}));
      fallback_edge = limited(FALLBACK_EDGE[j] - $signed({edge_offset[11], edge_offset}));
      edge_next[j] = edge_fallback ? fallback_edge : step_edge;
      edge_third[j] = third(edge_value[j]);
    end
  end

  logic [6:0]  code_length;

  always_comb begin
    if (fallback) begin
      code_length = 7'd27;
    end else if (indexed) begin
      code_length = 7'd17;
    end else begin
      code_length = 7'd2 + (block ? 7'd2 : 7'd0) + ((step >= 3'd5) ? 7'd9 : 7'd12);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_offset <= '0;
      edge_fallback <= 1'b0;
      for (int j = 0; j < 6; j++) begin
        edge_value[j] <= '0;
      end
    end else begin
      edge_fallback <= active && (phase == 3'd3);
      if (active && phase == 3'd2) begin
        edge_offset <= $signed({2'b00, used}) + $signed({5'b00000, code_length}) - $signed({2'b00, budget});
      end
      if (active && phase == 3'd3) begin
        edge_offset <= edge_offset + $signed({5'b00000, 6'(group) + 6'd1, 1'b0}) - 12'sd1;
      end
      edge_value <= edge_next;
    end
  end

  always_ff @(posedge phase_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      used_base <= '0;
    end else begin
      used_base <= used + 10'(code_length);
    end
  end

  always_ff @(posedge phase_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      step_limit <= '0;
    end else begin
      step_limit <= edge_third;
    end
  end

  always_ff @(posedge phase_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      fallback_limit <= '0;
    end else begin
      fallback_limit <= edge_third;
    end
  end

  // Hand the finished group to the packer
  logic        finish_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= finish || (code_valid && !code_ready);
    end
  end

  clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_kind <= '0;
      code_vector <= '0;
      code_narrow <= 1'b0;
      code_sizes <= '0;
      code_fields <= '0;
      code_last <= 1'b0;
      size_sum_held <= '0;
    end else begin
      size_sum_held <= size_sum;
      code_kind <= fallback ? KIND_FALLBACK : indexed ? KIND_INDEX : block ? KIND_BLOCK : KIND_MAP;
      code_vector <= vector;
      code_narrow <= (step >= 3'd5);
      code_sizes <= {size_final[0], size_final[1], size_final[2]};
      code_last <= (group == 5'd29);
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < 3; i++) begin
          if (fallback) begin
            code_fields[(3 * k + i) * 11 +: 11] <= {8'd0, source[i][27 - 10 * k +: 3]};
          end else begin
            code_fields[(3 * k + i) * 11 +: 11] <= quantized[k][i];
          end
        end
      end
      if (indexed) begin
        for (int i = 0; i < 3; i++) begin
          code_fields[i * 11 +: 11] <= {6'd0, position[i]};
        end
      end
    end
  end

endmodule
