// Cases placed on purpose: a last cell in the cell FIFO at a far reset, rows
// in the egress slice at a transmit reset, and interrupt bits 2 and 3

  int ecc_rows_injected[2];

`ifndef TB_NO_PEEK
  // east line_tx while a west core reset reaches it
  typedef struct {
    int     client;
    int     seq;
    longint written;
    longint left;
    bit     in_fifo;
    bit     excused;
  } fifo_frame_t;

  bit          fifo_watch = 0;
  longint      hold_time [8];
  longint      hold_cycle [8];
  bit          hold_seen [8];
  bit          enable_dropped [8];
  bit          watch_closed [8];
  longint      line_cycles = 0;
  longint      update_cycle [8] = '{default: -100};
  longint      last_tag_written [8][1024];
  fifo_frame_t fifo_frames [$];

  always @(posedge u_east.core_clk)
    if (u_east.u_line_tx.write && u_east.u_line_tx.write_entry[143:142] == CE_TAG) begin
      tag_t tag;
      tag = tag_t'(u_east.u_line_tx.write_entry[63:0]);
      if (tag.last)
        last_tag_written[tag.client][tag.seq] = $time;
    end

  // A frame whose last tag leaves after the resync of the new west life has
  // reached line_tx must be sent again after the drop. The specification
  // excuses a tag that leaves in the cycle of the hold or the next two, and
  // one that leaves within two line cycles after a change of its client's own
  // hold fields, when the running top is still sent.
  always @(posedge u_east.line_tx_clk) begin
    line_cycles++;
    for (int c = 0; c < 8; c++)
      if (u_east.u_line_tx.u_framer.hold_update[c])
        update_cycle[c] = line_cycles;
    if (fifo_watch) begin
      for (int c = 0; c < 8; c++) begin
        if (u_east.u_line_tx.u_framer.hold_now[c] && !hold_seen[c] && hold_time[c] < 0) begin
          hold_time[c] = $time;
          hold_cycle[c] = line_cycles;
        end
        hold_seen[c] = u_east.u_line_tx.u_framer.hold_now[c];
        if (hold_time[c] >= 0 && !u_east.client_enable[c])
          enable_dropped[c] = 1;
        if (enable_dropped[c] && u_east.client_enable[c])
          watch_closed[c] = 1;
      end
      if (u_east.u_line_tx.u_framer.sent_tag && u_east.u_line_tx.u_framer.sent_tag_word.last) begin
        fifo_frame_t r;
        r.client = int'(u_east.u_line_tx.u_framer.sent_tag_word.client);
        r.seq = int'(u_east.u_line_tx.u_framer.sent_tag_word.seq);
        if (hold_time[r.client] >= 0 && !watch_closed[r.client]) begin
          r.written = last_tag_written[r.client][r.seq];
          r.left = $time;
          r.in_fifo = r.written < hold_time[r.client];
          r.excused = line_cycles - hold_cycle[r.client] <= 2 || line_cycles - update_cycle[r.client] <= 2;
          fifo_frames.push_back(r);
        end
      end
    end
  end

  // rows in each west egress slice at the last edge before the transmit reset
  bit slice_full_before [8];
  bit slice_full_at_reset [8];

  for (genvar i = 0; i < 8; i++) begin : g_slice_watch
    always @(posedge u_west.tx_clk)
      if (!u_west.tx_rst)
        slice_full_before[i] = u_west.g_client[i].u_egress_slice.out_valid;

    always @(posedge u_west.tx_rst)
      slice_full_at_reset[i] = slice_full_before[i];
  end

  // interrupt events as the images raise them
  int ecc_seen [2];
  int overflow_seen [2];

  always @(posedge u_east.core_clk)
    if (!u_east.core_rst) begin
      if (u_east.u_frame_buffer.ecc_uncorrectable)
        ecc_seen[0]++;
      if (u_east.u_frame_buffer.overflow)
        overflow_seen[0]++;
      if (u_east.u_frame_buffer.store_valid && u_east.u_frame_buffer.store_uncorrectable)
        note($sformatf("east store read of client %0d frame %0d uncorrectable",
                       u_east.u_frame_buffer.store_side.client, u_east.u_frame_buffer.store_side.seq));
    end

  // Two data bits of one east row are flipped on their way into the store.
  // The row is taken only when no write follows it, because the forced
  // register keeps its value for one cycle after the release.
  bit corrupt_next_row = 0;

  initial forever begin
    logic [143:0] row;
    wait (corrupt_next_row);
    do
      @(negedge u_east.core_clk);
    while (!(u_east.u_frame_buffer.u_store.enc_valid
             && !(u_east.u_frame_buffer.b_valid && u_east.u_frame_buffer.b_write)));
    row = u_east.u_frame_buffer.u_store.enc_row ^ 144'h3;
    force u_east.u_frame_buffer.u_store.enc_row = row;
    @(negedge u_east.core_clk);
    release u_east.u_frame_buffer.u_store.enc_row;
    corrupt_next_row = 0;
    note("east store row written with two data bits flipped");
  end

  // Planted faults. running_top sends the running top toward a fresh far
  // end, as before the T1 fix. slice_reset clears the slices of west clients
  // 0 to 3 with the transmit reset, as before the C2 fix. irq_stuck keeps
  // IRQ_STATUS bit 2 of east set through its clear.
  initial begin
    #2;
    if (plant == "running_top")
      force u_east.u_line_tx.u_framer.use_held = '0;
    else if (plant == "slice_reset") begin
      @(posedge u_west.tx_rst);
      force u_west.g_client[0].u_egress_slice.out_valid = 1'b0;
      force u_west.g_client[1].u_egress_slice.out_valid = 1'b0;
      force u_west.g_client[2].u_egress_slice.out_valid = 1'b0;
      force u_west.g_client[3].u_egress_slice.out_valid = 1'b0;
      force u_west.g_client[0].u_egress_slice.spare_valid = 1'b0;
      force u_west.g_client[1].u_egress_slice.spare_valid = 1'b0;
      force u_west.g_client[2].u_egress_slice.spare_valid = 1'b0;
      force u_west.g_client[3].u_egress_slice.spare_valid = 1'b0;
      @(posedge u_west.tx_clk);
      #1;
      release u_west.g_client[0].u_egress_slice.out_valid;
      release u_west.g_client[1].u_egress_slice.out_valid;
      release u_west.g_client[2].u_egress_slice.out_valid;
      release u_west.g_client[3].u_egress_slice.out_valid;
      release u_west.g_client[0].u_egress_slice.spare_valid;
      release u_west.g_client[1].u_egress_slice.spare_valid;
      release u_west.g_client[2].u_egress_slice.spare_valid;
      release u_west.g_client[3].u_egress_slice.spare_valid;
    end else if (plant == "irq_stuck") begin
      while (phase != "clear bit 2")
        #(1 * US);
      force u_east.u_host_regs.irq_status[2] = 1'b1;
    end
  end

  fc_frame deferred_frames [$];
  bit      deferred_in_fifo [$];

  // west core reset by the host, as in domain_resets
  task automatic west_core_reset();
    longint start;
    fork
      spi_write(1, 15'h0003, 32'h1);
    join_none
    start = $time;
    while (!`PEEK(1, core_rst) && $time - start < 30 * US)
      #(10 * NS);
    if (!`PEEK(1, core_rst))
      fail("west core reset never seen");
    while (`PEEK(1, core_rst) && $time - start < 60 * US)
      #(10 * NS);
    while (u_west_spi.busy)
      #(10 * NS);
  endtask

  // East sends one-cell frames on every client, about three quarters of the
  // line, so that cells queue in its cell FIFO. West is reset until the last
  // cell of some frame is in that FIFO when the resync of the new west life
  // reaches line_tx, in up to four rounds.
  task automatic far_reset_last_cell();
    fc_frame sent [8][$];
    int      first_seq [8];
    int      placed;
    int      rounds;
    int      checked;
    bring_up();
    for (int i = 0; i < 8; i++)
      first_seq[i] = (u_east_to_west.last_sequence[i] + 1) % 1024;
    placed = 0;
    rounds = 0;
    while (placed == 0 && rounds < 4) begin
      int in_fifo;
      int excused;
      rounds++;
      phase = $sformatf("traffic, round %0d", rounds);
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 60; k++) begin
          fc_frame f;
          f = data_frame(0, i, 4 * $urandom_range(25, 15));
          client(0, i).send(f);
          sent[i].push_back(f);
        end
        queue_frames(1, i, 8, 0, 400);
      end
      #(20 * US);

      phase = $sformatf("west core reset, round %0d", rounds);
      fifo_frames.delete();
      for (int c = 0; c < 8; c++) begin
        hold_time[c] = -1;
        hold_seen[c] = u_east.u_line_tx.u_framer.hold_now[c];
        enable_dropped[c] = 0;
        watch_closed[c] = 0;
      end
      fifo_watch = 1;
      allow(0, -1, 0, $time + 60 * US);
      allow(1, -1, 0, $time + 60 * US);
      west_core_reset();
      wait_active(300 * US);
      begin
        longint start;
        bit closed;
        start = $time;
        closed = 0;
        while (!closed && $time - start < 100 * US) begin
          closed = 1;
          for (int c = 0; c < 8; c++)
            if (!watch_closed[c])
              closed = 0;
          #(1 * US);
        end
        if (!closed)
          fail("east did not resume every client within 100 us of the west core reset");
      end
      fifo_watch = 0;

      in_fifo = 0;
      excused = 0;
      foreach (fifo_frames[k]) begin
        fifo_frame_t r;
        int index;
        r = fifo_frames[k];
        index = (r.seq - first_seq[r.client] + 1024) % 1024;
        if (index >= sent[r.client].size()) begin
          fail($sformatf("east client %0d sent frame %0d, which the testbench never queued", r.client, r.seq));
          continue;
        end
        if (r.excused) begin
          excused++;
          continue;
        end
        if (r.in_fifo) begin
          in_fifo++;
          placed++;
        end
        deferred_frames.push_back(sent[r.client][index]);
        deferred_in_fifo.push_back(r.in_fifo);
      end
      note($sformatf("round %0d: %0d last tags left east after the west reset reached line_tx, %0d of them in the cell FIFO before it and %0d excused",
                     rounds, fifo_frames.size(), in_fifo, excused));
    end
    if (placed == 0)
      fail($sformatf("no frame's last cell was in the east cell FIFO at the far reset in %0d rounds", rounds));

    phase = "traffic after the resets";
    drain(600 * US);
    check_credit();
    checked = 0;
    foreach (deferred_frames[k]) begin
      string source;
      checked++;
      source = "";
      if (deferred_in_fifo[k])
        source = " from the cell FIFO";
      if (!delivered_id.exists(deferred_frames[k].id))
        fail($sformatf("frame %08h of east client %0d left after the far reset reached line_tx%s, and never arrived",
                       deferred_frames[k].id, deferred_frames[k].client, source));
    end
    note($sformatf("%0d frames whose last cell left after the far reset reached line_tx, %0d of them from the cell FIFO, checked for delivery",
                   checked, placed));
  endtask

  // West clients 0 to 3 withhold R_RDY, so their transmitters are idle with
  // the first rows of the next frame in the slice, and clients 4 to 7 are in
  // mid-frame. A transmit reset may lose only the frame being sent or cut.
  task automatic client_tx_reset_slice();
    fc_frame sent [8][$];
    bit      idle [8];
    int      lost [8];
    int      placed;
    longint  reset_end;
    bring_up();
    phase = "traffic";
    for (int i = 0; i < 8; i++) begin
      client(1, i).allow_cut_frames = 1;
      for (int k = 0; k < 30; k++) begin
        fc_frame f;
        f = data_frame(0, i, 4 * $urandom_range(150, 100));
        client(0, i).send(f);
        sent[i].push_back(f);
      end
    end
    for (int i = 0; i < 4; i++)
      client(1, i).hold_rrdy_until = $time + 120 * US;
    #(60 * US);

    phase = "client_tx reset";
    for (int i = 0; i < 8; i++)
      idle[i] = client(1, i).rx_held >= client(1, i).own_credit;
    allow(0, -1, 0, $time + 30 * US);
    fork
      spi_write(1, 15'h0003, 32'h8);
    join_none
    reset_end = $time;
    while (!`PEEK(1, tx_rst) && $time - reset_end < 30 * US)
      #(10 * NS);
    if (!`PEEK(1, tx_rst))
      fail("west client_tx reset never seen");
    while (u_west_spi.busy)
      #(10 * NS);
    #(2 * US);
    spi_write(1, 15'h0003, 32'h0);
    while (`PEEK(1, tx_rst) && $time - reset_end < 60 * US)
      #(10 * NS);
    reset_end = $time;
    note($sformatf("west client_tx reset ended at %0d ns", reset_end / NS));
    placed = 0;
    for (int i = 0; i < 8; i++) begin
      note($sformatf("west client %0d at the reset: transmitter %s, slice %s", i, idle[i] ? "idle" : "busy",
                     slice_full_at_reset[i] ? "holding a row" : "empty"));
      if (idle[i] && slice_full_at_reset[i])
        placed++;
    end
    if (placed == 0)
      fail("no idle west transmitter had a row in its egress slice at the reset");

    phase = "traffic after the reset";
    wait_active(300 * US);
    drain(600 * US);
    check_credit();
    for (int i = 0; i < 8; i++) begin
      lost[i] = 0;
      foreach (sent[i][k])
        if (!delivered_id.exists(sent[i][k].id))
          lost[i]++;
      if (lost[i] > (idle[i] ? 0 : 1))
        fail($sformatf("west client %0d lost %0d frames to the transmit reset, at most %0d allowed", i, lost[i],
                       idle[i] ? 0 : 1));
    end
    note($sformatf("frames lost to the transmit reset by west client: %0d %0d %0d %0d %0d %0d %0d %0d",
                   lost[0], lost[1], lost[2], lost[3], lost[4], lost[5], lost[6], lost[7]));
  endtask

  task automatic check_irq_pin(input bit expected, input string when);
    if (east_host_irq_n !== !expected)
      fail($sformatf("east host_irq_n is %b %s", east_host_irq_n, when));
  endtask

  task automatic check_irq_status(input logic [3:0] expected, input string when);
    logic [31:0] data;
    spi_read(0, 15'h0005, data);
    if (data[3:2] != expected[3:2])
      fail($sformatf("east IRQ_STATUS reads %08h %s, bits 3:2 should be %02b", data, when, expected[3:2]));
  endtask

  // Wait for the event, then for the pin, then clear the bit.
  function automatic int irq_events(input int bit_index);
    return bit_index == 2 ? ecc_seen[0] : overflow_seen[0];
  endfunction

  // The bit is cleared once the client of the event has sent all its frames,
  // so that no later event of the same kind sets it again.
  task automatic irq_raise_and_clear(input int bit_index, input string name, input int index);
    longint start;
    start = $time;
    while (irq_events(bit_index) == 0 && $time - start < 400 * US)
      #(100 * NS);
    if (irq_events(bit_index) == 0) begin
      fail($sformatf("no %s in east within 400 us", name));
      return;
    end
    start = $time;
    while (east_host_irq_n !== 1'b0 && $time - start < 1 * US)
      #(10 * NS);
    check_irq_pin(1, $sformatf("1 us after the %s", name));
    note($sformatf("east host_irq_n low %0d ns after the %s", ($time - start) / NS, name));
    check_irq_status(4'(1 << bit_index), $sformatf("after the %s", name));
    while (client(0, index).tx_queue.size() != 0 && $time - start < 400 * US)
      #(1 * US);
    #(25 * US);
    phase = $sformatf("clear bit %0d", bit_index);
    spi_write(0, 15'h0005, 32'(1 << bit_index));
    #(100 * NS);
    check_irq_pin(0, $sformatf("after bit %0d was cleared", bit_index));
    check_irq_status(4'h0, $sformatf("after bit %0d was cleared", bit_index));
  endtask

  // Bit 2 from a row of an isolated east frame stored with two bits flipped,
  // whose far end then drops it. Bit 3 from a frame that east client 5 sends
  // beyond its credit while the line is cut and its quota is full.
  task automatic irq_bits_2_3();
    fc_frame f;
    longint start;
    bring_up();
    phase = "interrupt mask";
    spi_write(0, 15'h0005, 32'h0000_ffff);
    spi_write(0, 15'h0006, 32'h0000_000c);
    #(1 * US);
    check_irq_pin(0, "with bits 2 and 3 clear and open");
    check_irq_status(4'h0, "before the events");

    phase = "uncorrectable ECC error";
    ecc_rows_injected[0] = 1;
    f = data_frame(0, 3, 200);
    forgiven_id[f.id] = 1;
    corrupt_next_row = 1;
    client(0, 3).send(f);
    irq_raise_and_clear(2, "uncorrectable ECC error", 3);
    if (ecc_seen[0] != 1)
      fail($sformatf("%0d uncorrectable ECC errors in east, one row was corrupted", ecc_seen[0]));

    // An excused frame leaves the scoreboard only when a later one arrives.
    client(0, 3).send(data_frame(0, 3, 200));

    phase = "buffer overflow";
    u_east_to_west.cut(260 * US, 0);
    u_west_to_east.cut(260 * US, 0);
    #(line_delay_ps + 2 * US);
    client(0, 5).credit_overrun = 4;
    queue_frames(0, 5, 10, 2112, 2112);
    irq_raise_and_clear(3, "buffer overflow", 5);
    note($sformatf("east client 5 sent %0d frames beyond its credit, %0d refused", client(0, 5).overrun_frames,
                   overflow_seen[0]));

    phase = "line back";
    while (u_east_to_west.down || u_west_to_east.down)
      #(1 * US);
    // The proxy made up the overrun with grants, so the client is short of
    // R_RDY until a Link Reset re-bases its credit.
    wait_active(300 * US);
    #(20 * US);
    client(0, 5).do_link_reset = 1;
    #(5 * US);
    wait_active(200 * US);
    queue_frames(0, 5, 2, 0, 400);
    drain(600 * US);
    check_credit();
    check_irq_pin(0, "at the end, with bits 2 and 3 clear");
  endtask
`endif

  // These run in a process of their own, as the client scenarios do.
  string placed_scenario_name;
  bit    placed_scenario_start = 0;
  bit    placed_scenario_done = 0;

  task automatic run_placed_scenario(input string name);
    placed_scenario_name = name;
    placed_scenario_start = 1;
    wait (placed_scenario_done);
  endtask

  initial begin
    wait (placed_scenario_start);
`ifndef TB_NO_PEEK
    case (placed_scenario_name)
      "far_reset_last_cell":   far_reset_last_cell();
      "client_tx_reset_slice": client_tx_reset_slice();
      "irq_bits_2_3":          irq_bits_2_3();
      default:                 fail($sformatf("unknown scenario %s", placed_scenario_name));
    endcase
`else
    fail($sformatf("%s needs the peeks into the images", placed_scenario_name));
`endif
    placed_scenario_done = 1;
  end
