// Self-checking testbench of frame_buffer
//
// Eight clients stream frames of 7 to 535 words with stalls. A behavioural
// scheduler grants ready cells on the specification's timing and checks
// cell_avail and cell_words against its own model of the readiness rule. The
// cell stream is reassembled and compared word for word, a far-end model
// acknowledges frames and asks for resends with a new epoch, and rows are
// corrupted in the store to exercise single and double error handling.
`timescale 1ns / 1ps

module frame_buffer_tb;
  import ilish_pkg::*;

  localparam int FRAMES = 56;
  localparam int MAX_CYCLES = 600000;
  localparam int LIVENESS_LIMIT = 16;
  localparam int REWIND_HOLD = 4;
  localparam int MEETING_LIMIT = 200;
  localparam int SPECIAL_COUNT = 24;
  localparam int SPECIAL_LENGTHS [SPECIAL_COUNT] = '{
    7, 8, 9, 10, 11, 12, 13, 14, 32, 33, 31, 64, 65, 96, 535, 534, 36, 40, 41, 528, 529, 530, 531, 532
  };

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------
  // device under test

  logic        cw_valid   [CLIENTS];
  logic        cw_ready   [CLIENTS];
  logic [1:0]  cw_kind    [CLIENTS];
  logic [31:0] cw_data    [CLIENTS];
  logic [8:0]  quota_free [CLIENTS];
  logic [7:0]  unsent_frames [CLIENTS];
  logic        cell_avail [CLIENTS];
  logic [5:0]  cell_words [CLIENTS];
  logic        grant_valid;
  client_t     grant_client;
  rowcnt_t     grant_rows_after;
  logic        grant_space_ok;
  logic        tx_valid;
  logic        tx_ready;
  cell_entry_t tx_entry;
  logic        ack_valid;
  client_t     ack_client;
  seq_t        ack_next;
  logic        rewind_valid;
  client_t     rewind_client;
  seq_t        rewind_seq;
  epoch_t      rewind_epoch;
  seq_t        tx_una     [CLIENTS];
  logic        ecc_corrected;
  logic        ecc_uncorrectable;
  logic        overflow;

  frame_buffer dut (
    .core_clk          (clk),
    .core_rst          (rst),
    .cw_valid          (cw_valid),
    .cw_ready          (cw_ready),
    .cw_kind           (cw_kind),
    .cw_data           (cw_data),
    .quota_free        (quota_free),
    .unsent_frames     (unsent_frames),
    .cell_avail        (cell_avail),
    .cell_words        (cell_words),
    .grant_valid       (grant_valid),
    .grant_client      (grant_client),
    .grant_rows_after  (grant_rows_after),
    .grant_space_ok    (grant_space_ok),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_entry          (tx_entry),
    .ack_valid         (ack_valid),
    .ack_client        (ack_client),
    .ack_next          (ack_next),
    .rewind_valid      (rewind_valid),
    .rewind_client     (rewind_client),
    .rewind_seq        (rewind_seq),
    .rewind_epoch      (rewind_epoch),
    .tx_una            (tx_una),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .overflow          (overflow)
  );

  // ---------------------------------------------------------------------
  // results

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  // ---------------------------------------------------------------------
  // frames

  int frame_length [CLIENTS][FRAMES];
  int frame_sof    [CLIENTS][FRAMES];
  int frame_eof    [CLIENTS][FRAMES];
  int frame_status [CLIENTS][FRAMES];
  bit frame_abort  [CLIENTS][FRAMES];

  function automatic logic [31:0] pattern(input int c, input int f, input int k);
    return {3'(c), 9'(f), 10'(k), 10'(c * 7 + f * 13 + k * 29)};
  endfunction

  initial begin
    for (int c = 0; c < CLIENTS; c++) begin
      for (int f = 0; f < FRAMES; f++) begin
        int kind;
        if (f < SPECIAL_COUNT) frame_length[c][f] = SPECIAL_LENGTHS[(f + c * 3) % SPECIAL_COUNT];
        else frame_length[c][f] = $urandom_range(7, MAX_FRAME_WORDS);
        frame_sof[c][f]    = $urandom_range(0, 10);
        frame_eof[c][f]    = $urandom_range(0, 1) == 0 ? EOF_T : EOF_N;
        frame_status[c][f] = ST_GOOD;
        frame_abort[c][f]  = 1'b0;
        kind = $urandom_range(0, 19);
        if (f >= SPECIAL_COUNT && kind == 0) begin
          frame_abort[c][f]  = 1'b1;
          frame_eof[c][f]    = EOF_A;
          frame_status[c][f] = ST_ABORTED;
        end else if (f >= SPECIAL_COUNT && kind == 1) begin
          frame_status[c][f] = ST_CRC;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // reference state

  // write side, per client and frame
  int  started      [CLIENTS];          // frames whose SOF was accepted
  int  position     [CLIENTS];          // driver: 0 SOF, 1..len data, len+1 end
  int  accepted     [CLIENTS][FRAMES];  // data words accepted
  bit  ended        [CLIENTS][FRAMES];  // EOF or abort accepted
  int  rows_in      [CLIENTS][FRAMES];  // rows written to the store
  int  write_frame  [CLIENTS];          // frame whose rows are being written
  int  sof_wait     [CLIENTS];

  // send side
  int  cursor_frame [CLIENTS];
  int  cursor_cell  [CLIENTS];
  int  epoch_ref    [CLIENTS];
  int  sent_rows    [CLIENTS];
  int  streak       [CLIENTS];
  int  hold_left    [CLIENTS];          // rewind hold, cycles left
  int  hold_frame   [CLIENTS];
  int  hold_epoch   [CLIENTS];
  int  cursor_counted [CLIENTS];        // cursor as the count of unsent frames follows it
  int  unsent_peak;

  // expected cells in grant order
  typedef struct {
    int client;
    int frame;
    int index;
    int rows;
    int words;
    bit last;
    int rows_after;
    int epoch;
  } cell_t;

  cell_t expected [$];

  // far end
  int  rx_next      [CLIENTS];
  int  rx_epoch     [CLIENTS];
  int  acked        [CLIENTS];
  int  delivered    [CLIENTS];
  int  rewinds      [CLIENTS];
  bit  rx_bad_data  [CLIENTS];

  // current cell on the output
  bit    in_cell;
  cell_t out_cell;
  int    out_row;

  // error injection
  typedef struct {
    int client;
    int frame;
    int row;
    bit double_error;
    logic [127:0] data_mask;
    logic [143:0] mask;
  } injection_t;

  injection_t injections [$];
  int  inject_state;
  int  inject_group;
  int  inject_addr;
  logic [143:0] inject_mask;
  bit  inject_go;
  int  inject_wait;
  bit  write_before;
  logic [13:0] write_addr_before;
  int  expect_corrected;
  int  expect_uncorrectable;
  int  seen_corrected;
  int  seen_uncorrectable;
  int  poison_client;
  int  poison_frame;
  bit  poison_resent;

  int  cycle = 0;
  int  boundary_frames;
  int  rewind_count_total;

  // acknowledgements that meet a rewind of the same client, in its cycle or
  // while it is held, and the point each must free up to
  int  meetings_same_cycle;
  int  meetings_in_hold;
  int  meeting_ack      [CLIENTS];
  int  meeting_deadline [CLIENTS];
  int  meetings_freed;
  int  meeting_worst;

  // resync acknowledgements over frames still being read
  int  resyncs;
  int  freed_reads;

  function automatic int rows_of(input int words);
    return (words + 3) / 4;
  endfunction

  // a complete frame of the client granted but not yet out as a tag
  function automatic bit frame_in_flight(input int c);
    foreach (expected[i]) begin
      if (expected[i].client == c && expected[i].last && expected[i].frame >= rx_next[c]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit closed_ref(input int c, input int f);
    return ended[c][f] && rows_in[c][f] == rows_of(accepted[c][f]);
  endfunction

  // readiness rule of the specification, on the reference state
  function automatic void rule(input int c, output bit ready, output int rows, output int words,
                               output bit last);
    int f;
    int k;
    f     = cursor_frame[c];
    k     = cursor_cell[c];
    ready = 1'b0;
    rows  = 8;
    words = 32;
    last  = 1'b0;
    if (f < started[c] && f < FRAMES) begin
      if (closed_ref(c, f)) begin
        int left;
        left = accepted[c][f] - 32 * k;
        ready = left >= 1;
        if (left <= 32) begin
          last  = 1'b1;
          rows  = rows_of(left);
          words = left;
        end
      end else begin
        ready = accepted[c][f] - 32 * k >= 33 && rows_in[c][f] >= 8 * k + 8;
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // scheduler model and driver state

  int  sched_state;       // 0 sample, 1 and 2 waiting, grant driven from 2
  int  sched_gap;
  int  sched_client;
  int  sched_rows;
  int  sched_words;
  int  drive_frame [CLIENTS];
  int  stall_percent;
  int  rx_cell     [CLIENTS];
  bit  resend_now  [CLIENTS];
  int  out_status;

  // ---------------------------------------------------------------------
  // One process holds the whole reference and the stimulus, so the order of
  // the steps within a cycle is fixed. Every step sees the outputs of the
  // cycle that has just ended.

  always @(posedge clk) begin
    if (rst) begin
      cycle = 0;
      grant_valid  <= 1'b0;
      ack_valid    <= 1'b0;
      rewind_valid <= 1'b0;
      tx_ready     <= 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        cw_valid[c] <= 1'b0;
        cw_kind[c]  <= CW_DATA;
        cw_data[c]  <= '0;
      end
    end else begin
      cycle++;

      // Frames not sent in full: SOFs accepted less frames whose last cell
      // was granted, counted again from a rewind target. A last cell comes
      // off a step late, and a rewind shows at once.
      for (int c = 0; c < CLIENTS; c++) begin
        check(int'(unsent_frames[c]) == started[c] - cursor_counted[c],
              $sformatf("client %0d counts %0d frames not sent in full, the reference %0d", c, unsent_frames[c],
                        started[c] - cursor_counted[c]));
        if (started[c] - cursor_frame[c] > unsent_peak) unsent_peak = started[c] - cursor_frame[c];
        cursor_counted[c] = cursor_frame[c];
      end

      // readiness against the rule
      for (int c = 0; c < CLIENTS; c++) begin
        bit ready;
        int rows;
        int words;
        bit last;
        rule(c, ready, rows, words, last);
        if (hold_left[c] > 0 || (rewind_valid && rewind_client == client_t'(c))) begin
          if (hold_left[c] > 0) check(!cell_avail[c], $sformatf("client %0d shows a cell during a rewind hold", c));
          streak[c] = 0;
        end else if (cell_avail[c]) begin
          check(ready, $sformatf("client %0d shows a cell that the rule does not allow (frame %0d cell %0d)",
                                 c, cursor_frame[c], cursor_cell[c]));
          check(int'(cell_words[c]) == words,
                $sformatf("client %0d cell_words %0d, rule gives %0d", c, cell_words[c], words));
          streak[c] = 0;
        end else if (ready) begin
          streak[c]++;
          if (streak[c] == LIVENESS_LIMIT) check(1'b0, $sformatf("client %0d ready by the rule for %0d cycles without cell_avail",
                                                                 c, LIVENESS_LIMIT));
        end else begin
          streak[c] = 0;
        end
      end

      // quota never above what the pages of unfreed frames and the open
      // frame's reserve leave, from the cycle after each SOF
      for (int c = 0; c < CLIENTS; c++) begin
        int held_pages;
        bit open;
        held_pages = 0;
        open       = 1'b0;
        for (int f = int'(tx_una[c]); f < started[c]; f++) begin
          if (closed_ref(c, f)) held_pages += (accepted[c][f] + 15) / 16;
          else open = 1'b1;
        end
        check(int'(quota_free[c]) <= QUOTA_PAGES - held_pages - (open ? MAX_FRAME_PAGES : 0),
              $sformatf("client %0d quota_free %0d above %0d", c, quota_free[c],
                        QUOTA_PAGES - held_pages - (open ? MAX_FRAME_PAGES : 0)));
      end

      // Frames are freed only once acknowledged, and an acknowledgement
      // that met a rewind frees its frames after the rewind.
      for (int c = 0; c < CLIENTS; c++) begin
        check(int'(tx_una[c]) <= acked[c], $sformatf("client %0d freed up to frame %0d, acknowledged only up to %0d",
                                                    c, tx_una[c], acked[c]));
        if (meeting_deadline[c] > 0) begin
          if (int'(tx_una[c]) >= meeting_ack[c]) begin
            if (cycle - (meeting_deadline[c] - MEETING_LIMIT) > meeting_worst)
              meeting_worst = cycle - (meeting_deadline[c] - MEETING_LIMIT);
            meeting_deadline[c] = 0;
            meetings_freed++;
          end else if (cycle > meeting_deadline[c]) begin
            check(1'b0, $sformatf("client %0d frames before %0d, acknowledged with a rewind, not freed in %0d cycles",
                                  c, meeting_ack[c], MEETING_LIMIT));
            meeting_deadline[c] = 0;
          end
        end
      end

      // no row read of a freed frame, at the block RAM or at the store output
      if (dut.read_valid && dut.read_side.is_row && int'(dut.read_side.seq) < int'(tx_una[dut.read_side.client])) begin
        freed_reads++;
        check(1'b0, $sformatf("client %0d row of frame %0d read after frames before %0d were freed",
                              dut.read_side.client, dut.read_side.seq, tx_una[dut.read_side.client]));
      end
      if (dut.store_valid && dut.store_side.is_row
          && int'(dut.store_side.seq) < int'(tx_una[dut.store_side.client])) begin
        freed_reads++;
        check(1'b0, $sformatf("client %0d row read of frame %0d ends after frames before %0d were freed",
                              dut.store_side.client, dut.store_side.seq, tx_una[dut.store_side.client]));
      end

      // grant of this cycle, on the cursor before it
      if (grant_valid) begin
        bit    ready;
        int    rows;
        int    words;
        bit    last;
        cell_t item;
        int    c;
        c = int'(grant_client);
        rule(c, ready, rows, words, last);
        check(ready && words == sched_words, $sformatf("client %0d granted cell changed between sample and grant", c));
        item.client     = c;
        item.frame      = cursor_frame[c];
        item.index       = cursor_cell[c];
        item.rows       = rows;
        item.words      = words;
        item.last       = last;
        item.rows_after = int'(grant_rows_after);
        item.epoch      = epoch_ref[c];
        expected.push_back(item);
        if (last) begin
          cursor_frame[c]++;
          cursor_cell[c] = 0;
        end else begin
          cursor_cell[c]++;
        end
      end

      // rewinds taking effect
      for (int c = 0; c < CLIENTS; c++) begin
        if (rewind_valid && rewind_client == client_t'(c)) begin
          hold_left[c]  = REWIND_HOLD;
          hold_frame[c] = int'(rewind_seq);
          hold_epoch[c] = int'(rewind_epoch);
        end else if (hold_left[c] > 0) begin
          hold_left[c]--;
          if (hold_left[c] == 0) begin
            cursor_frame[c] = hold_frame[c];
            cursor_counted[c] = hold_frame[c];
            cursor_cell[c]  = 0;
            epoch_ref[c]    = hold_epoch[c];
          end
        end
      end

      // words accepted
      for (int c = 0; c < CLIENTS; c++) begin
        if (cw_valid[c] && cw_ready[c]) begin
          unique case (cw_kind[c])
            CW_SOF:  started[c]++;
            CW_DATA: accepted[c][started[c] - 1]++;
            default: ended[c][started[c] - 1] = 1'b1;
          endcase
        end
      end

      // rows written, and the error injection behind them
      if (dut.c_valid && dut.c_write) begin
        int c;
        int f;
        c = int'(dut.c_client);
        f = write_frame[c];
        if (write_before && inject_state == 1) begin
          injection_t injection;
          bit double_error;
          double_error = injections.size() == 1;
          // A double error goes into the last row of a good frame of several
          // cells, so its first pass still has a good status and the resend
          // shows the poisoned one.
          if (!double_error || (frame_status[c][f] == ST_GOOD && !frame_abort[c][f] && frame_length[c][f] > 40
                                && rows_in[c][f] == rows_of(frame_length[c][f]) - 1)) begin
            inject_group           = int'(write_addr_before[13:9]);
            inject_addr            = int'(write_addr_before[8:0]);
            injection.client       = c;
            injection.frame        = f;
            injection.row          = rows_in[c][f];
            injection.double_error = double_error;
            injection.mask         = double_error ? (144'(1) << 3) | (144'(1) << 40) : (144'(1) << 77);
            injection.data_mask    = injection.mask[127:0];
            inject_mask            = injection.mask;
            injections.push_back(injection);
            inject_go    = 1'b1;
            inject_wait  = 2;
            inject_state = 2;
            if (double_error) begin
              poison_client = c;
              poison_frame  = f;
            end
          end
        end
        rows_in[c][f]++;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        if (write_frame[c] < started[c] && closed_ref(c, write_frame[c])) write_frame[c]++;
      end
      write_before      = dut.b_valid && dut.b_write;
      write_addr_before = dut.b_addr;

      // cell stream
      if (tx_valid && tx_ready) begin
        if (!in_cell) begin
          tag_t tag;
          tag = tag_t'(tx_entry.data[63:0]);
          check(tx_entry.kind == CE_TAG, "entry after a complete cell is not a tag");
          check(expected.size() != 0, "tag without a grant");
          if (tx_entry.kind == CE_TAG && expected.size() != 0) begin
            cell_t item;
            int    c;
            int    f;
            bit    status_ok;
            item = expected.pop_front();
            c    = item.client;
            f    = item.frame;
            check(tag.wtype == LW_TAG && int'(tag.client) == c, "tag type or client");
            check(int'(tag.seq) == f % 1024, $sformatf("client %0d tag seq %0d, expected %0d", c, tag.seq, f));
            check(int'(tag.cell_index) == item.index, $sformatf("client %0d frame %0d tag cell %0d, expected %0d",
                                                          c, f, tag.cell_index, item.index));
            check(int'(tag.sof) == (item.index == 0 ? frame_sof[c][f] : 0), "tag SOF code");
            check(tag.last == item.last, $sformatf("client %0d frame %0d cell %0d last flag", c, f, item.index));
            check(int'(tag.words_m1) == item.words - 1,
                  $sformatf("client %0d frame %0d cell %0d words_m1 %0d, expected %0d", c, f, item.index,
                            tag.words_m1, item.words - 1));
            check(int'(tag.rows) == item.rows_after, "tag running row count");
            check(int'(tag.epoch) == item.epoch, $sformatf("client %0d tag epoch %0d, expected %0d", c, tag.epoch,
                                                      item.epoch));
            check(tag.spare == '0 && tag.crc == '0 && tx_entry.data[127:64] == '0, "tag spare bits");
            out_status = int'(tag.status);
            if (item.last) begin
              status_ok = int'(tag.status) == frame_status[c][f];
              if (c == poison_client && f == poison_frame && int'(tag.status) == ST_CODE) status_ok = 1'b1;
              check(int'(tag.eof) == frame_eof[c][f] && status_ok,
                    $sformatf("client %0d frame %0d EOF %0d status %0d", c, f, tag.eof, tag.status));
              if (frame_length[c][f] == 32) begin
                check(item.index == 0 && int'(tag.words_m1) == 31 && item.rows == 8,
                      "a frame ending on a cell boundary carries its data in the final cell");
                boundary_frames++;
              end
            end else begin
              check(tag.eof == '0 && tag.status == '0, "EOF fields outside the final cell");
            end
            in_cell  = 1'b1;
            out_cell = item;
            out_row  = 0;
          end
        end else begin
          int c;
          int f;
          int row_words;
          logic [127:0] want;
          logic [127:0] valid_bits;
          c = out_cell.client;
          f = out_cell.frame;
          row_words = out_cell.words - 4 * out_row > 4 ? 4 : out_cell.words - 4 * out_row;
          check(tx_entry.kind == CE_ROW, "row entry kind");
          check(tx_entry.last_row == (out_row == out_cell.rows - 1), "last_row flag");
          check(tx_entry.upper == (row_words >= 3), "upper flag");
          check(tx_entry.spare == '0, "row spare bits");
          want       = tx_entry.data;
          valid_bits = '0;
          for (int w = 0; w < row_words; w++) begin
            want[32 * w +: 32]       = pattern(c, f, 32 * out_cell.index + 4 * out_row + w);
            valid_bits[32 * w +: 32] = '1;
          end
          foreach (injections[i]) begin
            if (injections[i].client == c && injections[i].frame == f
                && injections[i].row == 8 * out_cell.index + out_row) begin
              if (injections[i].double_error) begin
                want ^= injections[i].data_mask & valid_bits;
                expect_uncorrectable++;
                if (out_cell.epoch == rx_epoch[c]) rx_bad_data[c] = 1'b1;
              end else begin
                expect_corrected++;
              end
            end
          end
          check(tx_entry.data == want, $sformatf("client %0d frame %0d cell %0d row %0d data", c, f, out_cell.index,
                                                 out_row));
          out_row++;
          if (out_row == out_cell.rows) begin
            in_cell = 1'b0;

            // far end: only the expected cell of the current epoch is taken
            if (out_cell.epoch == rx_epoch[c]) begin
              check(f == rx_next[c] && out_cell.index == rx_cell[c],
                    $sformatf("client %0d sent frame %0d cell %0d out of order in its epoch", c, f, out_cell.index));
              if (f == rx_next[c] && out_cell.index == rx_cell[c]) begin
                rx_cell[c]++;
                if (out_cell.last) begin
                  rx_cell[c] = 0;
                  if (rx_bad_data[c] && out_status == ST_GOOD) begin
                    // a CRC failure on a frame good at ingress: ask again
                    resend_now[c] = 1'b1;
                  end else begin
                    if (c == poison_client && f == poison_frame && out_status == ST_CODE) poison_resent = 1'b1;
                    rx_next[c]++;
                    delivered[c]++;
                  end
                  rx_bad_data[c] = 1'b0;
                end
              end
            end
          end
        end
      end

      // error events
      if (ecc_corrected) seen_corrected++;
      if (ecc_uncorrectable) seen_uncorrectable++;

      // client word streams
      for (int c = 0; c < CLIENTS; c++) begin
        int f;
        if (cw_valid[c] && cw_ready[c]) begin
          position[c]++;
          if (position[c] > frame_length[c][drive_frame[c]] + 1) begin
            drive_frame[c]++;
            position[c] = 0;
            sof_wait[c] = $urandom_range(0, 6);
          end
        end
        f = drive_frame[c];
        cw_valid[c] <= 1'b0;
        if (f < FRAMES && $urandom_range(0, 99) >= stall_percent) begin
          if (position[c] == 0) begin
            if (sof_wait[c] > 0) begin
              sof_wait[c]--;
            end else if (int'(quota_free[c]) >= MAX_FRAME_PAGES) begin
              cw_valid[c] <= 1'b1;
              cw_kind[c]  <= CW_SOF;
              cw_data[c]  <= 32'(frame_sof[c][f]);
            end
          end else if (position[c] <= frame_length[c][f]) begin
            cw_valid[c] <= 1'b1;
            cw_kind[c]  <= CW_DATA;
            cw_data[c]  <= pattern(c, f, position[c] - 1);
          end else begin
            cw_valid[c] <= 1'b1;
            cw_kind[c]  <= frame_abort[c][f] ? CW_ABORT : CW_EOF;
            cw_data[c]  <= {26'b0, 2'(frame_status[c][f]), 1'b0, 3'(frame_eof[c][f])};
          end
        end
      end

      // scheduler: sample, grant in the third cycle after, sample again the cycle after the grant
      grant_valid <= 1'b0;
      if (sched_gap > 0) begin
        sched_gap--;
      end else if (sched_state == 0) begin
        if (grant_space_ok && $urandom_range(0, 9) != 0) begin
          int first;
          first = $urandom_range(0, CLIENTS - 1);
          for (int k = CLIENTS - 1; k >= 0; k--) begin
            if (cell_avail[(first + k) % CLIENTS]) begin
              sched_client = (first + k) % CLIENTS;
              sched_state  = 1;
            end
          end
          if (sched_state == 1) begin
            sched_words = int'(cell_words[sched_client]);
            sched_rows  = rows_of(sched_words);
          end
        end
      end else if (sched_state == 2) begin
        sent_rows[sched_client] = (sent_rows[sched_client] + sched_rows) % 1024;
        grant_valid      <= 1'b1;
        grant_client     <= client_t'(sched_client);
        grant_rows_after <= rowcnt_t'(sent_rows[sched_client]);
        sched_state = 0;
        sched_gap   = 1 + ($urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0);
      end else begin
        sched_state++;
      end

      // output backpressure
      tx_ready <= $urandom_range(0, 99) < 85;

      // resend requests and acknowledgements from the far end
      ack_valid    <= 1'b0;
      rewind_valid <= 1'b0;
      begin
        int c;
        bit acked_now;
        bit rewound_now;
        bit forced;
        acked_now   = 1'b0;
        rewound_now = 1'b0;
        c = $urandom_range(0, CLIENTS - 1);
        for (int k = 0; k < CLIENTS; k++) if (resend_now[k]) c = k;
        // A rewind that meets an acknowledgement is made on purpose if chance
        // has not made one of each kind by cycle 8000.
        forced = cycle > 8000 && (meetings_same_cycle == 0 || meetings_in_hold == 0) && !resend_now[c]
              && hold_left[c] == 0 && acked[c] != rx_next[c] && rx_next[c] < started[c];
        if (resend_now[c] || ($urandom_range(0, 499) == 0 && rx_next[c] < started[c] && cycle > 1000) || forced) begin
          resend_now[c]  = 1'b0;
          rx_bad_data[c] = 1'b0;
          rx_epoch[c]    = (rx_epoch[c] + 1) % 8;
          rx_cell[c]     = 0;
          rewinds[c]++;
          rewind_count_total++;
          rewound_now   = 1'b1;
          rewind_valid  <= 1'b1;
          rewind_client <= client_t'(c);
          rewind_seq    <= seq_t'(rx_next[c]);
          rewind_epoch  <= epoch_t'(rx_epoch[c]);
          // half the rewinds carry an acknowledgement, as a resync word can
          if (acked[c] != rx_next[c] && (forced ? meetings_same_cycle == 0 : $urandom_range(0, 1) == 0)) begin
            acked[c]   = rx_next[c];
            ack_valid  <= 1'b1;
            ack_client <= client_t'(c);
            ack_next   <= seq_t'(rx_next[c]);
            acked_now  = 1'b1;
            meetings_same_cycle++;
            meeting_ack[c]      = rx_next[c];
            meeting_deadline[c] = cycle + MEETING_LIMIT;
          end
        end
        // and half the clients waiting on a rewind get one while it is held
        for (int k = 0; k < CLIENTS; k++) begin
          if (!acked_now && hold_left[k] > 0 && acked[k] != rx_next[k]
              && ($urandom_range(0, 1) == 0 || meetings_in_hold == 0)) begin
            acked[k]   = rx_next[k];
            ack_valid  <= 1'b1;
            ack_client <= client_t'(k);
            ack_next   <= seq_t'(rx_next[k]);
            acked_now  = 1'b1;
            meetings_in_hold++;
            meeting_ack[k]      = rx_next[k];
            meeting_deadline[k] = cycle + MEETING_LIMIT;
          end
        end
        // A resync acknowledgement takes every frame granted in full as
        // received, while at least one of them is still queued or being read,
        // and restarts the client after them in a new epoch.
        c = $urandom_range(0, CLIENTS - 1);
        if (!rewound_now && !acked_now && cycle > 1000 && $urandom_range(0, 299) == 0 && hold_left[c] == 0
            && !resend_now[c] && !rx_bad_data[c] && c != poison_client && frame_in_flight(c)) begin
          delivered[c] += cursor_frame[c] - rx_next[c];
          rx_next[c]    = cursor_frame[c];
          rx_epoch[c]   = (rx_epoch[c] + 1) % 8;
          rx_cell[c]    = 0;
          acked[c]      = rx_next[c];
          rewinds[c]++;
          rewind_count_total++;
          resyncs++;
          rewind_valid  <= 1'b1;
          rewind_client <= client_t'(c);
          rewind_seq    <= seq_t'(rx_next[c]);
          rewind_epoch  <= epoch_t'(rx_epoch[c]);
          ack_valid     <= 1'b1;
          ack_client    <= client_t'(c);
          ack_next      <= seq_t'(rx_next[c]);
          acked_now     = 1'b1;
        end

        c = $urandom_range(0, CLIENTS - 1);
        if (!acked_now && acked[c] != rx_next[c] && $urandom_range(0, 3) == 0) begin
          acked[c]   = rx_next[c];
          ack_valid  <= 1'b1;
          ack_client <= client_t'(c);
          ack_next   <= seq_t'(rx_next[c]);
        end
      end

      // error injection arms at two moments
      if (inject_state == 0 && cycle == 3000) inject_state = 1;
      if (inject_state == 2 && injections.size() == 1 && cycle > 6000) inject_state = 1;
    end
  end

  // The row reaches its block RAM two edges after the edge that shows it
  // written, so the bits are flipped after that.
  always @(negedge clk) begin
    if (inject_go && inject_wait > 0) inject_wait--;
  end

  for (genvar k = 0; k < 3; k++) begin : g_inject_cluster
    for (genvar j = 0; j < 7; j++) begin : g_inject
      always @(negedge clk) begin
        if (inject_go && inject_wait == 0 && inject_group == k * 7 + j) begin
          dut.u_store.g_cluster[k].g_group[j].u_group.rows[inject_addr] =
            dut.u_store.g_cluster[k].g_group[j].u_group.rows[inject_addr] ^ inject_mask;
          inject_go = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // run

  initial begin
    bit done;
    stall_percent = 25;
    for (int c = 0; c < CLIENTS; c++) begin
      started[c] = 0; position[c] = 0; write_frame[c] = 0; sof_wait[c] = 0;
      drive_frame[c] = 0; cursor_frame[c] = 0; cursor_cell[c] = 0; epoch_ref[c] = 0; sent_rows[c] = 0; streak[c] = 0;
      hold_left[c] = 0; rx_next[c] = 0; rx_epoch[c] = 0; acked[c] = 0; delivered[c] = 0; rewinds[c] = 0;
      rx_cell[c] = 0; resend_now[c] = 1'b0; rx_bad_data[c] = 1'b0; cursor_counted[c] = 0;
      for (int f = 0; f < FRAMES; f++) begin
        accepted[c][f] = 0; ended[c][f] = 1'b0; rows_in[c][f] = 0;
      end
    end
    in_cell = 1'b0; inject_state = 0; inject_go = 1'b0; inject_wait = 0; write_before = 1'b0; expect_corrected = 0; expect_uncorrectable = 0;
    seen_corrected = 0; seen_uncorrectable = 0; poison_client = -1; poison_frame = -1; poison_resent = 1'b0;
    sched_state = 0; sched_gap = 0; boundary_frames = 0; rewind_count_total = 0;
    meetings_same_cycle = 0; meetings_in_hold = 0; meetings_freed = 0; meeting_worst = 0;
    resyncs = 0; freed_reads = 0; unsent_peak = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      meeting_ack[c] = 0; meeting_deadline[c] = 0;
    end

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    done = 1'b0;
    while (!done && cycle < MAX_CYCLES) begin
      @(posedge clk);
      if (cycle == 20000) stall_percent = 60;
      if (cycle == 30000) stall_percent = 5;
      done = 1'b1;
      for (int c = 0; c < CLIENTS; c++) begin
        if (delivered[c] != FRAMES || acked[c] != FRAMES || int'(tx_una[c]) != FRAMES) done = 1'b0;
      end
    end
    repeat (20) @(posedge clk);

    check(cycle < MAX_CYCLES, "test finished before its time limit");
    for (int c = 0; c < CLIENTS; c++) begin
      check(delivered[c] == FRAMES, $sformatf("client %0d delivered %0d of %0d frames", c, delivered[c], FRAMES));
      check(int'(tx_una[c]) == FRAMES, $sformatf("client %0d tx_una %0d", c, tx_una[c]));
      check(quota_free[c] == 9'(QUOTA_PAGES), $sformatf("client %0d quota_free %0d after all acks", c, quota_free[c]));
      check(dut.used[c] == '0, $sformatf("client %0d pages in use %0d after all acks", c, dut.used[c]));
      check(unsent_frames[c] == '0, $sformatf("client %0d counts %0d frames not sent in full at the end", c,
                                              unsent_frames[c]));
    end
    check(unsent_peak >= 8, $sformatf("at most %0d frames of a client waited to be sent", unsent_peak));
    check(dut.pages_free == 12'(PAGES), $sformatf("free pages %0d after all acks", dut.pages_free));
    check(expected.size() == 0 && !in_cell, "every granted cell was sent");
    check(injections.size() == 2, $sformatf("%0d rows corrupted, expected 2", injections.size()));
    check(expect_corrected > 0 && seen_corrected == expect_corrected,
          $sformatf("corrected %0d, expected %0d", seen_corrected, expect_corrected));
    check(expect_uncorrectable > 0 && seen_uncorrectable == expect_uncorrectable,
          $sformatf("uncorrectable %0d, expected %0d", seen_uncorrectable, expect_uncorrectable));
    check(poison_resent, "the frame with an uncorrectable row was resent with a bad status and dropped");
    check(boundary_frames > 0, "a 32-word frame was sent");
    check(rewind_count_total > 0, "rewinds were exercised");
    check(meetings_same_cycle > 0 && meetings_in_hold > 0,
          $sformatf("acknowledgements met rewinds %0d times in their cycle and %0d times while held",
                    meetings_same_cycle, meetings_in_hold));
    check(resyncs > 0, "resync acknowledgements covered frames still being read");
    check(dut.assert_failures == 0, $sformatf("%0d assertions failed inside the frame buffer", dut.assert_failures));

    $display("cycles %0d, rewinds %0d, corrected %0d, uncorrectable %0d", cycle, rewind_count_total,
             seen_corrected, seen_uncorrectable);
    $display("acknowledgements with a rewind: %0d in its cycle, %0d while it was held, %0d freed, the slowest in %0d cycles",
             meetings_same_cycle, meetings_in_hold, meetings_freed, meeting_worst);
    $display("resync acknowledgements over frames being read: %0d, row reads of freed frames: %0d", resyncs, freed_reads);
    $display("frames of one client not yet sent in full: at most %0d", unsent_peak);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "frame_buffer testbench failed");
    $finish;
  end

endmodule
