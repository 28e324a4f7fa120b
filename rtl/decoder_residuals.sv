// Decoder residual extraction
module decoder_residuals (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [150:0] window,
  input  logic         header_valid,
  input  logic [1:0]   header_kind,
  input  logic [1:0]   header_vector,
  input  logic [2:0]   header_step,
  input  logic [3:0]   header_size [3],
  input  logic [6:0]   header_offset [3],
  input  logic [4:0]   header_group,
  input  logic         header_first,
  input  logic [1:0]   header_slice,
  output logic         group_ready,
  output logic         group_valid,
  output logic [1:0]   group_kind,
  output logic [1:0]   group_vector,
  output logic [4:0]   group_index,
  output logic         group_first,
  output logic [1:0]   group_slice,
  output logic [14:0]  group_field [3],
  output logic [4:0]   group_shift [3],
  output logic [2:0]   group_step,
  output logic [2:0]   group_empty,
  input  logic         group_next,
  input  logic         group_release,
  input  logic         test_enable
);

  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_FALLBACK = 2'd3;

  // Widest start of each component's residuals, from the 16-bit header and 15-bit sizes of a damaged record
  localparam logic [6:0] OFFSET_MASK [3] = '{7'h1f, 7'h3f, 7'h7f};

  logic        take;
  logic [44:0] runs [3];
  logic [3:0]  widths [3];
  logic [4:0]  shift [3];
  logic [44:0] group_run [3];
  logic [3:0]  group_width [3];

  // Cut out the three residuals of each component, which lie side by side
  // The sign extension and the step are left to one shift per pixel, so that the cut reaches the registers in one cycle.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [150:0] shifted;
      shifted = window << (header_offset[k] & OFFSET_MASK[k]);
      runs[k] = shifted[150 -: 45];
      shift[k] = 5'd21 - 5'(header_size[k]) - 5'(header_step);
      case (header_kind)
        KIND_FALLBACK: widths[k] = 4'd3;
        KIND_INDEX: widths[k] = 4'd5;
        default: widths[k] = header_size[k];
      endcase
    end
  end

  // Show the field of the next pixel with the fields after it
  // The bits after the field only reach the bits of the scaled residual below the step, which the pixel stage clears.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      group_field[k] = group_run[k][44 -: 15];
    end
  end

  // Hold one group for the pixel sequencer, and move each run on by one field per pixel
  assign group_ready = !group_valid || group_release;
  assign take = header_valid && group_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (take) begin
      group_valid <= 1'b1;
    end else if (group_release) begin
      group_valid <= 1'b0;
    end
  end

  // Clock the group fields on a take, and the runs on a take or a pixel
  logic group_clk;
  logic run_load;
  logic run_clk;

  // The gate also opens during reset, so that its registers take the reset at a clock edge even where a simulation sees no falling edge of it.
  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_kind <= '0;
      group_vector <= '0;
      group_index <= '0;
      group_first <= 1'b0;
      group_slice <= '0;
      group_step <= '0;
      group_empty <= '0;
      for (int k = 0; k < 3; k++) begin
        group_shift[k] <= '0;
        group_width[k] <= '0;
      end
    end else begin
      group_kind <= header_kind;
      group_vector <= header_vector;
      group_index <= header_group;
      group_first <= header_first;
      group_slice <= header_slice;
      group_shift <= shift;
      group_step <= header_step;
      group_width <= widths;
      for (int k = 0; k < 3; k++) begin
        group_empty[k] <= (widths[k] == 4'd0);
      end
    end
  end

  assign run_load = take || group_next;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        group_run[k] <= '0;
      end
    end else if (take) begin
      group_run <= runs;
    end else begin
      for (int k = 0; k < 3; k++) begin
        group_run[k] <= group_run[k] << group_width[k];
      end
    end
  end

endmodule
