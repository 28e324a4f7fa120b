// APB3 master
module tb_apb_driver (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import tb_case_pkg::*;

  int transfers = 0;
  int reset_edges = 0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Judge pready in reset from the second edge of the power-on reset.
  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      if (reset_edges > 0 && apb_pready !== 1'b0) fail("APB: apb_pready is not low during the APB reset");
      reset_edges++;
    end else begin
      reset_edges = 1;
    end
  end

  // read data between transfers
  // Sample at the falling edge, where the bus and apb_prdata are settled.
  // apb_prdata may change only at the rising edge that ends the first cycle
  // of an access phase, and it reads 0 in an APB reset.
  logic [31:0] held_read_data;
  bit read_data_known = 1'b0;
  bit access_cycle = 1'b0;
  int read_data_changes = 0;

  always @(negedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      if (read_data_known && apb_prdata !== 32'h0) fail($sformatf("APB: apb_prdata is %08h during the APB reset", apb_prdata));
      read_data_known = 1'b1;
    end else if (read_data_known && !access_cycle && apb_prdata !== held_read_data) begin
      read_data_changes++;
      if (read_data_changes <= 4)
        fail($sformatf("APB: apb_prdata changes from %08h to %08h outside an access phase", held_read_data, apb_prdata));
    end
    held_read_data = apb_prdata;
    access_cycle = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b0;
  end

  // Run one transfer from the next rising edge; 'relaxed' allows extra wait states.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, input bit relaxed = 1'b0);
    int waits;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB: no pready for the transfer to 0x%03h", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    transfers++;
    if (!relaxed && waits != 1)
      fail($sformatf("APB: transfer to 0x%03h took %0d wait states, expected 1", address, waits));
    if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("APB: apb_pslverr is unknown");
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("APB: write of %08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    transfer(1'b1, address, data, ignored, error);
    if (error !== 1'b1) fail($sformatf("APB: write of %08h to 0x%03h should end with pslverr", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("APB: read of 0x%03h ended with pslverr", address));
    if ($isunknown(data)) fail($sformatf("APB: read of 0x%03h returns %08h", address, data));
  endtask

  task automatic check(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(address, data);
    if (data !== expected) fail($sformatf("APB: %s reads %08h, expected %08h", name, data, expected));
  endtask

endmodule
