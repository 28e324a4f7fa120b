// Host pixel source
module tb_host_driver (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_rst_n,
  output logic        host_valid,
  input  logic        host_ready,
  output logic [29:0] host_pixel
);

  import tb_case_pkg::*;

  // settings from the test
  int next_index = 0;
  int send_limit = 0;
  int gap_percent = 0;

  int accepted = 0;
  int core_reset_cycles = 0;
  int host_reset_cycles = 0;
  int out_edges = 0;
  bit ready_seen = 1'b1;

  initial begin
    host_valid = 1'b0;
    host_pixel = '0;
  end

  // Skip to another pixel while the port is held in reset.
  function automatic void skip_to(input int index);
    next_index = index;
  endfunction

  always @(posedge host_clk) begin
    bit offer;

    // Judge ready in reset from the second edge of the power-on reset.
    if (core_rst_n !== 1'b1) core_reset_cycles++;
    else core_reset_cycles = 0;
    if (host_rst_n !== 1'b1 && host_reset_cycles > 0 && host_ready !== 1'b0)
      fail("HOST: host_ready is not low during the host reset");
    if (host_rst_n !== 1'b1) host_reset_cycles++;
    else host_reset_cycles = 1;
    if (core_reset_cycles > 4 && host_ready !== 1'b0)
      fail("HOST: host_ready is not low during the core reset");
    if (host_rst_n === 1'b1 && core_rst_n === 1'b1 && host_ready !== 1'b0 && host_ready !== 1'b1)
      fail("HOST: host_ready is unknown");

    // release after both resets
    if (host_rst_n === 1'b1 && core_rst_n === 1'b1) begin
      out_edges++;
    end else begin
      out_edges = 0;
      ready_seen = 1'b0;
    end
    if (out_edges > 0 && out_edges <= 3 && host_ready !== 1'b0)
      fail($sformatf("HOST: host_ready is not low at host edge %0d after both resets are out", out_edges));
    if (out_edges > 0 && !ready_seen && host_ready === 1'b1) begin
      ready_seen = 1'b1;
      note($sformatf("HOST: host_ready rises at host edge %0d after both resets are out", out_edges));
    end
    if (out_edges == 8 && !ready_seen) fail("HOST: host_ready is still low 8 host edges after both resets are out");

    // transfer
    if (host_valid && host_ready === 1'b1) begin
      accepted++;
      next_index++;
    end

    // next pixel, held until taken
    offer = next_index < send_limit;
    if (!(host_valid && host_ready !== 1'b1) && gap_percent > 0 && $urandom_range(99) < gap_percent) offer = 1'b0;
    host_valid <= offer;
    host_pixel <= offer ? host_pixels[next_index] : {$urandom} % (1 << 30);
  end

endmodule
