// Unit testbench of link_control, driven by entry streams
`timescale 1ns / 1ps

module tb_link_control;
  import ilish_pkg::*;
  import line_pkg::credit_info_t;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic ptr_rst  = 1'b1;
  always #5.5 core_clk = ~core_clk;

  logic               rx_valid = 1'b0;
  logic [143:0]       rx_entry = '0;
  logic               rx_lock = 1'b1;
  logic               line_los = 1'b0;
  logic [7:0]         eg_wr_valid, eg_wr_first, eg_wr_last, eg_wr_abandon;
  /* verilator lint_off UNUSEDSIGNAL */
  // the frame check's copy, checked against the egress row by the unit's own assertion
  logic [7:0]         crc_row_valid;
  logic [127:0]       crc_row_data;
  logic               crc_row_first, crc_row_last;
  logic [1:0]         crc_row_words_m1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][127:0]  eg_wr_row;
  logic [7:0][3:0]    eg_wr_sof;
  logic [7:0][2:0]    eg_wr_eof;
  logic [7:0][1:0]    eg_wr_status, eg_wr_last_words_m1;
  logic [7:0]         eg_done, eg_good;
  logic [7:0][9:0]    eg_freed_rows, eg_rows_used;
  logic               ack_valid, rewind_valid;
  client_t            ack_client, rewind_client;
  seq_t               ack_next, rewind_seq;
  epoch_t             rewind_epoch;
  logic [7:0][9:0]    tx_una;
  logic [7:0][9:0]    freed_rows;
  logic               rebase_valid;
  client_t            rebase_client;
  rowcnt_t            rebase_rows;
  logic [7:0]         client_enable, far_fresh, resend_request;
  logic               line_up;
  credit_info_t       credit_info [8];

  link_control dut (.*, .rx_tag_error(1'b0));

  // ------------------------------------------------------------------
  // egress buffer model: checks two cycles after the last row, drains at once

  int         part_rows [8];
  int         part_first_seen [8];
  logic [7:0] bad_next;            // fail the CRC of the next frame of the client
  logic [7:0] done_d1, good_d1, done_d2, good_d2;
  int         committed [8];       // frames committed
  int         committed_rows [8];
  int         written_rows [8];
  int         abandons [8];        // abandons that dropped written rows
  int         abandon_pulses [8];
  logic [31:0] last_committed_word [8];
  rowcnt_t    freed_count [8];

  initial begin
    bad_next = '0;
    for (int c = 0; c < 8; c++) begin
      part_rows[c] = 0; committed[c] = 0; committed_rows[c] = 0; written_rows[c] = 0;
      abandons[c] = 0; abandon_pulses[c] = 0; freed_count[c] = '0; part_first_seen[c] = 0; last_committed_word[c] = '0;
    end
  end

  // A core reset drops the open frame and rebases the freed count to less the
  // rows still waiting, none here.
  always_ff @(posedge core_clk) begin
    done_d2 <= done_d1;
    good_d2 <= good_d1;
    done_d1 <= '0;
    good_d1 <= '0;
    for (int c = 0; c < 8; c++) begin
      if (core_rst) begin
        freed_count[c] <= '0;
        part_rows[c] <= 0;
      end else if (eg_wr_abandon[c]) begin
        freed_count[c] <= freed_count[c] + rowcnt_t'(part_rows[c]);
        if (part_rows[c] != 0) abandons[c] <= abandons[c] + 1;
        abandon_pulses[c] <= abandon_pulses[c] + 1;
        part_rows[c] <= 0;
        part_first_seen[c] <= 0;
      end
      if (eg_wr_valid[c]) begin
        written_rows[c] <= written_rows[c] + 1;
        if (eg_wr_first[c]) part_first_seen[c] <= 1;
        if (eg_wr_last[c]) begin
          done_d1[c] <= 1'b1;
          good_d1[c] <= !bad_next[c];
          bad_next[c] <= 1'b0;
          // committed frames leave for the client at once, a bad one is dropped
          freed_count[c] <= freed_count[c] + rowcnt_t'(part_rows[c] + 1);
          if (!bad_next[c]) begin
            committed[c] <= committed[c] + 1;
            committed_rows[c] <= committed_rows[c] + part_rows[c] + 1;
            last_committed_word[c] <= eg_wr_row[c][31:0];
          end
          part_rows[c] <= 0;
          part_first_seen[c] <= 0;
        end else begin
          part_rows[c] <= part_rows[c] + 1;
        end
      end
    end
  end

  assign eg_done = done_d2;
  assign eg_good = good_d2;
  for (genvar c = 0; c < 8; c++) begin : g_eg
    assign eg_freed_rows[c] = freed_count[c];
    assign eg_rows_used[c]  = 10'(part_rows[c]);
  end

  // ------------------------------------------------------------------
  // counters of the command outputs

  int acks, rewinds, requests [8];
  seq_t last_ack, last_rewind;
  epoch_t last_rewind_epoch;
  client_t last_rewind_client;
  int rebases;

  initial begin
    acks = 0; rewinds = 0; rebases = 0;
    for (int c = 0; c < 8; c++) requests[c] = 0;
  end

  always_ff @(posedge core_clk) begin
    if (ack_valid) begin acks <= acks + 1; last_ack <= ack_next; end
    if (rewind_valid) begin
      rewinds <= rewinds + 1; last_rewind <= rewind_seq; last_rewind_epoch <= rewind_epoch;
      last_rewind_client <= rewind_client;
    end
    if (rebase_valid) rebases <= rebases + 1;
    for (int c = 0; c < 8; c++) if (resend_request[c]) requests[c] <= requests[c] + 1;
  end

  // A fresh end's epoch must hold from the cycle after start, because
  // link_control compares tx_epoch against it a cycle early.
  int fresh_epoch_changes = 0;

  always_ff @(posedge core_clk) begin
    if (!core_rst && !dut.start)
      for (int c = 0; c < 8; c++)
        if (dut.fresh_q[c] && dut.epoch_d[c] != dut.epoch_q[c]) fresh_epoch_changes++;
  end

  // ------------------------------------------------------------------
  // stimulus

  bit verbose = 1'b0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (verbose) $display("%s: %s", ok ? "pass" : "FAIL", what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic idle(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic put(input logic [1:0] kind, input logic [127:0] data, input logic last_row);
    cell_entry_t e;
    e = '0;
    e.kind = kind;
    e.data = data;
    e.last_row = last_row;
    rx_entry <= e;
    rx_valid <= 1'b1;
    @(posedge core_clk);
    rx_valid <= 1'b0;
  endtask

  // one cell: tag and its rows back to back, row k carries marker value in word 0
  task automatic send_cell(input int c, input int seq, input int index, input bit last,
                      input int words, input int rows_after, input int epoch, input int marker);
    tag_t t;
    int r;
    t = '0;
    t.wtype = LW_TAG;
    t.client = client_t'(c);
    t.seq = seq_t'(seq);
    t.cell_index = 5'(index);
    t.sof = 4'd3;
    t.last = last;
    t.eof = 3'd1;
    t.status = 2'd0;
    t.words_m1 = 6'(words - 1);
    t.rows = rowcnt_t'(rows_after);
    t.epoch = epoch_t'(epoch);
    put(CE_TAG, {64'd0, t}, 1'b0);
    r = (words + 3) / 4;
    for (int k = 0; k < r; k++) put(CE_ROW, {96'd0, 32'(marker)}, k == r - 1);
  endtask

  task automatic credit(input int c, input logic [1:0] resync, input bit fresh, input bit ffresh,
                        input int rx_next, input int rx_epoch, input int rx_freed,
                        input int tx_seq, input int tx_epoch, input int rows);
    credit_t w;
    w = '0;
    w.wtype = LW_CREDIT;
    w.client = client_t'(c);
    w.resync = resync;
    w.fresh = fresh;
    w.rx_next = seq_t'(rx_next);
    w.rx_epoch = epoch_t'(rx_epoch);
    w.rx_freed = rowcnt_t'(rx_freed);
    w.tx_seq = seq_t'(tx_seq);
    w.tx_epoch = epoch_t'(tx_epoch);
    w.rows = rowcnt_t'(rows);
    w.far_fresh = ffresh;
    put(CE_CREDIT, {64'd0, w}, 1'b0);
  endtask

  // bring a client from reset to DONE: far end not fresh
  task automatic resync_plain(input int c, input int far_una, input int far_rows);
    credit(c, RESYNC_REQ, 1'b0, 1'b1, 0, 0, 0, far_una - 1, 0, far_rows);
    credit(c, RESYNC_ACK, 1'b0, 1'b1, 0, 0, 0, far_una - 1, 0, far_rows);
    idle(3);
  endtask

  function automatic int rx_freed_of(input int c);
    return int'(credit_info[c].rx_freed);
  endfunction

  int w0, a0, q0, k0;

  // epoch of every client after power-on
  localparam int E = 4;

  initial begin
    for (int c = 0; c < 8; c++) tx_una[c] = 10'(100 + c);
    idle(3);
    ptr_rst <= 1'b0;
    core_rst <= 1'b0;
    idle(4);

    // after reset every client is fresh and asks for resync
    check(credit_info[0].resync == RESYNC_REQ && credit_info[0].fresh, "reset: fresh REQ");
    check(client_enable == 8'h00, "reset: no client enabled");

    // ---- fresh end ignores an old normal word (fresh_stale_word)
    a0 = acks;
    credit(0, RESYNC_NONE, 1'b0, 1'b0, 6, 3, 6, 5, 3, 6);
    idle(3);
    check(acks == a0, "fresh_stale_word: no acknowledge from an old word");
    check(credit_info[0].resync == RESYNC_REQ, "fresh_stale_word: still REQ");

    // ---- fresh end drops a cell that matches its reset sequence and epoch (fresh_inflight_cell)
    w0 = written_rows[0];
    send_cell(0, 0, 0, 1'b1, 4, 1, 0, 11);
    idle(5);
    check(written_rows[0] == w0, "fresh_inflight_cell: nothing written before resync");

    // ---- a far REQ without far_fresh is not heard by a fresh end
    check(credit_info[0].rx_epoch == E, "reset: epoch 4 after power-on");
    credit(0, RESYNC_REQ, 1'b0, 1'b0, 0, 0, 0, 40, E, 1);
    idle(3);
    check(credit_info[0].resync == RESYNC_REQ, "fresh: REQ without far_fresh ignored");
    check(credit_info[0].rx_next == 10'd0, "fresh: no adoption from a word not heard");

    // ---- far REQ with far_fresh: adopt next, rewind to own una, go to ACK
    k0 = rewinds;
    credit(0, RESYNC_REQ, 1'b0, 1'b1, 0, 2, 0, 41, E, 1);
    idle(3);
    check(credit_info[0].resync == RESYNC_ACK, "fresh: ACK after a far_fresh REQ");
    check(credit_info[0].rx_next == 10'd42, "fresh: next = tx_seq + 1");
    check(rewinds == k0 + 1 && last_rewind == 10'd100 && last_rewind_epoch == 3'd2,
          "fresh: rewind to own una with the far epoch");
    check(credit_info[0].tx_seq == 10'd99 && credit_info[0].tx_epoch == 3'd2,
          "fresh: resync word carries una - 1 and the epoch served");

    // ---- still fresh in ACK: a far REQ does not adopt again and cells are dropped (fresh_readopt)
    credit(0, RESYNC_REQ, 1'b0, 1'b1, 0, 2, 0, 30, E, 1);
    idle(3);
    check(credit_info[0].rx_next == 10'd42, "fresh_readopt: no adoption outside REQ");
    w0 = written_rows[0];
    send_cell(0, 42, 0, 1'b1, 4, 2, E, 12);
    idle(5);
    check(written_rows[0] == w0, "fresh_readopt: cells dropped until DONE");

    // ---- far ACK: DONE, enabled, fresh cleared
    credit(0, RESYNC_ACK, 1'b0, 1'b1, 0, 2, 0, 41, E, 2);
    idle(3);
    check(credit_info[0].resync == RESYNC_NONE && !credit_info[0].fresh, "DONE and not fresh");
    check(client_enable[0], "client 0 enabled at DONE");
    check(rx_freed_of(0) == 2, "rows of dropped cells count as freed");

    // ---- accept a frame of two cells (seq 42, epoch 4)
    w0 = written_rows[0];
    q0 = committed[0];
    send_cell(0, 42, 0, 1'b0, 32, 10, E, 21);
    send_cell(0, 42, 1, 1'b1, 9, 13, E, 22);
    idle(8);
    check(written_rows[0] == w0 + 11, "frame of 8 and 3 rows written");
    check(committed[0] == q0 + 1, "frame committed");
    check(credit_info[0].rx_next == 10'd43, "next advances after a good check");
    check(rx_freed_of(0) == 13, "freed equals rows seen once drained");

    // ---- a gap makes a request, an old copy is dropped, cell 0 ends the discard
    k0 = requests[0];
    a0 = abandons[0];
    send_cell(0, 44, 0, 1'b1, 4, 14, E, 31);
    idle(3);
    check(requests[0] == k0 + 1, "gap: request");
    check(credit_info[0].rx_epoch == E + 1, "gap: new epoch");
    w0 = written_rows[0];
    send_cell(0, 43, 0, 1'b1, 4, 15, E, 32);
    idle(5);
    check(written_rows[0] == w0, "old epoch copy dropped");
    check(requests[0] == k0 + 1, "old epoch copy makes no request");
    send_cell(0, 43, 0, 1'b1, 4, 16, E + 1, 33);
    idle(8);
    check(written_rows[0] == w0 + 1 && credit_info[0].rx_next == 10'd44, "resent frame accepted");
    check(rx_freed_of(0) == 16, "freed after gap and old copy");

    // ---- the resent frame is lost again (resent_frame_lost)
    k0 = requests[0];
    credit(0, RESYNC_NONE, 1'b0, 1'b0, 42, 2, 0, 44, E + 1, 17);
    idle(3);
    check(requests[0] == k0 + 1, "lost final frame: request from tx_seq");
    credit(0, RESYNC_NONE, 1'b0, 1'b0, 42, 2, 0, 44, E + 2, 18);
    idle(4);
    check(requests[0] == k0 + 2, "resent_frame_lost: second request with discard set");
    check(credit_info[0].rx_epoch == E + 3, "resent_frame_lost: epoch 7");
    check(rx_freed_of(0) == 18, "rows of lost cells freed from the credit word");
    send_cell(0, 44, 0, 1'b1, 4, 19, E + 3, 34);
    idle(8);
    check(credit_info[0].rx_next == 10'd45, "third copy accepted");

    // ---- a normal word acknowledges, a new far epoch rewinds
    a0 = acks;
    k0 = rewinds;
    credit(0, RESYNC_NONE, 1'b0, 1'b0, 110, 2, 0, 44, E + 3, 19);
    idle(3);
    check(acks == a0 + 1 && last_ack == 10'd110, "acknowledge up to rx_next");
    check(rewinds == k0, "no rewind without a new epoch");
    credit(0, RESYNC_NONE, 1'b0, 1'b0, 111, 4, 0, 44, E + 3, 19);
    idle(3);
    check(rewinds == k0 + 1 && last_rewind == 10'd111 && last_rewind_epoch == 3'd4,
          "rewind on a new far epoch");
    check(freed_rows[0] == 10'd0, "far freed rows taken");

    // ---- a failed check rolls next back and asks again
    k0 = requests[0];
    bad_next[0] = 1'b1;
    send_cell(0, 45, 0, 1'b1, 8, 21, E + 3, 41);
    idle(8);
    check(requests[0] == k0 + 1, "bad CRC: request");
    check(credit_info[0].rx_next == 10'd45, "bad CRC: next stays");
    send_cell(0, 45, 0, 1'b1, 8, 23, E + 4, 42);
    idle(8);
    check(credit_info[0].rx_next == 10'd46, "bad CRC: resent frame accepted");

    // ---- a failed check turns the next frame's rows into an abandon
    q0 = committed[0];
    a0 = abandon_pulses[0];
    bad_next[0] = 1'b1;
    send_cell(0, 46, 0, 1'b1, 7, 23, E + 4, 51);
    send_cell(0, 47, 0, 1'b1, 7, 25, E + 4, 52);
    idle(8);
    check(committed[0] == q0, "frame after a failed one never committed");
    check(abandon_pulses[0] == a0 + 1, "frame after a failed one abandoned");
    check(credit_info[0].rx_next == 10'd46, "next back at the failed frame");
    check(rx_freed_of(0) == 25, "freed after failed and killed frames");
    send_cell(0, 46, 0, 1'b1, 7, 27, E + 5, 53);
    send_cell(0, 47, 0, 1'b1, 7, 29, E + 5, 54);
    idle(8);
    check(committed[0] == q0 + 2 && last_committed_word[0] == 32'd54, "both resent in order");

    // ---- a one-row frame right behind another would overtake its check: asked again
    k0 = requests[0];
    send_cell(0, 48, 0, 1'b1, 4, 30, E + 5, 55);
    send_cell(0, 49, 0, 1'b1, 4, 31, E + 5, 56);
    idle(8);
    check(requests[0] == k0 + 1 && credit_info[0].rx_next == 10'd49, "runt behind a frame: request");
    send_cell(0, 49, 0, 1'b1, 4, 32, E + 6, 57);
    idle(8);
    check(credit_info[0].rx_next == 10'd50 && last_committed_word[0] == 32'd57, "runt resent alone");

    // ---- the credit word's rows return lost rows, no rebase ever (stale_rebase)
    credit(0, RESYNC_NONE, 1'b0, 1'b0, 112, 5, 0, 49, E + 6, 40);
    idle(4);
    check(rx_freed_of(0) == 40, "stale_rebase: lost rows freed from the far count");
    check(rebases == 0, "stale_rebase: no rebase");

    // ---- line lost in the middle of a last cell: partial frame dropped, next rolled back
    a0 = abandon_pulses[0];
    w0 = written_rows[0];
    put(CE_TAG, {64'd0, tag_word(0, 50, 0, 1'b1, 16, 44, E + 6)}, 1'b0);
    put(CE_ROW, {96'd0, 32'd61}, 1'b0);
    put(CE_ROW, {96'd0, 32'd62}, 1'b0);
    rx_lock <= 1'b0;
    idle(8);
    check(abandon_pulses[0] == a0 + 1 && written_rows[0] == w0 + 2 && part_rows[0] == 0,
          "line down: two written rows of the partial frame abandoned");
    check(credit_info[0].resync == RESYNC_REQ && !client_enable[0] && !line_up, "line down: REQ");
    check(credit_info[0].rx_next == 10'd50, "line down: next rolled back");
    check(rx_freed_of(0) == 44, "line down: cut rows freed");
    rx_lock <= 1'b1;
    idle(3);

    // ---- plain resync after the line loss: acknowledge and rewind to rx_next
    a0 = acks;
    k0 = rewinds;
    credit(0, RESYNC_REQ, 1'b0, 1'b0, 113, 5, 2, 49, E + 6, 44);
    idle(3);
    check(credit_info[0].resync == RESYNC_ACK, "plain resync: ACK");
    check(acks == a0 + 1 && last_ack == 10'd113 && rewinds == k0 + 1 && last_rewind == 10'd113,
          "plain resync: acknowledge and rewind to rx_next");
    check(freed_rows[0] == 10'd2, "plain resync: far freed rows");

    // ---- far end reset while this end waits in ACK (fresh_during_ack)
    a0 = abandons[0];
    credit(0, RESYNC_REQ, 1'b1, 1'b0, 0, 0, 0, 1023, 0, 0);
    idle(4);
    check(credit_info[0].resync == RESYNC_ACK, "fresh_during_ack: far fresh REQ applied at once");
    check(far_fresh[0], "fresh_during_ack: far_fresh set");
    check(credit_info[0].rx_next == 10'd0, "fresh_during_ack: next adopted from the fresh far end");
    check(rx_freed_of(0) == 0, "fresh_during_ack: rows follow the reset far count");
    check(last_rewind == 10'd100 && freed_rows[0] == 10'd2,
          "fresh_during_ack: rewind to own una, far freed of a fresh word ignored");
    check(credit_info[0].tx_epoch == 3'd0, "fresh_during_ack: resync words echo the far fresh epoch");
    a0 = acks;
    k0 = rewinds;
    credit(0, RESYNC_ACK, 1'b1, 1'b1, 104, 0, 3, 1023, 0, 0);
    idle(3);
    check(credit_info[0].resync == RESYNC_NONE && client_enable[0], "fresh_during_ack: DONE");
    check(acks == a0 + 1 && last_ack == 10'd104 && rewinds == k0 + 1 && last_rewind == 10'd104,
          "drop_sent: far fresh ACK word in ACK acknowledges and rewinds to its rx_next");
    check(freed_rows[0] == 10'd3, "far freed rows from a fresh ACK word");

    // ---- a fresh REQ on client 6 rewinds to client 6's own una (rewind_own_una)
    k0 = rewinds;
    credit(6, RESYNC_REQ, 1'b0, 1'b1, 0, 1, 0, 19, E, 0);
    idle(3);
    check(rewinds == k0 + 1 && last_rewind_client == 3'd6 && last_rewind == 10'd106 &&
          last_rewind_epoch == 3'd1, "rewind_own_una: client 6 rewinds to its una");
    credit(6, RESYNC_ACK, 1'b0, 1'b1, 0, 1, 0, 19, E, 0);
    idle(3);
    check(client_enable[6] && credit_info[6].rx_next == 10'd20, "rewind_own_una: client 6 DONE");

    // ---- a request on client 0 between client 6's tag and rows leaves the rows alone
    // (drop_other_client)
    q0 = committed[6];
    w0 = written_rows[6];
    k0 = requests[0];
    put(CE_TAG, {64'd0, tag_word(6, 20, 0, 1'b1, 8, 2, E)}, 1'b0);
    credit(0, RESYNC_NONE, 1'b0, 1'b0, 100, 0, 2, 0, E + 6, 0);
    put(CE_ROW, {96'd0, 32'd71}, 1'b0);
    put(CE_ROW, {96'd0, 32'd71}, 1'b1);
    idle(8);
    check(requests[0] == k0 + 1, "drop_other_client: lost final frame request on client 0");
    check(committed[6] == q0 + 1 && written_rows[6] == w0 + 2 && requests[6] == 0,
          "drop_other_client: both rows of client 6 written and committed");

    // ---- other clients untouched
    check(credit_info[5].resync == RESYNC_REQ && credit_info[5].fresh, "client 5 still fresh");
    check(written_rows[5] == 0 && requests[5] == 0, "client 5 quiet");

    // ---- a far request in DONE drops the partial frame, which the far end sends
    // again from cell 0 after the resync (one_way_outage)
    a0 = abandon_pulses[6];
    q0 = committed[6];
    k0 = requests[6];
    send_cell(6, 21, 0, 1'b0, 8, 4, E, 72);
    credit(6, RESYNC_REQ, 1'b0, 1'b0, 106, 1, 0, 20, E, 4);
    idle(4);
    check(credit_info[6].resync == RESYNC_REQ && abandon_pulses[6] == a0 + 1 && part_rows[6] == 0,
          "one_way_outage: far request in DONE abandons the partial frame");
    credit(6, RESYNC_ACK, 1'b0, 1'b0, 106, 1, 0, 20, E, 4);
    credit(6, RESYNC_ACK, 1'b0, 1'b0, 106, 1, 0, 20, E, 4);
    idle(3);
    check(client_enable[6], "one_way_outage: DONE again");
    send_cell(6, 21, 0, 1'b1, 8, 6, E, 73);
    idle(6);
    check(requests[6] == k0 && committed[6] == q0 + 1 && last_committed_word[6] == 32'd73,
          "one_way_outage: frame sent again from cell 0 taken without a request");

    // ---- the far end resets while client 6 waits in REQ: frames it may hold are dropped
    // (drop_sent_req)
    credit(6, RESYNC_REQ, 1'b0, 1'b0, 0, 1, 0, 19, 0, 0);
    idle(3);
    check(credit_info[6].resync == RESYNC_REQ, "drop_sent_req: plain REQ from the far end");
    a0 = acks;
    k0 = rewinds;
    credit(6, RESYNC_ACK, 1'b1, 1'b1, 103, 2, 5, 40, 0, 0);
    idle(3);
    check(acks == a0 + 1 && last_ack == 10'd103 && rewinds == k0 + 1 && last_rewind == 10'd103 &&
          last_rewind_epoch == 3'd2, "drop_sent_req: acknowledge and rewind to the far rx_next");
    check(credit_info[6].resync == RESYNC_ACK && credit_info[6].rx_next == 10'd41,
          "drop_sent_req: ACK, next adopted from the fresh far end");
    check(freed_rows[6] == 10'd5, "drop_sent_req: far freed rows taken");
    credit(6, RESYNC_ACK, 1'b1, 1'b1, 103, 2, 5, 40, 0, 0);
    idle(3);
    check(client_enable[6], "drop_sent_req: DONE");

    // ---- a fresh word with another rx_epoch is a new life of the far end (far_life_epoch)
    k0 = rewinds;
    credit(6, RESYNC_ACK, 1'b1, 1'b1, 105, 6, 5, 40, 0, 0);
    idle(3);
    check(!client_enable[6] && credit_info[6].resync == RESYNC_ACK,
          "far_life_epoch: DONE left for a new exchange");
    check(rewinds == k0 + 1 && last_rewind == 10'd105 && last_rewind_epoch == 3'd6,
          "far_life_epoch: the new life's acknowledge applied");

    // ---- a fresh end does not hear a far_fresh word that echoes another epoch (echo_other_epoch)
    k0 = rewinds;
    credit(1, RESYNC_REQ, 1'b0, 1'b1, 0, 2, 0, 70, 0, 0);
    idle(3);
    check(credit_info[1].resync == RESYNC_REQ && rewinds == k0 && credit_info[1].rx_next == 10'd0,
          "echo_other_epoch: word ignored");
    credit(1, RESYNC_REQ, 1'b0, 1'b1, 0, 2, 0, 70, E, 0);
    idle(3);
    check(credit_info[1].resync == RESYNC_ACK && rewinds == k0 + 1 && credit_info[1].rx_next == 10'd71,
          "echo_other_epoch: the word with its own epoch is heard");

    // ---- no request while fresh (fresh_no_request)
    k0 = int'(credit_info[2].rx_epoch);
    credit(2, RESYNC_NONE, 1'b0, 1'b0, 0, 0, 0, 5, k0, 0);
    idle(3);
    check(requests[2] == 0 && int'(credit_info[2].rx_epoch) == k0, "fresh_no_request: epoch kept");

    // ---- freed rows from a fresh ACK word, not from a fresh REQ word (fresh_freed)
    credit(3, RESYNC_REQ, 1'b1, 1'b1, 0, 1, 7, 80, E, 0);
    idle(3);
    check(freed_rows[3] == 10'd0 && credit_info[3].resync == RESYNC_ACK, "fresh_freed: not from a fresh REQ");
    credit(3, RESYNC_ACK, 1'b1, 1'b1, 0, 1, 9, 80, E, 0);
    idle(3);
    check(freed_rows[3] == 10'd9 && client_enable[3], "fresh_freed: from a fresh ACK");

    // ---- resync words echo the far fresh epoch, which a line loss forgets (line_loss_far_fresh)
    credit(4, RESYNC_REQ, 1'b1, 1'b0, 0, 3, 0, 90, 0, 0);
    idle(3);
    check(far_fresh[4] && credit_info[4].tx_epoch == 3'd3 && credit_info[4].resync == RESYNC_REQ,
          "line_loss_far_fresh: tx_epoch is the far fresh epoch");
    rx_lock <= 1'b0;
    idle(4);
    check(!far_fresh[4] && !credit_info[4].far_fresh && far_fresh == 8'h00,
          "line_loss_far_fresh: far_fresh cleared on every client");
    rx_lock <= 1'b1;
    idle(4);

    // ---- a line loss after the adoption keeps next for the same far life (readopt_down)
    credit(5, RESYNC_ACK, 1'b0, 1'b1, 0, 2, 0, 59, E, 0);
    idle(3);
    check(credit_info[5].resync == RESYNC_ACK && credit_info[5].rx_next == 10'd60,
          "readopt_down: next 60 adopted, ACK");
    rx_lock <= 1'b0;
    idle(4);
    rx_lock <= 1'b1;
    idle(4);
    check(credit_info[5].resync == RESYNC_REQ && credit_info[5].fresh, "readopt_down: REQ after the line loss");
    credit(5, RESYNC_ACK, 1'b0, 1'b1, 0, 2, 0, 69, E, 0);
    idle(3);
    check(credit_info[5].resync == RESYNC_ACK && credit_info[5].rx_next == 10'd60,
          "readopt_down: next kept over the far end's higher top");

    // ---- core resets: a fresh request of epoch 0, then 4 (reset_epoch)
    core_rst <= 1'b1;
    idle(3);
    check(credit_info[0].resync == RESYNC_REQ && credit_info[0].fresh && credit_info[0].rx_epoch == 3'd0 &&
          credit_info[0].tx_seq == 10'd1023, "reset_epoch: fresh request of epoch 0 during the reset");
    core_rst <= 1'b0;
    idle(4);
    check(credit_info[0].rx_epoch == 3'd0 && credit_info[7].rx_epoch == 3'd0 && credit_info[0].fresh,
          "reset_epoch: epoch 0 after the first core reset");
    credit(0, RESYNC_REQ, 1'b0, 1'b0, 0, 0, 0, 60, 0, 77);
    idle(4);
    check(rx_freed_of(0) == 77, $sformatf("reset_freed: rows seen less rows waiting after a core reset, %0d",
                                          rx_freed_of(0)));
    core_rst <= 1'b1;
    idle(3);
    core_rst <= 1'b0;
    idle(4);
    check(credit_info[0].rx_epoch == 3'd4 && credit_info[7].rx_epoch == 3'd4,
          "reset_epoch: epoch 4 after the second");
    check(fresh_epoch_changes == 0, $sformatf("a fresh end's epoch changed %0d times", fresh_epoch_changes));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  function automatic tag_t tag_word(input int c, input int seq, input int index, input bit last,
                                    input int words, input int rows_after, input int epoch);
    tag_t t;
    t = '0;
    t.wtype = LW_TAG;
    t.client = client_t'(c);
    t.seq = seq_t'(seq);
    t.cell_index = 5'(index);
    t.last = last;
    t.words_m1 = 6'(words - 1);
    t.rows = rowcnt_t'(rows_after);
    t.epoch = epoch_t'(epoch);
    return t;
  endfunction

  initial begin
    #2ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
