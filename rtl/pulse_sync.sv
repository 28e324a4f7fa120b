// Pulse synchronizer with request and acknowledge
module pulse_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic dest_clk,
  input  logic dest_rst_n,
  output logic dest_pulse
);

  logic pending;
  logic request;
  logic request_dest;
  logic acknowledge;
  logic acknowledge_source;
  logic launch;

  // source side: one request at a time, a second pulse waits in pending
  assign launch = !request && !acknowledge_source && (pending || source_pulse);

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= launch ? (pending && source_pulse) : (pending || source_pulse);
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_source) begin
        request <= 1'b0;
      end
    end
  end

  sync_cell u_request_sync (
    .clk   (dest_clk),
    .rst_n (dest_rst_n),
    .d     (request),
    .q     (request_dest)
  );

  // destination side: pulse once for each request
  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      acknowledge <= 1'b0;
      dest_pulse <= 1'b0;
    end else begin
      acknowledge <= request_dest;
      dest_pulse <= request_dest && !acknowledge;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_source)
  );

endmodule
