// Host SPI master, mode 0, 48-bit register transactions
module spi_host #(
  parameter int HALF_PERIOD_PS = 100_000
) (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  timeunit 1ps;
  timeprecision 1ps;

  bit busy = 0;
  int transactions = 0;

  // While hold_last_edge is set, a transaction waits before its last rising
  // edge of sclk, with holding set, so that a testbench can place that edge.
  bit hold_last_edge = 0;
  bit holding = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  task automatic transfer(input bit read, input logic [14:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data);
    logic [47:0] out_bits;
    while (busy)
      #(HALF_PERIOD_PS);
    busy = 1;
    out_bits = {read, address[14:8], address[7:0], write_data};
    read_data = '0;
    cs_n = 1'b0;
    for (int i = 47; i >= 0; i--) begin
      mosi = out_bits[i];
      #(HALF_PERIOD_PS);
      if (i == 0 && hold_last_edge) begin
        holding = 1;
        while (hold_last_edge)
          #(500);
        holding = 0;
      end
      sclk = 1'b1;
      if (i < 32)
        read_data[i] = miso;
      #(HALF_PERIOD_PS);
      sclk = 1'b0;
    end
    #(HALF_PERIOD_PS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2 * HALF_PERIOD_PS);
    transactions++;
    busy = 0;
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] data);
    transfer(1'b1, address, '0, data);
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b0, address, data, ignored);
  endtask
endmodule
