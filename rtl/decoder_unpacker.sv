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
  output logic         window_ready,
  output logic [150:0] window
);

  localparam int SLOTS = 8;
  localparam int SLOT_WORDS = superion_pkg::SLOT_WORDS;

  logic [63:0]  slot_data [SLOTS];
  logic [5:0]   write_count;
  logic [5:0]   line_base;
  logic [3:0]   pointer_word;
  logic [3:0]   low_word;
  logic [5:0]   read_low;
  logic [5:0]   occupancy;
  logic [5:0]   available;
  logic [10:0]  window_end;
  logic [4:0]   need;
  logic [4:0]   need_clipped;
  logic [255:0] stream;
  logic [255:0] shifted;
  logic         word_fire;

  assign pointer_word = bit_pointer[9:6];

  // Free the slots below the bit pointer. Words of a line that finished early sit below line_base and are dropped on arrival.
  assign low_word = (pointer_word > 4'(SLOT_WORDS)) ? 4'(SLOT_WORDS) : pointer_word;
  assign read_low = line_base + 6'(low_word);
  assign occupancy = write_count - read_low;
  assign word_ready = (occupancy < 6'(SLOTS)) || occupancy[5];
  assign word_fire = word_valid && word_ready;

  // Check that the words under the longest group are present
  assign window_end = 11'(bit_pointer) + 11'd150;
  assign need = window_end[10:6] + 5'd1;
  assign need_clipped = (need > 5'(SLOT_WORDS)) ? 5'(SLOT_WORDS) : need;
  assign available = write_count - line_base;
  assign window_ready = !available[5] && (available >= 6'(need_clipped));

  // Gather four words at the pointer, zeros past the slot
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [4:0] relative;
      logic [5:0] absolute;
      relative = 5'(pointer_word) + 5'(j);
      absolute = line_base + 6'(relative);
      if (relative < 5'(SLOT_WORDS)) begin
        stream[255 - 64 * j -: 64] = slot_data[absolute[2:0]];
      end else begin
        stream[255 - 64 * j -: 64] = '0;
      end
    end
  end

  assign shifted = stream << bit_pointer[5:0];

  // Store words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_data[i] <= '0;
      end
    end else if (word_fire) begin
      write_count <= write_count + 6'd1;
      slot_data[write_count[2:0]] <= word_data;
    end
  end

  // Advance to the next slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_base <= '0;
    end else if (line_done) begin
      line_base <= line_base + 6'(SLOT_WORDS);
    end
  end

  // Register the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (window_load) begin
      window <= shifted[255 -: 151];
    end
  end

endmodule
