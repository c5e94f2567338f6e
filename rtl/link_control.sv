// Go-back-N receive state, credit word contents and resync of every client
//
// Entries from line_rx are handled one a cycle in line order. A tag decides
// whether its cell is written to the client's egress buffer, a credit word
// updates the receive side (rows seen, lost final frame), the send side
// (acknowledge, rewind, far freed rows) and the resync phase of its client.
// The egress buffer reports a frame's check two cycles after its last row, so
// the next frame of the client is written before the result is known. A
// failed check turns those rows into an abandon, and a last row that would
// reach the egress before the previous frame's check drops its frame too.
// Rows wait one stage before the egress port, so a drop decided in one cycle
// acts on them from a register in the next.
module link_control
  import ilish_pkg::*;
  import line_pkg::credit_info_t;
(
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               ptr_rst,

  // entries from line_rx
  input  logic               rx_valid,
  input  logic [143:0]       rx_entry,
  input  logic               rx_lock,
  input  logic               rx_tag_error,
  input  logic               line_los,

  // egress buffers
  output logic [7:0]         eg_wr_valid,
  // the shared frame check's own copy of the egress row
  output logic [7:0]         crc_row_valid,
  output logic [127:0]       crc_row_data,
  output logic               crc_row_first,
  output logic               crc_row_last,
  output logic [1:0]         crc_row_words_m1,
  output logic [7:0][127:0]  eg_wr_row,
  output logic [7:0]         eg_wr_first,
  output logic [7:0]         eg_wr_last,
  output logic [7:0][3:0]    eg_wr_sof,
  output logic [7:0][2:0]    eg_wr_eof,
  output logic [7:0][1:0]    eg_wr_status,
  output logic [7:0][1:0]    eg_wr_last_words_m1,
  output logic [7:0]         eg_wr_abandon,
  input  logic [7:0]         eg_done,
  input  logic [7:0]         eg_good,
  input  logic [7:0][9:0]    eg_freed_rows,
  input  logic [7:0][9:0]    eg_rows_used,

  // frame_buffer
  output logic               ack_valid,
  output client_t            ack_client,
  output seq_t               ack_next,
  output logic               rewind_valid,
  output client_t            rewind_client,
  output seq_t               rewind_seq,
  output epoch_t             rewind_epoch,
  input  logic [7:0][9:0]    tx_una,

  // scheduler
  output logic [7:0][9:0]    freed_rows,
  output logic               rebase_valid,
  output client_t            rebase_client,
  output rowcnt_t            rebase_rows,
  output logic [7:0]         client_enable,
  output logic               line_up,

  // line_tx and host
  output credit_info_t       credit_info [8],
  output logic [7:0]         far_fresh,
  output logic [7:0]         resend_request
);

  localparam logic [1:0] PHASE_REQ  = 2'd0;
  localparam logic [1:0] PHASE_ACK  = 2'd1;
  localparam logic [1:0] PHASE_DONE = 2'd2;


  // The sender's row count is never rebased: resync words carry it like
  // normal words and the receiver follows it.
  assign rebase_valid  = 1'b0;
  assign rebase_client = '0;
  assign rebase_rows   = '0;

  // --------------------------------------------------------------------
  // state

  // receive side
  seq_t       next_q      [8];
  logic [1:0] pend_q      [8];   // frames taken as complete, check pending
  logic       open_last_q [8];   // newest pending frame's last row not yet issued
  epoch_t     epoch_q     [8];
  logic       discard_q   [8];
  logic [4:0] cell_q      [8];
  rowcnt_t    seen_q      [8];
  logic       ffresh_q    [8];
  epoch_t     far_epoch_q [8];   // rx_epoch of the last far word with fresh set
  logic       adopted_q   [8];   // next adopted for this far life
  rowcnt_t    written_q   [8];   // rows issued to the egress

  // send side and resync
  epoch_t     served_q    [8];
  rowcnt_t    freed_q     [8];
  logic [1:0] phase_q     [8];
  logic       fresh_q     [8];
  logic       gen_q;             // core resets since power-on, modulo 2

  // A core reset gives every client epoch 0 and 4 in turn, so that far words
  // echoing the previous life are not heard. reset_epoch is the new life's
  // epoch while start is high.
  epoch_t     reset_epoch;
  epoch_t     far_epoch_d [8];

  assign reset_epoch = {!gen_q, 2'b00};

  // --------------------------------------------------------------------
  // entry register

  // line_rx sits at the receive pins on the far side of the die from the
  // per-client state, so every entry passes a register of its own before the
  // decode. Without it the placer left the decode register beside the
  // receive FIFO, and the route from there into the sequence compare was on
  // the worst core_clk path.
  //
  // The rows go on to the egress ports and the frame check beside the
  // receive side, while the decode feeds the per-client state, so each takes
  // a copy of the entry of its own. With one copy both stayed by the FIFO.
  // Both copies carry keep, since opt_merge folds equal registers.
  logic          entry_valid;
  (* keep *) logic [143:0]  entry;
  (* keep *) logic [65:0]   entry_word;   // kind and the low 64 bits
  logic          entry_lock, entry_los;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      entry_valid <= 1'b0;
      entry_lock  <= 1'b0;
      entry_los   <= 1'b1;
    end else begin
      entry_valid <= rx_valid;
      entry_lock  <= rx_lock;
      entry_los   <= line_los;
    end
  end

  // the entry is read only under its valid, so it needs no reset
  always_ff @(posedge core_clk) begin
    entry      <= rx_entry;
    entry_word <= {rx_entry[143:142], rx_entry[63:0]};
  end

  // The tag error count and the egress fill are read by the host directly;
  // the rules here need neither.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = rx_tag_error ^ (^eg_rows_used) ^ (^entry[141:128]);
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------
  // input register and decode

  logic          in_valid;
  logic [1:0]    in_kind;
  logic [127:0]  in_data;
  (* keep *) logic [63:0]   in_word;
  logic [7:0]    in_tag_for, in_word_for;
  logic [7:0]    in_own_epoch, in_far_epoch_new;
  logic          line_ok, line_ok_prev, start;

  // The tag and credit fields get their own register, loaded only for those
  // entries, so that synthesis keeps it apart from the row data register. The
  // row copy sits near the egress ports and this one near the per-client
  // state, which used to be a route across the die.
  //
  // The epoch tests of a credit word are made here, a cycle early. The echo
  // test only matters while the client is fresh, and its epoch then holds
  // from the start cycle to DONE. The far epoch is compared with the value it
  // will have once the word before has been taken.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      in_valid     <= 1'b0;
      in_kind      <= '0;
      in_data      <= '0;
      in_word      <= '0;
      in_tag_for   <= '0;
      in_word_for  <= '0;
      in_own_epoch     <= '0;
      in_far_epoch_new <= '0;
      line_ok      <= 1'b0;
      line_ok_prev <= 1'b0;
      start        <= 1'b1;
    end else begin
      in_valid     <= entry_valid;
      in_kind      <= entry[143:142];
      in_data      <= entry[127:0];
      if (entry_valid && entry_word[65:64] != CE_ROW) in_word <= entry_word[63:0];
      for (int c = 0; c < 8; c++) begin
        in_tag_for[c]  <= entry_valid && entry_word[65:64] == CE_TAG && entry_word[61:59] == 3'(c);
        in_word_for[c] <= entry_valid && entry_word[65:64] == CE_CREDIT && entry_word[61:59] == 3'(c);
        in_own_epoch[c]     <= entry_word[22:20] == (start ? reset_epoch : epoch_q[c]);
        in_far_epoch_new[c] <= entry_word[45:43] != far_epoch_d[c];
      end
      line_ok      <= entry_lock && !entry_los;
      line_ok_prev <= line_ok;
      start        <= 1'b0;
    end
  end

  // Each client's next state reads bits 58:8 of the tag or credit word from
  // a copy of its own, which the placer can put beside that client's state.
  // With the one register the placer kept it near the receive side, and its
  // route across the die into the sequence compares was the worst core_clk
  // path. Every copy carries keep, since opt_merge folds equal registers.
  for (genvar c = 0; c < 8; c++) begin : g_copy
    (* keep *) logic [50:0] word;

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) word <= '0;
      else if (entry_valid && entry_word[65:64] != CE_ROW) word <= entry_word[58:8];
    end

`ifndef SYNTHESIS
    always_ff @(posedge core_clk) begin
      assert (core_rst || word == in_word[58:8])
        else $error("link_control: word copy of client %0d differs from in_word", c);
    end
`endif
  end

  logic [7:0][50:0] word_copy;
  for (genvar c = 0; c < 8; c++) begin : g_copy_out
    assign word_copy[c] = g_copy[c].word;
  end

  // The per-client state reads its fields from its own copy, so some bits
  // here are read only by the copy's check in simulation.
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t    tag;
  credit_t word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    is_tag, is_row;
  logic [3:0] tag_rows;

  assign tag      = tag_t'(in_word);
  assign word     = credit_t'(in_word);
  assign is_tag   = in_valid && in_kind == CE_TAG;
  assign is_row   = in_valid && in_kind == CE_ROW;
  assign tag_rows = 4'(tag.words_m1[5:2]) + 4'd1;

  // type, check and spare fields were used up by line_rx
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fields;
  assign unused_fields = (^tag.wtype) ^ (^tag.spare) ^ (^tag.crc) ^ (^word.wtype) ^ word.spare ^ (^word.crc);
  /* verilator lint_on UNUSEDSIGNAL */

  // cell being written
  logic       cur_active_q;
  client_t    cur_client_q;
  logic [3:0] cur_left_q;
  logic       cur_first_q, cur_frame_last_q;
  logic [3:0] cur_sof_q;
  logic [2:0] cur_eof_q;
  logic [1:0] cur_status_q, cur_words_q;

  // row stage, egress port register, last rows whose check is still to come
  typedef struct packed {
    logic         valid;
    client_t      client;
    logic         first;
    logic         last;
    logic [3:0]   sof;
    logic [2:0]   eof;
    logic [1:0]   status;
    logic [1:0]   words;
    logic [127:0] row;
  } write_t;

  write_t stage_q;
  (* keep *) write_t out_q;
  // The valid of each egress port leaves a flop of its own. Decoding it from
  // out_q put a LUT across the die in front of the shared CRC step, which was
  // the worst core_clk path.
  (* keep *) logic [7:0] out_for_q;
  // The shared CRC step sits apart from every egress port, so it takes a
  // copy of the valids and of the row of its own: one flop cannot sit beside
  // both an egress buffer and the frame check. Both copies carry keep, since
  // opt_merge folds a kept flop into an equal one that is not.
  (* keep *) logic [7:0]   crc_for_q;
  (* keep *) logic [127:0] crc_data_q;
  (* keep *) logic         crc_first_q, crc_last_q;
  (* keep *) logic [1:0]   crc_words_q;
  logic [7:0] cur_for, stage_for;   // cur_client_q and the staged row's client, one-hot
  logic [7:0] check_q, kill_q, abandon_wait_q;
  logic [7:0] abandon_q;

  // --------------------------------------------------------------------
  // next state

  seq_t       next_d      [8];
  logic [1:0] pend_d      [8];
  logic       open_last_d [8];
  epoch_t     epoch_d     [8];
  logic       discard_d   [8];
  logic [4:0] cell_d      [8];
  rowcnt_t    seen_d      [8];
  logic       ffresh_d    [8];
  logic       adopted_d   [8];
  epoch_t     served_d    [8];
  rowcnt_t    freed_d     [8];
  logic [1:0] phase_d     [8];
  logic       fresh_d     [8];

  logic [7:0] kill, request, accept, issue, issue_last;
  logic [7:0] ack_for, rewind_for, rewind_una_for;
  write_t     row_in, row_out;

  // A client's next state, formed once for each check result it can get
  typedef struct packed {
    seq_t       next;
    logic [1:0] pend;
    logic       open_last;
    epoch_t     epoch;
    logic       discard;
    logic [4:0] cell_no;
    rowcnt_t    seen;
    logic       ffresh;
    logic       adopted;
    epoch_t     far_epoch;
    epoch_t     served;
    rowcnt_t    freed;
    logic [1:0] phase;
    logic       fresh;
    logic       ack, rewind, rewind_una;
    logic       kill, request, accept, issue, issue_last;
  } client_next_t;

  localparam int RES_NONE = 0;   // no check result this cycle
  localparam int RES_GOOD = 1;   // the oldest pending frame passed
  localparam int RES_BAD  = 2;   // it failed

  client_next_t next_for [3][8];

  // The check results leave flops inside the egress buffers, across the die
  // from here. So that they do not pass through the whole next-state logic,
  // that logic is formed for each of the three results a client can get, and
  // the result itself only picks one of the three at the end. State and
  // outputs are the same as with the result used in place, which
  // tests/formal/link_control_equiv.sh proves against the earlier form.
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 8; c++) begin
        client_next_t n;
        logic res_done, res_good, bad, overtake;
        logic mine_tag, mine_word, cut, heard, adopt, drop_sent;
        logic [1:0] phase;
        seq_t adopt_next;
        /* verilator lint_off UNUSEDSIGNAL */
        tag_t tag_c;       // a client's own copy of the fields it reads
        credit_t word_c;
        /* verilator lint_on UNUSEDSIGNAL */

        res_done = r != RES_NONE;
        res_good = r == RES_GOOD;

        // the staged row leaves unless its client was dropped since
        bad          = res_done && !res_good && pend_q[c] != 2'd0;
        overtake     = stage_for[c] && stage_q.last && check_q[c] && !res_done;
        n            = '0;
        n.issue      = stage_for[c] && !kill_q[c] && !bad && !overtake;
        n.issue_last = n.issue && stage_q.last;

        n.next      = next_q[c];
        n.pend      = pend_q[c];
        n.open_last = open_last_q[c] && !n.issue_last;
        n.epoch     = epoch_q[c];
        n.discard   = discard_q[c];
        n.cell_no      = cell_q[c];
        n.seen      = seen_q[c];
        n.ffresh    = ffresh_q[c];
        n.adopted   = adopted_q[c];
        n.far_epoch = far_epoch_q[c];
        n.served    = served_q[c];
        n.freed     = freed_q[c];
        n.phase     = phase_q[c];
        n.fresh     = fresh_q[c];
        n.ack     = 1'b0;
        n.rewind  = 1'b0;
        n.rewind_una = 1'b0;
        n.kill        = start;
        n.request     = 1'b0;
        n.accept      = 1'b0;

        mine_tag  = in_tag_for[c];
        mine_word = in_word_for[c];
        tag_c     = tag_t'({5'd0, word_copy[c], 8'd0});
        word_c    = credit_t'({5'd0, word_copy[c], 8'd0});

        // line lost
        if (line_ok_prev && !line_ok) n.kill = 1'b1;
        if (!line_ok) n.phase = PHASE_REQ;

        // check results, in the order the frames were written
        if (res_done && pend_q[c] != 2'd0) n.pend = pend_q[c] - 2'd1;
        if (bad) begin
          n.next      = next_q[c] - seq_t'(pend_q[c]);
          n.pend      = 2'd0;
          n.open_last = 1'b0;
          n.request     = 1'b1;
        end

        // a tag whose cell was cut short breaks that frame, and so does a last
        // row that would overtake the check of the frame before it
        cut = is_tag && cur_active_q && cur_left_q != 4'd0 && cur_for[c];
        if (cut || overtake) n.request = 1'b1;

        // tag
        if (mine_tag) begin
          n.seen = tag_c.rows;
          if (n.kill || bad || cut || fresh_q[c] || tag_c.epoch != epoch_q[c]) begin
            // old copy, or nothing is taken before the resync
          end else if (discard_q[c]) begin
            if (tag_c.cell_index == 5'd0 && tag_c.seq == next_q[c]) n.accept = 1'b1;
            else n.request = 1'b1;
          end else if (tag_c.seq == next_q[c] && tag_c.cell_index == cell_q[c]) begin
            n.accept = 1'b1;
          end else begin
            n.request = 1'b1;
          end
          if (n.accept) begin
            n.discard = 1'b0;
            n.cell_no    = tag_c.cell_index + 5'd1;
            if (tag_c.last) begin
              n.next      = next_q[c] + seq_t'(1);
              n.pend      = n.pend + 2'd1;
              n.open_last = 1'b1;
              n.cell_no      = 5'd0;
            end
          end
        end

        // A fresh end hears only words sent after the far end saw this life of
        // it, which echo its reset epoch in tx_epoch.
        heard = mine_word && (!fresh_q[c] || (word_c.far_fresh && in_own_epoch[c]));

        // credit word, receive side
        adopt      = 1'b0;
        adopt_next = word_c.tx_seq + seq_t'(1);
        phase      = n.phase;
        if (mine_word) begin
          n.seen   = word_c.rows;
          n.ffresh = word_c.fresh;
          if (word_c.fresh) n.far_epoch = word_c.rx_epoch;
          if (word_c.fresh && (!ffresh_q[c] || in_far_epoch_new[c])) begin
            // new life of the far end
            n.kill      = 1'b1;
            phase        = PHASE_REQ;
            n.adopted = 1'b0;
          end

          // Adopt once for each far life. A line loss before DONE keeps next,
          // because the far sender may have sent frames from it in the outage.
          if (heard && word_c.resync != RESYNC_NONE && (fresh_q[c] || word_c.fresh) && phase == PHASE_REQ &&
              !n.adopted)
            adopt = 1'b1;
          // the far end has sent frame next in full in this epoch
          if (word_c.resync == RESYNC_NONE && !fresh_q[c] && word_c.tx_epoch == epoch_q[c] &&
              seq_t'(word_c.tx_seq - next_q[c]) < seq_t'(512))
            n.request = 1'b1;
        end

        // credit word, send side and resync phase
        drop_sent = word_c.fresh && !fresh_q[c] && word_c.resync == RESYNC_ACK;
        if (heard) begin
          if (!(word_c.fresh && word_c.resync == RESYNC_REQ)) n.freed = word_c.rx_freed;
          if (word_c.resync == RESYNC_NONE && !word_c.fresh) begin
            n.ack = 1'b1;
            if (word_c.rx_epoch != served_q[c]) begin
              n.rewind = 1'b1;
              n.served   = word_c.rx_epoch;
            end
          end
          case (phase)
            PHASE_REQ: if (word_c.resync != RESYNC_NONE) begin
              n.rewind = 1'b1;
              n.served   = word_c.rx_epoch;
              if ((fresh_q[c] || word_c.fresh) && !drop_sent) n.rewind_una = 1'b1;
              else n.ack = 1'b1;
              phase = PHASE_ACK;
            end
            PHASE_ACK: if (word_c.resync != RESYNC_REQ) begin
              if (drop_sent) begin
                n.ack    = 1'b1;
                n.rewind = 1'b1;
                n.served   = word_c.rx_epoch;
              end
              phase      = PHASE_DONE;
              n.fresh = 1'b0;
            end
            // The far sender will restart its partial frame at cell 0 after
            // the resync, so ours is dropped now, as on a line loss.
            default: if (word_c.resync == RESYNC_REQ) begin
              phase   = PHASE_REQ;
              n.kill = 1'b1;
            end
          endcase
        end
        if (line_ok) n.phase = phase;

        // a lost line ends what this end knew of the far end's life
        if (!line_ok) n.ffresh = 1'b0;

        // request: new epoch, partial frame dropped
        if (n.request) begin
          n.epoch   = epoch_q[c] + epoch_t'(1);
          n.discard = 1'b1;
          n.kill      = 1'b1;
        end
        if (start) n.epoch = reset_epoch;

        // drop whatever of this client is on its way to the egress
        if (n.kill) begin
          n.cell_no = 5'd0;
          if (open_last_q[c] && !n.issue_last && !bad) begin
            n.next      = next_q[c] - seq_t'(1);
            n.pend      = n.pend - 2'd1;
            n.open_last = 1'b0;
          end
        end

        // the first frame that a far sender, reset or seeing this end reset,
        // never sent in full
        if (adopt) begin
          n.adopted   = 1'b1;
          n.next      = adopt_next;
          n.pend      = 2'd0;
          n.open_last = 1'b0;
          n.discard   = 1'b0;
          n.cell_no      = 5'd0;
          if (adopt_next != next_q[c]) n.kill = 1'b1;
        end

        next_for[r][c] = n;
      end
    end
  end

  // Icarus cannot select a member of an array element, so the pick goes
  // through a variable of its own.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      client_next_t pick;
      pick = !eg_done[c] ? next_for[RES_NONE][c] :
             eg_good[c]  ? next_for[RES_GOOD][c] : next_for[RES_BAD][c];
      next_d[c]         = pick.next;
      pend_d[c]         = pick.pend;
      open_last_d[c]    = pick.open_last;
      epoch_d[c]        = pick.epoch;
      discard_d[c]      = pick.discard;
      cell_d[c]         = pick.cell_no;
      seen_d[c]         = pick.seen;
      ffresh_d[c]       = pick.ffresh;
      adopted_d[c]      = pick.adopted;
      far_epoch_d[c]    = pick.far_epoch;
      served_d[c]       = pick.served;
      freed_d[c]        = pick.freed;
      phase_d[c]        = pick.phase;
      fresh_d[c]        = pick.fresh;
      ack_for[c]        = pick.ack;
      rewind_for[c]     = pick.rewind;
      rewind_una_for[c] = pick.rewind_una;
      kill[c]           = pick.kill;
      request[c]        = pick.request;
      accept[c]         = pick.accept;
      issue[c]          = pick.issue;
      issue_last[c]     = pick.issue_last;
    end
  end

  // --------------------------------------------------------------------
  // cell being written and the egress port

  always_comb begin
    row_in        = '0;
    row_in.valid  = is_row && cur_active_q && !(|(cur_for & kill_q));
    row_in.client = cur_client_q;
    row_in.first  = cur_first_q;
    row_in.last   = cur_frame_last_q && cur_left_q == 4'd1;
    row_in.sof    = cur_sof_q;
    row_in.eof    = cur_eof_q;
    row_in.status = cur_status_q;
    row_in.words  = cur_words_q;
    row_in.row    = in_data;
  end

  // the staged row leaves unless its client was dropped since (issue above)
  always_comb begin
    row_out       = stage_q;
    row_out.valid = |issue;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      cur_active_q     <= 1'b0;
      cur_client_q     <= '0;
      cur_for          <= '0;
      cur_left_q       <= '0;
      cur_first_q      <= 1'b0;
      cur_frame_last_q <= 1'b0;
      cur_sof_q        <= '0;
      cur_eof_q        <= '0;
      cur_status_q     <= '0;
      cur_words_q      <= '0;
      stage_q          <= '0;
      stage_for        <= '0;
      out_q            <= '0;
      out_for_q        <= '0;
      crc_for_q        <= '0;
      crc_first_q      <= 1'b0;
      crc_last_q       <= 1'b0;
      crc_words_q      <= '0;
      kill_q           <= '0;
      abandon_wait_q   <= '0;
      abandon_q        <= '0;
      check_q          <= '0;
    end else begin
      if (is_tag) begin
        cur_active_q     <= accept[tag.client];
        cur_client_q     <= tag.client;
        cur_for          <= in_tag_for;
        cur_left_q       <= tag_rows;
        cur_first_q      <= tag.cell_index == 5'd0;
        cur_frame_last_q <= tag.last;
        cur_sof_q        <= tag.sof;
        cur_eof_q        <= tag.eof;
        cur_status_q     <= tag.status;
        cur_words_q      <= tag.words_m1[1:0];
      end else if (cur_active_q && |(cur_for & kill_q)) begin
        cur_active_q <= 1'b0;
        cur_left_q   <= '0;
      end else if (is_row && cur_active_q) begin
        cur_left_q  <= cur_left_q - 4'd1;
        cur_first_q <= 1'b0;
        if (cur_left_q == 4'd1) cur_active_q <= 1'b0;
      end

      stage_q   <= row_in;
      stage_for <= row_in.valid ? cur_for : '0;
      out_q     <= row_out;
      out_for_q <= issue;
      crc_for_q <= issue;
      crc_first_q <= row_out.first;
      crc_last_q  <= row_out.last;
      crc_words_q <= row_out.words;
      kill_q    <= kill;

      // The abandon trails the drop by two cycles, behind any last row that
      // left in the cycle of the drop, and ahead of the next frame's rows.
      abandon_wait_q <= kill;
      abandon_q      <= abandon_wait_q;

      for (int c = 0; c < 8; c++) begin
        if (issue_last[c]) check_q[c] <= 1'b1;
        else if (eg_done[c]) check_q[c] <= 1'b0;
      end
    end
  end

  // egress ports, one row bus shared by all clients
  // the row is read only under a valid, so it needs no reset
  always_ff @(posedge core_clk)
    crc_data_q <= row_out.row;

`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (!core_rst)
      assert (out_for_q == (out_q.valid ? 8'(1) << out_q.client : 8'd0) && crc_for_q == out_for_q
              && crc_first_q == out_q.first && crc_last_q == out_q.last && crc_words_q == out_q.words
              && (!out_q.valid || crc_data_q == out_q.row))
        else $error("link_control: egress valid %b disagrees with row client %0d", out_for_q, out_q.client);
`endif

  assign crc_row_data     = crc_data_q;
  assign crc_row_first    = crc_first_q;
  assign crc_row_last     = crc_last_q;
  assign crc_row_words_m1 = crc_words_q;

  for (genvar c = 0; c < 8; c++) begin : g_egress
    assign eg_wr_valid[c]         = out_for_q[c];
    assign crc_row_valid[c]       = crc_for_q[c];
    assign eg_wr_row[c]           = out_q.row;
    assign eg_wr_first[c]         = out_q.first;
    assign eg_wr_last[c]          = out_q.last;
    assign eg_wr_sof[c]           = out_q.sof;
    assign eg_wr_eof[c]           = out_q.eof;
    assign eg_wr_status[c]        = out_q.status;
    assign eg_wr_last_words_m1[c] = out_q.words;
    assign eg_wr_abandon[c]       = abandon_q[c];
  end

  // --------------------------------------------------------------------
  // per-client registers

  for (genvar c = 0; c < 8; c++) begin : g_client
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        next_q[c]      <= '0;
        pend_q[c]      <= '0;
        open_last_q[c] <= 1'b0;
        epoch_q[c]     <= '0;
        discard_q[c]   <= 1'b0;
        cell_q[c]      <= '0;
        seen_q[c]      <= '0;
        ffresh_q[c]    <= 1'b0;
        adopted_q[c]   <= 1'b0;
        far_epoch_q[c] <= '0;
        served_q[c]    <= '0;
        freed_q[c]     <= '0;
        phase_q[c]     <= PHASE_REQ;
        fresh_q[c]     <= 1'b1;
      end else begin
        next_q[c]      <= next_d[c];
        pend_q[c]      <= pend_d[c];
        open_last_q[c] <= open_last_d[c];
        epoch_q[c]     <= epoch_d[c];
        discard_q[c]   <= discard_d[c];
        cell_q[c]      <= cell_d[c];
        seen_q[c]      <= seen_d[c];
        ffresh_q[c]    <= ffresh_d[c];
        adopted_q[c]   <= adopted_d[c];
        far_epoch_q[c] <= far_epoch_d[c];
        served_q[c]    <= served_d[c];
        freed_q[c]     <= freed_d[c];
        phase_q[c]     <= phase_d[c];
        fresh_q[c]     <= fresh_d[c];
      end
    end

    // A core reset restarts the count of rows issued to the egress, and the
    // egress buffer rebases its freed count to less the rows still waiting
    // for the client, so the two stay in step.
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) written_q[c] <= '0;
      else if (issue[c])
        written_q[c] <= written_q[c] + rowcnt_t'(1);
    end
  end

  // start is high all through the reset, so the life bit toggles in the
  // cycle after it, once for each reset.
  logic after_start;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) after_start <= 1'b0;
    else          after_start <= start;
  end

  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst)          gen_q <= 1'b0;
    else if (after_start) gen_q <= !gen_q;
  end

  // --------------------------------------------------------------------
  // outputs

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ack_valid      <= 1'b0;
      ack_client     <= '0;
      ack_next       <= '0;
      rewind_valid   <= 1'b0;
      rewind_client  <= '0;
      rewind_seq     <= '0;
      rewind_epoch   <= '0;
      resend_request <= '0;
    end else begin
      ack_valid      <= |ack_for;
      ack_client     <= word.client;
      ack_next       <= word.rx_next;
      rewind_valid   <= |rewind_for;
      rewind_client  <= word.client;
      rewind_seq     <= |rewind_una_for ? tx_una[word.client] : word.rx_next;
      rewind_epoch   <= word.rx_epoch;
      resend_request <= request;
    end
  end

  // Rows accepted but not yet issued count as not freed. Lost and dropped
  // rows are freed through rows seen, which follows the far sender's count.
  function automatic rowcnt_t in_flight(input client_t c);
    rowcnt_t n;
    n = '0;
    if (cur_active_q && cur_for[c]) n = rowcnt_t'(cur_left_q);
    if (stage_for[c]) n = n + rowcnt_t'(1);
    return n;
  endfunction

  // The freed count is summed in two steps from one snapshot, so it reaches
  // credit_info a cycle later than the other fields. It only ever lags the
  // true count, which the far scheduler can always take.
  rowcnt_t freed_plus_seen [8];
  rowcnt_t held_rows       [8];

  // While the core is in reset line_tx keeps sending what it last took from
  // here, so the reset value is a fresh request of the new life. Its epoch
  // is kept out of the core reset to carry the life bit, and tx_seq is one
  // below the una that frame_buffer resets to.
  for (genvar c = 0; c < 8; c++) begin : g_info
    logic [1:0] info_resync;
    logic       info_fresh, info_far_fresh;
    seq_t       info_rx_next, info_tx_seq;
    epoch_t     info_rx_epoch, info_tx_epoch;
    rowcnt_t    info_rx_freed;

    always_ff @(posedge core_clk or posedge ptr_rst) begin
      if (ptr_rst) info_rx_epoch <= '0;
      else         info_rx_epoch <= start ? reset_epoch : epoch_q[c];
    end

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        freed_plus_seen[c] <= '0;
        held_rows[c]       <= '0;
        info_resync        <= RESYNC_REQ;
        info_fresh         <= 1'b1;
        info_rx_next       <= '0;
        info_rx_freed      <= '0;
        info_tx_seq        <= '1;
        info_tx_epoch      <= '0;
        info_far_fresh     <= 1'b0;
        far_fresh[c]       <= 1'b0;
        freed_rows[c]      <= '0;
        client_enable[c]   <= 1'b0;
      end else begin
        freed_plus_seen[c] <= eg_freed_rows[c] + seen_q[c];
        held_rows[c]       <= written_q[c] + in_flight(client_t'(c));
        info_resync        <= phase_q[c] == PHASE_REQ ? RESYNC_REQ :
                              phase_q[c] == PHASE_ACK ? RESYNC_ACK : RESYNC_NONE;
        info_fresh         <= fresh_q[c];
        info_rx_next       <= next_q[c] - seq_t'(pend_q[c]);
        info_rx_freed      <= freed_plus_seen[c] - held_rows[c];
        info_tx_seq        <= tx_una[c] - seq_t'(1);
        info_tx_epoch      <= ffresh_q[c] ? far_epoch_q[c] : served_q[c];
        info_far_fresh     <= ffresh_q[c];
        far_fresh[c]       <= ffresh_q[c];
        freed_rows[c]      <= freed_q[c];
        client_enable[c]   <= line_ok && phase_q[c] == PHASE_DONE;
      end
    end

    assign credit_info[c] = {info_resync, info_fresh, info_rx_next, info_rx_epoch, info_rx_freed,
                             info_tx_seq, info_tx_epoch, info_far_fresh};
  end

  assign line_up = line_ok;

endmodule
