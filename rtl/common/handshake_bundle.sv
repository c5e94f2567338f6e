// Multi-bit value crossed by toggle request and acknowledge
//
// The source loads src_data into a holding register and toggles req whenever
// the previous request has been acknowledged, so dst_data follows src_data
// with a delay of about one round trip, and dst_update marks the cycles in
// which a bit of dst_data under UPDATE_MASK takes a different value. The
// holding register and both synchronizers are left out of the resets on
// purpose: after a reset of one side alone the other side still sees the true
// toggle levels, so the destination can never capture the holding register
// while it changes.
module handshake_bundle #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] UPDATE_MASK = '1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             req;
  logic             ack;
  logic [WIDTH-1:0] hold;
  (* async_reg = "true" *) logic [1:0] ack_sync;
  (* async_reg = "true" *) logic [1:0] req_sync;

  // source side
  always_ff @(posedge src_clk) ack_sync <= {ack_sync[0], ack};

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)                  req <= 1'b0;
    else if (req == ack_sync[1])  req <= ~req;
  end

  always_ff @(posedge src_clk) begin
    if (req == ack_sync[1]) hold <= src_data;
  end

  // destination side
  always_ff @(posedge dst_clk) req_sync <= {req_sync[0], req};

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      ack        <= 1'b0;
      dst_data   <= RESET_VALUE;
      dst_update <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (req_sync[1] != ack) begin
        ack        <= req_sync[1];
        dst_data   <= hold;
        dst_update <= (hold & UPDATE_MASK) != (dst_data & UPDATE_MASK);
      end
    end
  end

endmodule
