// Expected: PASS. One of each common crossing block between a_clk and b_clk.
module cdc_good (
  input  logic        a_clk,
  input  logic        b_clk,
  input  logic        power_rst,
  input  logic        a_soft,
  input  logic        a_level,
  input  logic [15:0] a_value,
  input  logic        a_push,
  input  logic [35:0] a_data,
  input  logic        b_pop,
  output logic        b_level,
  output logic [15:0] b_value,
  output logic        b_update,
  output logic        a_full,
  output logic        b_valid,
  output logic [35:0] b_data
);

  // resets
  logic ptr_rst;
  logic a_rst;
  logic b_rst;

  logic in_soft;

  always_ff @(posedge a_clk) in_soft <= a_soft;

  sync_reset u_ptr_reset (.clk(a_clk), .rst_in(power_rst), .rst_out(ptr_rst));
  sync_reset u_a_reset (.clk(a_clk), .rst_in(ptr_rst), .rst_out(a_rst));
  domain_reset u_b_reset (.clk(b_clk), .hard_rst(ptr_rst), .request(in_soft), .rst_out(b_rst));

  // input registers
  logic        in_level;
  logic [15:0] in_value;
  logic        in_push;
  logic [35:0] in_data;
  logic        in_pop;

  always_ff @(posedge a_clk) begin
    in_level <= a_level;
    in_value <= a_value;
    in_push  <= a_push;
    in_data  <= a_data;
  end

  always_ff @(posedge b_clk) in_pop <= b_pop;

  // crossings
  sync_bit u_level (.clk(b_clk), .rst(b_rst), .d(in_level), .q(b_level));

  handshake_bundle #(.WIDTH(16)) u_value (
    .src_clk(a_clk), .src_rst(a_rst), .src_data(in_value),
    .dst_clk(b_clk), .dst_rst(b_rst), .dst_data(b_value), .dst_update(b_update)
  );

  logic [9:0] wr_used;
  logic [9:0] rd_used;

  async_fifo u_fifo (
    .ptr_rst(ptr_rst),
    .wr_clk(a_clk), .wr_rst(a_rst), .wr_en(in_push), .wr_data(in_data), .wr_full(a_full),
    .wr_used(wr_used), .wr_flush(1'b0),
    .rd_clk(b_clk), .rd_rst(b_rst), .rd_en(in_pop), .rd_valid(b_valid), .rd_data(b_data),
    .rd_used(rd_used), .rd_flush(1'b0)
  );

endmodule
