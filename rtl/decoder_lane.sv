// Decoder lane
module decoder_lane #(
  parameter int SLICES = superion_pkg::LANE_SLICES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  cmd_line,
  input  logic [1:0]  cmd_slice,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,
  output logic        pixel_valid,
  input  logic        pixel_ready,
  output logic [29:0] pixel_data,
  output logic        busy,
  input  logic        test_enable
);

  localparam int OUTPUT_DEPTH = 4;

  logic         line_ready;
  logic         command_fire;
  logic [1:0]   lines;
  logic [9:0]   bit_pointer;
  logic         line_done;
  logic         window_load;
  logic         header_ready;
  logic         window_ready;
  logic         window_whole;
  logic [150:0] window;
  logic         header_valid;
  logic [1:0]   header_kind;
  logic [1:0]   header_vector;
  logic [2:0]   header_step;
  logic [3:0]   header_size [3];
  logic [6:0]   header_offset [3];
  logic [4:0]   header_group;
  logic         header_first;
  logic [1:0]   header_slice;
  logic         group_valid;
  logic [1:0]   group_kind;
  logic [1:0]   group_vector;
  logic [4:0]   group_index;
  logic         group_first;
  logic [1:0]   group_slice;
  logic [14:0]  group_field [3];
  logic [4:0]   group_shift [3];
  logic [2:0]   group_step;
  logic [2:0]   group_empty;
  logic         group_next;
  logic         group_release;
  logic         group_ready;
  logic         run;
  logic         above_valid;
  logic [59:0]  above_data;
  logic         above_pop;
  logic         pixel_done;
  logic [6:0]   pixel_x;
  logic [1:0]   pixel_slice;
  logic         pixel_last;
  logic [59:0]  recent_pair;
  logic [29:0]  recent_out [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0] output_last_flags;
  logic [1:0]   output_oldest;
  logic [2:0]   output_count;
  logic         output_pop;
  logic         output_last;

  // Accept a command while at most one line is in flight
  assign cmd_ready = line_ready && (lines < 2'd2);
  assign command_fire = cmd_valid && cmd_ready;
  assign output_pop = pixel_valid && pixel_ready;
  assign output_last = output_last_flags[output_oldest];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines <= '0;
    end else begin
      lines <= lines + 2'(command_fire) - 2'(output_pop && output_last);
    end
  end

  assign busy = (lines != 2'd0);

  decoder_unpacker u_unpacker (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .bit_pointer   (bit_pointer),
    .line_done     (line_done),
    .window_load   (window_load),
    .header_ready  (header_ready),
    .window_ready  (window_ready),
    .window_whole  (window_whole),
    .window        (window),
    .test_enable   (test_enable)
  );

  decoder_group_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .line_valid    (command_fire),
    .line_ready    (line_ready),
    .line_first    (cmd_line == 3'd0),
    .line_slice    (cmd_slice),
    .bit_pointer   (bit_pointer),
    .line_done     (line_done),
    .window_load   (window_load),
    .header_ready  (header_ready),
    .window_ready  (window_ready),
    .window_whole  (window_whole),
    .window        (window),
    .header_valid  (header_valid),
    .header_kind   (header_kind),
    .header_vector (header_vector),
    .header_step   (header_step),
    .header_size   (header_size),
    .header_offset (header_offset),
    .header_group  (header_group),
    .header_first  (header_first),
    .header_slice  (header_slice),
    .group_ready   (group_ready),
    .test_enable   (test_enable)
  );

  decoder_residuals u_residuals (
    .clk           (clk),
    .rst_n         (rst_n),
    .window        (window),
    .header_valid  (header_valid),
    .header_kind   (header_kind),
    .header_vector (header_vector),
    .header_step   (header_step),
    .header_size   (header_size),
    .header_offset (header_offset),
    .header_group  (header_group),
    .header_first  (header_first),
    .header_slice  (header_slice),
    .group_valid   (group_valid),
    .group_kind    (group_kind),
    .group_vector  (group_vector),
    .group_index   (group_index),
    .group_first   (group_first),
    .group_slice   (group_slice),
    .group_field   (group_field),
    .group_shift   (group_shift),
    .group_step    (group_step),
    .group_empty   (group_empty),
    .group_ready   (group_ready),
    .group_next    (group_next),
    .group_release (group_release),
    .test_enable   (test_enable)
  );

  decoder_reconstruct u_reconstruct (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_valid   (group_valid),
    .group_kind    (group_kind),
    .group_vector  (group_vector),
    .group_index   (group_index),
    .group_first   (group_first),
    .group_slice   (group_slice),
    .group_field   (group_field),
    .group_shift   (group_shift),
    .group_step    (group_step),
    .group_empty   (group_empty),
    .group_next    (group_next),
    .group_release (group_release),
    .run           (run),
    .above_valid   (above_valid),
    .above_data    (above_data),
    .above_pop     (above_pop),
    .pixel_done    (pixel_done),
    .pixel_x       (pixel_x),
    .pixel_slice   (pixel_slice),
    .pixel_last    (pixel_last),
    .recent_pair   (recent_pair),
    .recent_out    (recent_out),
    .test_enable   (test_enable)
  );

  decoder_line_store #(
    .SLICES (SLICES)
  ) u_line_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_push   (command_fire),
    .line_slice  (cmd_slice),
    .above_valid (above_valid),
    .above_data  (above_data),
    .above_pop   (above_pop),
    .pixel_done  (pixel_done),
    .recent_pair (recent_pair),
    .pixel_x     (pixel_x),
    .pixel_slice (pixel_slice),
    .test_enable (test_enable)
  );

  // Queue pixels so that pixel_ready only reaches a counter
  // The queue holds no data of its own. The last pixels made are still in the prediction shift register, so the oldest waiting one is read from there.
  assign run = (output_count != 3'(OUTPUT_DEPTH));
  assign pixel_valid = (output_count != 3'd0);
  assign output_oldest = 2'(output_count - 3'd1);
  assign pixel_data = recent_out[output_oldest];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
    end else begin
      output_count <= output_count + 3'(pixel_done) - 3'(output_pop);
    end
  end

  // Shift the last-pixel flags with the pixels
  logic flags_clk;

  // The gate also opens during reset, so that its registers take the reset at a clock edge even where a simulation sees no falling edge of it.
  clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (pixel_done || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_last_flags <= '0;
    end else begin
      output_last_flags <= {output_last_flags[OUTPUT_DEPTH-2:0], pixel_last};
    end
  end

endmodule
