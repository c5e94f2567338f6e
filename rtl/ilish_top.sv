// ilish-mxp top level
//
// Eight client ports feed the shared frame buffer, the scheduler interleaves
// their cells onto the line, and link_control returns the far end's cells to
// eight egress buffers. Everything but the pins and the line and client
// gearing runs on core_clk.
module ilish_top
  import ilish_pkg::*;
(
  // oscillators and reset
  input  logic        ref_clk,
  input  logic        client_tx_clk,
  input  logic        rst_n,

  // client buses, client i on [5*i+4:5*i]
  input  logic [7:0]  client_rx_clk,
  input  logic [39:0] client_rx_data,
  output logic [7:0]  client_tx_fwd_clk,
  output logic [39:0] client_tx_data,
  input  logic [7:0]  client_rx_los,
  output logic [7:0]  client_tx_disable,

  // line, LVDS pairs named by their true pin
  input  logic [15:0] line_rx_data,
  input  logic        line_rx_fwd_clk,
  output logic [15:0] line_tx_data,
  output logic        line_tx_fwd_clk,
  input  logic        line_los,
  output logic        line_tx_enable,

  // host
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        host_irq_n
);

  import line_pkg::credit_info_t;

  // line loss of signal and PLL lock, synchronized into core where they are used
  logic       line_los_core, pll_locked_core;

  // clocks and resets
  logic       core_clk, core_rst, core_rst_root, ptr_rst, pll_locked;
  logic       line_tx_eclk, line_tx_clk, line_tx_rst;
  logic       line_rx_eclk, line_rx_clk, line_rx_rst;
  logic       tx_clk, tx_rst_root;
  logic [7:0] rx_clk, rx_rst, rx_clk_lost;
  logic [3:0] soft_rst;
  logic [7:0] client_soft_rst;

  clock_reset u_clock_reset (
    .ref_clk             (ref_clk),
    .rst_n               (rst_n),
    .client_tx_clk_pin   (client_tx_clk),
    .client_rx_clk_pin   (client_rx_clk),
    .line_rx_fwd_clk_pin (line_rx_fwd_clk),
    .soft_rst            (soft_rst),
    .client_soft_rst     (client_soft_rst),
    .core_clk            (core_clk),
    .core_rst            (core_rst_root),
    .line_tx_eclk        (line_tx_eclk),
    .line_tx_clk         (line_tx_clk),
    .line_tx_rst         (line_tx_rst),
    .line_rx_eclk        (line_rx_eclk),
    .line_rx_clk         (line_rx_clk),
    .line_rx_rst         (line_rx_rst),
    .client_tx_clk       (tx_clk),
    .client_tx_rst       (tx_rst_root),
    .client_rx_clk       (rx_clk),
    .client_rx_rst       (rx_rst),
    .client_rx_clk_lost  (rx_clk_lost),
    .ptr_rst             (ptr_rst),
    .pll_locked          (pll_locked)
  );

  // Reset copies. The core and client transmit resets reach thousands of
  // flops across the die, so each unit takes its own one-flop copy of the
  // synchronized reset. Every copy, the top-level one included, releases in
  // the same cycle.
  logic core_rst_buffer, core_rst_scheduler, core_rst_link, core_rst_line_tx, core_rst_line_rx;

  sync_reset #(.STAGES(1)) u_core_rst_top       (.clk(core_clk), .rst_in(core_rst_root), .rst_out(core_rst));
  sync_reset #(.STAGES(1)) u_core_rst_buffer    (.clk(core_clk), .rst_in(core_rst_root), .rst_out(core_rst_buffer));
  sync_reset #(.STAGES(1)) u_core_rst_scheduler (.clk(core_clk), .rst_in(core_rst_root), .rst_out(core_rst_scheduler));
  sync_reset #(.STAGES(1)) u_core_rst_link      (.clk(core_clk), .rst_in(core_rst_root), .rst_out(core_rst_link));
  sync_reset #(.STAGES(1)) u_core_rst_line_tx   (.clk(core_clk), .rst_in(core_rst_root), .rst_out(core_rst_line_tx));
  sync_reset #(.STAGES(1)) u_core_rst_line_rx   (.clk(core_clk), .rst_in(core_rst_root), .rst_out(core_rst_line_rx));

  // tx_rst has no load in the image and is kept for the testbench's reset checks
  /* verilator lint_off UNUSEDSIGNAL */
  logic tx_rst;
  /* verilator lint_on UNUSEDSIGNAL */
  sync_reset #(.STAGES(1)) u_tx_rst_top         (.clk(tx_clk),   .rst_in(tx_rst_root),   .rst_out(tx_rst));

  // host controls
  logic [7:0][WEIGHT_BITS-1:0] weight;
  logic [3:0]                  advertised_credit;
  logic                        tx_enable;
  logic [15:0][6:0]            lane_delay;
  logic [7:0]                  client_tx_off;

  // client word streams, as the ports give them and after their register slices
  logic [7:0]        port_cw_valid, port_cw_ready;
  logic [7:0][1:0]   port_cw_kind;
  logic [7:0][31:0]  port_cw_data;
  logic [7:0]        cw_valid, cw_ready;
  logic [7:0][1:0]   cw_kind;
  logic [7:0][31:0]  cw_data;

  // per-client status and credit
  logic [7:0]        link_active, link_init_done;
  // port states and far fresh bits are read by the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][2:0]   link_state;
  logic [7:0]        far_fresh;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][7:0]   grant_count;
  logic [7:0]        lr_allow, lr_request;
  logic [7:0][7:0]   client_bb_credit;
  logic [7:0][3:0]   held_credit;
  logic [7:0][3:0]   login_credit;
  logic [7:0][8:0]   quota_free;
  logic [7:0][7:0]   unsent_frames;
  logic [7:0][1:0]   remote_fit;
  logic [7:0]        crc_error, code_error, credit_violation;
  logic [7:0]        frame_delivered, frame_cut, frame_lost;
  logic              line_up;

  // egress paths
  logic [7:0]         eg_wr_valid, eg_wr_first, eg_wr_last, eg_wr_abandon;
  logic [7:0]         crc_row_valid;
  logic [127:0]       crc_row_data;
  logic               crc_row_first, crc_row_last;
  logic [1:0]         crc_row_words_m1;
  logic [7:0][127:0]  eg_wr_row;
  logic [7:0][3:0]    eg_wr_sof;
  logic [7:0][2:0]    eg_wr_eof;
  logic [7:0][1:0]    eg_wr_status, eg_wr_last_words_m1;
  logic [7:0]         eg_done, eg_good;
  logic               eg_crc_good;
  logic [7:0][9:0]    eg_freed_rows, eg_rows_used;
  logic [7:0]         eg_rd_valid, eg_rd_ready;
  logic [7:0][127:0]  eg_rd_row;
  logic [7:0][15:0]   eg_rd_meta;

  for (genvar i = 0; i < 8; i++) begin : g_client
    logic         core_rst_client, tx_rst_client;
    logic         tx_disable_port;

    sync_reset #(.STAGES(1)) u_core_rst_client (.clk(core_clk), .rst_in(core_rst_root), .rst_out(core_rst_client));
    sync_reset #(.STAGES(1)) u_tx_rst_client   (.clk(tx_clk),   .rst_in(tx_rst_root),   .rst_out(tx_rst_client));

    logic         eg_tx_valid, eg_tx_ready;
    logic [127:0] eg_tx_row;
    logic [15:0]  eg_tx_meta;

    client_port u_client_port (
      .rx_clk           (rx_clk[i]),
      .rx_rst           (rx_rst[i]),
      .rx_data          (client_rx_data[5*i +: 5]),
      .rx_los           (client_rx_los[i]),
      .tx_clk           (tx_clk),
      .tx_rst           (tx_rst_client),
      .tx_data          (client_tx_data[5*i +: 5]),
      .tx_fwd_clk       (client_tx_fwd_clk[i]),
      .tx_disable       (tx_disable_port),
      .core_clk         (core_clk),
      .core_rst         (core_rst_client),
      .ptr_rst          (ptr_rst),
      .rx_clk_lost      (rx_clk_lost[i]),
      .cw_valid         (port_cw_valid[i]),
      .cw_ready         (port_cw_ready[i]),
      .cw_kind          (port_cw_kind[i]),
      .cw_data          (port_cw_data[i]),
      .link_active      (link_active[i]),
      .link_init_done   (link_init_done[i]),
      .link_state       (link_state[i]),
      .grant_count      (grant_count[i]),
      .lr_allow         (lr_allow[i]),
      .lr_request       (lr_request[i]),
      .client_bb_credit (client_bb_credit[i]),
      .crc_error        (crc_error[i]),
      .code_error       (code_error[i]),
      .frame_delivered  (frame_delivered[i]),
      .frame_cut        (frame_cut[i]),
      .frame_lost       (frame_lost[i]),
      .login_credit     (login_credit[i]),
      .eg_valid         (eg_tx_valid),
      .eg_ready         (eg_tx_ready),
      .eg_row           (eg_tx_row),
      .eg_meta          (eg_tx_meta)
    );

    // The egress buffer sits near the middle of the die and the transmitter
    // near its pins, so the rows cross a register slice. Its rows are already
    // freed, so it is cleared by ptr_rst only and they wait through a transmit
    // reset. ptr_rst ends while client_tx is still in reset with eg_ready low.
    skid_buffer #(.WIDTH(144)) u_egress_slice (
      .clk       (tx_clk),
      .rst       (ptr_rst),
      .in_valid  (eg_rd_valid[i]),
      .in_ready  (eg_rd_ready[i]),
      .in_data   ({eg_rd_meta[i], eg_rd_row[i]}),
      .out_valid (eg_tx_valid),
      .out_ready (eg_tx_ready),
      .out_data  ({eg_tx_meta, eg_tx_row})
    );

    assign client_tx_disable[i] = tx_disable_port || client_tx_off[i];

    // The client ports sit along the die's edges and the row assemblers next
    // to the shared buffer in the middle, so the word streams cross a
    // register slice. The proxy snoops the stream where the buffer takes it.
    skid_buffer #(.WIDTH(34)) u_word_slice (
      .clk       (core_clk),
      .rst       (core_rst_client),
      .in_valid  (port_cw_valid[i]),
      .in_ready  (port_cw_ready[i]),
      .in_data   ({port_cw_kind[i], port_cw_data[i]}),
      .out_valid (cw_valid[i]),
      .out_ready (cw_ready[i]),
      .out_data  ({cw_kind[i], cw_data[i]})
    );

    logic [15:0] violation_count, violation_seen;

    credit_proxy u_credit_proxy (
      .core_clk          (core_clk),
      .core_rst          (core_rst_client),
      .ptr_rst           (ptr_rst),
      .cw_valid          (cw_valid[i]),
      .cw_ready          (cw_ready[i]),
      .cw_kind           (cw_kind[i]),
      .cw_data           (cw_data[i]),
      .link_active       (link_active[i]),
      .link_init_done    (link_init_done[i]),
      .quota_free        (quota_free[i]),
      .unsent_frames     (unsent_frames[i]),
      .remote_fit        (remote_fit[i]),
      .line_up           (line_up),
      .login_credit      (login_credit[i]),
      .grant_count       (grant_count[i]),
      .lr_allow          (lr_allow[i]),
      .lr_request        (lr_request[i]),
      .client_bb_credit  (client_bb_credit[i]),
      .held_credit       (held_credit[i]),
      .violation_count   (violation_count)
    );

    always_ff @(posedge core_clk or posedge core_rst_client) begin
      if (core_rst_client) begin
        violation_seen <= '0;
      end else begin
        violation_seen <= violation_count;
      end
    end

    assign credit_violation[i] = violation_count != violation_seen;

    // A frame counts as delivered when its EOF leaves the transmitter, not
    // at its commit here, because a transmit reset can still lose it.
    /* verilator lint_off PINCONNECTEMPTY */
    egress_buffer u_egress_buffer (
      .core_clk          (core_clk),
      .core_rst          (core_rst_client),
      .tx_clk            (tx_clk),
      .ptr_rst           (ptr_rst),
      .wr_valid          (eg_wr_valid[i]),
      .wr_row            (eg_wr_row[i]),
      .wr_first          (eg_wr_first[i]),
      .wr_last           (eg_wr_last[i]),
      .wr_sof            (eg_wr_sof[i]),
      .wr_eof            (eg_wr_eof[i]),
      .wr_status         (eg_wr_status[i]),
      .wr_last_words_m1  (eg_wr_last_words_m1[i]),
      .wr_abandon        (eg_wr_abandon[i]),
      .crc_good          (eg_crc_good),
      .done              (eg_done[i]),
      .good              (eg_good[i]),
      .committed         (),
      .freed_rows        (eg_freed_rows[i]),
      .rows_used         (eg_rows_used[i]),
      .advertised_credit (advertised_credit),
      .rd_valid          (eg_rd_valid[i]),
      .rd_ready          (eg_rd_ready[i]),
      .rd_row            (eg_rd_row[i]),
      .rd_meta           (eg_rd_meta[i])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // shared buffer, scheduler and replay
  logic [7:0]        cell_avail;
  logic [7:0][5:0]   cell_words;
  logic              grant_valid;
  logic [2:0]        grant_client;
  logic [9:0]        grant_rows_after;
  logic              fb_tx_valid, fb_tx_ready;
  logic [143:0]      fb_tx_entry;
  logic              ack_valid, rewind_valid;
  logic [2:0]        ack_client, rewind_client;
  logic [9:0]        ack_next, rewind_seq;
  logic [2:0]        rewind_epoch;
  logic [7:0][9:0]   tx_una;
  logic              ecc_corrected, ecc_uncorrectable, buffer_overflow;

  // frame_buffer takes its per-client ports as unpacked arrays
  logic        fb_cw_valid [8], fb_cw_ready [8], fb_cell_avail [8];
  logic [1:0]  fb_cw_kind [8];
  logic [31:0] fb_cw_data [8];
  logic [8:0]  fb_quota_free [8];
  logic [7:0]  fb_unsent_frames [8];
  logic [5:0]  fb_cell_words [8];
  logic [9:0]  fb_tx_una [8];
  logic        fb_grant_space_ok;

  for (genvar i = 0; i < 8; i++) begin : g_buffer_ports
    assign fb_cw_valid[i] = cw_valid[i];
    assign fb_cw_kind[i]  = cw_kind[i];
    assign fb_cw_data[i]  = cw_data[i];
    assign cw_ready[i]    = fb_cw_ready[i];
    assign quota_free[i]  = fb_quota_free[i];
    assign unsent_frames[i] = fb_unsent_frames[i];
    assign cell_avail[i]  = fb_cell_avail[i];
    assign cell_words[i]  = fb_cell_words[i];
    assign tx_una[i]      = fb_tx_una[i];
  end

  // A rewind enters frame_buffer in the last cycle of a decision, so it takes
  // effect at the edge that takes the next decision's grant, after that grant,
  // and the decision after samples the rewound cell. Applied in any other
  // cycle it could replace a cell between a decision's sample and its grant.
  logic       decision_edge;
  logic       rewind_pending, fb_rewind_valid;
  client_t    fb_rewind_client;
  seq_t       fb_rewind_seq;
  epoch_t     fb_rewind_epoch;

  always_ff @(posedge core_clk or posedge core_rst_buffer) begin
    if (core_rst_buffer) begin
      rewind_pending   <= 1'b0;
      fb_rewind_client <= '0;
      fb_rewind_seq    <= '0;
      fb_rewind_epoch  <= '0;
    end else begin
      if (rewind_valid) begin
        rewind_pending   <= 1'b1;
        fb_rewind_client <= rewind_client;
        fb_rewind_seq    <= rewind_seq;
        fb_rewind_epoch  <= rewind_epoch;
      end else if (decision_edge) begin
        rewind_pending <= 1'b0;
      end
    end
  end

  assign fb_rewind_valid = rewind_pending && decision_edge;

  frame_buffer u_frame_buffer (
    .core_clk          (core_clk),
    .core_rst          (core_rst_buffer),
    .cw_valid          (fb_cw_valid),
    .cw_ready          (fb_cw_ready),
    .cw_kind           (fb_cw_kind),
    .cw_data           (fb_cw_data),
    .quota_free        (fb_quota_free),
    .unsent_frames     (fb_unsent_frames),
    .cell_avail        (fb_cell_avail),
    .cell_words        (fb_cell_words),
    .grant_space_ok    (fb_grant_space_ok),
    .grant_valid       (grant_valid),
    .grant_client      (grant_client),
    .grant_rows_after  (grant_rows_after),
    .tx_valid          (fb_tx_valid),
    .tx_ready          (fb_tx_ready),
    .tx_entry          (fb_tx_entry),
    .ack_valid         (ack_valid),
    .ack_client        (ack_client),
    .ack_next          (ack_next),
    .rewind_valid      (fb_rewind_valid),
    .rewind_client     (fb_rewind_client),
    .rewind_seq        (fb_rewind_seq),
    .rewind_epoch      (fb_rewind_epoch),
    .tx_una            (fb_tx_una),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .overflow          (buffer_overflow)
  );

  logic [7:0]        client_enable;
  logic              tx_space_ok;
  logic [7:0][9:0]   freed_rows, remote_credit, sent_rows;
  logic              rebase_valid;
  logic [2:0]        rebase_client;
  logic [9:0]        rebase_rows;
  logic [7:0]        schedule_enable;

  // A client is kept from the scheduler while its rewind waits for the
  // decision edge, because its cell_avail still shows the old cursor until
  // the rewind enters frame_buffer. The drop that ends a resync toward a
  // reset far end enables the client in the cycle after its rewind, and a
  // decision sampled then would send one cell of a dropped frame in the
  // current epoch, which the far end answers with a resend request.
  always_comb
    for (int i = 0; i < 8; i++)
      schedule_enable[i] = client_enable[i] && !(rewind_pending && fb_rewind_client == client_t'(i));

  // the decision trace is for the testbench only
  /* verilator lint_off PINCONNECTEMPTY */
  scheduler u_scheduler (
    .core_clk         (core_clk),
    .core_rst         (core_rst_scheduler),
    .ptr_rst          (ptr_rst),
    .cell_avail       (cell_avail),
    .cell_words       (cell_words),
    .client_enable    (schedule_enable),
    .line_up          (line_up),
    .tx_space_ok      (tx_space_ok && fb_grant_space_ok),
    .weight           (weight),
    .freed_rows       (freed_rows),
    .rebase_valid     (rebase_valid),
    .rebase_client    (rebase_client),
    .rebase_rows      (rebase_rows),
    .grant_valid      (grant_valid),
    .grant_client     (grant_client),
    .grant_rows_after (grant_rows_after),
    .remote_credit    (remote_credit),
    .remote_fit       (remote_fit),
    .sent_rows        (sent_rows),
    .decision_valid   (decision_edge),
    .decision_avail   (),
    .decision_words   (),
    .decision_freed   (),
    .decision_credit  (),
    .decision_enable  (),
    .decision_line_up (),
    .decision_space_ok(),
    .decision_weight  (),
    .decision_grant   (),
    .decision_client  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // line
  logic              rx_valid, rx_lock, rx_tag_error, rx_credit_error, rx_overflow;
  logic [143:0]      rx_entry;
  credit_info_t      credit_info [8];
  logic [7:0]        resend_request;

  link_control u_link_control (
    .core_clk         (core_clk),
    .core_rst         (core_rst_link),
    .ptr_rst          (ptr_rst),
    .rx_valid         (rx_valid),
    .rx_entry         (rx_entry),
    .rx_lock          (rx_lock),
    .rx_tag_error     (rx_tag_error),
    .line_los         (line_los_core),
    .eg_wr_valid      (eg_wr_valid),
    .crc_row_valid    (crc_row_valid),
    .crc_row_data     (crc_row_data),
    .crc_row_first    (crc_row_first),
    .crc_row_last     (crc_row_last),
    .crc_row_words_m1 (crc_row_words_m1),
    .eg_wr_row        (eg_wr_row),
    .eg_wr_first      (eg_wr_first),
    .eg_wr_last       (eg_wr_last),
    .eg_wr_sof        (eg_wr_sof),
    .eg_wr_eof        (eg_wr_eof),
    .eg_wr_status     (eg_wr_status),
    .eg_wr_last_words_m1 (eg_wr_last_words_m1),
    .eg_wr_abandon    (eg_wr_abandon),
    .eg_done          (eg_done),
    .eg_good          (eg_good),
    .eg_freed_rows    (eg_freed_rows),
    .eg_rows_used     (eg_rows_used),
    .ack_valid        (ack_valid),
    .ack_client       (ack_client),
    .ack_next         (ack_next),
    .rewind_valid     (rewind_valid),
    .rewind_client    (rewind_client),
    .rewind_seq       (rewind_seq),
    .rewind_epoch     (rewind_epoch),
    .tx_una           (tx_una),
    .freed_rows       (freed_rows),
    .rebase_valid     (rebase_valid),
    .rebase_client    (rebase_client),
    .rebase_rows      (rebase_rows),
    .client_enable    (client_enable),
    .line_up          (line_up),
    .credit_info      (credit_info),
    .far_fresh        (far_fresh),
    .resend_request   (resend_request)
  );

  // egress CRC check
  // link_control drives one row bus to all eight egress ports and a kept copy
  // of it, valids included, to the shared frame check.
  frame_check u_frame_check (
    .core_clk          (core_clk),
    .core_rst          (core_rst_link),
    .row_valid         (crc_row_valid),
    .row_data          (crc_row_data),
    .row_first         (crc_row_first),
    .row_last          (crc_row_last),
    .row_last_words_m1 (crc_row_words_m1),
    .crc_good          (eg_crc_good)
  );

  line_tx u_line_tx (
    .core_clk     (core_clk),
    .core_rst     (core_rst_line_tx),
    .ptr_rst      (ptr_rst),
    .tx_valid     (fb_tx_valid),
    .tx_ready     (fb_tx_ready),
    .tx_entry     (fb_tx_entry),
    .tx_space_ok  (tx_space_ok),
    .credit_info  (credit_info),
    .sent_rows    (sent_rows),
    .tx_enable    (tx_enable),
    .line_clk     (line_tx_clk),
    .line_eclk    (line_tx_eclk),
    .line_rst     (line_tx_rst),
    .lane_pins    (line_tx_data),
    .fwd_clk_pin  (line_tx_fwd_clk)
  );

  assign line_tx_enable = tx_enable;

  logic [6:0] lane_delay_lanes [16];
  for (genvar n = 0; n < 16; n++) begin : g_lane_delay
    assign lane_delay_lanes[n] = lane_delay[n];
  end

  line_rx u_line_rx (
    .core_clk        (core_clk),
    .core_rst        (core_rst_line_rx),
    .ptr_rst         (ptr_rst),
    .lane_pins       (line_rx_data),
    .line_clk        (line_rx_clk),
    .line_eclk       (line_rx_eclk),
    .line_rst        (line_rx_rst),
    .lane_delay      (lane_delay_lanes),
    .rx_valid        (rx_valid),
    .rx_entry        (rx_entry),
    .rx_lock         (rx_lock),
    .rx_tag_error    (rx_tag_error),
    .rx_credit_error (rx_credit_error),
    .rx_overflow     (rx_overflow)
  );

  // host
  logic [7:0] frame_in, frame_dropped;
  logic [31:0] cycle_count;

  sync_bit #(.STAGES(3)) u_line_los_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (line_los),
    .q   (line_los_core)
  );

  sync_bit #(.STAGES(2)) u_pll_locked_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (pll_locked),
    .q   (pll_locked_core)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_events
    assign frame_in[i]        = cw_valid[i] && cw_ready[i] && cw_kind[i] == CW_SOF;
    assign frame_dropped[i]   = eg_done[i] && !eg_good[i];
  end

  host_regs u_host_regs (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .spi_sclk             (spi_sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .host_irq_n           (host_irq_n),
    .weight               (weight),
    .advertised_credit    (advertised_credit),
    .line_tx_enable       (tx_enable),
    .lane_delay           (lane_delay),
    .soft_rst             (soft_rst),
    .client_soft_rst      (client_soft_rst),
    .client_tx_off        (client_tx_off),
    .pll_locked           (pll_locked_core),
    .rx_lock              (rx_lock),
    .line_up              (line_up),
    .line_los             (line_los_core),
    .link_active          (link_active),
    .client_clk_lost      (rx_clk_lost),
    .remote_credit        (remote_credit),
    .client_bb_credit     (client_bb_credit),
    .held_credit          (held_credit),
    .quota_free           (quota_free),
    .ev_frame_in          (frame_in),
    .ev_frame_delivered   (frame_delivered),
    .ev_crc_error         (crc_error),
    .ev_code_error        (code_error),
    .ev_credit_violation  (credit_violation),
    .ev_resend_request    (resend_request),
    .ev_frame_dropped     (frame_dropped),
    .ev_frame_cut         (frame_cut),
    .ev_frame_lost        (frame_lost),
    .ev_tag_error         (rx_tag_error),
    .ev_credit_error      (rx_credit_error),
    .ev_rx_overflow       (rx_overflow),
    .ev_ecc_corrected     (ecc_corrected),
    .ev_ecc_uncorrectable (ecc_uncorrectable),
    .ev_buffer_overflow   (buffer_overflow),
    .trace_valid          (grant_valid),
    .trace_data           ({cycle_count, 15'd0, grant_rows_after, 4'd0, grant_client})
  );

endmodule
