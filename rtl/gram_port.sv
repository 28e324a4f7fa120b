// GRAM port and arbiter
module gram_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pf_req,
  input  logic [19:0] pf_addr,
  input  logic        pf_urgent,
  output logic        pf_gnt,
  output logic        pf_rvalid,
  input  logic        rc_req,
  input  logic        rc_we,
  input  logic [19:0] rc_addr,
  input  logic [63:0] rc_wdata,
  output logic        rc_gnt,
  output logic        rc_rvalid,
  output logic [63:0] read_data,
  output logic        gram_req,
  output logic        gram_we,
  output logic [19:0] gram_addr,
  output logic [63:0] gram_wdata,
  input  logic        gram_ready,
  input  logic        gram_rvalid,
  input  logic [63:0] gram_rdata
);

  localparam int MAX_READS = 24;
  localparam int TAG_DEPTH = 32;

  // give two cycles in three to the prefetch
  logic [1:0] frame_slot;
  logic       take;
  logic       read_room;
  logic       pf_ok;
  logic       rc_ok;
  logic       pf_owns;
  logic       pick_pf;
  logic       pick_rc;
  logic [5:0] reads_in_flight;

  assign take = !gram_req || gram_ready;
  assign read_room = (reads_in_flight < 6'(MAX_READS));
  assign pf_ok = pf_req && read_room;
  assign rc_ok = rc_req && (rc_we || read_room);
  assign pf_owns = pf_urgent || (frame_slot != 2'd2);
  assign pick_pf = pf_ok && (pf_owns || !rc_ok);
  assign pick_rc = rc_ok && !pick_pf;
  assign pf_gnt = take && pick_pf;
  assign rc_gnt = take && pick_rc;

  // hold the request until the frame memory takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot <= 2'd0;
      gram_req <= 1'b0;
      gram_we <= 1'b0;
      gram_addr <= 20'd0;
    end else if (take) begin
      frame_slot <= (frame_slot == 2'd2) ? 2'd0 : frame_slot + 2'd1;
      gram_req <= pick_pf || pick_rc;
      gram_we <= pick_rc && rc_we;
      if (pick_pf) begin
        gram_addr <= pf_addr;
      end else if (pick_rc) begin
        gram_addr <= rc_addr;
      end
    end
  end

  // The gate also opens during reset, because a simulator whose reset starts
  // low sees no reset edge and would skip the reset value.
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      ((take && pick_rc && rc_we) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_wdata <= 64'd0;
    end else begin
      gram_wdata <= rc_wdata;
    end
  end

  // tag each read, 1 for the recompress path
  logic [TAG_DEPTH-1:0] tags;
  logic [4:0]           tag_write;
  logic [4:0]           tag_read;
  logic                 tag_push;
  logic                 tag_pop;
  logic                 rvalid_q;
  logic [63:0]          rdata_q;

  assign tag_push = (pf_gnt || (rc_gnt && !rc_we));
  assign tag_pop = rvalid_q && (reads_in_flight != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags <= '0;
      tag_write <= 5'd0;
      tag_read <= 5'd0;
      reads_in_flight <= 6'd0;
      rvalid_q <= 1'b0;
      pf_rvalid <= 1'b0;
      rc_rvalid <= 1'b0;
    end else begin
      if (tag_push) begin
        tags[tag_write] <= rc_gnt;
        tag_write <= tag_write + 5'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 5'd1;
      end
      reads_in_flight <= reads_in_flight + 6'(tag_push) - 6'(tag_pop);
      rvalid_q <= gram_rvalid;
      pf_rvalid <= tag_pop && !tags[tag_read];
      rc_rvalid <= tag_pop && tags[tag_read];
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= gram_rdata;
    read_data <= rdata_q;
  end

endmodule
