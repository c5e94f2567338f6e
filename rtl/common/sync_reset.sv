// Reset synchronizer, asynchronous assert and synchronous release
module sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Some loads also sample the reset as data, to hold a FIFO side at once.
  /* verilator lint_off SYNCASYNCNET */
  (* async_reg = "true" *) logic [STAGES-1:0] stage;
  /* verilator lint_on SYNCASYNCNET */

  // one copy per instance, placed near its loads, never merged with another
  (* keep *) always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) stage <= '1;
    else        stage <= STAGES'(stage << 1);
  end

  assign rst_out = stage[STAGES-1];

`ifdef VERILATOR
  // The device holds a flop in reset by level from configuration on, but in
  // this simulator an asynchronous reset acts only at its rising edge, so a
  // flop whose clock has not run would keep its random start value. The
  // stages therefore start released and take a reset input that is already
  // high 1 ps later, which every load then sees as an edge.
  initial begin
    stage = '0;
    #1ps if (rst_in) stage = '1;
  end
`endif

endmodule
