// ADVERTISED written above what the reserved slots back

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
      read_expect(image, 15'h010A + 15'(16 * i), 32'hf, 32'd9, $sformatf("client %0d held credit %s", i, when));
  endtask

  // Both hosts write 15 before any link has initialized. Every link must
  // come up, log in and go through a Link Reset at 9 credits, and a client
  // must be able to send nine frames without an R_RDY.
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
    advertised[0] = 9;
    advertised[1] = 9;
    fork
      read_expect(0, 15'h0007, 32'hf, 32'd9, "ADVERTISED after a write of 15");
      read_expect(1, 15'h0007, 32'hf, 32'd9, "ADVERTISED after a write of 15");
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

    // nine frames without an R_RDY
    // No grant is made while the line is down, so a client with the line cut
    // must stop at exactly the credit of its login.
    phase = "nine credits during an outage";
    u_east_to_west.cut(80 * US, 0);
    u_west_to_east.cut(80 * US, 0);
    #(line_delay_ps + 2 * US);
    for (int image = 0; image < 2; image++) begin
      rrdy_before[image] = client(image, held_client[image]).rrdy_received;
      queue_frames(image, held_client[image], 12, 200, 200);
    end
    start = $time;
    while ((client(0, held_client[0]).outstanding < 9 || client(1, held_client[1]).outstanding < 9)
           && $time - start < 40 * US)
      #(1 * US);
    #(5 * US);
    for (int image = 0; image < 2; image++)
      if (client(image, held_client[image]).outstanding != 9
          || client(image, held_client[image]).tx_queue.size() != 3)
        fail($sformatf("%s sent %0d frames without an R_RDY during the outage, not 9",
                       client(image, held_client[image]).name(), client(image, held_client[image]).outstanding));
      else
        note($sformatf("%s sent 9 frames without an R_RDY", client(image, held_client[image]).name()));
    if (!u_east_to_west.down || !u_west_to_east.down)
      fail("the line came back before the nine frames were counted");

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
