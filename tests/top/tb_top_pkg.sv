// Frames, CRC-32, scoreboard and client controls of the top-level testbench
package tb_top_pkg;

  import ilish_pkg::*;

  // results
  int errors = 0;
  int warnings = 0;
  string test_name = "none";

  // Every error counts, but each kind of message (without its digits and
  // the letters a to f, which strips its numbers) is printed three times at
  // most, so that one fault on 16 clients does not hide the others.
  int shown[string];

  function automatic void fail(input string message);
    string kind;
    errors++;
    kind = "";
    for (int i = 0; i < message.len(); i++)
      if (!(message[i] inside {["0":"9"], ["a":"f"]}))
        kind = {kind, message.substr(i, i)};
    if (!shown.exists(kind))
      shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= 3)
      $display("[%0t ns] ERROR %s", $time / 1000, message);
    else if (shown[kind] == 4)
      $display("[%0t ns] ERROR ... more of the same not shown", $time / 1000);
  endfunction

  function automatic void note(input string message);
    $display("[%0t ns] %s", $time / 1000, message);
  endfunction

  // A planted fault hits the fifth frame that west client 2 receives, so
  // that each check can be seen to fail (run.sh --plants).
  string plant = "";

  function automatic bit planted(input int image, input int client, input int frame);
    return plant != "" && image == 1 && client == 2 && frame == 5;
  endfunction

  // CRC-32 over characters in transmission order
  // This is written from the Ethernet FCS rule (reflected 0x04C11DB7, preset
  // and final complement) and not from fc_pkg, so that the two can check each
  // other. self_test() also checks it against the standard check value.
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hedb8_8320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc_words(input logic [31:0] words[$], input int count);
    logic [31:0] c;
    c = 32'hffff_ffff;
    for (int k = 0; k < count; k++)
      for (int b = 3; b >= 0; b--)
        c = crc_byte(c, words[k][8*b +: 8]);
    return c;
  endfunction

  // CRC field: complemented register, its low byte in the first character
  function automatic logic [31:0] crc_field(input logic [31:0] words[$], input int count);
    logic [31:0] c;
    c = ~crc_words(words, count);
    return {c[7:0], c[15:8], c[23:16], c[31:24]};
  endfunction

  function automatic bit crc_good(input logic [31:0] words[$]);
    if (words.size() < 2)
      return 0;
    return crc_field(words, words.size() - 1) == words[words.size() - 1];
  endfunction

  // faults put on a frame at ingress
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,
    FAULT_CODE,
    FAULT_EOFA,
    FAULT_ABORT
  } fault_e;

  class fc_frame;
    int unsigned id;
    int          image;
    int          client;
    logic [3:0]  sof;
    logic [2:0]  eof;
    logic [31:0] words[$];
    fault_e      fault;
    int          code_word;
    longint      sent_time;
    longint      delivered_time;
    bit          login;

    function new();
      fault = FAULT_NONE;
      code_word = 1;
      sent_time = 0;
      delivered_time = 0;
      login = 0;
    endfunction

    function int stored_bytes();
      return 4 * words.size();
    endfunction
  endclass

  // header words: R_CTL/D_ID, CS_CTL/S_ID, TYPE/F_CTL, SEQ_ID/DF_CTL/SEQ_CNT,
  // OX_ID/RX_ID, parameter (the frame's unique id)
  localparam int HEADER_WORDS = 6;
  localparam int PARAMETER_WORD = 5;

  int unsigned frame_number[2][8];

  function automatic int unsigned make_id(input int image, input int client);
    int unsigned id;
    id = (image << 31) | (client << 28) | (frame_number[image][client] & 28'hfff_ffff);
    frame_number[image][client]++;
    return id;
  endfunction

  function automatic logic [31:0] payload_word(input int unsigned id, input int index);
    logic [31:0] x;
    x = id ^ (index * 32'h9e37_79b9) ^ 32'h5bd1_e995;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b_3c6d;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic fc_frame data_frame(input int image, input int client,
                                         input int payload_bytes, input logic [3:0] sof = SOF_N3,
                                         input logic [2:0] eof = EOF_N);
    fc_frame f;
    int words;
    f = new();
    f.image = image;
    f.client = client;
    f.id = make_id(image, client);
    f.sof = sof;
    f.eof = eof;
    words = (payload_bytes + 3) / 4;
    f.words.push_back({8'h06, 8'h01, 8'h00, 4'd0, image[0], client[2:0]});
    f.words.push_back({8'h00, 8'h02, 8'h00, 4'd0, image[0], client[2:0]});
    f.words.push_back({8'h08, 24'h29_0000});
    f.words.push_back({8'h01, 8'h00, f.id[15:0]});
    f.words.push_back({f.id[15:0], 16'hffff});
    f.words.push_back(f.id);
    for (int k = 0; k < words; k++)
      f.words.push_back(payload_word(f.id, k));
    f.words.push_back(crc_field(f.words, f.words.size()));
    return f;
  endfunction

  // FLOGI (command 0x04) or LS_ACC (0x02) with a service parameter page
  function automatic fc_frame login_frame(input int image, input int client, input bit accept,
                                          input int bb_credit, input logic [7:0] command = 8'h04);
    fc_frame f;
    f = new();
    f.image = image;
    f.client = client;
    f.id = make_id(image, client);
    f.sof = SOF_I3;
    f.eof = EOF_T;
    f.login = 1;
    f.words.push_back({accept ? 8'h23 : 8'h22, 24'hff_fffe});
    f.words.push_back({8'h00, 8'h01, 8'h00, 4'd0, image[0], client[2:0]});
    f.words.push_back({8'h01, accept ? 24'h98_0000 : 24'h29_0000});
    f.words.push_back({8'h00, 8'h00, 16'h0000});
    f.words.push_back({f.id[15:0], accept ? f.id[15:0] : 16'hffff});
    f.words.push_back(f.id);
    f.words.push_back({accept ? 8'h02 : command, 24'h00_0000});
    f.words.push_back({16'h2020, bb_credit[15:0]});
    for (int k = 2; k < 29; k++)
      f.words.push_back(payload_word(f.id, k));
    f.words.push_back(crc_field(f.words, f.words.size()));
    return f;
  endfunction

  // a login frame whose BB_Credit the egress rewrites
  function automatic bit rewritten_login(input fc_frame f);
    logic [7:0] r_ctl;
    logic [7:0] command;
    int payload_bytes;
    if (f.words.size() < HEADER_WORDS + 3)
      return 0;
    r_ctl = f.words[0][31:24];
    command = f.words[HEADER_WORDS][31:24];
    payload_bytes = 4 * (f.words.size() - HEADER_WORDS - 1);
    if (r_ctl == 8'h22)
      return command == 8'h04 || command == 8'h03 || command == 8'h51 || command == 8'h50;
    if (r_ctl == 8'h23)
      return command == 8'h02 && payload_bytes >= 116;
    return 0;
  endfunction

  function automatic int bb_credit_field(input logic [31:0] words[$]);
    if (words.size() < HEADER_WORDS + 3)
      return -1;
    return int'(words[HEADER_WORDS + 1][15:0]);
  endfunction

  // client controls
  // Each client model keeps one of these. The scenarios set its knobs and
  // read its state through the package, which avoids hierarchical references
  // with a variable index into the generate blocks.
  typedef enum int {
    PS_ACTIVE, PS_LR1, PS_LR2, PS_LR3, PS_OL1, PS_OL2, PS_LF1, PS_LF2
  } port_state_e;

  class client_control;
    int image;
    int client;

    // settings
    int  own_credit = 8;
    int  image_credit = ADVERTISED_CREDIT;
    bit  answer_login = 1;
    int  gap_words_min = 6;
    int  gap_words_max = 6;
    int  rrdy_delay_max = 0;
    real ppm = 0.0;
    bit  drift = 1;
    bit  los_while_stopped = 1;
    bit  allow_cut_frames = 0;

    // With cut_frames_resent set, the client discards a frame that ends in
    // EOFa or outside Active, as an N_Port does, and excuses none of them.
    // A link loss of event_kind (los, nos, ols or lr) can be made to start
    // once a frame from the image has reached event_at_rx_word words.
    bit          cut_frames_resent = 0;
    int          event_at_rx_word = -1;
    string       event_kind = "";
    int unsigned event_frame_id = 0;
    longint      event_time = 0;
    int unsigned cut_ids[$];

    // commands, taken by the client at the next word boundary
    bit     do_link_reset = 0;
    bit     do_offline = 0;
    bit     do_nos = 0;
    int     stop_at_word = -1;
    longint stop_time_ps = 0;
    bit     clock_stopped = 0;
    int     los_at_word = -1;
    longint los_time_ps = 0;
    bit     signal_lost = 0;
    longint hold_rrdy_until = 0;
    int     credit_overrun = 0;

    // state
    port_state_e state = PS_OL1;
    bit     synced = 0;
    bit     login_sent = 0;
    bit     login_received = 0;
    int     outstanding = 0;
    int     rx_held = 0;
    int     frames_sent = 0;
    int     frames_received = 0;
    int     rrdy_received = 0;
    int     rrdy_sent = 0;
    int     active_count = 0;
    int     lr_received = 0;
    int     cut_frames = 0;
    int     eofa_received = 0;
    int     extra_rrdy = 0;
    int     overrun_frames = 0;
    int     parity_errors = 0;
    longint active_since = 0;
    longint last_delivery = 0;
    longint last_rrdy = 0;
    longint left_active_at = 0;
    fc_frame tx_queue[$];
    fc_frame last_received;

    function new(int image_index, int client_index);
      image = image_index;
      client = client_index;
    endfunction

    function string name();
      return $sformatf("%s client %0d", image == 0 ? "east" : "west", client);
    endfunction

    function void send(fc_frame f);
      tx_queue.push_back(f);
    endfunction

    function bit idle();
      return tx_queue.size() == 0 && outstanding == 0 && rx_held == 0;
    endfunction
  endclass

  client_control clients[2][8];

  // scoreboard
  // A frame is queued at its SOF toward the far client of the same index.
  // Frames marked bad at ingress stay in the queue and are skipped, and
  // must never arrive.
  fc_frame expected[2][8][$];
  bit      bad_id[int unsigned];
  bit      delivered_id[int unsigned];
  int      advertised[2] = '{ADVERTISED_CREDIT, ADVERTISED_CREDIT};

  // The BB_Credit that a login frame gives the client it reaches: the smaller
  // of that image's ADVERTISED and the sender's own, and at least 1.
  function automatic int login_credit_toward(input int destination, input int own);
    int credit;
    credit = own < advertised[destination] ? own : advertised[destination];
    return credit < 1 ? 1 : credit;
  endfunction

  // Losses that a reset may cause, as windows of SOF time. A reset may lose
  // the frames held in the reset image and those in flight across it, and a
  // frame cut at the client by a transmit reset may be lost. No reset allows
  // a frame to arrive twice.
  typedef struct {
    int     source;
    int     client;
    longint start;
    longint stop;
  } allowance_t;

  allowance_t      allowances[$];
  bit              forgiven_id[int unsigned];
  int              lost_allowed[2];
  int              delivered[2][8];
  longint          delivered_bytes[2][8];
  longint          delivery_times[2][8][$];
  int              delivery_bytes[2][8][$];

  function automatic void allow(input int source, input int client, input longint start,
                                input longint stop);
    allowance_t a;
    a.source = source;
    a.client = client;
    a.start = start;
    a.stop = stop;
    allowances.push_back(a);
  endfunction

  function automatic bit allowed(input int source, input int client, input longint sent);
    foreach (allowances[k])
      if (allowances[k].source == source && (allowances[k].client < 0 || allowances[k].client == client)
          && sent >= allowances[k].start && sent <= allowances[k].stop)
        return 1;
    return 0;
  endfunction

  function automatic bit loss_allowed(input fc_frame f);
    return forgiven_id.exists(f.id) || allowed(f.image, f.client, f.sent_time);
  endfunction

  // A client whose clock has stopped for good takes no more frames. Frames
  // toward it stay held in its image and are counted, not owed, at the end.
  bit left_out[2][8];
  int held_for_stopped[2];

  function automatic void sb_sent(input fc_frame f, input longint now);
    f.sent_time = now;
    if (f.fault != FAULT_NONE)
      bad_id[f.id] = 1;
    expected[f.image][f.client].push_back(f);
  endfunction

  int aborted[2][8];

  function automatic void sb_abort(input fc_frame f);
    f.fault = FAULT_ABORT;
    bad_id[f.id] = 1;
    aborted[f.image][f.client]++;
  endfunction

  // what the far client must receive
  function automatic void expected_words(input fc_frame f, input int destination,
                                         output logic [31:0] words[$]);
    words = f.words;
    if (rewritten_login(f)) begin
      words[HEADER_WORDS + 1][15:0] = 16'(login_credit_toward(destination, bb_credit_field(f.words)));
      words[words.size() - 1] = crc_field(words, words.size() - 1);
    end
  endfunction

  function automatic string frame_text(input fc_frame f);
    return $sformatf("id %08h (%0d words, sent at %0d ns)", f.id, f.words.size(), f.sent_time / 1000);
  endfunction

  function automatic bit same_frame(input fc_frame f, input int destination, input logic [3:0] sof,
                                    input logic [31:0] words[$], input logic [2:0] eof,
                                    output string why);
    logic [31:0] want[$];
    expected_words(f, destination, want);
    why = "";
    if (sof != f.sof)
      why = $sformatf("SOF code %0d, expected %0d", sof, f.sof);
    else if (eof != f.eof)
      why = $sformatf("EOF code %0d, expected %0d", eof, f.eof);
    else if (words.size() != want.size())
      why = $sformatf("%0d words, expected %0d", words.size(), want.size());
    else
      foreach (want[k])
        if (words[k] !== want[k]) begin
          why = $sformatf("word %0d is %08h, expected %08h", k, words[k], want[k]);
          break;
        end
    return why == "";
  endfunction

  // a frame seen at client `client` of image `destination`
  function automatic fc_frame sb_received(input int destination, input int client,
                                          input logic [3:0] sof, input logic [31:0] words[$],
                                          input logic [2:0] eof, input longint now);
    int source;
    int unsigned id;
    string why;
    string where;
    fc_frame f;
    source = 1 - destination;
    where = $sformatf("%s client %0d", destination == 0 ? "east" : "west", client);
    if (!crc_good(words)) begin
      string text;
      text = "";
      foreach (words[k])
        if (k < 12)
          text = {text, $sformatf(" %08h", words[k])};
      if (words.size() > 12)
        text = {text, " ..."};
      fail($sformatf("%s received a frame with a bad CRC (%0d words:%s)", where, words.size(), text));
      return null;
    end
    if (words.size() <= PARAMETER_WORD) begin
      fail($sformatf("%s received a %0d-word frame", where, words.size()));
      return null;
    end
    id = words[PARAMETER_WORD];
    if (bad_id.exists(id)) begin
      fail($sformatf("%s received frame %08h, which was bad at ingress", where, id));
      return null;
    end
    while (expected[source][client].size() > 0 && expected[source][client][0].fault != FAULT_NONE)
      void'(expected[source][client].pop_front());

    if (expected[source][client].size() > 0 && expected[source][client][0].id == id) begin
      f = expected[source][client].pop_front();
    end else if (delivered_id.exists(id)) begin
      fail($sformatf("%s received frame %08h a second time", where, id));
      return null;
    end else begin
      int position;
      position = -1;
      foreach (expected[source][client][k])
        if (expected[source][client][k].id == id) begin
          position = k;
          break;
        end
      if (position < 0) begin
        fail($sformatf("%s received unknown frame %08h", where, id));
        return null;
      end
      for (int k = 0; k < position; k++) begin
        f = expected[source][client].pop_front();
        if (f.fault != FAULT_NONE)
          continue;
        if (loss_allowed(f))
          lost_allowed[source]++;
        else
          fail($sformatf("%s received frame %08h before %s, which is lost or reordered",
                         where, id, frame_text(f)));
      end
      f = expected[source][client].pop_front();
    end

    if (!same_frame(f, destination, sof, words, eof, why))
      fail($sformatf("%s frame %08h differs: %s", where, id, why));
    delivered_id[id] = 1;
    delivered[source][client]++;
    delivered_bytes[source][client] += 4 * words.size();
    delivery_times[source][client].push_back(now);
    delivery_bytes[source][client].push_back(4 * words.size());
    f.delivered_time = now;
    return f;
  endfunction

  // frames still owed at the end
  function automatic int sb_outstanding(input int source, input int client);
    int count;
    count = 0;
    foreach (expected[source][client][k])
      if (expected[source][client][k].fault == FAULT_NONE)
        count++;
    return count;
  endfunction

  function automatic void sb_final();
    for (int source = 0; source < 2; source++)
      for (int client = 0; client < 8; client++) begin
        int missing;
        fc_frame first;
        missing = 0;
        first = null;
        foreach (expected[source][client][k]) begin
          fc_frame f;
          f = expected[source][client][k];
          if (f.fault != FAULT_NONE)
            continue;
          if (loss_allowed(f)) begin
            lost_allowed[source]++;
            continue;
          end
          if (left_out[1 - source][client]) begin
            held_for_stopped[source]++;
            continue;
          end
          missing++;
          if (first == null)
            first = f;
        end
        if (missing > 0)
          fail($sformatf("%0d frames from %s client %0d never arrived, first %s", missing,
                         source == 0 ? "east" : "west", client, frame_text(first)));
        expected[source][client].delete();
      end
  endfunction

  // CRC self-test against fc_pkg and the standard check value
  function automatic void self_test();
    logic [31:0] c;
    logic [31:0] theirs;
    fc_frame f;
    c = 32'hffff_ffff;
    for (int k = 0; k < 9; k++)
      c = crc_byte(c, 8'h31 + 8'(k));
    if (~c != 32'hcbf4_3926)
      fail($sformatf("CRC-32 check value %08h, expected cbf43926", ~c));
    for (int n = 0; n < 8; n++) begin
      f = data_frame(0, n, 4 * n + 1);
      theirs = fc_pkg::CRC32_INIT;
      for (int k = 0; k < f.words.size() - 1; k++)
        theirs = fc_pkg::crc32_word(theirs, f.words[k]);
      if (fc_pkg::crc32_field(theirs) != f.words[f.words.size() - 1])
        fail($sformatf("CRC field %08h differs from fc_pkg's %08h", f.words[f.words.size() - 1],
                       fc_pkg::crc32_field(theirs)));
      if (!fc_pkg::crc32_check(fc_pkg::crc32_word(theirs, f.words[f.words.size() - 1])))
        fail("fc_pkg residue check fails on a good frame");
    end
    for (int n = 0; n < 8; n++)
      frame_number[0][n] = 0;
  endfunction

endpackage
