// Decoder pixel reconstruction
module decoder_reconstruct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        group_valid,
  input  logic [1:0]  group_kind,
  input  logic [1:0]  group_vector,
  input  logic [4:0]  group_index,
  input  logic        group_first,
  input  logic [1:0]  group_slice,
  input  logic [14:0] group_field [3],
  input  logic [4:0]  group_shift [3],
  input  logic [2:0]  group_step,
  input  logic [2:0]  group_empty,
  output logic        group_next,
  output logic        group_release,
  input  logic        run,
  input  logic        above_valid,
  input  logic [59:0] above_data,
  output logic        above_pop,
  output logic        pixel_done,
  output logic [6:0]  pixel_x,
  output logic [1:0]  pixel_slice,
  output logic        pixel_last,
  output logic [59:0] recent_pair,
  output logic [29:0] recent_out [4],
  input  logic        test_enable
);

  localparam logic [1:0] KIND_MAP = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_FALLBACK = 2'd3;

  localparam logic [1:0] LOOP_MEDIAN = 2'd0;
  localparam logic [1:0] LOOP_BLOCK = 2'd1;
  localparam logic [1:0] LOOP_INDEX = 2'd2;
  localparam logic [1:0] LOOP_FIXED = 2'd3;

  // Limit a sum to the component range
  function automatic logic [9:0] limit(input logic signed [12:0] value);
    if (value < 13'sd0) begin
      return 10'd0;
    end else if (value > 13'sd1023) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  logic [1:0]  sub;

  logic        pick_valid;
  logic [1:0]  pick_kind;
  logic [1:0]  pick_vector;
  logic [6:0]  pick_x;
  logic        pick_first;
  logic [1:0]  pick_slice;
  logic [10:0] pick_data [3];
  logic        pick_load;
  logic [10:0] scaled [3];
  logic        pick_take;
  logic        pick_fill;
  logic        pick_start;
  logic        pick_reach;
  logic        pick_last;
  logic [29:0] pick_above;
  logic        above_odd;

  logic        prepare_valid;
  logic [1:0]  prepare_mode;
  logic [4:0]  prepare_select;
  logic [9:0]  prepare_low [3];
  logic [9:0]  prepare_high [3];
  logic signed [11:0] prepare_plus [3];
  logic signed [11:0] prepare_minus [3];
  logic [9:0]  prepare_fixed [3];
  logic [6:0]  prepare_x;
  logic [1:0]  prepare_slice;
  logic        prepare_last;
  logic [29:0] above_last;

  logic [1:0]  mode;
  logic [4:0]  select;
  logic [9:0]  low [3];
  logic [9:0]  high [3];
  logic signed [12:0] plus [3];
  logic signed [12:0] minus [3];
  logic [9:0]  fixed [3];

  logic [29:0] recent [12];
  logic [31:0][29:0] history_slot;
  logic [4:0]  history_pointer;
  logic [4:0]  history_entry;
  logic [5:0]  history_fill;
  logic        history_hit;
  logic [29:0] block_source;
  logic [29:0] result;

  // Release the group with its last pixel
  assign pick_fill = pick_load && group_valid && above_valid;
  assign group_next = pick_fill;
  assign group_release = pick_fill && (sub == 2'd2);

  // Scale the residuals of the next pixel by the step
  // The field sits at the top of 21 bits, so one arithmetic shift extends its sign and applies the step.
  // The bits of the next fields land below the step and are cleared, and an empty component scales to zero.
  always_comb begin
    logic [5:0] below_step;
    below_step = ~(6'h3f << group_step);
    for (int k = 0; k < 3; k++) begin
      logic [14:0]        field;
      logic signed [20:0] product;
      field = group_field[k];
      product = $signed({field, 6'd0}) >>> group_shift[k];
      if (group_kind == KIND_INDEX) begin
        scaled[k] = 11'(field[14:10]);
      end else if (group_kind == KIND_FALLBACK) begin
        scaled[k] = {1'b0, field[14:12], 7'b1000000};
      end else if (group_empty[k]) begin
        scaled[k] = 11'd0;
      end else if (product > 21'sd1023) begin
        scaled[k] = 11'h3ff;
      end else if (product < -21'sd1024) begin
        scaled[k] = 11'h400;
      end else begin
        scaled[k] = product[10:0] & ~11'(below_step);
      end
    end
  end

  // Split each group into pixels, each with its pixel of the line above
  assign pick_take = run && pick_valid;
  assign pick_load = !pick_valid || pick_take;
  assign above_odd = group_index[0] ^ sub[0];
  assign above_pop = pick_fill && above_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= group_valid && above_valid;
    end
  end

  // Clock the pixel fields only when a pixel is taken
  logic pick_clk;

  // The gate also opens during reset, so that its registers take the reset at a clock edge even where a simulation sees no falling edge of it.
  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_fill || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub <= '0;
      pick_kind <= '0;
      pick_vector <= '0;
      pick_x <= '0;
      pick_start <= 1'b0;
      pick_reach <= 1'b0;
      pick_last <= 1'b0;
      pick_first <= 1'b0;
      pick_slice <= '0;
      pick_above <= '0;
      above_last <= '0;
      for (int k = 0; k < 3; k++) begin
        pick_data[k] <= '0;
      end
    end else begin
      sub <= (sub == 2'd2) ? 2'd0 : sub + 2'd1;
      pick_kind <= group_kind;
      pick_vector <= group_vector;
      pick_x <= 7'(group_index) * 7'd3 + 7'(sub);
      pick_start <= (group_index == 5'd0) && (sub == 2'd0);
      pick_reach <= (group_index > 5'(group_vector));
      pick_last <= (group_index == 5'(superion_pkg::GROUPS - 1)) && (sub == 2'd2);
      pick_first <= group_first;
      pick_slice <= group_slice;
      pick_above <= above_odd ? above_data[59:30] : above_data[29:0];
      above_last <= pick_above;
      for (int k = 0; k < 3; k++) begin
        pick_data[k] <= scaled[k];
      end
    end
  end

  // Prepare the terms that use only the line above
  always_comb begin
    mode = LOOP_FIXED;
    select = {3'd0, pick_vector};
    for (int k = 0; k < 3; k++) begin
      logic [9:0]         b;
      logic [9:0]         c;
      logic signed [12:0] d;
      logic signed [12:0] slope;
      b = pick_above[20 - 10 * k +: 10];
      c = pick_start ? b : above_last[20 - 10 * k +: 10];
      d = 13'($signed(pick_data[k]));
      slope = $signed({3'd0, b}) - $signed({3'd0, c});
      low[k] = (b < c) ? b : c;
      high[k] = (b < c) ? c : b;
      plus[k] = ((slope > 13'sd0) ? slope : 13'sd0) + d;
      minus[k] = ((slope < 13'sd0) ? slope : 13'sd0) + d;
      fixed[k] = limit($signed({3'd0, b}) + d);
      case (pick_kind)
        KIND_MAP: begin
          if (pick_first) begin
            low[k] = 10'd1023;
            high[k] = 10'd1023;
            plus[k] = d;
            minus[k] = d;
            if (pick_start) begin
              fixed[k] = limit(13'sd512 + d);
            end
          end
        end
        KIND_BLOCK: begin
          plus[k] = d;
          fixed[k] = limit(13'sd512 + d);
        end
        KIND_INDEX: ;
        default: fixed[k] = pick_data[k][9:0];
      endcase
    end
    case (pick_kind)
      KIND_MAP: begin
        if (!pick_start) begin
          mode = LOOP_MEDIAN;
        end
      end
      KIND_BLOCK: begin
        if (pick_reach) begin
          mode = LOOP_BLOCK;
        end
      end
      KIND_INDEX: begin
        mode = LOOP_INDEX;
        select = pick_data[0][4:0];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
    end else if (run) begin
      prepare_valid <= pick_take;
    end
  end

  // Clock the prepared terms only when a pixel moves on
  // A slope and a residual each lie within 11 signed bits, so their sums are kept in 12.
  logic prepare_clk;

  clock_gate u_prepare_gate (
    .clk         (clk),
    .enable      (pick_take || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_mode <= '0;
      prepare_select <= '0;
      prepare_x <= '0;
      prepare_slice <= '0;
      prepare_last <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        prepare_low[k] <= '0;
        prepare_high[k] <= '0;
        prepare_plus[k] <= '0;
        prepare_minus[k] <= '0;
        prepare_fixed[k] <= '0;
      end
    end else begin
      prepare_mode <= mode;
      prepare_select <= select;
      prepare_x <= pick_x;
      prepare_slice <= pick_slice;
      prepare_last <= pick_last;
      for (int k = 0; k < 3; k++) begin
        prepare_low[k] <= low[k];
        prepare_high[k] <= high[k];
        prepare_plus[k] <= 12'(plus[k]);
        prepare_minus[k] <= 12'(minus[k]);
        prepare_fixed[k] <= fixed[k];
      end
    end
  end

  // Reconstruct one pixel a cycle
  always_comb begin
    case (prepare_select[1:0])
      2'd0: block_source = recent[2];
      2'd1: block_source = recent[5];
      2'd2: block_source = recent[8];
      default: block_source = recent[11];
    endcase
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [9:0] left;
      logic [9:0] median;
      logic [9:0] block;
      left = recent[0][20 - 10 * k +: 10];
      if (left <= prepare_low[k]) begin
        median = limit($signed({3'd0, left}) + prepare_plus[k]);
      end else if (left >= prepare_high[k]) begin
        median = limit($signed({3'd0, left}) + prepare_minus[k]);
      end else begin
        median = prepare_fixed[k];
      end
      block = limit($signed({3'd0, block_source[20 - 10 * k +: 10]}) + prepare_plus[k]);
      case (prepare_mode)
        LOOP_MEDIAN: result[20 - 10 * k +: 10] = median;
        LOOP_BLOCK: result[20 - 10 * k +: 10] = block;
        LOOP_INDEX: result[20 - 10 * k +: 10] = history_hit ? history_slot[history_entry][20 - 10 * k +: 10] : 10'd0;
        default: result[20 - 10 * k +: 10] = prepare_fixed[k];
      endcase
    end
  end

  assign pixel_done = run && prepare_valid;
  assign pixel_x = prepare_x;
  assign pixel_slice = prepare_slice;
  assign pixel_last = prepare_last;

  assign recent_pair = {recent[0], recent[1]};
  assign recent_out = recent[0:3];

  // Keep the last twelve pixels for prediction
  logic recent_clk;

  clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (pixel_done || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 12; i++) begin
        recent[i] <= '0;
      end
    end else begin
      recent[0] <= result;
      for (int i = 1; i < 12; i++) begin
        recent[i] <= recent[i - 1];
      end
    end
  end

  // Update the history
  // Entries are never cleared. An entry at or above the count of pixels entered since the line started reads as zero, as a cleared one would.
  assign history_hit = (6'(prepare_select) < history_fill);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_fill <= '0;
    end else if (pixel_done) begin
      if (prepare_last) begin
        history_fill <= '0;
      end else if (prepare_mode != LOOP_INDEX && history_fill != 6'd32) begin
        history_fill <= history_fill + 6'd1;
      end
    end
  end

  // Write the history in place
  // Position p (0 the newest) is slot (pointer - 1 - p) mod 32, so a load moves only the pointer.
  logic history_load;

  assign history_load = pixel_done && (prepare_mode != LOOP_INDEX);
  assign history_entry = history_pointer - 5'd1 - prepare_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_pointer <= '0;
    end else if (history_load) begin
      history_pointer <= history_pointer + 5'd1;
    end
  end

  // Store each slot in latches under a gate of its own
  // The slots form a packed vector, because an unpacked array written by latches is read as a memory, which the comparison with the RTL at sign-off cannot map.
  // A slot's latches are open for the high phase after the edge of its load. They take recent[0], which loads the same result at that edge, so no other register is needed.
  // The latches have no reset, but their gates open during reset, so they take the reset value of recent[0]. Every position read lies below history_fill, which counts only loads, so every slot read has been written.
  for (genvar slot = 0; slot < 32; slot++) begin : gen_history_slot
    logic        slot_load;
    logic        slot_clk;
    logic [29:0] slot_value;

    assign slot_load = history_load && (history_pointer == 5'(slot));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_latch begin
      if (slot_clk) begin
        slot_value <= recent[0];
      end
    end

    assign history_slot[slot] = slot_value;
  end

endmodule
