// ADVERTISED written above what the reserved slots back, and the outage that sets the bound

  // The scenario runs in a process of its own, so that its calls are not
  // inlined into the main scenario function.
  bit advertised_clamp_start = 0;
  bit advertised_clamp_done = 0;

  task automatic advertised_clamp();
    advertised_clamp_start = 1;
    wait (advertised_clamp_done);
  endtask

  initial begin
    wait (advertised_clamp_start);
    advertised_clamp_body();
    advertised_clamp_done = 1;
  end

  function automatic bit links_reset_again(input int active_before[2][8]);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (client(image, i).active_count == active_before[image][i] || client(image, i).state != PS_ACTIVE)
          return 0;
    return 1;
  endfunction

  task automatic read_held_credit(input int image, input string when);
    for (int i = 0; i < 8; i++)
      read_expect(image, 15'h010A + 15'(16 * i), 32'hf, 32'd6, $sformatf("client %0d held credit %s", i, when));
  endtask

  // Both hosts write 15 before any link has initialized, which stores 6.
  // Every link must come up, log in and go through a Link Reset at 6
  // credits, and a client must be able to send six frames without an R_RDY.
  task automatic advertised_clamp_body();
    longint released;
    longint start;
    int     active_before[2][8];
    int     rrdy_before[2];
    int     held_client[2] = '{0, 5};
    logic [31:0] violations;

    // power-on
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

    // write 15 at both images
    phase = "ADVERTISED written 15";
    fork
      spi_write(0, 15'h0007, 32'd15);
      spi_write(1, 15'h0007, 32'd15);
    join
    // With the line down no link can have finished its initialization, so
    // every one of them is made with the value just written.
    if (`PEEK(0, line_up) || `PEEK(1, line_up))
      fail("the line was up before ADVERTISED was written");
    else
      note($sformatf("ADVERTISED written at both images %0.1f us after rst_n rose, line still down",
                     real'($time - released) / real'(US)));
    advertised[0] = 6;
    advertised[1] = 6;
    fork
      read_expect(0, 15'h0007, 32'hf, 32'd6, "ADVERTISED after a write of 15");
      read_expect(1, 15'h0007, 32'hf, 32'd6, "ADVERTISED after a write of 15");
    join

    // link initialization and login
    phase = "link initialization at ADVERTISED 15";
    wait_active(400 * US + 4 * line_delay_ps);
    if (all_active())
      note($sformatf("every link Active %0.1f us after rst_n rose", real'($time - released) / real'(US)));
    login_all();

    // Link Reset of every client at both images
    phase = "Link Reset at ADVERTISED 15";
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        active_before[image][i] = client(image, i).active_count;
        client(image, i).do_link_reset = 1;
      end
    start = $time;
    while (!links_reset_again(active_before) && $time - start < 25 * US)
      #(100 * NS);
    if (links_reset_again(active_before))
      note($sformatf("every link through its Link Reset and Active again after %0.1f us",
                     real'($time - start) / real'(US)));
    else
      fail($sformatf("links not through their Link Reset within 25 us (%s)", link_states()));
    fork
      read_held_credit(0, "after the Link Reset");
      read_held_credit(1, "after the Link Reset");
    join

    // six frames without an R_RDY
    // No grant is made while the line is down, so a client with the line cut
    // must stop at exactly the credit of its login.
    phase = "six credits during an outage";
    u_east_to_west.cut(80 * US, 0);
    u_west_to_east.cut(80 * US, 0);
    #(line_delay_ps + 2 * US);
    for (int image = 0; image < 2; image++) begin
      rrdy_before[image] = client(image, held_client[image]).rrdy_received;
      queue_frames(image, held_client[image], 12, 200, 200);
    end
    start = $time;
    while ((client(0, held_client[0]).outstanding < 6 || client(1, held_client[1]).outstanding < 6)
           && $time - start < 40 * US)
      #(1 * US);
    #(5 * US);
    for (int image = 0; image < 2; image++)
      if (client(image, held_client[image]).outstanding != 6
          || client(image, held_client[image]).tx_queue.size() != 6)
        fail($sformatf("%s sent %0d frames without an R_RDY during the outage, not 6",
                       client(image, held_client[image]).name(), client(image, held_client[image]).outstanding));
      else
        note($sformatf("%s sent 6 frames without an R_RDY", client(image, held_client[image]).name()));
    if (!u_east_to_west.down || !u_west_to_east.down)
      fail("the line came back before the six frames were counted");

    phase = "line back";
    while (u_east_to_west.down || u_west_to_east.down)
      #(1 * US);
    drain(400 * US + 4 * line_delay_ps);
    for (int image = 0; image < 2; image++) begin
      if (client(image, held_client[image]).rrdy_received - rrdy_before[image] != 12)
        fail($sformatf("%s received %0d R_RDY for its 12 frames", client(image, held_client[image]).name(),
                       client(image, held_client[image]).rrdy_received - rrdy_before[image]));
      spi_read(image, 15'h0104 + 15'(16 * held_client[image]), violations);
      if (violations != 0)
        fail($sformatf("%s image counted %0d credit violations of client %0d", image_name(image), violations,
                       held_client[image]));
    end
    check_credit();
  endtask

  // own process, as the scenario above
  bit outage_at_clamp_start = 0;
  bit outage_at_clamp_done = 0;

  task automatic outage_at_clamp();
    outage_at_clamp_start = 1;
    wait (outage_at_clamp_done);
  endtask

  initial begin
    wait (outage_at_clamp_start);
    outage_at_clamp_body();
    outage_at_clamp_done = 1;
  end

  function automatic string outage_figures(input int image, input int index);
    return $sformatf("%s: link %s, lr_allow %0b, %0d free quota pages, %0d rows of remote credit, held %0d",
                     image_name(image), client(image, index).state.name(), `PEEK(image, lr_allow[index]),
                     `PEEK(image, quota_free[index]), `PEEK(image, remote_credit[index]),
                     `PEEK(image, held_credit[index]));
  endfunction

  // The case that bounds ADVERTISED. Both hosts write 7, which stores 6.
  // Client 6 of both images sends as many largest frames as its login allows
  // while the line is cut, and both clients then start a Link Reset. Each far
  // egress takes three of the six frames, and recovery needs the 234 free
  // pages that the other three leave. At 7 credits four frames would stay
  // (200 free pages against the 238 that lr_allow needs) and neither link
  // would come back.
  task automatic outage_at_clamp_body();
    longint released;
    longint start;
    longint outage_ps;
    longint bound_ps;
    int     active_before[2];
    bit     early;
    bit     back;
    int     index = 6;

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

    phase = "ADVERTISED written 7";
    fork
      spi_write(0, 15'h0007, 32'd7);
      spi_write(1, 15'h0007, 32'd7);
    join
    if (`PEEK(0, line_up) || `PEEK(1, line_up))
      fail("the line was up before ADVERTISED was written");
    advertised[0] = 6;
    advertised[1] = 6;
    fork
      read_expect(0, 15'h0007, 32'hf, 32'd6, "ADVERTISED after a write of 7");
      read_expect(1, 15'h0007, 32'hf, 32'd6, "ADVERTISED after a write of 7");
    join
    phase = "link bring-up";
    wait_active(400 * US + 4 * line_delay_ps);
    login_all();

    phase = "outage";
    outage_ps = 150 * US;
    u_east_to_west.cut(outage_ps, 0);
    u_west_to_east.cut(outage_ps, 0);
    #(line_delay_ps + 2 * US);
    start = $time;
    for (int image = 0; image < 2; image++)
      queue_frames(image, index, 9, 2112, 2112);
    while ((client(0, index).outstanding < client(0, index).image_credit
            || client(1, index).outstanding < client(1, index).image_credit)
           && $time - start < outage_ps - 20 * US)
      #(1 * US);
    #(5 * US);
    for (int image = 0; image < 2; image++)
      if (client(image, index).outstanding != 6 || client(image, index).tx_queue.size() != 3)
        fail($sformatf("%s sent %0d largest frames during the outage, not 6", client(image, index).name(),
                       client(image, index).outstanding));
    note($sformatf("six largest frames queued at each end (%s; %s)", outage_figures(0, index),
                   outage_figures(1, index)));

    // Link Reset waits for the frame in progress, so a client counts as
    // early only if it enters Active again after the command.
    phase = "Link Reset at both ends";
    for (int image = 0; image < 2; image++) begin
      active_before[image] = client(image, index).active_count;
      client(image, index).do_link_reset = 1;
    end
    early = 0;
    while (u_east_to_west.down || u_west_to_east.down) begin
      for (int image = 0; image < 2; image++)
        if (client(image, index).active_count != active_before[image])
          early = 1;
      #(500 * NS);
    end
    if (early)
      fail("a client finished link recovery while the line was down");

    // The frames that fit leave once the line is locked again, and their
    // acknowledgement frees the pages that lr_allow waits for.
    phase = "line back";
    start = $time;
    bound_ps = 300 * US + 4 * line_delay_ps;
    back = 0;
    while (!back && $time - start < bound_ps) begin
      #(500 * NS);
      back = 1;
      for (int image = 0; image < 2; image++)
        if (client(image, index).active_count == active_before[image] || client(image, index).state != PS_ACTIVE)
          back = 0;
    end
    if (!back) begin
      fail($sformatf("client %0d links not Active %0d us after the line returned (%s; %s)", index,
                     bound_ps / US, outage_figures(0, index), outage_figures(1, index)));
      report_images();
      return;
    end
    note($sformatf("client %0d links Active %0.1f us after the line returned", index,
                   real'($time - start) / real'(US)));

    drain(400 * US + 4 * line_delay_ps);
    check_credit();
  endtask
