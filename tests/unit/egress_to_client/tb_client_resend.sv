// Client loss resend: cuts at chosen words, an underrun and transmit resets
`timescale 1ns/1ps
module tb_client_resend;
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
  logic         crc_good;

  // egress buffer, register slice and transmitter, wired as in the image
  logic         eg_rd_valid, eg_rd_ready;
  logic [127:0] eg_rd_row;
  logic [15:0]  eg_rd_meta;
  logic         eg_tx_valid, eg_tx_ready;
  logic [127:0] eg_tx_row;
  logic [15:0]  eg_tx_meta;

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
  logic [7:0] bb_credit = 8'd200;
  logic [7:0] rrdy_count = 8'd0;
  logic [4:0] tx_data;
  logic       tx_fwd_clk, tx_disable;
  logic [2:0] link_state;
  logic       init_toggle;

  client_tx #(.RT_TOV_CYCLES(100_000), .ED_TOV_CYCLES(20_000)) tx (
    .tx_clk (tx_clk), .tx_rst (tx_rst),
    .rx_synced_level (synced_level), .rx_sequence_level (sequence_level),
    .rrdy_count (rrdy_count), .grant_count (8'd0), .lr_allow (1'b1), .lr_request (1'b0),
    .client_bb_credit (bb_credit),
    .eg_valid (eg_tx_valid), .eg_ready (eg_tx_ready), .eg_row (eg_tx_row), .eg_meta (eg_tx_meta),
    .tx_data (tx_data), .tx_fwd_clk (tx_fwd_clk), .tx_disable (tx_disable),
    .link_state (link_state), .init_toggle (init_toggle),
    .first_row_taken (), .frame_delivered (), .frame_cut ()
  );

  // The slice and the reader are cleared by ptr_rst only. They must be idle
  // when it ends, and the transmitter must take no row while it is in reset.
  bit idle_at_pointer_release = 1'b0;
  int taken_in_reset = 0;

  always @(negedge ptr_rst)
    idle_at_pointer_release = tx_rst && !eg_tx_ready && !eg_rd_valid && !eg_tx_valid
                              && !slice.spare_valid && egress.reader.state == 3'd0;

  always @(posedge tx_clk)
    if (tx_rst && eg_tx_ready) taken_in_reset++;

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

  // frames, data frames only, so the egress rewrite leaves them alone
  typedef logic [31:0] words_t [$];

  function automatic words_t make_frame(input int payload_words);
    words_t words;
    logic [31:0] c;
    words.push_back({8'h00, 24'($urandom())});
    for (int k = 1; k < 6 + payload_words; k++) words.push_back($urandom());
    c = CRC32_INIT;
    foreach (words[k]) c = crc32_word(c, words[k]);
    words.push_back(crc32_field(c));
    return words;
  endfunction

  // A FLOGI, and the same frame as the client must see it, with the low half
  // of payload word 1 set to the smaller of the advertised credit and its
  // own, and the CRC made again
  function automatic words_t make_login(input int payload_words);
    words_t words;
    words = make_frame(payload_words);
    words[0][31:24] = 8'h22;
    words[6] = 32'h0400_0000;
    words[7] = {16'h2020, 16'($urandom())};
    return reframe(words);
  endfunction

  function automatic words_t reframe(input words_t words);
    logic [31:0] c;
    c = CRC32_INIT;
    for (int k = 0; k < words.size() - 1; k++) c = crc32_word(c, words[k]);
    words[words.size() - 1] = crc32_field(c);
    return words;
  endfunction

  function automatic words_t rewritten(input words_t words);
    int credit;
    credit = int'(words[7][15:0]) < int'(ADVERTISED) ? int'(words[7][15:0]) : int'(ADVERTISED);
    words[7][15:0] = 16'(credit < 1 ? 1 : credit);
    return reframe(words);
  endfunction

  words_t sent [$];
  string  names [$];

  task automatic write_frame(input words_t words, input string name);
    int rows;
    rows = (words.size() + 3) / 4;
    sent.push_back(words);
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

  // client side, words as they leave the transmitter
  words_t     received [$];
  logic [2:0] received_eof [$];
  words_t     current;
  bit         in_frame = 1'b0;
  int         sofs_seen = 0;
  int         cut_words [$];

  // Frames held in the client's buffers. The client frees a cut copy at its
  // EOFa and a whole frame only when the testbench says so, and a Link Reset
  // empties them.
  int         occupancy = 0;
  int         credit_excess = 0;

  always @(negedge tx_clk) begin
    if (tx_rst)
      in_frame = 1'b0;
    else if (tx.char_index == 2'd0 && $past(tx.char_index) == 2'd3) begin
      if (tx.word_k) begin
        logic [4:0] sof;
        logic [3:0] eof;
        sof = sof_decode(tx.word);
        eof = eof_decode(tx.word);
        if (sof[4]) begin
          occupancy++;
          if (occupancy > int'(bb_credit)) credit_excess++;
          current = {};
          in_frame = 1'b1;
          sofs_seen++;
        end else if (in_frame) begin
          received.push_back(current);
          received_eof.push_back(eof[3] ? eof[2:0] : 3'd7);
          if (eof[3] && eof[2:0] == EOF_A) begin
            cut_words.push_back(current.size());
            if (occupancy > 0) occupancy--;
          end
          in_frame = 1'b0;
        end
      end else if (in_frame)
        current.push_back(tx.word);
    end
    if (!tx_rst && tx.entering_active) occupancy = 0;
  end

  // Each frame may come as cut copies, each a prefix ending with EOFa, and
  // then once whole with its own EOF. The frame at index lost_ok may be missing.
  function automatic bit same_words(input words_t got, input words_t want, input bit prefix);
    if (prefix ? got.size() > want.size() : got.size() != want.size()) return 1'b0;
    foreach (got[k])
      if (got[k] != want[k]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic match_deliveries(input string phase_name, input int lost_ok = -1);
    int r;
    int errors;
    r = 0;
    errors = 0;
    for (int f = 0; f < sent.size(); f++) begin
      while (r < received.size() && received_eof[r] == EOF_A && same_words(received[r], sent[f], 1'b1))
        r++;
      if (r < received.size() && received_eof[r] == EOF_T && same_words(received[r], sent[f], 1'b0))
        r++;
      else if (f != lost_ok) begin
        errors++;
        $display("  %s: %s not received whole (%0d frames received)", phase_name, names[f],
                 received.size());
      end
    end
    if (errors != 0)
      foreach (received[k])
        $display("    received %0d: %0d words from %08x, EOF code %0d", k, received[k].size(),
                 received[k].size() > 0 ? received[k][0] : 32'h0, received_eof[k]);
    if (r < received.size()) begin
      errors++;
      $display("  %s: %0d frames received that match no frame in order", phase_name,
               received.size() - r);
    end
    check(errors == 0, $sformatf("%s: every frame arrives once whole and in order", phase_name));
    if (errors != 0)
      foreach (sent[k])
        $display("    sent %0d: %0d words from %08x", k, sent[k].size(), sent[k][0]);
    sent.delete();
    names.delete();
    received.delete();
    received_eof.delete();
    cut_words.delete();
  endtask

  task automatic client_frees();
    if (occupancy > 0) occupancy--;
    rrdy_count = rrdy_count + 8'd1;
  endtask

  // client link control
  task automatic client_link_reset();
    sequence_level = SEQ_LR;
    repeat (200) @(posedge tx_clk);
    sequence_level = SEQ_IDLE;
    repeat (400) @(posedge tx_clk);
  endtask

  task automatic transmit_reset();
    @(posedge tx_clk);
    tx_rst = 1'b1;
    repeat (20) @(posedge tx_clk);
    tx_rst = 1'b0;
  endtask

  task automatic lose_sync_for(input int cycles);
    synced_level = 1'b0;
    repeat (cycles) @(posedge tx_clk);
    synced_level = 1'b1;
  endtask

  // The levels pass two flops in client_tx, so sync dropped in the cycle
  // after a word boundary cuts the next word. Waiting for a count of N stored
  // words therefore cuts the frame after exactly N words.
  task automatic wait_stored(input logic [1:0] phase, input int count);
    do @(negedge tx_clk);
    while (!(tx.phase == phase && (phase == 2'd3 ? tx.resend_index : tx.stored_words) == 10'(count)
             && tx.char_index == 2'd0));
  endtask

  task automatic wait_phase(input logic [1:0] phase);
    do @(negedge tx_clk);
    while (!(tx.phase == phase && tx.char_index == 2'd0));
  endtask

  initial begin
    int seed;
    bit slice_full;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    repeat (3) @(posedge core_clk);
    ptr_rst = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst = 1'b0;
    @(posedge tx_clk);
    tx_rst = 1'b0;
    repeat (40) @(posedge tx_clk);
    client_link_reset();
    check(link_state == 3'd0, "link reaches Active");

    // largest frame cut past word 512, in its stored words, on its CRC word
    // and on its EOF, then sent whole
    begin
      words_t big;
      big = make_frame(528);
      write_frame(big, "largest frame cut four times");
      write_frame(make_frame(3), "frame behind the largest one");
      wait_stored(2'd1, 520);
      lose_sync_for(40);
      wait_stored(2'd3, 515);
      lose_sync_for(40);
      wait_stored(2'd1, 534);
      lose_sync_for(40);
      wait_phase(2'd2);
      lose_sync_for(40);
      repeat (6000) @(posedge tx_clk);
      $display("  cut copies of %p words", cut_words);
      check(cut_words.size() == 4 && cut_words[0] == 520 && cut_words[1] == 515
            && cut_words[2] == 534 && cut_words[3] == 535,
            "cuts fall after 520 data words, 515 stored words, before the CRC word and on the EOF");
      match_deliveries("largest frame");
    end

    // a cut on the first data word, right behind the SOF
    begin
      write_frame(make_frame(10), "frame cut behind its SOF");
      wait_stored(2'd1, 0);
      lose_sync_for(40);
      repeat (1500) @(posedge tx_clk);
      check(cut_words.size() >= 1 && cut_words[0] == 0, "a cut on the first word gives SOF and EOFa");
      match_deliveries("cut behind the SOF");
    end

    // an egress underrun in mid-frame
    begin
      write_frame(make_frame(40), "frame with an underrun");
      write_frame(make_frame(5), "frame behind the underrun");
      wait_stored(2'd1, 17);
      force tx.eg_valid = 1'b0;
      repeat (60) @(posedge tx_clk);
      release tx.eg_valid;
      repeat (2000) @(posedge tx_clk);
      check(cut_words.size() >= 1, "an underrun cuts the frame with EOFa");
      match_deliveries("underrun");
    end

    // One credit, and the R_RDY for the cut copy is lost while our receiver
    // is out of sync. The resend must wait for the re-base of the Link Reset
    // that the credit stall starts, and the frame behind for an R_RDY.
    begin
      int frames_before;
      bb_credit = 8'd1;
      client_link_reset();
      write_frame(make_frame(30), "frame cut with one credit");
      write_frame(make_frame(4), "frame behind it with one credit");
      wait_stored(2'd1, 12);
      lose_sync_for(40);
      repeat (1000) @(posedge tx_clk);
      check(received.size() == 1 && received_eof[0] == EOF_A,
            "with one credit and no R_RDY the cut frame is not sent again at once");
      while (link_state != 3'd1) @(posedge tx_clk);
      sequence_level = SEQ_LRR;
      repeat (200) @(posedge tx_clk);
      sequence_level = SEQ_IDLE;
      repeat (1500) @(posedge tx_clk);
      frames_before = received.size();
      check(frames_before == 2 && received_eof[1] == EOF_T,
            "the cut frame goes again on the credit of the Link Reset");
      client_frees();
      repeat (800) @(posedge tx_clk);
      check(received.size() == 3, "the frame behind follows the client's R_RDY");
      client_frees();
      repeat (200) @(posedge tx_clk);
      write_frame(make_frame(4), "first of two frames on one credit");
      write_frame(make_frame(4), "second of two frames on one credit");
      repeat (1500) @(posedge tx_clk);
      check(received.size() == 4, "a second frame waits while the client holds one");
      client_frees();
      repeat (800) @(posedge tx_clk);
      client_frees();
      $display("  one credit: %0d SOFs past the credit", credit_excess);
      check(credit_excess == 0, "the client never holds more frames than its BB_Credit");
      match_deliveries("one credit");
      bb_credit = 8'd200;
    end

    // A transmit reset with no frame started or cut must lose nothing. The
    // frames wait behind a Link Reset from the client.
    begin
      sequence_level = SEQ_LR;
      repeat (200) @(posedge tx_clk);
      write_frame(make_frame(14), "first frame waiting through a transmit reset");
      write_frame(make_frame(14), "second frame waiting through a transmit reset");
      repeat (400) @(posedge core_clk);
      transmit_reset();
      repeat (200) @(posedge tx_clk);
      sequence_level = SEQ_IDLE;
      repeat (3000) @(posedge tx_clk);
      check(link_state == 3'd0, "link back in Active after the transmit reset");
      match_deliveries("transmit reset between frames");
    end

    // A transmit reset while a frame cut on its EOF waits loses that frame
    // only, and the frame behind it arrives.
    begin
      write_frame(make_frame(20), "frame cut on its EOF before a transmit reset");
      write_frame(make_frame(14), "frame behind the lost one");
      write_frame(make_frame(14), "third frame");
      wait_phase(2'd2);
      sequence_level = SEQ_LR;
      repeat (300) @(posedge tx_clk);
      transmit_reset();
      repeat (200) @(posedge tx_clk);
      sequence_level = SEQ_IDLE;
      repeat (3000) @(posedge tx_clk);
      match_deliveries("transmit reset with a cut frame waiting", 0);
    end

    // A transmit reset in mid-frame loses that frame only
    begin
      write_frame(make_frame(60), "frame being sent at a transmit reset");
      write_frame(make_frame(14), "frame behind the one reset");
      write_frame(make_frame(14), "third frame after a transmit reset in mid-frame");
      wait_stored(2'd1, 30);
      transmit_reset();
      client_link_reset();
      repeat (3000) @(posedge tx_clk);
      match_deliveries("transmit reset in mid-frame", 0);
    end

    // A login frame whose first two rows wait in the slice, with the rewrite
    // under way in the reader, must come through a transmit reset whole and
    // rewritten.
    begin
      words_t login;
      sequence_level = SEQ_LR;
      repeat (200) @(posedge tx_clk);
      login = make_login(29);
      write_frame(login, "login frame half in the slice at a transmit reset");
      sent[sent.size() - 1] = rewritten(login);
      write_frame(make_frame(6), "frame behind the login frame");
      repeat (400) @(posedge core_clk);
      slice_full = eg_tx_valid && slice.spare_valid && eg_tx_meta[7] && egress.reader.rewrite;
      transmit_reset();
      repeat (200) @(posedge tx_clk);
      sequence_level = SEQ_IDLE;
      repeat (3000) @(posedge tx_clk);
      check(slice_full, "login frame rows 0 and 1 in the slice at the transmit reset");
      match_deliveries("login frame through a transmit reset");
    end

    check(idle_at_pointer_release && taken_in_reset == 0,
          "slice idle when ptr_rst ends, no row taken in a transmit reset");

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
