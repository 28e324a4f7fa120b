// Record buffer: eight line slots of 32 half-words
module record_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [2:0]  word_line,
  input  logic [3:0]  word_index,
  input  logic [63:0] word_data,
  output logic        word_blocked,
  output logic        word_stored,
  input  logic        held,
  input  logic        held_next,
  input  logic        held_written,
  input  logic [2:0]  held_first_line,
  input  logic        send_start,
  output logic        out_valid,
  output logic        out_next_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  // positions run 0 to 111 over the record, 14 for each line
  function automatic logic [6:0] position_of(input logic [2:0] line, input logic [3:0] index);
    return 7'(line) * 7'd14 + 7'(index);
  endfunction

  // read side: a held record is sent from held_first_line on
  logic       sending;
  logic [2:0] send_line;
  logic [3:0] send_index;
  logic       send_half;
  logic [6:0] passed;
  logic       read_issue;
  logic       read_pending;
  logic       read_pending_half;
  logic       capture_valid;
  logic       capture_half;
  logic [31:0] capture_data;
  logic [31:0] upper_half;
  logic [31:0] read_data;
  logic [2:0] out_count;
  logic [2:0] words_claimed;

  // A word claims its output entry when its first half is read.
  logic [2:0] words_in_flight;
  logic       word_push;

  // write side and SRAM port
  logic       staged;
  logic       staged_half;
  logic [7:0] staged_address;
  logic [63:0] staged_data;
  logic [6:0] word_position;
  logic       word_free;
  logic       read_last;
  logic       write_issue;
  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;
  logic [31:0] sram_write_data;

  assign word_push = capture_valid && capture_half;
  assign out_next_valid = (out_count > 3'd1);
  assign words_claimed = 3'(out_count) + words_in_flight;
  assign read_issue = sending && (send_half || (words_claimed < 3'd4)) && !(staged && read_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_in_flight <= 3'd0;
    end else begin
      words_in_flight <= words_in_flight + 3'(read_issue && !send_half) - 3'(word_push);
    end
  end

  // write side: the encoder's word goes into its slot in two halves
  // A word may pass the read-out of the held record only while that record
  // is the one unsent record. A second complete record sits in the slots
  // behind it, so the encoder waits until the first has gone out.
  assign word_position = position_of(word_line, word_index);
  assign word_free = !held || (!held_next && (word_position < passed));
  assign word_ready = !staged && word_free;
  assign word_blocked = word_valid && !word_free;

  // one access a cycle, alternating when both sides wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else if (sram_enable) begin
      read_last <= read_issue;
    end
  end

  assign write_issue = staged && !read_issue;
  assign word_stored = write_issue && staged_half;
  assign sram_enable = read_issue || write_issue;
  assign sram_write = write_issue;
  assign sram_address = read_issue ? {send_line, send_index, send_half} : {staged_address[7:1], staged_half};
  assign sram_write_data = staged_half ? staged_data[31:0] : staged_data[63:32];

  sram_1p_256x32 u_storage (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
      staged_half <= 1'b0;
    end else if (clear) begin
      staged <= 1'b0;
      staged_half <= 1'b0;
    end else begin
      if (word_valid && word_ready) begin
        staged <= 1'b1;
        staged_half <= 1'b0;
      end else if (write_issue) begin
        staged_half <= !staged_half;
        if (staged_half) begin
          staged <= 1'b0;
        end
      end
    end
  end

  // staged word and its address, on a clock gated by the take
  // The gate also opens during reset, because a simulator whose reset starts
  // low sees no reset edge and would skip the reset value.
  logic staged_clk;

  clock_gate u_staged_gate (
    .clk         (clk),
    .enable      ((word_valid && word_ready) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_address <= 8'd0;
    end else begin
      staged_address <= {word_line, word_index, 1'b0};
    end
  end

  always_ff @(posedge staged_clk) begin
    staged_data <= word_data;
  end

  // Sending is not cleared by clear: a write-back under way always finishes.
  // The read-out falls to zero as the held record's write-back ends, since
  // the record held next has had no word read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_line <= 3'd0;
      send_index <= 4'd0;
      send_half <= 1'b0;
      passed <= 7'd0;
      read_pending <= 1'b0;
      read_pending_half <= 1'b0;
      capture_valid <= 1'b0;
      capture_half <= 1'b0;
    end else begin
      if (send_start) begin
        sending <= 1'b1;
        send_line <= held_first_line;
        send_index <= 4'd0;
        send_half <= 1'b0;
        passed <= position_of(held_first_line, 4'd0);
      end else if (!held || held_written) begin
        passed <= 7'd0;
      end else if (!sending && !read_issue) begin
        passed <= position_of(held_first_line, 4'd0);
      end

      if (read_issue) begin
        send_half <= !send_half;
        if (send_half) begin
          passed <= passed + 7'd1;
          if (send_index == 4'd13) begin
            send_index <= 4'd0;
            send_line <= send_line + 3'd1;
            if (send_line == 3'd7) begin
              sending <= 1'b0;
            end
          end else begin
            send_index <= send_index + 4'd1;
          end
        end
      end

      read_pending <= read_issue;
      read_pending_half <= send_half;
      capture_valid <= read_pending;
      capture_half <= read_pending_half;
    end
  end

  // capture flops beside the macro, then join the halves
  logic upper_clk;

  always_ff @(posedge clk) begin
    capture_data <= read_data;
  end

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (capture_valid && !capture_half),
    .test_enable (test_enable),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_half <= capture_data;
  end

  flop_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_out_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (1'b0),
    .push        (word_push),
    .push_data   ({upper_half, capture_data}),
    .pop         (out_valid && out_ready),
    .valid       (out_valid),
    .head        (out_data),
    .count       (out_count)
  );

endmodule
