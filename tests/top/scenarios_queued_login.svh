// A login frame that waits in the egress buffer across the client's Link Reset

  // East client 5 logs in with BB_Credit 2 and is given 6 by the LS_ACC of
  // west client 5. While east client 5 withholds R_RDY, west client 5 sends
  // a short and a largest frame, which the client takes on its two credits,
  // then a largest frame and a PLOGI with 2, which wait in the east egress
  // buffer. East client 5 then runs a Link Reset. The PLOGI has not reached
  // it, so it still holds 6 and the proxy must load 6. The client sends on
  // that credit while grants are held, and every frame must be answered
  // once they resume, even though the PLOGI arrives in the meantime.
  int queued_client = 5;

  fc_frame queued_plogi;

  task automatic queued_login_start();
    int     east_own[8] = '{8, 8, 8, 8, 8, 2, 8, 8};
    int     west_own[8] = '{8, 8, 8, 8, 8, 6, 8, 8};
    longint start;
    power_on();
    login_own(east_own, west_own);
    check_login_credit(0, queued_client, 6, 6);
    check_login_credit(1, queued_client, 6, 2);

    phase = "PLOGI queued toward east client 5";
    client(0, queued_client).hold_rrdy_until = 100_000 * US;
    client(1, queued_client).send(data_frame(1, queued_client, 52));
    client(1, queued_client).send(data_frame(1, queued_client, 2112));
    client(1, queued_client).send(data_frame(1, queued_client, 2112));
    queued_plogi = login_frame(1, queued_client, 0, 2, 8'h03);
    client(1, queued_client).send(queued_plogi);
    start = $time;
    while (queued_plogi.sent_time == 0 && $time - start < 200 * US)
      #(1 * US);
    if (queued_plogi.sent_time == 0) begin
      fail("west client 5 did not send its PLOGI within 200 us");
      return;
    end
    #(line_delay_ps + 15 * US);
  endtask

  // The largest frame (134 rows) and the PLOGI (9 rows) must both wait in
  // the egress buffer. It hands a row or two to its slice, so it holds more
  // rows than the largest frame alone, but not all 143.
  task automatic queued_login_reset();
    logic [7:0] east_client[2] = '{8'h20, 8'h00};
    int         rows;
    rows = int'(`PEEK(0, eg_rows_used[queued_client]));
    note($sformatf("east client 5 holds %0d frames, its egress buffer %0d rows, login_credit %0d",
                   client(0, queued_client).rx_held, rows, `PEEK(0, login_credit[queued_client])));
    if (client(0, queued_client).rx_held != 2 || rows <= 134 || queued_plogi.delivered_time != 0)
      fail("the largest frame and the PLOGI are not both queued toward east client 5, so the scenario tests nothing");

    phase = "Link Reset of east client 5";
    link_reset_clients(east_client);
    check_held(0, queued_client, 6, "after its Link Reset with the PLOGI still queued");
    client(0, queued_client).hold_rrdy_until = 0;
  endtask

  task automatic wait_queued_plogi(input longint timeout_ps);
    longint start;
    start = $time;
    while (queued_plogi.delivered_time == 0 && $time - start < timeout_ps)
      #(100 * NS);
    if (queued_plogi.delivered_time == 0)
      fail($sformatf("the PLOGI did not reach east client 5 within %0d us", timeout_ps / US));
    else
      note($sformatf("PLOGI delivered, east client 5 now holds %0d credits and has %0d frames without an R_RDY",
                     client(0, queued_client).image_credit, client(0, queued_client).outstanding));
  endtask

  // Every frame that the client sent since its Link Reset gets exactly one
  // R_RDY, and neither image counts a credit violation.
  task automatic queued_login_finish(input int rrdy_before, input int sent_before);
    int sent;
    int answered;
    drain(400 * US + 4 * line_delay_ps);
    sent = client(0, queued_client).frames_sent - sent_before;
    answered = client(0, queued_client).rrdy_received - rrdy_before;
    if (answered != sent || client(0, queued_client).outstanding != 0)
      fail($sformatf("east client 5 received %0d R_RDY for the %0d frames it sent since its Link Reset", answered,
                     sent));
    else
      note($sformatf("east client 5 received %0d R_RDY for its %0d frames", answered, sent));
    fork
      check_no_violations(0);
      check_no_violations(1);
    join
    read_expect(0, 15'h010A + 15'(16 * queued_client), 32'hf, 32'd6, "held credit of client 5");
    check_credit();
  endtask

  // Both line directions go down with line_los right after the Link Reset,
  // and east client 5 sends four frames before the PLOGI reaches it.
  task automatic queued_login_outage();
    int     rrdy_before;
    int     sent_before;
    longint start;
    queued_login_start();
    queued_login_reset();

    phase = "line cut, four frames from east client 5";
    u_east_to_west.cut(80 * US, 0);
    u_west_to_east.cut(80 * US, 0);
    start = $time;
    while ((`PEEK(0, line_up) || `PEEK(1, line_up)) && $time - start < 10 * US)
      #(100 * NS);
    if (`PEEK(0, line_up) || `PEEK(1, line_up))
      fail("line still up 10 us after the cut");
    rrdy_before = client(0, queued_client).rrdy_received;
    sent_before = client(0, queued_client).frames_sent;
    queue_frames(0, queued_client, 4, 52, 52);
    wait_queued_plogi(60 * US);
    if (client(0, queued_client).frames_sent - sent_before != 4 || client(0, queued_client).outstanding != 4)
      fail($sformatf("east client 5 sent %0d frames and has %0d without an R_RDY when the PLOGI arrives, not 4, so the scenario tests nothing",
                     client(0, queued_client).frames_sent - sent_before, client(0, queued_client).outstanding));
    if (!u_east_to_west.down || !u_west_to_east.down)
      fail("the line came back before the PLOGI reached east client 5");

    phase = "line back";
    while (u_east_to_west.down || u_west_to_east.down)
      #(1 * US);
    queued_login_finish(rrdy_before, sent_before);
  endtask

  // West client 5 withholds R_RDY while east client 5 sends largest frames
  // and then short ones, until the west egress buffer is full and the frame
  // rule holds the grants of east client 5. The Link Reset then comes with
  // the line up, and the client sends on its credit of 6 behind the full
  // far egress before the PLOGI reaches it.
  task automatic queued_login_far_full();
    int     rrdy_before;
    int     sent_before;
    int     grants_seen;
    longint start;
    longint quiet_since;
    bit     stalled;
    queued_login_start();

    phase = "west egress of client 5 filling";
    client(1, queued_client).hold_rrdy_until = 100_000 * US;
    queue_frames(0, queued_client, 9, 2112, 2112);
    start = $time;
    quiet_since = $time;
    grants_seen = int'(`PEEK(0, grant_count[queued_client]));
    stalled = 0;
    while (!stalled && $time - start < 600 * US) begin
      #(1 * US);
      if (client(0, queued_client).tx_queue.size() < 3)
        client(0, queued_client).send(data_frame(0, queued_client, 52));
      if (int'(`PEEK(0, grant_count[queued_client])) != grants_seen) begin
        grants_seen = int'(`PEEK(0, grant_count[queued_client]));
        quiet_since = $time;
      end
      stalled = client(0, queued_client).outstanding >= client(0, queued_client).image_credit
                && `PEEK(0, remote_credit[queued_client]) < 10'd134 && $time - quiet_since >= 20 * US;
    end
    if (!stalled) begin
      fail($sformatf("the grants of east client 5 were not held by its full far egress after %0d us (%0d frames without an R_RDY, %0d rows of remote credit)",
                     ($time - start) / US, client(0, queued_client).outstanding,
                     `PEEK(0, remote_credit[queued_client])));
      return;
    end
    note($sformatf("east client 5 stalled after %0d us: %0d frames without an R_RDY, held %0d, %0d unsent frames, %0d rows of remote credit",
                   ($time - start) / US, client(0, queued_client).outstanding, `PEEK(0, held_credit[queued_client]),
                   `PEEK(0, unsent_frames[queued_client]), `PEEK(0, remote_credit[queued_client])));
    clients[0][queued_client].tx_queue.delete();
    queued_login_reset();

    phase = "eight frames from east client 5 behind the full far egress";
    rrdy_before = client(0, queued_client).rrdy_received;
    sent_before = client(0, queued_client).frames_sent;
    queue_frames(0, queued_client, 8, 52, 52);
    wait_queued_plogi(60 * US);
    if (client(0, queued_client).outstanding <= 2)
      fail($sformatf("east client 5 has %0d frames without an R_RDY when the PLOGI arrives, so the scenario tests nothing",
                     client(0, queued_client).outstanding));

    phase = "west client 5 returns R_RDY";
    client(1, queued_client).hold_rrdy_until = $time;
    queued_login_finish(rrdy_before, sent_before);
  endtask

  // in a process of their own, as the credit life scenarios
  string queued_login_name;
  bit    queued_login_go = 0;
  bit    queued_login_done = 0;

  task automatic run_queued_login_scenario(input string name);
    queued_login_name = name;
    queued_login_go = 1;
    wait (queued_login_done);
  endtask

  initial begin
    wait (queued_login_go);
    case (queued_login_name)
      "queued_login_outage":   queued_login_outage();
      "queued_login_far_full": queued_login_far_full();
      default:                 fail($sformatf("unknown scenario %s", queued_login_name));
    endcase
    queued_login_done = 1;
  end
