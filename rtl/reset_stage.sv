// Regional reset register
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic clear,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= !clear;
    end
  end

  // Pass the pin's reset straight through in test mode, as reset_sync does
  assign rst_n_out = scan_mode ? rst_n : released;

endmodule
