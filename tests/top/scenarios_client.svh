// Client events at both images, each of which may affect only its own client,
// and resets that meet another reset or a line loss

  task automatic pulse_west_reset();
    west_rst_n = 1'b0;
    #(2 * US);
    west_rst_n = 1'b1;
  endtask

  // West is reset again as soon as the east answers of the first reset are on
  // the line toward it, so that they arrive after the second one.
  task automatic reset_twice();
    longint start;
    int answers;
    bring_up();
    phase = "traffic";
    set_stalls(20, 10);
    queue_all(full_length ? 200 : 25, 0, 600);
    for (int i = 0; i < 8; i++)
      client(1, i).allow_cut_frames = 1;
    #(30 * US);

    phase = "first west reset";
    answers = u_east_to_west.far_fresh_words;
    pulse_west_reset();
    start = $time;
    while (u_east_to_west.far_fresh_words == answers && $time - start < 300 * US + 4 * line_delay_ps)
      #(2 * NS);
    if (u_east_to_west.far_fresh_words == answers)
      fail("east never answered the first west reset");
    else
      note($sformatf("east answers the first reset %0d ns after it ended, west is reset again",
                     ($time - start) / NS));

    phase = "second west reset";
    pulse_west_reset();
    allow(0, -1, 0, $time);
    allow(1, -1, 0, $time);
    traffic_after_reset();
  endtask

  // the line is cut, west is reset while it is down, then the line returns
  task automatic reset_during_line_loss();
    bring_up();
    phase = "traffic";
    set_stalls(20, 10);
    queue_all(full_length ? 200 : 25, 0, 600);
    for (int i = 0; i < 8; i++)
      client(1, i).allow_cut_frames = 1;
    #(30 * US);

    phase = "line cut";
    u_east_to_west.cut(60 * US, 0);
    u_west_to_east.cut(60 * US, 0);
    #(20 * US);
    phase = "west reset with the line down";
    pulse_west_reset();
    allow(0, -1, 0, $time);
    allow(1, -1, 0, $time);
    while (u_east_to_west.down || u_west_to_east.down)
      #(1 * US);
    phase = "line back";
    traffic_after_reset();
  endtask

  // Every stream is measured from the SOF of its first frame in the window
  // to the SOF of its last, against the wire time of the frames between
  // (SOF, EOF and six Idles around each), so a window of a few frames is
  // not rounded to whole frames.
  localparam real CLIENT_BYTES_PER_US = 106.25;
  localparam real LEAST_SHARE = 0.90;

  task automatic busy_clients(input int count);
    set_stalls(6, 0);
    queue_all(count, 400, 800);
  endtask

  function automatic void check_rates(input longint start, input longint stop, input int east_client,
                                      input int west_client);
    for (int source = 0; source < 2; source++)
      for (int i = 0; i < 8; i++) begin
        int frames;
        longint first_sof;
        longint last_sof;
        real wire_us;
        real share;
        // +plant=rates checks the clients of the event too, which must fail
        if ((i == east_client || i == west_client) && plant != "rates")
          continue;
        frames = 0;
        wire_us = 0.0;
        first_sof = 0;
        last_sof = 0;
        foreach (delivery_times[source][i][k]) begin
          longint at;
          at = delivery_times[source][i][k];
          if (at < start || at > stop)
            continue;
          if (frames > 0)
            wire_us += real'(delivery_bytes[source][i][k - 1] + 32) / CLIENT_BYTES_PER_US;
          else
            first_sof = at;
          last_sof = at;
          frames++;
        end
        if (frames < 3) begin
          fail($sformatf("%s client %0d delivered %0d frames in %0d us", image_name(source), i, frames,
                         (stop - start) / US));
          continue;
        end
        share = wire_us * real'(US) / real'(last_sof - first_sof);
        if (share < LEAST_SHARE)
          fail($sformatf("%s client %0d used %0.3f of its link, below %0.2f", image_name(source), i, share,
                         LEAST_SHARE));
        else if (i == 0)
          note($sformatf("%s client 0 used %0.3f of its link", image_name(source), share));
      end
  endfunction

  // SPI counters of one client
  task automatic read_client_counter(input int image, input int index, input int counter, output int value);
    logic [31:0] data;
    spi_read(image, 15'h0100 + 15'(16 * index + counter), data);
    value = int'(data);
  endtask

  // client_rx_los for 5 us in mid-frame at east client 1 and west client 4
  task automatic client_los();
    longint start;
    bring_up();
    phase = "traffic";
    busy_clients(full_length ? 200 : 30);
    client(0, 1).los_time_ps = 5 * US;
    client(1, 4).los_time_ps = 5 * US;
    #(20 * US);

    phase = "loss of signal";
    start = $time;
    client(0, 1).los_at_word = 20;
    client(1, 4).los_at_word = 20;
    while (client(0, 1).los_at_word >= 0 || client(1, 4).los_at_word >= 0 || client(0, 1).signal_lost
           || client(1, 4).signal_lost)
      #(100 * NS);
    note($sformatf("signal back at east client 1 and west client 4, %0d and %0d frames cut", aborted[0][1],
                   aborted[1][4]));
    if (aborted[0][1] == 0 || aborted[1][4] == 0)
      fail("the loss of signal cut no frame");
    #(40 * US);
    check_rates(start, $time, 1, 4);

    // R_RDY sent and frames started during the loss never reached the image,
    // so both clients recover their credit with a Link Reset, as an N_Port
    // does when its credit runs dry.
    phase = "Link Reset after the loss of signal";
    client(0, 1).do_link_reset = 1;
    client(1, 4).do_link_reset = 1;
    #(5 * US);
    wait_active(200 * US);
    queue_frames(0, 1, 5, 0, 300);
    queue_frames(1, 4, 5, 0, 300);
    drain(300 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // east client 2 sends NOS and west client 5 OLS between two of its frames
  task automatic client_nos_ols();
    longint start;
    bring_up();
    phase = "traffic";
    busy_clients(full_length ? 200 : 30);
    client(0, 2).allow_cut_frames = 1;
    client(1, 5).allow_cut_frames = 1;
    #(20 * US);

    phase = "NOS and OLS";
    start = $time;
    client(0, 2).do_nos = 1;
    client(1, 5).do_offline = 1;
    #(50 * US);
    check_rates(start, $time, 2, 5);

    phase = "links back";
    wait_active(200 * US);
    queue_frames(0, 2, 5, 0, 300);
    queue_frames(1, 5, 5, 0, 300);
    drain(300 * US + 4 * line_delay_ps);
    check_credit();
    note($sformatf("east client 2 came back %0d times, west client 5 %0d times", client(0, 2).active_count,
                   client(1, 5).active_count));
    if (client(0, 2).active_count < 2 || client(1, 5).active_count < 2)
      fail("a client that sent NOS or OLS did not go through link initialization again");
  endtask

  // East client 3 never sends FLOGI and west client 6 never answers one. Both
  // still receive frames, at one credit, and the others run.
  task automatic client_no_login();
    longint start;
    bit done;
    power_on();
    phase = "login";
    client(1, 6).answer_login = 0;
    for (int i = 0; i < 8; i++)
      if (i != 3)
        client(0, i).send(login_frame(0, i, 0, client(0, i).own_credit));
    start = $time;
    done = 0;
    while (!done && $time - start < 100 * US + 4 * line_delay_ps) begin
      #(1 * US);
      done = 1;
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (i != 3 && !(image == 0 && i == 6) && !client(image, i).login_received)
            done = 0;
    end
    if (!done)
      fail("login exchange of the other clients did not complete");

    phase = "traffic";
    busy_clients(full_length ? 200 : 30);
    clients[0][3].tx_queue.delete();
    clients[1][6].tx_queue.delete();
    #(20 * US);
    start = $time;
    #(50 * US);
    check_rates(start, $time, 3, 6);
    if (`PEEK(0, client_bb_credit[3]) != 8'd1 || `PEEK(1, client_bb_credit[6]) != 8'd1)
      fail($sformatf("snooped BB_Credit of the clients without login is %0d and %0d, not 1",
                     `PEEK(0, client_bb_credit[3]), `PEEK(1, client_bb_credit[6])));
    drain(600 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // Its queue sent, or left waiting for the R_RDYs that its overrun cost it,
  // which only a Link Reset gives back.
  function automatic bit violator_done(input int image, input int index);
    client_control c;
    c = client(image, index);
    return c.tx_queue.size() == 0
           || (c.outstanding >= c.image_credit && $time - c.last_rrdy >= 20 * US);
  endfunction

  // A client sends two frames beyond its credit once its proxy has stopped
  // granting. West client 2 and east client 5 first lower their own credit
  // to 1 by PLOGI and then hold their R_RDY, so that the far egress, remote
  // credit and quota of the violating client fill. The PLOGI gives each
  // violator a login credit of 1 too, which its proxy takes at a Link Reset.
  task automatic credit_violation();
    int violator[2][2] = '{'{0, 2}, '{1, 5}};
    int counts[2][8];
    longint start;
    bit stalled;
    bring_up();

    phase = "own credit 1";
    for (int k = 0; k < 2; k++) begin
      int image;
      int index;
      image = 1 - violator[k][0];
      index = violator[k][1];
      client(image, index).own_credit = 1;
      client(image, index).send(login_frame(image, index, 0, 1, 8'h03));
    end
    #(20 * US);

    // The proxies take the lower login credit at the next link initialization.
    for (int k = 0; k < 2; k++)
      client(violator[k][0], violator[k][1]).do_link_reset = 1;
    #(5 * US);
    wait_active(100 * US + 4 * line_delay_ps);

    phase = "traffic";
    busy_clients(full_length ? 200 : 30);
    for (int k = 0; k < 2; k++) begin
      clients[violator[k][0]][violator[k][1]].tx_queue.delete();
      queue_frames(violator[k][0], violator[k][1], 16, 2112, 2112);
      client(1 - violator[k][0], violator[k][1]).hold_rrdy_until = $time + 2000 * US;
    end

    // stalled: all credit in use and no R_RDY for 10 us
    start = $time;
    stalled = 0;
    while (!stalled && $time - start < 600 * US) begin
      #(10 * US);
      stalled = 1;
      for (int k = 0; k < 2; k++) begin
        client_control c;
        c = client(violator[k][0], violator[k][1]);
        if (c.outstanding < c.image_credit || $time - c.last_rrdy < 10 * US)
          stalled = 0;
      end
    end
    if (!stalled)
      fail("the violating clients were never stalled");
    note($sformatf("violating clients stalled %0d us after they started", ($time - start) / US));

    // the others have long run dry by now
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (i != 2 && i != 5)
          queue_frames(image, i, 12, 400, 800);
    #(10 * US);

    phase = "credit violation";
    start = $time;
    for (int k = 0; k < 2; k++)
      client(violator[k][0], violator[k][1]).credit_overrun = 2;
    #(40 * US);
    check_rates(start, $time, 2, 5);
    for (int k = 0; k < 2; k++)
      client(1 - violator[k][0], violator[k][1]).hold_rrdy_until = $time;

    phase = "counters and drain";
    fork
      for (int i = 0; i < 8; i++)
        read_client_counter(0, i, 4, counts[0][i]);
      for (int i = 0; i < 8; i++)
        read_client_counter(1, i, 4, counts[1][i]);
      while (!(violator_done(0, 2) && violator_done(1, 5)) && $time - start < 800 * US)
        #(5 * US);
    join
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        int want;
        want = (image == 0 && i == 2) || (image == 1 && i == 5) ? 2 : 0;
        if (counts[image][i] != want)
          fail($sformatf("%s credit violation counter of client %0d reads %0d, not %0d", image_name(image), i,
                         counts[image][i], want));
      end
    note($sformatf("credit violations counted: east client 2 %0d, west client 5 %0d", counts[0][2],
                   counts[1][5]));

    // The proxy answers only the frames within the violator's credit, so each
    // violator is short of an R_RDY for every overrun frame until a Link Reset
    // re-bases its credit.
    #(100 * US);
    for (int k = 0; k < 2; k++)
      client(violator[k][0], violator[k][1]).do_link_reset = 1;
    #(5 * US);
    wait_active(200 * US);
    drain(600 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // the clocks of east client 5 and west client 2 stop in mid-frame for good
  task automatic client_clock_lost();
    longint start;
    logic [31:0] status[2];
    bring_up();
    phase = "traffic";
    busy_clients(full_length ? 200 : 30);
    #(20 * US);

    phase = "clocks stopped";
    client(0, 5).stop_time_ps = 100_000 * US;
    client(1, 2).stop_time_ps = 100_000 * US;
    client(0, 5).stop_at_word = 12;
    client(1, 2).stop_at_word = 12;
    while (!client(0, 5).clock_stopped || !client(1, 2).clock_stopped)
      #(100 * NS);
    left_out[0][5] = 1;
    left_out[1][2] = 1;
    #(5 * US);
    start = $time;
    #(50 * US);
    check_rates(start, $time, 5, 2);

    fork
      spi_read(0, 15'h0004, status[0]);
      spi_read(1, 15'h0004, status[1]);
    join
    if (status[0][31:24] != 8'b0010_0000 || status[1][31:24] != 8'b0000_0100)
      fail($sformatf("STATUS shows lost clocks %08b at east and %08b at west", status[0][31:24],
                     status[1][31:24]));
    drain(300 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // These scenarios run in a process of their own, which Verilator compiles
  // as a separate function. Inlined into the main one they doubled its build
  // time.
  string client_scenario_name;
  bit    client_scenario_start = 0;
  bit    client_scenario_done = 0;

  task automatic run_client_scenario(input string name);
    client_scenario_name = name;
    client_scenario_start = 1;
    wait (client_scenario_done);
  endtask

  initial begin
    wait (client_scenario_start);
    case (client_scenario_name)
      "reset_twice":            reset_twice();
      "reset_during_line_loss": reset_during_line_loss();
      "client_los":        client_los();
      "client_nos_ols":    client_nos_ols();
      "client_no_login":   client_no_login();
      "credit_violation":  credit_violation();
      "client_clock_lost": client_clock_lost();
      default:             fail($sformatf("unknown client scenario %s", client_scenario_name));
    endcase
    client_scenario_done = 1;
  end
