// Small designs for the reset source check, one good and two with a soft
// reset asserted from the other clock

// A soft request from a_clk reaches b_clk through a synchronizer.
module reset_good (
  input  logic       a_clk,
  input  logic       b_clk,
  input  logic       ptr_rst,
  input  logic       request,
  input  logic       push,
  input  logic [7:0] data,
  output logic [7:0] q,
  output logic       q_valid
);
  logic soft_a;
  logic push_q;
  logic soft_b;
  logic b_rst;
  logic a_rst;
  logic pop;
  logic [7:0] head;
  logic head_valid;

  always_ff @(posedge a_clk or posedge ptr_rst)
    if (ptr_rst) soft_a <= 1'b0;
    else         soft_a <= request;

  always_ff @(posedge a_clk) push_q <= push;

  sync_bit soft_to_b (.clk(b_clk), .rst(ptr_rst), .d(soft_a), .q(soft_b));
  sync_reset reset_b (.clk(b_clk), .rst_in(ptr_rst || soft_b), .rst_out(b_rst));
  sync_reset reset_a (.clk(a_clk), .rst_in(ptr_rst), .rst_out(a_rst));

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) crossing (
    .ptr_rst(ptr_rst), .wr_clk(a_clk), .wr_rst(a_rst), .wr_en(push_q), .wr_data(data), .wr_full(),
    .wr_used(), .wr_flush(1'b0), .rd_clk(b_clk), .rd_rst(b_rst), .rd_en(pop), .rd_valid(head_valid),
    .rd_data(head), .rd_used(), .rd_flush(1'b0)
  );

  skid_buffer #(.WIDTH(8)) slice (
    .clk(b_clk), .rst(b_rst), .in_valid(head_valid), .in_ready(pop), .in_data(head), .out_valid(q_valid),
    .out_ready(!b_rst), .out_data(q)
  );
endmodule

// The a_clk flop goes straight into the b_clk reset.
module reset_soft_async (
  input  logic       a_clk,
  input  logic       b_clk,
  input  logic       ptr_rst,
  input  logic       request,
  input  logic       push,
  input  logic [7:0] data,
  output logic [7:0] q,
  output logic       q_valid
);
  logic soft_a;
  logic push_q;
  logic b_rst;
  logic a_rst;
  logic pop;
  logic [7:0] head;
  logic head_valid;

  always_ff @(posedge a_clk or posedge ptr_rst)
    if (ptr_rst) soft_a <= 1'b0;
    else         soft_a <= request;

  always_ff @(posedge a_clk) push_q <= push;

  sync_reset reset_b (.clk(b_clk), .rst_in(ptr_rst || soft_a), .rst_out(b_rst));
  sync_reset reset_a (.clk(a_clk), .rst_in(ptr_rst), .rst_out(a_rst));

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) crossing (
    .ptr_rst(ptr_rst), .wr_clk(a_clk), .wr_rst(a_rst), .wr_en(push_q), .wr_data(data), .wr_full(),
    .wr_used(), .wr_flush(1'b0), .rd_clk(b_clk), .rd_rst(b_rst), .rd_en(pop), .rd_valid(head_valid),
    .rd_data(head), .rd_used(), .rd_flush(1'b0)
  );

  skid_buffer #(.WIDTH(8)) slice (
    .clk(b_clk), .rst(b_rst), .in_valid(head_valid), .in_ready(pop), .in_data(head), .out_valid(q_valid),
    .out_ready(!b_rst), .out_data(q)
  );
endmodule

// The read enable comes from a b_clk flop that the a_clk flop resets.
module reset_through_flop (
  input  logic       a_clk,
  input  logic       b_clk,
  input  logic       ptr_rst,
  input  logic       request,
  input  logic       push,
  input  logic [7:0] data,
  output logic [7:0] q,
  output logic       q_valid
);
  logic soft_a;
  logic push_q;
  logic a_rst;
  logic b_rst;
  logic reading;
  logic pop;
  logic [7:0] head;
  logic head_valid;

  always_ff @(posedge a_clk or posedge ptr_rst)
    if (ptr_rst) soft_a <= 1'b0;
    else         soft_a <= request;

  always_ff @(posedge a_clk) push_q <= push;

  sync_reset reset_a (.clk(a_clk), .rst_in(ptr_rst), .rst_out(a_rst));
  sync_reset reset_b (.clk(b_clk), .rst_in(ptr_rst), .rst_out(b_rst));

  always_ff @(posedge b_clk or posedge soft_a)
    if (soft_a) reading <= 1'b0;
    else        reading <= !b_rst;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) crossing (
    .ptr_rst(ptr_rst), .wr_clk(a_clk), .wr_rst(a_rst), .wr_en(push_q), .wr_data(data), .wr_full(),
    .wr_used(), .wr_flush(1'b0), .rd_clk(b_clk), .rd_rst(b_rst), .rd_en(reading && pop), .rd_valid(head_valid),
    .rd_data(head), .rd_used(), .rd_flush(1'b0)
  );

  skid_buffer #(.WIDTH(8)) slice (
    .clk(b_clk), .rst(b_rst), .in_valid(head_valid), .in_ready(pop), .in_data(head), .out_valid(q_valid),
    .out_ready(!b_rst), .out_data(q)
  );
endmodule
