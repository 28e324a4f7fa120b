// Source-driver formatter
module sd_formatter (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  line_start,
  input  logic                                  line_discard,
  input  logic                                  line_release,
  input  logic                                  line_show,
  input  logic [superion_pkg::LANES-1:0]        pixel_valid,
  output logic [superion_pkg::LANES-1:0]        pixel_ready,
  input  logic [superion_pkg::LANES-1:0][29:0]  pixel_data,
  output logic [59:0]                           sd_data,
  output logic                                  sd_valid,
  input  logic                                  test_enable
);

  import superion_pkg::*;

  localparam int DEPTH = (LANES == 1) ? 8 : 4;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LANE_PIXELS = LANE_SLICES * SLICE_WIDTH;
  localparam int LINE_CYCLES = (LANES == 1) ? 2 * PARTITION_SLICES * SLICE_WIDTH / 2 : PARTITION_SLICES * SLICE_WIDTH / 2;
  localparam int HALF_LINE = PARTITION_SLICES * SLICE_WIDTH / 4;

  // count the cycles of the line
  logic       out_active;
  logic       out_show;
  logic [8:0] out_cycle;
  logic [1:0] pending_shown;
  logic [1:0] pending_kept;
  logic       convert_drop;
  logic       flush;
  logic [10:0] flush_pixels;

  assign convert_drop = line_release && !line_show && (pending_shown != 2'd0);

  // A discard without a start begins a new frame: every line still waiting
  // for its release belongs to the old frame and is dropped.
  assign flush = line_discard && !line_start;
  assign pending_kept = pending_shown - 2'(line_release && (pending_shown != 2'd0));
  assign flush_pixels = flush ? 11'(pending_kept) * 11'(LANE_PIXELS) : 11'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_show <= 1'b0;
      out_cycle <= 9'd0;
      pending_shown <= 2'd0;
    end else begin
      if (line_release) begin
        out_active <= 1'b1;
        out_show <= line_show && (pending_shown != 2'd0);
        out_cycle <= 9'd0;
      end else if (out_active) begin
        if (out_cycle == 9'(LINE_CYCLES - 1)) begin
          out_active <= 1'b0;
          out_show <= 1'b0;
        end
        out_cycle <= out_cycle + 9'd1;
      end

      if (flush) begin
        pending_shown <= 2'd0;
      end else begin
        pending_shown <= pending_kept + 2'(line_start && !line_discard);
      end
    end
  end

  // find the pixels each lane owes the bus
  logic [LANES-1:0][1:0] need;
  logic                  first_half;

  assign first_half = (out_cycle < 9'(HALF_LINE));

  always_comb begin
    need = '0;
    if (out_active && out_show) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (LANES == 1) begin
          need[lane] = out_cycle[0] ? 2'd0 : 2'd2;
        end else if (LANES == 2) begin
          need[lane] = 2'd1;
        end else begin
          need[lane] = ((lane % 2 == 0) == first_half) ? 2'd1 : 2'd0;
        end
      end
    end
  end

  // queue and drop pixels for each lane
  logic [LANES-1:0]       lane_served;
  logic [LANES-1:0][29:0] lane_first;
  logic [LANES-1:0][29:0] lane_second;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    // The entries are packed, so that tools read them as registers and not as a memory with a write clock for each entry.
    logic [DEPTH-1:0][29:0] fifo_data;
    logic [POINTER_BITS-1:0] fifo_write;
    logic [POINTER_BITS-1:0] fifo_read;
    logic [POINTER_BITS:0]   fifo_count;
    logic [10:0] drop_count;
    logic        push;
    logic [1:0]  pop;
    logic        served;
    logic [10:0] missing;
    logic [10:0] added;

    assign pixel_ready[lane] = (fifo_count < (POINTER_BITS + 1)'(DEPTH)) || (pop != 2'd0);
    assign push = pixel_valid[lane] && pixel_ready[lane];

    // Drop owed pixels first, so that a late pixel never reaches the bus.
    // A pixel the bus needs and the FIFO lacks is sent as zero and dropped
    // when it arrives, which keeps later lines aligned.
    always_comb begin
      pop = 2'd0;
      served = 1'b0;
      missing = 11'd0;
      if (drop_count != 11'd0) begin
        pop = (fifo_count != '0) ? 2'd1 : 2'd0;
        missing = 11'(need[lane]);
      end else if ((POINTER_BITS + 1)'(need[lane]) <= fifo_count) begin
        pop = need[lane];
        served = (need[lane] != 2'd0);
      end else begin
        missing = 11'(need[lane]);
      end
    end

    assign added = ((line_start && line_discard) ? 11'(LANE_PIXELS) : 11'd0) + (convert_drop ? 11'(LANE_PIXELS) : 11'd0)
                   + flush_pixels;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_write <= '0;
        fifo_read <= '0;
        fifo_count <= '0;
        drop_count <= 11'd0;
      end else begin
        if (push) begin
          fifo_write <= fifo_write + 1'b1;
        end
        fifo_read <= fifo_read + POINTER_BITS'(pop);
        fifo_count <= fifo_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
        drop_count <= drop_count - 11'(pop != 2'd0 && drop_count != 11'd0) + missing + added;
      end
    end

    // Write each FIFO entry under its own gate
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && (fifo_write == POINTER_BITS'(entry))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        fifo_data[entry] <= pixel_data[lane];
      end
    end

    assign lane_served[lane] = served;
    assign lane_first[lane] = fifo_data[fifo_read];
    assign lane_second[lane] = fifo_data[fifo_read + 1'b1];
  end

  // assemble the bus word
  logic [29:0] low_pixel;
  logic [29:0] high_pixel;
  logic        bus_valid;

  always_comb begin
    low_pixel = 30'd0;
    high_pixel = 30'd0;
    if (LANES == 1) begin
      if (lane_served[0]) begin
        low_pixel = lane_first[0];
        high_pixel = lane_second[0];
      end
    end else if (LANES == 2) begin
      if (lane_served[0]) begin
        low_pixel = lane_first[0];
      end
      if (lane_served[LANES-1]) begin
        high_pixel = lane_first[LANES-1];
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_served[lane] && lane < 2) begin
          low_pixel = lane_first[lane];
        end
        if (lane_served[lane] && lane >= 2) begin
          high_pixel = lane_first[lane];
        end
      end
    end
  end

  assign bus_valid = out_active && ((LANES != 1) || !out_cycle[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sd_valid <= 1'b0;
      sd_data <= 60'd0;
    end else begin
      sd_valid <= bus_valid;
      sd_data <= {high_pixel, low_pixel};
    end
  end

endmodule
