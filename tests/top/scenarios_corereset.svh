// Core reset of one image with grants queued between its scheduler and the line,
// and with its first fresh credit word of a client placed on a bundle change

`ifndef TB_NO_PEEK
  // Rows that west's scheduler has counted as sent but whose tags line_tx
  // has not yet put on the line, taken as the core reset rises.
  int     queued_rows_at_reset [8];
  bit     queued_rows_taken = 0;
  bit     watch_queued_rows = 0;

  always @(posedge u_west.core_rst)
    if (watch_queued_rows && !queued_rows_taken) begin
      for (int i = 0; i < 8; i++)
        queued_rows_at_reset[i] = int'(10'(u_west.u_scheduler.sent[i]
                                           - u_west.u_line_tx.u_framer.track_rows[i]));
      queued_rows_taken = 1;
    end
`else
  int     queued_rows_at_reset [8];
  bit     queued_rows_taken = 0;
  bit     watch_queued_rows = 0;
`endif

  // first time after the reset at which each west client, enabled again,
  // has 512 rows of remote credit
  longint credit_full_at [8];
  bit     watch_credit_full = 0;

  initial begin
    wait (watch_credit_full);
    while (watch_credit_full) begin
      for (int i = 0; i < 8; i++)
        if (credit_full_at[i] < 0 && `PEEK(1, client_enable[i]) && `PEEK(1, remote_credit[i]) == 10'd512)
          credit_full_at[i] = $time;
      #(100 * NS);
    end
  end

  // Every frame that can still arrive has arrived and the east egress
  // buffers are empty. Frames lost to the reset stay owed in the scoreboard
  // until a later frame of their client arrives, so drain() would wait for them.
  function automatic bit nothing_in_flight();
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        if (client(image, i).tx_queue.size() != 0 || client(image, i).outstanding != 0
            || client(image, i).rx_held != 0)
          return 0;
        foreach (expected[image][i][k])
          if (expected[image][i][k].fault == FAULT_NONE && !loss_allowed(expected[image][i][k]))
            return 0;
        if (`PEEK(0, eg_rows_used[i]) != 10'd0)
          return 0;
      end
    return 1;
  endfunction

  // The line is cut while every west client sends four largest frames, so
  // that after the line returns west's scheduler grants faster than the line
  // drains and the cell FIFO fills. The core of west is reset in that burst.
  // No west client sends again until its remote credit has been read, and
  // the credit must then be 512 rows at every west client.
  localparam int QUEUED_TARGET = 2;

  task automatic core_reset_queued_grants();
    longint start;
    longint reset_end;
    longint quiet_end;
    longint traffic_at;
    bit     ok;
    bit     enabled;
    bring_up();

    phase = "outage";
    u_east_to_west.cut(100 * US, 0);
    u_west_to_east.cut(100 * US, 0);
    #(line_delay_ps + 2 * US);
    for (int i = 0; i < 8; i++)
      queue_frames(1, i, 4, 2112, 2112);
    while (u_east_to_west.down || u_west_to_east.down)
      #(1 * US);
    for (int i = 0; i < 8; i++)
      if (client(1, i).tx_queue.size() != 0)
        fail($sformatf("west client %0d still had %0d frames to send when the line returned", i,
                       client(1, i).tx_queue.size()));

    phase = "resync";
    start = $time;
    enabled = 0;
    while (!enabled && $time - start < 300 * US + 4 * line_delay_ps) begin
      #(100 * NS);
      enabled = `PEEK(1, client_enable) == 8'hff;
    end
    if (!enabled)
      fail("west clients not all enabled 300 us after the line returned");
    note($sformatf("every west client enabled %0.1f us after the line returned", real'($time - start) / real'(US)));

    // The SPI write ends about 10 us later, inside the burst.
    phase = "core reset in the burst";
    for (int i = 0; i < 8; i++) begin
      client(1, i).allow_cut_frames = 1;
      credit_full_at[i] = -1;
    end
    watch_queued_rows = 1;
    fork
      spi_write(1, 15'h0003, 32'h1);
    join_none
    start = $time;
    while (!`PEEK(1, core_rst) && $time - start < 30 * US)
      @(posedge `WEST_CORE_CLK);
    if (!`PEEK(1, core_rst))
      fail("west core reset never seen");
    while (`PEEK(1, core_rst) && $time - start < 60 * US)
      @(posedge `WEST_CORE_CLK);
    reset_end = $time;
    watch_credit_full = 1;
    if (!queued_rows_taken)
      fail("rows queued at the reset were not taken");
    else begin
      string figures;
      figures = "";
      for (int i = 0; i < 8; i++)
        figures = {figures, $sformatf(" %0d", queued_rows_at_reset[i])};
      note($sformatf("rows granted and not yet on the line at the west core reset, clients 0 to 7:%s", figures));
      if (queued_rows_at_reset[QUEUED_TARGET] == 0)
        fail($sformatf("no grant of west client %0d was queued at the reset, so the scenario tests nothing",
                       QUEUED_TARGET));
    end

    // Frames held in west and frames in flight across the reset may be lost,
    // and nothing may arrive twice.
    allow(0, -1, 0, reset_end);
    allow(1, -1, 0, reset_end);
    phase = "Link Reset after the core reset";
    start = $time;
    while (!nothing_in_flight() && $time - start < 400 * US + 4 * line_delay_ps)
      #(1 * US);
    if (!nothing_in_flight())
      fail($sformatf("frames still in flight %0d us after the core reset", ($time - start) / US));
    wait_active(300 * US + 4 * line_delay_ps);

    // No row of a west client is held anywhere, so every remote credit must
    // come back to 512. A client is taken only once enabled, because until it
    // has heard the far end its credit counts from a freed count of 0.
    phase = "remote credit with no traffic";
    note($sformatf("nothing in flight %0.1f us after the reset", real'($time - reset_end) / real'(US)));
    start = $time;
    ok = 0;
    while (!ok && $time - start < 40 * US + 4 * line_delay_ps) begin
      #(1 * US);
      ok = `PEEK(1, client_enable) == 8'hff;
      for (int i = 0; i < 8; i++)
        if (`PEEK(1, remote_credit[i]) != 10'd512)
          ok = 0;
    end
    quiet_end = $time;
    for (int i = 0; i < 8; i++) begin
      note($sformatf("west client %0d: enabled %0b, remote credit %0d rows %0.1f us after the reset, proxy holds %0d of %0d credits, %0d free quota pages, client has %0d frames without R_RDY",
                     i, `PEEK(1, client_enable[i]), `PEEK(1, remote_credit[i]), real'(quiet_end - reset_end) / real'(US),
                     `PEEK(1, held_credit[i]), advertised[1], `PEEK(1, quota_free[i]),
                     client(1, i).outstanding));
      if (`PEEK(1, remote_credit[i]) != 10'd512)
        fail($sformatf("west remote credit of client %0d is %0d rows with nothing in flight %0.1f us after the core reset (%0d rows were queued at the reset)",
                       i, `PEEK(1, remote_credit[i]), real'(quiet_end - reset_end) / real'(US),
                       queued_rows_at_reset[i]));
    end

    phase = "traffic after the credit check";
    traffic_at = $time;
    for (int i = 0; i < 8; i++)
      queue_frames(1, i, 4, 0, 600);
    drain(300 * US + 4 * line_delay_ps);
    check_credit();
    watch_credit_full = 0;
    note($sformatf("west clients sent again %0.1f us after the reset", real'(traffic_at - reset_end) / real'(US)));
    for (int i = 0; i < 8; i++)
      if (credit_full_at[i] < 0)
        note($sformatf("west client %0d: remote credit never read 512 rows after the reset", i));
      else
        note($sformatf("west client %0d: remote credit first read 512 rows %0.1f us after the reset", i,
                       real'(credit_full_at[i] - reset_end) / real'(US)));
  endtask

  // West line_tx's credit_info bundle is held at its value from before a
  // core reset. Once the crossing brings the fresh client 1, the hold ends in
  // the line cycle in which the framer builds that client's credit word, so
  // the bundle first shows fresh in that very cycle. The line is idle and the
  // protocol bounds no crossing delay, so a bundle held a few hundred ns is
  // what a slower handshake could deliver.
  localparam int FRESH_CLIENT = 1;
  localparam int BUNDLE_BITS = 8 * (line_pkg::CREDIT_INFO_BITS + ROWCNT_BITS);

`ifndef TB_NO_PEEK
  // The last rising edge of the SOFT_RESET write is placed this many line
  // cycles before the framer builds the client's word. The crossing loads
  // the fresh bundle about 145 ns after that edge.
  localparam int FRESH_LEAD_CYCLES = 40;

  logic [BUNDLE_BITS-1:0] held_bundle;
  int     fresh_stage = 0;
  longint fresh_arrival = -1;
  longint fresh_release = -1;
  bit     fresh_in_build = 0;

  function automatic bit bundle_fresh(input logic [BUNDLE_BITS-1:0] bundle);
    line_pkg::credit_info_t info;
    info = bundle[FRESH_CLIENT * (line_pkg::CREDIT_INFO_BITS + ROWCNT_BITS) +: line_pkg::CREDIT_INFO_BITS];
    return info.fresh;
  endfunction

  // The crossing would load the fresh client at this edge.
  always @(posedge u_west.line_tx_clk) begin
    if (fresh_stage == 1 && fresh_arrival < 0
        && u_west.u_line_tx.u_info.req_sync[1] != u_west.u_line_tx.u_info.ack
        && bundle_fresh(u_west.u_line_tx.u_info.hold))
      fresh_arrival = $time;
    if (fresh_stage == 2) begin
      fresh_in_build = u_west.u_line_tx.u_framer.credit_packed[FRESH_CLIENT].fresh
                       && u_west.u_line_tx.u_framer.credit_client_1 == 8'(1 << FRESH_CLIENT);
      fresh_stage = 3;
    end
  end

  // The held value follows the holding register from the middle of the
  // build cycle, and the force ends one cycle later. Released, the bundle
  // keeps that value until the crossing loads it again.
  always @(negedge u_west.line_tx_clk) begin
    if (fresh_stage == 1 && fresh_arrival >= 0
        && u_west.u_line_tx.u_framer.credit_client_1 == 8'(1 << FRESH_CLIENT)) begin
      held_bundle = u_west.u_line_tx.u_info.hold;
      fresh_release = $time;
      fresh_stage = 2;
    end else if (fresh_stage == 3) begin
      release u_west.u_line_tx.info_line;
      fresh_stage = 4;
    end
  end

  // West client 1 sends frame 0 (its LS_ACC) and frame 1 before the reset,
  // so west line_tx has top 2 for it, and frames A, B and C after it, which
  // must all reach east client 1 in order. The reset image's first fresh
  // word of the client must carry 1023, the una - 1 of its new life.
  task automatic core_reset_fresh_word();
    fc_frame earlier;
    fc_frame frames [3];
    string   names [3] = '{"A", "B", "C"};
    int      top_before;
    int      lr_before;
    int      rrdy_before;
    longint  start;
    longint  reset_end;
    bring_up();

    phase = "frame before the reset";
    earlier = data_frame(1, FRESH_CLIENT, 200);
    client(1, FRESH_CLIENT).send(earlier);
    drain(100 * US + 4 * line_delay_ps);
    top_before = (u_west_to_east.last_sequence[FRESH_CLIENT] + 1) % 1024;
    note($sformatf("west line_tx top of client %0d before the reset: %0d", FRESH_CLIENT, top_before));
    if (u_west_to_east.last_sequence[FRESH_CLIENT] < 0 || top_before == 0)
      fail("the client's top before the reset is that of the new life, so the scenario tests nothing");

    phase = "core reset with the bundle held";
    lr_before = client(1, FRESH_CLIENT).lr_received;
    u_west_to_east.first_fresh_seq[FRESH_CLIENT] = -1;
    held_bundle = u_west.u_line_tx.info_line;
    force u_west.u_line_tx.info_line = held_bundle;
    fresh_stage = 1;
    u_west_spi.hold_last_edge = 1;
    fork
      spi_write(1, 15'h0003, 32'h1);
    join_none
    wait (u_west_spi.holding);
    do
      @(posedge u_west.line_tx_clk);
    while (u_west.u_line_tx.u_framer.position[7:0] != 8'(32 * FRESH_CLIENT + 32 - FRESH_LEAD_CYCLES));
    u_west_spi.hold_last_edge = 0;
    start = $time;
    while (fresh_stage != 4 && $time - start < 10 * US)
      #(10 * NS);
    while (`PEEK(1, core_rst) && $time - start < 20 * US)
      #(10 * NS);
    reset_end = $time;
    if (fresh_stage != 4) begin
      fail("the bundle hold never ended");
      fresh_stage = 0;
      release u_west.u_line_tx.info_line;
    end else
      note($sformatf("bundle held %0.3f us past the crossing's load of the fresh client %0d, sclk's last edge %0.3f us before the release",
                     real'(fresh_release - fresh_arrival) / real'(US), FRESH_CLIENT,
                     real'(fresh_release - start) / real'(US)));
    if (!fresh_in_build)
      fail($sformatf("the framer did not show client %0d fresh in the cycle it built its word, so the scenario tests nothing",
                     FRESH_CLIENT));
    if (fresh_release - fresh_arrival > 500 * NS)
      fail($sformatf("the bundle was held %0d ns past its load, more than a slower crossing gives",
                     (fresh_release - fresh_arrival) / NS));

    phase = "Link Reset after the core reset";
    start = $time;
    while ((client(1, FRESH_CLIENT).lr_received == lr_before || client(1, FRESH_CLIENT).state != PS_ACTIVE)
           && $time - start < 25 * US + 4 * line_delay_ps)
      #(500 * NS);
    if (client(1, FRESH_CLIENT).lr_received == lr_before)
      fail($sformatf("west client %0d: no Link Reset from the image after the core reset", FRESH_CLIENT));
    wait_active(300 * US + 4 * line_delay_ps);

    phase = "frames A, B and C";
    rrdy_before = client(1, FRESH_CLIENT).rrdy_received;
    foreach (frames[k]) begin
      frames[k] = data_frame(1, FRESH_CLIENT, 200);
      client(1, FRESH_CLIENT).send(frames[k]);
    end
    drain(300 * US + 4 * line_delay_ps);
    if (u_west_to_east.first_fresh_seq[FRESH_CLIENT] != 1023)
      fail($sformatf("west's first fresh credit word of client %0d after the core reset carried tx_seq %0d, not 1023",
                     FRESH_CLIENT, u_west_to_east.first_fresh_seq[FRESH_CLIENT]));
    if (client(1, FRESH_CLIENT).rrdy_received - rrdy_before != 3)
      fail($sformatf("west client %0d received %0d R_RDY for frames A, B and C", FRESH_CLIENT,
                     client(1, FRESH_CLIENT).rrdy_received - rrdy_before));
    foreach (frames[k])
      if (frames[k].delivered_time == 0)
        fail($sformatf("frame %s (%08h) of west client %0d, sent %0.1f us after the core reset, never reached east",
                       names[k], frames[k].id, FRESH_CLIENT,
                       real'(frames[k].sent_time - reset_end) / real'(US)));
    check_credit();
  endtask
`else
  task automatic core_reset_fresh_word();
    fail("core_reset_fresh_word holds a bundle inside the image and needs the peeks");
  endtask
`endif

  // This runs in a process of its own, as the reset scenarios do.
  string core_reset_name;
  bit    core_reset_scenario_start = 0;
  bit    core_reset_scenario_done = 0;

  task automatic run_core_reset_scenario(input string name);
    core_reset_name = name;
    core_reset_scenario_start = 1;
    wait (core_reset_scenario_done);
  endtask

  initial begin
    wait (core_reset_scenario_start);
    if (core_reset_name == "core_reset_fresh_word")
      core_reset_fresh_word();
    else
      core_reset_queued_grants();
    core_reset_scenario_done = 1;
  end
