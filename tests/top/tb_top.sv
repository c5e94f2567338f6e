// Two images back to back over the line model, with 16 client models
//
// Each image is driven only at its pins and has its own oscillators. The
// scenario named by +test= runs to completion and prints PASS or FAIL with
// its name. Read-only hierarchical peeks into the images are listed in the
// README and are made only through the PEEK macros below.
module tb_top;
  timeunit 1ps;
  timeprecision 1ps;

  import ilish_pkg::*;
  import fc_pkg::*;
  import tb_top_pkg::*;

  localparam longint NS = 1000;
  localparam longint US = 1_000_000;

  // oscillators
  logic east_ref_clk, west_ref_clk, east_tx_clk, west_tx_clk;

  oscillator #(.FREQUENCY_MHZ(25.0))   u_east_ref_osc (.clk(east_ref_clk));
  oscillator #(.FREQUENCY_MHZ(25.0))   u_west_ref_osc (.clk(west_ref_clk));
  oscillator #(.FREQUENCY_MHZ(106.25)) u_east_tx_osc  (.clk(east_tx_clk));
  oscillator #(.FREQUENCY_MHZ(106.25)) u_west_tx_osc  (.clk(west_tx_clk));

  // rst_n is held low from power-up, as by a reset supervisor
  logic east_rst_n = 1'b0;
  logic west_rst_n = 1'b0;

  // pins
  logic [7:0]  east_client_rx_clk, west_client_rx_clk;
  logic [39:0] east_client_rx_data, west_client_rx_data;
  logic [7:0]  east_client_tx_fwd_clk, west_client_tx_fwd_clk;
  logic [39:0] east_client_tx_data, west_client_tx_data;
  logic [7:0]  east_client_rx_los, west_client_rx_los;
  logic [7:0]  east_client_tx_disable, west_client_tx_disable;
  logic [15:0] east_line_rx_data, west_line_rx_data;
  logic        east_line_rx_fwd_clk, west_line_rx_fwd_clk;
  logic [15:0] east_line_tx_data, west_line_tx_data;
  logic        east_line_tx_fwd_clk, west_line_tx_fwd_clk;
  logic        east_line_los, west_line_los;
  logic        east_line_tx_enable, west_line_tx_enable;
  logic        east_spi_sclk, east_spi_cs_n, east_spi_mosi, east_spi_miso, east_host_irq_n;
  logic        west_spi_sclk, west_spi_cs_n, west_spi_mosi, west_spi_miso, west_host_irq_n;

  ilish_top u_east (
    .ref_clk           (east_ref_clk),
    .client_tx_clk     (east_tx_clk),
    .rst_n             (east_rst_n),
    .client_rx_clk     (east_client_rx_clk),
    .client_rx_data    (east_client_rx_data),
    .client_tx_fwd_clk (east_client_tx_fwd_clk),
    .client_tx_data    (east_client_tx_data),
    .client_rx_los     (east_client_rx_los),
    .client_tx_disable (east_client_tx_disable),
    .line_rx_data      (east_line_rx_data),
    .line_rx_fwd_clk   (east_line_rx_fwd_clk),
    .line_tx_data      (east_line_tx_data),
    .line_tx_fwd_clk   (east_line_tx_fwd_clk),
    .line_los          (east_line_los),
    .line_tx_enable    (east_line_tx_enable),
    .spi_sclk          (east_spi_sclk),
    .spi_cs_n          (east_spi_cs_n),
    .spi_mosi          (east_spi_mosi),
    .spi_miso          (east_spi_miso),
    .host_irq_n        (east_host_irq_n)
  );

  ilish_top u_west (
    .ref_clk           (west_ref_clk),
    .client_tx_clk     (west_tx_clk),
    .rst_n             (west_rst_n),
    .client_rx_clk     (west_client_rx_clk),
    .client_rx_data    (west_client_rx_data),
    .client_tx_fwd_clk (west_client_tx_fwd_clk),
    .client_tx_data    (west_client_tx_data),
    .client_rx_los     (west_client_rx_los),
    .client_tx_disable (west_client_tx_disable),
    .line_rx_data      (west_line_rx_data),
    .line_rx_fwd_clk   (west_line_rx_fwd_clk),
    .line_tx_data      (west_line_tx_data),
    .line_tx_fwd_clk   (west_line_tx_fwd_clk),
    .line_los          (west_line_los),
    .line_tx_enable    (west_line_tx_enable),
    .spi_sclk          (west_spi_sclk),
    .spi_cs_n          (west_spi_cs_n),
    .spi_mosi          (west_spi_mosi),
    .spi_miso          (west_spi_miso),
    .host_irq_n        (west_host_irq_n)
  );

  // line
  line_model #(.NAME("east to west")) u_east_to_west (
    .tx_data    (east_line_tx_data),
    .tx_fwd_clk (east_line_tx_fwd_clk),
    .tx_enable  (east_line_tx_enable),
    .rx_data    (west_line_rx_data),
    .rx_fwd_clk (west_line_rx_fwd_clk),
    .los        (west_line_los)
  );

  line_model #(.NAME("west to east")) u_west_to_east (
    .tx_data    (west_line_tx_data),
    .tx_fwd_clk (west_line_tx_fwd_clk),
    .tx_enable  (west_line_tx_enable),
    .rx_data    (east_line_rx_data),
    .rx_fwd_clk (east_line_rx_fwd_clk),
    .los        (east_line_los)
  );

  // clients
  for (genvar i = 0; i < 8; i++) begin : g_east
    client_model #(.IMAGE(0), .CLIENT(i)) u_client (
      .rx_clk     (east_client_rx_clk[i]),
      .rx_data    (east_client_rx_data[5*i +: 5]),
      .rx_los     (east_client_rx_los[i]),
      .tx_fwd_clk (east_client_tx_fwd_clk[i]),
      .tx_data    (east_client_tx_data[5*i +: 5]),
      .tx_disable (east_client_tx_disable[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_west
    client_model #(.IMAGE(1), .CLIENT(i)) u_client (
      .rx_clk     (west_client_rx_clk[i]),
      .rx_data    (west_client_rx_data[5*i +: 5]),
      .rx_los     (west_client_rx_los[i]),
      .tx_fwd_clk (west_client_tx_fwd_clk[i]),
      .tx_data    (west_client_tx_data[5*i +: 5]),
      .tx_disable (west_client_tx_disable[i])
    );
  end

  // hosts
  spi_host u_east_spi (.sclk(east_spi_sclk), .cs_n(east_spi_cs_n), .mosi(east_spi_mosi), .miso(east_spi_miso));
  spi_host u_west_spi (.sclk(west_spi_sclk), .cs_n(west_spi_cs_n), .mosi(west_spi_mosi), .miso(west_spi_miso));

`ifndef TB_NO_PEEK
  // reference model checks
`define TB_MODEL_CHECKS(INDEX, NAME) \
  for (genvar i = 0; i < 8; i++) begin : g_proxy_check_``NAME \
    proxy_check #(.IMAGE(INDEX), .CLIENT(i)) u_check ( \
      .clk            (u_``NAME.core_clk), \
      .rst            (u_``NAME.core_rst), \
      .link_init_done (u_``NAME.link_init_done[i]), \
      .sof            (u_``NAME.cw_valid[i] && u_``NAME.cw_ready[i] && u_``NAME.cw_kind[i] == CW_SOF), \
      .link_active    (u_``NAME.link_active[i]), \
      .line_up        (u_``NAME.line_up), \
      .quota_free     (u_``NAME.quota_free[i]), \
      .login_credit   (u_``NAME.login_credit[i]), \
      .unsent_frames  (u_``NAME.unsent_frames[i]), \
      .remote_fit     (u_``NAME.remote_fit[i]), \
      .grant_count    (u_``NAME.grant_count[i]), \
      .held           (u_``NAME.held_credit[i]), \
      .lr_allow       (u_``NAME.lr_allow[i]) \
    ); \
  end \
  sched_check #(.IMAGE(INDEX)) u_sched_check_``NAME ( \
    .clk               (u_``NAME.core_clk), \
    .rst               (u_``NAME.core_rst), \
    .ptr_rst           (u_``NAME.ptr_rst), \
    .decision_valid    (u_``NAME.u_scheduler.decision_valid), \
    .decision_avail    (u_``NAME.u_scheduler.decision_avail), \
    .decision_words    (u_``NAME.u_scheduler.decision_words), \
    .decision_freed    (u_``NAME.u_scheduler.decision_freed), \
    .decision_credit   (u_``NAME.u_scheduler.decision_credit), \
    .decision_enable   (u_``NAME.u_scheduler.decision_enable), \
    .decision_line_up  (u_``NAME.u_scheduler.decision_line_up), \
    .decision_space_ok (u_``NAME.u_scheduler.decision_space_ok), \
    .decision_weight   (u_``NAME.u_scheduler.decision_weight), \
    .decision_grant    (u_``NAME.u_scheduler.decision_grant), \
    .decision_client   (u_``NAME.u_scheduler.decision_client), \
    .grant_valid       (u_``NAME.grant_valid), \
    .grant_client      (u_``NAME.grant_client), \
    .grant_rows_after  (u_``NAME.grant_rows_after), \
    .rebase_valid      (u_``NAME.rebase_valid), \
    .rebase_client     (u_``NAME.rebase_client), \
    .rebase_rows       (u_``NAME.rebase_rows) \
  );

  `TB_MODEL_CHECKS(0, east)
  `TB_MODEL_CHECKS(1, west)

  // peeks for the end-of-test and reset checks
`define PEEK(IMAGE_INDEX, SIGNAL) (IMAGE_INDEX == 0 ? u_east.SIGNAL : u_west.SIGNAL)
`define WEST_CORE_CLK u_west.core_clk
`else
`define PEEK(IMAGE_INDEX, SIGNAL) ('0)
`define WEST_CORE_CLK west_ref_clk
`endif

  // settings
  longint line_delay_ps = 200 * NS;
  longint time_limit_ps = 1000 * US;
  bit     full_length = 0;
  string  phase = "start";
  longint started_at = 0;

  function automatic client_control client(input int image, input int index);
    return clients[image][index];
  endfunction

  function automatic string image_name(input int image);
    return image == 0 ? "east" : "west";
  endfunction

  task automatic spi_read(input int image, input logic [14:0] address, output logic [31:0] data);
    if (image == 0)
      u_east_spi.read(address, data);
    else
      u_west_spi.read(address, data);
  endtask

  task automatic spi_write(input int image, input logic [14:0] address, input logic [31:0] data);
    if (image == 0)
      u_east_spi.write(address, data);
    else
      u_west_spi.write(address, data);
  endtask

  // random clocks and skew
  task automatic configure();
    int value;
    if ($value$plusargs("line_delay_ns=%d", value))
      line_delay_ps = longint'(value) * NS;
    if ($value$plusargs("limit_us=%d", value))
      time_limit_ps = longint'(value) * US;
    full_length = $test$plusargs("full");
    u_east_to_west.delay_ps = line_delay_ps;
    u_west_to_east.delay_ps = line_delay_ps;
    for (int n = 0; n < 16; n++) begin
      u_east_to_west.skew[n] = $urandom_range(3) + 4 * $urandom_range(2);
      u_west_to_east.skew[n] = $urandom_range(3) + 4 * $urandom_range(2);
    end
    u_east_ref_osc.ppm = real'($urandom_range(100)) - 50.0;
    u_west_ref_osc.ppm = real'($urandom_range(100)) - 50.0;
    u_east_ref_osc.ppm_limit = 50.0;
    u_west_ref_osc.ppm_limit = 50.0;
    u_east_tx_osc.ppm = real'($urandom_range(200)) - 100.0;
    u_west_tx_osc.ppm = real'($urandom_range(200)) - 100.0;
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        client(image, i).ppm = real'($urandom_range(200)) - 100.0;
    note($sformatf("line delay %0d ns, ref clocks %0.1f and %0.1f ppm, transmit clocks %0.1f and %0.1f ppm",
                   line_delay_ps / NS, u_east_ref_osc.ppm, u_west_ref_osc.ppm, u_east_tx_osc.ppm,
                   u_west_tx_osc.ppm));
  endtask

  // bring-up
  function automatic bit all_active(input int image_mask = 3);
    for (int image = 0; image < 2; image++)
      if (image_mask[image])
        for (int i = 0; i < 8; i++)
          if (client(image, i).state != PS_ACTIVE && !left_out[image][i])
            return 0;
    return 1;
  endfunction

  function automatic string link_states();
    string text;
    text = "";
    for (int image = 0; image < 2; image++) begin
      text = {text, image_name(image), ":"};
      for (int i = 0; i < 8; i++)
        text = {text, " ", client(image, i).state.name()};
      text = {text, image == 0 ? ", " : ""};
    end
    return text;
  endfunction

  task automatic wait_active_body(input longint timeout_ps, input int image_mask);
    longint start;
    start = $time;
    while (!all_active(image_mask) && $time - start < timeout_ps)
      #(500 * NS);
    if (!all_active(image_mask)) begin
      fail($sformatf("links not Active after %0d us (%s)", timeout_ps / US, link_states()));
      report_images();
    end
    else
      note($sformatf("all links Active after %0d us", ($time - start) / US));
  endtask

  task automatic power_on();
    phase = "power-on";
    east_rst_n = 1'b0;
    west_rst_n = 1'b0;
    #(2 * US);
    east_rst_n = 1'b1;
    west_rst_n = 1'b1;
    phase = "link bring-up";
    wait_active(400 * US + 4 * line_delay_ps);
  endtask

  // FLOGI from each east client, LS_ACC from each west client
  task automatic login_all(input int own_credit = 8);
    longint start;
    bit done;
    phase = "login";
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        client(image, i).own_credit = own_credit;
    for (int i = 0; i < 8; i++)
      client(0, i).send(login_frame(0, i, 0, own_credit));
    start = $time;
    done = 0;
    while (!done && $time - start < 100 * US + 4 * line_delay_ps) begin
      #(1 * US);
      done = 1;
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (!client(image, i).login_received)
            done = 0;
    end
    if (!done) begin
      fail("login exchange did not complete");
      report_images();
    end
  endtask

  task automatic bring_up(input bit login = 1);
    power_on();
    if (login)
      login_all();
  endtask

  // traffic
  task automatic queue_frames(input int image, input int index, input int count, input int min_payload,
                              input int max_payload);
    for (int k = 0; k < count; k++)
      client(image, index).send(
        data_frame(image, index, 4 * $urandom_range(max_payload / 4, min_payload / 4)));
  endtask

  task automatic queue_all(input int count, input int min_payload, input int max_payload);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        queue_frames(image, i, count, min_payload, max_payload);
  endtask

  task automatic set_stalls(input int gap_max, input int rrdy_delay_max);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        client(image, i).gap_words_max = gap_max;
        client(image, i).rrdy_delay_max = rrdy_delay_max;
      end
  endtask

  // the clients of index i at both ends, when one has stopped for good
  function automatic bit pair_left_out(input int i);
    return left_out[0][i] || left_out[1][i];
  endfunction

  function automatic int frames_owed();
    int count;
    count = 0;
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (!pair_left_out(i))
          count += sb_outstanding(image, i) + client(image, i).tx_queue.size();
    return count;
  endfunction

  function automatic bit settled();
    if (frames_owed() != 0)
      return 0;
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (!pair_left_out(i) && (client(image, i).outstanding != 0 || client(image, i).rx_held != 0))
          return 0;
    return 1;
  endfunction

  task automatic drain_body(input longint timeout_ps);
    longint start;
    phase = "drain";
    start = $time;
    while (!settled() && $time - start < timeout_ps)
      #(1 * US);
    if (!settled()) begin
      fail($sformatf("traffic did not drain in %0d us: %0d frames owed", timeout_ps / US, frames_owed()));
      report_images();
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (client(image, i).outstanding != 0 || client(image, i).tx_queue.size() != 0
              || sb_outstanding(image, i) != 0)
            note($sformatf("  %s: %s, %0d queued, %0d without R_RDY, %0d owed to the far client",
                           client(image, i).name(), client(image, i).state.name(),
                           client(image, i).tx_queue.size(), client(image, i).outstanding,
                           sb_outstanding(image, i)));
    end
  endtask

  // image state for a failure report, from the peeks
  function automatic void report_images();
`ifndef TB_NO_PEEK
    note($sformatf("  east: line_up %0b rx_lock %0b client_enable %08b, %0d decisions, %0d grants",
                   u_east.line_up, u_east.rx_lock, u_east.client_enable, u_sched_check_east.decisions,
                   u_sched_check_east.grants));
    note($sformatf("  west: line_up %0b rx_lock %0b client_enable %08b, %0d decisions, %0d grants",
                   u_west.line_up, u_west.rx_lock, u_west.client_enable, u_sched_check_west.decisions,
                   u_sched_check_west.grants));
`endif
  endfunction

  // One client's end-of-test figures. The netlist has no hierarchy to peek
  // into, so there they are read over SPI.
  task automatic credit_figures(input int image, input int i, output logic [9:0] remote, output logic [8:0] quota,
                                output logic [3:0] held);
`ifdef TB_NO_PEEK
    logic [31:0] data;
    spi_read(image, 15'h0108 + 15'(16 * i), data);
    remote = data[9:0];
    spi_read(image, 15'h010B + 15'(16 * i), data);
    quota = data[8:0];
    spi_read(image, 15'h010A + 15'(16 * i), data);
    held = data[3:0];
`else
    remote = `PEEK(image, remote_credit[i]);
    quota = `PEEK(image, quota_free[i]);
    held = `PEEK(image, held_credit[i]);
`endif
  endtask

  // The credit that a proxy's client was given for its link life. The model
  // of the proxy follows it cycle by cycle, and the netlist, which the model
  // does not watch, is taken to hold the credit of the client's last login.
  function automatic int life_credit(input int image, input int i);
`ifdef TB_NO_PEEK
    return client(image, i).image_credit;
`else
    return tb_model_pkg::ilish_proxy_life(image, i);
`endif
  endfunction

  // remote credit back to 512 rows, proxies holding exactly the life credit
  // and every quota page free, once the traffic has drained
  task automatic check_credit_body(input longint timeout_ps);
    longint start;
    bit ok;
    logic [9:0] remote;
    logic [8:0] quota;
    logic [3:0] held;
    phase = "credit check";
    start = $time;
    ok = 0;
    while (!ok && $time - start < timeout_ps + 4 * line_delay_ps) begin
      #(1 * US);
      ok = 1;
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          if (ok && !pair_left_out(i)) begin
            credit_figures(image, i, remote, quota, held);
            if (remote != 10'd512 || quota != 9'd336 || held != 4'(life_credit(image, i)))
              ok = 0;
          end
    end
    // A lower login credit waits for the next link initialization, so the
    // life credit may stand above the client's, never below it.
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        if (pair_left_out(i))
          continue;
        if (life_credit(image, i) < client(image, i).image_credit)
          fail($sformatf("%s proxy %0d has life credit %0d, below the %0d that %s was given",
                         image_name(image), i, life_credit(image, i), client(image, i).image_credit,
                         client(image, i).name()));
      end
    if (ok)
      return;
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        if (pair_left_out(i))
          continue;
        credit_figures(image, i, remote, quota, held);
        if (remote != 10'd512)
          fail($sformatf("%s remote credit of client %0d is %0d rows, not 512", image_name(image), i, remote));
        if (quota != 9'd336)
          fail($sformatf("%s client %0d has %0d free quota pages, not 336", image_name(image), i, quota));
        if (held != 4'(life_credit(image, i)))
          fail($sformatf("%s proxy %0d believes the client holds %0d credits, not its life credit %0d",
                         image_name(image), i, held, life_credit(image, i)));
      end
  endtask

  // remote credit as the host reads it
  task automatic check_credit_registers(input int image);
    logic [31:0] data;
    for (int i = 0; i < 8; i++) begin
      if (pair_left_out(i))
        continue;
      spi_read(image, 15'h0108 + 15'(16 * i), data);
      if (data[9:0] != 10'd512)
        fail($sformatf("%s register 0x%04h reads %0d rows of remote credit, not 512", image_name(image),
                       16'h0108 + 16 * i, data[9:0]));
    end
  endtask

  task automatic check_id(input int image);
    logic [31:0] data;
    spi_read(image, 15'h0000, data);
    if (data != 32'h494c_5348)
      fail($sformatf("%s ID register reads %08h", image_name(image), data));
  endtask

  function automatic void report_traffic();
    for (int image = 0; image < 2; image++) begin
      int frames;
      longint bytes;
      frames = 0;
      bytes = 0;
      for (int i = 0; i < 8; i++) begin
        frames += delivered[image][i];
        bytes += delivered_bytes[image][i];
      end
      note($sformatf("%s to %s: %0d frames, %0d bytes delivered, %0d lost where a reset allows it, %0d held for a stopped client",
                     image_name(image), image_name(1 - image), frames, bytes, lost_allowed[image],
                     held_for_stopped[image]));
    end
    note($sformatf("line errors injected: %0d east to west, %0d west to east",
                   u_east_to_west.words_hit, u_west_to_east.words_hit));
    for (int d = 0; d < 2; d++)
      note($sformatf("%s credit words: %0d normal, %0d resync request, %0d resync acknowledge, %0d other",
                     d == 0 ? "east to west" : "west to east",
                     d == 0 ? u_east_to_west.credit_kinds[0] : u_west_to_east.credit_kinds[0],
                     d == 0 ? u_east_to_west.credit_kinds[1] : u_west_to_east.credit_kinds[1],
                     d == 0 ? u_east_to_west.credit_kinds[2] : u_west_to_east.credit_kinds[2],
                     d == 0 ? u_east_to_west.credit_kinds[3] : u_west_to_east.credit_kinds[3]));
  endfunction

  task automatic finish_test();
    phase = "end";
    sb_final();
    report_traffic();
    report_resyncs();
    check_internal();
    if (errors > 0 || $test$plusargs("verbose"))
      for (int image = 0; image < 2; image++)
        for (int i = 0; i < 8; i++)
          note($sformatf("  %s: %s, %0d frames sent, %0d received, %0d R_RDY in (%0d with nothing outstanding), %0d out, %0d link-ups, %0d cut",
                         client(image, i).name(), client(image, i).state.name(), client(image, i).frames_sent,
                         client(image, i).frames_received, client(image, i).rrdy_received,
                         client(image, i).extra_rrdy, client(image, i).rrdy_sent, client(image, i).active_count,
                         client(image, i).cut_frames));
    $display("%s %s (%0d errors, %0d us simulated)", errors == 0 ? "PASS" : "FAIL", test_name, errors,
             ($time - started_at) / US);
    $finish;
  endtask

  // a client's frames per microsecond over a window, against its link rate
  function automatic real link_frame_rate(input int payload_bytes);
    return 106.25 / real'(payload_bytes + 28 + 32);
  endfunction

  // Every task call is inlined by Verilator, and these long checks, copied
  // to each of their call sites, made the scenario functions too large to
  // compile in good time. Each runs in a process of its own instead, and a
  // call hands it the arguments and waits for it.
  longint service_timeout_ps;
  int     service_mask;
  bit     active_request = 0;
  bit     drain_request = 0;
  bit     credit_request = 0;

  task automatic wait_active(input longint timeout_ps, input int image_mask = 3);
    service_timeout_ps = timeout_ps;
    service_mask = image_mask;
    active_request = 1;
    wait (!active_request);
  endtask

  task automatic drain(input longint timeout_ps);
    service_timeout_ps = timeout_ps;
    drain_request = 1;
    wait (!drain_request);
  endtask

  task automatic check_credit(input longint timeout_ps = 40 * US);
    service_timeout_ps = timeout_ps;
    credit_request = 1;
    wait (!credit_request);
  endtask

  initial forever begin
    wait (active_request);
    wait_active_body(service_timeout_ps, service_mask);
    active_request = 0;
  end

  initial forever begin
    wait (drain_request);
    drain_body(service_timeout_ps);
    drain_request = 0;
  end

  initial forever begin
    wait (credit_request);
    check_credit_body(service_timeout_ps);
    credit_request = 0;
  end

`include "scenarios.svh"

  // internal checks of both images
  // A frame that the buffer refuses for want of a page or a descriptor slot
  // is the specified outcome of a client that sends beyond its credit, so
  // it is counted by client and allowed only up to the frames that client
  // sent without credit. frame_buffer also counts each refusal among its
  // own simulation checks, so a new count in the cycle after a refusal is
  // taken as that refusal. A core reset clears the count, which is why it is
  // followed cycle by cycle. Only row reads are matched against the frees,
  // because the slot of a tag carries the client and sequence of the cell
  // before it. After a reset of the far image the acknowledgement that ends
  // the resync can cover a frame whose rows are still being read, so such
  // reads are counted, and only a read of a freed frame fails.
  int internal_failures[2];
  int buffer_refusals[2][8];
  int tx_fifo_overflows[2];
  int rx_fifo_overflows[2];
  int ecc_events[2];
  int acknowledged_reads[2];
  int freed_reads[2];

  function automatic bit sequence_before(input logic [9:0] value, input logic [9:0] bound);
    logic [9:0] distance;
    distance = bound - value;
    return distance != '0 && !distance[9];
  endfunction

  function automatic void refusal(input int image, input int index);
    buffer_refusals[image][index]++;
    if (buffer_refusals[image][index] > client(image, index).overrun_frames)
      fail($sformatf("%s buffer refused frame %0d of client %0d, which sent %0d frames beyond its credit",
                     image_name(image), buffer_refusals[image][index], index, client(image, index).overrun_frames));
  endfunction

`ifndef TB_NO_PEEK
`define TB_INTERNAL_CHECKS(INDEX, NAME) \
  int unsigned assert_seen_``NAME = 0; \
  bit refused_before_``NAME = 0; \
  always @(posedge u_``NAME.core_clk) begin \
    int unsigned count; \
    count = u_``NAME.u_frame_buffer.assert_failures; \
    if (count > assert_seen_``NAME && !refused_before_``NAME) begin \
      internal_failures[INDEX] += int'(count - assert_seen_``NAME); \
      fail($sformatf("%s frame buffer failed %0d of its own simulation checks (its message is above)", \
                     `"NAME`", count - assert_seen_``NAME)); \
    end \
    assert_seen_``NAME = count; \
    refused_before_``NAME = 0; \
    if (!u_``NAME.core_rst) begin \
      if (u_``NAME.u_frame_buffer.write_overflow) begin \
        refusal(INDEX, int'(u_``NAME.u_frame_buffer.a_client)); \
        refused_before_``NAME = 1; \
      end \
      for (int i = 0; i < 8; i++) \
        if (u_``NAME.u_frame_buffer.input_overflow[i]) begin \
          refusal(INDEX, i); \
          refused_before_``NAME = 1; \
        end \
      if (u_``NAME.u_frame_buffer.ecc_corrected || u_``NAME.u_frame_buffer.ecc_uncorrectable) begin \
        ecc_events[INDEX]++; \
        if (ecc_events[INDEX] > ecc_rows_injected[INDEX]) \
          fail($sformatf("%s frame buffer reports an ECC error, and no store error was injected", `"NAME`")); \
      end \
      if (u_``NAME.u_line_tx.write && u_``NAME.u_line_tx.fifo_full_unused) begin \
        tx_fifo_overflows[INDEX]++; \
        fail($sformatf("%s line_tx cell FIFO written while full", `"NAME`")); \
      end \
      if (u_``NAME.u_frame_buffer.read_valid && u_``NAME.u_frame_buffer.read_side.is_row) begin \
        if (sequence_before(u_``NAME.u_frame_buffer.read_side.seq, \
                            u_``NAME.u_frame_buffer.una[u_``NAME.u_frame_buffer.read_side.client])) begin \
          freed_reads[INDEX]++; \
          fail($sformatf("%s frame buffer reads a row of frame %0d of client %0d, which is already freed", `"NAME`", \
                         u_``NAME.u_frame_buffer.read_side.seq, u_``NAME.u_frame_buffer.read_side.client)); \
        end else if (sequence_before(u_``NAME.u_frame_buffer.read_side.seq, \
                     u_``NAME.u_frame_buffer.ack_target[u_``NAME.u_frame_buffer.read_side.client])) \
          acknowledged_reads[INDEX]++; \
      end \
      if (u_``NAME.u_frame_buffer.store_valid && u_``NAME.u_frame_buffer.store_side.is_row \
          && sequence_before(u_``NAME.u_frame_buffer.store_side.seq, \
                             u_``NAME.u_frame_buffer.una[u_``NAME.u_frame_buffer.store_side.client])) begin \
        freed_reads[INDEX]++; \
        fail($sformatf("%s frame buffer row read of frame %0d of client %0d ends after the frame was freed", \
                       `"NAME`", u_``NAME.u_frame_buffer.store_side.seq, u_``NAME.u_frame_buffer.store_side.client)); \
      end \
    end \
  end \
  always @(posedge u_``NAME.line_rx_clk) \
    if (!u_``NAME.line_rx_rst && u_``NAME.u_line_rx.overflow) begin \
      rx_fifo_overflows[INDEX]++; \
      fail($sformatf("%s line_rx cell FIFO written while full", `"NAME`")); \
    end

  `TB_INTERNAL_CHECKS(0, east)
  `TB_INTERNAL_CHECKS(1, west)

  // The egress overflow count of the link files is kept in every scenario.
  // The link files check it themselves.
  function automatic void check_internal();
    for (int image = 0; image < 2; image++) begin
      string refused;
      refused = "";
      for (int i = 0; i < 8; i++) begin
        if (buffer_refusals[image][i] != 0)
          refused = {refused, $sformatf(", client %0d %0d of %0d sent beyond credit", i,
                                        buffer_refusals[image][i], client(image, i).overrun_frames)};
        if (egress_overflows[image][i] != 0 && test_name.substr(0, 4) != "link_")
          fail($sformatf("%s egress buffer of client %0d was offered a row that did not fit in %0d cycles",
                         image_name(image), i, egress_overflows[image][i]));
      end
      note($sformatf("%s internal checks: %0d frame buffer check failures, %0d ECC events, %0d and %0d cell FIFO overflows (line_tx, line_rx), %0d row reads of freed frames, %0d of acknowledged frames not yet freed, frames refused%s",
                     image_name(image), internal_failures[image], ecc_events[image], tx_fifo_overflows[image],
                     rx_fifo_overflows[image], freed_reads[image], acknowledged_reads[image],
                     refused == "" ? ": none" : refused));
    end
  endfunction

  // planted faults in the images, to show that the internal checks fail
  initial begin
    #2;
    if (plant == "assertion") begin
      // a grant for a client without a ready cell, which the buffer ignores
      while (client(1, 2).frames_received < 5)
        #(100 * NS);
      do
        @(negedge u_west.core_clk);
      while (u_west.u_frame_buffer.avail_raw[u_west.grant_client]);
      force u_west.u_frame_buffer.grant_valid = 1'b1;
      @(negedge u_west.core_clk);
      release u_west.u_frame_buffer.grant_valid;
    end else if (plant == "refused") begin
      // no descriptor slot for west client 2 for 4 us
      while (client(1, 2).frames_sent < 5)
        #(100 * NS);
      force u_west.u_frame_buffer.slot_open[2] = 1'b0;
      #(4 * US);
      release u_west.u_frame_buffer.slot_open[2];
    end else if (plant == "freed") begin
      // the frame of west client 2 being read is freed
      while (client(1, 2).frames_sent < 5)
        #(100 * NS);
      do
        @(negedge u_west.core_clk);
      while (!(u_west.u_frame_buffer.read_valid && u_west.u_frame_buffer.read_side.is_row
               && u_west.u_frame_buffer.read_side.client == 3'd2));
      force u_west.u_frame_buffer.una[2] = u_west.u_frame_buffer.read_side.seq + 10'd1;
      @(negedge u_west.core_clk);
      release u_west.u_frame_buffer.una[2];
    end else if (plant == "registers") begin
      // for host_registers: lane delays that never move, line counters that do not
      // clear, and a clear of IRQ_STATUS that wins over a new event
      while (phase != "lane delays")
        #(1 * US);
      force u_west.u_line_rx.u_delay.move = '0;
      while (phase == "lane delays")
        #(1 * US);
      release u_west.u_line_rx.u_delay.move;
      while (phase != "line counter clears")
        #(1 * US);
      force u_west.u_host_regs.clear_strobe = 1'b0;
      while (phase == "line counter clears")
        #(1 * US);
      release u_west.u_host_regs.clear_strobe;
      while (phase != "interrupt clear meets a line down")
        #(1 * US);
      forever begin
        @(negedge u_west.core_clk);
        if (u_west.u_host_regs.write_strobe && u_west.u_host_regs.address == 15'h0005
            && u_west.u_host_regs.write_shift[0] && u_west.u_host_regs.irq_raise[0]) begin
          @(posedge u_west.core_clk);
          #1;
          force u_west.u_host_regs.irq_status[0] = 1'b0;
          @(negedge u_west.core_clk);
          release u_west.u_host_regs.irq_status[0];
        end
      end
    end
  end
`else
  function automatic void check_internal();
    note("internal checks of the images are not read without peeks");
  endfunction
`endif

  initial begin
    string name;
    #1;
    started_at = $time;
    self_test();
    if (!$value$plusargs("test=%s", name))
      name = "smoke";
    if ($value$plusargs("plant=%s", plant))
      note($sformatf("planted fault: %s", plant));
    test_name = name;
    configure();
    fork
      begin
        #(time_limit_ps);
        fail($sformatf("time limit of %0d us reached during %s", time_limit_ps / US, phase));
        finish_test();
      end
    join_none
    run_scenario(name);
    finish_test();
  end
endmodule
