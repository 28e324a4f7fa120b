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
  int unsigned latency_state = 0;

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
    gram_ready = 1'b1;
    gram_rvalid = 1'b0;
    gram_rdata = '0;
    last_due = 0;
  end

  // TORN follows the home-write level, which the APB side holds for four of
  // its cycles after it falls. A write home that the block has decided but
  // not yet put on the port also raises it, so TORN may be set whenever a
  // record of the window may be waiting for its write.
  function automatic int torn_expectation();
    bit always_on;
    bit recent;
    bit hidden;
    always_on = cycle >= level_lag;
    for (longint c = cycle - level_lag; c < cycle; c++) if (c >= 0 && !home_write_history[int'(c % HISTORY)]) always_on = 1'b0;
    recent = home_write_active() || copy_spare >= 0;
    for (longint c = cycle - 96; c < cycle; c++) if (c >= 0 && home_write_history[int'(c % HISTORY)]) recent = 1'b1;

    // One write at a time, and a spare is copied only after its write ends.
    hidden = (finish_order.size() > 0 || spares_in_use > 0)
             && !(spare_write_active() && spares_in_use == 1 && copy_spare < 0);
    if (always_on) return 1;
    if (recent || hidden) return 2;
    return 0;
  endfunction

  // Mark write-backs and copies cut by a core reset as torn, and drop the spares.
  always @(negedge core_rst_n) begin
    string torn_text;
    torn_expected = torn_expectation();
    torn_text = (torn_expected == 1) ? "set" : (torn_expected == 0) ? "clear" : "set or clear";
    if (torn_expected != 0 || spare_write_active() || finish_order.size() > 0)
      note($sformatf("GRAM: core reset, TORN expected %s", torn_text));
    for (int s = 0; s < slice_count; s++) begin
      if (write_position[s] >= 0) begin
        torn[s] = 1'b1;
        torn_count++;
        torn_line[s] = write_is_copy[s] ? int'(first_line[writing_version[s]]) : 0;
        note($sformatf("GRAM: core reset tears the %s of slice (%0d, %0d) at word %0d", write_is_copy[s] ? "copy" : "write-back",
                       s / 16, s % 16, write_position[s]));
        write_position[s] = -1;
      end
    end
    for (int s = 0; s < SPARE_SLOTS; s++) begin
      if (spare_slice[s] >= 0) begin
        spare_dropped[spare_slice[s]] = 1'b1;
        note($sformatf("GRAM: core reset drops spare %0d, which holds slice (%0d, %0d)", s, spare_slice[s] / 16, spare_slice[s] % 16));
      end
    end
    clear_spares();
    finish_order.delete();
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

  function automatic bit row_in_zone(input int row);
    return frame_running && fetch_line_now >= 8 * row - 1 && fetch_line_now <= 8 * row + 7;
  endfunction

  // A word of the line that the prefetch fetches now, or fetched in the line before.
  function automatic bit prefetch_word(input int slice, input int word);
    int line;
    if (!frame_running) return 1'b0;
    line = 8 * (slice / 16) + word / SLOT_WORDS;
    return line == fetch_line_now || line == fetch_line_before;
  endfunction

  function automatic void engine_transfer();
    for (int r = 0; r < slice_count / 16; r++) free_zone_cycles[r] = 0;
  endfunction

  // Draw a read latency. A test that sets latency_state gets a stream of
  // its own, so that the latencies follow the reads alone and not the other
  // random draws of the bench, whose order depends on the clock phases.
  function automatic int draw_latency();
    if (latency_state == 0) return latency_min + $urandom_range(latency_max - latency_min);
    latency_state ^= latency_state << 13;
    latency_state ^= latency_state >> 17;
    latency_state ^= latency_state << 5;
    return latency_min + int'(latency_state % (latency_max - latency_min + 1));
  endfunction

  // Take the next record of the running window for a write home or to a spare.
  function automatic void engine_write_start(input int slice);
    int position;
    position = -1;
    foreach (finish_order[i]) if (position < 0 && finish_order[i] == slice) position = i;
    if (position != 0)
      fail($sformatf("GRAM: write of slice (%0d, %0d), which is not the next record of the running window", slice / 16, slice % 16));
    if (position >= 0) finish_order.delete(position);
    if (engine_stop_cycle >= 0 && cycle > engine_stop_cycle + 64)
      fail($sformatf("GRAM: write of slice (%0d, %0d) starts %0d cycles after the window was aborted", slice / 16, slice % 16, cycle - engine_stop_cycle));
    record_started[slice] = 1'b1;
    writebacks_started++;
  endfunction

  // A record must not wait for scanout while a spare is free. The engine is
  // silent while a finished record waits, so count the silent cycles in the
  // zone with a spare free. The last record of a window is encoded with no
  // read behind it, so it gets the time of a whole slice.
  function automatic void check_wait(input int slice);
    int limit;
    int waited;
    if (!wait_check) return;
    waited = free_zone_cycles[slice / 16];
    limit = (finish_order.size() == 0) ? 1200 : 100;
    if (waited > longest_free_wait) longest_free_wait = waited;
    if (waited > limit)
      fail($sformatf("GRAM: slice (%0d, %0d) goes home after %0d cycles without a transfer of the engine, with a spare free and the prefetch in its zone",
                     slice / 16, slice % 16, waited));
  endfunction

  // Name the record whose word at this place the written data equals, if
  // any, to tell a word of the wrong record from a corrupt one.
  function automatic string word_owner(input int word, input logic [63:0] data, input int expected);
    int version;
    if (error_prints >= 50) return "";
    for (int s = 0; s < slice_count; s++) begin
      for (int k = 0; k < version_total(s); k++) begin
        version = first_version(s) + k;
        if (version != expected && records[version * RECORD_WORDS + word] === data)
          return $sformatf(", the word of slice (%0d, %0d) version %0d", s / 16, s % 16, version);
      end
    end
    return "";
  endfunction

  // Write a finished record to a spare slot.
  task automatic take_spare_write(input int spare, input int address, input logic [63:0] data);
    int slice;
    int word;
    int next;
    word = (address - spare_base) % RECORD_WORDS;
    if (spare_slice[spare] < 0) begin
      if (finish_order.size() == 0) begin
        fail($sformatf("GRAM: write to spare %0d with no record of a running window left", spare));
        gram[address] = data;
        return;
      end
      slice = finish_order[0];
      engine_write_start(slice);
      dropped_slice[spare] = -1;
      foreach (dropped_queue[i]) if (dropped_queue[i] == spare) begin
        dropped_queue.delete(i);
        break;
      end
      if (slice_spare[slice] >= 0) fail($sformatf("GRAM: slice (%0d, %0d) takes a second spare", slice / 16, slice % 16));
      next = stored_version[slice] + 1;
      if (next >= first_version(slice) + version_total(slice)) begin
        fail($sformatf("GRAM: write to spare %0d for slice (%0d, %0d), which has no further version", spare, slice / 16, slice % 16));
        next = stored_version[slice];
      end
      spare_slice[spare] = slice;
      spare_version[spare] = next;
      spare_write_position[spare] = SLOT_WORDS * int'(first_line[next]);
      spare_read_position[spare] = spare_write_position[spare];
      slice_spare[slice] = spare;
      spare_queue.push_back(spare);
      spares_in_use++;
      if (spares_in_use > spares_most) spares_most = spares_in_use;
      spare_writes++;
      write_start_cycle[slice] = cycle;
      if (drop_pending) begin
        spare_dropping[spare] = 1'b1;
        spares_dropping++;
      end
      note($sformatf("GRAM: slice (%0d, %0d) goes to spare %0d, %0d spares in use", slice / 16, slice % 16, spare, spares_in_use));
    end else if (spare_write_position[spare] >= RECORD_WORDS) begin
      fail($sformatf("GRAM: spare %0d written again before its copy ended", spare));
      gram[address] = data;
      return;
    end
    slice = spare_slice[spare];

    // words in order with the next version's data
    if (word != spare_write_position[spare])
      fail($sformatf("GRAM: spare %0d written at word %0d, expected word %0d", spare, word, spare_write_position[spare]));
    else if (data !== records[spare_version[spare] * RECORD_WORDS + word])
      fail($sformatf("GRAM: spare %0d word %0d written %016h, expected %016h (slice (%0d, %0d) version %0d%s)", spare, word, data,
                     records[spare_version[spare] * RECORD_WORDS + word], slice / 16, slice % 16, spare_version[spare],
                     word_owner(word, data, spare_version[spare])));
    gram[address] = data;
    spare_write_position[spare] = word + 1;
    engine_transfer();

    // A write to a spare counts as the write-back of its record.
    if (spare_write_position[spare] == RECORD_WORDS) begin
      writebacks_done++;
      writeback_done_cycles.push_back(cycle);
      writeback_done_deferred.push_back(1'b0);
      note($sformatf("GRAM: slice (%0d, %0d) written to spare %0d from line %0d, %0d cycles", slice / 16, slice % 16, spare,
                     first_line[spare_version[spare]], cycle - write_start_cycle[slice]));
    end
  endtask

  // Read a spare for its copy home.
  task automatic take_copy_read(input int spare, input int address);
    int slice;
    int word;
    word = (address - spare_base) % RECORD_WORDS;
    slice = spare_slice[spare];

    // A copy of a dropped record shows that nothing was dropped. Take every
    // dropped spare back in its old order, so that the homes show the error.
    if (slice < 0 && dropped_slice[spare] >= 0) begin
      fail($sformatf("GRAM: copy of spare %0d starts %0d cycles after the host or APB reset, which dropped slice (%0d, %0d)",
                     spare, cycle - abort_cycle, dropped_slice[spare] / 16, dropped_slice[spare] % 16));
      for (int i = dropped_queue.size() - 1; i >= 0; i--) begin
        spare_slice[dropped_queue[i]] = dropped_slice[dropped_queue[i]];
        slice_spare[dropped_slice[dropped_queue[i]]] = dropped_queue[i];
        dropped_slice[dropped_queue[i]] = -1;
        spare_queue.push_front(dropped_queue[i]);
        spares_in_use++;
      end
      dropped_queue.delete();
      slice = spare_slice[spare];
    end
    if (slice < 0) begin
      fail($sformatf("GRAM: read of spare %0d, which holds no record", spare));
      return;
    end
    if (copy_spare != spare) begin
      if (copy_spare >= 0) fail($sformatf("GRAM: copy of spare %0d starts while spare %0d is copied", spare, copy_spare));
      if (spare_queue.size() == 0 || spare_queue[0] != spare) fail($sformatf("GRAM: copy of spare %0d is not the oldest", spare));
      foreach (spare_queue[i]) if (spare_queue[i] == spare) begin
        spare_queue.delete(i);
        break;
      end
      if (row_fetch_blocked(slice / 16))
        fail($sformatf("GRAM: copy to slice row %0d starts while the prefetch fetches panel line %0d", slice / 16, fetch_line_now));

      // A copy that starts after the abort has taken effect carries home a record that should be dropped.
      if (spare_dropping[spare]) begin
        if (cycle > abort_cycle + 64) begin
          fail($sformatf("GRAM: copy of spare %0d starts %0d cycles after the host or APB reset, which drops its record",
                         spare, cycle - abort_cycle));
          spare_dropped[slice] = 1'b1;
        end
        spare_dropping[spare] = 1'b0;
        spares_dropping--;
      end
      copy_spare = spare;
      copies_started++;
    end
    if (word != spare_read_position[spare])
      fail($sformatf("GRAM: copy reads word %0d of spare %0d, expected word %0d", word, spare, spare_read_position[spare]));
    if (word >= spare_write_position[spare])
      fail($sformatf("GRAM: copy reads word %0d of spare %0d before it is written", word, spare));
    spare_read_position[spare] = word + 1;
  endtask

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

  task automatic take_write(input int address, input logic [63:0] data);
    int slice;
    int word;
    int next;
    int spare;
    writes++;
    spare = spare_of(address);
    if (spare >= 0) begin
      take_spare_write(spare, address, data);
      return;
    end
    slice = slice_of(address);
    if (slice < 0) begin
      fail($sformatf("GRAM: write to 0x%05h outside the case's records and the spare area", address));
      return;
    end
    word = (address - gram_base) % RECORD_WORDS;

    // start of a write-back, or of a copy home
    if (write_position[slice] < 0) begin
      write_is_copy[slice] = slice_spare[slice] >= 0;
      if (write_is_copy[slice]) begin
        spare = slice_spare[slice];
        if (copy_spare != spare) fail($sformatf("GRAM: copy home of slice (%0d, %0d) before any read of its spare", slice / 16, slice % 16));
        if (spare_write_position[spare] < RECORD_WORDS)
          fail($sformatf("GRAM: copy home of slice (%0d, %0d) before its write to spare %0d ended", slice / 16, slice % 16, spare));
      end else begin
        engine_write_start(slice);
        check_wait(slice);
        engine_transfer();
      end
      next = stored_version[slice] + 1;
      writing_version[slice] = next;
      write_start_cycle[slice] = cycle;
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
      // A copy starts with its first read of the spare, where its zone is checked.
      if (!write_is_copy[slice] && row_fetch_blocked(slice / 16))
        fail($sformatf("GRAM: write-back of slice row %0d starts while the prefetch fetches panel line %0d", slice / 16, fetch_line_now));
      writeback_deferred[slice] = row_just_left(slice / 16);
      if (writeback_deferred[slice]) writebacks_deferred++;
    end

    // words in order with the next version's data
    if (word != write_position[slice]) begin
      fail($sformatf("GRAM: slice (%0d, %0d) written at word %0d, expected word %0d", slice / 16, slice % 16, word, write_position[slice]));
      write_position[slice] = word;
    end else if (!torn[slice] && data !== records[writing_version[slice] * RECORD_WORDS + word]) begin
      fail($sformatf("GRAM: slice (%0d, %0d) word %0d written %016h, expected %016h (version %0d%s)", slice / 16, slice % 16, word, data,
                     records[writing_version[slice] * RECORD_WORDS + word], writing_version[slice], word_owner(word, data, writing_version[slice])));
    end
    if (write_is_copy[slice] && slice_spare[slice] >= 0 && word >= spare_read_position[slice_spare[slice]])
      fail($sformatf("GRAM: copy writes word %0d of slice (%0d, %0d) before reading it from its spare", word, slice / 16, slice % 16));
    gram[address] = data;
    if (address > highest_write) highest_write = address;
    write_position[slice]++;
    if (!write_is_copy[slice]) engine_transfer();

    // end of a write-back or a copy
    if (write_position[slice] == RECORD_WORDS) begin
      write_position[slice] = -1;
      if (!torn[slice]) begin
        stored_version[slice] = writing_version[slice];
        check_written_record(slice);
      end
      if (write_is_copy[slice]) begin
        spare = slice_spare[slice];
        slice_spare[slice] = -1;
        if (spare >= 0) spare_slice[spare] = -1;
        spares_in_use--;
        copy_spare = -1;
        copies_done++;
        if (spares_in_use == 0) window_waits_for_spares = 1'b0;
        note($sformatf("GRAM: slice (%0d, %0d) copied home from spare %0d, %0d cycles, %0d spares in use", slice / 16, slice % 16, spare,
                       cycle - write_start_cycle[slice], spares_in_use));
      end else begin
        writebacks_done++;
        writeback_done_cycles.push_back(cycle);
        writeback_done_deferred.push_back(writeback_deferred[slice]);
        note($sformatf("GRAM: slice (%0d, %0d) written back from line %0d, %0d cycles", slice / 16, slice % 16,
                       first_line[writing_version[slice]], cycle - write_start_cycle[slice]));
      end
    end
  endtask

  task automatic take_read(input int address);
    int slice;
    int word;
    int line;
    int index;
    longint due;
    int spare;
    reads++;
    spare = spare_of(address);
    slice = slice_of(address);
    if (spare >= 0) begin
      take_copy_read(spare, address);
    end else if (slice < 0) begin
      fail($sformatf("GRAM: read of 0x%05h outside the case's records and the spare area", address));
    end else begin
      if (write_position[slice] >= 0)
        fail($sformatf("GRAM: read of slice (%0d, %0d) while its write-back is under way", slice / 16, slice % 16));
      word = (address - gram_base) % RECORD_WORDS;
      line = 8 * (slice / 16) + word / SLOT_WORDS;
      index = (slice % 16) * SLOT_WORDS + word % SLOT_WORDS;

      // reads of old records by the engine
      if (!prefetch_word(slice, word)) begin
        if (slice_spare[slice] >= 0)
          fail($sformatf("GRAM: old record of slice (%0d, %0d) read while its new record is in spare %0d", slice / 16, slice % 16, slice_spare[slice]));
        if (window_waits_for_spares)
          fail($sformatf("GRAM: a new window reads slice (%0d, %0d) while %0d spares are in use", slice / 16, slice % 16, spares_in_use));
        engine_reads++;
        engine_slice_reads[slice]++;
        engine_transfer();
      end
    end

    // queue the word in order
    due = cycle + draw_latency();
    if (due <= last_due) due = last_due + 1;
    last_due = due;
    return_data.push_back(gram[address]);
    return_due.push_back(due);

    // record the arrival of a panel line's words
    if (spare < 0 && slice >= 0 && line < MAX_LINES) begin
      if (!line_words_seen[line][index]) begin
        line_words_seen[line][index] = 1'b1;
        line_words_count[line]++;
        if (line_words_count[line] == 224) line_complete[line] = due;
      end
    end
  endtask

  // Free the dropped spares once the write and the copy under way have ended.
  function automatic void free_dropped_spares();
    int slice;
    int spare;
    for (int i = 0; i < spare_queue.size(); i++) begin
      spare = spare_queue[i];
      if (!spare_dropping[spare]) continue;
      slice = spare_slice[spare];
      spare_dropped[slice] = 1'b1;
      slice_spare[slice] = -1;
      spare_slice[spare] = -1;
      spare_dropping[spare] = 1'b0;
      dropped_slice[spare] = slice;
      dropped_queue.push_back(spare);
      spare_queue.delete(i);
      i--;
      spares_in_use--;
      note($sformatf("GRAM: spare %0d dropped, slice (%0d, %0d) keeps its old record, %0d spares in use", spare, slice / 16, slice % 16, spares_in_use));
    end
    spares_dropping = 0;
    drop_pending = 1'b0;
    if (spares_in_use == 0) window_waits_for_spares = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    bit ready_next;
    bit home_write;
    bit sure;
    int index;

    // levels behind STATUS
    index = int'(cycle % HISTORY);
    home_write = home_write_active() || copy_spare >= 0;
    sure = home_write || spare_write_active() || spares_in_use > spares_dropping;
    home_write_history[index] = home_write;
    active_sure_history[index] = sure;
    active_maybe_history[index] = sure || spares_dropping > 0 || (abort_cycle >= 0 && cycle <= abort_cycle + 64);
    spares_low_history[index] = spares_in_use - spares_dropping;
    spares_high_history[index] = spares_in_use;
    copy_history[index] = copy_spare >= 0;
    if (drop_pending && cycle > abort_cycle + 64 && !home_write_active() && !spare_write_active() && copy_spare < 0)
      free_dropped_spares();

    // silent cycles in a zone with a spare free
    if (wait_check && spares_in_use < SPARE_SLOTS) begin
      for (int r = 0; r < slice_count / 16; r++) if (row_in_zone(r)) free_zone_cycles[r]++;
    end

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
  end

endmodule
