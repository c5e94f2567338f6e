// Egress buffer, register slice and client transmitter in a chain, with cut frames
`timescale 1ns/1ps
module tb_egress_to_client;
  import ilish_pkg::*;
  import fc_pkg::*;

  localparam logic [3:0] ADVERTISED = 4'd6;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst = 1'b1;
  logic tx_rst = 1'b1;
  logic ptr_rst = 1'b1;

  always #5.556 core_clk = !core_clk;
  always #4.706 tx_clk = !tx_clk;

  // write side
  logic         wr_valid = 1'b0;
  logic [127:0] wr_row = '0;
  logic         wr_first = 1'b0;
  logic         wr_last = 1'b0;
  logic [3:0]   wr_sof = '0;
  logic [2:0]   wr_eof = '0;
  logic [1:0]   wr_status = ST_GOOD;
  logic [1:0]   wr_last_words_m1 = '0;
  logic         done, good;
  logic [9:0]   freed_rows, rows_used;

  // chain
  logic         eg_rd_valid, eg_rd_ready;
  logic [127:0] eg_rd_row;
  logic [15:0]  eg_rd_meta;
  logic         eg_tx_valid, eg_tx_ready;
  logic [127:0] eg_tx_row;
  logic [15:0]  eg_tx_meta;

  logic         crc_good;

  frame_check crc_check (
    .core_clk (core_clk), .core_rst (core_rst),
    .row_valid ({7'd0, wr_valid}), .row_data (wr_row), .row_first (wr_first),
    .row_last (wr_last), .row_last_words_m1 (wr_last_words_m1), .crc_good (crc_good)
  );

  egress_buffer egress (
    .core_clk (core_clk), .core_rst (core_rst), .tx_clk (tx_clk),
    .ptr_rst (ptr_rst),
    .wr_valid (wr_valid), .wr_row (wr_row), .wr_first (wr_first), .wr_last (wr_last),
    .wr_sof (wr_sof), .wr_eof (wr_eof), .wr_status (wr_status),
    .wr_last_words_m1 (wr_last_words_m1), .wr_abandon (1'b0), .crc_good (crc_good),
    .done (done), .good (good), .committed (), .freed_rows (freed_rows), .rows_used (rows_used),
    .advertised_credit (ADVERTISED),
    .rd_valid (eg_rd_valid), .rd_row (eg_rd_row), .rd_meta (eg_rd_meta), .rd_ready (eg_rd_ready)
  );

  skid_buffer #(.WIDTH(144)) slice (
    .clk (tx_clk), .rst (ptr_rst),
    .in_valid (eg_rd_valid), .in_ready (eg_rd_ready), .in_data ({eg_rd_meta, eg_rd_row}),
    .out_valid (eg_tx_valid), .out_ready (eg_tx_ready), .out_data ({eg_tx_meta, eg_tx_row})
  );

  logic [2:0] sequence_level = SEQ_NONE;
  logic       synced_level = 1'b1;
  logic       lr_request = 1'b0;
  logic [7:0] bb_credit = 8'd200;
  logic [7:0] rrdy_count = 8'd0;
  logic [4:0] tx_data;
  logic       tx_fwd_clk, tx_disable;
  logic [2:0] link_state;
  logic       init_toggle;

  client_tx #(.RT_TOV_CYCLES(1000), .ED_TOV_CYCLES(100_000)) tx (
    .tx_clk (tx_clk), .tx_rst (tx_rst),
    .rx_synced_level (synced_level), .rx_sequence_level (sequence_level),
    .rrdy_count (rrdy_count), .grant_count (8'd0), .lr_allow (1'b1), .lr_request (lr_request),
    .client_bb_credit (bb_credit),
    .eg_valid (eg_tx_valid), .eg_ready (eg_tx_ready), .eg_row (eg_tx_row), .eg_meta (eg_tx_meta),
    .tx_data (tx_data), .tx_fwd_clk (tx_fwd_clk), .tx_disable (tx_disable),
    .link_state (link_state), .init_toggle (init_toggle),
    .first_row_taken (), .frame_delivered (), .frame_cut ()
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // frames
  typedef logic [31:0] words_t [$];

  function automatic logic [31:0] crc_of(input words_t words, input int count);
    logic [31:0] c;
    c = CRC32_INIT;
    for (int k = 0; k < count; k++) c = crc32_word(c, words[k]);
    return crc32_field(c);
  endfunction

  function automatic words_t make_frame(input logic [7:0] r_ctl, input logic [7:0] command,
                                        input int payload_words);
    words_t words;
    words.push_back({r_ctl, 24'($urandom())});
    for (int k = 1; k < 6; k++) words.push_back($urandom());
    for (int k = 0; k < payload_words; k++) begin
      logic [31:0] word;
      word = $urandom();
      if (k == 0) word = {command, 24'h000000};
      if (k == 1) word = {16'h2020, payload_words % 2 == 0 ? 16'd16 : 16'd3};
      words.push_back(word);
    end
    words.push_back(crc_of(words, words.size()));
    return words;
  endfunction

  // the rewrite, worked out from scratch
  function automatic words_t expected(input words_t words);
    words_t result;
    int     total;
    logic [7:0] r_ctl;
    logic [7:0] command;
    bit     request;
    bit     reply;
    result = words;
    total = words.size();
    r_ctl = words[0][31:24];
    command = total > 6 ? words[6][31:24] : 8'h00;
    request = r_ctl == 8'h22 && total >= 9
              && (command == 8'h04 || command == 8'h03 || command == 8'h51 || command == 8'h50);
    reply = r_ctl == 8'h23 && command == 8'h02 && total >= 36;
    if (request || reply) begin
      int credit;
      credit = int'(words[7][15:0]) < int'(ADVERTISED) ? int'(words[7][15:0]) : int'(ADVERTISED);
      result[7][15:0] = 16'(credit < 1 ? 1 : credit);
      result[total - 1] = crc_of(result, total - 1);
    end
    return result;
  endfunction

  words_t sent [$];
  string  names [$];

  task automatic write_frame(input words_t words, input string name);
    int rows;
    rows = (words.size() + 3) / 4;
    sent.push_back(expected(words));
    names.push_back(name);
    for (int r = 0; r < rows; r++) begin
      logic [127:0] row;
      row = '0;
      for (int k = 0; k < 4; k++)
        if (4 * r + k < words.size()) row[32*k +: 32] = words[4*r + k];
      @(negedge core_clk);
      wr_valid = 1'b1;
      wr_row = row;
      wr_first = r == 0;
      wr_last = r == rows - 1;
      wr_sof = SOF_N3;
      wr_eof = EOF_T;
      wr_status = ST_GOOD;
      wr_last_words_m1 = 2'((words.size() - 1) % 4);
    end
    @(negedge core_clk);
    wr_valid = 1'b0;
  endtask

  // client side: words as they leave the transmitter
  words_t received [$];
  logic [2:0] received_eof [$];
  words_t current;
  bit     in_frame = 1'b0;
  int     signals_in_active = 0;
  int     short_leads = 0;
  int     sofs_seen = 0;
  int     words_while_absent = 0;
  int     cuts_in_phase [4] = '{0, 0, 0, 0};

  always @(negedge tx_clk) begin
    if (!tx_rst && tx.char_index == 2'd0 && $past(tx.char_index) == 2'd3) begin
      if (tx.word_k) begin
        logic [4:0] sof;
        logic [3:0] eof;
        sof = sof_decode(tx.word);
        eof = eof_decode(tx.word);
        if (!sof[4] && !eof[3] && tx.active) signals_in_active++;
        if (sof[4] && signals_in_active < 6) short_leads++;
        if (sof[4]) begin
          current = {};
          in_frame = 1'b1;
          sofs_seen++;
        end else if (in_frame) begin
          received.push_back(current);
          received_eof.push_back(eof[3] ? eof[2:0] : 3'd7);
          in_frame = 1'b0;
        end
      end else if (in_frame)
        current.push_back(tx.word);
      if (!tx.active) signals_in_active = 0;
    end
    if (!tx_rst && tx.cut) cuts_in_phase[tx.phase]++;
    if (!tx_rst && tx.word_tick && !tx.present && !tx.next_k) words_while_absent++;
  end

  // compare
  task automatic compare_all();
    for (int f = 0; f < sent.size(); f++) begin
      bit same;
      if (f >= received.size()) begin
        check(1'b0, $sformatf("%s arrives", names[f]));
        continue;
      end
      same = received[f].size() == sent[f].size();
      if (same)
        for (int k = 0; k < sent[f].size(); k++)
          if (received[f][k] != sent[f][k]) same = 1'b0;
      if (!same) begin
        $display("  %s: %0d words sent, %0d received, ending %0d", names[f], sent[f].size(),
                 received[f].size(), received_eof[f]);
        for (int k = 0; k < received[f].size() && k < 12; k++)
          $display("    word %0d: %08x expected %08x", k, received[f][k],
                   k < sent[f].size() ? sent[f][k] : 32'hx);
      end
      check(same, $sformatf("%s arrives whole and rewritten as expected", names[f]));
      check(received_eof[f] == EOF_T, $sformatf("%s ends with its own EOF, not EOFa", names[f]));
    end
    check(received.size() == sent.size(), "no extra frame");
    sent.delete();
    names.delete();
    received.delete();
    received_eof.delete();
  endtask

  // Every frame may come as a few cut copies, each a prefix of the frame
  // ending with EOFa, and then exactly once whole with its own EOF.
  function automatic bit same_words(input words_t got, input words_t want, input bit prefix);
    if (prefix ? got.size() > want.size() : got.size() != want.size()) return 1'b0;
    for (int k = 0; k < got.size(); k++)
      if (got[k] != want[k]) return 1'b0;
    return 1'b1;
  endfunction

  int cut_copies = 0;
  int whole_copies = 0;
  int uncut_frames = 0;
  int delivery_errors = 0;

  task automatic match_deliveries();
    int r;
    r = 0;
    for (int f = 0; f < sent.size(); f++) begin
      if (r < received.size() && received_eof[r] != EOF_A) uncut_frames++;
      while (r < received.size() && received_eof[r] == EOF_A) begin
        if (!same_words(received[r], sent[f], 1'b1)) begin
          delivery_errors++;
          $display("  %s: cut copy of %0d words is not its start", names[f], received[r].size());
        end
        cut_copies++;
        r++;
      end
      if (r >= received.size() || received_eof[r] != EOF_T
          || !same_words(received[r], sent[f], 1'b0)) begin
        delivery_errors++;
        $display("  %s: not received whole after %0d copies", names[f], r);
      end else
        whole_copies++;
      r++;
    end
    if (r < received.size()) begin
      delivery_errors++;
      $display("  %0d extra frames received", received.size() - r);
    end
    sent.delete();
    names.delete();
    received.delete();
    received_eof.delete();
  endtask

  task automatic wait_sof(input int sofs_before);
    while (sofs_seen == sofs_before) @(posedge tx_clk);
  endtask

  // the client's receiver loses sync for a while, the port stays Active
  task automatic lose_sync(input int cycles);
    synced_level = 1'b0;
    repeat (cycles) @(posedge tx_clk);
    synced_level = 1'b1;
  endtask

  task automatic client_link_reset();
    sequence_level = SEQ_LR;
    repeat (200) @(posedge tx_clk);
    sequence_level = SEQ_IDLE;
    repeat (200) @(posedge tx_clk);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (3) @(posedge core_clk);
    ptr_rst = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst = 1'b0;
    @(posedge tx_clk);
    tx_rst = 1'b0;

    // link up: LR from the client, then Idle
    repeat (40) @(posedge tx_clk);
    sequence_level = SEQ_LR;
    repeat (200) @(posedge tx_clk);
    sequence_level = SEQ_IDLE;
    repeat (200) @(posedge tx_clk);
    check(link_state == 3'd0, "link reaches Active");

    // one frame at a time, the transmitter idle when each commits
    write_frame(make_frame(8'h23, 8'h02, 29), "LS_ACC of 116 bytes");
    repeat (300) @(posedge core_clk);
    write_frame(make_frame(8'h22, 8'h04, 29), "FLOGI");
    repeat (300) @(posedge core_clk);
    write_frame(make_frame(8'h00, 8'h00, 10), "data frame of 4 rows");
    repeat (300) @(posedge core_clk);
    write_frame(make_frame(8'h23, 8'h02, 3), "short LS_ACC");
    repeat (300) @(posedge core_clk);
    write_frame(make_frame(8'h22, 8'h03, 60), "PLOGI of 17 rows");
    repeat (300) @(posedge core_clk);

    // back to back
    write_frame(make_frame(8'h23, 8'h02, 29), "LS_ACC back to back");
    write_frame(make_frame(8'h00, 8'h00, 2), "data frame of 2 rows");
    write_frame(make_frame(8'h23, 8'h02, 33), "LS_ACC with the CRC in row 9");
    write_frame(make_frame(8'h22, 8'h04, 29), "FLOGI back to back");
    write_frame(make_frame(8'h23, 8'h02, 28), "LS_ACC one word short");
    repeat (2000) @(posedge core_clk);

    // frames committed during a client Link Reset wait for the link, and then
    // for six primitive signals in Active, because the client is still in LR3
    sequence_level = SEQ_LR;
    repeat (200) @(posedge tx_clk);
    check(link_state == 3'd1, "Link Reset from the client takes the port out of Active");
    write_frame(make_frame(8'h00, 8'h00, 12), "data frame held through a Link Reset");
    write_frame(make_frame(8'h00, 8'h00, 3), "second frame held through a Link Reset");
    repeat (300) @(posedge core_clk);
    check(received.size() == sent.size() - 2, "no frame leaves while the link is in recovery");
    sequence_level = SEQ_IDLE;
    repeat (2000) @(posedge core_clk);
    check(short_leads == 0, "at least six primitive signals sent in Active before every SOF");

    compare_all();

    // The client sends LR in the middle of a largest frame. With one credit
    // the resend uses the credit that the new initialization gives, and the
    // frame behind it waits for the client's R_RDY.
    bb_credit = 8'd1;
    client_link_reset();
    begin
      int sofs_before;
      int cuts_before;
      sofs_before = sofs_seen;
      cuts_before = cuts_in_phase[1];
      write_frame(make_frame(8'h00, 8'h00, 528), "largest frame cut by LR");
      write_frame(make_frame(8'h00, 8'h00, 20), "frame behind the cut one");
      wait_sof(sofs_before);
      repeat (600) @(posedge tx_clk);
      sequence_level = SEQ_LR;
      repeat (200) @(posedge tx_clk);
      check(cuts_in_phase[1] == cuts_before + 1 && received.size() == 1 && received_eof[0] == EOF_A,
            "LR from the client cuts the frame with EOFa");
      check(link_state == 3'd1, "the port answers the client's Link Reset after the cut");
      sequence_level = SEQ_IDLE;
      repeat (4000) @(posedge tx_clk);
      check(received.size() == 2 && received_eof[1] == EOF_T,
            "the cut frame is sent again whole on the credit of the new initialization");
      rrdy_count = rrdy_count + 8'd1;
      repeat (600) @(posedge tx_clk);
      check(received.size() == 3, "the next frame waits for the client's R_RDY and then follows");
    end
    match_deliveries();

    // a Link Reset of our own lets the frame finish
    bb_credit = 8'd200;
    begin
      int sofs_before;
      int cuts_before;
      sofs_before = sofs_seen;
      cuts_before = cuts_in_phase[1] + cuts_in_phase[2] + cuts_in_phase[3];
      write_frame(make_frame(8'h00, 8'h00, 528), "largest frame under our own Link Reset");
      wait_sof(sofs_before);
      // the answer to our LR must come within R_T_TOV, 1,000 cycles here
      repeat (1500) @(posedge tx_clk);
      lr_request = 1'b1;
      repeat (50) @(posedge tx_clk);
      check(link_state == 3'd1, "our Link Reset starts while the frame is leaving");
      while (received.size() == 0) @(posedge tx_clk);
      repeat (40) @(posedge tx_clk);
      lr_request = 1'b0;
      sequence_level = SEQ_LRR;
      repeat (200) @(posedge tx_clk);
      sequence_level = SEQ_IDLE;
      repeat (200) @(posedge tx_clk);
      check(cuts_in_phase[1] + cuts_in_phase[2] + cuts_in_phase[3] == cuts_before
            && received.size() == 1 && link_state == 3'd0,
            "a Link Reset of our own does not cut the frame");
    end
    match_deliveries();

    // Sweep a loss of sync over every cycle of a frame, and over its resend.
    // Cuts must land in the data words, on the EOF and in the stored words.
    cut_copies = 0;
    whole_copies = 0;
    delivery_errors = 0;
    for (int k = 0; k < 72; k++) begin
      int sofs_before;
      int copies;
      sofs_before = sofs_seen;
      write_frame(make_frame(8'h00, 8'h00, 7 + k % 3), $sformatf("sweep frame %0d", k));
      wait_sof(sofs_before);
      repeat (k) @(posedge tx_clk);
      copies = received.size();
      lose_sync(30);
      repeat (10) @(posedge tx_clk);
      if (k % 2 == 0 && received.size() > copies && received_eof[$] == EOF_A) begin
        sofs_before = sofs_seen;
        wait_sof(sofs_before);
        repeat ((k * 7) % 60) @(posedge tx_clk);
        lose_sync(30);
      end
      repeat (300) @(posedge tx_clk);
    end
    uncut_frames = 0;
    match_deliveries();
    $display("sweep: %0d cut copies, %0d whole, %0d never cut, %0d errors", cut_copies,
             whole_copies, uncut_frames, delivery_errors);
    $display("sweep: cuts in data words %0d, on the EOF %0d, in stored words %0d", cuts_in_phase[1],
             cuts_in_phase[2], cuts_in_phase[3]);
    check(delivery_errors == 0 && whole_copies == 72,
          "every swept frame arrives once whole, after cut copies that end with EOFa");
    check(72 - uncut_frames > 40 && uncut_frames > 5,
          "the sweep cuts most frames and lets the ones whose EOF had left finish");
    check(cuts_in_phase[1] > 0 && cuts_in_phase[2] > 0 && cuts_in_phase[3] > 0,
          "cuts land in data words, on the EOF and in the stored words");
    check(words_while_absent == 0, "no data word leaves while the client is away");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
