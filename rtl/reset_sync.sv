// Reset synchronizer with test bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Pass the pin's reset straight through in test mode, so that a shifted
  // zero in the synchronizer never resets the domain.
  assign rst_n_out = scan_mode ? rst_n : second_stage;

endmodule
