// FC N_Port on one client bus, with its own drifting clock
//
// The transmit half sends characters toward the image on its own clock,
// runs the FC-FS primitive sequence protocol and sends frames only with
// credit. The receive half takes the image's characters on the forwarded
// clock, checks parity, delimiters, CRC and BB_Credit, returns R_RDY and
// hands every frame to the scoreboard. Knobs and state are in the
// client_control object that the model registers in tb_top_pkg.
module client_model #(
  parameter int IMAGE = 0,
  parameter int CLIENT = 0
) (
  output logic       rx_clk,
  output logic [4:0] rx_data,
  output logic       rx_los,
  input  logic       tx_fwd_clk,
  input  logic [4:0] tx_data,
  input  logic       tx_disable
);
  timeunit 1ps;
  timeprecision 1ps;

  import ilish_pkg::*;
  import fc_pkg::*;
  import tb_top_pkg::*;

  localparam real NOMINAL_MHZ = 106.25;
  localparam int  SAMPLE_DELAY_PS = 2353;
  localparam int  SILENCE_PS = 300_000;
  localparam int  MAX_WORDS = 540;
  localparam int  SEQUENCE_RACE_PS = 1_000_000;

  client_control ctl;
  bit trace_links = 0;

  initial begin
    ctl = new(IMAGE, CLIENT);
    clients[IMAGE][CLIENT] = ctl;
    trace_links = $test$plusargs("trace_links");
  end

  // transmit state
  logic [7:0] word_char[4];
  logic       word_k[4];
  logic       word_cv[4];
  int         char_index = 4;
  bit         tx_rd_positive = 0;
  fc_frame    tx_frame;
  int         tx_word = 0;
  int         gap = 100;
  int         gap_target = 6;
  longint     char_count = 0;
  longint     rrdy_due[$];
  longint     stop_until = 0;
  longint     los_until = 0;

  // receive state
  logic [4:0]  low_half;
  logic [7:0]  rx_char[4];
  logic        rx_k[4];
  int          rx_index = 0;
  bit          rx_word_bad = 0;
  bit          rx_rd_positive = 0;
  bit          rx_rd_word_start = 0;
  bit          rx_frame_active = 0;
  logic [3:0]  rx_sof;
  logic [31:0] rx_words[$];
  longint      rx_frame_start = 0;
  logic [31:0] held_words[$];
  logic [3:0]  held_sof;
  logic [2:0]  held_eof;
  longint      last_rx = 0;
  int          bad_words = 0;
  int          good_run = 0;
  int          os_run = 0;
  logic [31:0] sequence_word = '0;
  int          sequence_count = 0;
  bit          rx_discard = 0;

  function automatic string who();
    return ctl.name();
  endfunction

  // port state
  function automatic void enter(input port_state_e state);
    if (state == ctl.state)
      return;
    if (trace_links)
      note($sformatf("%s: %s to %s", who(), ctl.state.name(), state.name()));
    if (tx_frame != null) begin
      sb_abort(tx_frame);
      tx_frame = null;
      gap = 0;
    end
    if (ctl.state == PS_ACTIVE)
      ctl.left_active_at = $time;
    if (state == PS_ACTIVE) begin
      gap = 0;
      ctl.outstanding = 0;
      ctl.rx_held = 0;
      rrdy_due.delete();
      ctl.active_count++;
      ctl.extra_rrdy = 0;
      ctl.active_since = $time;
    end
    ctl.state = state;
  endfunction

  function automatic void set_ordered_set(input logic [31:0] word);
    for (int i = 0; i < 4; i++) begin
      word_char[i] = word[31 - 8*i -: 8];
      word_k[i] = i == 0;
      word_cv[i] = 0;
    end
  endfunction

  function automatic void set_data(input logic [31:0] word, input bit violation);
    for (int i = 0; i < 4; i++) begin
      word_char[i] = word[31 - 8*i -: 8];
      word_k[i] = 0;
      word_cv[i] = violation && i == 1;
    end
  endfunction

  // next frame word; the SOF has been sent when this is called
  function automatic void frame_word();
    int count;
    count = tx_frame.words.size();
    if (ctl.stop_at_word >= 0 && tx_word >= ctl.stop_at_word) begin
      ctl.stop_at_word = -1;
      ctl.clock_stopped = 1;
      stop_until = $time + ctl.stop_time_ps;
      set_data(tx_frame.words[tx_word - 1], 0);
      return;
    end

    // The transceiver loses the signal: the image sees code violations for
    // the rest of the frame, which it must abort, while the client goes on.
    if (ctl.los_at_word >= 0 && tx_word >= ctl.los_at_word) begin
      ctl.los_at_word = -1;
      ctl.signal_lost = 1;
      los_until = $time + ctl.los_time_ps;
      sb_abort(tx_frame);
    end

    if (tx_word <= count) begin
      set_data(tx_frame.words[tx_word - 1],
               tx_frame.fault == FAULT_CODE && tx_word - 1 == tx_frame.code_word);
      tx_word++;
    end else begin
      set_ordered_set(eof_word(tx_frame.eof, tx_rd_positive));
      tx_frame = null;
      gap = 0;
      gap_target = $urandom_range(ctl.gap_words_max, ctl.gap_words_min);
    end
  endfunction

  function automatic void active_word();
    if (rrdy_due.size() > 0 && rrdy_due[0] <= char_count && $time >= ctl.hold_rrdy_until) begin
      void'(rrdy_due.pop_front());
      ctl.rx_held--;
      ctl.rrdy_sent++;
      set_ordered_set(OS_R_RDY);
      gap++;
      return;
    end
    if (gap >= gap_target && ctl.tx_queue.size() > 0
        && (ctl.outstanding < ctl.image_credit || ctl.credit_overrun > 0)) begin
      bit overrun;
      overrun = ctl.outstanding >= ctl.image_credit;
      tx_frame = ctl.tx_queue.pop_front();
      if (overrun) begin
        ctl.credit_overrun--;
        ctl.overrun_frames++;
        forgiven_id[tx_frame.id] = 1;
      end
      if (tx_frame.fault == FAULT_EOFA)
        tx_frame.eof = EOF_A;
      ctl.outstanding++;
      ctl.frames_sent++;
      if (tx_frame.login)
        ctl.login_sent = 1;
      sb_sent(tx_frame, $time);
      if (ctl.signal_lost)
        sb_abort(tx_frame);
      set_ordered_set(sof_word(tx_frame.sof));
      tx_word = 1;
      return;
    end
    set_ordered_set(OS_IDLE);
    gap++;
  endfunction

  function automatic void build_word();
    if (tx_frame != null) begin
      frame_word();
      return;
    end
    if (ctl.do_link_reset) begin
      ctl.do_link_reset = 0;
      enter(PS_LR1);
    end
    if (ctl.do_offline) begin
      ctl.do_offline = 0;
      enter(PS_OL1);
    end
    if (ctl.do_nos) begin
      ctl.do_nos = 0;
      enter(PS_LF2);
    end
    case (ctl.state)
      PS_ACTIVE:      active_word();
      PS_LR1, PS_OL2: set_ordered_set(OS_LR);
      PS_LR2:         set_ordered_set(OS_LRR);
      PS_LR3:         set_ordered_set(OS_IDLE);
      PS_OL1, PS_LF1: set_ordered_set(OS_OLS);
      default:        set_ordered_set(OS_NOS);
    endcase
  endfunction

  function automatic void next_character(output logic [7:0] char, output logic k, output logic cv);
    if (char_index >= 4) begin
      build_word();
      char_index = 0;
    end
    char = word_char[char_index];
    k = word_k[char_index];
    cv = word_cv[char_index];
    char_index++;
    char_count++;
    tx_rd_positive ^= char_flips_disparity(char, k);
  endfunction

  // clock and transmit bus
  real    phase_ps = 0.0;
  longint placed_ps = 0;

  function automatic longint quarter();
    longint target;
    phase_ps += 1.0e6 / (NOMINAL_MHZ * (1.0 + ctl.ppm * 1.0e-6)) / 4.0;
    target = longint'(phase_ps);
    quarter = target - placed_ps;
    placed_ps = target;
  endfunction

  function automatic void wander();
    int step;
    step = $urandom_range(2);
    ctl.ppm += step == 0 ? -0.2 : (step == 1 ? 0.0 : 0.2);
    if (ctl.ppm > 100.0)
      ctl.ppm = 100.0;
    if (ctl.ppm < -100.0)
      ctl.ppm = -100.0;
  endfunction

  logic [7:0] char;
  logic       char_k;
  logic       char_cv;

  initial begin
    rx_clk = 1'b0;
    rx_data = '0;
    rx_los = 1'b0;
    #1;
    #($urandom_range(9000));
    phase_ps = real'($time);
    placed_ps = $time;
    forever begin
      if (ctl.clock_stopped) begin
        if (tx_frame != null) begin
          sb_abort(tx_frame);
          tx_frame = null;
        end
        rx_clk = 1'b0;
        rx_los = ctl.los_while_stopped;
        while (ctl.clock_stopped && (stop_until == 0 || $time < stop_until))
          #10_000;
        ctl.clock_stopped = 0;
        stop_until = 0;
        rx_los = 1'b0;
        char_index = 4;
        gap = 0;
        ctl.state = PS_OL1;
        phase_ps = real'($time);
        placed_ps = $time;
      end

      if (ctl.synced && $time - last_rx > SILENCE_PS)
        lose_sync("no characters from the image");

      next_character(char, char_k, char_cv);
      if (ctl.signal_lost) begin
        rx_los = 1'b1;
        char = 8'($urandom);
        char_k = 1'($urandom);
        char_cv = 1'b1;
        if ($time >= los_until) begin
          ctl.signal_lost = 0;
          rx_los = 1'b0;
        end
      end
      rx_data = {char_k, char[3:0]};
      #(quarter());
      rx_clk = 1'b1;
      #(quarter());
      rx_data = {char_cv, char[7:4]};
      #(quarter());
      rx_clk = 1'b0;
      #(quarter());
      if (ctl.drift && char_count % 106 == 0)
        wander();
    end
  end

  // receive half
  // A discarded frame may be lost where the scenario allows cut frames,
  // unless the image must send it again.
  function automatic void drop_frame(input string why);
    int unsigned id;
    if (rx_words.size() <= PARAMETER_WORD)
      return;
    id = rx_words[PARAMETER_WORD];
    if (ctl.cut_frames_resent) begin
      ctl.cut_ids.push_back(id);
      note($sformatf("%s: frame %08h %s after %0d words, it must arrive again", who(), id, why,
                     rx_words.size()));
    end else if (ctl.allow_cut_frames)
      forgiven_id[id] = 1;
  endfunction

  // A frame cut short toward the client is an error, except where the
  // scenario expects it (a transmit domain reset), and then that frame may
  // be lost.
  function automatic void cut_frame(input string why);
    rx_frame_active = 0;
    if (rx_discard) begin
      rx_discard = 0;
      drop_frame({"cut by ", why});
      return;
    end
    ctl.cut_frames++;
    if (!ctl.allow_cut_frames)
      fail($sformatf("%s: frame cut short after %0d words by %s", who(), rx_words.size(), why));
    drop_frame({"cut by ", why});
  endfunction

  // the link loss that a scenario asked for, in the middle of a frame
  function automatic void link_event();
    ctl.event_at_rx_word = -1;
    ctl.event_frame_id = rx_words[PARAMETER_WORD];
    ctl.event_time = $time;
    note($sformatf("%s: %s at word %0d of frame %08h from the image", who(), ctl.event_kind, rx_words.size(),
                   ctl.event_frame_id));
    case (ctl.event_kind)
      "los": begin
        ctl.signal_lost = 1;
        los_until = $time + ctl.los_time_ps;
      end
      "nos":   ctl.do_nos = 1;
      "ols":   ctl.do_offline = 1;
      "lr":    ctl.do_link_reset = 1;
      default: fail($sformatf("%s: unknown link event %s", who(), ctl.event_kind));
    endcase
  endfunction

  function automatic void lose_sync(input string why);
    if (ctl.synced && ctl.state != PS_LF2)
      note($sformatf("%s lost sync: %s", who(), why));
    ctl.synced = 0;
    os_run = 0;
    bad_words = 0;
    sequence_count = 0;
    sequence_word = '0;
    if (rx_frame_active)
      cut_frame(why);
    if (ctl.state != PS_LF2 && ctl.state != PS_OL1)
      enter(PS_LF2);
  endfunction

  // A frame that starts within a microsecond of the client leaving Active
  // may have been sent before the image saw the primitive sequence. Where the
  // scenario allows cut frames, it is discarded and may be lost, as FC-FS
  // has it.
  function automatic void start_frame(input logic [3:0] sof);
    int limit;
    rx_discard = 0;
    if (ctl.state != PS_ACTIVE) begin
      if ((ctl.allow_cut_frames || ctl.cut_frames_resent) && $time - ctl.left_active_at < SEQUENCE_RACE_PS) begin
        note($sformatf("%s: frame started %0d ns after the link left Active is discarded", who(),
                       ($time - ctl.left_active_at) / 1000));
        rx_discard = 1;
        rx_frame_active = 1;
        rx_words.delete();
        return;
      end
      fail($sformatf("%s: frame started while the link is not Active (state %s)", who(),
                     ctl.state.name()));
    end
    limit = ctl.login_sent ? ctl.own_credit : 1;
    if (plant == "credit" && planted(IMAGE, CLIENT, ctl.frames_received))
      limit = 0;
    if (ctl.rx_held >= limit)
      fail($sformatf("%s: frame sent beyond the client's BB_Credit of %0d", who(), limit));
    ctl.rx_held++;
    rx_frame_active = 1;
    rx_sof = sof;
    rx_words.delete();
    rx_frame_start = $time;
  endfunction

  function automatic void finish_frame(input logic [2:0] eof);
    fc_frame f;
    logic [7:0] r_ctl;
    logic [7:0] command;
    rx_frame_active = 0;
    if (eof == EOF_A)
      ctl.eofa_received++;
    if (rx_discard) begin
      rx_discard = 0;
      drop_frame(eof == EOF_A ? "ended in EOFa" : "started outside Active");
      return;
    end

    // An aborted frame still takes a buffer, so its R_RDY is owed.
    if (eof == EOF_A || (ctl.cut_frames_resent && ctl.state != PS_ACTIVE)) begin
      ctl.cut_frames++;
      rrdy_due.push_back(char_count + 4 * longint'($urandom_range(ctl.rrdy_delay_max)));
      drop_frame(eof == EOF_A ? "ended in EOFa" : $sformatf("ended in %s", ctl.state.name()));
      return;
    end

    ctl.frames_received++;
    ctl.last_delivery = $time;
    rrdy_due.push_back(char_count + 4 * longint'($urandom_range(ctl.rrdy_delay_max)));

    // planted faults, to show that the checks fail (run.sh --plants)
    if (planted(IMAGE, CLIENT, ctl.frames_received)) begin
      case (plant)
        "corrupt": begin
          rx_words[2] = rx_words[2] ^ 32'h0000_0010;
          rx_words[rx_words.size() - 1] = crc_field(rx_words, rx_words.size() - 1);
        end
        "bad_crc":   rx_words[rx_words.size() - 1] = ~rx_words[rx_words.size() - 1];
        "drop":      return;
        "reorder": begin
          held_words = rx_words;
          held_sof = rx_sof;
          held_eof = eof;
          return;
        end
        default: ;
      endcase
    end
    f = sb_received(IMAGE, CLIENT, rx_sof, rx_words, eof, rx_frame_start);
    if (f != null)
      ctl.last_received = f;
    if (planted(IMAGE, CLIENT, ctl.frames_received) && plant == "duplicate")
      void'(sb_received(IMAGE, CLIENT, rx_sof, rx_words, eof, rx_frame_start));
    if (planted(IMAGE, CLIENT, ctl.frames_received - 1) && plant == "reorder")
      void'(sb_received(IMAGE, CLIENT, held_sof, held_words, held_eof, rx_frame_start));
    if (rx_words.size() > HEADER_WORDS + 2) begin
      r_ctl = rx_words[0][31:24];
      command = rx_words[HEADER_WORDS][31:24];
      if ((r_ctl == 8'h22 && command inside {8'h04, 8'h03, 8'h51, 8'h50})
          || (r_ctl == 8'h23 && command == 8'h02)) begin
        ctl.login_received = 1;
        ctl.image_credit = bb_credit_field(rx_words);
        if (f != null && ctl.image_credit != login_credit_toward(IMAGE, bb_credit_field(f.words)))
          fail($sformatf("%s: login BB_Credit %0d, expected %0d (ADVERTISED %0d, the sender's %0d)", who(),
                         ctl.image_credit, login_credit_toward(IMAGE, bb_credit_field(f.words)),
                         advertised[IMAGE], bb_credit_field(f.words)));
        if (ctl.image_credit < 1)
          ctl.image_credit = 1;
        if (r_ctl == 8'h22 && (command == 8'h04 || command == 8'h03) && ctl.answer_login)
          ctl.tx_queue.push_front(login_frame(IMAGE, CLIENT, 1, ctl.own_credit));
      end
    end
  endfunction

  function automatic void sequence_event(input logic [31:0] word);
    case (word)
      OS_LR:   if (ctl.state != PS_LR2) begin
                 ctl.lr_received++;
                 enter(PS_LR2);
               end
      OS_LRR:  if (ctl.state inside {PS_ACTIVE, PS_LR1, PS_LR2, PS_OL2}) enter(PS_LR3);
      OS_OLS:  if (ctl.state != PS_OL2) enter(PS_OL2);
      OS_NOS:  if (ctl.state != PS_LF1) enter(PS_LF1);
      default: ;
    endcase
  endfunction

  function automatic void take_primitive(input logic [31:0] word);
    case (word)
      OS_IDLE: begin
        sequence_count = 0;
        if (ctl.state == PS_LR2 || ctl.state == PS_LR3)
          enter(PS_ACTIVE);
      end
      OS_R_RDY: begin
        sequence_count = 0;
        if (ctl.state == PS_LR3)
          enter(PS_ACTIVE);
        if (ctl.state == PS_ACTIVE) begin
          ctl.rrdy_received++;
          ctl.last_rrdy = $time;
          if (ctl.outstanding == 0) begin
            ctl.extra_rrdy++;
            if (ctl.extra_rrdy == 1)
              fail($sformatf("%s: R_RDY with no frame outstanding, more R_RDY than frames sent %0d us after link initialization",
                             who(), ($time - ctl.active_since) / 1_000_000));
          end else
            ctl.outstanding--;
        end
      end
      OS_LR, OS_LRR, OS_OLS, OS_NOS: begin
        if (word == sequence_word)
          sequence_count++;
        else begin
          sequence_word = word;
          sequence_count = 1;
        end
        // A recognized sequence keeps acting on the port state, so that a
        // state entered later (a command, a loss of sync) still sees it.
        if (sequence_count >= 3)
          sequence_event(word);
      end
      default: begin
        sequence_count = 0;
        warnings++;
      end
    endcase
  endfunction

  function automatic void receive_word();
    logic [31:0] word;
    logic [4:0]  sof;
    logic [3:0]  eof;
    bit          ordered_set;
    word = {rx_char[0], rx_char[1], rx_char[2], rx_char[3]};
    ordered_set = rx_k[0];

    // sync
    if (rx_word_bad) begin
      rx_word_bad = 0;
      good_run = 0;
      bad_words++;
      os_run = 0;
      if (ctl.synced && bad_words >= 4)
        lose_sync("four invalid words");
      return;
    end
    good_run++;
    if (good_run >= 2)
      bad_words = 0;
    if (!ctl.synced) begin
      if (ordered_set)
        os_run++;
      if (os_run >= 3) begin
        // ordered sets are sent at negative running disparity
        ctl.synced = 1;
        rx_rd_positive = 0;
        if (trace_links)
          note($sformatf("%s: in sync, word %08h", who(), word));
      end else
        return;
    end

    if (!ordered_set) begin
      if (rx_frame_active) begin
        rx_words.push_back(word);
        if (ctl.event_at_rx_word > PARAMETER_WORD && rx_words.size() == ctl.event_at_rx_word && !rx_discard)
          link_event();
        if (rx_words.size() > MAX_WORDS) begin
          fail($sformatf("%s: frame longer than %0d words", who(), MAX_WORDS));
          rx_frame_active = 0;
        end
      end
      return;
    end

    if (rx_frame_active) begin
      eof = eof_decode(word);
      if (eof[3]) begin
        if (rx_char[1] != (eof_invalid_form(eof[2:0]) ? (rx_rd_word_start ? D10_5 : D10_4)
                                                      : (rx_rd_word_start ? D21_5 : D21_4)))
          fail($sformatf("%s: EOF %08h does not match the running disparity", who(), word));
        finish_frame(eof[2:0]);
        return;
      end
      cut_frame($sformatf("ordered set %08h", word));
    end
    sof = sof_decode(word);
    if (sof[4]) begin
      start_frame(sof[3:0]);
      return;
    end
    take_primitive(word);
  endfunction

  function automatic void receive_character(input logic [7:0] data, input logic k, input logic parity);
    last_rx = $time;
    if (tx_disable) begin
      if (ctl.synced)
        lose_sync("transmitter disabled");
      rx_index = 0;
      return;
    end
    if (plant == "parity" && planted(IMAGE, CLIENT, ctl.frames_received) && !rx_frame_active)
      parity = ~parity;
    if (^{data, k, parity} !== 1'b1) begin
      ctl.parity_errors++;
      if (ctl.synced)
        fail($sformatf("%s: parity error on character %02h", who(), data));
      rx_word_bad = 1;
    end
    if (k) begin
      if (data != K28_5)
        rx_word_bad = 1;
      else if (rx_index != 0) begin
        rx_word_bad = 1;
        rx_index = 0;
      end
    end
    if (rx_index == 0)
      rx_rd_word_start = rx_rd_positive;
    rx_rd_positive ^= char_flips_disparity(data, k);
    rx_char[rx_index] = data;
    rx_k[rx_index] = k;
    rx_index++;
    if (rx_index == 4) begin
      rx_index = 0;
      receive_word();
    end
  endfunction

  always @(tx_disable)
    if (trace_links)
      note($sformatf("%s: transmit disable %b", who(), tx_disable));

  always @(posedge tx_fwd_clk) begin
    #(SAMPLE_DELAY_PS);
    low_half = tx_data;
  end

  always @(negedge tx_fwd_clk) begin
    #(SAMPLE_DELAY_PS);
    receive_character({tx_data[3:0], low_half[3:0]}, low_half[4], tx_data[4]);
  end
endmodule
