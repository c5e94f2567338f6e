// Fresh resync words of line_tx_framer when the bundle turns fresh at every phase of the rotation
`timescale 1ps / 1ps

module tb_line_fresh;

  import ilish_pkg::*;
  import line_pkg::*;

  // checks
  typedef enum int {
    CHK_FRAMING,
    CHK_CONTENTS,
    CHK_FRESH_SEQ,
    CHK_FIRST_CYCLE,
    CHK_TAGS,
    CHK_COUNT
  } check_e;

  string check_name [CHK_COUNT] = '{
    "markers, CRC-8 and the client rotation of the credit slots",
    "every credit word shows a bundle version of its client from the cycles it was built in",
    "every fresh credit word carries the tx_seq of the bundle version it shows",
    "every client's word was built in the first cycle its bundle showed fresh",
    "every tag left before its client turned fresh"
  };

  int check_pass [CHK_COUNT];
  int check_fail [CHK_COUNT];

  function automatic void check(check_e which, bit ok, string message);
    if (ok) begin
      check_pass[which]++;
    end else begin
      check_fail[which]++;
      if (check_fail[which] <= 10) $display("%t FAIL %s: %s", $realtime, check_name[which], message);
    end
  endfunction

  // line clock, 125 MHz
  logic clk = 1'b0;
  always #4000 clk = ~clk;

  logic rst     = 1'b1;
  logic ptr_rst = 1'b1;

  // cell FIFO model, first word fall through
  cell_entry_t fifo_q [$];
  logic        cell_valid = 1'b0;
  cell_entry_t cell_entry = '0;
  logic [9:0]  cell_used  = '0;
  logic        cell_pop;

  credit_info_t info [CLIENTS];
  rowcnt_t      sent_rows [CLIENTS];
  logic [63:0]  line_word;

  initial for (int c = 0; c < CLIENTS; c++) begin
    info[c]      = '0;
    sent_rows[c] = '0;
  end

  line_tx_framer u_framer (
    .clk        (clk),
    .rst        (rst),
    .ptr_rst    (ptr_rst),
    .flush      (1'b0),
    .cell_valid (cell_valid),
    .cell_entry (cell_entry),
    .cell_used  (cell_used),
    .cell_pop   (cell_pop),
    .credit_info(info),
    .sent_rows  (sent_rows),
    .enable     (1'b1),
    .line_word  (line_word)
  );

  always @(posedge clk) begin
    if (cell_pop) void'(fifo_q.pop_front());
    cell_valid <= fifo_q.size() != 0;
    cell_entry <= fifo_q.size() != 0 ? fifo_q[0] : '0;
    cell_used  <= 10'(fifo_q.size());
  end

  // one-cell frames of one word
  int tags_made = 0;
  int tags_seen = 0;

  function automatic void make_frame(int client, seq_t seq, epoch_t epoch);
    tag_t        tag;
    cell_entry_t entry;
    sent_rows[client] = sent_rows[client] + rowcnt_t'(1);
    tag          = '0;
    tag.wtype    = LW_TAG;
    tag.client   = client_t'(client);
    tag.seq      = seq;
    tag.sof      = 4'(SOF_N3);
    tag.last     = 1'b1;
    tag.eof      = 3'(EOF_T);
    tag.words_m1 = '0;
    tag.rows     = sent_rows[client];
    tag.epoch    = epoch;
    entry        = '0;
    entry.kind   = CE_TAG;
    entry.data[63:0] = tag;
    fifo_q.push_back(entry);
    entry          = '0;
    entry.kind     = CE_ROW;
    entry.last_row = 1'b1;
    entry.data     = {$urandom, $urandom, $urandom, $urandom};
    fifo_q.push_back(entry);
    tags_made++;
  endfunction

  // bundle history, one entry a cycle
  localparam int HISTORY = 16;

  longint       cycle = 0;
  credit_info_t shown [HISTORY][CLIENTS];
  bit           first_fresh [HISTORY][CLIENTS];
  credit_info_t previous [CLIENTS];

  initial for (int c = 0; c < CLIENTS; c++) previous[c] = '0;

  // The fresh versions wait in turn_fresh and are loaded at the edge that
  // ends the cycle in which the framer's position has the phase. The load
  // is made here and not in the sequence below, because a process resumed
  // by an edge may see the framer's registers before or after that edge.
  credit_info_t turn_fresh [CLIENTS];
  bit           armed = 1'b0;
  int           phase_now = -1;

  always @(posedge clk) begin
    if (armed && u_framer.position[7:0] == 8'(phase_now)) begin
      for (int c = 0; c < CLIENTS; c++) info[c] <= turn_fresh[c];
      armed = 1'b0;
    end
  end

  // Decoder of the far end. The framer builds a word from the bundle of one
  // cycle and puts it on line_word three cycles later. The word is matched
  // against the versions shown from two cycles before to one after that
  // cycle, so that a change of the framer's pipeline alone fails no check.
  localparam int BUILD_LAG = 3;

  bit          synced = 1'b0;
  int          position;
  logic [30:0] scrambler;
  int          words_left = 0;
  int          fresh_words [CLIENTS];
  int          first_cycle_words [CLIENTS];

  initial for (int c = 0; c < CLIENTS; c++) begin
    fresh_words[c]       = 0;
    first_cycle_words[c] = 0;
  end

  function automatic bit same_fields(credit_info_t version, credit_t word);
    return version.resync == word.resync && version.fresh == word.fresh
           && version.rx_next == word.rx_next && version.rx_epoch == word.rx_epoch
           && version.rx_freed == word.rx_freed && version.far_fresh == word.far_fresh
           && (word.resync == RESYNC_NONE || version.tx_epoch == word.tx_epoch);
  endfunction

  function automatic void credit_word(credit_t word, longint built);
    int     client;
    int     found;
    longint at;
    string  kind;
    client = int'(word.client);
    found  = -1;
    for (int back = -1; back <= 2 && found < 0; back++) begin
      at = built - longint'(back);
      if (same_fields(shown[at % HISTORY][client], word)) found = int'(at % HISTORY);
    end
    check(CHK_CONTENTS, found >= 0,
          $sformatf("client %0d word %h matches no bundle version near cycle %0d", client, word, built));
    if (found < 0 || !word.fresh) return;

    fresh_words[client]++;
    kind = word.resync == RESYNC_REQ ? "request" : "acknowledge";
    check(CHK_FRESH_SEQ, word.tx_seq == shown[found][client].tx_seq,
          $sformatf("client %0d at phase %0d (%0d cycles after its slot): fresh %s word with tx_seq %0d, bundle %0d, so the far end adopts next %0d and drops the new life's frames from %0d",
                    client, phase_now, (phase_now - 32 * client - 31 + 512) % 256,
                    kind, word.tx_seq,
                    shown[found][client].tx_seq, seq_t'(word.tx_seq + 1),
                    seq_t'(shown[found][client].tx_seq + 1)));
    if (first_fresh[built % HISTORY][client]) first_cycle_words[client]++;
  endfunction

  // The bundle and line_word are both taken as they were in the cycle that
  // ends at this edge, so one process records and decodes.
  always @(posedge clk) begin
    logic [63:0] bits;
    logic [63:0] data;
    for (int c = 0; c < CLIENTS; c++) begin
      shown[cycle % HISTORY][c]       = info[c];
      first_fresh[cycle % HISTORY][c] = info[c].fresh && !previous[c].fresh;
      previous[c] = info[c];
    end

    if (!synced) begin
      if (!rst && line_word == marker_word(2'd3)) begin
        synced   = 1'b1;
        position = MARKER_WORDS - 1;
      end
    end else begin
      position = (position + 1) % MARKER_PERIOD;
      if (position < MARKER_WORDS) begin
        check(CHK_FRAMING, line_word == marker_word(2'(position)),
              $sformatf("position %0d word %h", position, line_word));
        words_left = 0;
      end else begin
        if (position == MARKER_WORDS) {scrambler, bits} = scrambler_step(SCRAMBLER_SEED);
        else                          {scrambler, bits} = scrambler_step(scrambler);
        data = line_word ^ bits;
        if (position % CREDIT_SPACING == CREDIT_SPACING - 1) begin
          credit_t word;
          word = data;
          check(CHK_FRAMING, crc8_56(data[63:8]) == data[7:0] && word.wtype == LW_CREDIT
                && int'(word.client) == (position / CREDIT_SPACING) % CLIENTS,
                $sformatf("credit slot %0d word %h", position, data));
          if (word.wtype == LW_CREDIT) credit_word(word, cycle - BUILD_LAG);
        end else if (words_left != 0) begin
          words_left--;
        end else begin
          tag_t tag;
          tag = data;
          check(CHK_FRAMING, crc8_56(data[63:8]) == data[7:0] && tag.wtype != LW_BAD,
                $sformatf("position %0d word %h", position, data));
          if (tag.wtype == LW_TAG) begin
            words_left = int'(tag.words_m1[5:1]) + 1;
            tags_seen++;
            check(CHK_TAGS, !info[tag.client].fresh,
                  $sformatf("tag of client %0d left while its bundle showed fresh", tag.client));
          end
        end
      end
    end
    cycle++;
  end

  // episodes
  function automatic credit_info_t random_info(logic [1:0] resync, bit fresh);
    credit_info_t version;
    version           = '0;
    version.resync    = resync;
    version.fresh     = fresh;
    version.rx_next   = seq_t'($urandom);
    version.rx_epoch  = epoch_t'($urandom);
    version.rx_freed  = rowcnt_t'($urandom);
    version.tx_seq    = seq_t'($urandom);
    version.tx_epoch  = epoch_t'($urandom);
    version.far_fresh = 1'($urandom);
    return version;
  endfunction

  seq_t   first_seq [CLIENTS];
  seq_t   newest [CLIENTS];
  epoch_t served [CLIENTS];

  initial begin
    credit_info_t version [CLIENTS];
    longint       start;

    for (int c = 0; c < CLIENTS; c++) begin
      first_seq[c] = '0;
      newest[c]    = '1;
      served[c]    = '0;
    end
    repeat (10) @(posedge clk);
    ptr_rst <= 1'b0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // The bundle of every client turns fresh in the cycle after the framer's
    // position has the phase, so client c meets the change in the cycle its
    // word is built when the phase is 32c + 31. The first sweep uses tx_seq
    // 1023, as after a core reset, and the second any other value.
    for (int episode = 0; episode < 512; episode++) begin
      int phase;
      phase = episode % 256;
      for (int c = 0; c < CLIENTS; c++) begin
        int frames;
        version[c] = random_info(RESYNC_NONE, 1'b0);
        frames = $urandom_range(1, 3);
        for (int k = 0; k < frames; k++) make_frame(c, first_seq[c] + seq_t'(k), served[c]);
        newest[c] = first_seq[c] + seq_t'(frames - 1);
      end
      @(posedge clk);
      for (int c = 0; c < CLIENTS; c++) info[c] <= version[c];

      start = cycle;
      while (tags_seen != tags_made && cycle - start < 2000) @(posedge clk);
      check(CHK_TAGS, tags_seen == tags_made,
            $sformatf("%0d of %0d tags on the line", tags_seen, tags_made));
      repeat (8) @(posedge clk);

      for (int c = 0; c < CLIENTS; c++) begin
        version[c] = random_info(RESYNC_REQ, 1'b1);
        if (episode < 256) version[c].tx_seq = '1;
        while (version[c].tx_seq == newest[c]) version[c].tx_seq = seq_t'($urandom);
        turn_fresh[c] = version[c];
      end
      phase_now = phase;
      armed = 1'b1;
      wait (!armed);

      // acknowledge phase, still fresh, halfway through
      repeat (140) @(posedge clk);
      for (int c = 0; c < CLIENTS; c++)
        if ($urandom_range(0, 1) == 1) begin
          version[c].resync = RESYNC_ACK;
          info[c] <= version[c];
        end
      repeat (160) @(posedge clk);

      // resync done, the new life starts after tx_seq
      for (int c = 0; c < CLIENTS; c++) begin
        first_seq[c] = version[c].tx_seq + seq_t'(1);
        served[c]    = version[c].tx_epoch;
        info[c] <= random_info(RESYNC_NONE, 1'b0);
      end
      repeat (12) @(posedge clk);
    end

    for (int c = 0; c < CLIENTS; c++) begin
      check(CHK_FIRST_CYCLE, first_cycle_words[c] >= 2,
            $sformatf("client %0d: no word built in the first fresh cycle", c));
      check(CHK_FRESH_SEQ, fresh_words[c] >= 512,
            $sformatf("client %0d: only %0d fresh words", c, fresh_words[c]));
    end
    $display("fresh words by client:");
    for (int c = 0; c < CLIENTS; c++) $write(" %0d", fresh_words[c]);
    $display("");
    $display("words built in the first fresh cycle by client:");
    for (int c = 0; c < CLIENTS; c++) $write(" %0d", first_cycle_words[c]);
    $display("");
    $display("%0d tags on the line, %0d cycles", tags_seen, cycle);

    begin
      int passed;
      int failed;
      passed = 0;
      failed = 0;
      for (int i = 0; i < CHK_COUNT; i++) begin
        if (check_fail[i] == 0 && check_pass[i] > 0) begin
          passed++;
          $display("PASS %s (%0d)", check_name[i], check_pass[i]);
        end else begin
          failed++;
          $display("FAIL %s (%0d passed, %0d failed)", check_name[i], check_pass[i], check_fail[i]);
        end
      end
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
