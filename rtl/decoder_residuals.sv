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
  input  logic [7:0]   header_offset [3][3],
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
  output logic [14:0]  group_field [3][3],
  output logic [4:0]   group_shift [3],
  input  logic         group_release
);

  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_FALLBACK = 2'd3;

  // Widest offset of each residual, from the 16-bit header and 15-bit sizes of a damaged record
  localparam logic [7:0] OFFSET_MASK [3][3] = '{'{8'h1f, 8'h1f, 8'h3f}, '{8'h3f, 8'h7f, 8'h7f}, '{8'h7f, 8'h7f, 8'hff}};

  logic        take;
  logic [14:0] fields [3][3];
  logic [4:0]  shift [3];

  // Cut out each residual at its first bit, keeping only its own bits.
  // The sign extension and the step are left to one shift per pixel, so that the cut reaches the registers in one cycle.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [14:0] mask;
      mask = ~(15'h7fff >> header_size[k]);
      shift[k] = 5'd21 - 5'(header_size[k]) - 5'(header_step);
      for (int p = 0; p < 3; p++) begin
        logic [150:0] shifted;
        shifted = window << (header_offset[k][p] & OFFSET_MASK[k][p]);
        case (header_kind)
          KIND_FALLBACK: fields[p][k] = {window[150 - 9 * k - 3 * p -: 3], 12'd0};
          KIND_INDEX: fields[p][k] = {window[148 - 5 * p -: 5], 10'd0};
          default: fields[p][k] = shifted[150 -: 15] & mask;
        endcase
      end
    end
  end

  // Hold one group for the pixel sequencer
  assign group_ready = !group_valid || group_release;
  assign take = header_valid && group_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_kind <= '0;
      group_vector <= '0;
      group_index <= '0;
      group_first <= 1'b0;
      group_slice <= '0;
      for (int k = 0; k < 3; k++) begin
        group_shift[k] <= '0;
        for (int p = 0; p < 3; p++) begin
          group_field[p][k] <= '0;
        end
      end
    end else begin
      if (take) begin
        group_valid <= 1'b1;
      end else if (group_release) begin
        group_valid <= 1'b0;
      end
      if (take) begin
        group_kind <= header_kind;
        group_vector <= header_vector;
        group_index <= header_group;
        group_first <= header_first;
        group_slice <= header_slice;
        group_field <= fields;
        group_shift <= shift;
      end
    end
  end

endmodule
