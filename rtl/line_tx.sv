// Line transmitter
//
// Cell entries from frame_buffer cross into line_tx_clk through an EBR FIFO,
// and the credit word contents of every client cross as one handshake bundle.
// line_tx_framer turns them into one scrambled 64-bit line word per cycle,
// with markers, credit words and idles, and 16 ODDRX2F lanes serialize it.
module line_tx
  import ilish_pkg::*;
  import line_pkg::*;
(
  // async_fifo also samples its side resets in its own flops, on purpose
  // verilator lint_off SYNCASYNCNET
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               ptr_rst,

  input  logic               tx_valid,
  output logic               tx_ready,
  input  logic [143:0]       tx_entry,
  output logic               tx_space_ok,
  input  credit_info_t       credit_info [CLIENTS],
  input  rowcnt_t [CLIENTS-1:0] sent_rows,
  input  logic               tx_enable,

  input  logic               line_clk,
  input  logic               line_rst,
  // verilator lint_on SYNCASYNCNET
  input  logic               line_eclk,
  output logic [LANES-1:0]   lane_pins,
  output logic               fwd_clk_pin
);

  // Room for one whole cell (9 entries) plus four more cells that the
  // scheduler and frame_buffer may have in flight when tx_space_ok is seen,
  // and the entry in the input register.
  localparam int SPACE_LIMIT = 512 - 9 - 4 * 9 - 1;

  // tx_ready is registered, so up to three entries are not yet in the count
  // when it is formed: the input register, this cycle's and the next one's.
  localparam int READY_LIMIT = 512 - 3;

  // Registered copy of core_rst for the FIFO's write side. The raw reset
  // only clears flops asynchronously and never reaches a LUT, because it
  // comes from across the die.
  logic core_hold;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) core_hold <= 1'b1;
    else          core_hold <= 1'b0;
  end

  // cell FIFO
  logic         fifo_flush;
  logic         fifo_busy;
  logic         fifo_hold;
  logic         fifo_full_unused;
  logic [9:0]   fifo_wr_used;
  logic         cell_valid;
  logic [143:0] cell_data;
  logic [9:0]   cell_used;
  logic         cell_pop;

  line_fifo_flush u_flush (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .line_clk  (line_clk),
    .line_rst  (line_rst),
    .core_flush(fifo_flush),
    .core_busy (fifo_busy),
    .line_hold (fifo_hold)
  );

  // input register
  logic         ready;
  logic         write;
  logic [143:0] write_entry;

  assign tx_ready = ready;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ready <= 1'b0;
      write <= 1'b0;
    end else begin
      ready <= !fifo_busy && fifo_wr_used <= 10'(READY_LIMIT);
      write <= tx_valid && ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tx_valid && ready) write_entry <= tx_entry;
  end

  async_fifo #(.WIDTH(144), .DEPTH_LOG2(9)) u_fifo (
    .ptr_rst (ptr_rst),
    .wr_clk  (core_clk),
    .wr_rst  (core_hold),
    .wr_en   (write),
    .wr_data (write_entry),
    .wr_full (fifo_full_unused),
    .wr_used (fifo_wr_used),
    .wr_flush(fifo_flush),
    .rd_clk  (line_clk),
    .rd_rst  (fifo_hold),
    .rd_en   (cell_pop),
    .rd_valid(cell_valid),
    .rd_data (cell_data),
    .rd_used (cell_used),
    .rd_flush(1'b0)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) tx_space_ok <= 1'b0;
    else          tx_space_ok <= !fifo_busy && fifo_wr_used <= 10'(SPACE_LIMIT);
  end

  // Credit word contents are registered once more on this side, so the
  // bundle's wide load has no logic in front of it and link_control's own
  // registers can stay next to its state.
  credit_info_t info_near [CLIENTS];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLIENTS; c++) info_near[c] <= credit_info[c];
  end

  // The scheduler's sent-row count of each client goes along only while the
  // client is fresh, when it holds no grant of the new life, and is held
  // otherwise, so it adds no bundle update of its own. The framer moves its
  // row tracking up to it (see line_tx_framer).
  credit_info_t [CLIENTS-1:0] credit_packed;
  rowcnt_t                    sent_near [CLIENTS];

  always_comb
    for (int c = 0; c < CLIENTS; c++) credit_packed[c] = credit_info[c];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLIENTS; c++)
      if (credit_packed[c].fresh) sent_near[c] <= sent_rows[c];
  end

  localparam int BUNDLE_BITS = CREDIT_INFO_BITS + ROWCNT_BITS;

  logic [CLIENTS*BUNDLE_BITS-1:0] info_core;
  logic [CLIENTS*BUNDLE_BITS-1:0] info_line;
  credit_info_t                   info [CLIENTS];
  rowcnt_t                        sent_line [CLIENTS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic                           info_changed;    // the framer compares its own copies
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar c = 0; c < CLIENTS; c++) begin : g_info
    assign info_core[c*BUNDLE_BITS +: CREDIT_INFO_BITS] = info_near[c];
    assign info_core[c*BUNDLE_BITS + CREDIT_INFO_BITS +: ROWCNT_BITS] = sent_near[c];
    assign info[c] = info_line[c*BUNDLE_BITS +: CREDIT_INFO_BITS];
    assign sent_line[c] = info_line[c*BUNDLE_BITS + CREDIT_INFO_BITS +: ROWCNT_BITS];
  end

  handshake_bundle #(.WIDTH(CLIENTS * BUNDLE_BITS)) u_info (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_data  (info_core),
    .dst_clk   (line_clk),
    .dst_rst   (line_rst),
    .dst_data  (info_line),
    .dst_update(info_changed)
  );

  logic enable;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) u_enable (
    .clk(line_clk), .rst(line_rst), .d(tx_enable), .q(enable)
  );

  // framing and lanes
  logic [63:0] line_word;

  line_tx_framer u_framer (
    .clk        (line_clk),
    .rst        (line_rst),
    .ptr_rst    (ptr_rst),
    .flush      (fifo_hold),
    .cell_valid (cell_valid),
    .cell_entry (cell_data),
    .cell_used  (cell_used),
    .cell_pop   (cell_pop),
    .credit_info(info),
    .sent_rows  (sent_line),
    .enable     (enable),
    .line_word  (line_word)
  );

  line_tx_lanes u_lanes (
    .clk        (line_clk),
    .eclk       (line_eclk),
    .rst        (line_rst),
    .line_word  (line_word),
    .lane_pins  (lane_pins),
    .fwd_clk_pin(fwd_clk_pin)
  );

endmodule
