// Loopback testbench for line_tx and line_rx
//
// line_tx drives a bit-level lane model with per-lane skew, and line_rx runs
// on the forwarded clock that comes out of the same model. A reference decoder
// reads the transmit pins on its own and checks the line format against the
// cells and credit contents that were sent. Its decoded stream, less what the
// injected errors must drop, is what line_rx has to deliver in order.
`timescale 1ps / 1fs

module tb_line;

  import ilish_pkg::*;
  import line_pkg::*;

  // checks
  typedef enum int {
    CHK_TX_DISABLED,
    CHK_MARKERS,
    CHK_CRC,
    CHK_CELLS_SENT,
    CHK_CELL_FIT,
    CHK_CREDIT_SLOTS,
    CHK_TRACKING,
    CHK_RESYNC_WORDS,
    CHK_SPACE_OK,
    CHK_BACKLOG_RATE,
    CHK_DELAY_STEPS,
    CHK_LOCK,
    CHK_RX_ORDER,
    CHK_TAG_ERROR,
    CHK_CREDIT_ERROR,
    CHK_LANE_LOSS,
    CHK_NO_OVERFLOW,
    CHK_RESETS,
    CHK_DRAINED,
    CHK_WRITE_ROOM,
    CHK_COUNT
  } check_e;

  string check_name [CHK_COUNT] = '{
    "transmit pins stay zero while tx_enable is low",
    "marker words at positions 0 to 3 of every period",
    "CRC-8 good on every tag, credit and idle word sent",
    "cells on the line match the cells written, in order",
    "no cell straddles a marker",
    "credit slots carry clients in rotation and the current contents",
    "credit words report the last tags in line order (rows in all, sequence in normal words)",
    "resync credit words carry the newest sequence sent in full, held toward a fresh far end, and the bundle's tx_epoch",
    "tx_space_ok only with room, low when the FIFO fills",
    "one word a cycle sustained with a backlog (idles per period)",
    "DELAYF settings step to lane_delay",
    "rx_lock is acquired",
    "rx entries arrive in order and intact",
    "a corrupted tag gives rx_tag_error and a drop to the marker",
    "a corrupted credit word gives rx_credit_error and is dropped",
    "lane loss drops the lock and it is regained",
    "rx_overflow never pulses",
    "a reset of each of the four domains alone, mid-traffic, recovers",
    "every cell sent and every expected entry received",
    "an entry taken by tx_ready always finds room in the cell FIFO"
  };

  int check_pass [CHK_COUNT];
  int check_fail [CHK_COUNT];

  function automatic void check(check_e which, bit ok, string message);
    if (ok) begin
      check_pass[which]++;
    end else begin
      check_fail[which]++;
      if (check_fail[which] <= 5) $display("%t FAIL %s: %s", $realtime, check_name[which], message);
    end
  endfunction

  // clocks: line at +40 ppm, core of each end at its own ppm
  real tx_half     = 2000.0 * (1.0 + 40.0e-6);
  real core_a_half = 5555.5555 * (1.0 - 30.0e-6);
  real core_b_half = 5555.5555 * (1.0 + 70.0e-6);

  logic tx_eclk = 1'b0;
  logic tx_sclk;
  logic core_a  = 1'b0;
  logic core_b  = 1'b0;
  logic bit_clk = 1'b0;
  logic rx_fwd  = 1'b0;
  logic rx_eclk = 1'b0;
  logic rx_sclk;

  always #(tx_half) tx_eclk = ~tx_eclk;
  always #(core_a_half) core_a = ~core_a;
  always #(core_b_half) core_b = ~core_b;

  logic divider_rst = 1'b1;

  CLKDIVF #(.DIV("2.0")) u_tx_divider (
    .CLKI(tx_eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(tx_sclk)
  );

  CLKDIVF #(.DIV("2.0")) u_rx_divider (
    .CLKI(rx_eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(rx_sclk)
  );

  // The lane model samples at the bit centres. The forwarded clock reaches
  // the receiver still edge aligned (plus clock_shift_ps, 0 by default), and
  // the DELAYF trims centre the data on it.
  real clock_shift_ps = 0.0;

  always @(tx_eclk) bit_clk <= #1000 tx_eclk;
  always @(rx_fwd) rx_eclk <= #(clock_shift_ps) rx_fwd;

  // resets
  logic ptr_rst     = 1'b1;
  logic core_a_rst  = 1'b1;
  logic core_b_rst  = 1'b1;
  logic tx_line_rst = 1'b1;
  logic rx_line_rst = 1'b1;

  // devices
  logic               tx_valid = 1'b0;
  logic               tx_ready;
  cell_entry_t        tx_entry = '0;
  logic               tx_space_ok;
  credit_info_t       info_drive [CLIENTS];
  logic               tx_enable = 1'b0;
  logic [LANES-1:0]   tx_pins;
  logic               tx_fwd;
  logic [LANES-1:0]   rx_pins = '0;
  logic [6:0]         lane_delay [LANES];
  logic               rx_valid;
  cell_entry_t        rx_entry;
  logic               rx_lock;
  logic               rx_tag_error;
  logic               rx_credit_error;
  logic               rx_overflow;

  rowcnt_t [CLIENTS-1:0] sent_drive;
  initial for (int c = 0; c < CLIENTS; c++) info_drive[c] = '0;
  initial for (int n = 0; n < LANES; n++) lane_delay[n] = '0;

  line_tx u_tx (
    .core_clk   (core_a),
    .core_rst   (core_a_rst),
    .ptr_rst    (ptr_rst),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_entry   (tx_entry),
    .tx_space_ok(tx_space_ok),
    .credit_info(info_drive),
    .sent_rows  (sent_drive),
    .tx_enable  (tx_enable),
    .line_clk   (tx_sclk),
    .line_rst   (tx_line_rst),
    .line_eclk  (tx_eclk),
    .lane_pins  (tx_pins),
    .fwd_clk_pin(tx_fwd)
  );

  line_rx u_rx (
    .core_clk       (core_b),
    .core_rst       (core_b_rst),
    .ptr_rst        (ptr_rst),
    .lane_pins      (rx_pins),
    .line_clk       (rx_sclk),
    .line_eclk      (rx_eclk),
    .line_rst       (rx_line_rst),
    .lane_delay     (lane_delay),
    .rx_valid       (rx_valid),
    .rx_entry       (rx_entry),
    .rx_lock        (rx_lock),
    .rx_tag_error   (rx_tag_error),
    .rx_credit_error(rx_credit_error),
    .rx_overflow    (rx_overflow)
  );

  // ------------------------------------------------------------------
  // lane model
  localparam int DEPTH = 4096;
  localparam int CLOCK_LANE = LANES;

  logic    lane_store [LANES+1][DEPTH];
  logic    lane_flip  [LANES+1][DEPTH];
  int      lane_bits  [LANES+1];
  bit      lane_lost  [LANES];
  longint  bit_index = 0;
  int      line_delay_bits = 40;
  int      max_skew_cycles = 8;

  initial begin
    for (int n = 0; n <= LANES; n++)
      for (int i = 0; i < DEPTH; i++) begin
        lane_store[n][i] = 1'b0;
        lane_flip[n][i]  = 1'b0;
      end
    for (int n = 0; n < LANES; n++) lane_lost[n] = 1'b0;
  end

  function automatic int skew_bits(int n);
    return (n * 3 + 1) % 4;
  endfunction

  function automatic int skew_cycles(int n);
    return max_skew_cycles == 0 ? 0 : (n * 5 + 2) % (max_skew_cycles + 1);
  endfunction

  always @(bit_clk) begin
    int slot;
    slot = int'(bit_index % DEPTH);
    for (int n = 0; n < LANES; n++) lane_store[n][slot] = tx_pins[n];
    lane_store[CLOCK_LANE][slot] = tx_fwd;
    reference_bit();
    for (int n = 0; n <= LANES; n++) begin
      int out_slot;
      logic value;
      out_slot = int'((bit_index - longint'(lane_bits[n])) % DEPTH);
      value = lane_store[n][out_slot] ^ lane_flip[n][out_slot];
      lane_flip[n][out_slot] = 1'b0;
      if (n == CLOCK_LANE) rx_fwd = value;
      else                 rx_pins[n] = lane_lost[n] ? 1'b0 : value;
    end
    bit_index++;
  end

  // ------------------------------------------------------------------
  // cells written into line_tx
  cell_entry_t sent_q [$];
  cell_entry_t pending_q [$];
  int          outstanding [CLIENTS];
  bit          blocked [CLIENTS];
  seq_t        client_seq [CLIENTS];
  logic [4:0]  client_cell [CLIENTS];
  rowcnt_t     client_rows [CLIENTS];
  epoch_t      client_epoch [CLIENTS];
  int          cells_written = 0;

  bit  traffic_on = 1'b0;
  bit  backlog_on = 1'b0;
  int  stall_percent = 20;

  initial for (int c = 0; c < CLIENTS; c++) begin
    outstanding[c]  = 0;
    blocked[c]      = 1'b0;
    client_seq[c]   = seq_t'(c * 100);
    client_cell[c]  = '0;
    client_rows[c]  = rowcnt_t'(c * 50);
    client_epoch[c] = '0;
  end

  // The sent-row count of each client, as the scheduler would keep it, is
  // the rows of every cell made, written or not.
  always_comb
    for (int c = 0; c < CLIENTS; c++) sent_drive[c] = client_rows[c];

  function automatic void make_cell(int client, int words);
    tag_t        tag;
    cell_entry_t entry;
    int          rows;
    rows = (words + 3) / 4;
    client_rows[client] = client_rows[client] + rowcnt_t'(rows);
    tag            = '0;
    tag.wtype      = LW_TAG;
    tag.client     = client_t'(client);
    tag.seq        = client_seq[client];
    tag.cell_index = client_cell[client];
    tag.sof        = 4'($urandom_range(0, 10));
    tag.last       = $urandom_range(0, 2) == 0 || client_cell[client] == 5'd16;
    tag.eof        = 3'($urandom);
    tag.status     = 2'($urandom);
    tag.words_m1   = 6'(words - 1);
    tag.rows       = client_rows[client];
    tag.epoch      = client_epoch[client];
    entry          = '0;
    entry.kind     = CE_TAG;
    entry.data[63:0] = tag;
    pending_q.push_back(entry);
    sent_q.push_back(entry);
    for (int r = 0; r < rows; r++) begin
      int in_row;
      in_row = words - 4 * r > 4 ? 4 : words - 4 * r;
      entry          = '0;
      entry.kind     = CE_ROW;
      entry.upper    = in_row > 2;
      entry.last_row = r == rows - 1;
      entry.data     = {$urandom, $urandom, $urandom, $urandom};
      pending_q.push_back(entry);
      sent_q.push_back(entry);
    end
    if (tag.last) begin
      client_seq[client]  = client_seq[client] + seq_t'(1);
      client_cell[client] = '0;
    end else begin
      client_cell[client] = client_cell[client] + 5'd1;
    end
    outstanding[client]++;
    cells_written++;
  endfunction

  realtime accept_time_q [$];

  always @(posedge core_a) begin
    if (tx_valid && tx_ready) begin
      if (pending_q[0].kind == CE_TAG) accept_time_q.push_back($realtime);
      void'(pending_q.pop_front());
    end

    if (traffic_on) begin
      int client;
      client = $urandom_range(0, CLIENTS - 1);
      if (backlog_on) begin
        if (pending_q.size() < 40 && !blocked[client])
          make_cell(client, $urandom_range(25, 32));
      end else if (pending_q.size() < 20 && tx_space_ok && !blocked[client]
                   && $urandom_range(0, 99) < 10) begin
        make_cell(client, $urandom_range(1, 32));
      end
    end

    if (pending_q.size() != 0 && (backlog_on || $urandom_range(0, 99) >= stall_percent)) begin
      tx_valid <= 1'b1;
      tx_entry <= pending_q[0];
    end else begin
      tx_valid <= 1'b0;
    end
  end

  // FIFO room behind tx_space_ok
  bit space_went_low = 1'b0;
  bit ready_went_low = 1'b0;

  always @(posedge core_a) begin
    if (!core_a_rst && !ptr_rst) begin
      if (tx_space_ok)
        check(CHK_SPACE_OK, u_tx.fifo_wr_used <= 10'(512 - 45 + 1),
              $sformatf("tx_space_ok with %0d entries used", u_tx.fifo_wr_used));
      if (backlog_on && !tx_space_ok) space_went_low = 1'b1;
      if (backlog_on && !tx_ready)    ready_went_low = 1'b1;
    end
  end

  // tx_ready is registered, so it must leave room for the entries behind it
  always @(posedge core_a) begin
    if (u_tx.write && !u_tx.u_fifo.wr_rst_sync[1] && !u_tx.fifo_flush)
      check(CHK_WRITE_ROOM, !u_tx.u_fifo.wr_full_q,
            $sformatf("entry written with %0d entries used", u_tx.fifo_wr_used));
  end

  // ------------------------------------------------------------------
  // credit contents, with the versions each client has shown
  credit_info_t versions [CLIENTS][$];

  function automatic credit_info_t random_info(logic [1:0] resync);
    credit_info_t info;
    info          = '0;
    info.resync   = resync;
    info.fresh    = 1'b0;
    info.rx_next  = seq_t'($urandom);
    info.rx_epoch = epoch_t'($urandom);
    info.rx_freed = rowcnt_t'($urandom);
    info.tx_seq   = seq_t'($urandom);
    info.tx_epoch = epoch_t'($urandom);
    info.far_fresh = 1'($urandom);
    return info;
  endfunction

  task automatic set_info(int client, credit_info_t info);
    @(posedge core_a);
    info_drive[client] <= info;
    versions[client].push_back(info);
  endtask

  bit in_resync [CLIENTS];
  initial for (int c = 0; c < CLIENTS; c++) in_resync[c] = 1'b0;

  initial begin
    for (int c = 0; c < CLIENTS; c++) versions[c].push_back('0);
    forever begin
      int client;
      #($urandom_range(300, 1500) * 1000);
      client = $urandom_range(0, CLIENTS - 1);
      if (!in_resync[client]) set_info(client, random_info(RESYNC_NONE));
    end
  end

  // With cells_in_flight the exchange starts while cells of the client are
  // still queued, so their tags leave during it.
  // The acknowledge rewinds the client by up to three frames, so the cells
  // that follow resend frames that have left in full before. A fresh episode
  // is that of a reset end, whose tx_seq holds and whose cells are all gone.
  // With far_fresh_request the request version has far_fresh set, so the
  // newest sequence is held while the queued cells leave.
  task automatic resync_episode(int client, bit cells_in_flight, bit fresh = 1'b0,
                                bit far_fresh_request = 1'b0);
    credit_info_t info;
    in_resync[client] = 1'b1;
    if (cells_in_flight) wait (outstanding[client] >= 2);
    blocked[client] = 1'b1;
    if (!cells_in_flight || fresh) wait (outstanding[client] == 0);
    info = random_info(RESYNC_REQ);
    info.fresh = fresh;
    if (far_fresh_request) info.far_fresh = 1'b1;
    set_info(client, info);
    #6us;
    if (fresh) begin
      info.resync = RESYNC_ACK;
    end else begin
      info = random_info(RESYNC_ACK);
      info.tx_seq = client_seq[client] - seq_t'($urandom_range(1, 4));
    end
    set_info(client, info);
    #6us;
    client_seq[client]   = info.tx_seq + seq_t'(1);
    client_cell[client]  = '0;
    client_epoch[client] = info.tx_epoch;
    set_info(client, random_info(RESYNC_NONE));
    in_resync[client] = 1'b0;
    #1us;
    blocked[client] = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // reference decoder on the transmit pins
  typedef struct packed {
    cell_entry_t entry;
    logic        dropped;
    longint      seen_ps;
  } expected_t;

  expected_t   expected_q [$];
  logic [15:0] lane0_history = '0;
  logic [3:0]  nibble [LANES];
  bit          ref_synced = 1'b0;
  int          ref_phase;
  int          ref_position;
  logic [30:0] ref_scrambler;
  int          periods_seen = 0;

  bit          ref_in_cell = 1'b0;
  int          ref_words_left;
  logic [63:0] ref_expected_words [$];
  logic [63:0] ref_cell_words [$];
  bit          ref_dropping = 1'b0;
  int          ref_idles = 0;

  seq_t        track_seq [CLIENTS];
  epoch_t      track_epoch [CLIENTS];
  rowcnt_t     track_rows [CLIENTS];
  seq_t        track_newest [CLIENTS];
  bit          resent_since [CLIENTS];
  int          resync_after_resend = 0;
  int          resync_fresh_follow = 0;
  int          fresh_rows_taken = 0;

  // newest as held toward a fresh far end, from the tags scheduled in a hold
  seq_t        held_newest [CLIENTS];
  epoch_t      held_epoch [CLIENTS];
  bit          held [CLIENTS];
  int          resync_held = 0;

  bit          corrupt_tag_request = 1'b0;
  int          false_marker_lane = -1;
  bit          corrupt_credit_request = 1'b0;
  int          corrupted_tags = 0;
  int          corrupted_credits = 0;
  int          rate_periods = 0;
  int          worst_idles = 0;
  bit          verbose = 1'b0;
  bit          backlog_whole_period = 1'b0;
  bit          ref_loose = 1'b0;
  realtime     tx_latency_min = 1s;
  realtime     rx_latency_min = 1s;
  int          max_lane_bits = 0;

  initial for (int c = 0; c < CLIENTS; c++) begin
    track_seq[c] = '0; track_epoch[c] = '0; track_rows[c] = '0;
    track_newest[c] = '1; resent_since[c] = 1'b0;
    held_newest[c] = '1; held_epoch[c] = '0; held[c] = 1'b0;
  end
  initial for (int n = 0; n < LANES; n++) nibble[n] = '0;

  localparam logic [15:0] MARKER_BITS = MARKER_NIBBLES;

  bit recording = 1'b1;

  function automatic void push_expected(cell_entry_t entry, bit dropped);
    expected_t item;
    if (!recording) return;
    item.entry   = entry;
    item.dropped = dropped;
    item.seen_ps = longint'($realtime / 1ps);
    expected_q.push_back(item);
  endfunction

  function automatic void flip_bit(longint word_start, int lane, int bit_in_lane);
    int slot;
    slot = int'((word_start + longint'(bit_in_lane)) % DEPTH);
    lane_flip[lane][slot] = 1'b1;
  endfunction

  function automatic bit info_matches(credit_info_t info, credit_t word, bit with_tx);
    bit ok;
    ok = info.resync == word.resync && info.fresh == word.fresh && info.rx_next == word.rx_next
         && info.rx_epoch == word.rx_epoch && info.rx_freed == word.rx_freed
         && info.far_fresh == word.far_fresh;
    if (with_tx)
      ok = ok && info.tx_epoch == word.tx_epoch;
    return ok;
  endfunction

  // Tags in the order the framer scheduled them. They reach the pins in this
  // order, less those that a transmit line reset wipes from the pipeline.
  // Each carries whether its client was in a resync exchange when it was
  // scheduled, since the last-sent sequence and epoch then follow the bundle.
  typedef struct packed {
    tag_t   tag;
    logic   in_resync;
    logic   fresh;
    logic   hold;
    epoch_t hold_epoch;
  } scheduled_t;

  scheduled_t scheduled_q [$];
  int         tags_in_resync = 0;

  always @(posedge tx_sclk) begin
    if (u_tx.u_framer.sent_tag) begin
      scheduled_t item;
      item.tag       = u_tx.u_framer.sent_tag_word;
      item.in_resync = u_tx.u_framer.credit_info[item.tag.client].resync != RESYNC_NONE;
      item.fresh     = u_tx.u_framer.credit_info[item.tag.client].fresh;
      item.hold      = item.in_resync && u_tx.u_framer.credit_info[item.tag.client].far_fresh && !item.fresh;
      item.hold_epoch = u_tx.u_framer.credit_info[item.tag.client].tx_epoch;
      scheduled_q.push_back(item);
    end
  end

  function automatic void track_tag(scheduled_t item);
    tag_t tag;
    tag = item.tag;
    outstanding[tag.client]--;
    track_rows[tag.client] = tag.rows;
    if (item.in_resync) begin
      tags_in_resync++;
    end else if (tag.last) begin
      track_seq[tag.client]   = tag.seq;
      track_epoch[tag.client] = tag.epoch;
    end
    // A hold takes the newest before the first tag scheduled in it, and again
    // when the far epoch changes.
    if (!item.hold) begin
      held[tag.client] = 1'b0;
    end else if (!held[tag.client] || held_epoch[tag.client] != item.hold_epoch) begin
      held[tag.client]        = 1'b1;
      held_epoch[tag.client]  = item.hold_epoch;
      held_newest[tag.client] = track_newest[tag.client];
    end
    // the newest moves only forward, within half the sequence space
    if (tag.last && !item.fresh) begin
      if (seq_t'(tag.seq - track_newest[tag.client] - seq_t'(1)) < seq_t'(512))
        track_newest[tag.client] = tag.seq;
      else
        resent_since[tag.client] = 1'b1;
    end
  endfunction

  // the cell at the head of sent_q, as the data words it must produce
  function automatic bit take_sent_cell(tag_t tag, output int words);
    cell_entry_t entry;
    int rows;
    words = int'(tag.words_m1[5:1]) + 1;
    rows  = (int'(tag.words_m1) + 4) / 4;
    ref_expected_words.delete();
    if (sent_q.size() == 0) return 1'b0;
    // after a reset that flushed the cell FIFO, skip the cells that were lost
    if (ref_loose)
      while (sent_q.size() != 0
             && (sent_q[0].kind != CE_TAG || sent_q[0].data[63:8] != {LW_TAG, tag[61:8]}))
        void'(sent_q.pop_front());
    if (sent_q.size() == 0) return 1'b0;
    entry = sent_q.pop_front();
    if (entry.kind != CE_TAG || entry.data[63:8] != {LW_TAG, tag[61:8]}) return 1'b0;
    for (int r = 0; r < rows; r++) begin
      if (sent_q.size() == 0) return 1'b0;
      entry = sent_q.pop_front();
      ref_expected_words.push_back(entry.data[63:0]);
      ref_expected_words.push_back(entry.data[127:64]);
    end
    return 1'b1;
  endfunction

  function automatic void reference_word(logic [63:0] word, longint word_start);
    logic [63:0] data;
    logic [63:0] bits;
    tag_t        tag;
    credit_t     credit;
    bit          crc_ok;
    int          room;

    ref_position = (ref_position + 1) % MARKER_PERIOD;
    if (u_tx.cell_used < 10'd10) backlog_whole_period = 1'b0;

    if (ref_position < MARKER_WORDS) begin
      check(CHK_MARKERS, word == marker_word(2'(ref_position)),
            $sformatf("position %0d word %h", ref_position, word));
      if (ref_position == 0) begin
        check(CHK_CELL_FIT, !ref_in_cell, "cell still open at the marker");
        ref_in_cell  = 1'b0;
        ref_dropping = 1'b0;
        periods_seen++;
        if (backlog_on && backlog_whole_period) begin
          rate_periods++;
          if (ref_idles > worst_idles) worst_idles = ref_idles;
          check(CHK_BACKLOG_RATE, ref_idles <= 16,
                $sformatf("%0d idles in a period with a full FIFO", ref_idles));
        end
        ref_idles = 0;
        backlog_whole_period = backlog_on;
      end
      return;
    end

    // a marker pattern on one lane in the four words after the marker
    if (false_marker_lane >= 0 && ref_position < 2 * MARKER_WORDS) begin
      for (int k = 0; k < 4; k++)
        if (word[4 * false_marker_lane + k] != MARKER_NIBBLES[4 * (ref_position - MARKER_WORDS) + k])
          flip_bit(word_start, false_marker_lane, k);
      if (ref_position == 2 * MARKER_WORDS - 1) false_marker_lane = -1;
    end

    if (ref_position == MARKER_WORDS) {ref_scrambler, bits} = scrambler_step(SCRAMBLER_SEED);
    else                              {ref_scrambler, bits} = scrambler_step(ref_scrambler);
    data   = word ^ bits;
    tag    = data;
    credit = data;
    crc_ok = crc8_56(data[63:8]) == data[7:0];

    // credit slot
    if (ref_position % CREDIT_SPACING == CREDIT_SPACING - 1) begin
      int client;
      bit known;
      bit dropped;
      client = (ref_position / CREDIT_SPACING) % CLIENTS;
      check(CHK_CRC, crc_ok, $sformatf("credit word %h", data));
      check(CHK_CREDIT_SLOTS, credit.wtype == LW_CREDIT && int'(credit.client) == client
            && credit.spare == 0, $sformatf("slot %0d word %h", ref_position, data));
      known = 1'b0;
      for (int v = versions[client].size() - 1; v >= 0 && v >= versions[client].size() - 3; v--) begin
        if (info_matches(versions[client][v], credit, credit.resync != RESYNC_NONE)) begin
          known = 1'b1;
          if (credit.resync != RESYNC_NONE) begin
            track_seq[client]   = versions[client][v].tx_seq;
            track_epoch[client] = versions[client][v].tx_epoch;
            // A fresh client's newest follows the bundle's tx_seq, one line
            // cycle behind it, so the first word of a fresh version may still
            // show the one before.
            if (versions[client][v].fresh) begin
              check(CHK_RESYNC_WORDS, credit.tx_seq == versions[client][v].tx_seq
                    || credit.tx_seq == track_newest[client],
                    $sformatf("client %0d fresh resync word tx_seq %0d, bundle %0d, newest %0d", client,
                              credit.tx_seq, versions[client][v].tx_seq, track_newest[client]));
              if (credit.tx_seq == versions[client][v].tx_seq
                  && versions[client][v].tx_seq != track_newest[client])
                resync_fresh_follow++;
              track_newest[client] = versions[client][v].tx_seq;
              // and its row count moves up to the sent count
              if (credit.rows == client_rows[client] && credit.rows != track_rows[client]) begin
                track_rows[client] = client_rows[client];
                fresh_rows_taken++;
              end
            end else if (versions[client][v].far_fresh && held[client]
                         && held_epoch[client] == versions[client][v].tx_epoch) begin
              check(CHK_RESYNC_WORDS, credit.tx_seq == held_newest[client],
                    $sformatf("client %0d held resync word tx_seq %0d, held %0d, newest sent %0d", client,
                              credit.tx_seq, held_newest[client], track_newest[client]));
              if (held_newest[client] != track_newest[client]) resync_held++;
            end else begin
              check(CHK_RESYNC_WORDS, credit.tx_seq == track_newest[client],
                    $sformatf("client %0d resync word tx_seq %0d, newest sent %0d", client,
                              credit.tx_seq, track_newest[client]));
              if (resent_since[client]) resync_after_resend++;
            end
          end
          break;
        end
      end
      // every credit word carries the row count of the client's last tag
      check(CHK_TRACKING, credit.rows == track_rows[client],
            $sformatf("client %0d credit reports rows %0d, expected %0d", client, credit.rows,
                      track_rows[client]));
      // a word shown without the hold ends it
      if (known && !(credit.resync != RESYNC_NONE && credit.far_fresh && !credit.fresh)) held[client] = 1'b0;
      if (credit.resync != RESYNC_NONE) begin
        check(CHK_RESYNC_WORDS, known, $sformatf("client %0d resync word %h", client, data));
      end else begin
        check(CHK_CREDIT_SLOTS, known, $sformatf("client %0d credit word %h", client, data));
        check(CHK_TRACKING, credit.tx_seq == track_seq[client] && credit.tx_epoch == track_epoch[client]
              && credit.rows == track_rows[client],
              $sformatf("client %0d credit reports seq %0d epoch %0d rows %0d, expected %0d %0d %0d",
                        client, credit.tx_seq, credit.tx_epoch, credit.rows,
                        track_seq[client], track_epoch[client], track_rows[client]));
      end
      dropped = 1'b0;
      if (corrupt_credit_request) begin
        corrupt_credit_request = 1'b0;
        flip_bit(word_start, 9, 1);
        corrupted_credits++;
        dropped = 1'b1;
      end
      begin
        cell_entry_t entry;
        entry = '0;
        entry.kind = CE_CREDIT;
        entry.data[63:0] = data;
        push_expected(entry, dropped);
      end
      return;
    end

    // data word of the current cell
    if (ref_in_cell) begin
      logic [63:0] expected;
      expected = ref_expected_words.size() != 0 ? ref_expected_words.pop_front() : 64'hx;
      if (!ref_loose)
        check(CHK_CELLS_SENT, data === expected, $sformatf("data word %h, written %h", data, expected));
      ref_cell_words.push_back(data);
      ref_words_left--;
      // a row goes out when its second word, or the cell's last word, arrives
      if (ref_cell_words.size() == 2 || ref_words_left == 0) begin
        cell_entry_t entry;
        entry = '0;
        entry.kind     = CE_ROW;
        entry.upper    = ref_cell_words.size() == 2;
        entry.last_row = ref_words_left == 0;
        entry.data     = {ref_cell_words.size() == 2 ? ref_cell_words[1] : 64'd0, ref_cell_words[0]};
        push_expected(entry, ref_dropping);
        ref_cell_words.delete();
      end
      if (ref_words_left == 0) ref_in_cell = 1'b0;
      return;
    end

    check(CHK_CRC, crc_ok, $sformatf("position %0d word %h", ref_position, data));
    if (tag.wtype == LW_IDLE) begin
      check(CHK_CRC, data[61:8] == '0, $sformatf("idle body %h", data));
      ref_idles++;
      if (backlog_on && verbose) $display("idle at %0d, FIFO %0d", ref_position, u_tx.cell_used);
      return;
    end

    check(CHK_CELLS_SENT, tag.wtype == LW_TAG, $sformatf("position %0d type %0d", ref_position, tag.wtype));
    begin
      int words;
      bit ok;
      ok = take_sent_cell(tag, words);
      if (accept_time_q.size() != 0) begin
        realtime latency;
        latency = $realtime - accept_time_q.pop_front();
        if (latency < tx_latency_min) tx_latency_min = latency;
      end
      check(CHK_CELLS_SENT, ok, $sformatf("tag %h is not the next cell written", data));
      room = MARKER_PERIOD - MARKER_PERIOD / CREDIT_SPACING - ref_position + ref_position / CREDIT_SPACING;
      check(CHK_CELL_FIT, words + 1 <= room,
            $sformatf("cell of %0d words at position %0d", words + 1, ref_position));
      ref_in_cell    = 1'b1;
      ref_words_left = words;
      check(CHK_TRACKING, scheduled_q.size() != 0 && scheduled_q[0].tag[61:8] == tag[61:8],
            $sformatf("tag %h on the pins was not the next one scheduled", data));
      if (scheduled_q.size() != 0) track_tag(scheduled_q.pop_front());
    end
    if (corrupt_tag_request) begin
      corrupt_tag_request = 1'b0;
      flip_bit(word_start, 6, 1);
      corrupted_tags++;
      ref_dropping = 1'b1;
    end
    begin
      cell_entry_t entry;
      entry = '0;
      entry.kind = CE_TAG;
      entry.data[63:0] = data;
      push_expected(entry, ref_dropping);
    end
  endfunction

  function automatic void reference_bit();
    if (tx_line_rst) begin
      ref_synced  = 1'b0;
      ref_in_cell = 1'b0;
      ref_cell_words.delete();
      // tags wiped from the transmit pipeline are lost on the line, but they
      // were scheduled, so the tracking holds them
      while (scheduled_q.size() != 0) track_tag(scheduled_q.pop_front());
    end
    for (int n = 0; n < LANES; n++) nibble[n] = {tx_pins[n], nibble[n][3:1]};
    lane0_history = {tx_pins[0], lane0_history[15:1]};
    if (!ref_synced) begin
      if (lane0_history == MARKER_BITS) begin
        ref_synced   = 1'b1;
        ref_phase    = int'(bit_index % 4);
        ref_position = 2;
      end else begin
        return;
      end
    end
    if (int'(bit_index % 4) == ref_phase) begin
      logic [63:0] word;
      for (int n = 0; n < LANES; n++) word[4*n +: 4] = nibble[n];
      reference_word(word, bit_index - 3);
    end
  endfunction

  // ------------------------------------------------------------------
  // receive monitor
  typedef enum int { RX_SYNC, RX_STRICT, RX_LOSS } rx_mode_e;

  rx_mode_e rx_mode = RX_SYNC;
  int       rx_matched = 0;
  int       rx_tag_errors = 0;
  int       rx_credit_errors = 0;
  bit       lock_dropped = 1'b0;

  logic [LANES-1:0] lanes_seen = '0;
  always @(posedge rx_sclk) if (verbose && u_rx.lane_confirmed != lanes_seen) begin
    lanes_seen = u_rx.lane_confirmed;
    $display("%t lanes confirmed %b, aligned %b", $realtime, lanes_seen, u_rx.aligned);
  end

  longint rx_fresh_after_ps = 0;

  always @(posedge core_b) begin
    if (core_b_rst) check(CHK_RESETS, !rx_valid && !rx_lock, "rx_valid or rx_lock high in core reset");
  end

  always @(posedge core_a) begin
    if (core_a_rst) check(CHK_RESETS, !tx_ready && !tx_space_ok, "tx_ready or tx_space_ok high in core reset");
  end

  always @(posedge core_b) begin
    if (rx_overflow) check(CHK_NO_OVERFLOW, 1'b0, "rx_overflow pulsed");
    if (rx_mode == RX_STRICT && rx_tag_error) rx_tag_errors++;
    if (rx_mode == RX_STRICT && rx_credit_error) rx_credit_errors++;
    if (rx_mode == RX_LOSS && !rx_lock) lock_dropped = 1'b1;
    if (rx_mode == RX_LOSS && lock_dropped && rx_lock) rx_mode = RX_SYNC;

    if (rx_valid && verbose && rx_mode != RX_STRICT)
      $display("%t rx entry in mode %0d: %h (fifo flush %b hold %b)", $realtime, rx_mode, rx_entry,
               u_rx.fifo_flush, u_rx.fifo_hold);
    if (rx_valid) begin
      if (rx_mode == RX_SYNC) begin
        if (rx_entry.kind == CE_TAG) begin
          int found;
          found = -1;
          for (int i = 0; i < expected_q.size(); i++)
            if (!expected_q[i].dropped && expected_q[i].entry == rx_entry) begin
              found = i;
              break;
            end
          if (found >= 0) begin
            if (rx_fresh_after_ps != 0) begin
              check(CHK_RESETS, expected_q[found].seen_ps > rx_fresh_after_ps,
                    $sformatf("entry from before the reset delivered after it (seen at %0d ps)",
                              expected_q[found].seen_ps));
              rx_fresh_after_ps = 0;
            end
            for (int i = 0; i <= found; i++) void'(expected_q.pop_front());
            rx_mode = RX_STRICT;
            rx_matched++;
          end
        end
      end else if (rx_mode == RX_STRICT) begin
        while (expected_q.size() != 0 && expected_q[0].dropped) void'(expected_q.pop_front());
        if (expected_q.size() == 0 && !recording) begin
          // words sent after the reference stopped recording
        end else if (expected_q.size() == 0) begin
          check(CHK_RX_ORDER, 1'b0, $sformatf("unexpected entry %h", rx_entry));
        end else begin
          check(CHK_RX_ORDER, expected_q[0].entry == rx_entry,
                $sformatf("entry %h, expected %h", rx_entry, expected_q[0].entry));
          if (expected_q[0].entry == rx_entry) begin
            if (rx_entry.kind == CE_TAG) begin
              realtime latency;
              latency = $realtime - real'(expected_q[0].seen_ps) * 1ps
                        - real'(max_lane_bits) * tx_half;
              if (latency < rx_latency_min) rx_latency_min = latency;
            end
            void'(expected_q.pop_front());
            rx_matched++;
          end else begin
            rx_mode = RX_SYNC;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // delay settings seen in the DELAYF models
  logic [6:0] delay_setting [LANES];
  for (genvar n = 0; n < LANES; n++) begin : g_setting
    assign delay_setting[n] = 7'(u_rx.g_lane[n].u_lane.u_delay.steps);
  end

  // ------------------------------------------------------------------
  // sequence
  localparam realtime PERIOD = 2048 * 8ns;

  // The specification's lock time, counted from when the marker reaches every
  // lane with the DELAYF trim done. The trim steps one tap every four cycles.
  localparam realtime LOCK_TIME = 50us;

  realtime line_delay;
  realtime trim_time;

  task automatic wait_lock(realtime deadline, output bit locked, output realtime taken,
                           input realtime from);
    locked = 1'b0;
    while ($realtime < deadline) begin
      @(posedge core_b);
      if (rx_lock) begin
        locked = 1'b1;
        break;
      end
    end
    taken = ($realtime - from) / 1us;
  endtask

  realtime rx_line_release;

  task automatic release_resets();
    #100ns;
    divider_rst = 1'b0;
    #100ns;
    ptr_rst = 1'b0;
    #100ns;
    @(posedge core_a) core_a_rst <= 1'b0;
    @(posedge core_b) core_b_rst <= 1'b0;
    @(posedge tx_sclk) tx_line_rst <= 1'b0;
    @(posedge rx_sclk) rx_line_rst <= 1'b0;
    rx_line_release = $realtime;
  endtask

  // rx_lock must hold through a whole interval
  bit watch_lock = 1'b0;
  bit lock_gap   = 1'b0;

  always @(posedge core_b) if (watch_lock && !rx_lock) lock_gap = 1'b1;

  // With false_marker the lane returns mid-period, and the earliest lane then
  // shows a second marker pattern four words after the marker that the
  // search takes, inside the skew window.
  task automatic lane_loss(int lane, realtime dark, bit false_marker);
    bit      locked;
    realtime t_start;
    realtime taken;
    rx_mode = RX_LOSS;
    lock_dropped = 1'b0;
    lane_lost[lane] = 1'b1;
    #(dark);
    check(CHK_LANE_LOSS, lock_dropped, $sformatf("lock held with lane %0d dark for %0.1f us", lane, dark / 1us));
    if (false_marker) begin
      int earliest;
      earliest = 0;
      for (int n = 0; n < LANES; n++) if (lane_bits[n] < lane_bits[earliest]) earliest = n;
      wait (ref_position == MARKER_PERIOD / 2);
      false_marker_lane = earliest;
    end
    lane_lost[lane] = 1'b0;
    t_start = $realtime;
    wait_lock(t_start + LOCK_TIME, locked, taken, t_start);
    check(CHK_LANE_LOSS, locked, $sformatf("lock not regained 50 us after lane %0d returned", lane));
    $display("%t lock regained %0.1f us after lane %0d returned (dark %0.1f us, traffic %0d, false marker %0d)",
             $realtime, taken, lane, dark / 1us, traffic_on, false_marker);
  endtask

  initial begin
    bit locked;
    realtime t_start;
    realtime taken;
    int seed;
    credit_info_t reset_info;

    if ($value$plusargs("line_delay_bits=%d", line_delay_bits)) ;
    if ($value$plusargs("max_skew_cycles=%d", max_skew_cycles)) ;
    if ($value$plusargs("clock_shift_ps=%f", clock_shift_ps)) ;
    verbose = $test$plusargs("verbose");
    for (int n = 0; n < LANES; n++) lane_bits[n] = line_delay_bits + skew_bits(n) + 4 * skew_cycles(n);
    lane_bits[CLOCK_LANE] = line_delay_bits;
    for (int n = 0; n < LANES; n++) if (lane_bits[n] > max_lane_bits) max_lane_bits = lane_bits[n];
    line_delay = real'(max_lane_bits) * tx_half;
    $display("lane delays in bits:");
    for (int n = 0; n < LANES; n++) $write(" %0d", lane_bits[n]);
    $display("");

    // 40 steps of 25 ps put the bit centre on the forwarded clock edge
    for (int n = 0; n < LANES; n++) lane_delay[n] = 7'(40 + (n * 7) % 9 - 4);
    trim_time = 0;
    for (int n = 0; n < LANES; n++)
      if (real'(lane_delay[n]) * 4 * 8ns > trim_time) trim_time = real'(lane_delay[n]) * 4 * 8ns;
    release_resets();

    // transmitter disabled
    repeat (200) begin
      @(posedge bit_clk);
      check(CHK_TX_DISABLED, tx_pins == '0, $sformatf("pins %h", tx_pins));
    end
    tx_enable = 1'b1;
    wait (ref_synced);
    traffic_on = 1'b1;
    t_start = $realtime + line_delay;
    if (t_start < rx_line_release + trim_time) t_start = rx_line_release + trim_time;

    #10us;
    for (int n = 0; n < LANES; n++)
      check(CHK_DELAY_STEPS, delay_setting[n] == lane_delay[n],
            $sformatf("lane %0d at %0d, asked %0d", n, delay_setting[n], lane_delay[n]));

    wait_lock(t_start + LOCK_TIME, locked, taken, t_start);
    check(CHK_LOCK, locked, "no lock 50 us after the first marker reached every lane");
    $display("%t lock acquired %0.1f us after the first marker reached every lane", $realtime, taken);

    // normal traffic with resync episodes and injected errors
    fork
      resync_episode(2, 1'b0);
    join_none
    #(PERIOD);
    corrupt_tag_request = 1'b1;
    #(PERIOD);
    corrupt_credit_request = 1'b1;
    fork
      resync_episode(5, 1'b0);
    join_none
    #(PERIOD);
    fork
      resync_episode(2, 1'b0);
      resync_episode(4, 1'b0, 1'b1);
    join_none
    #(PERIOD);

    // backlog, with a resync exchange that starts while the client's cells wait
    backlog_on = 1'b1;
    #(PERIOD / 2);
    fork
      resync_episode(7, 1'b1, 1'b0, 1'b1);
      resync_episode(3, 1'b1, 1'b0, 1'b1);
    join_none
    #(2 * PERIOD + PERIOD / 2);
    backlog_on = 1'b0;
    check(CHK_SPACE_OK, space_went_low, "tx_space_ok never went low with a backlog");
    check(CHK_SPACE_OK, ready_went_low, "tx_ready never went low with a backlog");
    check(CHK_BACKLOG_RATE, rate_periods >= 1, "no period ran with a full FIFO");
    $display("%t backlog: %0d periods with a full FIFO, worst %0d idles in one",
             $realtime, rate_periods, worst_idles);
    #(PERIOD);

    // lane loss in traffic
    lane_loss(11, 3 * PERIOD, 1'b0);
    #(PERIOD);
    lane_loss(11, 3 * PERIOD, 1'b1);
    #(PERIOD);

    // Lane loss on an idle line, for a random time. The relock starts just
    // after a marker, and the idles of a period give the same bits in every
    // period, so a lane that takes a marker pattern inside them never locks.
    traffic_on = 1'b0;
    wait (pending_q.size() == 0);
    #(PERIOD);
    lane_loss($urandom_range(0, LANES - 1), 3 * PERIOD + $urandom_range(0, 2047) * 8ns, 1'b0);
    #(PERIOD);
    traffic_on = 1'b1;
    #(PERIOD);
    corrupt_tag_request = 1'b1;
    #(2 * PERIOD);

    // Transmit core reset: frame_buffer's side restarts, the cell FIFO is
    // flushed. Client 6 has cells queued and shows a fresh request from the
    // reset on, as link_control does, so its credit words must come to carry
    // the rows of every cell made, the flushed ones included.
    backlog_on = 1'b1;
    in_resync[6] = 1'b1;
    wait (outstanding[6] >= 3);
    blocked[6] = 1'b1;
    ref_loose = 1'b1;
    lock_gap = !rx_lock;
    watch_lock = 1'b1;
    core_a_rst = 1'b1;
    pending_q.delete();
    backlog_on = 1'b0;
    reset_info = random_info(RESYNC_REQ);
    reset_info.fresh = 1'b1;
    set_info(6, reset_info);
    #1us;
    @(posedge core_a) core_a_rst <= 1'b0;
    #(PERIOD / 2);
    ref_loose = 1'b0;
    #(PERIOD / 2);
    watch_lock = 1'b0;
    check(CHK_RESETS, !lock_gap, "lock lost over a transmit core reset");
    check(CHK_TRACKING, fresh_rows_taken > 0, "client 6 never reported the rows flushed at the core reset");
    outstanding[6] = 0;
    reset_info.resync = RESYNC_ACK;
    set_info(6, reset_info);
    #6us;
    client_seq[6]   = reset_info.tx_seq + seq_t'(1);
    client_cell[6]  = '0;
    client_epoch[6] = reset_info.tx_epoch;
    set_info(6, random_info(RESYNC_NONE));
    in_resync[6] = 1'b0;
    #1us;
    blocked[6] = 1'b0;

    // receive core reset: link_control's side restarts, the entry FIFO is flushed
    rx_mode = RX_LOSS;
    lock_dropped = 1'b0;
    rx_fresh_after_ps = longint'($realtime / 1ps);
    core_b_rst = 1'b1;
    if (verbose) $display("%t receive core reset", $realtime);
    #1us;
    @(posedge core_b) core_b_rst <= 1'b0;
    #(PERIOD);
    check(CHK_RESETS, rx_mode == RX_STRICT, "entries not back after a receive core reset");

    // receive line reset
    rx_mode = RX_LOSS;
    lock_dropped = 1'b0;
    rx_line_rst = 1'b1;
    #1us;
    @(posedge rx_sclk) rx_line_rst <= 1'b0;
    t_start = $realtime + trim_time;
    wait_lock(t_start + LOCK_TIME, locked, taken, t_start);
    check(CHK_RESETS, locked, "no lock 50 us after a receive line reset and its trim");
    $display("%t lock regained %0.1f us after a receive line reset and its trim", $realtime, taken);
    #(PERIOD);

    // transmit line reset: the far end loses the line and locks again
    rx_mode = RX_LOSS;
    lock_dropped = 1'b0;
    ref_loose = 1'b1;
    tx_line_rst = 1'b1;
    #1us;
    @(posedge tx_sclk) tx_line_rst <= 1'b0;
    // two missed markers drop the lock, and the search starts from there
    t_start = $realtime + 2 * PERIOD;
    #(2 * PERIOD);
    check(CHK_RESETS, lock_dropped, "lock held two periods after a transmit line reset");
    ref_loose = 1'b0;
    wait_lock(t_start + line_delay + LOCK_TIME, locked, taken, t_start);
    check(CHK_RESETS, locked, "no lock 50 us after a transmit line reset was seen");
    $display("%t lock regained %0.1f us after a transmit line reset was seen", $realtime, taken);
    #(2 * PERIOD);

    // drain
    traffic_on = 1'b0;
    wait (pending_q.size() == 0);
    #(PERIOD);
    recording = 1'b0;
    #5us;
    begin
      int left;
      left = 0;
      foreach (expected_q[i]) if (!expected_q[i].dropped) left++;
      check(CHK_DRAINED, sent_q.size() == 0, $sformatf("%0d written entries never on the line", sent_q.size()));
      check(CHK_DRAINED, left == 0, $sformatf("%0d expected entries never received", left));
    end
    check(CHK_TAG_ERROR, corrupted_tags == 2 && rx_tag_errors == corrupted_tags,
          $sformatf("%0d tags corrupted, %0d rx_tag_error", corrupted_tags, rx_tag_errors));
    check(CHK_CREDIT_ERROR, corrupted_credits == 1 && rx_credit_errors == corrupted_credits,
          $sformatf("%0d credit words corrupted, %0d rx_credit_error", corrupted_credits, rx_credit_errors));
    check(CHK_NO_OVERFLOW, 1'b1, "");
    check(CHK_RESYNC_WORDS, tags_in_resync > 0, "no tag left during a resync exchange");
    check(CHK_RESYNC_WORDS, resync_after_resend > 0, "no resync word after frames were sent again");
    check(CHK_RESYNC_WORDS, resync_fresh_follow > 0, "no fresh resync word with a tx_seq of its own");
    check(CHK_RESYNC_WORDS, resync_held > 0, "no resync word held below the newest sent");
    $display("%0d tags left during a resync exchange, %0d resync words after a resend, %0d fresh ones, %0d held",
             tags_in_resync, resync_after_resend, resync_fresh_follow, resync_held);
    check(CHK_RX_ORDER, rx_matched > 1000, $sformatf("only %0d entries matched", rx_matched));
    $display("%0d cells written, %0d periods, %0d entries matched at the receiver",
             cells_written, periods_seen, rx_matched);
    $display("latency of a tag: write to transmit pins %0.1f ns, latest receive pin to rx_valid %0.1f ns (minimum)",
             tx_latency_min / 1ns, rx_latency_min / 1ns);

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
    #3ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
