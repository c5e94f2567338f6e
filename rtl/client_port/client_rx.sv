// Client receive half: capture, word alignment, FC-1 synchronization and frame parsing
//
// Each pin is captured by IDDRX1F and the rising and falling halves form one
// character a cycle. Words are aligned on K28.5 while out of sync, and the
// FC-1 rules decide sync from whole words. Frames go into the crossing FIFO as
// SOF, data and EOF entries with the CRC-32 and code check in the EOF status,
// or are closed by an ABORT entry when they are cut short.
module client_rx
  import ilish_pkg::*;
  import fc_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        ptr_rst,
  input  logic [4:0]  rx_data,
  input  logic        rx_los,

  output logic        fifo_wr_en,
  output logic [35:0] fifo_wr_data,
  input  logic        fifo_wr_full,

  output logic        rx_synced,
  output logic [2:0]  rx_sequence,
  output logic [7:0]  rrdy_count
);

  // capture
  logic [4:0] delayed;
  logic [4:0] rise;
  logic [4:0] fall;

  // The data is delayed by about as much as rx_clk is late on the primary
  // clock network, which keeps the transceiver's centred clock centred at the
  // IDDRX1F. Without it the hold margin is a few hundred ps.
  for (genvar pin = 0; pin < 5; pin++) begin : g_capture
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) align (.A(rx_data[pin]), .Z(delayed[pin]));
    IDDRX1F capture (.D(delayed[pin]), .SCLK(rx_clk), .RST(rx_rst), .Q0(rise[pin]), .Q1(fall[pin]));
  end

  logic [7:0] char;
  logic       char_k;
  logic       char_cv;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      char    <= '0;
      char_k  <= 1'b0;
      char_cv <= 1'b0;
    end else begin
      char    <= {fall[3:0], rise[3:0]};
      char_k  <= rise[4];
      char_cv <= fall[4];
    end
  end

  logic los_level;

  sync_bit los_sync (.clk(rx_clk), .rst(rx_rst), .d(rx_los), .q(los_level));

  // word alignment
  // Out of sync, every K28.5 starts a new word, and a comma away from slot 0
  // throws away the partial word and restarts acquisition.
  logic        synced;
  logic [1:0]  position;
  logic [1:0]  slot;
  logic        comma;
  logic        realign;
  logic [23:0] chars_seen;
  logic [2:0]  k_seen;
  logic [2:0]  cv_seen;
  logic        word_strobe;
  logic [31:0] word;
  logic [3:0]  word_k;
  logic [3:0]  word_cv;

  assign comma   = char_k && char == K28_5;
  assign slot    = (!synced && comma) ? 2'd0 : position;
  assign realign = !synced && comma && position != 2'd0;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      position    <= '0;
      chars_seen  <= '0;
      k_seen      <= '0;
      cv_seen     <= '0;
      word_strobe <= 1'b0;
      word        <= '0;
      word_k      <= '0;
      word_cv     <= '0;
    end else begin
      position    <= slot + 2'd1;
      chars_seen  <= {chars_seen[15:0], char};
      k_seen      <= {k_seen[1:0], char_k};
      cv_seen     <= {cv_seen[1:0], char_cv};
      word_strobe <= slot == 2'd3;
      if (slot == 2'd3) begin
        word    <= {chars_seen, char};
        word_k  <= {k_seen, char_k};
        word_cv <= {cv_seen, char_cv};
      end
    end
  end

  // word classes, registered because a word only completes every fourth cycle
  logic       invalid;
  logic       ordered;
  logic       data_like;
  logic [4:0] sof_found;
  logic [3:0] eof_found;
  logic       is_sof;
  logic       is_eof;
  logic       is_rrdy;
  logic [2:0] sequence_class;
  logic       class_strobe;
  logic       word_invalid;
  logic       word_ordered;
  logic [4:0] word_sof;
  logic [3:0] word_eof;
  logic [2:0] word_sequence;

  assign word_invalid = |word_cv || |word_k[2:0] || (word_k[3] && word[31:24] != K28_5);
  assign word_ordered = word_k[3] && !word_invalid;
  assign word_sof     = sof_decode(word);
  assign word_eof     = eof_decode(word);

  always_comb begin
    word_sequence = SEQ_NONE;
    if (word_ordered) begin
      case (word)
        OS_IDLE: word_sequence = SEQ_IDLE;
        OS_LR:   word_sequence = SEQ_LR;
        OS_LRR:  word_sequence = SEQ_LRR;
        OS_OLS:  word_sequence = SEQ_OLS;
        OS_NOS:  word_sequence = SEQ_NOS;
        default: word_sequence = SEQ_NONE;
      endcase
    end
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      class_strobe   <= 1'b0;
      invalid        <= 1'b0;
      ordered        <= 1'b0;
      data_like      <= 1'b0;
      sof_found      <= '0;
      eof_found      <= '0;
      is_rrdy        <= 1'b0;
      sequence_class <= SEQ_NONE;
    end else begin
      class_strobe   <= word_strobe;
      invalid        <= word_invalid;
      ordered        <= word_ordered;
      data_like      <= !word_k[3];
      sof_found      <= word_sof;
      eof_found      <= word_eof;
      is_rrdy        <= word_ordered && word == OS_R_RDY;
      sequence_class <= word_sequence;
    end
  end

  assign is_sof = ordered && sof_found[4];
  assign is_eof = ordered && eof_found[3];

  // synchronization
  // Sync is acquired after three ordered sets with no invalid word between
  // them. Once in sync, each invalid word raises the error level and every
  // two consecutive valid words lower it by one; a fourth level loses sync.
  logic [1:0] acquire_count;
  logic [1:0] error_level;
  logic       good_run;
  logic       lose_sync;

  assign lose_sync = synced && (los_level || (class_strobe && invalid && error_level == 2'd3));

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      synced        <= 1'b0;
      acquire_count <= '0;
      error_level   <= '0;
      good_run      <= 1'b0;
    end else if (lose_sync) begin
      synced        <= 1'b0;
      acquire_count <= '0;
    end else if (!synced) begin
      if (realign || los_level)
        acquire_count <= '0;
      else if (class_strobe) begin
        if (invalid)
          acquire_count <= '0;
        else if (ordered) begin
          if (acquire_count == 2'd2) begin
            synced      <= 1'b1;
            error_level <= '0;
            good_run    <= 1'b0;
          end else
            acquire_count <= acquire_count + 2'd1;
        end
      end
    end else if (class_strobe) begin
      if (invalid) begin
        error_level <= error_level + 2'd1;
        good_run    <= 1'b0;
      end else if (error_level != 2'd0) begin
        if (good_run) error_level <= error_level - 2'd1;
        good_run <= !good_run;
      end
    end
  end

  assign rx_synced = synced;

  // primitive sequences, recognized on three identical ordered sets in a row
  logic [2:0] last_class;
  logic [1:0] class_run;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      last_class  <= SEQ_NONE;
      class_run   <= '0;
      rx_sequence <= SEQ_NONE;
    end else if (!synced || lose_sync) begin
      last_class  <= SEQ_NONE;
      class_run   <= '0;
      rx_sequence <= SEQ_NONE;
    end else if (class_strobe) begin
      last_class <= sequence_class;
      if (sequence_class != SEQ_NONE && sequence_class == last_class) begin
        if (class_run == 2'd1) rx_sequence <= sequence_class;
        if (class_run != 2'd2) class_run <= class_run + 2'd1;
      end else
        class_run <= '0;
    end
  end

  // R_RDY tally, cleared only at power-on so the transmit half can re-base
  always_ff @(posedge rx_clk or posedge ptr_rst) begin
    if (ptr_rst)                                   rrdy_count <= '0;
    else if (class_strobe && synced && !lose_sync && is_rrdy) rrdy_count <= rrdy_count + 8'd1;
  end

  // frame parsing
  // A frame is open from its SOF entry until an EOF or ABORT entry is written.
  // The parser leaves the frame on any cut-off, and an open frame the parser
  // has left is closed with an ABORT entry as soon as the FIFO takes one.
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [31:0] data;
  } entry_t;

  localparam logic [31:0] ABORT_DATA = {26'd0, ST_ABORTED, 1'b0, EOF_A};

  logic        in_frame;
  logic        open;
  logic        code_bad;
  logic [9:0]  frame_words;
  logic [31:0] crc;
  entry_t      first_entry;
  entry_t      second_entry;
  logic [1:0]  status;
  logic        crc_good;

  assign status = code_bad ? ST_CODE : crc_good ? ST_GOOD : ST_CRC;

  // FIFO write, one pending entry a cycle, or the ABORT of a frame the
  // parser has left. The write register has no reset, so a reset that lands
  // at an edge can change only this one enable and never the separate flops
  // of the FIFO's write pointer. In reset the parser holds no entry and the
  // FIFO shows full, so the enable falls at the next edge.
  logic        write_next;
  logic [35:0] write_data_next;

  always_comb begin
    write_next      = 1'b0;
    write_data_next = {2'b00, CW_ABORT, ABORT_DATA};
    if (first_entry.valid) begin
      write_next      = !fifo_wr_full;
      write_data_next = {2'b00, first_entry.kind, first_entry.data};
    end else if (open && !in_frame && !class_strobe && !fifo_wr_full)
      write_next = 1'b1;
  end

  always_ff @(posedge rx_clk) begin
    fifo_wr_en <= write_next;
    if (write_next) fifo_wr_data <= write_data_next;
  end

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      in_frame     <= 1'b0;
      open         <= 1'b0;
      code_bad     <= 1'b0;
      frame_words  <= '0;
      crc          <= CRC32_INIT;
      crc_good     <= 1'b0;
      first_entry  <= '0;
      second_entry <= '0;
    end else begin
      crc_good <= crc32_check(crc);

      // pending entries and the open flag follow the write above
      if (first_entry.valid) begin
        if (!fifo_wr_full) begin
          if (first_entry.kind == CW_SOF) open <= 1'b1;
          else if (first_entry.kind != CW_DATA) open <= 1'b0;
        end else if (first_entry.kind == CW_SOF || first_entry.kind == CW_DATA)
          in_frame <= 1'b0;
        first_entry  <= second_entry;
        second_entry <= '0;
      end else if (write_next) begin
        open <= 1'b0;
      end

      // one word every four cycles, so the pending entries are empty here and
      // crc_good has settled since the last data word
      if (lose_sync)
        in_frame <= 1'b0;
      else if (synced && class_strobe) begin
        if (is_sof) begin
          in_frame    <= 1'b1;
          code_bad    <= 1'b0;
          frame_words <= '0;
          crc         <= CRC32_INIT;
          if (open) begin
            first_entry  <= '{1'b1, CW_ABORT, ABORT_DATA};
            second_entry <= '{1'b1, CW_SOF, {28'd0, sof_found[3:0]}};
          end else
            first_entry  <= '{1'b1, CW_SOF, {28'd0, sof_found[3:0]}};
        end else if (in_frame) begin
          if (data_like) begin
            if (frame_words == 10'(MAX_FRAME_WORDS))
              in_frame <= 1'b0;
            else begin
              first_entry <= '{1'b1, CW_DATA, word};
              frame_words <= frame_words + 10'd1;
              crc         <= crc32_word_parallel(crc, word);
              if (invalid) code_bad <= 1'b1;
            end
          end else if (is_eof) begin
            first_entry <= '{1'b1, CW_EOF, {26'd0, status, 1'b0, eof_found[2:0]}};
            in_frame    <= 1'b0;
          end else if (invalid)
            code_bad <= 1'b1;
          else
            in_frame <= 1'b0;
        end
      end
    end
  end

endmodule
