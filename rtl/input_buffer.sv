// Partition input buffer
module input_buffer #(
  parameter int READERS = superion_pkg::LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      word_valid,
  input  logic                      word_bank,
  input  logic [1:0]                word_slot,
  input  logic [3:0]                word_index,
  input  logic [63:0]               word_data,
  input  logic [READERS-1:0]        read_request,
  input  logic [READERS-1:0][7:0]   read_address,
  output logic [READERS-1:0]        read_grant,
  output logic [READERS-1:0]        read_valid,
  output logic [31:0]               read_data
);

  localparam int READER_BITS = (READERS > 1) ? $clog2(READERS) : 1;

  // write the high half first, at the even address, and the low half in the next cycle
  // The partition holds each word and its place until the next word, so the low half is taken from the inputs.
  logic        low_pending;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pending <= 1'b0;
    end else begin
      low_pending <= word_valid;
    end
  end

  assign write_enable = word_valid || low_pending;
  assign write_address = {word_bank, word_slot, word_index, !word_valid};
  assign write_data = word_valid ? word_data[63:32] : word_data[31:0];

  // share the read port round robin
  logic [READER_BITS-1:0] last_reader;
  logic [READER_BITS-1:0] chosen_reader;
  logic                   chosen_valid;

  always_comb begin
    chosen_valid = 1'b0;
    chosen_reader = last_reader;
    for (int offset = 1; offset <= READERS; offset++) begin
      int candidate;
      candidate = (int'(last_reader) + offset) % READERS;
      if (!chosen_valid && read_request[candidate]) begin
        chosen_valid = 1'b1;
        chosen_reader = READER_BITS'(candidate);
      end
    end
  end

  always_comb begin
    read_grant = '0;
    if (chosen_valid) begin
      read_grant[chosen_reader] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_reader <= '0;
    end else if (chosen_valid) begin
      last_reader <= chosen_reader;
    end
  end

  // select the chosen reader's address
  // A single reader still has a one-bit index, so its address is taken directly to keep the read inside the array.
  logic [7:0] chosen_address;

  if (READERS == 1) begin : gen_one_reader
    assign chosen_address = read_address[0];
  end else begin : gen_readers
    assign chosen_address = read_address[chosen_reader];
  end

  // instantiate the macro
  logic [31:0] macro_read_data;

  sram_2p_256x32 u_sram (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (chosen_valid),
    .read_address  (chosen_address),
    .read_data     (macro_read_data)
  );

  // track which lane each read belongs to
  logic                   issued_valid;
  logic [READER_BITS-1:0] issued_reader;
  logic                   captured_valid;
  logic [READER_BITS-1:0] captured_reader;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_reader <= '0;
      captured_valid <= 1'b0;
      captured_reader <= '0;
    end else begin
      issued_valid <= chosen_valid;
      issued_reader <= chosen_reader;
      captured_valid <= issued_valid;
      captured_reader <= issued_reader;
    end
  end

  // Capture every cycle without an enable, to keep a mux off the short macro path
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  always_comb begin
    read_valid = '0;
    if (captured_valid) begin
      read_valid[captured_reader] = 1'b1;
    end
  end

endmodule
