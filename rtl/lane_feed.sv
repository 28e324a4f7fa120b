// Decoder lane word feed
module lane_feed #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_start,
  input  logic        line_bank,
  input  logic [2:0]  line_in_slice,
  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [2:0]  cmd_line,
  output logic [1:0]  cmd_slice,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [1:0]  bank_busy,
  output logic        active,
  input  logic        test_enable
);

  import superion_pkg::*;

  localparam int LAST_SLICE = LANE_SLICES - 1;
  localparam int LAST_HALF = 2 * SLOT_WORDS - 1;
  localparam int DEPTH = 4;
  localparam logic [1:0] FIRST_SLOT = 2'(LANE * LANE_SLICES);

  // queue lines for reading
  logic       read_bank_head;
  logic       read_bank_next;
  logic [1:0] read_count;
  logic [1:0] read_slice;
  logic [4:0] read_half;
  logic       read_pop;

  // queue lines for the decoder
  logic [2:0] cmd_line_head;
  logic [2:0] cmd_line_next;
  logic [1:0] cmd_count;
  logic [1:0] cmd_slice_count;
  logic       cmd_pop;

  // hold assembled words
  // The entries are packed, so that tools read them as registers and not as a memory with a write clock for each entry.
  logic [DEPTH-1:0][63:0] fifo_data;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic [2:0]  words_in_flight;
  logic        return_low;
  logic        fifo_push;
  logic        fifo_pop;
  logic        word_granted;

  // request halves while the FIFO has room for the whole word
  assign read_request = (read_count != 2'd0) && (read_half[0] || (fifo_count + words_in_flight < 3'(DEPTH)));
  assign read_address = {read_bank_head, FIRST_SLOT + read_slice, read_half};
  assign read_pop = read_grant && (read_half == 5'(LAST_HALF)) && (read_slice == 2'(LAST_SLICE));
  assign word_granted = read_grant && !read_half[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_head <= 1'b0;
      read_bank_next <= 1'b0;
      read_count <= 2'd0;
      read_slice <= 2'd0;
      read_half <= 5'd0;
    end else begin
      if (read_grant) begin
        if (read_half == 5'(LAST_HALF)) begin
          read_half <= 5'd0;
          read_slice <= (read_slice == 2'(LAST_SLICE)) ? 2'd0 : read_slice + 2'd1;
        end else begin
          read_half <= read_half + 5'd1;
        end
      end

      if (read_pop) begin
        read_bank_head <= read_bank_next;
      end

      if (line_start) begin
        if (read_count == 2'd0 || (read_count == 2'd1 && read_pop)) begin
          read_bank_head <= line_bank;
        end else begin
          read_bank_next <= line_bank;
        end
      end

      read_count <= read_count + 2'(line_start) - 2'(read_pop);
    end
  end

  // issue one command for each slice of the lane
  assign cmd_valid = (cmd_count != 2'd0);
  assign cmd_line = cmd_line_head;
  assign cmd_slice = cmd_slice_count;
  assign cmd_pop = cmd_valid && cmd_ready && (cmd_slice_count == 2'(LAST_SLICE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_line_head <= 3'd0;
      cmd_line_next <= 3'd0;
      cmd_count <= 2'd0;
      cmd_slice_count <= 2'd0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_slice_count <= (cmd_slice_count == 2'(LAST_SLICE)) ? 2'd0 : cmd_slice_count + 2'd1;
      end

      if (cmd_pop) begin
        cmd_line_head <= cmd_line_next;
      end

      if (line_start) begin
        if (cmd_count == 2'd0 || (cmd_count == 2'd1 && cmd_pop)) begin
          cmd_line_head <= line_in_slice;
        end else begin
          cmd_line_next <= line_in_slice;
        end
      end

      cmd_count <= cmd_count + 2'(line_start) - 2'(cmd_pop);
    end
  end

  // assemble words from the returned halves
  assign fifo_push = read_valid && return_low;
  assign fifo_pop = word_valid && word_ready;
  assign word_valid = (fifo_count != 3'd0);
  assign word_data = fifo_data[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_low <= 1'b0;
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
      words_in_flight <= 3'd0;
    end else begin
      if (read_valid) begin
        return_low <= !return_low;
      end
      if (fifo_push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      words_in_flight <= words_in_flight + 3'(word_granted) - 3'(fifo_push);
    end
  end

  // Write each half into its FIFO entry as it returns, each under its own gate
  // The entry of a word in flight is free from its grant on, because a word is requested only while the FIFO has room for it.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic high_clk;
    logic low_clk;

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (read_valid && !return_low && (fifo_write == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (high_clk)
    );

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (fifo_push && (fifo_write == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge high_clk) begin
      fifo_data[i][63:32] <= read_data;
    end

    always_ff @(posedge low_clk) begin
      fifo_data[i][31:0] <= read_data;
    end
  end

  // report busy banks
  always_comb begin
    bank_busy = 2'b00;
    if (read_count != 2'd0) begin
      bank_busy[read_bank_head] = 1'b1;
    end
    if (read_count == 2'd2) begin
      bank_busy[read_bank_next] = 1'b1;
    end
  end

  assign active = (read_count != 2'd0) || (cmd_count != 2'd0) || word_valid || (words_in_flight != 3'd0);

endmodule
