// Client words sent while core is in reset, after the east reference stops

  // one transmission word at 106.25 MHz, 100 ppm slow
  localparam longint WORD_PS = 37_651;

  // A word is taken in the receive domain and reaches core through the
  // crossing, so for 0.5 us at each end of the reset we do not know which
  // side of it the word falls on.
  localparam longint RESET_EDGE_PS = 500_000;

  // The client sends a frame without a gap from its SOF to its EOF.
  function automatic longint frame_end(input fc_frame f);
    return f.sent_time + longint'(f.words.size() + 1) * WORD_PS;
  endfunction

  function automatic bit inside_reset(input longint at, input longint rose, input longint fell);
    return at > rose + RESET_EDGE_PS && at < fell - RESET_EDGE_PS;
  endfunction

  // A frame with a word inside the reset can never arrive whole, because that
  // word was not accepted. It is marked as a link event marks a frame it
  // aborts, so an arrival fails the scoreboard.
  function automatic void never_arrives(input fc_frame f);
    if (f.fault == FAULT_NONE)
      sb_abort(f);
  endfunction

  // The east reference stops for stop_ps. The PLLs unlock, core_clk stops
  // and core stays in reset until pll_core has locked again.
  longint east_core_rose = -1;
  longint east_core_fell = -1;

  task automatic stop_east_reference(input longint stop_ps);
    longint stopped_at;
    u_east_ref_osc.stopped = 1;
    stopped_at = $time;
    east_core_rose = -1;
    east_core_fell = -1;
    while (!`PEEK(0, core_rst) && $time - stopped_at < 2 * US)
      #(10 * NS);
    if (`PEEK(0, core_rst))
      east_core_rose = $time;
    else
      fail("east core did not enter reset when its reference stopped");
    #(stopped_at + stop_ps - $time);
    u_east_ref_osc.stopped = 0;
    while (`PEEK(0, core_rst) && $time - stopped_at < stop_ps + 20 * US)
      #(10 * NS);
    if (`PEEK(0, core_rst))
      fail("east core still in reset 20 us after its reference came back");
    else
      east_core_fell = $time;
    note($sformatf("east reference stopped for %0.1f us, core in reset from %0.2f to %0.2f us", real'(stop_ps) / real'(US),
                   real'(east_core_rose) / real'(US), real'(east_core_fell) / real'(US)));
  endtask

  // wait for the link of an east client to come back after the reset
  task automatic wait_new_life(input int index, input int links_before, input longint timeout_ps,
                               output int rrdy_at_start);
    longint start;
    start = $time;
    while (client(0, index).active_count == links_before && $time - start < timeout_ps)
      #(10 * NS);
    rrdy_at_start = client(0, index).rrdy_received;
    if (client(0, index).active_count == links_before)
      fail($sformatf("east client %0d went through no link initialization after the core reset (state %s)", index,
                     client(0, index).state.name()));
    else
      note($sformatf("east client %0d Active again at %0.2f us, %0.1f us after the core reset", index,
                     real'(client(0, index).active_since) / real'(US),
                     real'(client(0, index).active_since - east_core_fell) / real'(US)));
  endtask

  // East client 2 sends frame A (263 words) and B (535 words) back to back,
  // and the reference stops 3 us into A, so A ends and B starts inside the
  // core reset. East client 5 sends a 20-word frame D wholly inside it. Once
  // each link has initialized again, each client sends one 20-word frame
  // (C and E), which must get exactly one R_RDY, and A, B and D must never
  // arrive.
  task automatic ref_stop_frames();
    fc_frame a, b, c, d, e;
    int      links_before [8];
    int      rrdy_before [8];
    int      senders [2] = '{2, 5};
    longint  start;
    bring_up();
    phase = "frame A";
    for (int i = 0; i < 8; i++)
      links_before[i] = client(0, i).active_count;
    a = data_frame(0, 2, 1024);
    b = data_frame(0, 2, 2112);
    client(0, 2).send(a);
    client(0, 2).send(b);
    start = $time;
    while (a.sent_time == 0 && $time - start < 20 * US)
      #(10 * NS);
    if (a.sent_time == 0)
      fail("east client 2 did not start frame A");
    #(a.sent_time + 3 * US - $time);

    phase = "east reference stopped";
    east_core_rose = -1;
    fork
      stop_east_reference(7 * US);
      begin
        while (east_core_rose < 0 && $time - a.sent_time < 5 * US)
          #(10 * NS);
        #(1 * US);
        d = data_frame(0, 5, 52);
        client(0, 5).send(d);
      end
    join
    note($sformatf("frame A %0.2f to %0.2f us, B from %0.2f us, D %0.2f to %0.2f us", real'(a.sent_time) / real'(US),
                   real'(frame_end(a)) / real'(US), real'(b.sent_time) / real'(US), real'(d.sent_time) / real'(US),
                   real'(frame_end(d)) / real'(US)));
    if (!(a.sent_time < east_core_rose && inside_reset(frame_end(a), east_core_rose, east_core_fell)))
      fail("frame A did not end inside the core reset, so the scenario tests nothing");
    if (!inside_reset(b.sent_time, east_core_rose, east_core_fell))
      fail("frame B did not start inside the core reset, so the scenario tests nothing");
    if (d.sent_time == 0 || !inside_reset(d.sent_time, east_core_rose, east_core_fell)
        || !inside_reset(frame_end(d), east_core_rose, east_core_fell))
      fail("frame D was not sent wholly inside the core reset, so the scenario tests nothing");
    never_arrives(a);
    never_arrives(b);
    never_arrives(d);

    phase = "Link Reset after the core reset";
    fork
      wait_new_life(2, links_before[2], 300 * US + 4 * line_delay_ps, rrdy_before[2]);
      wait_new_life(5, links_before[5], 300 * US + 4 * line_delay_ps, rrdy_before[5]);
    join
    if (client(0, 2).active_since < frame_end(b))
      note("east client 2 broke frame B off for the Link Reset");

    phase = "frames C and E";
    c = data_frame(0, 2, 52);
    e = data_frame(0, 5, 52);
    client(0, 2).send(c);
    client(0, 5).send(e);
    drain(300 * US + 4 * line_delay_ps);
    foreach (senders[k]) begin
      int count;
      count = client(0, senders[k]).rrdy_received - rrdy_before[senders[k]];
      if (count != 1)
        fail($sformatf("east client %0d received %0d R_RDY in its new life for its one frame %s", senders[k], count,
                       k == 0 ? "C" : "E"));
    end
    if (c.delivered_time == 0 || e.delivered_time == 0)
      fail("frame C or E did not arrive");
    check_credit();
  endtask

  // Random traffic on every client, and the east reference stops for 7 us at
  // a random point. Every east frame with a word inside the core reset must
  // never arrive, and the other frames before each link's new life may be
  // lost. Most runs meet an SOF or a whole frame inside the reset at some
  // client.
  task automatic ref_stop_random();
    int     marked_frames;
    int     clients_inside;
    int     links_before [8];
    int     rrdy_unused;
    bring_up();
    phase = "traffic";
    set_stalls(20, 10);
    queue_all(full_length ? 200 : 25, 0, 600);
    for (int i = 0; i < 8; i++) begin
      client(0, i).allow_cut_frames = 1;
      links_before[i] = client(0, i).active_count;
    end
    #(20 * US + $urandom_range(10_000) * NS);

    phase = "east reference stopped";
    stop_east_reference(7 * US);
    marked_frames = 0;
    clients_inside = 0;
    for (int i = 0; i < 8; i++) begin
      string ids;
      ids = "";
      foreach (expected[0][i][k]) begin
        fc_frame f;
        f = expected[0][i][k];
        if (f.fault == FAULT_NONE && frame_end(f) > east_core_rose + RESET_EDGE_PS
            && f.sent_time < east_core_fell - RESET_EDGE_PS) begin
          ids = {ids, $sformatf(" %08h (%0.2f to %0.2f us)", f.id, real'(f.sent_time - east_core_rose) / real'(US),
                                real'(frame_end(f) - east_core_rose) / real'(US))};
          never_arrives(f);
          marked_frames++;
        end
      end
      if (ids != "") begin
        clients_inside++;
        note($sformatf("east client %0d, frames with a word inside the core reset, from its start:%s", i, ids));
      end
    end
    note($sformatf("%0d east frames on %0d clients had a word inside the core reset", marked_frames, clients_inside));
    if (marked_frames == 0)
      fail("no east frame had a word inside the core reset, so the scenario tests nothing");

    // Frames held in east and frames in flight across the reset may be lost
    // both ways, and so may what an east client sent before its new life.
    allow(0, -1, 0, east_core_fell);
    allow(1, -1, 0, east_core_fell);
    phase = "Link Reset after the core reset";
    for (int i = 0; i < 8; i++) begin
      wait_new_life(i, links_before[i], 300 * US + 4 * line_delay_ps, rrdy_unused);
      allow(0, i, 0, client(0, i).active_since);
    end
    traffic_after_reset();
  endtask

  // These run in a process of their own, as the reset scenarios do.
  string reset_words_name;
  bit    reset_words_start = 0;
  bit    reset_words_done = 0;

  task automatic run_reset_words_scenario(input string name);
    reset_words_name = name;
    reset_words_start = 1;
    wait (reset_words_done);
  endtask

  initial begin
    wait (reset_words_start);
    case (reset_words_name)
      "ref_stop_frames": ref_stop_frames();
      "ref_stop_random": ref_stop_random();
      default:           fail($sformatf("unknown scenario %s", reset_words_name));
    endcase
    reset_words_done = 1;
  end
