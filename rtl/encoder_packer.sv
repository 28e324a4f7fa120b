// Encoder bit packer
module encoder_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        line_load,
  input  logic [2:0]  line_first,
  input  logic        code_valid,
  input  logic [1:0]  code_kind,
  input  logic [1:0]  code_vector,
  input  logic        code_narrow,
  input  logic [11:0] code_sizes,
  input  logic [98:0] code_fields,
  input  logic        code_last,
  output logic        code_ready,
  output logic        code_release,
  output logic        word_valid,
  input  logic        word_take,
  output logic [63:0] word_data,
  output logic [2:0]  word_line,
  output logic [3:0]  word_index
);

  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_FALLBACK = 2'd3;

  // Code held for chunking
  logic [1:0]  entry_kind;
  logic [1:0]  entry_vector;
  logic        entry_narrow;
  logic [11:0] entry_sizes;
  logic [98:0] entry_fields;
  logic        entry_last;
  logic        entry_full;

  logic        bypass;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [1:0]  head_vector;
  logic        head_last;
  logic        entry_push;
  logic        entry_pop;

  // Chunk stage
  logic [1:0]  chunk_step;
  logic        chunk_valid;
  logic [32:0] chunk_value;
  logic [5:0]  chunk_width;
  logic        chunk_last;
  logic        chunk_take;
  logic        chunk_load;
  logic [32:0] chunk_value_next;
  logic [5:0]  chunk_width_next;
  logic        chunk_final;

  // Accumulator
  logic [95:0] bits;
  logic [6:0]  fill;
  logic        flushing;
  logic [3:0]  words;
  logic [2:0]  line;

  // Form the next chunk of the head entry
  always_comb begin
    logic [3:0]  size;
    logic [32:0] component_fields;
    logic [10:0] mask;
    logic [98:0] fields;
    logic [11:0] sizes;
    logic        narrow;
    fields = bypass ? code_fields : entry_fields;
    sizes = bypass ? code_sizes : entry_sizes;
    narrow = bypass ? code_narrow : entry_narrow;
    chunk_value_next = '0;
    chunk_width_next = '0;
    chunk_final = 1'b0;
    size = 4'd0;
    component_fields = '0;
    mask = '0;
    case (head_kind)
      KIND_FALLBACK: begin
        for (int n = 0; n < 9; n++) begin
          chunk_value_next[26 - 3 * n -: 3] = fields[n * 11 +: 3];
        end
        chunk_width_next = 6'd27;
        chunk_final = 1'b1;
      end
      KIND_INDEX: begin
        chunk_value_next[16:0] = {2'b10, fields[4:0], fields[15:11], fields[26:22]};
        chunk_width_next = 6'd17;
        chunk_final = 1'b1;
      end
      default: begin
        if (chunk_step == 2'd0) begin
          logic [11:0] widths;
          widths = narrow ? {3'd0, sizes[10:8], sizes[6:4], sizes[2:0]} : sizes;
          if (head_kind == KIND_BLOCK) begin
            chunk_value_next = narrow ? 33'({2'b01, head_vector, widths[8:0]}) :
                                        33'({2'b01, head_vector, widths});
            chunk_width_next = narrow ? 6'd13 : 6'd16;
          end else begin
            chunk_value_next = narrow ? 33'({2'b00, widths[8:0]}) : 33'({2'b00, widths});
            chunk_width_next = narrow ? 6'd11 : 6'd14;
          end
        end else begin
          // Pick the component of this step by a case, so that no index can pass the end of the fields
          case (chunk_step)
            2'd1: begin
              size = sizes[11:8];
              component_fields = fields[32:0];
            end
            2'd2: begin
              size = sizes[7:4];
              component_fields = fields[65:33];
            end
            default: begin
              size = sizes[3:0];
              component_fields = fields[98:66];
            end
          endcase
          mask = 11'((12'd1 << size) - 12'd1);
          for (int i = 0; i < 3; i++) begin
            logic [32:0] part;
            part = 33'(component_fields[i * 11 +: 11] & mask);
            chunk_value_next = chunk_value_next | (part << (6'(size) * 6'(2 - i)));
          end
          chunk_width_next = 6'(size) * 6'd3;
          chunk_final = (chunk_step == 2'd3);
        end
      end
    endcase
  end

  // Take a code straight from the core when nothing is held
  // The core keeps its code until code_ready, so the core's register and the held entry make two places.
  assign bypass = !entry_full;
  assign head_valid = entry_full || code_valid;
  assign head_kind = bypass ? code_kind : entry_kind;
  assign head_vector = bypass ? code_vector : entry_vector;
  assign head_last = bypass ? code_last : entry_last;
  assign chunk_load = head_valid && (!chunk_valid || chunk_take);
  assign code_release = chunk_load && chunk_final;
  assign entry_pop = code_release && entry_full;
  assign code_ready = !entry_full || entry_pop;
  assign entry_push = code_valid && code_ready && !(bypass && code_release);

  // Hold codes and step through their chunks
  logic        entry_clk;
  logic        chunk_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full <= 1'b0;
      chunk_valid <= 1'b0;
    end else begin
      entry_full <= entry_push || (entry_full && !entry_pop);
      if (chunk_load) begin
        chunk_valid <= 1'b1;
      end else if (chunk_take) begin
        chunk_valid <= 1'b0;
      end
    end
  end

  // Every gate here also opens during reset, because a simulator whose reset
  // starts low sees no reset edge and would skip the reset values.
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_push || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_kind <= '0;
      entry_vector <= '0;
      entry_narrow <= 1'b0;
      entry_sizes <= '0;
      entry_fields <= '0;
      entry_last <= 1'b0;
    end else begin
      entry_kind <= code_kind;
      entry_vector <= code_vector;
      entry_narrow <= code_narrow;
      entry_sizes <= code_sizes;
      entry_fields <= code_fields;
      entry_last <= code_last;
    end
  end

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (chunk_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_step <= '0;
      chunk_value <= '0;
      chunk_width <= '0;
      chunk_last <= 1'b0;
    end else begin
      chunk_value <= chunk_value_next;
      chunk_width <= chunk_width_next;
      chunk_last <= chunk_final && head_last;
      chunk_step <= chunk_final ? 2'd0 : chunk_step + 2'd1;
    end
  end

  // Append chunks and offer each full word to the output queue
  // The offer is registered from the next state, to keep the other packer's take off this packer's paths.
  // A chunk is only taken into less than 64 bits, so its place follows from the fill's low bits, whether or
  // not a word leaves in the same cycle.
  logic        emit;
  logic [95:0] bits_kept;
  logic [6:0]  fill_kept;
  logic [6:0]  shift;
  logic [6:0]  fill_next;
  logic        flushing_next;
  logic [3:0]  words_next;
  logic        line_end;

  assign word_data = bits[95:32];
  assign word_line = line;
  assign word_index = words;
  assign emit = word_take;
  assign bits_kept = emit ? {bits[31:0], 64'd0} : bits;
  assign fill_kept = emit ? ((fill >= 7'd64) ? fill - 7'd64 : 7'd0) : fill;
  assign chunk_take = chunk_valid && !flushing && (fill_kept < 7'd64);
  assign shift = 7'd96 - {1'b0, fill[5:0]} - 7'(chunk_width);
  assign line_end = flushing && (words == 4'd14);
  assign fill_next = chunk_take ? fill_kept + 7'(chunk_width) : fill_kept;
  assign flushing_next = chunk_take ? chunk_last : (flushing && !line_end);
  assign words_next = line_end ? 4'd0 : emit ? words + 4'd1 : words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      fill <= '0;
      flushing <= 1'b0;
      words <= '0;
      line <= '0;
      word_valid <= 1'b0;
    end else begin
      if (line_load) begin
        line <= line_first;
      end else if (line_end) begin
        line <= line + 3'd2;
      end
      if (chunk_take) begin
        bits <= bits_kept | ({63'd0, chunk_value} << shift);
      end else begin
        bits <= bits_kept;
      end
      fill <= fill_next;
      flushing <= flushing_next;
      words <= words_next;
      word_valid <= flushing_next ? (words_next != 4'd14) : fill_next[6];
    end
  end

endmodule
