// Decoder group loop and rate control
module decoder_group_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_valid,
  output logic         line_ready,
  input  logic         line_first,
  input  logic [1:0]   line_slice,
  output logic [9:0]   bit_pointer,
  output logic         line_done,
  output logic         window_load,
  input  logic         header_ready,
  input  logic         window_ready,
  input  logic         window_whole,
  input  logic [150:0] window,
  output logic         header_valid,
  output logic [1:0]   header_kind,
  output logic [1:0]   header_vector,
  output logic [2:0]   header_step,
  output logic [3:0]   header_size [3],
  output logic [6:0]   header_offset [3],
  output logic [4:0]   header_group,
  output logic         header_first,
  output logic [1:0]   header_slice,
  input  logic         group_ready,
  input  logic         test_enable
);

  import superion_pkg::*;

  localparam logic [1:0] KIND_MAP = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_INDEX = 2'd2;
  localparam logic [1:0] KIND_FALLBACK = 2'd3;

  // D = U - 29 g and U + 27 (29 - g) at the start of a line
  localparam logic signed [11:0] FULLNESS_START = 12'sd0;
  localparam logic [10:0] PROJECTED_START = 11'(27 * (GROUPS - 1));

  logic        pending_valid;
  logic        pending_first;
  logic [1:0]  pending_slice;
  logic        active;
  logic [1:0]  phase;
  logic [4:0]  group;
  logic [9:0]  used;
  logic signed [11:0] fullness;
  logic [10:0] projected;
  logic        start;
  logic        last;
  logic        finish;
  logic        take;
  logic [2:0]  step;
  logic        fallback;
  logic [2:0]  next_step;
  logic        next_fallback;
  logic [10:0] fallback_limit;
  logic        block;
  logic        wide;
  logic [4:0]  header_bits_now;
  logic [4:0]  header_bits;
  logic [3:0]  size [3];
  logic [5:0]  triple [3];
  logic [6:0]  offset [3];
  logic [7:0]  layout_length [4];
  logic [7:0]  length;
  logic        pending_cut;

  assign bit_pointer = used;
  assign line_ready = !pending_valid;

  // Start a group on its header words, and finish it once the words under the longest group are in
  // The last group of a line releases its slot at the start, so its window must be whole from the start.
  assign last = (header_group == 5'(GROUPS - 1));
  assign start = (phase == 2'd0) && (active || pending_valid) && (!pending_cut || group_ready)
                 && ((group == 5'(GROUPS - 1)) ? window_ready : header_ready);
  assign finish = (phase == 2'd2) && (last || window_whole);
  assign window_load = start || (phase == 2'd1 && !last) || (phase == 2'd2 && !last);

  // Hold the next command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_first <= 1'b0;
      pending_slice <= '0;
    end else if (line_valid && line_ready) begin
      pending_valid <= 1'b1;
      pending_first <= line_first;
      pending_slice <= line_slice;
    end else if (start && !active) begin
      pending_valid <= 1'b0;
    end
  end

  // Choose the step from the buffer model
  always_comb begin
    if (fullness < -12'sd60) begin
      next_step = 3'd0;
    end else if (fullness < -12'sd40) begin
      next_step = 3'd1;
    end else if (fullness < -12'sd20) begin
      next_step = 3'd2;
    end else if (fullness < 12'sd0) begin
      next_step = 3'd3;
    end else if (fullness < 12'sd16) begin
      next_step = 3'd4;
    end else if (fullness < 12'sd32) begin
      next_step = 3'd5;
    end else begin
      next_step = 3'd6;
    end
  end

  // Compare with 896 - MAXL(q) for the fallback flag
  always_comb begin
    case (next_step)
      3'd0: fallback_limit = 11'd781;
      3'd1: fallback_limit = 11'd781;
      3'd2: fallback_limit = 11'd790;
      3'd3: fallback_limit = 11'd799;
      3'd4: fallback_limit = 11'd808;
      3'd5: fallback_limit = 11'd820;
      default: fallback_limit = 11'd829;
    endcase
  end

  assign next_fallback = projected > fallback_limit;

  // Read the size fields at their place for the mode and step
  assign block = (window[150:149] == 2'b01);

  always_comb begin
    case ({block, wide})
      2'b00: begin
        header_bits_now = 5'd11;
        for (int k = 0; k < 3; k++) begin
          size[k] = {1'b0, window[148 - 3 * k -: 3]};
        end
      end
      2'b01: begin
        header_bits_now = 5'd14;
        for (int k = 0; k < 3; k++) begin
          size[k] = window[148 - 4 * k -: 4];
        end
      end
      2'b10: begin
        header_bits_now = 5'd13;
        for (int k = 0; k < 3; k++) begin
          size[k] = {1'b0, window[146 - 3 * k -: 3]};
        end
      end
      default: begin
        header_bits_now = 5'd16;
        for (int k = 0; k < 3; k++) begin
          size[k] = window[146 - 4 * k -: 4];
        end
      end
    endcase
  end

  // Measure the group in the cycle of its header, so that the pointer and the buffer model only add a register in the last cycle
  // Each of the four header layouts is summed from its own bits, and the layout is chosen at the end.
  always_comb begin
    for (int layout = 0; layout < 4; layout++) begin
      logic [5:0] sum;
      int         first;
      first = (layout >= 2) ? 146 : 148;
      sum = '0;
      for (int k = 0; k < 3; k++) begin
        if (layout % 2 == 1) begin
          sum = sum + 6'(window[first - 4 * k -: 4]);
        end else begin
          sum = sum + 6'(window[first - 3 * k -: 3]);
        end
      end
      layout_length[layout] = 8'(11 + 2 * (layout / 2) + 3 * (layout % 2)) + 8'(sum) + 8'({sum, 1'b0});
    end
  end

  // Clock the header fields in the cycle after the start only
  logic header_clk;

  // The gate also opens during reset, so that its registers take the reset at a clock edge even where a simulation sees no falling edge of it.
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      ((phase == 2'd1) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_kind <= KIND_MAP;
      header_vector <= '0;
      header_bits <= '0;
      length <= '0;
      for (int k = 0; k < 3; k++) begin
        header_size[k] <= '0;
      end
    end else begin
      header_vector <= window[148:147];
      header_bits <= header_bits_now;
      length <= layout_length[{block, wide}];
      if (fallback) begin
        header_kind <= KIND_FALLBACK;
        length <= 8'd27;
      end else if (window[150:149] == 2'b10) begin
        header_kind <= KIND_INDEX;
        length <= 8'd17;
      end else if (block) begin
        header_kind <= KIND_BLOCK;
      end else begin
        header_kind <= KIND_MAP;
      end
      for (int k = 0; k < 3; k++) begin
        header_size[k] <= size[k];
      end
    end
  end

  // Place the residuals from the registered sizes
  // The residuals are cut in the cycle after, while the window still holds the group, so no adder sits between the window and a register.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      triple[k] = 6'(header_size[k]) + 6'({header_size[k], 1'b0});
    end
    offset[0] = 7'(header_bits);
    offset[1] = 7'(header_bits) + 7'(triple[0]);
    offset[2] = 7'(header_bits) + 7'(triple[0]) + 7'(triple[1]);
  end

  // Start the ICH indices and the fallback bits at their fixed places
  logic offset_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      ((phase == 2'd2) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        header_offset[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        case (header_kind)
          KIND_FALLBACK: header_offset[k] <= 7'(9 * k);
          KIND_INDEX: header_offset[k] <= 7'd2;
          default: header_offset[k] <= offset[k];
        endcase
      end
    end
  end

  // Hand the group on in the next cycle, before the window moves on
  assign header_valid = pending_cut;
  assign take = pending_cut && group_ready;
  assign header_step = step;

  // Release the slot once the last window is taken, so that the next slot's words can come in during the last group
  assign line_done = start && (group == 5'(GROUPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_cut <= 1'b0;
    end else if (finish) begin
      pending_cut <= 1'b1;
    end else if (take) begin
      pending_cut <= 1'b0;
    end
  end

  // Run the group loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      active <= 1'b0;
      group <= '0;
      used <= '0;
      fullness <= FULLNESS_START;
      projected <= PROJECTED_START;
      step <= '0;
      wide <= 1'b0;
      fallback <= 1'b0;
      header_group <= '0;
      header_first <= 1'b0;
      header_slice <= '0;
    end else begin
      case (phase)
        2'd0: begin
          if (start) begin
            phase <= 2'd1;
            step <= next_step;
            wide <= (fullness < 12'sd16);
            fallback <= next_fallback;
            header_group <= group;
            if (!active) begin
              active <= 1'b1;
              header_first <= pending_first;
              header_slice <= pending_slice;
            end
            if (line_done) begin
              active <= 1'b0;
              group <= '0;
              used <= '0;
              fullness <= FULLNESS_START;
              projected <= PROJECTED_START;
            end
          end
        end
        2'd1: begin
          phase <= 2'd2;
        end
        default: begin
          if (finish) begin
            phase <= 2'd0;
          end
          if (finish && !last) begin
            group <= group + 5'd1;
            used <= used + 10'(length);
            fullness <= fullness + 12'(length) - 12'sd29;
            projected <= projected + 11'(length) - 11'd27;
          end
        end
      endcase
    end
  end

endmodule
