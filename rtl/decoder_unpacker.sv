// Decoder bit unpacker
module decoder_unpacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [63:0]  word_data,
  input  logic [9:0]   bit_pointer,
  input  logic         line_done,
  input  logic         window_load,
  output logic         header_ready,
  output logic         window_ready,
  output logic         window_whole,
  output logic [150:0] window,
  input  logic         test_enable
);

  localparam int SLOTS = 6;
  localparam int SLOT_WORDS = superion_pkg::SLOT_WORDS;
  localparam int HEADER_BITS = 17;

  logic [63:0]  slot_data [SLOTS];
  logic [5:0]   write_count;
  logic [2:0]   write_slot;
  logic [5:0]   line_base;
  logic [2:0]   line_slot;
  logic [3:0]   pointer_word;
  logic [3:0]   low_word;
  logic [5:0]   read_low;
  logic [5:0]   occupancy;
  logic [5:0]   available;
  logic [10:0]  header_end;
  logic [10:0]  window_end;
  logic [4:0]   header_need;
  logic [4:0]   window_need;
  logic [3:0]   window_need_q;
  logic [255:0] stream;
  logic [255:0] shifted;
  logic         word_fire;

  // Step a slot index round the ring
  function automatic logic [2:0] ring_add(input logic [2:0] slot, input logic [4:0] step);
    logic [4:0] sum;
    sum = 5'(slot) + step;
    for (int lap = 0; lap < 3; lap++) begin
      if (sum >= 5'(SLOTS)) begin
        sum = sum - 5'(SLOTS);
      end
    end
    return 3'(sum);
  endfunction

  assign pointer_word = bit_pointer[9:6];

  // Free the slots below the bit pointer. Words of a line that finished early sit below line_base and are dropped on arrival.
  assign low_word = (pointer_word > 4'(SLOT_WORDS)) ? 4'(SLOT_WORDS) : pointer_word;
  assign read_low = line_base + 6'(low_word);
  assign occupancy = write_count - read_low;
  assign word_ready = (occupancy < 6'(SLOTS)) || occupancy[5];
  assign word_fire = word_valid && word_ready;

  // Check that the words under the header, and under the longest group, are present
  // A group may start on its header words alone, because the window is loaded again in the two cycles after the start.
  assign header_end = 11'(bit_pointer) + 11'(HEADER_BITS - 1);
  assign window_end = 11'(bit_pointer) + 11'd150;
  assign header_need = (header_end[10:6] >= 5'(SLOT_WORDS)) ? 5'(SLOT_WORDS) : header_end[10:6] + 5'd1;
  assign window_need = (window_end[10:6] >= 5'(SLOT_WORDS)) ? 5'(SLOT_WORDS) : window_end[10:6] + 5'd1;
  assign available = write_count - line_base;
  assign header_ready = !available[5] && (available >= 6'(header_need));
  assign window_ready = !available[5] && (available >= 6'(window_need));
  assign window_whole = !available[5] && (available >= 6'(window_need_q));

  // Register the need of the whole window for the end of the group, since the pointer holds still from the start
  // The need is at most the 14 words of a slot, so four bits hold it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_need_q <= '0;
    end else begin
      window_need_q <= 4'(window_need);
    end
  end

  // Gather four words at the pointer, zeros past the slot
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [4:0] relative;
      logic [2:0] slot;
      relative = 5'(pointer_word) + 5'(j);
      slot = ring_add(line_slot, relative);
      stream[255 - 64 * j -: 64] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (relative < 5'(SLOT_WORDS) && slot == 3'(i)) begin
          stream[255 - 64 * j -: 64] = slot_data[i];
        end
      end
    end
  end

  assign shifted = stream << bit_pointer[5:0];

  // Store words, each slot under its own gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_slot <= '0;
    end else if (word_fire) begin
      write_count <= write_count + 6'd1;
      write_slot <= ring_add(write_slot, 5'd1);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    logic slot_clk;

    // The gate also opens during reset, so that its registers take the reset at a clock edge even where a simulation sees no falling edge of it.
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((word_fire && (write_slot == 3'(i))) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_data[i] <= '0;
      end else begin
        slot_data[i] <= word_data;
      end
    end
  end

  // Advance to the next slot, whose first word follows the 14 words of this one in the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_base <= '0;
      line_slot <= '0;
    end else if (line_done) begin
      line_base <= line_base + 6'(SLOT_WORDS);
      line_slot <= ring_add(line_slot, 5'(SLOT_WORDS));
    end
  end

  // Register the window
  logic window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= shifted[255 -: 151];
    end
  end

endmodule
