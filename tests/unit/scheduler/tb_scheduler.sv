// Scheduler testbench: every decision against a reference of the decision rules and the C++ model
module tb_scheduler;
  `include "ilish_dpi.svh"

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic ptr_rst = 1'b1;
  always #5 core_clk = ~core_clk;

  logic [7:0]       cell_avail;
  logic [7:0][5:0]  cell_words;
  logic [7:0]       client_enable;
  logic             line_up;
  logic             tx_space_ok;
  logic [7:0][7:0]  weight;
  logic [7:0][9:0]  freed_rows;
  logic             rebase_valid;
  logic [2:0]       rebase_client;
  logic [9:0]       rebase_rows;
  logic             grant_valid;
  logic [2:0]       grant_client;
  logic [9:0]       grant_rows_after;
  logic [7:0][9:0]  remote_credit;
  logic [7:0][1:0]  remote_fit;
  logic [7:0][9:0]  sent_rows;
  logic             decision_valid;
  logic [7:0]       decision_avail;
  logic [7:0][5:0]  decision_words;
  logic [7:0][9:0]  decision_freed;
  logic [7:0][9:0]  decision_credit;
  logic [7:0]       decision_enable;
  logic             decision_line_up;
  logic             decision_space_ok;
  logic [7:0][7:0]  decision_weight;
  logic             decision_grant;
  logic [2:0]       decision_client;

  scheduler dut (.*);

  // tally
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // reference of the decision
  typedef struct {
    bit [7:0]      avail;
    bit [7:0][5:0] words;
    bit [7:0][9:0] freed;
    bit [7:0]      enable;
    bit            line_up;
    bit            space_ok;
    bit [7:0][7:0] weight;
    bit            rebase;
    int            rebase_client;
    int            rebase_rows;
  } drive_t;

  int          ref_cur;
  int          ref_deficit [8];
  int          ref_sent [8];
  int          pending_client;     // granted at the last edge, counted at the next
  int          pending_rows;
  int          turn_quantum [8];   // quantum of the client's latest turn
  int          carries_dropped;    // turns that found a positive deficit

  function automatic int sat16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int credit_of(input int sent, input int freed);
    int outstanding;
    outstanding = (sent - freed) & 1023;
    return outstanding > 512 ? 0 : 512 - outstanding;
  endfunction

  function automatic int rows_of(input int words);
    return (words + 3) / 4;
  endfunction

  // returns granted client or -1
  function automatic int ref_decide(input drive_t in, input int sent_at_sample [8]);
    bit eligible [8];
    int quantum [8];
    int granted;
    granted = -1;
    for (int i = 0; i < 8; i++) begin
      eligible[i] = in.avail[i]
                    && rows_of(int'(in.words[i])) <= credit_of(sent_at_sample[i], int'(in.freed[i]))
                    && in.enable[i] && in.line_up && in.space_ok;
      quantum[i] = 16 * (in.weight[i] == 0 ? 1 : int'(in.weight[i]));
    end
    if (eligible[ref_cur] && ref_deficit[ref_cur] > 0) begin
      granted = ref_cur;
      ref_deficit[ref_cur] = sat16(ref_deficit[ref_cur] - int'(in.words[ref_cur]));
    end else begin
      if (!in.avail[ref_cur]) ref_deficit[ref_cur] = 0;
      for (int step = 1; step <= 8; step++) begin
        int n;
        int d;
        n = (ref_cur + step) % 8;
        if (eligible[n]) begin
          ref_cur = n;
          turn_quantum[n] = quantum[n];
          if (ref_deficit[n] > 0) carries_dropped++;
          d = sat16((ref_deficit[n] < 0 ? ref_deficit[n] : 0) + quantum[n]);
          if (d > 0) begin
            granted = n;
            ref_deficit[n] = sat16(d - int'(in.words[n]));
          end else begin
            ref_deficit[n] = d;
          end
          break;
        end
      end
    end
    return granted;
  endfunction

  // stimulus state
  drive_t history [4];         // history[k]: inputs used by the edge k edges ago
  int     sent_history [3][8]; // ref_sent before the edge k edges ago
  int     far_received [8];    // rows the far egress holds or has freed
  int     far_freed [8];
  int     disabled_for [8];    // edges in a row that have seen client_enable low

  int     decisions;
  int     mismatches;
  int     trace_errors;
  int     cadence_errors;
  int     overdrawn;
  int     bound_errors;
  int     bound_errors_before;  // at the start of a phase
  int     bound_checks;
  int     bound_checks_legal;   // with cells of 1 to 32 words
  int     cell_min;          // smallest and largest cell words the run can offer
  int     cell_max;
  int     grants_total;
  int     rebases_total;
  int     words_granted [8];
  int     hand_log [$];
  int     last_decision_cycle;
  int     cycle;

  // largest frames that the credit holds, expected at the next edge
  int     fit_expect [8];
  bit     fit_armed;
  int     fit_errors = 0;
  int     fit_seen [4] = '{default: 0};

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) fit_armed = 1'b0;

  // C++ model comparison
  int     model_decisions;
  int     model_mismatches;
  int     model_grants;

  // traffic knobs
  int     p_avail;          // percent
  int     p_toggle;         // percent chance a client's enable flips in a cycle
  int     p_line;
  int     p_space;
  int     p_freed;          // chance a client's freed count moves in a cycle
  int     p_rebase;         // per mille
  int     p_odd_words;      // per mille of cells outside 1 to 32 words
  bit     fixed_words;
  int     words_value;
  bit     freed_instant;
  bit     drip_first;       // client 0 gets 8 rows of credit back every 64 cycles
  bit     weights_random;
  bit [7:0][7:0] weights_fixed;
  bit     log_hand;

  task automatic reset_all();
    core_rst = 1'b1;
    ptr_rst = 1'b1;
    cell_avail = '0;
    cell_words = '0;
    client_enable = '1;
    line_up = 1'b0;
    tx_space_ok = 1'b0;
    weight = '0;
    freed_rows = '0;
    rebase_valid = 1'b0;
    rebase_client = '0;
    rebase_rows = '0;
    ref_cur = 0;
    pending_client = -1;
    for (int i = 0; i < 8; i++) begin
      ref_deficit[i] = 0;
      ref_sent[i] = 0;
      turn_quantum[i] = 16;
      far_received[i] = 0;
      far_freed[i] = 0;
      words_granted[i] = 0;
      disabled_for[i] = 0;
    end
    for (int k = 0; k < 4; k++) history[k] = '{default: '0};
    for (int k = 0; k < 3; k++) for (int i = 0; i < 8; i++) sent_history[k][i] = 0;
    last_decision_cycle = -1;
    ilish_sched_reset(0);
    drive_next();
    repeat (3) @(negedge core_clk);
    core_rst = 1'b0;
    ptr_rst = 1'b0;
  endtask

  function automatic drive_t current_drive();
    drive_t d;
    d.avail = cell_avail;
    d.words = cell_words;
    d.freed = freed_rows;
    d.enable = client_enable;
    d.line_up = line_up;
    d.space_ok = tx_space_ok;
    d.weight = weight;
    d.rebase = rebase_valid;
    d.rebase_client = int'(rebase_client);
    d.rebase_rows = int'(rebase_rows);
    return d;
  endfunction

  // next inputs
  task automatic drive_next();
    for (int i = 0; i < 8; i++) begin
      cell_avail[i] = $urandom_range(99) < p_avail;
      cell_words[i] = fixed_words ? 6'(words_value) : 6'($urandom_range(32, 1));
      if (!fixed_words && $urandom_range(999) < p_odd_words)
        cell_words[i] = $urandom_range(1) ? 6'd0 : 6'($urandom_range(63, 33));
      if ($urandom_range(99) < p_toggle) client_enable[i] = !client_enable[i];
      if (drip_first && i == 0) begin
        if (cycle % 64 == 0 && ((far_received[0] - far_freed[0]) & 1023) >= 8)
          far_freed[0] = (far_freed[0] + 8) & 1023;
      end else if (freed_instant) begin
        far_freed[i] = far_received[i];
      end else if ($urandom_range(99) < p_freed) begin
        int behind;
        behind = (far_received[i] - far_freed[i]) & 1023;
        far_freed[i] = (far_freed[i] + $urandom_range(behind)) & 1023;
      end
      freed_rows[i] = 10'(far_freed[i]);
    end
    line_up = $urandom_range(99) < p_line;
    tx_space_ok = $urandom_range(99) < p_space;
    if (weights_random) begin
      if ($urandom_range(999) < 5)
        weight[$urandom_range(7)] = 8'($urandom_range(255));
    end else begin
      weight = weights_fixed;
    end

    // A rebase goes only to a client whose enable has been low for the four
    // edges before this one and stays low at it, as link_control promises, so
    // no decision in the pipeline has sampled that client enabled.
    rebase_client = 3'($urandom_range(7));
    rebase_valid = $urandom_range(999) < p_rebase && disabled_for[rebase_client] >= 4
                   && !client_enable[rebase_client];
    // a rebase models a resync: the far egress holds rebase - freed rows
    rebase_rows = 10'((far_freed[rebase_client] + $urandom_range(300)) & 1023);
  endtask

  // the same decision on the C++ model, from the decision trace
  task automatic model_compare();
    int result;
    string what;
    result = ilish_sched_decide(0, decision_avail, decision_enable, decision_line_up,
                                decision_space_ok, decision_words, decision_freed,
                                decision_weight);
    model_decisions++;
    what = "";
    if (decision_grant != result[0]) what = {what, " grant"};
    if (result[0] && (int'(grant_client) != int'(result[3:1])
                      || int'(grant_rows_after) != int'(result[19:10])))
      what = {what, " client or rows after"};
    if (int'(decision_client) != int'(result[22:20])) what = {what, " cur"};
    for (int i = 0; i < 8; i++)
      if (int'(dut.deficit[i]) != ilish_sched_deficit(0, i)) what = {what, $sformatf(" deficit %0d", i)};
    if (result[0]) model_grants++;
    if (what != "") begin
      model_mismatches++;
      if (model_mismatches <= 5)
        $display("model differs at decision %0d:%s (rtl grant %0b client %0d, model %0b client %0d)",
                 model_decisions, what, decision_grant, grant_client, result[0], result[3:1]);
    end
  endtask

  // Every deficit of the RTL lies between 1 - cell_max and the quantum of the
  // client's latest turn less cell_min, which is -31 to quantum - 1 for cells
  // of 1 to 32 words.
  task automatic bound_check();
    for (int i = 0; i < 8; i++) begin
      int value;
      value = int'(dut.deficit[i]);
      bound_checks++;
      if (cell_min == 1 && cell_max == 32) bound_checks_legal++;
      if (value < 1 - cell_max || value > turn_quantum[i] - cell_min) begin
        bound_errors++;
        if (bound_errors <= 5)
          $display("deficit %0d of client %0d outside %0d to %0d at decision %0d", value, i,
                   1 - cell_max, turn_quantum[i] - cell_min, decisions);
      end
    end
  endtask

  // one cycle: check the edge that just passed, then drive the next inputs
  task automatic step_cycle();
    drive_t sampled;
    int     granted;
    int     base [8];
    @(negedge core_clk);
    cycle++;

    // the edge that just passed used the inputs driven one negedge ago
    for (int k = 3; k > 0; k--) history[k] = history[k-1];
    history[0] = current_drive();

    // remote_fit is floor(credit / 134) of the sent count and the registered
    // freed count of the cycle before
    for (int i = 0; i < 8; i++) begin
      if (fit_armed) begin
        if (int'(remote_fit[i]) != fit_expect[i]) fit_errors++;
        fit_seen[fit_expect[i]]++;
      end
      fit_expect[i] = credit_of(int'(sent_rows[i]), int'(history[0].freed[i])) / 134;
    end
    fit_armed = !core_rst;
    for (int i = 0; i < 8; i++)
      disabled_for[i] = history[0].enable[i] ? 0 : disabled_for[i] + 1;
    if (history[0].rebase) begin
      ilish_sched_rebase(0, history[0].rebase_client, history[0].rebase_rows);
      rebases_total++;
    end

    // The model counts a grant when it decides, and the RTL one edge later
    // when frame_buffer takes it, so the counts agree here before the decision.
    for (int i = 0; i < 8; i++)
      if (int'(sent_rows[i]) != ilish_sched_sent(0, i)) begin
        model_mismatches++;
        if (model_mismatches <= 5)
          $display("model differs at cycle %0d: sent %0d is %0d, model %0d", cycle, i,
                   sent_rows[i], ilish_sched_sent(0, i));
      end

    granted = -1;
    if (decision_valid) begin
      decisions++;
      if (last_decision_cycle >= 0 && cycle - last_decision_cycle != 4) cadence_errors++;
      last_decision_cycle = cycle;
      // decision_valid follows the sampling edge by two edges, and the freed
      // counts reach the sampling flops through one more register
      sampled = history[2];
      sampled.freed = history[3].freed;
      granted = ref_decide(sampled, sent_history[1]);
      if (decision_avail != sampled.avail || decision_words != sampled.words
          || decision_freed != sampled.freed || decision_enable != sampled.enable
          || decision_line_up != sampled.line_up || decision_space_ok != sampled.space_ok
          || decision_weight != sampled.weight)
        trace_errors++;
      for (int i = 0; i < 8; i++)
        if (int'(decision_credit[i]) != credit_of(sent_history[1][i], int'(sampled.freed[i])))
          trace_errors++;
      if (decision_grant != grant_valid) trace_errors++;
      if (grant_valid != (granted >= 0)) mismatches++;
      else if (granted >= 0 && int'(grant_client) != granted) mismatches++;
      if (int'(decision_client) != ref_cur) mismatches++;
      for (int i = 0; i < 8; i++)
        if (int'(dut.deficit[i]) != ref_deficit[i]) mismatches++;
      bound_check();
      if (log_hand) hand_log.push_back(grant_valid ? int'(grant_client) : -1);
      model_compare();
    end else if (grant_valid) begin
      mismatches++;
    end

    // sent counts at this edge: rebase of the previous cycle, then the grant
    // that frame_buffer took at it
    for (int i = 0; i < 8; i++) begin
      base[i] = (history[0].rebase && history[0].rebase_client == i) ? history[0].rebase_rows
                                                                      : ref_sent[i];
    end
    for (int k = 2; k > 0; k--) sent_history[k] = sent_history[k-1];
    sent_history[0] = ref_sent;
    for (int i = 0; i < 8; i++) ref_sent[i] = base[i];
    if (history[0].rebase) begin
      far_received[history[0].rebase_client] = history[0].rebase_rows;
    end
    if (pending_client >= 0) ref_sent[pending_client] = pending_rows;
    pending_client = -1;
    if (granted >= 0) begin
      pending_client = granted;
      pending_rows = (base[granted] + rows_of(int'(history[2].words[granted]))) & 1023;
      if (int'(grant_rows_after) != pending_rows) mismatches++;
    end

    // the far egress and the tallies follow what the RTL granted
    if (grant_valid) begin
      int client;
      client = int'(grant_client);
      far_received[client] = int'(grant_rows_after);
      grants_total++;
      words_granted[client] += int'(history[2].words[client]);
      // the far egress never holds more than its 512 rows
      if (((int'(grant_rows_after) - int'(history[3].freed[client])) & 1023) > 512) overdrawn++;
    end
    for (int i = 0; i < 8; i++)
      if (int'(remote_credit[i]) != int'(decision_credit[i])) trace_errors++;

    drive_next();
  endtask

  task automatic run_cycles(input int count);
    repeat (count) step_cycle();
  endtask

  task automatic clear_counts();
    decisions = 0;
    mismatches = 0;
    trace_errors = 0;
    cadence_errors = 0;

    overdrawn = 0;
    carries_dropped = 0;
    bound_errors_before = bound_errors;
    grants_total = 0;
    rebases_total = 0;
    for (int i = 0; i < 8; i++) words_granted[i] = 0;
  endtask

  function automatic bit share_ok(input int weights [8], output string text);
    int total_words;
    int total_weight;
    bit ok;
    total_words = 0;
    total_weight = 0;
    ok = 1'b1;
    text = "";
    for (int i = 0; i < 8; i++) begin
      total_words += words_granted[i];
      total_weight += weights[i];
    end
    for (int i = 0; i < 8; i++) begin
      real share;
      real expected;
      share = real'(words_granted[i]) / real'(total_words);
      expected = real'(weights[i]) / real'(total_weight);
      if (share < expected * 0.97 || share > expected * 1.03) ok = 1'b0;
      text = {text, $sformatf(" %0.4f/%0.4f", share, expected)};
    end
    return ok;
  endfunction

  function automatic bit hand_matches(input int expected [$]);
    if (hand_log.size() < expected.size()) return 1'b0;
    foreach (expected[k])
      if (hand_log[k] != expected[k]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic saturated_open(input int words);
    p_avail = 100; p_toggle = 0; p_line = 100; p_space = 100; p_rebase = 0; p_odd_words = 0;
    cell_min = 1; cell_max = 32;
    fixed_words = 1'b1; words_value = words; freed_instant = 1'b1; weights_random = 1'b0;
  endtask

  initial begin
    int    seed;
    string text;
    int    expected_hand [$];
    int    weights_a [8];
    int    weights_b [8];
    bit    ok;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycle = 0;
    bound_errors = 0;
    bound_checks = 0;
    bound_checks_legal = 0;
    log_hand = 1'b0;
    drip_first = 1'b0;
    model_decisions = 0;
    model_mismatches = 0;
    model_grants = 0;

    // random traffic with credit updates in any cycle and a few odd cell sizes
    p_avail = 70; p_toggle = 4; p_line = 95; p_space = 90; p_freed = 20; p_rebase = 50;
    p_odd_words = 30;
    cell_min = 0; cell_max = 63;
    fixed_words = 1'b0; words_value = 32; freed_instant = 1'b0; weights_random = 1'b1;
    reset_all();
    for (int i = 0; i < 8; i++) weight[i] = 8'($urandom_range(255));
    clear_counts();
    run_cycles(200000);
    $display("random: %0d decisions, %0d grants, %0d rebases, %0d mismatches, %0d trace errors",
             decisions, grants_total, rebases_total, mismatches, trace_errors);
    check(decisions > 49000 && mismatches == 0, "random decisions match the reference");
    check(trace_errors == 0, "decision trace equals the sampled inputs and credit");
    check(cadence_errors == 0, "one decision every four cycles");
    begin
      logic [7:0][9:0] sent_before;
      bit              kept;
      sent_before = dut.sent;
      @(negedge core_clk);
      sent_before = dut.sent;
      core_rst = 1'b1;
      repeat (3) @(negedge core_clk);
      kept = dut.sent == sent_before && sent_before != '0;
      core_rst = 1'b0;
      check(kept, "a core reset alone keeps the sent-row counts");
    end
    check(overdrawn == 0 && grants_total > 10000, "remote credit never overdrawn");
    check(rebases_total > 100, "rebases exercised");
    check(bound_errors == bound_errors_before && carries_dropped > 0,
          "random: every deficit between -62 and quantum with cells of 0 to 63 words");

    // core reset while a grant waits for frame_buffer, and one cycle later
    begin
      logic [7:0][9:0] sent_before;
      logic [9:0]      rows_after;
      int              client;
      bit              dropped;
      bit              kept;
      saturated_open(32);
      weights_fixed = '{default: 8'd1};
      reset_all();
      clear_counts();
      run_cycles(64);
      do begin
        sent_before = dut.sent;
        step_cycle();
      end while (!grant_valid);
      core_rst = 1'b1;
      @(posedge core_clk);
      dropped = !grant_valid;
      repeat (2) @(negedge core_clk);
      dropped = dropped && dut.sent == sent_before;
      core_rst = 1'b0;
      check(dropped, "a core reset in the cycle of a grant drops it and its rows");

      reset_all();
      clear_counts();
      run_cycles(64);
      do step_cycle(); while (!grant_valid);
      client = int'(grant_client);
      rows_after = grant_rows_after;
      @(negedge core_clk);
      sent_before = dut.sent;
      core_rst = 1'b1;
      repeat (3) @(negedge core_clk);
      kept = dut.sent == sent_before && sent_before[client] == rows_after;
      core_rst = 1'b0;
      check(kept, "a core reset in the cycle after a grant keeps its rows");
    end

    // A credit-starved heavy client leaves every turn with a positive deficit,
    // which its next turn must drop.
    saturated_open(32);
    drip_first = 1'b1;
    weights_fixed = '{default: 8'd1};
    weights_fixed[0] = 8'd255;
    reset_all();
    clear_counts();
    run_cycles(60000);
    check(mismatches == 0 && trace_errors == 0 && overdrawn == 0,
          "credit-limited run matches the reference");
    $display("credit-limited: %0d grants, client 0 deficit %0d, words to client 0 %0d, %0d carries dropped",
             grants_total, ref_deficit[0], words_granted[0], carries_dropped);
    check(carries_dropped > 100 && bound_errors == bound_errors_before,
          "credit-limited: each turn drops the carried deficit, every deficit between -31 and quantum - 1");
    drip_first = 1'b0;

    // Hand case, weights 3,1,1,1,1,1,1,1 and 32-word cells. Quanta are 48 and
    // 16 words. Round 1 grants 1 to 7 (each to -16), then 0 twice (48, 16,
    // -16). Round 2 loses seven turns (1 to 7 back to 0), then 0 from -16 + 48
    // = 32 once. Round 3 is 1 to 7 and 0 twice again, then a lost turn.
    saturated_open(32);
    weights_fixed = '{default: 8'd1};
    weights_fixed[0] = 8'd3;
    reset_all();
    weight = weights_fixed;
    clear_counts();
    hand_log.delete();
    log_hand = 1'b1;
    run_cycles(4 * 27 + 8);
    log_hand = 1'b0;
    expected_hand = '{1, 2, 3, 4, 5, 6, 7, 0, 0, -1, -1, -1, -1, -1, -1, -1,
                      0, 1, 2, 3, 4, 5, 6, 7, 0, 0, -1};
    text = "";
    for (int k = 0; k < hand_log.size() && k < 27; k++) text = {text, $sformatf(" %0d", hand_log[k])};
    $display("hand sequence:%s", text);
    check(hand_matches(expected_hand), "weights 3,1,...: first 27 decisions as worked by hand");

    // long share run with every queue backlogged and credit never limiting
    weights_a = '{3, 1, 1, 1, 1, 1, 1, 1};
    fixed_words = 1'b0;
    clear_counts();
    run_cycles(400000);
    check(mismatches == 0, "weights 3,1,...: long run matches the reference");
    ok = share_ok(weights_a, text);
    check(ok, {"weights 3,1,...: word share within 3%", text});

    // Hand case, weights 255,1,... and 32-word cells: clients 1 to 7, then
    // 128 cells of client 0 (d = 4,080 down to 16 before each, -16 after the
    // last), seven lost turns, client 0 again.
    weights_b = '{255, 1, 1, 1, 1, 1, 1, 1};
    weights_fixed = '{default: 8'd1};
    weights_fixed[0] = 8'd255;
    saturated_open(32);
    reset_all();
    clear_counts();
    hand_log.delete();
    log_hand = 1'b1;
    run_cycles(4 * 143 + 8);
    log_hand = 1'b0;
    expected_hand.delete();
    for (int k = 1; k < 8; k++) expected_hand.push_back(k);
    repeat (128) expected_hand.push_back(0);
    repeat (7) expected_hand.push_back(-1);
    expected_hand.push_back(0);
    check(hand_matches(expected_hand), "weights 255,1,...: first 143 decisions as worked by hand");

    fixed_words = 1'b0;
    clear_counts();
    run_cycles(400000);
    check(mismatches == 0, "weights 255,1,...: long run matches the reference");
    ok = share_ok(weights_b, text);
    check(ok, {"weights 255,1,...: word share within 3%", text});

    // Hand case, weight 1, client 0 with 7-word and client 1 with 32-word
    // cells. Both get 16 words a turn on average, so client 0 is granted
    // about four times as often although each turn costs both 2 rows.
    //   1: cur 0 at 0, search finds 1 (16 - 32 = -16)
    //   2 to 4: 0 from 16 to 9, 2, -5
    //   5: 1 from -16 + 16 = 0, lost
    //   6, 7: 0 from 11 to 4, -3
    //   8: 1 from 16 to -16
    //   9, 10: 0 from 13 to 6, -1
    //   11: 1 lost
    //   12 to 14: 0 from 15 to 8, 1, -6
    //   15: 1, then 16, 17: 0 from 10 to 3, -4
    saturated_open(7);
    weights_fixed = '{default: 8'd1};
    p_avail = 0;
    reset_all();
    cell_avail = 8'b0000_0011;
    cell_words[1] = 6'd32;
    clear_counts();
    hand_log.delete();
    log_hand = 1'b1;
    for (int k = 0; k < 4 * 17 + 8; k++) begin
      step_cycle();
      cell_avail = 8'b0000_0011;
      cell_words[1] = 6'd32;
    end
    log_hand = 1'b0;
    expected_hand = '{1, 0, 0, 0, -1, 0, 0, 1, 0, 0, -1, 0, 0, 0, 1, 0, 0};
    text = "";
    for (int k = 0; k < hand_log.size() && k < 17; k++) text = {text, $sformatf(" %0d", hand_log[k])};
    $display("short and long sequence:%s", text);
    check(hand_matches(expected_hand) && mismatches == 0,
          "7-word and 32-word cells: first 17 decisions as worked by hand");

    // line down, tx space, disabled clients: nothing granted
    saturated_open(32);
    fixed_words = 1'b0;
    p_line = 0;
    run_cycles(8);
    clear_counts();
    run_cycles(2000);
    check(grants_total == 0 && mismatches == 0, "no grant while the line is down");
    p_line = 100; p_space = 0;
    run_cycles(8);
    clear_counts();
    run_cycles(2000);
    check(grants_total == 0 && mismatches == 0, "no grant without tx space");
    p_space = 100;
    client_enable = '0;
    run_cycles(8);
    clear_counts();
    run_cycles(2000);
    check(grants_total == 0 && mismatches == 0, "no grant to a disabled client");

    $display("model: %0d decisions compared, %0d grants, %0d differ", model_decisions,
             model_grants, model_mismatches);
    $display("deficit bounds: %0d checks, %0d with cells of 1 to 32 words, %0d outside",
             bound_checks, bound_checks_legal, bound_errors);
    check(bound_errors == 0 && bound_checks_legal > 8 * 200000,
          "every deficit between -31 and quantum - 1 at every decision (cells of 1 to 32 words)");
    check(model_mismatches == 0 && model_decisions > 250000,
          "every decision equals the C++ model (grant, client, rows after, cur, deficits, sent)");
    check(fit_errors == 0 && fit_seen[0] > 1000 && fit_seen[1] > 1000 && fit_seen[2] > 1000 && fit_seen[3] > 1000,
          $sformatf("remote_fit is floor(credit / 134) a cycle later (%0d errors, %0d %0d %0d %0d cycles at 0 to 3)",
                    fit_errors, fit_seen[0], fit_seen[1], fit_seen[2], fit_seen[3]));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
