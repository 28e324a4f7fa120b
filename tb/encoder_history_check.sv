// Encoder history search check
module encoder_history_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              active,
  input  logic [2:0]        phase,
  input  logic [4:0]        group,
  input  logic              indexed,
  input  logic [29:0]       recon_next,
  input  logic [2:0][29:0]  recon_group,
  input  logic [29:0]       search_pixel,
  input  logic [2:0][31:0]  history_match
);

  // The search must match as it would against a history cleared at every line end, which this check keeps
  logic [31:0][29:0] cleared;
  logic [31:0] expected;
  logic [1:0]  row;
  bit          pending;
  int          rows;
  int          zero_rows;
  int          errors;

  // Sample at the falling edge, where the core's registers and their inputs have settled
  always @(negedge clk) begin
    if (!rst_n) begin
      cleared = '0;
      pending = 1'b0;
    end else begin
      // Check the row loaded at the rising edge just passed
      if (pending) begin
        if (history_match[row] !== expected) begin
          $display("ERROR %m: group %0d row %0d matched %08h, a cleared history gives %08h", group, row,
                   history_match[row], expected);
          errors++;
        end
        pending = 1'b0;
      end

      // Expect the row that the next rising edge loads
      if (active && phase >= 3'd1 && phase <= 3'd3) begin
        for (int j = 0; j < 32; j++) begin
          expected[j] = (cleared[j] == search_pixel);
        end
        row = 2'(phase - 3'd1);
        pending = 1'b1;
        rows++;
        if (search_pixel == 30'd0) begin
          zero_rows++;
        end
      end

      // Follow the history as it was written before the fill count
      if (active && phase == 3'd5) begin
        if (group == 5'd29) begin
          cleared = '0;
        end else if (!indexed) begin
          for (int j = 31; j >= 3; j--) begin
            cleared[j] = cleared[j - 3];
          end
          cleared[0] = recon_next;
          cleared[1] = recon_group[1];
          cleared[2] = recon_group[0];
        end
      end
    end
  end

endmodule
