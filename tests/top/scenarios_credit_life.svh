// Credit of each client link life, from the login frames sent to the client

  localparam longint STALL_QUIET_PS = 45 * US;
  localparam longint LARGEST_FRAME_PS = 22 * US;

  // ADVERTISED written at both images once their cores are out of reset and
  // before the line is up, so that no link has initialized with another value
  task automatic power_on_advertised(input int east_value, input int west_value);
    longint released;
    phase = "power-on";
    east_rst_n = 1'b0;
    west_rst_n = 1'b0;
    #(2 * US);
    east_rst_n = 1'b1;
    west_rst_n = 1'b1;
    released = $time;
    while ((`PEEK(0, core_rst) || `PEEK(1, core_rst)) && $time - released < 100 * US)
      #(100 * NS);
    if (`PEEK(0, core_rst) || `PEEK(1, core_rst))
      fail("core still in reset 100 us after rst_n rose");

    phase = "ADVERTISED before the line is up";
    fork
      spi_write(0, 15'h0007, 32'(east_value));
      spi_write(1, 15'h0007, 32'(west_value));
    join
    if (`PEEK(0, line_up) || `PEEK(1, line_up))
      fail("the line was up before ADVERTISED was written");
    advertised[0] = east_value;
    advertised[1] = west_value;

    phase = "link bring-up";
    wait_active(400 * US + 4 * line_delay_ps);
  endtask

  // FLOGI from each east client and LS_ACC from each west client, each with
  // its own BB_Credit
  task automatic login_own(input int east_own[8], input int west_own[8]);
    longint start;
    bit done;
    phase = "login";
    for (int i = 0; i < 8; i++) begin
      client(0, i).own_credit = east_own[i];
      client(1, i).own_credit = west_own[i];
      client(0, i).send(login_frame(0, i, 0, east_own[i]));
    end
    start = $time;
    done = 0;
    while (!done && $time - start < 100 * US + 4 * line_delay_ps) begin
      #(1 * US);
      done = 1;
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (!client(image, i).login_received || !client(image, i).idle())
            done = 0;
    end
    if (!done) begin
      fail("login exchange did not complete");
      report_images();
    end
  endtask

  function automatic int login_credit(input int advertised_value, input int far_own);
    int value;
    value = far_own < advertised_value ? far_own : advertised_value;
    return value < 1 ? 1 : value;
  endfunction

  // the BB_Credit of the latest login frame that each client received
  function automatic void check_login_credit(input int image, input int index, input int advertised_value,
                                             input int far_own);
    int want;
    want = login_credit(advertised_value, far_own);
    if (client(image, index).image_credit != want)
      fail($sformatf("%s received login BB_Credit %0d, expected %0d (ADVERTISED %0d, far client's own %0d)",
                     client(image, index).name(), client(image, index).image_credit, want, advertised_value,
                     far_own));
  endfunction

  function automatic bit answered(input int image, input int index);
    return client(image, index).tx_queue.size() == 0 && client(image, index).outstanding == 0;
  endfunction

  // every frame that the chosen clients sent has had its R_RDY
  task automatic wait_answered(input longint timeout_ps, input logic [7:0] chosen[2], input string when,
                               output bit ok);
    longint start;
    start = $time;
    ok = 0;
    while (!ok && $time - start < timeout_ps) begin
      #(1 * US);
      ok = 1;
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (chosen[image][i] && !answered(image, i))
            ok = 0;
    end
    if (ok)
      return;
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (chosen[image][i] && !answered(image, i))
          fail($sformatf("%s has %0d frames without an R_RDY and %0d unsent %0d us after %s (BB_Credit %0d, proxy holds %0d)",
                         client(image, i).name(), client(image, i).outstanding, client(image, i).tx_queue.size(),
                         timeout_ps / US, when, client(image, i).image_credit, `PEEK(image, held_credit[i])));
  endtask

  task automatic check_held(input int image, input int index, input int expected, input string when);
    if (`PEEK(image, held_credit[index]) != 4'(expected))
      fail($sformatf("%s proxy %0d holds %0d credits %s, expected %0d", image_name(image), index,
                     `PEEK(image, held_credit[index]), when, expected));
  endtask

  task automatic check_no_violations(input int image);
    for (int i = 0; i < 8; i++)
      read_expect(image, 15'h0104 + 15'(16 * i), 32'hffff_ffff, 32'd0,
                  $sformatf("credit violations of client %0d", i));
  endtask

  // Link Reset of the chosen clients, which must be Active again within 25 us
  task automatic link_reset_clients(input logic [7:0] chosen[2]);
    int     active_before[2][8];
    longint start;
    bit     back;
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (chosen[image][i]) begin
          active_before[image][i] = client(image, i).active_count;
          client(image, i).do_link_reset = 1;
        end
    start = $time;
    back = 0;
    while (!back && $time - start < 25 * US) begin
      #(100 * NS);
      back = 1;
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (chosen[image][i] && (client(image, i).active_count == active_before[image][i]
                                   || client(image, i).state != PS_ACTIVE))
            back = 0;
    end
    if (!back)
      fail($sformatf("links not through their Link Reset within 25 us (%s)", link_states()));

    // A client is Active once it sees our Idles, and the port only once it
    // sees the client's, which then cross into core to the proxy.
    #(2 * US);
  endtask

  // ADVERTISED raised with no frame outstanding

  // Both images advertise 2 from power-on, so every client logs in with 2.
  // A host write of 5 must give no client an R_RDY, because a new value
  // reaches a client only through its next login frames. After a Link Reset
  // and a PLOGI carrying 5, each client must be able to send five frames on
  // a cut line with no credit violation counted.
  task automatic advertised_raised();
    int          own[8] = '{8, 8, 8, 8, 8, 8, 8, 8};
    int          rrdy_before[2][8];
    int          sent_before[2][8];
    logic [7:0]  everyone[2] = '{8'hff, 8'hff};
    bit          ok;
    longint      start;

    power_on_advertised(2, 2);
    login_own(own, own);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        check_login_credit(image, i, 2, 8);

    phase = "three frames at 2 credits";
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        rrdy_before[image][i] = client(image, i).rrdy_received;
        queue_frames(image, i, 3, 100, 300);
      end
    wait_answered(100 * US + 4 * line_delay_ps, everyone, "three frames were queued", ok);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (client(image, i).rrdy_received - rrdy_before[image][i] != 3)
          fail($sformatf("%s received %0d R_RDY for its three frames", client(image, i).name(),
                         client(image, i).rrdy_received - rrdy_before[image][i]));

    phase = "ADVERTISED raised to 5";
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        rrdy_before[image][i] = client(image, i).rrdy_received;
    fork
      spi_write(0, 15'h0007, 32'd5);
      spi_write(1, 15'h0007, 32'd5);
    join
    advertised[0] = 5;
    advertised[1] = 5;
    #(10 * US);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (client(image, i).rrdy_received != rrdy_before[image][i])
          fail($sformatf("%s received %0d R_RDY with no frame outstanding within 10 us of ADVERTISED raised to 5",
                         client(image, i).name(), client(image, i).rrdy_received - rrdy_before[image][i]));

    phase = "traffic at 2 credits";
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        rrdy_before[image][i] = client(image, i).rrdy_received;
        sent_before[image][i] = client(image, i).frames_sent;
        client(image, i).rrdy_delay_max = 40;
      end
    queue_all(10, 0, 400);
    drain(200 * US + 4 * line_delay_ps);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        client(image, i).rrdy_delay_max = 0;
        if (client(image, i).rrdy_received - rrdy_before[image][i]
            != client(image, i).frames_sent - sent_before[image][i])
          fail($sformatf("%s received %0d R_RDY for %0d frames at 2 credits", client(image, i).name(),
                         client(image, i).rrdy_received - rrdy_before[image][i],
                         client(image, i).frames_sent - sent_before[image][i]));
      end

    // The PLOGI and its LS_ACC give each client 5, and the proxy must raise
    // its count as that frame leaves, before the client can use the credit.
    phase = "Link Reset and PLOGI at 5";
    link_reset_clients(everyone);
    for (int i = 0; i < 8; i++)
      client(0, i).send(login_frame(0, i, 0, 8, 8'h03));
    start = $time;
    ok = 0;
    while (!ok && $time - start < 100 * US + 4 * line_delay_ps) begin
      #(1 * US);
      ok = 1;
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (client(image, i).image_credit != 5 || !client(image, i).idle())
            ok = 0;
    end
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        check_login_credit(image, i, 5, 8);

    // No grant is made while the line is down, so each client stops at
    // exactly the credit of its latest login.
    phase = "five credits on a cut line";
    u_east_to_west.cut(80 * US, 0);
    u_west_to_east.cut(80 * US, 0);
    #(line_delay_ps + 2 * US);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        rrdy_before[image][i] = client(image, i).rrdy_received;
        queue_frames(image, i, 10, 100, 300);
      end
    #(40 * US);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (client(image, i).outstanding != 5 || client(image, i).tx_queue.size() != 5)
          fail($sformatf("%s sent %0d frames without an R_RDY on the cut line, not 5", client(image, i).name(),
                         client(image, i).outstanding));
    if (!u_east_to_west.down || !u_west_to_east.down)
      fail("the line came back before the frames were counted");

    phase = "line back";
    while (u_east_to_west.down || u_west_to_east.down)
      #(1 * US);
    drain(400 * US + 4 * line_delay_ps);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (client(image, i).rrdy_received - rrdy_before[image][i] != 10)
          fail($sformatf("%s received %0d R_RDY for its 10 frames after the PLOGI", client(image, i).name(),
                         client(image, i).rrdy_received - rrdy_before[image][i]));
    fork
      check_no_violations(0);
      check_no_violations(1);
    join
    check_credit();
  endtask

  // ADVERTISED lowered while clients hold 6

  // After a write of 2 every client still holds the 6 of its login. Clients
  // 0 to 3 send ten frames at once. Clients 4 to 7 run a Link Reset first,
  // without logging in again, and send theirs while the line is cut, so that
  // they use all six credits before any grant can come. Every frame must get
  // its R_RDY with no credit violation counted, and each proxy must end
  // holding 6. A PLOGI at 2 and a Link Reset then bring both down to 2.
  task automatic advertised_lowered();
    logic [7:0]  everyone[2] = '{8'hff, 8'hff};
    logic [7:0]  at_once[2] = '{8'h0f, 8'h0f};
    logic [7:0]  resetting[2] = '{8'hf0, 8'hf0};
    bit          ok;
    bit          ok_reset;
    longint      start;

    bring_up();
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        check_login_credit(image, i, 6, 8);

    phase = "ADVERTISED lowered to 2";
    fork
      spi_write(0, 15'h0007, 32'd2);
      spi_write(1, 15'h0007, 32'd2);
    join
    advertised[0] = 2;
    advertised[1] = 2;
    link_reset_clients(resetting);

    phase = "ten frames on the credit of the login";
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 4; i++) begin
        client(image, i).rrdy_delay_max = 20;
        queue_frames(image, i, 10, 100, 300);
      end
    wait_answered(150 * US + 4 * line_delay_ps, at_once, "ten frames were queued at ADVERTISED 2", ok);

    phase = "six credits on a cut line after a Link Reset";
    u_east_to_west.cut(80 * US, 0);
    u_west_to_east.cut(80 * US, 0);
    #(line_delay_ps + 2 * US);
    for (int image = 0; image < 2; image++)
      for (int i = 4; i < 8; i++)
        queue_frames(image, i, 10, 100, 300);
    #(40 * US);
    for (int image = 0; image < 2; image++)
      for (int i = 4; i < 8; i++)
        if (client(image, i).outstanding != 6 || client(image, i).tx_queue.size() != 4)
          fail($sformatf("%s sent %0d frames without an R_RDY on the cut line, not 6", client(image, i).name(),
                         client(image, i).outstanding));
    if (!u_east_to_west.down || !u_west_to_east.down)
      fail("the line came back before the frames were counted");
    while (u_east_to_west.down || u_west_to_east.down)
      #(1 * US);
    wait_answered(200 * US + 4 * line_delay_ps, resetting, "the line returned at ADVERTISED 2", ok_reset);
    if (!ok || !ok_reset) begin
      report_images();
      return;
    end
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        check_held(image, i, 6, "after ten frames at ADVERTISED 2");
    drain(200 * US + 4 * line_delay_ps);
    fork
      check_no_violations(0);
      check_no_violations(1);
    join

    phase = "PLOGI at 2 and Link Reset";
    for (int i = 0; i < 8; i++)
      client(0, i).send(login_frame(0, i, 0, 8, 8'h03));
    start = $time;
    ok = 0;
    while (!ok && $time - start < 100 * US + 4 * line_delay_ps) begin
      #(1 * US);
      ok = 1;
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (client(image, i).image_credit != 2 || !client(image, i).idle())
            ok = 0;
    end
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        check_login_credit(image, i, 2, 8);
    link_reset_clients(everyone);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        check_held(image, i, 2, "after the Link Reset that follows a PLOGI at 2");

    phase = "traffic at 2 credits";
    queue_all(10, 0, 400);
    drain(200 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // ADVERTISED through a core reset

  // West advertises 2 from power-on, and its clients log in with 2. A west
  // core reset returns ADVERTISED to 6 and the image takes each link through
  // a Link Reset. The host writes 2 again, each west client sends the two
  // frames its login allows, and each must get both R_RDY.
  task automatic advertised_core_reset();
    int          own[8] = '{8, 8, 8, 8, 8, 8, 8, 8};
    int          lr_before[8];
    logic [7:0]  west_clients[2] = '{8'h00, 8'hff};
    longint      start;
    longint      reset_end;
    longint      lr_done;
    bit          all_done;
    bit          ok;

    power_on_advertised(6, 2);
    login_own(own, own);
    for (int i = 0; i < 8; i++) begin
      check_login_credit(0, i, 6, 8);
      check_login_credit(1, i, 2, 8);
    end

    phase = "traffic before the core reset";
    queue_all(4, 0, 400);
    drain(100 * US + 4 * line_delay_ps);

    phase = "west core reset";
    for (int i = 0; i < 8; i++)
      lr_before[i] = client(1, i).lr_received;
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
    advertised[1] = 6;

    phase = "Link Reset after the core reset";
    all_done = 0;
    while (!all_done && $time - reset_end < 25 * US + 4 * line_delay_ps) begin
      #(100 * NS);
      all_done = 1;
      for (int i = 0; i < 8; i++)
        if (client(1, i).lr_received == lr_before[i] || client(1, i).state != PS_ACTIVE)
          all_done = 0;
    end
    lr_done = $time;
    if (!all_done) begin
      fail($sformatf("west links not through a Link Reset %0d us after the core reset (%s)",
                     (lr_done - reset_end) / US, link_states()));
      return;
    end
    note($sformatf("every west link through a Link Reset and Active %0.1f us after the core reset",
                   real'(lr_done - reset_end) / real'(US)));
    while (u_west_spi.busy)
      #(100 * NS);
    read_expect(1, 15'h0007, 32'hf, 32'd6, "ADVERTISED after the core reset");

    phase = "ADVERTISED 2 again";
    while ($time - lr_done < 10 * US)
      #(100 * NS);
    spi_write(1, 15'h0007, 32'd2);
    advertised[1] = 2;
    for (int i = 0; i < 8; i++)
      queue_frames(1, i, 2, 100, 300);
    wait_answered(100 * US + 4 * line_delay_ps, west_clients, "two frames were queued after the core reset", ok);
    if (!ok) begin
      report_images();
      return;
    end
    note($sformatf("every west client had both R_RDY %0.1f us after the core reset",
                   real'($time - reset_end) / real'(US)));

    phase = "traffic after the core reset";
    queue_all(10, 0, 400);
    drain(200 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // login BB_Credit below ADVERTISED

  // West advertises 4 and east 6. Each client logs in with its own BB_Credit,
  // and each login frame delivered must carry the smaller of the far
  // client's value and the image's ADVERTISED. After a Link Reset each proxy
  // must hold exactly that, and traffic must run on it.
  task automatic login_far_credit();
    int          east_own[8] = '{1, 2, 3, 4, 5, 6, 8, 12};
    int          west_own[8] = '{15, 7, 6, 5, 4, 3, 2, 1};
    logic [7:0]  everyone[2] = '{8'hff, 8'hff};

    power_on_advertised(6, 4);
    login_own(east_own, west_own);
    for (int i = 0; i < 8; i++) begin
      check_login_credit(0, i, 6, west_own[i]);
      check_login_credit(1, i, 4, east_own[i]);
    end

    phase = "Link Reset after login";
    link_reset_clients(everyone);
    for (int i = 0; i < 8; i++) begin
      check_held(0, i, login_credit(6, west_own[i]), "after the Link Reset");
      check_held(1, i, login_credit(4, east_own[i]), "after the Link Reset");
    end

    phase = "traffic";
    set_stalls(20, 30);
    queue_all(12, 0, 600);
    drain(300 * US + 4 * line_delay_ps);
    fork
      check_no_violations(0);
      check_no_violations(1);
    join
    check_credit();
  endtask

  // A client that stalls at both ends through two Link Resets

  // Clients 1 to 5 log in with BB_Credit b = 1 to 5 at both images, and the
  // others with 8, at ADVERTISED 6. Each of clients 1 to 5 withholds R_RDY at
  // both ends and sends largest frames on every credit. When both ends have
  // had no R_RDY for 45 us and hold no credit, both run a Link Reset and keep
  // withholding. At the next such stall both return R_RDY and run a Link Reset
  // again, and both links must then come back. Clients 0, 6 and 7 keep
  // sending shorter frames throughout and must keep their rate.
  bit     stall_twice_topping = 0;
  bit     stall_twice_feeding[8];
  int     stall_twice_finished = 0;
  bit     stall_twice_failed = 0;

  // The client also holds as many frames from the image as its own BB_Credit,
  // and neither its last frame nor the image's has been on the wire for a
  // largest frame's time. A Link Reset then meets no frame either way.
  function automatic bit stalled(input client_control target, input longint last_change);
    longint quiet_since;
    quiet_since = target.last_rrdy > target.active_since ? target.last_rrdy : target.active_since;
    return target.state == PS_ACTIVE && target.outstanding >= target.image_credit
           && target.rx_held >= target.own_credit && target.tx_queue.size() > 0
           && $time - quiet_since >= STALL_QUIET_PS && $time - last_change >= LARGEST_FRAME_PS;
  endfunction

  function automatic string pair_figures(input int image, input int index);
    return $sformatf("%s: link %s, %0d frames sent and %0d received without R_RDY, lr_allow %0b, %0d free quota pages, %0d unsent frames, %0d rows of remote credit, held %0d",
                     image_name(image), client(image, index).state.name(), client(image, index).outstanding,
                     client(image, index).rx_held, `PEEK(image, lr_allow[index]),
                     `PEEK(image, quota_free[index]), `PEEK(image, unsent_frames[index]),
                     `PEEK(image, remote_credit[index]), `PEEK(image, held_credit[index]));
  endfunction

  task automatic stall_pair(input int index);
    client_control target[2];
    int     active_before[2];
    int     sent_seen[2];
    int     held_seen[2];
    longint last_change[2];
    longint start;
    longint bound_ps;
    bit     back;
    bit     both;
    for (int image = 0; image < 2; image++) begin
      target[image] = client(image, index);
      target[image].hold_rrdy_until = 100_000 * US;
      sent_seen[image] = target[image].frames_sent;
      held_seen[image] = target[image].rx_held;
      last_change[image] = $time;
    end

    for (int round = 1; round <= 2; round++) begin
      start = $time;
      both = 0;
      while (!both && $time - start < 700 * US) begin
        #(1 * US);
        for (int image = 0; image < 2; image++)
          if (target[image].frames_sent != sent_seen[image] || target[image].rx_held != held_seen[image]) begin
            sent_seen[image] = target[image].frames_sent;
            held_seen[image] = target[image].rx_held;
            last_change[image] = $time;
          end
        both = stalled(target[0], last_change[0]) && stalled(target[1], last_change[1]);
      end
      if (!both) begin
        fail($sformatf("client %0d (BB_Credit %0d) not stalled at both ends %0d us into stall %0d (%s; %s)", index,
                       target[0].own_credit, ($time - start) / US, round, pair_figures(0, index),
                       pair_figures(1, index)));
        stall_twice_failed = 1;
        break;
      end
      note($sformatf("client %0d (BB_Credit %0d) stall %0d at both ends after %0d us (%s; %s)", index,
                     target[0].own_credit, round, ($time - start) / US, pair_figures(0, index),
                     pair_figures(1, index)));

      for (int image = 0; image < 2; image++) begin
        active_before[image] = target[image].active_count;
        if (round == 2)
          target[image].hold_rrdy_until = $time;
        target[image].do_link_reset = 1;
      end
      if (round == 2)
        stall_twice_feeding[index] = 0;
      bound_ps = (round == 1 ? 30 * US : 200 * US) + 4 * line_delay_ps;
      start = $time;
      back = 0;
      while (!back && $time - start < bound_ps) begin
        #(500 * NS);
        back = 1;
        for (int image = 0; image < 2; image++)
          if (target[image].active_count == active_before[image] || target[image].state != PS_ACTIVE)
            back = 0;
      end
      if (!back) begin
        fail($sformatf("client %0d (BB_Credit %0d) links not Active %0d us after Link Reset %0d (%s; %s)", index,
                       target[0].own_credit, bound_ps / US, round, pair_figures(0, index),
                       pair_figures(1, index)));
        stall_twice_failed = 1;
        break;
      end
      note($sformatf("client %0d links Active %0.1f us after Link Reset %0d", index,
                     real'($time - start) / real'(US), round));
    end
    stall_twice_feeding[index] = 0;
    target[0].hold_rrdy_until = 0;
    target[1].hold_rrdy_until = 0;
    stall_twice_finished++;
  endtask

  // Each stalling client keeps two largest frames queued and each other
  // client three shorter ones, so that neither waits for the testbench.
  task automatic stall_twice_feed();
    while (stall_twice_topping) begin
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (stall_twice_feeding[i]) begin
            if (i >= 1 && i <= 5) begin
              if (client(image, i).tx_queue.size() < 2)
                client(image, i).send(data_frame(image, i, 2112));
            end else if (client(image, i).tx_queue.size() < 3)
              client(image, i).send(data_frame(image, i, 4 * $urandom_range(200, 100)));
          end
      #(1 * US);
    end
  endtask

  // the share of its link that each of clients 0, 6 and 7 used, measured as
  // in the client events
  function automatic void check_other_rates(input longint start, input longint stop);
    int others[3] = '{0, 6, 7};
    for (int source = 0; source < 2; source++)
      foreach (others[n]) begin
        int     i;
        int     frames;
        longint first_sof;
        longint last_sof;
        real    wire_us;
        real    share;
        i = others[n];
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
          fail($sformatf("%s client %0d delivered %0d frames in %0d us of stalls", image_name(source), i, frames,
                         (stop - start) / US));
          continue;
        end
        share = wire_us * real'(US) / real'(last_sof - first_sof);
        if (share < LEAST_SHARE)
          fail($sformatf("%s client %0d used %0.3f of its link during the stalls, below %0.2f", image_name(source),
                         i, share, LEAST_SHARE));
        else
          note($sformatf("%s client %0d used %0.3f of its link during the stalls", image_name(source), i, share));
      end
  endfunction

  task automatic client_stall_twice();
    int     own[8] = '{8, 1, 2, 3, 4, 5, 8, 8};
    int     credit;
    longint start;
    longint stop;

    // +stall_credit=N logs clients 1 to 5 in with N instead. At 6 or more
    // every frame fits the far egress after the first Link Reset, so this
    // recovers on the release rules too and shows that the checks can pass.
    if ($value$plusargs("stall_credit=%d", credit))
      for (int i = 1; i <= 5; i++)
        own[i] = credit;
    power_on();
    login_own(own, own);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        check_login_credit(image, i, 6, own[i]);

    phase = "stalls";
    for (int i = 0; i < 8; i++)
      stall_twice_feeding[i] = 1;
    stall_twice_topping = 1;
    fork
      stall_twice_feed();
    join_none
    start = $time;
    for (int k = 1; k <= 5; k++)
      fork
        automatic int index = k;
        stall_pair(index);
      join_none
    while (stall_twice_finished < 5)
      #(1 * US);
    stop = $time;
    check_other_rates(start, stop);
    for (int i = 0; i < 8; i++)
      stall_twice_feeding[i] = 0;
    stall_twice_topping = 0;
    // The pairs that did not recover hold their frames for good, and the
    // others are given time to deliver what they have sent.
    if (stall_twice_failed) begin
      report_images();
      #(40 * US);
      return;
    end

    phase = "drain";
    drain(500 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // each scenario in a process of its own, as the client scenarios
  string credit_life_name;
  bit    credit_life_start = 0;
  bit    credit_life_done = 0;

  task automatic run_credit_life_scenario(input string name);
    credit_life_name = name;
    credit_life_start = 1;
    wait (credit_life_done);
  endtask

  initial begin
    wait (credit_life_start);
    case (credit_life_name)
      "advertised_raised":     advertised_raised();
      "advertised_lowered":    advertised_lowered();
      "advertised_core_reset": advertised_core_reset();
      "login_far_credit":      login_far_credit();
      default:                 client_stall_twice();
    endcase
    credit_life_done = 1;
  end
