// Host interface scenario, with the west sampling and grant monitors it uses

  bit sampling_check = 0;
  bit record_grants = 0;
  int decisions_checked = 0;
  int weight_changes_seen = 0;

  int     freed_moved = 0;
  int     weight_moved = 0;
  int     free_with_allocate = 0;
  int     arbiter_meetings = 0;
  int     arbiter_longest_wait = 0;
  int     rebases_seen = 0;
  int     frees_checked = 0;

  int     granted_client[$];
  int     granted_rows[$];
  longint granted_cycle[$];

`ifndef TB_NO_PEEK
  // A decision samples its weights at the edge where it starts and is traced
  // three edges later, so each traced decision must carry the weights held
  // just before that first edge. The freed counts pass a register on entry,
  // so a decision carries the ones held a cycle earlier.
  logic [7:0][7:0] weight_before[4];
  logic [7:0][9:0] freed_before[4];
  longint          west_cycle = 0;
  longint          west_cycles_since_reset = 0;
  int              pages_free_expected = 0;
  int              row_wait[8];

  always @(posedge u_west.core_clk or posedge u_west.core_rst) begin
    if (u_west.core_rst)
      west_cycles_since_reset = 0;
    else begin
      int slot;
      slot = int'(west_cycle % 4);
      if (sampling_check && west_cycles_since_reset >= 4 && u_west.u_scheduler.decision_valid) begin
        int first;
        first = int'((west_cycle + 1) % 4);
        decisions_checked++;
        if (u_west.u_scheduler.decision_weight != weight_before[first])
          fail($sformatf("west decision carries weights %h, its first stage saw %h",
                         u_west.u_scheduler.decision_weight, weight_before[first]));
        if (u_west.u_scheduler.decision_freed != freed_before[slot])
          fail($sformatf("west decision carries freed rows %h, the cycle before its first stage saw %h",
                         u_west.u_scheduler.decision_freed, freed_before[slot]));
        for (int i = 0; i < 8; i++)
          if (u_west.u_scheduler.decision_enable[i] && u_west.client_enable[i]
              && 10'(u_west.u_scheduler.freed_rows[i] - u_west.u_scheduler.decision_freed[i]) >= 10'd512)
            fail($sformatf("west client %0d: the freed count a decision used is ahead of the live one", i));
        if (u_west.u_scheduler.freed_rows != freed_before[slot])
          freed_moved++;
        if (u_west.u_scheduler.weight != weight_before[first])
          weight_moved++;
      end

      // free list: a free and an allocation in one cycle both count
      if (sampling_check && west_cycles_since_reset >= 2) begin
        if (u_west.u_frame_buffer.pages_free != pages_free_expected)
          fail($sformatf("west free pages %0d, %0d expected from the frees and allocations",
                         u_west.u_frame_buffer.pages_free, pages_free_expected));
        if (u_west.u_frame_buffer.free_complete && u_west.u_frame_buffer.allocate)
          free_with_allocate++;
        if (u_west.u_frame_buffer.free_complete) begin
          frees_checked++;
          if (u_west.u_frame_buffer.free_seq
              == u_west.u_frame_buffer.send_seq[u_west.u_frame_buffer.free_client])
            fail($sformatf("west frame %0d of client %0d freed while its cells are still being granted",
                           u_west.u_frame_buffer.free_seq, u_west.u_frame_buffer.free_client));
        end
      end
      pages_free_expected = int'(u_west.u_frame_buffer.pages_free)
          + (u_west.u_frame_buffer.free_complete ? int'(u_west.u_frame_buffer.free_pages) : 0)
          - (u_west.u_frame_buffer.allocate ? 1 : 0);

      // write arbiter: cycles each row waits once it can be chosen
      if (sampling_check && $countones(u_west.u_frame_buffer.row_plain | u_west.u_frame_buffer.row_paged) >= 2)
        arbiter_meetings++;
      for (int i = 0; i < 8; i++) begin
        if (u_west.u_frame_buffer.row_plain[i] || u_west.u_frame_buffer.row_paged[i])
          row_wait[i]++;
        else
          row_wait[i] = 0;
        if (sampling_check && row_wait[i] > arbiter_longest_wait)
          arbiter_longest_wait = row_wait[i];
      end

      if (west_cycles_since_reset > 0 && u_west.u_scheduler.weight != weight_before[int'((west_cycle + 3) % 4)])
        weight_changes_seen++;
      weight_before[slot] = u_west.u_scheduler.weight;
      freed_before[slot] = u_west.u_scheduler.freed_rows;
      if (record_grants && u_west.grant_valid) begin
        granted_client.push_back(int'(u_west.grant_client));
        granted_rows.push_back(int'(u_west.grant_rows_after));
        granted_cycle.push_back(west_cycle);
      end
      west_cycle++;
      west_cycles_since_reset++;
    end
  end

  // DELAYF taps of the west receive lanes
  int west_lane_taps[16];

  for (genvar n = 0; n < 16; n++) begin : g_lane_taps
    assign west_lane_taps[n] = u_west.u_line_rx.g_lane[n].u_lane.u_delay.steps;
  end

  // west cycles in which a write of one to IRQ_STATUS bit 0 meets a line
  // down event
  bit irq_watch = 0;
  int irq_meetings = 0;

  always @(posedge u_west.core_clk)
    if (irq_watch && !u_west.core_rst && u_west.u_host_regs.write_strobe && u_west.u_host_regs.address == 15'h0005
        && u_west.u_host_regs.write_shift[0] && u_west.u_host_regs.irq_raise[0])
      irq_meetings++;

  // A rebase goes only to a disabled client, and no grant of that client
  // may come in its cycle or the three after it, from a decision that
  // sampled the client before the rebase.
`define TB_REBASE_CHECK(NAME) \
  int since_rebase_``NAME[8] = '{default: 100}; \
  always @(posedge u_``NAME.core_clk) begin \
    if (!u_``NAME.core_rst) begin \
      for (int i = 0; i < 8; i++) \
        since_rebase_``NAME[i] = since_rebase_``NAME[i] < 100 ? since_rebase_``NAME[i] + 1 : 100; \
      if (u_``NAME.rebase_valid) begin \
        rebases_seen++; \
        since_rebase_``NAME[u_``NAME.rebase_client] = 0; \
        if (u_``NAME.client_enable[u_``NAME.rebase_client]) \
          fail($sformatf("%s rebase of client %0d while it is enabled", `"NAME`", u_``NAME.rebase_client)); \
      end \
      if (u_``NAME.grant_valid && since_rebase_``NAME[u_``NAME.grant_client] <= 3) \
        fail($sformatf("%s grant of client %0d %0d cycles after its rebase", `"NAME`", u_``NAME.grant_client, \
                       since_rebase_``NAME[u_``NAME.grant_client])); \
    end \
  end

  `TB_REBASE_CHECK(east)
  `TB_REBASE_CHECK(west)
`endif

  // a frame that the image must take in, count as bad and never deliver
  function automatic fc_frame bad_frame(input int image, input int index, input fault_e fault);
    fc_frame f;
    int last_word;
    f = data_frame(image, index, 4 * $urandom_range(100, 10));
    f.fault = fault;
    if (fault == FAULT_CRC) begin
      last_word = f.words.size() - 1;
      f.words[last_word] = f.words[last_word] ^ 32'h0000_0100;
    end else
      f.code_word = 8;
    return f;
  endfunction

  task automatic read_expect(input int image, input logic [14:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(image, address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s register 0x%04h (%s) reads %08h, expected %08h", image_name(image), address, what,
                     data & mask, expected & mask));
  endtask

  // weights written in mid-traffic, read back, and zero read back as written
  task automatic write_weights(input int image, output logic [7:0] weights[8]);
    for (int i = 0; i < 8; i++) begin
      weights[i] = i == 7 ? 8'd0 : 8'($urandom_range(255, 1));
      spi_write(image, 15'h0010 + 15'(i), {24'd0, weights[i]});
    end
    for (int i = 0; i < 8; i++)
      read_expect(image, 15'h0010 + 15'(i), 32'hff, {24'd0, weights[i]}, $sformatf("WEIGHT %0d", i));
  endtask

  // Every counter against the client models' own counts. The line carries
  // no errors here, so the error, resend and drop counters must read zero.
  task automatic check_counters(input int image, input int crc_sent[2][8], input int code_sent[2][8]);
    logic [31:0] data;
    int expected[7];
    string names[7] = '{"frames in", "frames delivered", "CRC errors", "code violations",
                        "credit violations", "resend requests", "frames dropped at egress"};
    string line_names[6] = '{"tag CRC errors", "credit word CRC errors", "receive FIFO overflows",
                             "corrected ECC errors", "uncorrectable ECC errors", "buffer overflows"};
    for (int i = 0; i < 8; i++) begin
      expected[0] = client(image, i).frames_sent;
      expected[1] = client(image, i).frames_received;
      expected[2] = crc_sent[image][i];
      expected[3] = code_sent[image][i];
      expected[4] = 0;
      expected[5] = 0;
      expected[6] = 0;
      for (int k = 0; k < 7; k++) begin
        spi_read(image, 15'h0100 + 15'(16 * i + k), data);
        if (data != 32'(expected[k]))
          fail($sformatf("%s client %0d counter %s reads %0d, the testbench counted %0d", image_name(image), i,
                         names[k], data, expected[k]));
      end
    end
    for (int k = 0; k < 6; k++) begin
      spi_read(image, 15'h0080 + 15'(k), data);
      if (data != 0)
        fail($sformatf("%s line counter %s reads %0d on a clean line", image_name(image), line_names[k], data));
    end

    // read-clear
    spi_write(image, 15'h0100, 32'd0);
    read_expect(image, 15'h0100, 32'hffff_ffff, 32'd0, "client 0 frames in, after its clear");
    read_expect(image, 15'h0101, 32'hffff_ffff, 32'(client(image, 0).frames_received),
                "client 0 frames delivered, next to a cleared counter");
  endtask

  // trace of west grants against the grants seen at the scheduler's output
  task automatic check_trace();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    longint start;
    int entries[$];
    int first;
    longint stamp_offset;

    granted_client.delete();
    granted_rows.delete();
    granted_cycle.delete();
    record_grants = 1;
    spi_write(1, 15'h0002, 32'h0000_0003);
    start = $time;
    status = '0;
    while (!status[11] && $time - start < 2000 * US) begin
      #(20 * US);
      spi_read(1, 15'h0008, status);
    end
    record_grants = 0;
    if (!status[11] || status[9:0] != 10'd0)
      fail($sformatf("west TRACE_STATUS reads %08h after %0d us of traffic, not full", status, ($time - start) / US));
    spi_write(1, 15'h0002, 32'h0000_0001);

    for (int e = 0; e < 8; e++)
      entries.push_back(e);
    for (int e = 1016; e < 1024; e++)
      entries.push_back(e);
    first = -1;
    stamp_offset = 0;
    foreach (entries[n]) begin
      int e;
      int index;
      e = entries[n];
      spi_read(1, 15'h0800 + 15'(2 * e), low);
      spi_read(1, 15'h0800 + 15'(2 * e + 1), high);
      if (e == 0) begin
        // the arm takes effect at some grant while the write finishes
        foreach (granted_client[j])
          if (granted_client[j] == int'(low[2:0]) && granted_rows[j] == int'(low[16:7])
              && j + 1023 < granted_client.size()) begin
            first = j;
            break;
          end
        if (first < 0) begin
          fail($sformatf("west trace entry 0 (%08h %08h) matches no grant seen", high, low));
          break;
        end
        note($sformatf("trace entry 0 is grant %0d of %0d seen while armed", first, granted_client.size()));
      end
      index = first + e;
      if (low[2:0] != 3'(granted_client[index]) || low[16:7] != 10'(granted_rows[index]) || low[6:3] != 4'd0
          || low[31:17] != 15'd0)
        fail($sformatf("west trace entry %0d reads %08h %08h, grant to client %0d with %0d rows expected", e,
                       high, low, granted_client[index], granted_rows[index]));
      if (e == 0)
        stamp_offset = longint'(high) - granted_cycle[first];
      else if (longint'(high) - granted_cycle[index] != stamp_offset)
        fail($sformatf("west trace entry %0d is stamped %0d cycles off the grant it records", e,
                       longint'(high) - granted_cycle[index] - stamp_offset));
    end

    spi_write(1, 15'h0002, 32'h0000_0005);
    read_expect(1, 15'h0008, 32'h0000_0bff, 32'h0, "TRACE_STATUS after a clear");
    read_expect(1, 15'h0002, 32'h0000_0007, 32'h1, "CONTROL after the clear");
  endtask

  function automatic bit host_irq_n(input int image);
    return image == 0 ? east_host_irq_n : west_host_irq_n;
  endfunction

  task automatic expect_irq_pin(input int image, input bit level, input string what);
    if (host_irq_n(image) !== level)
      fail($sformatf("%s host_irq_n is %b %s", image_name(image), host_irq_n(image), what));
  endtask

  // Bring-up sets the line up bit and every link bit. The error bits must
  // agree with the counters behind them, and a clear of every bit must hold.
  task automatic bring_up_interrupts(input int image);
    logic [31:0] status;
    logic [31:0] rx_overflows;
    logic [31:0] buffer_overflows;
    logic [31:0] uncorrectable;
    read_expect(image, 15'h0001, 32'hffff_ffff, 32'h0001_0000, "VERSION, release 1.0");
    spi_read(image, 15'h0005, status);
    spi_read(image, 15'h0082, rx_overflows);
    spi_read(image, 15'h0085, buffer_overflows);
    spi_read(image, 15'h0084, uncorrectable);
    note($sformatf("%s IRQ_STATUS after bring-up %04h", image_name(image), status[15:0]));
    if (status[1] !== 1'b1 || status[15:8] !== 8'hff)
      fail($sformatf("%s IRQ_STATUS %04h after bring-up lacks line up or a link change", image_name(image),
                     status[15:0]));
    if (status[3] !== (rx_overflows != 0 || buffer_overflows != 0) || status[2] !== (uncorrectable != 0))
      fail($sformatf("%s IRQ_STATUS %04h disagrees with %0d receive FIFO overflows, %0d buffer overflows and %0d uncorrectable ECC errors",
                     image_name(image), status[15:0], rx_overflows, buffer_overflows, uncorrectable));
    if (status[31:16] != 0 || status[7:5] != 0)
      fail($sformatf("%s IRQ_STATUS %08h has bits that no source drives", image_name(image), status));
    expect_irq_pin(image, 1'b1, "with every interrupt masked");
    spi_write(image, 15'h0005, 32'hffff_ffff);
    read_expect(image, 15'h0005, 32'hffff_ffff, 32'h0, "IRQ_STATUS after a write of ones");
    spi_write(image, 15'h0006, 32'hffff_ffff);
    read_expect(image, 15'h0006, 32'hffff_ffff, 32'h0000_ff1f, "IRQ_MASK after a write of ones");
    expect_irq_pin(image, 1'b1, "with every interrupt unmasked and none pending");
  endtask

  // East Link Resets raise the eight link bits, which are then cleared and
  // masked part by part
  task automatic link_interrupts();
    read_expect(0, 15'h0005, 32'hffff, 32'h0000_ff00, "IRQ_STATUS after every east link reset");
    expect_irq_pin(0, 1'b0, "with the link bits pending and unmasked");
    spi_write(0, 15'h0005, 32'h0000_f000);
    read_expect(0, 15'h0005, 32'hffff, 32'h0000_0f00, "IRQ_STATUS after links 4 to 7 were cleared");
    expect_irq_pin(0, 1'b0, "with links 0 to 3 pending");
    spi_write(0, 15'h0006, 32'h0000_f01f);
    expect_irq_pin(0, 1'b1, "with links 0 to 3 pending and masked");
    spi_write(0, 15'h0006, 32'h0000_ff1f);
    expect_irq_pin(0, 1'b0, "with links 0 to 3 unmasked again");
    spi_write(0, 15'h0005, 32'h0000_0f00);
    read_expect(0, 15'h0005, 32'hffff, 32'h0, "IRQ_STATUS after every link bit was cleared");
    expect_irq_pin(0, 1'b1, "after every pending bit was cleared");
  endtask

  // Four west lane delays moved by five taps either way in mid-traffic.
  // Each DELAYF must reach its new setting while the line stays up.
  logic [6:0] lane_setting[16];

`ifndef TB_NO_PEEK
  task automatic wait_lane_taps(input string what);
    longint start;
    bit done;
    start = $time;
    done = 0;
    while (!done && $time - start < 10 * US) begin
      #(100 * NS);
      done = 1;
      for (int n = 0; n < 16; n++)
        if (west_lane_taps[n] != int'(lane_setting[n]))
          done = 0;
    end
    for (int n = 0; n < 16; n++)
      if (west_lane_taps[n] != int'(lane_setting[n]))
        fail($sformatf("west lane %0d DELAYF at %0d taps %s, LANE_DELAY is %0d", n, west_lane_taps[n], what,
                       lane_setting[n]));
  endtask
`else
  task automatic wait_lane_taps(input string what);
    fail("the DELAYF taps are read through peeks");
  endtask
`endif

  task automatic lane_delays();
    longint start;
    bit went_down;
    for (int n = 0; n < 16; n++)
      lane_setting[n] = 7'd51;
    wait_lane_taps("after bring-up");
    for (int n = 0; n < 16; n += 5) begin
      lane_setting[n] = n % 2 == 0 ? 7'd46 : 7'd56;
      spi_write(1, 15'h0020 + 15'(n), {25'd0, lane_setting[n]});
    end
    read_expect(1, 15'h0020, 32'h7f, {25'd0, lane_setting[0]}, "LANE_DELAY 0");
    read_expect(1, 15'h002f, 32'h7f, {25'd0, lane_setting[15]}, "LANE_DELAY 15");
    went_down = 0;
    start = $time;
    while ($time - start < 20 * US) begin
      if (!`PEEK(1, line_up))
        went_down = 1;
      #(100 * NS);
    end
    if (went_down)
      fail("the west line went down while its lane delays moved by five taps");
    wait_lane_taps("after the writes");
    read_expect(1, 15'h0005, 32'hffff, 32'h0, "IRQ_STATUS after the lane delay writes");
  endtask

  // bits set by a reset of the west line_rx_clk domain, once the line is up
  task automatic line_interrupts();
    longint start;
    start = $time;
    while (!(`PEEK(0, line_up) && `PEEK(1, line_up)) && $time - start < 1000 * US)
      #(1 * US);
    read_expect(1, 15'h0005, 32'hffff, 32'h0000_0013, "IRQ_STATUS after the line_rx reset");
    expect_irq_pin(1, 1'b0, "with line down, line up and lock lost pending");
    spi_write(1, 15'h0005, 32'h0000_0013);
    read_expect(1, 15'h0005, 32'hffff, 32'h0, "IRQ_STATUS after its clear");
    expect_irq_pin(1, 1'b1, "after the line bits were cleared");
  endtask

  // One credit word hit each way counts once in the receiving image, and
  // a write clears only the counter it addresses. The counts are taken
  // against those read before the hit.
  logic [31:0] line_counts[2][6];

  task automatic read_line_counts(input int image);
    for (int k = 0; k < 6; k++)
      spi_read(image, 15'h0080 + 15'(k), line_counts[image][k]);
  endtask

  task automatic counter_clears(input int image);
    for (int k = 0; k < 6; k++)
      read_expect(image, 15'h0080 + 15'(k), 32'hffff_ffff, line_counts[image][k] + (k == 1 ? 32'd1 : 32'd0),
                  $sformatf("line counter %0d after one credit word error", k));
    spi_write(image, 15'h0081, 32'hffff_ffff);
    read_expect(image, 15'h0081, 32'hffff_ffff, 32'd0, "credit word CRC errors after its clear");
    read_expect(image, 15'h0080, 32'hffff_ffff, line_counts[image][0], "tag CRC errors after a clear of counter 1");
    read_expect(image, 15'h0082, 32'hffff_ffff, line_counts[image][2],
                "receive FIFO overflows after a clear of counter 1");
  endtask

  task automatic line_counter_clears();
    longint start;
    fork
      read_line_counts(0);
      read_line_counts(1);
    join
    u_east_to_west.aim_credit(3);
    u_west_to_east.aim_credit(4);
    start = $time;
    while ((u_east_to_west.credits_hit == 0 || u_west_to_east.credits_hit == 0) && $time - start < 100 * US)
      #(1 * US);
    if (u_east_to_west.credits_hit != 1 || u_west_to_east.credits_hit != 1)
      fail($sformatf("%0d and %0d credit words hit, one each way expected", u_east_to_west.credits_hit,
                     u_west_to_east.credits_hit));
    #(5 * US);
    fork
      counter_clears(0);
      counter_clears(1);
    join
  endtask

  // The write that clears IRQ_STATUS bit 0 is held before its last SPI
  // clock edge, and the line is cut so that the line down event lands in the
  // cycle of that write. Both paths are timed once from a core clock edge,
  // and each try is checked at the register. The event must win.
  task automatic held_write(input logic [31:0] data);
    u_west_spi.hold_last_edge = 1;
    fork
      spi_write(1, 15'h0005, data);
    join_none
    wait (u_west_spi.holding);
  endtask

  // After a cut the receiver can keep its old lock for a while and drop it
  // later, so the line must stay up for 60 us before the next step.
  task automatic wait_line_back();
    longint start;
    longint up_since;
    start = $time;
    up_since = -1;
    while ($time - start < 1000 * US && !(up_since >= 0 && $time - up_since >= 60 * US)) begin
      if (`PEEK(0, line_up) && `PEEK(1, line_up)) begin
        if (up_since < 0)
          up_since = $time;
      end else
        up_since = -1;
      #(1 * US);
    end
    if (!(up_since >= 0 && $time - up_since >= 60 * US))
      fail("the line was not up for 60 us within 1 ms of a cut");
  endtask

`ifndef TB_NO_PEEK
  task automatic clear_meets_event();
    int strobe_edges;
    int event_edges;
    int tries;
    logic [31:0] status;
    u_east_to_west.los_on_outage = 1;
    spi_write(1, 15'h0005, 32'hffff);
    spi_write(1, 15'h0006, 32'h0000_0001);

    // edges from a released SPI edge to the write strobe, with a write of 0
    held_write(32'h0);
    @(negedge u_west.core_clk);
    u_west_spi.hold_last_edge = 0;
    strobe_edges = 0;
    do begin
      @(posedge u_west.core_clk);
      strobe_edges++;
    end while (!u_west.u_host_regs.write_strobe && strobe_edges < 100);
    wait (!u_west_spi.busy);

    // edges from a cut to the line down event
    @(negedge u_west.core_clk);
    u_east_to_west.cut(5 * US, 0);
    event_edges = 0;
    do begin
      @(posedge u_west.core_clk);
      event_edges++;
    end while (!u_west.u_host_regs.irq_raise[0] && event_edges < 2000);
    note($sformatf("west: write strobe %0d core edges after the last SPI edge, line down %0d after a cut",
                   strobe_edges, event_edges));
    if (strobe_edges >= 100 || event_edges >= 2000)
      fail("the write strobe or the line down event was never seen");
    #(100 * NS);
    expect_irq_pin(1, 1'b0, "with line down pending and unmasked");
    wait_line_back();

    tries = 0;
    irq_watch = 1;
    while (irq_meetings == 0 && tries < 3 && strobe_edges < 100 && event_edges < 2000) begin
      tries++;
      held_write(32'h0000_0001);
      @(negedge u_west.core_clk);
      if (event_edges >= strobe_edges) begin
        u_east_to_west.cut(5 * US, 0);
        repeat (event_edges - strobe_edges)
          @(negedge u_west.core_clk);
        u_west_spi.hold_last_edge = 0;
      end else begin
        u_west_spi.hold_last_edge = 0;
        repeat (strobe_edges - event_edges)
          @(negedge u_west.core_clk);
        u_east_to_west.cut(5 * US, 0);
      end
      wait (!u_west_spi.busy);
      spi_read(1, 15'h0005, status);
      if (irq_meetings != 0) begin
        if (!status[0])
          fail("a write of one to IRQ_STATUS bit 0 cleared a line down event of the same cycle");
        expect_irq_pin(1, 1'b0, "after a clear that met a new line down event");
      end
      wait_line_back();
    end
    irq_watch = 0;
    note($sformatf("west: the clear met the line down event on try %0d", tries));
    if (irq_meetings == 0)
      fail($sformatf("no clear of IRQ_STATUS met a line down event in %0d tries", tries));
    spi_write(1, 15'h0005, 32'hffff);
    read_expect(1, 15'h0005, 32'h0001, 32'h0, "IRQ_STATUS bit 0 after a clear with the line up");
    expect_irq_pin(1, 1'b1, "after the last clear");
  endtask
`else
  task automatic clear_meets_event();
    fail("the interrupt clear is timed through peeks");
  endtask
`endif

  // every client idle
  function automatic bit host_quiet();
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        if (client(image, i).tx_queue.size() != 0 || client(image, i).rx_held != 0
            || client(image, i).outstanding != 0)
          return 0;
    return 1;
  endfunction

  function automatic bit west_links_reset(input int counts[8]);
    for (int i = 0; i < 8; i++)
      if (client(1, i).lr_received == counts[i] || client(1, i).state != PS_ACTIVE)
        return 0;
    return 1;
  endfunction

  task automatic host();
    int crc_sent[2][8];
    int code_sent[2][8];
    logic [7:0] weights[2][8];
    longint start;
    int link_resets_before[8];

    bring_up();
    phase = "traffic";
    set_stalls(20, 8);
    sampling_check = 1;
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++) begin
        crc_sent[image][i] = 0;
        code_sent[image][i] = 0;
        queue_frames(image, i, 20, 0, 1200);
        if (i == 1 || i == 6) begin
          client(image, i).send(bad_frame(image, i, FAULT_CRC));
          crc_sent[image][i]++;
        end
        if (i == 2 || i == 6) begin
          client(image, i).send(bad_frame(image, i, FAULT_CODE));
          code_sent[image][i]++;
        end
        queue_frames(image, i, 20, 0, 1200);
      end
    #(20 * US);

    // registers in mid-traffic
    phase = "weights";
    fork
      write_weights(0, weights[0]);
      write_weights(1, weights[1]);
    join
    if (weight_changes_seen == 0)
      fail("no change of the west weights was seen at the scheduler");

    phase = "advertised credit";
    spi_write(0, 15'h0007, 32'd0);
    read_expect(0, 15'h0007, 32'hf, 32'd1, "ADVERTISED after a write of 0");
    spi_write(0, 15'h0007, 32'd5);
    read_expect(0, 15'h0007, 32'hf, 32'd5, "ADVERTISED");

    phase = "trace";
    queue_all(60, 0, 600);
    check_trace();

    // The east clients keep the credit of their login, 6, until a login
    // frame carries the new value, so every frame is still answered.
    // Counters are compared once every frame is home.
    phase = "drain";
    start = $time;
    while (!(frames_owed() == 0 && host_quiet()) && $time - start < 400 * US + 4 * line_delay_ps)
      #(1 * US);
    if (!(frames_owed() == 0 && host_quiet()))
      fail($sformatf("traffic did not drain before the counter reads: %0d frames owed", frames_owed()));
    phase = "counters";
    fork
      check_counters(0, crc_sent, code_sent);
      check_counters(1, crc_sent, code_sent);
    join
    for (int i = 0; i < 8; i++)
      read_expect(0, 15'h010A + 15'(16 * i), 32'hf, 32'd6, $sformatf("client %0d held credit before its new login", i));

    // A lower login credit reaches the proxy at the next link initialization.
    phase = "new advertised credit";
    advertised[0] = 5;
    for (int i = 0; i < 8; i++)
      client(1, i).send(login_frame(1, i, 0, 8));
    start = $time;
    while (!settled() && $time - start < 200 * US + 4 * line_delay_ps)
      #(1 * US);
    for (int i = 0; i < 8; i++) begin
      if (client(0, i).image_credit != 5)
        fail($sformatf("east client %0d saw BB_Credit %0d after ADVERTISED was set to 5", i,
                       client(0, i).image_credit));
      read_expect(0, 15'h010A + 15'(16 * i), 32'hf, 32'd6, $sformatf("client %0d held credit after its new login", i));
    end
    for (int i = 0; i < 8; i++)
      client(0, i).do_link_reset = 1;
    #(5 * US);
    wait_active(100 * US + 4 * line_delay_ps);
    for (int i = 0; i < 8; i++)
      read_expect(0, 15'h010A + 15'(16 * i), 32'hf, 32'd5, $sformatf("client %0d held credit after its link reset", i));

    // soft resets of the west domains, each alone
    set_stalls(20, 8);
    for (int image = 0; image < 2; image++)
      for (int i = 0; i < 8; i++)
        client(image, i).allow_cut_frames = 1;
    domain_reset("line_tx", 32'h2);
    domain_reset("line_rx", 32'h4);
    domain_reset("client_tx", 32'h8);
    allow(1, 6, $time, $time + 60 * US);
    domain_reset("client 6 receive", 32'h0000_4000);

    // A core reset loses the buffer, and the image itself takes every west
    // link that stayed Active through a Link Reset, once the line is back.
    allow(0, -1, 0, $time + 60 * US);
    allow(1, -1, 0, $time + 60 * US);
    for (int i = 0; i < 8; i++)
      link_resets_before[i] = client(1, i).lr_received;
    domain_reset("core", 32'h1);
    for (int i = 0; i < 8; i++)
      read_expect(1, 15'h0010 + 15'(i), 32'hff, 32'd1, $sformatf("WEIGHT %0d after the core reset", i));
    phase = "Link Reset after the core reset";
    start = $time;
    while (!west_links_reset(link_resets_before) && $time - start < 130 * US + 4 * line_delay_ps)
      #(500 * NS);
    if (west_links_reset(link_resets_before))
      note($sformatf("every west link through a Link Reset from the image and Active %0d us after the ID read",
                     ($time - start) / US));
    else
      fail("the west image did not take every link through a Link Reset after the core reset");
    allow(0, -1, 0, $time);
    allow(1, -1, 0, $time);

    phase = "traffic after resets";
    queue_all(10, 0, 600);
    drain(400 * US + 4 * line_delay_ps);
    sampling_check = 0;
    note($sformatf("west: %0d decisions checked against their first stage, %0d with a weight and %0d with a freed count changed since",
                   decisions_checked, weight_moved, freed_moved));
    note($sformatf("west: %0d cycles with a page freed and one allocated, %0d with two or more rows at the write arbiter, longest wait %0d cycles, %0d rebases, %0d frames freed",
                   free_with_allocate, arbiter_meetings, arbiter_longest_wait, rebases_seen, frees_checked));
    if (weight_moved == 0 || freed_moved == 0)
      fail("no decision was in flight while a weight or a freed count changed");
    if (free_with_allocate == 0)
      fail("no page was freed in the cycle of an allocation");
    if (arbiter_meetings == 0)
      fail("no two rows met at the write arbiter");
    if (arbiter_longest_wait > 8)
      fail($sformatf("a row waited %0d cycles at the write arbiter, more than eight", arbiter_longest_wait));
    check_credit();
  endtask

  // Interrupts, lane delays and line counter clears, on an idle line after
  // a little traffic, so that each event is known
  task automatic host_registers();
    bring_up();
    phase = "interrupts after bring-up";
    fork
      bring_up_interrupts(0);
      bring_up_interrupts(1);
    join

    phase = "lane delays";
    queue_all(10, 0, 600);
    lane_delays();
    drain(200 * US + 4 * line_delay_ps);

    phase = "line counter clears";
    line_counter_clears();

    phase = "link interrupts";
    for (int i = 0; i < 8; i++)
      client(0, i).do_link_reset = 1;
    #(5 * US);
    wait_active(100 * US + 4 * line_delay_ps);
    link_interrupts();

    // The moved lanes keep their settings through a line_rx_clk reset.
    phase = "line_rx reset";
    spi_write(1, 15'h0005, 32'hffff);
    spi_write(1, 15'h0003, 32'h4);
    #(2 * US);
    spi_write(1, 15'h0003, 32'h0);
    line_interrupts();
    wait_lane_taps("after the line_rx reset");

    // A core reset returns the mask and every lane delay to its reset value.
    phase = "core reset";
    spi_write(1, 15'h0003, 32'h1);
    #(5 * US);
    read_expect(1, 15'h0006, 32'hffff, 32'h0, "IRQ_MASK after the core reset");
    expect_irq_pin(1, 1'b1, "after the core reset");
    for (int n = 0; n < 16; n++)
      lane_setting[n] = 7'd51;
    read_expect(1, 15'h0020, 32'h7f, 32'd51, "LANE_DELAY 0 after the core reset");
    read_expect(1, 15'h002f, 32'h7f, 32'd51, "LANE_DELAY 15 after the core reset");
    wait_lane_taps("after the core reset");
    wait_active(300 * US + 4 * line_delay_ps);

    phase = "interrupt clear meets a line down";
    clear_meets_event();

    phase = "traffic at the end";
    queue_all(4, 0, 300);
    drain(300 * US + 4 * line_delay_ps);
    check_credit();
  endtask

