// Egress buffer testbench: commit and drop, overflow, accounting, BB_Credit rewrite, login row mark
module tb_egress_buffer;
  import ilish_pkg::*;
  import fc_pkg::*;

  // two unrelated clocks
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  always #5.55 core_clk = ~core_clk;
  always #4.7 tx_clk = ~tx_clk;

  logic         core_rst = 1'b1;
  logic         tx_rst = 1'b1;
  logic         ptr_rst = 1'b1;
  logic         wr_valid = 1'b0;
  logic [127:0] wr_row = '0;
  logic         wr_first = 1'b0;
  logic         wr_last = 1'b0;
  logic [3:0]   wr_sof = '0;
  logic [2:0]   wr_eof = '0;
  logic [1:0]   wr_status = '0;
  logic [1:0]   wr_last_words_m1 = '0;
  logic         wr_abandon = 1'b0;
  logic         done;
  logic         good;
  logic         frame_committed;
  logic [9:0]   freed_rows;
  logic [9:0]   rows_used;
  logic [3:0]   advertised_credit = 4'd6;
  logic         rd_valid;
  logic [127:0] rd_row;
  logic [15:0]  rd_meta;
  logic         rd_ready;

  logic         crc_good;

  // the shared check, on a lane other than client 0
  frame_check crc_check (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .row_valid         ({2'b00, wr_valid, 5'b00000}),
    .row_data          (wr_row),
    .row_first         (wr_first),
    .row_last          (wr_last),
    .row_last_words_m1 (wr_last_words_m1),
    .crc_good          (crc_good)
  );

  egress_buffer dut (.committed(frame_committed), .*);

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
  class Frame;
    logic [31:0] words [$];     // header, payload and CRC field as written
    logic [31:0] expect_words [$];
    logic [3:0]  sof;
    logic [2:0]  eof;
    logic [1:0]  status;
    bit          expect_commit;
    bit          expect_good;
    bit          rewritten;
    int          credit;
    int          id;
    realtime     done_time;
  endclass

  function automatic logic [31:0] crc_of(input logic [31:0] words [$], input int count);
    logic [31:0] c;
    c = CRC32_INIT;
    for (int k = 0; k < count; k++) c = crc32_word(c, words[k]);
    return crc32_field(c);
  endfunction

  int frame_ids = 0;

  // r_ctl, command and credit go in header word 0 and payload words 0 and 1
  function automatic Frame make_frame(input logic [7:0] r_ctl, input logic [7:0] command,
                                      input int payload_words, input bit bad_crc = 1'b0,
                                      input logic [1:0] status = ST_GOOD,
                                      input logic [2:0] eof = EOF_T, input int own_credit = -1);
    Frame f;
    int   total;
    bit   request;
    bit   reply;
    f = new();
    f.id = frame_ids++;
    f.sof = SOF_N3;
    f.eof = eof;
    f.status = status;
    f.words.push_back({r_ctl, 24'($urandom())});
    for (int k = 1; k < 6; k++) f.words.push_back($urandom());
    for (int k = 0; k < payload_words; k++) begin
      logic [31:0] word;
      word = $urandom();
      if (k == 0) word = {command, 24'h000000};
      if (k == 1) word = {16'h2020, $urandom_range(2) == 0 ? 16'($urandom_range(600))
                                                          : 16'($urandom_range(16))};
      if (k == 1 && own_credit >= 0) word[15:0] = 16'(own_credit);
      f.words.push_back(word);
    end
    total = f.words.size() + 1;
    f.words.push_back(crc_of(f.words, f.words.size()));
    if (bad_crc) begin
      int at;
      at = total - 1 - $urandom_range(total - 1);
      f.words[at] = f.words[at] ^ 32'h0000_0100;
    end

    f.expect_commit = status == ST_GOOD && eof != EOF_A && !bad_crc;
    f.expect_good = !(status == ST_GOOD && eof != EOF_A && bad_crc);

    // the rewrite, worked out from scratch
    request = r_ctl == 8'h22 && total >= 9
              && (command == 8'h04 || command == 8'h03 || command == 8'h51 || command == 8'h50);
    reply = r_ctl == 8'h23 && command == 8'h02 && total >= 36;
    f.rewritten = request || reply;
    f.expect_words = f.words;
    return f;
  endfunction

  // The rewrite uses the credit in force when the frame is written, or the
  // frame's own BB_Credit where that is smaller, and never less than 1.
  function automatic void apply_rewrite(Frame f, input logic [3:0] advertised);
    int total;
    total = f.words.size();
    f.expect_words = f.words;
    if (f.rewritten) begin
      logic [31:0] word;
      int own;
      word = f.expect_words[7];
      own = int'(word[15:0]);
      f.credit = own < int'(advertised) ? own : int'(advertised);
      if (f.credit < 1) f.credit = 1;
      word[15:0] = 16'(f.credit);
      f.expect_words[7] = word;
      f.expect_words[total - 1] = crc_of(f.expect_words, total - 1);
    end
  endfunction

  // write side
  int   core_cycle = 0;
  int   rows_presented = 0;
  int   sent_rows = 0;            // rows since the last core reset, as a sender counts
  bit   done_expected [int];
  bit   good_expected [int];
  int   done_errors = 0;
  int   dones_seen = 0;
  Frame committed [$];            // in commit order, for the reader
  Frame done_order [$];           // frames awaiting their done pulse
  int   gap_percent = 30;
  bit   dropped_row = 1'b0;        // a row the buffer must discard without a check
  bit   ignore_credit = 1'b0;      // write past the space, as a drifted credit count would

  always @(posedge core_clk) core_cycle++;

  // check done and good in every cycle
  always @(negedge core_clk) begin
    if (!core_rst) begin
      if (done_expected.exists(core_cycle)) begin
        if (!done || good != good_expected[core_cycle]) begin
          done_errors++;
          $display("%t done %0d good %0d expected good %0d", $realtime, done, good,
                   good_expected[core_cycle]);
        end
        if (done_order.size() != 0) begin
          Frame f;
          f = done_order.pop_front();
          f.done_time = $realtime;
          if (f.expect_commit) committed.push_back(f);
          if (frame_committed != f.expect_commit) begin
            done_errors++;
            $display("%t committed %0d expected %0d", $realtime, frame_committed, f.expect_commit);
          end
        end
        dones_seen++;
        done_expected.delete(core_cycle);
      end else if (done || frame_committed) begin
        done_errors++;
        $display("%t unexpected done", $realtime);
      end
      if (wr_valid && wr_last && !dropped_row) begin
        done_expected[core_cycle + 2] = 1'b1;
        good_expected[core_cycle + 2] = done_order[$].expect_good;
      end
    end
  end

  task automatic core_tick();
    @(posedge core_clk);
    #1;
  endtask

  // wait for room as a sender would: sent - freed stays at most 512
  task automatic wait_credit();
    int waited;
    waited = 0;
    while (((sent_rows - int'(freed_rows)) & 1023) >= 512) begin
      wr_valid = 1'b0;
      wr_abandon = 1'b0;
      core_tick();
      waited++;
      if (waited == 100000) begin
        check(1'b0, "credit returns to the sender");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
    end
  endtask

  task automatic put_row(input logic [127:0] row, input bit first, input bit last,
                         input logic [3:0] sof, input logic [2:0] eof, input logic [1:0] status,
                         input logic [1:0] words_m1, input bit abandon = 1'b0);
    if (!ignore_credit) wait_credit();
    while ($urandom_range(99) < gap_percent) begin
      wr_valid = 1'b0;
      wr_abandon = 1'b0;
      core_tick();
    end
    wr_valid = 1'b1;
    wr_row = row;
    wr_first = first;
    wr_last = last;
    wr_sof = first ? sof : 4'($urandom());
    wr_eof = last ? eof : 3'($urandom());
    wr_status = last ? status : 2'($urandom());
    wr_last_words_m1 = last ? words_m1 : 2'($urandom());
    wr_abandon = abandon;
    rows_presented++;
    sent_rows++;
    core_tick();
    wr_valid = 1'b0;
    wr_abandon = 1'b0;
    dropped_row = 1'b0;
  endtask

  // rows of a frame; stop_after cuts it short (rows written before an abandon)
  task automatic write_frame(Frame f, input int stop_after = -1, input bit abandon_with_next = 1'b0);
    int total;
    int rows;
    total = f.words.size();
    rows = (total + 3) / 4;
    if (stop_after < 0) begin
      apply_rewrite(f, advertised_credit);
      done_order.push_back(f);
    end
    for (int r = 0; r < rows; r++) begin
      logic [127:0] row;
      bit last;
      if (stop_after >= 0 && r == stop_after) break;
      row = {$urandom(), $urandom(), $urandom(), $urandom()};
      for (int k = 0; k < 4; k++)
        if (4 * r + k < total) row[32*k +: 32] = f.words[4*r + k];
      last = r == rows - 1;
      put_row(row, r == 0, last, f.sof, f.eof, f.status, 2'((total - 1) % 4),
              r == 0 && abandon_with_next);
    end
  endtask

  task automatic abandon_now();
    wr_valid = 1'b0;
    wr_abandon = 1'b1;
    core_tick();
    wr_abandon = 1'b0;
  endtask

  // read side
  int   tx_errors = 0;
  int   frames_read = 0;
  int   rewrites_read = 0;
  int   visibility_errors = 0;
  int   ready_percent = 70;
  bit   resync_reader = 1'b0;
  logic [31:0] got_words [$];
  int   got_rows = 0;
  logic [15:0] got_first_meta;
  logic [15:0] got_last_meta;
  bit   got_marks [$];
  realtime first_offer_time;
  bit   offered_in_frame = 1'b0;

  // The transmitter takes no row while it is in reset. The egress buffer
  // has no transmit reset of its own.
  bit   ready_draw = 1'b0;

  always @(posedge tx_clk) begin
    #1;
    ready_draw = $urandom_range(99) < ready_percent;
  end

  assign rd_ready = ready_draw && !tx_rst;

  // A transmit reset loses the rows of the frame that the transmitter had
  // taken. The rest of that frame must still be offered, row for row, and
  // the transmitter drops it.
  bit   reading = 1'b0;
  int   frames_cut = 0;
  bit   tx_rst_seen = 1'b0;
  Frame cut_frame;
  int   cut_next_row = 0;
  int   rows_after_cut = 0;
  int   rest_errors = 0;

  // Read side bit 11 marks row 1 of a rewritten login frame, the row that
  // carries the new BB_Credit, and no other row.
  int          marks_read = 0;
  int          mark_errors = 0;
  logic [15:0] last_mark_credit = '0;

  function automatic void check_mark(Frame f, input int row, input bit mark);
    if (mark != (f.rewritten && row == 1)) begin
      mark_errors++;
      if (mark_errors <= 5)
        $display("%t frame %0d row %0d login mark %0d, rewritten %0d", $realtime, f.id, row, mark,
                 f.rewritten);
    end
  endfunction

  task automatic rest_of_cut_frame();
    int total;
    total = cut_frame.expect_words.size();
    for (int k = 0; k < 4; k++)
      if (4 * cut_next_row + k < total
          && rd_row[32*k +: 32] !== cut_frame.expect_words[4*cut_next_row + k]) begin
        rest_errors++;
        $display("frame %0d row %0d offered wrong after a transmit reset", cut_frame.id,
                 cut_next_row);
        break;
      end
    if (rd_meta[8] != (cut_next_row == (total + 3) / 4 - 1)) rest_errors++;
    check_mark(cut_frame, cut_next_row, rd_meta[11]);
    cut_next_row++;
    rows_after_cut++;
  endtask

  always @(negedge tx_clk) begin
    if (tx_rst && !tx_rst_seen && reading) begin
      cut_frame = committed.pop_front();
      cut_next_row = got_rows;
      frames_cut++;
      reading = 1'b0;
      offered_in_frame = 1'b0;
      resync_reader = 1'b1;
    end
    tx_rst_seen = tx_rst;
    if (rd_valid && !offered_in_frame && rd_meta[7]) begin
      offered_in_frame = 1'b1;
      first_offer_time = $realtime;
    end
    if (rd_valid && rd_ready) begin
      if (rd_meta[15:12] != 4'd0) tx_errors++;
      if (resync_reader && !rd_meta[7]) begin
        rest_of_cut_frame();
      end else begin
        if (resync_reader && cut_next_row != (cut_frame.expect_words.size() + 3) / 4) begin
          rest_errors++;
          $display("frame %0d ended after %0d rows at a transmit reset", cut_frame.id,
                   cut_next_row);
        end
        resync_reader = 1'b0;
        if (rd_meta[7]) begin
          reading = 1'b1;
          got_words.delete();
          got_marks.delete();
          got_rows = 0;
          got_first_meta = rd_meta;
        end
        for (int k = 0; k < 4; k++) got_words.push_back(rd_row[32*k +: 32]);
        got_marks.push_back(rd_meta[11]);
        if (rd_meta[11]) last_mark_credit = rd_row[111:96];
        got_rows++;
        if (rd_meta[8]) begin
          got_last_meta = rd_meta;
          finish_frame();
        end
      end
    end
  end

  task automatic finish_frame();
    Frame f;
    int   total;
    bit   ok;
    offered_in_frame = 1'b0;
    reading = 1'b0;
    if (committed.size() == 0) begin
      tx_errors++;
      $display("frame read with none committed");
      return;
    end
    f = committed.pop_front();
    total = f.expect_words.size();
    ok = got_rows == (total + 3) / 4 && got_first_meta[3:0] == f.sof && got_first_meta[7]
         && got_last_meta[6:4] == f.eof && got_last_meta[10:9] == 2'((total - 1) % 4);
    for (int k = 0; k < total && ok; k++)
      if (got_words[k] !== f.expect_words[k]) ok = 1'b0;
    // the client side check: CRC over what was read
    if (ok && got_words[total - 1] !== crc_of(got_words, total - 1)) ok = 1'b0;
    if (!ok) begin
      tx_errors++;
      $display("frame %0d read wrong (%0d rows)", f.id, got_rows);
    end
    if (first_offer_time <= f.done_time) visibility_errors++;
    foreach (got_marks[r]) check_mark(f, r, got_marks[r]);
    if (f.rewritten && got_marks.size() > 1 && got_marks[1]) marks_read++;
    frames_read++;
    if (f.rewritten) rewrites_read++;
  endtask

  // stimulus tasks
  task automatic drain(input int limit_cycles = 200000);
    int waited;
    waited = 0;
    while ((committed.size() != 0 || done_order.size() != 0) && waited < limit_cycles) begin
      core_tick();
      waited++;
    end
    repeat (40) core_tick();
  endtask

  Frame last_frame;

  task automatic send(input logic [7:0] r_ctl, input logic [7:0] command, input int payload,
                      input bit bad_crc = 1'b0, input logic [1:0] status = ST_GOOD,
                      input logic [2:0] eof = EOF_T, input int own_credit = -1);
    last_frame = make_frame(r_ctl, command, payload, bad_crc, status, eof, own_credit);
    write_frame(last_frame);
  endtask

  int good_count;
  int bad_count;

  always @(negedge core_clk) begin
    if (done) begin
      if (good) good_count++;
      else      bad_count++;
    end
  end

  initial begin
    int seed;
    int goods_before;
    int bads_before;
    int used_max;
    int reads_before;
    int rewrites_before;
    int marks_before;
    bit ok;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    good_count = 0;
    bad_count = 0;

    repeat (3) core_tick();
    ptr_rst = 1'b0;
    core_rst = 1'b0;
    tx_rst = 1'b0;
    repeat (3) core_tick();

    // plain frames, good CRC
    for (int k = 0; k < 20; k++) send(8'h06, 8'h01, $urandom_range(0, 528));
    drain();
    check(frames_read == 20 && tx_errors == 0, "20 good frames read in order and intact");
    check(done_errors == 0 && dones_seen == 20, "done and good two cycles after the last row");

    // bad CRC, bad ingress status, EOFa
    goods_before = good_count;
    bads_before = bad_count;
    send(8'h06, 8'h01, 40, 1'b1);
    send(8'h06, 8'h01, 3, 1'b1);
    send(8'h06, 8'h01, 40, 1'b0, ST_CRC);
    send(8'h06, 8'h01, 40, 1'b0, ST_ABORTED);
    send(8'h06, 8'h01, 40, 1'b0, ST_GOOD, EOF_A);
    send(8'h06, 8'h01, 40, 1'b1, ST_CODE);
    send(8'h06, 8'h01, 12);
    drain();
    check(bad_count - bads_before == 2 && good_count - goods_before == 5,
          "CRC failures report good low, bad ingress and EOFa report good high");
    check(frames_read == 21 && tx_errors == 0 && done_errors == 0,
          "only the good frame reaches the read side");

    // abandon mid-frame, alone and with the next first row, and an implicit one
    last_frame = make_frame(8'h06, 8'h01, 100);
    write_frame(last_frame, 5);
    abandon_now();
    send(8'h06, 8'h01, 9);
    last_frame = make_frame(8'h06, 8'h01, 100);
    write_frame(last_frame, 3);
    send(8'h06, 8'h01, 30);    // its first row drops the open frame
    last_frame = make_frame(8'h06, 8'h01, 60);
    write_frame(last_frame, 2);
    last_frame = make_frame(8'h06, 8'h01, 20);
    write_frame(last_frame, -1, 1'b1);
    drain();
    check(frames_read == 24 && tx_errors == 0 && done_errors == 0,
          "abandoned frames are dropped without a done, the next ones are kept");

    // rows after an abandon that belong to no frame are discarded
    last_frame = make_frame(8'h06, 8'h01, 30);
    write_frame(last_frame, 3);
    abandon_now();
    for (int r = 3; r < 10; r++) begin
      dropped_row = r == 9;
      put_row({4{$urandom()}}, 1'b0, r == 9, 4'd0, EOF_T, ST_GOOD, 2'd0);
    end
    send(8'h06, 8'h01, 11);
    drain();
    check(frames_read == 25 && tx_errors == 0 && done_errors == 0,
          "rows of an abandoned frame arriving later are discarded");

    // login frames toward the client
    reads_before = frames_read;
    rewrites_before = rewrites_read;
    advertised_credit = 4'd6;
    send(8'h22, 8'h04, 29);     // FLOGI
    send(8'h22, 8'h03, 29);     // PLOGI
    advertised_credit = 4'd9;
    send(8'h22, 8'h51, 29);     // FDISC
    send(8'h22, 8'h50, 29);     // PDISC
    send(8'h23, 8'h02, 29);     // LS_ACC, 116-byte payload
    send(8'h23, 8'h02, 100);    // LS_ACC, long payload
    send(8'h23, 8'h02, 28);     // LS_ACC, 112 bytes: not rewritten
    send(8'h23, 8'h02, 4);      // LS_ACC to a short request
    send(8'h22, 8'h05, 29);     // LOGO
    send(8'h06, 8'h04, 29);     // FCP frame with 0x04 in its first payload word
    send(8'h22, 8'h04, 1);      // FLOGI too short to hold payload word 1
    send(8'h22, 8'h04, 2);      // FLOGI whose CRC is alone in the last row
    send(8'h23, 8'h02, 30);     // LS_ACC, 9 full rows and one more word
    drain();
    check(frames_read - reads_before == 13 && rewrites_read - rewrites_before == 8
          && tx_errors == 0,
          "login frames rewritten to the smaller of the advertised credit and their own, with a good CRC");

    // the same FLOGI with a bad CRC stays bad after the rewrite
    bads_before = bad_count;
    send(8'h22, 8'h04, 29, 1'b1);
    send(8'h23, 8'h02, 29, 1'b1);
    send(8'h22, 8'h04, 29);
    drain();
    check(bad_count - bads_before == 2 && frames_read - reads_before == 14 && tx_errors == 0,
          "FLOGI and LS_ACC with a bad CRC fail the check and are not delivered");

    // The marked row carries the credit written into each login frame. A
    // frame that is not rewritten, or not committed, has no mark.
    advertised_credit = 4'd6;
    marks_before = marks_read;
    send(8'h22, 8'h04, 29, 1'b0, ST_GOOD, EOF_T, 2);
    drain();
    ok = last_mark_credit == 16'd2 && last_frame.expect_words[7][15:0] == 16'd2;
    send(8'h22, 8'h03, 29, 1'b0, ST_GOOD, EOF_T, 0);
    drain();
    ok = ok && last_mark_credit == 16'd1 && last_frame.expect_words[7][15:0] == 16'd1;
    advertised_credit = 4'd4;
    send(8'h23, 8'h02, 29, 1'b0, ST_GOOD, EOF_T, 9);
    drain();
    ok = ok && last_mark_credit == 16'd4 && marks_read - marks_before == 3;
    send(8'h23, 8'h02, 28, 1'b0, ST_GOOD, EOF_T, 2);
    send(8'h22, 8'h04, 29, 1'b1, ST_GOOD, EOF_T, 2);
    send(8'h22, 8'h04, 1, 1'b0, ST_GOOD, EOF_T, 2);
    drain();
    ok = ok && last_mark_credit == 16'd4 && marks_read - marks_before == 3;
    advertised_credit = 4'd6;
    send(8'h22, 8'h51, 29, 1'b0, ST_GOOD, EOF_T, 16'h0103);
    drain();
    ok = ok && last_mark_credit == 16'd6;
    send(8'h22, 8'h50, 29, 1'b0, ST_GOOD, EOF_T, 5);
    drain();
    ok = ok && last_mark_credit == 16'd5 && marks_read - marks_before == 5;
    check(ok && tx_errors == 0 && mark_errors == 0,
          "marked row carries 2 and 1 for own 2 and 0 at advertised 6, 4 for own 9 at 4, 6 for 259, no mark on the others");

    // random traffic with back-to-back rows and a slow client
    gap_percent = 5;
    ready_percent = 40;
    used_max = 0;
    for (int k = 0; k < 300; k++) begin
      int kind;
      kind = $urandom_range(9);
      if ($urandom_range(49) == 0) advertised_credit = 4'($urandom());
      case (kind)
        0: send(8'h22, 8'h04, $urandom_range(0, 40), $urandom_range(5) == 0);
        1: send(8'h23, 8'h02, $urandom_range(20, 40), $urandom_range(5) == 0);
        2: send(8'h06, 8'h01, $urandom_range(0, 528), $urandom_range(5) == 0,
                2'($urandom_range(3)));
        3: begin
          last_frame = make_frame(8'h06, 8'h01, $urandom_range(10, 200));
          write_frame(last_frame, $urandom_range(1, 3), 1'b0);
          if ($urandom_range(1)) abandon_now();
        end
        default: send(8'h06, 8'h01, $urandom_range(0, 60));
      endcase
      if (int'(rows_used) > used_max) used_max = int'(rows_used);
    end
    drain();
    $display("random: %0d frames read, %0d rewritten, most rows in use %0d", frames_read,
             rewrites_read, used_max);
    check(tx_errors == 0 && done_errors == 0, "random traffic read intact and checked on time");

    // fill to the limit with the client stopped
    ready_percent = 0;
    gap_percent = 0;
    for (int k = 0; k < 16; k++) send(8'h06, 8'h01, 121);   // 32 rows each
    repeat (200) core_tick();
    ok = int'(rows_used) == 512;
    $display("stopped client: %0d rows in use, %0d written", rows_used, rows_presented);
    ready_percent = 70;
    gap_percent = 30;
    drain();
    check(ok && tx_errors == 0 && done_errors == 0, "buffer fills to 512 rows and drains intact");
    check(visibility_errors == 0, "no frame is offered before its check is done");

    // accounting after draining
    repeat (100) core_tick();
    check(int'(freed_rows) == (sent_rows & 1023) && rows_used == 10'd0,
          "freed rows equal written rows after draining, none in use");

    // Frames written past the space with the client stopped. At 509 rows a
    // 5-row frame has room for 3 rows. Its drop gives the 3 rows back, so a
    // 3-row frame then fills the buffer exactly, and the next 3-row frame has
    // no room at all. The two that overflow are good frames that must be
    // dropped, reported bad and counted as freed.
    reads_before = frames_read;
    bads_before = bad_count;
    ready_percent = 0;
    gap_percent = 0;
    for (int k = 0; k < 15; k++) send(8'h06, 8'h01, 121);   // 32 rows each
    send(8'h06, 8'h01, 109);                                // 29 rows
    repeat (200) core_tick();
    ok = int'(rows_used) == 509;
    ignore_credit = 1'b1;
    last_frame = make_frame(8'h06, 8'h01, 13);              // 5 rows
    last_frame.expect_good = 1'b0;
    last_frame.expect_commit = 1'b0;
    write_frame(last_frame);
    send(8'h06, 8'h01, 5);                                  // 3 rows, fits
    last_frame = make_frame(8'h06, 8'h01, 5);               // 3 rows, no room
    last_frame.expect_good = 1'b0;
    last_frame.expect_commit = 1'b0;
    write_frame(last_frame);
    ignore_credit = 1'b0;
    repeat (20) core_tick();
    ok = ok && int'(rows_used) == 512;
    $display("past the space: %0d rows in use, %0d frames reported bad", rows_used,
             bad_count - bads_before);
    check(ok && bad_count - bads_before == 2 && done_errors == 0,
          "frames written past the space are dropped and reported bad");
    ready_percent = 70;
    gap_percent = 30;
    drain();
    repeat (100) core_tick();
    check(frames_read - reads_before == 17 && tx_errors == 0 && done_errors == 0
          && int'(freed_rows) == (sent_rows & 1023) && rows_used == 10'd0,
          "the frames before them arrive and their rows come back as freed");

    // core reset in the middle of a frame
    ready_percent = 0;
    send(8'h06, 8'h01, 60);
    send(8'h06, 8'h01, 60);
    repeat (100) core_tick();
    last_frame = make_frame(8'h06, 8'h01, 200);
    write_frame(last_frame, 10);
    core_rst = 1'b1;
    repeat (3) core_tick();
    core_rst = 1'b0;
    sent_rows = 0;
    core_tick();
    core_tick();
    check(rows_used == 10'd34 && int'(freed_rows) == 1024 - 34,
          "core reset keeps the committed frames and rebases the counts on them");
    ready_percent = 70;
    send(8'h22, 8'h04, 29);
    drain();
    repeat (100) core_tick();
    check(tx_errors == 0 && done_errors == 0 && int'(freed_rows) == sent_rows && rows_used == 0,
          "after a core reset the kept frames and new ones are read, counts return to zero");

    // Transmit resets in mid-traffic. The first lands after row 0 of a login
    // frame has been taken, with the rewrite under way, and the second right
    // after a frame has been read, where nothing is cut.
    gap_percent = 10;
    fork
      begin
        for (int k = 0; k < 30; k++)
          if (k % 3 == 0) send(8'h22, 8'h04, 29);
          else            send(8'h06, 8'h01, $urandom_range(20, 100));
      end
      begin
        int read_count;
        while (!(reading && got_rows == 1 && committed.size() != 0 && committed[0].rewritten))
          @(posedge tx_clk);
        #2;
        tx_rst = 1'b1;
        repeat (50) @(posedge tx_clk);
        #2;
        tx_rst = 1'b0;
        read_count = frames_read;
        while (frames_read == read_count) @(posedge tx_clk);
        #2;
        tx_rst = 1'b1;
        repeat (50) @(posedge tx_clk);
        #2;
        tx_rst = 1'b0;
      end
    join
    drain();
    $display("after transmit reset: %0d frames read, %0d cut by the reset, %0d rows offered after the cut, %0d left committed",
             frames_read, frames_cut, rows_after_cut, committed.size());
    repeat (100) core_tick();
    check(frames_cut == 1 && rows_after_cut > 0 && rest_errors == 0 && tx_errors == 0
          && committed.size() == 0 && int'(freed_rows) == sent_rows && rows_used == 0,
          "through transmit resets every row waits, only rows already taken are lost");

    $display("login marks: %0d rewritten frames read with row 1 marked, %0d mark errors", marks_read,
             mark_errors);
    check(mark_errors == 0 && marks_read > 20,
          "rd_meta bit 11 marks row 1 of exactly the rewritten login frames, through core and transmit resets");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
