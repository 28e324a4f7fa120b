// Merge buffer line reader
module merge_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        start,
  input  logic [9:0]  start_position,
  input  logic [2:0]  first_line,
  input  logic [2:0]  last_line,
  input  logic [9:0]  written,
  output logic        request,
  output logic [9:0]  position,
  input  logic        grant,
  input  logic        fill,
  input  logic [63:0] fill_data,
  output logic        reading,
  output logic        pixel_valid,
  input  logic        pixel_ready,
  output logic [29:0] pixel_data
);

  logic [2:0]  line;
  logic [2:0]  final_line;
  logic [5:0]  word;
  logic [1:0]  in_flight;
  logic [2:0]  buffered;
  logic        buffer_valid;
  logic [63:0] buffer_head;
  logic        odd;
  logic        pop_word;
  logic [9:0]  lead;
  logic        available;

  // A word may be read once the writer has passed it and there is room for it.
  assign lead = written - position;
  assign available = (lead != 10'd0) && (lead <= 10'd512);
  assign request = reading && available && ((3'(in_flight) + buffered) < 3'd4);

  // walk the lines, skipping the lines of the other stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      line <= 3'd0;
      final_line <= 3'd0;
      word <= 6'd0;
      position <= 10'd0;
      in_flight <= 2'd0;
    end else if (clear) begin
      reading <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        line <= first_line;
        final_line <= last_line;
        word <= 6'd0;
        position <= start_position;
      end else if (grant) begin
        if (word == 6'd44) begin
          word <= 6'd0;
          if ((4'(line) + 4'd2) > 4'(final_line)) begin
            reading <= 1'b0;
          end else begin
            line <= line + 3'd2;
            position <= position + 10'd46;
          end
        end else begin
          word <= word + 6'd1;
          position <= position + 10'd1;
        end
      end
      in_flight <= in_flight + 2'(grant) - 2'(fill);
    end
  end

  // word buffer, even pixel in the low half
  assign pop_word = pixel_valid && pixel_ready && odd;
  assign pixel_valid = buffer_valid;
  assign pixel_data = odd ? buffer_head[61:32] : buffer_head[29:0];

  flop_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (clear),
    .push        (fill),
    .push_data   (fill_data),
    .pop         (pop_word),
    .valid       (buffer_valid),
    .head        (buffer_head),
    .count       (buffered)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else if (clear) begin
      odd <= 1'b0;
    end else if (pixel_valid && pixel_ready) begin
      odd <= !odd;
    end
  end

endmodule
