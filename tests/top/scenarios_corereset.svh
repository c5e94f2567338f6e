// Core reset of one image with grants queued between its scheduler and the line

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

  // This runs in a process of its own, as the reset scenarios do.
  bit core_reset_scenario_start = 0;
  bit core_reset_scenario_done = 0;

  task automatic run_core_reset_scenario();
    core_reset_scenario_start = 1;
    wait (core_reset_scenario_done);
  endtask

  initial begin
    wait (core_reset_scenario_start);
    core_reset_queued_grants();
    core_reset_scenario_done = 1;
  end
