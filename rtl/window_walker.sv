// Window slice walker
module window_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        start,
  input  logic [10:0] win_x,
  input  logic [11:0] win_y,
  input  logic [10:0] win_width,
  input  logic [11:0] win_height,
  input  logic [19:0] gram_base,
  output logic        slice_valid,
  input  logic        slice_taken,
  output logic [19:0] slice_address,
  output logic [8:0]  slice_row,
  output logic [3:0]  slice_column,
  output logic [2:0]  slice_first_line,
  output logic [2:0]  slice_last_line,
  output logic [6:0]  slice_first_x,
  output logic [6:0]  slice_last_x,
  output logic        slice_last,
  output logic [19:0] window_base
);

  typedef enum logic [1:0] {
    IDLE,
    SEEK,
    EMIT
  } state_t;

  state_t      state;
  logic [10:0] left_x;
  logic [10:0] right_x;
  logic [11:0] top_y;
  logic [11:0] bottom_y;
  logic [10:0] slice_left;
  logic [10:0] first_slice_left;
  logic [3:0]  column;
  logic [3:0]  first_column;
  logic [19:0] row_address;
  logic [8:0]  row;
  logic        next_column;
  logic        next_row;

  assign next_column = (slice_left + 11'd90) <= right_x;
  assign next_row = row != bottom_y[11:3];

  // descriptor of the current slice
  assign slice_valid = (state == EMIT);
  assign slice_address = row_address + 20'(column) * 20'd112;
  assign slice_row = row;
  assign slice_column = column;
  assign slice_first_line = (row == top_y[11:3]) ? top_y[2:0] : 3'd0;
  assign slice_last_line = next_row ? 3'd7 : bottom_y[2:0];
  assign slice_first_x = (left_x > slice_left) ? 7'(left_x - slice_left) : 7'd0;
  assign slice_last_x = next_column ? 7'd89 : 7'(right_x - slice_left);
  assign slice_last = !next_column && !next_row;

  // GRAM_BASE of the window, recovered from the row address
  assign window_base = row_address - {row, 11'd0} + {3'd0, row, 8'd0};

  // walk rows from the top and columns from the left
  logic load_window;
  logic seek_step;
  logic seek_done;
  logic emit_step;
  logic next_slice_column;
  logic next_slice_row;

  assign load_window = !clear && (state == IDLE) && start;
  assign seek_step = !clear && (state == SEEK) && ((slice_left + 11'd90) <= left_x);
  assign seek_done = !clear && (state == SEEK) && !((slice_left + 11'd90) <= left_x);
  assign emit_step = !clear && (state == EMIT) && slice_taken;
  assign next_slice_column = emit_step && next_column;
  assign next_slice_row = emit_step && !next_column && next_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SEEK;
          end
        end

        SEEK: begin
          if (!((slice_left + 11'd90) <= left_x)) begin
            state <= EMIT;
          end
        end

        EMIT: begin
          if (slice_taken && !next_column && !next_row) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // window bounds, taken at the start
  // The gates below also open during reset, because a simulator whose reset
  // starts low sees no reset edge and would leave reset values unloaded.
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load_window || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_x <= 11'd0;
      right_x <= 11'd0;
      top_y <= 12'd0;
      bottom_y <= 12'd0;
    end else begin
      left_x <= win_x;
      right_x <= win_x + win_width - 11'd1;
      top_y <= win_y;
      bottom_y <= win_y + win_height - 12'd1;
    end
  end

  // first column of each row, found by the seek
  logic first_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (seek_done || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slice_left <= 11'd0;
      first_column <= 4'd0;
    end else begin
      first_slice_left <= slice_left;
      first_column <= column;
    end
  end

  // column position
  logic column_clk;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (load_window || seek_step || next_slice_column || next_slice_row || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_left <= 11'd0;
      column <= 4'd0;
    end else if (load_window) begin
      slice_left <= 11'd0;
      column <= 4'd0;
    end else if (next_slice_row) begin
      slice_left <= first_slice_left;
      column <= first_column;
    end else begin
      slice_left <= slice_left + 11'd90;
      column <= column + 4'd1;
    end
  end

  // row position
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load_window || next_slice_row || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 9'd0;
      row_address <= 20'd0;
    end else if (load_window) begin
      row <= win_y[11:3];
      row_address <= gram_base + {win_y[11:3], 11'd0} - {3'd0, win_y[11:3], 8'd0};
    end else begin
      row <= row + 9'd1;
      row_address <= row_address + 20'd1792;
    end
  end

endmodule
