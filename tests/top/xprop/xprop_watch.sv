// Unknown values on the control outputs of one image
//
// Each output group is armed when the reset of the domain that drives it
// first ends, and from then on any X or Z on it is counted, with the time of
// the first. Later resets stay inside the window, because a reset must drive
// its outputs to known values.
`timescale 1ns / 1ps
module xprop_watch #(
  parameter NAME = "east"
) (
  input wire [39:0] client_tx_data,
  input wire [7:0]  client_tx_fwd_clk,
  input wire [7:0]  client_tx_disable,
  input wire [15:0] line_tx_data,
  input wire        line_tx_fwd_clk,
  input wire        line_tx_enable,
  input wire        spi_miso,
  input wire        host_irq_n,
  input wire        core_rst,
  input wire        tx_rst,
  input wire        line_tx_rst
);
  localparam int GROUPS = 8;

  reg     core_armed = 1'b0;
  reg     tx_armed = 1'b0;
  reg     line_armed = 1'b0;
  real    core_from = 0.0;
  real    tx_from = 0.0;
  real    line_from = 0.0;
  integer unknown [0:GROUPS-1];
  real    first_unknown [0:GROUPS-1];
  reg [8*20-1:0] group_name [0:GROUPS-1];

  initial begin
    group_name[0] = "client_tx_data";
    group_name[1] = "client_tx_fwd_clk";
    group_name[2] = "client_tx_disable";
    group_name[3] = "line_tx_data";
    group_name[4] = "line_tx_fwd_clk";
    group_name[5] = "line_tx_enable";
    group_name[6] = "spi_miso";
    group_name[7] = "host_irq_n";
    for (int g = 0; g < GROUPS; g++) begin
      unknown[g] = 0;
      first_unknown[g] = 0.0;
    end
  end

  // arming
  initial begin
    wait (core_rst === 1'b1);
    wait (core_rst === 1'b0);
    core_armed = 1'b1;
    core_from = $realtime;
  end

  initial begin
    wait (tx_rst === 1'b1);
    wait (tx_rst === 1'b0);
    tx_armed = 1'b1;
    tx_from = $realtime;
  end

  initial begin
    wait (line_tx_rst === 1'b1);
    wait (line_tx_rst === 1'b0);
    line_armed = 1'b1;
    line_from = $realtime;
  end

  task automatic seen(input integer group);
    if (unknown[group] == 0)
      first_unknown[group] = $realtime;
    unknown[group] = unknown[group] + 1;
  endtask

  // checks on every change and at arming
  always @(client_tx_data or tx_armed)
    if (tx_armed && ^client_tx_data === 1'bx) seen(0);
  always @(client_tx_fwd_clk or tx_armed)
    if (tx_armed && ^client_tx_fwd_clk === 1'bx) seen(1);
  always @(client_tx_disable or tx_armed or core_armed)
    if (tx_armed && core_armed && ^client_tx_disable === 1'bx) seen(2);
  always @(line_tx_data or line_armed)
    if (line_armed && ^line_tx_data === 1'bx) seen(3);
  always @(line_tx_fwd_clk or line_armed)
    if (line_armed && ^line_tx_fwd_clk === 1'bx) seen(4);
  always @(line_tx_enable or core_armed)
    if (core_armed && ^line_tx_enable === 1'bx) seen(5);
  always @(spi_miso or core_armed)
    if (core_armed && ^spi_miso === 1'bx) seen(6);
  always @(host_irq_n or core_armed)
    if (core_armed && ^host_irq_n === 1'bx) seen(7);

  // one PASS or FAIL line a group, counted into the caller's totals
  task automatic report(inout integer passed, inout integer failed);
    $display("%0s outputs watched from %0.3f us (core), %0.3f us (client transmit), %0.3f us (line transmit)",
             NAME, core_from / 1000.0, tx_from / 1000.0, line_from / 1000.0);
    for (int g = 0; g < GROUPS; g++) begin
      if (!(g <= 2 ? tx_armed : (g <= 4 ? line_armed : core_armed))) begin
        failed = failed + 1;
        $display("FAIL %0s %0s: its reset never ended", NAME, group_name[g]);
      end else if (unknown[g] != 0) begin
        failed = failed + 1;
        $display("FAIL %0s %0s: X or Z %0d times after reset, first at %0.3f us", NAME,
                 group_name[g], unknown[g], first_unknown[g] / 1000.0);
      end else begin
        passed = passed + 1;
        $display("PASS %0s %0s", NAME, group_name[g]);
      end
    end
  endtask
endmodule
