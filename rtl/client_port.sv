// One client link: DDR bus both ways, FC-1 and FC-FS port logic, receive crossing into core
//
// The receive half runs on the client's own clock and writes frame entries into
// an EBR FIFO read in core. The FIFO's write side is closed while core is in
// reset, and core flushes the FIFO before opening it again. R_RDY tallies and
// receive levels cross to the transmit half, which runs on the common client
// transmit clock, and grants, lr_allow, lr_request and the client's BB_Credit
// cross from core. The port state comes back to core as one bundle so that
// link_state and link_init_done agree. The BB_Credit of the latest login frame
// that reached the client goes back to core for the proxy.
// The receive, transmit and core resets are also sampled as levels by synchronizers
/* verilator lint_off SYNCASYNCNET */
module client_port
  import ilish_pkg::*;
#(
  parameter int RT_TOV_CYCLES = 10_625_000,
  parameter int ED_TOV_CYCLES = 212_500_000
) (
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [4:0]   rx_data,
  input  logic         rx_los,

  input  logic         tx_clk,
  input  logic         tx_rst,
  output logic [4:0]   tx_data,
  output logic         tx_fwd_clk,
  output logic         tx_disable,

  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         ptr_rst,
  input  logic         rx_clk_lost,

  output logic         cw_valid,
  input  logic         cw_ready,
  output logic [1:0]   cw_kind,
  output logic [31:0]  cw_data,

  output logic         link_active,
  output logic         link_init_done,
  output logic [2:0]   link_state,
  input  logic [7:0]   grant_count,
  input  logic         lr_allow,
  input  logic         lr_request,
  input  logic [7:0]   client_bb_credit,
  output logic         crc_error,
  output logic         code_error,
  output logic         frame_delivered,
  output logic         frame_cut,
  output logic         frame_lost,
  output logic [3:0]   login_credit,

  input  logic         eg_valid,
  output logic         eg_ready,
  input  logic [127:0] eg_row,
  input  logic [15:0]  eg_meta
);

  // receive half
  logic        fifo_wr_en;
  logic [35:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        rx_synced;
  logic [2:0]  rx_sequence;
  logic [7:0]  rrdy_count_rx;

  client_rx receive (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .ptr_rst     (ptr_rst),
    .rx_data     (rx_data),
    .rx_los      (rx_los),
    .fifo_wr_en  (fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_full(fifo_wr_full),
    .rx_synced   (rx_synced),
    .rx_sequence (rx_sequence),
    .rrdy_count  (rrdy_count_rx)
  );

  // reset gate, receive side
  // The write side takes the FIFO's reset input while core has not accepted,
  // so the parser sees the FIFO full and drops what the client sends. It
  // answers a gate request only once it has been closed for two cycles, by
  // when its last write has passed the FIFO's write pointer.
  logic       rx_accept;
  logic       accept_rx;
  logic       gate_request;
  logic       request_rx;
  logic [1:0] closed_run;
  logic       gate_answer_rx;
  logic       gate_answer;
  logic       core_down;
  logic       fifo_wr_hold;

  sync_bit accept_to_rx (.clk(rx_clk), .rst(rx_rst), .d(rx_accept), .q(accept_rx));
  sync_bit request_to_rx (.clk(rx_clk), .rst(ptr_rst), .d(gate_request), .q(request_rx));

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) closed_run <= '1;
    else        closed_run <= {closed_run[0], !accept_rx};
  end

  always_ff @(posedge rx_clk or posedge ptr_rst) begin
    if (ptr_rst)                       gate_answer_rx <= 1'b0;
    else if (&closed_run && !accept_rx) gate_answer_rx <= request_rx;
  end

  assign fifo_wr_hold = rx_rst || !accept_rx;

  sync_bit #(.STAGES(3)) answer_to_core (.clk(core_clk), .rst(ptr_rst), .d(gate_answer_rx), .q(gate_answer));
  sync_bit #(.RESET_VALUE(1'b1)) core_reset_seen (.clk(core_clk), .rst(ptr_rst), .d(core_rst), .q(core_down));

  // crossing FIFO, one PDPW16KD
  logic        fifo_rd_valid;
  logic        fifo_rd_en;
  logic        fifo_rd_flush;
  // fill levels and the two spare bits are not needed on this FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] fifo_rd_data;
  logic [9:0]  fifo_wr_used;
  logic [9:0]  fifo_rd_used;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) crossing (
    .ptr_rst (ptr_rst),
    .wr_clk  (rx_clk),
    .wr_rst  (fifo_wr_hold),
    .wr_en   (fifo_wr_en),
    .wr_data (fifo_wr_data),
    .wr_full (fifo_wr_full),
    .wr_used (fifo_wr_used),
    .wr_flush(1'b0),
    .rd_clk  (core_clk),
    .rd_rst  (core_rst),
    .rd_en   (fifo_rd_en),
    .rd_valid(fifo_rd_valid),
    .rd_data (fifo_rd_data),
    .rd_used (fifo_rd_used),
    .rd_flush(fifo_rd_flush)
  );

  // core side of the receive crossing
  logic rx_in_reset;
  logic rx_clk_lost_q;

  // The lost flag comes from the clock monitor in the clock and reset block,
  // across the die from some ports; a flop beside the port takes that route
  // off the FIFO read path. The flag only needs to act within a few cycles,
  // since the FIFO's write side is still while the clock is stopped.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) rx_clk_lost_q <= 1'b0;
    else          rx_clk_lost_q <= rx_clk_lost;

  sync_bit rx_reset_seen (.clk(core_clk), .rst(core_rst), .d(rx_rst), .q(rx_in_reset));

  client_rx_core receive_core (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .ptr_rst      (ptr_rst),
    .core_down    (core_down),
    .rx_clk_lost  (rx_clk_lost_q),
    .rx_in_reset  (rx_in_reset),
    .rx_accept    (rx_accept),
    .gate_request (gate_request),
    .gate_answer  (gate_answer),
    .fifo_rd_valid(fifo_rd_valid),
    .fifo_rd_data (fifo_rd_data[33:0]),
    .fifo_rd_en   (fifo_rd_en),
    .fifo_rd_flush(fifo_rd_flush),
    .cw_valid     (cw_valid),
    .cw_ready     (cw_ready),
    .cw_kind      (cw_kind),
    .cw_data      (cw_data),
    .crc_error    (crc_error),
    .code_error   (code_error)
  );

  // transmit reset
  // tx_rst comes from a one-flop copy that is set asynchronously, so it can
  // change anywhere in a tx_clk cycle. The transmit half takes it through a
  // synchronizer of its own, so that eg_ready and the egress slice that takes
  // it change at one edge. Only ptr_rst asserts it at once.
  logic tx_reset;

  sync_bit #(.RESET_VALUE(1'b1)) tx_reset_sync (.clk(tx_clk), .rst(ptr_rst), .d(tx_rst), .q(tx_reset));

  // crossings into the transmit half
  logic       rx_synced_tx;
  logic [2:0] rx_sequence_tx;
  logic [7:0] rrdy_count_tx;
  logic [7:0] grant_count_tx;
  logic       lr_allow_tx;
  logic       lr_request_tx;
  logic [7:0] bb_credit_tx;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       bb_credit_update;      // the value is used as it stands
  /* verilator lint_on UNUSEDSIGNAL */

  sync_bit synced_to_tx (.clk(tx_clk), .rst(tx_reset), .d(rx_synced), .q(rx_synced_tx));

  for (genvar i = 0; i < 3; i++) begin : g_sequence
    sync_bit sequence_to_tx (.clk(tx_clk), .rst(tx_reset), .d(rx_sequence[i]), .q(rx_sequence_tx[i]));
  end

  gray_count_sync #(.WIDTH(8)) rrdy_to_tx (
    .src_clk  (rx_clk),
    .dst_clk  (tx_clk),
    .ptr_rst  (ptr_rst),
    .src_count(rrdy_count_rx),
    .dst_count(rrdy_count_tx)
  );

  gray_count_sync #(.WIDTH(8)) grants_to_tx (
    .src_clk  (core_clk),
    .dst_clk  (tx_clk),
    .ptr_rst  (ptr_rst),
    .src_count(grant_count),
    .dst_count(grant_count_tx)
  );

  sync_bit lr_allow_to_tx (.clk(tx_clk), .rst(tx_reset), .d(lr_allow), .q(lr_allow_tx));
  sync_bit lr_request_to_tx (.clk(tx_clk), .rst(tx_reset), .d(lr_request), .q(lr_request_tx));

  handshake_bundle #(.WIDTH(8)) bb_credit_to_tx (
    .src_clk   (core_clk),
    .src_rst   (core_rst),
    .src_data  (client_bb_credit),
    .dst_clk   (tx_clk),
    .dst_rst   (tx_reset),
    .dst_data  (bb_credit_tx),
    .dst_update(bb_credit_update)
  );

  // transmit half
  logic [2:0] link_state_tx;
  logic       init_toggle_tx;
  logic       taken_tx, delivered_tx, cut_tx;

  client_tx #(.RT_TOV_CYCLES(RT_TOV_CYCLES), .ED_TOV_CYCLES(ED_TOV_CYCLES)) transmit (
    .tx_clk           (tx_clk),
    .tx_rst           (tx_reset),
    .rx_synced_level  (rx_synced_tx),
    .rx_sequence_level(rx_sequence_tx),
    .rrdy_count       (rrdy_count_tx),
    .grant_count      (grant_count_tx),
    .lr_allow         (lr_allow_tx),
    .lr_request       (lr_request_tx),
    .client_bb_credit (bb_credit_tx),
    .eg_valid         (eg_valid),
    .eg_ready         (eg_ready),
    .eg_row           (eg_row),
    .eg_meta          (eg_meta),
    .tx_data          (tx_data),
    .tx_fwd_clk       (tx_fwd_clk),
    .tx_disable       (tx_disable),
    .link_state       (link_state_tx),
    .init_toggle      (init_toggle_tx),
    .first_row_taken  (taken_tx),
    .frame_delivered  (delivered_tx),
    .frame_cut        (cut_tx)
  );

  // frame outcomes toward the client
  // A frame is open from the take of its first row until its EOF has left.
  // Rows taken are already freed, so a frame still open when a transmit reset
  // is seen can never be sent again and is counted as lost. The reset clears
  // the transmitter's own record, so the open flag and the counts live on
  // ptr_rst instead and the reset is sampled as a level.
  logic       frame_open;
  logic [3:0] delivered_count_tx, cut_count_tx, lost_count_tx;

  always_ff @(posedge tx_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      frame_open         <= 1'b0;
      delivered_count_tx <= '0;
      cut_count_tx       <= '0;
      lost_count_tx      <= '0;
    end else begin
      if (delivered_tx) delivered_count_tx <= delivered_count_tx + 4'd1;
      if (cut_tx)       cut_count_tx       <= cut_count_tx + 4'd1;

      if (tx_reset && frame_open) begin
        frame_open    <= 1'b0;
        lost_count_tx <= lost_count_tx + 4'd1;
      end else if (taken_tx) begin
        frame_open <= 1'b1;
      end else if (delivered_tx) begin
        frame_open <= 1'b0;
      end
    end
  end

  // The counts cross as Gray code and core takes them one step a cycle. Core
  // keeps its side through a core reset, so a core reset never replays them.
  logic [3:0] delivered_count, cut_count, lost_count;
  logic [3:0] delivered_taken, cut_taken, lost_taken;

  gray_count_sync #(.WIDTH(4)) delivered_to_core (
    .src_clk(tx_clk), .dst_clk(core_clk), .ptr_rst(ptr_rst),
    .src_count(delivered_count_tx), .dst_count(delivered_count)
  );

  gray_count_sync #(.WIDTH(4)) cut_to_core (
    .src_clk(tx_clk), .dst_clk(core_clk), .ptr_rst(ptr_rst),
    .src_count(cut_count_tx), .dst_count(cut_count)
  );

  gray_count_sync #(.WIDTH(4)) lost_to_core (
    .src_clk(tx_clk), .dst_clk(core_clk), .ptr_rst(ptr_rst),
    .src_count(lost_count_tx), .dst_count(lost_count)
  );

  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      delivered_taken <= '0;
      cut_taken       <= '0;
      lost_taken      <= '0;
      frame_delivered <= 1'b0;
      frame_cut       <= 1'b0;
      frame_lost      <= 1'b0;
    end else begin
      frame_delivered <= delivered_count != delivered_taken;
      frame_cut       <= cut_count != cut_taken;
      frame_lost      <= lost_count != lost_taken;
      if (delivered_count != delivered_taken) delivered_taken <= delivered_taken + 4'd1;
      if (cut_count != cut_taken)             cut_taken       <= cut_taken + 4'd1;
      if (lost_count != lost_taken)           lost_taken      <= lost_taken + 4'd1;
    end
  end

  // login credit
  // The credit in a rewritten login frame counts once the frame's EOF has left,
  // because the client holds it only from then. A cut frame is sent again whole
  // and counts at that EOF. A frame lost to a transmit reset never counts, and
  // nor do the rows of its rest, which the transmitter drops until the next
  // frame's first row.
  // Like the client's login, the value outlives core and transmit resets.
  logic       login_waiting;
  logic [3:0] login_pending;
  logic [3:0] login_credit_tx;

  always_ff @(posedge tx_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      login_waiting   <= 1'b0;
      login_pending   <= '0;
      login_credit_tx <= 4'(ADVERTISED_CREDIT);
    end else begin
      if (tx_reset) begin
        login_waiting <= 1'b0;
      end else if (eg_valid && eg_ready && eg_meta[11]) begin
        login_waiting <= 1'b1;
        login_pending <= eg_row[99:96];
      end else if (taken_tx || delivered_tx) begin
        login_waiting <= 1'b0;
      end
      if (delivered_tx && login_waiting) login_credit_tx <= login_pending;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic login_update;      // the value is used as it stands
  /* verilator lint_on UNUSEDSIGNAL */

  handshake_bundle #(.WIDTH(4), .RESET_VALUE(4'(ADVERTISED_CREDIT))) login_to_core (
    .src_clk   (tx_clk),
    .src_rst   (ptr_rst),
    .src_data  (login_credit_tx),
    .dst_clk   (core_clk),
    .dst_rst   (ptr_rst),
    .dst_data  (login_credit),
    .dst_update(login_update)
  );

  // port state back to core
  // The bundle carries a set bit so that its all-zero reset value is never
  // taken for an Active link.
  logic [4:0] state_core;
  logic       state_update;
  logic       toggle_core;
  logic       toggle_known;

  handshake_bundle #(.WIDTH(5)) state_to_core (
    .src_clk   (tx_clk),
    .src_rst   (tx_reset),
    .src_data  ({1'b1, link_state_tx, init_toggle_tx}),
    .dst_clk   (core_clk),
    .dst_rst   (core_rst),
    .dst_data  (state_core),
    .dst_update(state_update)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      toggle_core    <= 1'b0;
      toggle_known   <= 1'b0;
      link_init_done <= 1'b0;
    end else begin
      link_init_done <= 1'b0;
      if (state_update) begin
        toggle_core    <= state_core[0];
        toggle_known   <= state_core[4];
        link_init_done <= toggle_known && state_core[0] != toggle_core && state_core[3:1] == 3'd0;
      end
    end
  end

  assign link_state  = state_core[4] ? state_core[3:1] : 3'd4;
  assign link_active = state_core[4] && state_core[3:1] == 3'd0;

endmodule
/* verilator lint_on SYNCASYNCNET */
