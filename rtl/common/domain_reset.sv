// Domain reset: asynchronous assert from hard sources, assert at a clock edge on request, synchronous release
module domain_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic hard_rst,
  input  logic request,
  output logic rst_out
);

  // The request synchronizer is set by a hard reset, so a request that is
  // still high when the hard reset ends keeps the domain in reset without a
  // free cycle in between.
  logic request_seen;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) request_sync (
    .clk(clk), .rst(hard_rst), .d(request), .q(request_seen)
  );

  /* verilator lint_off SYNCASYNCNET */
  (* async_reg = "true" *) logic [STAGES-1:0] stage;
  /* verilator lint_on SYNCASYNCNET */

  // one copy per instance, never merged with another
  (* keep *) always_ff @(posedge clk or posedge hard_rst) begin
    if (hard_rst)          stage <= '1;
    else if (request_seen) stage <= '1;
    else                   stage <= STAGES'(stage << 1);
  end

  assign rst_out = stage[STAGES-1];

`ifdef VERILATOR
  // As in sync_reset, a hard reset that is high from time zero is seen only
  // as an edge 1 ps later.
  initial begin
    stage = '0;
    #1ps if (hard_rst) stage = '1;
  end
`endif

endmodule
