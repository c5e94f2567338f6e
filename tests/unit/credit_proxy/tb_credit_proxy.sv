// Credit proxy testbench: grant rule, life credit, recovery gate and login snooping, every cycle against the C++ model
module tb_credit_proxy;
  import ilish_pkg::*;
  `include "ilish_dpi.svh"

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic ptr_rst = 1'b1;
  always #5 core_clk = ~core_clk;

  logic        cw_valid = 1'b0;
  logic        cw_ready = 1'b1;
  logic [1:0]  cw_kind = CW_DATA;
  logic [31:0] cw_data = '0;
  logic        link_active = 1'b0;
  logic        link_init_done = 1'b0;
  logic [8:0]  quota_free = '0;
  logic [7:0]  unsent_frames = '0;
  logic [1:0]  remote_fit = 2'd3;
  logic        line_up = 1'b0;
  logic [3:0]  login_credit = 4'd6;
  logic [7:0]  grant_count;
  logic        lr_allow;
  logic        lr_request;
  logic [7:0]  client_bb_credit;
  logic [3:0]  held_credit;
  logic [15:0] violation_count;

  credit_proxy dut (.*);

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

  // reference of the grant rules, stepped once a cycle
  int  ref_held;
  int  ref_grants;
  int  ref_violations;
  bit  ref_lr_allow;
  bit  ref_initialized;
  bit  ref_active_before;
  bit  ref_lr_request;
  int  ref_requests;
  int  ref_blocked;
  int  mismatches;
  int  grants_seen;
  int  violations_seen;
  bit  compare_on;

  // the grant rules see their inputs one cycle late
  bit  ref_sof_q;
  bit  ref_active_q;
  bit  ref_init_done_q;
  bit  ref_line_up_q;
  int  ref_quota_q;
  int  ref_login_q;
  int  ref_life;
  bit  ref_jumped;
  int  ref_rises;
  int  ref_unsent_q;
  int  ref_fit_q;
  int  ref_frame_blocked;   // grants that only the frame rule held back

  function automatic bit ref_frames_ok(input int held);
    return held + ref_unsent_q + 1 <= (9 - ref_life) + ref_fit_q;
  endfunction

  task automatic ref_step();
    bit sof;
    bit grant;
    bit trusted;
    bit rise;
    bit rules_met;
    int held;
    sof = ref_sof_q;
    trusted = ref_initialized;
    // a login with more credit raises life and held together, and the grant
    // waits in that cycle and the next
    rise = ref_initialized && !ref_init_done_q && ref_login_q > ref_life;
    rules_met = ref_line_up_q && ref_active_q && !rise && !ref_jumped
                && ref_held < ref_life && ref_quota_q >= (ref_held + 1) * 34;
    grant = !ref_init_done_q && ref_initialized && rules_met && ref_frames_ok(ref_held);
    if (!ref_init_done_q && !ref_initialized && rules_met && ref_frames_ok(ref_held))
      ref_blocked++;
    if (!ref_init_done_q && ref_initialized && rules_met && !ref_frames_ok(ref_held))
      ref_frame_blocked++;
    if (rise) ref_rises++;

    // held is trusted from a link initialization until the link leaves Active or core is reset
    // a Link Reset is asked for after two Active cycles with no initialization
    ref_lr_request = ref_active_q && ref_active_before && !ref_initialized && !ref_init_done_q;
    ref_active_before = ref_active_q;
    if (ref_lr_request) ref_requests++;

    if (ref_init_done_q)    ref_initialized = 1'b1;
    else if (!ref_active_q) ref_initialized = 1'b0;

    if (ref_init_done_q) begin
      held = ref_login_q;
      ref_life = ref_login_q;
    end else begin
      held = ref_held;
      if (sof) begin
        if (held == 0) begin
          if (trusted) begin
            ref_violations++;
            violations_seen++;
          end
        end
        else held--;
      end
      if (grant) held++;
      if (rise) begin
        held += ref_login_q - ref_life;
        ref_life = ref_login_q;
      end
    end
    ref_jumped = rise;
    ref_held = held & 15;
    if (grant) begin
      ref_grants = (ref_grants + 1) & 255;
      grants_seen++;
    end
    ref_lr_allow = line_up && int'(quota_free) >= int'(login_credit) * 34;

    ref_sof_q = cw_valid && cw_ready && cw_kind == CW_SOF;
    ref_active_q = link_active;
    ref_init_done_q = link_init_done;
    ref_line_up_q = line_up;
    ref_quota_q = int'(quota_free);
    ref_login_q = int'(login_credit);
    ref_unsent_q = int'(unsent_frames);
    ref_fit_q = int'(remote_fit);
  endtask

  // C++ model, stepped on the same inputs; grant and violation are compared
  // as the change of the RTL counters, which survive a core reset differently
  int  model_cycles;
  int  model_mismatches;
  int  model_grants;
  int  last_grant_count;
  int  last_violation_count;

  task automatic model_step();
    int  result;
    bit  sof;
    bit  rtl_grant;
    bit  rtl_violation;
    sof = cw_valid && cw_ready && cw_kind == CW_SOF;
    result = ilish_proxy_step(0, 0, link_init_done, sof, link_active, line_up, int'(quota_free),
                              int'(login_credit), int'(unsent_frames), int'(remote_fit));
    rtl_grant = int'(grant_count) != last_grant_count;
    rtl_violation = int'(violation_count) != last_violation_count;
    model_cycles++;
    if (result[0]) model_grants++;
    if (rtl_grant != result[0] || rtl_violation != result[1] || lr_allow != result[2]
        || int'(held_credit) != int'(result[7:4])) begin
      model_mismatches++;
      if (model_mismatches <= 5)
        $display("model differs at cycle %0d: grant %0b/%0b violation %0b/%0b lr_allow %0b/%0b held %0d/%0d",
                 model_cycles, rtl_grant, result[0], rtl_violation, result[1], lr_allow, result[2],
                 held_credit, result[7:4]);
    end
  endtask

  // every cycle: step the reference on the inputs the edge saw, then compare
  always @(negedge core_clk) begin
    if (!core_rst) begin
      ref_step();
      if (compare_on && (int'(held_credit) != ref_held || int'(grant_count) != ref_grants
                         || lr_allow != ref_lr_allow || int'(violation_count) != ref_violations
                         || lr_request != ref_lr_request))
        mismatches++;
      model_step();
    end else begin
      ilish_proxy_reset(0, 0);
      ref_held = 0;
      ref_violations = 0;
      ref_lr_allow = 1'b0;
      ref_initialized = 1'b0;
      ref_active_before = 1'b0;
      ref_lr_request = 1'b0;
      ref_sof_q = 1'b0;
      ref_active_q = 1'b0;
      ref_init_done_q = 1'b0;
      ref_line_up_q = 1'b0;
      ref_quota_q = 0;
      ref_login_q = 0;
      ref_life = 0;
      ref_jumped = 1'b0;
      ref_unsent_q = 0;
      ref_fit_q = 0;
    end
    last_grant_count = int'(grant_count);
    last_violation_count = int'(violation_count);
  end

  // stimulus changes just after the falling edge, where the reference samples
  task automatic tick(input int count = 1);
    repeat (count) begin
      @(negedge core_clk);
      #1;
    end
  endtask

  // link_active rises a cycle before link_init_done, as the port makes them
  task automatic init_link(input int credit);
    login_credit = 4'(credit);
    link_active = 1'b1;
    tick();
    link_init_done = 1'b1;
    tick();
    link_init_done = 1'b0;
  endtask

  // one word of the client stream, held until taken
  bit random_stalls;

  task automatic put_word(input logic [1:0] kind, input logic [31:0] data);
    cw_valid = 1'b1;
    cw_kind = kind;
    cw_data = data;
    forever begin
      cw_ready = random_stalls ? $urandom_range(3) != 0 : 1'b1;
      tick();
      if (cw_ready) break;
    end
    cw_valid = 1'b0;
    cw_ready = 1'b1;
    if (random_stalls && $urandom_range(3) == 0) tick($urandom_range(3));
  endtask

  // frame of the given payload length in words; words counts header,
  // payload and CRC
  task automatic send_frame(input logic [7:0] r_ctl, input logic [7:0] command,
                            input logic [15:0] bb_credit, input int payload_words,
                            input logic [1:0] status = ST_GOOD,
                            input logic [2:0] eof = EOF_T, input bit abort = 1'b0);
    put_word(CW_SOF, 32'(SOF_I3));
    put_word(CW_DATA, {r_ctl, 24'h010203});
    for (int k = 1; k < 6; k++) put_word(CW_DATA, $urandom());
    for (int k = 0; k < payload_words; k++) begin
      logic [31:0] word;
      word = $urandom();
      if (k == 0) word = {command, 24'h000000};
      if (k == 1) word = {16'h2020, bb_credit};
      put_word(CW_DATA, word);
    end
    put_word(CW_DATA, $urandom());
    if (abort) put_word(CW_ABORT, '0);
    else       put_word(CW_EOF, {26'b0, status, 1'b0, eof});
  endtask

  task automatic do_reset();
    core_rst = 1'b1;
    ptr_rst = 1'b1;
    link_active = 1'b0;
    line_up = 1'b0;
    quota_free = '0;
    tick(2);
    core_rst = 1'b0;
    ptr_rst = 1'b0;
    ref_grants = 0;
  endtask

  // A client that keeps its own BB credit (the login credit at init, less its
  // frames, plus the R_RDYs it sees) and sends a frame whenever it can.
  // Checks that held always equals that credit, so the proxy never sends an
  // R_RDY for a frame that was not sent and never lets more than the
  // life credit of frames be outstanding. held takes an SOF a cycle
  // after the client sends it, so a frame of this cycle is added back.
  int client_credit;
  int client_frames;
  int client_rrdys;
  int client_errors;
  int outstanding_peak;

  task automatic client_cycles(input int count, input int credit, input int send_percent,
                               input bit random_quota);
    int last_count;
    last_count = int'(grant_count);
    repeat (count) begin
      int outstanding;
      bit sent;
      if (random_quota && $urandom_range(15) == 0) quota_free = 9'($urandom_range(336));
      line_up = $urandom_range(49) != 0;
      cw_valid = client_credit > 0 && $urandom_range(99) < send_percent;
      cw_kind = CW_SOF;
      cw_ready = 1'b1;
      tick();
      sent = cw_valid;
      if (sent) begin
        client_credit--;
        client_frames++;
      end
      cw_valid = 1'b0;
      if (int'(grant_count) != last_count) begin
        client_credit++;
        client_rrdys++;
      end
      last_count = int'(grant_count);
      outstanding = credit - client_credit;
      if (outstanding > outstanding_peak) outstanding_peak = outstanding;
      if (int'(held_credit) != client_credit + int'(sent) || client_credit < 0 || outstanding < 0
          || outstanding > credit)
        client_errors++;
    end
  endtask

  // Client and far end of the stalled case. The client sends a frame on
  // every credit it holds, one SOF every 40 cycles at most. A frame moves
  // from the queue to the far egress every 30 cycles while the egress has
  // room, and the far client takes one from the egress every 50 cycles until
  // it has taken 8. unsent_frames and quota_free follow the queue a cycle
  // after each SOF, as frame_buffer gives them.
  int stall_sent;
  int stall_rrdys;
  int stall_queued;
  int stall_room;

  task automatic stall_run(input int count);
    int credit;
    int taken;
    int last_count;
    int gap;
    credit = int'(held_credit);
    taken = 0;
    stall_sent = 0;
    stall_rrdys = 0;
    stall_queued = 0;
    stall_room = 3;
    gap = 0;
    last_count = int'(grant_count);
    for (int k = 0; k < count; k++) begin
      cw_valid = credit > 0 && gap == 0;
      cw_kind = CW_SOF;
      cw_ready = 1'b1;
      remote_fit = 2'(stall_room);
      unsent_frames = 8'(stall_queued);
      quota_free = 9'(336 - 34 * stall_queued);
      tick();
      if (gap > 0) gap--;
      if (cw_valid) begin
        credit--;
        stall_sent++;
        stall_queued++;
        gap = 40;
      end
      cw_valid = 1'b0;
      if (int'(grant_count) != last_count) begin
        credit++;
        stall_rrdys++;
      end
      last_count = int'(grant_count);
      if (k % 30 == 29 && stall_queued > 0 && stall_room > 0) begin
        stall_queued--;
        stall_room--;
      end
      if (k % 50 == 49 && stall_room < 3 && taken < 8) begin
        stall_room++;
        taken++;
      end
    end
    remote_fit = 2'(stall_room);
    unsent_frames = 8'(stall_queued);
    quota_free = 9'(336 - 34 * stall_queued);
    tick(3);
  endtask

  initial begin
    int seed;
    int grants_before;
    int violations_before;
    int init_delay;
    int core_resets;
    int starve_cycles;
    bit ok;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    mismatches = 0;
    model_cycles = 0;
    model_mismatches = 0;
    model_grants = 0;
    compare_on = 1'b1;
    random_stalls = 1'b0;

    do_reset();
    tick();
    check(client_bb_credit == 8'd1 && held_credit == 4'd0 && grant_count == 8'd0,
          "reset values: BB_Credit 1, held 0, no grants");

    // held 0 after reset is not the client's credit until a link initialization
    line_up = 1'b1;
    quota_free = 9'd336;
    link_active = 1'b1;
    tick(20);
    check(held_credit == 4'd0 && grant_count == 8'd0,
          "link Active without link_init_done since reset: no grant");
    check(lr_request, "link Active without link_init_done since reset: Link Reset requested");
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick(3);
    cw_valid = 1'b0;
    tick();
    check(violation_count == 16'd0 && held_credit == 4'd0,
          "SOFs before any link initialization: not counted as violations");
    link_active = 1'b0;
    tick(2);
    check(!lr_request, "request withdrawn a cycle after the link leaves Active");

    // after link init the client holds all 6 credits and is owed nothing
    init_link(6);
    tick(50);
    check(held_credit == 4'd6 && grant_count == 8'd0,
          "after link init with an empty quota: no R_RDY while the client sends nothing");
    cw_valid = 1'b1; cw_kind = CW_SOF; cw_data = '0;
    tick();
    cw_valid = 1'b0;
    tick(20);
    check(held_credit == 4'd6 && grant_count == 8'd1, "one frame from the client: one R_RDY");

    // grant threshold at held 5: (5 + 1) * 34 = 204
    quota_free = 9'd203;
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick();
    cw_valid = 1'b0;
    tick(4);
    check(held_credit == 4'd5 && grant_count == 8'd1, "quota 203 with held 5: no grant");
    quota_free = 9'd204;
    tick();
    ok = held_credit == 4'd5 && grant_count == 8'd1;
    tick();
    check(ok && held_credit == 4'd6 && grant_count == 8'd2,
          "quota 204 with held 5: one grant, a cycle after the quota arrives");
    tick(10);
    check(held_credit == 4'd6 && grant_count == 8'd2, "held at the life credit of 6: no more grants");

    // one grant a cycle at most, condition on the registered held
    quota_free = 9'd0;
    for (int k = 0; k < 4; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    cw_valid = 1'b0;
    tick();
    check(held_credit == 4'd2 && grant_count == 8'd2, "four frames with no free quota: held 2");
    quota_free = 9'd336;
    tick(2);
    ok = held_credit == 4'd3 && grant_count == 8'd3;
    tick();
    ok = ok && held_credit == 4'd4 && grant_count == 8'd4;
    tick(10);
    check(ok && held_credit == 4'd6 && grant_count == 8'd6,
          "quota back: one grant a cycle until held reaches 6");

    // SOF and grant in one cycle leave held unchanged
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick();
    cw_valid = 1'b0;
    quota_free = 9'd340;
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick();
    cw_valid = 1'b0;
    tick();
    check(held_credit == 4'd5 && grant_count == 8'd7,
          "SOF and grant in the same cycle: held unchanged");
    tick(2);

    // SOFs drain held, the one at held 0 is a violation
    quota_free = 9'd0;
    for (int k = 0; k < 7; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    cw_valid = 1'b0;
    tick();
    check(held_credit == 4'd0 && violation_count == 16'd1,
          "seven SOFs from held 6: held 0 and one violation");

    // SOF taken only with cw_ready
    cw_valid = 1'b1; cw_kind = CW_SOF; cw_ready = 1'b0;
    tick(3);
    cw_valid = 1'b0; cw_ready = 1'b1;
    tick();
    check(violation_count == 16'd1, "SOF without cw_ready is not counted");

    // a line outage stops grants, and the link stays initialized through it
    grants_before = int'(grant_count);
    quota_free = 9'd336;
    line_up = 1'b0;
    tick(20);
    check(int'(grant_count) == grants_before && held_credit == 4'd0, "line down: no grants");
    line_up = 1'b1;
    tick(20);
    check(held_credit == 4'd6 && int'(grant_count) == grants_before + 6,
          "grants resume when the line is back, up to held 6");

    // link not Active
    quota_free = 9'd0;
    for (int k = 0; k < 6; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    cw_valid = 1'b0;
    quota_free = 9'd336;
    link_active = 1'b0;
    grants_before = int'(grant_count);
    tick(20);
    check(int'(grant_count) == grants_before && held_credit == 4'd0, "link not Active: no grants");

    // link_active ahead of link_init_done
    link_active = 1'b1;
    tick();
    ok = int'(grant_count) == grants_before && held_credit == 4'd0 && !lr_request;
    link_init_done = 1'b1;
    tick();
    ok = ok && !lr_request;
    link_init_done = 1'b0;
    tick();
    ok = ok && !lr_request;
    check(ok && held_credit == 4'd6 && int'(grant_count) == grants_before,
          "link_active a cycle before link_init_done: no grant or request, then held 6");

    // back to Active after leaving it, with no new initialization
    quota_free = 9'd0;
    for (int k = 0; k < 6; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    cw_valid = 1'b0;
    link_active = 1'b0;
    tick();
    link_active = 1'b1;
    quota_free = 9'd336;
    tick(20);
    check(int'(grant_count) == grants_before && held_credit == 4'd0,
          "link Active again after leaving it, without link_init_done: no grants");
    check(lr_request, "link Active again without link_init_done: Link Reset requested");
    link_init_done = 1'b1;
    tick();
    link_init_done = 1'b0;
    tick(5);
    check(held_credit == 4'd6 && int'(grant_count) == grants_before && !lr_request,
          "link_init_done after the link returns: held 6, no grant owed, request withdrawn");

    // a violation with a grant in the same cycle leaves one credit
    quota_free = 9'd0;
    for (int k = 0; k < 6; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    quota_free = 9'd34;
    grants_before = int'(grant_count);
    tick();
    cw_valid = 1'b0;
    quota_free = 9'd0;
    tick();
    check(held_credit == 4'd1 && violation_count == 16'd2 && int'(grant_count) == grants_before + 1,
          "SOF at held 0 with a grant: counted, held 1");

    // A lower login credit during a life waits for the next initialization,
    // so every frame still gets its R_RDY up to the life credit of 6.
    quota_free = 9'd336;
    tick(10);
    login_credit = 4'd2;
    grants_before = int'(grant_count);
    for (int k = 0; k < 4; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    cw_valid = 1'b0;
    tick(3);
    check(held_credit == 4'd6 && int'(grant_count) == grants_before + 4,
          "login credit lowered from 6 to 2 during a life: four frames, four R_RDYs, held 6");

    // no grant in the cycle of link_init_done
    quota_free = 9'd0;
    for (int k = 0; k < 2; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    cw_valid = 1'b0;
    quota_free = 9'd336;
    grants_before = int'(grant_count);
    link_init_done = 1'b1;
    login_credit = 4'd4;
    tick();
    link_init_done = 1'b0;
    tick();
    ok = held_credit == 4'd4 && int'(grant_count) == grants_before;
    tick(5);
    check(ok && held_credit == 4'd4 && int'(grant_count) == grants_before,
          "link_init_done loads the login credit and blocks the grant");

    // held stays at the life credit of 4 after the load
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick();
    cw_valid = 1'b0;
    tick(5);
    check(held_credit == 4'd4 && int'(grant_count) == grants_before + 1,
          "life credit 4: a frame gets its R_RDY and held stops at 4");

    // A login with more credit raises life and held at once by the same step.
    // The grant waits one cycle for the compares, then the client is owed
    // exactly what it was owed before.
    quota_free = 9'd0;
    for (int k = 0; k < 3; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    cw_valid = 1'b0;
    tick(2);
    ok = held_credit == 4'd1;
    grants_before = int'(grant_count);
    login_credit = 4'd6;
    tick(2);
    ok = ok && held_credit == 4'd3 && int'(grant_count) == grants_before;
    quota_free = 9'd336;
    tick(10);
    check(ok && held_credit == 4'd6 && int'(grant_count) == grants_before + 3,
          "login credit raised from 4 to 6 at held 1: held 3 at once, then three R_RDYs up to 6");

    // link recovery gate: login credit 6 needs 204 free pages and the line
    quota_free = 9'd204;
    tick(2);
    ok = lr_allow;
    quota_free = 9'd203;
    tick(2);
    ok = ok && !lr_allow;
    quota_free = 9'd300;
    line_up = 1'b0;
    tick(2);
    ok = ok && !lr_allow;
    line_up = 1'b1;
    tick(2);
    ok = ok && lr_allow;
    login_credit = 4'd2;
    quota_free = 9'd68;
    tick(2);
    ok = ok && lr_allow;
    quota_free = 9'd67;
    tick(2);
    ok = ok && !lr_allow;
    login_credit = 4'd6;
    quota_free = 9'd336;
    check(ok, "lr_allow: 204 of login credit 6 and line up, not 203, not line down; 68 of login credit 2, not 67");

    // Frame rule: held + unsent + 1 <= (9 - life) + fit. At held 5,
    // with quota for it and an empty far egress, one frame not sent in full
    // is the only thing that holds the grant back.
    quota_free = 9'd336;
    line_up = 1'b1;
    remote_fit = 2'd3;
    unsent_frames = 8'd0;
    init_link(6);
    tick(5);
    grants_before = int'(grant_count);
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick();
    cw_valid = 1'b0;
    unsent_frames = 8'd1;
    tick(20);
    ok = held_credit == 4'd5 && int'(grant_count) == grants_before;
    unsent_frames = 8'd0;
    tick();
    ok = ok && held_credit == 4'd5;
    tick();
    check(ok && held_credit == 4'd6 && int'(grant_count) == grants_before + 1,
          "held 5, quota 336, fit 3: one unsent frame alone holds the grant back, its last cell releases it");

    // room for two largest frames in the far egress: held 4 is the most
    remote_fit = 2'd2;
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick();
    cw_valid = 1'b0;
    tick(20);
    ok = held_credit == 4'd5 && int'(grant_count) == grants_before + 1;
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick();
    cw_valid = 1'b0;
    tick(5);
    check(ok && held_credit == 4'd5 && int'(grant_count) == grants_before + 2,
          "fit 2: no grant at held 5, one at held 4");

    // a Link Reset reloads held without the rule, whatever is queued
    unsent_frames = 8'd3;
    remote_fit = 2'd0;
    tick(2);
    link_init_done = 1'b1;
    tick();
    link_init_done = 1'b0;
    tick(10);
    check(held_credit == 4'd6 && int'(grant_count) == grants_before + 2,
          "link_init_done with 3 unsent and fit 0: held 6, no grant");
    unsent_frames = 8'd0;
    remote_fit = 2'd3;

    // A client whose far end takes 8 frames and then stops returning R_RDY,
    // so that its far egress fills. Each queued frame takes 34 quota pages
    // and moves to the egress while it has room. The queue must stop at three
    // frames behind held 0, 234 free pages, which lr_allow accepts.
    stall_run(6000);
    $display("stalled far end: %0d frames sent, %0d R_RDYs, %0d queued, quota %0d, held %0d, egress room %0d",
             stall_sent, stall_rrdys, stall_queued, quota_free, held_credit, stall_room);
    check(stall_queued == 3 && stall_room == 0 && held_credit == 4'd0 && quota_free == 9'd234 && lr_allow,
          "stalled far end: the queue stops at 3 frames, 234 free pages, lr_allow");
    unsent_frames = 8'd0;
    remote_fit = 2'd3;

    // well-behaved client with life credit 6, quota varying
    client_frames = 0;
    client_rrdys = 0;
    client_errors = 0;
    outstanding_peak = 0;
    quota_free = 9'd336;
    line_up = 1'b1;
    init_link(6);
    client_credit = 6;
    client_cycles(20000, 6, 60, 1'b1);
    line_up = 1'b1;
    quota_free = 9'd336;
    client_cycles(200, 6, 0, 1'b0);
    $display("client: %0d frames, %0d R_RDYs, peak outstanding %0d, %0d errors", client_frames,
             client_rrdys, outstanding_peak, client_errors);
    check(client_errors == 0 && outstanding_peak == 6 && client_frames > 5000,
          "life credit 6: held equals the client's credit, at most 6 frames outstanding");
    check(client_rrdys == client_frames && held_credit == 4'd6,
          "every frame answered by exactly one R_RDY once the quota is free");

    // Random grant traffic against the reference. The link leaves Active now
    // and then, and on its return the initialization comes a cycle later as
    // from the port, in the same cycle, some cycles later or not at all. Core
    // resets fall in with the link Active.
    random_stalls = 1'b0;
    grants_seen = 0;
    violations_seen = 0;
    ref_blocked = 0;
    ref_frame_blocked = 0;
    ref_requests = 0;
    ref_rises = 0;
    init_delay = -1;
    core_resets = 0;
    starve_cycles = 0;
    for (int k = 0; k < 40000; k++) begin
      line_up = $urandom_range(19) != 0;
      if (link_active && $urandom_range(299) == 0) begin
        link_active = 1'b0;
        init_delay = -1;
      end else if (!link_active && $urandom_range(19) == 0) begin
        link_active = 1'b1;
        case ($urandom_range(7))
          0:       init_delay = 0;
          1:       init_delay = -1;
          2:       init_delay = 2 + $urandom_range(10);
          default: init_delay = 1;
        endcase
      end
      link_init_done = init_delay == 0 || $urandom_range(499) == 0;
      if (init_delay >= 0) init_delay--;
      core_rst = k % 4000 == 3999;
      if (core_rst) core_resets++;
      if ($urandom_range(99) == 0)
        login_credit = $urandom_range(4) == 0 ? 4'($urandom_range(15)) : 4'($urandom_range(1, 6));
      if ($urandom_range(9) == 0)
        unsent_frames = $urandom_range(7) == 0 ? 8'($urandom_range(255)) : 8'($urandom_range(6));
      if ($urandom_range(9) == 0) remote_fit = 2'($urandom_range(3));

      // Stretches of a starved quota drain held and bring SOFs at held 0.
      // Below 68 pages a grant can only come at held 0.
      if (starve_cycles > 0) starve_cycles--;
      else if ($urandom_range(999) == 0) starve_cycles = 100 + $urandom_range(200);
      if (starve_cycles > 0) quota_free = 9'($urandom_range(50));
      else if ($urandom_range(7) == 0)
        quota_free = 9'($urandom_range($urandom_range(1) != 0 ? 336 : 80));

      cw_valid = $urandom_range(2) == 0;
      cw_kind = $urandom_range(1) == 0 ? CW_SOF : CW_DATA;
      cw_ready = $urandom_range(4) != 0;
      tick();
    end
    cw_valid = 1'b0;
    link_init_done = 1'b0;
    core_rst = 1'b0;
    tick();
    $display("random: %0d grants, %0d violations, %0d cycles held back for want of a link init",
             grants_seen, violations_seen, ref_blocked);
    $display("random: %0d core resets, %0d cycles with a Link Reset request, %0d mismatches",
             core_resets, ref_requests, mismatches);
    $display("random: %0d cycles in which only the frame rule held a grant back, %0d rises of the life credit",
             ref_frame_blocked, ref_rises);
    check(mismatches == 0 && grants_seen > 1000 && violations_seen > 100 && ref_blocked > 500
          && ref_requests > 500 && core_resets == 10 && ref_frame_blocked > 500 && ref_rises > 20,
          "every cycle equals the reference");
    unsent_frames = 8'd0;
    remote_fit = 2'd3;

    // login snooping
    line_up = 1'b0;
    random_stalls = 1'b1;
    send_frame(8'h22, 8'h04, 16'd16, 29);
    tick();
    check(client_bb_credit == 8'd16, "FLOGI: BB_Credit 16 taken");
    send_frame(8'h22, 8'h03, 16'd9, 29);
    tick();
    check(client_bb_credit == 8'd9, "PLOGI: BB_Credit 9 taken");
    send_frame(8'h22, 8'h51, 16'd12, 29);
    tick();
    check(client_bb_credit == 8'd12, "FDISC: BB_Credit 12 taken");
    send_frame(8'h22, 8'h50, 16'd5, 29);
    tick();
    check(client_bb_credit == 8'd5, "PDISC: BB_Credit 5 taken");
    send_frame(8'h23, 8'h02, 16'd40, 29);
    tick();
    check(client_bb_credit == 8'd40, "LS_ACC with a 116-byte payload: BB_Credit 40 taken");
    send_frame(8'h23, 8'h02, 16'd3, 28);
    tick();
    check(client_bb_credit == 8'd40, "LS_ACC with a 112-byte payload: ignored");
    send_frame(8'h22, 8'h05, 16'd3, 29);
    tick();
    check(client_bb_credit == 8'd40, "LOGO request: ignored");
    send_frame(8'h06, 8'h04, 16'd3, 29);
    tick();
    check(client_bb_credit == 8'd40, "FCP frame with 0x04 in the payload: ignored");
    send_frame(8'h23, 8'h04, 16'd3, 29);
    tick();
    check(client_bb_credit == 8'd40, "FLOGI code in a reply: ignored");
    send_frame(8'h22, 8'h04, 16'd3, 1);
    tick();
    check(client_bb_credit == 8'd40, "FLOGI too short to hold payload word 1: ignored");
    send_frame(8'h22, 8'h04, 16'd3, 29, ST_CRC);
    tick();
    check(client_bb_credit == 8'd40, "FLOGI with a CRC error: ignored");
    send_frame(8'h22, 8'h04, 16'd3, 29, ST_GOOD, EOF_A);
    tick();
    check(client_bb_credit == 8'd40, "FLOGI ended with EOFa: ignored");
    send_frame(8'h22, 8'h04, 16'd3, 29, ST_GOOD, EOF_T, 1'b1);
    tick();
    check(client_bb_credit == 8'd40, "aborted FLOGI: ignored");
    send_frame(8'h22, 8'h04, 16'd300, 29);
    tick();
    check(client_bb_credit == 8'hff, "BB_Credit 300 saturates at 255");
    send_frame(8'h22, 8'h03, 16'd2, 100);
    tick();
    check(client_bb_credit == 8'd2, "PLOGI with a long payload: BB_Credit 2 taken");
    check(mismatches == 0, "grant reference still matches during the login frames");

    // Core reset with the link still Active. It keeps the snooped BB_Credit
    // and the cumulative grant count, held is not trusted again until the
    // next link initialization, and a Link Reset is requested meanwhile.
    random_stalls = 1'b0;
    line_up = 1'b1;
    quota_free = 9'd336;
    init_link(6);
    tick(2);
    grants_before = int'(grant_count);
    core_rst = 1'b1;
    tick(2);
    core_rst = 1'b0;
    tick();
    check(client_bb_credit == 8'd2 && int'(grant_count) == grants_before,
          "core reset: snooped BB_Credit and grant count kept");
    violations_before = int'(violation_count);
    check(violations_before == 0, "core reset clears the violation count");
    tick(20);
    check(held_credit == 4'd0 && int'(grant_count) == grants_before && lr_request,
          "core reset with the link still Active: Link Reset requested, no grant before link_init_done");
    link_init_done = 1'b1;
    tick();
    link_init_done = 1'b0;
    tick();
    ok = held_credit == 4'd6 && int'(grant_count) == grants_before;
    cw_valid = 1'b1; cw_kind = CW_SOF;
    tick();
    cw_valid = 1'b0;
    tick(3);
    check(ok && held_credit == 4'd6 && int'(grant_count) == grants_before + 1 && !lr_request,
          "after the core reset, link_init_done loads 6, ends the request and a frame gets its R_RDY");
    check(mismatches == 0, "grant reference still matches through the core reset");

    // The login credit comes from the egress buffer, which keeps it through a
    // core reset, so the initialization after it loads the client's own 2
    // and its frames are answered from held 0.
    login_credit = 4'd2;
    init_link(2);
    tick(2);
    core_rst = 1'b1;
    tick(2);
    core_rst = 1'b0;
    tick(3);
    link_init_done = 1'b1;
    tick();
    link_init_done = 1'b0;
    tick();
    ok = held_credit == 4'd2;
    grants_before = int'(grant_count);
    quota_free = 9'd0;
    for (int k = 0; k < 2; k++) begin
      cw_valid = 1'b1; cw_kind = CW_SOF;
      tick();
    end
    cw_valid = 1'b0;
    tick(2);
    ok = ok && held_credit == 4'd0;
    quota_free = 9'd336;
    tick(5);
    check(ok && held_credit == 4'd2 && int'(grant_count) == grants_before + 2 && violation_count == 16'd0,
          "core reset at login credit 2: held 2 after the initialization, two frames, two R_RDYs");
    check(mismatches == 0, "grant reference still matches at login credit 2");

    $display("model: %0d cycles compared, %0d grants, %0d differ", model_cycles, model_grants,
             model_mismatches);
    check(model_mismatches == 0 && model_cycles > 60000 && model_grants > 5000,
          "every cycle equals the C++ model (grant, violation, lr_allow, held)");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
