// Scenarios of the top-level testbench, included in tb_top

  // all clients both ways, short frames, random stalls
  task automatic smoke();
    int count;
    count = full_length ? 400 : 30;
    void'($value$plusargs("frames=%d", count));
    bring_up();
    phase = "traffic";
    set_stalls(40, 20);
    queue_all(count, 0, 272);
    drain(300 * US + 4 * line_delay_ps);
    check_credit();
    fork
      begin
        check_id(0);
        check_credit_registers(0);
      end
      begin
        check_id(1);
        check_credit_registers(1);
      end
    join
  endtask

  // payloads of 0 to 63 words cover every stored length modulo 32 words
  // twice, so the last cell takes every size and the last row every fill
  task automatic payload_mod8();
    bring_up();
    phase = "traffic";
    for (int image = 0; image < 2; image++) begin
      for (int words = 0; words < 64; words++)
        client(image, words % 8).send(data_frame(image, words % 8, 4 * words));
      client(image, 0).send(data_frame(image, 0, 2048));
      client(image, 1).send(data_frame(image, 1, 2112));
      client(image, 2).send(data_frame(image, 2, 2044));
      client(image, 3).send(data_frame(image, 3, 2108));
    end
    drain(300 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // frames of 33 stored words leave a one-word cell behind a full one
  task automatic short_cells();
    longint start;
    int count_before[2][8];
    real elapsed_us;
    bring_up();
    phase = "traffic";
    set_stalls(6, 0);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < (full_length ? 400 : 100); k++)
          client(image, i).send(data_frame(image, i, k % 2 == 0 ? 104 : 0));
    #(20 * US + 2 * line_delay_ps);
    start = $time;
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        count_before[image][i] = delivered[image][i];
    #(60 * US);
    elapsed_us = real'($time - start) / real'(US);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        real rate;
        real link;
        rate = real'(delivered[image][i] - count_before[image][i]) / elapsed_us;
        link = 2.0 / (1.0 / link_frame_rate(104) + 1.0 / link_frame_rate(0));
        if (rate < 0.95 * link)
          fail($sformatf("%s client %0d delivered %0.3f frames/us, below 95%% of its link's %0.3f",
                         image_name(image), i, rate, link));
        else if (i == 0)
          note($sformatf("%s client 0 delivered %0.3f frames/us, link %0.3f", image_name(image), rate, link));
      end
    drain(200 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // FLOGI and LS_ACC across the line, BB_Credit rewritten at the far egress
  task automatic login();
    longint start;
    fc_frame bad;
    int last_word;
    power_on();
    phase = "login";
    for (int i = 0; i < 8; i++) begin
      client(0, i).own_credit = 10 + i;
      client(1, i).own_credit = 3 + i;
      bad = login_frame(0, i, 0, 30);
      bad.fault = FAULT_CRC;
      last_word = bad.words.size() - 1;
      bad.words[last_word] = bad.words[last_word] ^ 32'h0000_0100;
      client(0, i).send(bad);
      client(0, i).send(login_frame(0, i, 0, 10 + i));
    end
    start = $time;
    while ($time - start < 100 * US + 4 * line_delay_ps && !settled())
      #(1 * US);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        if (!client(image, i).login_received)
          fail($sformatf("%s received no login frame", client(image, i).name()));
        if (`PEEK(image, client_bb_credit[i]) != 8'(client(image, i).own_credit))
          fail($sformatf("%s proxy %0d snooped BB_Credit %0d, the client sent %0d", image_name(image), i,
                         `PEEK(image, client_bb_credit[i]), client(image, i).own_credit));
      end

    // A PLOGI after the west image is told to advertise 4. The west clients
    // take the new credit from the login frames that reach them.
    phase = "advertised 4";
    spi_write(1, 15'h0007, 32'd4);
    advertised[1] = 4;
    for (int i = 0; i < 8; i++)
      client(1, i).do_link_reset = 1;
    #(5 * US);
    wait_active(100 * US);
    for (int i = 0; i < 8; i++)
      client(0, i).send(login_frame(0, i, 0, 10 + i, 8'h03));
    while (!settled() && $time - start < 300 * US)
      #(1 * US);
    for (int i = 0; i < 8; i++)
      if (client(1, i).image_credit != 4)
        fail($sformatf("west client %0d saw BB_Credit %0d after ADVERTISED was set to 4", i,
                       client(1, i).image_credit));

    phase = "traffic";
    queue_all(10, 0, 200);
    drain(200 * US + 4 * line_delay_ps);
  endtask

  // tag errors on a saturated client; remote credit must come back
  task automatic tag_errors();
    bring_up();
    phase = "traffic";
    queue_frames(0, 3, full_length ? 600 : 40, 400, 1200);
    queue_frames(1, 3, full_length ? 600 : 40, 400, 1200);
    queue_frames(0, 5, 20, 0, 200);
    #(20 * US);
    u_east_to_west.tag_error_rate = 0.03;
    u_west_to_east.tag_error_rate = 0.03;
    #(full_length ? 600 * US : 100 * US);
    u_east_to_west.tag_error_rate = 0.0;
    u_west_to_east.tag_error_rate = 0.0;
    note($sformatf("tags hit: %0d east to west, %0d west to east", u_east_to_west.tags_hit,
                   u_west_to_east.tags_hit));
    if (u_east_to_west.tags_hit == 0 || u_west_to_east.tags_hit == 0)
      fail("no tag was hit");
    drain((full_length ? 5000 : 400) * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // send one frame and wait for it at the far client
  task automatic isolated_frame(input int image, input int index, input int payload, input longint timeout_ps,
                                output longint latency_ps);
    fc_frame f;
    longint start;
    f = data_frame(image, index, payload);
    client(image, index).send(f);
    start = $time;
    while (f.delivered_time == 0 && $time - start < timeout_ps)
      #(200 * NS);
    if (f.delivered_time == 0) begin
      fail($sformatf("frame %08h of %0d payload bytes from %s not delivered after %0d us", f.id, payload,
                     client(image, index).name(), timeout_ps / US));
      latency_ps = -1;
    end else
      latency_ps = f.delivered_time - f.sent_time;
  endtask

  // an isolated frame whose last cell is lost, and one with a corrupted word
  task automatic lost_last_frame();
    longint latency;
    bring_up();
    phase = "last cell lost";
    u_east_to_west.aim_tag(0, -1, -1, 1);
    isolated_frame(0, 0, 200, 200 * US + 4 * line_delay_ps, latency);
    note($sformatf("two-cell frame with its last cell lost arrived after %0d ns", latency / NS));
    u_east_to_west.aim_tag(0, -1, -1, 1);
    isolated_frame(0, 0, 0, 200 * US + 4 * line_delay_ps, latency);
    note($sformatf("one-cell frame with its only cell lost arrived after %0d ns", latency / NS));
    phase = "data word corrupted";
    u_west_to_east.aim_data(2, 3, 1);
    isolated_frame(1, 2, 300, 200 * US + 4 * line_delay_ps, latency);
    note($sformatf("frame with a corrupted data word arrived after %0d ns", latency / NS));
    if (u_east_to_west.tags_hit != 2 || u_west_to_east.data_hit != 1)
      fail($sformatf("expected 2 tags and 1 data word hit, got %0d and %0d", u_east_to_west.tags_hit,
                     u_west_to_east.data_hit));
    drain(100 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // the resent copy of a lost frame loses its first cell again
  task automatic resend_lost_again();
    longint latency;
    bring_up();
    phase = "resend lost";
    u_east_to_west.aim_tag(4, -1, -1, 1);
    u_east_to_west.aim_tag(4, -1, 0, 0, 1);
    isolated_frame(0, 4, 400, 300 * US + 6 * line_delay_ps, latency);
    note($sformatf("frame lost twice arrived after %0d ns", latency / NS));
    if (u_east_to_west.tags_hit != 2)
      fail($sformatf("expected the first copy and the resent copy to be hit, %0d tags hit",
                     u_east_to_west.tags_hit));
    phase = "traffic";
    queue_frames(0, 4, 10, 0, 300);
    drain(100 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // the west image alone is reset in mid-traffic
  task automatic reset_one_image();
    longint reset_at;
    longint back_at;
    bring_up();
    phase = "traffic";
    set_stalls(20, 10);
    queue_all(full_length ? 200 : 25, 0, 600);
    #(30 * US);
    phase = "west reset";
    for (int i = 0; i < 8; i++)
      client(1, i).allow_cut_frames = 1;
    reset_at = $time;
    west_rst_n = 1'b0;
    #(2 * US);
    west_rst_n = 1'b1;
    back_at = $time;

    // Frames held in west and frames in flight across the reset may be lost
    // both ways, and west clients' frames are lost with their links. Nothing
    // may arrive twice.
    allow(0, -1, 0, back_at);
    allow(1, -1, 0, back_at);
    traffic_after_reset();
  endtask

  task automatic traffic_after_reset();
    int count_before[2];
    longint window;
    longint start;
    longint elapsed;
    wait_active(300 * US + 4 * line_delay_ps);
    for (int image = 0; image < 2; image++)
      count_before[image] = delivered[image][0] + delivered[image][1] + delivered[image][7];
    phase = "traffic after reset";
    queue_all(full_length ? 100 : 10, 0, 600);

    // The reset west image has seen no login, so it sends to each west client
    // on a BB_Credit of 1, and at full length 300 frames a client need 5.45 us
    // each while that client still sends its own (to about 1,140 us from here)
    // and 3.6 us after, which puts the last R_RDY 1,450 us after east's first
    // frames arrive, four line delays from here. We add 100 us, three standard
    // deviations of the random frame sizes and R_RDY waits.
    window = (full_length ? 1550 : 400) * US + 4 * line_delay_ps;
    start = $time;
    drain(window);
    while (!settled() && $time - start < 2 * window)
      #(1 * US);
    elapsed = $time - start;
    if (settled())
      note($sformatf("traffic after the reset drained in %0d us, window %0d us, margin %0d us",
                     elapsed / US, window / US, (window - elapsed) / US));
    for (int image = 0; image < 2; image++)
      if (delivered[image][0] + delivered[image][1] + delivered[image][7] <= count_before[image])
        fail($sformatf("no traffic from %s after the reset", image_name(image)));
    check_credit();
  endtask

  // one client's clock stops in the middle of a frame and comes back
  task automatic client_clock_stop();
    int count_before[8];
    longint stopped_at;
    bring_up();
    phase = "traffic";
    set_stalls(10, 4);
    queue_all(full_length ? 200 : 40, 100, 800);
    #(20 * US);
    phase = "clock stopped";
    client(0, 5).stop_time_ps = 20 * US;
    client(0, 5).stop_at_word = 12;
    while (!client(0, 5).clock_stopped)
      #(100 * NS);
    stopped_at = $time;
    for (int i = 0; i < 8; i++)
      count_before[i] = delivered[0][i];
    while (client(0, 5).clock_stopped)
      #(100 * NS);
    for (int i = 0; i < 8; i++)
      if (i != 5 && delivered[0][i] - count_before[i] < 2)
        fail($sformatf("east client %0d delivered only %0d frames while client 5's clock was stopped", i,
                       delivered[0][i] - count_before[i]));
    note($sformatf("clock of east client 5 stopped for %0d us", ($time - stopped_at) / US));
    phase = "clock back";
    wait_active(200 * US);
    queue_frames(0, 5, 10, 0, 300);
    drain(300 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // Link Reset, OLS and Link Reset at both ends while the line is down
  task automatic link_reset_outage();
    longint outage_ps;
    longint start;
    bit early;
    int links_before[4];
    int recovering[4][2] = '{'{0, 2}, '{0, 4}, '{0, 6}, '{1, 6}};
    bring_up();
    outage_ps = 150 * US;
    phase = "outage";
    u_east_to_west.cut(outage_ps, 0);
    u_west_to_east.cut(outage_ps, 0);
    #(line_delay_ps + 2 * US);
    start = $time;
    queue_frames(0, 2, 6, 900, 1000);
    queue_frames(0, 4, 3, 100, 200);
    queue_frames(0, 6, 6, 2112, 2112);
    queue_frames(1, 6, 6, 2112, 2112);
    while ($time - start < outage_ps - 10 * US
           && (client(0, 6).outstanding < 6 || client(1, 6).outstanding < 6 || client(0, 2).outstanding < 6))
      #(1 * US);
    if (client(0, 6).outstanding < 6 || client(1, 6).outstanding < 6 || client(0, 2).outstanding < 6)
      fail("the clients could not use their six credits during the outage");
    // Link Reset waits for the frame in progress, so a client counts as
    // early only if it enters Active again after the command.
    for (int k = 0; k < 4; k++)
      links_before[k] = client(recovering[k][0], recovering[k][1]).active_count;
    client(0, 2).do_link_reset = 1;
    client(0, 4).do_offline = 1;
    client(0, 6).do_link_reset = 1;
    client(1, 6).do_link_reset = 1;
    early = 0;
    while (u_east_to_west.down || u_west_to_east.down) begin
      for (int k = 0; k < 4; k++)
        if (client(recovering[k][0], recovering[k][1]).active_count != links_before[k])
          early = 1;
      #(500 * NS);
    end
    if (early)
      fail("a client finished link recovery while the line was down");
    phase = "line back";
    wait_active(300 * US + 4 * line_delay_ps);
    for (int i = 0; i < 8; i += 2)
      queue_frames(0, i, 2, 0, 200);
    queue_frames(1, 6, 2, 0, 200);
    drain(400 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // stored lengths of whole cells, each frame alone on an idle line
  task automatic eof_on_cell_boundary();
    longint latency;
    bring_up();
    phase = "isolated frames";
    for (int cells = 1; cells <= (full_length ? 16 : 4); cells++) begin
      isolated_frame(0, 1, 128 * cells - 28, 50 * US + 4 * line_delay_ps, latency);
      if (latency >= 0)
        note($sformatf("%0d-byte frame arrived after %0d ns", 128 * cells, latency / NS));
      isolated_frame(1, 1, 128 * cells - 28, 50 * US + 4 * line_delay_ps, latency);
    end
    drain(50 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // the whole line goes down in mid-traffic, then noise without loss of signal
  task automatic line_loss();
    longint back;
    longint up_after;
    bring_up();
    phase = "traffic";
    set_stalls(20, 8);
    queue_all(full_length ? 200 : 40, 0, 600);
    #(20 * US);
    // The noise lasts three marker periods, so that lock must be lost
    // without line_los.
    for (int round = 0; round < 2; round++) begin
      bit went_down;
      phase = round == 0 ? "line cut" : "line noise";
      u_east_to_west.los_on_outage = round == 0;
      u_west_to_east.los_on_outage = round == 0;
      u_east_to_west.cut(round == 0 ? 30 * US : 50 * US, round == 1);
      u_west_to_east.cut(round == 0 ? 30 * US : 50 * US, round == 1);
      went_down = 0;
      #(1 * NS);
      while (u_east_to_west.down || u_west_to_east.down) begin
        if (!`PEEK(0, line_up) || !`PEEK(1, line_up))
          went_down = 1;
        #(100 * NS);
      end
      // Lock may be dropped only after the line is back, when the receiver
      // finds the markers missing, so we wait two marker periods for it.
      back = $time;
      while (!went_down && $time - back < 40 * US) begin
        if (!`PEEK(0, line_up) || !`PEEK(1, line_up))
          went_down = 1;
        #(100 * NS);
      end
      while (!(`PEEK(0, line_up) && `PEEK(1, line_up)) && $time - back < 1000 * US)
        #(100 * NS);
      up_after = $time - back;
      if (!went_down)
        fail($sformatf("the line was never declared down during the %s", phase));
      if (!(`PEEK(0, line_up) && `PEEK(1, line_up)))
        fail("line not up 1 ms after its return");
      else
        note($sformatf("line up %0d us after its return from the %s", up_after / US, phase));
      queue_all(full_length ? 50 : 8, 0, 600);
      #(20 * US);
    end
    drain(400 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // soft reset of each west domain alone in mid-traffic, then an access
  function automatic bit west_domain_reset(input logic [31:0] bits);
    case (bits)
      32'h1:   return `PEEK(1, core_rst);
      32'h2:   return `PEEK(1, line_tx_rst);
      32'h4:   return `PEEK(1, line_rx_rst);
      32'h8:   return `PEEK(1, tx_rst);
      default: return |(`PEEK(1, rx_rst) & bits[15:8]);
    endcase
  endfunction

  function automatic bit other_domains_in_reset(input logic [31:0] bits);
    return (bits != 32'h1 && `PEEK(1, core_rst)) || (bits != 32'h2 && `PEEK(1, line_tx_rst))
        || (bits != 32'h4 && `PEEK(1, line_rx_rst)) || (bits != 32'h8 && `PEEK(1, tx_rst))
        || |(`PEEK(1, rx_rst) & ~bits[15:8]);
  endfunction

  // The register read that follows a reset can start only once the SPI
  // write that ended it is over, so its distance from the end of the reset is
  // printed. Traffic keeps client words, line words and cell entries
  // arriving in every cycle, including the first one after the reset.
  longint domain_reset_end;

  task automatic domain_reset(input string name, input logic [31:0] bits);
    longint start;
    bit seen;
    bit alone;
    int cycles;
    phase = $sformatf("%s reset", name);
    queue_all(full_length ? 30 : 6, 0, 400);
    #(5 * US);
    seen = 0;
    alone = 1;
    fork
      spi_write(1, 15'h0003, bits);
    join_none
    start = $time;
    while (!seen && $time - start < 30 * US) begin
      @(posedge `WEST_CORE_CLK);
      seen = west_domain_reset(bits);
    end
    if (!seen)
      fail($sformatf("%s reset never seen", name));
    if (bits != 32'h1) begin
      #(2 * US);
      alone = !other_domains_in_reset(bits);
      spi_write(1, 15'h0003, 32'h0);
    end else
      alone = !other_domains_in_reset(bits);
    if (!alone)
      fail($sformatf("another domain was in reset with %s", name));
    start = $time;
    while (west_domain_reset(bits) && $time - start < 30 * US)
      @(posedge `WEST_CORE_CLK);
    domain_reset_end = $time;

    cycles = 0;
    while (u_west_spi.busy) begin
      @(posedge `WEST_CORE_CLK);
      cycles++;
    end
    check_id(1);
    note($sformatf("%s reset alone, ID read started %0d core cycles after it ended", name, cycles));
    wait_active(300 * US + 4 * line_delay_ps);
  endtask

  task automatic domain_resets();
    int     lr_before [8];
    longint reset_end;
    longint lr_bound;
    bit     all_done;
    bring_up();
    set_stalls(20, 8);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        client(image, i).allow_cut_frames = 1;
    domain_reset("line_tx", 32'h2);
    domain_reset("line_rx", 32'h4);
    domain_reset("client_tx", 32'h8);
    allow(1, 3, $time, $time + 60 * US);
    domain_reset("client 3 receive", 32'h0000_0800);

    // A core reset loses the shared buffer, as an image reset does.
    allow(0, -1, 0, $time + 60 * US);
    allow(1, -1, 0, $time + 60 * US);
    for (int i = 0; i < 8; i++)
      lr_before[i] = client(1, i).lr_received;
    domain_reset("core", 32'h1);

    // West links stay Active through the core reset. The image itself must
    // take each one through a Link Reset, which the clients only answer.
    phase = "Link Reset after the core reset";
    // The specification's bound is 21.3 us with the line up, plus the client's
    // own reaction. The resync after the core reset can hold lr_allow low for
    // up to two round trips more.
    reset_end = domain_reset_end;
    lr_bound = 25 * US + 4 * line_delay_ps;
    while ($time - reset_end < lr_bound) begin
      all_done = 1;
      for (int i = 0; i < 8; i++)
        if (client(1, i).lr_received == lr_before[i] || client(1, i).state != PS_ACTIVE)
          all_done = 0;
      if (all_done)
        break;
      #(500 * NS);
    end
    if (all_done)
      note($sformatf("every west link through a Link Reset and Active %0.1f us after the core reset",
                     real'($time - reset_end) / real'(US)));
    else
      for (int i = 0; i < 8; i++)
        if (client(1, i).lr_received == lr_before[i] || client(1, i).state != PS_ACTIVE)
          fail($sformatf("west client %0d: no Link Reset from the image within %0.1f us of the core reset (state %s, %0d LR seen)",
                         i, real'(lr_bound) / real'(US), client(1, i).state.name(),
                         client(1, i).lr_received - lr_before[i]));
    phase = "traffic after resets";
    queue_all(full_length ? 30 : 6, 0, 400);
    drain(400 * US + 4 * line_delay_ps);
    check_credit();
  endtask

  // added latency of one largest frame on an idle line with credit
  task automatic latency();
    longint measured;
    real added_us;
    bring_up();
    phase = "latency";
    #(10 * US);
    isolated_frame(0, 0, 2112, 100 * US + 4 * line_delay_ps, measured);
    if (measured >= 0) begin
      added_us = real'(measured - line_delay_ps) / real'(US);
      note($sformatf("added latency of a 2,140-byte frame: %0.3f us (limit 22.22 us)", added_us));
      if (added_us > 22.22)
        fail($sformatf("added latency %0.3f us exceeds 22.22 us", added_us));
    end
    isolated_frame(1, 7, 0, 100 * US + 4 * line_delay_ps, measured);
    if (measured >= 0)
      note($sformatf("added latency of a 28-byte frame: %0.3f us", real'(measured - line_delay_ps) / real'(US)));
    drain(50 * US + 4 * line_delay_ps);
  endtask

`include "scenarios_full.svh"
`include "scenarios_host.svh"
`include "scenarios_client.svh"
`include "scenarios_link.svh"
`include "scenarios_reset.svh"
`include "scenarios_advertised.svh"
`include "scenarios_stall.svh"
`include "scenarios_counters.svh"
`include "scenarios_corereset.svh"
`include "scenarios_placed.svh"
`include "scenarios_resend.svh"
`include "scenarios_reset_words.svh"
`include "scenarios_credit_life.svh"
`include "scenarios_queued_login.svh"

  task automatic run_scenario(input string name);
    case (name)
      "smoke":                smoke();
      "payload_mod8":         payload_mod8();
      "short_cells":          short_cells();
      "login":                login();
      "tag_errors":           tag_errors();
      "lost_last_frame":      lost_last_frame();
      "resend_lost_again":    resend_lost_again();
      "reset_one_image":      reset_one_image();
      "client_clock_stop":    client_clock_stop();
      "link_reset_outage":    link_reset_outage();
      "eof_on_cell_boundary": eof_on_cell_boundary();
      "line_loss":            line_loss();
      "domain_resets":        domain_resets();
      "latency":              latency();
      "saturated_short":      saturated_short();
      "saturated_largest":    saturated_largest();
      "line_return":          line_return();
      "soak":                 soak();
      "host":                 host();
      "host_registers":       host_registers();
      "advertised_clamp":     advertised_clamp();
      "outage_at_clamp":      outage_at_clamp();
      "resync_after_far_reset": resync_after_far_reset();
      "reset_twice", "reset_during_line_loss", "client_los", "client_nos_ols", "client_no_login",
      "credit_violation", "client_clock_lost":
        run_client_scenario(name);
      "reset_short_pulse", "client_cut_frame_los", "client_cut_frame_sequence", "client_cut_frame_lr":
        run_reset_scenario(name);
      "client_stall_both_ends": run_stall_scenario();
      "advertised_raised", "advertised_lowered", "advertised_core_reset", "login_far_credit",
      "client_stall_twice":
        run_credit_life_scenario(name);
      "queued_login_outage", "queued_login_far_full": run_queued_login_scenario(name);
      "client_loss_counters": run_counters_scenario();
      "core_reset_queued_grants", "core_reset_fresh_word": run_core_reset_scenario(name);
      "far_reset_last_cell", "client_tx_reset_slice", "irq_bits_2_3":
        run_placed_scenario(name);
      "ref_stop_frames", "ref_stop_random": run_reset_words_scenario(name);
      default:
        if (name.substr(0, 4) == "link_" || name.substr(0, 4) == "case_")
          run_link_case();
        else
          fail($sformatf("unknown test %s", name));
    endcase
  endtask
