// Fibre Channel N_Port for the four-state run
//
// The model runs the primitive sequence protocol, logs in with a FLOGI and
// answers the far client's FLOGI, then sends numbered frames on credit. It
// checks what the image sends it (parity, sync, CRC, delimiters, credit,
// order) and counts errors instead of stopping, so that the bench reports
// them all at the end. Every register starts at a known value, so that any
// X seen at the image comes from the image.
`timescale 1ns / 1ps
module xprop_client #(
  parameter int  IMAGE = 0,
  parameter int  CLIENT = 0,
  parameter real QUARTER_NS = 2.353,
  parameter int  OWN_CREDIT = 8,
  parameter int  ADVERTISED = 6
) (
  output reg        rx_clk,
  output reg  [4:0] rx_data,
  input  wire       tx_fwd_clk,
  input  wire [4:0] tx_data,
  input  wire       tx_disable,
  input  wire       excuse
);
  import ilish_pkg::*;
  import fc_pkg::*;

  localparam int ACTIVE = 0, LR1 = 1, LR2 = 2, LR3 = 3, OL1 = 4, OL2 = 5, LF1 = 6, LF2 = 7;
  localparam int FRAME_WORDS = 40;
  localparam real SAMPLE_NS = 2.353;

  // set by the testbench
  integer frames_allowed = 0;

  // results
  integer errors = 0;
  integer state = OL1;
  integer active_count = 0;
  integer link_resets = 0;
  reg     login_done = 1'b0;
  reg     login_sent = 1'b0;
  integer frames_sent = 0;
  integer excused_sent = 0;
  integer frames_received = 0;
  integer last_seq = -1;
  integer rrdy_received = 0;
  integer image_credit = 1;

  // frame being sent
  reg [31:0] frame [0:FRAME_WORDS-1];
  integer    frame_length = 0;
  reg [3:0]  frame_sof;
  reg [2:0]  frame_eof;
  integer    cut_frames = 0;

  // transmit state
  reg        tx_in_frame = 1'b0;
  integer    tx_word = 0;
  integer    gap = 0;
  integer    outstanding = 0;
  integer    rrdy_due = 0;
  reg        answer_due = 1'b0;
  reg        tx_rd_positive = 1'b0;
  reg [31:0] word = OS_OLS;
  reg        word_k = 1'b1;

  // receive state
  reg [4:0]  low_half;
  reg [7:0]  rx_char [0:3];
  reg        rx_k [0:3];
  integer    rx_index = 0;
  reg        rx_word_bad = 1'b0;
  reg        rx_rd_positive = 1'b0;
  reg        rx_rd_word_start = 1'b0;
  reg        synced = 1'b0;
  integer    os_run = 0;
  integer    bad_words = 0;
  integer    good_run = 0;
  reg [31:0] sequence_word = 32'h0;
  integer    sequence_count = 0;
  reg        rx_in_frame = 1'b0;
  reg [31:0] rx_frame [0:FRAME_WORDS-1];
  integer    rx_length = 0;
  reg [3:0]  rx_sof;
  integer    rx_held = 0;

  task automatic error(input [8*60-1:0] what);
    errors = errors + 1;
    if (errors <= 3)
      $display("%0.3f us: %0s client %0d: %0s", $realtime / 1000.0, IMAGE == 0 ? "east" : "west",
               CLIENT, what);
  endtask

  // frame words
  function automatic [31:0] payload_word(input [31:0] id, input integer index);
    reg [31:0] x;
    x = id ^ (index * 32'h9e37_79b9) ^ 32'h5bd1_e995;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    return x ^ (x >> 12);
  endfunction

  task automatic seal_frame();
    reg [31:0] crc;
    crc = CRC32_INIT;
    for (int k = 0; k < frame_length; k++)
      crc = crc32_word(crc, frame[k]);
    frame[frame_length] = crc32_field(crc);
    frame_length = frame_length + 1;
  endtask

  // FLOGI, or LS_ACC when accept is set
  task automatic build_login(input reg accept);
    reg [31:0] id;
    id = {IMAGE[0], CLIENT[2:0], 12'hf00, 8'h00, accept ? 8'h02 : 8'h01};
    frame[0] = {accept ? 8'h23 : 8'h22, 24'hff_fffe};
    frame[1] = {8'h00, 8'h01, 8'h00, 4'd0, IMAGE[0], CLIENT[2:0]};
    frame[2] = {8'h01, accept ? 24'h98_0000 : 24'h29_0000};
    frame[3] = 32'h0;
    frame[4] = {id[15:0], accept ? id[15:0] : 16'hffff};
    frame[5] = id;
    frame[6] = {accept ? 8'h02 : 8'h04, 24'h00_0000};
    frame[7] = {16'h2020, 16'(OWN_CREDIT)};
    for (int k = 8; k < 35; k++)
      frame[k] = payload_word(id, k);
    frame_length = 35;
    frame_sof = SOF_I3;
    frame_eof = EOF_T;
    seal_frame();
  endtask

  // data frame number seq, with 4 to 18 payload words
  task automatic build_data(input integer seq);
    reg [31:0] id;
    id = {IMAGE[0], CLIENT[2:0], 12'h000, 16'(seq)};
    frame[0] = {8'h06, 8'h01, 8'h00, 4'd0, IMAGE[0], CLIENT[2:0]};
    frame[1] = {8'h00, 8'h02, 8'h00, 4'd0, IMAGE[0], CLIENT[2:0]};
    frame[2] = {8'h08, 24'h29_0000};
    frame[3] = {8'h01, 8'h00, id[15:0]};
    frame[4] = {id[15:0], 16'hffff};
    frame[5] = id;
    frame_length = 6 + 4 + (seq * 5) % 15;
    for (int k = 6; k < frame_length; k++)
      frame[k] = payload_word(id, k);
    frame_sof = SOF_N3;
    frame_eof = EOF_N;
    seal_frame();
  endtask

  task automatic enter(input integer next);
    if (next == state)
      return;
    if (tx_in_frame) begin
      tx_in_frame = 1'b0;
      gap = 0;
    end
    if (next == ACTIVE) begin
      gap = 0;
      outstanding = 0;
      rrdy_due = 0;
      rx_held = 0;
      active_count = active_count + 1;
    end
    state = next;
  endtask

  task automatic active_word();
    word_k = 1'b1;
    if (rrdy_due > 0) begin
      rrdy_due = rrdy_due - 1;
      rx_held = rx_held - 1;
      word = OS_R_RDY;
      gap = gap + 1;
      return;
    end
    if (gap >= 6 && outstanding < image_credit) begin
      if (answer_due) begin
        answer_due = 1'b0;
        build_login(1'b1);
        login_sent = 1'b1;
      end else if (!login_sent) begin
        build_login(1'b0);
        login_sent = 1'b1;
      end else if (login_done && frames_sent < frames_allowed) begin
        build_data(frames_sent);
        frames_sent = frames_sent + 1;
        if (excuse)
          excused_sent = excused_sent + 1;
      end else begin
        word = OS_IDLE;
        gap = gap + 1;
        return;
      end
      outstanding = outstanding + 1;
      tx_in_frame = 1'b1;
      tx_word = 0;
      word = sof_word(frame_sof);
      return;
    end
    word = OS_IDLE;
    gap = gap + 1;
  endtask

  task automatic build_word();
    if (tx_in_frame) begin
      if (tx_word < frame_length) begin
        word = frame[tx_word];
        word_k = 1'b0;
        tx_word = tx_word + 1;
      end else begin
        word = eof_word(frame_eof, tx_rd_positive);
        word_k = 1'b1;
        tx_in_frame = 1'b0;
        gap = 0;
      end
      return;
    end
    word_k = 1'b1;
    case (state)
      ACTIVE:   active_word();
      LR1, OL2: word = OS_LR;
      LR2:      word = OS_LRR;
      LR3:      word = OS_IDLE;
      OL1, LF1: word = OS_OLS;
      default:  word = OS_NOS;
    endcase
  endtask

  // clock and receive bus of the image
  reg [7:0] char;
  reg       char_k;
  integer   char_index = 4;

  initial begin
    rx_clk = 1'b0;
    rx_data = 5'd0;
    #(1.0 + 0.37 * CLIENT + 2.9 * IMAGE);
    forever begin
      if (char_index == 4) begin
        build_word();
        char_index = 0;
      end
      char = word[31 - 8 * char_index -: 8];
      char_k = word_k && char_index == 0;
      char_index = char_index + 1;
      tx_rd_positive = tx_rd_positive ^ char_flips_disparity(char, char_k);
      rx_data = {char_k, char[3:0]};
      #(QUARTER_NS) rx_clk = 1'b1;
      #(QUARTER_NS) rx_data = {1'b0, char[7:4]};
      #(QUARTER_NS) rx_clk = 1'b0;
      #(QUARTER_NS);
    end
  end

  task automatic lose_sync();
    synced = 1'b0;
    os_run = 0;
    bad_words = 0;
    sequence_count = 0;
    sequence_word = 32'h0;
    if (rx_in_frame) begin
      rx_in_frame = 1'b0;
      error("frame cut short by a loss of sync");
    end
    if (state != LF2 && state != OL1)
      enter(LF2);
  endtask

  task automatic finish_frame(input reg [2:0] eof);
    reg [31:0] crc;
    reg [31:0] id;
    integer    seq;
    rx_in_frame = 1'b0;
    rrdy_due = rrdy_due + 1;

    // a frame cut with EOFa is discarded and comes again whole
    if (eof == EOF_A) begin
      cut_frames = cut_frames + 1;
      return;
    end

    crc = CRC32_INIT;
    for (int k = 0; k < rx_length; k++)
      crc = crc32_word(crc, rx_frame[k]);
    if (!crc32_check(crc) || rx_length < 7) begin
      error("frame with a bad CRC");
      return;
    end
    id = rx_frame[5];
    if (id[31] == IMAGE[0] || id[30:28] != CLIENT[2:0]) begin
      error("frame from the wrong client");
      return;
    end

    // login frames, their BB_Credit rewritten by the image
    if (rx_frame[0][31:24] == 8'h22 || rx_frame[0][31:24] == 8'h23) begin
      if (rx_length < 36 || rx_frame[7][15:0] != 16'(ADVERTISED))
        error("login frame without the advertised BB_Credit");
      image_credit = rx_frame[7][15:0];
      if (rx_frame[0][31:24] == 8'h22 && rx_frame[6][31:24] == 8'h04)
        answer_due = 1'b1;
      if (rx_frame[0][31:24] == 8'h23)
        login_done = 1'b1;
      return;
    end

    if (rx_sof != SOF_N3 || eof != EOF_N) begin
      error("data frame with the wrong delimiters");
      return;
    end
    seq = id[15:0];
    if (seq <= last_seq) begin
      error("data frame repeated or out of order");
      return;
    end
    for (int k = 6; k < rx_length - 1; k++)
      if (rx_frame[k] != payload_word(id, k)) begin
        error("data frame with the wrong payload");
        return;
      end
    last_seq = seq;
    frames_received = frames_received + 1;
  endtask

  task automatic take_primitive(input reg [31:0] received);
    case (received)
      OS_IDLE: begin
        sequence_count = 0;
        if (state == LR2 || state == LR3)
          enter(ACTIVE);
      end
      OS_R_RDY: begin
        sequence_count = 0;
        if (state == LR3)
          enter(ACTIVE);
        if (state == ACTIVE) begin
          rrdy_received = rrdy_received + 1;
          if (outstanding == 0)
            error("R_RDY with no frame outstanding");
          else
            outstanding = outstanding - 1;
        end
      end
      OS_LR, OS_LRR, OS_OLS, OS_NOS: begin
        if (received == sequence_word)
          sequence_count = sequence_count + 1;
        else begin
          sequence_word = received;
          sequence_count = 1;
        end
        if (sequence_count >= 3)
          case (received)
            OS_LR:
              if (state != LR2) begin
                if (state == ACTIVE)
                  link_resets = link_resets + 1;
                enter(LR2);
              end
            OS_LRR:  if (state == ACTIVE || state == LR1 || state == LR2 || state == OL2) enter(LR3);
            OS_OLS:  if (state != OL2) enter(OL2);
            default: if (state != LF1) enter(LF1);
          endcase
      end
      default: begin
        sequence_count = 0;
        error("unknown ordered set");
      end
    endcase
  endtask

  task automatic receive_word();
    reg [31:0] received;
    reg [4:0]  sof;
    reg [3:0]  eof;
    integer    limit;
    received = {rx_char[0], rx_char[1], rx_char[2], rx_char[3]};

    // sync
    if (rx_word_bad) begin
      rx_word_bad = 1'b0;
      good_run = 0;
      bad_words = bad_words + 1;
      os_run = 0;
      if (synced && bad_words >= 4)
        lose_sync();
      return;
    end
    good_run = good_run + 1;
    if (good_run >= 2)
      bad_words = 0;
    if (!synced) begin
      if (rx_k[0])
        os_run = os_run + 1;
      if (os_run < 3)
        return;
      synced = 1'b1;
      rx_rd_positive = 1'b0;
    end

    if (!rx_k[0]) begin
      if (rx_in_frame) begin
        if (rx_length >= FRAME_WORDS) begin
          error("frame too long");
          rx_in_frame = 1'b0;
        end else begin
          rx_frame[rx_length] = received;
          rx_length = rx_length + 1;
        end
      end
      return;
    end

    if (rx_in_frame) begin
      eof = eof_decode(received);
      if (eof[3]) begin
        if (rx_char[1] != (eof_invalid_form(eof[2:0]) ? (rx_rd_word_start ? D10_5 : D10_4)
                                                      : (rx_rd_word_start ? D21_5 : D21_4)))
          error("EOF against the running disparity");
        finish_frame(eof[2:0]);
        return;
      end
      rx_in_frame = 1'b0;
      error("frame cut short by an ordered set");
    end
    sof = sof_decode(received);
    if (sof[4]) begin
      if (state != ACTIVE)
        error("frame while the link is not Active");
      limit = login_sent ? OWN_CREDIT : 1;
      if (rx_held >= limit)
        error("frame beyond the client's BB_Credit");
      rx_held = rx_held + 1;
      rx_in_frame = 1'b1;
      rx_sof = sof[3:0];
      rx_length = 0;
      return;
    end
    take_primitive(received);
  endtask

  task automatic receive_character(input reg [7:0] data, input reg k, input reg parity);
    if (tx_disable !== 1'b0) begin
      // In a reset window the image may disable its transmitter in mid-frame.
      if (rx_in_frame && excuse) begin
        rx_in_frame = 1'b0;
        cut_frames = cut_frames + 1;
      end
      if (synced)
        lose_sync();
      rx_index = 0;
      return;
    end
    if (^{data, k, parity} !== 1'b1) begin
      if (synced)
        error("parity error or unknown character");
      rx_word_bad = 1'b1;
    end
    if (k === 1'b1) begin
      if (data != K28_5)
        rx_word_bad = 1'b1;
      else if (rx_index != 0) begin
        rx_word_bad = 1'b1;
        rx_index = 0;
      end
    end
    if (rx_index == 0)
      rx_rd_word_start = rx_rd_positive;
    rx_rd_positive = rx_rd_positive ^ char_flips_disparity(data, k === 1'b1);
    rx_char[rx_index] = data;
    rx_k[rx_index] = k === 1'b1;
    rx_index = rx_index + 1;
    if (rx_index == 4) begin
      rx_index = 0;
      receive_word();
    end
  endtask

  always @(posedge tx_fwd_clk) begin
    #(SAMPLE_NS);
    low_half = tx_data;
  end

  always @(negedge tx_fwd_clk) begin
    #(SAMPLE_NS);
    receive_character({tx_data[3:0], low_half[3:0]}, low_half[4], tx_data[4]);
  end
endmodule
