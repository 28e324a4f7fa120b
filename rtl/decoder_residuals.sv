// Decoder residual extraction and dequantization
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
  output logic         group_valid,
  output logic [1:0]   group_kind,
  output logic [1:0]   group_vector,
  output logic [2:0]   group_step,
  output logic [4:0]   group_index,
  output logic         group_first,
  output logic [1:0]   group_slice,
  output logic [10:0]  group_data [3][3]
);

  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_FALLBACK = 2'd3;

  logic [134:0] fields;
  logic         split_valid;
  logic [1:0]   split_kind;
  logic [1:0]   split_vector;
  logic [2:0]   split_step;
  logic [3:0]   split_size [3];
  logic [4:0]   split_group;
  logic         split_first;
  logic [1:0]   split_slice;
  logic [134:0] split_fields;
  logic [10:0]  data [3][3];

  // Cut out the field of each residual, 15 bits from its first bit
  always_comb begin
    case (header_kind)
      KIND_FALLBACK: fields = {window[150 -: 27], 108'd0};
      KIND_INDEX: fields = {window[148 -: 15], 120'd0};
      default: begin
        for (int k = 0; k < 3; k++) begin
          for (int p = 0; p < 3; p++) begin
            logic [150:0] shifted;
            shifted = window << header_offset[k][p];
            fields[134 - 45 * k - 15 * p -: 15] = shifted[150 -: 15];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_kind <= '0;
      split_vector <= '0;
      split_step <= '0;
      split_group <= '0;
      split_first <= 1'b0;
      split_slice <= '0;
      split_fields <= '0;
      for (int k = 0; k < 3; k++) begin
        split_size[k] <= '0;
      end
    end else begin
      split_valid <= header_valid;
      if (header_valid) begin
        split_kind <= header_kind;
        split_vector <= header_vector;
        split_step <= header_step;
        split_group <= header_group;
        split_first <= header_first;
        split_slice <= header_slice;
        split_fields <= fields;
        for (int k = 0; k < 3; k++) begin
          split_size[k] <= header_size[k];
        end
      end
    end
  end

  // Read residuals, limited to 11 bits. The limit changes no result, because any residual beyond it saturates after scaling too.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 3; p++) begin
        logic [14:0]        aligned;
        logic signed [14:0] residual;
        logic [4:1]         same;
        logic               fits;
        aligned = split_fields[134 - 45 * k - 15 * p -: 15];
        residual = $signed(aligned) >>> (4'd15 - split_size[k]);

        // Check the leading bits against the sign, beside the shift
        for (int j = 1; j <= 4; j++) begin
          same[j] = (aligned[14 - j] == aligned[14]);
        end
        case (split_size[k])
          4'd12: fits = same[1];
          4'd13: fits = &same[2:1];
          4'd14: fits = &same[3:1];
          4'd15: fits = &same[4:1];
          default: fits = 1'b1;
        endcase

        if (split_size[k] == 4'd0) begin
          data[p][k] = '0;
        end else if (fits) begin
          data[p][k] = residual[10:0];
        end else if (aligned[14]) begin
          data[p][k] = 11'h400;
        end else begin
          data[p][k] = 11'h3ff;
        end
        case (split_kind)
          KIND_FALLBACK: data[p][k] = {1'b0, split_fields[134 - 9 * k - 3 * p -: 3], 7'b1000000};
          KIND_INDEX: data[p][k] = {6'd0, split_fields[134 - 5 * p -: 5]};
          default: ;
        endcase
      end
    end
  end

  assign group_valid = split_valid;
  assign group_kind = split_kind;
  assign group_vector = split_vector;
  assign group_step = split_step;
  assign group_index = split_group;
  assign group_first = split_first;
  assign group_slice = split_slice;
  assign group_data = data;

endmodule
