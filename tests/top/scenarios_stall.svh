// A client that stops returning R_RDY at both ends, then recovers by Link Reset

  int stall_client = 3;

  function automatic string stall_figures(input int image);
    return $sformatf("%s: link %s, lr_allow %0b, %0d free quota pages, %0d rows of remote credit, held %0d",
                     image_name(image), client(image, stall_client).state.name(),
                     `PEEK(image, lr_allow[stall_client]), `PEEK(image, quota_free[stall_client]),
                     `PEEK(image, remote_credit[stall_client]), `PEEK(image, held_credit[stall_client]));
  endfunction

  // Client 3 at both ends sends largest frames and withholds every R_RDY, so
  // that each far egress buffer fills and each queue grows until no grant is
  // left. Both clients then start a Link Reset. Each link must be Active again
  // within the bound below, and everything must drain.
  task automatic client_stall_both_ends();
    longint start;
    longint bound_ps;
    int     active_before[2];
    logic [7:0] grants_before[2];
    int     steady;
    bit     full;
    bit     back;
    int     stall_ends;
    client_control target[2];
    bring_up();

    phase = "stall";
    // +stall_ends=1 or 2 stalls the client at east or west alone, and only
    // that client resets its link. This recovers on the release rules too and
    // shows that the checks below can pass.
    stall_ends = 3;
    void'($value$plusargs("stall_ends=%d", stall_ends));
    for (int image = 0; image < 2; image++) begin
      target[image] = client(image, stall_client);
      if (stall_ends[image])
        target[image].hold_rrdy_until = 100_000 * US;
      queue_frames(image, stall_client, 24, 2112, 2112);
      for (int i = 0; i < 8; i++)
        if (i != stall_client)
          queue_frames(image, i, 8, 400, 800);
    end

    // Full means that the client holds no credit, its far egress buffer has
    // no room for another largest frame and no grant has come for 20 us. It
    // takes 8 frames to the far client and 3 to its egress buffer. The queue
    // then holds 3 frames (234 free pages) under the frame rule of the
    // proxy, and 9 (30 free pages) under the quota rule alone.
    start = $time;
    full = 0;
    steady = 0;
    for (int image = 0; image < 2; image++)
      grants_before[image] = `PEEK(image, grant_count[stall_client]);
    while (!full && $time - start < 700 * US) begin
      bit stuck;
      #(2 * US);
      stuck = 1;
      for (int image = 0; image < 2; image++) begin
        if (stall_ends[1 - image] && (target[image].outstanding < target[image].image_credit
                                      || `PEEK(image, remote_credit[stall_client]) >= 10'd134
                                      || `PEEK(image, grant_count[stall_client]) != grants_before[image]))
          stuck = 0;
        grants_before[image] = `PEEK(image, grant_count[stall_client]);
      end
      steady = stuck ? steady + 1 : 0;
      full = steady >= 10;
    end
    if (!full) begin
      fail($sformatf("client %0d queues not full after %0d us (%s; %s)", stall_client, ($time - start) / US,
                     stall_figures(0), stall_figures(1)));
      return;
    end
    #(10 * US);
    note($sformatf("client %0d queues full %0d us after the stall began (%s; %s)", stall_client,
                   ($time - start) / US, stall_figures(0), stall_figures(1)));

    // A Link Reset on the image side takes 21.3 us at most with the line up,
    // and lr_allow may wait for the frames already sent across the line to be
    // acknowledged, which is one round trip of the line and its pipelines.
    phase = "Link Reset at both ends";
    bound_ps = 30 * US + 4 * line_delay_ps;
    for (int image = 0; image < 2; image++) begin
      active_before[image] = target[image].active_count;
      if (stall_ends[image]) begin
        target[image].hold_rrdy_until = $time;
        target[image].do_link_reset = 1;
      end
    end
    start = $time;
    back = 0;
    while (!back && $time - start < bound_ps) begin
      #(500 * NS);
      back = 1;
      for (int image = 0; image < 2; image++)
        if (stall_ends[image] && (target[image].active_count == active_before[image]
                                  || target[image].state != PS_ACTIVE))
          back = 0;
    end
    if (!back) begin
      fail($sformatf("client %0d links not Active %0.1f us after the Link Reset (%s; %s)", stall_client,
                     real'(bound_ps) / real'(US), stall_figures(0), stall_figures(1)));
      report_images();
      return;
    end
    note($sformatf("client %0d links Active %0.1f us after the Link Reset", stall_client,
                   real'($time - start) / real'(US)));

    // 16 largest frames each way at 20.22 us, plus the other clients
    phase = "drain";
    drain(400 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // own process, as the client scenarios
  bit stall_scenario_start = 0;
  bit stall_scenario_done = 0;

  task automatic run_stall_scenario();
    stall_scenario_start = 1;
    wait (stall_scenario_done);
  endtask

  initial begin
    wait (stall_scenario_start);
    client_stall_both_ends();
    stall_scenario_done = 1;
  end
