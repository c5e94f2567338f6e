// Line word scheduler for the transmit side
//
// A position counter walks the 2,048-word marker period. Each position gets a
// marker word, a credit word (clients in rotation), a word of the current
// cell, the next cell's tag when the whole cell is in the FIFO and fits before
// the next marker, or an idle. Three register stages then build the word, add
// the CRC-8 and scramble it. The per-client tracking of the last tags that
// feeds the credit words is updated as tags are scheduled, so it follows line
// order exactly.
module line_tx_framer
  import ilish_pkg::*;
  import line_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         ptr_rst,

  input  logic         flush,
  input  logic         cell_valid,
  input  cell_entry_t  cell_entry,
  input  logic [9:0]   cell_used,
  output logic         cell_pop,

  input  credit_info_t credit_info [CLIENTS],
  input  rowcnt_t      sent_rows [CLIENTS],
  input  logic         enable,

  output logic [63:0]  line_word
);

  typedef enum logic [2:0] {
    SEL_IDLE,
    SEL_MARKER,
    SEL_CREDIT,
    SEL_TAG,
    SEL_DATA,
    SEL_PAD
  } select_e;

  // position in the marker period, with the slot kind worked out a cycle ahead
  logic [10:0] position;
  logic [10:0] position_next;
  logic        marker_slot;
  logic        credit_slot;

  assign position_next = position + 11'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position    <= '0;
      marker_slot <= 1'b1;
      credit_slot <= 1'b0;
    end else begin
      position    <= position_next;
      marker_slot <= position_next < 11'(MARKER_WORDS);
      credit_slot <= &position_next[4:0];
    end
  end

  // Prefetch ring of up to three entries with their decoded fields, so that
  // neither the FIFO's pop nor the slot decision waits on the other. Fetching
  // while at most two entries are staged keeps one entry a cycle flowing.
  typedef struct packed {
    cell_entry_t entry;
    logic        is_tag;
    logic [4:0]  words;      // data words after the tag
    logic [4:0]  entries;    // tag and rows
  } staged_t;

  staged_t    staged [4];
  logic [1:0] write_slot;
  logic [1:0] read_slot;
  logic [1:0] staged_count;
  staged_t    incoming;
  logic       take;
  tag_t       incoming_tag;

  assign cell_pop     = cell_valid && !flush && staged_count <= 2'd2;
  assign incoming_tag = cell_entry.data[63:0];

  always_comb begin
    incoming.entry   = cell_entry;
    incoming.is_tag  = cell_entry.kind == CE_TAG;
    incoming.words   = cell_data_words(incoming_tag.words_m1[5:1]);
    incoming.entries = 5'(incoming_tag.words_m1[5:2]) + 5'd2;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      staged_count <= '0;
      write_slot   <= '0;
      read_slot    <= '0;
    end else if (flush) begin
      staged_count <= '0;
      read_slot    <= write_slot;
    end else begin
      staged_count <= staged_count + 2'(cell_pop) - 2'(take);
      write_slot   <= write_slot + 2'(cell_pop);
      read_slot    <= read_slot + 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (cell_pop) staged[write_slot] <= incoming;
  end

  // Entries the FIFO showed two cycles ago follow one per cycle behind the
  // staged ones. A cell starts only when its tag and the next entry are staged
  // and these hold the rest of it, so it never waits for an entry once begun.
  // The count and the checks on the next head are worked out a cycle ahead,
  // for both outcomes of this cycle's take (a take leaves one entry fewer).
  // The FIFO count used is a cycle older still, less the fetch made then, which
  // can only undercount, and it saturates at 15 because a cell is at most
  // nine entries. room_ahead is the room at the
  // next position, saturated at 17 words, the longest cell.
  logic [4:0]  used_saturated;
  logic [4:0]  ahead;
  logic [4:0]  kept_entries;
  logic [4:0]  kept_words;
  logic [4:0]  taken_entries;
  logic [4:0]  taken_words;
  logic [10:0] position_later;
  logic [10:0] room_later;
  logic [4:0]  room_ahead;
  logic        take_q;
  logic        ready_kept;
  logic        ready_taken;
  logic        fits_kept;
  logic        fits_taken;
  staged_t     head;
  staged_t     second;

  // whole entries first, because Icarus cannot select a member of an array element
  assign head            = staged[read_slot];
  assign second          = staged[read_slot + 2'd1];
  assign ahead           = used_saturated + 5'(staged_count);
  assign kept_entries    = staged_count == 2'd0 ? incoming.entries : head.entries;
  assign kept_words      = staged_count == 2'd0 ? incoming.words : head.words;
  assign taken_entries   = staged_count >= 2'd2 ? second.entries : incoming.entries;
  assign taken_words     = staged_count >= 2'd2 ? second.words : incoming.words;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      take_q         <= 1'b0;
      used_saturated <= '0;
      position_later <= 11'd3;
      room_later     <= '0;
      room_ahead     <= '0;
      ready_kept     <= 1'b0;
      ready_taken    <= 1'b0;
      fits_kept      <= 1'b0;
      fits_taken     <= 1'b0;
    end else begin
      take_q         <= take;
      used_saturated <= |cell_used[9:4] ? 5'd15 : 5'(cell_used[3:0]) - 5'(cell_pop);
      position_later <= position_later + 11'd1;
      room_later     <= cell_room(position_later);
      room_ahead     <= room_later > 11'd17 ? 5'd17 : 5'(room_later);
      ready_kept     <= ahead >= kept_entries;
      ready_taken    <= ahead > taken_entries;
      fits_kept      <= kept_words < room_ahead;
      fits_taken     <= taken_words < room_ahead;
    end
  end

  // head of the queue
  tag_t    head_tag;
  logic    head_valid;
  logic    head_fits;
  logic    head_ready;

  assign head_tag   = head.entry.data[63:0];
  assign head_valid = staged_count != 2'd0;
  assign head_fits  = take_q ? fits_taken : fits_kept;
  assign head_ready = staged_count >= 2'd2 && (take_q ? ready_taken : ready_kept);

  // slot decision
  logic       in_cell;
  logic [4:0] words_left;
  logic       last_word;
  logic       upper_half;
  select_e    select;
  logic       start_cell;

  always_comb begin
    select     = SEL_IDLE;
    take       = 1'b0;
    start_cell = 1'b0;
    if (marker_slot) begin
      select = SEL_MARKER;
    end else if (credit_slot) begin
      select = SEL_CREDIT;
    end else if (in_cell) begin
      if (head_valid) begin
        select = SEL_DATA;
        take   = upper_half || !head.entry.upper || last_word;
      end else begin
        select = SEL_PAD;
      end
    end else if (head_valid) begin
      if (!head.is_tag) begin
        take = 1'b1;
      end else if (head_fits && head_ready) begin
        select     = SEL_TAG;
        take       = 1'b1;
        start_cell = 1'b1;
      end
    end
  end

  // A cell only starts with all its entries at hand, so SEL_PAD is seen only
  // when a core-side flush (flush high while the FIFO is held for it) has
  // dropped the staged entries mid-cell. The cell is then padded with zero
  // words to keep the far end's parser in step.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_cell    <= 1'b0;
      words_left <= '0;
      last_word  <= 1'b0;
      upper_half <= 1'b0;
    end else if (start_cell) begin
      in_cell    <= 1'b1;
      words_left <= head.words;
      last_word  <= head.words == 5'd1;
      upper_half <= 1'b0;
    end else if (select == SEL_DATA || select == SEL_PAD) begin
      words_left <= words_left - 5'd1;
      last_word  <= words_left == 5'd2;
      if (last_word) begin
        in_cell    <= 1'b0;
        upper_half <= 1'b0;
      end else begin
        upper_half <= select == SEL_DATA ? !take : !upper_half;
      end
    end
  end

  // Tracking of the last tags in line order. The row count follows the tags,
  // and every credit word carries it. While a client is in a resync
  // exchange its last-sent sequence and epoch follow link_control's values
  // instead, so normal words resume from those. The tag is applied a cycle
  // after its slot, which is still before the next credit word reads the
  // tracking in stage 1. A tag that a reset of line_tx_clk wipes from the
  // three stages behind is tracked all the same, and the far end counts it as
  // lost on the line. Like the other cumulative counts the tracking is cleared
  // only at power on (ptr_rst).
  //
  // track_newest is the newest sequence whose last cell has left. Resync words
  // carry it as tx_seq, so a reset far end starts at the first frame we never
  // sent in full. It never moves back on a resend (a window of 512 sequences),
  // and while the client is fresh it follows tx_seq, one below its own una.
  //
  // Toward a fresh far end the resync words carry held_newest instead, taken
  // when the resync of that far life first reaches this side. Cells still in
  // the FIFO then leave above it, so they are sent again after the drop
  // rather than passed over. A new far epoch takes it again.
  //
  // The choice between the two is registered (use_held) to keep the epoch
  // compare out of the credit word path. It lags held by a cycle, so in a
  // cycle where the client's own hold fields (resync, fresh, far_fresh,
  // tx_epoch) changed the running value is sent, which can only be the higher
  // top and never lets a frame be delivered twice. The guard must be per
  // client: a change of another client's fields leaves this client's held as
  // it was, and sending the running top there would pass over the cells that
  // left since the hold.
  //
  // A core reset drops the cells granted but not yet here, in frame_buffer
  // and the cell FIFO, and the scheduler keeps their rows counted as sent. No
  // tag will carry those rows, so while the client is fresh the row count
  // moves up to the scheduler's count, and the far end frees them at once
  // instead of at the client's next tag. It only moves forward, because the
  // bundle can still show the client fresh after the first tag of its new
  // life has left.
  seq_t    track_seq    [CLIENTS];
  epoch_t  track_epoch  [CLIENTS];
  rowcnt_t track_rows   [CLIENTS];
  seq_t    track_newest [CLIENTS];
  logic    sent_tag;
  tag_t    sent_tag_word;
  seq_t    beyond_newest [CLIENTS];
  rowcnt_t sent_beyond  [CLIENTS];
  seq_t    held_newest  [CLIENTS];
  epoch_t  held_epoch   [CLIENTS];
  logic    [CLIENTS-1:0] holding;
  logic    [CLIENTS-1:0] hold_now;
  logic    [CLIENTS-1:0] held;
  logic    [CLIENTS-1:0] use_held;

  // seq - newest - 1, below 512 when the tag is newer
  always_comb begin
    for (int c = 0; c < CLIENTS; c++)
      beyond_newest[c] = sent_tag_word.seq + ~track_newest[c];
  end

  // sent rows less tracked rows, below 512 when the sent count is ahead
  always_comb begin
    for (int c = 0; c < CLIENTS; c++)
      sent_beyond[c] = sent_rows[c] - track_rows[c];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sent_tag <= 1'b0;
    else     sent_tag <= start_cell;
  end

  always_ff @(posedge clk) begin
    if (start_cell) sent_tag_word <= head_tag;
  end

  // packed copy, because Icarus cannot select a member of an array element
  credit_info_t [CLIENTS-1:0] credit_packed;

  always_comb
    for (int c = 0; c < CLIENTS; c++) credit_packed[c] = credit_info[c];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      hold_now[c] = credit_packed[c].resync != RESYNC_NONE && credit_packed[c].far_fresh &&
                    !credit_packed[c].fresh;
      held[c]     = hold_now[c] && holding[c] && held_epoch[c] == credit_packed[c].tx_epoch;
    end
  end

  always_ff @(posedge clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        track_seq[c]    <= '0;
        track_epoch[c]  <= '0;
        track_rows[c]   <= '0;
        track_newest[c] <= '1;
        held_newest[c]  <= '1;
        held_epoch[c]   <= '0;
      end
      holding  <= '0;
      use_held <= '0;
    end else begin
      holding  <= hold_now;
      use_held <= held;
      for (int c = 0; c < CLIENTS; c++) begin
        if (sent_tag && sent_tag_word.client == client_t'(c)) begin
          track_rows[c] <= sent_tag_word.rows;
        end else if (credit_packed[c].fresh && !sent_beyond[c][ROWCNT_BITS-1]) begin
          track_rows[c] <= sent_rows[c];
        end
        if (credit_packed[c].resync != RESYNC_NONE) begin
          track_seq[c]   <= credit_packed[c].tx_seq;
          track_epoch[c] <= credit_packed[c].tx_epoch;
        end else if (sent_tag && sent_tag_word.client == client_t'(c)) begin
          if (sent_tag_word.last) begin
            track_seq[c]   <= sent_tag_word.seq;
            track_epoch[c] <= sent_tag_word.epoch;
          end
        end
        if (!held[c]) begin
          held_newest[c] <= track_newest[c];
          held_epoch[c]  <= credit_packed[c].tx_epoch;
        end
        if (credit_packed[c].fresh) begin
          track_newest[c] <= credit_packed[c].tx_seq;
        end else if (sent_tag && sent_tag_word.client == client_t'(c) && sent_tag_word.last &&
                     !beyond_newest[c][SEQ_BITS-1]) begin
          track_newest[c] <= sent_tag_word.seq;
        end
      end
    end
  end

  // own hold field changes
  logic [5:0]         hold_fields   [CLIENTS];
  logic [5:0]         hold_fields_q [CLIENTS];
  logic [CLIENTS-1:0] hold_update;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      hold_fields[c] = {credit_packed[c].resync != RESYNC_NONE, credit_packed[c].fresh,
                        credit_packed[c].far_fresh, credit_packed[c].tx_epoch};
      hold_update[c] = hold_fields[c] != hold_fields_q[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) hold_fields_q[c] <= hold_fields[c];
  end

  // track_newest takes the bundle's tx_seq a cycle after the bundle turns
  // fresh, so a word built in that cycle takes it straight from the bundle.
  // Otherwise the first word of a new life would carry the old life's top,
  // which the far end adopts, and it would then drop the new life's frames
  // below that top.
  seq_t newest_now [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++)
      newest_now[c] = credit_packed[c].fresh ? credit_packed[c].tx_seq : track_newest[c];
  end

  // stage 1: word body
  select_e     select_1;
  logic [63:0] data_1;
  logic [1:0]  marker_1;
  logic [CLIENTS-1:0] credit_client_1;
  logic        scramble_1;
  logic        restart_1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select_1   <= SEL_IDLE;
      marker_1   <= '0;
      credit_client_1 <= '0;
      scramble_1 <= 1'b0;
      restart_1  <= 1'b0;
    end else begin
      select_1   <= select;
      marker_1   <= position[1:0];
      credit_client_1 <= marker_slot || !credit_slot ? '0 : CLIENTS'(1) << position[7:5];
      scramble_1 <= !marker_slot;
      restart_1  <= position == 11'(MARKER_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    data_1 <= upper_half ? head.entry.data[127:64] : head.entry.data[63:0];
  end

  // Every client's credit word is built in place, and the slot's client is
  // picked by a one-hot register set with the slot. Picked through the encoded
  // client number, the choice of tx_seq came after an eight-way select and set
  // the line_clk limit. credit_1 is zero outside credit slots, so it is ORed
  // into word_1 instead of selected.
  credit_t [CLIENTS-1:0] credit_word;
  credit_t               credit_1;
  logic [63:0]           word_1;

  logic unused;
  assign unused = ^{head.entry.spare, head.entry.last_row, head.entries, sent_tag_word.wtype,
                    sent_tag_word.cell_index, sent_tag_word.sof, sent_tag_word.eof,
                    sent_tag_word.status, sent_tag_word.words_m1, sent_tag_word.spare,
                    sent_tag_word.crc, incoming_tag, second.entry, second.is_tag};

  for (genvar c = 0; c < CLIENTS; c++) begin : g_credit_word
    credit_t word;

    always_comb begin
      word           = '0;
      word.wtype     = LW_CREDIT;
      word.client    = client_t'(c);
      word.resync    = credit_packed[c].resync;
      word.fresh     = credit_packed[c].fresh;
      word.rx_next   = credit_packed[c].rx_next;
      word.rx_epoch  = credit_packed[c].rx_epoch;
      word.rx_freed  = credit_packed[c].rx_freed;
      word.far_fresh = credit_packed[c].far_fresh;
      word.rows      = track_rows[c];
      if (credit_packed[c].resync == RESYNC_NONE) begin
        word.tx_seq   = track_seq[c];
        word.tx_epoch = track_epoch[c];
      end else begin
        word.tx_seq   = use_held[c] && !hold_update[c] ? held_newest[c] : newest_now[c];
        word.tx_epoch = credit_packed[c].tx_epoch;
      end
    end

    assign credit_word[c] = word;
  end

  always_comb begin
    credit_1 = '0;
    for (int c = 0; c < CLIENTS; c++)
      credit_1 = credit_1 | (credit_word[c] & {$bits(credit_t){credit_client_1[c]}});
  end

  always_comb begin
    case (select_1)
      SEL_MARKER: word_1 = marker_word(marker_1);
      SEL_TAG:    word_1 = {LW_TAG, data_1[61:8], 8'h00};
      SEL_DATA:   word_1 = data_1;
      SEL_CREDIT,
      SEL_PAD:    word_1 = '0;
      default:    word_1 = IDLE_WORD;
    endcase
    word_1 = word_1 | credit_1;
  end

  // stage 2: check byte
  logic [63:0] word_2;
  logic        needs_crc_2;
  logic        scramble_2;
  logic        restart_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_2      <= '0;
      needs_crc_2 <= 1'b0;
      scramble_2  <= 1'b0;
      restart_2   <= 1'b0;
    end else begin
      word_2      <= word_1;
      needs_crc_2 <= select_1 == SEL_TAG || select_1 == SEL_CREDIT;
      scramble_2  <= scramble_1;
      restart_2   <= restart_1;
    end
  end

  // stage 3: scrambler bits for the word in stage 3
  logic [63:0] word_3;
  logic        scramble_3;
  logic [30:0] scrambler_state;
  logic [63:0] scrambler_bits;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_3          <= '0;
      scramble_3      <= 1'b0;
      scrambler_state <= SCRAMBLER_SEED;
      scrambler_bits  <= '0;
    end else begin
      word_3     <= needs_crc_2 ? {word_2[63:8], crc8_parallel(word_2[63:8])} : word_2;
      scramble_3 <= scramble_2;
      if (restart_2)
        {scrambler_state, scrambler_bits} <= scrambler_parallel(SCRAMBLER_SEED);
      else if (scramble_2)
        {scrambler_state, scrambler_bits} <= scrambler_parallel(scrambler_state);
    end
  end

  // output register, all zeros while disabled
  always_ff @(posedge clk or posedge rst) begin
    if (rst)          line_word <= '0;
    else if (!enable) line_word <= '0;
    else if (scramble_3) line_word <= word_3 ^ scrambler_bits;
    else              line_word <= word_3;
  end

endmodule
