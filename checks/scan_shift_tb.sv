// Scan shift bench
module scan_shift_tb;

  localparam int TOP_CHAINS = 19;
  localparam int PARTITION_CHAINS = 2;
  localparam int CHAINS = TOP_CHAINS + PARTITION_CHAINS;
  localparam int TAIL = 256;

  // one 50 ns clock for every domain
  logic clock = 1'b0;
  initial forever #25 clock = ~clock;

  logic [CHAINS-1:0] chain_in = '0;
  logic [CHAINS-1:0] chain_out;
  logic [TOP_CHAINS-1:0] top_out;
  logic [1:0]        partition_out;

  assign chain_out = {partition_out, top_out};

  // top level, shifting
  superion_fbc u_top (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .line_strobe (1'b0),
    .line_first  (1'b0),
    .gram_req    (),
    .gram_we     (),
    .gram_addr   (),
    .gram_wdata  (),
    .gram_ready  (1'b0),
    .gram_rvalid (1'b0),
    .gram_rdata  (64'h0),
    .sd_data     (),
    .sd_valid    (),
    .host_clk    (clock),
    .host_rst_n  (1'b1),
    .host_valid  (1'b0),
    .host_ready  (),
    .host_pixel  (30'h0),
    .apb_clk     (clock),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (chain_in[TOP_CHAINS-1:0]),
    .scan_out    (top_out)
  );

  // partition on its own, shifting
  scanout_partition u_partition (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .pf_valid        (1'b0),
    .pf_bank         (1'b0),
    .pf_slot         (2'b00),
    .pf_word         (4'h0),
    .pf_data         (64'h0),
    .line_start      (1'b0),
    .line_bank       (1'b0),
    .line_in_slice   (3'h0),
    .line_discard    (1'b0),
    .line_release    (1'b0),
    .line_show       (1'b0),
    .cfg_scan_enable (1'b0),
    .stat_bank_busy  (),
    .sd_data         (),
    .sd_valid        (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (chain_in[CHAINS-1:TOP_CHAINS]),
    .scan_out        (partition_out)
  );

  function automatic string chain_name(input int chain);
    if (chain < TOP_CHAINS) return $sformatf("superion_fbc scan_in[%0d]", chain);
    return $sformatf("scanout_partition scan_in[%0d]", chain - TOP_CHAINS);
  endfunction

  // Give each chain a pattern of its own, so that crossed chains show.
  function automatic logic [31:0] next_state(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int flush_cycles;
  logic [31:0] state [CHAINS];
  logic [31:0] check_state [CHAINS];
  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors = 0;

  initial begin
    flush_cycles = 8192;
    void'($value$plusargs("flush=%d", flush_cycles));
    $display("scan: flushing every chain with %0d zeros", flush_cycles);

    // fill every chain with zeros, shifting in on the falling edge
    repeat (flush_cycles) begin
      @(negedge clock);
      chain_in = '0;
    end

    // shift a marker followed by each chain's pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      check_state[chain] = state[chain];
      length[chain] = -1;
      checked[chain] = 0;
      errors[chain] = 0;
    end
    $display("scan: shifting the markers and patterns for %0d cycles", flush_cycles + TAIL);
    for (int cycle = 0; cycle < flush_cycles + TAIL; cycle++) begin
      @(negedge clock);

      // Sample what the last rising edge shifted out: zeros until the marker, then the pattern.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0) begin
          if (chain_out[chain] === 1'b1) begin
            length[chain] = cycle;
          end else if (chain_out[chain] !== 1'b0) begin
            errors[chain]++;
            if (errors[chain] <= 3) $display("scan: %s shows %b before its marker, cycle %0d", chain_name(chain), chain_out[chain], cycle);
          end
        end else begin
          if (chain_out[chain] !== check_state[chain][0]) begin
            errors[chain]++;
            if (errors[chain] <= 3) $display("scan: %s bit %0d of its pattern is %b", chain_name(chain), checked[chain], chain_out[chain]);
          end
          check_state[chain] = next_state(check_state[chain]);
          checked[chain]++;
        end
      end

      // drive the marker first, then the pattern
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 0) begin
          chain_in[chain] = 1'b1;
        end else begin
          chain_in[chain] = state[chain][0];
          state[chain] = next_state(state[chain]);
        end
      end
      if (cycle % 2048 == 0) $display("scan: cycle %0d", cycle);
    end

    // one line a chain for the judge
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 || checked[chain] < TAIL) errors[chain]++;
      $display("CHAIN %s length %0d checked %0d errors %0d", chain_name(chain), length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors > 0) $fatal(1, "SCAN SHIFT FAIL: %0d errors", total_errors);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
