// Four-state run of two images back to back
//
// Two images, east and west, are joined by a short line with lane skew and
// carry eight client links each. Every link initializes and logs in, and
// while frames flow both ways we reset east client 3's receive domain, then
// the east core, cut the line and bring it back, and reset the west client
// transmit domain. The run fails on any X or Z on a control output after the
// reset that drives it, and also when the links, the logins or the frames do
// not get through, so that a run which does nothing fails.
`timescale 1ns / 1ps
module tb_xprop;
  parameter real LINE_NS = 200.0;
  parameter real LIMIT_US = 500.0;
  parameter real CUT_US = 20.0;
  parameter int  FRAMES_BEFORE = 3;
  parameter int  FRAMES_FIRST = 10;
  parameter int  FRAMES_EVENT = 6;
  parameter int  RESET_CLIENT = 3;

  // Each later event gets a batch of frames. A reset may lose the first half
  // of its batch, and the second half is sent once the links are back.
  localparam int FRAMES_TOTAL = FRAMES_FIRST + 3 * FRAMES_EVENT;

  // images
  reg         east_ref_clk = 1'b0;
  reg         west_ref_clk = 1'b0;
  reg         east_tx_clk = 1'b0;
  reg         west_tx_clk = 1'b0;
  reg         east_rst_n = 1'b1;
  reg         west_rst_n = 1'b1;
  reg  [7:0]  east_excuse = 8'h00;
  reg  [7:0]  west_excuse = 8'h00;

  wire [7:0]  east_client_rx_clk, west_client_rx_clk;
  wire [39:0] east_client_rx_data, west_client_rx_data;
  wire [7:0]  east_client_tx_fwd_clk, west_client_tx_fwd_clk;
  wire [39:0] east_client_tx_data, west_client_tx_data;
  wire [7:0]  east_client_tx_disable, west_client_tx_disable;
  wire [15:0] east_line_tx_data, west_line_tx_data;
  wire        east_line_tx_fwd_clk, west_line_tx_fwd_clk;
  reg  [15:0] east_line_delayed = 16'h0, west_line_delayed = 16'h0;
  reg         east_line_delayed_clk = 1'b0, west_line_delayed_clk = 1'b0;
  reg         east_cut = 1'b0, west_cut = 1'b0;
  reg         east_line_los = 1'b0, west_line_los = 1'b0;
  wire [15:0] east_line_rx_data = east_cut ? 16'h0 : east_line_delayed;
  wire [15:0] west_line_rx_data = west_cut ? 16'h0 : west_line_delayed;
  wire        east_line_rx_fwd_clk = !east_cut && east_line_delayed_clk;
  wire        west_line_rx_fwd_clk = !west_cut && west_line_delayed_clk;
  wire        east_line_tx_enable, west_line_tx_enable;
  wire        east_spi_sclk, east_spi_cs_n, east_spi_mosi, east_spi_miso;
  wire        west_spi_sclk, west_spi_cs_n, west_spi_mosi, west_spi_miso;
  wire        east_host_irq_n, west_host_irq_n;

  ilish_top u_east (
    .ref_clk           (east_ref_clk),
    .client_tx_clk     (east_tx_clk),
    .rst_n             (east_rst_n),
    .client_rx_clk     (east_client_rx_clk),
    .client_rx_data    (east_client_rx_data),
    .client_tx_fwd_clk (east_client_tx_fwd_clk),
    .client_tx_data    (east_client_tx_data),
    .client_rx_los     (8'h00),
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
    .client_rx_los     (8'h00),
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

  // oscillators, a few ppm apart
  always #20.0    east_ref_clk = ~east_ref_clk;
  always #20.0004 west_ref_clk = ~west_ref_clk;
  always #4.706   east_tx_clk = ~east_tx_clk;
  always #4.7058  west_tx_clk = ~west_tx_clk;

  // line
  // Lanes and clock are delayed as transport delays, so every bit gets
  // through. Lane n lags by a few whole bits of 2 ns, within the deskew
  // range of 15 line cycles. A cut holds the lanes and the clock of one
  // direction low at the receiver.
  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_lane
      always @(east_line_tx_data[n])
        west_line_delayed[n] <= #(LINE_NS + 2.0 * ((7 * n) % 12)) east_line_tx_data[n];
      always @(west_line_tx_data[n])
        east_line_delayed[n] <= #(LINE_NS + 2.0 * ((5 * n) % 12)) west_line_tx_data[n];
    end
  endgenerate

  always @(east_line_tx_fwd_clk) west_line_delayed_clk <= #(LINE_NS) east_line_tx_fwd_clk;
  always @(west_line_tx_fwd_clk) east_line_delayed_clk <= #(LINE_NS) west_line_tx_fwd_clk;

  // Each cut starts and ends while its clock is low, to avoid a runt pulse.
  task automatic cut_line(input reg cut);
    fork
      begin
        @(negedge east_line_delayed_clk);
        east_cut = cut;
      end
      begin
        @(negedge west_line_delayed_clk);
        west_cut = cut;
      end
    join
    east_line_los = cut;
    west_line_los = cut;
  endtask

  // clients, east client i talking to west client i
  integer     frames_allowed = 0;
  wire [31:0] east_errors [0:7], west_errors [0:7];
  wire [31:0] east_sent [0:7], west_sent [0:7], east_excused [0:7], west_excused [0:7];
  wire [31:0] east_received [0:7], west_received [0:7];
  wire [31:0] east_inits [0:7], west_inits [0:7];
  wire [31:0] east_link_resets [0:7];
  wire [7:0]  active, logged_in;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_client
      xprop_client #(.IMAGE(0), .CLIENT(i), .QUARTER_NS(2.3529 + 0.00002 * i)) u_east_client (
        .rx_clk     (east_client_rx_clk[i]),
        .rx_data    (east_client_rx_data[5*i +: 5]),
        .tx_fwd_clk (east_client_tx_fwd_clk[i]),
        .tx_data    (east_client_tx_data[5*i +: 5]),
        .tx_disable (east_client_tx_disable[i]),
        .excuse     (east_excuse[i])
      );

      xprop_client #(.IMAGE(1), .CLIENT(i), .QUARTER_NS(2.3530 - 0.00002 * i)) u_west_client (
        .rx_clk     (west_client_rx_clk[i]),
        .rx_data    (west_client_rx_data[5*i +: 5]),
        .tx_fwd_clk (west_client_tx_fwd_clk[i]),
        .tx_data    (west_client_tx_data[5*i +: 5]),
        .tx_disable (west_client_tx_disable[i]),
        .excuse     (west_excuse[i])
      );

      assign active[i]        = u_east_client.state == 0 && u_west_client.state == 0;
      assign logged_in[i]     = u_east_client.login_done && u_west_client.login_done;
      assign east_errors[i]   = u_east_client.errors;
      assign west_errors[i]   = u_west_client.errors;
      assign east_sent[i]     = u_east_client.frames_sent;
      assign west_sent[i]     = u_west_client.frames_sent;
      assign east_excused[i]  = u_east_client.excused_sent;
      assign west_excused[i]  = u_west_client.excused_sent;
      assign east_received[i] = u_east_client.frames_received;
      assign west_received[i] = u_west_client.frames_received;
      assign east_inits[i]    = u_east_client.active_count;
      assign west_inits[i]    = u_west_client.active_count;
      assign east_link_resets[i] = u_east_client.link_resets;

      always @(frames_allowed) begin
        u_east_client.frames_allowed = frames_allowed;
        u_west_client.frames_allowed = frames_allowed;
      end
    end
  endgenerate

  // host buses
  spi_host u_east_spi (.sclk(east_spi_sclk), .cs_n(east_spi_cs_n), .mosi(east_spi_mosi), .miso(east_spi_miso));
  spi_host u_west_spi (.sclk(west_spi_sclk), .cs_n(west_spi_cs_n), .mosi(west_spi_mosi), .miso(west_spi_miso));

  // output watches
  xprop_watch #(.NAME("east")) u_east_watch (
    .client_tx_data    (east_client_tx_data),
    .client_tx_fwd_clk (east_client_tx_fwd_clk),
    .client_tx_disable (east_client_tx_disable),
    .line_tx_data      (east_line_tx_data),
    .line_tx_fwd_clk   (east_line_tx_fwd_clk),
    .line_tx_enable    (east_line_tx_enable),
    .spi_miso          (east_spi_miso),
    .host_irq_n        (east_host_irq_n),
    .core_rst          (u_east.core_rst),
    .tx_rst            (u_east.tx_rst),
    .line_tx_rst       (u_east.line_tx_rst)
  );

  xprop_watch #(.NAME("west")) u_west_watch (
    .client_tx_data    (west_client_tx_data),
    .client_tx_fwd_clk (west_client_tx_fwd_clk),
    .client_tx_disable (west_client_tx_disable),
    .line_tx_data      (west_line_tx_data),
    .line_tx_fwd_clk   (west_line_tx_fwd_clk),
    .line_tx_enable    (west_line_tx_enable),
    .spi_miso          (west_spi_miso),
    .host_irq_n        (west_host_irq_n),
    .core_rst          (u_west.core_rst),
    .tx_rst            (u_west.tx_rst),
    .line_tx_rst       (u_west.line_tx_rst)
  );

  // results
  integer passed = 0;
  integer failed = 0;

  task automatic check(input reg ok, input [8*96-1:0] what);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %0s", what);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", what);
    end
  endtask

  // Both ends of a link must have sent every frame so far, and the far
  // client must have taken each one once and in order (the client model
  // counts an error otherwise). Only frames sent while their client was
  // excused, around a reset, may be missing.
  function automatic reg link_delivered(input integer c, input integer total);
    return east_sent[c] == total && west_sent[c] == total
        && total - west_received[c] <= east_excused[c]
        && total - east_received[c] <= west_excused[c];
  endfunction

  function automatic reg all_delivered(input integer total);
    all_delivered = 1'b1;
    for (int c = 0; c < 8; c++)
      if (!link_delivered(c, total))
        all_delivered = 1'b0;
  endfunction

  task automatic wait_delivered(input integer total);
    while (!all_delivered(total) && $realtime < LIMIT_US * 1000.0)
      #1000.0;
  endtask

  // Frames before the mark have all arrived or were lost, so a frame is in
  // flight when more have been sent since the mark than have arrived.
  integer sent_mark = 0;
  integer east_received_mark [0:7], west_received_mark [0:7];

  task automatic mark_frames(input integer total);
    sent_mark = total;
    for (int c = 0; c < 8; c++) begin
      east_received_mark[c] = east_received[c];
      west_received_mark[c] = west_received[c];
    end
  endtask

  function automatic reg frames_in_flight();
    frames_in_flight = 1'b0;
    for (int c = 0; c < 8; c++)
      if (east_sent[c] - sent_mark > west_received[c] - west_received_mark[c]
          || west_sent[c] - sent_mark > east_received[c] - east_received_mark[c])
        frames_in_flight = 1'b1;
  endfunction

  reg [31:0] status;
  real   reset_start, reset_end;
  reg    reset_seen = 1'b0;
  reg    links_up = 1'b0;
  reg    logins_done = 1'b0;
  reg    delivered = 1'b0;
  integer errors;

  // the receive reset as the image sees it, with frames of that link under way
  always @(posedge u_east.rx_rst[RESET_CLIENT])
    if (links_up && east_sent[RESET_CLIENT] + west_sent[RESET_CLIENT] > 0
        && east_received[RESET_CLIENT] + west_received[RESET_CLIENT] < 2 * FRAMES_FIRST)
      reset_seen = 1'b1;

  // later events, each in mid-traffic
  reg     core_reset_seen = 1'b0;
  reg     tx_reset_seen = 1'b0;
  reg     line_went_down = 1'b0;
  reg     core_reset_recovered = 1'b0;
  reg     line_recovered = 1'b0;
  reg     tx_reset_recovered = 1'b0;
  integer inits_before [0:7];
  integer link_resets_before [0:7];
  integer first_lost;
  real    event_start;
  real    reset_rise, reset_fall;

  // every link Active, and every client of one image through Active again
  function automatic reg all_initialized(input reg west);
    all_initialized = (&active) === 1'b1;
    for (int c = 0; c < 8; c++)
      if ((west ? west_inits[c] : east_inits[c]) <= inits_before[c])
        all_initialized = 1'b0;
  endfunction

  // every east client sent a Link Reset by the image since its count
  function automatic reg all_link_reset();
    all_link_reset = 1'b1;
    for (int c = 0; c < 8; c++)
      if (east_link_resets[c] <= link_resets_before[c])
        all_link_reset = 1'b0;
  endfunction

  always @(posedge u_east.core_rst)
    if (logins_done) begin
      reset_rise = $realtime;
      if (frames_in_flight())
        core_reset_seen = 1'b1;
    end

  always @(posedge u_west.tx_rst)
    if (logins_done) begin
      reset_rise = $realtime;
      if (frames_in_flight())
        tx_reset_seen = 1'b1;
    end

  always @(negedge u_east.core_rst or negedge u_west.tx_rst)
    reset_fall = $realtime;

  always @(negedge u_east.line_up or negedge u_west.line_up)
    if (east_cut && west_cut && frames_in_flight())
      line_went_down = 1'b1;

  // +progress prints the links every 5 us
  initial
    if ($test$plusargs("progress"))
      forever begin
        #5000.0;
        $write("%0.0f us:", $realtime / 1000.0);
        for (int c = 0; c < 8; c++)
          $write(" %0d/%0d %0d/%0d", east_sent[c], west_received[c], west_sent[c], east_received[c]);
        $write(" | east 3 state %0d inits %0d rx_rst %b link_active %b\n",
               g_client[RESET_CLIENT].u_east_client.state, east_inits[RESET_CLIENT],
               u_east.rx_rst, u_east.link_active);
        $fflush;
      end

  initial begin
    // power-on, both images together
    #10.0;
    east_rst_n = 1'b0;
    west_rst_n = 1'b0;
    #2000.0;
    east_rst_n = 1'b1;
    west_rst_n = 1'b1;

    // link initialization
    while ((&active) !== 1'b1 && $realtime < LIMIT_US * 1000.0)
      #500.0;
    links_up = (&active) === 1'b1;
    if (links_up)
      $display("links Active at %0.1f us", $realtime / 1000.0);

    // Host traffic runs beside the logins and frames. The east receive
    // domain of RESET_CLIENT is held in reset for one SPI transaction, and
    // the second batch of frames starts shortly before the reset does, so
    // that frames are in flight through it.
    fork
      begin
        u_east_spi.read(15'h0004, status);

        // The write takes effect at its last bit, 9.5 us after it starts.
        // Frames of the reset client may be lost from 2 us before that.
        fork
          begin
            #6000.0;
            frames_allowed = FRAMES_FIRST;
          end
          begin
            #7500.0;
            east_excuse[RESET_CLIENT] = 1'b1;
          end
          u_east_spi.write(15'h0003, 32'h1 << (8 + RESET_CLIENT));
        join
        reset_start = $realtime;
        u_east_spi.write(15'h0003, 32'h0);
        reset_end = $realtime;
        while (east_inits[RESET_CLIENT] < 2 && $realtime < LIMIT_US * 1000.0)
          #500.0;
        #2000.0;
        east_excuse[RESET_CLIENT] = 1'b0;
      end
      begin
        while ((&logged_in) !== 1'b1 && $realtime < LIMIT_US * 1000.0)
          #500.0;
        logins_done = (&logged_in) === 1'b1;
        if (logins_done)
          $display("logins done at %0.1f us", $realtime / 1000.0);
        if (frames_allowed < FRAMES_BEFORE)
          frames_allowed = FRAMES_BEFORE;
      end
      u_west_spi.write(15'h0006, 32'h0000_ff1f);
    join
    $display("receive reset of east client %0d from %0.1f to %0.1f us", RESET_CLIENT,
             reset_start / 1000.0, reset_end / 1000.0);

    wait_delivered(FRAMES_FIRST);
    mark_frames(FRAMES_FIRST);
    first_lost = FRAMES_FIRST - west_received[RESET_CLIENT];

    // Core reset of east. Every frame of the first half batch may be lost,
    // because the reset loses the east buffer and whatever is in flight to
    // it. The image itself takes every east link through a Link Reset.
    for (int c = 0; c < 8; c++) begin
      inits_before[c] = east_inits[c];
      link_resets_before[c] = east_link_resets[c];
    end
    east_excuse = 8'hff;
    west_excuse = 8'hff;
    fork
      begin
        #6000.0;
        frames_allowed = FRAMES_FIRST + FRAMES_EVENT / 2;
      end
      u_east_spi.write(15'h0003, 32'h1);
    join
    while (!(all_initialized(1'b0) && all_link_reset()) && $realtime < LIMIT_US * 1000.0)
      #500.0;
    core_reset_recovered = all_initialized(1'b0) && all_link_reset();
    $display("east core reset from %0.3f to %0.3f us, every east link through a Link Reset and Active by %0.1f us",
             reset_rise / 1000.0, reset_fall / 1000.0, $realtime / 1000.0);
    #2000.0;
    east_excuse = 8'h00;
    west_excuse = 8'h00;
    frames_allowed = FRAMES_FIRST + FRAMES_EVENT;
    wait_delivered(FRAMES_FIRST + FRAMES_EVENT);
    mark_frames(FRAMES_FIRST + FRAMES_EVENT);

    // Line loss with line_los at both ends. No frame may be lost.
    frames_allowed = FRAMES_FIRST + 2 * FRAMES_EVENT;
    #2000.0;
    cut_line(1'b1);
    #(CUT_US * 1000.0);
    cut_line(1'b0);
    event_start = $realtime;
    while (!(u_east.line_up === 1'b1 && u_west.line_up === 1'b1 && (&active) === 1'b1)
           && $realtime < LIMIT_US * 1000.0)
      #500.0;
    line_recovered = u_east.line_up === 1'b1 && u_west.line_up === 1'b1 && (&active) === 1'b1;
    $display("line cut for %0.1f us until %0.1f us, up at both ends %0.1f us after its return", CUT_US,
             event_start / 1000.0, ($realtime - event_start) / 1000.0);
    wait_delivered(FRAMES_FIRST + 2 * FRAMES_EVENT);
    mark_frames(FRAMES_FIRST + 2 * FRAMES_EVENT);

    // Client transmit reset of west for one SPI transaction. The frames cut
    // at the west clients and those the clients cut when they lose sync may
    // be lost, and every west link goes through initialization again.
    for (int c = 0; c < 8; c++)
      inits_before[c] = west_inits[c];
    east_excuse = 8'hff;
    west_excuse = 8'hff;
    fork
      begin
        #6000.0;
        frames_allowed = FRAMES_FIRST + 2 * FRAMES_EVENT + FRAMES_EVENT / 2;
      end
      u_west_spi.write(15'h0003, 32'h8);
    join
    u_west_spi.write(15'h0003, 32'h0);
    while (!all_initialized(1'b1) && $realtime < LIMIT_US * 1000.0)
      #500.0;
    tx_reset_recovered = all_initialized(1'b1);
    $display("west client transmit reset from %0.3f to %0.3f us, every west link Active again by %0.1f us",
             reset_rise / 1000.0, reset_fall / 1000.0, $realtime / 1000.0);
    #2000.0;
    east_excuse = 8'h00;
    west_excuse = 8'h00;
    frames_allowed = FRAMES_TOTAL;

    // drain
    wait_delivered(FRAMES_TOTAL);
    delivered = all_delivered(FRAMES_TOTAL);
    #2000.0;
    $display("traffic drained at %0.1f us, east client %0d lost %0d of %0d frames in its receive reset",
             $realtime / 1000.0, RESET_CLIENT, first_lost, FRAMES_FIRST);
    for (int c = 0; c < 8; c++)
      $display("link %0d: east sent %0d (%0d excused), west received %0d; west sent %0d (%0d excused), east received %0d",
               c, east_sent[c], east_excused[c], west_received[c], west_sent[c], west_excused[c], east_received[c]);

    // outputs
    u_east_watch.report(passed, failed);
    u_west_watch.report(passed, failed);

    // progress
    check(links_up, "every link Active after power-on");
    check(logins_done, "every client logged in");
    check(delivered, "every frame delivered in order, losses only in reset windows");
    check(reset_seen && east_inits[RESET_CLIENT] >= 2,
          "receive reset seen in mid-traffic and its link initialized again");
    check(core_reset_seen && core_reset_recovered,
          "east core reset in mid-traffic and every east link through a Link Reset");
    check(line_went_down && line_recovered, "line down at the cut in mid-traffic and up again with every link");
    check(tx_reset_seen && tx_reset_recovered,
          "west client transmit reset in mid-traffic and every west link initialized again");
    check(status[2:0] == 3'b111 && status[23:16] == 8'hff && status[31:24] == 8'h00,
          "east STATUS read over SPI");
    check(east_host_irq_n === 1'b1 && west_host_irq_n === 1'b0, "host_irq_n follows IRQ_MASK");
    errors = 0;
    for (int c = 0; c < 8; c++)
      errors = errors + east_errors[c] + west_errors[c];
    check(errors == 0,
          "client models saw no protocol error");
    check(u_east.u_frame_buffer.assert_failures === 0 && u_west.u_frame_buffer.assert_failures === 0,
          "frame_buffer simulation checks");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
