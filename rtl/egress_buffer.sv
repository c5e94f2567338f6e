// Egress store of one client: frames from the line, checked, then to the client
//
// Rows are written in core through a two-stage pipeline. The first stage
// decides at the last row, with the CRC result that frame_check registers a
// cycle after it, and the second writes the RAM and moves the pointers, so a
// dropped frame is rolled back before the next frame's first row is written.
// A committed frame becomes visible to the read side through a pointer that
// steps one row a cycle, so it can cross as a Gray count. Rows read out or
// dropped are counted as freed.
module egress_buffer
  import ilish_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         tx_clk,
  input  logic         ptr_rst,

  input  logic         wr_valid,
  input  logic [127:0] wr_row,
  input  logic         wr_first,
  input  logic         wr_last,
  input  logic [3:0]   wr_sof,
  input  logic [2:0]   wr_eof,
  input  logic [1:0]   wr_status,
  input  logic [1:0]   wr_last_words_m1,
  input  logic         wr_abandon,
  input  logic         crc_good,

  output logic         done,
  output logic         good,
  output logic         committed,
  output logic [9:0]   freed_rows,
  output logic [9:0]   rows_used,
  input  logic [3:0]   advertised_credit,

  output logic         rd_valid,
  output logic [127:0] rd_row,
  output logic [15:0]  rd_meta,
  input  logic         rd_ready
);

  // row meta
  logic [15:0]  row_meta;

  always_comb begin
    row_meta = {advertised_credit, 1'b0,
                wr_last ? wr_last_words_m1 : 2'd0,
                wr_last, wr_first,
                wr_last ? wr_eof : 3'd0,
                wr_first ? wr_sof : 4'd0};
  end

  // login credit
  // The credit that the reader writes into a login frame is the smaller of
  // ADVERTISED and the frame's own BB_Credit, and at least 1. It is formed
  // for every row and stored in the meta, where the reader takes it from row 1.
  function automatic logic [3:0] login_value(input logic [3:0] advertised, input logic [15:0] field);
    logic [3:0] smaller;
    smaller = field[15:4] == '0 && field[3:0] < advertised ? field[3:0] : advertised;
    return smaller == 4'd0 ? 4'd1 : smaller;
  endfunction

  // stage 1
  logic         s1_valid;
  logic         s1_first;
  logic         s1_last;
  logic         s1_abandon;
  logic         s1_bad_ingress;
  logic [127:0] s1_row;
  logic [15:0]  s1_meta;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      s1_valid       <= 1'b0;
      s1_first       <= 1'b0;
      s1_last        <= 1'b0;
      s1_abandon     <= 1'b0;
      s1_bad_ingress <= 1'b0;
      s1_row         <= '0;
      s1_meta        <= '0;
    end else begin
      s1_valid       <= wr_valid;
      s1_first       <= wr_first;
      s1_last        <= wr_last;
      s1_abandon     <= wr_abandon;
      s1_bad_ingress <= wr_status != ST_GOOD || wr_eof == EOF_A;
      s1_row         <= wr_row;
      s1_meta        <= row_meta;
    end
  end

  // pointers and counts, reset only at power-on
  logic [9:0] wr_ptr;
  logic [9:0] commit_ptr;
  logic [9:0] visible_ptr;
  logic [9:0] read_ptr_core;
  logic [9:0] read_ptr_synced;
  logic [9:0] accepted;
  logic [9:0] dropped;
  logic [9:0] frame_rows;

  // stage 2 controls, and the pointers they give
  logic         s2_valid;
  logic         s2_drop_open;
  logic         s2_in_frame;
  logic         s2_store;
  logic         s2_last;
  logic         s2_commit;
  logic [127:0] s2_row;
  logic [15:0]  s2_meta;

  logic [9:0] s2_base;
  logic       s2_drop_last;
  logic [9:0] wr_ptr_next;
  logic [9:0] commit_ptr_next;

  always_comb begin
    s2_base = s2_drop_open ? commit_ptr : wr_ptr;
    s2_drop_last = s2_last && !s2_commit;
    if (s2_drop_last)  wr_ptr_next = commit_ptr;
    else if (s2_store) wr_ptr_next = s2_base + 10'd1;
    else               wr_ptr_next = s2_base;
    commit_ptr_next = s2_last && s2_commit ? s2_base + 10'd1 : commit_ptr;
  end

  // stage 1: frame state and the decision
  logic        open;
  logic        overflowed;

  logic        start;
  logic        discard;
  logic        in_frame;
  logic        drop_open;
  logic [9:0]  store_at;
  logic        fits;
  logic        overflow_now;
  logic        commit;
  logic        good_now;

  always_comb begin
    start     = s1_valid && s1_first;
    discard   = s1_valid && !s1_first && (!open || s1_abandon);
    in_frame  = s1_valid && !discard;
    drop_open = open && (s1_abandon || start);

    // the buffer holds at most 512 rows, so the store address is at most 512
    // rows past the read pointer and equals it plus 512 when full
    store_at = drop_open ? commit_ptr_next : wr_ptr_next;
    fits = !(store_at[9] != read_ptr_core[9] && store_at[8:0] == read_ptr_core[8:0]);
    overflow_now = (overflowed && !start) || !fits;

    commit   = !s1_bad_ingress && crc_good && !overflow_now;
    good_now = s1_bad_ingress || (crc_good && !overflow_now);
  end

  logic [3:0] s1_credit;

  assign s1_credit = login_value(s1_meta[15:12], s1_row[111:96]);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      open         <= 1'b0;
      overflowed   <= 1'b0;
      done         <= 1'b0;
      good         <= 1'b0;
      committed    <= 1'b0;
      s2_valid     <= 1'b0;
      s2_drop_open <= 1'b0;
      s2_in_frame  <= 1'b0;
      s2_store     <= 1'b0;
      s2_last      <= 1'b0;
      s2_commit    <= 1'b0;
      s2_row       <= '0;
      s2_meta      <= '0;
    end else begin
      if (in_frame) begin
        open       <= !s1_last;
        overflowed <= overflow_now && !s1_last;
      end else if (s1_abandon) begin
        open <= 1'b0;
      end

      done      <= in_frame && s1_last;
      good      <= good_now;
      committed <= in_frame && s1_last && commit;

      s2_valid     <= s1_valid;
      s2_drop_open <= drop_open;
      s2_in_frame  <= in_frame;
      s2_store     <= in_frame && fits && !(s1_last && !commit);
      s2_last      <= in_frame && s1_last;
      s2_commit    <= commit;
      s2_row       <= s1_row;
      s2_meta      <= {s1_credit, s1_meta[11:0]};
    end
  end

  // stage 2: write and move the pointers
  logic [9:0] drop_count;

  always_comb begin
    drop_count = '0;
    if (s2_drop_open || s2_drop_last) drop_count = frame_rows;
    if ((s2_drop_last || (s2_valid && !s2_in_frame))) drop_count = drop_count + 10'd1;
  end

  // A core reset drops the open frame and rebases the counts so that the
  // committed rows still waiting for the client are what is in use. The
  // pointers only see the reset through this flag.
  logic in_reset;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) in_reset <= 1'b1;
    else          in_reset <= 1'b0;
  end

  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst) begin
      wr_ptr      <= '0;
      commit_ptr  <= '0;
      visible_ptr <= '0;
      accepted    <= '0;
      dropped     <= '0;
      frame_rows  <= '0;
      freed_rows  <= '0;
      rows_used   <= '0;
    end else begin
      if (in_reset) begin
        wr_ptr     <= commit_ptr;
        accepted   <= '0;
        dropped    <= -commit_ptr;
        frame_rows <= '0;
      end else begin
        wr_ptr     <= wr_ptr_next;
        commit_ptr <= commit_ptr_next;
        accepted   <= accepted + 10'(s2_valid);
        dropped    <= dropped + drop_count;
        if (s2_in_frame)       frame_rows <= s2_last ? 10'd0
                                                     : (s2_drop_open ? 10'd0 : frame_rows) + 10'd1;
        else if (s2_drop_open) frame_rows <= '0;
      end

      if (visible_ptr != commit_ptr) visible_ptr <= visible_ptr + 10'd1;

      freed_rows <= read_ptr_core + dropped;
      rows_used  <= accepted - read_ptr_core - dropped;
    end
  end

  // store
  logic [143:0] ram_rd_data;
  logic         ram_rd_en;
  logic [8:0]   ram_rd_addr;

  egress_ram ram (
    .wr_clk  (core_clk),
    .wr_en   (s2_store),
    .wr_addr (s2_base[8:0]),
    .wr_data ({s2_meta, s2_row}),
    .rd_clk  (tx_clk),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rd_data)
  );

  // crossings
  logic [9:0] commit_tx;
  logic [9:0] read_ptr_tx;

  gray_count_sync #(.WIDTH(10)) commit_sync (
    .src_clk   (core_clk),
    .dst_clk   (tx_clk),
    .ptr_rst   (ptr_rst),
    .src_count (visible_ptr),
    .dst_count (commit_tx)
  );

  gray_count_sync #(.WIDTH(10)) read_sync (
    .src_clk   (tx_clk),
    .dst_clk   (core_clk),
    .ptr_rst   (ptr_rst),
    .src_count (read_ptr_tx),
    .dst_count (read_ptr_synced)
  );

  always_ff @(posedge core_clk or posedge ptr_rst) begin
    if (ptr_rst) read_ptr_core <= '0;
    else         read_ptr_core <= read_ptr_synced;
  end

  // read side
  egress_reader reader (
    .tx_clk       (tx_clk),
    .ptr_rst      (ptr_rst),
    .commit_count (commit_tx),
    .read_count   (read_ptr_tx),
    .ram_rd_en    (ram_rd_en),
    .ram_rd_addr  (ram_rd_addr),
    .ram_rd_data  (ram_rd_data),
    .rd_valid     (rd_valid),
    .rd_row       (rd_row),
    .rd_meta      (rd_meta),
    .rd_ready     (rd_ready)
  );

endmodule
