// Frame memory model
module tb_gram_model (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        gram_req,
  input  logic        gram_we,
  input  logic [19:0] gram_addr,
  input  logic [63:0] gram_wdata,
  output logic        gram_ready,
  output logic        gram_rvalid,
  output logic [63:0] gram_rdata
);

  import tb_case_pkg::*;

  // settings from the test
  int latency_min = 1;
  int latency_max = 6;
  longint stall_start = -1;
  longint stall_end = -1;
  int random_stall_percent = 0;
  int grace_cycles = 4;

  // statistics
  int reads = 0;
  int writes = 0;
  int outstanding = 0;
  int most_outstanding = 0;
  int stall_cycles = 0;
  int highest_write = 0;
  int reset_edges = 0;

  logic [63:0] return_data [$];
  longint return_due [$];
  longint last_due = 0;

  bit held = 1'b0;
  logic held_we;
  logic [19:0] held_addr;
  logic [63:0] held_wdata;

  initial begin
    for (int slot = 0; slot < SPARE_SLOTS; slot++) begin
      spare_position[slot] = -1;
      spare_held[slot] = 1'b0;
    end
    gram_ready = 1'b1;
    gram_rvalid = 1'b0;
    gram_rdata = '0;
    last_due = 0;
  end

  // Mark write-backs cut by a core reset as torn.
  always @(negedge core_rst_n) begin
    for (int s = 0; s < slice_count; s++) begin
      if (write_position[s] >= 0) begin
        torn[s] = 1'b1;
        torn_count++;
        note($sformatf("GRAM: core reset tears the write-back of slice (%0d, %0d) at word %0d", s / 16, s % 16, write_position[s]));
        write_position[s] = -1;
      end
    end

    // records in spares are dropped
    for (int slot = 0; slot < SPARE_SLOTS; slot++) begin
      spare_position[slot] = -1;
      spare_held[slot] = 1'b0;
    end
  end

  function automatic bit row_fetch_blocked(input int row);
    bit now_inside;
    bit before_inside;
    if (!frame_running) return 1'b0;
    now_inside = (fetch_line_now >= 8 * row - 1) && (fetch_line_now <= 8 * row + 7);
    before_inside = (fetch_line_before >= 8 * row - 1) && (fetch_line_before <= 8 * row + 7);
    if (cycle - strobe_cycle <= grace_cycles) return now_inside && before_inside;
    return now_inside;
  endfunction

  // A write-back that starts just after the prefetch leaves its row has most likely waited for it.
  function automatic bit row_just_left(input int row);
    bit now_inside;
    bit before_inside;
    if (!frame_running || cycle - strobe_cycle > 40) return 1'b0;
    now_inside = (fetch_line_now >= 8 * row - 1) && (fetch_line_now <= 8 * row + 7);
    before_inside = (fetch_line_before >= 8 * row - 1) && (fetch_line_before <= 8 * row + 7);
    return before_inside && !now_inside;
  endfunction

  task automatic check_written_record(input int slice);
    logic [895:0] line;
    int used;
    int address;
    for (int y = int'(first_line[writing_version[slice]]); y < 8; y++) begin
      address = gram_base + slice * RECORD_WORDS + SLOT_WORDS * y;
      for (int w = 0; w < SLOT_WORDS; w++) line[895 - 64 * w -: 64] = gram[address + w];
      used = code_bits(line);
      written_lines_checked++;
      if (used > most_bits_used) most_bits_used = used;
      if (used > 896) fail($sformatf("GRAM: slice (%0d, %0d) line %0d codes %0d bits, over the 896-bit budget", slice / 16, slice % 16, y, used));
      else if (!tail_clear(line, used)) fail($sformatf("GRAM: slice (%0d, %0d) line %0d has bits set after its %0d-bit code", slice / 16, slice % 16, y, used));
    end
  endtask

  // A record written to a spare counts as written back, and its copy home
  // does not count again.
  task automatic take_spare_write(input int slot, input int address, input logic [63:0] data);
    int word;
    word = (address - spare_base) % RECORD_WORDS;
    if (spare_position[slot] < 0) begin
      spare_position[slot] = word;
      spare_held[slot] = 1'b0;
      writebacks_started++;
    end
    gram[address] = data;
    spare_position[slot]++;
    if (word == RECORD_WORDS - 1) begin
      spare_position[slot] = -1;
      spare_held[slot] = 1'b1;
      spare_records++;
      writebacks_done++;
      writeback_done_cycles.push_back(cycle);
      writeback_done_deferred.push_back(1'b0);
      note($sformatf("GRAM: record written to spare %0d", slot));
    end
  endtask

  task automatic take_write(input int address, input logic [63:0] data);
    int slice;
    int word;
    int next;
    slice = slice_of(address);
    writes++;
    if (slice < 0) begin
      if (spare_slot_of(address) >= 0) take_spare_write(spare_slot_of(address), address, data);
      else fail($sformatf("GRAM: write to 0x%05h outside the case's records and the spare area", address));
      return;
    end
    word = (address - gram_base) % RECORD_WORDS;

    // start of a write-back, or of a copy home of a record held in a spare
    if (write_position[slice] < 0) begin
      next = stored_version[slice] + 1;
      writing_version[slice] = next;
      write_start_cycle[slice] = cycle;
      copy_slot[slice] = -1;
      for (int slot = 0; slot < SPARE_SLOTS; slot++) begin
        if (spare_held[slot] && gram[spare_base + slot * RECORD_WORDS + word] === data) copy_slot[slice] = slot;
      end
      if (copy_slot[slice] < 0) writebacks_started++;
      else copies_started++;
      if (torn[slice]) begin
        write_position[slice] = word;
      end else if (next >= first_version(slice) + version_total(slice)) begin
        fail($sformatf("GRAM: write to slice (%0d, %0d), which has no further version", slice / 16, slice % 16));
        write_position[slice] = word;
      end else begin
        write_position[slice] = SLOT_WORDS * int'(first_line[next]);
        if (word != write_position[slice]) begin
          fail($sformatf("GRAM: write-back of slice (%0d, %0d) starts at word %0d, expected %0d", slice / 16, slice % 16, word, write_position[slice]));
          write_position[slice] = word;
        end
      end
      if (row_fetch_blocked(slice / 16))
        fail($sformatf("GRAM: write-back of slice row %0d starts while the prefetch fetches panel line %0d", slice / 16, fetch_line_now));
      writeback_deferred[slice] = row_just_left(slice / 16);
      if (writeback_deferred[slice]) writebacks_deferred++;
    end

    // words in order with the next version's data
    if (word != write_position[slice]) begin
      fail($sformatf("GRAM: slice (%0d, %0d) written at word %0d, expected word %0d", slice / 16, slice % 16, word, write_position[slice]));
      write_position[slice] = word;
    end else if (!torn[slice] && data !== records[writing_version[slice] * RECORD_WORDS + word]) begin
      fail($sformatf("GRAM: slice (%0d, %0d) word %0d written %016h, expected %016h (version %0d)", slice / 16, slice % 16, word, data, records[writing_version[slice] * RECORD_WORDS + word], writing_version[slice]));
    end
    gram[address] = data;
    if (address > highest_write) highest_write = address;
    write_position[slice]++;

    // end of a write-back or a copy
    if (write_position[slice] == RECORD_WORDS) begin
      write_position[slice] = -1;
      if (copy_slot[slice] >= 0) begin
        spare_held[copy_slot[slice]] = 1'b0;
        copies_done++;
      end else begin
        writebacks_done++;
        writeback_done_cycles.push_back(cycle);
        writeback_done_deferred.push_back(writeback_deferred[slice]);
      end
      if (!torn[slice]) begin
        stored_version[slice] = writing_version[slice];
        check_written_record(slice);
      end
      note($sformatf("GRAM: slice (%0d, %0d) %s from line %0d, %0d cycles", slice / 16, slice % 16,
                     (copy_slot[slice] >= 0) ? "copied home" : "written back",
                     first_line[writing_version[slice]], cycle - write_start_cycle[slice]));
    end
  endtask

  task automatic take_read(input int address);
    int slice;
    int word;
    int line;
    int index;
    longint due;
    reads++;
    slice = slice_of(address);
    if (slice < 0) begin
      if (spare_slot_of(address) < 0) fail($sformatf("GRAM: read of 0x%05h outside the case's records and the spare area", address));
    end else begin
      if (write_position[slice] >= 0)
        fail($sformatf("GRAM: read of slice (%0d, %0d) while its write-back is under way", slice / 16, slice % 16));
      word = (address - gram_base) % RECORD_WORDS;
      line = 8 * (slice / 16) + word / SLOT_WORDS;
      index = (slice % 16) * SLOT_WORDS + word % SLOT_WORDS;
    end

    // queue the word in order
    due = cycle + latency_min + $urandom_range(latency_max - latency_min);
    if (due <= last_due) due = last_due + 1;
    last_due = due;
    return_data.push_back(gram[address]);
    return_due.push_back(due);

    // record the arrival of a panel line's words
    if (slice >= 0 && line < MAX_LINES) begin
      if (!line_words_seen[line][index]) begin
        line_words_seen[line][index] = 1'b1;
        line_words_count[line]++;
        if (line_words_count[line] == 224) line_complete[line] = due;
      end
    end
  endtask

  always @(posedge core_clk) begin
    bit ready_next;
    int spares_now;

    // Judge requests in reset from the second edge of the power-on reset.
    if (core_rst_n !== 1'b1) begin
      if (reset_edges > 0 && gram_req !== 1'b0) fail("GRAM: gram_req is not low during the core reset");
      reset_edges++;
      held = 1'b0;
    end else begin
      reset_edges = 1;
      if (gram_req !== 1'b0 && gram_req !== 1'b1) fail("GRAM: gram_req is unknown");

      // held request stays stable
      if (held) begin
        if (gram_req !== 1'b1) fail("GRAM: request withdrawn before its transfer");
        else if (gram_we !== held_we || gram_addr !== held_addr || (held_we && gram_wdata !== held_wdata))
          fail("GRAM: request changed before its transfer");
      end
      held = (gram_req === 1'b1) && !gram_ready;
      held_we = gram_we;
      held_addr = gram_addr;
      held_wdata = gram_wdata;
    end

    // word sampled by the block at this edge
    if (gram_rvalid) outstanding--;

    // transfer
    if (core_rst_n === 1'b1 && gram_req === 1'b1 && gram_ready) begin
      if (gram_we) begin
        take_write(int'(gram_addr), gram_wdata);
      end else begin
        take_read(int'(gram_addr));
        outstanding++;
        if (outstanding > most_outstanding) most_outstanding = outstanding;
        if (outstanding > 24) fail($sformatf("GRAM: %0d reads outstanding, more than 24", outstanding));
      end
    end

    // read data for the next edge
    if (return_due.size() > 0 && return_due[0] <= cycle + 1) begin
      gram_rvalid <= 1'b1;
      gram_rdata <= return_data.pop_front();
      void'(return_due.pop_front());
    end else begin
      gram_rvalid <= 1'b0;
      gram_rdata <= {$urandom, $urandom};
    end
    if (core_rst_n !== 1'b1 && return_due.size() == 0) outstanding = 0;

    // acceptance for the next edge
    ready_next = 1'b1;
    if (cycle + 1 >= stall_start && cycle + 1 < stall_end) ready_next = 1'b0;
    if (random_stall_percent > 0 && $urandom_range(99) < random_stall_percent) ready_next = 1'b0;
    if (!ready_next) stall_cycles++;
    gram_ready <= ready_next;

    // spares that hold or receive a record, for the check of STATUS.SPARES
    spares_now = 0;
    for (int slot = 0; slot < SPARE_SLOTS; slot++) begin
      if (spare_position[slot] >= 0 || spare_held[slot]) spares_now++;
    end
    if (spares_now != spares_in_use) begin
      spares_in_use = spares_now;
      spares_change_cycle = cycle;
    end
  end

endmodule
