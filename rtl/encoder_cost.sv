// Encoder mode choice
module encoder_cost (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pixel_valid,
  input  logic [29:0] pixel_source,
  input  logic [29:0] pixel_above,
  input  logic        pixel_top,
  output logic        choice_valid,
  output logic        choice_block,
  output logic [1:0]  choice_vector,
  input  logic        choice_pop
);

  localparam int QUEUE_DEPTH = 4;

  logic [11:0][29:0] history;
  logic [29:0] above_left;
  logic [6:0]  column;
  logic [1:0]  position;

  logic        near_valid;
  logic        near_first;
  logic        near_last;
  logic [29:0] near_source;
  logic [29:0] near_predicted;
  logic [3:0][2:0][9:0] block_diff;
  logic [29:0] predicted_next;
  logic [3:0][2:0][9:0] block_diff_next;

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [2:0][9:0] map_diff;
  logic        block_done;
  logic        cost_done;
  logic [13:0] map_cost;
  logic [3:0][13:0] block_cost;
  logic [13:0] block_least;
  logic [1:0]  block_vector;

  logic [2:0]  queue_block;
  logic [QUEUE_DEPTH-1:0][2:0] queue;
  logic [2:0]  queue_count;
  logic        choice_push;
  logic [2:0]  choice_new;

  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    distance = (a > b) ? a - b : b - a;
  endfunction

  function automatic logic [9:0] median(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic a_greater;
    logic c_high;
    logic c_low;
    a_greater = (a > b);
    c_high = (c >= a) && (c >= b);
    c_low = (c <= a) && (c <= b);
    if (c_high ? !a_greater : (c_low && a_greater)) begin
      median = a;
    end else if (c_high || c_low) begin
      median = b;
    end else begin
      median = a + b - c;
    end
  endfunction

  // Predict from source pixels and measure the block distances
  // The pipeline registers after the history load in every cycle, because each stage is read only in the
  // cycle after it was written.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [9:0] value;
      value = pixel_source[20 - 10 * k +: 10];
      if (pixel_top) begin
        predicted_next[20 - 10 * k +: 10] = (column == 7'd0) ? 10'd512 : history[0][20 - 10 * k +: 10];
      end else if (column == 7'd0) begin
        predicted_next[20 - 10 * k +: 10] = pixel_above[20 - 10 * k +: 10];
      end else begin
        predicted_next[20 - 10 * k +: 10] = median(history[0][20 - 10 * k +: 10], pixel_above[20 - 10 * k +: 10],
                                                   above_left[20 - 10 * k +: 10]);
      end
      for (int v = 0; v < 4; v++) begin
        logic [9:0] reference;
        reference = (column >= 7'(3 * (v + 1))) ? history[3 * v + 2][20 - 10 * k +: 10] : 10'd512;
        block_diff_next[v][k] = distance(value, reference);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_first <= 1'b0;
      near_last <= 1'b0;
      near_source <= '0;
      near_predicted <= '0;
      for (int v = 0; v < 4; v++) begin
        for (int k = 0; k < 3; k++) begin
          block_diff[v][k] <= '0;
        end
      end
    end else begin
      near_valid <= pixel_valid;
      near_first <= (position == 2'd0);
      near_last <= (position == 2'd2);
      near_source <= pixel_source;
      near_predicted <= predicted_next;
      block_diff <= block_diff_next;
    end
  end

  // Every gate here also opens during reset, because a simulator whose reset
  // starts low sees no reset edge and would skip the reset values.
  // Shift each taken pixel into the history
  logic        pixel_clk;

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pixel_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      position <= '0;
      above_left <= '0;
      for (int i = 0; i < 12; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= pixel_source;
      for (int i = 1; i < 12; i++) begin
        history[i] <= history[i - 1];
      end
      above_left <= pixel_above;
      column <= (column == 7'd89) ? 7'd0 : column + 7'd1;
      position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
    end
  end

  // Accumulate the block costs and measure the MAP distances
  logic        near_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        map_diff[k] <= '0;
      end
    end else begin
      sum_valid <= near_valid;
      sum_first <= near_first;
      sum_last <= near_last;
      for (int k = 0; k < 3; k++) begin
        map_diff[k] <= distance(near_source[20 - 10 * k +: 10], near_predicted[20 - 10 * k +: 10]);
      end
    end
  end

  clock_gate u_near_gate (
    .clk         (clk),
    .enable      (near_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (near_clk)
  );

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int v = 0; v < 4; v++) begin
        block_cost[v] <= '0;
      end
    end else begin
      for (int v = 0; v < 4; v++) begin
        block_cost[v] <= (near_first ? 14'd0 : block_cost[v]) + 14'(block_diff[v][0]) + 14'(block_diff[v][1]) +
                       14'(block_diff[v][2]);
      end
    end
  end

  // Accumulate the MAP cost and pick the cheapest block vector
  // The block costs are final a cycle ahead of the MAP cost and may restart with the next group, so their
  // least one is taken in the cycle that the MAP cost ends.
  logic        sum_clk;
  logic        least_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      cost_done <= 1'b0;
    end else begin
      block_done <= near_valid && near_last;
      cost_done <= sum_valid && sum_last;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_cost <= '0;
    end else begin
      map_cost <= (sum_first ? 14'd0 : map_cost) + 14'(map_diff[0]) + 14'(map_diff[1]) + 14'(map_diff[2]);
    end
  end

  clock_gate u_least_gate (
    .clk         (clk),
    .enable      (block_done || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (least_clk)
  );

  always_ff @(posedge least_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_least <= '0;
      block_vector <= '0;
    end else begin
      logic [13:0] low01;
      logic [13:0] low23;
      logic [1:0]  pick01;
      logic [1:0]  pick23;
      pick01 = (block_cost[1] < block_cost[0]) ? 2'd1 : 2'd0;
      low01 = (block_cost[1] < block_cost[0]) ? block_cost[1] : block_cost[0];
      pick23 = (block_cost[3] < block_cost[2]) ? 2'd3 : 2'd2;
      low23 = (block_cost[3] < block_cost[2]) ? block_cost[3] : block_cost[2];
      block_vector <= (low23 < low01) ? pick23 : pick01;
      block_least <= (low23 < low01) ? low23 : low01;
    end
  end

  assign choice_new = {map_cost > block_least, block_vector};
  assign choice_push = cost_done;

  // Queue the choices in group order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (choice_pop) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue[i] <= queue[i + 1];
        end
      end
      if (choice_push) begin
        queue[2'(choice_pop ? queue_count - 3'd1 : queue_count)] <= choice_new;
      end
      queue_count <= queue_count + 3'(choice_push) - 3'(choice_pop);
    end
  end

  assign queue_block = queue[0];
  assign choice_valid = (queue_count != 3'd0);
  assign choice_block = queue_block[2];
  assign choice_vector = queue_block[1:0];

endmodule
