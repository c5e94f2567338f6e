// Client transmit half: frames from the egress rows, R_RDY, primitive sequences
//
// One character leaves per tx_clk cycle through ODDRX1F, so a new word is
// chosen every fourth cycle. Between frames we send the ordered set that the
// port state asks for, with an R_RDY in place of an Idle for each new grant.
// A frame starts after at least MIN_GAP_WORDS primitive signals sent in
// Active, and only while fewer than client_bb_credit frames are waiting for
// the client's R_RDY. Every data word sent is also kept in a resend store
// until the frame's EOF has gone, so a frame that the client leaves in the
// middle is cut with EOFa and sent again whole.
module client_tx
  import ilish_pkg::*;
  import fc_pkg::*;
#(
  parameter int RT_TOV_CYCLES = 10_625_000,
  parameter int ED_TOV_CYCLES = 212_500_000,
  parameter int MIN_GAP_WORDS = 6
) (
  input  logic         tx_clk,
  input  logic         tx_rst,

  input  logic         rx_synced_level,
  input  logic [2:0]   rx_sequence_level,
  input  logic [7:0]   rrdy_count,
  input  logic [7:0]   grant_count,
  input  logic         lr_allow,
  input  logic         lr_request,
  input  logic [7:0]   client_bb_credit,

  input  logic         eg_valid,
  output logic         eg_ready,
  input  logic [127:0] eg_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  eg_meta,        // bit 11 is for the port, [15:12] are zero
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [4:0]   tx_data,
  output logic         tx_fwd_clk,
  output logic         tx_disable,

  output logic [2:0]   link_state,
  output logic         init_toggle,

  // frame outcomes, one tx_clk cycle each
  output logic         first_row_taken,
  output logic         frame_delivered,
  output logic         frame_cut
);

  // receive levels, taken only when two samples agree
  logic [3:0] levels_seen;
  logic [3:0] levels;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      levels_seen <= '0;
      levels      <= '0;
    end else begin
      levels_seen <= {rx_synced_level, rx_sequence_level};
      if (levels_seen == {rx_synced_level, rx_sequence_level}) levels <= levels_seen;
    end
  end

  // port state
  logic [2:0] send_set;
  logic       active;
  logic       entering_active;
  logic       credit_timeout;
  logic       sent_lr;
  logic       sent_lrr;
  logic [2:0] port_link_state;

  port_state #(.RT_TOV_CYCLES(RT_TOV_CYCLES)) port (
    .clk            (tx_clk),
    .rst            (tx_rst),
    .synced         (levels[3]),
    .sequence_level (levels[2:0]),
    .lr_allow       (lr_allow),
    .lr_request     (lr_request),
    .credit_timeout (credit_timeout),
    .sent_lr        (sent_lr),
    .sent_lrr       (sent_lrr),
    .send_set       (send_set),
    .active         (active),
    .entering_active(entering_active),
    .link_state     (port_link_state)
  );

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst)               init_toggle <= 1'b0;
    else if (entering_active) init_toggle <= !init_toggle;
  end

  // The state is registered so that Active and its new toggle change in the
  // same cycle. Otherwise the bundle toward core can catch Active with the old
  // toggle, and the proxy sees an Active link that never initialized.
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) link_state <= 3'd4;
    else        link_state <= port_link_state;
  end

  // The port can stay Active through a loss of sync shorter than R_T_TOV, and
  // the client may have restarted meanwhile (a stopped clock comes back in
  // OL1). Frames and R_RDYs therefore also wait for sync and for the client's
  // Idles, which every entry to Active has already seen.
  logic present;
  logic usable;

  assign present = levels[3] && levels[2:0] == SEQ_IDLE;
  assign usable  = active && present;

  // credit toward the client, re-based when the link becomes active
  localparam int STALL_BITS = $clog2(ED_TOV_CYCLES + 1);

  logic [7:0]            in_flight;
  logic [7:0]            rrdy_seen;
  logic [7:0]            rrdy_taken;
  logic                  rrdy_arrived;
  logic [7:0]            rrdy_sent;
  logic                  rrdy_pending;
  logic                  rrdy_due;
  logic                  credit_ok;
  logic [STALL_BITS-1:0] stall;
  logic                  frame_start;

  // R_RDYs from the client come at most one a word, so they are taken one a
  // cycle from a registered copy of the tally.
  assign rrdy_arrived = rrdy_seen != rrdy_taken;
  assign rrdy_due     = usable && !entering_active && rrdy_pending;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      in_flight  <= '0;
      rrdy_seen  <= '0;
      rrdy_taken <= '0;
    end else begin
      rrdy_seen <= rrdy_count;
      if (entering_active) begin
        in_flight  <= '0;
        rrdy_taken <= rrdy_seen;
      end else begin
        if (rrdy_arrived) rrdy_taken <= rrdy_taken + 8'd1;
        if (frame_start && !(rrdy_arrived && in_flight != 0))
          in_flight <= in_flight + 8'd1;
        else if (!frame_start && rrdy_arrived && in_flight != 0)
          in_flight <= in_flight - 8'd1;
      end
    end
  end

  // word sequencer
  typedef enum logic [1:0] {
    GAP    = 2'd0,
    DATA   = 2'd1,
    EOF    = 2'd2,
    RESEND = 2'd3
  } phase_e;

  phase_e      phase;
  logic [1:0]  char_index;
  logic        word_tick;
  logic [31:0] word;
  logic        word_k;
  logic        rd_start;
  logic        rd_positive;
  logic [1:0]  row_word;
  logic [2:0]  eof_code;
  logic [2:0]  gap_words;
  logic        row_first;
  logic        row_last;
  logic [1:0]  row_last_word;
  logic        row_done;
  logic        waiting_frame;
  logic        gap_done;
  logic        cut;

  // resend store and the cut frame
  logic [31:0] resend_store [1024];
  logic [31:0] resend_read;
  logic [31:0] resend_word;
  logic [9:0]  stored_words;
  logic [9:0]  resend_index;
  logic        resend_pending;
  logic        resend_to_eof;
  logic [3:0]  frame_sof;
  logic [3:0]  start_sof;

  assign word_tick     = char_index == 2'd3;
  assign row_first     = eg_meta[7];
  assign row_last      = eg_meta[8];
  assign row_last_word = row_last ? eg_meta[10:9] : 2'd3;
  assign row_done      = row_word == row_last_word;
  assign waiting_frame = phase == GAP && (resend_pending || (eg_valid && row_first));
  assign start_sof     = resend_pending ? frame_sof : eg_meta[3:0];

  // Between the SOF and the EOF the client must stay present at every word
  // boundary. A missing row cuts the frame in the same way.
  assign cut = word_tick && phase != GAP && (!present || (phase == DATA && !eg_valid));
  assign frame_start   = word_tick && usable && !entering_active && waiting_frame && credit_ok
                         && gap_done;

  // Credit, gap and grant conditions are registered a cycle ahead of the word
  // boundary. They only change at word boundaries or toward allowing less, so
  // the extra cycle never lets a frame or an R_RDY out early.
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      rrdy_pending <= 1'b0;
      credit_ok    <= 1'b0;
      gap_done     <= 1'b0;
    end else begin
      rrdy_pending <= rrdy_sent != grant_count && !(word_tick && rrdy_due) && !entering_active;
      credit_ok    <= in_flight < client_bb_credit && !frame_start;
      gap_done     <= gap_words >= 3'(MIN_GAP_WORDS) && !word_tick;
    end
  end

  // A row that is not the first of a frame can only be at the head between
  // frames, with no cut frame waiting, after a transmit reset lost the start
  // of its frame, so it is dropped.
  always_comb begin
    eg_ready = 1'b0;
    if (!tx_rst && word_tick && eg_valid && !cut) begin
      if (phase == DATA) eg_ready = row_done;
      if (phase == GAP)  eg_ready = !row_first && !resend_pending;
    end
  end

  logic [31:0] next_word;
  logic        next_k;

  always_comb begin
    next_word = OS_IDLE;
    next_k    = 1'b1;
    case (phase)
      DATA: begin
        next_word = eg_row[32*row_word +: 32];
        next_k    = 1'b0;
      end
      RESEND: begin
        next_word = resend_word;
        next_k    = 1'b0;
      end
      EOF: next_word = eof_word(eof_code, rd_positive);
      default: begin
        if (frame_start)
          next_word = sof_word(start_sof);
        else if (rrdy_due)
          next_word = OS_R_RDY;
        else begin
          case (send_set)
            SEQ_LR:  next_word = OS_LR;
            SEQ_LRR: next_word = OS_LRR;
            SEQ_OLS: next_word = OS_OLS;
            SEQ_NOS: next_word = OS_NOS;
            default: next_word = OS_IDLE;
          endcase
          // An Idle that starts at positive disparity uses D21.5 so that the
          // disparity is negative again after it.
          if (send_set == SEQ_IDLE && rd_positive) next_word[23:16] = D21_5;
        end
      end
    endcase

    if (cut) begin
      next_word = eof_word(EOF_A, rd_positive);
      next_k    = 1'b1;
    end
  end

  // Store, written as words leave and read ahead of the replay. The block RAM
  // output is slow, so the word read passes one more register, which the four
  // cycles of a word leave room for.
  always_ff @(posedge tx_clk) begin
    if (word_tick && phase == DATA && !cut) resend_store[stored_words] <= eg_row[32*row_word +: 32];
    resend_read <= resend_store[resend_index];
    resend_word <= resend_read;
  end

  assign first_row_taken = eg_ready && phase == DATA && row_first;
  assign frame_cut       = cut;

  assign sent_lr  = word_tick && phase == GAP && !frame_start && !rrdy_due && send_set == SEQ_LR;
  assign sent_lrr = word_tick && phase == GAP && !frame_start && !rrdy_due && send_set == SEQ_LRR;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      phase       <= GAP;
      char_index  <= 2'd3;
      word        <= '0;
      word_k      <= 1'b0;
      rd_start    <= 1'b0;
      rd_positive <= 1'b0;
      row_word    <= '0;
      eof_code    <= '0;
      gap_words   <= '0;
      rrdy_sent   <= '0;
      stall       <= '0;
      credit_timeout <= 1'b0;
      stored_words   <= '0;
      resend_index   <= '0;
      resend_pending <= 1'b0;
      resend_to_eof  <= 1'b0;
      frame_sof      <= '0;
    end else begin
      char_index <= char_index + 2'd1;

      if (entering_active) rrdy_sent <= grant_count;

      // disparity after the current word, settled long before the next boundary
      rd_positive <= rd_start ^ word_flips_disparity(word, word_k);

      if (word_tick) begin
        word     <= next_word;
        word_k   <= next_k;
        rd_start <= rd_positive;

        case (phase)
          DATA: begin
            if (cut) begin
              phase          <= GAP;
              gap_words      <= '0;
              resend_pending <= 1'b1;
              resend_to_eof  <= 1'b0;
            end else begin
              stored_words <= stored_words + 10'd1;
              if (row_done) begin
                row_word <= '0;
                if (row_last) begin
                  phase    <= EOF;
                  eof_code <= eg_meta[6:4];
                end
              end else
                row_word <= row_word + 2'd1;
            end
          end
          RESEND: begin
            if (cut) begin
              phase     <= GAP;
              gap_words <= '0;
            end else begin
              resend_index <= resend_index + 10'd1;
              if (resend_index + 10'd1 == stored_words) begin
                if (resend_to_eof) phase <= EOF;
                else               phase <= DATA;
              end
            end
          end
          EOF: begin
            phase     <= GAP;
            gap_words <= '0;
            if (cut) begin
              resend_pending <= 1'b1;
              resend_to_eof  <= 1'b1;
            end else
              resend_pending <= 1'b0;
          end
          // The gap restarts while the link is not usable, so a client
          // waiting in LR3 gets the Idles that take it to Active before any SOF.
          default: begin
            if (frame_start) begin
              resend_index <= '0;
              if (resend_pending) begin
                if (stored_words != 0) phase <= RESEND;
                else if (resend_to_eof) phase <= EOF;
                else                    phase <= DATA;
              end else begin
                phase        <= DATA;
                row_word     <= '0;
                stored_words <= '0;
                frame_sof    <= eg_meta[3:0];
              end
            end else begin
              if (!usable)               gap_words <= '0;
              else if (gap_words != 3'd7) gap_words <= gap_words + 3'd1;
              if (rrdy_due) rrdy_sent <= rrdy_sent + 8'd1;
            end
          end
        endcase
      end

      // credit_timeout is registered from the count one below the limit, to
      // keep the wide compare out of the port state logic
      if (usable && waiting_frame && !credit_ok) begin
        if (!credit_timeout) stall <= stall + 1'b1;
        credit_timeout <= credit_timeout || stall == STALL_BITS'(ED_TOV_CYCLES - 1);
      end else begin
        stall          <= '0;
        credit_timeout <= 1'b0;
      end
    end
  end

  // output
  // The transceiver stays disabled until the zeros held in the output
  // registers during reset have left the pins.
  logic [1:0] char_slot;
  logic [7:0] char;
  logic       char_k;
  logic [4:0] rise_bits;
  logic [4:0] fall_bits;
  logic [1:0] disable_hold;

  // A frame counts as delivered once the last character of its EOF has left
  // the pins, seven cycles after the word was chosen. A transmit reset before
  // then stops the EOF on the bus, and that frame is lost.
  logic [6:0] eof_leaving;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) eof_leaving <= '0;
    else        eof_leaving <= {eof_leaving[5:0], word_tick && phase == EOF && !cut};
  end

  assign frame_delivered = eof_leaving[6];

  assign char_slot = 2'd3 - char_index;
  assign char      = word[8*char_slot +: 8];
  assign char_k    = word_k && char_index == 2'd0;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      rise_bits    <= '0;
      fall_bits    <= '0;
      disable_hold <= '1;
      tx_disable   <= 1'b1;
    end else begin
      rise_bits    <= {char_k, char[3:0]};
      fall_bits    <= {~^{char, char_k}, char[7:4]};
      disable_hold <= {disable_hold[0], 1'b0};
      tx_disable   <= disable_hold[1];
    end
  end

  for (genvar pin = 0; pin < 5; pin++) begin : g_drive
    ODDRX1F drive (.D0(rise_bits[pin]), .D1(fall_bits[pin]), .SCLK(tx_clk), .RST(tx_rst), .Q(tx_data[pin]));
  end

  ODDRX1F forward (.D0(1'b1), .D1(1'b0), .SCLK(tx_clk), .RST(1'b0), .Q(tx_fwd_clk));

endmodule
