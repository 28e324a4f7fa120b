// Decoder previous-line store
module decoder_line_store #(
  parameter int SLICES = superion_pkg::LANE_SLICES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_push,
  input  logic [1:0]  line_slice,
  output logic        above_valid,
  output logic [59:0] above_data,
  input  logic        above_pop,
  input  logic        pixel_done,
  input  logic [59:0] recent_pair,
  input  logic [6:0]  pixel_x,
  input  logic [1:0]  pixel_slice,
  input  logic        test_enable
);

  localparam int DEPTH = 3;
  localparam int REGION_WORDS = superion_pkg::SLICE_WIDTH / 2;

  logic [1:0]  lines_slice [2];
  logic [1:0]  lines_count;
  logic [5:0]  read_word;
  logic        read_issue;
  logic        read_sent;
  logic        read_returned;
  logic [63:0] read_data;
  logic [59:0] read_capture;
  logic [59:0] above_entries [DEPTH];
  logic [1:0]  above_write;
  logic [1:0]  above_read;
  logic [2:0]  above_count;
  logic [2:0]  above_credit;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        line_end;

  // Map a slice to its region of 45 words
  function automatic logic [7:0] region(input logic [1:0] slice);
    logic [1:0] masked;
    masked = slice & 2'(SLICES - 1);
    return 8'(masked) * 8'(REGION_WORDS);
  endfunction

  // Queue the lines to read
  assign line_end = read_issue && (read_word == 6'(REGION_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_count <= '0;
      for (int i = 0; i < 2; i++) begin
        lines_slice[i] <= '0;
      end
    end else begin
      if (line_end) begin
        lines_slice[0] <= lines_slice[1];
      end
      if (line_push && line_end) begin
        lines_slice[lines_count[1]] <= line_slice;
      end else if (line_push) begin
        lines_slice[lines_count[0]] <= line_slice;
      end
      lines_count <= lines_count + 2'(line_push) - 2'(line_end);
    end
  end

  // Read ahead while the queue has room for the data. Lines without a line above are read too, so that the reads never run more than the queue ahead of the writes.
  assign above_credit = above_count + 3'(read_sent) + 3'(read_returned);
  assign read_issue = (lines_count != 2'd0) && !write_pending && (above_credit < 3'(DEPTH));
  assign read_address = region(lines_slice[0]) + 8'(read_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (read_issue) begin
      read_word <= (read_word == 6'(REGION_WORDS - 1)) ? 6'd0 : read_word + 6'd1;
    end
  end

  // Write each pixel pair in the next cycle, from the last two reconstructed pixels
  logic pair_done;
  logic address_clk;

  assign pair_done = pixel_done && pixel_x[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pair_done;
    end
  end

  // The gate also opens during reset, so that its registers take the reset at a clock edge even where a simulation sees no falling edge of it.
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (pair_done || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= region(pixel_slice) + 8'(pixel_x[6:1]);
    end
  end

  // Writes take the port first, and come at most every other cycle
  sram_1p_256x64 u_sram (
    .clk        (clk),
    .enable     (write_pending || read_issue),
    .write      (write_pending),
    .address    (write_pending ? write_address : read_address),
    .write_data ({4'd0, recent_pair}),
    .read_data  (read_data)
  );

  // Capture read data beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_returned <= 1'b0;
      read_capture <= '0;
    end else begin
      read_sent <= read_issue;
      read_returned <= read_sent;
      read_capture <= read_data[59:0];
    end
  end

  // Queue words of the line above
  assign above_valid = (above_count != 3'd0);

  // Read through a case, so that the pointer's unused value reads entry 0
  always_comb begin
    case (above_read)
      2'd1: above_data = above_entries[1];
      2'd2: above_data = above_entries[2];
      default: above_data = above_entries[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_write <= '0;
      above_read <= '0;
      above_count <= '0;
    end else begin
      if (read_returned) begin
        above_write <= (above_write == 2'(DEPTH - 1)) ? 2'd0 : above_write + 2'd1;
      end
      if (above_pop) begin
        above_read <= (above_read == 2'(DEPTH - 1)) ? 2'd0 : above_read + 2'd1;
      end
      above_count <= above_count + 3'(read_returned) - 3'(above_pop);
    end
  end

  // Write each entry under its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : gen_above
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((read_returned && (above_write == 2'(i))) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        above_entries[i] <= '0;
      end else begin
        above_entries[i] <= read_capture;
      end
    end
  end

endmodule
