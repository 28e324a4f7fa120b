// Clock gate cell model for simulation
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

`ifdef VERILATOR
  // Pass the clock straight through in this simulator, because it can clock
  // a gated domain after the flops of the source clock have updated, which
  // the decoder lanes see as a hold failure. The team simulator runs the
  // gating itself.
  assign GCLK = CLK;
`else
  logic enable_latch;

  // open the latch while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable_latch;
`endif

endmodule
