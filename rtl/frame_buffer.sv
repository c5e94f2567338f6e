// Shared frame buffer
//
// Eight row assemblers feed a round-robin arbiter that writes at most one row
// a cycle into 64-byte pages of the SECDED data store. Pages come from a
// prefetch of the free list threaded through the next-page table, and each
// closed frame gets a descriptor under its sequence number. On the send side
// every client has a cursor that shows its next ready cell to the scheduler,
// and each grant is resolved to pages, read out as a tag and its rows, and
// handed to line_tx. Acknowledged frames give their pages back in one link
// write each.
module frame_buffer
  import ilish_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        cw_valid   [CLIENTS],
  output logic        cw_ready   [CLIENTS],
  input  logic [1:0]  cw_kind    [CLIENTS],
  input  logic [31:0] cw_data    [CLIENTS],
  output logic [8:0]  quota_free [CLIENTS],
  output logic [7:0]  unsent_frames [CLIENTS],

  output logic        cell_avail [CLIENTS],
  output logic [5:0]  cell_words [CLIENTS],
  input  logic        grant_valid,
  input  client_t     grant_client,
  input  rowcnt_t     grant_rows_after,
  output logic        grant_space_ok,

  output logic        tx_valid,
  input  logic        tx_ready,
  output cell_entry_t tx_entry,

  input  logic        ack_valid,
  input  client_t     ack_client,
  input  seq_t        ack_next,
  input  logic        rewind_valid,
  input  client_t     rewind_client,
  input  seq_t        rewind_seq,
  input  epoch_t      rewind_epoch,
  output seq_t        tx_una     [CLIENTS],

  output logic        ecc_corrected,
  output logic        ecc_uncorrectable,
  output logic        overflow
);

  localparam int PREFETCH_DEPTH = 8;
  localparam int GRANT_DEPTH_LOG2 = 4;
  localparam int GRANT_LIMIT = 12;
  localparam int RESOLVED_DEPTH_LOG2 = 2;
  localparam int OUT_DEPTH_LOG2 = 4;
  localparam int REWIND_HOLD = 4;
  localparam logic [11:0] PAGE_COUNT = 12'(PAGES);

  typedef struct packed {
    client_t    client;
    seq_t       seq;
    logic [4:0] index;
    logic [3:0] rows;
    logic [5:0] words_m1;
    logic       last;
    rowcnt_t    rows_after;
    epoch_t     epoch;
    logic       have_first;
    page_t      first;
    logic [3:0] sof;
  } grant_entry_t;

  typedef struct packed {
    client_t    client;
    seq_t       seq;
    logic [4:0] index;
    logic [3:0] rows;
    logic [5:0] words_m1;
    logic       last;
    rowcnt_t    rows_after;
    epoch_t     epoch;
    logic [3:0] sof;
    logic [2:0] eof;
    logic [1:0] status;
    logic       tail_unstored;
    page_t      page1;
    page_t      page2;
  } cell_job_t;

  typedef struct packed {
    logic       closed;
    logic [9:0] length;
    logic [1:0] status;
    logic [2:0] eof;
    logic [3:0] sof;
    logic [5:0] pages;
    page_t      last_page;
    page_t      first_page;
  } descriptor_t;

  typedef struct packed {
    logic    is_row;
    logic    last_row;
    logic    last_cell;
    logic    upper;
    client_t client;
    seq_t    seq;
  } read_side_t;

  typedef enum logic [1:0] {
    DESC_NONE = 2'd0,
    DESC_RESOLVE = 2'd2,
    DESC_FREE = 2'd3
  } desc_user_e;

  // ---------------------------------------------------------------------
  // row assemblers

  logic         slot_free      [CLIENTS];
  logic         frame_open     [CLIENTS];
  logic         sof_accept     [CLIENTS];
  logic [3:0]   sof_code       [CLIENTS];
  logic [9:0]   words          [CLIENTS];
  logic         input_overflow [CLIENTS];
  logic         row_valid      [CLIENTS];
  logic [127:0] row_data       [CLIENTS];
  logic [2:0]   row_words      [CLIENTS];
  logic         row_last       [CLIENTS];
  logic [2:0]   row_eof        [CLIENTS];
  logic [1:0]   row_status     [CLIENTS];
  logic         row_take       [CLIENTS];
  logic         close_done     [CLIENTS];

  for (genvar c = 0; c < CLIENTS; c++) begin : g_assembler
    frame_buffer_assembler u_assembler (
      .clk            (core_clk),
      .rst            (core_rst),
      .cw_valid       (cw_valid[c]),
      .cw_ready       (cw_ready[c]),
      .cw_kind        (cw_kind[c]),
      .cw_data        (cw_data[c]),
      .slot_free      (slot_free[c]),
      .frame_open     (frame_open[c]),
      .sof_accept     (sof_accept[c]),
      .sof_code       (sof_code[c]),
      .words          (words[c]),
      .overflow_event (input_overflow[c]),
      .row_valid      (row_valid[c]),
      .row_data       (row_data[c]),
      .row_words      (row_words[c]),
      .row_last       (row_last[c]),
      .row_eof        (row_eof[c]),
      .row_status     (row_status[c]),
      .row_take       (row_take[c]),
      .close_done     (close_done[c])
    );
  end

  // ---------------------------------------------------------------------
  // per-client state

  // write side
  page_t      write_page   [CLIENTS];
  logic [1:0] write_row    [CLIENTS];
  logic [5:0] write_pages  [CLIENTS];
  page_t      write_first  [CLIENTS];
  logic       write_over   [CLIENTS];
  logic [3:0] write_sof    [CLIENTS];
  logic [8:0] used         [CLIENTS];
  seq_t       write_seq    [CLIENTS];
  logic [7:0] rows_written [CLIENTS];

  // send side
  seq_t       send_seq      [CLIENTS];
  seq_t       send_seq_next [CLIENTS];
  seq_t       send_seq_far  [CLIENTS];
  logic [4:0] send_cell     [CLIENTS];
  logic [4:0] cell_next     [CLIENTS];
  logic [4:0] cell_far      [CLIENTS];
  logic       cur_valid     [CLIENTS];
  logic [9:0] cur_length    [CLIENTS];
  logic       next_valid    [CLIENTS];
  logic [9:0] next_length   [CLIENTS];
  logic       need_cur      [CLIENTS];
  logic       need_next     [CLIENTS];
  epoch_t     epoch_served  [CLIENTS];
  seq_t       una           [CLIENTS];
  seq_t       ack_target    [CLIENTS];
  logic       avail_raw     [CLIENTS];
  logic [3:0] cell_rows_raw [CLIENTS];
  logic       cell_last     [CLIENTS];
  logic [5:0] cell_words_m1 [CLIENTS];
  logic [5:0] cell_words_raw [CLIENTS];
  page_t      follow_page   [CLIENTS];
  logic       poison_valid  [CLIENTS];
  seq_t       poison_seq    [CLIENTS];
  logic       slot_open     [CLIENTS];

  for (genvar c = 0; c < CLIENTS; c++) begin : g_una
    assign tx_una[c]    = una[c];
    assign slot_free[c] = slot_open[c];
  end

  // ---------------------------------------------------------------------
  // page pool

  logic [11:0] fresh_next;
  page_t       list_head;
  logic [11:0] list_count;
  logic        pop_wait;
  logic        pop_done;
  logic        pop_busy;
  page_t       pop_page;
  page_t       prefetch [PREFETCH_DEPTH];
  logic [2:0]  prefetch_rd;
  logic [2:0]  prefetch_wr;
  logic [3:0]  prefetch_count;
  logic        pool_empty;
  logic [11:0] pages_free;

  logic        link_write_pending;
  page_t       link_write_addr;
  page_t       link_write_data;

  logic        link_a_write;
  logic        link_a_read;
  page_t       link_a_addr;
  page_t       link_a_wdata;
  page_t       link_a_rdata;
  logic        link_a_write_q;
  logic        link_a_read_q;
  page_t       link_a_addr_q;
  page_t       link_a_wdata_q;
  logic        link_b_read;
  page_t       link_b_addr;
  page_t       link_b_rdata;
  page_t       link_b_word;

  logic        free_complete;
  logic        free_write;
  logic        pop_issue;
  logic        fresh_push;
  logic        allocate;

  // free engine state, used by the pool
  typedef enum logic [2:0] {
    F_IDLE = 3'd0,
    F_CHECK = 3'd5,
    F_WAIT = 3'd1,
    F_WAIT_MORE = 3'd2,
    F_LATCH = 3'd3,
    F_APPLY = 3'd4
  } free_state_e;

  free_state_e free_state;
  client_t     free_client;
  seq_t        free_seq;
  page_t       free_first;
  page_t       free_last;
  logic [5:0]  free_pages;
  logic        free_still_valid;

  assign pages_free = list_count + 12'(prefetch_count) + (PAGE_COUNT - fresh_next);

  assign fresh_push = fresh_next != PAGE_COUNT && prefetch_count < 4'(PREFETCH_DEPTH);
  assign free_write = free_complete && free_pages != '0;
  assign pop_busy   = pop_wait || pop_done;
  assign pop_issue  = fresh_next == PAGE_COUNT && list_count != '0 && !pop_busy
                   && prefetch_count < 4'(PREFETCH_DEPTH) && !link_write_pending && !free_write;

  // Port A order: allocation link, then a free, then a free-list pop
  assign link_a_write = link_write_pending || free_write;
  assign link_a_read  = pop_issue;
  assign link_a_addr  = link_write_pending ? link_write_addr : (free_write ? free_last : list_head);
  assign link_a_wdata = link_write_pending ? link_write_data : list_head;

  frame_buffer_links u_links (
    .clk     (core_clk),
    .a_write (link_a_write_q),
    .a_read  (link_a_read_q),
    .a_addr  (link_a_addr_q),
    .a_wdata (link_a_wdata_q),
    .a_rdata (link_a_rdata),
    .b_read  (link_b_read),
    .b_addr  (link_b_addr),
    .b_rdata (link_b_rdata)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      fresh_next     <= '0;
      list_head      <= '0;
      list_count     <= '0;
      pop_wait       <= 1'b0;
      pop_done       <= 1'b0;
      pop_page       <= '0;
      link_a_write_q <= 1'b0;
      link_a_read_q  <= 1'b0;
      prefetch_rd    <= '0;
      prefetch_wr    <= '0;
      prefetch_count <= '0;
      pool_empty     <= 1'b0;
    end else begin
      pool_empty <= pages_free == '0;

      if (fresh_push) fresh_next <= fresh_next + 12'd1;

      // A pop reads the link of the head through a register in front of the
      // block RAM, so its result comes two cycles after the issue.
      link_a_write_q <= link_a_write;
      link_a_read_q  <= link_a_read;
      pop_wait       <= pop_issue;
      pop_done       <= pop_wait;
      if (pop_issue) pop_page <= list_head;
      if (pop_done) list_head <= link_a_rdata;

      if (free_write) list_head <= free_first;
      list_count <= list_count + (free_complete ? 12'(free_pages) : 12'd0) - (pop_done ? 12'd1 : 12'd0);

      if (fresh_push || pop_done) prefetch_wr <= prefetch_wr + 3'd1;
      if (allocate) prefetch_rd <= prefetch_rd + 3'd1;
      prefetch_count <= prefetch_count + 4'(fresh_push || pop_done) - 4'(allocate);
    end
  end

  always_ff @(posedge core_clk) begin
    link_a_addr_q  <= link_a_addr;
    link_a_wdata_q <= link_a_wdata;
  end

  always_ff @(posedge core_clk) begin
    if (fresh_push) prefetch[prefetch_wr] <= fresh_next;
    else if (pop_done) prefetch[prefetch_wr] <= pop_page;
  end

  // ---------------------------------------------------------------------
  // write arbiter

  logic [CLIENTS-1:0] has_data;
  logic [CLIENTS-1:0] needs_page;
  logic [CLIENTS-1:0] refused;
  logic [CLIENTS-1:0] eligible;
  logic [CLIENTS-1:0] rr_mask;
  logic [CLIENTS-1:0] masked;
  logic [CLIENTS-1:0] choose;
  logic [CLIENTS-1:0] take;
  logic [CLIENTS-1:0] take_alloc;
  logic [CLIENTS-1:0] take_over;
  logic [CLIENTS-1:0] alloc_held;
  logic               page_ready;
  logic               page_promised;
  logic [CLIENTS-1:0] row_plain;
  logic [CLIENTS-1:0] row_paged;
  logic               decide;
  client_t            pick;
  logic               pick_alloc;
  logic               pick_over;
  logic               pick_write;
  logic               pick_last;
  logic [2:0]         pick_eof;
  logic [1:0]         pick_status;
  logic [1:0]         pick_row;
  page_t              pick_own_page;
  page_t              pick_page;
  logic               pick_links;

  // lowest set bit, and the bits above a one-hot value, without carry chains
  function automatic logic [CLIENTS-1:0] lowest(input logic [CLIENTS-1:0] bits);
    logic [CLIENTS-1:0] one;
    logic               below;
    below = 1'b0;
    for (int k = 0; k < CLIENTS; k++) begin
      one[k] = bits[k] && !below;
      below  = below || bits[k];
    end
    return one;
  endfunction

  function automatic logic [CLIENTS-1:0] above(input logic [CLIENTS-1:0] one);
    logic [CLIENTS-1:0] mask;
    logic               seen;
    seen = 1'b0;
    for (int k = 0; k < CLIENTS; k++) begin
      mask[k] = seen;
      seen    = seen || one[k];
    end
    return mask;
  endfunction

  // The arbiter sorts waiting rows into those that need a new page and those
  // that do not, chooses from that sorting a cycle later and takes the row in
  // the cycle after. The client being taken is left out of the choice, and a
  // page promised to it is not offered again. A row that has just arrived
  // waits one cycle for its sorting, and the refusal flags are one cycle old,
  // which is enough because a client's rows reach the arbiter at most every
  // fourth cycle. The choice is made with and without the rows that need a
  // page, and the page count only picks between the two at the end.
  logic [CLIENTS-1:0] plain;
  logic [CLIENTS-1:0] plain_masked;
  logic [CLIENTS-1:0] choose_all;
  logic [CLIENTS-1:0] choose_plain;

  always_comb begin
    page_ready = prefetch_count > 4'(page_promised);
    for (int c = 0; c < CLIENTS; c++) begin
      has_data[c]   = row_words[c] != '0;
      needs_page[c] = has_data[c] && write_row[c] == '0 && !write_over[c];
    end
    eligible     = (row_plain | row_paged) & ~take;
    plain        = row_plain & ~take;
    masked       = eligible & rr_mask;
    plain_masked = plain & rr_mask;
    choose_all   = masked != '0 ? lowest(masked) : lowest(eligible);
    choose_plain = plain_masked != '0 ? lowest(plain_masked) : lowest(plain);
    choose       = page_ready ? choose_all : choose_plain;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      row_plain <= '0;
      row_paged <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        row_plain[c] <= row_valid[c] && !choose[c] && !take[c] && (!needs_page[c] || refused[c]);
        row_paged[c] <= row_valid[c] && !choose[c] && !take[c] && needs_page[c] && !refused[c];
      end
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      take          <= '0;
      take_alloc    <= '0;
      take_over     <= '0;
      page_promised <= 1'b0;
      rr_mask       <= '1;
    end else begin
      take          <= choose;
      take_alloc    <= choose & needs_page & ~refused;
      take_over     <= choose & needs_page & refused;
      page_promised <= (choose & needs_page & ~refused) != '0;
      if (choose != '0) rr_mask <= above(choose);
    end
  end

  // the row taken this cycle
  always_comb begin
    decide = take != '0;
    pick          = '0;
    pick_write    = 1'b0;
    pick_last     = 1'b0;
    pick_eof      = '0;
    pick_status   = '0;
    pick_row      = '0;
    pick_own_page = '0;
    pick_links    = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (take[c]) begin
        pick          = pick | client_t'(c);
        pick_write    = pick_write | (has_data[c] && !write_over[c] && !take_over[c]);
        pick_last     = pick_last | row_last[c];
        pick_eof      = pick_eof | row_eof[c];
        pick_status   = pick_status | row_status[c];
        pick_row      = pick_row | write_row[c];
        pick_own_page = pick_own_page | write_page[c];
        pick_links    = pick_links | (take_alloc[c] && write_pages[c] != '0);
      end
    end
    pick_alloc = take_alloc != '0;
    pick_over  = take_over != '0;
    pick_page  = pick_alloc ? prefetch[prefetch_rd] : pick_own_page;
  end

  assign allocate = pick_alloc;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_take
    assign row_take[c] = take[c];
  end

  // write pipeline: decision, data, store
  logic         a_valid;
  client_t      a_client;
  // The row select fans out to 128 bits of an 8-way mux in the most crowded
  // part of the die, so each quarter of the row has its own copy.
  (* keep *) client_t a_select [4];
  logic         a_write;
  logic         a_close;
  logic [2:0]   a_eof;
  logic [1:0]   a_status;
  logic [13:0]  a_addr;

  logic         b_valid;
  client_t      b_client;
  logic         b_write;
  logic         b_close;
  logic [2:0]   b_eof;
  logic [1:0]   b_status;
  logic [13:0]  b_addr;
  logic [127:0] b_data;

  logic         c_valid;
  client_t      c_client;
  logic         c_write;
  logic         c_close;

  logic         write_overflow;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      alloc_held         <= '0;
      a_valid            <= 1'b0;
      b_valid            <= 1'b0;
      c_valid            <= 1'b0;
      link_write_pending <= 1'b0;
      write_overflow     <= 1'b0;
    end else begin
      alloc_held         <= take_alloc;
      a_valid            <= decide;
      b_valid            <= a_valid;
      c_valid            <= b_valid;
      link_write_pending <= pick_links;
      write_overflow     <= pick_over;
    end
  end

  always_ff @(posedge core_clk) begin
    a_client        <= pick;
    for (int q = 0; q < 4; q++) a_select[q] <= pick;
    a_write         <= pick_write;
    a_close         <= pick_last;
    a_eof           <= pick_eof;
    a_status        <= pick_status;
    a_addr          <= {pick_page, pick_row};
    link_write_addr <= pick_own_page;
    link_write_data <= pick_page;

    // the assembler holds the taken row for one more cycle
    b_client <= a_client;
    b_write  <= a_write;
    b_close  <= a_close;
    b_eof    <= a_eof;
    b_status <= a_status;
    b_addr   <= a_addr;
    for (int q = 0; q < 4; q++) b_data[32*q +: 32] <= row_data[a_select[q]][32*q +: 32];

    c_client <= b_client;
    c_write  <= b_write;
    c_close  <= b_close;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      refused <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        refused[c] <= used[c] >= 9'(QUOTA_PAGES) || (alloc_held[c] && used[c] == 9'(QUOTA_PAGES - 1))
                   || write_pages[c] == 6'(MAX_FRAME_PAGES) || pool_empty;
      end
    end
  end

  // A new frame resets the arbiter's frame state a cycle after its SOF,
  // long before its first row can be taken.
  logic       sof_held  [CLIENTS];
  logic [3:0] sof_value [CLIENTS];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int c = 0; c < CLIENTS; c++) sof_held[c] <= 1'b0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) sof_held[c] <= sof_accept[c];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLIENTS; c++) sof_value[c] <= sof_code[c];
  end

  // frame state at the arbiter
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        write_page[c]  <= '0;
        write_row[c]   <= '0;
        write_pages[c] <= '0;
        write_first[c] <= '0;
        write_over[c]  <= 1'b0;
        write_sof[c]   <= '0;
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (sof_held[c]) begin
          write_row[c]   <= '0;
          write_pages[c] <= '0;
          write_over[c]  <= 1'b0;
          write_sof[c]   <= sof_value[c];
        end else if (take[c]) begin
          if (has_data[c]) write_row[c] <= write_row[c] + 2'd1;
          if (take_over[c]) write_over[c] <= 1'b1;
          if (take_alloc[c]) begin
            write_page[c]  <= pick_page;
            write_pages[c] <= write_pages[c] + 6'd1;
            if (write_pages[c] == '0) write_first[c] <= pick_page;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // data store

  logic         read_valid;
  logic         read_check;
  logic [13:0]  read_addr;
  read_side_t   read_side;
  logic         store_valid;
  logic [127:0] store_data;
  read_side_t   store_side;
  logic         store_corrected;
  logic         store_uncorrectable;

  frame_buffer_store #(
    .SIDE_BITS ($bits(read_side_t))
  ) u_store (
    .clk               (core_clk),
    .rst               (core_rst),
    .wr_valid          (b_valid && b_write),
    .wr_addr           (b_addr),
    .wr_data           (b_data),
    .rd_valid          (read_valid),
    .rd_check          (read_check),
    .rd_addr           (read_addr),
    .rd_side           (read_side),
    .out_valid         (store_valid),
    .out_data          (store_data),
    .out_side          (store_side),
    .out_corrected     (store_corrected),
    .out_uncorrectable (store_uncorrectable)
  );

  // ---------------------------------------------------------------------
  // close of a frame, in the cycle its last row reaches the block RAM

  logic        close_real;
  seq_t        close_seq;
  logic [9:0]  close_length;
  descriptor_t close_descriptor;

  seq_t        write_seq_after;
  logic [7:0]  rows_written_after;
  logic [9:0]  stored_length;

  assign write_seq_after    = close_seq + seq_t'(1);
  assign rows_written_after = rows_written[c_client] + 8'd1;
  assign close_real         = c_valid && c_close && close_length != '0;

  // A frame refused a page has stored only its full pages. Its length is cut
  // to those words and one more, so the final cell still carries the abort.
  // That word lies past the last page, and the read side never reads it.
  assign stored_length = write_over[b_client] ? {write_pages[b_client], 4'b0} + 10'd1 : words[b_client];

  // The close record is gathered while the last operation is a stage short
  // of the block RAM. No other operation of the frame can change it then.
  always_ff @(posedge core_clk) begin
    close_seq                   <= write_seq[b_client];
    close_length                <= stored_length;
    close_descriptor            <= '0;
    close_descriptor.closed     <= 1'b1;
    close_descriptor.length     <= stored_length;
    close_descriptor.status     <= write_over[b_client] ? ST_ABORTED : b_status;
    close_descriptor.eof        <= b_eof;
    close_descriptor.sof        <= write_sof[b_client];
    close_descriptor.pages      <= write_pages[b_client];
    close_descriptor.last_page  <= write_page[b_client];
    close_descriptor.first_page <= write_first[b_client];
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_close
    assign close_done[c] = c_valid && c_close && c_client == client_t'(c);
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        write_seq[c]    <= '0;
        rows_written[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (close_real && c_client == client_t'(c)) write_seq[c] <= write_seq_after;
        if (sof_held[c]) rows_written[c] <= '0;
        else if (c_valid && c_write && c_client == client_t'(c)) rows_written[c] <= rows_written_after;
      end
    end
  end

  // ---------------------------------------------------------------------
  // descriptors: port A writes closes and reads look-ahead lengths, port B
  // reads for cell resolve first, then for frees

  logic        ahead_request;
  client_t     ahead_client;
  seq_t        ahead_seq;
  logic        ahead_cur;
  logic        resolve_request;
  logic [10:0] resolve_addr;
  logic        free_request;
  client_t     free_pick;

  desc_user_e  desc_user;
  logic [10:0] desc_addr;
  logic [$bits(descriptor_t)-1:0] desc_rdata;
  // the look-ahead takes only the length from the whole descriptor it reads
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t ahead_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  descriptor_t desc_word;
  logic [9:0]  ahead_length;
  logic        ahead_closed_word;
  desc_user_e  desc_user_1;
  logic [10:0] desc_addr_1;

  logic        ahead_valid_1;
  logic        ahead_cur_1;
  client_t     ahead_client_1;
  seq_t        ahead_seq_1;
  logic        ahead_read_1;
  logic        ahead_lost;
  logic        ahead_valid_2;
  client_t     ahead_client_2;
  seq_t        ahead_seq_2;
  logic        ahead_valid_3;
  client_t     ahead_client_3;
  seq_t        ahead_seq_3;

  always_comb begin
    desc_user = DESC_NONE;
    desc_addr = resolve_addr;
    if (resolve_request) begin
      desc_user = DESC_RESOLVE;
    end else if (free_request) begin
      desc_user = DESC_FREE;
      desc_addr = {free_client, free_seq[7:0]};
    end
  end

  // a look-ahead read that meets a close write is lost and asked for again
  assign ahead_read_1 = ahead_valid_1 && !close_real;
  assign ahead_lost   = ahead_valid_1 && close_real;

  frame_buffer_descriptors #(
    .WIDTH ($bits(descriptor_t))
  ) u_descriptors (
    .clk     (core_clk),
    .a_write (close_real),
    .a_read  (ahead_read_1),
    .a_addr  (close_real ? {c_client, close_seq[7:0]} : {ahead_client_1, ahead_seq_1[7:0]}),
    .a_wdata (close_descriptor),
    .a_rdata (ahead_rdata),
    .b_read  (desc_user_1 != DESC_NONE),
    .b_addr  (desc_addr_1),
    .b_rdata (desc_rdata)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      desc_user_1   <= DESC_NONE;
      ahead_valid_1 <= 1'b0;
      ahead_valid_2 <= 1'b0;
      ahead_valid_3 <= 1'b0;
    end else begin
      desc_user_1   <= desc_user;
      ahead_valid_1 <= ahead_request;
      ahead_valid_2 <= ahead_read_1;
      ahead_valid_3 <= ahead_valid_2;
    end
  end

  always_ff @(posedge core_clk) begin
    desc_addr_1    <= desc_addr;
    desc_word      <= desc_rdata;
    ahead_cur_1    <= ahead_cur;
    ahead_client_1 <= ahead_client;
    ahead_seq_1    <= ahead_seq;
    ahead_client_2 <= ahead_client_1;
    ahead_seq_2    <= ahead_seq_1;
    ahead_client_3 <= ahead_client_2;
    ahead_seq_3    <= ahead_seq_2;
    ahead_length      <= ahead_rdata.length;
    ahead_closed_word <= ahead_rdata.closed;
  end

  // Look-ahead of frame lengths at and after the cursor. The grant of a
  // final cell reads the length of the frame after the new cursor frame in
  // the same cycle, so it is known before the scheduler can grant again.
  // Rewinds and late cases raise request flags, which go through a register
  // first. Either read is made only for a frame that is closed, so a stale
  // slot is never taken for a length.
  logic    grant_ahead;
  logic    ahead_pick;
  logic    ahead_return;
  client_t flag_client;
  logic    flag_cur;
  logic    flag_load;
  logic    picked_valid;
  logic    picked_cur;
  client_t picked_client;
  logic    held_valid;
  logic    held_cur;
  logic    held_closed;
  client_t held_client;
  seq_t    held_seq;

  always_comb begin
    ahead_pick  = 1'b0;
    flag_client = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (need_cur[c] || need_next[c]) begin
        ahead_pick  = 1'b1;
        flag_client = client_t'(c);
      end
    end
    flag_cur    = need_cur[flag_client];
    flag_load   = ahead_pick;

    // a held flag request goes first, and a grant's read then waits as a flag
    ahead_request = held_valid ? held_closed : grant_ahead;
    ahead_client  = held_valid ? held_client : grant_client;
    ahead_seq     = held_valid ? held_seq : send_seq_far[grant_client];
    ahead_cur     = held_valid && held_cur;
  end

  // Flag requests move one a cycle: client picked, then frame and
  // closedness looked up, then the read.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      picked_valid <= 1'b0;
      held_valid   <= 1'b0;
    end else begin
      picked_valid <= flag_load;
      held_valid   <= picked_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flag_load) begin
      picked_client <= flag_client;
      picked_cur    <= flag_cur;
    end
    if (picked_valid) begin
      held_client <= picked_client;
      held_cur    <= picked_cur;
      held_seq    <= picked_cur ? send_seq[picked_client] : send_seq_next[picked_client];
      held_closed <= write_seq[picked_client] != send_seq[picked_client]
                  && (picked_cur || write_seq[picked_client] != send_seq_next[picked_client]);
    end
  end

  assign ahead_return = ahead_valid_3 && ahead_closed_word;

  // ---------------------------------------------------------------------
  // send cursors and cell readiness

  // Rewinds wait in a short line and take effect from its end, after any
  // grant that the scheduler decided before the rewind has arrived. The
  // target is checked against the client's frames on the way, and frees of
  // that client wait meanwhile so the check stays true.
  localparam int LAST = REWIND_HOLD - 1;

  logic    rewind_line_valid  [REWIND_HOLD];
  client_t rewind_line_client [REWIND_HOLD];
  seq_t    rewind_line_seq    [REWIND_HOLD];
  epoch_t  rewind_line_epoch  [REWIND_HOLD];
  logic    rewind_now;
  client_t rewind_at;
  seq_t    rewind_una;
  seq_t    rewind_written;
  seq_t    rewind_distance;
  seq_t    rewind_window;
  seq_t    rewind_seq_next;
  seq_t    rewind_seq_far;
  seq_t    rewind_una_next;
  seq_t    rewind_una_far;
  seq_t    rewind_given;
  seq_t    rewind_una_held;
  seq_t    rewind_target;
  seq_t    rewind_target_next;
  seq_t    rewind_target_far;
  logic    rewind_clamped;

  assign rewind_now      = rewind_line_valid[LAST];
  assign rewind_at       = rewind_line_client[LAST];

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int k = 0; k < REWIND_HOLD; k++) rewind_line_valid[k] <= 1'b0;
    end else begin
      rewind_line_valid[0] <= rewind_valid;
      for (int k = 1; k < REWIND_HOLD; k++) rewind_line_valid[k] <= rewind_line_valid[k-1];
    end
  end

  always_ff @(posedge core_clk) begin
    rewind_line_client[0] <= rewind_client;
    rewind_line_seq[0]    <= rewind_seq;
    rewind_line_epoch[0]  <= rewind_epoch;
    for (int k = 1; k < REWIND_HOLD; k++) begin
      rewind_line_client[k] <= rewind_line_client[k-1];
      rewind_line_seq[k]    <= rewind_line_seq[k-1];
      rewind_line_epoch[k]  <= rewind_line_epoch[k-1];
    end
    // the client's frames, the distances, then the target
    rewind_una      <= una[rewind_line_client[0]];
    rewind_written  <= write_seq[rewind_line_client[0]];
    rewind_distance <= rewind_line_seq[1] - rewind_una;
    rewind_window   <= rewind_written - rewind_una;
    rewind_given    <= rewind_line_seq[1];
    rewind_seq_next <= rewind_line_seq[1] + seq_t'(1);
    rewind_seq_far  <= rewind_line_seq[1] + seq_t'(2);
    rewind_una_held <= rewind_una;
    rewind_una_next <= rewind_una + seq_t'(1);
    rewind_una_far  <= rewind_una + seq_t'(2);
    rewind_clamped     <= rewind_distance > rewind_window;
    rewind_target      <= rewind_distance > rewind_window ? rewind_una_held : rewind_given;
    rewind_target_next <= rewind_distance > rewind_window ? rewind_una_next : rewind_seq_next;
    rewind_target_far  <= rewind_distance > rewind_window ? rewind_una_far : rewind_seq_far;
  end

  // the one grant
  logic        grant_accept;
  logic        grant_last;
  seq_t        grant_far_after;
  logic [4:0]  grant_cell_after;

  assign grant_accept         = grant_valid && avail_raw[grant_client];
  assign grant_last           = cell_last[grant_client];
  assign grant_far_after      = send_seq_far[grant_client] + seq_t'(1);
  assign grant_cell_after     = cell_far[grant_client] + 5'd1;

  // which frames after the cursor are closed, for the look-ahead
  logic next_closed [CLIENTS];
  logic far_closed  [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      next_closed[c] = write_seq[c] != send_seq[c] && write_seq[c] != send_seq_next[c];
      far_closed[c]  = next_closed[c] && write_seq[c] != send_seq_far[c];
    end
  end
  assign grant_ahead          = grant_accept && grant_last && far_closed[grant_client];

  // The one close and the one look-ahead return are matched against the
  // cursor that holds after this cycle's grant or rewind. Every client
  // compares in parallel, so no cursor has to be selected first. A closing
  // frame's number is its client's write_seq until the close is done.
  logic [1:0] close_match  [CLIENTS];
  logic [1:0] return_match [CLIENTS];

  logic [1:0] close_rewind_match;
  logic [1:0] return_rewind_match;

  assign close_rewind_match  = {close_seq == rewind_target_next, close_seq == rewind_target};
  assign return_rewind_match = {ahead_seq_3 == rewind_target_next, ahead_seq_3 == rewind_target};

  function automatic logic [1:0] cursor_match(input seq_t seq_value, input seq_t here, input seq_t next,
                                              input seq_t far, input logic advance, input logic rewound,
                                              input logic [1:0] rewind_match);
    logic [1:0] match;
    if (rewound) match = rewind_match;
    else if (advance) match = {seq_value == far, seq_value == next};
    else match = {seq_value == next, seq_value == here};
    return match;
  endfunction

  // per-client next state
  logic        granted       [CLIENTS];
  logic        advanced      [CLIENTS];
  logic        rewound       [CLIENTS];
  seq_t        n_seq         [CLIENTS];
  seq_t        n_seq_next    [CLIENTS];
  seq_t        n_seq_far     [CLIENTS];
  logic [4:0]  n_cell        [CLIENTS];
  logic [4:0]  n_cell_next   [CLIENTS];
  logic [4:0]  n_cell_far    [CLIENTS];
  logic        n_cur_valid   [CLIENTS];
  logic [9:0]  n_cur_length  [CLIENTS];
  logic        n_next_valid  [CLIENTS];
  logic [9:0]  n_next_length [CLIENTS];
  epoch_t      n_epoch       [CLIENTS];
  logic        n_need_cur    [CLIENTS];
  logic        n_need_next   [CLIENTS];
  logic        n_hold        [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      granted[c]  = grant_valid && grant_client == client_t'(c) && avail_raw[c];
      advanced[c] = granted[c] && cell_last[c];
      rewound[c]  = rewind_now && rewind_at == client_t'(c);
      close_match[c]  = cursor_match(write_seq[c], send_seq[c], send_seq_next[c], send_seq_far[c],
                                     advanced[c], rewound[c], close_rewind_match);
      return_match[c] = cursor_match(ahead_seq_3, send_seq[c], send_seq_next[c], send_seq_far[c],
                                     advanced[c], rewound[c], return_rewind_match);

      n_seq[c]         = send_seq[c];
      n_seq_next[c]    = send_seq_next[c];
      n_seq_far[c]     = send_seq_far[c];
      n_cell[c]        = send_cell[c];
      n_cell_next[c]   = cell_next[c];
      n_cell_far[c]    = cell_far[c];
      n_cur_valid[c]   = cur_valid[c];
      n_cur_length[c]  = cur_length[c];
      n_next_valid[c]  = next_valid[c];
      n_next_length[c] = next_length[c];
      n_epoch[c]       = epoch_served[c];
      n_need_cur[c]    = (need_cur[c] && !(flag_load && flag_client == client_t'(c) && flag_cur))
                      || (ahead_lost && ahead_client_1 == client_t'(c) && ahead_cur_1);
      n_need_next[c]   = (need_next[c] && !(flag_load && flag_client == client_t'(c) && !flag_cur))
                      || (ahead_lost && ahead_client_1 == client_t'(c) && !ahead_cur_1)
                      || (advanced[c] && far_closed[c] && held_valid);

      if (advanced[c]) begin
        n_seq[c]        = send_seq_next[c];
        n_seq_next[c]   = send_seq_far[c];
        n_seq_far[c]    = grant_far_after;
        n_cell[c]       = '0;
        n_cell_next[c]  = 5'd1;
        n_cell_far[c]   = 5'd2;
        n_cur_valid[c]  = next_valid[c];
        n_cur_length[c] = next_length[c];
        n_next_valid[c] = 1'b0;
        if (!next_valid[c] && next_closed[c]) n_need_cur[c] = 1'b1;
      end else if (granted[c]) begin
        n_cell[c]      = cell_next[c];
        n_cell_next[c] = cell_far[c];
        n_cell_far[c]  = grant_cell_after;
      end

      if (rewound[c]) begin
        n_seq[c]        = rewind_target;
        n_seq_next[c]   = rewind_target_next;
        n_seq_far[c]    = rewind_target_far;
        n_cell[c]       = '0;
        n_cell_next[c]  = 5'd1;
        n_cell_far[c]   = 5'd2;
        n_cur_valid[c]  = 1'b0;
        n_next_valid[c] = 1'b0;
        n_epoch[c]      = rewind_line_epoch[LAST];
        n_need_cur[c]   = write_seq[c] != rewind_target;
        n_need_next[c]  = write_seq[c] != rewind_target && write_seq[c] != rewind_target_next;
      end

      if (close_real && c_client == client_t'(c)) begin
        if (close_match[c][0]) begin
          n_cur_valid[c]  = 1'b1;
          n_cur_length[c] = close_length;
        end
        if (close_match[c][1]) begin
          n_next_valid[c]  = 1'b1;
          n_next_length[c] = close_length;
        end
      end

      if (ahead_return && ahead_client_3 == client_t'(c)) begin
        if (return_match[c][0]) begin
          n_cur_valid[c]  = 1'b1;
          n_cur_length[c] = ahead_length;
        end
        if (return_match[c][1]) begin
          n_next_valid[c]  = 1'b1;
          n_next_length[c] = ahead_length;
        end
      end

      n_hold[c] = rewind_valid && rewind_client == client_t'(c);
      for (int k = 0; k < LAST; k++) begin
        if (rewind_line_valid[k] && rewind_line_client[k] == client_t'(c)) n_hold[c] = 1'b1;
      end
    end
  end

  // Readiness is worked out from registers for each way the cursor can move
  // this cycle, and the grant or rewind only picks one. So a grant shows in
  // the very next cycle, and other changes show one cycle late. Word counts
  // meet the cell index (and its next two values) in their upper five bits,
  // since a cell is 32 words.
  typedef struct packed {
    logic       ready;
    logic [3:0] rows;
    logic       last;
    logic [5:0] words;
    logic [5:0] words_m1;
  } cell_view_t;

  // closed frame of length {high, low}, cell at index, following index next
  function automatic cell_view_t closed_view(input logic valid, input logic [4:0] high, input logic [4:0] low,
                                             input logic [4:0] index, input logic [4:0] next);
    cell_view_t view;
    view.ready    = valid && (high > index || (high == index && low != '0));
    view.rows     = 4'd8;
    view.last     = 1'b0;
    view.words    = 6'd32;
    view.words_m1 = 6'd31;
    if (high == index) begin
      view.last     = 1'b1;
      view.rows     = 4'(({1'b0, low} + 6'd3) >> 2);
      view.words    = {1'b0, low};
      view.words_m1 = 6'({1'b0, low} - 6'd1);
    end else if (high == next && low == '0) begin
      view.last = 1'b1;
    end
    return view;
  endfunction

  function automatic cell_view_t open_view(input logic ready);
    cell_view_t view;
    view.ready    = ready;
    view.rows     = 4'd8;
    view.last     = 1'b0;
    view.words    = 6'd32;
    view.words_m1 = 6'd31;
    return view;
  endfunction

  cell_view_t stay_view    [CLIENTS];
  cell_view_t step_view    [CLIENTS];
  cell_view_t advance_view [CLIENTS];
  cell_view_t rewind_view  [CLIENTS];
  // Packed because Icarus cannot select a member of an unpacked array element
  cell_view_t [CLIENTS-1:0] n_view;
  logic       words_low    [CLIENTS];
  logic       open_first   [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      words_low[c]  = words[c][4:0] != '0;
      open_first[c] = frame_open[c] && (words[c][9:6] != '0 || (words[c][5] && words_low[c]))
                   && rows_written[c][7:3] != '0;

      // no move, or one cell on in the same frame
      if (send_seq[c] == write_seq[c]) begin
        stay_view[c] = open_view(frame_open[c]
                                 && (words[c][9:5] > cell_next[c] || (words[c][9:5] == cell_next[c] && words_low[c]))
                                 && rows_written[c][7:3] > send_cell[c]);
        step_view[c] = open_view(frame_open[c]
                                 && (words[c][9:5] > cell_far[c] || (words[c][9:5] == cell_far[c] && words_low[c]))
                                 && rows_written[c][7:3] > cell_next[c]);
      end else begin
        stay_view[c] = closed_view(cur_valid[c], cur_length[c][9:5], cur_length[c][4:0], send_cell[c], cell_next[c]);
        step_view[c] = closed_view(cur_valid[c], cur_length[c][9:5], cur_length[c][4:0], cell_next[c], cell_far[c]);
      end

      // cell 0 of the next frame
      if (send_seq_next[c] == write_seq[c]) advance_view[c] = open_view(open_first[c]);
      else advance_view[c] = closed_view(next_valid[c], next_length[c][9:5], next_length[c][4:0], 5'd0, 5'd1);

      // the rewind target shows from the cycle after the rewind
      rewind_view[c] = open_view(1'b0);

      if (rewound[c]) n_view[c] = rewind_view[c];
      else if (advanced[c]) n_view[c] = advance_view[c];
      else if (granted[c]) n_view[c] = step_view[c];
      else n_view[c] = stay_view[c];
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        send_seq[c]      <= '0;
        send_seq_next[c] <= seq_t'(1);
        send_seq_far[c]  <= seq_t'(2);
        send_cell[c]     <= '0;
        cell_next[c]     <= 5'd1;
        cell_far[c]      <= 5'd2;
        cur_valid[c]     <= 1'b0;
        cur_length[c]    <= '0;
        next_valid[c]    <= 1'b0;
        next_length[c]   <= '0;
        need_cur[c]      <= 1'b0;
        need_next[c]     <= 1'b0;
        epoch_served[c]  <= '0;
        avail_raw[c]     <= 1'b0;
        cell_avail[c]    <= 1'b0;
        cell_rows_raw[c] <= 4'd8;
        cell_last[c]     <= 1'b0;
        cell_words_m1[c] <= 6'd31;
        cell_words_raw[c] <= 6'd32;
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        send_seq[c]      <= n_seq[c];
        send_seq_next[c] <= n_seq_next[c];
        send_seq_far[c]  <= n_seq_far[c];
        send_cell[c]     <= n_cell[c];
        cell_next[c]     <= n_cell_next[c];
        cell_far[c]      <= n_cell_far[c];
        cur_valid[c]     <= n_cur_valid[c];
        cur_length[c]    <= n_cur_length[c];
        next_valid[c]    <= n_next_valid[c];
        next_length[c]   <= n_next_length[c];
        need_cur[c]      <= n_need_cur[c];
        need_next[c]     <= n_need_next[c];
        epoch_served[c]  <= n_epoch[c];
        avail_raw[c]     <= n_view[c].ready;
        cell_avail[c]    <= n_view[c].ready && !n_hold[c];
        cell_rows_raw[c] <= n_view[c].rows;
        cell_last[c]     <= n_view[c].last;
        cell_words_m1[c] <= n_view[c].words_m1;
        cell_words_raw[c] <= n_view[c].words;
      end
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_words
    assign cell_words[c] = cell_words_raw[c];
  end

  // ---------------------------------------------------------------------
  // frames not yet sent in full

  // A frame counts from its SOF until the grant of its last cell, and a
  // rewind counts the frames from its target on again. The grant of a last
  // cell comes off a cycle late, in the cycle the scheduler's fit shows the
  // same grant, so the proxy never sees the frame gone and its rows still
  // free. An SOF counts at once, like the quota drop it comes with.
  //
  // sof_accept arrives late in the cycle from the client streams, so it only
  // picks between the count and the count plus one, both from flops. The
  // rewound frames are taken from the cursor a cycle before the rewind, and
  // a last cell granted in that cycle is then already in them. A frame that
  // closes with no word comes off a cycle after its close, from a flop.
  logic       advanced_q        [CLIENTS];
  logic       empty_closed      [CLIENTS];
  logic [7:0] unsent            [CLIENTS];
  logic [7:0] unsent_base       [CLIENTS];
  logic [7:0] unsent_kept       [CLIENTS];
  logic [7:0] unsent_kept_plus  [CLIENTS];
  logic [1:0] unsent_off        [CLIENTS];
  logic [7:0] rewind_back_given;
  logic [7:0] rewind_back_una;
  logic [7:0] rewind_back;

  always_ff @(posedge core_clk) begin
    rewind_back_given <= 8'(send_seq[rewind_line_client[LAST-1]] - rewind_given);
    rewind_back_una   <= 8'(send_seq[rewind_line_client[LAST-1]] - rewind_una_held);
  end

  assign rewind_back = rewind_clamped ? rewind_back_una : rewind_back_given;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      unsent_off[c]       = rewound[c] ? 2'(empty_closed[c]) : 2'(empty_closed[c]) + 2'(advanced_q[c]);
      unsent_base[c]      = rewound[c] ? unsent[c] + rewind_back : unsent[c];
      unsent_kept[c]      = unsent_base[c] - 8'(unsent_off[c]);
      unsent_kept_plus[c] = unsent_base[c] + 8'd1 - 8'(unsent_off[c]);
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        advanced_q[c]   <= 1'b0;
        empty_closed[c] <= 1'b0;
        unsent[c]       <= '0;
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        advanced_q[c]   <= advanced[c] && !rewound[c];
        empty_closed[c] <= close_done[c] && !close_real;
        unsent[c]       <= sof_accept[c] ? unsent_kept_plus[c] : unsent_kept[c];
      end
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_unsent
    assign unsent_frames[c] = unsent[c];
  end

  // ---------------------------------------------------------------------
  // grant queue

  grant_entry_t                grant_entry;
  grant_entry_t                grant_head;
  logic                        grant_empty;
  logic [GRANT_DEPTH_LOG2:0]   grant_count;
  logic                        grant_pop;

  always_comb begin
    grant_entry            = '0;
    grant_entry.client     = grant_client;
    grant_entry.seq        = send_seq[grant_client];
    grant_entry.index       = send_cell[grant_client];
    grant_entry.rows       = cell_rows_raw[grant_client];
    grant_entry.words_m1   = cell_words_m1[grant_client];
    grant_entry.last       = cell_last[grant_client];
    grant_entry.rows_after = grant_rows_after;
    grant_entry.epoch      = epoch_served[grant_client];
    grant_entry.have_first = send_cell[grant_client] == '0 && send_seq[grant_client] == write_seq[grant_client];
    grant_entry.first      = write_first[grant_client];
    grant_entry.sof        = write_sof[grant_client];
  end

  frame_buffer_fifo #(
    .WIDTH      ($bits(grant_entry_t)),
    .DEPTH_LOG2 (GRANT_DEPTH_LOG2)
  ) u_grants (
    .clk     (core_clk),
    .rst     (core_rst),
    .wr_en   (grant_accept),
    .wr_data (grant_entry),
    .rd_en   (grant_pop),
    .rd_data (grant_head),
    .empty   (grant_empty),
    .count   (grant_count)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) grant_space_ok <= 1'b0;
    else grant_space_ok <= grant_count < (GRANT_DEPTH_LOG2+1)'(GRANT_LIMIT);
  end

  // ---------------------------------------------------------------------
  // cell resolve: first page, second page, tag fields

  typedef enum logic [2:0] {
    R_IDLE = 3'd0,
    R_WAIT = 3'd1,
    R_WAIT_MORE = 3'd5,
    R_GOT = 3'd2,
    R_PAGE_WAIT = 3'd3,
    R_PAGE_WAIT_MORE = 3'd6,
    R_PAGE_GOT = 3'd4
  } resolve_state_e;

  resolve_state_e              resolve_state;
  grant_entry_t                resolve_entry;
  logic                        resolve_need_desc;
  logic                        resolve_start;
  page_t                       resolve_page1;
  page_t                       resolve_page1_held;
  logic                        resolve_poisoned;
  logic [3:0]                  resolve_sof;
  logic [2:0]                  resolve_eof;
  logic [1:0]                  resolve_status;
  logic                        resolve_unstored;
  logic [3:0]                  resolve_sof_held;
  logic [2:0]                  resolve_eof_held;
  logic [1:0]                  resolve_status_held;
  logic                        resolve_unstored_held;
  logic                        job_push;
  cell_job_t                   job_entry;
  cell_job_t                   job_head;
  logic                        job_empty;
  logic [RESOLVED_DEPTH_LOG2:0] job_count;
  logic                        job_pop;

  assign resolve_need_desc = (grant_head.index == '0 && !grant_head.have_first) || grant_head.last;
  assign resolve_request   = resolve_state == R_IDLE && !grant_empty && resolve_need_desc
                          && job_count < (RESOLVED_DEPTH_LOG2+1)'(2**RESOLVED_DEPTH_LOG2);
  assign resolve_addr      = {grant_head.client, grant_head.seq[7:0]};
  assign resolve_start     = resolve_state == R_IDLE && !grant_empty
                          && job_count < (RESOLVED_DEPTH_LOG2+1)'(2**RESOLVED_DEPTH_LOG2)
                          && (!resolve_need_desc || resolve_request);
  assign grant_pop         = resolve_start;

  // both link reads go through a register on their way to the block RAM
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      link_b_read <= 1'b0;
    end else begin
      link_b_read <= (resolve_start && grant_head.index != '0)
                  || (resolve_state == R_GOT && resolve_entry.rows > 4'd4);
    end
  end

  always_ff @(posedge core_clk) begin
    link_b_addr <= resolve_state == R_GOT ? resolve_page1 : follow_page[grant_head.client];
  end

  always_comb begin
    resolve_page1 = resolve_entry.index != '0 ? link_b_word
                  : (resolve_entry.have_first ? resolve_entry.first : desc_word.first_page);
    resolve_sof    = resolve_entry.have_first ? resolve_entry.sof : desc_word.sof;
    resolve_eof    = desc_word.eof;
    resolve_status = desc_word.status;
    if (resolve_poisoned && desc_word.status == ST_GOOD) resolve_status = ST_CODE;
    // only a refused frame is longer than its pages
    resolve_unstored = desc_word.length > {desc_word.pages, 4'b0};
  end

  assign job_push = (resolve_state == R_GOT && resolve_entry.rows <= 4'd4) || resolve_state == R_PAGE_GOT;

  always_comb begin
    job_entry            = '0;
    job_entry.client     = resolve_entry.client;
    job_entry.seq        = resolve_entry.seq;
    job_entry.index       = resolve_entry.index;
    job_entry.rows       = resolve_entry.rows;
    job_entry.words_m1   = resolve_entry.words_m1;
    job_entry.last       = resolve_entry.last;
    job_entry.rows_after = resolve_entry.rows_after;
    job_entry.epoch      = resolve_entry.epoch;
    if (resolve_state == R_GOT) begin
      job_entry.sof    = resolve_sof;
      job_entry.eof    = resolve_eof;
      job_entry.status = resolve_status;
      job_entry.tail_unstored = resolve_unstored;
      job_entry.page1  = resolve_page1;
      job_entry.page2  = resolve_page1;
    end else begin
      job_entry.sof    = resolve_sof_held;
      job_entry.eof    = resolve_eof_held;
      job_entry.status = resolve_status_held;
      job_entry.tail_unstored = resolve_unstored_held;
      job_entry.page1  = resolve_page1_held;
      job_entry.page2  = link_b_word;
    end
    if (resolve_entry.index != '0) job_entry.sof = '0;
    if (!resolve_entry.last) begin
      job_entry.eof    = '0;
      job_entry.status = '0;
      job_entry.tail_unstored = 1'b0;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      resolve_state <= R_IDLE;
      for (int c = 0; c < CLIENTS; c++) follow_page[c] <= '0;
    end else begin
      unique case (resolve_state)
        R_IDLE:      if (resolve_start) resolve_state <= R_WAIT;
        R_WAIT:      resolve_state <= R_WAIT_MORE;
        R_WAIT_MORE: resolve_state <= R_GOT;
        R_GOT:       resolve_state <= resolve_state_e'(resolve_entry.rows > 4'd4 ? R_PAGE_WAIT : R_IDLE);
        R_PAGE_WAIT: resolve_state <= R_PAGE_WAIT_MORE;
        R_PAGE_WAIT_MORE: resolve_state <= R_PAGE_GOT;
        R_PAGE_GOT:  resolve_state <= R_IDLE;
        default:     resolve_state <= R_IDLE;
      endcase
      if (job_push) follow_page[resolve_entry.client] <= job_entry.page2;
    end
  end

  // a frame with an uncorrectable row goes out with a bad status from then on
  always_ff @(posedge core_clk) begin
    resolve_poisoned <= poison_valid[resolve_entry.client] && poison_seq[resolve_entry.client] == resolve_entry.seq;
    if (resolve_start) resolve_entry <= grant_head;
    link_b_word <= link_b_rdata;
    if (resolve_state == R_GOT) begin
      resolve_page1_held  <= resolve_page1;
      resolve_sof_held    <= resolve_sof;
      resolve_eof_held    <= resolve_eof;
      resolve_status_held <= resolve_status;
      resolve_unstored_held <= resolve_unstored;
    end
  end

  frame_buffer_fifo #(
    .WIDTH      ($bits(cell_job_t)),
    .DEPTH_LOG2 (RESOLVED_DEPTH_LOG2)
  ) u_jobs (
    .clk     (core_clk),
    .rst     (core_rst),
    .wr_en   (job_push),
    .wr_data (job_entry),
    .rd_en   (job_pop),
    .rd_data (job_head),
    .empty   (job_empty),
    .count   (job_count)
  );

  // ---------------------------------------------------------------------
  // cell issue: the tag, then one row read a cycle

  logic                  issue_active;
  client_t               issue_client;
  seq_t                  issue_seq;
  logic [3:0]            issue_rows;
  logic                  issue_upper_last;
  logic                  issue_last_cell;
  logic                  issue_unstored;
  page_t                 issue_page1;
  page_t                 issue_page2;
  logic [3:0]            issue_row;
  logic [3:0]            inflight;
  logic [OUT_DEPTH_LOG2:0] out_count;
  logic                  issue_credit;
  logic                  issue_tag;
  logic                  issue_data;
  logic                  issue_last_row;
  tag_t                  tag_word;
  logic [63:0]           tag_head;
  logic                  tag_empty;
  logic [3:0]            tag_count;
  logic                  tag_pop;

  assign issue_credit   = 5'(out_count) + 5'(inflight) < 5'(2**OUT_DEPTH_LOG2);
  assign issue_tag      = issue_credit && !issue_active && !job_empty;
  assign issue_data     = issue_credit && issue_active;
  assign issue_last_row = issue_row == issue_rows - 4'd1;
  assign job_pop        = issue_tag;

  always_comb begin
    tag_word            = '0;
    tag_word.wtype      = LW_TAG;
    tag_word.client     = job_head.client;
    tag_word.seq        = job_head.seq;
    tag_word.cell_index = job_head.index;
    tag_word.sof        = job_head.sof;
    tag_word.last       = job_head.last;
    tag_word.eof        = job_head.eof;
    tag_word.status     = job_head.status;
    tag_word.words_m1   = job_head.words_m1;
    tag_word.rows       = job_head.rows_after;
    tag_word.epoch      = job_head.epoch;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      issue_active <= 1'b0;
      issue_row    <= '0;
      read_valid   <= 1'b0;
      inflight     <= '0;
    end else begin
      read_valid <= issue_tag || issue_data;
      inflight   <= inflight + 4'(issue_tag || issue_data) - 4'(store_valid);
      if (issue_tag) begin
        issue_active <= 1'b1;
        issue_row    <= '0;
      end else if (issue_data) begin
        issue_row <= issue_row + 4'd1;
        if (issue_last_row) issue_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_tag) begin
      issue_client   <= job_head.client;
      issue_seq      <= job_head.seq;
      issue_rows     <= job_head.rows;
      issue_upper_last <= job_head.words_m1[1];
      issue_last_cell  <= job_head.last;
      issue_unstored <= job_head.tail_unstored;
      issue_page1    <= job_head.page1;
      issue_page2    <= job_head.page2;
    end
    // The unstored last row of a refused frame passes the store unchecked and
    // reads as zero, because its page was never allocated.
    read_check         <= issue_data && !(issue_unstored && issue_last_row);
    read_addr          <= {issue_row[2] ? issue_page2 : issue_page1, issue_row[1:0]};
    read_side.is_row   <= issue_data;
    read_side.last_row <= issue_last_row;
    read_side.last_cell <= issue_last_cell;
    read_side.upper    <= !issue_last_row || issue_upper_last;
    read_side.client   <= issue_client;
    read_side.seq      <= issue_seq;
  end

  frame_buffer_fifo #(
    .WIDTH      (64),
    .DEPTH_LOG2 (3)
  ) u_tags (
    .clk     (core_clk),
    .rst     (core_rst),
    .wr_en   (issue_tag),
    .wr_data (tag_word),
    .rd_en   (tag_pop),
    .rd_data (tag_head),
    .empty   (tag_empty),
    .count   (tag_count)
  );

  // ---------------------------------------------------------------------
  // output queue toward line_tx

  cell_entry_t out_entry;
  cell_entry_t out_head;
  logic        out_empty;
  logic        out_pop;

  assign tag_pop = store_valid && !store_side.is_row;

  always_comb begin
    out_entry = '0;
    if (store_side.is_row) begin
      out_entry.kind     = CE_ROW;
      out_entry.upper    = store_side.upper;
      out_entry.last_row = store_side.last_row;
      out_entry.data     = store_data;
    end else begin
      out_entry.kind       = CE_TAG;
      out_entry.data[63:0] = tag_head;
    end
  end

  frame_buffer_fifo #(
    .WIDTH      ($bits(cell_entry_t)),
    .DEPTH_LOG2 (OUT_DEPTH_LOG2)
  ) u_out (
    .clk     (core_clk),
    .rst     (core_rst),
    .wr_en   (store_valid),
    .wr_data (out_entry),
    .rd_en   (out_pop),
    .rd_data (out_head),
    .empty   (out_empty),
    .count   (out_count)
  );

  assign out_pop = !out_empty && (!tx_valid || tx_ready);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) tx_valid <= 1'b0;
    else if (out_pop) tx_valid <= 1'b1;
    else if (tx_ready) tx_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (out_pop) tx_entry <= out_head;
  end

  // ---------------------------------------------------------------------
  // acknowledgements and page frees

  // The free engine looks at one client a cycle and stays with a client
  // while it has acknowledged frames that have been sent.
  seq_t  ack_distance;
  logic  freeable;
  seq_t  una_after;
  logic [8:0] used_after_free;
  logic [8:0] used_after_alloc;

  logic  freeable_held;

  // Row reads in flight
  //
  // An acknowledgement can cover a frame whose cells are still queued or being
  // read, as after a resync, so a frame is freed only once its reads are back.
  // Every client counts its granted cells until their last row leaves the
  // store. Every frame before reads_done is read out: it is the frame of the
  // latest returned cell, or the one after if that cell ended its frame. A
  // rewind lowers reads_done to the target, and the cells granted before it,
  // which still return first, are counted off in reads_stale without moving it.
  logic [5:0] reads_pending [CLIENTS];
  logic [5:0] reads_stale   [CLIENTS];
  seq_t       reads_done    [CLIENTS];
  logic       grant_taken   [CLIENTS];
  logic       rewind_taken  [CLIENTS];
  logic       reads_idle    [CLIENTS];
  logic       read_return   [CLIENTS];
  // only the sign is used
  /* verilator lint_off UNUSEDSIGNAL */
  seq_t       rewind_below;
  /* verilator lint_on UNUSEDSIGNAL */
  seq_t       rewind_done;
  seq_t       return_done;
  logic       reads_clear;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      reads_idle[c]  = reads_pending[c] == '0 && !grant_taken[c];
      read_return[c] = store_valid && store_side.is_row && store_side.last_row && store_side.client == client_t'(c);
    end
  end

  assign return_done = store_side.seq + seq_t'(store_side.last_cell);

  // both lie between una and write_seq, so the sign of the difference orders them
  assign rewind_below = rewind_target - reads_done[rewind_at];
  assign rewind_done  = rewind_below[9] ? rewind_target : reads_done[rewind_at];

  // A grant in the cycle of a rewind is still of the old cursor. It is added
  // to the stale count a cycle later through grant_taken, to keep the
  // scheduler's grant out of these adders.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        reads_pending[c] <= '0;
        reads_stale[c]   <= '0;
        reads_done[c]    <= '0;
        grant_taken[c]   <= 1'b0;
        rewind_taken[c]  <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        grant_taken[c]   <= granted[c];
        rewind_taken[c]  <= rewound[c];
        reads_pending[c] <= reads_pending[c] + 6'(grant_taken[c]) - 6'(read_return[c]);
        if (rewound[c]) begin
          reads_stale[c] <= reads_pending[c] + 6'(grant_taken[c]) - 6'(read_return[c]);
          reads_done[c]  <= rewind_done;
        end else begin
          reads_stale[c] <= reads_stale[c] + 6'(rewind_taken[c] && grant_taken[c])
                          - 6'(read_return[c] && reads_stale[c] != '0);
          if (read_return[c] && reads_stale[c] == '0) reads_done[c] <= return_done;
          else if (reads_idle[c]) reads_done[c] <= send_seq[c];
        end
      end
    end
  end

  assign reads_clear      = reads_idle[free_pick] || reads_done[free_pick] != una[free_pick];
  assign ack_distance     = ack_target[free_pick] - una[free_pick];
  assign freeable         = ack_distance != '0 && !ack_distance[9] && send_seq[free_pick] != una[free_pick]
                         && reads_clear;
  assign free_request     = free_state == F_CHECK && freeable_held;
  // A free is checked one cycle ahead, so every rewind of the client that
  // could take effect by the next cycle holds it back.
  logic  free_valid_next;
  always_comb begin
    free_valid_next = send_seq[free_client] != una[free_client]
                   && !(rewind_valid && rewind_client == free_client);
    for (int k = 0; k < REWIND_HOLD; k++) begin
      if (rewind_line_valid[k] && rewind_line_client[k] == free_client) free_valid_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) free_still_valid <= 1'b0;
    else free_still_valid <= free_valid_next;
  end
  assign free_complete    = free_state == F_APPLY && free_still_valid
                         && (free_pages == '0 || (!link_write_pending && !pop_busy));
  assign una_after        = una[free_client] + seq_t'(1);
  client_t alloc_client;

  always_comb begin
    alloc_client = '0;
    for (int c = 0; c < CLIENTS; c++) if (alloc_held[c]) alloc_client = alloc_client | client_t'(c);
  end

  // an allocation reaches the page count in the cycle after it is made
  assign used_after_free  = used[free_client] - 9'(free_pages) + 9'(alloc_held[free_client]);
  assign used_after_alloc = used[alloc_client] + 9'd1;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      free_state <= F_IDLE;
      free_pick  <= '0;
      for (int c = 0; c < CLIENTS; c++) begin
        una[c]          <= '0;
        ack_target[c]   <= '0;
        used[c]         <= '0;
        poison_valid[c] <= 1'b0;
        poison_seq[c]   <= '0;
      end
    end else begin
      unique case (free_state)
        F_IDLE: free_state <= F_CHECK;
        F_CHECK: begin
          if (!freeable_held) begin
            free_state <= F_IDLE;
            free_pick  <= free_pick + client_t'(1);
          end else if (desc_user == DESC_FREE) begin
            free_state <= F_WAIT;
          end
        end
        F_WAIT:      free_state <= F_WAIT_MORE;
        F_WAIT_MORE: free_state <= F_LATCH;
        F_LATCH: free_state <= F_APPLY;
        F_APPLY: begin
          if (!free_still_valid || free_complete) free_state <= F_IDLE;
        end
      endcase

      if (ack_valid) ack_target[ack_client] <= ack_next;

      for (int c = 0; c < CLIENTS; c++) begin
        if (free_complete && free_client == client_t'(c)) begin
          used[c] <= used_after_free;
          una[c]  <= una_after;
          if (poison_seq[c] == free_seq) poison_valid[c] <= 1'b0;
        end else if (alloc_held[c]) begin
          used[c] <= used_after_alloc;
        end
        if (store_valid && store_side.is_row && store_uncorrectable && store_side.client == client_t'(c)) begin
          poison_valid[c] <= 1'b1;
          poison_seq[c]   <= store_side.seq;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (free_state == F_IDLE) begin
      free_client   <= free_pick;
      free_seq      <= una[free_pick];
      freeable_held <= freeable;
    end
    if (free_state == F_LATCH) begin
      free_first <= desc_word.first_page;
      free_last  <= desc_word.last_page;
      free_pages <= desc_word.pages;
    end
  end

  // ---------------------------------------------------------------------
  // quota and descriptor slots

  // One client a cycle gets its quota and slot check recomputed in full, in
  // three stages. An SOF lowers its client's quota by a largest frame in the
  // very next cycle. The credit proxy registers both the SOF and quota_free,
  // so it sees the lowered quota in the cycle its held drops by one. A
  // recomputation that started before the SOF is then dropped. Other changes raise the quota, so their lag of up to eleven
  // cycles only delays credit. The slot limit keeps a margin for the same lag.
  localparam int SLOT_LIMIT = 240;

  client_t     quota_pick;
  client_t     quota_client [3];
  logic        quota_stale  [3];
  logic        snap_open;
  logic [8:0]  snap_used;
  logic        snap_alloc;
  logic [5:0]  snap_pages;
  seq_t        snap_write_seq;
  seq_t        snap_una;
  logic [10:0] page_term;
  seq_t        outstanding;
  logic [9:0]  slots;
  logic [8:0]  quota_value;
  logic        slot_value;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      quota_pick <= '0;
      for (int k = 0; k < 3; k++) begin
        quota_client[k] <= '0;
        quota_stale[k]  <= 1'b1;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        quota_free[c] <= '0;
        slot_open[c]  <= 1'b1;
      end
    end else begin
      quota_pick      <= quota_pick + client_t'(1);
      quota_client[0] <= quota_pick;
      quota_stale[0]  <= sof_accept[quota_pick] || sof_held[quota_pick];
      for (int k = 1; k < 3; k++) begin
        quota_client[k] <= quota_client[k-1];
        quota_stale[k]  <= quota_stale[k-1] || sof_accept[quota_client[k-1]];
      end
      for (int c = 0; c < CLIENTS; c++) begin
        if (sof_accept[c]) begin
          quota_free[c] <= quota_free[c] >= 9'(MAX_FRAME_PAGES) ? quota_free[c] - 9'(MAX_FRAME_PAGES) : '0;
        end else if (quota_client[2] == client_t'(c) && !quota_stale[2]) begin
          quota_free[c] <= quota_value;
        end
        if (quota_client[2] == client_t'(c)) slot_open[c] <= slot_value;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    // snapshot
    snap_open      <= frame_open[quota_pick];
    snap_used      <= used[quota_pick];
    snap_alloc     <= alloc_held[quota_pick];
    snap_pages     <= write_pages[quota_pick];
    snap_write_seq <= write_seq[quota_pick];
    snap_una       <= una[quota_pick];

    // terms
    page_term   <= 11'(QUOTA_PAGES) - {2'b0, snap_used} - 11'(snap_alloc)
                 - (snap_open ? 11'(MAX_FRAME_PAGES) - {5'b0, snap_pages} : 11'd0);
    outstanding <= snap_write_seq - snap_una;
    slots       <= (snap_write_seq - snap_una) >= seq_t'(SLOT_LIMIT) ? 10'd0
                 : 10'(SLOT_LIMIT) - 10'(snap_write_seq - snap_una) - 10'(snap_open);

    // smaller of the page and slot limits
    if (page_term[10]) quota_value <= '0;
    else if (slots < 10'd10 && {slots[5:0], 5'b0} + {4'b0, slots[5:0], 1'b0} < page_term) quota_value <= 9'({slots[5:0], 5'b0} + {4'b0, slots[5:0], 1'b0});
    else quota_value <= page_term > 11'(QUOTA_PAGES) ? 9'(QUOTA_PAGES) : 9'(page_term);
    slot_value <= outstanding < seq_t'(SLOT_LIMIT);
  end

  // ---------------------------------------------------------------------
  // events

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      overflow          <= 1'b0;
    end else begin
      ecc_corrected     <= store_valid && store_corrected;
      ecc_uncorrectable <= store_valid && store_uncorrectable;
      overflow          <= write_overflow;
      for (int c = 0; c < CLIENTS; c++) begin
        if (input_overflow[c]) overflow <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // simulation checks, counted for the testbench
  int unsigned assert_failures;

  // the frames from the send cursor to the open frame, and a last cell or
  // an empty frame of the cycle before that the count has yet to take off
  int unsigned unsent_expected [CLIENTS];

  always_comb
    for (int c = 0; c < CLIENTS; c++)
      unsent_expected[c] = 32'(seq_t'(write_seq[c] - send_seq[c])) + 32'(frame_open[c]) + 32'(advanced_q[c])
                         + 32'(empty_closed[c]);

  logic        any_input_overflow;

  always_comb begin
    any_input_overflow = 1'b0;
    for (int c = 0; c < CLIENTS; c++) any_input_overflow = any_input_overflow || input_overflow[c];
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      assert_failures <= 0;
    end else begin
      if (grant_valid && !avail_raw[grant_client]) begin
        $display("frame_buffer: grant for client %0d without a ready cell", grant_client);
        assert_failures <= assert_failures + 1;
      end
      if (grant_accept && grant_count == (GRANT_DEPTH_LOG2+1)'(2**GRANT_DEPTH_LOG2)) begin
        $display("frame_buffer: grant queue overflow");
        assert_failures <= assert_failures + 1;
      end
      if (write_overflow || any_input_overflow) begin
        $display("frame_buffer: overflow event");
        assert_failures <= assert_failures + 1;
      end
      if ((resolve_state == R_GOT && !desc_word.closed
           && (resolve_entry.last || (resolve_entry.index == '0 && !resolve_entry.have_first)))
          || (free_state == F_LATCH && !desc_word.closed)) begin
        $display("frame_buffer: descriptor read out of turn");
        assert_failures <= assert_failures + 1;
      end
      if ((resolve_state == R_GOT || free_state == F_LATCH) && desc_word.closed && desc_word.length == '0) begin
        $display("frame_buffer: closed descriptor with no words");
        assert_failures <= assert_failures + 1;
      end
      if (tag_pop && tag_empty) begin
        $display("frame_buffer: tag queue underflow");
        assert_failures <= assert_failures + 1;
      end
      if (tag_count == 4'd8 && issue_tag) begin
        $display("frame_buffer: tag queue overflow");
        assert_failures <= assert_failures + 1;
      end
      if (rewind_now && rewind_clamped) begin
        $display("frame_buffer: rewind of client %0d to %0d outside its frames", rewind_at, rewind_line_seq[LAST]);
        assert_failures <= assert_failures + 1;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        if (32'(unsent[c]) != unsent_expected[c]) begin
          $display("frame_buffer: client %0d counts %0d frames not sent in full, its cursors %0d",
                   c, unsent[c], unsent_expected[c]);
          assert_failures <= assert_failures + 1;
        end
      end
    end
  end
`endif

endmodule
