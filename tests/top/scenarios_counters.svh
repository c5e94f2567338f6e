// Host counters of frames cut or lost toward a client

  // Every client's frames delivered, cut and lost counters against the bench.
  // A frame is lost where its far client sent it good and it never arrived
  // whole, which the scoreboard has skipped by the time traffic has drained.
  task automatic check_image_counters(input int image, output int cut_total, output int lost_total);
    int offsets[3] = '{1, 7, 12};
    string labels[3] = '{"frames delivered", "frames cut", "frames lost"};
    cut_total = 0;
    lost_total = 0;
    for (int i = 0; i < 8; i++) begin
      int expected[3];
      int value;
      expected[0] = client(image, i).frames_received;
      expected[1] = client(image, i).eofa_received;
      expected[2] = client(1 - image, i).frames_sent - aborted[1 - image][i] - delivered[1 - image][i];
      cut_total += expected[1];
      lost_total += expected[2];
      for (int k = 0; k < 3; k++) begin
        read_client_counter(image, i, offsets[k], value);
        if (value != expected[k])
          fail($sformatf("%s client %0d counter %s reads %0d, the testbench saw %0d", image_name(image), i,
                         labels[k], value, expected[k]));
      end
    end
    note($sformatf("%s counters: %0d frames cut and %0d lost toward its clients", image_name(image), cut_total,
                   lost_total));
  endtask

  task automatic check_loss_counters(output int cut_total[2], output int lost_total[2]);
    fork
      check_image_counters(0, cut_total[0], lost_total[0]);
      check_image_counters(1, cut_total[1], lost_total[1]);
    join
  endtask

  // A loss of signal at east client 1 and west client 4 cuts the frame
  // arriving there, which is sent again whole. A reset of the west transmit
  // domain then loses the frame being sent to each busy west client.
  task automatic client_loss_counters();
    longint start;
    int cut_total[2];
    int lost_total[2];
    bring_up();
    phase = "traffic";
    busy_clients(full_length ? 200 : 30);
    arm_cut(0, 1, "los");
    arm_cut(1, 4, "los");

    phase = "loss of signal";
    wait_cut_events(0, 1, 1, 4, start);
    while (client(0, 1).signal_lost || client(1, 4).signal_lost)
      #(100 * NS);
    #(10 * US);
    client(0, 1).do_link_reset = 1;
    client(1, 4).do_link_reset = 1;
    #(5 * US);
    wait_active(200 * US);
    drain(400 * US + 4 * line_delay_ps);
    check_cut_frames(0, 1);
    check_cut_frames(1, 4);

    phase = "counters after the loss of signal";
    check_loss_counters(cut_total, lost_total);
    if (cut_total[0] == 0 || cut_total[1] == 0)
      fail("the loss of signal cut no frame toward a client");
    if (lost_total[0] != 0 || lost_total[1] != 0)
      fail("frames were lost through the loss of signal");

    // Largest frames from east keep every west transmitter inside a frame
    // for about 20 us at a time, so the reset meets nearly all of them.
    phase = "client transmit reset";
    for (int i = 0; i < 8; i++) begin
      client(0, i).cut_frames_resent = 0;
      client(1, i).cut_frames_resent = 0;
      client(1, i).allow_cut_frames = 1;
      queue_frames(0, i, 4, 2112, 2112);
    end
    #(40 * US);
    spi_write(1, 15'h0003, 32'h8);
    #(2 * US);
    spi_write(1, 15'h0003, 32'h0);
    wait_active(300 * US + 4 * line_delay_ps);

    // A frame lost at the head of a client's queue is skipped only when a
    // later frame arrives.
    phase = "traffic after the reset";
    queue_all(2, 0, 400);
    drain(400 * US + 4 * line_delay_ps);
    check_credit();

    phase = "counters after the transmit reset";
    check_loss_counters(cut_total, lost_total);
    if (lost_total[1] == 0)
      fail("the transmit reset lost no frame toward a west client");
    if (lost_total[0] != 0)
      fail("frames were lost toward east clients");
  endtask

  // This runs in a process of its own, as the client scenarios do.
  bit counters_scenario_start = 0;
  bit counters_scenario_done = 0;

  task automatic run_counters_scenario();
    counters_scenario_start = 1;
    wait (counters_scenario_done);
  endtask

  initial begin
    wait (counters_scenario_start);
    client_loss_counters();
    counters_scenario_done = 1;
  end
