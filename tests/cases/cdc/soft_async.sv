// Expected: FAIL. An a_clk register sets a b_clk reset synchronizer at once.
module cdc_soft_async (
  input  logic a_clk,
  input  logic b_clk,
  input  logic power_rst,
  input  logic a_soft,
  input  logic b_in,
  output logic b_out
);

  logic ptr_rst;
  logic b_rst;
  logic in_soft;

  always_ff @(posedge a_clk) in_soft <= a_soft;

  sync_reset u_ptr_reset (.clk(a_clk), .rst_in(power_rst), .rst_out(ptr_rst));
  sync_reset u_b_reset (.clk(b_clk), .rst_in(ptr_rst || in_soft), .rst_out(b_rst));

  always_ff @(posedge b_clk or posedge b_rst) begin
    if (b_rst) b_out <= 1'b0;
    else       b_out <= b_in;
  end

endmodule
