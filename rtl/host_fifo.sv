// Host pixel FIFO across host_clk and core_clk
module host_fifo (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        apb_rst_n,
  input  logic        host_valid,
  output logic        host_ready,
  input  logic [29:0] host_pixel,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  output logic        flushing,
  output logic        writer_up,
  output logic        pixel_valid,
  input  logic        pixel_ready,
  output logic [29:0] pixel_data
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] value);
    logic [8:0] result;
    result[8] = value[8];
    for (int i = 7; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // Each side is held in reset while either side is in reset. The other
  // side's reset arrives asynchronously and is released on this side's
  // clock, and scan_mode bypasses the combination like reset_sync does.
  // The host reset is caught by a sync_cell that it clears, and reaches the
  // read side and the engine through a second one, so that they see it
  // assert on a core_clk edge too.
  logic core_up_host;
  logic host_up_caught;
  logic write_rst_n;
  logic read_rst_n;

  sync_cell u_core_reset_sync (
    .clk   (host_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_up_host)
  );

  sync_cell u_host_reset_catch (
    .clk   (core_clk),
    .rst_n (host_rst_n),
    .d     (1'b1),
    .q     (host_up_caught)
  );

  sync_cell u_host_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (host_up_caught),
    .q     (writer_up)
  );

  assign write_rst_n = scan_mode ? host_rst_n : (host_rst_n && core_up_host);
  assign read_rst_n = scan_mode ? core_rst_n : (core_rst_n && writer_up);

  // host_ready is also low during an APB reset and for the synchronizer
  // delay after it, as the interface requires. The APB reset input is taken
  // before the APB domain's own synchronizer, so that host_ready returns as
  // soon after the last reset as after a host or core reset. The APB reset
  // only closes the write side: the FIFO keeps its pointers, and the core
  // empties it through the flush that the close of the write side starts.
  logic apb_up_host;
  logic ready_rst_n;

  sync_cell u_apb_reset_sync (
    .clk   (host_clk),
    .rst_n (apb_rst_n),
    .d     (1'b1),
    .q     (apb_up_host)
  );

  assign ready_rst_n = scan_mode ? host_rst_n : (write_rst_n && apb_up_host);

  // write side
  logic        accept;
  logic        staged;
  logic [29:0] staged_pixel;
  logic [8:0]  write_pointer;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_host;
  logic [8:0]  read_pointer_host;
  logic [8:0]  stored;
  logic [9:0]  occupied;

  assign accept = host_valid && host_ready;
  assign read_pointer_host = from_gray(read_gray_host);
  // Take the pointer difference at nine bits, so that it wraps with the pointers.
  assign stored = write_pointer - read_pointer_host;
  assign occupied = 10'(stored) + 10'(staged);

  // Register host_ready with one entry of margin, so that host_valid only
  // reaches the staging flops and the pointer increment.
  always_ff @(posedge host_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      host_ready <= 1'b0;
    end else begin
      host_ready <= (10'(occupied) + 10'(accept)) <= 10'd255;
    end
  end

  always_ff @(posedge host_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= accept;
    end
  end

  // write pointer, stepped after each staged pixel
  // This gate and the read pointer's also open during reset, because a
  // simulator whose reset starts low sees no reset edge.
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (host_clk),
    .enable      (staged || !write_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= 9'd0;
      write_gray <= 9'd0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
      write_gray <= to_gray(write_pointer + 9'd1);
    end
  end

  // staged pixel, on a host_clk gate opened by the take
  logic staged_clk;

  clock_gate u_staged_gate (
    .clk         (host_clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_pixel <= host_pixel;
  end

  // The write side closes for an APB reset once host_ready is low for it and
  // the last pixel taken has stepped the write pointer. The close is
  // registered one host cycle after that step and crosses like the pointer,
  // so the core sees the final pointer no later than the close, and it falls
  // a host cycle before host_ready can take a pixel of the next window.
  logic write_closed;

  always_ff @(posedge host_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_closed <= 1'b0;
    end else begin
      write_closed <= !apb_up_host && !staged;
    end
  end

  // storage
  logic        read_enable;
  logic [8:0]  read_pointer;
  logic [8:0]  read_gray;
  logic [31:0] read_data;
  logic [8:0]  write_gray_core;

  sram_2p_256x32 u_storage (
    .write_clk     (host_clk),
    .write_enable  (staged),
    .write_address (write_pointer[7:0]),
    .write_data    ({2'b00, staged_pixel}),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_data)
  );

  // pointer crossings
  for (genvar i = 0; i < 9; i++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk   (core_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );

    sync_cell u_read_sync (
      .clk   (host_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_host[i])
    );
  end

  // The flush that empties the FIFO at an APB reset starts when the core
  // sees the write side close, and takes the write pointer of that cycle as
  // its target: every pixel taken before the reset and none taken after it
  // (design review row R-46).
  logic        closed_core;
  logic        closed_core_delayed;
  logic        flush;

  sync_cell u_closed_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_closed),
    .q     (closed_core)
  );

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      closed_core_delayed <= 1'b0;
    end else begin
      closed_core_delayed <= closed_core;
    end
  end

  assign flush = closed_core && !closed_core_delayed;

  // read side
  logic [8:0]  write_pointer_core;
  logic [8:0]  flush_target;
  logic        empty;
  logic        read_pending;
  logic        capture_valid;
  logic [29:0] capture_data;
  logic        queue_pop;
  logic [2:0]  queue_count;
  logic [3:0]  queue_claimed;

  assign write_pointer_core = from_gray(write_gray_core);
  assign empty = (read_pointer == write_pointer_core);
  assign queue_claimed = 4'(queue_count) + 4'(read_pending) + 4'(capture_valid);
  assign read_enable = !empty && !flushing && !flush && (queue_claimed < 4'd4);
  assign queue_pop = pixel_valid && pixel_ready;

  // Step the read pointer one entry a cycle while flushing, so that its Gray
  // code never changes in more than one bit.
  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
      flushing <= 1'b0;
      flush_target <= 9'd0;
    end else begin
      if (flush) begin
        flushing <= 1'b1;
        flush_target <= write_pointer_core;
      end else if (flushing && (read_pointer == flush_target)) begin
        flushing <= 1'b0;
      end

      read_pending <= read_enable;
      capture_valid <= read_pending && !flush && !flushing;
    end
  end

  // read pointer, stepped by each read and by the flush
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable || (flushing && (read_pointer != flush_target)) || !read_rst_n),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= 9'd0;
      read_gray <= 9'd0;
    end else begin
      read_pointer <= read_pointer + 9'd1;
      read_gray <= to_gray(read_pointer + 9'd1);
    end
  end

  // capture flops beside the macro
  always_ff @(posedge core_clk) begin
    capture_data <= read_data[29:0];
  end

  flop_fifo #(
    .WIDTH (30),
    .DEPTH (4)
  ) u_queue (
    .clk         (core_clk),
    .rst_n       (read_rst_n),
    .test_enable (scan_mode),
    .clear       (flush || flushing),
    .push        (capture_valid),
    .push_data   (capture_data),
    .pop         (queue_pop),
    .valid       (pixel_valid),
    .head        (pixel_data),
    .count       (queue_count)
  );

endmodule
