// Scanout line control and prefetch
module scanout_control (
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            test_enable,
  input  logic                                            line_strobe,
  input  logic                                            line_first,
  input  logic                                            cfg_scan_enable,
  input  logic [19:0]                                     cfg_gram_base,
  input  logic [11:0]                                     cfg_blank_lines,
  input  logic [11:0]                                     cfg_active_lines,
  output logic                                            pf_req,
  output logic [19:0]                                     pf_addr,
  output logic                                            pf_urgent,
  input  logic                                            pf_gnt,
  input  logic                                            pf_rvalid,
  input  logic [63:0]                                     pf_rdata,
  output logic [superion_pkg::PARTITIONS-1:0]             partition_pf_valid,
  output logic [superion_pkg::PARTITIONS-1:0]             partition_pf_bank,
  output logic [superion_pkg::PARTITIONS-1:0][1:0]        partition_pf_slot,
  output logic [superion_pkg::PARTITIONS-1:0][3:0]        partition_pf_word,
  output logic [superion_pkg::PARTITIONS-1:0][63:0]       partition_pf_data,
  output logic [superion_pkg::PARTITIONS-1:0]             partition_line_start,
  output logic [superion_pkg::PARTITIONS-1:0]             partition_line_bank,
  output logic [superion_pkg::PARTITIONS-1:0][2:0]        partition_line_in_slice,
  output logic [superion_pkg::PARTITIONS-1:0]             partition_line_discard,
  output logic [superion_pkg::PARTITIONS-1:0]             partition_line_release,
  output logic [superion_pkg::PARTITIONS-1:0]             partition_line_show,
  output logic [superion_pkg::PARTITIONS-1:0]             partition_cfg_scan_enable,
  input  logic [superion_pkg::PARTITIONS-1:0][1:0]        partition_bank_busy,
  input  logic                                            writeback_active,
  input  logic [8:0]                                      writeback_row,
  input  logic                                            copy_active,
  input  logic [8:0]                                      copy_row,
  output logic signed [12:0]                              prefetch_line,
  output logic                                            prefetch_active,
  output logic                                            stat_underrun,
  output logic [19:0]                                     frame_gram_base
);

  import superion_pkg::*;

  // The last half of a word reaches the input buffer three cycles after it
  // leaves the partition register here, so the 16-cycle rule becomes 19 and
  // the 150-cycle recovery limit 147. One lane needs 360 cycles for a line,
  // so it can only recover a line that is at most 20 cycles late.
  localparam int ON_TIME_AGE = RELEASE_CYCLES + 3;
  localparam int RECOVERY_CYCLES = (LANES == 1) ? 20 : 150;
  localparam int LATE_LIMIT = RECOVERY_CYCLES - 3;
  localparam int URGENT_CYCLES = 300;

  // The boundary registers on both sides, the formatter's line state and its
  // output register take four of the 16 cycles.
  localparam int RELEASE_STAGES = RELEASE_CYCLES - 4;
  localparam int BANK_HOLD = 7;
  localparam int LAST_WORD = SLOT_WORDS - 1;
  localparam int LAST_SLOT = PARTITION_SLICES - 1;
  localparam int LAST_PARTITION = PARTITIONS - 1;
  localparam int PARTITION_STEP = PARTITION_SLICES * RECORD_WORDS;
  localparam int SLOT_STEP = RECORD_WORDS - LAST_WORD;
  localparam int ROW_STEP = SLICE_COLUMNS * RECORD_WORDS - (SLICE_LINES - 1) * SLOT_WORDS;

  // capture the strobe
  logic strobe_q;
  logic first_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      strobe_q <= line_strobe;
      first_q <= line_first;
    end
  end

  // count the lines of the frame
  logic               running;
  logic               frame_epoch;
  logic               scan_enabled;
  logic [19:0]        gram_base;
  logic [11:0]        active_lines;
  logic signed [13:0] shown_line;
  logic signed [13:0] next_shown;
  logic signed [13:0] last_active;
  logic signed [13:0] fetch_due;
  logic [9:0]         line_timer;
  logic               frame_start;
  logic               frame_start_q;
  logic               last_line;
  logic               release_line;

  assign frame_start = strobe_q && first_q;
  assign fetch_due = next_shown;
  assign last_line = (shown_line >= last_active);
  assign release_line = strobe_q && !first_q && running && !last_line && (next_shown >= 14'sd0);

  // frame settings, taken at line_first
  // This gate and the later ones also open during reset, because a simulator
  // whose reset starts low sees no reset edge and would skip the reset values.
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_epoch <= 1'b0;
      scan_enabled <= 1'b0;
      gram_base <= 20'd0;
      active_lines <= 12'd0;
      last_active <= 14'sd0;
    end else begin
      frame_epoch <= !frame_epoch;
      scan_enabled <= cfg_scan_enable;
      gram_base <= cfg_gram_base;
      active_lines <= cfg_active_lines;
      last_active <= $signed({2'b00, cfg_active_lines}) - 14'sd1;
    end
  end

  // shown line, stepped at each strobe
  logic shown_clk;

  clock_gate u_shown_gate (
    .clk         (clk),
    .enable      (frame_start || (strobe_q && running && !last_line) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (shown_clk)
  );

  always_ff @(posedge shown_clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_line <= 14'sd0;
      next_shown <= 14'sd1;
    end else if (frame_start) begin
      shown_line <= -$signed({2'b00, cfg_blank_lines});
      next_shown <= 14'sd1 - $signed({2'b00, cfg_blank_lines});
    end else begin
      shown_line <= next_shown;
      next_shown <= next_shown + 14'sd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      line_timer <= 10'd0;
    end else begin
      if (frame_start) begin
        running <= cfg_scan_enable;
      end else if (strobe_q && running && last_line) begin
        running <= 1'b0;
      end

      if (strobe_q && (first_q || running)) begin
        line_timer <= 10'd1;
      end else if (line_timer != 10'h3FF) begin
        line_timer <= line_timer + 10'd1;
      end
    end
  end

  // track the two banks
  logic [1:0]       bank_valid;
  logic [1:0]       bank_epoch;
  logic [1:0][11:0] bank_line;
  logic [1:0][9:0]  bank_age;
  logic [1:0]       bank_pending;
  logic [1:0]       bank_started;
  logic [1:0][2:0]  bank_hold;
  logic [1:0]       partition_busy;
  logic [1:0]       bank_free;

  // queue lines whose words are still returning
  logic [1:0]  flight_count;
  logic [11:0] flight_line_head;
  logic [11:0] flight_line_next;
  logic        flight_epoch_head;
  logic        flight_epoch_next;
  logic [1:0]  flight_bank;

  always_comb begin
    flight_bank = 2'b00;
    if (flight_count != 2'd0) begin
      flight_bank[flight_line_head[0]] = 1'b1;
    end
    if (flight_count == 2'd2) begin
      flight_bank[flight_line_next[0]] = 1'b1;
    end
  end

  logic [1:0] busy_any;

  always_comb begin
    busy_any = 2'b00;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      busy_any = busy_any | partition_bank_busy[partition];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_busy <= 2'b00;
    end else begin
      partition_busy <= busy_any;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank_free
    assign bank_free[bank] = !bank_pending[bank] && (bank_hold[bank] == 3'd0) && !partition_busy[bank] && !flight_bank[bank];
  end

  // issue the prefetch
  logic [11:0] fetch_next;
  logic [19:0] fetch_offset;
  logic        fetch_go;
  logic        issuing;
  logic [11:0] issue_line;
  logic [1:0]  issue_slot;
  logic [3:0]  issue_word;
  logic [1:0]  issue_partition;
  logic [19:0] column_address;
  logic [19:0] line_address;
  logic [19:0] partition_offset;
  logic        row_held;
  logic        fetch_window;
  logic        fetch_settled;
  logic        lagging;

  // The window check is registered, so a line never starts in the cycle after a change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_window <= 1'b0;
      line_address <= 20'd0;
      fetch_settled <= 1'b0;
      pf_urgent <= 1'b0;
    end else begin
      fetch_window <= running && ($signed({2'b00, fetch_next}) <= fetch_due) && (fetch_next < active_lines);
      line_address <= gram_base + fetch_offset;
      fetch_settled <= !(strobe_q || fetch_go);
      pf_urgent <= issuing && (lagging || (line_timer >= 10'(URGENT_CYCLES - 1)));
    end
  end

  assign lagging = ($signed({2'b00, issue_line}) < fetch_due);
  assign row_held = (writeback_active && (writeback_row == fetch_next[11:3]))
                 || (copy_active && (copy_row == fetch_next[11:3]));
  assign fetch_go = fetch_window && fetch_settled && running && !issuing && (flight_count != 2'd2)
                    && bank_free[fetch_next[0]] && !row_held;

  always_comb begin
    case (issue_partition)
      2'd0: partition_offset = 20'(PARTITION_STEP);
      2'd1: partition_offset = 20'(2 * PARTITION_STEP);
      default: partition_offset = 20'(3 * PARTITION_STEP);
    endcase
  end

  assign pf_req = issuing;

  // next line to fetch
  logic fetch_clk;
  logic issue_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_go || frame_start || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_next <= 12'd0;
      fetch_offset <= 20'd0;
    end else if (frame_start) begin
      fetch_next <= 12'd0;
      fetch_offset <= 20'd0;
    end else begin
      fetch_next <= fetch_next + 12'd1;
      fetch_offset <= fetch_offset + ((fetch_next[2:0] == 3'd7) ? 20'(ROW_STEP) : 20'(SLOT_WORDS));
    end
  end

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (fetch_go || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_line <= 12'd0;
    end else begin
      issue_line <= fetch_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_slot <= 2'd0;
      issue_word <= 4'd0;
      issue_partition <= 2'd0;
      column_address <= 20'd0;
      pf_addr <= 20'd0;
    end else begin
      // start a line at partition 0, slot 0, word 0
      if (fetch_go) begin
        issuing <= 1'b1;
        issue_slot <= 2'd0;
        issue_word <= 4'd0;
        issue_partition <= 2'd0;
        column_address <= line_address;
        pf_addr <= line_address;
      end

      // step the partition, then the word, then the slot
      if (pf_gnt) begin
        if (issue_partition != 2'(LAST_PARTITION)) begin
          issue_partition <= issue_partition + 2'd1;
          pf_addr <= column_address + partition_offset;
        end else begin
          issue_partition <= 2'd0;
          if (issue_word != 4'(LAST_WORD)) begin
            issue_word <= issue_word + 4'd1;
            column_address <= column_address + 20'd1;
            pf_addr <= column_address + 20'd1;
          end else begin
            issue_word <= 4'd0;
            if (issue_slot == 2'(LAST_SLOT)) begin
              issuing <= 1'b0;
            end else begin
              issue_slot <= issue_slot + 2'd1;
              column_address <= column_address + 20'(SLOT_STEP);
              pf_addr <= column_address + 20'(SLOT_STEP);
            end
          end
        end
      end
    end
  end

  // route returned words to their partition
  logic [1:0] return_partition;
  logic [1:0] return_slot;
  logic [3:0] return_word;
  logic       return_valid;
  logic       return_last;

  assign return_valid = pf_rvalid && (flight_count != 2'd0);
  assign return_last = (return_partition == 2'(LAST_PARTITION)) && (return_slot == 2'(LAST_SLOT)) && (return_word == 4'(LAST_WORD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_partition <= 2'd0;
      return_slot <= 2'd0;
      return_word <= 4'd0;
      flight_count <= 2'd0;
    end else begin
      if (return_valid) begin
        return_partition <= return_partition + 2'd1;
        if (return_partition == 2'(LAST_PARTITION)) begin
          return_word <= (return_word == 4'(LAST_WORD)) ? 4'd0 : return_word + 4'd1;
          if (return_word == 4'(LAST_WORD)) begin
            return_slot <= return_slot + 2'd1;
          end
        end
      end

      flight_count <= flight_count + 2'(fetch_go) - 2'(return_valid && return_last);
    end
  end

  // lines in flight, the head and the one behind it
  logic flight_to_head;
  logic head_clk;
  logic next_clk;

  assign flight_to_head = (flight_count == 2'd0) || ((flight_count == 2'd1) && return_valid && return_last);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      ((return_valid && return_last) || (fetch_go && flight_to_head) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_line_head <= 12'd0;
      flight_epoch_head <= 1'b0;
    end else if (fetch_go && flight_to_head) begin
      flight_line_head <= fetch_next;
      flight_epoch_head <= frame_epoch;
    end else begin
      flight_line_head <= flight_line_next;
      flight_epoch_head <= flight_epoch_next;
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      ((fetch_go && !flight_to_head) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_line_next <= 12'd0;
      flight_epoch_next <= 1'b0;
    end else begin
      flight_line_next <= fetch_next;
      flight_epoch_next <= frame_epoch;
    end
  end

  // register the words for each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_pf_valid <= '0;
      partition_pf_bank <= '0;
      partition_pf_slot <= '0;
      partition_pf_word <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        partition_pf_valid[partition] <= return_valid && (return_partition == 2'(partition));
        partition_pf_bank[partition] <= flight_line_head[0];
        partition_pf_slot[partition] <= return_slot;
        partition_pf_word[partition] <= return_word;
      end
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_pf_data
    logic data_clk;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (return_valid && (return_partition == 2'(partition))),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      partition_pf_data[partition] <= pf_rdata;
    end
  end

  // decide each line in panel order
  logic [11:0]        decode_next;
  logic               decode_bank;
  logic               decode_candidate;
  logic               decode_released;
  logic               decode_recoverable;
  logic               broken_valid;
  logic [8:0]         broken_row;
  logic               start_normal;
  logic               start_discard;
  logic               break_row;
  logic signed [10:0] completion_delay;

  assign decode_bank = decode_next[0];
  assign decode_candidate = !frame_start_q && bank_pending[decode_bank] && (bank_epoch[decode_bank] == frame_epoch) && (bank_line[decode_bank] == decode_next);
  assign decode_released = ($signed({2'b00, decode_next}) <= shown_line);
  assign completion_delay = $signed({1'b0, line_timer}) - $signed({1'b0, bank_age[decode_bank]});
  assign decode_recoverable = ($signed({2'b00, decode_next}) == shown_line) && (completion_delay <= $signed(11'(LATE_LIMIT)));
  assign start_normal = decode_candidate && !(broken_valid && broken_row == decode_next[11:3]) && !decode_released;
  assign start_discard = decode_candidate && !(broken_valid && broken_row == decode_next[11:3]) && decode_released && decode_recoverable;
  assign break_row = decode_candidate && !(broken_valid && broken_row == decode_next[11:3]) && decode_released && !decode_recoverable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_next <= 12'd0;
      broken_valid <= 1'b0;
      broken_row <= 9'd0;
    end else begin
      if (decode_candidate) begin
        decode_next <= decode_next + 12'd1;
      end
      if (break_row) begin
        broken_valid <= 1'b1;
        broken_row <= decode_next[11:3];
      end
      if (frame_start) begin
        decode_next <= 12'd0;
        broken_valid <= 1'b0;
      end
    end
  end

  // line held in each bank, set when its last word returns
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_line
    logic line_clk;

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      ((return_valid && return_last && (flight_line_head[0] == 1'(bank))) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_epoch[bank] <= 1'b0;
        bank_line[bank] <= 12'd0;
      end else begin
        bank_epoch[bank] <= flight_epoch_head;
        bank_line[bank] <= flight_line_head;
      end
    end
  end

  // update the bank state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 2'b00;
      bank_age <= '0;
      bank_pending <= 2'b00;
      bank_started <= 2'b00;
      bank_hold <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_age[bank] != 10'h3FF) begin
          bank_age[bank] <= bank_age[bank] + 10'd1;
        end
        if (bank_hold[bank] != 3'd0) begin
          bank_hold[bank] <= bank_hold[bank] - 3'd1;
        end

        // drop lines left over from an earlier frame
        if (bank_pending[bank] && (bank_epoch[bank] != frame_epoch)) begin
          bank_pending[bank] <= 1'b0;
        end

        if (decode_candidate && decode_bank == 1'(bank)) begin
          bank_pending[bank] <= 1'b0;
          bank_started[bank] <= start_normal;
          if (start_normal || start_discard) begin
            bank_hold[bank] <= 3'(BANK_HOLD);
          end
        end

        if (fetch_go && fetch_next[0] == 1'(bank)) begin
          bank_valid[bank] <= 1'b0;
        end

        if (return_valid && return_last && flight_line_head[0] == 1'(bank)) begin
          bank_valid[bank] <= 1'b1;
          bank_age[bank] <= 10'd0;
          bank_pending[bank] <= 1'b1;
          bank_started[bank] <= 1'b0;
        end
      end
    end
  end

  // decide the release at the strobe
  logic       release_bank;
  logic       on_time;
  logic       release_show;

  assign release_bank = next_shown[0];
  assign on_time = bank_valid[release_bank] && (bank_epoch[release_bank] == frame_epoch)
                   && (bank_line[release_bank] == next_shown[11:0]) && (bank_age[release_bank] >= 10'(ON_TIME_AGE));
  assign release_show = on_time && bank_started[release_bank];

  logic [RELEASE_STAGES-1:0] release_pipe;
  logic [RELEASE_STAGES-1:0] show_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pipe <= '0;
      show_pipe <= '0;
      stat_underrun <= 1'b0;
    end else begin
      release_pipe <= {release_pipe[RELEASE_STAGES-2:0], release_line};
      show_pipe <= {show_pipe[RELEASE_STAGES-2:0], release_show};
      stat_underrun <= release_line && !on_time;
    end
  end

  // A discard without a start follows every line_first, so that the
  // formatters drop the lines that the old frame started and never released.
  // No line starts in that cycle, which keeps the two codes apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
    end else begin
      frame_start_q <= frame_start;
    end
  end

  // register the line commands for each partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_line_start <= '0;
      partition_line_bank <= '0;
      partition_line_in_slice <= '0;
      partition_line_discard <= '0;
      partition_line_release <= '0;
      partition_line_show <= '0;
      partition_cfg_scan_enable <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        partition_line_start[partition] <= start_normal || start_discard;
        partition_line_bank[partition] <= decode_bank;
        partition_line_in_slice[partition] <= decode_next[2:0];
        partition_line_discard[partition] <= start_discard || frame_start_q;
        partition_line_release[partition] <= release_pipe[RELEASE_STAGES-1];
        partition_line_show[partition] <= show_pipe[RELEASE_STAGES-1];
        partition_cfg_scan_enable[partition] <= scan_enabled;
      end
    end
  end

  // tell the recompress path where the prefetch is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_line <= 13'sd0;
      prefetch_active <= 1'b0;
    end else begin
      if (issuing) begin
        prefetch_line <= $signed({1'b0, issue_line});
      end else if ($signed({2'b00, fetch_next}) < fetch_due) begin
        prefetch_line <= $signed({1'b0, fetch_next});
      end else begin
        prefetch_line <= 13'(fetch_due);
      end
      prefetch_active <= running;
    end
  end

  assign frame_gram_base = gram_base;

endmodule
