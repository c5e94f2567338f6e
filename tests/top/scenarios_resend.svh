// Resend requests after each resync, and a resync after each of several far resets

`ifndef TB_NO_PEEK
  // A resync of an image ends when all eight of its clients are enabled
  // again. For a while after a client is enabled, the far image should have
  // no reason to ask for a resend of that client unless a cell was lost on
  // the way: a line error or an outage toward the far image, or a reset of
  // either image. Any other request fails the scenario. Requests are counted
  // against the resync of the sending image, so every resync prints its own
  // count, power-on included.
  int     resync_index [2];
  bit     resync_all_enabled [2];
  longint resync_done_at [2][$];
  int     resync_requests [2][$];
  int     resync_unexplained [2][$];
  int     requests_elsewhere [2];
  longint enabled_at [2][8] = '{'{default: -1}, '{default: -1}};
  int     enabled_in_resync [2][8];
  longint disturbed_at [2] = '{-1, -1};
  int     hits_seen [2];

  // A drop toward a reset far end rewinds a client past frames it has sent
  // and enables it in the cycle after. Counted so that a scenario can show
  // it met that case.
  longint drop_rewind_at [2][8] = '{'{default: -1}, '{default: -1}};
  int     drops_at_enable [2];

  // A receiver that is still fresh drops every tag until it reaches DONE.
  // When the round trip is shorter than a credit word rotation, the first
  // cells after the far drop can arrive before the word that takes it to
  // DONE, and the cell after them is then a gap. Such requests are counted
  // apart and do not fail.
  longint fresh_drop_at [2][8] = '{'{default: -1}, '{default: -1}};
  int     resync_fresh_drops [2][$];

  function automatic longint resync_watch_ps();
    return 4 * line_delay_ps + 40 * US;
  endfunction

  // image is the sender
  function automatic void resync_step(input int image, input logic [7:0] enable);
    if (resync_done_at[image].size() == 0) begin
      resync_done_at[image].push_back(-1);
      resync_requests[image].push_back(0);
      resync_unexplained[image].push_back(0);
      resync_fresh_drops[image].push_back(0);
    end
    if (resync_all_enabled[image] && enable != 8'hff) begin
      resync_all_enabled[image] = 0;
      resync_index[image]++;
      resync_done_at[image].push_back(-1);
      resync_requests[image].push_back(0);
      resync_unexplained[image].push_back(0);
      resync_fresh_drops[image].push_back(0);
    end
    if (!resync_all_enabled[image] && enable == 8'hff) begin
      resync_all_enabled[image] = 1;
      resync_done_at[image][resync_index[image]] = $time;
    end
    for (int i = 0; i < 8; i++)
      if (!enable[i])
        enabled_at[image][i] = -1;
      else if (enabled_at[image][i] < 0) begin
        enabled_at[image][i] = $time;
        enabled_in_resync[image][i] = resync_index[image];
        if (drop_rewind_at[image][i] >= 0 && $time - drop_rewind_at[image][i] < 100 * NS)
          drops_at_enable[image]++;
      end
  endfunction

  // receiver asks for a resend of client i of the far image
  function automatic void resend_seen(input int receiver, input int i, input string last_tag);
    int     sender;
    int     index;
    longint since;
    sender = 1 - receiver;
    if (enabled_at[sender][i] < 0 || $time - enabled_at[sender][i] > resync_watch_ps()) begin
      requests_elsewhere[receiver]++;
      return;
    end
    index = enabled_in_resync[sender][i];
    since = $time - enabled_at[sender][i];
    resync_requests[sender][index]++;
    if (fresh_drop_at[receiver][i] >= enabled_at[sender][i]) begin
      resync_fresh_drops[sender][index]++;
      note($sformatf("%s asks for a resend of client %0d %0.3f us after %s enabled it (resync %0d), after dropping a tag while fresh; %s",
                     image_name(receiver), i, real'(since) / real'(US), image_name(sender), index, last_tag));
      return;
    end
    if (disturbed_at[receiver] >= enabled_at[sender][i] - line_delay_ps) begin
      note($sformatf("%s asks for a resend of client %0d %0.3f us after %s enabled it (resync %0d), after a line error or reset; %s",
                     image_name(receiver), i, real'(since) / real'(US), image_name(sender), index, last_tag));
      return;
    end
    resync_unexplained[sender][index]++;
    fail($sformatf("%s asks for a resend of client %0d %0.3f us after %s enabled it (resync %0d), and no cell was lost; %s",
                   image_name(receiver), i, real'(since) / real'(US), image_name(sender), index, last_tag));
  endfunction

  // a line error, outage or reset that can lose a cell toward receiver
  function automatic void disturbed(input int receiver, input int hits, input bit down, input bit lane_dead,
                                    input bit sender_reset, input bit receiver_reset);
    if (hits != hits_seen[receiver] || down || lane_dead || sender_reset || receiver_reset)
      disturbed_at[receiver] = $time;
    hits_seen[receiver] = hits;
  endfunction

  function automatic void report_resyncs();
    for (int image = 0; image < 2; image++) begin
      for (int k = 0; k < resync_done_at[image].size(); k++)
        if (resync_done_at[image][k] >= 0)
          note($sformatf("%s resync %0d, every client enabled at %0.3f us: %0d resend requests by %s within %0d us of each client's enable, %0d after a fresh drop, %0d unexplained",
                         image_name(image), k, real'(resync_done_at[image][k]) / real'(US),
                         resync_requests[image][k], image_name(1 - image), resync_watch_ps() / US,
                         resync_fresh_drops[image][k], resync_unexplained[image][k]));
        else
          note($sformatf("%s resync %0d not complete: %0d resend requests by %s, %0d unexplained",
                         image_name(image), k, resync_requests[image][k], image_name(1 - image),
                         resync_unexplained[image][k]));
      note($sformatf("%s resend requests outside those windows: %0d, clients enabled by a drop: %0d",
                     image_name(image), requests_elsewhere[image], drops_at_enable[image]));
    end
  endfunction

  string discarding_note = ", discarding";
  string no_note = "";

`define TB_RESEND_MONITOR(INDEX, NAME, FAR, TOWARD) \
  string last_tag_``NAME [8]; \
  always @(posedge u_``NAME.core_clk) begin \
    if (!u_``NAME.core_rst && u_``NAME.rewind_valid \
        && u_``NAME.rewind_seq != u_``NAME.tx_una[u_``NAME.rewind_client]) \
      drop_rewind_at[INDEX][u_``NAME.rewind_client] = $time; \
    resync_step(INDEX, u_``NAME.core_rst ? 8'h00 : u_``NAME.client_enable); \
    disturbed(INDEX, TOWARD.words_hit, TOWARD.down, TOWARD.lane_dead.or() != 0, \
              u_``FAR.core_rst || u_``FAR.line_tx_rst, u_``NAME.core_rst || u_``NAME.line_rx_rst); \
    if (!u_``NAME.core_rst) \
      for (int i = 0; i < 8; i++) \
        if (u_``NAME.resend_request[i]) \
          resend_seen(INDEX, i, last_tag_``NAME[i]); \
  end \
  for (genvar i = 0; i < 8; i++) begin : g_last_tag_``NAME \
    always @(posedge u_``NAME.core_clk) \
      if (u_``NAME.u_link_control.in_tag_for[i]) begin \
        if (u_``NAME.u_link_control.fresh_q[i]) \
          fresh_drop_at[INDEX][i] = $time; \
        last_tag_``NAME[i] = $sformatf("last tag frame %0d cell %0d epoch %0d, expected frame %0d cell %0d epoch %0d%s", \
                                       u_``NAME.u_link_control.tag.seq, u_``NAME.u_link_control.tag.cell_index, \
                                       u_``NAME.u_link_control.tag.epoch, u_``NAME.u_link_control.next_q[i], \
                                       u_``NAME.u_link_control.cell_q[i], u_``NAME.u_link_control.epoch_q[i], \
                                       u_``NAME.u_link_control.discard_q[i] ? discarding_note : no_note); \
      end \
  end

  `TB_RESEND_MONITOR(0, east, west, u_west_to_east)
  `TB_RESEND_MONITOR(1, west, east, u_east_to_west)
`else
  int drops_at_enable [2];

  function automatic void report_resyncs();
  endfunction
`endif

  // West is reset three times while every client of both images sends short
  // frames. East then holds frames that it sent in full but that west never
  // acknowledged, and on west's first acknowledge word it drops them and
  // enables the client. A cell from the old cursor at that moment carries the
  // current epoch, and west asks for a resend, which the monitor above fails.
  // Whether a decision falls in that window depends on the scheduler's phase,
  // so each round gives the check a chance with each of east's eight clients.
  task automatic resync_after_far_reset();
    longint back_at;
    int     drops_before;
    bring_up();
    set_stalls(6, 4);
    for (int i = 0; i < 8; i++)
      client(1, i).allow_cut_frames = 1;

    for (int round = 1; round <= 3; round++) begin
      phase = $sformatf("west reset %0d", round);
      queue_all(60, 0, 40);
      #(20 * US);
      drops_before = drops_at_enable[0];
      west_rst_n = 1'b0;
      #(2 * US);
      west_rst_n = 1'b1;
      back_at = $time;
      allow(0, -1, 0, back_at);
      allow(1, -1, 0, back_at);
      wait_active(300 * US + 4 * line_delay_ps);
      #(4 * line_delay_ps + 40 * US);
      note($sformatf("west reset %0d: %0d east clients enabled by a drop", round,
                     drops_at_enable[0] - drops_before));
`ifndef TB_NO_PEEK
      if (drops_at_enable[0] - drops_before < 4)
        fail($sformatf("west reset %0d: only %0d east clients were enabled by a drop, so the resend check had little force",
                       round, drops_at_enable[0] - drops_before));
`endif
    end

    phase = "traffic after resets";
    queue_all(10, 0, 40);
    drain(400 * US + 4 * line_delay_ps);
    check_credit();
  endtask
